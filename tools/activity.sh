#!/bin/bash
# Switching activity from a simulation
set -u

# Record the nets' activity below SCOPE from FROM_NS to TO_NS in a SAIF file, and end the run at TO_NS:
#   tools/activity.sh TOP FILE_LIST SEED SCOPE FROM_NS TO_NS SAIF [+PLUSARG ...]
# SCOPE is a hierarchical path such as bench.dut; SIM_START and the time-out are those of sim.sh.
if [ $# -lt 7 ]; then
  echo "activity.sh: usage: activity.sh TOP FILE_LIST SEED SCOPE FROM_NS TO_NS SAIF [+PLUSARG ...]" >&2
  exit 2
fi
top=$1
list=$2
seed=$3
scope=$4
from_ps=$(( $5 * 1000 ))
to_ps=$(( $6 * 1000 ))
saif=$7
shift 7
if [ "$to_ps" -le "$from_ps" ]; then
  echo "activity.sh: the window ends at $6 ns, not after its start at $5 ns" >&2
  exit 2
fi

# Stop at the window's end, which the simulator reports as a time-out with exit status 1; the run's time step is 1 ps
status_file=$(mktemp)
"$(dirname "$0")/sim.sh" "$top" "$list" "$seed" --activity "$saif" --activity-scope "$scope" \
  --activity-from "$from_ps" -timeout "$to_ps" --status "$status_file" --status-ended "$@"
status=$?
ending=$(sed -n 2p "$status_file")
rm -f "$status_file"
case $ending in
  "timeout "*)
    echo "activity.sh: the run stopped at ${ending#timeout } ps, the window's end"
    exit 0 ;;
  "finish "*)
    echo "activity.sh: the run finished at ${ending#finish } ps, before the window's end at $to_ps ps" >&2
    exit 1 ;;
  *)
    echo "activity.sh: the run ended with status $status (${ending:-no status})" >&2
    exit $(( status == 0 ? 1 : status )) ;;
esac
