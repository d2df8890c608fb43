#!/usr/bin/env python3
# Gacrux-EC plan figures

import math
import sys

import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import numpy as np

X_GRID = 0.054
Y_GRID = 0.27


def up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def say(text=""):
    print(text, flush=True)


# Supply and clock
VDD = 0.63
FREQ = 1.2e9
PERIOD_PS = 1e12 / FREQ

# Partition contents, estimates until RTL freeze
BANKS = 3
PAIR_CELLS = 25000
TOP_CELLS = 10000
CELL_AREA = 0.11
UTILIZATION = 0.54
SRAM_W = 33.25
SRAM_H = 46.8

# Halos and margins
CORE_MARGIN = 1.08
SRAM_HALO = 1.08
PIN_KEEPOUT = 2.16
HOLD_BAND = 6.0
CHANNEL = 12.0
SOUTH_CHANNEL = 12.0

say("partition outline")
sram_area = BANKS * SRAM_W * SRAM_H
cell_area = PAIR_CELLS * CELL_AREA
core_area = (cell_area + sram_area) / UTILIZATION
column_h = BANKS * SRAM_H
core_h = up(column_h + 2 * SRAM_HALO, Y_GRID)
core_w = up(core_area / core_h, X_GRID)
pair_w = round(core_w + 2 * CORE_MARGIN, 3)
pair_h = round(core_h + 2 * CORE_MARGIN, 3)
rows = round(core_h / Y_GRID)
column_w = up(SRAM_HALO + SRAM_W + PIN_KEEPOUT, X_GRID)
free_area = core_w * core_h - column_w * column_h
utilization = (cell_area + sram_area) / (core_w * core_h)
say(f"  SRAM area {sram_area:.1f} um2, cell area {cell_area:.0f} um2")
say(f"  core needed {core_area:.0f} um2, core {core_w:.3f} x {core_h:.2f} um, {rows} rows")
say(f"  outline {pair_w:.3f} x {pair_h:.2f} um, utilization {100 * utilization:.1f}%")
say(f"  SRAM column {column_w:.3f} um wide with halo and pin keep-out")
say(f"  cell density in the free rows {100 * cell_area / free_area:.1f}%")

say("top level")
die_w = round(4 * pair_w + 5 * CHANNEL, 3)
die_h = round(2 * pair_h + 2 * CHANNEL + SOUTH_CHANNEL, 3)
die_area = die_w * die_h
channel_area = die_area - 8 * pair_w * pair_h
top_cell_area = TOP_CELLS * CELL_AREA
column_pitch = pair_w + CHANNEL
say(f"  die {die_w:.3f} x {die_h:.2f} um, {die_area:.0f} um2")
say(f"  spine and channels {channel_area:.0f} um2 against {top_cell_area:.0f} um2 of top cells, "
    f"{100 * top_cell_area / channel_area:.1f}%")
say(f"  south channel {die_w * SOUTH_CHANNEL:.0f} um2, {100 * die_w * SOUTH_CHANNEL / die_area:.1f}% of the die")


def pair_origin(column, row):
    return CHANNEL + column * column_pitch, SOUTH_CHANNEL + row * (pair_h + CHANNEL)


# Clock pins and long wires
spine_y = SOUTH_CHANNEL + pair_h + CHANNEL / 2
centre_x = die_w / 2
pin_x = [pair_origin(c, 0)[0] + pair_w / 2 for c in range(4)]
trunk = die_h - spine_y
branch = max(abs(x - centre_x) for x in pin_x)
say(f"  clock trunk {trunk:.1f} um to the spine centre, {branch:.1f} um along the spine, "
    f"{trunk + branch:.1f} um in all")
west_x = CHANNEL / 2
east_x = die_w - CHANNEL / 2
spine_run = max(pin_x[3] - west_x, east_x - pin_x[0])
vertical = pair_h
ps_per_um = 0.30
longest_spine = spine_run + vertical
say(f"  west or east register to the far spine register {longest_spine:.0f} um, "
    f"about {ps_per_um * longest_spine:.0f} ps of buffered wire")
