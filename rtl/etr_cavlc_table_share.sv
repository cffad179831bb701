// ----------------------------------------------------------------------------
// etr_cavlc_table_share.sv
// coeff_token and total_zeros tables shared by the lanes
// ----------------------------------------------------------------------------

module etr_cavlc_table_share
  import etr_tables_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,
  input  logic [LANES-1:0][9:0] token_request,
  input  logic [LANES-1:0][8:0] zeros_request,
  output logic [LANES-1:0]      turn,
  output logic [20:0]           token_entry,
  output logic [13:0]           zeros_entry
);

  // Each lane owns the tables one cycle in LANES. A lane needs them once or
  // twice a block, so the wait costs at most LANES - 1 cycles each time.
  logic [1:0] owner;
  logic [9:0] token_key;
  logic [8:0] zeros_key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= '0;
    end else if (flush) begin
      owner <= '0;
    end else if (owner == 2'(LANES - 1)) begin
      owner <= '0;
    end else begin
      owner <= owner + 2'd1;
    end
  end

  always_comb begin
    token_key = token_request[0];
    zeros_key = zeros_request[0];
    for (int lane = 0; lane < LANES; lane++) begin
      turn[lane] = (int'(owner) == lane);
      if (int'(owner) == lane) begin
        token_key = token_request[lane];
        zeros_key = zeros_request[lane];
      end
    end
  end

  assign token_entry = coeff_token_vlc(token_key[9:7], token_key[6:2], token_key[1:0]);
  assign zeros_entry = total_zeros_vlc(zeros_key[8:5], zeros_key[4:1], zeros_key[0]);

endmodule
