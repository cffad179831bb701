// -----------------------------------------------------------------------------
// etr_bin_bits.sv
// Local bit buffer between front end and engine
// -----------------------------------------------------------------------------

module etr_bin_bits (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // Front end window
  input  logic [63:0] fe_window,
  input  logic [6:0]  fe_count,
  input  logic        fe_last,
  input  logic [2:0]  fe_align,
  output logic [6:0]  fe_take,

  // Slice control
  input  logic        start,
  input  logic        active,

  // Consumption
  input  logic        consume,
  input  logic [1:0]  coarse,
  input  logic        align,
  input  logic [2:0]  fine,

  output logic [31:0] bits,
  output logic [5:0]  count,
  output logic        exhausted,
  output logic        short
);

  logic [31:0] buffer_q;
  logic [5:0]  count_q;
  logic        exhausted_q;
  logic [2:0]  position_q;

  logic [5:0]  room;
  logic [5:0]  take;
  logic [31:0] take_mask;
  logic [31:0] incoming;
  logic [31:0] merged;
  logic [2:0]  align_bits;
  logic [2:0]  fine_bits;
  logic [5:0]  used;
  logic [31:0] coarse_shifted;
  logic [31:0] buffer_next;
  logic [6:0]  count_sum;
  logic        unused_window;

  // ---- Refill ---------------------------------------------------------------

  // Only the registered count sets the take, so the engine's shift stays out
  // of the front end's path.
  assign room = 6'd32 - count_q;

  always_comb begin
    if (!active) begin
      take = '0;
    end else if (fe_count < {1'b0, room}) begin
      take = fe_count[5:0];
    end else begin
      take = room;
    end
  end

  // Only the first half of the window is taken in a cycle
  assign unused_window = |fe_window[31:0];
  assign fe_take       = {1'b0, take};
  assign take_mask = ~(32'hffff_ffff >> take);
  assign incoming  = (fe_window[63:32] & take_mask) >> count_q;
  assign merged    = buffer_q | incoming;

  // ---- Consumption ----------------------------------------------------------

  assign align_bits = 3'd0 - position_q;
  assign fine_bits  = align ? align_bits : fine;
  assign used       = {1'b0, coarse, 3'b000} + {3'b000, fine_bits};

  always_comb begin
    case (coarse)
      2'd0:    coarse_shifted = merged;
      2'd1:    coarse_shifted = {merged[23:0], 8'h00};
      2'd2:    coarse_shifted = {merged[15:0], 16'h0000};
      default: coarse_shifted = {merged[7:0], 24'h000000};
    endcase
  end

  assign buffer_next = consume ? (coarse_shifted << fine_bits) : merged;
  assign count_sum   = {1'b0, count_q} + {1'b0, take};

  // A read past the end of the NAL unit zero-fills and is reported, so the
  // slice can be closed at the bin that needed the missing bits.
  assign short = consume && exhausted_q && (used > count_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_q    <= '0;
      count_q     <= '0;
      exhausted_q <= 1'b0;
      position_q  <= '0;
    end else if (flush || start) begin
      buffer_q    <= '0;
      count_q     <= '0;
      exhausted_q <= 1'b0;
      position_q  <= 3'd0 - fe_align;
    end else begin
      buffer_q <= buffer_next;
      if (consume && ({1'b0, used} > count_sum)) begin
        count_q <= '0;
      end else if (consume) begin
        count_q <= 6'(count_sum - {1'b0, used});
      end else begin
        count_q <= count_sum[5:0];
      end
      if (active && fe_last && ({1'b0, take} == fe_count)) begin
        exhausted_q <= 1'b1;
      end
      if (consume) begin
        position_q <= position_q + used[2:0];
      end
    end
  end

  assign bits      = buffer_q;
  assign count     = count_q;
  assign exhausted = exhausted_q;

endmodule
