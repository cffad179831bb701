// -----------------------------------------------------------------------------
// etr_sequencer.sv
// Syntax sequencer: NAL units, parameter sets, slice headers
// -----------------------------------------------------------------------------

module etr_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  // Header fields look at most 40 bits ahead.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  fe_window,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [6:0]   fe_count,
  input  logic         fe_last,
  input  logic         fe_open,
  input  logic [2:0]   fe_align,
  output logic [6:0]   fe_take,
  output logic         fe_next,

  output logic         wr_valid,
  output logic [31:0]  wr_data,
  input  logic         wr_ready,
  output logic         wr_commit,
  output logic         wr_rollback,

  output logic         bin_busy,
  output logic         slice_start,
  output logic [1:0]   sl_type,
  output logic [5:0]   sl_qp,
  output logic [1:0]   sl_cabac_init_idc,
  output logic         sl_field,
  output logic [4:0]   sl_num_ref_l0,
  output logic [4:0]   sl_num_ref_l1,
  output logic         sl_transform_8x8,
  output logic         sl_direct_8x8,
  output logic [12:0]  sl_first_mb,
  output logic [6:0]   sl_width_mbs,
  output logic [13:0]  sl_size_mbs,
  input  logic         slice_done,
  input  logic         slice_error,
  input  logic         bin_count_inc,
  input  logic         bin_commit,
  output logic         slice_empty,

  output logic [2:0]   nbr_en,
  output logic [2:0]   nbr_we,
  output logic [23:0]  nbr_addr,
  output logic [191:0] nbr_wdata,
  // Parameter words fill only the low bits of each macro word.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [191:0] nbr_rdata
  // verilator lint_on UNUSEDSIGNAL
);

  // ---- States ---------------------------------------------------------------

  typedef enum logic [6:0] {
    ST_IDLE,
    ST_COPY,
    ST_COPY_TAIL,
    ST_END_FLUSH,
    ST_END_NAL,
    ST_END_NEXT,
    ST_ROLLBACK,
    ST_STATUS_START,
    ST_STATUS_CHUNK,
    ST_STATUS_FLUSH,
    ST_STATUS_END,

    ST_SPS_PROFILE,
    ST_SPS_LEVEL,
    ST_SPS_ID,
    ST_SPS_CHROMA,
    ST_SPS_SEPARATE,
    ST_SPS_DEPTH_LUMA,
    ST_SPS_DEPTH_CHROMA,
    ST_SPS_BYPASS,
    ST_SPS_MATRIX,
    ST_SPS_FRAME_NUM,
    ST_SPS_POC_TYPE,
    ST_SPS_POC_LSB,
    ST_SPS_POC_ZERO,
    ST_SPS_POC_NONREF,
    ST_SPS_POC_FIELD,
    ST_SPS_POC_CYCLE,
    ST_SPS_POC_OFFSET,
    ST_SPS_MAX_REF,
    ST_SPS_GAPS,
    ST_SPS_WIDTH,
    ST_SPS_HEIGHT,
    ST_SPS_FRAME_MBS,
    ST_SPS_MBAFF,
    ST_SPS_DIRECT,
    ST_SPS_MULTIPLY,
    ST_SPS_STORE,

    ST_PPS_ID,
    ST_PPS_SPS_ID,
    ST_PPS_ENTROPY,
    ST_PPS_BOTTOM,
    ST_PPS_GROUPS,
    ST_PPS_REF_L0,
    ST_PPS_REF_L1,
    ST_PPS_WEIGHTED,
    ST_PPS_BIPRED,
    ST_PPS_QP,
    ST_PPS_QS,
    ST_PPS_CHROMA_QP,
    ST_PPS_DEBLOCK,
    ST_PPS_CONSTRAINED,
    ST_PPS_REDUNDANT,
    ST_PPS_MORE,
    ST_PPS_TRANSFORM,
    ST_PPS_MATRIX,
    ST_PPS_SECOND_QP,
    ST_PPS_STORE,

    ST_LIST_FLAG,
    ST_LIST_DELTA,

    ST_SH_FIRST_MB,
    ST_SH_TYPE,
    ST_SH_PPS_ID,
    ST_SH_PPS_READ,
    ST_SH_PPS_WAIT,
    ST_SH_PPS_LOAD,
    ST_SH_SPS_READ,
    ST_SH_SPS_WAIT,
    ST_SH_SPS_LOAD,
    ST_SH_CHECK,
    ST_SH_FRAME_NUM,
    ST_SH_FIELD,
    ST_SH_BOTTOM,
    ST_SH_SIZE_CHECK,
    ST_SH_IDR_ID,
    ST_SH_POC_LSB,
    ST_SH_POC_BOTTOM,
    ST_SH_POC_DELTA0,
    ST_SH_POC_DELTA1,
    ST_SH_REDUNDANT,
    ST_SH_DIRECT,
    ST_SH_OVERRIDE,
    ST_SH_REF_L0,
    ST_SH_REF_L1,
    ST_SH_MOD_FLAG,
    ST_SH_MOD_IDC,
    ST_SH_MOD_ARG,
    ST_SH_LUMA_DENOM,
    ST_SH_CHROMA_DENOM,
    ST_SH_LUMA_FLAG,
    ST_SH_LUMA_WEIGHT,
    ST_SH_LUMA_OFFSET,
    ST_SH_CHROMA_FLAG,
    ST_SH_CHROMA_VALUE,
    ST_SH_NO_OUTPUT,
    ST_SH_LONG_TERM,
    ST_SH_ADAPTIVE,
    ST_SH_MMCO,
    ST_SH_MMCO_ARG1,
    ST_SH_MMCO_ARG2,
    ST_SH_CABAC_INIT,
    ST_SH_QP_DELTA,
    ST_SH_DEBLOCK_IDC,
    ST_SH_ALPHA,
    ST_SH_BETA,
    ST_SH_ALIGN,
    ST_SH_FLUSH,
    ST_SH_SLICE_DATA,
    ST_SH_START,
    ST_SH_WAIT,

    ST_CFG_CHECK,
    ST_CFG_SIG_HIGH,
    ST_CFG_SIG_LOW,
    ST_CFG_LENGTH,
    ST_CFG_ADDRESS,
    ST_CFG_RESERVED,
    ST_CFG_VALUE
  } state_t;

  // NAL unit kinds
  localparam logic [2:0] KIND_OTHER  = 3'd0;
  localparam logic [2:0] KIND_SLICE  = 3'd1;
  localparam logic [2:0] KIND_SPS    = 3'd2;
  localparam logic [2:0] KIND_PPS    = 3'd3;
  localparam logic [2:0] KIND_CONFIG = 3'd4;

  // NAL unit outcomes
  localparam logic [2:0] OUT_NONE       = 3'd0;
  localparam logic [2:0] OUT_TRANSCODED = 3'd1;
  localparam logic [2:0] OUT_FORWARDED  = 3'd2;
  localparam logic [2:0] OUT_DROPPED    = 3'd3;
  localparam logic [2:0] OUT_TRUNCATED  = 3'd4;
  localparam logic [2:0] OUT_CONFIG     = 3'd5;

  // Slice kinds (slice_type mod 5)
  localparam logic [2:0] SLICE_P  = 3'd0;
  localparam logic [2:0] SLICE_B  = 3'd1;
  localparam logic [2:0] SLICE_I  = 3'd2;

  // Record words
  localparam logic [31:0] RECORD_NAL_END = 32'h1000_0000;
  localparam logic [31:0] STATUS_HEADER  = 32'h0000_0019;
  localparam logic [31:0] SIGNATURE      = 32'h4845_5452;

  // A slice is dropped once its header fills this many BITS words (4,608 bits). The
  // header stays uncommitted until the first macroblock is complete, and the two,
  // with the SLICE_END of a one-macroblock slice (at most 194 + 301 + 1 words), must
  // never fill the 512-word record buffer.
  localparam logic [8:0] HEADER_WORD_LIMIT = 9'd192;

  // Configuration payloads above this length are forwarded, which bounds the
  // uncommitted words of a packet to 173.
  localparam logic [15:0] CONFIG_LENGTH_LIMIT = 16'd512;

  // One-hot state, because most control signals decode a handful of states.
  (* fsm_encoding = "one-hot" *) state_t state;

  // ---- Registers ------------------------------------------------------------

  logic        hold;
  logic [2:0]  nal_kind;
  logic [2:0]  outcome;
  logic        nal_reference;
  logic        nal_idr;
  logic        next_sent;
  logic [5:0]  rest_count;
  logic [8:0]  hold_words;
  logic        hold_word_pushed;
  logic [7:0]  loop_count;
  logic [5:0]  loop_index;
  logic [4:0]  tail_count;

  logic        sps_high;
  logic        sps_chroma3;
  logic [4:0]  sps_id;
  logic        sps_unsupported;
  logic [3:0]  sps_log2_frame;
  logic [1:0]  sps_poc_type;
  logic [3:0]  sps_log2_poc;
  logic        sps_poc_zero;
  logic        sps_frame_mbs;
  logic        sps_mbaff;
  logic        sps_direct;
  logic [6:0]  sps_width;
  logic [13:0] sps_height;
  logic [13:0] sps_map_size;
  logic [20:0] product;
  logic [7:0]  scale_last;

  logic [7:0]  pps_id;
  logic        pps_id_ok;
  logic [4:0]  pps_sps_id;
  logic        pps_cabac;
  logic        pps_bottom;
  logic        pps_groups;
  logic [4:0]  pps_ref_l0;
  logic [4:0]  pps_ref_l1;
  logic        pps_weighted;
  logic [1:0]  pps_bipred;
  logic [9:0]  pps_qp;
  logic        pps_deblock;
  logic        pps_redundant;
  logic        pps_transform;

  logic [12:0] first_mb;
  logic        first_mb_big;
  logic        picture_start;
  logic        picture_output;
  logic        slice_last;
  logic [2:0]  slice_kind;
  logic        type_big;
  logic        status_held;
  logic        list_one;
  logic [2:0]  mmco_op;
  logic        slice_committed;

  logic [7:0]  cfg_address;
  logic        pend_ctrl;
  logic        pend_enable;
  logic        pend_clear;
  logic        pend_interval;
  logic [15:0] pend_interval_value;

  logic [1:0]  fifo_count;
  logic        fifo_write;
  logic        fifo_read;
  logic [31:0] fifo_data0;
  logic [31:0] fifo_data1;
  logic        fifo_commit0;
  logic        fifo_commit1;

  // ---- Field request --------------------------------------------------------

  logic        req_field;
  logic        req_present;
  logic        req_exp;
  logic [4:0]  req_width;
  logic        req_copy;
  logic        req_clear;
  state_t      skip_state;
  logic        req_settled;
  logic        req_field_q;
  logic        req_present_q;
  logic        req_exp_q;
  logic [4:0]  req_width_q;
  logic        req_copy_q;
  logic        req_clear_q;

  logic        slice_p;
  logic        slice_b;
  logic        slice_i;
  logic        weight_table;

  assign slice_p      = (slice_kind == SLICE_P);
  assign slice_b      = (slice_kind == SLICE_B);
  assign slice_i      = (slice_kind == SLICE_I);
  assign weight_table = (pps_weighted && slice_p) || ((pps_bipred == 2'd1) && slice_b);

  always_comb begin
    req_field   = 1'b1;
    req_present = 1'b1;
    req_exp     = 1'b1;
    req_width   = 5'd1;
    req_copy    = 1'b1;
    req_clear   = 1'b0;
    skip_state  = state;
    case (state)
      // sequence parameter set
      ST_SPS_PROFILE: begin
        req_exp   = 1'b0;
        req_width = 5'd8;
      end
      ST_SPS_LEVEL: begin
        req_exp   = 1'b0;
        req_width = 5'd16;
      end
      ST_SPS_ID,
      ST_SPS_CHROMA,
      ST_SPS_DEPTH_LUMA,
      ST_SPS_DEPTH_CHROMA,
      ST_LIST_DELTA,
      ST_SPS_FRAME_NUM,
      ST_SPS_POC_TYPE,
      ST_SPS_POC_LSB,
      ST_SPS_POC_NONREF,
      ST_SPS_POC_FIELD,
      ST_SPS_POC_CYCLE,
      ST_SPS_POC_OFFSET,
      ST_SPS_MAX_REF,
      ST_SPS_WIDTH,
      ST_SPS_HEIGHT: begin
      end
      ST_SPS_SEPARATE,
      ST_SPS_BYPASS,
      ST_SPS_MATRIX,
      ST_LIST_FLAG,
      ST_SPS_POC_ZERO,
      ST_SPS_GAPS,
      ST_SPS_FRAME_MBS,
      ST_SPS_MBAFF,
      ST_SPS_DIRECT: begin
        req_exp = 1'b0;
      end

      // picture parameter set
      ST_PPS_ID,
      ST_PPS_SPS_ID,
      ST_PPS_GROUPS,
      ST_PPS_REF_L0,
      ST_PPS_REF_L1,
      ST_PPS_QP,
      ST_PPS_QS,
      ST_PPS_CHROMA_QP,
      ST_PPS_SECOND_QP: begin
      end
      ST_PPS_ENTROPY: begin
        req_exp   = 1'b0;
        req_clear = 1'b1;
      end
      ST_PPS_BOTTOM,
      ST_PPS_WEIGHTED,
      ST_PPS_DEBLOCK,
      ST_PPS_CONSTRAINED,
      ST_PPS_REDUNDANT,
      ST_PPS_TRANSFORM,
      ST_PPS_MATRIX: begin
        req_exp = 1'b0;
      end
      ST_PPS_BIPRED: begin
        req_exp   = 1'b0;
        req_width = 5'd2;
      end

      // slice header
      ST_SH_FIRST_MB,
      ST_SH_TYPE,
      ST_SH_PPS_ID,
      ST_SH_MOD_IDC,
      ST_SH_MOD_ARG,
      ST_SH_CHROMA_DENOM,
      ST_SH_LUMA_WEIGHT,
      ST_SH_LUMA_OFFSET,
      ST_SH_CHROMA_VALUE,
      ST_SH_MMCO,
      ST_SH_MMCO_ARG1,
      ST_SH_MMCO_ARG2,
      ST_SH_QP_DELTA,
      ST_SH_ALPHA,
      ST_SH_BETA: begin
      end
      ST_SH_LUMA_FLAG,
      ST_SH_CHROMA_FLAG,
      ST_SH_BOTTOM,
      ST_SH_LONG_TERM: begin
        req_exp = 1'b0;
      end
      ST_SH_FRAME_NUM: begin
        req_exp   = 1'b0;
        req_width = {1'b0, sps_log2_frame} + 5'd4;
      end
      ST_SH_FIELD: begin
        req_exp     = 1'b0;
        req_present = !sps_frame_mbs;
        skip_state  = ST_SH_SIZE_CHECK;
      end
      ST_SH_IDR_ID: begin
        req_present = nal_idr;
        skip_state  = ST_SH_POC_LSB;
      end
      ST_SH_POC_LSB: begin
        req_exp     = 1'b0;
        req_width   = {1'b0, sps_log2_poc} + 5'd4;
        req_present = (sps_poc_type == 2'd0);
        skip_state  = ST_SH_POC_DELTA0;
      end
      ST_SH_POC_BOTTOM: begin
        req_present = pps_bottom && !sl_field;
        skip_state  = ST_SH_REDUNDANT;
      end
      ST_SH_POC_DELTA0: begin
        req_present = (sps_poc_type == 2'd1) && !sps_poc_zero;
        skip_state  = ST_SH_REDUNDANT;
      end
      ST_SH_POC_DELTA1: begin
        req_present = pps_bottom && !sl_field;
        skip_state  = ST_SH_REDUNDANT;
      end
      ST_SH_REDUNDANT: begin
        req_present = pps_redundant;
        skip_state  = ST_SH_DIRECT;
      end
      ST_SH_DIRECT: begin
        req_exp     = 1'b0;
        req_present = slice_b;
        skip_state  = ST_SH_OVERRIDE;
      end
      ST_SH_OVERRIDE: begin
        req_exp     = 1'b0;
        req_present = !slice_i;
        skip_state  = ST_SH_MOD_FLAG;
      end
      ST_SH_REF_L0: begin
      end
      ST_SH_REF_L1: begin
        req_present = slice_b;
        skip_state  = ST_SH_MOD_FLAG;
      end
      ST_SH_MOD_FLAG: begin
        req_exp     = 1'b0;
        req_present = !slice_i;
        skip_state  = ST_SH_LUMA_DENOM;
      end
      ST_SH_LUMA_DENOM: begin
        req_present = weight_table;
        skip_state  = ST_SH_NO_OUTPUT;
      end
      ST_SH_NO_OUTPUT: begin
        req_exp     = 1'b0;
        req_present = nal_reference && nal_idr;
        skip_state  = ST_SH_ADAPTIVE;
      end
      ST_SH_ADAPTIVE: begin
        req_exp     = 1'b0;
        req_present = nal_reference && !nal_idr;
        skip_state  = ST_SH_CABAC_INIT;
      end
      ST_SH_CABAC_INIT: begin
        req_copy    = 1'b0;
        req_present = !slice_i;
        skip_state  = ST_SH_QP_DELTA;
      end
      ST_SH_DEBLOCK_IDC: begin
        req_present = pps_deblock;
        skip_state  = ST_SH_ALIGN;
      end

      // configuration packet
      ST_CFG_SIG_HIGH,
      ST_CFG_SIG_LOW,
      ST_CFG_LENGTH,
      ST_CFG_VALUE: begin
        req_exp   = 1'b0;
        req_width = 5'd16;
      end
      ST_CFG_ADDRESS,
      ST_CFG_RESERVED: begin
        req_exp   = 1'b0;
        req_width = 5'd8;
      end

      default: begin
        req_field = 1'b0;
      end
    endcase
  end

  // ---- Field decoder --------------------------------------------------------

  logic [6:0]  field_length;
  logic        field_ready;
  logic        field_error;
  logic [15:0] field_value;
  logic [5:0]  field_zeros;
  logic [5:0]  zeros;

  etr_seq_exp_golomb u_field (
    .window      (fe_window[63:32]),
    .count       (fe_count),
    .last        (fe_last),
    .exp_golomb  (req_exp_q),
    .width       (req_width_q),
    .value_zeros (zeros[3:0]),
    .length      (field_length),
    .ready       (field_ready),
    .error       (field_error),
    .field       (field_value),
    .zeros       (field_zeros)
  );

  // ---- Field pipeline -------------------------------------------------------

  // A header field takes four cycles: its state's request is registered, the window's
  // code length is measured, the bits are taken and the value latched, and the sequencer
  // acts on the latched value. Every stage starts from flip-flops, so the window never
  // reaches the sequencer's own registers and fe_take is selected by flip-flops alone.
  logic        field_peeked;
  logic        field_taken;
  logic        field_broken;
  logic [6:0]  field_step;
  logic [5:0]  field_rest;
  logic [15:0] field_bits;
  logic [15:0] ue;
  logic [9:0]  se;
  logic [9:0]  magnitude;

  logic [15:0] ue_value;
  logic [9:0]  se_value;

  // Codes with more than 15 leading zeros read as 65535, and signed codes saturate at
  // -512 and 511; every checked range lies well inside.
  assign ue_value  = (zeros > 6'd15) ? 16'hFFFF : (field_value - 16'd1);
  assign magnitude = {2'b00, field_value[8:1]};

  always_comb begin
    if (zeros > 6'd8) begin
      se_value = field_value[0] ? 10'h200 : 10'h1FF;
    end else if (field_value[0]) begin
      se_value = 10'd0 - magnitude;
    end else begin
      se_value = magnitude;
    end
  end

  // ---- Step control ---------------------------------------------------------

  logic        fifo_space;
  logic        fifo_empty;
  logic        rest_busy;
  logic        hold_overflow;
  logic        field_active;
  logic        peek;
  logic        take_field;
  logic        fire;
  logic        field_fail;
  logic        state_moves;
  logic        skip;
  logic        step;
  logic [6:0]  rest_step;
  logic        copy_full;
  logic        copy_tail;
  logic [6:0]  peek_step;

  assign fifo_space    = (fifo_count != 2'd2);
  assign fifo_empty    = (fifo_count == 2'd0);
  assign rest_busy     = (rest_count != 6'd0);
  assign hold_overflow = hold && (nal_kind == KIND_SLICE) && (hold_words >= HEADER_WORD_LIMIT) && (state != ST_ROLLBACK);
  assign step          = !rest_busy && !hold_overflow;
  assign field_active  = req_settled && req_field_q && req_present_q && step && !field_peeked && !field_taken;
  assign peek          = field_active && (field_ready || field_error) && fifo_space;
  assign take_field    = field_peeked && !field_broken;
  assign fire          = field_taken && !field_broken && !rest_busy;
  assign field_fail    = field_taken && field_broken;
  assign skip          = req_field && !req_present && step;

  // Field requests are registered, so a field is looked at one cycle after its state is
  // entered. This keeps the state decode away from the window and the bit packer.
  assign state_moves = fire || field_fail || hold_overflow || skip || (step && !req_field);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_settled   <= 1'b0;
      req_field_q   <= 1'b0;
      req_present_q <= 1'b0;
      req_exp_q     <= 1'b0;
      req_width_q   <= 5'd1;
      req_copy_q    <= 1'b0;
      req_clear_q   <= 1'b0;
    end else begin
      req_settled   <= !state_moves && !flush;
      req_field_q   <= req_field;
      req_present_q <= req_present;
      req_exp_q     <= req_exp;
      req_width_q   <= req_width;
      req_copy_q    <= req_copy;
      req_clear_q   <= req_clear;
    end
  end

  // Copied fields are taken 24 bits a cycle, and the rest of a longer one follows.
  assign peek_step = (req_copy_q && (field_length > 7'd24)) ? 7'd24 : field_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_peeked <= 1'b0;
      field_taken  <= 1'b0;
      field_broken <= 1'b0;
      field_step   <= '0;
      field_rest   <= '0;
      field_bits   <= '0;
      ue           <= '0;
      se           <= '0;
      zeros        <= '0;
      rest_count   <= '0;
    end else if (flush) begin
      field_peeked <= 1'b0;
      field_taken  <= 1'b0;
      rest_count   <= '0;
    end else begin
      if (peek) begin
        field_peeked <= 1'b1;
        field_broken <= !field_ready;
        field_step   <= peek_step;
        field_rest   <= 6'(field_length - peek_step);
        zeros        <= field_zeros;
      end else if (field_peeked) begin
        field_peeked <= 1'b0;
        field_taken  <= 1'b1;
        field_bits   <= field_value;
        ue           <= ue_value;
        se           <= se_value;
      end else if (fire || field_fail) begin
        field_taken <= 1'b0;
      end

      if (take_field && req_copy_q) begin
        rest_count <= field_rest;
      end else if (rest_busy && fifo_space) begin
        rest_count <= rest_count - rest_step[5:0];
      end
    end
  end

  // Forwarded bits move in full 24-bit words. The last few bits of a unit wait a cycle in
  // ST_COPY_TAIL, so the packer's bit count always comes from a flip-flop or a constant.
  assign rest_step = (rest_count > 6'd24) ? 7'd24 : {1'b0, rest_count};
  assign copy_full = (state == ST_COPY) && fifo_space && (fe_count >= 7'd24);
  assign copy_tail = (state == ST_COPY_TAIL) && fifo_space;

  // ---- NAL header -----------------------------------------------------------

  logic [7:0]  nal_header;
  logic [4:0]  nal_type;
  logic        signature_seen;
  logic        unit_waiting;
  logic        header_accept;
  logic        held_release;
  logic        empty_unit;
  logic        config_unit;
  logic        slice_unit;

  assign nal_header     = fe_window[63:56];
  assign nal_type       = nal_header[4:0];
  assign signature_seen = (fe_count >= 7'd32) && (fe_window[63:32] == SIGNATURE);
  assign unit_waiting   = (state == ST_IDLE) && fe_open && !next_sent;
  assign held_release   = unit_waiting && (fe_count >= 7'd8) && status_held &&
                          ((nal_type == 5'd9) || (nal_type == 5'd10) || (nal_type == 5'd11));
  assign header_accept  = unit_waiting && (fe_count >= 7'd8) && fifo_space && !held_release;
  assign empty_unit     = unit_waiting && (fe_count < 7'd8) && fe_last;
  assign config_unit    = (nal_type == 5'd24);
  assign slice_unit     = (nal_type == 5'd1) || (nal_type == 5'd5);

  // ---- more_rbsp_data -------------------------------------------------------

  // The front end strips trailing zero bytes, so nine or more remaining bits always hold data.
  logic [6:0]  tail_mask;
  logic        trailing_only;
  logic        more_known;
  logic        more_data;

  assign tail_mask     = ~(7'h7F >> (fe_count - 7'd1));
  assign trailing_only = fe_window[63] && ((fe_window[62:56] & tail_mask) == 7'd0);
  assign more_known    = fe_last || (fe_count >= 7'd9);
  assign more_data     = !(fe_last && ((fe_count == 7'd0) || ((fe_count <= 7'd8) && trailing_only)));

  // ---- Derived slice values -------------------------------------------------

  logic [13:0] size_mbs;
  logic        size_exceeded;
  logic [21:0] frame_size;
  logic        oversize;
  logic [11:0] qp_sum;
  logic [6:0]  slice_refs;
  logic        refs_done;
  logic [7:0]  scale_next;
  logic [5:0]  list_end;
  logic [7:0]  list_last;
  state_t      list_done;
  logic        align_ready;
  logic [6:0]  align_step;

  assign size_mbs      = (sl_field || sps_frame_mbs) ? sps_map_size : {sps_map_size[12:0], 1'b0};
  assign size_exceeded = first_mb_big || ({1'b0, first_mb} >= size_mbs);
  assign frame_size    = sps_frame_mbs ? {1'b0, product} : {product, 1'b0};
  assign oversize      = (frame_size > 22'd8192);

  assign qp_sum = 12'd26 + {{2{pps_qp[9]}}, pps_qp} + {{2{se[9]}}, se};

  assign slice_refs = {2'b00, (list_one ? sl_num_ref_l1 : sl_num_ref_l0)};
  assign refs_done  = ({1'b0, loop_index} == slice_refs);

  assign scale_next = scale_last + se[7:0];
  assign list_end   = (loop_count < 8'd6) ? 6'd15 : 6'd63;
  assign list_last  = (nal_kind == KIND_PPS) ? (pps_transform ? 8'd7 : 8'd5) : (sps_chroma3 ? 8'd11 : 8'd7);
  assign list_done  = state_t'((nal_kind == KIND_PPS) ? ST_PPS_SECOND_QP : ST_SPS_FRAME_NUM);

  assign align_ready = fe_last || (fe_count >= {4'd0, fe_align});
  assign align_step  = (fe_count < {4'd0, fe_align}) ? fe_count : {4'd0, fe_align};

  // ---- Stored parameter words -----------------------------------------------

  logic [35:0] pps_word;
  logic [35:0] sps_word;
  logic [35:0] pps_read;
  logic [35:0] sps_read;

  assign pps_word = {2'b00, pps_transform, pps_redundant, pps_deblock, pps_qp,
                     pps_bipred, pps_weighted, pps_ref_l1, pps_ref_l0, pps_groups, pps_bottom, pps_cabac,
                     pps_sps_id};
  assign sps_word = {sps_map_size, sps_width, sps_direct, sps_mbaff, sps_frame_mbs, sps_poc_zero,
                     sps_log2_poc, sps_poc_type, sps_log2_frame, sps_unsupported || oversize};

  assign pps_read = pps_id[0] ? nbr_rdata[99:64] : nbr_rdata[35:0];
  assign sps_read = nbr_rdata[163:128];

  // ---- Status unit ----------------------------------------------------------

  logic        end_step;
  logic        slice_outcome;
  logic        output_slice;
  logic        seen_output;
  logic        slice_counted;
  logic        status_now;
  logic        status_hold;
  logic        status_due;
  logic        config_apply;
  logic [15:0] status_chunk;

  assign end_step      = (state == ST_END_NEXT) && step;
  assign slice_outcome = (outcome == OUT_TRANSCODED) || (outcome == OUT_FORWARDED) ||
                         (outcome == OUT_DROPPED) || (outcome == OUT_TRUNCATED);
  assign output_slice  = (outcome == OUT_TRANSCODED) || (outcome == OUT_FORWARDED) || (outcome == OUT_TRUNCATED);
  assign seen_output   = picture_output && !picture_start;

  // A packet due at a dropped slice is held unless a slice is the last unit on the
  // output, because the next slice could begin a picture in the same access unit. It
  // leaves ahead of the next access unit boundary or after the next slice.
  assign slice_counted = end_step && slice_outcome && (output_slice || !seen_output);
  assign status_now    = (slice_counted && status_due && (output_slice || slice_last)) ||
                         (end_step && status_held && output_slice);
  assign status_hold   = slice_counted && status_due && !output_slice && !slice_last;
  assign config_apply  = end_step && (outcome == OUT_CONFIG);

  etr_seq_status u_status (
    .clk              (clk),
    .rst_n            (rst_n),
    .count_transcoded (end_step && (outcome == OUT_TRANSCODED)),
    .count_forwarded  (end_step && (outcome == OUT_FORWARDED)),
    .count_dropped    (end_step && (outcome == OUT_DROPPED)),
    .count_truncated  (end_step && (outcome == OUT_TRUNCATED)),
    .count_config     (config_apply),
    .bin_count_inc    (bin_count_inc),
    .apply            (config_apply),
    .ctrl_written     (pend_ctrl),
    .enable_value     (pend_enable),
    .clear_value      (pend_clear),
    .interval_written (pend_interval),
    .interval_value   (pend_interval_value),
    .slice_counted    (slice_counted),
    .status_due       (status_due),
    .chunk_index      (loop_count[3:0]),
    .chunk            (status_chunk)
  );

  // ---- Window consumption and bit copy --------------------------------------

  logic        append;
  logic [23:0] append_bits;
  logic [4:0]  append_count;
  logic        packer_flush;
  logic        packer_clear;
  logic        packer_valid;
  logic        packer_full;
  logic [31:0] packer_word;

  always_comb begin
    fe_take      = 7'd0;
    append       = 1'b0;
    append_bits  = fe_window[63:40];
    append_count = 5'd0;
    if (rest_busy) begin
      if (fifo_space) begin
        fe_take      = rest_step;
        append       = 1'b1;
        append_count = rest_step[4:0];
      end
    end else if (take_field) begin
      fe_take = field_step;
      if (req_copy_q) begin
        append       = 1'b1;
        append_count = field_step[4:0];
        if (req_clear_q) begin
          append_bits[23] = 1'b0;
        end
      end
    end else if (header_accept) begin
      fe_take = 7'd8;
    end else if (copy_full) begin
      fe_take      = 7'd24;
      append       = 1'b1;
      append_count = 5'd24;
    end else if (copy_tail) begin
      fe_take      = {2'b00, tail_count};
      append       = 1'b1;
      append_count = tail_count;
    end else if ((state == ST_SH_ALIGN) && align_ready && !hold_overflow) begin
      fe_take = align_step;
    end else if ((state == ST_STATUS_CHUNK) && fifo_space) begin
      append       = 1'b1;
      append_bits  = {status_chunk, 8'd0};
      append_count = (loop_count[3:0] == 4'd15) ? 5'd8 : 5'd16;
    end
    if (flush) begin
      fe_take = 7'd0;
    end
  end

  assign packer_flush = step && fifo_space &&
                        ((state == ST_END_FLUSH) || (state == ST_SH_FLUSH) || (state == ST_STATUS_FLUSH));
  assign packer_clear = (state == ST_ROLLBACK) && fifo_empty && !rest_busy;

  etr_seq_bit_packer u_packer (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (packer_clear || flush),
    .append     (append),
    .bits       (append_bits),
    .bit_count  (append_count),
    .flush      (packer_flush),
    .word_valid (packer_valid),
    .word_full  (packer_full),
    .word       (packer_word)
  );

  // ---- Record words ---------------------------------------------------------

  logic        record_push;
  logic [31:0] record_word;
  logic        record_commit;
  logic        record_state;
  logic        push;
  logic [31:0] push_word;
  logic        push_commit;
  logic        pop;

  always_comb begin
    record_push   = 1'b0;
    record_word   = RECORD_NAL_END;
    record_commit = !hold;
    if (header_accept) begin
      record_push   = 1'b1;
      record_word   = {24'd0, nal_header};
      record_commit = !(slice_unit || config_unit);
    end else if (step && fifo_space) begin
      case (state)
        ST_END_NAL,
        ST_STATUS_END: begin
          record_push = 1'b1;
        end
        ST_STATUS_START: begin
          record_push = 1'b1;
          record_word = STATUS_HEADER;
        end
        ST_SH_SLICE_DATA: begin
          record_push = 1'b1;
          record_word = {4'h2, 16'd0, sl_num_ref_l1, sl_num_ref_l0, slice_kind[1:0]};
        end
        default: begin
        end
      endcase
    end
  end

  // The word is chosen by state, which is known early. Record words and packer words
  // never share a state.
  assign record_state = (state == ST_IDLE) || (state == ST_END_NAL) || (state == ST_STATUS_START) ||
                        (state == ST_STATUS_END) || (state == ST_SH_SLICE_DATA);
  assign push         = record_push || packer_valid;
  assign push_word    = record_state ? record_word : packer_word;
  assign push_commit  = record_state ? record_commit : !hold;
  assign pop         = wr_valid && wr_ready;

  // Two-entry output queue, so that wr_ready never reaches fe_take in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_write <= 1'b0;
      fifo_read  <= 1'b0;
    end else if (flush) begin
      fifo_count <= '0;
      fifo_write <= 1'b0;
      fifo_read  <= 1'b0;
    end else begin
      if (push) begin
        fifo_write <= !fifo_write;
      end
      if (pop) begin
        fifo_read <= !fifo_read;
      end
      if (push && !pop) begin
        fifo_count <= fifo_count + 2'd1;
      end else if (pop && !push) begin
        fifo_count <= fifo_count - 2'd1;
      end
    end
  end

  // A free entry loads the push word in every cycle, so its enable does not wait for the
  // push decision. Only the pointers and the count follow push.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_data0   <= '0;
      fifo_data1   <= '0;
      fifo_commit0 <= 1'b0;
      fifo_commit1 <= 1'b0;
    end else begin
      if (fifo_space && !fifo_write) begin
        fifo_data0   <= push_word;
        fifo_commit0 <= push_commit;
      end
      if (fifo_space && fifo_write) begin
        fifo_data1   <= push_word;
        fifo_commit1 <= push_commit;
      end
    end
  end

  // Commit is raised only in the cycle that the buffer takes the word.
  assign wr_valid    = (fifo_count != 2'd0) && !flush;
  assign wr_data     = fifo_read ? fifo_data1 : fifo_data0;
  assign wr_commit   = pop && (fifo_read ? fifo_commit1 : fifo_commit0);
  assign wr_rollback = packer_clear && !flush;

  // ---- Bin decoder hand-off -------------------------------------------------

  assign bin_busy          = (state == ST_SH_WAIT);
  assign slice_empty       = bin_busy && slice_error && !slice_committed;
  assign slice_start       = (state == ST_SH_START) && fifo_empty && !flush;
  assign sl_type           = slice_kind[1:0];
  assign sl_transform_8x8  = pps_transform;
  assign sl_direct_8x8     = sps_direct;
  assign sl_first_mb       = first_mb;
  assign sl_width_mbs      = sps_width;
  assign sl_size_mbs       = size_mbs;
  assign fe_next           = (end_step || empty_unit) && !flush;

  // ---- Parameter set memory -------------------------------------------------

  logic        pps_access;
  logic        sps_access;
  logic        store_pps;
  logic        store_sps;
  logic        pps_stored;
  logic        sps_stored;

  assign store_pps  = (state == ST_PPS_STORE) && step;
  assign store_sps  = (state == ST_SPS_STORE) && step;

  etr_seq_valid_bits #(
    .HIGH_BITS (4),
    .LOW_BITS  (4)
  ) u_pps_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .index (pps_id),
    .write (store_pps),
    .valid (pps_stored)
  );

  etr_seq_valid_bits #(
    .HIGH_BITS (2),
    .LOW_BITS  (3)
  ) u_sps_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .index ((nal_kind == KIND_SLICE) ? pps_sps_id : sps_id),
    .write (store_sps),
    .valid (sps_stored)
  );
  assign pps_access = store_pps || ((state == ST_SH_PPS_READ) && pps_id_ok && pps_stored);
  assign sps_access = store_sps || ((state == ST_SH_SPS_READ) && sps_stored);

  // Nothing leaves the unit in a flush cycle.
  assign nbr_en    = {3{!flush}} & {sps_access, pps_access && pps_id[0], pps_access && !pps_id[0]};
  assign nbr_we    = {3{!flush}} & {store_sps, store_pps && pps_id[0], store_pps && !pps_id[0]};
  assign nbr_addr  = {3'b100, (store_sps ? sps_id : pps_sps_id), 1'b1, pps_id[7:1], 1'b1, pps_id[7:1]};
  // Spare bits repeat the parameter word, which costs no tie cells.
  assign nbr_wdata = {sps_word[27:0], sps_word, pps_word[27:0], pps_word, pps_word[27:0], pps_word};

  // ---- Sequencer --------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= ST_IDLE;
      hold                <= 1'b0;
      nal_kind            <= KIND_OTHER;
      outcome             <= OUT_NONE;
      nal_reference       <= 1'b0;
      nal_idr             <= 1'b0;
      next_sent           <= 1'b0;
      hold_words          <= '0;
      hold_word_pushed    <= 1'b0;
      loop_count          <= '0;
      loop_index          <= '0;
      tail_count          <= '0;
      sps_high            <= 1'b0;
      sps_id              <= '0;
      sps_chroma3         <= 1'b0;
      sps_unsupported     <= 1'b0;
      sps_log2_frame      <= '0;
      sps_poc_type        <= '0;
      sps_log2_poc        <= '0;
      sps_poc_zero        <= 1'b0;
      sps_frame_mbs       <= 1'b0;
      sps_mbaff           <= 1'b0;
      sps_direct          <= 1'b0;
      sps_width           <= '0;
      sps_height          <= '0;
      sps_map_size        <= '0;
      product             <= '0;
      scale_last          <= '0;
      pps_id              <= '0;
      pps_id_ok           <= 1'b0;
      pps_sps_id          <= '0;
      pps_cabac           <= 1'b0;
      pps_bottom          <= 1'b0;
      pps_groups          <= 1'b0;
      pps_ref_l0          <= '0;
      pps_ref_l1          <= '0;
      pps_weighted        <= 1'b0;
      pps_bipred          <= '0;
      pps_qp              <= '0;
      pps_deblock         <= 1'b0;
      pps_redundant       <= 1'b0;
      pps_transform       <= 1'b0;
      first_mb            <= '0;
      first_mb_big        <= 1'b0;
      picture_start       <= 1'b0;
      picture_output      <= 1'b0;
      slice_last          <= 1'b0;
      slice_kind          <= '0;
      type_big            <= 1'b0;
      status_held         <= 1'b0;
      list_one            <= 1'b0;
      mmco_op             <= '0;
      slice_committed     <= 1'b0;
      sl_qp               <= '0;
      sl_cabac_init_idc   <= '0;
      sl_field            <= 1'b0;
      sl_num_ref_l0       <= '0;
      sl_num_ref_l1       <= '0;
      cfg_address         <= '0;
      pend_ctrl           <= 1'b0;
      pend_enable         <= 1'b0;
      pend_clear          <= 1'b0;
      pend_interval       <= 1'b0;
      pend_interval_value <= '0;
    end else if (flush) begin
      state       <= ST_IDLE;
      hold        <= 1'b0;
      outcome     <= OUT_NONE;
      next_sent   <= 1'b0;
      slice_last  <= 1'b0;
      status_held <= 1'b0;
    end else begin
      next_sent <= fe_next;

      // First commit of the bin decoder that the record buffer takes
      if (slice_start) begin
        slice_committed <= 1'b0;
      end else if (bin_busy && bin_commit && !slice_empty) begin
        slice_committed <= 1'b1;
      end

      // Uncommitted header words are counted a cycle late. The limit is still met in
      // time, because the slice data is at least two steps after the last header field.
      hold_word_pushed <= push && !record_push && packer_full && hold;
      if (hold_word_pushed) begin
        hold_words <= hold_words + 9'd1;
      end

      if (field_fail) begin
        if (nal_kind == KIND_SLICE) begin
          outcome <= OUT_DROPPED;
          state   <= ST_ROLLBACK;
        end else begin
          hold  <= 1'b0;
          state <= ST_COPY;
        end
      end else if (fire) begin
        case (state)
          // ---- sequence parameter set ----
          ST_SPS_PROFILE: begin
            case (field_bits[7:0])
              8'd100, 8'd110, 8'd122, 8'd244, 8'd44, 8'd83, 8'd86,
              8'd118, 8'd128, 8'd138, 8'd139, 8'd134, 8'd135: sps_high <= 1'b1;
              default: sps_high <= 1'b0;
            endcase
            state <= ST_SPS_LEVEL;
          end
          ST_SPS_LEVEL: begin
            state <= ST_SPS_ID;
          end
          ST_SPS_ID: begin
            sps_id      <= ue[4:0];
            sps_chroma3 <= 1'b0;
            if (ue > 16'd31) begin
              state <= ST_COPY;
            end else begin
              state <= state_t'(sps_high ? ST_SPS_CHROMA : ST_SPS_FRAME_NUM);
            end
          end
          ST_SPS_CHROMA: begin
            sps_chroma3 <= (ue == 16'd3);
            if (ue != 16'd1) begin
              sps_unsupported <= 1'b1;
            end
            state <= state_t'((ue == 16'd3) ? ST_SPS_SEPARATE : ST_SPS_DEPTH_LUMA);
          end
          ST_SPS_SEPARATE: begin
            state <= ST_SPS_DEPTH_LUMA;
          end
          ST_SPS_DEPTH_LUMA,
          ST_SPS_DEPTH_CHROMA: begin
            if (ue != 16'd0) begin
              sps_unsupported <= 1'b1;
            end
            state <= state_t'((state == ST_SPS_DEPTH_LUMA) ? ST_SPS_DEPTH_CHROMA : ST_SPS_BYPASS);
          end
          ST_SPS_BYPASS: begin
            state <= ST_SPS_MATRIX;
          end
          ST_SPS_MATRIX,
          ST_PPS_MATRIX: begin
            loop_count <= '0;
            if (field_bits[0]) begin
              state <= ST_LIST_FLAG;
            end else begin
              state <= state_t'((state == ST_PPS_MATRIX) ? ST_PPS_SECOND_QP : ST_SPS_FRAME_NUM);
            end
          end

          // scaling lists of either parameter set
          ST_LIST_FLAG: begin
            loop_index <= '0;
            scale_last <= 8'd8;
            if (field_bits[0]) begin
              state <= ST_LIST_DELTA;
            end else if (loop_count == list_last) begin
              state <= list_done;
            end else begin
              loop_count <= loop_count + 8'd1;
            end
          end
          ST_LIST_DELTA: begin
            scale_last <= scale_next;
            loop_index <= loop_index + 6'd1;
            if (($signed(se) < -10'sd128) || ($signed(se) > 10'sd127)) begin
              state <= ST_COPY;
            end else if ((scale_next == 8'd0) || (loop_index == list_end)) begin
              loop_count <= loop_count + 8'd1;
              state      <= state_t'((loop_count == list_last) ? list_done : ST_LIST_FLAG);
            end
          end

          ST_SPS_FRAME_NUM: begin
            sps_log2_frame <= ue[3:0];
            state          <= state_t'((ue > 16'd12) ? ST_COPY : ST_SPS_POC_TYPE);
          end
          ST_SPS_POC_TYPE: begin
            sps_poc_type <= ue[1:0];
            sps_poc_zero <= 1'b0;
            if (ue > 16'd2) begin
              state <= ST_COPY;
            end else if (ue == 16'd0) begin
              state <= ST_SPS_POC_LSB;
            end else if (ue == 16'd1) begin
              state <= ST_SPS_POC_ZERO;
            end else begin
              state <= ST_SPS_MAX_REF;
            end
          end
          ST_SPS_POC_LSB: begin
            sps_log2_poc <= ue[3:0];
            state        <= state_t'((ue > 16'd12) ? ST_COPY : ST_SPS_MAX_REF);
          end
          ST_SPS_POC_ZERO: begin
            sps_poc_zero <= field_bits[0];
            state        <= ST_SPS_POC_NONREF;
          end
          ST_SPS_POC_NONREF: begin
            state <= ST_SPS_POC_FIELD;
          end
          ST_SPS_POC_FIELD: begin
            state <= ST_SPS_POC_CYCLE;
          end
          ST_SPS_POC_CYCLE: begin
            loop_count <= ue[7:0];
            if (ue > 16'd255) begin
              state <= ST_COPY;
            end else if (ue == 16'd0) begin
              state <= ST_SPS_MAX_REF;
            end else begin
              state <= ST_SPS_POC_OFFSET;
            end
          end
          ST_SPS_POC_OFFSET: begin
            loop_count <= loop_count - 8'd1;
            if (loop_count == 8'd1) begin
              state <= ST_SPS_MAX_REF;
            end
          end
          ST_SPS_MAX_REF: begin
            state <= ST_SPS_GAPS;
          end
          ST_SPS_GAPS: begin
            state <= ST_SPS_WIDTH;
          end
          ST_SPS_WIDTH: begin
            sps_width <= ue[6:0] + 7'd1;
            if (ue > 16'd119) begin
              sps_unsupported <= 1'b1;
            end
            state <= ST_SPS_HEIGHT;
          end
          ST_SPS_HEIGHT: begin
            sps_height <= ue[13:0] + 14'd1;
            if (ue > 16'd8191) begin
              sps_unsupported <= 1'b1;
            end
            state <= ST_SPS_FRAME_MBS;
          end
          ST_SPS_FRAME_MBS: begin
            sps_frame_mbs <= field_bits[0];
            sps_mbaff     <= 1'b0;
            state         <= state_t'(field_bits[0] ? ST_SPS_DIRECT : ST_SPS_MBAFF);
          end
          ST_SPS_MBAFF: begin
            sps_mbaff <= field_bits[0];
            state     <= ST_SPS_DIRECT;
          end
          ST_SPS_DIRECT: begin
            sps_direct <= field_bits[0];
            loop_index <= 6'd6;
            product    <= '0;
            state      <= ST_SPS_MULTIPLY;
          end

          // ---- picture parameter set ----
          ST_PPS_ID: begin
            pps_id    <= ue[7:0];
            pps_id_ok <= (ue <= 16'd255);
            state     <= ST_PPS_SPS_ID;
          end
          ST_PPS_SPS_ID: begin
            pps_sps_id <= ue[4:0];
            state      <= state_t'((!pps_id_ok || (ue > 16'd31)) ? ST_COPY : ST_PPS_ENTROPY);
          end
          ST_PPS_ENTROPY: begin
            pps_cabac <= field_bits[0];
            state     <= ST_PPS_BOTTOM;
          end
          ST_PPS_BOTTOM: begin
            pps_bottom <= field_bits[0];
            state      <= ST_PPS_GROUPS;
          end
          ST_PPS_GROUPS: begin
            pps_groups    <= (ue != 16'd0);
            pps_transform <= 1'b0;
            state         <= state_t'((ue != 16'd0) ? ST_PPS_STORE : ST_PPS_REF_L0);
          end
          ST_PPS_REF_L0: begin
            pps_ref_l0 <= ue[4:0];
            state      <= state_t'((ue > 16'd31) ? ST_COPY : ST_PPS_REF_L1);
          end
          ST_PPS_REF_L1: begin
            pps_ref_l1 <= ue[4:0];
            state      <= state_t'((ue > 16'd31) ? ST_COPY : ST_PPS_WEIGHTED);
          end
          ST_PPS_WEIGHTED: begin
            pps_weighted <= field_bits[0];
            state        <= ST_PPS_BIPRED;
          end
          ST_PPS_BIPRED: begin
            pps_bipred <= field_bits[1:0];
            state      <= ST_PPS_QP;
          end
          ST_PPS_QP: begin
            pps_qp <= se;
            if (($signed(se) < -10'sd26) || ($signed(se) > 10'sd25)) begin
              state <= ST_COPY;
            end else begin
              state <= ST_PPS_QS;
            end
          end
          ST_PPS_QS: begin
            state <= ST_PPS_CHROMA_QP;
          end
          ST_PPS_CHROMA_QP: begin
            state <= ST_PPS_DEBLOCK;
          end
          ST_PPS_DEBLOCK: begin
            pps_deblock <= field_bits[0];
            state       <= ST_PPS_CONSTRAINED;
          end
          ST_PPS_CONSTRAINED: begin
            state <= ST_PPS_REDUNDANT;
          end
          ST_PPS_REDUNDANT: begin
            pps_redundant <= field_bits[0];
            state         <= ST_PPS_MORE;
          end
          ST_PPS_TRANSFORM: begin
            pps_transform <= field_bits[0];
            state         <= ST_PPS_MATRIX;
          end
          ST_PPS_SECOND_QP: begin
            state <= ST_PPS_STORE;
          end

          // ---- slice header ----
          ST_SH_FIRST_MB: begin
            first_mb      <= ue[12:0];
            first_mb_big  <= (ue > 16'd8191);
            picture_start <= (ue == 16'd0);
            state         <= ST_SH_TYPE;
          end
          ST_SH_TYPE: begin
            slice_kind <= (ue > 16'd4) ? 3'(ue - 16'd5) : ue[2:0];
            type_big   <= (ue > 16'd9);
            state      <= ST_SH_PPS_ID;
          end
          ST_SH_PPS_ID: begin
            pps_id        <= ue[7:0];
            pps_id_ok     <= (ue <= 16'd255);
            state         <= ST_SH_PPS_READ;
          end
          ST_SH_FRAME_NUM: begin
            state <= ST_SH_FIELD;
          end
          ST_SH_FIELD: begin
            sl_field <= field_bits[0];
            state    <= state_t'(field_bits[0] ? ST_SH_BOTTOM : ST_SH_SIZE_CHECK);
          end
          ST_SH_BOTTOM: begin
            state <= ST_SH_SIZE_CHECK;
          end
          ST_SH_IDR_ID: begin
            state <= ST_SH_POC_LSB;
          end
          ST_SH_POC_LSB: begin
            state <= ST_SH_POC_BOTTOM;
          end
          ST_SH_POC_BOTTOM: begin
            state <= ST_SH_REDUNDANT;
          end
          ST_SH_POC_DELTA0: begin
            state <= ST_SH_POC_DELTA1;
          end
          ST_SH_POC_DELTA1: begin
            state <= ST_SH_REDUNDANT;
          end
          ST_SH_REDUNDANT: begin
            state <= ST_SH_DIRECT;
          end
          ST_SH_DIRECT: begin
            state <= ST_SH_OVERRIDE;
          end
          ST_SH_OVERRIDE: begin
            state <= state_t'(field_bits[0] ? ST_SH_REF_L0 : ST_SH_MOD_FLAG);
          end
          ST_SH_REF_L0: begin
            sl_num_ref_l0 <= ue[4:0];
            if (ue > 16'd31) begin
              outcome <= OUT_DROPPED;
              state   <= ST_ROLLBACK;
            end else begin
              state <= ST_SH_REF_L1;
            end
          end
          ST_SH_REF_L1: begin
            sl_num_ref_l1 <= ue[4:0];
            if (ue > 16'd31) begin
              outcome <= OUT_DROPPED;
              state   <= ST_ROLLBACK;
            end else begin
              state <= ST_SH_MOD_FLAG;
            end
          end
          ST_SH_MOD_FLAG: begin
            loop_count <= '0;
            if (field_bits[0]) begin
              state <= ST_SH_MOD_IDC;
            end else if (!list_one && slice_b) begin
              list_one <= 1'b1;
            end else begin
              state <= ST_SH_LUMA_DENOM;
            end
          end
          ST_SH_MOD_IDC: begin
            loop_count <= loop_count + 8'd1;
            if (ue == 16'd3) begin
              if (!list_one && slice_b) begin
                list_one <= 1'b1;
                state    <= ST_SH_MOD_FLAG;
              end else begin
                state <= ST_SH_LUMA_DENOM;
              end
            end else if ((ue > 16'd3) || (loop_count == 8'd65)) begin
              outcome <= OUT_DROPPED;
              state   <= ST_ROLLBACK;
            end else begin
              state <= ST_SH_MOD_ARG;
            end
          end
          ST_SH_MOD_ARG: begin
            state <= ST_SH_MOD_IDC;
          end
          ST_SH_LUMA_DENOM: begin
            state <= ST_SH_CHROMA_DENOM;
          end
          ST_SH_CHROMA_DENOM: begin
            list_one   <= 1'b0;
            loop_index <= '0;
            state      <= ST_SH_LUMA_FLAG;
          end
          ST_SH_LUMA_FLAG: begin
            state <= state_t'(field_bits[0] ? ST_SH_LUMA_WEIGHT : ST_SH_CHROMA_FLAG);
          end
          ST_SH_LUMA_WEIGHT: begin
            state <= ST_SH_LUMA_OFFSET;
          end
          ST_SH_LUMA_OFFSET: begin
            state <= ST_SH_CHROMA_FLAG;
          end
          ST_SH_CHROMA_FLAG,
          ST_SH_CHROMA_VALUE: begin
            if ((state == ST_SH_CHROMA_FLAG) && field_bits[0]) begin
              loop_count <= '0;
              state      <= ST_SH_CHROMA_VALUE;
            end else if ((state == ST_SH_CHROMA_VALUE) && (loop_count != 8'd3)) begin
              loop_count <= loop_count + 8'd1;
            end else if (!refs_done) begin
              loop_index <= loop_index + 6'd1;
              state      <= ST_SH_LUMA_FLAG;
            end else if (!list_one && slice_b) begin
              list_one   <= 1'b1;
              loop_index <= '0;
              state      <= ST_SH_LUMA_FLAG;
            end else begin
              state <= ST_SH_NO_OUTPUT;
            end
          end
          ST_SH_NO_OUTPUT: begin
            state <= ST_SH_LONG_TERM;
          end
          ST_SH_LONG_TERM: begin
            state <= ST_SH_CABAC_INIT;
          end
          ST_SH_ADAPTIVE: begin
            loop_count <= '0;
            state      <= state_t'(field_bits[0] ? ST_SH_MMCO : ST_SH_CABAC_INIT);
          end
          ST_SH_MMCO: begin
            mmco_op    <= ue[2:0];
            loop_count <= loop_count + 8'd1;
            if (ue == 16'd0) begin
              state <= ST_SH_CABAC_INIT;
            end else if ((ue > 16'd6) || (loop_count == 8'd99)) begin
              outcome <= OUT_DROPPED;
              state   <= ST_ROLLBACK;
            end else if (ue != 16'd5) begin
              state <= ST_SH_MMCO_ARG1;
            end
          end
          ST_SH_MMCO_ARG1: begin
            state <= state_t'((mmco_op == 3'd3) ? ST_SH_MMCO_ARG2 : ST_SH_MMCO);
          end
          ST_SH_MMCO_ARG2: begin
            state <= ST_SH_MMCO;
          end
          ST_SH_CABAC_INIT: begin
            sl_cabac_init_idc <= ue[1:0];
            if (ue > 16'd2) begin
              outcome <= OUT_DROPPED;
              state   <= ST_ROLLBACK;
            end else begin
              state <= ST_SH_QP_DELTA;
            end
          end
          ST_SH_QP_DELTA: begin
            sl_qp <= qp_sum[5:0];
            if ($signed(qp_sum) < 12'sd0 || $signed(qp_sum) > 12'sd51) begin
              outcome <= OUT_DROPPED;
              state   <= ST_ROLLBACK;
            end else begin
              state <= ST_SH_DEBLOCK_IDC;
            end
          end
          ST_SH_DEBLOCK_IDC: begin
            if (ue > 16'd2) begin
              outcome <= OUT_DROPPED;
              state   <= ST_ROLLBACK;
            end else begin
              state <= state_t'((ue == 16'd1) ? ST_SH_ALIGN : ST_SH_ALPHA);
            end
          end
          ST_SH_ALPHA: begin
            state <= ST_SH_BETA;
          end
          ST_SH_BETA: begin
            state <= ST_SH_ALIGN;
          end

          // ---- configuration packet ----
          ST_CFG_SIG_HIGH: begin
            state <= ST_CFG_SIG_LOW;
          end
          ST_CFG_SIG_LOW: begin
            state <= ST_CFG_LENGTH;
          end
          ST_CFG_LENGTH: begin
            loop_count <= field_bits[9:2];
            if ((field_bits[1:0] != 2'd0) || (field_bits > CONFIG_LENGTH_LIMIT)) begin
              hold  <= 1'b0;
              state <= ST_COPY;
            end else if (field_bits == 16'd0) begin
              outcome <= OUT_CONFIG;
              state   <= ST_ROLLBACK;
            end else begin
              state <= ST_CFG_ADDRESS;
            end
          end
          ST_CFG_ADDRESS: begin
            cfg_address <= field_bits[7:0];
            state       <= ST_CFG_RESERVED;
          end
          ST_CFG_RESERVED: begin
            state <= ST_CFG_VALUE;
          end
          ST_CFG_VALUE: begin
            if (cfg_address == 8'd0) begin
              pend_ctrl   <= 1'b1;
              pend_enable <= field_bits[0];
              if (field_bits[1]) begin
                pend_clear <= 1'b1;
              end
            end
            if (cfg_address == 8'd1) begin
              pend_interval       <= 1'b1;
              pend_interval_value <= field_bits;
            end
            loop_count <= loop_count - 8'd1;
            if (loop_count == 8'd1) begin
              outcome <= OUT_CONFIG;
              state   <= ST_ROLLBACK;
            end else begin
              state <= ST_CFG_ADDRESS;
            end
          end

          default: begin
          end
        endcase
      end else if (hold_overflow) begin
        outcome <= OUT_DROPPED;
        state   <= ST_ROLLBACK;
      end else if (skip) begin
        state <= skip_state;
      end else if (step && !req_field) begin
        case (state)
          // ---- unit start ----
          ST_IDLE: begin
            if (header_accept) begin
              nal_reference   <= (nal_header[6:5] != 2'd0);
              nal_idr         <= (nal_type == 5'd5);
              outcome         <= OUT_NONE;
              hold_words      <= '0;
              sps_unsupported <= 1'b0;
              pps_id_ok       <= 1'b0;
              first_mb_big    <= 1'b1;
              picture_start   <= 1'b0;
              pend_ctrl       <= 1'b0;
              pend_enable     <= 1'b0;
              pend_clear      <= 1'b0;
              pend_interval   <= 1'b0;
              if (slice_unit) begin
                nal_kind <= KIND_SLICE;
                hold     <= 1'b1;
                state    <= ST_SH_FIRST_MB;
              end else if (nal_type == 5'd7) begin
                nal_kind <= KIND_SPS;
                state    <= ST_SPS_PROFILE;
              end else if (nal_type == 5'd8) begin
                nal_kind <= KIND_PPS;
                state    <= ST_PPS_ID;
              end else if (config_unit) begin
                nal_kind <= KIND_CONFIG;
                hold     <= 1'b1;
                state    <= ST_CFG_CHECK;
              end else begin
                nal_kind <= KIND_OTHER;
                state    <= ST_COPY;
              end
            end else if (held_release) begin
              status_held <= 1'b0;
              state       <= ST_STATUS_START;
            end
          end

          // A type 24 unit is held back until its signature has been seen.
          ST_CFG_CHECK: begin
            if (signature_seen) begin
              state <= ST_CFG_SIG_HIGH;
            end else if (fe_last || (fe_count >= 7'd32)) begin
              hold  <= 1'b0;
              state <= ST_COPY;
            end
          end

          // ---- forwarding and unit end ----
          ST_COPY: begin
            tail_count <= fe_count[4:0];
            if (fe_last && (fe_count < 7'd24)) begin
              state <= state_t'((fe_count == 7'd0) ? ST_END_FLUSH : ST_COPY_TAIL);
            end
          end
          ST_COPY_TAIL: begin
            if (fifo_space) begin
              state <= ST_END_FLUSH;
            end
          end
          ST_END_FLUSH: begin
            if (fifo_space) begin
              state <= ST_END_NAL;
            end
          end
          ST_END_NAL: begin
            if (fifo_space) begin
              state <= ST_END_NEXT;
            end
          end
          ST_END_NEXT: begin
            if (slice_outcome) begin
              picture_output <= seen_output || output_slice;
            end
            if (output_slice) begin
              slice_last <= 1'b1;
            end else if (outcome == OUT_NONE) begin
              slice_last <= 1'b0;
            end
            if (status_now || (config_apply && pend_ctrl)) begin
              status_held <= 1'b0;
            end else if (status_hold) begin
              status_held <= 1'b1;
            end
            state <= state_t'(status_now ? ST_STATUS_START : ST_IDLE);
          end
          ST_ROLLBACK: begin
            if (fifo_empty) begin
              hold  <= 1'b0;
              state <= ST_END_NEXT;
            end
          end

          // ---- status packet ----
          ST_STATUS_START: begin
            if (fifo_space) begin
              loop_count <= '0;
              state      <= ST_STATUS_CHUNK;
            end
          end
          ST_STATUS_CHUNK: begin
            if (fifo_space) begin
              loop_count <= loop_count + 8'd1;
              if (loop_count[3:0] == 4'd15) begin
                state <= ST_STATUS_FLUSH;
              end
            end
          end
          ST_STATUS_FLUSH: begin
            if (fifo_space) begin
              state <= ST_STATUS_END;
            end
          end
          ST_STATUS_END: begin
            if (fifo_space) begin
              state <= ST_IDLE;
            end
          end

          // ---- parameter set storage ----
          ST_SPS_MULTIPLY: begin
            product    <= {product[19:0], 1'b0} + (sps_width[loop_index[2:0]] ? {7'd0, sps_height} : 21'd0);
            loop_index <= loop_index - 6'd1;
            if (loop_index == 6'd0) begin
              sps_map_size <= {product[12:0], 1'b0} + (sps_width[0] ? sps_height : 14'd0);
              state        <= ST_SPS_STORE;
            end
          end
          ST_SPS_STORE: begin
            state <= ST_COPY;
          end
          ST_PPS_MORE: begin
            if (more_known) begin
              state <= state_t'(more_data ? ST_PPS_TRANSFORM : ST_PPS_STORE);
            end
          end
          ST_PPS_STORE: begin
            state <= ST_COPY;
          end

          // ---- slice header control ----
          ST_SH_PPS_READ: begin
            if (pps_id_ok && pps_stored) begin
              state <= ST_SH_PPS_WAIT;
            end else begin
              outcome <= OUT_DROPPED;
              state   <= ST_ROLLBACK;
            end
          end
          ST_SH_PPS_WAIT: begin
            state <= ST_SH_PPS_LOAD;
          end
          ST_SH_PPS_LOAD: begin
            pps_sps_id    <= pps_read[4:0];
            pps_cabac     <= pps_read[5];
            pps_bottom    <= pps_read[6];
            pps_groups    <= pps_read[7];
            pps_ref_l0     <= pps_read[12:8];
            pps_ref_l1     <= pps_read[17:13];
            pps_weighted   <= pps_read[18];
            pps_bipred     <= pps_read[20:19];
            pps_qp         <= pps_read[30:21];
            pps_deblock    <= pps_read[31];
            pps_redundant  <= pps_read[32];
            pps_transform  <= pps_read[33];
            state          <= ST_SH_SPS_READ;
          end
          ST_SH_SPS_READ: begin
            if (sps_stored) begin
              state <= ST_SH_SPS_WAIT;
            end else begin
              outcome <= OUT_DROPPED;
              state   <= ST_ROLLBACK;
            end
          end
          ST_SH_SPS_WAIT: begin
            state <= ST_SH_SPS_LOAD;
          end
          ST_SH_SPS_LOAD: begin
            sps_unsupported <= sps_read[0];
            sps_log2_frame  <= sps_read[4:1];
            sps_poc_type    <= sps_read[6:5];
            sps_log2_poc    <= sps_read[10:7];
            sps_poc_zero    <= sps_read[11];
            sps_frame_mbs   <= sps_read[12];
            sps_mbaff       <= sps_read[13];
            sps_direct      <= sps_read[14];
            sps_width       <= sps_read[21:15];
            sps_map_size    <= sps_read[35:22];
            product         <= '0;
            state           <= ST_SH_CHECK;
          end
          ST_SH_CHECK: begin
            sl_field          <= 1'b0;
            sl_cabac_init_idc <= '0;
            sl_num_ref_l0     <= slice_i ? 5'd0 : pps_ref_l0;
            sl_num_ref_l1     <= slice_b ? pps_ref_l1 : 5'd0;
            list_one          <= 1'b0;
            if (!pps_cabac) begin
              outcome <= OUT_FORWARDED;
              hold    <= 1'b0;
              state   <= ST_COPY;
            end else if (type_big || (slice_kind > SLICE_I) || pps_groups || sps_unsupported) begin
              outcome <= OUT_DROPPED;
              state   <= ST_ROLLBACK;
            end else begin
              state <= ST_SH_FRAME_NUM;
            end
          end
          ST_SH_SIZE_CHECK: begin
            if ((sps_mbaff && !sl_field) || size_exceeded) begin
              outcome <= OUT_DROPPED;
              state   <= ST_ROLLBACK;
            end else begin
              state <= ST_SH_IDR_ID;
            end
          end
          ST_SH_ALIGN: begin
            if (align_ready) begin
              state <= ST_SH_FLUSH;
            end
          end
          ST_SH_FLUSH: begin
            if (fifo_space) begin
              state <= ST_SH_SLICE_DATA;
            end
          end
          ST_SH_SLICE_DATA: begin
            if (fifo_space) begin
              hold  <= 1'b0;
              state <= ST_SH_START;
            end
          end
          ST_SH_START: begin
            if (fifo_empty) begin
              state <= ST_SH_WAIT;
            end
          end
          // A slice that failed before its first commit leaves only SLICE_END, which
          // slice_empty kept uncommitted, so it is rolled back and the unit dropped.
          ST_SH_WAIT: begin
            if (slice_done) begin
              if (slice_empty) begin
                outcome <= OUT_DROPPED;
                state   <= ST_ROLLBACK;
              end else begin
                outcome <= slice_error ? OUT_TRUNCATED : OUT_TRANSCODED;
                state   <= ST_END_FLUSH;
              end
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

endmodule
