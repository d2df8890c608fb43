#!/usr/bin/env bash
# Equivalence of a placed level with its RTL

set -euo pipefail
level=$1
database=$2
shift 2

# Work in the real folder, since the checker refuses a path through a link
# EQUIV_BUILD names another build folder of the level, with its synthesis stages.
build_dir=${EQUIV_BUILD:-build/$level}
work=$(realpath "$build_dir")/equiv
rm -rf "$work"
mkdir -p "$work/in"
echo "== equiv: $level, $database against the RTL, in $work"

# List the slow corner's libraries, SRAM last
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libs+=("$nldm/asap7sc7p5t_$group")
  done
done
libs+=("$nldm/fakeram7_64x256.lib")

# Write the reference without the scan outputs
echo "== equiv: reference"
timeout 600 gatesyn ref --top "$level" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@"

# Write the placed netlist without the chains
echo "== equiv: netlist"
EQUIV_DB=$database EQUIV_NETLIST=$work/in/net.v timeout 600 laypnr -exit -no_splash tools/equiv_netlist.tcl
cp -r "$build_dir/stages" "$work/in/stages"

# An x in the reference may take any value only where the RTL leaves it open
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "hints: ['in/stages']"
  echo "constants: {scan_en: 0}"
  echo "threads: $THREADS"
  echo "budget_wall_s: $EQUIV_TIMEOUT"
} > "$work/job.yaml"

# Prove it; only exit 0 passes
echo "== equiv: check"
cd "$work"
timeout $((EQUIV_TIMEOUT + 120)) eqcheck --config job.yaml
echo "== equiv: $level equivalent"
