#!/bin/bash
# Bench tests of a release's corrections, on the RTL of the release before it
set -u
cd "$(dirname "$0")/../.."

# Pick the earlier release: BAD_RELEASE=1.1 for release 1.2's tests (the default), 1.2 for release 1.3's
release=${BAD_RELEASE:-1.1}
case $release in
  1.1)
    patches="eco/rtl.patch"
    tests=${BAD_TESTS:-phase_write reset_first delay_change tap_unreset}
    ;;
  1.2)
    patches="eco/rtl.patch fix/rtl.patch"
    tests=${BAD_TESTS:?BAD_TESTS must name the tests to run on release 1.2}
    ;;
  *)
    echo "fixes_bad: BAD_RELEASE must be 1.1 or 1.2, not $release"
    exit 1
    ;;
esac

# Build that release's RTL from the released RTL and its patches, and expect each test to fail on it
work=${CHECK_WORK:-build/mend/checks}/fixes_bad_$release
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
for patch in $patches; do
  patch -d "$work" -p1 --batch --forward --no-backup-if-mismatch < "$patch" >> "$work/patch.log" || exit 1
done
failures=0

for test in $tests; do
  echo "fixes_bad: $test on release $release's RTL"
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
  echo "fixes_bad: FAIL, $failures tests did not fail on release $release as they must"
  exit 1
fi
echo "fixes_bad: PASS, every test failed on release $release's RTL"
