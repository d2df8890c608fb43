#!/bin/bash
# Policy at the frame rate on a bad limit
set -u
cd "$(dirname "$0")/../.."

work=${CHECK_WORK:-build/own}/policy_bad
mkdir -p "$work"

# Tighten the guard crossing's limit below the 7 cycles that the design takes
echo "policy_bad: guard limit of 6 cycles"
if POLICY_WORK="$work/limit6" tests/policy/run.sh +guard_limit=6 > "$work/limit6.log" 2>&1; then
  echo "  the check passed, but must fail"
  echo "policy_bad: FAIL, a bad input passed"
  exit 1
elif ! grep -q "^  guard: FAIL, pair 2 took 7 cycles, over the limit of 6" "$work/limit6.log"; then
  echo "  the check failed without the expected message, last lines:"
  tail -n 5 "$work/limit6.log" | sed 's/^/  | /'
  echo "policy_bad: FAIL, the check failed for another reason"
  exit 1
fi
grep "^policy: FAIL\|guard: FAIL" "$work/limit6.log" | head -n 4 | sed 's/^/  /'
echo "policy_bad: PASS, the check failed on the bad input"
