#!/usr/bin/env python3
# Gacrux-EC plan figures

import math
import os
import sys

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

# Trial synthesis of the partition, cells at each bank count
TRIAL_CELLS = {2: 27631, 3: 41011, 4: 52476}
PLANNED_CELLS = 25000
REQUIRED_SRAMS = 24

say("bank count")
BANKS = min(TRIAL_CELLS, key=lambda banks: abs(TRIAL_CELLS[banks] - PLANNED_CELLS))
for banks, cells in TRIAL_CELLS.items():
    say(f"  BANKS {banks}: {cells} cells, {100 * (cells / PLANNED_CELLS - 1):+.1f}% against {PLANNED_CELLS}, "
        f"{5 * banks} segments, {16 * (5 * banks - 6)} echo taps, {8 * banks} SRAMs")
say(f"  chosen BANKS {BANKS}, {8 * BANKS} SRAMs against {REQUIRED_SRAMS} in the requirements")

# Flow's run 9 at this BANKS, RTL of commit 2943655, from the run record Placement at two banks and the
# floorplan's log: cells, their area, the area with scan flops, core, die, spine centre, and the top's cells
BUILT_PAIR_CELLS = 27915
BUILT_SYNTH_AREA = 3762.0
BUILT_CELL_AREA = 4182.6
BUILT_CORE = (140.940, 95.85)
BUILT_DIE = (632.286, 231.66)
BUILT_SPINE_Y = 115.83
BUILT_TOP_CELLS = 6656
BUILT_TOP_CELL_AREA = 1189.0
PAIR_CELLS = BUILT_PAIR_CELLS or TRIAL_CELLS[BANKS]
TOP_CELLS = BUILT_TOP_CELLS or 10000

# Cell area from the first synthesis at BANKS = 3, and the growth when the flow counts flops as scan flops
CELL_AREA = 5701.7 / 41619
SCAN_GROWTH = 5941.0 / 5353.1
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


def outline(cell_area):
    core_w = up((cell_area + sram_area) / UTILIZATION / core_h, X_GRID)
    return core_w, round(core_w + 2 * CORE_MARGIN, 3), round(core_h + 2 * CORE_MARGIN, 3)


def die(pair_w, pair_h):
    return round(4 * pair_w + 5 * CHANNEL, 3), round(2 * pair_h + 2 * CHANNEL + SOUTH_CHANNEL, 3)


say("partition outline")
say(f"  {CELL_AREA:.4f} um2 a cell, {100 * (SCAN_GROWTH - 1):.1f}% more with scan flops")
sram_area = BANKS * SRAM_W * SRAM_H
column_h = BANKS * SRAM_H
core_h = up(column_h + 2 * SRAM_HALO, Y_GRID)
rows = round(core_h / Y_GRID)
derived_cell_area = PAIR_CELLS * CELL_AREA * SCAN_GROWTH
derived_core_w, derived_pair_w, derived_pair_h = outline(derived_cell_area)
derived_die = die(derived_pair_w, derived_pair_h)
say(f"  SRAM area {sram_area:.1f} um2, SRAM column {column_h:.1f} um, core height {core_h:.2f} um, {rows} rows")
say(f"  estimate: cell area {PAIR_CELLS * CELL_AREA:.0f} um2, {derived_cell_area:.0f} um2 with scan flops, "
    f"core needed {(derived_cell_area + sram_area) / UTILIZATION:.0f} um2")
say(f"  estimate: core {derived_core_w:.3f} x {core_h:.2f} um, outline {derived_pair_w:.3f} x {derived_pair_h:.2f} um, "
    f"die {derived_die[0]:.3f} x {derived_die[1]:.2f} um")

