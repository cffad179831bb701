// -----------------------------------------------------------------------------
// etr_bin_engine.sv
// CABAC arithmetic decoding engine, one bin a cycle
// -----------------------------------------------------------------------------

module etr_bin_engine
  import etr_tables_pkg::*;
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
  input  logic [5:0] table_forward,
  input  logic       pick1,
  input  logic       pick_forward,
  input  logic [8:0] bits,

  output logic       bin,
  output logic [6:0] new_state,
  output logic [2:0] consumed
);

  localparam logic [1:0] OP_CTX    = 2'd1;
  localparam logic [1:0] OP_BYPASS = 2'd2;
  localparam logic [1:0] OP_TERM   = 2'd3;

  logic [8:0]  range_q;
  logic [8:0]  offset_q;

  logic [6:0]  ctx_state;
  logic [7:0]  range_lps0;
  logic [7:0]  range_lps1;
  logic [7:0]  range_lps_forward;
  logic [8:0]  offset_less_mps;
  logic [9:0]  range_less_offset;
  logic        lps0;
  logic        lps1;
  logic        lps_forward;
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

  // The range table is read for all three candidate states, and each result
  // is compared at once with range - offset, formed from registers. Only the
  // three compare bits are picked, so the bin is one compare after the table.
  assign range_lps0        = range_tab_lps(table0, range_q[7:6]);
  assign range_lps1        = range_tab_lps(table1, range_q[7:6]);
  assign range_lps_forward = range_tab_lps(table_forward, range_q[7:6]);
  assign range_less_offset = {1'b0, range_q} - {1'b0, offset_q};
  assign lps0              = ($signed({2'b00, range_lps0}) >= $signed(range_less_offset));
  assign lps1              = ($signed({2'b00, range_lps1}) >= $signed(range_less_offset));
  assign lps_forward       = ($signed({2'b00, range_lps_forward}) >= $signed(range_less_offset));

  always_comb begin
    if (pick_forward) begin
      ctx_state = state_forward;
      range_lps = range_lps_forward;
      lps       = lps_forward;
    end else if (pick1) begin
      ctx_state = state1;
      range_lps = range_lps1;
      lps       = lps1;
    end else begin
      ctx_state = state0;
      range_lps = range_lps0;
      lps       = lps0;
    end
  end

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
        bin         = lps ^ mps;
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
