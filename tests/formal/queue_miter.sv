// -----------------------------------------------------------------------------
// queue_miter.sv
// Record queue against its form before the word stage
// -----------------------------------------------------------------------------

module queue_miter (
  input  logic        clk,
  input  logic        flush,
  input  logic        push,
  input  logic        push_data,
  input  logic        push_commit,
  input  logic [31:0] push_word,
  input  logic        wr_ready
);

  // Reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Both queues on the same inputs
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

  // Word of a live slot as the queue delivers it
  function automatic logic [31:0] live_word (input logic [1:0] slot);
    if (u_queue.stage_valid_q && u_queue.stage_slot_q == slot) begin
      return u_queue.stage_word_q;
    end
    return u_queue.word_q[slot];
  endfunction

  logic [1:0] slot;

  // The bin decoder pushes only while the queue is not full, which the
  // push proof (push_miter.sv) shows of the bin control's pushes with no
  // assumption. The invariants below the outputs tie the two states
  // together, so that induction need not start from reset.
  always @* begin
    slot = '0;
    if (started) begin
      assume (!(push && queue_full));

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
