// -----------------------------------------------------------------------------
// etr_link_tx.sv
// Output buffer read half and output link
// -----------------------------------------------------------------------------

module etr_link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        buffer_hold,
  input  logic        buffer_run,

  // Output buffer read port
  output logic        obuf_en,
  output logic [8:0]  obuf_addr,
  input  logic [31:0] obuf_rdata,
  output logic [9:0]  obuf_read_gray,
  input  logic [9:0]  obuf_write_gray,

  // Output link
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  localparam int QUEUE_DEPTH = 3;

  logic [9:0]  write_sync;
  logic [9:0]  write_gray_late;
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic        read_issue;
  logic [1:0]  read_flight;
  logic [1:0]  queue_count;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic        pop;
  logic        load_out;
  logic        from_queue;
  logic        push;
  logic [2:0]  pending;

  function automatic logic [9:0] gray_to_binary (input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [1:0] next_slot (input logic [1:0] slot);
    return (slot == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // ---- Write pointer from the core side -------------------------------------

  etr_sync2 #(.WIDTH(10)) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (obuf_write_gray),
    .q     (write_sync)
  );

  // The third stage lets buffer_hold close the port one edge before a
  // pointer cleared by a core reset can be used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray_late <= '0;
      write_pointer   <= '0;
    end else begin
      write_gray_late <= write_sync;
      write_pointer   <= buffer_run ? gray_to_binary(write_gray_late) : '0;
    end
  end

  // ---- Read issue -----------------------------------------------------------

  // Every word issued must find a place when it returns two cycles later:
  // the output register and the queue hold four words.
  assign pending    = {1'b0, queue_count} + {2'b0, read_flight[0]} + {2'b0, read_flight[1]} + {2'b0, out_valid};
  assign read_issue = buffer_run
                    && (read_pointer != write_pointer)
                    && (pending < 3'(QUEUE_DEPTH + 1));

  assign obuf_en   = read_issue;
  assign obuf_addr = read_pointer[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer   <= '0;
      obuf_read_gray <= '0;
      read_flight    <= '0;
    end else if (buffer_hold) begin
      read_pointer   <= '0;
      obuf_read_gray <= '0;
      read_flight    <= '0;
    end else begin
      read_pointer   <= read_pointer + {9'd0, read_issue};
      obuf_read_gray <= (read_pointer + {9'd0, read_issue}) ^ ((read_pointer + {9'd0, read_issue}) >> 1);
      read_flight    <= {read_flight[0], read_issue};
    end
  end

  // ---- Queue and output register --------------------------------------------

  // out_data and out_valid are flip-flops loaded from the wrapper's capture
  // flop or from the queue, never from the macro directly.
  assign pop        = out_valid && out_ready;
  assign load_out   = !out_valid || pop;
  assign from_queue = (queue_count != '0);
  assign push       = read_flight[1] && !(load_out && !from_queue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else if (buffer_hold) begin
      out_valid   <= 1'b0;
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      if (load_out) begin
        out_valid <= from_queue || read_flight[1];
      end
      if (push) begin
        queue_tail <= next_slot(queue_tail);
      end
      if (load_out && from_queue) begin
        queue_head <= next_slot(queue_head);
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, load_out && from_queue};
    end
  end

  // out_data is reset so the port never shows an unknown word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (load_out && (from_queue || read_flight[1])) begin
      out_data <= from_queue ? queue_data[queue_head] : obuf_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[queue_tail] <= obuf_rdata;
    end
  end

endmodule
