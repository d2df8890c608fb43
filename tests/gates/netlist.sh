#!/bin/bash
# Whole-design netlist for gate-level simulation
set -u
cd "$(dirname "$0")/../.."

# Write the cell models, the netlists without physical-only cells and their file list: netlist.sh TOP_NETLIST PARTITION_NETLIST OUTPUT_FOLDER
top=${1:?usage: netlist.sh TOP_NETLIST PARTITION_NETLIST OUTPUT_FOLDER}
pair=${2:?usage: netlist.sh TOP_NETLIST PARTITION_NETLIST OUTPUT_FOLDER}
out=${3:?usage: netlist.sh TOP_NETLIST PARTITION_NETLIST OUTPUT_FOLDER}
mkdir -p "$out"
for file in "$top" "$pair"; do
  if [ ! -s "$file" ]; then
    echo "netlist: FAIL, $file is missing or empty"
    exit 1
  fi
done

# Reuse a build of the same inputs
inputs=$(printf 'top %s\npartition %s\nscript %s\n' "$(sha256sum < "$top" | cut -c1-16)" "$(sha256sum < "$pair" | cut -c1-16)" \
  "$(cat "$0" scripts/cell_models.sh | sha256sum | cut -c1-16)")
if [ -s "$out/design.f" ] && [ "$(cat "$out/inputs.txt" 2>/dev/null)" = "$inputs" ]; then
  echo "netlist: up to date in $out"
  exit 0
fi
rm -f "$out/design.f" "$out/inputs.txt"

scripts/cell_models.sh "$out/models" || exit 1

# Drop fillers, decaps and taps, which have no function
physical='^ *(FILLER|FILLERxp5|DECAP[a-z0-9]*|TAPCELL)_ASAP7_75t_[RLS]+ [^ ]+ \(\);$'
grep -v -E "$physical" "$pair" > "$out/ec_pair.v" || exit 1
grep -v -E "$physical" "$top" > "$out/gacrux_ec.v" || exit 1

# Count the partitions and their SRAMs
partitions=$(grep -c -E '^ *ec_pair [^ ]+ \(' "$out/gacrux_ec.v")
srams=$(grep -c -E '^ *fakeram7_64x256 ' "$out/ec_pair.v")
cells=$(grep -c -E '^ *[A-Za-z0-9]+_ASAP7_75t_[RLS]+ ' "$out/ec_pair.v" "$out/gacrux_ec.v" | awk -F: '{print $2}' | paste -sd' ')
echo "netlist: $partitions partitions of $srams SRAMs each, cells per partition and top: $cells"
if [ "$partitions" -ne 8 ] || [ "$srams" -ne 2 ]; then
  echo "netlist: FAIL, expected 8 partitions of 2 SRAMs"
  exit 1
fi

# List the design's sources, to which each bench adds its own
{
  echo sim/fakeram7_fault_pkg.sv
  echo sim/fakeram7_64x256.sv
  echo "$out/models/primitives.v"
  ls "$out"/models/cells_*.v
  echo "$out/ec_pair.v"
  echo "$out/gacrux_ec.v"
} > "$out/design.f"
echo "$inputs" > "$out/inputs.txt"
echo "netlist: PASS, $out/design.f"
