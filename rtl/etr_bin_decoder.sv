// -----------------------------------------------------------------------------
// etr_bin_decoder.sv
// CABAC bin decoder with context stores and records
// -----------------------------------------------------------------------------

module etr_bin_decoder
  import etr_bin_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         test_enable,

  // Front end window
  input  logic [63:0]  fe_window,
  input  logic [6:0]   fe_count,
  input  logic         fe_last,
  input  logic         fe_open,
  input  logic [2:0]   fe_align,
  output logic [6:0]   fe_take,
  output logic         fe_next,

  // Sequencer
  input  logic         slice_start,
  input  logic [1:0]   sl_type,
  input  logic [5:0]   sl_qp,
  input  logic [1:0]   sl_cabac_init_idc,
  input  logic         sl_field,
  input  logic [4:0]   sl_num_ref_l0,
  input  logic [4:0]   sl_num_ref_l1,
  input  logic         sl_transform_8x8,
  input  logic         sl_direct_8x8,
  input  logic [12:0]  sl_first_mb,
  input  logic [6:0]   sl_width_mbs,
  input  logic [13:0]  sl_size_mbs,
  output logic         slice_done,
  output logic         slice_error,
  output logic         bin_count_inc,

  // Record buffer writer
  output logic         wr_valid,
  output logic [31:0]  wr_data,
  input  logic         wr_ready,
  output logic         wr_commit,
  output logic         wr_rollback,

  // Neighbour macros
  output logic [2:0]   nbr_en,
  output logic [2:0]   nbr_we,
  output logic [23:0]  nbr_addr,
  output logic [191:0] nbr_wdata,
  input  logic [191:0] nbr_rdata
);

  logic        ctx_ready;
  logic        ctx_load;
  logic [6:0]  ctx_load_step;
  logic [15:0] ctx_load_a;
  logic [15:0] ctx_load_b;

  logic        bits_start;
  logic        bits_active;
  logic        consume;
  logic [1:0]  coarse;
  logic        align;
  logic [31:0] bits;
  logic [5:0]  bits_count;
  logic        bits_exhausted;
  logic        bits_short;
  logic        unused_bits;

  logic [1:0]  op;
  logic        engine_init;
  logic        advance;
  logic        bin;
  logic [6:0]  state0;
  logic [6:0]  state1;
  logic [6:0]  state_forward;
  logic [5:0]  table0;
  logic [5:0]  table1;
  logic        pick1;
  logic        pick_forward;
  logic [6:0]  new_state;
  logic [2:0]  consumed;

  ctx_ref_t    cand0;
  ctx_ref_t    cand1;
  logic        decide;
  logic        select;

  logic        fifo_full;
  logic        fifo_empty;
  logic        push;
  logic        push_data;
  logic        push_commit;
  logic [31:0] push_word;

  // The sequencer discards the rest of the NAL unit after slice_done, and the
  // window is consumed only through the local bit buffer.
  assign fe_next = 1'b0;

  // The engine reads the first 9 buffered bits and a PCM sample word the first 24
  assign unused_bits = |bits[7:0];

  // ---- Walk -----------------------------------------------------------------

  etr_bin_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .test_enable      (test_enable),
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
    .slice_done       (slice_done),
    .slice_error      (slice_error),
    .bin_count_inc    (bin_count_inc),
    .ctx_ready        (ctx_ready),
    .bits_start       (bits_start),
    .bits_active      (bits_active),
    .consume          (consume),
    .coarse           (coarse),
    .align            (align),
    .pcm_bits         (bits[31:8]),
    .bits_count       (bits_count),
    .bits_exhausted   (bits_exhausted),
    .bits_short       (bits_short),
    .op               (op),
    .engine_init      (engine_init),
    .advance          (advance),
    .bin              (bin),
    .cand0            (cand0),
    .cand1            (cand1),
    .decide           (decide),
    .select           (select),
    .fifo_full        (fifo_full),
    .fifo_empty       (fifo_empty),
    .push             (push),
    .push_data        (push_data),
    .push_commit      (push_commit),
    .push_word        (push_word),
    .wr_rollback      (wr_rollback),
    .nbr_en           (nbr_en),
    .nbr_we           (nbr_we),
    .nbr_addr         (nbr_addr),
    .nbr_wdata        (nbr_wdata),
    .nbr_rdata        (nbr_rdata)
  );

  // ---- Bits and engine ----------------------------------------------------------

  etr_bin_bits u_bits (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .fe_window (fe_window),
    .fe_count  (fe_count),
    .fe_last   (fe_last && fe_open),
    .fe_align  (fe_align),
    .fe_take   (fe_take),
    .start     (bits_start),
    .active    (bits_active),
    .consume   (consume),
    .coarse    (coarse),
    .align     (align),
    .fine      (consumed),
    .bits      (bits),
    .count     (bits_count),
    .exhausted (bits_exhausted),
    .short     (bits_short)
  );

  etr_bin_engine u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .op            (op),
    .init          (engine_init),
    .state0        (state0),
    .state1        (state1),
    .state_forward (state_forward),
    .table0        (table0),
    .table1        (table1),
    .pick1         (pick1),
    .pick_forward  (pick_forward),
    .bits          (bits[31:23]),
    .bin           (bin),
    .new_state     (new_state),
    .consumed      (consumed)
  );

  // ---- Contexts ---------------------------------------------------------------

  etr_bin_ctx_file u_ctx_file (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .cand0         (cand0),
    .cand1         (cand1),
    .advance       (advance),
    .decide        (decide),
    .select        (select),
    .new_state     (new_state),
    .load          (ctx_load),
    .load_step     (ctx_load_step),
    .load_a        (ctx_load_a),
    .load_b        (ctx_load_b),
    .state0        (state0),
    .state1        (state1),
    .state_forward (state_forward),
    .table0        (table0),
    .table1        (table1),
    .pick1         (pick1),
    .pick_forward  (pick_forward)
  );

  etr_bin_ctx_store u_ctx_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .start          (bits_start),
    .slice_type     (sl_type),
    .cabac_init_idc (sl_cabac_init_idc),
    .qp             (sl_qp),
    .field          (sl_field),
    .ready          (ctx_ready),
    .load           (ctx_load),
    .load_step      (ctx_load_step),
    .load_a         (ctx_load_a),
    .load_b         (ctx_load_b)
  );

  // ---- Records ----------------------------------------------------------------

  etr_bin_fifo u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .push        (push),
    .push_data   (push_data),
    .push_commit (push_commit),
    .push_word   (push_word),
    .full        (fifo_full),
    .empty       (fifo_empty),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_ready    (wr_ready),
    .wr_commit   (wr_commit)
  );

endmodule
