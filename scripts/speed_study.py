#!/usr/bin/env python3
# ==============================================================================
# speed_study.py               Shortest clk period on the routed layout
# ==============================================================================

import argparse
import hashlib
import math
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
SLOW_SPEF = "parasitics/slow_1p08V_125C.spef"
SIGNOFF_DEF = "layout/final.def"
REPORTED = 3
LONG_NET_UM = 200.0
MACRO = os.environ.get("MACRO_NAME") or sys.exit("FAIL: MACRO_NAME, the level's memory macro, is not set")

parser = argparse.ArgumentParser()
parser.add_argument("--results", required=True, help="folder of the routed layout (6_final.odb, 6_final.def)")
parser.add_argument("--signoff", default="", help="sign-off run whose slow-corner SPEF is taken if it is of this layout")
parser.add_argument("--spef", default="", help="slow-corner SPEF to take instead")
parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
parser.add_argument("--periods", default="6.5:9.5:0.25", metavar="FROM:TO:STEP", help="grid of clk periods in ns")
parser.add_argument("--families", type=int, default=16, help="path families whose worst path is reported")
parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the place-and-route tool")
parser.add_argument("--openroad", required=True, help="command that runs a Tcl script in OpenROAD, for extraction")
parser.add_argument("--work", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"speed study: FAIL, {message}")


results = Path(args.results)
odb = results / "6_final.odb"
def_file = results / "6_final.def"
modes = {}
for entry in args.mode:
    name, _, sdc = entry.partition("=")
    if not sdc:
        fail(f"--mode {entry} names no SDC")
    modes[name] = Path(sdc)
for path in [odb, def_file, *modes.values()] + ([Path(args.spef)] if args.spef else []):
    if not path.is_file():
        fail(f"{path} is missing")

try:
    low, high, step = (float(value) for value in args.periods.split(":"))
except ValueError:
    fail(f"cannot read the period grid '{args.periods}'")
grid = [round(low + index * step, 3) for index in range(int(round((high - low) / step)) + 1)]
if len(grid) < 2:
    fail(f"the period grid '{args.periods}' has fewer than two periods")

work = Path(args.work)
out = Path(args.out)
work.mkdir(parents=True, exist_ok=True)
out.mkdir(parents=True, exist_ok=True)
for stale in list(work.glob("path_*.rpt")) + [out / "report.txt", out / "slack.tsv"]:
    stale.unlink(missing_ok=True)
started = time.monotonic()
runtimes = {}


