#!/usr/bin/env bash
# =============================================================================
# prove_bin_loop.sh
# Induction proofs of the record queue, the pushes into it, the one-hot
# step and the status counters
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
proof=${1:-}
fault=${2:-none}
out=${3:-$root/build/checks/proofs/$proof.$fault}
limit=${PROVE_TIMEOUT:-900}
formal=$root/tests/formal

fail() {
  echo "FAIL prove_bin_loop $proof: $*"
  exit 1
}

# -----------------------------------------------------------------------------
# Proof and fault
# -----------------------------------------------------------------------------

# Each fault is an exact text edit of one RTL file, made on a copy. Every
# fault must make the proof fail, with a counterexample from reset except
# where noted. The bin-0 fault first shows 22 cycles after reset, at the
# first bin that picks the next step, so its base case is made longer than
# the proof's. The queue fills only after the bin control has set up a
# slice and decoded some bins, which no base case within minutes reaches,
# so the push fault fails by induction alone (undecided), as does the
# counter fault that first shows at 65,536.
case "$proof.$fault" in
  queue.none|push.none|step_hot.none|counters.none) ;;
  queue.no_bypass)
    target=etr_bin_fifo
    old='  assign wr_data   = (stage_valid_q && stage_slot_q == head_q) ? stage_word_q : word_q[head_q];\n'
    new='  assign wr_data   = word_q[head_q];\n'
    ;;
  step_hot.bin0_only)
    target=etr_bin_control
    old='      step_hot_q <= ({STEPS{bin}} & hot1) | ({STEPS{!bin}} & hot0);\n'
    new='      step_hot_q <= hot0;\n'
    fault_depth=24
    ;;
  step_hot.error_skip)
    target=etr_bin_control
    old='      walk_q.step <= ST_ERR_WAIT;\n      step_hot_q  <= one_hot(ST_ERR_WAIT);\n'
    new='      walk_q.step <= ST_ERR_WAIT;\n'
    ;;
  push.no_full_stop)
    target=etr_bin_control
    old='  assign advance = running && bits_ok && !fifo_full;\n'
    new='  assign advance = running && bits_ok;\n'
    ;;
  counters.forwarded_carry)
    # Mutant survivor 13: the low-byte flag stuck at 1 in the increment
    target=etr_seq_status
    old='        slices_forwarded <= increment_by_bytes(slices_forwarded, forwarded_ones_q);\n'
    new="        slices_forwarded <= increment_by_bytes(slices_forwarded, forwarded_ones_q | 3'b001);\n"
    ;;
  counters.forwarded_third)
    # The flag of the second byte stuck at 1: the first wrong count is
    # 65,536, which no base case reaches, so this fails by induction alone
    target=etr_seq_status
    old='        slices_forwarded <= increment_by_bytes(slices_forwarded, forwarded_ones_q);\n'
    new="        slices_forwarded <= increment_by_bytes(slices_forwarded, forwarded_ones_q | 3'b100);\n"
    ;;
  counters.truncated_carry)
    target=etr_seq_status
    old='        slices_truncated <= increment_by_bytes(slices_truncated, truncated_ones_q);\n'
    new="        slices_truncated <= increment_by_bytes(slices_truncated, truncated_ones_q | 3'b001);\n"
    ;;
  counters.config_clear)
    target=etr_seq_status
    old="      config_packets    <= {31'd0, count_config_q};\n"
    new="      config_packets    <= '0;\n"
    ;;
  *)
    fail "unknown proof or fault '$proof' '$fault' (queue: none, no_bypass; push: none, no_full_stop;"\
" step_hot: none, bin0_only, error_skip; counters: none, forwarded_carry, forwarded_third,"\
" truncated_carry, config_clear)"
    ;;
esac

for tool in sby yosys yosys-smtbmc yices-smt2 python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done

mkdir -p "$out"
rm -rf "$out/$proof" "$out/$proof.sby" "$out/sby.log" "$out/result.txt"
work=$(mktemp -d "${TMPDIR:-/tmp}/prove_bin_loop.XXXXXX") || fail "no temporary folder"
trap 'rm -rf "$work"' EXIT

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The look-ahead registers behind the clock gate drive only the candidate
# outputs, which the miter leaves open, so they drop out of the model and
# the gate's latch never reaches the property.
if [ "$proof" = queue ]; then
  top=queue_miter
  sources="$formal/etr_bin_fifo_before.sv $root/rtl/etr_bin_fifo.sv $formal/queue_miter.sv"
  depth=12
  extra=""
