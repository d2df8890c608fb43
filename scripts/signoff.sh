#!/usr/bin/env bash
# Build and sign off release 1.1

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

# Build release 1.0's levels as the start, check them against the release, then the ECO, its proofs and the hand-off
step build_release make gds-pair abstract-ec_pair gds-top
step clear_start make clear-start clear-start-bad
step clear_build make clear-pair clear-top
step clear_equivalence make clear-equivalence
step clear_equivalence_bad make clear-equivalence-bad
step handoff make handoff

# Run release 1.1's own checks on the patched RTL and bench and the ECO'd netlists, beside the partition's sign-off
# They only read the built layouts, which are complete by now, and write under build/clear/checks.
own_checks_clear() {
    source scripts/steps.sh
    step clear_slvt make clear-slvt
    step clear_slvt_bad make clear-slvt-bad
    step clear_scan make clear-scan
    step clear_scan_bad make clear-scan-bad
    step clear_reset make clear-reset
    step clear_reset_bad make clear-reset-bad
    step clear_crossing make clear-crossing
    step clear_flat make clear-flat-timing
    step clear_flat_bad make clear-flat-timing-bad
    step clear_bist make clear-bist
    step clear_bist_bad make clear-bist-bad
    step clear_policy make clear-policy
    step clear_policy_bad make clear-policy-bad
    step clear_gating make clear-gating
    step clear_gating_bad make clear-gating-bad
    step clear_power make clear-power
    step clear_power_bad make clear-power-bad
    step clear_floorplan make clear-floorplan
    step clear_floorplan_bad make clear-floorplan-bad
    step clear_elaborate make clear-elaborate
    step clear_pin make clear-pin
    step clear_pin_bad make clear-pin-bad
    summary
}
own_checks_clear > "$out/own_checks_clear.log" 2>&1 &
clear_pid=$!

# Sign off the partition first, since the top's levels check reads its run
step signoff_pair signoff run signoff/ec_pair_clear.toml -j 7 "$run_flag"

# Wait for the own checks before the top, which needs the memory
echo "== own_checks_clear: waiting for the own checks (log $out/own_checks_clear.log)"
if wait "$clear_pid"; then
    passed=$((passed + 1))
    echo "   pass"
else
    failed=$((failed + 1))
    failures+=("own_checks_clear")
    echo "   FAIL"
fi
grep -E '^== |^   (pass|FAIL)|^failed:|passed, ' "$out/own_checks_clear.log" | sed 's/^/   | /'

step signoff_top signoff run signoff/gacrux_ec_clear.toml -j 8 "$run_flag"

# Show each level's verdict, since an open verdict still passes its step
echo
for level in signoff_pair signoff_top; do
    echo "$level: $(grep -h '^SIGNOFF' "$out/$level.log" | tail -n 1)"
done
summary
