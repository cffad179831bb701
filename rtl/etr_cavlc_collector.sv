// ----------------------------------------------------------------------------
// etr_cavlc_collector.sv
// Gathers code words into chunks of up to 32 bits
// ----------------------------------------------------------------------------

module etr_cavlc_collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        code_valid,
  output logic        code_ready,
  input  logic [5:0]  code_length,
  input  logic [31:0] code_data,
  input  logic        code_last,
  output logic        chunk_valid,
  input  logic        chunk_ready,
  output logic [5:0]  chunk_length,
  output logic [31:0] chunk_data,
  output logic        chunk_last
);

  // The accumulator fills from bit 63 down and keeps zeros below the fill
  // level, so a chunk is always its upper half
  logic [63:0] accumulator;
  logic [6:0]  fill;
  logic        closing;

  logic        emit_full;
  logic        emit_valid;
  logic        emit_go;
  logic        close_done;
  logic        close_after;
  logic [6:0]  fill_after;
  logic [63:0] kept;
  logic [7:0]  fill_sum;
  logic [63:0] placed;
  logic        accept;

  // Chunk from the accumulator
  assign emit_full = (fill >= 7'd32);
  assign emit_valid = emit_full || (closing && (fill != 7'd0));
  assign emit_go = emit_valid && chunk_ready;
  assign chunk_valid = emit_valid;
  assign chunk_length = emit_full ? 6'd32 : fill[5:0];
  assign chunk_data = accumulator[63:32];
  assign chunk_last = closing && (fill <= 7'd32);

  // State after the emission
  assign close_done = closing && (fill <= 7'd32) && emit_go;
  assign close_after = closing && !close_done;

  always_comb begin
    if (!emit_go) begin
      fill_after = fill;
      kept = accumulator;
    end else if (fill > 7'd32) begin
      fill_after = fill - 7'd32;
      kept = {accumulator[31:0], 32'd0};
    end else begin
      fill_after = 7'd0;
      kept = 64'd0;
    end
  end

  // A new code goes below the bits kept. The codes of the next block wait
  // until the last chunk of the current one has left.
  assign fill_sum = {1'b0, fill_after} + {2'd0, code_length};
  assign placed = 64'({code_data, 64'd0} >> fill_sum);
  assign accept = code_valid && !close_after && (fill_sum <= 8'd64);
  assign code_ready = accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      fill <= '0;
      closing <= 1'b0;
    end else if (flush) begin
      accumulator <= '0;
      fill <= '0;
      closing <= 1'b0;
    end else begin
      if (accept) begin
        accumulator <= kept | placed;
        fill <= fill_sum[6:0];
        closing <= code_last;
      end else begin
        accumulator <= kept;
        fill <= fill_after;
        closing <= close_after;
      end
    end
  end

endmodule