cell_area = derived_cell_area
core_w = derived_core_w
if BUILT_CELL_AREA:
    cell_area = BUILT_CELL_AREA
    measured_core_w, _, _ = outline(BUILT_CELL_AREA)
    core_w, core_h = BUILT_CORE
    say(f"  measured: {BUILT_PAIR_CELLS} cells, {BUILT_SYNTH_AREA:.1f} um2, {BUILT_SYNTH_AREA / BUILT_PAIR_CELLS:.4f} um2 a cell, "
        f"{BUILT_CELL_AREA:.1f} um2 with scan flops ({100 * (BUILT_CELL_AREA / BUILT_SYNTH_AREA - 1):.1f}% more)")
    say(f"  measured: core needed {(BUILT_CELL_AREA + sram_area) / UTILIZATION:.0f} um2, core width {measured_core_w:.3f} um, "
        f"built {core_w:.3f} um, {100 * (core_w / derived_core_w - 1):+.1f}% against the estimate")
core_area = core_w * core_h
pair_w = round(core_w + 2 * CORE_MARGIN, 3)
pair_h = round(core_h + 2 * CORE_MARGIN, 3)
column_w = up(SRAM_HALO + SRAM_W + PIN_KEEPOUT, X_GRID)
free_area = core_w * core_h - column_w * column_h
utilization = (cell_area + sram_area) / core_area
say(f"  core {core_w:.3f} x {core_h:.2f} um, outline {pair_w:.3f} x {pair_h:.2f} um, "
    f"utilization {100 * utilization:.1f}%")
say(f"  SRAM column {column_w:.3f} um wide with halo and pin keep-out, "
    f"{100 * sram_area / core_area:.0f}% of the core in SRAMs")
say(f"  lane bands {core_w - column_w:.1f} um long, cell density in the free rows {100 * cell_area / free_area:.1f}%")

# Lay pin slots 0.48 um apart along the north edge, stepping off the M5 straps
pins = 159 + BANKS
M5_STRAP_W, M5_STRAP_STEP, M5_STRAP_OFFSET = 0.12, 1.08, 0.54
slots = []
x = CORE_MARGIN + 1.0
while x < pair_w - CORE_MARGIN - 1.0:
    from_strap = math.fmod(x - CORE_MARGIN - M5_STRAP_OFFSET + 100 * M5_STRAP_STEP, M5_STRAP_STEP)
    if min(from_strap, M5_STRAP_STEP - from_strap) > M5_STRAP_W:
        slots.append(x)
        x += 0.48
    else:
        x += 0.048
say(f"  {pins} pins in {len(slots)} slots, about {pins * (slots[-1] - slots[0]) / (len(slots) - 1):.0f} um of the edge")

say("top level")
die_w, die_h = die(pair_w, pair_h)
if BUILT_DIE:
    say(f"  die from the built outline {die_w:.3f} x {die_h:.2f} um, built {BUILT_DIE[0]:.3f} x {BUILT_DIE[1]:.2f} um")
    die_w, die_h = BUILT_DIE
die_area = die_w * die_h
channel_area = die_area - 8 * pair_w * pair_h
top_cell_area = BUILT_TOP_CELL_AREA or TOP_CELLS * CELL_AREA * SCAN_GROWTH
column_pitch = (die_w - CHANNEL - 4 * pair_w) / 4 + pair_w
say(f"  die {die_w:.3f} x {die_h:.2f} um, {die_area:.0f} um2, column pitch {column_pitch:.2f} um")
say(f"  spine and channels {channel_area:.0f} um2 against {TOP_CELLS} top cells in {top_cell_area:.0f} um2, "
    f"{100 * top_cell_area / channel_area:.1f}%, {CHANNEL * pair_w:.0f} um2 of spine along a column")
PARTITION_HALO = 1.08
halo_free = die_area - 8 * (pair_w + 2 * PARTITION_HALO) * (pair_h + 2 * PARTITION_HALO)
say(f"  outside the partition halos {halo_free:.0f} um2, {100 * top_cell_area / halo_free:.1f}%")
say(f"  south channel {die_w * SOUTH_CHANNEL:.0f} um2, {100 * die_w * SOUTH_CHANNEL / die_area:.1f}% of the die")


def pair_origin(column, row):
    return CHANNEL + column * column_pitch, SOUTH_CHANNEL + row * (pair_h + CHANNEL)


