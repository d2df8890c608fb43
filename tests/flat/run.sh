#!/bin/bash
# Flat timing across the hierarchy
set -u
cd "$(dirname "$0")/../.."

# Take the routed netlists and parasitics of both levels, or the partition by itself with --alone
build=${BUILD:-build}
top_netlist=$build/gacrux_ec/final.v
top_spef=$build/gacrux_ec/final.spef
pair_netlist=$build/ec_pair/final.v
pair_spef=$build/ec_pair/final.spef
constraints=constraints
modes="func shift bist"
out=""
alone=0
while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist) top_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --pair-netlist) pair_netlist=$2; shift 2 ;;
    --pair-spef) pair_spef=$2; shift 2 ;;
    --constraints) constraints=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --alone) alone=1; shift ;;
    *) echo "flat: unknown argument $1"; exit 2 ;;
  esac
done

if [ $alone = 1 ]; then
  level=ec_pair
  inputs="$pair_netlist $pair_spef"
  out=${out:-$build/flat/alone}
else
  level=gacrux_ec
  inputs="$pair_netlist $pair_spef $top_netlist $top_spef"
  out=${out:-$build/flat}
fi
timer=${STA:-tools/sta.sh}

# Clear the last run's results, then stop on a missing input before loading anything
mkdir -p "$out"
rm -f "$out"/*.summary "$out"/*.rpt "$out"/*.txt "$out"/*.log
missing=0
for file in $inputs; do
  [ -s "$file" ] || { echo "flat: missing or empty $file"; missing=1; }
done
for mode in $modes; do
  [ -f "$constraints/${level}_$mode.sdc" ] || { echo "flat: missing $constraints/${level}_$mode.sdc"; missing=1; }
done
if [ $missing = 1 ]; then
  echo "flat_timing: FAIL, inputs missing" | tee "$out/summary.txt"
  exit 1
fi

# Note the inputs' contents, since another build can replace them during the run
hashes=$(sha256sum $inputs)

# Time each mode in a session of its own
echo "flat: $level, modes $modes, reports in $out"
failed=""
for mode in $modes; do
  log=$out/$mode.log
  if [ $alone = 1 ]; then
    export FLAT_NETLISTS=$pair_netlist FLAT_SPEF=$pair_spef FLAT_PARTITION="" FLAT_PARTITION_SPEF=""
  else
    export FLAT_NETLISTS="$pair_netlist $top_netlist" FLAT_SPEF=$top_spef FLAT_PARTITION=ec_pair FLAT_PARTITION_SPEF=$pair_spef
  fi
  FLAT_LEVEL=$level FLAT_SDC=$constraints/${level}_$mode.sdc FLAT_MODE=$mode FLAT_OUT=$out \
    "$timer" tests/flat/flat_timing.tcl 2>&1 | tee "$log" | grep --line-buffered -E '^== |^  |^flat_timing|rror'
  status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ] || ! grep -q "^flat_timing: PASS $mode$" "$log" || [ ! -s "$out/$mode.summary" ]; then
    echo "flat: $mode failed (exit $status), log in $log"
    failed="$failed $mode"
  fi
done

# Fail if the files timed are no longer the ones named
changed=0
if [ "$(sha256sum $inputs)" != "$hashes" ]; then
  echo "flat: the inputs changed during the run"
  changed=1
  failed="$failed inputs"
fi

# Gather the figures
{
  echo "# Flat timing of $level, written by tests/flat/run.sh on $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo "# commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
  echo "$hashes" | awk '{print "# input " $2 " sha256 " substr($1, 1, 16)}'
  echo "# SRAM: fakeram7_64x256.lib serves both corners; it is typical only, so SRAM figures are estimates"
  echo "# Slack in ps. Inside, boundary and own give the worst slack, among the 5000 worst endpoints, of paths inside"
  echo "# one partition, paths into or out of a partition, and paths of the level's own logic. A partition timed by"
  echo "# itself counts as one copy of it, so its port paths are boundary paths."
  echo "mode corner check wns tns failing inside boundary own"
  for mode in $modes; do
    cat "$out/$mode.summary" 2>/dev/null || echo "$mode not timed"
  done
  for mode in $modes; do
    grep -h "^flat_timing: " "$out/$mode.log" 2>/dev/null || echo "flat_timing: FAIL $mode, no verdict"
    grep -h "^  FAIL " "$out/$mode.log" 2>/dev/null | sed "s/^  FAIL /  $mode: /"
  done
  [ $changed = 0 ] || echo "flat_timing: FAIL, the inputs changed during the run"
} > "$out/summary.txt"
echo "flat: summary in $out/summary.txt"

if [ -n "$failed" ]; then
  echo "flat_timing: FAIL in$failed"
  exit 1
fi
echo "flat_timing: PASS, $modes"
