#!/usr/bin/env bash
# =============================================================================
# prove_entry_clock.sh
# Proof that an inverted context entry gate clock is harmless
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
entry=${1:-254}
out=${2:-$root/build/checks/prove_entry_clock/$entry}
limit=${PROVE_TIMEOUT:-900}

fail() {
  echo "FAIL prove_entry_clock: $*"
  exit 1
}

command -v yosys >/dev/null || fail "yosys is not installed"
command -v yosys-abc >/dev/null || fail "yosys-abc is not installed"
for name in etr_tables_pkg etr_bin_pkg etr_bin_ctx_file etr_clock_gate; do
  [ -e "$root/rtl/$name.sv" ] || fail "missing rtl/$name.sv"
done

mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.ys "$out/result.txt"
work=$(mktemp -d "${TMPDIR:-/tmp}/prove_entry_clock.XXXXXX") || fail "no temporary folder"
trap 'rm -rf "$work"' EXIT

# -----------------------------------------------------------------------------
# Mutated copy
# -----------------------------------------------------------------------------

# "candidate" inverts the clock of the candidate registers instead, a change
# that must fail the proof.
python3 - "$root/rtl/etr_bin_ctx_file.sv" "$work/mutant.sv" "$entry" <<'EOF' || fail "cannot make the mutated copy"
import sys

source, target, entry = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
if entry == "candidate":
    old = "  etr_clock_gate u_candidate_gate (\n    .clk         (clk),"
    new = "  etr_clock_gate u_candidate_gate (\n    .clk         (~clk),"
else:
    old = "    etr_clock_gate u_gate (\n      .clk         (clk),"
    new = f"    etr_clock_gate u_gate (\n      .clk         ((e == {int(entry)}) ? ~clk : clk),"
if text.count(old) != 1:
    sys.exit("the clock gate connection was not found once")
text = text.replace(old, new).replace("module etr_bin_ctx_file", "module etr_bin_ctx_file_mutant")
open(target, "w").write(text)
EOF

# Latch-based gate, latch_posedge_precontrol as the kit's Liberty states
cat > "$work/cell.sv" <<'EOF'
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# -----------------------------------------------------------------------------
# Miter with the bin decoder's guarantees
# -----------------------------------------------------------------------------

