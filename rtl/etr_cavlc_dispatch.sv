// ----------------------------------------------------------------------------
// etr_cavlc_dispatch.sv
// Record reader of the CAVLC encoder
// ----------------------------------------------------------------------------

module etr_cavlc_dispatch #(
  parameter int LANES = 2,
  parameter int DEPTH = 32
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                flush,
  input  logic                                test_enable,
  input  logic                                rd_valid,
  input  logic [31:0]                         rd_data,
  output logic                                rd_ready,
  output logic                                cmd_valid,
  input  logic                                cmd_ready,
  output logic [3:0]                          cmd_op,
  output logic [4:0]                          cmd_param,
  output logic [23:0]                         cmd_value,
  output logic                                order_valid,
  input  logic                                order_ready,
  output logic [1:0]                          order_source,
  output logic [LANES-1:0]                    desc_valid,
  input  logic [LANES-1:0]                    desc_ready,
  output logic [25:0]                         desc_data,
  input  logic [LANES-1:0][$clog2(DEPTH):0]   alloc_base,
  input  logic [LANES-1:0][$clog2(DEPTH):0]   read_position,
  output logic [1:0]                          write_valid,
  output logic [1:0][1:0]                     write_lane,
  output logic [1:0][$clog2(DEPTH)-1:0]       write_address,
  output logic [1:0][15:0]                    write_level
);

  localparam int AW = $clog2(DEPTH);

  // Header writer operations
  localparam logic [3:0] OP_UE    = 4'd0;
  localparam logic [3:0] OP_BITS  = 4'd5;
  localparam logic [3:0] OP_ALIGN = 4'd6;
  localparam logic [3:0] OP_START = 4'd7;
  localparam logic [3:0] OP_END   = 4'd8;
  localparam logic [3:0] OP_CLOSE = 4'd9;

  // Record tags
  localparam logic [3:0] TAG_NAL_START  = 4'h0;
  localparam logic [3:0] TAG_NAL_END    = 4'h1;
  localparam logic [3:0] TAG_SLICE_DATA = 4'h2;
  localparam logic [3:0] TAG_SKIP       = 4'h3;
  localparam logic [3:0] TAG_MB         = 4'h4;
  localparam logic [3:0] TAG_ELEMENT    = 4'h5;
  localparam logic [3:0] TAG_PCM        = 4'h6;
  localparam logic [3:0] TAG_BLOCK      = 4'h7;
  localparam logic [3:0] TAG_BLOCK8     = 4'h8;
  localparam logic [3:0] TAG_SLICE_END  = 4'h9;

  localparam logic [2:0] ST_RECORD      = 3'd0;
  localparam logic [2:0] ST_MB_TYPE     = 3'd1;
  localparam logic [2:0] ST_TRAIL_ONE   = 3'd2;
  localparam logic [2:0] ST_TRAIL_ALIGN = 3'd3;
  localparam logic [2:0] ST_MAP_HIGH    = 3'd4;
  localparam logic [2:0] ST_MAP_LOW     = 3'd5;
  localparam logic [2:0] ST_SUB         = 3'd6;
  localparam logic [2:0] ST_LEVELS      = 3'd7;

  localparam logic [1:0] SOURCE_HEADER = 2'd3;
  localparam logic [1:0] SLICE_I = 2'd2;

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic [1:0] lane_after (input logic [1:0] lane, input int step);
    lane_after = 2'((int'(lane) + step) % LANES);
  endfunction

  // One-hot form of the highest set bit of 16
  function automatic logic [15:0] top_one (input logic [15:0] flags);
    logic [15:0] above;
    logic [3:1]  group_any;
    logic [3:0]  group_above;
    for (int g = 1; g < 4; g++) begin
      group_any[g] = |flags[4 * g +: 4];
    end
    group_above[3] = 1'b0;
    group_above[2] = group_any[3];
    group_above[1] = group_any[3] | group_any[2];
    group_above[0] = group_any[3] | group_any[2] | group_any[1];
    for (int g = 0; g < 4; g++) begin
      above[4 * g + 3] = group_above[g];
      above[4 * g + 2] = group_above[g] | flags[4 * g + 3];
      above[4 * g + 1] = group_above[g] | flags[4 * g + 3] | flags[4 * g + 2];
      above[4 * g] = group_above[g] | flags[4 * g + 3] | flags[4 * g + 2] | flags[4 * g + 1];
    end
    top_one = flags & ~above;
  endfunction

  // Highest set bit of a 4-bit column, bit 0 when only bit 0 or none is set
  function automatic logic [1:0] top_of_four (input logic [3:1] column);
    if (column[3]) begin
      top_of_four = 2'd3;
    end else if (column[2]) begin
      top_of_four = 2'd2;
    end else if (column[1]) begin
      top_of_four = 2'd1;
    end else begin
      top_of_four = 2'd0;
    end
  endfunction

  // Scan positions of the two highest set bits, {first, second}. Position
  // 4j + k is bit k of column j, so both sit in the highest columns.
  function automatic logic [11:0] top_two (input logic [63:0] map);
    logic [15:0] column_any;
    logic [15:0] first_column;
    logic [15:0] lower_column;
    logic [15:0] second_column;
    logic [3:0]  first_nibble;
    logic [3:0]  lower_nibble;
    logic [3:0]  first_rest;
    logic [1:0]  first_phase;
    logic [1:0]  second_phase;
    logic [3:0]  first_index;
    logic [3:0]  second_index;
    for (int j = 0; j < 16; j++) begin
      column_any[j] = |map[4 * j +: 4];
    end
    first_column = top_one(column_any);
    lower_column = top_one(column_any & ~first_column);
    first_nibble = 4'd0;
    lower_nibble = 4'd0;
    for (int j = 0; j < 16; j++) begin
      first_nibble = first_nibble | (first_column[j] ? map[4 * j +: 4] : 4'd0);
      lower_nibble = lower_nibble | (lower_column[j] ? map[4 * j +: 4] : 4'd0);
    end
    first_phase = top_of_four(first_nibble[3:1]);
    first_rest = first_nibble & ~(4'd1 << first_phase);
    if (first_rest != 4'd0) begin
      second_column = first_column;
      second_phase = top_of_four(first_rest[3:1]);
    end else begin
      second_column = lower_column;
      second_phase = top_of_four(lower_nibble[3:1]);
    end
    first_index = 4'd0;
    second_index = 4'd0;
    for (int j = 0; j < 16; j++) begin
      first_index = first_index | (first_column[j] ? 4'(j) : 4'd0);
      second_index = second_index | (second_column[j] ? 4'(j) : 4'd0);
    end
    top_two = {first_index, first_phase, second_index, second_phase};
  endfunction

  function automatic logic [4:0] count_ones (input logic [15:0] map);
    logic [4:0] total;
    total = 5'd0;
    for (int i = 0; i < 16; i++) begin
      total = total + {4'd0, map[i]};
    end
    count_ones = total;
  endfunction

  // ==========================================================================
  // Input word
  // ==========================================================================

  logic        word_valid;
  logic        word_take;
  logic [31:0] word;
  logic [3:0]  tag;
  logic        bits_word;

  etr_cavlc_fifo #(
    .WIDTH (32),
    .DEPTH (2)
  ) u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .test_enable (test_enable),
    .in_valid    (rd_valid),
    .in_ready    (rd_ready),
    .in_data     (rd_data),
    .out_valid   (word_valid),
    .out_ready   (word_take),
    .out_data    (word)
  );

  assign tag = word[31:28];
  assign bits_word = (word[31:30] == 2'b11);

  // ==========================================================================
  // State
  // ==========================================================================

  logic [2:0]          state;
  logic [1:0]          slice_type;
  logic [15:0]         skip_run;
  logic                group_open;
  logic [1:0]          next_lane;
  logic [6:0]          levels_left;
  logic                half;
  logic [63:0]         map;
  logic [11:0]         tables;
  logic [1:0]          sub_index;
  logic [3:0][1:0]     sub_lane;
  logic [3:0][AW:0]    sub_address;

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic        header_request;
  logic        header_ok;
  logic [3:0]  header_op;
  logic [4:0]  header_param;
  logic [23:0] header_value;
  logic        block_request;
  logic        block_ok;
  logic [1:0]  request_lane;
  logic [4:0]  request_total;
  logic [25:0] request_desc;
  logic [15:0] sub_map;
  logic        lane_ready;
  logic [AW:0] lane_span;
  logic [AW:0] lane_base;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      sub_map[j] = map[4 * j + int'(sub_index)];
    end
  end

  always_comb begin
    header_request = 1'b0;
    header_op = OP_UE;
    header_param = 5'd0;
    header_value = 24'd0;
    block_request = 1'b0;
    request_lane = next_lane;
    request_total = word[20:16];
    request_desc = {word[27:23], word[20:0]};
    case (state)
      ST_RECORD: begin
        if (word_valid && bits_word) begin
          header_request = (word[29:25] != 5'd0);
          header_op = OP_BITS;
          header_param = word[29:25];
          header_value = word[23:0];
        end else if (word_valid) begin
          case (tag)
            TAG_NAL_START: begin
              header_request = 1'b1;
              header_op = OP_START;
              header_value = {16'd0, word[7:0]};
            end
            TAG_NAL_END: begin
              header_request = 1'b1;
              header_op = OP_END;
            end
            TAG_MB: begin
              header_request = 1'b1;
              header_value = (slice_type == SLICE_I) ? {18'd0, word[5:0]} : {8'd0, skip_run};
            end
            TAG_ELEMENT: begin
              header_request = (word[27:24] <= 4'd5);
              header_op = word[27:24];
              header_param = word[20:16];
              header_value = {8'd0, word[15:0]};
            end
            TAG_PCM: begin
              header_request = 1'b1;
              header_op = OP_ALIGN;
            end
            TAG_BLOCK: begin
              block_request = 1'b1;
            end
            TAG_SLICE_END: begin
              header_request = 1'b1;
              if ((slice_type != SLICE_I) && (skip_run != 16'd0)) begin
                header_value = {8'd0, skip_run};
              end else begin
                header_op = OP_BITS;
                header_param = 5'd1;
                header_value = 24'd1;
              end
            end
            default: begin
            end
          endcase
        end
      end
      ST_MB_TYPE: begin
        header_request = 1'b1;
        header_value = {18'd0, word[5:0]};
      end
      ST_TRAIL_ONE: begin
        header_request = 1'b1;
        header_op = OP_BITS;
        header_param = 5'd1;
        header_value = 24'd1;
      end
      ST_TRAIL_ALIGN: begin
        header_request = 1'b1;
        header_op = OP_ALIGN;
      end
      ST_SUB: begin
        block_request = 1'b1;
        request_lane = sub_lane[sub_index];
        request_total = count_ones(sub_map);
        request_desc = {tables[3 * int'(sub_index) +: 3], 2'd0, request_total, sub_map};
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    lane_ready = 1'b0;
    lane_span = '0;
    lane_base = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (int'(request_lane) == lane) begin
        lane_ready = desc_ready[lane];
        lane_span = alloc_base[lane] - read_position[lane];
        lane_base = alloc_base[lane];
      end
    end
  end

  assign header_ok = header_request && cmd_ready && (group_open || order_ready);

  // A lane may hold one block beyond its store. The level that goes to
  // store entry a waits until the level DEPTH places earlier in the lane
  // has been read, so allocation only bounds the span of the pointers.
  assign block_ok = block_request && lane_ready && order_ready && (!group_open || cmd_ready)
                    && ((lane_span + (AW+1)'(request_total)) <= (AW+1)'(DEPTH + 16));

  // Command, order and descriptor ports
  always_comb begin
    cmd_valid = 1'b0;
    cmd_op = header_op;
    cmd_param = header_param;
    cmd_value = header_value;
    order_valid = 1'b0;
    order_source = SOURCE_HEADER;
    desc_valid = '0;
    desc_data = request_desc;
    if (header_ok) begin
      cmd_valid = 1'b1;
      order_valid = !group_open;
    end else if (block_ok) begin
      cmd_valid = group_open;
      cmd_op = OP_CLOSE;
      order_valid = 1'b1;
      order_source = request_lane;
      for (int lane = 0; lane < LANES; lane++) begin
        desc_valid[lane] = (int'(request_lane) == lane);
      end
    end
  end

  // ==========================================================================
  // Level placement
  // ==========================================================================

  logic [5:0]    first_position;
  logic [5:0]    second_position;
  logic          eight;
  logic [63:0]   search_map;
  logic [11:0]   search;
  logic [1:0]    first_phase;
  logic [1:0]    second_phase;
  logic          first_valid;
  logic          second_valid;
  logic [1:0]    first_lane;
  logic [1:0]    second_lane;
  logic [AW:0]   first_address;
  logic [AW:0]   second_address;
  logic          first_free;
  logic          second_free;
  logic [AW:0]   first_read;
  logic [AW:0]   second_read;
  logic          pair;
  logic          conflict;
  logic          placing;

  // The positions of the next two levels of an 8x8 block are kept in
  // registers, and the two after them are searched while this word is
  // placed, so the search never waits for the placement decision
  assign search_map = (state == ST_LEVELS) ? (map & ~(64'd1 << first_position) & ~(64'd1 << second_position)) : map;
  assign search = top_two(search_map);

  // A 4x4 block has all its levels in block 0
  assign first_phase = eight ? first_position[1:0] : 2'd0;
  assign second_phase = eight ? second_position[1:0] : 2'd0;

  // The two levels of a word that land in one bank of one lane are written
  // in two cycles
  assign placing = (state == ST_LEVELS) && word_valid;
  assign first_lane = sub_lane[first_phase];
  assign second_lane = sub_lane[second_phase];
  assign first_address = sub_address[first_phase];
  assign second_address = sub_address[second_phase] + (AW+1)'(second_phase == first_phase);
  assign pair = !half && (levels_left >= 7'd2);

  always_comb begin
    first_read = '0;
    second_read = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (int'(first_lane) == lane) begin
        first_read = read_position[lane];
      end
      if (int'(second_lane) == lane) begin
        second_read = read_position[lane];
      end
    end
  end

  assign first_free = ((first_address - first_read) < (AW+1)'(DEPTH));
  assign second_free = ((second_address - second_read) < (AW+1)'(DEPTH));
  assign conflict = pair && (((first_lane == second_lane) && (first_address[1:0] == second_address[1:0])) || !second_free);
  assign first_valid = placing && first_free;
  assign second_valid = first_valid && pair && !conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else if (flush) begin
      write_valid <= '0;
    end else begin
      write_valid <= {second_valid, first_valid};
    end
  end

  always_ff @(posedge clk) begin
    write_lane[0] <= first_lane;
    write_lane[1] <= second_lane;
    write_address[0] <= first_address[AW-1:0];
    write_address[1] <= second_address[AW-1:0];
    write_level[0] <= half ? word[15:0] : word[31:16];
    write_level[1] <= word[15:0];
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  always_comb begin
    word_take = 1'b0;
    case (state)
      ST_RECORD: begin
        if (word_valid) begin
          if (bits_word) begin
            word_take = !header_request || header_ok;
          end else begin
            case (tag)
              TAG_NAL_START, TAG_NAL_END, TAG_ELEMENT, TAG_PCM: word_take = !header_request || header_ok;
              TAG_MB: word_take = header_ok && (slice_type == SLICE_I);
              TAG_BLOCK: word_take = block_ok;
              TAG_SLICE_END: word_take = 1'b0;
              default: word_take = 1'b1;
            endcase
          end
        end
      end
      ST_MB_TYPE: word_take = header_ok;
      ST_TRAIL_ALIGN: word_take = header_ok;
      ST_MAP_HIGH: word_take = word_valid;
      ST_MAP_LOW: word_take = word_valid;
      ST_LEVELS: word_take = first_valid && !conflict;
      default: word_take = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_RECORD;
      slice_type <= SLICE_I;
      skip_run <= '0;
      group_open <= 1'b0;
      next_lane <= '0;
      half <= 1'b0;
    end else if (flush) begin
      state <= ST_RECORD;
      slice_type <= SLICE_I;
      skip_run <= '0;
      group_open <= 1'b0;
      next_lane <= '0;
      half <= 1'b0;
    end else begin
      if (header_ok) begin
        group_open <= 1'b1;
      end else if (block_ok) begin
        group_open <= 1'b0;
      end
      case (state)
        ST_RECORD: begin
          if (word_valid && !bits_word) begin
            case (tag)
              TAG_SLICE_DATA: begin
                slice_type <= word[1:0];
                skip_run <= '0;
              end
              TAG_SKIP: begin
                skip_run <= skip_run + 16'd1;
              end
              TAG_MB: begin
                if (header_ok && (slice_type != SLICE_I)) begin
                  skip_run <= '0;
                  state <= ST_MB_TYPE;
                end
              end
              TAG_BLOCK: begin
                if (block_ok) begin
                  next_lane <= lane_after(next_lane, 1);
                  if (word[20:16] != 5'd0) begin
                    state <= ST_LEVELS;
                  end
                end
              end
              TAG_BLOCK8: begin
                next_lane <= lane_after(next_lane, 4);
                state <= ST_MAP_HIGH;
              end
              TAG_SLICE_END: begin
                if (header_ok) begin
                  if ((slice_type != SLICE_I) && (skip_run != 16'd0)) begin
                    skip_run <= '0;
                    state <= ST_TRAIL_ONE;
                  end else begin
                    state <= ST_TRAIL_ALIGN;
                  end
                end
              end
              default: begin
              end
            endcase
          end
        end
        ST_MB_TYPE: begin
          if (header_ok) begin
            state <= ST_RECORD;
          end
        end
        ST_TRAIL_ONE: begin
          if (header_ok) begin
            state <= ST_TRAIL_ALIGN;
          end
        end
        ST_TRAIL_ALIGN: begin
          if (header_ok) begin
            state <= ST_RECORD;
          end
        end
        ST_MAP_HIGH: begin
          if (word_valid) begin
            state <= ST_MAP_LOW;
          end
        end
        ST_MAP_LOW: begin
          if (word_valid) begin
            state <= ST_SUB;
          end
        end
        ST_SUB: begin
          if (block_ok && (sub_index == 2'd3)) begin
            state <= (levels_left != 7'd0) ? ST_LEVELS : ST_RECORD;
          end
        end
        ST_LEVELS: begin
          if (first_valid) begin
            half <= conflict;
            if (!conflict && (levels_left == (second_valid ? 7'd2 : 7'd1))) begin
              state <= ST_RECORD;
            end
          end
        end
        default: begin
          state <= ST_RECORD;
        end
      endcase
    end
  end

  // Block registers
  always_ff @(posedge clk) begin
    case (state)
      ST_RECORD: begin
        eight <= (tag == TAG_BLOCK8);
        if (tag == TAG_BLOCK) begin
          levels_left <= {2'd0, word[20:16]};
          sub_lane[0] <= next_lane;
          sub_address[0] <= lane_base;
        end else begin
          tables <= word[27:16];
          levels_left <= word[6:0];
          for (int k = 0; k < 4; k++) begin
            sub_lane[k] <= lane_after(next_lane, k);
          end
          sub_index <= 2'd0;
        end
      end
      ST_MAP_HIGH: begin
        map[63:32] <= word;
      end
      ST_MAP_LOW: begin
        map[31:0] <= word;
      end
      ST_SUB: begin
        first_position <= search[11:6];
        second_position <= search[5:0];
        if (block_ok) begin
          for (int k = 0; k < 4; k++) begin
            if (sub_index == 2'(k)) begin
              sub_address[k] <= lane_base;
            end
          end
          sub_index <= sub_index + 2'd1;
        end
      end
      ST_LEVELS: begin
        if (first_valid) begin
          if (second_valid) begin
            map <= map & ~(64'd1 << first_position) & ~(64'd1 << second_position);
            first_position <= search[11:6];
            second_position <= search[5:0];
            levels_left <= levels_left - 7'd2;
          end else begin
            map <= map & ~(64'd1 << first_position);
            first_position <= second_position;
            second_position <= search[11:6];
            levels_left <= levels_left - 7'd1;
          end
          for (int k = 0; k < 4; k++) begin
            if ((first_phase == 2'(k)) && second_valid && (second_phase == 2'(k))) begin
              sub_address[k] <= sub_address[k] + (AW+1)'(2);
            end else if ((first_phase == 2'(k)) || (second_valid && (second_phase == 2'(k)))) begin
              sub_address[k] <= sub_address[k] + (AW+1)'(1);
            end
          end
        end
      end
      default: begin
      end
    endcase
  end

endmodule
