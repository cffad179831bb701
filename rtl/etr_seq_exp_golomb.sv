// -----------------------------------------------------------------------------
// etr_seq_exp_golomb.sv
// Header field decoder on the bit window
// -----------------------------------------------------------------------------

module etr_seq_exp_golomb (
  input  logic [31:0] window,
  input  logic [6:0]  count,
  input  logic        last,
  input  logic        exp_golomb,
  input  logic [4:0]  width,
  input  logic [3:0]  value_zeros,
  output logic [6:0]  length,
  output logic        ready,
  output logic        error,
  output logic [15:0] field,
  output logic [5:0]  zeros
);

  logic [15:0] half;
  logic [7:0]  quarter;
  logic [3:0]  eighth;
  logic [1:0]  sixteenth;
  logic        zero16;
  logic        zero8;
  logic        zero4;
  logic        zero2;
  logic        zero1;
  logic        all_zero;
  logic [4:0]  shift;

  // ---- Leading zero count ---------------------------------------------------

  assign zero16    = (window[31:16] == 16'd0);
  assign half      = zero16 ? window[15:0] : window[31:16];
  assign zero8     = (half[15:8] == 8'd0);
  assign quarter   = zero8 ? half[7:0] : half[15:8];
  assign zero4     = (quarter[7:4] == 4'd0);
  assign eighth    = zero4 ? quarter[3:0] : quarter[7:4];
  assign zero2     = (eighth[3:2] == 2'd0);
  assign sixteenth = zero2 ? eighth[1:0] : eighth[3:2];
  assign zero1     = ~sixteenth[1];
  assign all_zero  = zero16 && zero8 && zero4 && zero2 && (sixteenth == 2'd0);
  assign zeros     = all_zero ? 6'd32 : {1'b0, zero16, zero8, zero4, zero2, zero1};

  // ---- Code length ----------------------------------------------------------

  // A prefix of 32 zeros is no valid code, so its length is made larger than any window.
  always_comb begin
    if (!exp_golomb) begin
      length = {2'b00, width};
    end else if (all_zero) begin
      length = 7'd127;
    end else begin
      length = {1'b0, zeros[4:0], 1'b1};
    end
  end

  assign ready = (length <= count);
  assign error = (exp_golomb && all_zero && (count >= 7'd32)) || (!ready && last);

  // ---- Value extraction -----------------------------------------------------

  // The value is taken a cycle after the length, with the zero count of that cycle. Only
  // its low 16 bits are kept, which covers every checked field.
  assign shift   = exp_golomb ? (5'd31 - {value_zeros, 1'b0}) : (5'd0 - width);
  assign field   = 16'(window >> shift);

endmodule