# The inputs change only after a rising edge, as they come from rising-edge
# registers, and the reset is applied at a rising edge. The candidates lie in
# their banks, the two candidates never read one residual bank at two
# indices, and no level-bank candidate is read while the file loads. These
# are properties of etr_bin_control, not proved here.
cat > "$work/miter.sv" <<'EOF'
module entry_clock_miter
  import etr_bin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  ctx_ref_t    cand0,
  input  ctx_ref_t    cand1,
  input  logic        advance,
  input  logic        decide,
  input  logic        select,
  input  logic [6:0]  new_state,
  input  logic        load,
  input  logic [6:0]  load_step,
  input  logic [15:0] load_a,
  input  logic [15:0] load_b,
  output logic        differ
);

  // Registered inputs
  logic       rst_q;
  ctx_ref_t   cand0_q;
  ctx_ref_t   cand1_q;
  logic       advance_q;
  logic       decide_q;
  logic       select_q;
  logic [6:0] new_state_q;
  logic       load_q;
  logic [6:0] load_step_q;
  logic [15:0] load_a_q;
  logic [15:0] load_b_q;

  always_ff @(posedge clk) begin
    rst_q       <= rst_n;
    cand0_q     <= cand0;
    cand1_q     <= cand1;
    advance_q   <= advance;
    decide_q    <= decide;
    select_q    <= select;
    new_state_q <= new_state;
    load_q      <= load;
    load_step_q <= load_step;
    load_a_q    <= load_a;
    load_b_q    <= load_b;
  end

  // Both copies
  logic [6:0] gold_state0;
  logic [6:0] gold_state1;
  logic [6:0] gold_forward;
  logic [5:0] gold_table0;
  logic [5:0] gold_table1;
  logic       gold_pick1;
  logic       gold_pick_forward;
  logic [6:0] gate_state0;
  logic [6:0] gate_state1;
  logic [6:0] gate_forward;
  logic [5:0] gate_table0;
  logic [5:0] gate_table1;
  logic       gate_pick1;
  logic       gate_pick_forward;

  etr_bin_ctx_file gold (
    .clk (clk), .rst_n (rst_q), .test_enable (1'b0), .cand0 (cand0_q), .cand1 (cand1_q),
    .advance (advance_q), .decide (decide_q), .select (select_q), .new_state (new_state_q),
    .load (load_q), .load_step (load_step_q), .load_a (load_a_q), .load_b (load_b_q),
    .state0 (gold_state0), .state1 (gold_state1), .state_forward (gold_forward),
    .table0 (gold_table0), .table1 (gold_table1), .pick1 (gold_pick1), .pick_forward (gold_pick_forward)
  );

  etr_bin_ctx_file_mutant gate (
    .clk (clk), .rst_n (rst_q), .test_enable (1'b0), .cand0 (cand0_q), .cand1 (cand1_q),
    .advance (advance_q), .decide (decide_q), .select (select_q), .new_state (new_state_q),
    .load (load_q), .load_step (load_step_q), .load_a (load_a_q), .load_b (load_b_q),
    .state0 (gate_state0), .state1 (gate_state1), .state_forward (gate_forward),
    .table0 (gate_table0), .table1 (gate_table1), .pick1 (gate_pick1), .pick_forward (gate_pick_forward)
  );

  // Guarantees of the bin decoder
  function automatic logic in_bank (input ctx_ref_t reference);
    case (reference.bank)
      BANK_H:  return reference.index < 7'(BANK_H_SIZE);
      BANK_C:  return reference.index < 7'(BANK_C_SIZE);
      BANK_S:  return reference.index < 7'(BANK_S_SIZE);
      BANK_L:  return reference.index < 7'(BANK_L_SIZE);
      BANK_A:  return reference.index < 7'(BANK_A_SIZE);
      default: return 1'b0;
    endcase
  endfunction

  logic legal;
  logic violated;

  assign legal = in_bank(cand0_q) && in_bank(cand1_q)
              && (cand0_q.bank == BANK_H || cand0_q.bank != cand1_q.bank || cand0_q.index == cand1_q.index)
              && !(load_q && advance_q && (cand0_q.bank == BANK_A || cand1_q.bank == BANK_A));

  always_ff @(posedge clk) begin
    if (!legal) begin
      violated <= 1'b1;
    end
  end

  // Every output in every cycle
  assign differ = legal && !violated
               && ({gold_state0, gold_state1, gold_forward, gold_table0, gold_table1, gold_pick1, gold_pick_forward}
                   != {gate_state0, gate_state1, gate_forward, gate_table0, gate_table1, gate_pick1, gate_pick_forward});

endmodule
EOF

# -----------------------------------------------------------------------------
# Both clock edges as logic, then the proof
# -----------------------------------------------------------------------------

cat > "$out/model.ys" <<EOF
read_slang --top entry_clock_miter --single-unit --ignore-timing --ignore-assertions $root/rtl/etr_tables_pkg.sv $root/rtl/etr_bin_pkg.sv $root/rtl/etr_bin_ctx_file.sv $root/rtl/etr_clock_gate.sv $work/mutant.sv $work/cell.sv $work/miter.sv
hierarchy -top entry_clock_miter
proc
flatten
opt_clean
setundef -zero -init
async2sync
clk2fflogic
opt -fast
techmap
opt -fast
aigmap
setundef -zero
opt_clean
write_aiger -zinit $work/miter.aig
EOF
timeout "$limit" yosys -q -l "$out/model.log" "$out/model.ys" >/dev/null 2>&1 \
  || fail "yosys could not build the miter (see $out/model.log)"

# Signal correspondence merges the unchanged entries, and PDR proves the rest.
# Anything but a proved property, a counterexample included, fails.
timeout "$limit" yosys-abc -c "read_aiger $work/miter.aig; strash; scleanup; &get; &scorr; &put; print_stats; pdr -T $limit; print_status" \
  > "$out/proof.log" 2>&1
status=$?
grep -E "Property proved|asserted|Status =|Time =" "$out/proof.log" | tail -3
[ "$status" -eq 124 ] && fail "proof timed out after $limit s, undecided"
grep -q "Property proved" "$out/proof.log" || fail "not proved (see $out/proof.log)"

echo "entry $entry proved" > "$out/result.txt"
echo "PASS prove_entry_clock: the inverted gate clock of context entry $entry changes no output of etr_bin_ctx_file"
