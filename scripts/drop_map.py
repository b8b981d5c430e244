#!/usr/bin/env python3
# ==============================================================================
# drop_map.py                  Picture of the supply drop over the die
# ==============================================================================

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Colour scale from low to high drop, and bins without a supply pin
STOPS = [(0, 40, 160), (0, 150, 255), (0, 200, 90), (255, 220, 0), (215, 0, 0)]
EMPTY = (64, 64, 64)
ZOOM = 3

# Glyphs of 5 x 7 pixels, one hex byte a row from the top, drawn at twice that
# size
FONT = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e", "4": "02060a121f0202",
    "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808", "8": "0e11110e11110e", "9": "0e11110f01020c",
    ".": "00000000000c0c", ",": "000000000c0408", "(": "02040808080402", ")": "08040202020408", "-": "0000001f000000",
    "_": "0000000000001f", "/": "00010204081000", "%": "18190204081303", " ": "00000000000000", "m": "00001a15151111",
    "u": "0000111111130d", "A": "0e1111111f1111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111", "I": "0e04040404040e",
    "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111",
    "O": "0e11111111110e", "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e",
    "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "1111110a040404", "Z": "1f01020408101f",
}

parser = argparse.ArgumentParser()
parser.add_argument("voltages", nargs="+", metavar="WORKLOAD/RAIL.voltage.csv",
                    help="voltages of the grid solve at every supply pin; the worst file is drawn")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--def", dest="def_file", default="", help="layout whose DIEAREA bounds the map")
parser.add_argument("--supply", type=float, default=1.20)
parser.add_argument("--bin", type=float, default=8.0, help="edge of a bin in um")
parser.add_argument("--summary", default="", help="report of the drop check, whose drops must match these files")
args = parser.parse_args()

out = Path(args.out)
out.unlink(missing_ok=True)


def fail(text):
    sys.exit(f"drop map: FAIL, {text}")


# ------------------------------------------------------------------------------
# Voltages
# ------------------------------------------------------------------------------

# A ground rail's drop is its voltage, a supply rail's the shortfall
def read(path):
    rail = path.name.split(".")[0]
    ground = rail.upper().startswith(("VSS", "GND"))
    points = []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header is None:
                fail(f"{path} is empty")
            if header != COLUMNS:
                fail(f"{path} does not start with the columns {', '.join(COLUMNS)}")
            for number, row in enumerate(rows, 2):
                if len(row) != len(COLUMNS):
                    fail(f"line {number} of {path} has {len(row)} fields, not {len(COLUMNS)}")
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    fail(f"line {number} of {path} holds a location or voltage that is not a number")
                drop = volts if ground else args.supply - volts
                if not (math.isfinite(x) and math.isfinite(y) and -0.001 <= drop <= args.supply / 2):
                    fail(f"line {number} of {path} gives a drop of {drop:.4f} V, so the file is not of rail {rail}")
                points.append((x, y, drop, row[0]))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not points:
        fail(f"{path} holds no voltages")
    return rail, points


solves = {}
for name in args.voltages:
    path = Path(name)
    rail, points = read(path)
    key = (path.parent.name, rail)
    if key in solves:
        fail(f"two files of {key[0]} {rail}")
    solves[key] = points
worst = {key: max(points, key=lambda point: point[2]) for key, points in solves.items()}

print(f"{'workload':<9} {'rail':<5} {'pins':>7}  {'worst drop':>10}  place")
for (workload, rail), (x, y, drop, instance) in worst.items():
    print(f"{workload:<9} {rail:<5} {len(solves[workload, rail]):7d}  {1e3 * drop:7.2f} mV  {instance} ({x:.1f}, {y:.1f})")

# The check's report must come from the same solve
if args.summary:
    try:
        summary = Path(args.summary).read_text()
    except OSError as error:
        fail(f"cannot read {args.summary}: {error.strerror}")
    for (workload, rail), (_, _, drop, _) in worst.items():
        line = re.search(rf"^{re.escape(workload)}\s+{re.escape(rail)}\s.*?(\d+\.\d+) mV\s+\d+\.\d+%", summary, re.M)
        if not line:
            fail(f"{args.summary} gives no drop for {workload} {rail}")
        if abs(float(line[1]) - 1e3 * drop) > 0.006:
            fail(f"{args.summary} gives {line[1]} mV for {workload} {rail} and the solve {1e3 * drop:.2f} mV, "
                 f"so the report is of another run")
    print(f"summary: {args.summary} gives the same worst drops")

# ------------------------------------------------------------------------------
# Bins over the die
# ------------------------------------------------------------------------------

key = max(worst, key=lambda key: worst[key][2])
points = solves[key]
if args.def_file:
    units, die = 0.0, None
    try:
        with open(args.def_file) as handle:
            for line in handle:
                if found := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                    units = float(found[1])
                if found := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    die = [float(value) / units for value in found.groups()] if units else None
                    break
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error.strerror}")
    if not die:
        fail(f"{args.def_file} gives no UNITS and DIEAREA ahead of its components")
    outside = [point for point in points if not (die[0] <= point[0] <= die[2] and die[1] <= point[1] <= die[3])]
    if outside:
        fail(f"{len(outside)} pins of {key[0]} {key[1]} lie outside the die of {args.def_file}")
