// -----------------------------------------------------------------------------
// etr_reset_bridge.sv
// Synchronous view of the other domain's reset
// -----------------------------------------------------------------------------

module etr_reset_bridge #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic remote_busy,
  output logic busy,
  output logic hold,
  output logic run
);

  localparam int COUNT_WIDTH = $clog2(HOLD_CYCLES + 1);

  logic [COUNT_WIDTH-1:0] count;
  logic                   remote_seen;
  logic                   settle;
  logic                   open;

  // ---- Own reset, stretched -------------------------------------------------

  // busy rises with the own reset and stays up for HOLD_CYCLES after its
  // release. The other domain clears its buffer halves within a few of its
  // cycles of seeing busy, so when busy falls both halves are empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      busy  <= 1'b1;
    end else if (busy) begin
      if (count == COUNT_WIDTH'(HOLD_CYCLES - 1)) begin
        busy <= 1'b0;
      end
      count <= count + 1'b1;
    end
  end

  // ---- Other domain's reset -------------------------------------------------

  etr_sync2 u_remote_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (remote_busy),
    .q     (remote_seen)
  );

  // hold is taken combinationally from the synchronizer so that it closes
  // the ports one edge before a pointer change of the other domain's reset
  // can leave its three-stage pointer synchronizer.
  assign hold = busy | remote_seen;

  // ---- Reopening ------------------------------------------------------------

  // Pointers move and ports open only two cycles after hold falls, so a
  // pointer cleared by the other side has left every synchronizer stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 1'b0;
      open   <= 1'b0;
    end else begin
      settle <= ~hold;
      open   <= settle & ~hold;
    end
  end

  assign run = open & ~hold;

endmodule
