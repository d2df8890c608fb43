#!/bin/bash
# Idle to full-load power of the whole netlist
set -u
cd "$(dirname "$0")/../.."

# Take the routed views: run.sh [TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF]
# An empty TOP_SPEF leaves the top's wires out.
top=${1:-build/gacrux_ec/final.v}
top_spef=${2-build/gacrux_ec/final.spef}
pair=${3:-build/ec_pair/final.v}
pair_spef=${4:-build/ec_pair/final.spef}
work=${POWER_WORK:-${CHECK_WORK:-build/own}/power}
gates=${GATES_WORK:-${CHECK_WORK:-build/own}/gates}
bench=${BENCH_DIR:-tb}
seed=${SEED:-1}
workload_cycles=${WORKLOAD_CYCLES:-6000}
# Let the bad runs change what is measured as idle and where the activity is read
idle_test=${IDLE_TEST:-idle}
read_scope=${POWER_READ_SCOPE:-gacrux_ec_tb/dut}
limit_pct=15
annotated_min_pct=95
period_ns=0.833333
mkdir -p "$work"
start=$SECONDS

fail() {
  echo "power: FAIL, $1"
  exit 1
}

for file in "$top" "$pair" "$pair_spef" ${top_spef:+"$top_spef"}; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
if [ -z "$top_spef" ]; then
  echo "power: no parasitics given for the top"
fi

# Copy the views, so that a layout rebuilt meanwhile can't mix into the run
views=$work/views
mkdir -p "$views"
copy_view() {
  cp "$1" "$views/$2" || fail "$1 not copied"
  echo "power: $2 from $1, sha256 $(sha256sum < "$views/$2" | cut -c1-16)"
}
copy_view "$top" gacrux_ec.v
copy_view "$pair" ec_pair.v
copy_view "$pair_spef" ec_pair.spef
pair_spef=$views/ec_pair.spef
if [ -n "$top_spef" ]; then
  copy_view "$top_spef" gacrux_ec.spef
  top_spef=$views/gacrux_ec.spef
fi

# Build the netlist once for every gate-level run
tests/gates/netlist.sh "$views/gacrux_ec.v" "$views/ec_pair.v" "$gates" || fail "no netlist to simulate"
{
  cat "$gates/design.f"
  echo "$bench/ec_model_pkg.sv"
  echo "$bench/gacrux_ec_pins.sv"
  echo "$bench/gacrux_ec_tb.sv"
} > "$work/files.f"

