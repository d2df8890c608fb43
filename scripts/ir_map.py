#!/usr/bin/env python3
# IR drop map

import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="a voltage file of the sign-off run's ir check, NET.voltage.csv")
parser.add_argument("--supply", type=float, required=True, help="nominal supply in volts")
parser.add_argument("--ground", action="store_true", help="the net is a ground, whose drop is its rise above 0 V")
parser.add_argument("--bin", type=float, default=2.0, help="map pixel in um")
parser.add_argument("--scale", type=float, default=0.0, help="drop in % at the top of the colour scale, 0 for the worst")
parser.add_argument("--zoom", type=int, default=4, help="picture pixels for each map pixel")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the node voltages, finding the columns by their headings
points = []
with open(args.voltages) as stream:
    rows = csv.reader(stream)
    heading = [cell.strip().lower() for cell in next(rows)]
    try:
        x_col = next(i for i, name in enumerate(heading) if name.startswith("x"))
        y_col = next(i for i, name in enumerate(heading) if name.startswith("y"))
        v_col = next(i for i, name in enumerate(heading) if "voltage" in name)
    except StopIteration:
        sys.exit(f"ir_map: FAIL, no x, y and voltage columns in {args.voltages}: {heading}")
    for row in rows:
        if not row:
            continue
        try:
            x, y, volts = float(row[x_col]), float(row[y_col]), float(row[v_col])
        except (ValueError, IndexError):
            sys.exit(f"ir_map: FAIL, unreadable line in {args.voltages}: {row}")
        drop = volts if args.ground else args.supply - volts
        points.append((x, y, 100.0 * drop / args.supply))
if not points:
    sys.exit(f"ir_map: FAIL, no node in {args.voltages}")

# Keep the worst drop in each pixel
x_min = min(p[0] for p in points)
y_min = min(p[1] for p in points)
width = int((max(p[0] for p in points) - x_min) / args.bin) + 1
height = int((max(p[1] for p in points) - y_min) / args.bin) + 1
worst = [[None] * width for _ in range(height)]
for x, y, drop in points:
    column = int((x - x_min) / args.bin)
    row = height - 1 - int((y - y_min) / args.bin)
    if worst[row][column] is None or drop > worst[row][column]:
        worst[row][column] = drop
top = args.scale or max(p[2] for p in points) or 1.0


# Shade from blue at no drop through green and yellow to red at the top of the scale
def colour(drop):
    if drop is None:
        return (255, 255, 255)
    t = max(0.0, min(1.0, drop / top))
    stops = [(0, 0, 160), (0, 170, 0), (240, 220, 0), (220, 0, 0)]
    position = t * (len(stops) - 1)
    low = min(int(position), len(stops) - 2)
    part = position - low
    return tuple(int(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1]))


# Write the picture as an RGB PNG, with a scale bar along the bottom
zoom = args.zoom
bar = 8 * zoom
raw = bytearray()
for row in worst:
    line = bytearray()
    for drop in row:
        line.extend(bytes(colour(drop)) * zoom)
    for _ in range(zoom):
        raw.append(0)
        raw.extend(line)
line = bytearray()
for column in range(width * zoom):
    line.extend(colour(top * column / max(1, width * zoom - 1)))
for _ in range(bar):
    raw.append(0)
    raw.extend(line)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(args.out, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width * zoom, height * zoom + bar, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    stream.write(chunk(b"IEND", b""))

worst_point = max(points, key=lambda p: p[2])
print(f"ir_map: {len(points)} nodes, worst drop {worst_point[2]:.3f}% at ({worst_point[0]:.1f}, {worst_point[1]:.1f}) um, "
      f"scale 0 to {top:.3f}%, {width} x {height} pixels of {args.bin} um, wrote {args.out}")
