#!/usr/bin/env python3
# ==============================================================================
# spare_report.py              Spare cells used and left, by kind and region
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of a layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Sets are placed column by column, west to east, each column with one set
# in the upper and lower pair channels and three in the middle band
PLACES = ["channel A", "channel B", "middle, low", "middle, centre", "middle, high"]


def fail(message):
    sys.exit(f"spare report: FAIL: {message}")


with open(args.def_file) as handle:
    text = handle.read()

components = text[text.find("\nCOMPONENTS"):text.find("\nEND COMPONENTS")]
nets = text[text.find("\nNETS"):text.find("\nEND NETS")]
if not components or not nets:
    fail(f"{args.def_file} has no COMPONENTS or NETS section")

spares = {}
for name, master in re.findall(r"^\s*-\s+(spare_\d+_\w+?)\s+(sg13g2_\w+)", components, flags=re.M):
    match = re.fullmatch(r"spare_(\d+)_(nand2|nor2|inv|mux2|buf)_\d+|spare_(\d+)_(flop)", name)
    if match:
        index = int(match[1] or match[3])
        spares[name] = (index, master)
if not spares:
    fail("no spare cells in the DEF")

# A spare is in use when its output drives a net
outputs = {"Y", "X", "Q", "Q_N"}
used = set()
for entry in re.split(r"\n\s*-\s+", nets):
    for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
        if cell in spares and pin in outputs:
            used.add(cell)

by_kind = defaultdict(Counter)
by_region = defaultdict(Counter)
for name, (index, master) in spares.items():
    state = "used" if name in used else "left"
    by_kind[master][state] += 1
    region = f"column {index // len(PLACES)}, {PLACES[index % len(PLACES)]} (set {index})"
    by_region[(index, region)][state] += 1

lines = [f"Spare cells in {args.def_file}", "", f"{'Kind':<18} {'Used':>5} {'Left':>5}"]
for master in sorted(by_kind):
    lines.append(f"{master:<18} {by_kind[master]['used']:>5} {by_kind[master]['left']:>5}")
lines.append(f"{'All':<18} {len(used):>5} {len(spares) - len(used):>5}")
lines += ["", f"{'Region':<36} {'Used':>5} {'Left':>5}"]
for (index, region), counts in sorted(by_region.items()):
    lines.append(f"{region:<36} {counts['used']:>5} {counts['left']:>5}")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
