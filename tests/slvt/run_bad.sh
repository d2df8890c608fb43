#!/bin/bash
# SLVT share check on bad netlists
set -u
cd "$(dirname "$0")/../.."

pair=${1:-build/ec_pair/place_detail.v}
top=${2:-build/gacrux_ec/place_detail.v}
work=${CHECK_WORK:-build/own}/slvt_bad
mkdir -p "$work"
failures=0

# Expect the check to fail on a netlist, and to say FAIL
expect_fail() {
  local label=$1
  shift
  echo "slvt_bad: $label"
  if tests/slvt/run.sh "$@" > "$work/$label.log" 2>&1; then
    echo "  the check passed, but must fail"
    failures=$((failures + 1))
  elif ! grep -q "^vt_share: FAIL" "$work/$label.log"; then
    echo "  the check stopped without its verdict"
    failures=$((failures + 1))
  else
    grep -E "over the limit|^vt_share: FAIL" "$work/$label.log" | sed 's/^/  /'
  fi
}

# Swap every LVT cell of the partition to SLVT
sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)L /\1SL /' "$pair" > "$work/pair_lvt_to_slvt.v"
expect_fail lvt_to_slvt "$work/pair_lvt_to_slvt.v" "$top"

# Break one instance so that a line can't be read
awk '/_ASAP7_75t_R / && !done {sub(/\(/, "( ("); done = 1} {print}' "$pair" > "$work/pair_unreadable.v"
expect_fail unreadable "$work/pair_unreadable.v" "$top"

# Give no top netlist at all
expect_fail missing_top "$pair" "$work/no_such_netlist.v"

if [ $failures -ne 0 ]; then
  echo "slvt_bad: FAIL, $failures bad inputs passed"
  exit 1
fi
echo "slvt_bad: PASS, the check failed on every bad input"
