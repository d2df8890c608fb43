#!/usr/bin/env bash
# Build and sign off release 1.2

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

# Lay out release 1.2 from its patched RTL, then the hand-off
step fix_build make fix-layout
step handoff make handoff

# Run release 1.2's own checks on the patched RTL and bench and the routed netlists, beside the partition's sign-off
# They only read the built layouts, which are complete by now, and write under build/fix/checks.
own_checks_fix() {
    source scripts/steps.sh
    step fix_slvt make fix-slvt
    step fix_slvt_bad make fix-slvt-bad
    step fix_scan make fix-scan
    step fix_scan_bad make fix-scan-bad
    step fix_reset make fix-reset
    step fix_reset_bad make fix-reset-bad
    step fix_crossing make fix-crossing
    step fix_flat make fix-flat-timing
    step fix_flat_bad make fix-flat-timing-bad
    step fix_bist make fix-bist
    step fix_bist_bad make fix-bist-bad
    step fix_policy make fix-policy
    step fix_policy_bad make fix-policy-bad
    step fix_gating make fix-gating
    step fix_gating_bad make fix-gating-bad
    step fix_power make fix-power
    step fix_power_bad make fix-power-bad
    step fix_floorplan make fix-floorplan
    step fix_floorplan_bad make fix-floorplan-bad
    step fix_elaborate make fix-elaborate
    step fix_clear_pin make fix-clear-pin
    step fix_clear_pin_bad make fix-clear-pin-bad
    step fix_tests make fix-tests
    step fix_tests_bad make fix-tests-bad
    step fix_banks make fix-banks
    step fix_banks_bad make fix-banks-bad
    summary
}
own_checks_fix > "$out/own_checks_fix.log" 2>&1 &
fix_pid=$!

# Sign off the partition first, since the top's levels check reads its run
step signoff_pair signoff run signoff/ec_pair_fix.toml -j 7 "$run_flag"

# Wait for the own checks before the top, which needs the memory
echo "== own_checks_fix: waiting for the own checks (log $out/own_checks_fix.log)"
if wait "$fix_pid"; then
    passed=$((passed + 1))
    echo "   pass"
else
    failed=$((failed + 1))
    failures+=("own_checks_fix")
    echo "   FAIL"
fi
grep -E '^== |^   (pass|FAIL)|^failed:|passed, ' "$out/own_checks_fix.log" | sed 's/^/   | /'

step signoff_top signoff run signoff/gacrux_ec_fix.toml -j 8 "$run_flag"

# Show each level's verdict, since an open verdict still passes its step
echo
for level in signoff_pair signoff_top; do
    echo "$level: $(grep -h '^SIGNOFF' "$out/$level.log" | tail -n 1)"
done
summary