# Clock pins and long wires
spine_y = BUILT_SPINE_Y or SOUTH_CHANNEL + pair_h + CHANNEL / 2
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
spine = math.floor(round(CHANNEL / Y_GRID, 6)) * Y_GRID
spine_tracks = math.floor(spine / 0.036) + math.floor(spine / 0.048) + math.floor(spine / 0.064)
usable = 0.5 * spine_tracks
centre_all = 4 * per_pair_west + shared_ctrl + 4 * per_pair_ctrl + port_tx
centre_split = shared_ctrl + 4 * per_pair_ctrl + port_tx
say(f"  spine {spine:.2f} um, {spine_tracks} horizontal tracks on M2, M4 and M6, about {usable:.0f} usable")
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
    f"{idle:.1f} mW, {100 * idle / full_cells:.1f}% of full load")

# Flip-flops from the cell reports of run 9's synthesis, the top's tck chain taken as part of its count
say("scan")
PAIR_REGISTERS = 4709
TOP_REGISTERS = 2190
pair_chain = PAIR_REGISTERS / 4
say(f"  partition chain {pair_chain:.0f} flops, top clk chain at most {TOP_REGISTERS}, "
    f"{max(pair_chain, TOP_REGISTERS) * 10e-3:.1f} us a load at 100 MHz")
say(f"  registers {100 * PAIR_REGISTERS / PAIR_CELLS:.1f}% of the partition's cells, {100 * FLOP_SHARE:.0f}% in the power figures")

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


BUMP_ORIGIN = (25.0, 25.0)


# Take every bump whose pad overlaps the die, or only those whose pad lies wholly on it
def bump_array(whole_pads=False):
    x0, y0 = BUMP_ORIGIN

    def kept(centre, edge):
        if whole_pads:
            return centre - PAD / 2 >= 0 and centre + PAD / 2 <= edge
        return centre - PAD / 2 < edge and centre + PAD / 2 > 0

    xs = [x0 + BUMP * i for i in range(int(die_w / BUMP) + 2)]
    ys = [y0 + BUMP * j for j in range(int(die_h / BUMP) + 2)]
    sites = [(i, j) for i, x in enumerate(xs) if kept(x, die_w) for j, y in enumerate(ys) if kept(y, die_h)]
    vdd = [(xs[i], ys[j]) for i, j in sites if (i + j) % 2 == 0]
    vss = [(xs[i], ys[j]) for i, j in sites if (i + j) % 2 == 1]
    return vdd, vss


def pad_on_die(bx, by):
    return max(bx - PAD / 2, 0.0), min(bx + PAD / 2, die_w), max(by - PAD / 2, 0.0), min(by + PAD / 2, die_h)


say("bumps")
vdd_bumps, vss_bumps = bump_array()
bump_xs = sorted({x for x, _ in vdd_bumps + vss_bumps})
bump_ys = sorted({y for _, y in vdd_bumps + vss_bumps})
say(f"  origin {BUMP_ORIGIN[0]:.0f}, {BUMP_ORIGIN[1]:.0f} um, {len(bump_xs)} columns by {len(bump_ys)} rows "
    f"(x {bump_xs[0]:.0f} to {bump_xs[-1]:.0f} um, y {bump_ys[0]:.0f} to {bump_ys[-1]:.0f} um): "
    f"{len(vdd_bumps)} VDD, {len(vss_bumps)} VSS")
for bx in bump_xs:
    x_from, x_to, _, _ = pad_on_die(bx, bump_ys[0])
    if x_to - x_from < PAD:
        say(f"  column at x {bx:.0f} um: pad {x_from:.3f} to {x_to:.3f} um on the die, {x_to - x_from:.2f} um of {PAD:.0f}")
for by in bump_ys:
    _, _, y_from, y_to = pad_on_die(bump_xs[0], by)
    if y_to - y_from < PAD:
        say(f"  row at y {by:.0f} um: pad {y_from:.2f} to {y_to:.2f} um on the die, {y_to - y_from:.2f} um of {PAD:.0f}")
whole_vdd, whole_vss = bump_array(whole_pads=True)
say(f"  pads wholly on the die: {len({x for x, _ in whole_vdd + whole_vss})} columns by "
    f"{len({y for _, y in whole_vdd + whole_vss})} rows, {len(whole_vdd)} VDD, {len(whole_vss)} VSS")
