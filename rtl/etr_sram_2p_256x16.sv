// -----------------------------------------------------------------------------
// etr_sram_2p_256x16.sv
// Two-port 256x16 SRAM with registered read data
// -----------------------------------------------------------------------------

module etr_sram_2p_256x16 (
  input  logic        clk,

  input  logic        a_en,
  input  logic        a_we,
  input  logic [7:0]  a_addr,
  input  logic [15:0] a_wdata,
  output logic [15:0] a_rdata,

  input  logic        b_en,
  input  logic        b_we,
  input  logic [7:0]  b_addr,
  input  logic [15:0] b_wdata,
  output logic [15:0] b_rdata
);

  logic [15:0] macro_a_dout;
  logic [15:0] macro_b_dout;

  // ---- Macro ----------------------------------------------------------------

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (a_en & a_we),
    .A_REN       (a_en & ~a_we),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (b_en & b_we),
    .B_REN       (b_en & ~b_we),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

  // ---- Read capture ---------------------------------------------------------

  always_ff @(posedge clk) begin
    a_rdata <= macro_a_dout;
    b_rdata <= macro_b_dout;
  end

  // ---- Same-address check ---------------------------------------------------

  // The macro has no conflict handling: a write must never meet another
  // access to its address on one edge. Two reads may share an address.
  always @(posedge clk) begin
    if (a_en && b_en && (a_we || b_we)) begin
      assert (a_addr != b_addr)
        else $error("etr_sram_2p_256x16: write meets another access to address %0d on one edge", a_addr);
    end
  end

endmodule