else:
    die = [min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points)]

columns = max(1, math.ceil((die[2] - die[0]) / args.bin))
rows = max(1, math.ceil((die[3] - die[1]) / args.bin))
bins = {}
for x, y, drop, _ in points:
    cell = (min(int((x - die[0]) / args.bin), columns - 1), min(int((y - die[1]) / args.bin), rows - 1))
    bins[cell] = max(bins.get(cell, drop), drop)
low, high = min(bins.values()), max(bins.values())


def colour(drop):
    share = min(max((drop - low) / max(high - low, 1e-9), 0.0), 1.0) * (len(STOPS) - 1)
    index = min(int(share), len(STOPS) - 2)
    return tuple(round(a + (b - a) * (share - index)) for a, b in zip(STOPS[index], STOPS[index + 1]))


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

MARGIN = 12
map_left, map_top = MARGIN, MARGIN + 26
map_width, map_height = columns * ZOOM, rows * ZOOM
bar_top = map_top + map_height + 14
labels_top = bar_top + 22
legend_top = labels_top + 24
width, height = map_width + 2 * MARGIN, legend_top + 14 + MARGIN
pixels = bytearray(b"\xff" * (width * height * 3))


def paint(x, y, rgb):
    if 0 <= x < width and 0 <= y < height:
        pixels[3 * (y * width + x):3 * (y * width + x) + 3] = bytes(rgb)


def box(left, top, box_width, box_height, rgb):
    for y in range(top, top + box_height):
        for x in range(left, left + box_width):
            paint(x, y, rgb)


def text(left, top, words, anchor="left"):
    left -= {"left": 0, "centre": 6 * len(words), "right": 12 * len(words)}[anchor]
    for index, char in enumerate(words):
        glyph = bytes.fromhex(FONT.get(char, FONT.get(char.upper(), "1f1f1f1f1f1f1f")))
        for row, bits in enumerate(glyph):
            for column in range(5):
                if bits >> (4 - column) & 1:
                    box(left + 12 * index + 2 * column, top + 2 * row, 2, 2, (0, 0, 0))


# Map with north up, each bin its worst drop
box(map_left - 1, map_top - 1, map_width + 2, map_height + 2, (0, 0, 0))
for row in range(rows):
    line = b"".join(bytes(colour(bins[column, row]) if (column, row) in bins else EMPTY) * ZOOM
                    for column in range(columns))
    for y in range(map_top + (rows - 1 - row) * ZOOM, map_top + (rows - row) * ZOOM):
        start = 3 * (y * width + map_left)
        pixels[start:start + len(line)] = line

# Ring round the worst pin
x, y, drop, instance = worst[key]
centre_x = map_left + round((x - die[0]) / (die[2] - die[0]) * map_width)
centre_y = map_top + map_height - round((y - die[1]) / (die[3] - die[1]) * map_height)
for dy in range(-14, 15):
    for dx in range(-14, 15):
        radius = math.hypot(dx, dy)
        if 8.0 <= radius <= 14.0:
            paint(centre_x + dx, centre_y + dy, (255, 255, 255) if 9.5 <= radius <= 12.5 else (0, 0, 0))

text(MARGIN, MARGIN, f"{key[0].upper()} {key[1].upper()}  WORST DROP {1e3 * drop:.2f} mV AT ({x:.1f}, {y:.1f}) um  "
                     f"BINS OF {args.bin:g} um")

# Colour scale with its ends and middle
box(map_left - 1, bar_top - 1, map_width + 2, 16, (0, 0, 0))
for column in range(map_width):
    box(map_left + column, bar_top, 1, 14, colour(low + (high - low) * column / max(map_width - 1, 1)))
text(map_left, labels_top, f"{1e3 * low:.2f} mV")
text(map_left + map_width // 2, labels_top, f"{1e3 * (low + high) / 2:.2f} mV", "centre")
text(map_left + map_width, labels_top, f"{1e3 * high:.2f} mV", "right")
box(map_left, legend_top, 14, 14, EMPTY)
text(map_left + 22, legend_top, "NO SUPPLY PIN IN THE BIN")

# ------------------------------------------------------------------------------
# PNG
# ------------------------------------------------------------------------------


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


scanlines = b"".join(b"\x00" + bytes(pixels[3 * y * width:3 * (y + 1) * width]) for y in range(height))
out.parent.mkdir(parents=True, exist_ok=True)
out.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                + chunk(b"IDAT", zlib.compress(scanlines, 9)) + chunk(b"IEND", b""))
print(f"drawn: {key[0]} {key[1]}, the worst of {len(worst)}, {columns} x {rows} bins of {args.bin:g} um, "
      f"{1e3 * low:.2f} to {1e3 * high:.2f} mV, {width} x {height} px, {out}")
print("drop map: PASS")
