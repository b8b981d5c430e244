#!/usr/bin/env python3
# ==============================================================================
# ir_peak.py                   Drop and current density at a peak
# ==============================================================================

import argparse
import collections
import csv
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"
SCRIPT = Path(__file__).resolve().with_suffix(".tcl")

SUPPLY = 1.20
SCALE = 1.25
DROP_LIMIT = 0.02 * SUPPLY
DENSITY_SHARE = 0.70

# Energy of each macro per cycle at 115 MHz, the kit's typical figures: a
# read in every imaging cycle, a write in every cycle of the all-write
# element of March C-
MACRO_MW = {"imaging": 68.9e-12 * 115e6 * 1e3, "mbist": 80.0e-12 * 115e6 * 1e3}
MACRO_TEXT = {"imaging": "68.9 pJ a read", "mbist": "80.0 pJ a write"}

# Scope of the netlist in the activity dump, and the share of pins that it
# must annotate
SCOPE = "tfm_activity_tb/bench/dut"
COVERAGE = 0.95

GRID = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--spef", default="")
parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the place-and-route tool")
parser.add_argument("--out", required=True)
parser.add_argument("--workload", choices=sorted(MACRO_MW), default="imaging")
parser.add_argument("--activity", default="", help="VCD of the imaging window")
parser.add_argument("--scope", default=SCOPE)
parser.add_argument("--edit", default="", help="Tcl sourced after the database is read, for the bad case")
args = parser.parse_args()

if args.workload == "imaging" and not args.activity:
    sys.exit("FAIL: the imaging workload needs --activity")
for path in (args.db, args.sdc) + ((args.spef,) if args.spef else ()) + ((args.activity,) if args.activity else ()):
    if not Path(path).is_file():
        sys.exit(f"FAIL: {path} is missing")
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
(out / "power.json").unlink(missing_ok=True)

# ------------------------------------------------------------------------------
# Solve
# ------------------------------------------------------------------------------

environment = dict(os.environ, IR_DB=str(Path(args.db).resolve()), IR_SDC=str(Path(args.sdc).resolve()),
                   IR_SPEF=str(Path(args.spef).resolve()) if args.spef else "", IR_OUT=str(out.resolve()),
                   IR_SCALE=str(SCALE), IR_MACRO_MW=str(MACRO_MW[args.workload]), IR_WORKLOAD=args.workload,
                   IR_ACTIVITY=str(Path(args.activity).resolve()) if args.activity else "", IR_SCOPE=args.scope,
                   IR_EDIT=str(Path(args.edit).resolve()) if args.edit else "")
command = f"{args.pnr} {shlex.quote(str(SCRIPT))}"
print(command)
result = subprocess.run(command, shell=True, env=environment, stdout=subprocess.PIPE,
                        stderr=subprocess.STDOUT, text=True)
(out / "ir_peak.log").write_text(result.stdout)
errors = [line for line in result.stdout.splitlines() if re.match(r"\[ERROR|Error:", line)]
if result.returncode != 0 or errors or "IR DONE" not in result.stdout:
    for line in errors[:10]:
        print(f"  {line}")
    sys.exit(f"FAIL: the grid solve ended with {result.returncode}; see {out / 'ir_peak.log'}")
workload = re.search(r"^WORKLOAD macros (\d+) (\S+) W cells (\S+) W scale (\S+) total (\S+) W$", result.stdout, re.M)
if not workload or int(workload[1]) != 16:
    sys.exit("FAIL: the workload line is missing or counts other than 16 macros")
