#!/bin/bash
# Partition bench of the mends at two, three and four banks
set -u
cd "$(dirname "$0")/../.."

# Run the bench on an RTL folder: run.sh [RTL_FOLDER], by default the corrected RTL
rtl=${1:-${RTL_DIR:-build/mend/src/rtl}}
work=${CHECK_WORK:-build/mend/checks}/mends
mkdir -p "$work"

echo "mends: ENERGY after a change of phase, a row write after ADAPT_EN is cleared, a segment gated after a cut frame, a row read while ADAPT_EN is briefly clear"
MENDS_WORK="$work" tests/mends/mends.sh "$rtl"
