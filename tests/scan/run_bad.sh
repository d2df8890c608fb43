#!/bin/bash
# Scan shift simulation on broken partition netlists
set -u
cd "$(dirname "$0")/../.."

pair=${1:-build/ec_pair/place_detail.v}
work=${CHECK_WORK:-build/own}/scan_bad
mkdir -p "$work"
failures=0

# Expect the scan check to fail on a netlist, with the given line in its output
expect_fail() {
  local label=$1 pattern=$2 netlist=$3
  echo "scan_bad: $label"
  if SCAN_WORK="$work/$label" tests/scan/run.sh ec_pair "$netlist" > "$work/$label.log" 2>&1; then
    echo "  the check passed, but must fail"
    failures=$((failures + 1))
  elif ! grep -q "$pattern" "$work/$label.log"; then
    echo "  the check failed without the expected message, last lines:"
    tail -n 5 "$work/$label.log" | sed 's/^/  | /'
    failures=$((failures + 1))
  else
    grep -E "reads|reaches|bits wrong$|FAIL" "$work/$label.log" | grep -v " 0 of " | head -n 6 | sed 's/^/  /'
  fi
}

# Edit the pin of the hundredth scan flop
edit_flop() {
  awk -v pin="$1" -v value="$2" '
    /^ *SDFHx[0-9]_ASAP7_75t_[RLS]+ / { flops++ }
    flops == 100 && !done && index($0, "." pin "(") {
      sub("\\." pin "\\([^)]*\\)", "." pin "(" value ")")
      done = 1
    }
    { print }
  ' "$pair"
}

# Hold one flop's scan enable low, which the tracer can't see and the shift must show
edit_flop SE "1'b0" > "$work/pair_enable_low.v"
expect_fail enable_low "^SCAN FAIL\|SCAN FAIL" "$work/pair_enable_low.v"

# Cut one chain at a flop's scan input
edit_flop SI "1'b0" > "$work/pair_chain_cut.v"
expect_fail chain_cut "^scan_chains: FAIL" "$work/pair_chain_cut.v"

if [ $failures -ne 0 ]; then
  echo "scan_bad: FAIL, $failures broken netlists passed"
  exit 1
fi
echo "scan_bad: PASS, the check failed on every broken netlist"