def run(name, command, environment, tag):
    begun = time.monotonic()
    result = subprocess.run(f"{command} {shlex.quote(str(SCRIPT))}", shell=True, env=dict(os.environ, **environment),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    runtimes[name] = time.monotonic() - begun
    log = work / f"{name}.log"
    log.write_text(result.stdout)
    errors = [line for line in result.stdout.splitlines() if re.match(r"\[ERROR|Error", line)]
    if result.returncode != 0 or errors or tag not in result.stdout:
        for line in errors[:10]:
            print(f"  {line}")
        fail(f"the {name} session ended with {result.returncode}; see {log}")
    return result.stdout.splitlines()


def def_digest(path):
    """sha256 of a DEF without its comment lines, which name the writing tool."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"#"):
                digest.update(line)
    return digest.hexdigest()


# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

layout_digest = def_digest(def_file)
signoff = Path(args.signoff) if args.signoff else None
if args.spef:
    spef = Path(args.spef)
    source = "given"
elif signoff and (signoff / SLOW_SPEF).is_file() and (signoff / SIGNOFF_DEF).is_file() \
        and def_digest(signoff / SIGNOFF_DEF) == layout_digest:
    spef = signoff / SLOW_SPEF
    source = f"sign-off run {signoff.name}"
else:
    reason = "no sign-off run was named" if not signoff else f"{signoff} holds no slow-corner SPEF of this layout"
    print(f"speed study: {reason}, so the DEF is extracted")
    run("extract", args.openroad, {"STUDY_STEP": "extract", "STUDY_DEF": str(def_file.resolve()),
                                   "STUDY_OUT": str(work.resolve())}, "EXTRACTED")
    spef = work / "extracted_slow.spef"
    source = "extracted here"
if not spef.is_file():
    fail(f"{spef} is missing")
print(f"speed study: parasitics {spef} ({source})")

# ------------------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------------------

NUMBER = r"-?\d+\.\d+"
TAGS = {
    "SLACK": re.compile(rf"SLACK (\S+) (grid|search|nominal|target) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) (\S+)"),
    "PERIOD": re.compile(rf"PERIOD (\S+) ({NUMBER}) ({NUMBER})"),
    "NOMINAL": re.compile(rf"NOMINAL (\S+) ({NUMBER}) ({NUMBER})"),
    "MACRO": re.compile(rf"MACRO (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})"),
    "ENDPOINT": re.compile(rf"ENDPOINT (\S+) (nominal|target) ({NUMBER}) (\S+) (\S+) (\S+)"),
    "FAMILY": re.compile(rf"FAMILY (\S+) (\d+) (\S+) ({NUMBER}) (\S+)"),
    "POINT": re.compile(rf"POINT (\S+) (\d+) (\S+) ({NUMBER}) ({NUMBER})"),
    "ANNOTATION": re.compile(r"ANNOTATION (\S+)"),
    "STUDY": re.compile(r"STUDY DONE (\S+)"),
}


def tagged(lines):
    for line in lines:
        tag = line.split(" ", 1)[0]
        if tag not in TAGS:
            continue
        match = TAGS[tag].fullmatch(line.strip())
        if not match:
            fail(f"cannot read '{line}'")
        yield tag, match


studies = {}
for mode, sdc in modes.items():
    environment = {"STUDY_STEP": "time", "STUDY_MODE": mode, "STUDY_SDC": str(sdc), "STUDY_SPEF": str(spef.resolve()),
                   "STUDY_DB": str(odb.resolve()), "STUDY_OUT": str(work.resolve()),
                   "STUDY_PERIODS": " ".join(f"{period:.3f}" for period in grid),
                   "STUDY_FAMILIES": str(args.families)}
    lines = run(mode, args.pnr, environment, f"STUDY DONE {mode}")
    study = {"slacks": [], "endpoints": {"nominal": [], "target": []}, "families": [], "points": {}, "macros": {}}
    for tag, match in tagged(lines):
        if tag == "SLACK":
            study["slacks"].append({"kind": match[2], "period": float(match[3]), "setup": float(match[4]),
                                    "recovery": float(match[5]), "bounds": float(match[6]), "endpoint": match[7]})
        elif tag == "PERIOD":
            study["period"] = (float(match[2]), float(match[3]))
        elif tag == "NOMINAL":
            study["nominal"] = (float(match[2]), float(match[3]))
        elif tag == "MACRO":
            study["macros"][match[1]] = tuple(float(match[index]) for index in range(2, 6))
        elif tag == "ENDPOINT":
            study["endpoints"][match[2]].append((float(match[3]), match[4], match[5], match[6]))
        elif tag == "FAMILY":
            study["families"].append({"rank": int(match[2]), "name": match[3], "slack": float(match[4]),
                                      "report": Path(match[5])})
        elif tag == "POINT":
            study["points"].setdefault(int(match[2]), []).append((match[3], float(match[4]), float(match[5])))
        elif tag == "ANNOTATION":
            study["annotation"] = Path(match[1])
    for key in ("period", "nominal", "annotation"):
        if key not in study:
            fail(f"the {mode} session printed no {key}")
    studies[mode] = study

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

# Spare cells drive no net, so only their outputs may go without parasitics
for mode, study in studies.items():
    text = study["annotation"].read_text().splitlines()
    counts = {}
    bare = []
    for line in text:
        if not line.strip():
            continue
        match = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line.strip())
        if match:
            counts[match[2]] = int(match[1])
        elif re.fullmatch(r"\S+/\S+", line.strip()):
            bare.append(line.strip())
        else:
            fail(f"cannot read '{line}' in {study['annotation']}")
    if set(counts) != {"unannotated", "partially unannotated"}:
        fail(f"{study['annotation']} gives no driver counts")
    others = [pin for pin in bare if not pin.startswith("spare_")]
    if others or counts["partially unannotated"]:
        fail(f"{len(others)} drivers other than spare cells lack parasitics in {mode} ({', '.join(others[:3])}), "
             f"{counts['partially unannotated']} partly: the SPEF is not of this layout")
    study["unannotated"] = counts["unannotated"]

# ------------------------------------------------------------------------------
# Period search
# ------------------------------------------------------------------------------

for mode, study in studies.items():
    points = sorted((row["period"], row["setup"]) for row in study["slacks"] if row["kind"] == "grid")
    if [period for period, _ in points] != grid:
        fail(f"the {mode} session timed {len(points)} grid periods, not {len(grid)}")
    changes = [(points[index], points[index + 1]) for index in range(len(points) - 1)
               if (points[index][1] < 0) != (points[index + 1][1] < 0)]
    if len(changes) != 1 or changes[0][0][1] >= 0:
        fail(f"the periods {grid[0]:.3f} to {grid[-1]:.3f} ns do not bracket zero clk setup slack in {mode} "
             f"(slack {points[0][1]:+.4f} to {points[-1][1]:+.4f} ns)")
    meets, misses = study["period"]
    searched = {row["period"]: row["setup"] for row in study["slacks"] if row["kind"] in ("grid", "search")}
    if meets not in searched or misses not in searched or searched[meets] < 0 or searched[misses] >= 0 \
            or round(meets - misses, 3) != 0.01:
        fail(f"the search in {mode} ended at {misses:.2f} and {meets:.2f} ns without bracketing zero to 0.01 ns")
    slope = (searched[meets] - searched[misses]) / (meets - misses)
    study["zero"] = misses - searched[misses] / slope
    study["frequency"] = 1000.0 / meets
    nominal, target = study["nominal"]
    if target != math.ceil(nominal / 1.1 * 1000.0) / 1000.0:
        fail(f"the target {target} ns is not the nominal {nominal} ns at 10% more speed")

# ------------------------------------------------------------------------------
# Path reports
# ------------------------------------------------------------------------------

ROW_DRIVER = re.compile(rf"\s*(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) ([v^]) (\S+) \((\S+)\)")
ROW_LOAD = re.compile(rf"\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) ([v^]) (\S+) \((\S+)\)")
ROW_STEP = re.compile(rf"\s+({NUMBER})\s+({NUMBER})\s+(?:[v^] )?(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                      r"clock uncertainty|clock reconvergence pessimism|library setup time|input external delay|"
                      r"output external delay|clock network delay \(propagated\))")
ROW_TOTAL = re.compile(rf"\s+({NUMBER})\s+(data arrival time|data required time)")
ROW_SLACK = re.compile(rf"\s+({NUMBER})\s+slack \((MET|VIOLATED)\)")
ROW_HEADER = re.compile(r"(Startpoint|Endpoint|Path Group|Path Type): (\S+)(?: \(.*\))?|\s+\(.*\)|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+"
                        r"Description|-+|")


def owner(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def cell_kind(cell):
    if re.match(r"sg13g2_(buf|inv)_", cell):
        return "repeater"
    if cell.startswith("sg13g2_dlygate"):
        return "delay"
    return "gate"


def read_path(path):
    """Sections and rows of one full_clock_expanded report of a setup path."""
    head = {}
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := ROW_DRIVER.fullmatch(line):
            rows.append({"kind": "driver", "delay": float(match[4]), "time": float(match[5]), "pin": match[7],
                         "cell": match[8], "cap": float(match[2])})
        elif match := ROW_LOAD.fullmatch(line):
            rows.append({"kind": "load", "delay": float(match[2]), "time": float(match[3]), "pin": match[5],
                         "cell": match[6]})
        elif match := ROW_STEP.fullmatch(line):
            rows.append({"kind": "step", "delay": float(match[1]), "time": float(match[2]), "label": match[3]})
        elif match := ROW_TOTAL.fullmatch(line):
            rows.append({"kind": "total", "time": float(match[1]), "label": match[2]})
        elif match := ROW_SLACK.fullmatch(line):
            rows.append({"kind": "slack", "time": float(match[1])})
        elif match := ROW_HEADER.fullmatch(line):
            if match[1]:
                head[match[1]] = match[2]
        else:
            fail(f"cannot read line {number} of {path}: '{line}'")
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in head:
            fail(f"{path} has no {key} line")
    if head["Path Group"] != "clk" or head["Path Type"] != "max":
        fail(f"{path} is a {head['Path Type']} path of group {head['Path Group']}, not a clk setup path")
    edges = [index for index, row in enumerate(rows) if row["kind"] == "step" and row["label"].startswith("clock clk (")]
    arrival = [index for index, row in enumerate(rows) if row["kind"] == "total" and row["label"] == "data arrival time"]
    required = [index for index, row in enumerate(rows) if row["kind"] == "total" and row["label"] == "data required time"]
    slacks = [row for row in rows if row["kind"] == "slack"]
    if len(edges) != 2 or not arrival or not required or len(slacks) != 1:
        fail(f"{path} lacks a section of a setup path")
    return head, rows, edges, arrival[0], required[0], slacks[0]["time"]


def crosses(start, end, box):
    """Whether the straight segment between two points runs through a rectangle's inside."""
    (x0, y0), (x1, y1) = start, end
    low, high = 0.0, 1.0
    for origin, delta, lower, upper in ((x0, x1 - x0, box[0], box[2]), (y0, y1 - y0, box[1], box[3])):
        if abs(delta) < 1e-9:
            if not lower < origin < upper:
                return False
            continue
        first, second = (lower - origin) / delta, (upper - origin) / delta
        low, high = max(low, min(first, second)), min(high, max(first, second))
    return high - low > 1e-6


def analyse(study, family):
    head, rows, edges, arrival_at, required_at, slack = read_path(family["report"])
    start, end = head["Startpoint"], head["Endpoint"]
    launch_edge, capture_edge = rows[edges[0]]["time"], rows[edges[1]]["time"]
    period = capture_edge - launch_edge

    # Launch: the start register's clock pin, or the input port
    begin = next((index for index in range(edges[0], arrival_at)
                  if rows[index]["kind"] in ("driver", "load") and owner(rows[index]["pin"]) == start), None)
    if begin is None:
        fail(f"{family['report']} never reaches its startpoint {start}")
    port_start = "/" not in rows[begin]["pin"]
    launch_latency = None if port_start else rows[begin]["time"] - launch_edge
    finish = arrival_at - 1
    if rows[finish]["kind"] != "load" or owner(rows[finish]["pin"]) != end:
        fail(f"{family['report']} does not end at {end}")

    # Data path by kind of stage
    parts = {"launch": 0.0, "net": 0.0, "repeater": 0.0, "delay": 0.0, "gate": 0.0, "long": 0.0}
    stages = []
    first = begin if port_start else begin + 1
    for index in range(first, finish + 1):
        row = rows[index]
        if row["kind"] == "load":
            parts["net"] += row["delay"]
        elif row["kind"] != "driver":
            fail(f"{family['report']} has a '{row.get('label')}' row inside the data path")
        elif index == first:
            parts["launch"] += row["delay"]
            stages.append((row, "launch"))
        else:
            parts[cell_kind(row["cell"])] += row["delay"]
            stages.append((row, cell_kind(row["cell"])))
    data = rows[finish]["time"] - rows[begin]["time"] + (rows[begin]["delay"] if port_start else 0.0)
    if abs(sum(parts.values()) - data) > 0.0005 * (finish - begin + 2):
        fail(f"the stages of {family['report']} add up to {sum(parts.values()):.4f} ns, not {data:.4f}")
    access = parts["launch"] if not port_start and rows[begin]["cell"] == MACRO else None

    # Capture: the end register's clock pin, unless the end is a port
    capture = next((rows[index] for index in range(edges[1], required_at)
                    if rows[index]["kind"] == "load" and owner(rows[index]["pin"]) == end), None)
    capture_latency = None if capture is None else capture["time"] - capture_edge
    steps = {row["label"]: row["delay"] for row in rows[edges[1]:required_at] if row["kind"] == "step"}
    uncertainty = -steps.get("clock uncertainty", 0.0)
    expected = math.ceil(30.0 * round(period, 4)) / 1000.0
    if abs(uncertainty - expected) > 1e-4:
        fail(f"{family['report']} has {uncertainty:.4f} ns of setup uncertainty, not 3% of {period:.3f} ns")
    required = rows[required_at]["time"]
    if abs(required - rows[arrival_at]["time"] - slack) > 1e-3 or abs(slack - family["slack"]) > 1e-3:
        fail(f"{family['report']} gives a slack of {slack:.4f} ns, where the search found {family['slack']:.4f}")

    # Net lengths along the path from the cell locations
    places = {pin: (x, y) for pin, x, y in study["points"].get(family["rank"], [])}
    pins = [row["pin"] for row in rows[first:finish + 1] if row["kind"] in ("driver", "load")]
    if not places or any(pin not in places for pin in pins):
        fail(f"no cell locations for the path of {family['name']}")
    length = 0.0
    crossed = set()
    for index, row in enumerate(rows[first:finish + 1]):
        if row["kind"] != "load":
            continue
        driver = next(rows[back] for back in range(first + index - 1, begin - 1, -1) if rows[back]["kind"] == "driver")
        a, b = places[driver["pin"]], places[row["pin"]]
        hop = abs(a[0] - b[0]) + abs(a[1] - b[1])
        length += hop
        driver.setdefault("hop", 0.0)
        driver["hop"] = max(driver["hop"], hop)
        crossed |= {name for name, box in study["macros"].items() if crosses(a, b, box)}

    # Gates that drive a long net count with the wire
    for row, kind in stages:
        if kind == "gate" and row.get("hop", 0.0) >= LONG_NET_UM:
            parts["gate"] -= row["delay"]
            parts["long"] += row["delay"]
    wire = parts["net"] + parts["repeater"] + parts["long"]
    lead = None if capture_latency is None or launch_latency is None else launch_latency - capture_latency
    shares = {"wire across the macro strips" if crossed else "wire": wire, "logic depth": parts["gate"],
              "hold delay cells": parts["delay"]}
    if access is not None:
        shares["macro access time"] = access
    if lead is not None and lead > 0:
        shares["clock lead"] = lead
    limit = max(shares, key=shares.get)
    largest = sorted((stage for stage in stages if stage[1] != "launch"), key=lambda stage: -stage[0]["delay"])[:3]
    return {"start": start, "end": end, "data": data, "parts": parts, "wire": wire, "access": access,
            "launch_latency": launch_latency, "capture_latency": capture_latency,
            "skew": None if lead is None else -lead, "uncertainty": uncertainty,
            "crpr": steps.get("clock reconvergence pessimism", 0.0),
            "setup": -steps.get("library setup time", 0.0),
            "depth": sum(1 for _, kind in stages if kind == "gate"), "stages": len(stages), "length": length,
            "crossed": sorted(crossed), "limit": limit, "largest": largest, "slack": slack}


for mode, study in studies.items():
    if len(study["families"]) < REPORTED:
        fail(f"the {mode} session reported {len(study['families'])} path families, not {REPORTED}")
    worst = {}
    for tag in ("nominal", "target"):
        for slack, name, _, _ in study["endpoints"][tag]:
            worst.setdefault(tag, {})
            worst[tag][name] = min(slack, worst[tag].get(name, slack))
    study["worst"] = worst
    setups = {row["kind"]: row["setup"] for row in study["slacks"] if row["kind"] in ("nominal", "target")}
    for tag in ("nominal", "target"):
        if tag not in worst or abs(min(worst[tag].values()) - setups[tag]) > 1e-3:
            fail(f"the {tag} endpoints of {mode} disagree with the worst clk setup slack")
    for family in study["families"]:
        family.update(analyse(study, family))
        family["target_slack"] = worst["target"][family["name"]]
        family["endpoints"] = sum(1 for slack, name, _, _ in study["endpoints"]["nominal"] if name == family["name"])
        family["failing"] = sum(1 for slack, name, _, _ in study["endpoints"]["target"]
                                if name == family["name"] and slack < 0)

# ------------------------------------------------------------------------------
# Table and report
# ------------------------------------------------------------------------------

with open(out / "slack.tsv", "w") as handle:
    handle.write("mode\tperiod_ns\tkind\tsetup_ns\trecovery_ns\tbounds_ns\tworst_endpoint\n")
    for mode, study in studies.items():
        for row in sorted(study["slacks"], key=lambda row: (row["period"], row["kind"])):
            handle.write(f"{mode}\t{row['period']:.3f}\t{row['kind']}\t{row['setup']:.4f}\t{row['recovery']:.4f}\t"
                         f"{row['bounds']:.4f}\t{row['endpoint']}\n")


def ns(value, digits=3):
    return "-" if value is None else f"{value:+.{digits}f}"


report = []
emit = report.append
emit("Speed study of the routed layout at the slow corner (1.08 V, 125 C), not sign-off")
emit("")
emit(f"layout      {results} (DEF sha256 {layout_digest[:12]} without comment lines)")
emit(f"parasitics  {spef} ({source})")
emit(f"grid        {grid[0]:.3f} to {grid[-1]:.3f} ns in steps of {step:.3f}, then bisection on a 10 ps grid")
emit("rule        clk period P; the constraints derive from it the setup uncertainty ceil(30 P) ps, the scan")
emit("            port budgets 0.5 P and the clk crossing and rst_n bounds P. The s_* and p_* budgets (3.5 and 4.3 ns),")
emit("            ring_clk, tck and their budgets, the hold uncertainty and the 5% derates stay. Clocks propagated.")
for mode, study in studies.items():
    meets, misses = study["period"]
    nominal, target = study["nominal"]
    emit("")
    emit("=" * 100)
    emit(f"{mode}: shortest clk period {meets:.2f} ns ({study['frequency']:.1f} MHz); {misses:.2f} ns misses; "
         f"zero slack at {study['zero']:.3f} ns")
    emit("=" * 100)
    emit(f"drivers without parasitics: {study['unannotated']}, all of spare cells")
    emit("")
    emit(f"{'period ns':>10}  {'kind':<8} {'setup ns':>9} {'recovery ns':>12} {'bounds ns':>10}  worst setup endpoint")
    for row in sorted(study["slacks"], key=lambda row: row["period"]):
        emit(f"{row['period']:10.3f}  {row['kind']:<8} {row['setup']:+9.4f} {row['recovery']:+12.4f} "
             f"{row['bounds']:+10.4f}  {row['endpoint']}")
    emit("")
    emit(f"Path families at {nominal:.3f} ns, and their worst slack at {target:.3f} ns (10% more speed)")
    emit("")
    emit(f"{'rank':>4}  {'family':<44} {'ends':>5} {'slack':>7} {'at ' + format(target, '.3f'):>9} {'fail':>5} "
         f"{'depth':>5} {'nets':>5} {'wire':>5} {'access':>7} {'skew':>7}  limit")
    for family in study["families"]:
        emit(f"{family['rank']:4d}  {family['name']:<44} {family['endpoints']:5d} {family['slack']:+7.3f} "
             f"{family['target_slack']:+9.3f} {family['failing']:5d} {family['depth']:5d} "
             f"{100 * family['parts']['net'] / family['data']:4.0f}% {100 * family['wire'] / family['data']:4.0f}% "
             f"{ns(family['access']):>7} {ns(family['skew']):>7}  {family['limit']}")
    emit("")
    emit("Depth counts logic gates. Nets is the share of net delay in the data path, and wire adds the repeaters and")
    emit(f"the gates that drive nets of {LONG_NET_UM:.0f} um or more. Access is the macro's clock to output, skew the")
    emit("capture minus the launch clock latency. The limit is the largest of wire, the other logic gates, hold delay")
    emit("cells, macro access and clock lead (negative skew).")
    for family in study["families"][:REPORTED]:
        parts = family["parts"]
        if family["target_slack"] < 0:
            needed = f"needs {-family['target_slack']:.3f} ns for 10% more speed"
        else:
            needed = f"meets 10% more speed with {family['target_slack']:.3f} ns to spare"
        emit("")
        emit(f"{family['rank']}. {family['name']}: {family['limit']}")
        emit(f"   worst path      {family['start']} -> {family['end']}")
        emit(f"   slack           {family['slack']:+.3f} ns at {nominal:.3f}, {family['target_slack']:+.3f} ns at "
             f"{target:.3f}; {needed} ({family['failing']} of "
             f"{family['endpoints']} endpoints fail)")
        emit(f"   data path       {family['data']:.3f} ns: launch {parts['launch']:.3f}, gates {parts['gate']:.3f}, "
             f"gates on long nets {parts['long']:.3f}, repeaters {parts['repeater']:.3f}, delay cells "
             f"{parts['delay']:.3f}, nets {parts['net']:.3f}")
        emit(f"   depth           {family['depth']} logic gates in {family['stages']} stages")
        emit(f"   wire            nets {100 * parts['net'] / family['data']:.0f}%, with repeaters and long-net "
             f"drivers {100 * family['wire'] / family['data']:.0f}%; {family['length']:.0f} um between cells, "
             f"macros crossed {len(family['crossed'])} {' '.join(family['crossed'])}".rstrip())
        emit(f"   macro access    {ns(family['access'])} ns")
        emit(f"   clock           launch {ns(family['launch_latency'])}, capture {ns(family['capture_latency'])}, "
             f"skew {ns(family['skew'])}, pessimism removed {family['crpr']:.3f} ns; uncertainty "
             f"{family['uncertainty']:.3f}, setup {family['setup']:.3f} ns")
        for row, kind in family["largest"]:
            hop = f", net {row['hop']:.0f} um" if "hop" in row else ""
            emit(f"   stage           {row['delay']:.3f} ns {row['pin']} ({row['cell']}, {kind}, "
                 f"{1000 * row['cap']:.0f} fF{hop})")
emit("")
emit("runtime     " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in runtimes.items())
     + f", {time.monotonic() - started:.0f} s in all")
(out / "report.txt").write_text("\n".join(report) + "\n")
print("\n".join(report))
print(f"speed study: report in {out / 'report.txt'}, periods and slacks in {out / 'slack.tsv'}")
