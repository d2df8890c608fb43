#!/usr/bin/env python3
# SRAM corner derates

import gzip
import math
import os
import re
from multiprocessing import Pool

import numpy as np

LIBRARIES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
VTS = ("RVT", "LVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
CHECKS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling")
FLOPS = ("DFF", "SDF")
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")

# Model uncertainty on top of the cells' trend, and the sign-off floor for a typical-only view
MODEL_MARGIN = 0.05
TYPICAL_ONLY = 0.10

# Ignore check values near zero, whose ratios say nothing of the trend
MIN_CHECK_PS = 5.0

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type|when)\s*:\s*"?([^";]*)"?\s*;')
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def say(text=""):
    print(text, flush=True)


def library_path(group, vt, corner):
    path = os.path.join(LIBRARIES, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{GROUPS[group]}.lib")
    return path if os.path.exists(path) else path + ".gz"


# Read every timing table of a library, keyed by cell, pin, arc and table
def read_tables(path):
    opener = gzip.open if path.endswith(".gz") else open
    tables = {}
    seen = {}
    stack, cell, pin, arc, table = [], None, None, None, None
    with opener(path, "rt") as lines:
        for line in lines:
            group = GROUP.match(line)
            if group:
                name, argument = group.groups()
                stack.append(name)
                if name == "cell":
                    cell = argument
                elif name == "pin":
                    pin = argument
                elif name == "timing":
                    arc = {"tables": {}}
                elif name in TABLES and arc is not None:
                    table = name
                    arc["tables"][table] = []
                continue
            if line.strip() == "}":
                name = stack.pop()
                if name == "timing":
                    key = (cell, pin, arc.get("related_pin"), arc.get("timing_type", "combinational"), arc.get("when", ""))
                    count = seen[key] = seen.get(key, -1) + 1
                    for name, text in arc["tables"].items():
                        tables[key + (name, count)] = parse_table("".join(text))
                    arc = None
                elif name in TABLES:
                    table = None
                continue
            if table is not None:
                arc["tables"][table].append(line)
            elif arc is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    arc[attribute.group(1)] = attribute.group(2).strip()
    return path, tables


def parse_table(text):
    index = re.findall(r'index_\d\s*\(\s*"([^"]*)"', text)
    values = re.search(r"values\s*\((.*)\)", text, re.S).group(1)
    return tuple(index), np.array([float(value) for value in NUMBER.findall(values)])


def statistics(ratios):
    ratios = np.asarray(ratios)
    low, median, high = np.percentile(ratios, [5, 50, 95])
    return median, low, high, len(ratios)


def line(label, figures):
    median, low, high, count = figures
    return f"  {label}: median {median:.3f}, 5% to 95% {low:.3f} to {high:.3f}, {count} points"


def up(value):
    return math.ceil(round(value * 100, 6)) / 100


def down(value):
    return math.floor(round(value * 100, 6)) / 100


say("reading the kit's RVT, LVT and SLVT libraries at SS, TT and FF")
paths = {(group, vt, corner): library_path(group, vt, corner) for group in GROUPS for vt in VTS for corner in CORNERS}
with Pool(int(os.environ.get("THREADS", "4"))) as pool:
    read = dict(pool.map(read_tables, sorted(set(paths.values()))))
libraries = {key: read[path] for key, path in paths.items()}

# Pair each table with its twin at TT
ratios = {corner: {"delay first point": [], "delay table": [], "setup": [], "hold": []} for corner in ("SS", "FF")}
skipped = 0
for (group, vt, corner), tables in libraries.items():
    if corner == "TT":
        continue
    typical = libraries[(group, vt, "TT")]
    for key, (index, values) in tables.items():
        cell, _, _, timing_type = key[:4]
        if key not in typical or typical[key][0] != index or typical[key][1].shape != values.shape:
            skipped += 1
            continue
        base = typical[key][1]
        if key[5].startswith("cell_") and timing_type not in CHECKS:
            if base[0] > 0:
                ratios[corner]["delay first point"].append(values[0] / base[0])
            kept = base > 0
            ratios[corner]["delay table"].extend(values[kept] / base[kept])
        elif timing_type in CHECKS and cell.startswith(FLOPS):
            kept = base >= MIN_CHECK_PS
            ratios[corner][timing_type.split("_")[0]].extend(values[kept] / base[kept])
say(f"  {sum(len(tables) for tables in libraries.values())} tables, {skipped} without a matching TT table")

buffer = ("BUFx4_ASAP7_75t_R", "Y", "A", "combinational", "", "cell_rise", 0)
first = {corner: libraries[("INVBUF", "RVT", corner)][buffer][1][0] for corner in CORNERS}
say(f"  BUFx4_ASAP7_75t_R rise at its first point: SS {first['SS']:.1f}, TT {first['TT']:.1f}, FF {first['FF']:.1f} ps")

trend = {}
for corner in ("SS", "FF"):
    say(f"{corner} against TT")
    for label, values in ratios[corner].items():
        trend[corner, label] = statistics(values)
        say(line(label, trend[corner, label]))

# Scale by the trend, and keep at least the typical-only floor
say("SRAM factors")
say("  corner  late delay  early delay  setup check  hold check")
factors = {"TT": (1 + TYPICAL_ONLY, 1 - TYPICAL_ONLY, 1 + TYPICAL_ONLY, 1 + TYPICAL_ONLY)}
for corner in ("SS", "FF"):
    delay = trend[corner, "delay table"][0]
    setup = trend[corner, "setup"][0]
    hold = trend[corner, "hold"][0]
    factors[corner] = (
        up(max(delay * (1 + MODEL_MARGIN), 1 + TYPICAL_ONLY)),
        down(min(delay * (1 - MODEL_MARGIN), 1 - TYPICAL_ONLY)),
        up(max(setup * (1 + MODEL_MARGIN), 1 + TYPICAL_ONLY)),
        up(max(hold * (1 + MODEL_MARGIN), 1 + TYPICAL_ONLY)),
    )
factors["SS+FF"] = (factors["SS"][0], factors["FF"][1], factors["SS"][2], factors["FF"][3])
for corner in ("SS", "TT", "FF", "SS+FF"):
    say(f"  {corner:6}  {factors[corner][0]:10.2f}  {factors[corner][1]:11.2f}  {factors[corner][2]:11.2f}  {factors[corner][3]:10.2f}")

SRAM_CLOCK_TO_OUTPUT = 218.0
SRAM_CHECK = 50.0
say("SRAM figures at each corner")
for corner in ("SS", "TT", "FF"):
    late, early, setup, hold = factors[corner]
    say(f"  {corner}: clock to output {early * SRAM_CLOCK_TO_OUTPUT:.0f} to {late * SRAM_CLOCK_TO_OUTPUT:.0f} ps, "
        f"setup {setup * SRAM_CHECK:.1f} ps, hold {hold * SRAM_CHECK:.1f} ps")
say("done")
