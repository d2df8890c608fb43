#!/bin/bash
# Partition benches of the release 1.2 corrections at two, three and four banks
set -u
cd "$(dirname "$0")/../.."

# Run both benches on an RTL folder: run.sh [RTL_FOLDER], by default the patched RTL
rtl=${1:-${RTL_DIR:-build/mend/src/rtl}}
work=${BANKS_CHECK_WORK:-${CHECK_WORK:-build/mend/checks}/banks}
mkdir -p "$work"
failures=0

echo "banks: frame phase, Case A, Case B and the first frame after reset"
BANKS_WORK="$work/phase" tests/banks/phase.sh "$rtl" || failures=$((failures + 1))
echo "banks: change of ERR_DELAY"
DELAY_WORK="$work/delay" tests/banks/delay.sh "$rtl" || failures=$((failures + 1))

if [ $failures -ne 0 ]; then
  echo "banks: FAIL, $failures of the two benches failed"
  exit 1
fi
echo "banks: PASS"
