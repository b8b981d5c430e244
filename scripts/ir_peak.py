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

import macro_energy

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"
SCRIPT = Path(__file__).resolve().with_suffix(".tcl")

SUPPLY = 1.20
SCALE = 1.25
DROP_LIMIT = 0.02 * SUPPLY
DENSITY_SHARE = 0.70
TAP_TOLERANCE = 0.01
RAILS = ("VDD", "VSS")

# Energy of each macro per cycle, the kit's typical figures: a read in
# every imaging cycle, a write in every cycle of the all-write element of
# March C-. Over the clk period in ns it gives mW.
MACRO, READ_PJ, WRITE_PJ = macro_energy.level_macro()
MACRO_PJ = {"imaging": READ_PJ, "mbist": WRITE_PJ}
MACRO_TEXT = {"imaging": f"{READ_PJ} pJ a read", "mbist": f"{WRITE_PJ} pJ a write"}

# Every window must run clk at the configuration's period
PERIOD_TOLERANCE = 0.001

# Scope of the netlist in each workload's dump, and the share of pins that
# the dump must annotate
SCOPE = {"imaging": "tfm_activity_tb/bench/dut", "mbist": "tfm_net_tb/dut"}
COVERAGE = 0.95

GRID = 50.0

GROUPS = ("Sequential", "Clock", "Combinational", "Macro")

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--spef", default="")
parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the place-and-route tool")
parser.add_argument("--out", required=True)
parser.add_argument("--period", type=float, required=True, help="clk period in ns of the configuration")
parser.add_argument("--activity", action="append", default=[], metavar="WORKLOAD=VCD",
                    help="dump of a workload window, imaging or mbist; once for each workload")
parser.add_argument("--signoff-report", default="", help="sign-off's report.json, whose power figure is the MBIST floor")
parser.add_argument("--edit", default="", help="Tcl sourced after the database is read, for the bad case")
parser.add_argument("--straps", type=int, required=True, help="TopMetal1 straps in each trunk, one source each at a tap")
args = parser.parse_args()

# Printout into the report file as well, line by line, so that a run that
# stops early leaves a report without a verdict
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
report_file = open(out / "report.txt", "w", buffering=1)


class Tee:
    def __init__(self, stream):
        self.stream = stream

    def write(self, text):
        report_file.write(text)
        return self.stream.write(text)

    def flush(self):
        report_file.flush()
        self.stream.flush()


sys.stdout, sys.stderr = Tee(sys.stdout), Tee(sys.stderr)

activities = {}
for item in args.activity:
    workload, _, path = item.partition("=")
    if workload not in MACRO_PJ or not path or workload in activities:
        sys.exit(f"FAIL: --activity {item} is not one dump of {' or '.join(MACRO_PJ)}")
    activities[workload] = path
if not activities:
    sys.exit("FAIL: no workload given")
for path in [args.db, args.sdc, TECH_LEF, *([args.spef] if args.spef else []), *activities.values()]:
    if not Path(path).is_file():
        sys.exit(f"FAIL: {path} is missing")
if not args.period > 0.0:
    sys.exit(f"FAIL: --period {args.period} is no clk period")

# ------------------------------------------------------------------------------
# Clock period of each window
# ------------------------------------------------------------------------------

# The period is measured on the rising edges of clk in the dump itself,
# since a window's power goes with its clock rate
def window_period(workload, path):
    """Mean, shortest and longest clk period in ns and the number of periods, or a reason."""
    scope, stack, header, clock = SCOPE[workload].split("/"), [], [], None
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if words[:1] == ["$enddefinitions"]:
                break
            header.append(line)
            if words[:1] == ["$scope"] and len(words) > 2:
                stack.append(words[2])
            elif words[:1] == ["$upscope"] and stack:
                stack.pop()
            elif words[:1] == ["$var"] and len(words) > 4 and words[4] == "clk" and stack == scope:
                clock = words[3]
        timescale = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", "".join(header))
        if clock is None or not timescale:
            return None, f"the dump holds no clk in {SCOPE[workload]} or no timescale"
        rises, time, level = [], 0, None
        for line in dump:
            if line.startswith("#"):
                time = int(line[1:])
            elif line[:1] in ("0", "1", "x", "z", "X", "Z") and line[1:].strip() == clock:
                if line[0] == "1" and level == "0":
                    rises.append(time)
                level = line[0]
    if len(rises) < 3:
        return None, f"clk rises {len(rises)} times in the dump"
    unit = int(timescale[1]) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[timescale[2]]
    steps = [unit * (later - earlier) for earlier, later in zip(rises, rises[1:])]
    return (sum(steps) / len(steps), min(steps), max(steps), len(steps)), ""


