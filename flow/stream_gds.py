#!/usr/bin/env python3
# Stream a layout to GDS

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--empty", default="", help="cells that may stay empty, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with every LEF named here, since the technology's LEF paths would count from the DEF's folder
print(f"stream_gds: reading {args.def_file}")
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: FAIL, no cell {args.top} in the DEF")

# Keep the DEF's wiring and empty every cell that a GDS will fill
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# Let a later copy of a cell replace the earlier one, since a partition's GDS carries the kit's cells again and would double their shapes
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for gds in args.gds:
    print(f"stream_gds: merging {gds}")
    layout.read(gds, merge)

# Write the design's tree alone
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(args.top)
final_top.copy_tree(top)
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
final.write(args.out, save)
print(f"stream_gds: wrote {args.out}")

# Check the written file against the DEF
failures = []
written = db.Layout()
written.read(args.out)
written_top = written.cell(args.top)
allowed = re.compile(args.empty) if args.empty else None
empty = sorted(cell.name for cell in written.each_cell() if cell.is_empty() and not (allowed and allowed.match(cell.name)))
if empty:
    failures.append(f"{len(empty)} cells without layout, such as {', '.join(empty[:5])}")
orphans = [cell.name for cell in written.top_cells() if cell.name != args.top]
if orphans:
    failures.append(f"cells outside {args.top}: {', '.join(orphans[:5])}")

with open(args.def_file) as stream:
    declared = int(re.search(r"^COMPONENTS (\d+) ;", stream.read(), re.M).group(1))
placed = sum(1 for instance in written_top.each_inst() if not instance.cell.name.startswith("VIA_"))
print(f"stream_gds: {placed} cell instances, {declared} components in the DEF")
if placed != declared:
    failures.append(f"{placed} cell instances for {declared} components")

# Compare the top cell's own wires, layer by layer
wire_layers = 0
for info in layout.layer_infos():
    before = db.Region(top.shapes(layout.layer(info)))
    if before.is_empty():
        continue
    wire_layers += 1
    after = db.Region(written_top.shapes(written.layer(info)))
    if before.count() != after.count() or not (before ^ after).is_empty():
        failures.append(f"layer {info} differs: {before.count()} shapes in the DEF, {after.count()} in the GDS")
print(f"stream_gds: top wires on {wire_layers} layers compared")
if wire_layers == 0:
    failures.append("no wire in the top cell")

for failure in failures:
    print(f"stream_gds: {failure}")
print("stream_gds: FAIL" if failures else "stream_gds: pass")
sys.exit(1 if failures else 0)
