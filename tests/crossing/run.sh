#!/bin/bash
# Guard crossing simulation
set -u
cd "$(dirname "$0")/../.."

# Take the limit in cycles as the first argument
limit=${1:-12}
work=${CROSSING_WORK:-build/tb2/crossing}
rtl=${RTL_DIR:-rtl}
bench=${BENCH_DIR:-tb}
mkdir -p "$work"

# Build the simulation
echo "crossing: building in $work"
if ! timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module crossing_tb -Mdir "$work/obj" -j 4 \
    sim/fakeram7_fault_pkg.sv sim/fakeram7_64x256.sv "$bench/ec_model_pkg.sv" "$rtl"/*.sv \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    tests/crossing/crossing_tb.sv > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "crossing: FAIL, the build failed"
  exit 1
fi

# Run with the limit given
echo "crossing: running with a limit of $limit cycles"
timeout 120 "$work/obj/Vcrossing_tb" "+limit=$limit" > "$work/run.log" 2>&1
status=$?
grep -v "^- " "$work/run.log"
if [ $status -ne 0 ] || ! grep -q "^CROSSING PASS$" "$work/run.log"; then
  exit 1
fi