corners = {"south-west": (0, 0), "south-east": (len(bump_xs) - 1, 0),
           "north-west": (0, len(bump_ys) - 1), "north-east": (len(bump_xs) - 1, len(bump_ys) - 1)}
say("  corner bumps " + ", ".join(f"{name} {'VDD' if (i + j) % 2 == 0 else 'VSS'}" for name, (i, j) in corners.items()))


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


def spread_mesh(bumps, bump_columns, m9_offsets, m8_pitch, mirrored):
    m7_x = [STITCH / 2 + k * STITCH for k in range(int(die_w / STITCH))]
    m9_x = sorted(x + d for x in bump_columns for d in m9_offsets if M9_W / 2 <= x + d <= die_w - M9_W / 2)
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

    # Join an M7 and an M9 strap at one x through a short piece of M8
    for row in range(ny):
        for k in range(nx - 1):
            dx = max(lines[k + 1][0] - lines[k][0], 0.001)
            link(index[row, k], index[row, k + 1], RHO["M8"] * dx / M8_W)
    for k, (x, layer) in enumerate(lines):
        width = M7_W if layer == "M7" else M9_W
        for row in range(ny - 1):
            link(index[row, k], index[row + 1, k], RHO[layer] * m8_pitch / width)
        if layer == "M7":
            for row in range(ny):
                load[index[row, k]] = density_at(x, m8_y[row], mirrored) * STITCH * m8_pitch

    # Feed the rail's M9 straps under the part of each pad that lies on the die
    fixed = np.zeros(nx * ny, dtype=bool)
    for bx, by in bumps:
        x_from, x_to, y_from, y_to = pad_on_die(bx, by)
        for k, (x, layer) in enumerate(lines):
            if layer == "M9" and x_from <= x <= x_to:
                for row in range(ny):
                    if y_from <= m8_y[row] <= y_to:
                        fixed[index[row, k]] = True
    free = ~fixed
    drop = np.zeros(nx * ny)
    drop[free] = np.linalg.solve(g[np.ix_(free, free)], load[free])
    worst = int(drop.argmax())
    row, k = divmod(worst, nx)
    return drop[worst], (lines[k][0], m8_y[row]), load.sum(), fixed.sum()


def spread_drop(mirrored=MIRRORED_COLUMNS, m8_pitch=M8_PITCH, whole_pads=False, report=False):
    m7_span = strap_drop(sram_density, STITCH, RHO["M7"], M7_W, m8_pitch)
    vdd, vss = bump_array(whole_pads)
    bump_columns = sorted({x for x, _ in vdd + vss})
    worst = 0.0
    for name, bumps in (("VDD", vdd), ("VSS", vss)):
        offsets = M9_OFFSETS if name == "VDD" else tuple(d + M9_SHIFT for d in M9_OFFSETS)
        mesh, (x, y), amps, points = spread_mesh(bumps, bump_columns, offsets, m8_pitch, mirrored)
        total = mesh + m7_span
        worst = max(worst, total)
        if report:
            say(f"  {name}: {len(bumps)} bumps, {1e3 * amps:.0f} mA from {points} feed points, "
                f"M9 and M8 {1e3 * mesh:.2f} mV, M7 between M8 straps {1e3 * m7_span:.2f} mV, "
                f"{100 * total / VDD:.2f}%, worst at {x:.0f}, {y:.0f} um")
    return worst


def share(drop):
    return f"{100 * drop / VDD:.2f}%"


say("top drop with the current spread over the partitions, per rail")
worst_spread = spread_drop(report=True)
say(f"  top worst {share(worst_spread)} against {100 * top_share:.1f}%")
say(f"  without the mirrored column {share(spread_drop(mirrored=()))}")
say(f"  with M8 at {2 * M8_PITCH:.2f} um {share(spread_drop(m8_pitch=2 * M8_PITCH))}")
say(f"  from the bumps whose pads lie wholly on the die {share(spread_drop(whole_pads=True))}")

