// -----------------------------------------------------------------------------
// etr_bin_pkg.sv
// Bin decoder types, context layout and records
// -----------------------------------------------------------------------------

package etr_bin_pkg;

  // ===========================================================================
  // Steps of the slice data walk
  // ===========================================================================

  typedef enum logic [5:0] {
    ST_IDLE,
    ST_SETUP,
    ST_ENG_INIT,
    ST_NB_READ,
    ST_NB_WAIT,
    ST_NB_LOAD,
    ST_PREP,
    ST_MVD_CTX,
    ST_SKIP,
    ST_MBT_P,
    ST_MBT_B,
    ST_MBI_FIRST,
    ST_MBI_TERM,
    ST_MBI_LUMA,
    ST_MBI_CHROMA,
    ST_MBI_CHROMA2,
    ST_MBI_PRED_HI,
    ST_MBI_PRED_LO,
    ST_PCM_WORD,
    ST_PCM_ALIGN,
    ST_PCM_DATA,
    ST_PCM_INIT,
    ST_T8,
    ST_PRED_FLAG,
    ST_PRED_REM,
    ST_CHROMA,
    ST_SUB,
    ST_REF,
    ST_MVD_PREFIX,
    ST_MVD_SUFFIX,
    ST_MVD_SIGN,
    ST_CBP_LUMA,
    ST_CBP_CHROMA,
    ST_QPD,
    ST_CBF,
    ST_SIG,
    ST_LAST,
    ST_B8_HEAD,
    ST_B8_MAP_HI,
    ST_B8_MAP_LO,
    ST_ABS_PREFIX,
    ST_ABS_SUFFIX,
    ST_SIGN,
    ST_EOS,
    ST_END_WAIT,
    ST_ERR_WAIT,
    ST_ERR_ROLL
  } step_t;

  localparam logic [1:0] OP_NONE   = 2'd0;
  localparam logic [1:0] OP_CTX    = 2'd1;
  localparam logic [1:0] OP_BYPASS = 2'd2;
  localparam logic [1:0] OP_TERM   = 2'd3;

  localparam logic [1:0] SLICE_P = 2'd0;
  localparam logic [1:0] SLICE_B = 2'd1;
  localparam logic [1:0] SLICE_I = 2'd2;

  // ===========================================================================
  // Context register file layout
  // ===========================================================================

  // Five banks hold the contexts of one slice, loaded pair by pair from the
  // context store words. Slice-type and field variants share their entries.
  localparam int CTX_ENTRIES = 298;

  localparam logic [2:0] BANK_H = 3'd0;
  localparam logic [2:0] BANK_C = 3'd1;
  localparam logic [2:0] BANK_S = 3'd2;
  localparam logic [2:0] BANK_L = 3'd3;
  localparam logic [2:0] BANK_A = 3'd4;

  localparam int BANK_H_BASE = 0;
  localparam int BANK_C_BASE = 66;
  localparam int BANK_S_BASE = 88;
  localparam int BANK_L_BASE = 166;
  localparam int BANK_A_BASE = 238;

  localparam int BANK_H_SIZE = 66;
  localparam int BANK_C_SIZE = 22;
  localparam int BANK_S_SIZE = 78;
  localparam int BANK_L_SIZE = 72;
  localparam int BANK_A_SIZE = 60;

  typedef struct packed {
    logic [2:0] bank;
    logic [6:0] index;
  } ctx_ref_t;

  // rangeTabLPS of one state for q = 0 to 3, q = 0 in the low byte
  function automatic logic [31:0] range_row (input logic [5:0] state);
    return {etr_tables_pkg::range_tab_lps(state, 2'd3), etr_tables_pkg::range_tab_lps(state, 2'd2),
            etr_tables_pkg::range_tab_lps(state, 2'd1), etr_tables_pkg::range_tab_lps(state, 2'd0)};
  endfunction

  function automatic logic [2:0] ctx_bank_of (input int entry);
    if (entry >= BANK_A_BASE) begin
      return BANK_A;
    end
    if (entry >= BANK_L_BASE) begin
      return BANK_L;
    end
    if (entry >= BANK_S_BASE) begin
      return BANK_S;
    end
    if (entry >= BANK_C_BASE) begin
      return BANK_C;
    end
    return BANK_H;
  endfunction

  function automatic logic [6:0] ctx_local_of (input int entry);
    if (entry >= BANK_A_BASE) begin
      return 7'(entry - BANK_A_BASE);
    end
    if (entry >= BANK_L_BASE) begin
      return 7'(entry - BANK_L_BASE);
    end
    if (entry >= BANK_S_BASE) begin
      return 7'(entry - BANK_S_BASE);
    end
    if (entry >= BANK_C_BASE) begin
      return 7'(entry - BANK_C_BASE);
    end
    return 7'(entry);
  endfunction

  // Context store word of register pair j (word w holds ctxIdx 2w and 2w+1)
  function automatic logic [7:0] ctx_pair_word (input logic [7:0] pair, input logic [1:0] slice_type,
                                                input logic field);
    logic [7:0] field_4x4;
    logic [7:0] field_8x8;
    logic [7:0] type_base;
    field_4x4 = field ? 8'd86 : 8'd0;
    field_8x8 = field ? 8'd17 : 8'd0;
    case (slice_type)
      SLICE_I: type_base = 8'd1;
      SLICE_P: type_base = 8'd5;
      default: type_base = 8'd12;
    endcase
    if (pair < 8'd8) begin
      return type_base + pair;
    end
    if (pair < 8'd31) begin
      return pair + 8'd12;
    end
    if (pair < 8'd33) begin
      return pair + 8'd168;
    end
    if (pair < 8'd44) begin
      return pair + 8'd9;
    end
    if (pair < 8'd75) begin
      return pair + 8'd8 + field_4x4;
    end
    if (pair < 8'd83) begin
      return pair + 8'd126 + field_8x8;
    end
    if (pair < 8'd114) begin
      return pair + field_4x4;
    end
    if (pair < 8'd119) begin
      return pair + 8'd94 + field_8x8;
    end
    if (pair < 8'd144) begin
      return pair - 8'd6;
    end
    return pair + 8'd69;
  endfunction

  // ===========================================================================
  // Slice parameters
  // ===========================================================================

  typedef struct packed {
    logic [1:0]  slice_type;
    logic        field;
    logic [4:0]  num_ref_l0;
    logic [4:0]  num_ref_l1;
    logic        transform_8x8;
    logic        direct_8x8;
    logic [12:0] first_mb;
    logic [13:0] top_first;
    logic [6:0]  width;
    logic [13:0] size;
  } slice_t;

  // ===========================================================================
  // Neighbour state of one macroblock edge
  // ===========================================================================

  // The left record holds the column next to the current macroblock and the
  // top record the row above it. While a macroblock decodes, both also serve
  // as its own frontier: a block updates the row and column it ends.
  typedef struct packed {
    logic        skip;
    logic        type_cond;
    logic        t8;
    logic        chroma_pred;
    logic [1:0]  cbp_luma;
    logic [1:0]  cbp_chroma;
    logic        cbf_dc;
    logic [1:0]  cbf_chroma_dc;
    logic [3:0]  cbf_luma;
    logic [3:0]  cbf_chroma;
    logic [3:0]  refs;
    logic [95:0] mvd;
    logic [19:0] count_luma;
    logic [19:0] count_chroma;
  } nbr_t;

  localparam int NBR_BITS = $bits(nbr_t);

  // ===========================================================================
  // Walk state
  // ===========================================================================

  typedef struct packed {
    step_t       step;
    logic [5:0]  bin_index;
    logic [19:0] value;
    logic [4:0]  order;
    logic        phase;
    logic        list;
    logic        comp;
    logic [1:0]  part;
    logic [1:0]  sub;
    logic [3:0]  block;
    logic [2:0]  cat;
    logic [5:0]  position;
    logic [63:0] map;
    logic [6:0]  total;
    logic [19:0] count4;
    logic [2:0]  equal1;
    logic [2:0]  greater1;
    logic        half;
    logic [15:0] first_level;
    logic        failed;

    // Element or block that follows a preparation step
    step_t       pend_step;
    logic [2:0]  pend_cat;
    logic [3:0]  pend_block;
    logic        pend_list;
    logic [1:0]  pend_part;
    logic [1:0]  pend_sub;
    logic [3:0]  mvd_inc;

    // Significance map contexts of the next position, kept ahead
    logic [6:0]  sig_next;
    logic [6:0]  last_now;
    logic        next_last;

    // The level of the pending sign has magnitude 1, kept ahead
    logic        level_one;

    // Macroblock
    logic [5:0]  mb_type;
    logic        intra;
    logic        nxn;
    logic        i16;
    logic        pcm;
    logic        skip;
    logic        direct16;
    logic        t8;
    logic        motion;
    logic [1:0]  shape;
    logic [3:0]  use0;
    logic [3:0]  use1;
    logic [7:0]  sub_shape;
    logic        narrow;
    logic [3:0]  cbp_luma;
    logic [1:0]  cbp_chroma;
    logic        chroma_pred;
    logic [7:0]  ref_gt0;
    logic        cbf_dc;
    logic [1:0]  cbf_chroma_dc;
    logic        qpd_current;
    logic        qpd_previous;

    // Position
    logic [12:0] mb_addr;
    logic [6:0]  mb_x;
    logic        left_avail;
    logic        top_avail;

    nbr_t        left;
    nbr_t        top;
  } walk_t;

  // ===========================================================================
  // Records
  // ===========================================================================

  localparam logic [3:0] TAG_SKIP      = 4'h3;
  localparam logic [3:0] TAG_MB        = 4'h4;
  localparam logic [3:0] TAG_ELEMENT   = 4'h5;
  localparam logic [3:0] TAG_PCM       = 4'h6;
  localparam logic [3:0] TAG_BLOCK     = 4'h7;
  localparam logic [3:0] TAG_BLOCK8    = 4'h8;
  localparam logic [3:0] TAG_SLICE_END = 4'h9;

  localparam logic [3:0] DESC_UE       = 4'd0;
  localparam logic [3:0] DESC_SE       = 4'd1;
  localparam logic [3:0] DESC_TE       = 4'd2;
  localparam logic [3:0] DESC_ME_INTRA = 4'd3;
  localparam logic [3:0] DESC_ME_INTER = 4'd4;
  localparam logic [3:0] DESC_UN       = 4'd5;

  function automatic logic [31:0] element_word (input logic [3:0] descriptor, input logic [4:0] param,
                                               input logic [15:0] value);
    return {TAG_ELEMENT, descriptor, 3'b000, param, value};
  endfunction

  function automatic logic [31:0] tag_word (input logic [3:0] kind, input logic [27:0] fields);
    return {kind, fields};
  endfunction

endpackage
