#!/usr/bin/env bash
# Build and sign off every level

set -u
cd "$(dirname "$0")/.."

export STEP_LOGS=build/signoff_steps
source scripts/steps.sh

# Build both levels to GDS, with the views and the hand-off
step build make gds-pair abstract-ec_pair gds-top handoff

# Sign off the partition first, since the top's levels check reads its run
step signoff_pair signoff run signoff/ec_pair.toml -j 8
step signoff_top signoff run signoff/gacrux_ec.toml -j 8

# Run the own checks of the routed netlists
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
step power make power-ratio
step power_bad make power-ratio-bad

# Show each level's verdict, since an open verdict still passes its step
echo
for level in signoff_pair signoff_top; do
    echo "$level: $(grep -h '^SIGNOFF' "$out/$level.log" | tail -n 1)"
done
summary
