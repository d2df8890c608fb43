#!/bin/bash
# ERR_DELAY change at the partition, for each bank count
set -u

# Simulate the partition bench on an RTL folder: run.sh RTL_DIR [BANKS ...], by default at 2, 3 and 4 banks
rtl=$(cd "${1:?run.sh needs the RTL folder}" && pwd) || exit 1
shift
counts=${*:-2 3 4}
bench=$(cd "$(dirname "$0")" && pwd)
root=${REPO_ROOT:-$(cd "$bench/../.." && pwd)}
work=${DELAY_WORK:-$bench/work}
mkdir -p "$work"
failures=0
cd "$root" || exit 1
if [ ! -x tools/sim.sh ]; then
  echo "delay: no tools/sim.sh under $root, set REPO_ROOT to the repository"
  exit 2
fi

# List the sources: the SRAM model, the clock gate's cell, the partition's RTL and the bench
{
  echo sim/fakeram7_fault_pkg.sv
  echo sim/fakeram7_64x256.sv
  echo "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  ls "$rtl"/ec_*.sv
  echo "$bench/delay_tb.sv"
} > "$work/files.f" || exit 1

# Run one bank count at a time
for banks in $counts; do
  start=$SECONDS
  log=$work/banks_$banks.log
  echo "delay: simulating ec_pair at $banks banks from $rtl"
  SIM_THREADS=${SIM_THREADS:-2} SIM_TIMEOUT=${SIM_TIMEOUT:-900} tools/sim.sh delay_tb_$banks "$work/files.f" "${SEED:-1}" \
    > "$log" 2>&1
  status=$?
  grep -E "^delay: |^DELAY" "$log" | sed 's/^/  /'
  if [ $status -ne 0 ] || ! grep -q "^DELAY PASS" "$log" || grep -q "^DELAY FAIL" "$log"; then
    echo "delay: FAIL at $banks banks (simulator exit $status), log in $log"
    failures=$((failures + 1))
  else
    echo "delay: PASS at $banks banks, $((SECONDS - start)) s"
  fi
done

if [ $failures -ne 0 ]; then
  echo "delay: FAIL at $failures bank counts"
  exit 1
fi
echo "delay: PASS"
