#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, __import__("os").path.dirname(__file__))
import netlist  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(module, partition, macros):
    """Count a level's own cells by Vt, and its partition instances"""
    flavours = Counter()
    partitions = 0
    for cell, name, _ in module.instances:
        match = netlist.CELL.match(cell)
        if match:
            if not PHYSICAL.match(match.group(1)):
                flavours[match.group(2)] += 1
        elif cell == partition:
            partitions += 1
        elif not any(re.fullmatch(pattern, cell) for pattern in macros):
            raise netlist.NetlistError(f"{module.name}: instance {name} of unknown cell {cell}")
    return flavours, partitions


def share(flavours):
    total = sum(flavours.values())
    return 100.0 * flavours["SL"] / total if total else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", required=True, help="partition netlist")
    parser.add_argument("--top", required=True, help="top-level netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=["fakeram7_.*"], help="macro cell pattern")
    arguments = parser.parse_args()

    # Read both levels
    try:
        print(f"vt_share: reading {arguments.pair}", flush=True)
        pair_modules = netlist.read(arguments.pair)
        print(f"vt_share: reading {arguments.top}", flush=True)
        top_modules = netlist.read(arguments.top)
        if len(pair_modules) != 1 or len(top_modules) != 1:
            raise netlist.NetlistError("each netlist must hold exactly one module")
        (pair_name, pair), = pair_modules.items()
        (_, top), = top_modules.items()
        pair_cells, nested = count_cells(pair, pair_name, arguments.macro)
        top_cells, copies = count_cells(top, pair_name, arguments.macro)
    except (OSError, netlist.NetlistError) as error:
        print(f"vt_share: FAIL, {error}")
        return 1
    if nested or copies == 0 or not pair_cells or not top_cells:
        print(f"vt_share: FAIL, found {copies} partitions in the top and {sum(pair_cells.values())} partition cells")
        return 1

    # Tabulate each level and the whole
    whole = Counter()
    for _ in range(copies):
        whole.update(pair_cells)
    whole.update(top_cells)
    rows = [(f"{pair_name} (each of {copies})", pair_cells), (f"{top.name} own cells", top_cells), ("whole design", whole)]
    print(f"{'level':28} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>8}")
    failed = False
    for label, flavours in rows:
        percent = share(flavours)
        over = percent > arguments.limit
        failed |= over
        print(f"{label:28} {sum(flavours.values()):8} {flavours['R']:8} {flavours['L']:8} {flavours['SL']:8} "
              f"{percent:8.2f}{'  over the limit' if over else ''}")
    print(f"FIGURE slvt_share_percent {share(whole):.2f}")
    verdict = "FAIL" if failed else "PASS"
    print(f"vt_share: {verdict}, SLVT limit {arguments.limit:.0f}% at each level and in the whole design")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
