#!/bin/bash
# Four-state reset simulation of the top level
set -u
cd "$(dirname "$0")/../.."

# Take the design as RTL (the default) or as netlists: run.sh [rtl | gates PAIR_NETLIST TOP_NETLIST] [+PLUSARG ...]
mode=rtl
if [ "${1:-}" = rtl ]; then
  shift
elif [ "${1:-}" = gates ]; then
  mode=gates
  pair=${2:?gates needs the partition and top netlists}
  top=${3:?gates needs the partition and top netlists}
  shift 3
fi
work=${RESET_WORK:-${CHECK_WORK:-build/own}/reset/$mode}
sim=${SIM:-tools/sim.sh}
models=${CHECK_WORK:-build/own}/models
mkdir -p "$work"

# List the sources: the SRAM model, the cells' models, the design and the bench
if [ $mode = gates ]; then
  scripts/cell_models.sh "$models" || exit 1
fi
{
  echo sim/fakeram7_fault_pkg.sv
  echo sim/fakeram7_64x256.sv
  if [ $mode = gates ]; then
    echo "$models/primitives.v"
    ls "$models"/cells_*.v
    echo "$pair"
    echo "$top"
  else
    echo "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    # Take the RTL list from RESET_RTL where it is given, else from DESIGN_JSON
    if [ -n "${RESET_RTL:-}" ]; then
      cat "$RESET_RTL"
    else
      python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}"
    fi
  fi
  echo tests/reset/reset_tb.sv
} > "$work/files.f" || exit 1

echo "reset: simulating gacrux_ec as $mode in $work"
SIM_TIMEOUT=${SIM_TIMEOUT:-900} "$sim" reset_tb "$work/files.f" "${SEED:-1}" "$@" 2>&1 | tee "$work/sim.log" \
  | grep --line-buffered "^reset: \|FIGURE\|RESET\|rror"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -q "^RESET PASS" "$work/sim.log"; then
  echo "reset: FAIL (simulator exit $status), log in $work/sim.log"
  exit 1
fi
echo "reset: PASS"