macro_figures = re.search(r"^MACROS kit (\d+) own (\d+)$", result.stdout, re.M)
if not macro_figures:
    sys.exit("FAIL: the macro line is missing")

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# The reader stops at a line that it cannot parse. A warning of its own, or
# a line of the annotation count that is not read here, fails the check too,
# because the power would then rest on activity that no run measured.
split = None
if args.workload == "imaging":
    block = re.search(r"^ACTIVITY .*?\n(.*?)^ANNOTATION BEGIN\n(.*?)^ANNOTATION END$", result.stdout, re.M | re.S)
    if not block:
        sys.exit("FAIL: the activity was not read")
    warnings = [line for line in block[1].splitlines() if re.match(r"\[(WARNING|ERROR)", line)]
    if warnings:
        for line in warnings[:10]:
            print(f"  {line}")
        sys.exit("FAIL: the activity reader warned")
    counts = {}
    for line in block[2].splitlines():
        words = line.split()
        if len(words) != 2 or not words[1].isdigit():
            sys.exit(f"FAIL: cannot read annotation line '{line}'")
        counts[words[0]] = int(words[1])
    pins = sum(counts.values())
    annotated = pins - counts.get("unannotated", 0)
    if not pins or set(counts) - {"vcd", "unannotated"}:
        sys.exit(f"FAIL: annotation counts {counts} are not those of one dump")
    print(f"activity: {args.activity}, scope {args.scope}")
    print(f"  {annotated} of {pins} pins annotated ({100.0 * annotated / pins:.2f}%, at least {100 * COVERAGE:.0f}%)")
    if annotated < COVERAGE * pins:
        sys.exit(f"FAIL: the activity annotates fewer than {100 * COVERAGE:.0f}% of the pins")
    try:
        report = json.loads((out / "power.json").read_text())
        split = {name: 1e3 * float(report[name]["total"]) for name in ("Sequential", "Clock", "Combinational")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL: cannot read the power groups of {out / 'power.json'}: {error}")

# ------------------------------------------------------------------------------
# Limits of the technology LEF
# ------------------------------------------------------------------------------

# Routing layers give mA per um of width, cut layers mA per um2 of cut
limits, kinds, layer = {}, {}, None
for line in TECH_LEF.read_text().splitlines():
    words = line.split()
    if words[:1] == ["LAYER"] and len(words) == 2:
        layer = words[1]
    elif layer and words[:1] == ["TYPE"]:
        kinds[layer] = words[1]
    elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
        limits[layer] = float(words[2])

# ------------------------------------------------------------------------------
# Supply shapes
# ------------------------------------------------------------------------------

wires = collections.defaultdict(list)
vias = collections.defaultdict(list)
for line in (out / "shapes.txt").read_text().splitlines():
    words = line.split()
    if words[0] == "wire" and len(words) == 7:
        box = tuple(map(float, words[3:7]))
        wires[(words[1], words[2])].append(box)
    elif words[0] == "via" and len(words) == 10:
        box = tuple(map(float, words[6:10]))
        metals = frozenset(words[5].split(","))
        vias[(words[1], metals)].append((box, words[2], int(words[3]), float(words[4])))
    else:
        sys.exit(f"FAIL: cannot read shape line '{line}'")


def buckets(boxes):
    index = collections.defaultdict(list)
    for item in boxes:
        box = item[0] if isinstance(item[0], tuple) else item
        for gx in range(int(box[0] // GRID), int(box[2] // GRID) + 1):
            for gy in range(int(box[1] // GRID), int(box[3] // GRID) + 1):
                index[(gx, gy)].append(item)
    return index


wire_index = {key: buckets(boxes) for key, boxes in wires.items()}
via_index = {key: buckets(items) for key, items in vias.items()}


def inside(box, x, y):
    return box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3


# ------------------------------------------------------------------------------
# Drop and density per rail
# ------------------------------------------------------------------------------

failed = False
worst_ratio = {}
macro_mw, cell_mw = float(workload[2]) * 1e3, float(workload[3]) * 1e3
print(f"workload {args.workload}: {workload[1]} macros {macro_mw:.1f} mW, cells {cell_mw:.1f} mW, "
      f"x{float(workload[4]):.2f} = {float(workload[5]) * 1e3:.1f} mW")
if split:
    print(f"  macros: {macro_figures[1]} at {MACRO_TEXT[args.workload]} per cycle, {macro_figures[2]} at their own "
          f"higher figure from the activity. Both rest on the kit's typical figures, so the macro power is an estimate.")
    print("  cells from the activity: " + ", ".join(f"{name.lower()} {power:.1f} mW" for name, power in split.items()))
else:
    print(f"  macros: {macro_figures[1]} at {MACRO_TEXT[args.workload]} per cycle, the kit's typical figure, "
          f"so the macro power is an estimate")
print(f"{'rail':<5} {'worst drop':>11} {'limit':>8}  place")
for rail in ("VDD", "VSS"):
    with open(out / f"{rail}.voltage.csv") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"FAIL: no voltages for {rail}")
    drops = [(SUPPLY - float(row["Voltage"]) if rail == "VDD" else float(row["Voltage"]), row) for row in rows]
    drop, row = max(drops, key=lambda item: item[0])
    print(f"{rail:<5} {1e3 * drop:8.2f} mV {1e3 * DROP_LIMIT:5.1f} mV  {row['Instance']} "
          f"({float(row['X location']):.1f}, {float(row['Y location']):.1f})")
    failed |= drop > DROP_LIMIT

    unmatched = 0
    with open(out / f"{rail}.em.csv") as handle:
        for row in csv.DictReader(handle):
            layer_a, layer_b = row["Node0 Layer"], row["Node1 Layer"]
            xa, ya = float(row["Node0 X location"]), float(row["Node0 Y location"])
            xb, yb = float(row["Node1 X location"]), float(row["Node1 Y location"])
            current = abs(float(row["Current"])) * 1e3
            cell = (int(xa // GRID), int(ya // GRID))
            if layer_a == layer_b:
                candidates = [box for box in wire_index.get((rail, layer_a), {}).get(cell, [])
                              if inside(box, xa, ya) and inside(box, xb, yb)]
                if not candidates:
                    unmatched += 1
                    continue
                box = max(candidates, key=lambda box: min(box[2] - box[0], box[3] - box[1]))
                width = box[3] - box[1] if abs(ya - yb) < abs(xa - xb) else box[2] - box[0]
                key, density, area = layer_a, current / width, 0.0
            else:
                candidates = [item for item in via_index.get((rail, frozenset((layer_a, layer_b))), {}).get(cell, [])
                              if inside(item[0], xa, ya)]
                if not candidates:
                    unmatched += 1
                    continue
                _, key, cuts, area = max(candidates, key=lambda item: item[2])
                density = current / cuts / area
            ratio = density / (DENSITY_SHARE * limits[key])
            if ratio > worst_ratio.get(key, (0.0,))[0]:
                worst_ratio[key] = (ratio, density, rail, xa, ya, area)
    if unmatched:
        print(f"{rail}: {unmatched} pieces of the solve match no supply shape, so their density is unknown")
        failed = True

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# A cut's figure also shows as current per cut, since kits differ in how
# they state the limit of a cut layer
print(f"{'layer':<10} {'worst density':>16} {'70% of LEF':>14} {'ratio':>7} {'per cut':>10}  place")
for key in sorted(worst_ratio, key=lambda name: list(limits).index(name)):
    ratio, density, rail, x, y, area = worst_ratio[key]
    unit = "mA/um" if kinds[key] == "ROUTING" else "mA/um2"
    per_cut = f"{density * area:7.4f} mA" if area else ""
    print(f"{key:<10} {density:9.4f} {unit:<6} {DENSITY_SHARE * limits[key]:7.3f} {unit:<6} {ratio:7.3f} {per_cut:>10}  "
          f"{rail} ({x:.1f}, {y:.1f})")
    failed |= ratio > 1.0

if failed:
    print("ir peak: FAIL")
    sys.exit(1)
print("ir peak: PASS")
