#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

export STEP_LOGS=build/ci
source scripts/steps.sh

# Run function checks at both levels
step pair_function signoff run signoff/ec_pair.toml --only "${PAIR_CHECKS:-lock,design,bench,coverage,mutants}" --out "$out/signoff_pair"
step top_function signoff run signoff/gacrux_ec.toml --only "${TOP_CHECKS:-lock,design,bench,coverage,mutants}" --out "$out/signoff_top"

# Run the same function checks on release 1.1, the patched RTL and bench
step clear_sources make clear-sources
step clear_pair_function signoff run signoff/ec_pair_clear.toml --only "${PAIR_CHECKS:-lock,design,bench,coverage,mutants}" --out "$out/signoff_clear_pair"
step clear_top_function signoff run signoff/gacrux_ec_clear.toml --only "${TOP_CHECKS:-lock,design,bench,coverage,mutants}" --out "$out/signoff_clear_top"

# Elaborate every legal bank count
step elaborate make elaborate

# Simulate the error crossing to all segments on
step crossing make crossing

# Check that no control output is unknown after reset
step reset make check-reset-rtl

# Check clock gating in idle, with the changed designs that it must catch
step gating make gating
step gating_bad make gating-bad

# Run the same RTL checks on the patched RTL and bench of release 1.1
step clear_elaborate make clear-elaborate
step clear_crossing make clear-crossing
step clear_reset make clear-reset-rtl
step clear_gating make clear-gating
step clear_gating_bad make clear-gating-bad
step clear_policy make clear-policy
step clear_pin make clear-pin
step clear_pin_bad make clear-pin-bad

# Run the partition flow through detailed placement, with its equivalence proof
step pair_flow make ci-flow

# Check the placed partition's floorplan and scan
step floorplan_check make check-floorplan

# Check constraints and taps before routing
step pair_early make early-pair
step top_early make early-top

summary
