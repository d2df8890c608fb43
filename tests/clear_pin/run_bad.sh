#!/bin/bash
# Coefficient clear at the pins, on a lowered bound and on a clear that starts late
set -u
cd "$(dirname "$0")/../.."

work=${CHECK_WORK:-build/clear/checks}/clear_pin_bad
rtl=${RTL_DIR:-build/clear/src/rtl}
mkdir -p "$work"
failures=0

# Expect the check to fail on a bad input, with the bench's clear_pin_cycles failure: expect_fail NAME [RTL] [+PLUSARG]
expect_fail() {
  local name=$1
  shift
  echo "clear_pin_bad: $name"
  if CLEAR_PIN_WORK="$work/$name" tests/clear_pin/run.sh "$@" > "$work/$name.log" 2>&1; then
    echo "  the check passed, but must fail"
    failures=$((failures + 1))
  elif ! grep -q "BENCH FAIL cycle [0-9]*: clear_pin_cycles" "$work/$name"/*.log; then
    echo "  the check failed without the bench's clear_pin_cycles failure, last lines:"
    tail -n 5 "$work/$name.log" | sed 's/^/  | /'
    failures=$((failures + 1))
  else
    grep -h "BENCH FAIL cycle [0-9]*: clear_pin_cycles" "$work/$name"/*.log | head -n 2 | sed 's/^/  /'
  fi
}

# The measured worst, from a run on the patched RTL as it is
echo "clear_pin_bad: measuring the worst clear on the patched RTL"
if ! CLEAR_PIN_WORK="$work/measure" tests/clear_pin/run.sh > "$work/measure.log" 2>&1; then
  tail -n 5 "$work/measure.log" | sed 's/^/  | /'
  echo "clear_pin_bad: FAIL, the check does not pass on the patched RTL, so nothing can be lowered below its worst"
  exit 1
fi
worst=$(sed -n 's/^clear_pin: PASS, worst clear_pin_cycles \([0-9]*\)$/\1/p' "$work/measure.log")
echo "  worst clear_pin_cycles $worst"

# The bound lowered on the command line to two cycles below the measured worst, one read's step
expect_fail lowered_bound "" +clear_pin_bound=$((worst - 2))

# A copy of the patched RTL whose clear lets three write slots pass before its first row, 18 cycles late
name=late_start
rm -rf "$work/$name"
mkdir -p "$work/$name"
cp "$rtl"/*.sv "$work/$name/"
python3 - "$work/$name/ec_pair_clear.sv" <<'PY' || exit 1
import sys
path = sys.argv[1]
text = open(path).read()
old = "  assign write_zero = busy & decide_write & ~bist_sel & reset_n;\n"
new = ("  logic [1:0] late;\n"
       "  always_ff @(posedge clk) late <= !busy ? 2'd3 : (decide_write && late != 2'd0) ? late - 2'd1 : late;\n"
       "  assign write_zero = busy & decide_write & ~bist_sel & reset_n & (late == 2'd0);\n")
if text.count(old) != 1:
    sys.exit(f"clear_pin_bad: the write_zero line found {text.count(old)} times in {path}, expected once")
open(path, "w").write(text.replace(old, new))
PY
expect_fail "$name" "$work/$name"

if [ $failures -ne 0 ]; then
  echo "clear_pin_bad: FAIL, $failures bad inputs passed the check"
  exit 1
fi
echo "clear_pin_bad: pass, the check failed on both bad inputs, as it must"
