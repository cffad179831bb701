// -----------------------------------------------------------------------------
// etr_bin_engine.sv
// CABAC arithmetic decoding engine, one bin a cycle
// -----------------------------------------------------------------------------

module etr_bin_engine
  import etr_tables_pkg::*;
  import etr_bin_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       advance,
  input  logic [1:0] op,
  input  logic       init,
  input  logic [6:0] state0,
  input  logic [6:0] state1,
  input  logic [6:0] state_forward,
  input  logic [5:0] table0,
  input  logic [5:0] table1,
  input  logic       pick1,
  input  logic       pick_forward,
  input  logic [8:0] bits,

  output logic       bin,
  output logic [6:0] new_state,
  output logic [2:0] consumed
);

  logic [8:0]  range_q;
  logic [8:0]  offset_q;

  logic [6:0]  ctx_state;
  logic [31:0] forward_lps_q;
  logic [31:0] forward_mps_q;
  logic        forward_from_lps_q;
  logic [31:0] rows0;
  logic [31:0] rows1;
  logic [31:0] rows_forward;
  logic [31:0] rows;
  logic [3:0]  quarter;
  logic [3:0]  take0;
  logic [3:0]  take1;
  logic [3:0]  take_forward_lps;
  logic [3:0]  take_forward_mps;
  logic        ctx_bin;
  logic [8:0]  offset_less_mps;
  logic [9:0]  range_less_offset;
  logic [3:0]  beats0;
  logic [3:0]  beats1;
  logic [3:0]  beats_forward_lps;
  logic [3:0]  beats_forward_mps;
  logic        mps;
  logic [5:0]  pstate;
  logic [7:0]  range_lps;
  logic [8:0]  range_mps;
  logic        lps;
  logic [2:0]  shift_lps;
  logic [2:0]  shift_mps;
  logic [2:0]  ctx_shift;
  logic [8:0]  ctx_offset;
  logic [8:0]  ctx_range;
  logic [9:0]  bypass_offset;
  logic        bypass_bin;
  logic [8:0]  term_range;
  logic        term_bin;
  logic [8:0]  keep_offset;
  logic [2:0]  shift;
  logic [15:0] shifted;
  logic [8:0]  range_next;
  logic [8:0]  offset_next;

  // ---- Context bin ----------------------------------------------------------

  // Each candidate's rangeTabLPS row is looked up while range - offset is
  // formed, all four entries are compared with it, and the bin is an AND-OR of
  // the compare bits under selects that come from registers alone. A negative
  // difference is an LPS, and one above 255 never is.
  function automatic logic [3:0] beats (input logic [31:0] row, input logic [9:0] difference);
    for (int q = 0; q < 4; q++) begin
      beats[q] = difference[9] || (!difference[8] && (row[8*q +: 8] >= difference[7:0]));
    end
  endfunction

  function automatic logic [7:0] entry_of (input logic [31:0] row, input logic [1:0] q);
    case (q)
      2'd0:    return row[7:0];
      2'd1:    return row[15:8];
      2'd2:    return row[23:16];
      default: return row[31:24];
    endcase
  endfunction

  // The compare bit of the selected entry, inverted when the MPS is 1
  function automatic logic pick_bin (input logic [3:0] compare, input logic [3:0] take,
                                     input logic mps_value);
    return |(compare & take & {4{!mps_value}}) | |(~compare & take & {4{mps_value}});
  endfunction

  assign rows0             = range_row(table0);
  assign rows1             = range_row(table1);
  assign range_less_offset = {1'b0, range_q} - {1'b0, offset_q};
  assign rows_forward      = forward_from_lps_q ? forward_lps_q : forward_mps_q;

  assign beats0            = beats(rows0, range_less_offset);
  assign beats1            = beats(rows1, range_less_offset);
  assign beats_forward_lps = beats(forward_lps_q, range_less_offset);
  assign beats_forward_mps = beats(forward_mps_q, range_less_offset);

  // Selects
  assign quarter          = 4'b0001 << range_q[7:6];
  assign take0            = quarter & {4{!pick_forward && !pick1}};
  assign take1            = quarter & {4{!pick_forward && pick1}};
  assign take_forward_lps = quarter & {4{pick_forward && forward_from_lps_q}};
  assign take_forward_mps = quarter & {4{pick_forward && !forward_from_lps_q}};

  assign lps = |(beats0 & take0) | |(beats1 & take1)
             | |(beats_forward_lps & take_forward_lps) | |(beats_forward_mps & take_forward_mps);

  assign ctx_bin = pick_bin(beats0, take0, state0[6]) | pick_bin(beats1, take1, state1[6])
                 | pick_bin(beats_forward_lps, take_forward_lps, state_forward[6])
                 | pick_bin(beats_forward_mps, take_forward_mps, state_forward[6]);

  always_comb begin
    if (pick_forward) begin
      ctx_state = state_forward;
      rows      = rows_forward;
    end else if (pick1) begin
      ctx_state = state1;
      rows      = rows1;
    end else begin
      ctx_state = state0;
      rows      = rows0;
    end
  end

  assign range_lps       = entry_of(rows, range_q[7:6]);
  assign mps             = ctx_state[6];
  assign pstate          = ctx_state[5:0];
  assign range_mps       = range_q - {1'b0, range_lps};
  assign offset_less_mps = offset_q - range_q + {1'b0, range_lps};

  always_comb begin
    if (range_lps[7]) begin
      shift_lps = 3'd1;
    end else if (range_lps[6]) begin
      shift_lps = 3'd2;
    end else if (range_lps[5]) begin
      shift_lps = 3'd3;
    end else if (range_lps[4]) begin
      shift_lps = 3'd4;
    end else if (range_lps[3]) begin
      shift_lps = 3'd5;
    end else begin
      shift_lps = 3'd6;
    end
  end

  assign shift_mps = range_mps[8] ? 3'd0 : 3'd1;
  assign ctx_shift = lps ? shift_lps : shift_mps;

  always_comb begin
    if (lps) begin
      ctx_offset = offset_less_mps;
      ctx_range  = {1'b0, range_lps} << shift_lps;
    end else begin
      ctx_offset = offset_q;
      ctx_range  = range_mps << shift_mps;
    end
  end

  always_comb begin
    new_state = ctx_state;
    if (lps) begin
      new_state[5:0] = trans_idx_lps(pstate);
      if (pstate == 6'd0) begin
        new_state[6] = ~mps;
      end
    end else begin
      new_state[5:0] = trans_idx_mps(pstate);
    end
  end

  // ---- Bypass and terminate bins --------------------------------------------

  assign bypass_offset = {offset_q, bits[8]};
  assign bypass_bin    = (bypass_offset >= {1'b0, range_q});
  assign term_range    = range_q - 9'd2;
  assign term_bin      = (offset_q >= term_range);

  // ---- Result ---------------------------------------------------------------

  always_comb begin
    bin         = 1'b0;
    shift       = 3'd0;
    keep_offset = offset_q;
    range_next  = range_q;
    case (op)
      OP_CTX: begin
        bin         = ctx_bin;
        shift       = ctx_shift;
        keep_offset = ctx_offset;
        range_next  = ctx_range;
      end
      OP_BYPASS: begin
        bin = bypass_bin;
        if (bypass_bin) begin
          keep_offset = 9'(bypass_offset - {1'b0, range_q});
        end else begin
          keep_offset = bypass_offset[8:0];
        end
      end
      OP_TERM: begin
        bin = term_bin;
        // A terminating 1 leaves the engine as it is; a 0 renormalizes at most once
        if (!term_bin) begin
          range_next = term_range;
          if (!term_range[8]) begin
            shift      = 3'd1;
            range_next = {term_range[7:0], 1'b0};
          end
        end
      end
      default: begin
      end
    endcase
  end

  // The bypass bin takes its bit before the compare, so it shifts no further
  // but still consumes one bit. Initialization takes 8 bits more through the
  // coarse shift of the bit buffer.
  always_comb begin
    if (init) begin
      consumed = 3'd1;
    end else if (op == OP_BYPASS) begin
      consumed = 3'd1;
    end else begin
      consumed = shift;
    end
  end

  assign shifted     = {keep_offset, bits[8:2]};
  assign offset_next = shifted[15 - shift -: 9];

  // Rows of both possible successors of the decided state, for a next step
  // that reads the same context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_lps_q      <= '0;
      forward_mps_q      <= '0;
      forward_from_lps_q <= 1'b0;
    end else if (advance) begin
      forward_lps_q      <= range_row(trans_idx_lps(pstate));
      forward_mps_q      <= range_row(trans_idx_mps(pstate));
      forward_from_lps_q <= lps;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_q  <= 9'd510;
      offset_q <= '0;
    end else if (advance) begin
      if (init) begin
        range_q  <= 9'd510;
        offset_q <= bits;
      end else if (op != 2'd0) begin
        range_q  <= range_next;
        offset_q <= offset_next;
      end
    end
  end

endmodule
