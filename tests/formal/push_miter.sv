// -----------------------------------------------------------------------------
// push_miter.sv
// Record queue on the bin control's pushes, against its form before the
// word stage, with no assumption on the pushes
// -----------------------------------------------------------------------------

module push_miter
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
  input  logic [191:0] nbr_rdata,
  input  logic         wr_ready
);

  // Reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Both queues on the same inputs, the bin control's pushes
  logic        push;
  logic        push_data;
  logic        push_commit;
  logic [31:0] push_word;
  logic        before_full;
  logic        before_empty;
  logic        before_wr_valid;
  logic [31:0] before_wr_data;
  logic        before_wr_commit;
  logic        queue_full;
  logic        queue_empty;
  logic        queue_wr_valid;
  logic [31:0] queue_wr_data;
  logic        queue_wr_commit;

  etr_bin_fifo_before u_before (
    .clk         (clk),
    .rst_n       (started),
    .flush       (flush),
    .push        (push),
    .push_data   (push_data),
    .push_commit (push_commit),
    .push_word   (push_word),
    .full        (before_full),
    .empty       (before_empty),
    .wr_valid    (before_wr_valid),
    .wr_data     (before_wr_data),
    .wr_ready    (wr_ready),
    .wr_commit   (before_wr_commit)
  );

  etr_bin_fifo u_queue (
    .clk         (clk),
    .rst_n       (started),
    .flush       (flush),
    .push        (push),
    .push_data   (push_data),
    .push_commit (push_commit),
    .push_word   (push_word),
    .full        (queue_full),
    .empty       (queue_empty),
    .wr_valid    (queue_wr_valid),
    .wr_data     (queue_wr_data),
    .wr_ready    (wr_ready),
    .wr_commit   (queue_wr_commit)
  );

  // The bin control and the queue as etr_bin_decoder connects them. The
  // bit buffer, the engine's bin, the context store's ready and the
  // neighbour data are free inputs, which covers every value the decoder's
  // other units can give them.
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
    .fifo_full        (queue_full),
    .fifo_empty       (queue_empty),
    .push             (push),
    .push_data        (push_data),
    .push_commit      (push_commit),
    .push_word        (push_word),
    .wr_rollback      (),
    .nbr_en           (),
    .nbr_we           (),
    .nbr_addr         (),
    .nbr_wdata        (),
    .nbr_rdata        (nbr_rdata)
  );

  // Word of a live slot as the queue delivers it
  function automatic logic [31:0] live_word (input logic [1:0] slot);
    if (u_queue.stage_valid_q && u_queue.stage_slot_q == slot) begin
      return u_queue.stage_word_q;
    end
    return u_queue.word_q[slot];
  endfunction

  logic [1:0] slot;

  // No assumption: the pushes are the bin control's. The queue is never
  // pushed while it holds all four entries, and the invariants below the
  // outputs tie the two states together, so that induction need not start
  // from reset.
  always @* begin
    slot = '0;
    if (started) begin
      // No push into a full queue, by its flag and by its count
      assert (!(push && queue_full));
      assert (!(push && u_queue.count_q == 3'd4));
      assert (u_queue.count_q <= 3'd4);

      // Outputs
      assert (queue_full == before_full);
      assert (queue_empty == before_empty);
      assert (queue_wr_valid == before_wr_valid);
      assert (queue_wr_commit == before_wr_commit);
      if (before_wr_valid) begin
        assert (queue_wr_data == before_wr_data);
      end

      // Pointers and count
      assert (u_queue.head_q == u_before.head_q);
      assert (u_queue.tail_q == u_before.tail_q);
      assert (u_queue.count_q == u_before.count_q);
      assert (u_before.count_q <= 3'd4);
      assert (u_before.tail_q == 2'(u_before.head_q + u_before.count_q[1:0]));

      // The stage holds the newest word only
      if (u_queue.stage_valid_q) begin
        assert (u_queue.count_q != 3'd0);
        assert (u_queue.stage_slot_q == 2'(u_queue.tail_q - 2'd1));
      end

      // Live slots
      for (int k = 0; k < 4; k++) begin
        slot = 2'(u_before.head_q + 2'(k));
        if (3'(k) < u_before.count_q) begin
          assert (u_queue.data_q[slot] == u_before.data_q[slot]);
          assert (u_queue.commit_q[slot] == u_before.commit_q[slot]);
          assert (live_word(slot) == u_before.word_q[slot]);
        end
      end
    end
  end

endmodule
