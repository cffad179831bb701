// -----------------------------------------------------------------------------
// etr_bin_ctx_file.sv
// Context register file with next-bin candidates
// -----------------------------------------------------------------------------

module etr_bin_ctx_file
  import etr_bin_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  // Candidates for the next step
  input  ctx_ref_t   cand0,
  input  ctx_ref_t   cand1,
  input  logic       advance,
  input  logic       decide,
  input  logic       select,
  input  logic [6:0] new_state,

  // Load from a context store
  input  logic       load,
  input  logic [6:0] load_step,
  input  logic [15:0] load_a,
  input  logic [15:0] load_b,

  output logic [6:0] state0,
  output logic [6:0] state1,
  output logic [6:0] state_forward,
  output logic [5:0] table0,
  output logic [5:0] table1,
  output logic       pick1,
  output logic       pick_forward
);

  // ---- Storage --------------------------------------------------------------

  logic [6:0] entry [CTX_ENTRIES];
  logic [6:0] lane  [4];
  logic [1:0] unused_load;
  ctx_ref_t   current;
  logic       current_write;
  ctx_ref_t   pending_ref_q;
  logic       pending_q;
  logic [6:0] forward_q;

  always_comb begin
    if (load) begin
      lane[0] = load_a[6:0];
      lane[1] = load_a[14:8];
      lane[2] = load_b[6:0];
      lane[3] = load_b[14:8];
    end else begin
      lane[0] = forward_q;
      lane[1] = forward_q;
      lane[2] = forward_q;
      lane[3] = forward_q;
    end
  end

  assign current_write = advance && decide;

  for (genvar e = 0; e < CTX_ENTRIES; e++) begin : g_entry
    localparam logic [2:0] BANK  = ctx_bank_of(e);
    localparam logic [6:0] LOCAL = ctx_local_of(e);
    logic       enable;
    logic       gated_clk;
    logic [6:0] value;

    assign enable = (load && (load_step == 7'(e / 4)))
                  || (pending_q && (pending_ref_q.bank == BANK) && (pending_ref_q.index == LOCAL));

    etr_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= lane[e % 4];
    end

    assign entry[e] = value;
  end

  assign unused_load = {load_a[15] | load_a[7], load_b[15] | load_b[7]};

  // ---- Bank read ports ------------------------------------------------------

  logic [6:0] bank_h [BANK_H_SIZE];
  logic [6:0] bank_c [BANK_C_SIZE];
  logic [6:0] bank_s [BANK_S_SIZE];
  logic [6:0] bank_l [BANK_L_SIZE];
  logic [6:0] bank_a [BANK_A_SIZE];

  for (genvar i = 0; i < BANK_H_SIZE; i++) begin : g_bank_h
    assign bank_h[i] = entry[BANK_H_BASE + i];
  end
  for (genvar i = 0; i < BANK_C_SIZE; i++) begin : g_bank_c
    assign bank_c[i] = entry[BANK_C_BASE + i];
  end
  for (genvar i = 0; i < BANK_S_SIZE; i++) begin : g_bank_s
    assign bank_s[i] = entry[BANK_S_BASE + i];
  end
  for (genvar i = 0; i < BANK_L_SIZE; i++) begin : g_bank_l
    assign bank_l[i] = entry[BANK_L_BASE + i];
  end
  for (genvar i = 0; i < BANK_A_SIZE; i++) begin : g_bank_a
    assign bank_a[i] = entry[BANK_A_BASE + i];
  end

  // The header bank has a port per candidate. The residual banks have one,
  // since the two candidates of a step never read one of them at two indices.
  logic [4:0] index_c;
  logic [6:0] index_s;
  logic [6:0] index_l;
  logic [5:0] index_a;
  logic [6:0] read_h0;
  logic [6:0] read_h1;
  logic [6:0] read_c;
  logic [6:0] read_s;
  logic [6:0] read_l;
  logic [6:0] read_a;
  logic [6:0] stored0;
  logic [6:0] stored1;
  logic       hit0;
  logic       hit1;
  logic [6:0] read0;
  logic [6:0] read1;

  assign index_c = (cand1.bank == BANK_C) ? cand1.index[4:0] : cand0.index[4:0];
  assign index_s = (cand1.bank == BANK_S) ? cand1.index : cand0.index;
  assign index_l = (cand1.bank == BANK_L) ? cand1.index : cand0.index;
  assign index_a = (cand1.bank == BANK_A) ? cand1.index[5:0] : cand0.index[5:0];

  assign read_h0 = bank_h[cand0.index];
  assign read_h1 = bank_h[cand1.index];
  assign read_c  = bank_c[index_c];
  assign read_s  = bank_s[index_s];
  assign read_l  = bank_l[index_l];
  assign read_a  = bank_a[index_a];

  // One-hot bank select as an AND-OR, so the read data passes two gates
  function automatic logic [6:0] pick (input logic [2:0] bank, input logic [6:0] header,
                                       input logic [6:0] coded, input logic [6:0] significant,
                                       input logic [6:0] last, input logic [6:0] level);
    return ({7{bank == BANK_H}} & header)
         | ({7{bank == BANK_C}} & coded)
         | ({7{bank == BANK_S}} & significant)
         | ({7{bank == BANK_L}} & last)
         | ({7{bank == BANK_A}} & level);
  endfunction

  assign stored0 = pick(cand0.bank, read_h0, read_c, read_s, read_l, read_a);
  assign stored1 = pick(cand1.bank, read_h1, read_c, read_s, read_l, read_a);

  // Pending write bypass
  // A decided state reaches its entry one cycle after the step, which keeps
  // the late engine result off the 298-entry write fan-out. A read in that
  // cycle takes the pending state instead of the entry.
  assign hit0  = pending_q && (cand0 == pending_ref_q);
  assign hit1  = pending_q && (cand1 == pending_ref_q);
  assign read0 = hit0 ? forward_q : stored0;
  assign read1 = hit1 ? forward_q : stored1;

  // ---- Candidates and forwarding ----------------------------------------------

  ctx_ref_t   ref0_q;
  ctx_ref_t   ref1_q;
  logic [6:0] state0_q;
  logic [6:0] state1_q;

  // The range table lookups read these. They always hold the low bits of
  // the state registers, so synthesis merges them into state0_q and state1_q
  // and the netlist has no second copy despite the keep attribute.
  (* keep *) logic [5:0] table0_q;
  (* keep *) logic [5:0] table1_q;
  logic       match0_q;
  logic       match1_q;
  logic       select_q;

  logic       candidate_clk;

  assign current = select_q ? ref1_q : ref0_q;

  // The candidate registers load on every step through a clock gate, which
  // keeps a hold multiplexer out of the candidate read path.
  etr_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref0_q          <= '0;
      ref1_q          <= '0;
      state0_q        <= '0;
      state1_q        <= '0;
      table0_q        <= '0;
      table1_q        <= '0;
      match0_q        <= 1'b0;
      match1_q        <= 1'b0;
      forward_q       <= '0;
      pending_ref_q   <= '0;
      select_q        <= 1'b0;
    end else begin
      ref0_q          <= cand0;
      ref1_q          <= cand1;
      state0_q        <= read0;
      state1_q        <= read1;
      table0_q        <= read0[5:0];
      table1_q        <= read1[5:0];
      match0_q        <= decide && (cand0 == current);
      match1_q        <= decide && (cand1 == current);
      forward_q       <= new_state;
      pending_ref_q   <= current;
      select_q        <= select;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= current_write;
    end
  end

  // The state written by this step is forwarded when the next step reads the
  // same context, because the candidates were read before the write landed.
  // The engine tests all three rows and picks afterwards.
  assign state0        = state0_q;
  assign state1        = state1_q;
  assign state_forward = forward_q;
  assign table0        = table0_q;
  assign table1        = table1_q;
  assign pick1         = select_q;
  assign pick_forward  = select_q ? match1_q : match0_q;

endmodule
