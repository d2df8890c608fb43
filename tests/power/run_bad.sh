#!/bin/bash
# Power ratio check on bad inputs
set -u
cd "$(dirname "$0")/../.."

inputs=("$@")
work=${CHECK_WORK:-build/own}/power_bad
mkdir -p "$work"
failures=0

# Expect the power check to fail, with the given line in its output: expect_fail LABEL PATTERN [VARIABLE=VALUE ...]
expect_fail() {
  local label=$1 pattern=$2
  shift 2
  echo "power_bad: $label"
  if env POWER_WORK="$work/$label" WORKLOAD_CYCLES=1200 "$@" tests/power/run.sh "${inputs[@]}" > "$work/$label.log" 2>&1; then
    echo "  the check passed, but must fail"
    failures=$((failures + 1))
  elif ! grep -q "$pattern" "$work/$label.log"; then
    echo "  the check failed without the expected message, last lines:"
    tail -n 5 "$work/$label.log" | sed 's/^/  | /'
    failures=$((failures + 1))
  else
    grep "FAIL\|FIGURE idle_ratio" "$work/$label.log" | head -n 4 | sed 's/^/  /'
  fi
}

# Measure the idle power over the workload's window
expect_fail workload_as_idle "above the limit of 15%" IDLE_TEST=workload

# Read the activity one level too high, where no net name matches a pin; the workload stands in for idle to save time
expect_fail wrong_scope "pins annotated, at least 95% needed" POWER_READ_SCOPE=gacrux_ec_tb IDLE_TEST=workload

if [ $failures -ne 0 ]; then
  echo "power_bad: FAIL, $failures bad inputs passed"
  exit 1
fi
echo "power_bad: PASS, the check failed on every bad input"
