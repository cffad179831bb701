// -----------------------------------------------------------------------------
// etr_front_end.sv
// Input buffer reader, NAL unit parser and bit window
// -----------------------------------------------------------------------------

module etr_front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // Input buffer read half
  input  logic        buffer_hold,
  input  logic        buffer_run,
  output logic        ibuf_en,
  output logic [8:0]  ibuf_addr,
  input  logic [31:0] ibuf_rdata,
  output logic [9:0]  ibuf_read_gray,
  input  logic [9:0]  ibuf_write_gray,

  // Bit window
  output logic [63:0] fe_window,
  output logic [6:0]  fe_count,
  output logic        fe_last,
  output logic        fe_open,
  output logic [2:0]  fe_align,
  input  logic [6:0]  fe_take,
  input  logic        fe_next
);

  localparam int FIFO_DEPTH   = 4;
  localparam int WINDOW_BITS  = 96;

  // ===========================================================================
  // Input buffer read half
  // ===========================================================================

  logic [9:0]  write_sync;
  logic [9:0]  write_gray_late;
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic        read_issue;
  logic [1:0]  read_flight;
  logic [2:0]  fifo_count;
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [31:0] fifo_data [FIFO_DEPTH];
  logic        fifo_pop;
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic [3:0]  byte_zero;
  logic [3:0]  byte_one;
  logic [3:0]  byte_three;

  function automatic logic [9:0] gray_to_binary (input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Write pointer from the link side
  etr_sync2 #(.WIDTH(10)) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ibuf_write_gray),
    .q     (write_sync)
  );

  // The third stage lets buffer_hold close the reader one edge before a
  // pointer cleared by a link reset can be used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray_late <= '0;
      write_pointer   <= '0;
    end else begin
      write_gray_late <= write_sync;
      write_pointer   <= buffer_run ? gray_to_binary(write_gray_late) : '0;
    end
  end

  // Prefetch
  assign read_issue = buffer_run
                    && (read_pointer != write_pointer)
                    && ({1'b0, fifo_count} + {2'b0, read_flight[0]} + {2'b0, read_flight[1]} < 4'(FIFO_DEPTH));

  assign ibuf_en   = read_issue;
  assign ibuf_addr = read_pointer[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer   <= '0;
      ibuf_read_gray <= '0;
      read_flight    <= '0;
    end else if (buffer_hold) begin
      read_pointer   <= '0;
      ibuf_read_gray <= '0;
      read_flight    <= '0;
    end else begin
      read_pointer   <= read_pointer + {9'd0, read_issue};
      ibuf_read_gray <= (read_pointer + {9'd0, read_issue}) ^ ((read_pointer + {9'd0, read_issue}) >> 1);
      read_flight    <= {read_flight[0], read_issue};
    end
  end

  // Word FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_head  <= '0;
      fifo_tail  <= '0;
    end else if (buffer_hold || flush) begin
      fifo_count <= '0;
      fifo_head  <= '0;
      fifo_tail  <= '0;
    end else begin
      if (read_flight[1]) begin
        fifo_tail <= fifo_tail + 1'b1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 1'b1;
      end
      fifo_count <= fifo_count + {2'b0, read_flight[1]} - {2'b0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (read_flight[1]) begin
      fifo_data[fifo_tail] <= ibuf_rdata;
    end
  end

  // Word register: the parser starts from flip-flops, with the byte
  // comparisons already made.
  assign fifo_pop = (fifo_count != '0) && (!word_valid || word_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (buffer_hold || flush) begin
      word_valid <= 1'b0;
    end else if (fifo_pop) begin
      word_valid <= 1'b1;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      word_data <= fifo_data[fifo_head];
      for (int i = 0; i < 4; i++) begin
        byte_zero[i]  <= (fifo_data[fifo_head][31-8*i -: 8] == 8'h00);
        byte_one[i]   <= (fifo_data[fifo_head][31-8*i -: 8] == 8'h01);
        byte_three[i] <= (fifo_data[fifo_head][31-8*i -: 8] == 8'h03);
      end
    end
  end

  // ===========================================================================
  // Start codes and emulation prevention
  // ===========================================================================

  // Four bytes a cycle. Zero bytes are held back as a count until the byte
  // after them shows whether they are NAL content, so a chunk can carry two
  // held zeros and four bytes. A NAL unit ends before 00 00 00 or 00 00 01.

  logic       in_unit;
  logic [1:0] zero_run;
  logic       unit_fresh;
  logic       unit_open;

  logic       next_in_unit;
  logic [1:0] next_zero_run;
  logic       next_unit_fresh;
  logic       next_unit_open;
  logic [47:0] parse_data;
  logic [2:0]  parse_bytes;
  logic        parse_first;
  logic        parse_end_before;
  logic        parse_end_after;

  logic        chunk_valid;
  logic [47:0] chunk_data;
  logic [2:0]  chunk_bytes;
  logic        chunk_first;
  logic        chunk_end_before;
  logic        chunk_end_after;
  logic        chunk_take;
  logic        chunk_keep_clear;

  always_comb begin
    logic [7:0] byte_value;
    logic [2:0] position;
    logic [1:0] release_zeros;
    logic       emit_byte;
    logic       unit_end;

    next_in_unit     = in_unit;
    next_zero_run    = zero_run;
    next_unit_fresh  = unit_fresh;
    next_unit_open   = unit_open;
    parse_data       = '0;
    parse_first      = 1'b0;
    parse_end_before = 1'b0;
    parse_end_after  = 1'b0;
    position         = '0;

    for (int i = 0; i < 4; i++) begin
      byte_value    = word_data[31-8*i -: 8];
      release_zeros = 2'd0;
      emit_byte     = 1'b0;
      unit_end      = 1'b0;

      if (!next_in_unit) begin
        // search for a start code
        if (byte_zero[i]) begin
          next_zero_run = (next_zero_run == 2'd2) ? 2'd2 : next_zero_run + 2'd1;
        end else if (byte_one[i] && next_zero_run == 2'd2) begin
          next_in_unit    = 1'b1;
          next_zero_run   = 2'd0;
          next_unit_fresh = 1'b1;
        end else begin
          next_zero_run = 2'd0;
        end
      end else begin
        // inside a NAL unit
        if (byte_zero[i]) begin
          if (next_zero_run == 2'd2) begin
            unit_end        = next_unit_open;
            next_in_unit    = 1'b0;
            next_unit_open  = 1'b0;
            next_unit_fresh = 1'b0;
          end else begin
            next_zero_run = next_zero_run + 2'd1;
          end
        end else if (byte_one[i] && next_zero_run == 2'd2) begin
          unit_end        = next_unit_open;
          next_zero_run   = 2'd0;
          next_unit_open  = 1'b0;
          next_unit_fresh = 1'b1;
        end else if (byte_three[i] && next_zero_run == 2'd2) begin
          release_zeros = 2'd2;
          next_zero_run = 2'd0;
        end else begin
          release_zeros = next_zero_run;
          emit_byte     = 1'b1;
          next_zero_run = 2'd0;
        end

        // An end met before any byte of this chunk closes the previous
        // unit; one met after them closes the unit of these bytes.
        if (unit_end) begin
          if (position == '0) begin
            parse_end_before = 1'b1;
          end else begin
            parse_end_after = 1'b1;
          end
        end

        if (release_zeros != 2'd0 || emit_byte) begin
          parse_first     = parse_first | next_unit_fresh;
          next_unit_fresh = 1'b0;
          next_unit_open  = 1'b1;
          position        = position + {1'b0, release_zeros};
          if (emit_byte) begin
            parse_data = parse_data | ({byte_value, 40'd0} >> (8 * position));
            position   = position + 3'd1;
          end
        end
      end
    end

    parse_bytes = position;
  end

  // Chunk register
  assign word_ready = !chunk_valid || chunk_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_unit          <= 1'b0;
      zero_run         <= '0;
      unit_fresh       <= 1'b0;
      unit_open        <= 1'b0;
      chunk_valid      <= 1'b0;
      chunk_first      <= 1'b0;
      chunk_end_before <= 1'b0;
      chunk_end_after  <= 1'b0;
      chunk_bytes      <= '0;
      chunk_data       <= '0;
    end else if (flush) begin
      in_unit          <= 1'b0;
      zero_run         <= '0;
      unit_fresh       <= 1'b0;
      unit_open        <= 1'b0;
      chunk_valid      <= 1'b0;
      chunk_first      <= 1'b0;
      chunk_end_before <= 1'b0;
      chunk_end_after  <= 1'b0;
      chunk_bytes      <= '0;
      chunk_data       <= '0;
    end else begin
      if (word_valid && word_ready) begin
        in_unit          <= next_in_unit;
        zero_run         <= next_zero_run;
        unit_fresh       <= next_unit_fresh;
        unit_open        <= next_unit_open;
        chunk_valid      <= (parse_bytes != '0) || parse_end_before || parse_end_after;
        chunk_data       <= parse_data;
        chunk_bytes      <= parse_bytes;
        chunk_first      <= parse_first;
        chunk_end_before <= parse_end_before && parse_first;
        chunk_end_after  <= parse_end_after || (parse_end_before && !parse_first);
      end else if (chunk_take) begin
        chunk_valid <= 1'b0;
      end else if (chunk_keep_clear) begin
        chunk_end_before <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Bit window
  // ===========================================================================

  // The window is a barrel shifter as in "Parser em VHDL para decodificador
  // de vídeo H.264 para SBTVD", chapter 5: the registered bits are shifted by
  // the count consumed each cycle. Bits are appended behind the valid ones
  // before the shift, and only when they fit with nothing taken, so the
  // consumer's late fe_take passes one shifter and nothing else.

  logic [WINDOW_BITS-1:0] window;
  logic [6:0]             window_count;
  logic                   unit_loaded;
  logic                   unit_complete;

  logic                   chunk_fits;
  logic                   append;
  logic                   unit_ending;
  logic [WINDOW_BITS-1:0] window_appended;
  logic [6:0]             count_appended;

  assign chunk_fits = ({1'b0, window_count} + {2'b0, chunk_bytes, 3'b000}) <= 8'(WINDOW_BITS);

  always_comb begin
    append           = 1'b0;
    chunk_take       = 1'b0;
    chunk_keep_clear = 1'b0;

    if (chunk_valid) begin
      if (unit_loaded && !unit_complete) begin
        if (chunk_end_before || chunk_first) begin
          chunk_keep_clear = 1'b1;
        end else if (chunk_fits) begin
          append     = 1'b1;
          chunk_take = 1'b1;
        end
      end else if (!unit_loaded) begin
        // the rest of a unit that the consumer has left is dropped here
        if (chunk_first) begin
          append = 1'b1;
        end
        chunk_take = 1'b1;
      end
    end
  end

  assign unit_ending = chunk_valid && unit_loaded && !unit_complete
                     && (chunk_end_before || chunk_first || (append && chunk_end_after));

  assign window_appended = append ? (window | ({chunk_data, {(WINDOW_BITS-48){1'b0}}} >> window_count)) : window;
  assign count_appended  = window_count + (append ? {1'b0, chunk_bytes, 3'b000} : 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window        <= '0;
      window_count  <= '0;
      unit_loaded   <= 1'b0;
      unit_complete <= 1'b0;
    end else if (flush) begin
      window        <= '0;
      window_count  <= '0;
      unit_loaded   <= 1'b0;
      unit_complete <= 1'b0;
    end else if (fe_next && unit_loaded) begin
      // bytes appended in this cycle belong to the unit being left
      window        <= '0;
      window_count  <= '0;
      unit_loaded   <= 1'b0;
      unit_complete <= 1'b0;
    end else begin
      window       <= window_appended << fe_take;
      window_count <= count_appended - fe_take;

      if (unit_ending) begin
        unit_complete <= 1'b1;
      end

      if (!unit_loaded && append) begin
        unit_loaded   <= 1'b1;
        unit_complete <= chunk_end_after;
      end
    end
  end

  assign fe_window = window[WINDOW_BITS-1 -: 64];
  assign fe_count  = (window_count > 7'd64) ? 7'd64 : window_count;
  assign fe_last   = unit_complete && (window_count <= 7'd64);
  assign fe_open   = unit_loaded;
  assign fe_align  = window_count[2:0];

  // ---- Consumer checks ------------------------------------------------------

  always @(posedge clk) begin
    if (!flush) begin
      assert (fe_take <= fe_count)
        else $error("etr_front_end: fe_take %0d above fe_count %0d", fe_take, fe_count);
    end
  end

endmodule
