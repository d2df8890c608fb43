#!/usr/bin/env bash
# Build and sign off every level

set -u
cd "$(dirname "$0")/.."

export STEP_LOGS=build/signoff_steps
source scripts/steps.sh

# Record the figures, or with RELEASE=1 apply the release bars, under which an open item fails
# A release run compares its figures with runs/signoff.csv and may not write them.
run_flag=--record
if [ -n "${RELEASE:-}" ]; then
    run_flag=--release
fi

# Build both levels to GDS, with the views and the hand-off
step build make gds-pair abstract-ec_pair gds-top handoff

# Run the own checks of the routed netlists beside the partition's sign-off
# They only read the built layouts, which are complete by now, and write under build/checks.
own_checks() {
    source scripts/steps.sh
    step slvt make check-slvt
    step slvt_bad make check-slvt-bad
    step scan make check-scan
    step scan_bad make check-scan-bad
    step reset make check-reset
    step reset_bad make check-reset-bad
    step crossing make crossing
    step flat make flat-timing
    step flat_bad make flat-timing-bad
    step bist make bist-netlist
    step bist_bad make bist-netlist-bad
    step policy make policy-frame
    step policy_bad make policy-frame-bad
    step gating make gating
    step gating_bad make gating-bad
    step power make power-ratio
    step power_bad make power-ratio-bad
    summary
}
own_checks > "$out/own_checks.log" 2>&1 &
own_pid=$!

# Sign off the partition first, since the top's levels check reads its run
step signoff_pair signoff run signoff/ec_pair.toml -j 7 "$run_flag"

# Wait for the own checks before the top, which needs the memory
echo "== own_checks: waiting for the own checks (log $out/own_checks.log)"
if wait "$own_pid"; then
    passed=$((passed + 1))
    echo "   pass"
else
    failed=$((failed + 1))
    failures+=("own_checks")
    echo "   FAIL"
fi
grep -E '^== |^   (pass|FAIL)|^failed:|passed, ' "$out/own_checks.log" | sed 's/^/   | /'

step signoff_top signoff run signoff/gacrux_ec.toml -j 8 "$run_flag"

# Show each level's verdict, since an open verdict still passes its step
echo
for level in signoff_pair signoff_top; do
    echo "$level: $(grep -h '^SIGNOFF' "$out/$level.log" | tail -n 1)"
done
summary
