#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

export STEP_LOGS=build/ci
source scripts/steps.sh

# Function checks of both levels
step pair_function signoff run signoff/ec_pair.toml --only "${PAIR_CHECKS:-lock,design,bench,coverage,mutants}" --out "$out/signoff_pair"
step top_function signoff run signoff/gacrux_ec.toml --only "${TOP_CHECKS:-lock,design,bench,coverage,mutants}" --out "$out/signoff_top"

# Elaboration at every legal bank count
step elaborate make elaborate

# Error crossing to all segments on
step crossing make crossing

# No control output unknown after reset, four-state
step reset make check-reset-rtl

# Clock gating in idle, with the changed designs that it must catch
step gating make gating
step gating_bad make gating-bad

# Partition flow through global placement, with its equivalence proof
step pair_flow make ci-flow

# Floorplan and scan targets of the placed partition
step floorplan_check make check-floorplan

# Constraints and taps before routing, every level
step pair_early make early-pair
step top_early make early-top

summary