# Partition outline, placement and M6 supply pins of the layout of commit 290e2c8, whose sign-off run gave each
# partition 23.16 mW at SS. Sign-off draws that current at one node, joined to every M6 pin of the rail on the
# partition's centre line.
BUILT_PAIR = (143.37, 98.28)
BUILT_PAIR_X = (11.982, 167.328, 322.656, 477.984)
BUILT_PAIR_Y = (11.88, 122.04)
PIN_SPAN = (1.08, 142.29)
PIN_Y = {"VDD": [4.32 + 4.32 * k for k in range(22)], "VSS": [2.16 + 4.32 * k for k in range(23)]}
SIGNOFF_PAIR_MW = 23.16

# Via resistance a cut in sign-off, cut size and the cut pitch of the grid's via arrays
CUT_OHM = {"V6": 8.2, "V7": 8.2, "V8": 6.3}
CUT = 0.032
CUT_PITCH = {"V6": 0.078, "V7": 0.078, "V8": 0.114}

# Channel M7 and the M8 and M9 straps, centre lines of each rail as the grid script lays them
M7_CHANNEL = {"VDD": 7.68, "VSS": 2.56}
M8_FIRST = {"VDD": 5.28, "VSS": 2.64}
M9_RAIL_SHIFT = {"VDD": 0.0, "VSS": M9_SHIFT}

# M7 over the partitions: width, pitch, offset of the VSS straps beside each VDD strap (None for none)
M7_PARTITION = (0.544, 10.24, 0.704)


def cuts(layer, width, length):
    pitch = CUT_PITCH[layer]
    return (int((width - CUT) / pitch + 1e-9) + 1) * (int((length - CUT) / pitch + 1e-9) + 1)


def partition_straps(rail, width, pitch, flank, shifts=None):
    centre = BUILT_PAIR[0] / 2
    if shifts is None:
        shifts = [0.0] if rail == "VDD" else [pitch / 2] + ([-flank, flank] if flank else [])
    xs = []
    for shift in shifts:
        x = centre + shift - math.floor((centre + shift - PIN_SPAN[0] - width / 2) / pitch) * pitch
        while x + width / 2 <= PIN_SPAN[1] + 1e-9:
            xs.append(round(x, 4))
            x += pitch
    return sorted(xs)


def partitions():
    # Origin, and whether the row is mirrored about the x axis, so that its pins count from the top edge
    return [(x, y, row == 1) for row, y in enumerate(BUILT_PAIR_Y) for x in BUILT_PAIR_X]


def inside_partition(x, y):
    return any(x0 <= x <= x0 + BUILT_PAIR[0] and y0 <= y <= y0 + BUILT_PAIR[1] for x0, y0, _ in partitions())


def solve(conductance_edges, load, fixed):
    # Jacobi-preconditioned conjugate gradients on the free nodes, with the fed nodes held at zero drop
    a, b, g = (np.array(v) for v in zip(*conductance_edges))
    n = len(load)
    keep = ~(fixed[a] & fixed[b])
    a, b, g = a[keep], b[keep], g[keep]
    diagonal = np.bincount(a, g, n) + np.bincount(b, g, n)
    free = ~fixed

    def apply(v):
        v = np.where(free, v, 0.0)
        out = diagonal * v - np.bincount(a, g * v[b], n) - np.bincount(b, g * v[a], n)
        return np.where(free, out, 0.0)

    x = np.zeros(n)
    r = np.where(free, load, 0.0)
    inverse = np.where(free, 1 / np.maximum(diagonal, 1e-30), 0.0)
    z = inverse * r
    p = z.copy()
    rz = r @ z
    for _ in range(10000):
        q = apply(p)
        step = rz / (p @ q)
        x += step * p
        r -= step * q
        if np.abs(r).max() < 1e-9:
            break
        z = inverse * r
        rz, rz_old = r @ z, rz
        p = z + (rz / rz_old) * p
    return x


