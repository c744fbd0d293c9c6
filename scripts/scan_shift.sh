#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan shift simulation of a stitched netlist
# ============================================================================
#
# Usage: scripts/scan_shift.sh LEVEL [NETLIST [PARTITION_NETLIST]]
# Runs from the project root. NETLIST defaults to build/LEVEL/7_detail_place.v.
# For sdt_top, PARTITION_NETLIST gives the body of sdt_lane_group and
# defaults to build/sdt_lane_group/7_detail_place.v. SCAN_SHIFT_DIR moves the
# outputs from build/scan/LEVEL, SCAN_SHIFT_TIMEOUT limits vvp (seconds).

set -u

level=${1:?usage: scripts/scan_shift.sh LEVEL [NETLIST [PARTITION_NETLIST]]}
netlist=${2:-build/$level/7_detail_place.v}
partition=${3:-build/sdt_lane_group/7_detail_place.v}
out=${SCAN_SHIFT_DIR:-build/scan/$level}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
limit=${SCAN_SHIFT_TIMEOUT:-3000}

fail() {
  echo "scan_shift: FAIL: $level: $*"
  exit 1
}

for tool in python3 iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

case $level in
  sdt_lane_group) blocks=() ;;
  sdt_top)        blocks=("$partition") ;;
  *)              fail "unknown level" ;;
esac

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)
harness=(tests/scan/scan_shift_check.sv "tests/scan/${level}_scan_tb.sv")
for file in "${models[@]}" "${harness[@]}" tests/scan/trace_chains.py "$netlist" "${blocks[@]}"; do
  [ -r "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# ============================================================================
# Chain trace
# ============================================================================
block_options=()
for file in "${blocks[@]}"; do
  block_options+=(--block "$file")
done
model_options=()
for file in "${models[@]:1}"; do
  model_options+=(--model "$file")
done

if ! python3 tests/scan/trace_chains.py --netlist "$netlist" --top "$level" "${block_options[@]}" \
     "${model_options[@]}" --args "$out/chains.args" --scope "${level}_scan_tb.dut" --folder "$out" \
     > "$out/trace.log" 2>&1; then
  cat "$out/trace.log"
  fail "chain trace of $netlist"
fi
cat "$out/trace.log"

# ============================================================================
# Compile
# ============================================================================
# Flip-flops get a clock-to-output delay by SDF, because with the kit's
# zero-delay models a flip-flop behind a deeper clock branch would otherwise
# capture its neighbour's new value.
if ! iverilog -g2012 -gspecify -DFUNCTIONAL -o "$out/sim.vvp" -s "${level}_scan_tb" -s scan_annotate \
     "${models[@]}" "${blocks[@]}" "$netlist" "$out/scan_annotate.sv" "${harness[@]}" \
     > "$out/compile.log" 2>&1; then
  grep -v -e 'sorry: ifnone' -e 'Timing checks are not supported' "$out/compile.log" | tail -n 20
  fail "iverilog did not compile (see $out/compile.log)"
fi

# ============================================================================
# Shift
# ============================================================================
mapfile -t plusargs < "$out/chains.args"
timeout "$limit" vvp -n "$out/sim.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1
code=$?
grep '^SCAN' "$out/sim.log"
[ $code -eq 124 ] && fail "vvp timed out after $limit s"
[ $code -ne 0 ] && fail "vvp exited with $code (see $out/sim.log)"
if grep -q -e '^SDF' -e 'ERROR' "$out/sim.log"; then
  grep -m 5 -e '^SDF' -e 'ERROR' "$out/sim.log"
  fail "annotation or simulation error (see $out/sim.log)"
fi

chains=$(grep -c '^+chains=' "$out/chains.args")
expected=$(sed -n 's/^+chains=//p' "$out/chains.args")
results=$(grep -c '^SCAN chain [0-9]* length [0-9]* \(PASS\|FAIL\)' "$out/sim.log")
[ "$chains" -eq 1 ] || fail "no chain count from the trace"
[ "$results" -eq "$expected" ] || fail "$results chain results for $expected chains"
grep -q '^SCAN FAIL' "$out/sim.log" && fail "chains do not shift exactly ($(( $(date +%s) - start )) s)"
grep -q "^SCAN PASS $level:" "$out/sim.log" || fail "no final result in $out/sim.log"
echo "scan_shift: PASS: $level: $expected chains in $(( $(date +%s) - start )) s"
