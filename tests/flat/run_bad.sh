#!/bin/bash
# Flat timing on bad inputs
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
pair_spef=$build/ec_pair/final.spef
work=${CHECK_WORK:-build/own}/flat_bad
mkdir -p "$work"
failures=0

# Expect the check to fail, with the given line in its output
expect_fail() {
  local label=$1 pattern=$2
  shift 2
  echo "flat_bad: $label"
  if tests/flat/run.sh --modes func --out "$work/$label" "$@" > "$work/$label.log" 2>&1; then
    echo "  the check passed, but must fail"
    failures=$((failures + 1))
  elif ! grep -q -- "$pattern" "$work/$label.log"; then
    echo "  the check failed without the expected message, last lines:"
    tail -n 5 "$work/$label.log" | sed 's/^/  | /'
    failures=$((failures + 1))
  else
    grep -- "$pattern" "$work/$label.log" | head -n 2 | sed 's/^ */  /'
  fi
}

# Shift at half the functional period, where the partitions' own paths must fail
mkdir -p "$work/constraints"
cp constraints/gacrux_ec_shift.sdc constraints/gacrux_ec_boundary.sdc "$work/constraints/"
sed 's/set clk_period 10000\.0$/set clk_period 416.667/' constraints/gacrux_ec_common.sdc > "$work/constraints/gacrux_ec_common.sdc"
if ! grep -q "clk_period 416.667" "$work/constraints/gacrux_ec_common.sdc"; then
  echo "flat_bad: the shift period was not found in the constraints"
  exit 1
fi
expect_fail short_period "FAIL setup at SS: WNS -" --modes shift --constraints "$work/constraints"

# Rename every net of the partition's parasitics
sed -E 's/^(\*[0-9]+ )_/\1renamed_/' "$pair_spef" > "$work/renamed_nets.spef"
expect_fail renamed_nets "drivers with loads have no parasitics" --pair-spef "$work/renamed_nets.spef"

# Give no parasitics for the top
expect_fail missing_spef "missing or empty $work/no_such.spef" --top-spef "$work/no_such.spef"

if [ $failures -ne 0 ]; then
  echo "flat_bad: FAIL, $failures bad inputs passed"
  exit 1
fi
echo "flat_bad: PASS, the check failed on every bad input"
