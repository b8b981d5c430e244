#!/usr/bin/env python3
# ==============================================================================
# spare_distance.py            Distance from register groups to spare sets
# ==============================================================================

import argparse
import os
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
MACRO = os.environ.get("MACRO_NAME") or sys.exit("FAIL: MACRO_NAME, the level's memory macro, is not set")
CELL_LEF = PLATFORM / "lef" / "sg13g2_stdcell.lef"

# Register groups by their names in the layout, brackets unescaped and the
# synthesis suffix ($_DFF_PN0_ and the like) taken off
GROUPS = [(f"lane {lane}", rf"g_lane\[{lane}\]\.u_lane\.(valid_[0-3]|read_en)") for lane in range(8)]
GROUPS += [
    ("accumulator", r"u_accumulator\.((first|last|closed|valid)_.+|pixel_(first|last|valid))"),
    ("ring read", r"u_ring\.(ring_out_data\[\d+\]|ring_out_valid)"),
    ("tap data", r"u_tap_data\.dr\[\d+\]"),
]

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[lh])")
SPARE = re.compile(r"spare_(\d+)_(?:([a-z]+\d*)_(\d+)|(flop))")
SPARE_TIE = re.compile(r"spare_\d+_tie_(low_\d+|high)")

# Cells that are no logic cells, by master or by the name that the flow gives
FILL = re.compile(r"sg13g2_(fill|decap)_")
TAP = re.compile(r"tap", re.I)
TIE = re.compile(r"sg13g2_tie(hi|lo)")
ANTENNA = re.compile(r"sg13g2_antenna")
CLOCK_TREE = re.compile(r"clkbuf_|clkload|clk_macro_buffer_|clk_macro_delay_|\w+_root_delay_\d+")
BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv|dlygate)")
FLOW_BUFFER = re.compile(r"(input|output|load_slew|fanout|max_cap|wire|hold|rebuffer|split)\d+"
                         r"|reset_tree_\d+|scan_enable_tree_\d+|scan_(in|out)_buffer_\d+|channel_mouth_\d+_\d+")

LOGIC_DEFINITION = (
    "Logic cells are all instances except fill and decap cells, taps, tie cells, antenna diodes, "
    "spare cells and their ties, the SRAM macros, clock-tree buffers and inverters (clkbuf_*, "
    "clk_macro_buffer_*, clk_macro_delay_* and the clock roots' *_root_delay_*), and buffers, inverters and delay cells "
    "that the flow names as it inserts them (input, output, load_slew, fanout, max_cap, wire, hold, "
    "rebuffer and split N, reset_tree_N, scan_enable_tree_N, scan_in_buffer_N, scan_out_buffer_N and "
    "channel_mouth_P_N)."
)


