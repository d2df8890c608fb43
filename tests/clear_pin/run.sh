#!/bin/bash
# Coefficient clear at the pins, release 1.1
set -u
cd "$(dirname "$0")/../.."

# Simulate the patched RTL under the bench's clear tests: run.sh [RTL_FOLDER] [+PLUSARG ...]
# RTL_FOLDER holds copies of the design's sources to use in place of those that DESIGN_JSON lists (the bad variants).
# The bench holds every read of COEF_CLEAR to the bound of the specification's "Coefficient clear", counted at the
# pins from the take of the write's last word, and prints FIGURE clear_pin_cycles for the clears it times there.
rtl=${1:-}
shift $(( $# > 0 ? 1 : 0 ))
design=${DESIGN_JSON:-eco/design.json}
bench=${BENCH_DIR:-build/clear/src/tb}
work=${CLEAR_PIN_WORK:-${CHECK_WORK:-build/clear/checks}/clear_pin}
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

worst=-1
for test in clear clear_traffic; do
  log="$work/$test.log"
  echo "clear_pin: simulating ${rtl:-the RTL of $design} with +test=$test $* in $work"
  SIM_TIMEOUT=${SIM_TIMEOUT:-900} tools/sim.sh gacrux_ec_tb "$work/files.f" 1 +test=$test "$@" > "$log" 2>&1
  status=$?
  grep "clear_pin_cycles" "$log" | grep -v "^FIGURE" | head -n 8 | sed 's/^/  /'
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    echo "clear_pin: FAIL, the bench did not pass +test=$test (simulator exit $status), log in $log"
    failures=$((failures + 1))
  fi
  figure=$(sed -n 's/^FIGURE clear_pin_cycles \([0-9]*\)$/\1/p' "$log" | tail -n 1)
  if [ -z "$figure" ]; then
    echo "clear_pin: FAIL, +test=$test printed no FIGURE clear_pin_cycles"
    failures=$((failures + 1))
  elif [ "$figure" -gt "$worst" ]; then
    worst=$figure
  fi
done

echo "clear_pin: $((SECONDS - start)) s, worst clear_pin_cycles $worst"
if [ $failures -ne 0 ]; then
  echo "clear_pin: FAIL, $failures problems"
  exit 1
fi
echo "clear_pin: PASS, worst clear_pin_cycles $worst"
