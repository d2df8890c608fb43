"""Mark the cells that the clear ECO added on the partition's picture."""

import argparse
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("picture")
parser.add_argument("report", help="the edit report of eco/clear_edit.tcl")
parser.add_argument("--die", nargs=2, type=float, required=True, help="die width and height in um")
parser.add_argument("--resolution", type=float, required=True, help="um a pixel of the picture")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the places of the added cells
places = []
with open(args.report) as report:
    for line in report:
        words = line.split()
        if len(words) >= 4 and "_ASAP7_75t_" in words[1]:
            places.append((float(words[2]), float(words[3])))
if not places:
    raise SystemExit("clear_marks: FAIL, no placed cell in " + args.report)

# The picture centres the die, so its margins are equal
picture = lay.PixelBuffer.read_png(args.picture)
margin_x = (picture.width() - args.die[0] / args.resolution) / 2
margin_y = (picture.height() - args.die[1] / args.resolution) / 2
red = 0xFFFF2020
for x, y in places:
    column = int(margin_x + x / args.resolution)
    row = int(picture.height() - margin_y - y / args.resolution)
    for dx in range(-2, 3):
        for dy in range(-2, 3):
            if 0 <= column + dx < picture.width() and 0 <= row + dy < picture.height():
                picture.set_pixel(column + dx, row + dy, red)
picture.write_png(args.out)
print(f"clear_marks: {len(places)} cells marked in {args.out}")
