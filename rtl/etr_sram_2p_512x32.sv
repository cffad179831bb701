// -----------------------------------------------------------------------------
// etr_sram_2p_512x32.sv
// Two-port 512x32 SRAM with registered read data
// -----------------------------------------------------------------------------

module etr_sram_2p_512x32 (
  input  logic        a_clk,
  input  logic        a_en,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,

  input  logic        b_clk,
  input  logic        b_en,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic [31:0] macro_dout;
  logic [31:0] unused_a_dout;

  // ---- Macro ----------------------------------------------------------------

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_en),
    .A_WEN       (a_en),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_en),
    .B_WEN       (1'b0),
    .B_REN       (b_en),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // ---- Read capture ---------------------------------------------------------

  // The macro's clock-to-output is most of a core period, so nothing but this
  // flop may load it.
  always_ff @(posedge b_clk) begin
    b_rdata <= macro_dout;
  end

  // ---- Same-address checks --------------------------------------------------

  // The macro has no conflict handling: a write must never meet a read of its
  // address on one edge.
  always @(posedge a_clk) begin
    if (a_en && b_en) begin
      assert (a_addr != b_addr)
        else $error("etr_sram_2p_512x32: write and read of address %0d on one edge", a_addr);
    end
  end

  always @(posedge b_clk) begin
    if (a_en && b_en) begin
      assert (a_addr != b_addr)
        else $error("etr_sram_2p_512x32: read and write of address %0d on one edge", b_addr);
    end
  end

endmodule
