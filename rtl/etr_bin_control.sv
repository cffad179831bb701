// -----------------------------------------------------------------------------
// etr_bin_control.sv
// Debinarization, context selection and macroblock records
// -----------------------------------------------------------------------------

module etr_bin_control
  import etr_bin_pkg::*;
  import etr_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         test_enable,

  // Sequencer
  input  logic         slice_start,
  input  logic [1:0]   sl_type,
  input  logic         sl_field,
  input  logic [4:0]   sl_num_ref_l0,
  input  logic [4:0]   sl_num_ref_l1,
  input  logic         sl_transform_8x8,
  input  logic         sl_direct_8x8,
  input  logic [12:0]  sl_first_mb,
  input  logic [6:0]   sl_width_mbs,
  input  logic [13:0]  sl_size_mbs,
  output logic         slice_done,
  output logic         slice_error,
  output logic         bin_count_inc,

  // Context store
  input  logic         ctx_ready,

  // Bit buffer
  output logic         bits_start,
  output logic         bits_active,
  output logic         consume,
  output logic [1:0]   coarse,
  output logic         align,
  input  logic [23:0]  pcm_bits,
  input  logic [5:0]   bits_count,
  input  logic         bits_exhausted,
  input  logic         bits_short,

  // Engine
  output logic [1:0]   op,
  output logic         engine_init,
  output logic         advance,
  input  logic         bin,

  // Context file
  output ctx_ref_t     cand0,
  output ctx_ref_t     cand1,
  output logic         decide,
  output logic         select,

  // Record queue
  input  logic         fifo_full,
  input  logic         fifo_empty,
  output logic         push,
  output logic         push_data,
  output logic         push_commit,
  output logic [31:0]  push_word,
  output logic         wr_rollback,

  // Neighbour macros
  output logic [2:0]   nbr_en,
  output logic [2:0]   nbr_we,
  output logic [23:0]  nbr_addr,
  output logic [191:0] nbr_wdata,
  input  logic [191:0] nbr_rdata
);

  // ===========================================================================
  // Result of one step
  // ===========================================================================

  typedef struct packed {
    walk_t       next;
    logic        push;
    logic        marker;
    logic        commit;
    logic [31:0] word;
    logic        error;
    logic        done;
    logic        rollback;
    logic        nbr_read;
    logic        nbr_write;
  } result_t;

  // One-hot form of the walk step
  localparam int STEPS = int'(ST_ERR_ROLL) + 1;

  function automatic logic [STEPS-1:0] one_hot (input step_t step);
    return STEPS'(1) << step;
  endfunction

  // Helper functions take whole records and read a few fields of each.
  // verilator lint_off UNUSEDSIGNAL

  // ===========================================================================
  // Field access
  // ===========================================================================

  // Record fields are copied into plain vectors before a variable select,
  // which every simulator in the flow accepts.
  function automatic logic pick4 (input logic [3:0] bits, input logic [1:0] index);
    return bits[index];
  endfunction

  function automatic logic [3:0] put4 (input logic [3:0] bits, input logic [1:0] index, input logic value);
    return (bits & ~(4'b0001 << index)) | ({3'b000, value} << index);
  endfunction

  function automatic logic [4:0] pick5 (input logic [19:0] fields, input logic [1:0] index);
    return fields[5*index +: 5];
  endfunction

  function automatic logic [19:0] put5 (input logic [19:0] fields, input logic [1:0] index,
                                        input logic [4:0] value);
    return (fields & ~(20'h1F << (5*index))) | ({15'd0, value} << (5*index));
  endfunction

  function automatic logic [95:0] put6 (input logic [95:0] fields, input logic [3:0] index,
                                        input logic [5:0] value);
    return (fields & ~(96'h3F << (6*index))) | ({90'd0, value} << (6*index));
  endfunction

  function automatic logic [1:0] pick2of8 (input logic [7:0] fields, input logic [1:0] index);
    return fields[2*index +: 2];
  endfunction

  function automatic logic [63:0] put64 (input logic [63:0] bits, input logic [5:0] index);
    return bits | (64'd1 << index);
  endfunction

  function automatic logic [5:0] mvd_field (input logic [95:0] fields, input logic [3:0] index);
    return fields[6*index +: 6];
  endfunction

  function automatic logic [7:0] put_shape (input logic [7:0] fields, input logic [1:0] index,
                                            input logic [1:0] value);
    return (fields & ~(8'h03 << (2*index))) | ({6'd0, value} << (2*index));
  endfunction

  function automatic logic pick8 (input logic [7:0] bits, input logic [2:0] index);
    return bits[index];
  endfunction

  function automatic logic [19:0] bump5 (input logic [19:0] fields, input logic [1:0] index);
    return put5(fields, index, pick5(fields, index) + 5'd1);
  endfunction

  // ===========================================================================
  // Geometry
  // ===========================================================================

  function automatic logic [1:0] luma_row (input logic [3:0] block);
    return {block[3], block[1]};
  endfunction

  function automatic logic [1:0] luma_col (input logic [3:0] block);
    return {block[2], block[0]};
  endfunction

  function automatic logic coded (input logic [3:0] cbp_luma, input logic [1:0] row, input logic [1:0] col);
    return cbp_luma[{row[1], col[1]}];
  endfunction

  function automatic logic [1:0] part_of (input logic [1:0] shape, input logic [1:0] row, input logic [1:0] col);
    case (shape)
      2'd0:    return 2'd0;
      2'd1:    return {1'b0, row[1]};
      2'd2:    return {1'b0, col[1]};
      default: return {row[1], col[1]};
    endcase
  endfunction

  function automatic logic uses (input walk_t w, input logic list, input logic [1:0] part);
    return list ? pick4(w.use1, part) : pick4(w.use0, part);
  endfunction

  function automatic logic [2:0] part_count (input logic [1:0] shape);
    case (shape)
      2'd0:    return 3'd1;
      2'd3:    return 3'd4;
      default: return 3'd2;
    endcase
  endfunction

  function automatic logic [2:0] sub_count (input walk_t w);
    if (w.shape != 2'd3) begin
      return 3'd1;
    end
    case (pick2of8(w.sub_shape, w.part))
      2'd0:    return 3'd1;
      2'd3:    return 3'd4;
      default: return 3'd2;
    endcase
  endfunction

  // Quadrants of a partition, bit 2*row8 + col8
  function automatic logic [3:0] part_quadrants (input logic [1:0] shape, input logic [1:0] part);
    case (shape)
      2'd0:    return 4'b1111;
      2'd1:    return part[0] ? 4'b1100 : 4'b0011;
      2'd2:    return part[0] ? 4'b1010 : 4'b0101;
      default: return 4'b0001 << part;
    endcase
  endfunction

  // Quadrant holding the top-left corner of a partition, {row8, col8}
  function automatic logic [1:0] ref_origin (input logic [1:0] shape, input logic [1:0] part);
    case (shape)
      2'd0:    return 2'b00;
      2'd1:    return {part[0], 1'b0};
      2'd2:    return {1'b0, part[0]};
      default: return part;
    endcase
  endfunction

  // Origin of a partition or sub-partition in 4x4 units
  function automatic logic [3:0] origin_of (input logic [1:0] shape, input logic [7:0] sub_shape,
                                            input logic [1:0] part, input logic [1:0] sub);
    logic [1:0] row;
    logic [1:0] col;
    row = 2'd0;
    col = 2'd0;
    case (shape)
      2'd1: row = {part[0], 1'b0};
      2'd2: col = {part[0], 1'b0};
      2'd3: begin
        row = {part[1], 1'b0};
        col = {part[0], 1'b0};
        case (pick2of8(sub_shape, part))
          2'd1:    row[0] = sub[0];
          2'd2:    col[0] = sub[0];
          2'd3:    begin
            row[0] = sub[1];
            col[0] = sub[0];
          end
          default: begin
          end
        endcase
      end
      default: begin
      end
    endcase
    return {row, col};
  endfunction

  // Rows (high nibble) and columns (low nibble) covered by the current motion vector
  function automatic logic [7:0] motion_extent (input walk_t w);
    logic [3:0] rows;
    logic [3:0] cols;
    rows = 4'b1111;
    cols = 4'b1111;
    case (w.shape)
      2'd1: rows = w.part[0] ? 4'b1100 : 4'b0011;
      2'd2: cols = w.part[0] ? 4'b1100 : 4'b0011;
      2'd3: begin
        rows = w.part[1] ? 4'b1100 : 4'b0011;
        cols = w.part[0] ? 4'b1100 : 4'b0011;
        case (pick2of8(w.sub_shape, w.part))
          2'd1:    rows = rows & (w.sub[0] ? 4'b1010 : 4'b0101);
          2'd2:    cols = cols & (w.sub[0] ? 4'b1010 : 4'b0101);
          2'd3:    begin
            rows = rows & (w.sub[1] ? 4'b1010 : 4'b0101);
            cols = cols & (w.sub[0] ? 4'b1010 : 4'b0101);
          end
          default: begin
          end
        endcase
      end
      default: begin
      end
    endcase
    return {rows, cols};
  endfunction

  // ===========================================================================
  // Neighbour values
  // ===========================================================================

  function automatic logic [5:0] mvd_of (input nbr_t n, input logic list, input logic [1:0] index,
                                         input logic comp);
    return mvd_field(n.mvd, {list, index, comp});
  endfunction

  function automatic logic [4:0] luma_count (input logic [19:0] counts, input logic [1:0] index);
    return counts[5*index +: 5];
  endfunction

  // CAVLC table from the TotalCoeff of two neighbours
  function automatic logic [2:0] nc_table (input logic avail_a, input logic [4:0] count_a,
                                           input logic avail_b, input logic [4:0] count_b);
    logic [5:0] sum;
    logic [4:0] nc;
    sum = {1'b0, count_a} + {1'b0, count_b} + 6'd1;
    if (avail_a && avail_b) begin
      nc = sum[5:1];
    end else if (avail_a) begin
      nc = count_a;
    end else if (avail_b) begin
      nc = count_b;
    end else begin
      nc = 5'd0;
    end
    if (nc < 5'd2) begin
      return 3'd0;
    end
    if (nc < 5'd4) begin
      return 3'd1;
    end
    if (nc < 5'd8) begin
      return 3'd2;
    end
    return 3'd3;
  endfunction

  // {available, TotalCoeff} of the luma block left of and above (row, col)
  function automatic logic [5:0] luma_left (input walk_t w, input logic [1:0] row, input logic [1:0] col);
    logic [4:0] count;
    count = luma_count(w.left.count_luma, row);
    if (col == 2'd0) begin
      return {w.left_avail, count};
    end
    if (!coded(w.cbp_luma, row, col - 2'd1)) begin
      return 6'b100000;
    end
    return {1'b1, count};
  endfunction

  function automatic logic [5:0] luma_above (input walk_t w, input logic [1:0] row, input logic [1:0] col);
    logic [4:0] count;
    count = luma_count(w.top.count_luma, col);
    if (row == 2'd0) begin
      return {w.top_avail, count};
    end
    if (!coded(w.cbp_luma, row - 2'd1, col)) begin
      return 6'b100000;
    end
    return {1'b1, count};
  endfunction

  function automatic logic [2:0] luma_table (input walk_t w, input logic [1:0] row, input logic [1:0] col);
    logic [5:0] a;
    logic [5:0] b;
    a = luma_left(w, row, col);
    b = luma_above(w, row, col);
    return nc_table(a[5], a[4:0], b[5], b[4:0]);
  endfunction

  function automatic logic [2:0] chroma_table (input walk_t w, input logic comp, input logic row,
                                               input logic col);
    logic avail_a;
    logic avail_b;
    avail_a = col || w.left_avail;
    avail_b = row || w.top_avail;
    return nc_table(avail_a, pick5(w.left.count_chroma, {comp, row}),
                    avail_b, pick5(w.top.count_chroma, {comp, col}));
  endfunction

  function automatic logic [2:0] block_table (input walk_t w);
    case (w.cat)
      3'd0:    return luma_table(w, 2'd0, 2'd0);
      3'd3:    return 3'd4;
      3'd4:    return chroma_table(w, w.block[2], w.block[1], w.block[0]);
      default: return luma_table(w, luma_row(w.block), luma_col(w.block));
    endcase
  endfunction

  function automatic logic [31:0] block_word (input walk_t w);
    logic [1:0] max_code;
    case (w.cat)
      3'd1, 3'd4: max_code = 2'd1;
      3'd3:       max_code = 2'd2;
      default:    max_code = 2'd0;
    endcase
    return {TAG_BLOCK, block_table(w), max_code, 2'b00, w.total[4:0], w.map[15:0]};
  endfunction

  // ===========================================================================
  // Context selection
  // ===========================================================================

  // Bank indices of significant_coeff_flag and last_significant_coeff_flag
  function automatic logic [6:0] sig_index (input logic [2:0] cat, input logic [5:0] position,
                                            input logic field);
    case (cat)
      3'd5:    return 7'd62 + {3'd0, sig_ctx_8x8(position, field)};
      3'd3:    return 7'd45 + ((position > 6'd2) ? 7'd2 : {1'b0, position});
      3'd1:    return 7'd16 + {1'b0, position};
      3'd2:    return 7'd30 + {1'b0, position};
      3'd4:    return 7'd48 + {1'b0, position};
      default: return 7'd1 + {1'b0, position};
    endcase
  endfunction

  function automatic logic [6:0] last_index (input logic [2:0] cat, input logic [5:0] position);
    case (cat)
      3'd5:    return 7'd63 + {3'd0, last_ctx_8x8(position)};
      3'd3:    return 7'd44 + ((position > 6'd2) ? 7'd2 : {1'b0, position});
      3'd1:    return 7'd15 + {1'b0, position};
      3'd2:    return 7'd29 + {1'b0, position};
      3'd4:    return 7'd47 + {1'b0, position};
      default: return {1'b0, position};
    endcase
  endfunction

  function automatic logic [5:0] last_position_of (input logic [2:0] cat);
    case (cat)
      3'd1, 3'd4: return 6'd14;
      3'd3:       return 6'd3;
      3'd5:       return 6'd63;
      default:    return 6'd15;
    endcase
  endfunction

  // ctxIdxInc of the first prefix bin of one motion vector difference component
  function automatic logic [1:0] mvd_increment (input walk_t w, input logic list, input logic [1:0] part,
                                                input logic [1:0] sub, input logic comp);
    logic [3:0] origin;
    logic [1:0] row;
    logic [1:0] col;
    logic [5:0] mvd_a;
    logic [5:0] mvd_b;
    logic [6:0] sum;
    origin = origin_of(w.shape, w.sub_shape, part, sub);
    row    = origin[3:2];
    col    = origin[1:0];
    mvd_a  = mvd_of(w.left, list, row, comp);
    mvd_b  = mvd_of(w.top, list, col, comp);
    if (col != 2'd0 && !uses(w, list, part_of(w.shape, row, col - 2'd1))) begin
      mvd_a = '0;
    end
    if (row != 2'd0 && !uses(w, list, part_of(w.shape, row - 2'd1, col))) begin
      mvd_b = '0;
    end
    sum = {1'b0, mvd_a} + {1'b0, mvd_b};
    if (sum < 7'd3) begin
      return 2'd0;
    end
    if (sum > 7'd32) begin
      return 2'd2;
    end
    return 2'd1;
  endfunction

  function automatic ctx_ref_t header (input logic [6:0] index);
    return {BANK_H, 7'(index)};
  endfunction

  // The step and its counters come from the next walk state w, everything
  // about neighbours and the macroblock from the registered state f. A field
  // that a step changes is never read for the next step's context from f.
  // Every call passes a constant step, so that synthesis keeps one branch a
  // call and the successor's step is never encoded and decoded again.
  function automatic ctx_ref_t ctx_of (input step_t step, input walk_t w, input walk_t f, input slice_t s);
    logic [1:0] inc;
    logic       cond_a;
    logic       cond_b;
    logic [1:0] row;
    logic [1:0] col;
    logic [3:0] origin;
    logic [3:0] level_inc;
    logic [6:0] cat_abs;
    logic [6:0] cat_cbf;
    logic [6:0] intra_base;
    ctx_ref_t   result;

    case (s.slice_type)
      SLICE_I: intra_base = 7'd4;
      SLICE_P: intra_base = 7'd8;
      default: intra_base = 7'd9;
    endcase
    case (w.cat)
      3'd1:    cat_abs = 7'd10;
      3'd2:    cat_abs = 7'd20;
      3'd3:    cat_abs = 7'd30;
      3'd4:    cat_abs = 7'd39;
      default: cat_abs = 7'd0;
    endcase
    cat_cbf = {2'b00, w.cat, 2'b00};
    result  = header(7'd0);

    case (step)
      ST_SKIP: begin
        inc    = {1'b0, f.left_avail && !f.left.skip} + {1'b0, f.top_avail && !f.top.skip};
        result = header((s.slice_type == SLICE_B ? 7'd0 : 7'd1) + {5'd0, inc});
      end
      ST_MBT_P: begin
        case (w.bin_index)
          6'd0:    result = header(7'd4);
          6'd1:    result = header(7'd5);
          default: result = header(w.phase ? 7'd7 : 7'd6);
        endcase
      end
      ST_MBT_B: begin
        inc = {1'b0, f.left_avail && f.left.type_cond} + {1'b0, f.top_avail && f.top.type_cond};
        case (w.bin_index)
          6'd0:    result = header(7'd3 + {5'd0, inc});
          6'd1:    result = header(7'd6);
          6'd2:    result = header(w.phase ? 7'd7 : 7'd8);
          default: result = header(7'd8);
        endcase
      end
      ST_MBI_FIRST: begin
        inc = {1'b0, f.left_avail && f.left.type_cond} + {1'b0, f.top_avail && f.top.type_cond};
        case (s.slice_type)
          SLICE_I: result = header(7'd1 + {5'd0, inc});
          SLICE_P: result = header(7'd7);
          default: result = header(7'd8);
        endcase
      end
      ST_MBI_LUMA:    result = header(intra_base);
      ST_MBI_CHROMA:  result = header(intra_base + 7'd1);
      ST_MBI_CHROMA2: result = header(intra_base + (s.slice_type == SLICE_I ? 7'd2 : 7'd1));
      ST_MBI_PRED_HI: result = header(intra_base + (s.slice_type == SLICE_I ? 7'd3 : 7'd2));
      ST_MBI_PRED_LO: result = header(intra_base + (s.slice_type == SLICE_I ? 7'd4 : 7'd2));
      ST_SUB: begin
        if (s.slice_type == SLICE_P) begin
          case (w.bin_index)
            6'd0:    result = header(7'd11);
            6'd1:    result = header(7'd12);
            default: result = header(7'd13);
          endcase
        end else begin
          case (w.bin_index)
            6'd0:    result = header(7'd12);
            6'd1:    result = header(7'd13);
            6'd2:    result = header(w.phase ? 7'd14 : 7'd15);
            default: result = header(7'd15);
          endcase
        end
      end
      ST_T8: begin
        inc    = {1'b0, f.left_avail && f.left.t8} + {1'b0, f.top_avail && f.top.t8};
        result = header(7'd63 + {5'd0, inc});
      end
      ST_PRED_FLAG: result = header(7'd44);
      ST_PRED_REM:  result = header(7'd45);
      ST_CHROMA: begin
        inc = {1'b0, f.left_avail && f.left.chroma_pred} + {1'b0, f.top_avail && f.top.chroma_pred};
        if (w.bin_index == 6'd0) begin
          result = header(7'd40 + {5'd0, inc});
        end else begin
          result = header(7'd43);
        end
      end
      ST_REF: begin
        origin = {2'b00, ref_origin(f.shape, w.part)};
        if (origin[0]) begin
          cond_a = pick8(f.ref_gt0, {w.list, origin[1], 1'b0});
        end else begin
          cond_a = pick4(f.left.refs, {w.list, origin[1]});
        end
        if (origin[1]) begin
          cond_b = pick8(f.ref_gt0, {w.list, 1'b0, origin[0]});
        end else begin
          cond_b = pick4(f.top.refs, {w.list, origin[0]});
        end
        case (w.bin_index)
          6'd0:    result = header(7'd30 + {6'd0, cond_a} + {5'd0, cond_b, 1'b0});
          6'd1:    result = header(7'd34);
          default: result = header(7'd35);
        endcase
      end
      ST_MVD_PREFIX: begin
        // Increments come from registers set two steps ahead of the first bin
        inc = w.comp ? f.mvd_inc[3:2] : f.mvd_inc[1:0];
        case (w.bin_index)
          6'd0:    result = header((w.comp ? 7'd23 : 7'd16) + {5'd0, inc});
          6'd1:    result = header(w.comp ? 7'd26 : 7'd19);
          6'd2:    result = header(w.comp ? 7'd27 : 7'd20);
          6'd3:    result = header(w.comp ? 7'd28 : 7'd21);
          default: result = header(w.comp ? 7'd29 : 7'd22);
        endcase
      end
      ST_CBP_LUMA: begin
        if (w.bin_index[0]) begin
          cond_a = !pick4(w.cbp_luma, {w.bin_index[1], 1'b0});
        end else begin
          cond_a = f.left_avail && !pick4({2'b00, f.left.cbp_luma}, {1'b0, w.bin_index[1]});
        end
        if (w.bin_index[1]) begin
          cond_b = !pick4(w.cbp_luma, {1'b0, w.bin_index[0]});
        end else begin
          cond_b = f.top_avail && !pick4({2'b00, f.top.cbp_luma}, {1'b0, w.bin_index[0]});
        end
        result = header(7'd49 + {6'd0, cond_a} + {5'd0, cond_b, 1'b0});
      end
      ST_CBP_CHROMA: begin
        if (w.bin_index == 6'd0) begin
          cond_a = f.left_avail && (f.left.cbp_chroma != 2'd0);
          cond_b = f.top_avail && (f.top.cbp_chroma != 2'd0);
          result = header(7'd53 + {6'd0, cond_a} + {5'd0, cond_b, 1'b0});
        end else begin
          cond_a = f.left_avail && (f.left.cbp_chroma == 2'd2);
          cond_b = f.top_avail && (f.top.cbp_chroma == 2'd2);
          result = header(7'd57 + {6'd0, cond_a} + {5'd0, cond_b, 1'b0});
        end
      end
      ST_QPD: begin
        case (w.bin_index)
          6'd0:    result = header(7'd36 + {6'd0, f.qpd_previous});
          6'd1:    result = header(7'd38);
          default: result = header(7'd39);
        endcase
      end
      ST_CBF: begin
        case (w.cat)
          3'd0: begin
            cond_a = f.left_avail ? f.left.cbf_dc : f.intra;
            cond_b = f.top_avail ? f.top.cbf_dc : f.intra;
          end
          3'd3: begin
            cond_a = f.left_avail ? pick4({2'b00, f.left.cbf_chroma_dc}, {1'b0, w.block[2]}) : f.intra;
            cond_b = f.top_avail ? pick4({2'b00, f.top.cbf_chroma_dc}, {1'b0, w.block[2]}) : f.intra;
          end
          3'd4: begin
            if (w.block[0]) begin
              cond_a = pick4(f.left.cbf_chroma, {w.block[2], w.block[1]});
            end else begin
              cond_a = f.left_avail ? pick4(f.left.cbf_chroma, {w.block[2], w.block[1]}) : f.intra;
            end
            if (w.block[1]) begin
              cond_b = pick4(f.top.cbf_chroma, {w.block[2], w.block[0]});
            end else begin
              cond_b = f.top_avail ? pick4(f.top.cbf_chroma, {w.block[2], w.block[0]}) : f.intra;
            end
          end
          default: begin
            row = luma_row(w.block);
            col = luma_col(w.block);
            if (col != 2'd0) begin
              cond_a = coded(f.cbp_luma, row, col - 2'd1) && pick4(f.left.cbf_luma, row);
            end else begin
              cond_a = f.left_avail ? pick4(f.left.cbf_luma, row) : f.intra;
            end
            if (row != 2'd0) begin
              cond_b = coded(f.cbp_luma, row - 2'd1, col) && pick4(f.top.cbf_luma, col);
            end else begin
              cond_b = f.top_avail ? pick4(f.top.cbf_luma, col) : f.intra;
            end
          end
        endcase
        result = {BANK_C, 7'(7'd1 + cat_cbf + {6'd0, cond_a} + {5'd0, cond_b, 1'b0})};
      end
      // Within a significance map the indices were prepared a step ahead
      ST_SIG:  result = {BANK_S, 7'(f.sig_next)};
      ST_LAST: result = {BANK_L, 7'(f.last_now)};
      ST_ABS_PREFIX: begin
        if (w.bin_index == 6'd0) begin
          if (w.greater1 != 3'd0) begin
            level_inc = 4'd0;
          end else if (w.equal1 > 3'd3) begin
            level_inc = 4'd4;
          end else begin
            level_inc = {1'b0, w.equal1} + 4'd1;
          end
        end else begin
          if (w.cat == 3'd3 && w.greater1 > 3'd3) begin
            level_inc = 4'd3;
          end else if (w.greater1 > 3'd4) begin
            level_inc = 4'd4;
          end else begin
            level_inc = {1'b0, w.greater1};
          end
          level_inc = level_inc + 4'd5;
        end
        if (w.cat == 3'd5) begin
          result = {BANK_A, 7'(7'd50 + {3'd0, level_inc})};
        end else begin
          result = {BANK_A, 7'(7'd1 + cat_abs + {3'd0, level_inc})};
        end
      end
      default: begin
      end
    endcase
    return result;
  endfunction


  // Candidate context of the next step, worked out per registered step so the
  // decode does not wait for the next walk state. Steps that lead to a bypass,
  // terminate or non-bin step return any index. Each outcome names its step
  // as a constant, so the successor's step only picks among finished indices.
  function automatic ctx_ref_t next_ctx (input walk_t w, input logic b, input slice_t s);
    walk_t      v;
    logic [3:0] bits4;
    logic       done;
    logic [1:0] chroma;
    ctx_ref_t   none;
    none          = header(7'd0);
    v             = w;
    v.bin_index   = (w.bin_index == 6'd63) ? w.bin_index : w.bin_index + 6'd1;
    bits4         = {w.value[2:0], b};
    done          = 1'b0;
    chroma        = 2'd0;
    case (w.step)
      ST_PREP: begin
        v.cat       = w.pend_cat;
        v.block     = w.pend_block;
        v.list      = w.pend_list;
        v.part      = w.pend_part;
        v.sub       = w.pend_sub;
        v.comp      = 1'b0;
        v.bin_index = '0;
        v.position  = '0;
        v.phase     = 1'b0;
        v.equal1    = '0;
        v.greater1  = '0;
        case (w.pend_step)
          ST_SKIP:      return ctx_of(ST_SKIP, v, w, s);
          ST_MBI_FIRST: return ctx_of(ST_MBI_FIRST, v, w, s);
          ST_CBF:       return ctx_of(ST_CBF, v, w, s);
          ST_SIG:       return {BANK_S, 7'(sig_index(w.pend_cat, 6'd0, s.field))};
          ST_REF:       return ctx_of(ST_REF, v, w, s);
          default:      return ctx_of(ST_CBP_LUMA, v, w, s);
        endcase
      end
      ST_MVD_CTX: begin
        v.comp      = 1'b0;
        v.bin_index = '0;
        return ctx_of(ST_MVD_PREFIX, v, w, s);
      end
      ST_SKIP: begin
        v.bin_index = '0;
        if (b) begin
          return none;
        end
        if (s.slice_type == SLICE_P) begin
          return ctx_of(ST_MBT_P, v, w, s);
        end
        return ctx_of(ST_MBT_B, v, w, s);
      end
      ST_MBT_P: begin
        v.phase = (w.bin_index == 6'd1) ? b : w.phase;
        if (w.bin_index == 6'd0 && b) begin
          v.bin_index = '0;
          return ctx_of(ST_MBI_FIRST, v, w, s);
        end
        if (w.bin_index >= 6'd2) begin
          v.bin_index = '0;
          v.part      = '0;
          return (!w.phase && b) ? ctx_of(ST_SUB, v, w, s) : none;
        end
        return ctx_of(ST_MBT_P, v, w, s);
      end
      ST_MBT_B: begin
        v.phase = (w.bin_index == 6'd1) ? b : w.phase;
        case (w.bin_index)
          6'd0: begin
            if (!b) begin
              v.bin_index = '0;
              v.cbp_luma  = '0;
              return ctx_of(ST_CBP_LUMA, v, w, s);
            end
          end
          6'd2: begin
            if (!w.phase) begin
              return none;
            end
          end
          6'd5: begin
            if (bits4 == 4'd15) begin
              v.bin_index = '0;
              v.part      = '0;
              return ctx_of(ST_SUB, v, w, s);
            end
            if (bits4 == 4'd13) begin
              v.bin_index = '0;
              return ctx_of(ST_MBI_FIRST, v, w, s);
            end
            if (bits4 < 4'd8 || bits4 == 4'd14) begin
              return none;
            end
          end
          6'd6: return none;
          default: begin
          end
        endcase
        return ctx_of(ST_MBT_B, v, w, s);
      end
      ST_MBI_FIRST: begin
        v.bin_index = '0;
        v.block     = '0;
        v.phase     = 1'b0;
        if (b) begin
          return none;
        end
        if (s.transform_8x8) begin
          return ctx_of(ST_T8, v, w, s);
        end
        return ctx_of(ST_PRED_FLAG, v, w, s);
      end
      ST_MBI_TERM:    return b ? none : ctx_of(ST_MBI_LUMA, v, w, s);
      ST_MBI_LUMA:    return ctx_of(ST_MBI_CHROMA, v, w, s);
      ST_MBI_CHROMA:  return b ? ctx_of(ST_MBI_CHROMA2, v, w, s) : ctx_of(ST_MBI_PRED_HI, v, w, s);
      ST_MBI_CHROMA2: return ctx_of(ST_MBI_PRED_HI, v, w, s);
      ST_MBI_PRED_HI: return ctx_of(ST_MBI_PRED_LO, v, w, s);
      ST_MBI_PRED_LO: begin
        v.bin_index = '0;
        return ctx_of(ST_CHROMA, v, w, s);
      end
      ST_T8: begin
        v.bin_index = '0;
        if (w.phase) begin
          return ctx_of(ST_QPD, v, w, s);
        end
        return ctx_of(ST_PRED_FLAG, v, w, s);
      end
      ST_PRED_FLAG: begin
        if (!b) begin
          return ctx_of(ST_PRED_REM, v, w, s);
        end
        if (w.block == (w.t8 ? 4'd3 : 4'd15)) begin
          v.bin_index = '0;
          return ctx_of(ST_CHROMA, v, w, s);
        end
        return ctx_of(ST_PRED_FLAG, v, w, s);
      end
      ST_PRED_REM: begin
        if (w.bin_index != 6'd2) begin
          return ctx_of(ST_PRED_REM, v, w, s);
        end
        if (w.block == (w.t8 ? 4'd3 : 4'd15)) begin
          v.bin_index = '0;
          return ctx_of(ST_CHROMA, v, w, s);
        end
        return ctx_of(ST_PRED_FLAG, v, w, s);
      end
      ST_CHROMA: begin
        if (b && w.bin_index != 6'd2) begin
          return ctx_of(ST_CHROMA, v, w, s);
        end
        v.bin_index = '0;
        if (w.nxn) begin
          return ctx_of(ST_CBP_LUMA, v, w, s);
        end
        return ctx_of(ST_QPD, v, w, s);
      end
      ST_SUB: begin
        if (s.slice_type == SLICE_P) begin
          done = (w.bin_index == 6'd0 && b) || (w.bin_index == 6'd1 && !b) || (w.bin_index >= 6'd2);
        end else begin
          done = (w.bin_index == 6'd0 && !b) || (w.bin_index == 6'd2 && !w.phase)
              || (w.bin_index == 6'd4 && (w.value[2] || !w.value[1])) || (w.bin_index >= 6'd5);
        end
        v.phase = (w.bin_index == 6'd1) ? b : w.phase;
        if (done) begin
          v.bin_index = '0;
          v.phase     = 1'b0;
          if (w.part == 2'd3) begin
            return none;
          end
        end
        return ctx_of(ST_SUB, v, w, s);
      end
      ST_REF: begin
        v.bin_index = (w.bin_index == 6'd2) ? 6'd2 : w.bin_index + 6'd1;
        return b ? ctx_of(ST_REF, v, w, s) : none;
      end
      ST_MVD_PREFIX: begin
        if (b) begin
          return (w.bin_index == 6'd8) ? none : ctx_of(ST_MVD_PREFIX, v, w, s);
        end
        v.comp      = 1'b1;
        v.bin_index = '0;
        return (w.bin_index == 6'd0 && !w.comp) ? ctx_of(ST_MVD_PREFIX, v, w, s) : none;
      end
      ST_MVD_SIGN: begin
        v.comp      = 1'b1;
        v.bin_index = '0;
        return w.comp ? none : ctx_of(ST_MVD_PREFIX, v, w, s);
      end
      ST_CBP_LUMA: begin
        v.cbp_luma = put4(v.cbp_luma, w.bin_index[1:0], b);
        if (w.bin_index == 6'd3) begin
          v.bin_index = '0;
          return ctx_of(ST_CBP_CHROMA, v, w, s);
        end
        return ctx_of(ST_CBP_LUMA, v, w, s);
      end
      ST_CBP_CHROMA: begin
        if (w.bin_index == 6'd0 && b) begin
          return ctx_of(ST_CBP_CHROMA, v, w, s);
        end
        chroma      = (w.bin_index == 6'd0) ? 2'd0 : (b ? 2'd2 : 2'd1);
        v.bin_index = '0;
        v.phase     = 1'b1;
        if ((w.cbp_luma != 4'd0) && s.transform_8x8 && !w.nxn && !w.narrow
            && (!w.direct16 || s.direct_8x8)) begin
          return ctx_of(ST_T8, v, w, s);
        end
        if ((w.cbp_luma != 4'd0) || (chroma != 2'd0)) begin
          return ctx_of(ST_QPD, v, w, s);
        end
        return none;
      end
      ST_QPD: begin
        v.bin_index = (w.bin_index == 6'd2) ? 6'd2 : w.bin_index + 6'd1;
        return b ? ctx_of(ST_QPD, v, w, s) : none;
      end
      ST_CBF: return b ? ctx_of(ST_SIG, v, w, s) : none;
      ST_SIG: begin
        v.bin_index = '0;
        v.equal1    = '0;
        v.greater1  = '0;
        if (b) begin
          return ctx_of(ST_LAST, v, w, s);
        end
        if (w.next_last) begin
          return (w.cat == 3'd5) ? none : ctx_of(ST_ABS_PREFIX, v, w, s);
        end
        return ctx_of(ST_SIG, v, w, s);
      end
      ST_LAST: begin
        v.bin_index = '0;
        v.equal1    = '0;
        v.greater1  = '0;
        if (b || w.next_last) begin
          return (w.cat == 3'd5) ? none : ctx_of(ST_ABS_PREFIX, v, w, s);
        end
        return ctx_of(ST_SIG, v, w, s);
      end
      ST_B8_MAP_LO: begin
        v.bin_index = '0;
        return ctx_of(ST_ABS_PREFIX, v, w, s);
      end
      ST_ABS_PREFIX: return (b && w.bin_index != 6'd13) ? ctx_of(ST_ABS_PREFIX, v, w, s) : none;
      ST_SIGN: begin
        v.bin_index = '0;
        if (w.level_one) begin
          v.equal1 = (w.equal1 == 3'd7) ? 3'd7 : w.equal1 + 3'd1;
        end else begin
          v.greater1 = (w.greater1 == 3'd7) ? 3'd7 : w.greater1 + 3'd1;
        end
        return (w.total == 7'd1) ? none : ctx_of(ST_ABS_PREFIX, v, w, s);
      end
      default: return none;
    endcase
  endfunction

  // ===========================================================================
  // Walk transitions
  // ===========================================================================

  function automatic logic [3:0] first_from (input logic [7:0] mask, input logic [3:0] from);
    logic [3:0] found;
    found = 4'b0000;
    for (int i = 7; i >= 0; i--) begin
      if (mask[i] && (4'(i) >= from)) begin
        found = {1'b1, 3'(i)};
      end
    end
    return found;
  endfunction

  function automatic logic [7:0] need_mask (input walk_t w, input logic [4:0] num_ref_l0,
                                            input logic [4:0] num_ref_l1, input logic refs);
    logic [3:0] parts;
    logic [7:0] mask;
    case (part_count(w.shape))
      3'd1:    parts = 4'b0001;
      3'd2:    parts = 4'b0011;
      default: parts = 4'b1111;
    endcase
    mask = {w.use1 & parts, w.use0 & parts};
    if (refs) begin
      if (num_ref_l0 == 5'd0) begin
        mask[3:0] = 4'b0000;
      end
      if (num_ref_l1 == 5'd0) begin
        mask[7:4] = 4'b0000;
      end
    end
    return mask;
  endfunction

  // A block starts through a preparation step, so its first context is
  // selected from registered fields only.
  function automatic walk_t enter_block (input walk_t w, input step_t step, input logic [2:0] cat,
                                         input logic [3:0] block);
    walk_t n;
    n            = w;
    n.step       = ST_PREP;
    n.pend_step  = step;
    n.pend_cat   = cat;
    n.pend_block = block;
    return n;
  endfunction

  function automatic walk_t chroma_first (input walk_t w);
    walk_t n;
    n = w;
    if (w.cbp_chroma != 2'd0) begin
      n = enter_block(w, ST_CBF, 3'd3, 4'd0);
    end else begin
      n.step = ST_EOS;
    end
    return n;
  endfunction

  function automatic walk_t luma_from (input walk_t w, input logic [2:0] quadrant);
    walk_t n;
    n = chroma_first(w);
    for (int q = 3; q >= 0; q--) begin
      if (pick4(w.cbp_luma, 2'(q)) && (3'(q) >= quadrant)) begin
        if (w.t8) begin
          n = enter_block(w, ST_SIG, 3'd5, {2'(q), 2'b00});
        end else begin
          n = enter_block(w, ST_CBF, w.i16 ? 3'd1 : 3'd2, {2'(q), 2'b00});
        end
      end
    end
    return n;
  endfunction

  function automatic walk_t residual_first (input walk_t w);
    if (w.i16) begin
      return enter_block(w, ST_CBF, 3'd0, 4'd0);
    end
    return luma_from(w, 3'd0);
  endfunction

  function automatic walk_t block_next (input walk_t w);
    walk_t n;
    n = w;
    case (w.cat)
      3'd0: n = luma_from(w, 3'd0);
      3'd1, 3'd2: begin
        if (w.block[1:0] != 2'd3) begin
          n = enter_block(w, ST_CBF, w.cat, w.block + 4'd1);
        end else begin
          n = luma_from(w, {1'b0, w.block[3:2]} + 3'd1);
        end
      end
      3'd3: begin
        if (!w.block[2]) begin
          n = enter_block(w, ST_CBF, 3'd3, 4'd4);
        end else if (w.cbp_chroma == 2'd2) begin
          n = enter_block(w, ST_CBF, 3'd4, 4'd0);
        end else begin
          n.step = ST_EOS;
        end
      end
      3'd4: begin
        if (w.block[1:0] != 2'd3) begin
          n = enter_block(w, ST_CBF, 3'd4, w.block + 4'd1);
        end else if (!w.block[2]) begin
          n = enter_block(w, ST_CBF, 3'd4, 4'd4);
        end else begin
          n.step = ST_EOS;
        end
      end
      default: n = luma_from(w, {1'b0, w.block[3:2]} + 3'd1);
    endcase
    return n;
  endfunction

  // Next reference index or motion vector difference from a given position,
  // entered through a preparation step
  function automatic walk_t motion_next (input walk_t w, input slice_t s, input logic mvd_phase,
                                         input logic [3:0] from);
    walk_t      n;
    logic [3:0] found_ref;
    logic [3:0] found_mvd;
    n         = w;
    found_ref = first_from(need_mask(w, s.num_ref_l0, s.num_ref_l1, 1'b1), mvd_phase ? 4'd8 : from);
    found_mvd = first_from(need_mask(w, s.num_ref_l0, s.num_ref_l1, 1'b0), mvd_phase ? from : 4'd0);
    n.step     = ST_PREP;
    n.pend_sub = '0;
    if (found_ref[3]) begin
      n.pend_step = ST_REF;
      n.pend_list = found_ref[2];
      n.pend_part = found_ref[1:0];
    end else if (found_mvd[3]) begin
      n.pend_step = ST_MVD_PREFIX;
      n.pend_list = found_mvd[2];
      n.pend_part = found_mvd[1:0];
    end else begin
      n.pend_step = ST_CBP_LUMA;
      n.pend_list = 1'b0;
      n.pend_part = '0;
    end
    return n;
  endfunction

  function automatic walk_t after_mb_type (input walk_t w, input slice_t s);
    walk_t n;
    n           = w;
    n.bin_index = '0;
    n.value     = '0;
    n.phase     = 1'b0;
    n.part      = '0;
    n.block     = '0;
    if (w.nxn) begin
      if (s.transform_8x8) begin
        n.step = ST_T8;
      end else begin
        n.step = ST_PRED_FLAG;
      end
    end else if (w.i16) begin
      n.step = ST_CHROMA;
    end else if (w.direct16) begin
      n.step = ST_CBP_LUMA;
    end else if (w.shape == 2'd3) begin
      n.step = ST_SUB;
    end else begin
      n = motion_next(n, s, 1'b0, 4'd0);
    end
    return n;
  endfunction

  function automatic logic [5:0] intra_offset (input logic [1:0] slice_type);
    case (slice_type)
      SLICE_P: return 6'd5;
      SLICE_B: return 6'd23;
      default: return 6'd0;
    endcase
  endfunction

  function automatic walk_t set_p_type (input walk_t w, input logic [1:0] code);
    walk_t n;
    n         = w;
    n.mb_type = {4'd0, code};
    n.shape   = code;
    n.motion  = 1'b1;
    case (code)
      2'd0:    n.use0 = 4'b0001;
      2'd3:    n.use0 = 4'b0000;
      default: n.use0 = 4'b0011;
    endcase
    n.use1 = 4'b0000;
    return n;
  endfunction

  function automatic walk_t set_b_type (input walk_t w, input logic [4:0] code);
    walk_t      n;
    logic [3:0] pair;
    logic [1:0] pred0;
    logic [1:0] pred1;
    n         = w;
    n.mb_type = {1'b0, code};
    n.use0    = 4'b0000;
    n.use1    = 4'b0000;
    n.motion  = 1'b1;
    pair      = 4'((code - 5'd4) >> 1);
    case (pair)
      4'd0:    {pred0, pred1} = {2'd1, 2'd1};
      4'd1:    {pred0, pred1} = {2'd2, 2'd2};
      4'd2:    {pred0, pred1} = {2'd1, 2'd2};
      4'd3:    {pred0, pred1} = {2'd2, 2'd1};
      4'd4:    {pred0, pred1} = {2'd1, 2'd3};
      4'd5:    {pred0, pred1} = {2'd2, 2'd3};
      4'd6:    {pred0, pred1} = {2'd3, 2'd1};
      4'd7:    {pred0, pred1} = {2'd3, 2'd2};
      default: {pred0, pred1} = {2'd3, 2'd3};
    endcase
    if (code == 5'd0) begin
      n.direct16 = 1'b1;
      n.motion   = 1'b0;
      n.shape    = 2'd0;
    end else if (code <= 5'd3) begin
      n.shape   = 2'd0;
      n.use0[0] = code[0];
      n.use1[0] = code[1];
    end else if (code == 5'd22) begin
      n.shape = 2'd3;
    end else begin
      n.shape = code[0] ? 2'd2 : 2'd1;
      n.use0  = {2'b00, pred1[0], pred0[0]};
      n.use1  = {2'b00, pred1[1], pred0[1]};
    end
    return n;
  endfunction

  function automatic walk_t set_sub_type (input walk_t w, input slice_t s, input logic [3:0] code);
    walk_t      n;
    logic [1:0] shape;
    logic [1:0] pred;
    n = w;
    if (s.slice_type == SLICE_P) begin
      shape = code[1:0];
      pred  = 2'd1;
    end else begin
      case (code)
        4'd1, 4'd2, 4'd3:   shape = 2'd0;
        4'd4, 4'd6, 4'd8:   shape = 2'd1;
        4'd5, 4'd7, 4'd9:   shape = 2'd2;
        default:            shape = (code == 4'd0) ? 2'd0 : 2'd3;
      endcase
      case (code)
        4'd0:                      pred = 2'd0;
        4'd1, 4'd4, 4'd5, 4'd10:   pred = 2'd1;
        4'd2, 4'd6, 4'd7, 4'd11:   pred = 2'd2;
        default:                   pred = 2'd3;
      endcase
    end
    n.sub_shape = put_shape(w.sub_shape, w.part, shape);
    n.use0                     = put4(w.use0, w.part, pred[0]);
    n.use1                     = put4(w.use1, w.part, pred[1]);
    if (pred == 2'd0) begin
      n.narrow = w.narrow || !s.direct_8x8;
    end else begin
      n.narrow = w.narrow || (shape != 2'd0);
    end
    return n;
  endfunction

  function automatic walk_t after_cbp (input walk_t w, input slice_t s);
    walk_t n;
    n           = w;
    n.bin_index = '0;
    n.value     = '0;
    if ((w.cbp_luma != 4'd0) && s.transform_8x8 && !w.nxn && !w.narrow
        && (!w.direct16 || s.direct_8x8)) begin
      n.step  = ST_T8;
      n.phase = 1'b1;
    end else if ((w.cbp_luma != 4'd0) || (w.cbp_chroma != 2'd0)) begin
      n.step = ST_QPD;
    end else begin
      n.step = ST_EOS;
    end
    return n;
  endfunction

  function automatic walk_t pred_mode_next (input walk_t w);
    walk_t n;
    n           = w;
    n.bin_index = '0;
    n.value     = '0;
    if (w.block == (w.t8 ? 4'd3 : 4'd15)) begin
      n.step = ST_CHROMA;
    end else begin
      n.step  = ST_PRED_FLAG;
      n.block = w.block + 4'd1;
    end
    return n;
  endfunction

  // Sets the frontier of the current motion vector component
  function automatic walk_t mvd_store (input walk_t w, input logic [19:0] magnitude);
    walk_t      n;
    logic [5:0] clipped;
    logic [7:0] extent;
    n       = w;
    clipped = (magnitude > 20'd33) ? 6'd33 : magnitude[5:0];
    extent  = motion_extent(w);
    for (int i = 0; i < 4; i++) begin
      if (extent[4 + i]) begin
        n.left.mvd = put6(n.left.mvd, {w.list, 2'(i), w.comp}, clipped);
      end
      if (extent[i]) begin
        n.top.mvd = put6(n.top.mvd, {w.list, 2'(i), w.comp}, clipped);
      end
    end
    return n;
  endfunction

  function automatic walk_t mvd_next (input walk_t w, input slice_t s);
    walk_t n;
    n           = w;
    n.bin_index = '0;
    n.value     = '0;
    n.phase     = 1'b0;
    if (!w.comp) begin
      n.comp = 1'b1;
      n.step = ST_MVD_PREFIX;
    end else if ({1'b0, w.sub} + 3'd1 < sub_count(w)) begin
      n.step      = ST_PREP;
      n.pend_step = ST_MVD_PREFIX;
      n.pend_list = w.list;
      n.pend_part = w.part;
      n.pend_sub  = w.sub + 2'd1;
    end else begin
      n = motion_next(w, s, 1'b1, {1'b0, w.list, w.part} + 4'd1);
    end
    return n;
  endfunction

  // ===========================================================================
  // Final neighbour state of a macroblock
  // ===========================================================================

  function automatic nbr_t final_edge (input walk_t w, input slice_t s, input logic is_left);
    nbr_t e;
    e = is_left ? w.left : w.top;
    if (w.skip) begin
      e      = '0;
      e.skip = 1'b1;
      return e;
    end
    if (w.pcm) begin
      e               = '0;
      e.type_cond     = 1'b1;
      e.cbp_luma      = 2'b11;
      e.cbp_chroma    = 2'd2;
      e.cbf_dc        = 1'b1;
      e.cbf_chroma_dc = 2'b11;
      e.cbf_luma      = 4'b1111;
      e.cbf_chroma    = 4'b1111;
      e.count_luma    = {4{5'd16}};
      e.count_chroma  = {4{5'd16}};
      return e;
    end
    e.skip          = 1'b0;
    e.type_cond     = (s.slice_type == SLICE_I) ? !w.nxn : !w.direct16;
    e.t8            = w.t8;
    e.chroma_pred   = w.chroma_pred;
    e.cbp_luma      = is_left ? {w.cbp_luma[3], w.cbp_luma[1]} : {w.cbp_luma[3], w.cbp_luma[2]};
    e.cbp_chroma    = w.cbp_chroma;
    e.cbf_dc        = w.i16 && w.cbf_dc;
    e.cbf_chroma_dc = (w.cbp_chroma != 2'd0) ? w.cbf_chroma_dc : 2'b00;
    for (int i = 0; i < 4; i++) begin
      if (!(is_left ? coded(w.cbp_luma, 2'(i), 2'd3) : coded(w.cbp_luma, 2'd3, 2'(i)))) begin
        e.cbf_luma   = put4(e.cbf_luma, 2'(i), 1'b0);
        e.count_luma = put5(e.count_luma, 2'(i), 5'd0);
      end
    end
    if (w.cbp_chroma != 2'd2) begin
      e.cbf_chroma   = '0;
      e.count_chroma = '0;
    end
    if (is_left) begin
      e.refs = {w.ref_gt0[7], w.ref_gt0[5], w.ref_gt0[3], w.ref_gt0[1]};
    end else begin
      e.refs = {w.ref_gt0[7], w.ref_gt0[6], w.ref_gt0[3], w.ref_gt0[2]};
    end
    for (int list = 0; list < 2; list++) begin
      for (int i = 0; i < 4; i++) begin
        logic [1:0] part;
        part = is_left ? part_of(w.shape, 2'(i), 2'd3) : part_of(w.shape, 2'd3, 2'(i));
        if (!w.motion || !uses(w, 1'(list), part)) begin
          e.mvd = put6(e.mvd, {1'(list), 2'(i), 1'b0}, 6'd0);
          e.mvd = put6(e.mvd, {1'(list), 2'(i), 1'b1}, 6'd0);
        end
      end
    end
    return e;
  endfunction

  // ===========================================================================
  // One step
  // ===========================================================================

  function automatic result_t walk_step (input walk_t w, input logic [STEPS-1:0] hot, input logic b,
                                         input slice_t s, input nbr_t top_read,
                                    input logic ready, input logic queue_empty, input logic [6:0] first_x,
                                    input logic [23:0] samples);
    result_t     r;
    walk_t       n;
    logic [5:0]  offset;
    logic [4:0]  code;
    logic [3:0]  bits4;
    logic [19:0] count;
    logic        inferred;
    logic [15:0] level;
    logic [19:0] magnitude;
    logic [3:0]  quads;
    logic [5:0]  qpd;
    logic [4:0]  num_ref;
    logic [1:0]  row;
    logic [1:0]  col;
    logic [2:0]  tables [4];
    logic [1:0]  origin_row;
    logic [1:0]  origin_col;
    logic [5:0]  side;
    logic        map_forward;

    r          = '0;
    n          = w;
    offset     = intra_offset(s.slice_type);
    count      = w.value + 20'd1;
    level      = '0;
    magnitude  = '0;
    code       = '0;
    bits4      = '0;
    qpd        = '0;
    num_ref    = w.list ? s.num_ref_l1 : s.num_ref_l0;
    row        = luma_row(w.block);
    col        = luma_col(w.block);
    for (int k = 0; k < 4; k++) begin
      tables[k] = 3'd0;
    end
    origin_row = '0;
    origin_col = '0;
    side       = '0;
    inferred = w.next_last;

    unique case (1'b1)

      // ---- Slice start ------------------------------------------------------

      hot[ST_SETUP]: begin
        if (ready) begin
          n.step = ST_ENG_INIT;
          n.mb_x = first_x;
        end
      end

      hot[ST_ENG_INIT]: n.step = ST_NB_READ;

      hot[ST_NB_READ]: begin
        r.nbr_read = 1'b1;
        n.step     = ST_NB_WAIT;
      end

      hot[ST_NB_WAIT]: n.step = ST_NB_LOAD;

      hot[ST_MVD_CTX]: n.step = ST_MVD_PREFIX;

      hot[ST_PREP]: begin
        if (w.pend_step == ST_MVD_PREFIX) begin
          n.step      = ST_MVD_CTX;
        end else begin
          n.step      = w.pend_step;
        end
        n.mvd_inc   = {mvd_increment(w, w.pend_list, w.pend_part, w.pend_sub, 1'b1),
                       mvd_increment(w, w.pend_list, w.pend_part, w.pend_sub, 1'b0)};
        n.cat       = w.pend_cat;
        n.block     = w.pend_block;
        n.list      = w.pend_list;
        n.part      = w.pend_part;
        n.sub       = w.pend_sub;
        n.comp      = 1'b0;
        n.bin_index = '0;
        n.value     = '0;
        n.phase     = 1'b0;
        n.position  = '0;
        n.map       = '0;
        n.total     = '0;
        n.count4    = '0;
        n.equal1    = '0;
        n.greater1  = '0;
        n.half      = 1'b0;
      end

      hot[ST_NB_LOAD]: begin
        n.left_avail    = (w.mb_x != 7'd0) && (w.mb_addr != s.first_mb);
        n.top_avail     = ({1'b0, w.mb_addr} >= s.top_first);
        n.top           = n.top_avail ? top_read : '0;
        if (!n.left_avail) begin
          n.left.refs = '0;
          n.left.mvd  = '0;
        end
        n.mb_type       = '0;
        n.intra         = 1'b0;
        n.nxn           = 1'b0;
        n.i16           = 1'b0;
        n.pcm           = 1'b0;
        n.skip          = 1'b0;
        n.direct16      = 1'b0;
        n.t8            = 1'b0;
        n.motion        = 1'b0;
        n.shape         = '0;
        n.use0          = '0;
        n.use1          = '0;
        n.sub_shape     = '0;
        n.narrow         = 1'b0;
        n.cbp_luma      = '0;
        n.cbp_chroma    = '0;
        n.chroma_pred   = 1'b0;
        n.ref_gt0       = '0;
        n.cbf_dc        = 1'b0;
        n.cbf_chroma_dc = '0;
        n.qpd_current   = 1'b0;
        n.bin_index     = '0;
        n.value         = '0;
        n.phase         = 1'b0;
        n.step          = ST_PREP;
        if (s.slice_type == SLICE_I) begin
          n.pend_step     = ST_MBI_FIRST;
        end else begin
          n.pend_step     = ST_SKIP;
        end
      end

      // ---- Skip and macroblock type -------------------------------------------

      hot[ST_SKIP]: begin
        if (b) begin
          n.skip = 1'b1;
          r.push = 1'b1;
          r.word = tag_word(TAG_SKIP, '0);
          n.step = ST_EOS;
        end else begin
          if (s.slice_type == SLICE_P) begin
            n.step      = ST_MBT_P;
          end else begin
            n.step      = ST_MBT_B;
          end
          n.bin_index = '0;
        end
      end

      hot[ST_MBT_P]: begin
        case (w.bin_index)
          6'd0: begin
            if (b) begin
              n.step = ST_MBI_FIRST;
            end else begin
              n.bin_index = 6'd1;
            end
          end
          6'd1: begin
            n.phase     = b;
            n.bin_index = 6'd2;
          end
          default: begin
            code   = w.phase ? (b ? 5'd1 : 5'd2) : (b ? 5'd3 : 5'd0);
            n      = set_p_type(n, code[1:0]);
            r.push = 1'b1;
            r.word = tag_word(TAG_MB, {22'd0, 1'b0, code});
            n      = after_mb_type(n, s);
          end
        endcase
      end

      hot[ST_MBT_B]: begin
        bits4 = {w.value[2:0], b};
        case (w.bin_index)
          6'd0: begin
            if (b) begin
              n.bin_index = 6'd1;
            end else begin
              n      = set_b_type(n, 5'd0);
              r.push = 1'b1;
              r.word = tag_word(TAG_MB, '0);
              n      = after_mb_type(n, s);
            end
          end
          6'd1: begin
            n.phase     = b;
            n.bin_index = 6'd2;
          end
          6'd2: begin
            if (!w.phase) begin
              code   = b ? 5'd2 : 5'd1;
              n      = set_b_type(n, code);
              r.push = 1'b1;
              r.word = tag_word(TAG_MB, {23'd0, code});
              n      = after_mb_type(n, s);
            end else begin
              n.value     = {19'd0, b};
              n.bin_index = 6'd3;
            end
          end
          6'd3, 6'd4: begin
            n.value     = {w.value[18:0], b};
            n.bin_index = w.bin_index + 6'd1;
          end
          6'd5: begin
            if (bits4 < 4'd8) begin
              code = {1'b0, bits4} + 5'd3;
            end else if (bits4 == 4'd14) begin
              code = 5'd11;
            end else if (bits4 == 4'd15) begin
              code = 5'd22;
            end
            if (bits4 == 4'd13) begin
              n.step      = ST_MBI_FIRST;
              n.bin_index = '0;
            end else if (bits4 < 4'd8 || bits4 >= 4'd14) begin
              n      = set_b_type(n, code);
              r.push = 1'b1;
              r.word = tag_word(TAG_MB, {23'd0, code});
              n      = after_mb_type(n, s);
            end else begin
              n.value     = {16'd0, bits4};
              n.bin_index = 6'd6;
            end
          end
          default: begin
            code   = 5'({w.value[3:0], b} - 5'd4);
            n      = set_b_type(n, code);
            r.push = 1'b1;
            r.word = tag_word(TAG_MB, {23'd0, code});
            n      = after_mb_type(n, s);
          end
        endcase
      end

      // ---- Intra macroblock types ---------------------------------------------

      hot[ST_MBI_FIRST]: begin
        n.intra = 1'b1;
        if (b) begin
          n.step = ST_MBI_TERM;
        end else begin
          n.nxn     = 1'b1;
          n.mb_type = offset;
          r.push    = 1'b1;
          r.word    = tag_word(TAG_MB, {22'd0, offset});
          n         = after_mb_type(n, s);
        end
      end

      hot[ST_MBI_TERM]: begin
        if (b) begin
          n.pcm     = 1'b1;
          n.mb_type = offset + 6'd25;
          r.push    = 1'b1;
          r.word    = tag_word(TAG_MB, {22'd0, offset + 6'd25});
          n.step    = ST_PCM_WORD;
        end else begin
          n.step = ST_MBI_LUMA;
        end
      end

      hot[ST_MBI_LUMA]: begin
        n.cbp_luma = b ? 4'hf : 4'h0;
        n.step     = ST_MBI_CHROMA;
      end

      hot[ST_MBI_CHROMA]: begin
        if (b) begin
          n.step = ST_MBI_CHROMA2;
        end else begin
          n.cbp_chroma = 2'd0;
          n.step       = ST_MBI_PRED_HI;
        end
      end

      hot[ST_MBI_CHROMA2]: begin
        n.cbp_chroma = b ? 2'd2 : 2'd1;
        n.step       = ST_MBI_PRED_HI;
      end

      hot[ST_MBI_PRED_HI]: begin
        n.value = {19'd0, b};
        n.step  = ST_MBI_PRED_LO;
      end

      hot[ST_MBI_PRED_LO]: begin
        n.i16     = 1'b1;
        n.mb_type = offset + 6'd1 + {4'd0, w.value[0], b} + {2'd0, w.cbp_chroma, 2'b00}
                  + ((w.cbp_luma != 4'd0) ? 6'd12 : 6'd0);
        r.push    = 1'b1;
        r.word    = tag_word(TAG_MB, {22'd0, n.mb_type});
        n         = after_mb_type(n, s);
      end

      // ---- I_PCM --------------------------------------------------------------

      hot[ST_PCM_WORD]: begin
        r.push = 1'b1;
        r.word = tag_word(TAG_PCM, '0);
        n.step = ST_PCM_ALIGN;
      end

      hot[ST_PCM_ALIGN]: begin
        n.value = '0;
        n.step  = ST_PCM_DATA;
      end

      hot[ST_PCM_DATA]: begin
        r.push  = 1'b1;
        r.word  = {2'b11, 5'd24, 1'b0, samples};
        n.value = count;
        if (w.value[6:0] == 7'd127) begin
          n.step = ST_PCM_INIT;
        end
      end

      // The macroblock is complete once its samples are read, so it is
      // committed before the engine restarts and may run out of data.
      hot[ST_PCM_INIT]: begin
        r.push   = 1'b1;
        r.marker = 1'b1;
        r.commit = 1'b1;
        n.step   = ST_EOS;
      end

      // ---- Intra prediction ----------------------------------------------------

      hot[ST_T8]: begin
        n.t8   = b;
        r.push = 1'b1;
        r.word = element_word(DESC_UN, 5'd1, {15'd0, b});
        if (w.phase) begin
          n.step = ST_QPD;
        end else begin
          n.step  = ST_PRED_FLAG;
          n.block = '0;
        end
        n.bin_index = '0;
        n.value     = '0;
      end

      hot[ST_PRED_FLAG]: begin
        r.push = 1'b1;
        r.word = element_word(DESC_UN, 5'd1, {15'd0, b});
        if (b) begin
          n = pred_mode_next(n);
        end else begin
          n.step      = ST_PRED_REM;
          n.bin_index = '0;
          n.value     = '0;
        end
      end

      hot[ST_PRED_REM]: begin
        n.value[2:0] = 3'(put4({1'b0, w.value[2:0]}, w.bin_index[1:0], b));
        n.bin_index               = w.bin_index + 6'd1;
        if (w.bin_index == 6'd2) begin
          r.push = 1'b1;
          r.word = element_word(DESC_UN, 5'd3, {13'd0, b, w.value[1:0]});
          n      = pred_mode_next(n);
        end
      end

      hot[ST_CHROMA]: begin
        if (!b || w.bin_index == 6'd2) begin
          code          = {3'd0, w.bin_index[1:0]} + {4'd0, b};
          n.chroma_pred = (code != 5'd0);
          r.push        = 1'b1;
          r.word        = element_word(DESC_UE, 5'd0, {11'd0, code});
          n.bin_index   = '0;
          if (w.nxn) begin
            n.step        = ST_CBP_LUMA;
          end else begin
            n.step        = ST_QPD;
          end
        end else begin
          n.bin_index = w.bin_index + 6'd1;
        end
      end

      // ---- Inter prediction ----------------------------------------------------

      hot[ST_SUB]: begin
        if (s.slice_type == SLICE_P) begin
          case (w.bin_index)
            6'd0: begin
              if (b) begin
                code = 5'd0;
              end else begin
                n.bin_index = 6'd1;
              end
            end
            6'd1: begin
              if (!b) begin
                code = 5'd1;
              end else begin
                n.bin_index = 6'd2;
              end
            end
            default: code = b ? 5'd2 : 5'd3;
          endcase
          r.push = (w.bin_index == 6'd0 && b) || (w.bin_index == 6'd1 && !b) || (w.bin_index >= 6'd2);
        end else begin
          case (w.bin_index)
            6'd0: begin
              code        = 5'd0;
              r.push      = !b;
              n.bin_index = 6'd1;
            end
            6'd1: begin
              n.phase     = b;
              n.bin_index = 6'd2;
            end
            6'd2: begin
              if (!w.phase) begin
                code   = b ? 5'd2 : 5'd1;
                r.push = 1'b1;
              end else begin
                n.value     = {18'd0, b, 1'b0};
                n.bin_index = 6'd3;
              end
            end
            6'd3: begin
              if (w.value[1] && b) begin
                n.value[2] = 1'b1;
              end else if (!w.value[1]) begin
                n.value[0] = b;
              end
              n.bin_index = 6'd4;
            end
            6'd4: begin
              if (w.value[2]) begin
                code   = 5'd11 + {4'd0, b};
                r.push = 1'b1;
              end else if (!w.value[1]) begin
                code   = 5'd3 + {3'd0, w.value[0], b};
                r.push = 1'b1;
              end else begin
                n.value[0]  = b;
                n.bin_index = 6'd5;
              end
            end
            default: begin
              code   = 5'd7 + {3'd0, w.value[0], b};
              r.push = 1'b1;
            end
          endcase
        end
        if (r.push) begin
          r.word      = element_word(DESC_UE, 5'd0, {11'd0, code});
          n           = set_sub_type(n, s, code[3:0]);
          n.bin_index = '0;
          n.value     = '0;
          n.phase     = 1'b0;
          if (w.part == 2'd3) begin
            n = motion_next(n, s, 1'b0, 4'd0);
          end else begin
            n.part = w.part + 2'd1;
          end
        end
      end

      hot[ST_REF]: begin
        if (b) begin
          n.value     = count;
          n.bin_index = (w.bin_index == 6'd2) ? 6'd2 : w.bin_index + 6'd1;
          r.error     = (count > 20'd31);
        end else begin
          r.error = (w.value > {15'd0, num_ref});
          r.push  = 1'b1;
          r.word  = element_word(DESC_TE, num_ref, w.value[15:0]);
          if (w.value != 20'd0) begin
            quads = part_quadrants(w.shape, w.part);
            if (w.list) begin
              n.ref_gt0[7:4] = w.ref_gt0[7:4] | quads;
            end else begin
              n.ref_gt0[3:0] = w.ref_gt0[3:0] | quads;
            end
          end
          n = motion_next(n, s, 1'b0, {1'b0, w.list, w.part} + 4'd1);
        end
      end

      hot[ST_MVD_PREFIX]: begin
        if (b) begin
          if (w.bin_index == 6'd8) begin
            n.step      = ST_MVD_SUFFIX;
            n.phase     = 1'b0;
            n.order     = 5'd3;
            n.value     = '0;
          end else begin
            n.bin_index = w.bin_index + 6'd1;
          end
        end else if (w.bin_index == 6'd0) begin
          r.push = 1'b1;
          r.word = element_word(DESC_SE, 5'd0, 16'd0);
          n      = mvd_store(n, 20'd0);
          n      = mvd_next(n, s);
        end else begin
          n.value = {14'd0, w.bin_index};
          n.step  = ST_MVD_SIGN;
        end
      end

      // Escape of an Exp-Golomb code: the ones raise the order, then value
      // gathers a leading 1 and the order's bits, so it ends as 2^k plus the bits.
      hot[ST_MVD_SUFFIX]: begin
        if (!w.phase) begin
          if (b) begin
            n.order = w.order + 5'd1;
            r.error = (w.order == 5'd18);
          end else begin
            n.phase     = 1'b1;
            n.value     = 20'd1;
            n.bin_index = {1'b0, w.order};
          end
        end else begin
          n.value     = {w.value[18:0], b};
          n.bin_index = w.bin_index - 6'd1;
          if (w.bin_index == 6'd1) begin
            n.value = {w.value[18:0], b} + 20'd1;
            n.step  = ST_MVD_SIGN;
          end
        end
      end

      hot[ST_MVD_SIGN]: begin
        magnitude = w.value;
        r.error   = (magnitude > 20'd32768) || (magnitude == 20'd32768 && !b);
        r.push    = 1'b1;
        r.word    = element_word(DESC_SE, 5'd0, b ? 16'(-magnitude) : magnitude[15:0]);
        n         = mvd_store(n, magnitude);
        n         = mvd_next(n, s);
      end

      // ---- coded_block_pattern, transform size, mb_qp_delta -----------------------

      hot[ST_CBP_LUMA]: begin
        n.cbp_luma = put4(w.cbp_luma, w.bin_index[1:0], b);
        if (w.bin_index == 6'd3) begin
          n.step      = ST_CBP_CHROMA;
          n.bin_index = '0;
        end else begin
          n.bin_index = w.bin_index + 6'd1;
        end
      end

      hot[ST_CBP_CHROMA]: begin
        if (w.bin_index == 6'd0 && b) begin
          n.bin_index = 6'd1;
        end else begin
          n.cbp_chroma = (w.bin_index == 6'd0) ? 2'd0 : (b ? 2'd2 : 2'd1);
          r.push       = 1'b1;
          r.word       = element_word(w.nxn ? DESC_ME_INTRA : DESC_ME_INTER, 5'd0,
                                      {10'd0, n.cbp_chroma, w.cbp_luma});
          n            = after_cbp(n, s);
        end
      end

      hot[ST_QPD]: begin
        if (b) begin
          n.value     = count;
          n.bin_index = (w.bin_index == 6'd2) ? 6'd2 : w.bin_index + 6'd1;
          r.error     = (count > 20'd52);
        end else begin
          qpd           = w.value[5:0];
          r.error       = (qpd == 6'd51);
          r.push        = 1'b1;
          r.word        = element_word(DESC_SE, 5'd0,
                                       qpd[0] ? {11'd0, 5'((qpd + 6'd1) >> 1)} : 16'(-{10'd0, qpd[5:1]}));
          n.qpd_current = (qpd != 6'd0);
          n             = residual_first(n);
        end
      end

      // ---- Residual blocks --------------------------------------------------------

      hot[ST_CBF]: begin
        case (w.cat)
          3'd0: n.cbf_dc = b;
          3'd3: n.cbf_chroma_dc = w.block[2] ? {b, w.cbf_chroma_dc[0]} : {w.cbf_chroma_dc[1], b};
          3'd4: begin
            n.left.cbf_chroma = put4(w.left.cbf_chroma, {w.block[2], w.block[1]}, b);
            n.top.cbf_chroma  = put4(w.top.cbf_chroma, {w.block[2], w.block[0]}, b);
            if (!b) begin
              n.left.count_chroma = put5(w.left.count_chroma, {w.block[2], w.block[1]}, 5'd0);
              n.top.count_chroma  = put5(w.top.count_chroma, {w.block[2], w.block[0]}, 5'd0);
            end
          end
          default: begin
            n.left.cbf_luma = put4(w.left.cbf_luma, row, b);
            n.top.cbf_luma  = put4(w.top.cbf_luma, col, b);
            if (!b) begin
              n.left.count_luma = put5(w.left.count_luma, row, 5'd0);
              n.top.count_luma  = put5(w.top.count_luma, col, 5'd0);
            end
          end
        endcase
        if (b) begin
          n.step = ST_SIG;
        end else begin
          r.push = 1'b1;
          r.word = block_word(w);
          n      = block_next(n);
        end
      end

      hot[ST_SIG], hot[ST_LAST]: begin
        if (hot[ST_SIG] && b) begin
          n.map                                    = put64(w.map, w.position);
          n.total                                  = w.total + 7'd1;
          n.count4                                 = bump5(w.count4, w.position[1:0]);
          n.step                                   = ST_LAST;
        end else if (hot[ST_LAST] && b) begin
          n.step = ST_ABS_PREFIX;
        end else if (inferred) begin
          n.map                                    = put64(w.map, w.position + 6'd1);
          n.total                                  = w.total + 7'd1;
          n.count4                                 = bump5(w.count4, w.position[1:0] + 2'd1);
          n.step                                   = ST_ABS_PREFIX;
        end else begin
          n.position = w.position + 6'd1;
          n.step     = ST_SIG;
        end
        // End of the significance map
        if (n.step == ST_ABS_PREFIX) begin
          n.bin_index = '0;
          if (w.cat == 3'd5) begin
            n.step = ST_B8_HEAD;
          end else begin
            r.push = 1'b1;
            r.word = block_word(n);
            case (w.cat)
              3'd1, 3'd2: begin
                n.left.count_luma = put5(w.left.count_luma, row, n.total[4:0]);
                n.top.count_luma  = put5(w.top.count_luma, col, n.total[4:0]);
              end
              3'd4: begin
                n.left.count_chroma = put5(w.left.count_chroma, {w.block[2], w.block[1]}, n.total[4:0]);
                n.top.count_chroma  = put5(w.top.count_chroma, {w.block[2], w.block[0]}, n.total[4:0]);
              end
              default: begin
              end
            endcase
          end
        end
      end

      hot[ST_B8_HEAD]: begin
        origin_row = {w.block[3], 1'b0};
        origin_col = {w.block[2], 1'b0};
        tables[0]  = luma_table(w, origin_row, origin_col);
        side       = luma_above(w, origin_row, origin_col + 2'd1);
        tables[1]  = nc_table(1'b1, w.count4[4:0], side[5], side[4:0]);
        side       = luma_left(w, origin_row + 2'd1, origin_col);
        tables[2]  = nc_table(side[5], side[4:0], 1'b1, w.count4[4:0]);
        tables[3]  = nc_table(1'b1, w.count4[14:10], 1'b1, w.count4[9:5]);
        r.push     = 1'b1;
        r.word     = {TAG_BLOCK8, tables[3], tables[2], tables[1], tables[0], 9'd0, w.total};
        n.left.cbf_luma   = put4(put4(w.left.cbf_luma, origin_row, 1'b1), origin_row + 2'd1, 1'b1);
        n.top.cbf_luma    = put4(put4(w.top.cbf_luma, origin_col, 1'b1), origin_col + 2'd1, 1'b1);
        n.left.count_luma = put5(put5(w.left.count_luma, origin_row, w.count4[9:5]),
                                 origin_row + 2'd1, w.count4[19:15]);
        n.top.count_luma  = put5(put5(w.top.count_luma, origin_col, w.count4[14:10]),
                                 origin_col + 2'd1, w.count4[19:15]);
        n.step     = ST_B8_MAP_HI;
      end

      hot[ST_B8_MAP_HI]: begin
        r.push = 1'b1;
        r.word = w.map[63:32];
        n.step = ST_B8_MAP_LO;
      end

      hot[ST_B8_MAP_LO]: begin
        r.push = 1'b1;
        r.word = w.map[31:0];
        n.step = ST_ABS_PREFIX;
      end

      hot[ST_ABS_PREFIX]: begin
        if (b) begin
          if (w.bin_index == 6'd13) begin
            n.step  = ST_ABS_SUFFIX;
            n.phase = 1'b0;
            n.order = '0;
          end else begin
            n.bin_index = w.bin_index + 6'd1;
          end
        end else begin
          n.value     = {14'd0, w.bin_index};
          n.level_one = (w.bin_index == 6'd0);
          n.step      = ST_SIGN;
        end
      end

      hot[ST_ABS_SUFFIX]: begin
        n.level_one = 1'b0;
        if (!w.phase) begin
          if (b) begin
            n.order = w.order + 5'd1;
            r.error = (w.order == 5'd15);
          end else if (w.order == 5'd0) begin
            n.value = 20'd14;
            n.step  = ST_SIGN;
          end else begin
            n.phase     = 1'b1;
            n.value     = 20'd1;
            n.bin_index = {1'b0, w.order};
          end
        end else begin
          n.value     = {w.value[18:0], b};
          n.bin_index = w.bin_index - 6'd1;
          if (w.bin_index == 6'd1) begin
            n.value = {w.value[18:0], b} + 20'd13;
            n.step  = ST_SIGN;
          end
        end
      end

      hot[ST_SIGN]: begin
        magnitude = w.value + 20'd1;
        level     = b ? 16'(-magnitude) : magnitude[15:0];
        r.error   = (magnitude > 20'd32768) || (magnitude == 20'd32768 && !b);
        if (w.value == 20'd0) begin
          n.equal1 = (w.equal1 == 3'd7) ? 3'd7 : w.equal1 + 3'd1;
        end else begin
          n.greater1 = (w.greater1 == 3'd7) ? 3'd7 : w.greater1 + 3'd1;
        end
        n.total       = w.total - 7'd1;
        n.first_level = level;
        n.half        = !w.half;
        n.bin_index   = '0;
        if (w.half || w.total == 7'd1) begin
          r.push = 1'b1;
          r.word = w.half ? {w.first_level, level} : {level, 16'h0000};
        end
        if (w.total == 7'd1) begin
          n = block_next(n);
        end else begin
          n.step = ST_ABS_PREFIX;
        end
      end

      // ---- End of a macroblock ---------------------------------------------------

      hot[ST_EOS]: begin
        r.nbr_write = 1'b1;
        r.push      = 1'b1;
        n.left      = final_edge(w, s, 1'b1);
        if (b) begin
          r.word   = tag_word(TAG_SLICE_END, '0);
          r.commit = 1'b1;
          n.step   = ST_END_WAIT;
        end else begin
          r.marker       = 1'b1;
          r.commit       = 1'b1;
          r.error        = ({1'b0, w.mb_addr} + 14'd1 == s.size);
          n.mb_addr      = w.mb_addr + 13'd1;
          n.mb_x         = (w.mb_x + 7'd1 == s.width) ? 7'd0 : w.mb_x + 7'd1;
          n.qpd_previous = w.qpd_current;
          n.step         = ST_NB_READ;
        end
      end

      // ---- Slice end --------------------------------------------------------------

      hot[ST_END_WAIT]: begin
        if (queue_empty) begin
          r.done = 1'b1;
          n.step = ST_IDLE;
        end
      end

      hot[ST_ERR_WAIT]: begin
        if (queue_empty) begin
          n.step = ST_ERR_ROLL;
        end
      end

      hot[ST_ERR_ROLL]: begin
        r.rollback = 1'b1;
        r.push     = 1'b1;
        r.word     = tag_word(TAG_SLICE_END, '0);
        r.commit   = 1'b1;
        n.failed   = 1'b1;
        n.step     = ST_END_WAIT;
      end

      default: begin
      end
    endcase

    // A block start prepares position 0 for its coded_block_flag (or position
    // 1 when it starts with the map), a map step the position after its own.
    // The flag and map steps set them whatever step follows, from the
    // registered position for both outcomes, which keeps the successor's step
    // and position out of them. Nothing reads them after the map ends.
    map_forward = (hot[ST_SIG] || hot[ST_LAST]) && !b && !inferred;
    if (hot[ST_PREP]) begin
      n.sig_next  = sig_index(w.pend_cat, (w.pend_step == ST_SIG) ? 6'd1 : 6'd0, s.field);
      n.last_now  = last_index(w.pend_cat, 6'd0);
      n.next_last = (last_position_of(w.pend_cat) == 6'd1);
    end else if (hot[ST_CBF] || hot[ST_SIG] || hot[ST_LAST]) begin
      if (map_forward) begin
        n.sig_next  = sig_index(w.cat, w.position + 6'd2, s.field);
        n.last_now  = last_index(w.cat, w.position + 6'd1);
        n.next_last = (w.position + 6'd2 == last_position_of(w.cat));
      end else begin
        n.sig_next  = sig_index(w.cat, w.position + 6'd1, s.field);
        n.last_now  = last_index(w.cat, w.position);
        n.next_last = (w.position + 6'd1 == last_position_of(w.cat));
      end
    end

    r.next = n;
    return r;
  endfunction

  // verilator lint_on UNUSEDSIGNAL

  // ===========================================================================
  // Step properties
  // ===========================================================================

  function automatic logic [1:0] op_of (input step_t step);
    case (step)
      ST_MBI_TERM, ST_EOS:                                   return OP_TERM;
      ST_MVD_SUFFIX, ST_MVD_SIGN, ST_ABS_SUFFIX, ST_SIGN:    return OP_BYPASS;
      ST_SKIP, ST_MBT_P, ST_MBT_B, ST_MBI_FIRST, ST_MBI_LUMA, ST_MBI_CHROMA,
      ST_MBI_CHROMA2, ST_MBI_PRED_HI, ST_MBI_PRED_LO, ST_T8, ST_PRED_FLAG,
      ST_PRED_REM, ST_CHROMA, ST_SUB, ST_REF, ST_MVD_PREFIX, ST_CBP_LUMA,
      ST_CBP_CHROMA, ST_QPD, ST_CBF, ST_SIG, ST_LAST, ST_ABS_PREFIX:  return OP_CTX;
      default:                                               return OP_NONE;
    endcase
  endfunction

  // ===========================================================================
  // Registers
  // ===========================================================================

  walk_t       walk_q;
  logic [STEPS-1:0] step_hot_q;
  slice_t      slice_q;
  logic        error_q;
  logic [7:0]  remainder_q;
  logic [12:0] dividend_q;
  logic [3:0]  divide_count_q;
  logic        divide_done_q;

  // Both successors are kept as cut points, so synthesis leaves the pick by
  // the decoded bin as the last gate ahead of the walk registers.
  (* keep *) result_t result0;
  (* keep *) result_t result1;
  result_t     result;
  logic [STEPS-1:0] hot0;
  logic [STEPS-1:0] hot1;
  logic        ahead_clear;
  logic        ahead_clk;
  nbr_t        top_read;
  logic        unused_read;
  logic [5:0]  bits_needed;
  logic        bits_ok;
  logic        running;
  logic [8:0]  divide_trial;

  assign op          = op_of(walk_q.step);
  assign engine_init = (walk_q.step == ST_ENG_INIT) || (walk_q.step == ST_PCM_INIT);
  assign top_read    = nbr_t'(nbr_rdata[NBR_BITS-1:0]);
  assign unused_read = |nbr_rdata[191:NBR_BITS];

  always_comb begin
    bits_needed = 6'd0;
    if (op != OP_NONE || walk_q.step == ST_PCM_ALIGN) begin
      bits_needed = 6'd7;
    end else if (engine_init) begin
      bits_needed = 6'd9;
    end else if (walk_q.step == ST_PCM_DATA) begin
      bits_needed = 6'd24;
    end
  end

  assign bits_ok = (bits_count >= bits_needed) || bits_exhausted;
  assign running = (walk_q.step != ST_IDLE) && !error_q;
  assign advance = running && bits_ok && !fifo_full;

  // Both successors are worked out from the registered walk alone, so the
  // decoded bin only picks one of them at the end of the cycle.
  // The step is also kept one-hot, so the walk step starts from a register
  // per step rather than a decode of the step field.
  assign result0 = walk_step(walk_q, step_hot_q, 1'b0, slice_q, top_read, ctx_ready && divide_done_q,
                             fifo_empty, remainder_q[6:0], pcm_bits);
  assign result1 = walk_step(walk_q, step_hot_q, 1'b1, slice_q, top_read, ctx_ready && divide_done_q,
                             fifo_empty, remainder_q[6:0], pcm_bits);
  assign hot0    = one_hot(result0.next.step);
  assign hot1    = one_hot(result1.next.step);

  // The bin picks a successor through AND-OR, not a multiplexer. Resource
  // sharing in synthesis merges the shifts and indexed selects of the two
  // inputs of a multiplexer and steers them by its select, which put the
  // bin ahead of the map, count and neighbour updates.
  assign result = ({$bits(result_t){bin}} & result1) | ({$bits(result_t){!bin}} & result0);

  // Candidates one step ahead
  // The candidates of the next walk state are worked out from both successors
  // and registered, so the register file read starts from flip-flops instead
  // of the syntax decode of the registered walk. All four are kept, with the
  // bin that picks between them, which keeps the late bin off this path.
  ctx_ref_t    ahead00;
  ctx_ref_t    ahead01;
  ctx_ref_t    ahead10;
  ctx_ref_t    ahead11;
  ctx_ref_t    ahead00_q;
  ctx_ref_t    ahead01_q;
  ctx_ref_t    ahead10_q;
  ctx_ref_t    ahead11_q;
  logic        ahead_bin_q;

  assign ahead00 = next_ctx(result0.next, 1'b0, slice_q);
  assign ahead01 = next_ctx(result0.next, 1'b1, slice_q);
  assign ahead10 = next_ctx(result1.next, 1'b0, slice_q);
  assign ahead11 = next_ctx(result1.next, 1'b1, slice_q);

  // Idle, setup and error-wait steps have no context, so every walk update
  // other than an advance loads the same reference next_ctx gives for them.
  // The registers load through a clock gate, which keeps a hold multiplexer
  // off the end of the look-ahead.
  assign ahead_clear = flush || walk_q.step == ST_IDLE || error_q;

  etr_clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (ahead_clear || advance),
    .test_enable (test_enable),
    .gated_clk   (ahead_clk)
  );

  always_ff @(posedge ahead_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead00_q   <= header(7'd0);
      ahead01_q   <= header(7'd0);
      ahead10_q   <= header(7'd0);
      ahead11_q   <= header(7'd0);
      ahead_bin_q <= 1'b0;
    end else if (ahead_clear) begin
      ahead00_q   <= header(7'd0);
      ahead01_q   <= header(7'd0);
      ahead10_q   <= header(7'd0);
      ahead11_q   <= header(7'd0);
      ahead_bin_q <= 1'b0;
    end else begin
      ahead00_q   <= ahead00;
      ahead01_q   <= ahead01;
      ahead10_q   <= ahead10;
      ahead11_q   <= ahead11;
      ahead_bin_q <= bin;
    end
  end

  assign cand0 = ahead_bin_q ? ahead10_q : ahead00_q;
  assign cand1 = ahead_bin_q ? ahead11_q : ahead01_q;

  assign decide = (op == OP_CTX);
  assign select = (op != OP_NONE) && bin;

  assign consume = advance && (op != OP_NONE || engine_init || walk_q.step == ST_PCM_ALIGN
                               || walk_q.step == ST_PCM_DATA);
  assign align   = (walk_q.step == ST_PCM_ALIGN);
  assign coarse  = engine_init ? 2'd1 : (walk_q.step == ST_PCM_DATA ? 2'd3 : 2'd0);

  assign bits_start  = (walk_q.step == ST_IDLE) && slice_start;
  assign bits_active = (walk_q.step != ST_IDLE);

  // ---- Outputs --------------------------------------------------------------

  assign push          = advance && result.push;
  assign push_data     = !result.marker;
  assign push_commit   = result.commit;
  assign push_word     = result.word;
  assign wr_rollback   = advance && result.rollback;
  assign slice_done    = advance && result.done;
  assign slice_error   = walk_q.failed;
  assign bin_count_inc = advance && (op != OP_NONE);

  assign nbr_en    = {3{advance && (result.nbr_read || result.nbr_write)}};
  assign nbr_we    = {3{advance && result.nbr_write}};
  assign nbr_addr  = {3{1'b0, walk_q.mb_x}};
  assign nbr_wdata = {{(192 - NBR_BITS){1'b0}}, final_edge(walk_q, slice_q, 1'b0)};

  // ---- Walk register ----------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_q      <= '0;
      walk_q.step <= ST_IDLE;
      step_hot_q  <= one_hot(ST_IDLE);
      error_q     <= 1'b0;
    end else if (flush) begin
      walk_q.step <= ST_IDLE;
      step_hot_q  <= one_hot(ST_IDLE);
      error_q     <= 1'b0;
    end else if (walk_q.step == ST_IDLE) begin
      error_q <= 1'b0;
      if (slice_start) begin
        walk_q.step         <= ST_SETUP;
        step_hot_q          <= one_hot(ST_SETUP);
        walk_q.mb_addr      <= sl_first_mb;
        walk_q.qpd_previous <= 1'b0;
        walk_q.failed       <= 1'b0;
      end
    end else if (error_q) begin
      walk_q.step <= ST_ERR_WAIT;
      step_hot_q  <= one_hot(ST_ERR_WAIT);
      error_q     <= 1'b0;
    end else if (advance) begin
      walk_q     <= result.next;
      step_hot_q <= ({STEPS{bin}} & hot1) | ({STEPS{!bin}} & hot0);
      error_q    <= result.error || bits_short;
    end
  end

  // ---- Look-ahead checks -------------------------------------------------------

  // The one-hot step is held to the step field. The map context indices and
  // the level flag are set one step ahead of the step that reads them, so
  // each is held to the value it stands for.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (step_hot_q == one_hot(walk_q.step))
        else $error("etr_bin_control: one-hot step %0h for step %0d", step_hot_q, walk_q.step);
    end
    if (running && (walk_q.step == ST_SIG || walk_q.step == ST_LAST)) begin
      assert (walk_q.sig_next == sig_index(walk_q.cat, walk_q.position + 6'd1, slice_q.field))
        else $error("etr_bin_control: sig_next %0d at position %0d", walk_q.sig_next, walk_q.position);
      assert (walk_q.last_now == last_index(walk_q.cat, walk_q.position))
        else $error("etr_bin_control: last_now %0d at position %0d", walk_q.last_now, walk_q.position);
      assert (walk_q.next_last == (walk_q.position + 6'd1 == last_position_of(walk_q.cat)))
        else $error("etr_bin_control: next_last %0d at position %0d", walk_q.next_last, walk_q.position);
    end
    if (running && walk_q.step == ST_CBF) begin
      assert (walk_q.sig_next == sig_index(walk_q.cat, 6'd0, slice_q.field))
        else $error("etr_bin_control: sig_next %0d at a coded_block_flag", walk_q.sig_next);
    end
    if (running && walk_q.step == ST_SIGN) begin
      assert (walk_q.level_one == (walk_q.value == 20'd0))
        else $error("etr_bin_control: level_one %0d with value %0d", walk_q.level_one, walk_q.value);
    end
  end

  // ---- Slice parameters and first column ---------------------------------------

  // The first macroblock's column is first_mb_in_slice modulo the width, found
  // by restoring division while the contexts load.
  assign divide_trial = {remainder_q, dividend_q[12]} - {2'b00, slice_q.width};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_q        <= '0;
      remainder_q    <= '0;
      dividend_q     <= '0;
      divide_count_q <= '0;
      divide_done_q  <= 1'b0;
    end else if (flush) begin
      divide_done_q <= 1'b0;
    end else if (walk_q.step == ST_IDLE && slice_start) begin
      slice_q.slice_type    <= sl_type;
      slice_q.field         <= sl_field;
      slice_q.num_ref_l0    <= sl_num_ref_l0;
      slice_q.num_ref_l1    <= sl_num_ref_l1;
      slice_q.transform_8x8 <= sl_transform_8x8;
      slice_q.direct_8x8    <= sl_direct_8x8;
      slice_q.first_mb      <= sl_first_mb;
      slice_q.top_first     <= {1'b0, sl_first_mb} + {7'd0, sl_width_mbs};
      slice_q.width         <= sl_width_mbs;
      slice_q.size          <= sl_size_mbs;
      remainder_q           <= '0;
      dividend_q            <= sl_first_mb;
      divide_count_q        <= '0;
      divide_done_q         <= 1'b0;
    end else if (!divide_done_q) begin
      if (divide_trial[8]) begin
        remainder_q <= {remainder_q[6:0], dividend_q[12]};
      end else begin
        remainder_q <= divide_trial[7:0];
      end
      dividend_q     <= {dividend_q[11:0], 1'b0};
      divide_count_q <= divide_count_q + 4'd1;
      if (divide_count_q == 4'd12) begin
        divide_done_q <= 1'b1;
      end
    end
  end

endmodule