def fail(message):
    print(f"spare distance: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
parser.add_argument("--label", default="head")
parser.add_argument("--compare", help="final DEF of an earlier layout, shown beside")
parser.add_argument("--compare-label", default="compare")
parser.add_argument("--out", required=True)
parser.add_argument("--prefix", required=True, help="instance prefix of tfm_top's cells, '' at tfm_top")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Cell sizes
# ------------------------------------------------------------------------------

if not CELL_LEF.is_file():
    fail(f"{CELL_LEF} is missing")
sizes = {}
macro = None
for line in CELL_LEF.read_text().splitlines():
    words = line.split()
    if words[:1] == ["MACRO"]:
        macro = words[1]
    elif macro and words[:1] == ["SIZE"]:
        sizes[macro] = (float(words[1]), float(words[3]))
    elif macro and words[:2] == ["END", macro]:
        macro = None
if not sizes:
    fail(f"{CELL_LEF} gives no cell sizes")

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s*(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_layout(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    start = re.search(r"^COMPONENTS (\d+)\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    if not start or not end or end.start() < start.end():
        fail(f"{path} has no complete COMPONENTS section")
    scale = float(units[1])

    cells = {}
    for match in COMPONENT.finditer(text, start.end(), end.start()):
        name, master, rest = match[1].replace("\\", ""), match[2], match[3]
        place = PLACEMENT.search(rest)
        if not place:
            fail(f"{path}: component {name} is not placed")
        x, y = int(place[1]) / scale, int(place[2]) / scale
        width, height = sizes.get(master, (0.0, 0.0))
        if place[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = (master, x + width / 2, y + height / 2)
    if len(cells) != int(start[1]):
        fail(f"{path}: read {len(cells)} components of the {start[1]} that COMPONENTS announces")
    return cells


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (statistics.mean(p[0] for p in points), statistics.mean(p[1] for p in points))


def analyse(path):
    cells = read_layout(path)

    sets = defaultdict(list)
    kinds = Counter()
    masters = defaultdict(set)
    ties = 0
    for name, (master, x, y) in cells.items():
        if SPARE_TIE.fullmatch(name):
            ties += 1
            continue
        match = SPARE.fullmatch(name)
        if not match:
            continue
        if master not in sizes:
            fail(f"{path}: spare {name} has master {master}, which the cell LEF lacks")
        kind = match[2] or match[4]
        sets[int(match[1])].append((x, y))
        kinds[kind] += 1
        masters[kind].add(master)
    if not sets:
        fail(f"{path} has no spare cells")
    places = {index: centroid(points) for index, points in sets.items()}

    groups = []
    for label, pattern in GROUPS:
        members = []
        for name, (master, x, y) in cells.items():
            if SEQUENTIAL.match(master) and re.fullmatch(re.escape(args.prefix) + pattern, name.split("$")[0]):
                if master not in sizes:
                    fail(f"{path}: register {name} has master {master}, which the cell LEF lacks")
                members.append((name, (x, y)))
        if not members:
            fail(f"{path}: group {label} matches no register")
        centre = centroid([point for _, point in members])
        nearest = min(places, key=lambda index: (distance(centre, places[index]), index))
        farthest = max(((min(distance(point, place) for place in places.values()), name)
                        for name, point in members))
        groups.append({"group": label, "registers": len(members), "centre": centre, "set": nearest,
                       "to_set": distance(centre, places[nearest]), "worst": farthest[0],
                       "worst_register": farthest[1]})

    # Logic cells
    excluded = Counter()
    for name, (master, x, y) in cells.items():
        if FILL.match(master):
            excluded["fill"] += 1
        elif TAP.search(master):
            excluded["tap"] += 1
        elif SPARE.fullmatch(name) or SPARE_TIE.fullmatch(name):
            excluded["spare"] += 1
        elif TIE.match(master):
            excluded["tie"] += 1
        elif ANTENNA.match(master):
            excluded["antenna"] += 1
        elif master == MACRO:
            excluded["macro"] += 1
        elif CLOCK_TREE.match(name) and BUFFER_MASTER.match(master):
            excluded["clock tree"] += 1
        elif FLOW_BUFFER.fullmatch(name) and BUFFER_MASTER.match(master):
            excluded["flow buffer"] += 1
    logic = len(cells) - sum(excluded.values())
    spares = sum(kinds.values())
    return {"path": path, "groups": groups, "sets": len(sets), "places": places, "members": sets, "kinds": kinds, "masters": masters,
            "ties": ties, "spares": spares, "logic": logic, "excluded": excluded, "total": len(cells)}


layouts = [(args.label, analyse(args.def_file))]
if args.compare:
    layouts.append((args.compare_label, analyse(args.compare)))

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

lines = []
for label, result in layouts:
    lines.append(f"Layout {label}: {result['path']}")
lines += ["", LOGIC_DEFINITION,
          "Distances are Manhattan, between cell centres, in um. A set's place is the centroid of its",
          "spare gates and flop, without its tie cells. 'Worst' is the largest distance from any register",
          "of the group to the set nearest to that register.", ""]

header = f"{'Group':<12} "
rule = f"{'':<12} "
for label, _ in layouts:
    header += f"| {'regs':>4} {'centroid (um)':>16} {'set':>4} {'to set':>7} {'worst':>7} "
    rule += f"| {label:^43} "
lines += [rule.rstrip(), header.rstrip()]
for index in range(len(GROUPS)):
    row = f"{GROUPS[index][0]:<12} "
    for _, result in layouts:
        group = result["groups"][index]
        centre = f"{group['centre'][0]:.1f}, {group['centre'][1]:.1f}"
        row += (f"| {group['registers']:>4} {centre:>16} {group['set']:>4} {group['to_set']:>7.1f} "
                f"{group['worst']:>7.1f} ")
    lines.append(row.rstrip())

lines += ["", f"{'Totals':<24}" + "".join(f" {label:>10}" for label, _ in layouts)]
kinds = sorted(set().union(*(result["kinds"] for _, result in layouts)))
for kind in kinds:
    masters = sorted(set().union(*(result["masters"][kind] for _, result in layouts)))
    lines.append(f"{'spare ' + kind:<24}" + "".join(f" {result['kinds'][kind]:>10}" for _, result in layouts)
                 + f"  ({', '.join(masters)})")
rows = [("spare cells", lambda r: f"{r['spares']}"),
        ("spare sets", lambda r: f"{r['sets']}"),
        ("spare tie cells", lambda r: f"{r['ties']}"),
        ("instances", lambda r: f"{r['total']}"),
        ("logic cells", lambda r: f"{r['logic']}"),
        ("spares / logic cells", lambda r: f"{100.0 * r['spares'] / r['logic']:.2f}%")]
for title, value in rows:
    lines.append(f"{title:<24}" + "".join(f" {value(result):>10}" for _, result in layouts))
lines += ["", "Instances left out of the logic cells:"]
categories = ["fill", "tap", "tie", "antenna", "spare", "macro", "clock tree", "flow buffer"]
for category in categories:
    lines.append(f"  {category:<22}" + "".join(f" {result['excluded'][category]:>10}" for _, result in layouts))

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
with open(out / "spares.tsv", "w") as handle:
    handle.write("layout\tgroup\tregisters\tcentroid_x\tcentroid_y\tset\tto_set_um\tworst_um\tworst_register\n")
    for label, result in layouts:
        for group in result["groups"]:
            handle.write(f"{label}\t{group['group']}\t{group['registers']}\t{group['centre'][0]:.2f}\t"
                         f"{group['centre'][1]:.2f}\t{group['set']}\t{group['to_set']:.2f}\t{group['worst']:.2f}\t"
                         f"{group['worst_register']}\n")
with open(out / "sets.tsv", "w") as handle:
    handle.write("layout\tset\tcells\tcentroid_x\tcentroid_y\n")
    for label, result in layouts:
        for index, place in sorted(result["places"].items()):
            handle.write(f"{label}\t{index}\t{len(result['members'][index])}\t{place[0]:.2f}\t{place[1]:.2f}\n")
(out / "report.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