def top_mesh(rail, strap=M7_PARTITION, pair_mw=SIGNOFF_PAIR_MW, shifts=None):
    width, pitch, flank = strap
    nodes = {}
    edges = []
    load = []

    def node(layer, x, y):
        key = (layer, round(x, 4), round(y, 4))
        if key not in nodes:
            nodes[key] = len(nodes)
            load.append(0.0)
        return nodes[key]

    def link(p, q, ohm):
        edges.append((p, q, 1 / ohm))

    m8_y = [y for y in np.arange(M8_FIRST[rail], die_h, M8_PITCH) if y + M8_W / 2 <= die_h]
    m9_x = sorted(x + d + M9_RAIL_SHIFT[rail] for x in bump_xs for d in M9_OFFSETS
                  if M9_W / 2 <= x + d + M9_RAIL_SHIFT[rail] <= die_w + M9_W / 2)
    channel_x = list(np.arange(M7_CHANNEL[rail], die_w, STITCH))

    # M7 over each partition, stitched to the pins of the rail, with the load at the centre of each pin
    amps = pair_mw * 1e-3 / VDD
    m8_stops = {y: set(m9_x) for y in m8_y}
    m7_lines = []
    straps = partition_straps(rail, width, pitch, flank, shifts)
    for x0, y0, mirrored in partitions():
        pins = [y0 + (BUILT_PAIR[1] - y if mirrored else y) for y in PIN_Y[rail]]
        rows = [y for y in m8_y if y0 < y < y0 + BUILT_PAIR[1]]
        for x in straps:
            m7_lines.append((x0 + x, sorted(set(pins + rows)), width))
            for y in rows:
                m8_stops[y].add(x0 + x)
        load[node("load", x0, y0)] += amps
        for y in pins:
            centre = node("M6", x0 + BUILT_PAIR[0] / 2, y)
            link(node("load", x0, y0), centre, 1e-4)
            points = sorted(set([x0 + x for x in straps] + [x0 + BUILT_PAIR[0] / 2]))
            for left, right in zip(points, points[1:]):
                link(node("M6", left, y), node("M6", right, y), RHO["M6"] / M6_W * (right - left))
            for x in straps:
                link(node("M6", x0 + x, y), node("M7", x0 + x, y), CUT_OHM["V6"] / cuts("V6", width, M6_W))

    # M7 in the channels, which carries the top's own cells
    channel_nodes = []
    for x in channel_x:
        run = []
        for y in m8_y + [None]:
            if y is not None and not inside_partition(x, y):
                run.append(y)
                continue
            if len(run) > 1:
                m7_lines.append((x, run, M7_W))
                channel_nodes += [node("M7", x, y) for y in run]
                for y in run:
                    m8_stops[y].add(x)
            run = []
    for index in channel_nodes:
        load[index] += top_mw * 1e-3 / VDD / len(channel_nodes)

    for x, ys, strap_width in m7_lines:
        for low, high in zip(ys, ys[1:]):
            link(node("M7", x, low), node("M7", x, high), RHO["M7"] / strap_width * (high - low))
        for y in ys:
            if y in m8_stops:
                link(node("M7", x, y), node("M8", x, y), CUT_OHM["V7"] / cuts("V7", strap_width, M8_W))

    # M8 across the die and M9 under the bumps, fed under the part of each pad on the die
    for y, stops in m8_stops.items():
        stops = sorted(stops)
        for left, right in zip(stops, stops[1:]):
            link(node("M8", left, y), node("M8", right, y), RHO["M8"] / M8_W * (right - left))
    bumps = vdd_bumps if rail == "VDD" else vss_bumps
    fed = []
    for x in m9_x:
        for low, high in zip(m8_y, m8_y[1:]):
            link(node("M9", x, low), node("M9", x, high), RHO["M9"] / M9_W * (high - low))
        for y in m8_y:
            link(node("M9", x, y), node("M8", x, y), CUT_OHM["V8"] / cuts("V8", M9_W, M8_W))
            if any(pad_on_die(bx, by)[0] <= x <= pad_on_die(bx, by)[1] and
                   pad_on_die(bx, by)[2] <= y <= pad_on_die(bx, by)[3] for bx, by in bumps):
                fed.append(node("M9", x, y))

    fixed = np.zeros(len(load), dtype=bool)
    fixed[fed] = True
    drop = solve(edges, np.array(load), fixed)
    pair_nodes = [index for (layer, x, y), index in nodes.items() if layer == "load"]
    worst_pair = max(pair_nodes, key=lambda index: drop[index])
    layer, x0, y0 = next(key for key, index in nodes.items() if index == worst_pair)
    where = (layer, x0 + BUILT_PAIR[0] / 2, y0 + BUILT_PAIR[1] / 2)
    return drop[worst_pair], where, max(drop[channel_nodes]), len(fed), len(straps)


