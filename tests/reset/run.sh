#!/bin/bash
# Four-state reset simulation of the top level's RTL
set -u
cd "$(dirname "$0")/../.."

# Take extra plusargs and, in RESET_RTL, a list of sources that replaces the design's
work=${RESET_WORK:-build/own/reset}
sim=${SIM:-tools/sim.sh}
mkdir -p "$work"

# List the sources: the SRAM model, the clock gate cell's model, the RTL and the bench
{
  echo sim/fakeram7_fault_pkg.sv
  echo sim/fakeram7_64x256.sv
  echo "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  if [ -n "${RESET_RTL:-}" ]; then
    cat "$RESET_RTL"
  else
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  fi
  echo tests/reset/reset_tb.sv
} > "$work/files.f" || exit 1

echo "reset: simulating gacrux_ec in $work"
SIM_TIMEOUT=${SIM_TIMEOUT:-900} "$sim" reset_tb "$work/files.f" "${SEED:-1}" "$@" 2>&1 | tee "$work/sim.log" \
  | grep --line-buffered "^reset: \|FIGURE\|RESET\|rror"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -q "^RESET PASS" "$work/sim.log"; then
  echo "reset: FAIL (simulator exit $status), log in $work/sim.log"
  exit 1
fi
echo "reset: PASS"
