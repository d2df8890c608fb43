#!/bin/bash
# Clock gating on changed RTL
set -u
cd "$(dirname "$0")/../.."

work=${CHECK_WORK:-build/own}/gating_bad
rtl=${RTL_DIR:-rtl}
mkdir -p "$work"
failures=0

# Copy the RTL with one line changed: variant NAME FILE OLD NEW
variant() {
  local name=$1 file=$2 old=$3 new=$4
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp "$rtl"/*.sv "$work/$name/"
  python3 - "$work/$name/$file" "$old" "$new" <<'PY' || exit 1
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"gating_bad: '{old}' found {text.count(old)} times in {path}, expected once")
open(path, "w").write(text.replace(old, new))
PY
}

# Expect the gating check to fail on a variant, naming the branch that was clocked
expect_fail() {
  local name=$1 branch=$2
  echo "gating_bad: $name"
  if GATING_WORK="$work/$name/run" tests/gating/run.sh "$work/$name" > "$work/$name.log" 2>&1; then
    echo "  the check passed, but must fail"
    failures=$((failures + 1))
  elif ! grep -q "^gating: FAIL, the $branch was clocked in [0-9]* cycles" "$work/$name.log"; then
    echo "  the check failed without the expected message, last lines:"
    tail -n 5 "$work/$name.log" | sed 's/^/  | /'
    failures=$((failures + 1))
  else
    grep "^gating: FAIL, the " "$work/$name.log" | sed 's/^/  /'
  fi
}

# Hold the update branch's clock gate open
update_enable="adapt_enable | frame_processed | coef_busy | (|energy_busy) | ~reset_n"
if grep -q "lms_landing" "$rtl/ec_pair.sv"; then
  update_enable="adapt_enable | frame_processed | coef_busy | (|energy_busy) | (|lms_landing) | ~reset_n"
fi
variant update_open ec_pair.sv ".enable    ($update_enable)," ".enable    (1'b1),"
expect_fail update_open "update branch"

# Hold the datapath's clock gate open
variant datapath_open ec_pair.sv ".enable    (tx_valid_reg | history_live)," ".enable    (1'b1),"
expect_fail datapath_open "datapath"

# Mark only the update's reads of rows 3 and 4 speculative
variant speculative_inverted ec_pair.sv "(decide_row >= 3'd3) & ~lms_here & ~read_config" \
  "(decide_row >= 3'd3) & lms_here & ~read_config"
expect_fail speculative_inverted "row 4 filter read"

# Lose the top bit of the row in the speculative test, so that row 4 is never speculative
variant row_bit_lost ec_pair.sv "read_speculative[bank] = ~gated & (decide_row >= 3'd3)" \
  "read_speculative[bank] = ~gated & ({1'b0, decide_row[1:0]} >= 3'd3)"
expect_fail row_bit_lost "row 4 filter read"

if [ $failures -ne 0 ]; then
  echo "gating_bad: FAIL, $failures changed designs passed"
  exit 1
fi
echo "gating_bad: PASS, the check failed on each changed design"
