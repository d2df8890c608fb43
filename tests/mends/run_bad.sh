#!/bin/bash
# Partition bench on an earlier release's RTL
set -u
cd "$(dirname "$0")/../.."

# Pick the release: 1.2 for the cases of release 1.3's mends (the default), 1.3 for case 4
release=${BAD_RELEASE:-1.2}
case $release in
  1.2)
    patches="eco/rtl.patch fix/rtl.patch"
    cases="1 2 3"
    ;;
  1.3)
    patches="eco/rtl.patch fix/rtl.patch mend/rtl.patch"
    cases="4"
    ;;
  *)
    echo "mends_bad: BAD_RELEASE must be 1.2 or 1.3, not $release"
    exit 1
    ;;
esac

# Build that release's RTL, the released RTL with its patches
work=${CHECK_WORK:-build/mend/checks}/mends_bad_$release
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
for edit in $patches; do
  if ! patch -d "$work" -p1 --batch --forward --no-backup-if-mismatch < "$edit" >> "$work/patch.log"; then
    echo "mends_bad: FAIL, $edit does not apply, see $work/patch.log"
    exit 1
  fi
done

# Run each case alone, which must fail with a bench failure of that case at every bank count
failures=0
for number in $cases; do
  echo "mends_bad: case $number on release $release's RTL"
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
  echo "mends_bad: FAIL, $failures runs did not fail on release $release as they must"
  exit 1
fi
echo "mends_bad: PASS, every case failed on release $release's RTL at every bank count"
