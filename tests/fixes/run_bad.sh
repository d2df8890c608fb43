#!/bin/bash
# Bench tests of the release 1.2 corrections, on release 1.1's RTL
set -u
cd "$(dirname "$0")/../.."

# Build release 1.1's RTL, the released RTL with its own patch only, and expect each test to fail on it
work=${CHECK_WORK:-build/fix/checks}/fixes_bad
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
patch -d "$work" -p1 --batch --forward --no-backup-if-mismatch < eco/rtl.patch > "$work/patch.log" || exit 1
failures=0

for test in phase_write reset_first delay_change tap_unreset; do
  echo "fixes_bad: $test on release 1.1's RTL"
  if FIXES_WORK="$work/$test" tests/fixes/run.sh "$work/rtl" "$test" > "$work/$test.log" 2>&1; then
    echo "  the test passed, but must fail"
    failures=$((failures + 1))
  elif ! grep -q "BENCH FAIL" "$work/$test"/$test.log; then
    echo "  the test failed without a bench failure, last lines:"
    tail -n 5 "$work/$test"/$test.log | sed 's/^/  | /'
    failures=$((failures + 1))
  else
    grep -h -m 2 "FAIL" "$work/$test"/$test.log | sed 's/^/  /'
  fi
done

if [ $failures -ne 0 ]; then
  echo "fixes_bad: FAIL, $failures tests did not fail on release 1.1 as they must"
  exit 1
fi
echo "fixes_bad: PASS, every test failed on release 1.1's RTL"
