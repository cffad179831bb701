#!/usr/bin/env bash
# =============================================================================
# prove_mutant.sh
# Equivalence proof of one stuck multiplexer select
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
module=${1:-etr_sequencer}
register=${2:-sps_poc_type}
select=${3:-field_fail}
value=${4:-0}
out=${5:-$root/build/checks/prove_mutant/$module.$register.$select.$value}
depth=${PROVE_DEPTH:-4}
limit=${PROVE_TIMEOUT:-900}

fail() {
  echo "FAIL prove_mutant: $*"
  exit 1
}

case "$value" in
  0|1) ;;
  *) fail "stuck value must be 0 or 1, not $value" ;;
esac
command -v yosys >/dev/null || fail "yosys is not installed"
[ -e "$root/design.json" ] || fail "missing $root/design.json"

sources=$(python3 -c "
import json, sys
design = json.load(open(sys.argv[1]))
print(' '.join(sys.argv[2] + '/' + name for name in design['files']))
" "$root/design.json" "$root") || fail "cannot read design.json"
for path in $sources; do
  [ -e "$path" ] || fail "missing $path"
done

mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.ys "$out/result.txt"
work=$(mktemp -d "${TMPDIR:-/tmp}/prove_mutant.XXXXXX") || fail "no temporary folder"
trap 'rm -rf "$work"' EXIT

# -----------------------------------------------------------------------------
# Original module and the multiplexer to mutate
# -----------------------------------------------------------------------------

# The select is taken in the logic of one register only: among the
# multiplexers of that register's next-state chain, the one driven by the
# select signal. Anything but exactly one such multiplexer is a failure.
cat > "$out/read.ys" <<EOF
read_slang --top $module --single-unit --ignore-timing --ignore-assertions -I$root/rtl $sources
hierarchy -top $module
flatten
opt_expr -mux_undef -mux_bool
opt_clean
select -set target w:$register %ci1 t:\$aldff t:\$adff t:\$dff %u %u %i
select -assert-min 1 @target
select -set chain @target %ci*:+\$aldff[D]:+\$adff[D]:+\$dff[D]:+\$mux[A,B,Y]:+\$pmux[A,B,Y]
select -set pick @chain t:\$mux %i w:$select %co1:+\$mux[S] %i
tee -o $work/pick.txt select -list @pick
write_rtlil $work/gold.il
EOF
timeout "$limit" yosys -q -l "$out/read.log" "$out/read.ys" >/dev/null 2>&1 \
  || fail "yosys could not read $module or find register $register (see $out/read.log)"

picks=$(grep -c . "$work/pick.txt")
[ "$picks" -eq 1 ] || fail "$picks multiplexers of $register have $select as select, expected one"
cell=$(sed 's|^[^/]*/||' "$work/pick.txt")
source=$(grep -B3 "cell \$mux $cell\$" "$work/gold.il" | sed -n 's/.*attribute \\src "\(.*\)"/\1/p')
echo "mutated: $select stuck at $value at pin S of $cell ($source), in the logic of $register"

# -----------------------------------------------------------------------------
# Mutated copy
# -----------------------------------------------------------------------------

cat > "$out/mutate.ys" <<EOF
read_rtlil $work/gold.il
connect -port $cell S 1'$value
write_rtlil $work/gate.il
EOF
timeout "$limit" yosys -q -l "$out/mutate.log" "$out/mutate.ys" >/dev/null 2>&1 \
  || fail "yosys could not make the mutated copy (see $out/mutate.log)"
grep -A6 "cell \$mux $cell\$" "$work/gate.il" | grep -q "connect \\\\S 1'$value" \
  || fail "the mutated copy does not carry the stuck select"

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

# Both copies start in the same state. Every same-named signal gets an
# equivalence cell, and induction over $depth cycles must prove all of them.
cat > "$out/prove.ys" <<EOF
read_rtlil $work/gold.il
rename $module gold
read_rtlil $work/gate.il
rename $module gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq $depth
equiv_induct -seq $depth
equiv_status -assert
EOF
timeout "$limit" yosys -l "$out/prove.log" "$out/prove.ys" >/dev/null 2>&1
status=$?
grep -E "Of those cells|Unproven" "$out/prove.log" | head -20
if [ "$status" -eq 124 ]; then
  fail "proof timed out after $limit s, undecided"
fi
if [ "$status" -ne 0 ] || ! grep -q "Equivalence successfully proven" "$out/prove.log"; then
  fail "not proved equivalent (see $out/prove.log)"
fi

echo "$module $register $select $value proved $source" > "$out/result.txt"
echo "PASS prove_mutant: $select stuck at $value in the logic of $register is equivalent to $module"
