// ----------------------------------------------------------------------------
// etr_cavlc_header.sv
// Header element writer of the CAVLC encoder
// ----------------------------------------------------------------------------

module etr_cavlc_header
  import etr_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        test_enable,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [3:0]  cmd_op,
  input  logic [4:0]  cmd_param,
  input  logic [23:0] cmd_value,
  output logic        chunk_valid,
  input  logic        chunk_ready,
  output logic [1:0]  chunk_kind,
  output logic [5:0]  chunk_length,
  output logic [31:0] chunk_data,
  output logic        chunk_last
);

  localparam logic [3:0] OP_SE       = 4'd1;
  localparam logic [3:0] OP_TE       = 4'd2;
  localparam logic [3:0] OP_ME_INTRA = 4'd3;
  localparam logic [3:0] OP_ME_INTER = 4'd4;
  localparam logic [3:0] OP_BITS     = 4'd5;
  localparam logic [3:0] OP_ALIGN    = 4'd6;
  localparam logic [3:0] OP_START    = 4'd7;
  localparam logic [3:0] OP_END      = 4'd8;
  localparam logic [3:0] OP_CLOSE    = 4'd9;

  localparam logic [1:0] KIND_BITS  = 2'd0;
  localparam logic [1:0] KIND_ALIGN = 2'd1;
  localparam logic [1:0] KIND_START = 2'd2;
  localparam logic [1:0] KIND_END   = 2'd3;

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic        head_valid;
  logic        head_pop;
  logic [3:0]  op;
  logic [4:0]  param;
  logic [23:0] value;

  etr_cavlc_fifo #(
    .WIDTH (33),
    .DEPTH (2)
  ) u_commands (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .test_enable (test_enable),
    .in_valid    (cmd_valid),
    .in_ready    (cmd_ready),
    .in_data     ({cmd_op, cmd_param, cmd_value}),
    .out_valid   (head_valid),
    .out_ready   (head_pop),
    .out_data    ({op, param, value})
  );

  // ==========================================================================
  // Exp-Golomb codes
  // ==========================================================================

  logic [16:0] code_number;
  logic [16:0] code_plus;
  logic [4:0]  magnitude;
  logic [5:0]  golomb_length;
  logic        golomb;
  logic        split;
  logic        second_half;

  logic [1:0]  next_kind;
  logic [5:0]  next_length;
  logic [31:0] next_data;
  logic        next_last;

  always_comb begin
    case (op)
      OP_SE: begin
        if (value[15]) begin
          code_number = {~value[15:0], 1'b0} + 17'd2;
        end else if (value[15:0] != 16'd0) begin
          code_number = {value[15:0], 1'b0} - 17'd1;
        end else begin
          code_number = 17'd0;
        end
      end
      OP_ME_INTRA: code_number = {11'd0, me_cbp_code(value[5:0], 1'b0)};
      OP_ME_INTER: code_number = {11'd0, me_cbp_code(value[5:0], 1'b1)};
      default:     code_number = {1'b0, value[15:0]};
    endcase
  end

  assign code_plus = code_number + 17'd1;

  always_comb begin
    magnitude = 5'd0;
    for (int i = 0; i < 17; i++) begin
      if (code_plus[i]) begin
        magnitude = 5'(i);
      end
    end
  end

  assign golomb_length = {magnitude, 1'b1};
  assign golomb = (op <= OP_ME_INTER) && !((op == OP_TE) && (param == 5'd1));
  assign split = golomb && (magnitude == 5'd16);

  // The only 33-bit codes, ue of 65535 and se of -32768, are sent as
  // a lone zero bit followed by the 32 bits that remain
  always_comb begin
    next_kind = KIND_BITS;
    next_length = 6'd0;
    next_data = 32'd0;
    next_last = 1'b0;
    if (golomb && split && !second_half) begin
      next_length = 6'd1;
    end else if (golomb && split) begin
      next_length = 6'd32;
      next_data = {15'd0, code_plus};
    end else if (golomb) begin
      next_length = golomb_length;
      next_data = {15'd0, code_plus};
    end else begin
      case (op)
        OP_TE: begin
          next_length = 6'd1;
          next_data = {31'd0, !value[0]};
        end
        OP_BITS: begin
          next_length = {1'b0, param};
          next_data = {8'd0, value & ~(24'hffffff << param)};
        end
        OP_ALIGN: begin
          next_kind = KIND_ALIGN;
        end
        OP_START: begin
          next_kind = KIND_START;
          next_data = {24'd0, value[7:0]};
        end
        OP_END: begin
          next_kind = KIND_END;
        end
        OP_CLOSE: begin
          next_last = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Chunk register
  // ==========================================================================

  // Header codes go out one a chunk, they are few beside the block codes
  logic load;

  assign load = head_valid && (!chunk_valid || chunk_ready);
  assign head_pop = load && !(split && !second_half);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      second_half <= 1'b0;
    end else if (flush) begin
      chunk_valid <= 1'b0;
      second_half <= 1'b0;
    end else begin
      if (load) begin
        chunk_valid <= 1'b1;
      end else if (chunk_ready) begin
        chunk_valid <= 1'b0;
      end
      if (load && split) begin
        second_half <= !second_half;
      end
    end
  end

  // Chunks are left-aligned, first bit in bit 31
  always_ff @(posedge clk) begin
    if (load) begin
      chunk_kind <= next_kind;
      chunk_length <= next_length;
      chunk_data <= (next_kind == KIND_START) ? next_data : next_data << (6'd32 - next_length);
      chunk_last <= next_last;
    end
  end

endmodule
