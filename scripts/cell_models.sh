#!/bin/bash
# Cell models for gate-level simulation
set -eu

# Write the kit's RVT models and their LVT and SLVT twins into the folder given, outside the repository
out=${1:?usage: cell_models.sh OUTPUT_FOLDER}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
sources=("$kit"/asap7sc7p5t_*_RVT_TT_*.v)
if [ ${#sources[@]} -ne 5 ] || [ ! -f "${sources[0]}" ]; then
  echo "cell_models: FAIL, expected five model files in $kit" >&2
  exit 1
fi

# Collect the primitives first, since an unnamed instance is read as one only once it is defined.
# Keep the first copy of each, because the kit repeats them in several files.
awk '
  /^primitive / { keep = !($2 in seen); seen[$2] = 1 }
  /^primitive /, /^endprimitive/ { if (keep) print }
' "${sources[@]}" > "$out/primitives.v"

# Write each Vt's models without the primitives, renaming the modules
for vt in R L SL; do
  awk -v vt="$vt" '
    /^primitive /, /^endprimitive/ { next }
    /^module [A-Za-z0-9_]+_ASAP7_75t_R[ (]/ { sub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt) }
    { print }
  ' "${sources[@]}" > "$out/cells_$vt.v"
done

# Add the physical cells that have no function
printf 'module TAPCELL_ASAP7_75t_%s;\nendmodule\n' R L SL > "$out/cells_physical.v"

count=$(grep -c '^module ' "$out"/cells_*.v | awk -F: '{sum += $2} END {print sum}')
echo "cell_models: $count modules in $out"
