#!/usr/bin/env bash
# Build and sign off release 1.4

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

# Lay out release 1.4 from its patched RTL, then the hand-off
step mend_build make mend-layout
step handoff make handoff

# Run release 1.4's own checks on the patched RTL and bench and the routed netlists, beside the partition's sign-off
# They only read the built layouts, which are complete by now, and write under build/mend/checks.
own_checks_mend() {
    source scripts/steps.sh
    step mend_slvt make mend-slvt
    step mend_slvt_bad make mend-slvt-bad
    step mend_scan make mend-scan
    step mend_scan_bad make mend-scan-bad
    step mend_reset make mend-reset
    step mend_reset_bad make mend-reset-bad
    step mend_crossing make mend-crossing
    step mend_flat make mend-flat-timing
    step mend_flat_bad make mend-flat-timing-bad
    step mend_bist make mend-bist
    step mend_bist_bad make mend-bist-bad
    step mend_policy make mend-policy
    step mend_policy_bad make mend-policy-bad
    step mend_gating make mend-gating
    step mend_gating_bad make mend-gating-bad
    step mend_power make mend-power
    step mend_power_bad make mend-power-bad
    step mend_floorplan make mend-floorplan
    step mend_floorplan_bad make mend-floorplan-bad
    step mend_elaborate make mend-elaborate
    step mend_clear_pin make mend-clear-pin
    step mend_clear_pin_bad make mend-clear-pin-bad
    step mend_fixes make mend-fixes
    step mend_fixes_bad make mend-fixes-bad
    step mend_banks make mend-banks
    step mend_banks_bad make mend-banks-bad
    step mend_tests make mend-tests
    step mend_tests_bad make mend-tests-bad
    step mend_partition make mend-partition
    step mend_partition_bad make mend-partition-bad
    step mend_repair_bad make mend-repair-bad
    summary
}
own_checks_mend > "$out/own_checks_mend.log" 2>&1 &
mend_pid=$!

# Sign off the partition first, since the top's levels check reads its run
step signoff_pair signoff run signoff/ec_pair_mend.toml -j 7 "$run_flag"

# Wait for the own checks before the top, which needs the memory
echo "== own_checks_mend: waiting for the own checks (log $out/own_checks_mend.log)"
if wait "$mend_pid"; then
    passed=$((passed + 1))
    echo "   pass"
else
    failed=$((failed + 1))
    failures+=("own_checks_mend")
    echo "   FAIL"
fi
grep -E '^== |^   (pass|FAIL)|^failed:|passed, ' "$out/own_checks_mend.log" | sed 's/^/   | /'

step signoff_top signoff run signoff/gacrux_ec_mend.toml -j 8 "$run_flag"

# Show each level's verdict, since an open verdict still passes its step
echo
for level in signoff_pair signoff_top; do
    echo "$level: $(grep -h '^SIGNOFF' "$out/$level.log" | tail -n 1)"
done
summary
