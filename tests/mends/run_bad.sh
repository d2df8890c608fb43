#!/bin/bash
# Frame phase mends bench on release 1.2's RTL
set -u
cd "$(dirname "$0")/../.."

# Build release 1.2's RTL, the released RTL with both of its patches
work=${CHECK_WORK:-build/mend/checks}/mends_bad
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
for edit in eco/rtl.patch fix/rtl.patch; do
  if ! patch -d "$work" -p1 --batch --forward --no-backup-if-mismatch < "$edit" >> "$work/patch.log"; then
    echo "mends_bad: FAIL, $edit does not apply, see $work/patch.log"
    exit 1
  fi
done

# Run each case alone, which must fail with a bench failure of that case at every bank count
failures=0
for number in 1 2 3; do
  echo "mends_bad: case $number on release 1.2's RTL"
  MENDS_WORK="$work/case_$number" tests/mends/mends.sh "$work/rtl" +case=$number > "$work/case_$number.log" 2>&1
  for banks in 2 3 4; do
    log=$work/case_$number/banks_$banks/sim.log
    if grep -q "^mends: BANKS = $banks FAIL" "$work/case_$number.log" && grep -q "^MENDS FAIL case $number," "$log"; then
      echo "  BANKS = $banks failed, as it must: $(grep -m 1 "^MENDS FAIL case $number," "$log")"
    else
      echo "  BANKS = $banks did not fail with a failure of case $number, see $log"
      failures=$((failures + 1))
    fi
  done
done

if [ $failures -ne 0 ]; then
  echo "mends_bad: FAIL, $failures runs did not fail on release 1.2 as they must"
  exit 1
fi
echo "mends_bad: PASS, every case failed on release 1.2's RTL at every bank count"
