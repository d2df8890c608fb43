# Windows that sampled drc runs read, and the cells of a change that lie inside them
#
# A report for the records, not a check: it judges nothing and exits 0 once it has read every file.
# Usage: $PYTHON_EXE scripts/drc_windows.py START.def FINAL.def DRC_FOLDER [DRC_FOLDER ...]
# START.def and FINAL.def give the added cells (components of FINAL that START lacks, fill left out).
# Each DRC_FOLDER is the drc folder of one sign-off run, which holds one clipped GDS a window (window*.gds).
# A window's box is taken as the extent of its via layers (V1 to V5, GDS layers 21, 25, 35, 45, 55), which the
# clipping cuts at the window's edge; a window with no via is counted but has no box.
import glob
import re
import sys

import klayout.db as db


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return cells


def units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    sys.exit(f"drc_windows: no UNITS line in {path}")


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    box = None
    for number in (21, 25, 35, 45, 55):
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        extent = region.bbox().to_dtype(layout.dbu)
        box = extent if box is None else box + extent
    return box


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__ or "usage: drc_windows.py START.def FINAL.def DRC_FOLDER [DRC_FOLDER ...]")
    start, final = components(sys.argv[1]), components(sys.argv[2])
    scale = units(sys.argv[2])
    added = {name: value for name, value in final.items()
             if name not in start and not value[0].startswith("FILLER") and not name.startswith("FILLER")}
    boxes = {}
    boxless = 0
    for folder in sys.argv[3:]:
        files = glob.glob(f"{folder}/window*.gds")
        if not files:
            sys.exit(f"drc_windows: no window*.gds in {folder}")
        found = 0
        for path in files:
            box = window_box(path)
            if box is None:
                boxless += 1
                continue
            key = (round(box.left, 1), round(box.bottom, 1))
            if key not in boxes:
                found += 1
            boxes.setdefault(key, box)
        print(f"drc_windows: {folder}: {len(files)} windows, {found} not read by an earlier folder")
    inside = [name for name, (_, x, y) in added.items()
              if any(b.left <= x / scale <= b.right and b.bottom <= y / scale <= b.top for b in boxes.values())]
    print(f"drc_windows: {len(boxes)} distinct windows with a box, {boxless} window files without a via")
    print(f"drc_windows: {len(inside)} of the {len(added)} added cells lie inside a window that was read")
    for name in sorted(set(added) - set(inside)):
        print(f"drc_windows: outside every window read: {name}")


main()
