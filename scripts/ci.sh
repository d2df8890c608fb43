#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

export STEP_LOGS=build/ci
source scripts/steps.sh

# Run function checks at both levels
step pair_function signoff run signoff/ec_pair.toml --only "${PAIR_CHECKS:-lock,design,bench,coverage,mutants}" --out "$out/signoff_pair"
step top_function signoff run signoff/gacrux_ec.toml --only "${TOP_CHECKS:-lock,design,bench,coverage,mutants}" --out "$out/signoff_top"

# Run the same function checks on release 1.4, the patched RTL and bench
step mend_sources make mend-sources
step mend_pair_function signoff run signoff/ec_pair_mend.toml --only "${PAIR_CHECKS:-lock,design,bench,coverage,mutants}" --out "$out/signoff_mend_pair"
step mend_top_function signoff run signoff/gacrux_ec_mend.toml --only "${TOP_CHECKS:-lock,design,bench,coverage,mutants}" --out "$out/signoff_mend_top"

# Elaborate every legal bank count
step elaborate make elaborate

# Simulate the error crossing to all segments on
step crossing make crossing

# Check that no control output is unknown after reset
step reset make check-reset-rtl

# Check clock gating in idle, with the changed designs that it must catch
step gating make gating
step gating_bad make gating-bad

# Run the same RTL checks on the patched RTL and bench of release 1.4
step mend_elaborate make mend-elaborate
step mend_crossing make mend-crossing
step mend_reset make mend-reset-rtl
step mend_gating make mend-gating
step mend_gating_bad make mend-gating-bad
step mend_policy make mend-policy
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

# Run release 1.4's partition flow through detailed placement, with its equivalence proof and floorplan check
step pair_flow make mend-flow

# Check constraints and taps before routing
step pair_early make mend-early-pair
step top_early make mend-early-top

summary
