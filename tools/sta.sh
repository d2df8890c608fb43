#!/bin/bash
# Static timing wrapper
set -u

# Run a timing script on its own: tools/sta.sh SCRIPT
# The script reads its inputs from the environment and sets its exit status.
if [ $# -ne 1 ]; then
  echo "sta.sh: usage: sta.sh SCRIPT" >&2
  exit 2
fi
exec timeout "${STA_TIMEOUT:-900}" laypnr -exit -no_splash -threads "${STA_THREADS:-4}" "$1"
