#!/bin/bash
# Partition benches of the release 1.2 corrections, on release 1.1's RTL
set -u
cd "$(dirname "$0")/../.."

# Build release 1.1's RTL, the released RTL with its own patch only, and expect each bench to fail at each bank count
work=${CHECK_WORK:-build/mend/checks}/banks_bad
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
patch -d "$work" -p1 --batch --forward --no-backup-if-mismatch < eco/rtl.patch > "$work/patch.log" || exit 1
failures=0

echo "banks_bad: frame phase bench on release 1.1's RTL"
BANKS_WORK="$work/phase" tests/banks/phase.sh "$work/rtl" > "$work/phase.log" 2>&1
for banks in 2 3 4; do
  if grep -q "^banks: BANKS = $banks FAIL" "$work/phase.log" && grep -q "^PHASE FAIL" "$work/phase/banks_$banks/sim.log"; then
    echo "  BANKS = $banks failed, as it must: $(grep -m 1 '^PHASE FAIL' "$work/phase/banks_$banks/sim.log")"
  else
    echo "  BANKS = $banks did not fail with a bench failure"
    failures=$((failures + 1))
  fi
done

echo "banks_bad: ERR_DELAY bench on release 1.1's RTL"
DELAY_WORK="$work/delay" tests/banks/delay.sh "$work/rtl" > "$work/delay.log" 2>&1
for banks in 2 3 4; do
  if grep -q "^delay: FAIL at $banks banks" "$work/delay.log" && grep -q "^DELAY FAIL" "$work/delay/banks_$banks.log"; then
    echo "  BANKS = $banks failed, as it must: $(grep -m 1 '^DELAY FAIL' "$work/delay/banks_$banks.log")"
  else
    echo "  BANKS = $banks did not fail with a bench failure"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "banks_bad: FAIL, $failures runs did not fail on release 1.1 as they must"
  exit 1
fi
echo "banks_bad: PASS, both benches failed on release 1.1's RTL at every bank count"
