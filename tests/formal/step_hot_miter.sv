// -----------------------------------------------------------------------------
// step_hot_miter.sv
// One-hot step register against the step field
// -----------------------------------------------------------------------------

module step_hot_miter
  import etr_bin_pkg::*;
(
  input  logic         clk,
  input  logic         flush,
  input  logic         slice_start,
  input  logic [1:0]   sl_type,
  input  logic         sl_field,
  input  logic [4:0]   sl_num_ref_l0,
  input  logic [4:0]   sl_num_ref_l1,
  input  logic         sl_transform_8x8,
  input  logic         sl_direct_8x8,
  input  logic [12:0]  sl_first_mb,
  input  logic [6:0]   sl_width_mbs,
  input  logic [13:0]  sl_size_mbs,
  input  logic         ctx_ready,
  input  logic [23:0]  pcm_bits,
  input  logic [5:0]   bits_count,
  input  logic         bits_exhausted,
  input  logic         bits_short,
  input  logic         bin,
  input  logic         fifo_full,
  input  logic         fifo_empty,
  input  logic [191:0] nbr_rdata
);

  localparam int STEPS = int'(ST_ERR_ROLL) + 1;

  // Reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Walk control on free inputs
  etr_bin_control u_control (
    .clk              (clk),
    .rst_n            (started),
    .flush            (flush),
    .test_enable      (1'b0),
    .slice_start      (slice_start),
    .sl_type          (sl_type),
    .sl_field         (sl_field),
    .sl_num_ref_l0    (sl_num_ref_l0),
    .sl_num_ref_l1    (sl_num_ref_l1),
    .sl_transform_8x8 (sl_transform_8x8),
    .sl_direct_8x8    (sl_direct_8x8),
    .sl_first_mb      (sl_first_mb),
    .sl_width_mbs     (sl_width_mbs),
    .sl_size_mbs      (sl_size_mbs),
    .slice_done       (),
    .slice_error      (),
    .bin_count_inc    (),
    .ctx_ready        (ctx_ready),
    .bits_start       (),
    .bits_active      (),
    .consume          (),
    .coarse           (),
    .align            (),
    .pcm_bits         (pcm_bits),
    .bits_count       (bits_count),
    .bits_exhausted   (bits_exhausted),
    .bits_short       (bits_short),
    .op               (),
    .engine_init      (),
    .advance          (),
    .bin              (bin),
    .cand0            (),
    .cand1            (),
    .decide           (),
    .select           (),
    .fifo_full        (fifo_full),
    .fifo_empty       (fifo_empty),
    .push             (),
    .push_data        (),
    .push_commit      (),
    .push_word        (),
    .wr_rollback      (),
    .nbr_en           (),
    .nbr_we           (),
    .nbr_addr         (),
    .nbr_wdata        (),
    .nbr_rdata        (nbr_rdata)
  );

  // Step register decoded
  logic [STEPS-1:0] expected;

  assign expected = STEPS'(1) << u_control.walk_q.step;

  always @* begin
    if (started) begin
      assert (u_control.step_hot_q == expected);
    end
  end

endmodule
