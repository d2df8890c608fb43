#!/bin/bash
# Partition frame phase bench at two, three and four banks
set -u

# Simulate ec_pair from an RTL folder under the bench: run.sh RTL_DIR [+PLUSARG ...]
rtl=$(realpath "${1:?usage: run.sh RTL_DIR [+PLUSARG ...]}")
shift
here=$(cd "$(dirname "$0")" && pwd)
repo=${REPO:-$(cd "$here/../.." && pwd)}
work=${BANKS_WORK:-$here/work}
sim=${SIM:-$repo/tools/sim.sh}
failures=0
files="ec_sync.sv ec_clock_gate.sv ec_sram.sv ec_pair_lane.sv ec_pair_magnitude.sv ec_pair_energy.sv ec_pair_monitor.sv
  ec_pair_update.sv ec_pair_bank.sv ec_pair_coef.sv ec_pair_history.sv ec_pair_regs.sv ec_pair_tail.sv ec_pair_clear.sv
  ec_pair.sv"

for banks in 2 3 4; do
  dir=$work/banks_$banks
  mkdir -p "$dir"

  # Give the bench its bank count
  printf 'package phase_banks_pkg;\n  localparam int BANKS = %d;\nendpackage\n' "$banks" > "$dir/phase_banks_pkg.sv"

  # List the sources: the SRAM model, the clock gate's cell, the partition and the bench
  {
    echo "$repo/sim/fakeram7_fault_pkg.sv"
    echo "$repo/sim/fakeram7_64x256.sv"
    echo "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    for f in $files; do echo "$rtl/$f"; done
    echo "$dir/phase_banks_pkg.sv"
    echo "$here/phase_tb.sv"
  } > "$dir/files.f"

  echo "banks: simulating ec_pair with BANKS = $banks in $dir"
  start=$SECONDS
  SIM_THREADS=${SIM_THREADS:-2} SIM_TIMEOUT=${SIM_TIMEOUT:-900} "$sim" phase_tb "$dir/files.f" "${SEED:-1}" "$@" \
    > "$dir/sim.log" 2>&1
  status=$?
  grep "^PHASE FAIL" "$dir/sim.log" | head -n 8 | sed 's/^/  /'
  if [ $status -ne 0 ] || ! grep -q "^PHASE PASS" "$dir/sim.log"; then
    echo "banks: BANKS = $banks FAIL (simulator exit $status, $((SECONDS - start)) s), log in $dir/sim.log"
    failures=$((failures + 1))
  else
    echo "banks: BANKS = $banks PASS ($((SECONDS - start)) s)"
  fi
done

if [ $failures -ne 0 ]; then
  echo "banks: FAIL at $failures bank counts"
  exit 1
fi
echo "banks: PASS at two, three and four banks"
