#!/usr/bin/env bash
# =============================================================================
# xprop_sim.sh
# Four-state RTL simulation for unknown outputs after reset
# =============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/checks/xprop}
stream=${2:-$root/tests/cases/frame_id18.264}
limit=${XPROP_TIMEOUT:-600}
pdk=${PDK_ROOT:-/opt/pdk}
cells=$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=$root/tests/xprop/xprop_tb.sv

fail() {
  echo "FAIL xprop_sim: $*"
  exit 1
}

# Inputs
for path in "$root/design.json" "$bench" "$stream" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -e "$path" ] || fail "missing $path"
done
command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "Icarus Verilog is not installed"

rtl=$(python3 -c "
import json, sys
design = json.load(open(sys.argv[1]))
print(' '.join(sys.argv[2] + '/' + name for name in design['files']))
print(' '.join(design['macros']))
" "$root/design.json" "$root") || fail "cannot read design.json"
sources=$(echo "$rtl" | sed -n 1p)
macros=$(echo "$rtl" | sed -n 2p)
models=""
for macro in $macros; do
  [ -e "$memories/$macro.v" ] || fail "missing $memories/$macro.v"
  models="$models $memories/$macro.v"
done
for path in $sources; do
  [ -e "$path" ] || fail "missing $path"
done

mkdir -p "$out"
rm -f "$out/xprop.vvp" "$out/compile.log" "$out/run.log"

# Compile with the kit's clock gate and SRAM models
timeout "$limit" iverilog -g2012 -s xprop_tb -o "$out/xprop.vvp" "$bench" $sources \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" $models \
  "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "iverilog timed out after $limit s"
if [ $status -ne 0 ]; then
  grep -v "sorry:" "$out/compile.log" | head -5
  fail "iverilog exited with $status, see $out/compile.log"
fi

# Run
start=$(date +%s)
timeout "$limit" vvp -n "$out/xprop.vvp" "+stream=$stream" > "$out/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "vvp timed out after $limit s"
[ $status -ne 0 ] && fail "vvp exited with $status, see $out/run.log"

# Every line of the bench must be understood
verdict=""
summary=""
while IFS= read -r line; do
  case "$line" in
    "XPROP STREAM "*)  ;;
    "XPROP UNKNOWN "*) echo "$line" ;;
    "XPROP SAMPLES "*) summary=${line#XPROP SAMPLES } ;;
    "XPROP PASS"|"XPROP FAIL") verdict=${line#XPROP } ;;
    "XPROP ERROR "*)   fail "testbench: ${line#XPROP ERROR }" ;;
    XPROP*)            fail "unparsed line: $line" ;;
    *"\$finish called"*|"") ;;
    *)                 fail "unexpected simulator output: $line" ;;
  esac
done < "$out/run.log"
[ -n "$verdict" ] || fail "the testbench gave no verdict"
echo "$summary" | grep -Eq '^[0-9]+ unknown [0-9]+ words_out [0-9]+$' || fail "unparsed summary: $summary"
read -r samples _ unknown _ words <<< "$summary"

if [ "$verdict" = PASS ] && [ "$unknown" -eq 0 ] && [ "$words" -gt 0 ]; then
  echo "PASS xprop_sim: $samples output samples after both resets, none unknown, $words words out ($seconds s)"
  exit 0
fi
fail "$unknown of $samples output samples unknown after both resets, $words words out ($seconds s)"
