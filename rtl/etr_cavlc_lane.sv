// ----------------------------------------------------------------------------
// etr_cavlc_lane.sv
// CAVLC block encoder lane, one coefficient a cycle
// ----------------------------------------------------------------------------

module etr_cavlc_lane
  import etr_tables_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          flush,
  input  logic                          test_enable,
  input  logic                          desc_valid,
  output logic                          desc_ready,
  input  logic [25:0]                   desc_data,
  output logic [$clog2(DEPTH):0]        alloc_base,
  output logic [$clog2(DEPTH):0]        read_position,
  input  logic [1:0]                    write_valid,
  input  logic [1:0][$clog2(DEPTH)-1:0] write_address,
  input  logic [1:0][15:0]              write_level,
  input  logic                          table_turn,
  output logic [9:0]                    token_request,
  output logic [8:0]                    zeros_request,
  input  logic [20:0]                   token_entry,
  input  logic [13:0]                   zeros_entry,
  output logic                          chunk_valid,
  input  logic                          chunk_ready,
  output logic [5:0]                    chunk_length,
  output logic [31:0]                   chunk_data,
  output logic                          chunk_last
);

  localparam int AW = $clog2(DEPTH);

  // A single lane takes all four blocks of an 8x8 block at once
  localparam int QUEUE_DEPTH = (DEPTH > 32) ? 4 : 2;

  localparam logic [1:0] PHASE_IDLE  = 2'd0;
  localparam logic [1:0] PHASE_TOKEN = 2'd1;
  localparam logic [1:0] PHASE_LEVEL = 2'd2;
  localparam logic [1:0] PHASE_RUN   = 2'd3;

  localparam logic [1:0] OP_TOKEN = 2'd0;
  localparam logic [1:0] OP_LEVEL = 2'd1;
  localparam logic [1:0] OP_ZEROS = 2'd2;
  localparam logic [1:0] OP_RUN   = 2'd3;

  function automatic logic [3:0] top_position (input logic [15:0] map);
    top_position = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (map[i]) begin
        top_position = 4'(i);
      end
    end
  endfunction

  // ==========================================================================
  // Descriptors and allocation
  // ==========================================================================

  logic        queue_valid;
  logic        queue_pop;
  logic [25:0] queue_data;
  logic [AW:0] alloc_pointer;
  logic [AW:0] read_pointer;

  etr_cavlc_fifo #(
    .WIDTH (26),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .test_enable (test_enable),
    .in_valid    (desc_valid),
    .in_ready    (desc_ready),
    .in_data     (desc_data),
    .out_valid   (queue_valid),
    .out_ready   (queue_pop),
    .out_data    (queue_data)
  );

  assign alloc_base = alloc_pointer;
  assign read_position = read_pointer;

  // ==========================================================================
  // Level store
  // ==========================================================================

  logic [2:0]       head_valid;
  logic [15:0]      head_level;
  logic [2:0]       head_one;
  logic [2:0]       head_sign;
  logic [1:0]       take;

  etr_cavlc_level_store #(
    .DEPTH (DEPTH)
  ) u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .test_enable   (test_enable),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_level   (write_level),
    .read_pointer  (read_pointer[AW-1:0]),
    .take          (take),
    .head_valid    (head_valid),
    .head_level    (head_level),
    .head_one      (head_one),
    .head_sign     (head_sign)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      alloc_pointer <= '0;
    end else if (flush) begin
      read_pointer <= '0;
      alloc_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + (AW+1)'(take);
      if (desc_valid && desc_ready) begin
        alloc_pointer <= alloc_pointer + (AW+1)'(desc_data[20:16]);
      end
    end
  end

  // ==========================================================================
  // Block sequencer
  // ==========================================================================

  logic [1:0]  phase;
  logic [2:0]  block_table;
  logic [1:0]  block_max;
  logic [4:0]  block_total;
  logic [4:0]  level_left;
  logic [2:0]  suffix;
  logic        first_level;
  logic [15:0] run_rest;
  logic [3:0]  run_current;
  logic [3:0]  zeros_left;
  logic [4:0]  runs_left;
  logic        zeros_pending;

  logic [4:0]  max_value;
  logic [1:0]  needed;
  logic        heads_ready;
  logic [1:0]  ones;
  logic [4:0]  levels_after_token;
  logic        can_issue;
  logic        issue;
  logic        finish;
  logic        load;
  logic [3:0]  load_top;

  logic        positive;
  logic [14:0] magnitude;
  logic [14:0] level_minus;
  logic [4:0]  above;
  logic [2:0]  suffix_base;
  logic [2:0]  suffix_next;

  logic [3:0]  next_position;
  logic [3:0]  run_value;
  logic [3:0]  zeros_next;
  logic        run_done;

  logic        op_valid;
  logic        op_taken;
  logic [1:0]  op_kind;
  logic        op_last;
  logic [18:0] op_payload;
  logic [18:0] next_payload;

  always_comb begin
    case (block_max)
      2'd0:    max_value = 5'd16;
      2'd1:    max_value = 5'd15;
      default: max_value = 5'd4;
    endcase
  end

  // Trailing ones from the first three levels
  assign needed = (block_total >= 5'd3) ? 2'd3 : block_total[1:0];
  assign heads_ready = (needed == 2'd0) || (head_valid[0] && ((needed == 2'd1) || (head_valid[1] && ((needed == 2'd2) || head_valid[2]))));

  always_comb begin
    ones = 2'd0;
    if ((needed != 2'd0) && head_one[0]) begin
      ones = 2'd1;
      if ((needed >= 2'd2) && head_one[1]) begin
        ones = 2'd2;
        if ((needed == 2'd3) && head_one[2]) begin
          ones = 2'd3;
        end
      end
    end
  end

  assign levels_after_token = block_total - {3'd0, ones};

  // levelCode, two less for the first level after fewer than three trailing
  // ones, and the suffixLength update
  assign positive = !head_level[15];
  assign magnitude = positive ? head_level[14:0] : ~head_level[14:0];
  assign level_minus = magnitude - {14'd0, positive} - {14'd0, first_level};

  always_comb begin
    if (positive) begin
      above[0] = (magnitude > 15'd3);
      above[1] = (magnitude > 15'd6);
      above[2] = (magnitude > 15'd12);
      above[3] = (magnitude > 15'd24);
      above[4] = (magnitude > 15'd48);
    end else begin
      above[0] = (magnitude >= 15'd3);
      above[1] = (magnitude >= 15'd6);
      above[2] = (magnitude >= 15'd12);
      above[3] = (magnitude >= 15'd24);
      above[4] = (magnitude >= 15'd48);
    end
  end

  assign suffix_base = (suffix == 3'd0) ? 3'd1 : suffix;

  always_comb begin
    suffix_next = suffix_base;
    if ((suffix_base != 3'd6) && above[3'(suffix_base - 3'd1)]) begin
      suffix_next = suffix_base + 3'd1;
    end
  end

  // total_zeros, then one run_before a cycle
  assign next_position = top_position(run_rest);
  assign run_value = run_current - next_position - 4'd1;
  assign zeros_next = zeros_left - run_value;
  always_comb begin
    if (zeros_pending) begin
      run_done = (zeros_left == 4'd0) || (runs_left == 5'd0);
    end else begin
      run_done = (zeros_next == 4'd0) || (runs_left == 5'd1);
    end
  end

  always_comb begin
    can_issue = 1'b0;
    finish = 1'b0;
    take = 2'd0;
    case (phase)
      PHASE_TOKEN: begin
        can_issue = heads_ready;
        finish = (block_total == 5'd0) || ((levels_after_token == 5'd0) && (block_total == max_value));
      end
      PHASE_LEVEL: begin
        can_issue = head_valid[0];
        finish = (level_left == 5'd1) && (block_total == max_value);
      end
      PHASE_RUN: begin
        can_issue = 1'b1;
        finish = run_done;
      end
      default: begin
        can_issue = 1'b0;
      end
    endcase
    issue = can_issue && (!op_valid || op_taken);
    if (issue && (phase == PHASE_TOKEN)) begin
      take = ones;
    end else if (issue && (phase == PHASE_LEVEL)) begin
      take = 2'd1;
    end
  end

  assign load = queue_valid && ((phase == PHASE_IDLE) || (issue && finish));
  assign queue_pop = load;
  assign load_top = top_position(queue_data[15:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else if (flush) begin
      phase <= PHASE_IDLE;
    end else if (load) begin
      phase <= PHASE_TOKEN;
    end else if (issue && finish) begin
      phase <= PHASE_IDLE;
    end else if (issue && (phase == PHASE_TOKEN)) begin
      phase <= (levels_after_token != 5'd0) ? PHASE_LEVEL : PHASE_RUN;
    end else if (issue && (phase == PHASE_LEVEL) && (level_left == 5'd1)) begin
      phase <= PHASE_RUN;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      block_table <= queue_data[25:23];
      block_max <= queue_data[22:21];
      block_total <= queue_data[20:16];
    end
    if (load) begin
      run_current <= load_top;
      run_rest <= queue_data[15:0] & ~(16'd1 << load_top);
      zeros_left <= load_top + 4'd1 - queue_data[19:16];
      runs_left <= queue_data[20:16] - 5'd1;
    end else if (issue && (phase == PHASE_RUN) && !zeros_pending) begin
      run_current <= next_position;
      run_rest <= run_rest & ~(16'd1 << next_position);
      zeros_left <= zeros_next;
      runs_left <= runs_left - 5'd1;
    end
    if (issue && (phase == PHASE_TOKEN)) begin
      level_left <= levels_after_token;
      suffix <= ((block_total > 5'd10) && (ones != 2'd3)) ? 3'd1 : 3'd0;
      first_level <= (ones != 2'd3);
      zeros_pending <= 1'b1;
    end else if (issue && (phase == PHASE_LEVEL)) begin
      level_left <= level_left - 5'd1;
      suffix <= suffix_next;
      first_level <= 1'b0;
    end else if (issue && (phase == PHASE_RUN)) begin
      zeros_pending <= 1'b0;
    end
  end

  // Operation toward the code stage
  always_comb begin
    case (phase)
      PHASE_TOKEN: begin
        next_payload = {block_table, block_total, ones,
                        head_sign[0], head_sign[1], head_sign[2], 6'd0};
      end
      PHASE_LEVEL: begin
        next_payload = {level_minus, head_level[15], suffix};
      end
      default: begin
        if (zeros_pending) begin
          next_payload = {block_total[3:0], zeros_left, (block_max == 2'd2), 10'd0};
        end else begin
          next_payload = {(zeros_left > 4'd6) ? 3'd7 : zeros_left[2:0], run_value, 12'd0};
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (flush) begin
      op_valid <= 1'b0;
    end else if (issue) begin
      op_valid <= 1'b1;
    end else if (op_taken) begin
      op_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_last <= finish;
      op_payload <= next_payload;
      case (phase)
        PHASE_TOKEN: op_kind <= OP_TOKEN;
        PHASE_LEVEL: op_kind <= OP_LEVEL;
        default:     op_kind <= zeros_pending ? OP_ZEROS : OP_RUN;
      endcase
    end
  end

  // ==========================================================================
  // Code stage
  // ==========================================================================

  logic [2:0]  token_table;
  logic [4:0]  token_total;
  logic [1:0]  token_ones;
  logic [2:0]  token_signs;
  logic [5:0]  token_length;
  logic [31:0] token_data;

  logic [15:0] level_code;
  logic [2:0]  level_suffix;
  logic [15:0] shifted;
  logic [15:0] escape_base;
  logic [15:0] escape_value;
  logic        escape;
  logic [4:0]  prefix;
  logic [4:0]  suffix_size;
  logic [15:0] suffix_bits;
  logic [5:0]  level_length;
  logic [16:0] level_data;
  logic        split;
  logic        second_half;

  logic [3:0]  zeros_total;
  logic [3:0]  zeros_count;
  logic        chroma_dc;
  logic [2:0]  run_zeros;
  logic [3:0]  run_length_value;
  logic [14:0] run_entry;

  logic        code_valid;
  logic        code_ready;
  logic        code_load;
  logic [5:0]  code_length;
  logic [31:0] code_data;
  logic        code_last;
  logic [5:0]  next_length;
  logic [31:0] next_data;
  logic        next_last;

  // coeff_token and trailing-ones signs
  assign token_table = op_payload[18:16];
  assign token_total = op_payload[15:11];
  assign token_ones = op_payload[10:9];
  assign token_signs = op_payload[8:6];
  assign token_request = {token_table, token_total, token_ones};
  assign token_length = {1'b0, token_entry[20:16]} + {4'd0, token_ones};
  assign token_data = ({16'd0, token_entry[15:0]} << token_ones) | {29'd0, token_signs >> (2'd3 - token_ones)};

  // Level prefix and suffix
  assign level_code = op_payload[18:3];
  assign level_suffix = op_payload[2:0];
  assign shifted = level_code >> level_suffix;
  assign escape_base = (level_suffix == 3'd0) ? 16'd30 : (16'd15 << level_suffix);
  assign escape_value = level_code - escape_base;

  always_comb begin
    escape = 1'b0;
    prefix = 5'd0;
    suffix_size = 5'd0;
    suffix_bits = 16'd0;
    if (level_suffix == 3'd0) begin
      if (level_code < 16'd14) begin
        prefix = level_code[4:0];
      end else if (level_code < 16'd30) begin
        prefix = 5'd14;
        suffix_size = 5'd4;
        suffix_bits = level_code - 16'd14;
      end else begin
        escape = 1'b1;
      end
    end else if (shifted < 16'd15) begin
      prefix = shifted[4:0];
      suffix_size = {2'd0, level_suffix};
      suffix_bits = level_code & ~(16'hffff << level_suffix);
    end else begin
      escape = 1'b1;
    end
    if (escape) begin
      if (escape_value < 16'd4096) begin
        prefix = 5'd15;
        suffix_size = 5'd12;
        suffix_bits = escape_value;
      end else if (escape_value < 16'd12288) begin
        prefix = 5'd16;
        suffix_size = 5'd13;
        suffix_bits = escape_value - 16'd4096;
      end else if (escape_value < 16'd28672) begin
        prefix = 5'd17;
        suffix_size = 5'd14;
        suffix_bits = escape_value - 16'd12288;
      end else if (escape_value < 16'd61440) begin
        prefix = 5'd18;
        suffix_size = 5'd15;
        suffix_bits = escape_value - 16'd28672;
      end else begin
        prefix = 5'd19;
        suffix_size = 5'd16;
        suffix_bits = escape_value - 16'd61440;
      end
    end
  end

  assign level_length = {1'b0, prefix} + {1'b0, suffix_size} + 6'd1;
  assign level_data = (17'd1 << suffix_size) | {1'b0, suffix_bits};

  // Codes above 32 bits (level_prefix 18 and 19) go out as the prefix zeros
  // and then the rest
  assign split = (op_kind == OP_LEVEL) && (level_length > 6'd32);

  // total_zeros and run_before
  assign zeros_total = op_payload[18:15];
  assign zeros_count = op_payload[14:11];
  assign chroma_dc = op_payload[10];
  assign run_zeros = op_payload[18:16];
  assign run_length_value = op_payload[15:12];
  assign zeros_request = {zeros_total, zeros_count, chroma_dc};
  assign run_entry = run_before_vlc(run_zeros, run_length_value);

  // Code word toward the collector
  always_comb begin
    next_last = op_last;
    case (op_kind)
      OP_TOKEN: begin
        next_length = token_length;
        next_data = token_data;
      end
      OP_LEVEL: begin
        if (split && !second_half) begin
          next_length = {1'b0, prefix};
          next_data = 32'd0;
          next_last = 1'b0;
        end else if (split) begin
          next_length = {1'b0, suffix_size} + 6'd1;
          next_data = {15'd0, level_data};
        end else begin
          next_length = level_length;
          next_data = {15'd0, level_data};
        end
      end
      OP_ZEROS: begin
        next_length = {1'b0, zeros_entry[13:9]};
        next_data = {23'd0, zeros_entry[8:0]};
      end
      default: begin
        next_length = {2'b0, run_entry[14:11]};
        next_data = {21'd0, run_entry[10:0]};
      end
    endcase
  end

  // Code register, which keeps the level code off the collector's loop
  assign code_load = op_valid && (!code_valid || code_ready) && (table_turn || (op_kind == OP_LEVEL) || (op_kind == OP_RUN));
  assign op_taken = code_load && !(split && !second_half);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      second_half <= 1'b0;
    end else if (flush) begin
      code_valid <= 1'b0;
      second_half <= 1'b0;
    end else begin
      if (code_load) begin
        code_valid <= 1'b1;
      end else if (code_ready) begin
        code_valid <= 1'b0;
      end
      if (code_load && split) begin
        second_half <= !second_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (code_load) begin
      code_length <= next_length;
      code_data <= next_data;
      code_last <= next_last;
    end
  end

  // ==========================================================================
  // Chunks
  // ==========================================================================

  logic        gather_valid;
  logic        gather_ready;
  logic [5:0]  gather_length;
  logic [31:0] gather_data;
  logic        gather_last;

  etr_cavlc_collector u_collector (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .code_valid   (code_valid),
    .code_ready   (code_ready),
    .code_length  (code_length),
    .code_data    (code_data),
    .code_last    (code_last),
    .chunk_valid  (gather_valid),
    .chunk_ready  (gather_ready),
    .chunk_length (gather_length),
    .chunk_data   (gather_data),
    .chunk_last   (gather_last)
  );

  etr_cavlc_fifo #(
    .WIDTH (39),
    .DEPTH (2)
  ) u_chunks (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .test_enable (test_enable),
    .in_valid    (gather_valid),
    .in_ready    (gather_ready),
    .in_data     ({gather_last, gather_length, gather_data}),
    .out_valid   (chunk_valid),
    .out_ready   (chunk_ready),
    .out_data    ({chunk_last, chunk_length, chunk_data})
  );

endmodule