detour = (pair_h + CHANNEL) + (pair_origin(3, 0)[0] - CHANNEL / 2 - west_x) + (pair_h + CHANNEL) + pair_w / 2
say(f"  west register through an edge channel to column 3 {detour:.0f} um, "
    f"about {ps_per_um * detour:.0f} ps")

say("spine tracks")
per_pair_west = (12 + 1) + (10 + 1) + (14 + 1)
shared_ctrl = 43 + 11 + 1 + 2
per_pair_ctrl = 1 + 34 + 1 + 1 + BANKS + 8
port_tx = 16 + 1
spine_tracks = CHANNEL / 0.036 + CHANNEL / 0.048 + CHANNEL / 0.064
usable = 0.5 * spine_tracks
centre_all = 4 * per_pair_west + shared_ctrl + 4 * per_pair_ctrl + port_tx
centre_split = shared_ctrl + 4 * per_pair_ctrl + port_tx
say(f"  {spine_tracks:.0f} horizontal tracks on M2, M4 and M6, about {usable:.0f} usable")
say(f"  centre cut {centre_all} wires with every west bus in the spine, "
    f"{centre_split} with columns 2 and 3 fed along the edge channels")

say("latency")
say("  echo 13 of 20 cycles, 7 spare; crossing 7 of 12 cycles, 5 spare")

say("power at the peak workload, SS")
SRAM_MW = 6.0
FLOP_SHARE = 0.25
CLOCK_FJ = 1.2
TOGGLE_FJ = 0.9
LOGIC_ACTIVITY = 0.20
FLOP_ACTIVITY = 0.25
LEAK_NW = 40.0


def cell_power(cells):
    flops = FLOP_SHARE * cells
    logic = cells - flops
    energy = flops * (CLOCK_FJ + FLOP_ACTIVITY * TOGGLE_FJ) + logic * LOGIC_ACTIVITY * TOGGLE_FJ
    clock = flops * CLOCK_FJ * 1e-15 * FREQ * 1e3
    dynamic = energy * 1e-15 * FREQ * 1e3
    leakage = cells * LEAK_NW * 1e-6
    return dynamic, clock, leakage


pair_dyn, pair_clock, pair_leak = cell_power(PAIR_CELLS)
pair_cells_mw = pair_dyn + pair_leak
pair_mw = BANKS * SRAM_MW + pair_cells_mw
top_dyn, top_clock, top_leak = cell_power(TOP_CELLS)
WIRE_MW = 0.7
top_mw = top_dyn + top_leak + WIRE_MW
die_mw = 8 * pair_mw + top_mw
say(f"  partition cells {pair_dyn:.1f} mW dynamic ({pair_clock:.1f} mW on clock pins and tree), "
    f"{pair_leak:.1f} mW leakage")
say(f"  partition {pair_mw:.1f} mW, {1e3 * pair_mw / 1e3 / VDD:.1f} mA")
say(f"  top {top_mw:.1f} mW, die {die_mw:.0f} mW, {die_mw / (die_area * 1e-6):.0f} mW/mm2")

say("idle")
full_cells = 8 * pair_cells_mw + top_mw
UNGATED_PAIR_FLOPS = 250
UNGATED_TOP_SHARE = 0.4
REFRESH_DUTY = 0.02
leak_all = 8 * pair_leak + top_leak
ungated = (8 * UNGATED_PAIR_FLOPS + UNGATED_TOP_SHARE * FLOP_SHARE * TOP_CELLS) * CLOCK_FJ * 1e-15 * FREQ * 1e3
refresh = REFRESH_DUTY * (full_cells - leak_all)
idle = leak_all + ungated + refresh
clock_all = 8 * pair_clock + top_clock
say(f"  full load cells {full_cells:.0f} mW, ungated clock alone {clock_all:.0f} mW "
    f"({100 * clock_all / full_cells:.0f}%)")
