#!/usr/bin/env python3
# ==============================================================================
# utilization.py               Utilization of the routed layout
# ==============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
MACRO = os.environ.get("MACRO_NAME") or sys.exit("FAIL: MACRO_NAME, the level's memory macro, is not set")
LEFS = [PLATFORM / "lef" / name for name in ("sg13g2_stdcell.lef", f"{MACRO}.lef")]
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap)_")

# Same target and tolerance as at placement
TARGET = 0.53
TOLERANCE = 0.01

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
args = parser.parse_args()

if not Path(args.def_file).is_file():
    sys.exit(f"FAIL: {args.def_file} is missing")

# ------------------------------------------------------------------------------
# Masters
# ------------------------------------------------------------------------------

masters = {}
for path in LEFS:
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
            masters[name] = [0.0, 0.0, ""]
        elif name and words[:1] == ["CLASS"]:
            masters[name][2] = words[1]
        elif name and words[:1] == ["SIZE"]:
            masters[name][:2] = float(words[1]), float(words[3])
        elif name and words[:2] == ["END", name]:
            name = None

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

text = Path(args.def_file).read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if not units:
    sys.exit("FAIL: the DEF has no UNITS line")
scale = float(units[1])

# The core is the extent of the rows, as the placer takes it
rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
if not rows:
    sys.exit("FAIL: the DEF has no rows")
site_height = masters.get("CoreSite", [0, 3.78])[1]
x1 = min(int(row[0]) for row in rows) / scale
y1 = min(int(row[1]) for row in rows) / scale
x2 = max(int(row[0]) + int(row[3]) * int(row[5]) for row in rows) / scale
y2 = max(int(row[1]) / scale + int(row[4]) * max(int(row[6]) / scale, site_height) for row in rows)
core_area = (x2 - x1) * (y2 - y1)

section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    sys.exit("FAIL: the DEF has no COMPONENTS section")
components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[2], re.M)
if len(components) != int(section[1]):
    sys.exit(f"FAIL: read {len(components)} of {section[1]} components")

areas = {"cells": 0.0, "macros": 0.0, "fill and decap": 0.0}
counts = {key: 0 for key in areas}
for name, master in components:
    if master not in masters:
        sys.exit(f"FAIL: {name} has no LEF master {master}")
    width, height, kind = masters[master]
    key = "macros" if kind == "BLOCK" else "fill and decap" if PHYSICAL_ONLY.match(master) else "cells"
    areas[key] += width * height
    counts[key] += 1

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

utilization = (areas["cells"] + areas["macros"]) / core_area
print(f"core            {x2 - x1:10.2f} x {y2 - y1:.2f} um  {core_area:12.0f} um2")
for key in areas:
    print(f"{key:<15} {counts[key]:10d} instances  {areas[key]:12.0f} um2")
print(f"utilization     {100 * utilization:10.2f} %  (target {100 * TARGET:.0f}% within {100 * TOLERANCE:.0f} point)")
if abs(utilization - TARGET) > TOLERANCE:
    print("utilization: FAIL")
    sys.exit(1)
print("utilization: PASS")
