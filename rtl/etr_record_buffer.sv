// -----------------------------------------------------------------------------
// etr_record_buffer.sv
// Circular record buffer with commit and rollback
// -----------------------------------------------------------------------------

module etr_record_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // Writer
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  output logic        wr_ready,
  input  logic        wr_commit,
  input  logic        wr_rollback,

  // Reader
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        rd_ready
);

  localparam int          FIFO_DEPTH = 4;
  localparam logic [10:0] DEPTH      = 11'd512;

  logic [9:0]  write_pointer;
  logic [9:0]  commit_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  write_next;
  logic        write;
  logic        read_issue;
  logic [1:0]  read_flight;
  logic [2:0]  fifo_count;
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [31:0] fifo_data [FIFO_DEPTH];
  logic [31:0] macro_rdata;
  logic        pop;

  // ---- Macro ----------------------------------------------------------------

  etr_sram_2p_512x32 u_mbuf (
    .a_clk   (clk),
    .a_en    (write),
    .a_addr  (write_pointer[8:0]),
    .a_wdata (wr_data),
    .b_clk   (clk),
    .b_en    (read_issue),
    .b_addr  (read_pointer[8:0]),
    .b_rdata (macro_rdata)
  );

  // ---- Writer ---------------------------------------------------------------

  // Space is counted against the read issue pointer: a word is free once its
  // read has been issued, since a later write lands on a later edge.
  assign wr_ready   = ({1'b0, write_pointer - read_pointer} < DEPTH);
  assign write      = wr_valid && wr_ready;
  assign write_next = write_pointer + {9'd0, write};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
    end else if (flush) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
    end else if (wr_rollback) begin
      // a word written with the rollback is discarded too
      write_pointer <= commit_pointer;
    end else begin
      write_pointer <= write_next;
      if (wr_commit) begin
        commit_pointer <= write_next;
      end
    end
  end

  // ---- Reader prefetch ------------------------------------------------------

  // Only committed words are read, so a read never meets the write port on
  // one address: the writer works at or beyond the commit pointer.
  assign read_issue = !flush
                    && (read_pointer != commit_pointer)
                    && ({1'b0, fifo_count} + {2'b0, read_flight[0]} + {2'b0, read_flight[1]} < 4'(FIFO_DEPTH));

  assign pop = rd_valid && rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_flight  <= '0;
      fifo_count   <= '0;
      fifo_head    <= '0;
      fifo_tail    <= '0;
    end else if (flush) begin
      read_pointer <= '0;
      read_flight  <= '0;
      fifo_count   <= '0;
      fifo_head    <= '0;
      fifo_tail    <= '0;
    end else begin
      read_pointer <= read_pointer + {9'd0, read_issue};
      read_flight  <= {read_flight[0], read_issue};
      if (read_flight[1]) begin
        fifo_tail <= fifo_tail + 1'b1;
      end
      if (pop) begin
        fifo_head <= fifo_head + 1'b1;
      end
      fifo_count <= fifo_count + {2'b0, read_flight[1]} - {2'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (read_flight[1]) begin
      fifo_data[fifo_tail] <= macro_rdata;
    end
  end

  assign rd_valid = (fifo_count != '0);
  assign rd_data  = fifo_data[fifo_head];

  // ---- Writer checks --------------------------------------------------------

  always @(posedge clk) begin
    if (!flush) begin
      assert (!(wr_commit && wr_rollback))
        else $error("etr_record_buffer: commit and rollback in one cycle");
    end
  end

endmodule
