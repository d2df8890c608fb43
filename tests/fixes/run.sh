#!/bin/bash
# Bench tests of the release 1.2 corrections
set -u
cd "$(dirname "$0")/../.."

# Simulate the bench's tests of the four corrections: run.sh [RTL_FOLDER] [TEST ...]
# RTL_FOLDER holds copies of the design's sources to use in place of those that DESIGN_JSON lists.
rtl=${1:-}
shift $(( $# > 0 ? 1 : 0 ))
tests=${*:-phase_write reset_first delay_change tap_unreset}
design=${DESIGN_JSON:-mend/design.json}
bench=${BENCH_DIR:-build/mend/src/tb}
work=${FIXES_WORK:-${CHECK_WORK:-build/mend/checks}/fixes}
mkdir -p "$work"
start=$SECONDS
failures=0

{
  echo sim/fakeram7_fault_pkg.sv
  echo sim/fakeram7_64x256.sv
  echo "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" | sed "${rtl:+s|^.*/|$rtl/|}"
  echo "$bench/ec_model_pkg.sv"
  echo "$bench/gacrux_ec_pins.sv"
  echo "$bench/gacrux_ec_tb.sv"
} > "$work/files.f" || exit 1

for test in $tests; do
  log="$work/$test.log"
  echo "fixes: simulating ${rtl:-the RTL of $design} with +test=$test in $work"
  SIM_TIMEOUT=${SIM_TIMEOUT:-900} tools/sim.sh gacrux_ec_tb "$work/files.f" 1 +test=$test > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    echo "  FAIL (simulator exit $status), log in $log"
    grep -m 3 "BENCH FAIL\|Error\|error" "$log" | sed 's/^/  | /'
    failures=$((failures + 1))
  else
    echo "  pass"
  fi
done

echo "fixes: $((SECONDS - start)) s"
if [ $failures -ne 0 ]; then
  echo "fixes: FAIL, $failures of the tests failed"
  exit 1
fi
echo "fixes: PASS"