say(f"  idle: leakage {leak_all:.1f}, ungated branches {ungated:.1f}, refresh {refresh:.1f} mW, "
    f"{100 * idle / full_cells:.1f}% of full load")

say("IR shares")
drop_limit = 0.03 / 1.25
pair_share = 0.010
top_share = drop_limit - pair_share
say(f"  {100 * drop_limit:.1f}% at peak, partition {100 * pair_share:.1f}% "
    f"({1e3 * pair_share * VDD:.1f} mV), top {100 * top_share:.1f}% ({1e3 * top_share * VDD:.1f} mV)")

# Sheet resistance in ohm a square from the RC rules, with M8 and M9 at the sign-off figure
RHO = {"M1": 0.563, "M5": 0.456, "M6": 0.380, "M7": 0.400, "M8": 0.400, "M9": 0.400}

# Partition grid
M5_W, M5_PITCH = 0.12, 2.16
M6_W, M6_PITCH = 0.288, 4.32
RAIL_PITCH = 0.54
RAIL_W = 0.036
STITCH = 10.24

sram_density = SRAM_MW * 1e-3 / VDD / (SRAM_W * SRAM_H)
logic_density = pair_cells_mw * 1e-3 / VDD / (core_w * core_h - BANKS * SRAM_W * SRAM_H)
say(f"  current density over an SRAM {1e6 * sram_density:.2f} uA/um2, over the cells {1e6 * logic_density:.2f}")


def strap_drop(density, band, rho, width, span):
    return density * band * (rho / width) * span * span / 8


say("partition drop, worst place (over an SRAM)")
m6 = strap_drop(sram_density, M6_PITCH, RHO["M6"], M6_W, STITCH)
m5 = strap_drop(sram_density, M5_PITCH, RHO["M5"], M5_W, M6_PITCH)
rail = strap_drop(logic_density, RAIL_PITCH, RHO["M1"], RAIL_W, M5_PITCH)
pair_drop = m6 + m5 + rail
for stitch in (STITCH, 20.48, 30.72):
    drop = strap_drop(sram_density, M6_PITCH, RHO["M6"], M6_W, stitch)
    say(f"  M6 between stitches {stitch:.2f} um apart: {1e3 * drop:.2f} mV, {100 * drop / VDD:.3f}%")
say(f"  M5 {1e3 * m5:.3f} mV, rails {1e3 * rail:.3f} mV")
say(f"  partition total {1e3 * pair_drop:.2f} mV, {100 * pair_drop / VDD:.2f}% against {100 * pair_share:.1f}%")

# Top grid
M7_W = 0.544
M8_W, M8_PITCH = 1.6, 5.28
M9_W = 1.6
M9_OFFSETS = (-15.4, -9.8, -4.2, 1.4, 7.0, 12.6)
M9_SHIFT = 2.8
PAD = 20.0
BUMP = 50.0

say("bumps")
columns = [i for i in range(20) if 25 + BUMP * i + PAD / 2 <= die_w]
bump_rows = [j for j in range(20) if 25 + BUMP * j + PAD / 2 <= die_h]
vdd_bumps = [(i, j) for i in columns for j in bump_rows if (i + j) % 2 == 0]
vss_bumps = [(i, j) for i in columns for j in bump_rows if (i + j) % 2 == 1]
say(f"  {len(columns)} columns by {len(bump_rows)} rows: {len(vdd_bumps)} VDD, {len(vss_bumps)} VSS")


# Column 0 is mirrored so that its SRAMs keep away from the west corners
MIRRORED_COLUMNS = (0,)


def density_at(x, y, mirrored):
    for column in range(4):
        for row in range(2):
            x0, y0 = pair_origin(column, row)
            if x0 <= x < x0 + pair_w and y0 <= y < y0 + pair_h:
                sx = x0 + CORE_MARGIN + SRAM_HALO
                if column in mirrored:
                    sx = x0 + pair_w - CORE_MARGIN - SRAM_HALO - SRAM_W
                sy = y0 + CORE_MARGIN + SRAM_HALO
                if sx <= x < sx + SRAM_W and sy <= y < sy + column_h:
                    return sram_density
                return logic_density
    return top_mw * 1e-3 / VDD / channel_area


