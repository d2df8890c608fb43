#!/bin/bash
# Simulator wrapper
set -u

# Run a testbench in four states: tools/sim.sh TOP FILE_LIST SEED [+PLUSARG ...]
# Timing paths and checks are off, so netlists run with the kit's cell models at zero delay
if [ $# -lt 3 ]; then
  echo "sim.sh: usage: sim.sh TOP FILE_LIST SEED [+PLUSARG ...]" >&2
  exit 2
fi
top=$1
list=$2
seed=$3
shift 3
exec timeout "${SIM_TIMEOUT:-900}" poppy sim -f "$list" --top "$top" --seed "$seed" \
  --threads "${SIM_THREADS:-4}" -nospecify "$@"
