#!/bin/bash
# Scan shift simulation of a placed netlist
set -u
cd "$(dirname "$0")/../.."

# Take the level and the netlists: run.sh ec_pair|gacrux_ec [PARTITION_NETLIST [TOP_NETLIST]]
level=${1:?usage: run.sh ec_pair|gacrux_ec [PARTITION_NETLIST [TOP_NETLIST]]}
pair=${2:-build/ec_pair/place_detail.v}
top=${3:-build/gacrux_ec/place_detail.v}
work=${SCAN_WORK:-${CHECK_WORK:-build/own}/scan/$level}
sim=${SIM:-tools/sim.sh}
models=${CHECK_WORK:-build/own}/models
mkdir -p "$work"

# Write the cell models outside the repository
scripts/cell_models.sh "$models" || exit 1

# Trace the chains and write the bench's table
case $level in
  ec_pair) netlists=("$pair"); trace=("$pair") ;;
  gacrux_ec) netlists=("$pair" "$top"); trace=("$top" --partition "$pair") ;;
  *) echo "scan: FAIL, unknown level $level"; exit 1 ;;
esac
echo "scan: tracing the chains of $level"
timeout 300 python3 scripts/scan_chains.py "${trace[@]}" --json "$work/chains.json" --bench "$work/scan_dut.svh" \
  | tee "$work/trace.log" | grep -v '^ *[0-9]' || exit 1
grep -q "^scan_chains: PASS" "$work/trace.log" || exit 1

# List the sources
{
  echo "-I$work"
  echo "$models/primitives.v"
  ls "$models"/cells_*.v
  echo sim/fakeram7_fault_pkg.sv
  echo sim/fakeram7_64x256.sv
  printf '%s\n' "${netlists[@]}"
  echo tests/scan/scan_tb.sv
} > "$work/files.f"

# Shift random bits through every chain
echo "scan: simulating $level in $work"
SIM_TIMEOUT=${SIM_TIMEOUT:-1800} "$sim" scan_tb "$work/files.f" "${SEED:-1}" 2>&1 | tee "$work/sim.log" | grep --line-buffered "^scan: \|FIGURE\|SCAN\|rror"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -q "^SCAN PASS" "$work/sim.log"; then
  echo "scan: FAIL on $level (simulator exit $status), log in $work/sim.log"
  exit 1
fi
echo "scan: PASS on $level"
