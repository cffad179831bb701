// -----------------------------------------------------------------------------
// etr_seq_bit_packer.sv
// Packs copied bits into 24-bit BITS records
// -----------------------------------------------------------------------------

module etr_seq_bit_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        append,
  input  logic [23:0] bits,
  input  logic [4:0]  bit_count,
  input  logic        flush,
  output logic        word_valid,
  output logic        word_full,
  output logic [31:0] word
);

  logic [23:0] held;
  logic [4:0]  held_count;
  logic [23:0] mask;
  logic [23:0] incoming;
  logic [23:0] shifter_in;
  logic [4:0]  shifter_amount;
  logic [47:0] shifted;
  logic [47:0] combined;
  logic [5:0]  total;
  logic        full;

  // ---- Merge ----------------------------------------------------------------

  // Bits are held left-aligned, so a new field lands right behind the held ones.
  // A flush runs the held bits through the same shifter to right-align them.
  assign mask           = ~(24'hFFFFFF >> bit_count);
  assign incoming       = bits & mask;
  assign shifter_in     = flush ? held : incoming;
  assign shifter_amount = flush ? (5'd24 - held_count) : held_count;
  assign shifted        = {shifter_in, 24'd0} >> shifter_amount;
  assign combined       = flush ? shifted : ({held, 24'd0} | shifted);
  assign total          = {1'b0, held_count} + {1'b0, bit_count};
  assign full           = append && (total >= 6'd24);

  // ---- Record word ----------------------------------------------------------

  assign word_full  = full;
  assign word_valid = full || (flush && (held_count != 5'd0));

  assign word = {2'b11, (full ? 5'd24 : held_count), 1'b0, combined[47:24]};

  // ---- Held bits ------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= '0;
      held_count <= '0;
    end else if (clear || flush) begin
      held       <= '0;
      held_count <= '0;
    end else if (full) begin
      held       <= combined[23:0];
      held_count <= 5'(total - 6'd24);
    end else if (append) begin
      held       <= combined[47:24];
      held_count <= total[4:0];
    end
  end

endmodule
