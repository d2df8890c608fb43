#!/bin/bash
# Four-state reset simulation on bad inputs
set -u
cd "$(dirname "$0")/../.."

# Take the partition and top netlists for the gate-level case
pair=${1:-build/ec_pair/place_detail.v}
top=${2:-build/gacrux_ec/place_detail.v}
work=${CHECK_WORK:-build/own}/reset_bad
design=${DESIGN_JSON:-design.json}
mkdir -p "$work"
failures=0

# Expect the reset check to fail and to name unknown outputs
expect_fail() {
  local label=$1
  shift
  echo "reset_bad: $label"
  if RESET_WORK="$work/$label" "$@" > "$work/$label.log" 2>&1; then
    echo "  the check passed, but must fail"
    failures=$((failures + 1))
  elif ! grep -q "^reset: at .* unknown" "$work/$label.log"; then
    echo "  the check failed without naming an unknown output, last lines:"
    tail -n 5 "$work/$label.log" | sed 's/^/  | /'
    failures=$((failures + 1))
  else
    { grep "^reset: at " "$work/$label.log" | head -n 2; grep -E "with an unknown output|FAIL" "$work/$label.log"; } | sed 's/^/  /'
  fi
}

# Remove the partitions' reset: the pipeline drives them out of reset from the start
reset_rtl=$(python3 -c 'import json, sys; print(*[f for f in json.load(open(sys.argv[1]))["files"] if f.endswith("/gacrux_ec_reset.sv")])' "$design")
sed 's/pair_rst_n <= {8{clk_rst_n}};/pair_rst_n <= {8{1'"'"'b1}};/' "$reset_rtl" > "$work/gacrux_ec_reset.sv"
if [ ! -s "$reset_rtl" ] || cmp -s "$reset_rtl" "$work/gacrux_ec_reset.sv"; then
  echo "reset_bad: FAIL, the reset pipeline's line was not found"
  exit 1
fi
python3 -c 'import json, sys; print("\n".join(sys.argv[1] if f == sys.argv[2] else f for f in json.load(open(sys.argv[3]))["files"]))' \
  "$work/gacrux_ec_reset.sv" "$reset_rtl" "$design" > "$work/no_pair_reset.f"
expect_fail no_pair_reset env RESET_RTL="$work/no_pair_reset.f" tests/reset/run.sh

# Hold rst_n for two edges, too few to reach the partitions before the watch starts
expect_fail short_reset tests/reset/run.sh +reset_cycles=2

# Hold trst_n for one tck edge, too few for the TAP's synchronizer
expect_fail short_trst tests/reset/run.sh +trst_cycles=1

# Remove partition 0's reset from the top's netlist: its pipeline flop takes a constant that means released
# The flop holds the complement, which an inverter turns back, so a 1 on D releases the partition.
awk '
  /^ *[A-Za-z0-9]+_ASAP7_75t_[RLS]+ \\u_reset\.pair_rst_n\[0\]/ { found = 1 }
  found && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'b1)"); found = 0 }
  { print }
' "$top" > "$work/top_no_pair0_reset.v"
if cmp -s "$top" "$work/top_no_pair0_reset.v"; then
  echo "reset_bad: FAIL, partition 0's reset flop was not found in $top"
  exit 1
fi
expect_fail no_pair0_reset_gates tests/reset/run.sh gates "$pair" "$work/top_no_pair0_reset.v"

if [ $failures -ne 0 ]; then
  echo "reset_bad: FAIL, $failures bad inputs passed"
  exit 1
fi
echo "reset_bad: PASS, the check failed on every bad input"
