#!/bin/bash
# Clock gating in low-power idle
set -u
cd "$(dirname "$0")/../.."

# Simulate the RTL under the bench's idle test with the gating probes: run.sh [RTL_FOLDER]
# RTL_FOLDER holds copies of the design's sources to use in place of those that DESIGN_JSON lists (the bad variants).
rtl=${1:-}
design=${DESIGN_JSON:-design.json}
bench=${BENCH_DIR:-tb}
work=${GATING_WORK:-${CHECK_WORK:-build/own}/gating}
mkdir -p "$work"
start=$SECONDS
failures=0

fail() {
  echo "gating: FAIL, $1"
  failures=$((failures + 1))
}

# List the sources: the SRAM model, the clock gate's cell, the design, the bench and the probes
# The probes count an LMS read in the operand stage only in RTL whose banks report it (release 1.4 on).
sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" | sed "${rtl:+s|^.*/|$rtl/|}")
pair_source=$(echo "$sources" | grep '/ec_pair\.sv$')
if [ ! -f "$pair_source" ]; then
  echo "gating: FAIL, no ec_pair.sv among the sources of $design"
  exit 1
fi
{
  if grep -q "lms_landing" "$pair_source"; then
    echo "+define+GATING_LMS_LANDING"
  fi
  echo sim/fakeram7_fault_pkg.sv
  echo sim/fakeram7_64x256.sv
  echo "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$sources"
  echo "$bench/ec_model_pkg.sv"
  echo "$bench/gacrux_ec_pins.sv"
  echo "$bench/gacrux_ec_tb.sv"
  echo tests/gating/gating_probe.sv
} > "$work/files.f" || exit 1

# Run the idle test, in which both ports go quiet with adaptation frozen between refresh bursts
echo "gating: simulating ${rtl:-the RTL of $design} with +test=idle in $work"
SIM_TIMEOUT=${SIM_TIMEOUT:-900} tools/sim.sh gacrux_ec_tb "$work/files.f" 1 +test=idle > "$work/sim.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/sim.log" || grep -q "BENCH FAIL" "$work/sim.log"; then
  grep "BENCH FAIL" "$work/sim.log" | head -n 5 | sed 's/^/  /'
  fail "the bench did not pass (simulator exit $status), log in $work/sim.log"
fi

# Sum each probe over the partitions and banks
grep "^gating: FAIL" "$work/sim.log" | head -n 8 | sed 's/^/  /'
summary=$(awk '
  /^gating: .* held in / {
    sub(/^.*: /, "", $0)
    name = $0; sub(/ held in .*/, "", name)
    split($0, field, /held in | cycles, clocked in |, clocked while holding /)
    probes[name] += 1; held[name] += field[2]; clocked[name] += field[3]; wrong[name] += field[4]
  }
  END { for (name in probes) printf "%s|%d|%d|%d|%d\n", name, probes[name], held[name], clocked[name], wrong[name] }
' "$work/sim.log" | sort)
for branch in "datapath" "row 4 filter read" "operand capture of rows 3 and 4" "update branch"; do
  line=$(grep "^$branch|" <<< "$summary")
  if [ -z "$line" ]; then
    fail "no count for the $branch"
    continue
  fi
  IFS='|' read -r name probes held clocked wrong <<< "$line"
  echo "  $name: $probes probes, held in $held cycles, clocked in $clocked, clocked while holding $wrong"
  if [ "$wrong" -ne 0 ]; then
    fail "the $name was clocked in $wrong cycles where it must hold"
  elif [ "$held" -eq 0 ]; then
    fail "the $name never had to hold, so nothing was checked"
  fi
done

echo "gating: $((SECONDS - start)) s, log in $work/sim.log"
if [ $failures -ne 0 ]; then
  echo "gating: FAIL, $failures problems"
  exit 1
fi
echo "gating: PASS, every gated branch held while idle"