say("top drop at sign-off's loads, per rail")
width, pitch, flank = M7_PARTITION
pair_amps = SIGNOFF_PAIR_MW * 1e-3 / VDD
say(f"  partition {SIGNOFF_PAIR_MW} mW, {1e3 * pair_amps:.1f} mA, drawn at one node joined to the centre of each M6 pin: "
    f"about {1e3 * pair_amps / len(PIN_Y['VDD']):.2f} mA a VDD pin, {1e3 * pair_amps / len(PIN_Y['VSS']):.2f} mA a VSS pin")
v6 = cuts("V6", width, M6_W)
say(f"  M7 over a partition {width} um wide, VDD every {pitch} um on the centre line, VSS half a pitch off and "
    f"{flank} um either side of VDD")
say(f"  stitch arrays: M6 to M7 {v6} cuts, {CUT_OHM['V6'] / v6:.3f} ohm; M7 to M8 {cuts('V7', width, M8_W)} cuts, "
    f"{CUT_OHM['V7'] / cuts('V7', width, M8_W):.3f} ohm; M8 to M9 {cuts('V8', M9_W, M8_W)} cuts")
vdd_pin = pair_amps / len(PIN_Y["VDD"])
vss_pin = pair_amps / len(PIN_Y["VSS"])
say(f"  at the load node: VDD stitch array {1e3 * vdd_pin * CUT_OHM['V6'] / v6:.2f} mV; VSS M6 to the two straps "
    f"beside it {1e3 * vss_pin / 2 * RHO['M6'] / M6_W * (flank - width / 2):.2f} mV and their arrays "
    f"{1e3 * vss_pin / 2 * CUT_OHM['V6'] / v6:.2f} mV")
m7_segment = vdd_pin * M8_PITCH / M6_PITCH * RHO["M7"] / width * M8_PITCH / 8
say(f"  M7 between M8 straps on the centre line about {1e3 * m7_segment:.2f} mV")
results = {}
for rail in ("VDD", "VSS"):
    pair, (_, x, y), cells, points, count = top_mesh(rail)
    results[rail] = pair
    say(f"  {rail}: {count} straps a partition, {points} feed points, partition node {1e3 * pair:.2f} mV "
        f"({share(pair)}) at {x:.1f}, {y:.1f} um, top's M7 in the channels {1e3 * cells:.2f} mV ({share(cells)})")
worst_top = max(results.values())
say(f"  top worst {share(worst_top)} against {100 * top_share:.1f}%")
estimate_vdd = top_mesh("VDD", pair_mw=pair_mw)[0]
say(f"  at the partition's planned {pair_mw:.1f} mW, VDD {share(estimate_vdd)}")
old_vdd = top_mesh("VDD", strap=(1.088, STITCH, None), shifts=[-5.664])[0]
old_vss = top_mesh("VSS", strap=(1.088, STITCH, None), shifts=[-0.544])[0]
say(f"  the grid of commit 290e2c8 (1.088 um, VDD 5.664 um and VSS 0.544 um off the centre line): "
    f"VDD {share(old_vdd)}, VSS {share(old_vss)}")
no_flank = top_mesh("VSS", strap=(width, pitch, None))[0]
say(f"  without the VSS straps beside VDD: VSS {share(no_flank)}")

if pair_drop / VDD > pair_share or max(worst_spread, worst_top) / VDD > top_share:
    say("FAIL: an estimated drop is over its share")
    sys.exit(1)
say("done")
