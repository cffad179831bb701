// -----------------------------------------------------------------------------
// etr_seq_valid_bits.sv
// Valid flags of stored parameter sets
// -----------------------------------------------------------------------------

module etr_seq_valid_bits #(
  parameter int HIGH_BITS = 4,
  parameter int LOW_BITS  = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [HIGH_BITS+LOW_BITS-1:0] index,
  input  logic                          write,
  output logic                          valid
);

  localparam int HIGH_COUNT = 1 << HIGH_BITS;
  localparam int LOW_COUNT  = 1 << LOW_BITS;

  logic [HIGH_COUNT-1:0] high_select;
  logic [LOW_COUNT-1:0]  low_select;
  logic [HIGH_COUNT-1:0] row_valid;

  // ---- Index predecode ------------------------------------------------------

  always_comb begin
    high_select = '0;
    low_select  = '0;
    high_select[index[HIGH_BITS+LOW_BITS-1:LOW_BITS]] = 1'b1;
    low_select[index[LOW_BITS-1:0]]                   = 1'b1;
  end

  // ---- Flags ----------------------------------------------------------------

  for (genvar row = 0; row < HIGH_COUNT; row++) begin : g_row
    logic [LOW_COUNT-1:0] flags;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flags <= '0;
      end else if (write && high_select[row]) begin
        flags <= flags | low_select;
      end
    end

    assign row_valid[row] = |(flags & low_select);
  end

  assign valid = |(row_valid & high_select);

endmodule