# Simulate one run of the bench, and its activity over the window of its FIGURE lines: measure NAME TEST [+PLUSARG ...]
measure() {
  local name=$1 test=$2
  shift 2
  local log=$work/$name.log
  local from to skip_ns
  echo "power: $name, simulating +test=$test${*:+ $*} for its window"
  SIM_START=random:$seed SIM_TIMEOUT=${SIM_TIMEOUT:-900} tools/sim.sh gacrux_ec_tb "$work/files.f" "$seed" +test="$test" "$@" \
    > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    grep "BENCH FAIL" "$log" | head -n 5
    fail "$name: the bench did not pass on the netlist (simulator exit $status), log in $log"
  fi
  from=$(awk -v key="${test}_from_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
  to=$(awk -v key="${test}_to_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
  [ -n "$from" ] && [ -n "$to" ] || fail "$name: the run printed no FIGURE ${test}_from_ns and ${test}_to_ns"

  # Leave out the traffic's first 20 frames, which the bench also leaves out of its measurements
  if [ "$test" = workload ]; then
    skip_ns=$(awk -v period="$period_ns" 'BEGIN {printf "%d", 20 * 6 * period + 0.999}')
    from=$((from + skip_ns))
  fi
  [ "$to" -gt "$from" ] || fail "$name: empty window from $from to $to ns"
  echo "power: $name window $from to $to ns, $(awk -v span=$((to - from)) -v period="$period_ns" 'BEGIN {printf "%d", span / period}') cycles"

  # Rerun up to the window's end with the activity recorded
  SIM_START=random:$seed SIM_TIMEOUT=${SIM_TIMEOUT:-900} tools/activity.sh gacrux_ec_tb "$work/files.f" "$seed" gacrux_ec_tb.dut \
    "$from" "$to" "$work/${name}_nets.saif" +test="$test" "$@" > "$work/${name}_activity.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -q "BENCH FAIL" "$work/${name}_activity.log"; then
    fail "$name: the activity run failed (simulator exit $status), log in $work/${name}_activity.log"
  fi
  grep -q "^FIGURE ${test}_from_ns $(awk -v key="${test}_from_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$log")$" \
    "$work/${name}_activity.log" || fail "$name: the activity run left the first run's course"

  # Allow the activity to fall short of the window by under a cycle, because the file ends at the window's last event
  local duration window_ps
  duration=$(awk '$1 == "(DURATION" {print $2 + 0}' "$work/${name}_nets.saif" 2>/dev/null)
  window_ps=$(((to - from) * 1000))
  if [ -z "$duration" ] || [ "$duration" -gt "$window_ps" ] || [ "$duration" -lt $((window_ps - 834)) ]; then
    fail "$name: the activity covers ${duration:-no} ps, not the window's $window_ps"
  fi

  # Give each cell pin the activity of its net
  timeout 600 python3 tests/power/saif_pins.py --saif "$work/${name}_nets.saif" --scope gacrux_ec_tb/dut \
    --top "$gates/gacrux_ec.v" --partition "$gates/ec_pair.v" --out "$work/${name}_pins.saif" | sed 's/^/  /'
  [ "${PIPESTATUS[0]}" -eq 0 ] || fail "$name: pin activity not written"

  # Report power at SS with the extracted wires
  POWER_TOP_NETLIST=$gates/gacrux_ec.v POWER_TOP_SPEF=$top_spef POWER_PARTITION_NETLIST=$gates/ec_pair.v \
    POWER_PARTITION_SPEF=$pair_spef POWER_SDC=constraints/gacrux_ec_func.sdc POWER_ACTIVITY=$work/${name}_pins.saif \
    POWER_SCOPE=$read_scope POWER_REPORT=$work/${name}_power.json \
    tools/sta.sh tests/power/power.tcl > "$work/${name}_power.log" 2>&1
  status=$?
  grep "^power: " "$work/${name}_power.log" | grep -v "_pins \|wrote" | sed 's/^power: /  /'
  [ $status -eq 0 ] && [ -s "$work/${name}_power.json" ] \
    || fail "$name: power analysis failed (exit $status), log in $work/${name}_power.log"
  grep "^power: annotated_pins \|^power: total_pins " "$work/${name}_power.log" | awk '{print $2, $3}' > "$work/${name}_pins.txt"
}

idle_arguments=()
if [ "$idle_test" = workload ]; then
  idle_arguments=(+cycles="$workload_cycles")
fi
measure idle "$idle_test" "${idle_arguments[@]}"
measure full workload +cycles="$workload_cycles"

# Compare the standard cells of both runs
python3 - "$work/idle_power.json" "$work/full_power.json" "$work/idle_pins.txt" "$work/full_pins.txt" \
  "$limit_pct" "$annotated_min_pct" <<'EOF' | tee "$work/summary.txt"
import json
import sys

idle_json, full_json, idle_pins, full_pins = sys.argv[1:5]
limit, annotated_min = float(sys.argv[5]), float(sys.argv[6])
failures = []
figures = {}
for name, report, pins in (("idle", idle_json, idle_pins), ("full load", full_json, full_pins)):
    groups = json.load(open(report))
    cells = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock", "Pad")) * 1e3
    clock = groups["Clock"]["total"] * 1e3
    macros = groups["Macro"]["total"] * 1e3
    counts = dict(line.split() for line in open(pins))
    annotated = 100.0 * int(counts["annotated_pins"]) / max(1, int(counts["total_pins"]))
    figures[name] = cells
    print(f"power: {name}: standard cells {cells:.3f} mW, of which clock network {clock:.3f} mW ({100 * clock / cells:.1f}%), "
          f"SRAM macros {macros:.3f} mW apart, {annotated:.2f}% of pins annotated")
    if annotated < annotated_min:
        failures.append(f"{name}: only {annotated:.2f}% of pins annotated, at least {annotated_min:g}% needed")
ratio = 100.0 * figures["idle"] / figures["full load"]
print(f"FIGURE idle_power_mw {figures['idle']:.3f}")
print(f"FIGURE full_load_power_mw {figures['full load']:.3f}")
print(f"FIGURE idle_ratio_pct {ratio:.2f}")
if ratio > limit:
    failures.append(f"idle is {ratio:.2f}% of full load, above the limit of {limit:g}%")
for failure in failures:
    print(f"power: FAIL, {failure}")
if not failures:
    print(f"power: PASS, idle {ratio:.2f}% of full load, at most {limit:g}%")
sys.exit(1 if failures else 0)
EOF
status=${PIPESTATUS[0]}
echo "power: $((SECONDS - start)) s in all, files in $work"
exit "$status"