elif [ "$proof" = counters ]; then
  # The unit's own flag assertions stay in the model and are proved too
  top=counter_miter
  sources="$root/rtl/etr_seq_status.sv $formal/counter_miter.sv"
  depth=4
  extra=""
elif [ "$proof" = push ]; then
  # The bin control and both queues; the miter assumes nothing of the
  # pushes, and only its own assertions are kept
  top=push_miter
  sources="$root/rtl/etr_tables_pkg.sv $root/rtl/etr_bin_pkg.sv $root/rtl/etr_bin_control.sv"
  sources="$sources $root/rtl/etr_clock_gate.sv $root/tests/scan/sg13g2_slgcp_1.v"
  sources="$sources $formal/etr_bin_fifo_before.sv $root/rtl/etr_bin_fifo.sv $formal/push_miter.sv"
  depth=12
  extra='chformal -remove a:src=*etr_bin_control.sv*'
  checks=0
else
  top=step_hot_miter
  sources="$root/rtl/etr_tables_pkg.sv $root/rtl/etr_bin_pkg.sv $root/rtl/etr_bin_control.sv"
  sources="$sources $root/rtl/etr_clock_gate.sv $root/tests/scan/sg13g2_slgcp_1.v $formal/step_hot_miter.sv"
  depth=8
  extra='chformal -remove a:src=*etr_bin_control.sv*'
  checks=1
fi
depth=${fault_depth:-$depth}

if [ "$fault" != none ]; then
  python3 - "$root/rtl/$target.sv" "$work/$target.sv" "$old" "$new" <<'EOF' || fail "cannot make the faulted copy"
import sys

source, copy, old, new = sys.argv[1:5]
old = old.replace("\\n", "\n")
new = new.replace("\\n", "\n")
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"the text to change was found {text.count(old)} times in {source}, expected once")
open(copy, "w").write(text.replace(old, new))
EOF
  sources=$(echo "$sources" | sed "s|$root/rtl/$target.sv|$work/$target.sv|")
  echo "faulted copy: $fault in rtl/$target.sv"
fi

names=""
for path in $sources; do
  [ -e "$path" ] || fail "missing $path"
  names="$names $(basename "$path")"
done

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

# The RTL's own look-ahead assertions are removed from the step register
# and push proofs, because some of them are not inductive at this depth.
# Exactly one assertion, the miter's, must remain in the step proof, and
# the push miter's must all remain, with no assumption anywhere.
{
  echo "[options]"
  echo "mode prove"
  echo "depth $depth"
  echo "multiclock off"
  echo "timeout $limit"
  echo
  echo "[engines]"
  echo "smtbmc yices"
  echo
  echo "[script]"
  echo "read_slang --top $top$names"
  echo "prep -top $top"
  if [ -n "$extra" ]; then
    echo "$extra"
    if [ "$checks" = 1 ]; then
      echo 'select -assert-count 1 t:$check'
    else
      echo 'select -assert-none t:$check a:src=*etr_bin_control.sv* %i'
      echo 'select -assert-none t:$check r:FLAVOR=assume %i'
    fi
  fi
  echo "async2sync"
  echo
  echo "[files]"
  for path in $sources; do
    echo "$path"
  done
} > "$out/$proof.sby"

started=$(date +%s)
(cd "$out" && timeout $((limit + 120)) sby -f "$proof.sby") > "$out/sby.log" 2>&1
code=$?
seconds=$(( $(date +%s) - started ))
grep -E "summary: (engine|counterexample|  failed)|DONE" "$out/sby.log" | sed 's/^SBY *[0-9:]* //'

status=$(cut -d' ' -f1 "$out/$proof/status" 2>/dev/null)
[ "$code" -eq 124 ] && fail "sby did not stop within $((limit + 120)) s, undecided"
case "$status" in
  PASS)
    [ "$code" -eq 0 ] || fail "sby reported PASS but exited with $code (see $out/sby.log)" ;;
  FAIL)
    fail "counterexample found in $seconds s (see $out/$proof/engine_0)" ;;
  UNKNOWN)
    fail "induction failed without a counterexample from reset, undecided (see $out/sby.log)" ;;
  TIMEOUT)
    fail "timed out after $limit s, undecided" ;;
  *)
    fail "sby ended with '${status:-no status}' and exit code $code (see $out/sby.log)" ;;
esac

echo "$proof proved by induction at depth $depth in $seconds s" > "$out/result.txt"
echo "PASS prove_bin_loop $proof: proved by induction at depth $depth in $seconds s"
