#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

export STEP_LOGS=build/ci
source scripts/steps.sh

# Run function checks at both levels
step pair_function signoff run signoff/ec_pair.toml --only "${PAIR_CHECKS:-lock,design,bench,coverage,mutants}" --out "$out/signoff_pair"
step top_function signoff run signoff/gacrux_ec.toml --only "${TOP_CHECKS:-lock,design,bench,coverage,mutants}" --out "$out/signoff_top"

# Run the same function checks on release 1.2, the patched RTL and bench
step fix_sources make fix-sources
step fix_pair_function signoff run signoff/ec_pair_fix.toml --only "${PAIR_CHECKS:-lock,design,bench,coverage,mutants}" --out "$out/signoff_fix_pair"
step fix_top_function signoff run signoff/gacrux_ec_fix.toml --only "${TOP_CHECKS:-lock,design,bench,coverage,mutants}" --out "$out/signoff_fix_top"

# Elaborate every legal bank count
step elaborate make elaborate

# Simulate the error crossing to all segments on
step crossing make crossing

# Check that no control output is unknown after reset
step reset make check-reset-rtl

# Check clock gating in idle, with the changed designs that it must catch
step gating make gating
step gating_bad make gating-bad

# Run the same RTL checks on the patched RTL and bench of release 1.2
step fix_elaborate make fix-elaborate
step fix_crossing make fix-crossing
step fix_reset make fix-reset-rtl
step fix_gating make fix-gating
step fix_gating_bad make fix-gating-bad
step fix_policy make fix-policy
step fix_clear_pin make fix-clear-pin
step fix_clear_pin_bad make fix-clear-pin-bad
step fix_tests make fix-tests
step fix_tests_bad make fix-tests-bad
step fix_banks make fix-banks
step fix_banks_bad make fix-banks-bad

# Run release 1.2's partition flow through detailed placement, with its equivalence proof and floorplan check
step pair_flow make fix-flow

# Check constraints and taps before routing
step pair_early make fix-early-pair
step top_early make fix-early-top

summary
