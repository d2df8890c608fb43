#!/bin/bash
# Policy at the frame rate
set -u
cd "$(dirname "$0")/../.."

# Simulate the RTL under the bench's frame-rate policy test: run.sh [+PLUSARG ...]
work=${POLICY_WORK:-${CHECK_WORK:-build/own}/policy}
design=${DESIGN_JSON:-design.json}
bench=${BENCH_DIR:-tb}
window_errors=8192
mkdir -p "$work"
start=$SECONDS
failures=0

fail() {
  echo "policy: FAIL, $1"
  failures=$((failures + 1))
}

# List the sources: the SRAM model, the clock gate's cell, the design, the bench and the probe
{
  echo sim/fakeram7_fault_pkg.sv
  echo sim/fakeram7_64x256.sv
  echo "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
  echo "$bench/ec_model_pkg.sv"
  echo "$bench/gacrux_ec_pins.sv"
  echo "$bench/gacrux_ec_tb.sv"
  echo tests/policy/frame_probe.sv
} > "$work/files.f" || exit 1

# Run the bench, which judges the policy's steps, the window length and the guard event itself
echo "policy: simulating the RTL with +test=policy_frame in $work"
SIM_TIMEOUT=${SIM_TIMEOUT:-1200} tools/sim.sh gacrux_ec_tb "$work/files.f" 1 +test=policy_frame +watchdog_cycles=400000 "$@" \
  > "$work/sim.log" 2>&1
status=$?
grep -E "policy_frame:|window [0-9]: pair [26] |^guard: |^errors: |BENCH" "$work/sim.log" | sed 's/^/  /'
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/sim.log" || grep -q "BENCH FAIL" "$work/sim.log"; then
  grep "BENCH FAIL" "$work/sim.log" | head -n 5 | sed 's/^/  /'
  fail "the bench did not pass (simulator exit $status), log in $work/sim.log"
fi

# Require every guard crossing within its limit
for pair in 2 6; do
  if ! grep -q "^guard: pair $pair within the limit" "$work/sim.log"; then
    fail "the guard crossing of pair $pair was not timed within its limit"
  fi
done
if grep -q "^guard: FAIL" "$work/sim.log"; then
  fail "$(grep -m 1 "^guard: FAIL" "$work/sim.log" | sed 's/^guard: FAIL, //')"
fi

# Require two whole windows of errors one frame apart on each port
for port in 0 1; do
  read -r closer longest < <(awk -v port="$port" '$1 == "errors:" && $3 == port "," {print $6, $NF}' "$work/sim.log")
  if [ -z "${longest:-}" ]; then
    fail "no error count for port $port"
  elif [ "$closer" -ne 0 ] || [ "$longest" -lt $((2 * window_errors)) ]; then
    fail "port $port had $closer errors closer than a frame and $longest one frame apart, needs $((2 * window_errors))"
  fi
done

echo "policy: $((SECONDS - start)) s, log in $work/sim.log"
if [ $failures -ne 0 ]; then
  echo "policy: FAIL, $failures problems"
  exit 1
fi
echo "policy: PASS, two windows at one error a frame, guard crossings within the limit"
