// -----------------------------------------------------------------------------
// etr_bin_fifo_before.sv
// Record word queue before the word stage
// -----------------------------------------------------------------------------

// Reference for the record queue proof, not part of the design. This is
// rtl/etr_bin_fifo.sv as it stood before the bin loop timing change (first
// parent d2503bf of merge cb0c653, blob 7d1fa04), copied with only its
// banner and module name changed.

module etr_bin_fifo_before (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        push,
  input  logic        push_data,
  input  logic        push_commit,
  input  logic [31:0] push_word,
  output logic        full,
  output logic        empty,

  output logic        wr_valid,
  output logic [31:0] wr_data,
  input  logic        wr_ready,
  output logic        wr_commit
);

  localparam int DEPTH = 4;

  logic [31:0] word_q   [DEPTH];
  logic        data_q   [DEPTH];
  logic        commit_q [DEPTH];
  logic [1:0]  head_q;
  logic [1:0]  tail_q;
  logic [2:0]  count_q;
  logic        pop;
  logic        sent;

  // An entry with both a word and a commit goes out in two cycles: the word,
  // then the commit alone. The commit therefore never waits on wr_ready.
  assign wr_valid  = (count_q != '0) && data_q[head_q];
  assign wr_data   = word_q[head_q];
  assign wr_commit = (count_q != '0) && !data_q[head_q] && commit_q[head_q];
  assign sent      = wr_valid && wr_ready;
  assign pop       = (sent && !commit_q[head_q]) || wr_commit;

  assign full  = (count_q == 3'(DEPTH));
  assign empty = (count_q == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        data_q[i]   <= 1'b0;
        commit_q[i] <= 1'b0;
      end
    end else if (flush) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        data_q[tail_q]   <= push_data;
        commit_q[tail_q] <= push_commit;
        tail_q           <= tail_q + 2'd1;
      end
      if (sent && commit_q[head_q]) begin
        data_q[head_q] <= 1'b0;
      end
      if (pop) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + {2'b00, push} - {2'b00, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      word_q[tail_q] <= push_word;
    end
  end

endmodule