def top_mesh(bumps, m9_offsets, m8_pitch, mirrored):
    m7_x = [STITCH / 2 + k * STITCH for k in range(int(die_w / STITCH))]
    m9_x = sorted(25 + BUMP * i + d for i in columns for d in m9_offsets)
    lines = sorted([(x, "M7") for x in m7_x] + [(x, "M9") for x in m9_x])
    m8_y = [m8_pitch / 2 + k * m8_pitch for k in range(int(die_h / m8_pitch))]
    nx, ny = len(lines), len(m8_y)
    index = np.arange(nx * ny).reshape(ny, nx)
    g = np.zeros((nx * ny, nx * ny))
    load = np.zeros(nx * ny)

    # Stamp the straps
    def link(a, b, r):
        g[a, a] += 1 / r
        g[b, b] += 1 / r
        g[a, b] -= 1 / r
        g[b, a] -= 1 / r

    for row in range(ny):
        for k in range(nx - 1):
            dx = lines[k + 1][0] - lines[k][0]
            link(index[row, k], index[row, k + 1], RHO["M8"] * dx / M8_W)
    for k, (x, layer) in enumerate(lines):
        width = M7_W if layer == "M7" else M9_W
        for row in range(ny - 1):
            link(index[row, k], index[row + 1, k], RHO[layer] * m8_pitch / width)
        if layer == "M7":
            for row in range(ny):
                load[index[row, k]] = density_at(x, m8_y[row], mirrored) * STITCH * m8_pitch

    # Feed points under each pad
    fixed = np.zeros(nx * ny, dtype=bool)
    for i, j in bumps:
        bx, by = 25 + BUMP * i, 25 + BUMP * j
        for k, (x, layer) in enumerate(lines):
            if layer == "M9" and abs(x - bx) <= PAD / 2:
                for row in range(ny):
                    if abs(m8_y[row] - by) <= PAD / 2:
                        fixed[index[row, k]] = True
    free = ~fixed
    drop = np.zeros(nx * ny)
    drop[free] = np.linalg.solve(g[np.ix_(free, free)], load[free])
    supplied = load.sum()
    return drop.max(), supplied, fixed.sum()




def top_drop(m8_pitch, mirrored, report):
    m7_span = strap_drop(sram_density, STITCH, RHO["M7"], M7_W, m8_pitch)
    worst = 0.0
    for name, bumps in (("VDD", vdd_bumps), ("VSS", vss_bumps)):
        offsets = M9_OFFSETS if name == "VDD" else tuple(d + M9_SHIFT for d in M9_OFFSETS)
        mesh, amps, points = top_mesh(bumps, offsets, m8_pitch, mirrored)
        total = mesh + m7_span
        worst = max(worst, total)
        if report:
            say(f"  {name}: {1e3 * amps:.0f} mA from {points} feed points, M9 and M8 {1e3 * mesh:.2f} mV, "
                f"M7 between M8 straps {1e3 * m7_span:.2f} mV, {100 * total / VDD:.2f}%")
    return worst


say("top drop, per rail")
worst_top = top_drop(M8_PITCH, MIRRORED_COLUMNS, True)
say(f"  top worst {100 * worst_top / VDD:.2f}% against {100 * top_share:.1f}%")
unmirrored = top_drop(M8_PITCH, (), False)
say(f"  without the mirrored column {100 * unmirrored / VDD:.2f}%")
sparse = top_drop(2 * M8_PITCH, MIRRORED_COLUMNS, False)
say(f"  with M8 at {2 * M8_PITCH:.2f} um {100 * sparse / VDD:.2f}%")

if pair_drop / VDD > pair_share or worst_top / VDD > top_share:
    say("FAIL: an estimated drop is over its share")
    sys.exit(1)
say("done")
