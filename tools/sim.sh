#!/bin/bash
# Simulator wrapper
set -u

# Run a testbench in four states: tools/sim.sh TOP FILE_LIST SEED [+PLUSARG ...]
# Timing paths and checks are off, so netlists run with the kit's cell models at zero delay
# SIM_START=random:N starts every cell's state element at random from seed N, and ones at 1; by default they start unknown
if [ $# -lt 3 ]; then
  echo "sim.sh: usage: sim.sh TOP FILE_LIST SEED [+PLUSARG ...]" >&2
  exit 2
fi
top=$1
list=$2
seed=$3
shift 3
start=()
case ${SIM_START:-} in
  "") ;;
  ones) start=(-initreg 1) ;;
  random:[0-9]*) start=(-initreg "$SIM_START") ;;
  *) echo "sim.sh: SIM_START must be random:N or ones, not $SIM_START" >&2; exit 2 ;;
esac
exec timeout "${SIM_TIMEOUT:-900}" poppy sim -f "$list" --top "$top" --seed "$seed" \
  --threads "${SIM_THREADS:-4}" -nospecify "${start[@]}" "$@"
