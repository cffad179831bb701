// ----------------------------------------------------------------------------
// etr_packer.sv
// Bit packer with emulation prevention and start codes
// ----------------------------------------------------------------------------

module etr_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        test_enable,
  input  logic        chunk_valid,
  output logic        chunk_ready,
  input  logic [1:0]  chunk_kind,
  input  logic [5:0]  chunk_length,
  input  logic [31:0] chunk_data,
  output logic        ob_valid,
  output logic [31:0] ob_data,
  input  logic        ob_ready
);

  localparam logic [1:0] KIND_BITS  = 2'd0;
  localparam logic [1:0] KIND_ALIGN = 2'd1;
  localparam logic [1:0] KIND_START = 2'd2;
  localparam logic [1:0] KIND_END   = 2'd3;

  // ==========================================================================
  // Input chunks
  // ==========================================================================

  logic        head_valid;
  logic        head_pop;
  logic [1:0]  head_kind;
  logic [5:0]  head_length;
  logic [31:0] head_data;

  etr_cavlc_fifo #(
    .WIDTH (40),
    .DEPTH (2)
  ) u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .test_enable (test_enable),
    .in_valid    (chunk_valid),
    .in_ready    (chunk_ready),
    .in_data     ({chunk_kind, chunk_length, chunk_data}),
    .out_valid   (head_valid),
    .out_ready   (head_pop),
    .out_data    ({head_kind, head_length, head_data})
  );

  // ==========================================================================
  // Bit accumulator
  // ==========================================================================

  // Chunks arrive left-aligned with zeros past their length. The
  // accumulator fills from bit 63 down and keeps zeros below the fill level,
  // so padding to a byte boundary only moves the fill level.
  logic [63:0] accumulator;
  logic [6:0]  fill;
  logic        group_valid;
  logic        group_take;
  logic [1:0]  group_kind;
  logic [2:0]  group_count;
  logic [31:0] group_bytes;

  logic        group_free;
  logic        emit_data;
  logic [6:0]  fill_emit;
  logic [63:0] kept;
  logic [6:0]  fill_round;
  logic [7:0]  fill_sum;
  logic [63:0] placed;
  logic        append;
  logic        align;
  logic        close;
  logic        start;

  assign group_free = !group_valid || group_take;
  assign emit_data = (fill >= 7'd32) && group_free;
  assign fill_emit = emit_data ? fill - 7'd32 : fill;
  assign kept = emit_data ? {accumulator[31:0], 32'd0} : accumulator;
  assign fill_round = (fill_emit + 7'd7) & 7'b1111000;
  assign fill_sum = {1'b0, fill_emit} + {2'd0, head_length};
  assign placed = {head_data, 32'd0} >> fill_emit;

  // A NAL unit ends in three steps: the fill level goes to the byte
  // boundary, whole words leave while 32 bits or more remain, then the last
  // zero to three bytes leave as the closing group
  always_comb begin
    append = 1'b0;
    align = 1'b0;
    close = 1'b0;
    start = 1'b0;
    if (head_valid) begin
      case (head_kind)
        KIND_BITS: begin
          append = (fill_sum <= 8'd64);
        end
        KIND_ALIGN: begin
          align = 1'b1;
        end
        KIND_START: begin
          start = (fill < 7'd32) && group_free;
        end
        default: begin
          if (fill[2:0] != 3'd0) begin
            align = 1'b1;
          end else begin
            close = (fill < 7'd32) && group_free;
          end
        end
      endcase
    end
  end

  assign head_pop = append || start || close || (align && (head_kind == KIND_ALIGN));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      fill <= '0;
    end else if (flush) begin
      accumulator <= '0;
      fill <= '0;
    end else if (append) begin
      accumulator <= kept | placed;
      fill <= fill_sum[6:0];
    end else if (align) begin
      accumulator <= kept;
      fill <= fill_round;
    end else if (start || close) begin
      accumulator <= '0;
      fill <= '0;
    end else begin
      accumulator <= kept;
      fill <= fill_emit;
    end
  end

  // Byte groups toward emulation prevention
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (flush) begin
      group_valid <= 1'b0;
    end else if (emit_data || start || close) begin
      group_valid <= 1'b1;
    end else if (group_take) begin
      group_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_data) begin
      group_kind <= KIND_BITS;
      group_count <= 3'd4;
      group_bytes <= accumulator[63:32];
    end else if (start) begin
      group_kind <= KIND_START;
      group_count <= 3'd0;
      group_bytes <= {head_data[7:0], 24'd0};
    end else if (close) begin
      group_kind <= KIND_END;
      group_count <= {1'b0, fill[4:3]};
      group_bytes <= accumulator[63:32];
    end
  end

  // ==========================================================================
  // Emulation prevention
  // ==========================================================================

  logic [1:0]  zero_run;
  logic [1:0]  zero_final;
  logic [47:0] out_bytes;
  logic [2:0]  out_count;

  always_comb begin
    logic [1:0] run;
    logic [7:0] value;
    int         position;
    out_bytes = 48'd0;
    out_count = 3'd0;
    value = 8'd0;
    run = zero_run;
    position = 0;
    if (group_kind == KIND_START) begin
      out_bytes = {24'h000000, 8'h01, group_bytes[31:24], 8'h00};
      out_count = 3'd5;
      run = (group_bytes[31:24] == 8'h00) ? 2'd1 : 2'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (3'(i) < group_count) begin
          value = group_bytes[31 - 8 * i -: 8];
          if ((run == 2'd2) && (value <= 8'd3)) begin
            out_bytes = out_bytes | ({8'h03, 40'd0} >> (8 * position));
            position = position + 1;
            run = 2'd0;
          end
          out_bytes = out_bytes | ({value, 40'd0} >> (8 * position));
          position = position + 1;
          if (value != 8'd0) begin
            run = 2'd0;
          end else if (run != 2'd2) begin
            run = run + 2'd1;
          end
        end
      end
      if ((group_kind == KIND_END) && (run != 2'd0)) begin
        out_bytes = out_bytes | ({8'h03, 40'd0} >> (8 * position));
        position = position + 1;
        run = 2'd0;
      end
      out_count = 3'(position);
    end
    zero_final = run;
  end

  // ==========================================================================
  // Output words
  // ==========================================================================

  logic [79:0] buffer;
  logic [3:0]  buffer_count;
  logic        end_pending;
  logic        output_free;
  logic        word_emit;
  logic [3:0]  count_emit;
  logic [79:0] buffer_emit;
  logic        end_after;

  assign output_free = !ob_valid || ob_ready;
  assign word_emit = output_free && ((buffer_count >= 4'd4) || (end_pending && (buffer_count != 4'd0)));
  assign end_after = end_pending && (count_emit != 4'd0);
  assign group_take = group_valid && !end_after && (count_emit <= 4'd4);

  always_comb begin
    if (!word_emit) begin
      count_emit = buffer_count;
      buffer_emit = buffer;
    end else if (buffer_count >= 4'd4) begin
      count_emit = buffer_count - 4'd4;
      buffer_emit = buffer << 32;
    end else begin
      count_emit = 4'd0;
      buffer_emit = 80'd0;
    end
  end

  // Bytes past buffer_count are kept at zero, so a padded word needs no mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
      buffer_count <= '0;
      end_pending <= 1'b0;
      zero_run <= '0;
      ob_valid <= 1'b0;
      ob_data <= '0;
    end else if (flush) begin
      buffer <= '0;
      buffer_count <= '0;
      end_pending <= 1'b0;
      zero_run <= '0;
      ob_valid <= 1'b0;
      ob_data <= '0;
    end else begin
      if (group_take) begin
        buffer <= buffer_emit | ({out_bytes, 32'd0} >> {count_emit, 3'd0});
        buffer_count <= count_emit + {1'b0, out_count};
        end_pending <= (group_kind == KIND_END);
        zero_run <= zero_final;
      end else begin
        buffer <= buffer_emit;
        buffer_count <= count_emit;
        end_pending <= end_after;
      end
      if (word_emit) begin
        ob_valid <= 1'b1;
        ob_data <= buffer[79:48];
      end else if (ob_ready) begin
        ob_valid <= 1'b0;
      end
    end
  end

endmodule
