#!/bin/bash
# Memory BIST on the whole netlist
set -u
cd "$(dirname "$0")/../.."

# Take the routed netlists: run.sh [TOP_NETLIST PARTITION_NETLIST]
top=${1:-build/gacrux_ec/final.v}
pair=${2:-build/ec_pair/final.v}
work=${BIST_WORK:-${CHECK_WORK:-build/own}/bist}
gates=${GATES_WORK:-${CHECK_WORK:-build/own}/gates}
bench=${BENCH_DIR:-tb}
starts=${BIST_STARTS:-random:1 random:2 random:3 ones}
# Name the SRAM that the planted fault must flag (PAIR:BANK or none), then the SRAMs to fault one at a time (all or none)
fault_expect=${FAULT_EXPECT:-5:1}
sram_start=${BIST_SRAM_START:-random:1}
fault_srams=${BIST_FAULT_SRAMS:-all}
pairs=8
banks=2
mkdir -p "$work"
start=$SECONDS
failures=0

fail() {
  echo "bist: FAIL, $1"
  failures=$((failures + 1))
}

# Build the netlist once for every gate-level run
tests/gates/netlist.sh "$top" "$pair" "$gates" || { echo "bist: FAIL, no netlist to simulate"; exit 1; }
{
  cat "$gates/design.f"
  echo "$bench/ec_model_pkg.sv"
  echo "$bench/gacrux_ec_pins.sv"
  echo "$bench/gacrux_ec_tb.sv"
  echo tests/bist/sram_probe.sv
} > "$work/files.f"

# Turn a list of SRAMs (PAIR:BANK) into a flags word
flags_of() {
  local word=0 sram
  if [ "$1" = all ]; then
    word=$(((1 << (pairs * banks)) - 1))
  elif [ "$1" != none ]; then
    for sram in $1; do
      word=$((word | 1 << (banks * ${sram%%:*} + ${sram##*:})))
    done
  fi
  printf '%06x' "$word"
}

# Check one run against the flags that each of its BIST runs must end with: check NAME TEST START FLAGS...
# The bench judges its own run too, and this check also reads the flags it printed and every SRAM's probe.
check() {
  local name=$1 test=$2 start_state=$3
  shift 3
  local expected=("$@")
  local log=$work/$name.log
  local status flags seen_srams=0 begin=$SECONDS plusargs=(+test="$test")
  if [ -n "${fault_sram:-}" ]; then
    plusargs+=(+fault_sram="$fault_sram")
  fi
  echo "bist: $name, ${plusargs[*]}, cells starting $start_state"
  SIM_START=$start_state SIM_TIMEOUT=${SIM_TIMEOUT:-900} tools/sim.sh gacrux_ec_tb "$work/files.f" 1 "${plusargs[@]}" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    grep "BENCH FAIL" "$log" | head -n 5 | sed 's/^/  /'
    fail "$name: the bench did not pass (simulator exit $status), log in $log"
  fi
  mapfile -t flags < <(awk '/BIST done after/ {print $NF}' "$log")
  echo "  $((SECONDS - begin)) s, BIST runs ended with flags ${flags[*]:-none}, expected ${expected[*]}"
  if [ "${flags[*]}" != "${expected[*]}" ]; then
    fail "$name: BIST flags ${flags[*]:-none}, expected ${expected[*]}"
  fi

  # Report each SRAM by pair and bank: the rows that March C- wrote with ones and zeros and read, and its flag in each BIST run
  printf '  %-4s %-4s %-4s %-5s %-4s %-7s %-8s %s\n' pair bank ones zeros read flags expected instance
  while read -r path ones zeros reads; do
    local pair_index bank_index bit word seen="" wanted=""
    if [[ ! $path =~ u_pair([0-9]+)\..*banks\[([0-9]+)\] ]]; then
      fail "$name: SRAM $path is in no partition bank"
      continue
    fi
    pair_index=${BASH_REMATCH[1]}
    bank_index=${BASH_REMATCH[2]}
    bit=$((banks * pair_index + bank_index))
    for word in "${flags[@]}"; do
      if [[ $word =~ ^[0-9a-f]+$ ]]; then
        seen+=$(((16#$word >> bit) & 1))
      else
        seen+=x
      fi
    done
    for word in "${expected[@]}"; do
      wanted+=$(((16#$word >> bit) & 1))
    done
    printf '  %-4s %-4s %-4s %-5s %-4s %-7s %-8s %s\n' "$pair_index" "$bank_index" "$ones" "$zeros" "$reads" "${seen:--}" "$wanted" "$path"
    seen_srams=$((seen_srams + 1))
    if [ "$ones" -ne 64 ] || [ "$zeros" -ne 64 ] || [ "$reads" -ne 64 ]; then
      fail "$name: SRAM of pair $pair_index bank $bank_index did not have every row written with ones and zeros and read"
    fi
  done < <(awk '$1 == "SRAM" && $3 == "ones" {sub(/\.probe$/, "", $2); print $2, $4, $6, $8}' "$log" | sort -V)
  if [ "$seen_srams" -ne $((pairs * banks)) ]; then
    fail "$name: $seen_srams SRAMs reported, expected $((pairs * banks))"
  fi
}

# Run the start-up BIST of the bench's TAP test, which must end clean, then the bench's BIST test, which plants a stuck
# bit in one SRAM and then fails every SRAM at once
for start_state in $starts; do
  check "clean_${start_state/:/}" tap "$start_state" "$(flags_of none)"
  check "fault_${start_state/:/}" bist "$start_state" "$(flags_of "$fault_expect")" "$(flags_of all)"
done

# Plant the stuck bit in each SRAM in turn, from one start state, and require its flag alone
if [ "$fault_srams" = all ]; then
  fault_srams=$(for ((pair_index = 0; pair_index < pairs; pair_index++)); do
    for ((bank_index = 0; bank_index < banks; bank_index++)); do echo "$pair_index:$bank_index"; done
  done)
elif [ "$fault_srams" = none ]; then
  fault_srams=""
fi
for sram in $fault_srams; do
  fault_sram=$sram check "sram${sram/:/_}_${sram_start/:/}" bist "$sram_start" "$(flags_of "$sram")" "$(flags_of all)"
done

echo "bist: $((SECONDS - start)) s in all, logs in $work"
if [ $failures -ne 0 ]; then
  echo "bist: FAIL, $failures problems"
  exit 1
fi
echo "bist: PASS, 16 SRAMs flagged as expected with and without the planted fault, $(echo $fault_srams | wc -w) SRAMs faulted in turn"
