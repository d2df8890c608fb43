#!/bin/bash
# Memory BIST check on bad expectations and a broken netlist
set -u
cd "$(dirname "$0")/../.."

top=${1:-build/gacrux_ec/final.v}
pair=${2:-build/ec_pair/final.v}
work=${CHECK_WORK:-build/own}/bist_bad
mkdir -p "$work"
failures=0

# Expect the BIST check to fail, with the given line in its output: expect_fail LABEL PATTERN TOP PARTITION [VARIABLE=VALUE ...]
expect_fail() {
  local label=$1 pattern=$2 top_netlist=$3 pair_netlist=$4
  shift 4
  echo "bist_bad: $label"
  if env BIST_WORK="$work/$label" BIST_STARTS=random:1 BIST_FAULT_SRAMS=none "$@" \
    tests/bist/run.sh "$top_netlist" "$pair_netlist" > "$work/$label.log" 2>&1; then
    echo "  the check passed, but must fail"
    failures=$((failures + 1))
  elif ! grep -q "$pattern" "$work/$label.log"; then
    echo "  the check failed without the expected message, last lines:"
    tail -n 5 "$work/$label.log" | sed 's/^/  | /'
    failures=$((failures + 1))
  else
    grep "^bist: FAIL" "$work/$label.log" | head -n 4 | sed "s/^/  /"
  fi
}

# Give the clean expectation for the run with the planted fault
expect_fail clean_expected "BIST flags 000800 00ffff, expected 000000 00ffff" "$top" "$pair" FAULT_EXPECT=none

# Hold the chip enable of every partition's bank 0 SRAM low, so that BIST never reaches it
awk '
  /^ *fakeram7_64x256 .*banks\[0\]/ { inside = 1 }
  inside && index($0, ".ce_in(") { sub(/\.ce_in\([^)]*\)/, ".ce_in(1'"'"'b0)"); inside = 0 }
  { print }
' "$pair" > "$work/pair_bank0_off.v"
if cmp -s "$pair" "$work/pair_bank0_off.v"; then
  echo "bist_bad: FAIL, the bank 0 SRAM's chip enable was not found in $pair"
  exit 1
fi
expect_fail bank0_off "did not have every row written" "$top" "$work/pair_bank0_off.v" GATES_WORK="$work/gates_bank0_off"

# Swap the names of the partition's two SRAMs, so that a fault planted by name lands in the other bank
awk '
  /^ *fakeram7_64x256 .*banks\[[01]\]/ { bank = index($0, "banks[0]") ? 0 : 1; sub(/banks\[[01]\]/, "banks[" 1 - bank "]") }
  { print }
' "$pair" > "$work/pair_banks_swapped.v"
if cmp -s "$pair" "$work/pair_banks_swapped.v"; then
  echo "bist_bad: FAIL, the SRAM instances were not found in $pair"
  exit 1
fi
expect_fail banks_swapped "sram2_0_random1: BIST flags 000020 00ffff, expected 000010 00ffff" "$top" \
  "$work/pair_banks_swapped.v" GATES_WORK="$work/gates_banks_swapped" BIST_FAULT_SRAMS=2:0

if [ $failures -ne 0 ]; then
  echo "bist_bad: FAIL, $failures bad inputs passed"
  exit 1
fi
echo "bist_bad: PASS, the check failed on every bad input"