periods_off = []
for workload, path in activities.items():
    measured, reason = window_period(workload, path)
    if not measured:
        print(f"window {workload}: no clk period, {reason}")
        periods_off.append(workload)
        continue
    mean, shortest, longest, count = measured
    off = max(abs(value / args.period - 1.0) for value in (mean, shortest, longest))
    print(f"window {workload}: clk period {mean:.3f} ns over {count} periods ({shortest:.3f} to {longest:.3f} ns), "
          f"{100 * off:.2f}% from the configuration's {args.period:.3f} ns")
    if off > PERIOD_TOLERANCE:
        periods_off.append(workload)
if periods_off:
    print(f"ir peak: FAIL, window period of {' and '.join(periods_off)} not within {100 * PERIOD_TOLERANCE:.1f}% "
          f"of the configuration's {args.period:.3f} ns")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Peak that sign-off measured
# ------------------------------------------------------------------------------

# Sign-off's power check runs the MBIST test, so its figure is a floor for
# the MBIST window. This engine books a flop's clock-pin energy at half, so the
# other windows are multiplied by the ratio of the two engines on that window,
# and the MBIST window is solved first to give it.
floors = dict.fromkeys(activities, 0.0)
ratios = dict.fromkeys(activities, 1.0)
signoff_groups = {}
if args.signoff_report:
    try:
        signoff = json.loads(Path(args.signoff_report).read_text())
        signoff_mw = float(signoff["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL: no power figure in {args.signoff_report}: {error!r}")
    if not signoff_mw > 0.0:
        sys.exit(f"FAIL: the power figure of {args.signoff_report} is {signoff_mw}")
    signoff_period = signoff["figures"].get("period_clk_ns")
    if not isinstance(signoff_period, (int, float)) or abs(signoff_period / args.period - 1.0) > PERIOD_TOLERANCE:
        sys.exit(f"FAIL: {args.signoff_report} signs clk off at {signoff_period} ns, not at the configuration's "
                 f"{args.period:.3f} ns")
    try:
        text = next(item["text"] for item in signoff["checks"]["power"]["items"] if item.get("name") == "total")
    except (KeyError, TypeError, AttributeError, StopIteration):
        text = ""
    print(f"sign-off power: {signoff_mw:.1f} mW at clk {signoff_period:.3f} ns, {args.signoff_report}"
          + (f" ({text})" if text else ""))
    if "mbist" not in floors:
        sys.exit("FAIL: the engine ratio is taken on the MBIST window, and no MBIST dump is given")
    floors["mbist"] = signoff_mw
    for group in GROUPS:
        value = signoff["figures"].get(f"{group.lower()}_power_mw")
        if isinstance(value, (int, float)):
            signoff_groups[group] = float(value)
else:
    print("sign-off power: not given, so each window is taken at its own power")
solve_order = sorted(activities, key=lambda workload: workload != "mbist")

# ------------------------------------------------------------------------------
# Limits and resistances of the technology LEF
# ------------------------------------------------------------------------------

# Routing layers give mA per um of width and ohm per square, cut layers mA
# per um2 of cut and ohm per cut. The VIA definitions after the layers
# carry a RESISTANCE too, so a layer's block ends at its END.
limits, kinds, resistances, layer = {}, {}, {}, None
for line in TECH_LEF.read_text().splitlines():
    words = line.split("#")[0].split()
    if words[:1] == ["LAYER"] and len(words) == 2:
        layer = words[1]
    elif layer and words == ["END", layer]:
        layer = None
    elif layer and words[:1] == ["TYPE"]:
        kinds[layer] = words[1]
    elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
        limits[layer] = float(words[2])
    elif layer and words[:1] == ["RESISTANCE"] and kinds.get(layer) in ("ROUTING", "CUT"):
        resistances[layer] = float(words[2] if words[1] == "RPERSQ" else words[1])
order = list(kinds)
UNITS = {"ROUTING": "ohm/sq", "CUT": "ohm/cut"}


def inside(box, x, y):
    return box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3


def buckets(items):
    index = collections.defaultdict(list)
    for item in items:
        box = item[0] if isinstance(item[0], tuple) else item
        for gx in range(int(box[0] // GRID), int(box[2] // GRID) + 1):
            for gy in range(int(box[1] // GRID), int(box[3] // GRID) + 1):
                index[(gx, gy)].append(item)
    return index


# ------------------------------------------------------------------------------
# Solve
# ------------------------------------------------------------------------------

def solve(workload, activity, folder):
    """Runs the grid solve of one workload; returns the tool's log."""
    folder.mkdir(parents=True, exist_ok=True)
    stale = ["power.json", "shapes.txt"] + [f"{rail}.{kind}" for rail in RAILS for kind in ("voltage.csv", "em.csv")]
    for name in stale:
        (folder / name).unlink(missing_ok=True)
    environment = dict(os.environ, IR_DB=str(Path(args.db).resolve()), IR_SDC=str(Path(args.sdc).resolve()),
                       IR_SPEF=str(Path(args.spef).resolve()) if args.spef else "", IR_OUT=str(folder.resolve()),
                       IR_SCALE=str(SCALE), IR_MACRO_MW=repr(MACRO_PJ[workload] / args.period),
                       IR_FLOOR_MW=str(floors[workload]), IR_RATIO=repr(ratios[workload]),
                       IR_RESISTANCE=" ".join(f"{name} {ohms!r}" for name, ohms in resistances.items()),
                       IR_ACTIVITY=str(Path(activity).resolve()), IR_SCOPE=SCOPE[workload],
                       IR_EDIT=str(Path(args.edit).resolve()) if args.edit else "")
    command = f"{args.pnr} {shlex.quote(str(SCRIPT))}"
    print(f"{workload}: {command}")
    result = subprocess.run(command, shell=True, env=environment, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    (folder / "ir_peak.log").write_text(result.stdout)
    errors = [line for line in result.stdout.splitlines() if re.match(r"\[ERROR|Error:", line)]
    if result.returncode != 0 or errors or "IR DONE" not in result.stdout:
        for line in errors[:10]:
            print(f"  {line}")
        sys.exit(f"FAIL: the {workload} grid solve ended with {result.returncode}; see {folder / 'ir_peak.log'}")
    return result.stdout


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The reader stops at a line that it cannot parse. A warning of its own, or
# a line of the annotation count that is not read here, fails the check too,
# because the power would then rest on activity that no run measured.
def power(workload, activity, folder, log):
    block = re.search(r"^ACTIVITY .*?\n(.*?)^ANNOTATION BEGIN\n(.*?)^ANNOTATION END$", log, re.M | re.S)
    if not block:
        sys.exit(f"FAIL: the {workload} activity was not read")
    warnings = [line for line in block[1].splitlines() if re.match(r"\[(WARNING|ERROR)", line)]
    if warnings:
        for line in warnings[:10]:
            print(f"  {line}")
        sys.exit(f"FAIL: the activity reader warned on the {workload} dump")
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

    total = re.search(r"^WORKLOAD macros (\d+) (\S+) W cells (\S+) W floor (\S+) W ratio (\S+) factor (\S+) "
                      r"scale (\S+) total (\S+) W$", log, re.M)
    macros = re.search(r"^MACROS kit (\d+) own (\d+)$", log, re.M)
    if not total or int(total[1]) != 16 or not macros:
        sys.exit(f"FAIL: the {workload} workload lines are missing or count other than 16 macros")
    try:
        report = json.loads((folder / "power.json").read_text())
        split = {name: 1e3 * float(report[name]["total"]) for name in GROUPS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL: cannot read the power groups of {folder / 'power.json'}: {error}")

    values = (float(value) for value in total.group(2, 3, 4, 5, 6, 7, 8))
    macro_mw, cell_mw, floor_mw, ratio, factor, scale, scaled_mw = values
    macro_mw, cell_mw, floor_mw, scaled_mw = 1e3 * macro_mw, 1e3 * cell_mw, 1e3 * floor_mw, 1e3 * scaled_mw
    own_mw = macro_mw + cell_mw
    peak_mw = max(ratios[workload] * own_mw, floors[workload])
    if (abs(floor_mw - floors[workload]) > 1e-3 or abs(ratio - ratios[workload]) > 1e-6
            or abs(factor * own_mw - peak_mw) > 1e-3 * peak_mw
            or abs(scaled_mw - SCALE * peak_mw) > 1e-3 * peak_mw or scale != SCALE):
        sys.exit(f"FAIL: the {workload} solve took {scaled_mw:.1f} mW for {SCALE} x {peak_mw:.1f} mW")
    print(f"  activity {activity}, scope {SCOPE[workload]}")
    print(f"  {annotated} of {pins} pins annotated ({100.0 * annotated / pins:.2f}%, at least {100 * COVERAGE:.0f}%)")
    if annotated < COVERAGE * pins:
        sys.exit(f"FAIL: the {workload} dump annotates fewer than {100 * COVERAGE:.0f}% of the pins")
    print(f"  macros {macro_mw:.1f} mW, cells {cell_mw:.1f} mW, own {own_mw:.1f} mW")
    if floor_mw and factor > 1.0:
        print(f"  own power below sign-off's {floor_mw:.1f} mW: every instance's power times {factor:.4f}, "
              f"then x{SCALE:.2f} = {scaled_mw:.1f} mW")
    elif factor > 1.0:
        print(f"  engine ratio of the MBIST window: every instance's power times {factor:.4f}, "
              f"{peak_mw:.1f} mW, then x{SCALE:.2f} = {scaled_mw:.1f} mW")
    elif floors[workload]:
        print(f"  own power at or above sign-off's {floor_mw:.1f} mW: x{SCALE:.2f} = {scaled_mw:.1f} mW")
    else:
        print(f"  x{SCALE:.2f} = {scaled_mw:.1f} mW")
    print(f"  macros: {macros[1]} at {MACRO_TEXT[workload]} per cycle, {macros[2]} at their own higher figure "
          f"from the activity. Both rest on the kit's typical figures, so the power is an estimate.")
    print("  cells: " + ", ".join(f"{name.lower()} {split[name]:.1f} mW" for name in GROUPS if name != "Macro"))
    basis = "own" if factor == 1.0 else "sign-off" if floor_mw else "ratio"
    return own_mw, peak_mw, basis, scaled_mw, split


# ------------------------------------------------------------------------------
# Resistance
# ------------------------------------------------------------------------------

def resistance(workload, log, show):
    """Checks that the solve took every layer at the LEF's resistance."""
    used = {}
    for line in re.findall(r"^RESISTANCE .*$", log, re.M):
        words = line.split()
        if len(words) != 5:
            sys.exit(f"FAIL: cannot read resistance line '{line}'")
        used[words[1]] = (words[2], float(words[3]), float(words[4]))
    wrong = [name for name, ohms in resistances.items()
             if name not in used or abs(used[name][2] - ohms) > 1e-6 * ohms]
    if wrong or not used:
        sys.exit(f"FAIL: the {workload} solve did not take the LEF's resistance on {', '.join(wrong) or 'any layer'}")
    if show:
        print(f"resistance from {TECH_LEF}, in place of the database's")
        print(f"  {'layer':<10} {'database':>16} {'LEF, used':>16}")
        for name, (kind, fit, ohms) in used.items():
            print(f"  {name:<10} {fit:8.4g} {UNITS[kind]:<7} {ohms:8.4g} {UNITS[kind]}")


# ------------------------------------------------------------------------------
# Drop and density per rail
# ------------------------------------------------------------------------------

def read_shapes(folder):
    wires = collections.defaultdict(list)
    vias = collections.defaultdict(list)
    for line in (folder / "shapes.txt").read_text().splitlines():
        words = line.split()
        if words[0] == "wire" and len(words) == 7:
            wires[(words[1], words[2])].append(tuple(map(float, words[3:7])))
        elif words[0] == "via" and len(words) == 10:
            box = tuple(map(float, words[6:10]))
            vias[(words[1], frozenset(words[5].split(",")))].append((box, words[2], int(words[3]), float(words[4])))
        else:
            sys.exit(f"FAIL: cannot read shape line '{line}'")
    layers = {layer for _, layer in wires} | {item[1] for items in vias.values() for item in items}
    return ({key: buckets(boxes) for key, boxes in wires.items()},
            {key: buckets(items) for key, items in vias.items()}, layers)


def drop(folder, rail):
    with open(folder / f"{rail}.voltage.csv") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"FAIL: no voltages for {rail} in {folder}")
    drops = [(SUPPLY - float(row["Voltage"]) if rail == "VDD" else float(row["Voltage"]), row) for row in rows]
    return max(drops, key=lambda item: item[0])


def densities(folder, rail, wire_index, via_index):
    """Worst use of the 70% bar on each layer of a rail, and the pieces that match no shape."""
    worst, unmatched = {}, 0
    with open(folder / f"{rail}.em.csv") as handle:
        for row in csv.DictReader(handle):
            layer_a, layer_b = row["Node0 Layer"], row["Node1 Layer"]
            xa, ya = float(row["Node0 X location"]), float(row["Node0 Y location"])
            xb, yb = float(row["Node1 X location"]), float(row["Node1 Y location"])
            current = abs(float(row["Current"])) * 1e3
            cell = (int(xa // GRID), int(ya // GRID))
            if layer_a == layer_b:
                boxes = wire_index.get((rail, layer_a), {})
                horizontal = abs(ya - yb) < abs(xa - xb)
                candidates = [box for box in boxes.get(cell, []) if inside(box, xa, ya) and inside(box, xb, yb)]
                if not candidates:
                    # Rails of rows cut at the channel column borders abut end
                    # to end, and a piece of the solve can run across the joint
                    ends = [[box for box in boxes.get((int(x // GRID), int(y // GRID)), []) if inside(box, x, y)]
                            for x, y in ((xa, ya), (xb, yb))]
                    candidates = [box for box in ends[0] for other in ends[1]
                                  if (box[1], box[3]) == (other[1], other[3]) if horizontal]
                    candidates += [box for box in ends[0] for other in ends[1]
                                   if (box[0], box[2]) == (other[0], other[2]) if not horizontal]
                if not candidates:
                    unmatched += 1
                    continue
                box = max(candidates, key=lambda box: min(box[2] - box[0], box[3] - box[1]))
                width = box[3] - box[1] if horizontal else box[2] - box[0]
                key, density, area = layer_a, current / width, 0.0
            else:
                candidates = [item for item in via_index.get((rail, frozenset((layer_a, layer_b))), {}).get(cell, [])
                              if inside(item[0], xa, ya)]
                if not candidates:
                    unmatched += 1
                    continue
                _, key, cuts, area = max(candidates, key=lambda item: item[2])
                density = current / cuts / area
            if key not in limits:
                sys.exit(f"FAIL: the technology LEF gives {key} no current density limit")
            use = density / (DENSITY_SHARE * limits[key])
            if use > worst.get(key, (-1.0,))[0]:
                worst[key] = (use, density, xa, ya, area)
    return worst, unmatched


# ------------------------------------------------------------------------------
# Current per tap
# ------------------------------------------------------------------------------

# The solve writes every resistor's current as a magnitude, so the sum over
# the resistors that leave a source square is that source's current only
# while no current flows back into a source. The total of the taps is held
# against P/V for that reason.
def tap_currents(folder, rail, log):
    """Current in A and x span of each tap of a rail, and the squares that feed nothing."""
    count = re.search(rf"^SOURCES {rail} (\d+)$", log, re.M)
    squares = []
    for line in (folder / f"{rail}.src").read_text().splitlines():
        x, y, size, _ = (float(value) for value in line.split(","))
        squares.append((x, y, size))
    if not count or not squares or len(squares) != args.straps * int(count[1]):
        sys.exit(f"FAIL: {folder / (rail + '.src')} holds {len(squares)} sources for "
                 f"{count[1] if count else 'an unknown number of'} taps, not {args.straps} for each")

    with open(folder / f"{rail}.em.csv") as handle:
        rows = list(csv.DictReader(handle))
    top = max({row[f"Node{end} Layer"] for row in rows for end in "01"}, key=order.index)

    def source(row, end):
        if row[f"Node{end} Layer"] != top:
            return None
        x, y = float(row[f"Node{end} X location"]), float(row[f"Node{end} Y location"])
        return next((index for index, (sx, sy, size) in enumerate(squares)
                     if abs(x - sx) <= size / 2 + 1e-3 and abs(y - sy) <= size / 2 + 1e-3), None)

    currents, leaving = [0.0] * len(squares), [0] * len(squares)
    for row in rows:
        ends = [source(row, end) for end in "01"]
        if (ends[0] is None) == (ends[1] is None):
            continue
        index = ends[0] if ends[1] is None else ends[1]
        currents[index] += abs(float(row["Current"]))
        leaving[index] += 1

    # The straps of one tap follow each other in the source file
    split = []
    for first in range(0, len(squares), args.straps):
        straps = squares[first:first + args.straps]
        split.append((min(x - size / 2 for x, _, size in straps), max(x + size / 2 for x, _, size in straps),
                      sum(currents[first:first + args.straps])))
    idle = [f"({x:.1f}, {y:.1f})" for (x, y, _), edges in zip(squares, leaving) if not edges]
    return split, idle


# ------------------------------------------------------------------------------
# Workloads
# ------------------------------------------------------------------------------

summary = []
for workload in solve_order:
    activity = activities[workload]
    folder = out / workload
    log = solve(workload, activity, folder)
    resistance(workload, log, not summary)
    print(f"workload {workload}")
    own_mw, peak_mw, basis, scaled_mw, split = power(workload, activity, folder, log)

    # The gap between the engines shows by group on the MBIST window
    if workload == "mbist" and args.signoff_report:
        ratio = max(1.0, signoff_mw / own_mw)
        for other in activities:
            if other != "mbist":
                ratios[other] = ratio
        print(f"  engine ratio {ratio:.4f}: sign-off's {signoff_mw:.1f} mW over this engine's {own_mw:.1f} mW, "
              f"for the other windows")
        print(f"  {'group':<14} {'this engine':>12} {'sign-off':>12} {'ratio':>7}")
        for group in GROUPS:
            if group in signoff_groups and split[group] > 0.0:
                print(f"  {group:<14} {split[group]:9.2f} mW {signoff_groups[group]:9.2f} mW "
                      f"{signoff_groups[group] / split[group]:7.3f}")
            else:
                print(f"  {group:<14} {split[group]:9.2f} mW {'not given':>12}")
    try:
        wire_index, via_index, grid_layers = read_shapes(folder)
        bare = sorted(grid_layers - set(resistances))
        if bare:
            sys.exit(f"FAIL: {', '.join(bare)} carries supply shapes and has no resistance in the technology LEF")
        per_rail, per_tap = {}, {}
        for rail in RAILS:
            worst_drop, row = drop(folder, rail)
            worst, unmatched = densities(folder, rail, wire_index, via_index)
            per_rail[rail] = (worst_drop, row, worst, unmatched)
            per_tap[rail] = tap_currents(folder, rail, log)
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL: cannot read the {workload} solve in {folder}: {error}")

    print(f"  {'rail':<5} {'worst drop':>11} {'limit':>8}  place")
    for rail, (worst_drop, row, _, _) in per_rail.items():
        print(f"  {rail:<5} {1e3 * worst_drop:8.2f} mV {1e3 * DROP_LIMIT:5.1f} mV  {row['Instance']} "
              f"({float(row['X location']):.1f}, {float(row['Y location']):.1f})")

    ratio = own_mw / scaled_mw
    expected = scaled_mw / SUPPLY
    print(f"  {'rail':<5} {'tap':<4} {'x span, um':>18}  {f'at {scaled_mw:.1f} mW':>12} {f'at {own_mw:.1f} mW':>12} "
          f"{'share':>6}")
    for rail, (split, _) in per_tap.items():
        total = sum(current for *_, current in split)
        for number, (left, right, current) in enumerate(split, 1):
            share = f"{100 * current / total:5.1f}%" if total else "-"
            print(f"  {rail:<5} {number:<4} {left:7.2f} to {right:7.2f}  {1e3 * current:9.2f} mA "
                  f"{1e3 * ratio * current:9.2f} mA {share:>6}")
        print(f"  {rail:<5} {'all':<4} {'':>18}  {1e3 * total:9.2f} mA {1e3 * ratio * total:9.2f} mA "
              f"{'':>6}  P/V {expected:.2f} mA, {100 * abs(1e3 * total / expected - 1):.2f}% apart")

    # A cut's figure also shows as current per cut, since kits differ in how
    # they state the limit of a cut layer
    print(f"  {'layer':<10} {'70% of LEF':>14}  " + "  ".join(f"{rail + ' worst':>16} {'use':>5} {'per cut':>9}"
                                                           for rail in RAILS))
    for key in sorted({key for _, _, worst, _ in per_rail.values() for key in worst}, key=order.index):
        unit = "mA/um" if kinds[key] == "ROUTING" else "mA/um2"
        cells = []
        for rail in RAILS:
            use, density, _, _, area = per_rail[rail][2].get(key, (0.0, 0.0, 0.0, 0.0, 0.0))
            per_cut = f"{density * area:6.4f} mA" if area else ""
            cells.append(f"{density:9.4f} {unit:<6} {100 * use:4.0f}% {per_cut:>9}")
        print(f"  {key:<10} {DENSITY_SHARE * limits[key]:7.3f} {unit:<6}  " + "  ".join(cells))

    for rail, (worst_drop, _, worst, unmatched) in per_rail.items():
        failures = []
        if unmatched:
            failures.append(f"{unmatched} pieces of the solve match no supply shape")
        layers = {kind: max(((use, key) for key, (use, *_) in worst.items() if kinds[key] == kind), default=None)
                  for kind in ("ROUTING", "CUT")}
        if None in layers.values():
            failures.append("no routing or no cut layer carries current")
        split, idle = per_tap[rail]
        total = 1e3 * sum(current for *_, current in split)
        if abs(total - scaled_mw / SUPPLY) > TAP_TOLERANCE * scaled_mw / SUPPLY:
            failures.append(f"taps carry {total:.2f} mA, not P/V {scaled_mw / SUPPLY:.2f} mA")
        if idle:
            failures.append(f"sources at {', '.join(idle)} feed no resistor")
        summary.append((workload, rail, own_mw, peak_mw, basis, scaled_mw, worst_drop, layers, failures))

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

print(f"At {SCALE:.2f} times each window's peak (sign-off's power on the MBIST window, and the others' own power "
      f"times the engine ratio), the drop must "
      f"stay within {1e3 * DROP_LIMIT:.1f} mV ({100 * DROP_LIMIT / SUPPLY:.0f}%) and the current density within "
      f"{100 * DENSITY_SHARE:.0f}% of the LEF limit, on the LEF's layer resistances.")
print(f"The current out of the taps must agree with the solved power over {SUPPLY:.2f} V within "
      f"{100 * TAP_TOLERANCE:.0f}%.")
print(f"Every window runs clk at the configuration's {args.period:.3f} ns within {100 * PERIOD_TOLERANCE:.1f}%, "
      f"as measured in its dump.")
print("The macro power rests on the kit's typical energies, so every figure is an estimate.")
print(f"{'workload':<9} {'rail':<5} {'own':>9} {'peak':>9} {'from':<8} {'x' + str(SCALE):>9} {'drop':>9} {'':>6}  "
      f"{'worst layer':<16} {'worst via':<16} verdict")
failed = []
summary.sort(key=lambda row: list(activities).index(row[0]))
for workload, rail, own_mw, peak_mw, basis, scaled_mw, worst_drop, layers, failures in summary:
    if worst_drop > DROP_LIMIT:
        failures.append("drop over the limit")
    columns = []
    for kind in ("ROUTING", "CUT"):
        if layers[kind] is None:
            columns.append(f"{'-':<16}")
            continue
        use, key = layers[kind]
        columns.append(f"{key:<10} {100 * use:4.0f}%")
        if use > 1.0:
            failures.append(f"{key} over {100 * DENSITY_SHARE:.0f}% of its limit")
    verdict = "FAIL, " + ", ".join(failures) if failures else "PASS"
    print(f"{workload:<9} {rail:<5} {own_mw:6.1f} mW {peak_mw:6.1f} mW {basis:<8} {scaled_mw:6.1f} mW "
          f"{1e3 * worst_drop:6.2f} mV "
          f"{100 * worst_drop / SUPPLY:5.2f}%  {columns[0]} {columns[1]} {verdict}")
    if failures and workload not in failed:
        failed.append(workload)

if failed:
    print(f"ir peak: FAIL in {' and '.join(failed)}")
    sys.exit(1)
print("ir peak: PASS")
