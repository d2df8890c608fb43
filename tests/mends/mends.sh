#!/bin/bash
# Frame phase mends at two, three and four banks
set -u

# Simulate ec_pair from an RTL folder under the bench: mends.sh RTL_DIR [+case=N ...]
if [ ! -d "${1:-}" ]; then
  echo "mends: no RTL folder '${1:-}', usage: mends.sh RTL_DIR [+PLUSARG ...]"
  exit 1
fi
rtl=$(realpath "$1")
shift
here=$(cd "$(dirname "$0")" && pwd)
repo=${REPO:-$(cd "$here/../.." && pwd)}
work=${MENDS_WORK:-$here/work}
sim=${SIM:-$repo/tools/sim.sh}
failures=0
files="ec_sync.sv ec_clock_gate.sv ec_sram.sv ec_pair_lane.sv ec_pair_magnitude.sv ec_pair_energy.sv ec_pair_monitor.sv
  ec_pair_update.sv ec_pair_bank.sv ec_pair_coef.sv ec_pair_history.sv ec_pair_regs.sv ec_pair_tail.sv ec_pair_clear.sv
  ec_pair.sv"

for banks in 2 3 4; do
  dir=$work/banks_$banks
  mkdir -p "$dir"

  # Give the bench its bank count
  printf 'package mends_banks_pkg;\n  localparam int BANKS = %d;\nendpackage\n' "$banks" > "$dir/mends_banks_pkg.sv"

  # List the sources: the SRAM model, the clock gate's cell, the partition and the bench
  missing=0
  {
    echo "$repo/sim/fakeram7_fault_pkg.sv"
    echo "$repo/sim/fakeram7_64x256.sv"
    echo "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    for f in $files; do echo "$rtl/$f"; done
    echo "$dir/mends_banks_pkg.sv"
    echo "$here/mends_tb.sv"
  } > "$dir/files.f"
  while read -r f; do
    if [ ! -f "$f" ]; then
      echo "mends: missing source $f"
      missing=1
    fi
  done < "$dir/files.f"
  if [ $missing -ne 0 ]; then
    echo "mends: BANKS = $banks FAIL (sources missing)"
    failures=$((failures + 1))
    continue
  fi

  echo "mends: simulating ec_pair with BANKS = $banks in $dir"
  start=$SECONDS
  SIM_THREADS=${SIM_THREADS:-2} SIM_TIMEOUT=${SIM_TIMEOUT:-900} "$sim" mends_tb "$dir/files.f" "${SEED:-1}" "$@" \
    > "$dir/sim.log" 2>&1
  status=$?
  grep -E "^\[[0-9]+\] case|^MENDS FAIL" "$dir/sim.log" | head -n 24 | sed 's/^/  /'
  if [ $status -ne 0 ] || ! grep -q "^MENDS PASS BANKS $banks" "$dir/sim.log" || grep -q "^MENDS FAIL" "$dir/sim.log"; then
    echo "mends: BANKS = $banks FAIL (simulator exit $status, $((SECONDS - start)) s), log in $dir/sim.log"
    failures=$((failures + 1))
  else
    echo "mends: BANKS = $banks PASS ($((SECONDS - start)) s)"
  fi
done

if [ $failures -ne 0 ]; then
  echo "mends: FAIL at $failures bank counts"
  exit 1
fi
echo "mends: PASS at two, three and four banks"
