#!/usr/bin/env python3
# ==============================================================================
# drop_split.py                Drop of each rail split by layer and region
# ==============================================================================

import argparse
import collections
import csv
import heapq
import math
import os
import shlex
import subprocess
import sys
from pathlib import Path

# One thread for numpy's own library
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy

RAILS = ("VDD", "VSS")
EM_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
              "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# The split of the worst node must add up to the solve's own drop there
CLOSURE_MV = 0.02
CLOSURE_SHARE = 0.002

# Every piece of the solve must show its current times its resistance
# between its two ends, and no pin may sit above the line between the two
# stacks of its rail. The currents are written to four digits, and their
# rounding adds up along a path, so the floor grows with the largest drop.
FIELD_UV = 10.0
FIELD_SHARE = 0.005
FIELD_SPREAD = 0.0005

# Pieces narrower than this on Metal2 to Metal5 are the pads of a via stack
PAD_WIDTH = 1.0

# The unit solve stops once no node is short of its current by a picoampere
SOLVE_STEPS = 40000
SOLVE_RESIDUAL = 1e-12

REGIONS = (
    ("tap", "taps, supply to the TopMetal1 node"),
    ("trunk", "TopMetal1 trunks"),
    ("narrow", "TopMetal1 narrow straps"),
    ("TopVia1", "TopVia1"),
    ("m5_macro", "Metal5 over the macros"),
    ("m5_row", "Metal5 over the rows"),
    ("Via4", "Via4"),
    ("m4_stripe", "Metal4 stripes of the macros"),
    ("pad", "stack pads, Metal2 to Metal5"),
    ("Via3", "Via3"),
    ("Via2", "Via2"),
    ("Via1", "Via1"),
    ("m1_rail", "Metal1 rails"),
)
NAMES = dict(REGIONS)
ORDER = [key for key, _ in REGIONS]
CUTS = ("TopVia1", "Via4", "Via3", "Via2", "Via1")

# Resistances, macro outlines and the solve's network of each rail as
# a SPICE deck, from the layout that the check solved
DECK_TCL = """\
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners typ
read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $platform/lib/$::env(MACRO_NAME)_typ_1p20V_25C.lib
read_db $::env(SPLIT_DB)

set tech [ord::get_db_tech]
foreach {name ohms} $::env(SPLIT_RESISTANCE) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "$name of the solve is not in the database"
    }
    $layer setResistance $ohms
    puts [format "RESISTANCE %s %.6g" $name [$layer getResistance]]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "DBU $dbu"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "MACRO %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {double([$box xMin]) / $dbu}] \\
              [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \\
              [expr {double([$box yMax]) / $dbu}]]
}

foreach {rail volts sources} $::env(SPLIT_RAILS) {
    set_pdnsim_net_voltage -net $rail -voltage $volts -corner typ
    analyze_power_grid -net $rail -corner typ -vsrc $sources
    write_pg_spice -net $rail -vsrc $sources -corner typ $::env(SPLIT_OUT)/$rail.sp
}
puts "DECKS DONE"
"""

parser = argparse.ArgumentParser()
parser.add_argument("--checks", required=True, help="folder of the drop check, one folder per workload")
parser.add_argument("--workload", action="append", default=[], help="workload to split; default imaging and mbist")
parser.add_argument("--db", required=True, help="layout that the check solved")
parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the place-and-route tool")
parser.add_argument("--straps", type=int, required=True, help="TopMetal1 straps in each trunk")
parser.add_argument("--out", required=True)
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
(out / "report.txt").unlink(missing_ok=True)
lines = []


def say(text=""):
    print(text)
    lines.append(text)


def fail(text):
    (out / "report.txt").write_text("\n".join(lines + [f"drop split: FAIL, {text}"]) + "\n")
    sys.exit(f"drop split: FAIL, {text}")


def numeric(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{where} holds '{text}', which is not a number")
    return value


workloads = args.workload or ["imaging", "mbist"]
if len(set(workloads)) != len(workloads):
    fail(f"--workload names {', '.join(workloads)}, one of them twice")
checks = Path(args.checks)
for path in [Path(args.db)] + [checks / workload / name for workload in workloads
                               for name in ["ir_peak.log", "shapes.txt"]
                               + [f"{rail}.{kind}" for rail in RAILS for kind in ("em.csv", "voltage.csv", "src")]]:
    if not path.is_file():
        fail(f"{path} is missing")
if args.straps < 1:
    fail(f"--straps {args.straps} is no strap count")
if not os.environ.get("MACRO_NAME"):
    fail("MACRO_NAME, the level's memory macro, is not set")

# ------------------------------------------------------------------------------
# Solve settings
# ------------------------------------------------------------------------------

# The layer resistances that the solve took, as its log states them
def solve_resistance(workload):
    path = checks / workload / "ir_peak.log"
    text = path.read_text(errors="replace")
    if "IR DONE" not in text:
        fail(f"{path} does not end in IR DONE, so the solve did not finish")
    found = {}
    for line in text.splitlines():
        if line.startswith("RESISTANCE "):
            words = line.split()
            if len(words) != 5 or words[2] not in ("ROUTING", "CUT"):
                fail(f"cannot read '{line}' of {path}")
            found[words[1]] = (words[2], numeric(words[4], path))
    if not found:
        fail(f"{path} states no layer resistance")
    return found


def read_squares(path):
    squares = []
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(",")
        if len(fields) != 4:
            fail(f"line {line_number} of {path} has {len(fields)} fields, not 4")
        squares.append(tuple(numeric(field, f"line {line_number} of {path}") for field in fields))
    if not squares or len(squares) % args.straps:
        fail(f"{path} holds {len(squares)} sources, not {args.straps} for each tap")
    if len({volts for *_, volts in squares}) != 1:
        fail(f"the sources of {path} are not all of one voltage")
    return squares


resistance = solve_resistance(workloads[0])
squares = {rail: read_squares(checks / workloads[0] / f"{rail}.src") for rail in RAILS}
for workload in workloads[1:]:
    if solve_resistance(workload) != resistance:
        fail(f"the {workload} solve took other layer resistances than the {workloads[0]} solve")
    for rail in RAILS:
        if read_squares(checks / workload / f"{rail}.src") != squares[rail]:
            fail(f"the {workload} solve fed {rail} at other taps than the {workloads[0]} solve")
layers = list(resistance)
routing = [name for name in layers if resistance[name][0] == "ROUTING"]
sheet = {name: resistance[name][1] for name in routing}

# The cut layer between two routing layers, in the order of the technology
cut_between = {}
for lower, upper in zip(routing, routing[1:]):
    between = layers[layers.index(lower) + 1:layers.index(upper)]
    if len(between) != 1 or resistance[between[0]][0] != "CUT":
        fail(f"the solve's layers give no single cut layer between {lower} and {upper}")
    cut_between[frozenset((lower, upper))] = between[0]

# ------------------------------------------------------------------------------
# Decks of the solve's network
# ------------------------------------------------------------------------------

decks = out / "decks"
decks.mkdir(exist_ok=True)
for rail in RAILS:
    (decks / f"{rail}.sp").unlink(missing_ok=True)
(decks / "drop_split.tcl").write_text(DECK_TCL)
environment = dict(os.environ, SPLIT_DB=str(Path(args.db).resolve()), SPLIT_OUT=str(decks.resolve()),
                   SPLIT_RESISTANCE=" ".join(f"{name} {ohms!r}" for name, (_, ohms) in resistance.items()),
                   SPLIT_RAILS=" ".join(f"{rail} {squares[rail][0][3]!r} "
                                        f"{(checks / workloads[0] / (rail + '.src')).resolve()}" for rail in RAILS))
environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
command = f"{args.pnr} {shlex.quote(str((decks / 'drop_split.tcl').resolve()))}"
say(f"decks: {command}")
result = subprocess.run(command, shell=True, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                        text=True)
(decks / "drop_split.log").write_text(result.stdout)
errors = [line for line in result.stdout.splitlines() if line.startswith(("[ERROR", "Error:"))]
if result.returncode != 0 or errors or "DECKS DONE" not in result.stdout:
    fail(f"the deck run ended with {result.returncode} and {len(errors)} errors; see {decks / 'drop_split.log'}")

dbu, macros, taken = 0, {}, {}
for line in result.stdout.splitlines():
    words = line.split()
    if words[:1] == ["DBU"]:
        dbu = int(words[1])
    elif words[:1] == ["MACRO"]:
        macros[words[1].replace("\\", "")] = tuple(float(word) for word in words[2:6])
    elif words[:1] == ["RESISTANCE"]:
        taken[words[1]] = float(words[2])
wrong = [name for name, (_, ohms) in resistance.items()
         if name not in taken or abs(taken[name] - ohms) > 1e-6 * ohms]
if wrong:
    fail(f"the deck did not take the solve's resistance on {', '.join(wrong)}")
if not dbu or not macros:
    fail(f"the deck run gave no database unit or macro outline; see {decks / 'drop_split.log'}")


def node_key(name):
    kind, layer_x_y = name.split("_", 1)
    layer, x, y = layer_x_y.rsplit("_", 2)
    return kind, (layer, int(x), int(y))


# Pins of the cells hang off the rails through links of a milliohm, and a
# macro's current is spread over the nodes of its pin stripes
def read_deck(rail):
    path = decks / f"{rail}.sp"
    if not path.is_file():
        fail(f"the deck run wrote no {path}")
    neighbours = collections.defaultdict(list)
    pins, sources, sinks, owner, resistors = {}, {}, collections.defaultdict(list), None, 0
    with open(path) as deck:
        for line_number, line in enumerate(deck, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0].startswith("R"):
                    (kind0, end0), (kind1, end1) = node_key(words[1]), node_key(words[2])
                    ohms = float(words[3].removeprefix("R="))
                    if not ohms > 0.0:
                        raise ValueError
                    if kind1 == "ITermNode":
                        pins[end1] = end0
                    elif kind0 == "ITermNode":
                        pins[end0] = end1
                    else:
                        neighbours[end0].append((end1, ohms))
                        neighbours[end1].append((end0, ohms))
                        resistors += 1
                elif words[0].startswith("V"):
                    kind, end = node_key(words[1] if words[2] == "0" else words[2])
                    sources[end] = float(words[4])
                elif words[0].startswith("I") and owner:
                    kind, end = node_key(words[2] if words[1] == "0" else words[1])
                    if kind == "Node":
                        sinks[owner].append((end, float(words[4])))
                    owner = None
                elif line.startswith("* Sink for "):
                    owner = line[len("* Sink for "):].strip().replace("\\", "")
            except (ValueError, IndexError):
                fail(f"cannot read line {line_number} of {path}: {line.strip()}")
    if not resistors or not sources:
        fail(f"{path} holds {resistors} resistors and {len(sources)} sources")
    return neighbours, pins, sources, sinks, resistors


# ------------------------------------------------------------------------------
# The solve's files
# ------------------------------------------------------------------------------

def read_rows(path, columns):
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != columns:
            fail(f"{path} does not start with the columns {', '.join(columns)}")
        for line_number, row in enumerate(rows, 2):
            if len(row) != len(columns):
                fail(f"line {line_number} of {path} has {len(row)} fields, not {len(columns)}")
            yield line_number, row


def read_em(path):
    pieces, known = [], set(routing)
    for line_number, row in read_rows(path, EM_COLUMNS):
        where = f"line {line_number} of {path}"
        ends = [(row[0], round(numeric(row[1], where) * dbu), round(numeric(row[2], where) * dbu)),
                (row[3], round(numeric(row[4], where) * dbu), round(numeric(row[5], where) * dbu))]
        current = numeric(row[6], where)
        if current < 0.0 or ends[0] == ends[1] or not {ends[0][0], ends[1][0]} <= known:
            fail(f"{where} is no piece of the grid: {','.join(row)}")
        pieces.append((ends[0], ends[1], current))
    if not pieces:
        fail(f"{path} holds no pieces")
    return pieces


def read_voltages(path, supply):
    rows = []
    for line_number, row in read_rows(path, VOLTAGE_COLUMNS):
        where = f"line {line_number} of {path}"
        key = (row[2], round(numeric(row[3], where) * dbu), round(numeric(row[4], where) * dbu))
        rows.append((abs(supply - numeric(row[5], where)), f"{row[0]}/{row[1]}".replace("\\", ""), key))
    if not rows:
        fail(f"{path} holds no voltages")
    return rows


# x span of each strap that a tap feeds
def read_trunks(path, rail, rail_squares, top):
    boxes = []
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[:1] not in (["wire"], ["via"]) or (words[0] == "wire" and len(words) != 7) \
                or (words[0] == "via" and len(words) != 10):
            fail(f"cannot read line {line_number} of {path}: {line}")
        if words[0] == "wire" and words[1] == rail and words[2] == top:
            boxes.append(tuple(numeric(word, f"line {line_number} of {path}") for word in words[3:7]))
    spans = []
    for x, y, size, _ in rail_squares:
        holding = [box for box in boxes if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if not holding:
            fail(f"no {top} strap of {rail} in {path} holds the source at ({x:.2f}, {y:.2f})")
        box = max(holding, key=lambda box: box[3] - box[1])
        spans.append((box[0], box[2]))
    return spans


# ------------------------------------------------------------------------------
# Network
# ------------------------------------------------------------------------------

# The solve writes a run of rail between two stacks, and a macro stripe
# between two straps, as one piece whose current is the drop between its
# ends over the run's resistance. The deck holds every node of such a run,
# and the parts beyond the last stack as stubs.
class Network:
    def __init__(self, rail, deck, pieces, path):
        neighbours, self.pins, self.sources, self.sinks, resistors = deck
        grid = set()
        for end0, end1, _ in pieces:
            grid.add(end0)
            grid.add(end1)
        missing = [end for end in grid if end not in neighbours]
        if missing:
            layer, x, y = missing[0]
            fail(f"{len(missing)} nodes of {path} are not in the {rail} deck, such as {layer} "
                 f"({x / dbu:.3f}, {y / dbu:.3f}), so the solve is of another layout")
        junctions = [node for node, links in neighbours.items() if len(links) > 2 and node not in grid]
        unfed = [node for node in self.sources if node not in grid]
        if junctions or unfed:
            fail(f"{len(junctions)} junctions and {len(unfed)} sources of the {rail} deck are no nodes of {path}, "
                 f"which holds {len(pieces)} pieces, so the file is cut short or of another layout")

        # Runs and stubs of the deck between the solve's nodes
        direct = collections.defaultdict(list)
        self.runs, self.stubs, seen = [], [], set()
        for node, links in neighbours.items():
            if node in grid:
                for other, ohms in links:
                    if other in grid and node < other:
                        direct[(node, other)].append(ohms)
                continue
            if node in seen:
                continue
            part, queue = [], [node]
            seen.add(node)
            while queue:
                item = queue.pop()
                part.append(item)
                for other, _ in neighbours[item]:
                    if other not in grid and other not in seen:
                        seen.add(other)
                        queue.append(other)
            anchors = [(item, other, ohms) for item in part for other, ohms in neighbours[item] if other in grid]
            if len(anchors) == 2 and all(len(neighbours[item]) <= 2 for item in part):
                self.runs.append(self.walk(neighbours, anchors[0], grid))
            elif len(anchors) == 1:
                self.stubs.append(self.tree(neighbours, anchors[0], grid))
            else:
                layer, x, y = node
                fail(f"the {rail} deck holds a part at {layer} ({x / dbu:.3f}, {y / dbu:.3f}) that meets the "
                     f"solve's nodes {len(anchors)} times")
        items = collections.defaultdict(list)
        for pair, values in direct.items():
            items[pair].extend((ohms, None) for ohms in values)
        for index, run in enumerate(self.runs):
            items[tuple(sorted((run[0], run[1])))].append((sum(run[3]), index))

        # Parallel items between two nodes share one drop, so the larger
        # current goes with the smaller resistance
        written = collections.defaultdict(list)
        for end0, end1, current in pieces:
            written[tuple(sorted((end0, end1)))].append(current)
        self.edges = []
        unmatched = 0
        for pair, currents in written.items():
            found = sorted(items.pop(pair, []))
            if len(found) != len(currents):
                unmatched += len(currents)
                continue
            for (ohms, run), current in zip(found, sorted(currents, reverse=True)):
                self.edges.append((pair[0], pair[1], current, ohms, run))
        if unmatched or items:
            fail(f"{unmatched} pieces of {path} have no resistor in the {rail} deck and {len(items)} resistors "
                 f"or runs of the deck have no piece, so the solve and the deck are not of one network")
        counted = sum(len(run[2]) + 1 for run in self.runs) + sum(len(stub) for stub in self.stubs) \
            + sum(1 for edge in self.edges if edge[4] is None)
        if counted != resistors:
            fail(f"the split counts {counted} of the {resistors} resistors of the {rail} deck")
        self.grid = grid

    # Start, end, inner nodes and resistances of a run
    @staticmethod
    def walk(neighbours, anchor, grid):
        inner, values, previous = [anchor[0]], [anchor[2]], anchor[1]
        while True:
            onward = [(other, ohms) for other, ohms in neighbours[inner[-1]] if other != previous]
            if len(onward) != 1:
                layer, x, y = inner[-1]
                fail(f"a run of the deck turns back at {layer} ({x / dbu:.3f}, {y / dbu:.3f})")
            other, ohms = onward[0]
            values.append(ohms)
            if other in grid:
                return anchor[1], other, inner, values
            previous = inner[-1]
            inner.append(other)

    # Node, parent and resistance of each piece of a stub, from its anchor out
    @staticmethod
    def tree(neighbours, anchor, grid):
        order, seen = [(anchor[0], anchor[1], anchor[2])], {anchor[0], anchor[1]}
        index = 0
        while index < len(order):
            node = order[index][0]
            index += 1
            for other, ohms in neighbours[node]:
                if other not in seen and other not in grid:
                    seen.add(other)
                    order.append((other, node, ohms))
        return order


# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

def inside(box, x, y):
    return box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3


def over_macro(x, y):
    return any(inside(box, x, y) for box in macros.values())


def region_of(end0, end1, ohms, rail_squares, trunks, top):
    layer0, x0, y0 = end0
    layer1, x1, y1 = end1
    x0, y0, x1, y1 = x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu
    if layer0 != layer1:
        return cut_between[frozenset((layer0, layer1))]
    width = sheet[layer0] * (abs(x1 - x0) + abs(y1 - y0)) / ohms if ohms > 0.0 else math.inf
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    if layer0 == top:
        if any(abs(x0 - x) <= size / 2 and abs(y0 - y) <= size / 2 and abs(x1 - x) <= size / 2
               and abs(y1 - y) <= size / 2 for x, y, size, _ in rail_squares):
            return "tap"
        if any(left - 1e-3 <= min(x0, x1) and max(x0, x1) <= right + 1e-3 for left, right in trunks):
            return "trunk"
        return "narrow"
    if layer0 == "Metal1":
        return "m1_rail"
    if layer0 in ("Metal4", "Metal5") and width >= PAD_WIDTH:
        if layer0 == "Metal5":
            return "m5_macro" if over_macro(*middle) else "m5_row"
        return "m4_stripe"
    if layer0 in ("Metal2", "Metal3", "Metal4", "Metal5"):
        return "pad"
    fail(f"a piece on {layer0} at ({x0:.3f}, {y0:.3f}), a layer that the split does not know")


# ------------------------------------------------------------------------------
# Split of one solve
# ------------------------------------------------------------------------------

def tolerance(drop):
    return max(CLOSURE_MV * 1e-3, CLOSURE_SHARE * drop)


def place(node):
    layer, x, y = node
    return f"{layer} ({x / dbu:.2f}, {y / dbu:.2f})"


# The share of a region in a node's drop is its pieces' current times the
# current that the same pieces carry when one ampere is drawn at the node
# alone, summed. The shares add up to the node's drop, and each is the drop
# that the node gains per unit of the region's resistance.
def sensitivity(ends, ohms, levels, target, fixed):
    nodes = sorted({end for pair in ends for end in pair} - fixed)
    index = {node: position for position, node in enumerate(nodes)}
    count = len(nodes)
    conductance = 1.0 / numpy.array(ohms)
    diagonal = numpy.zeros(count)
    first, second, both = [], [], []
    for position, (end0, end1) in enumerate(ends):
        at0, at1 = index.get(end0), index.get(end1)
        if at0 is not None:
            diagonal[at0] += conductance[position]
        if at1 is not None:
            diagonal[at1] += conductance[position]
        if at0 is not None and at1 is not None:
            first.append(at0)
            second.append(at1)
            both.append(conductance[position])
    first, second, both = numpy.array(first), numpy.array(second), numpy.array(both)

    def apply(vector):
        return (diagonal * vector - numpy.bincount(first, both * vector[second], count)
                - numpy.bincount(second, both * vector[first], count))

    # Conjugate gradients with the diagonal as preconditioner
    right = numpy.zeros(count)
    right[index[target]] = 1.0
    solution, residual = numpy.zeros(count), right.copy()
    scaled = residual / diagonal
    direction = scaled.copy()
    product = residual @ scaled
    for step in range(1, SOLVE_STEPS + 1):
        applied = apply(direction)
        length = product / (direction @ applied)
        solution += length * direction
        residual -= length * applied
        if step % 50 == 0 and math.sqrt(residual @ residual) < SOLVE_RESIDUAL:
            break
        scaled = residual / diagonal
        following = residual @ scaled
        direction = scaled + (following / product) * direction
        product = following
    else:
        return None, None, step
    potential = collections.defaultdict(float, {node: solution[index[node]] for node in nodes})
    shares = [(potential[end0] - potential[end1]) * (levels[end0] - levels[end1]) / value
              for (end0, end1), value in zip(ends, ohms)]
    return shares, potential, step


# The solve spreads the current of a macro's supply pin over the nodes of
# its stripes in the deck's proportions, and the current enters through the
# pieces that reach those stripes from outside
def stripes(network, where, links, drop, workload, rail):
    macro_worst = {}
    stripe_nodes = {}
    for name, entries in network.sinks.items():
        weights = dict(entries)
        if len(weights) != len(entries) or not min(weights.values()) > 0.0:
            fail(f"the deck gives the nodes of {name} no share of its current")
        nodes = set(weights)
        touched = {node for node in nodes if node in network.grid}
        runs = sorted({where[node][1] for node in nodes if where.get(node, ("grid",))[0] == "run"})
        stubs = sorted({where[node][1] for node in nodes if where.get(node, ("grid",))[0] == "stub"})
        for index in runs:
            touched |= {network.runs[index][0], network.runs[index][1]}
        for index in stubs:
            touched.add(network.stubs[index][0][1])
        inflow, rounding = 0.0, 0.0
        for inner in touched:
            for outer, _, index in links[inner]:
                if outer not in touched:
                    current = network.edges[index][2]
                    inflow += current if drop[inner] > drop[outer] else -current
                    rounding += 5e-4 * current
        if inflow < -rounding:
            fail(f"{1e3 * -inflow:.4f} mA of the {workload} {rail} solve leaves the stripes of {name}, which only "
                 f"draw current")
        scale = max(inflow, 0.0) / sum(weights.values())
        profile = {node: (drop[node], node) for node in nodes if node in network.grid}
        for index in runs:
            start, end, inner, values = network.runs[index]
            loads = [scale * weights.get(node, 0.0) for node in inner]
            before, weighted = 0.0, 0.0
            for ohms, load in zip(values, [0.0] + loads):
                before += load
                weighted += ohms * before
            flow = (drop[end] - drop[start] + weighted) / sum(values)
            level = drop[start]
            lower = start if drop[start] <= drop[end] else end
            for node, ohms, load in zip(inner, values, [0.0] + loads[:-1]):
                flow -= load
                level += flow * ohms
                if node in nodes:
                    profile[node] = (level, lower)
        for index in stubs:
            stub = network.stubs[index]
            below = {node: scale * weights.get(node, 0.0) for node, _, _ in stub}
            for node, above, _ in reversed(stub):
                if above in below:
                    below[above] += below[node]
            level = {stub[0][1]: drop[stub[0][1]]}
            for node, above, ohms in stub:
                level[node] = level[above] + below[node] * ohms
                if node in nodes:
                    profile[node] = (level[node], stub[0][1])
        if len(profile) != len(nodes):
            fail(f"{len(nodes) - len(profile)} nodes of {name} lie in no part of the {rail} network")
        stripe_nodes[name] = profile
        macro_worst[name] = max(((level, node, lower) for node, (level, lower) in profile.items()),
                                key=lambda item: item[0])
    return macro_worst, stripe_nodes


def split(workload, rail, deck):
    folder = checks / workload
    pieces = read_em(folder / f"{rail}.em.csv")
    network = Network(rail, deck, pieces, folder / f"{rail}.em.csv")
    rail_squares = squares[rail]
    supply = rail_squares[0][3]
    if any(abs(volts - supply) > 1e-9 for volts in network.sources.values()):
        fail(f"the {rail} deck feeds its sources at other than the {supply} V of {folder / (rail + '.src')}")
    unplaced = [node for node in network.sources
                if not any(abs(node[1] / dbu - x) <= size / 2 + 1e-3 and abs(node[2] / dbu - y) <= size / 2 + 1e-3
                           for x, y, size, _ in rail_squares)]
    if unplaced:
        fail(f"{len(unplaced)} sources of the {rail} deck lie in no tap of {folder / (rail + '.src')}")
    top = max({end[0] for end0, end1, _ in pieces for end in (end0, end1)}, key=routing.index)
    if any(node[0] != top for node in network.sources):
        fail(f"the {rail} deck has sources off {top}, the top layer of its grid")
    trunks = read_trunks(folder / "shapes.txt", rail, rail_squares, top)

    # Drop of every node: the solve's currents flow down the drop, so a node's
    # drop is the least sum of current times resistance from a tap
    links = collections.defaultdict(list)
    kinds = []
    for index, (end0, end1, current, ohms, _) in enumerate(network.edges):
        links[end0].append((end1, current * ohms, index))
        links[end1].append((end0, current * ohms, index))
        kinds.append(region_of(end0, end1, ohms, rail_squares, trunks, top))
    drop = {node: 0.0 for node in network.sources}
    heap = [(0.0, node) for node in network.sources]
    heapq.heapify(heap)
    order = []
    while heap:
        value, node = heapq.heappop(heap)
        if value > drop[node]:
            continue
        order.append(node)
        for other, step, _ in links[node]:
            if value + step < drop.get(other, math.inf):
                drop[other] = value + step
                heapq.heappush(heap, (value + step, other))
    if len(drop) != len(network.grid):
        fail(f"{len(network.grid) - len(drop)} nodes of the {rail} solve have no path to a tap")

    floor = max(FIELD_UV * 1e-6, FIELD_SPREAD * max(drop.values()))
    off = [(abs(current * ohms - abs(drop[end0] - drop[end1])), end0) for end0, end1, current, ohms, _
           in network.edges if abs(current * ohms - abs(drop[end0] - drop[end1])) > floor + FIELD_SHARE * current * ohms]
    if off:
        worst_off = max(off)
        fail(f"{len(off)} pieces of the {workload} {rail} solve do not carry their current times their "
             f"resistance between their ends, by up to {1e3 * worst_off[0]:.4f} mV at {place(worst_off[1])}")
    carried = collections.Counter(region for region, edge in zip(kinds, network.edges) if edge[2] > 0.0)
    empty = [NAMES[key] for key in ORDER if not carried[key] and key != "tap"]
    if empty or "tap" not in kinds:
        fail(f"the {workload} {rail} solve carries no current in {', '.join(empty) or 'the taps'}")

    # Where each pin of a cell sits on its rail
    where = {}
    for index, (start, end, inner, values) in enumerate(network.runs):
        total = 0.0
        for node, ohms in zip(inner, values):
            total += ohms
            where[node] = ("run", index, total)
    for index, stub in enumerate(network.stubs):
        for node, _, _ in stub:
            where[node] = ("stub", index, stub[0][1])
    run_edge = {edge[4]: index for index, edge in enumerate(network.edges) if edge[4] is not None}

    voltages = read_voltages(folder / f"{rail}.voltage.csv", supply)
    pin_drop, macro_rows, lost = {}, [], []
    for value, name, key in voltages:
        node = network.pins.get(key)
        if node is None:
            if name in network.sinks:
                macro_rows.append((value, name))
            else:
                lost.append(name)
            continue
        pin_drop.setdefault(node, value)
        if abs(pin_drop[node] - value) > 2e-6:
            fail(f"two pins of the {workload} {rail} solve on {place(node)} differ by "
                 f"{1e3 * abs(pin_drop[node] - value):.4f} mV")
    if lost:
        fail(f"{len(lost)} pins of {folder / (rail + '.voltage.csv')} are not in the {rail} deck, such as {lost[0]}")

    # A rail between two stacks only sags under its cells, so every pin lies
    # on or below the line between the stacks' drops
    sagging = 0
    for node, value in pin_drop.items():
        seat = where.get(node, ("grid",))
        if seat[0] == "grid":
            line = drop[node]
            if value > line + floor:
                sagging += 1
        elif seat[0] == "run":
            start, end, inner, values = network.runs[seat[1]]
            line = drop[start] + (drop[end] - drop[start]) * seat[2] / sum(values)
        else:
            line = drop[seat[2]]
        if value < line - floor:
            sagging += 1
    if sagging:
        fail(f"{sagging} pins of the {workload} {rail} solve show less drop than the line between the stacks of "
             f"their rail, or another drop than the node they sit on")

    macro_worst, stripe_nodes = stripes(network, where, links, drop, workload, rail)
    for value, name in macro_rows:
        model = macro_worst[name][0]
        if abs(model - value) > tolerance(value):
            fail(f"the split gives {1e3 * model:.4f} mV at the worst node of {name} and the {workload} solve "
                 f"{1e3 * value:.4f} mV, more than {1e3 * tolerance(value):.3f} mV apart")
    if len(macro_rows) != len(network.sinks):
        fail(f"{folder / (rail + '.voltage.csv')} holds {len(macro_rows)} of the {len(network.sinks)} macro pins "
             f"of {rail}")

    # ------------------------------------------------------------------------------
    # Worst node
    # ------------------------------------------------------------------------------

    value, name, key = max(voltages)
    if name in network.sinks:
        level, node, _ = macro_worst[name]
        last = "m4_stripe"
        landing = f"{name}, stripe node {place(node)}"
        foot_gap = None
    else:
        node = network.pins[key]
        level = value
        last = "m1_rail"
        landing = f"{name} on {place(node)}"
        foot_gap = 0.0

    # The network with the worst node as a node of its own
    levels = dict(drop)
    levels[node] = level
    ends, ohms_list, regions = [], [], []
    seat = where.get(node, ("grid",))
    skip = run_edge.get(seat[1]) if seat[0] == "run" else None
    for index, (end0, end1, _, ohms, _) in enumerate(network.edges):
        if index != skip:
            ends.append((end0, end1))
            ohms_list.append(ohms)
            regions.append(kinds[index])
    if seat[0] == "run":
        start, end, inner, values = network.runs[seat[1]]
        total = sum(values)
        ends += [(start, node), (node, end)]
        ohms_list += [seat[2], total - seat[2]]
        regions += [kinds[skip]] * 2
    elif seat[0] == "stub":
        stub = network.stubs[seat[1]]
        step = {item: (above, ohms) for item, above, ohms in stub}
        item, reach = node, 0.0
        while item != seat[2]:
            reach += step[item][1]
            item = step[item][0]
        ends.append((seat[2], node))
        ohms_list.append(reach)
        regions.append(last)
    shares, potential, steps = sensitivity(ends, ohms_list, levels, node, set(network.sources))
    if shares is None:
        fail(f"the unit solve at the worst {workload} {rail} node did not settle in {steps} steps")
    totals = collections.Counter()
    for region, share in zip(regions, shares):
        totals[region] += share
    closure = sum(totals.values()) - value
    if abs(closure) > tolerance(value):
        fail(f"the split of the worst {workload} {rail} node adds up to {1e3 * sum(totals.values()):.4f} mV and the "
             f"solve gives {1e3 * value:.4f} mV, more than {1e3 * tolerance(value):.3f} mV apart")

    # ------------------------------------------------------------------------------
    # Chain from the tap
    # ------------------------------------------------------------------------------

    # The chain follows the pieces that carry the most of the unit current
    # and down which the solve's current flows
    chain = []
    if seat[0] == "run":
        start, end, inner, values = network.runs[seat[1]]
        feeds = [((potential[node] - potential[item]) / part, item) for item, part
                 in ((start, seat[2]), (end, sum(values) - seat[2])) if drop[item] < level]
        if not feeds:
            fail(f"neither stack of the worst {workload} {rail} node lies below its drop")
        item = max(feeds)[1]
        if item == start:
            rail_path = list(zip(inner, values[:-1]))
        else:
            rail_path = list(zip(reversed(inner), reversed(values[1:])))
        chain.append((regions[-1], item, node, level - drop[item]))
    elif seat[0] == "stub":
        item = seat[2]
        step = {other: (above, ohms) for other, above, ohms in network.stubs[seat[1]]}
        rail_path, other = [], node
        while other != item:
            rail_path.append((other, step[other][1]))
            other = step[other][0]
        rail_path.reverse()
        chain.append((last, item, node, level - drop[item]))
    else:
        item, rail_path = node, []

    # The drop at the stack foot from the solve's own pins beside it,
    # extrapolated over the first piece of rail from the two nearest pins
    if foot_gap is not None and rail_path:
        known, reach = [], 0.0
        for other, ohms in rail_path:
            reach += ohms
            if other in pin_drop:
                known.append((reach, pin_drop[other]))
            if len(known) == 2:
                break

        # A pin alone on its piece of rail: the two pins nearest the same
        # stack on any piece of rail that it feeds
        if len(known) < 2:
            sides = []
            for index, (other_start, other_end, other_inner, other_values) in enumerate(network.runs):
                if item == other_start:
                    path = list(zip(other_inner, other_values[:-1]))
                elif item == other_end:
                    path = list(zip(reversed(other_inner), reversed(other_values[1:])))
                else:
                    continue
                found, reach = [], 0.0
                for other, ohms in path:
                    reach += ohms
                    if other in pin_drop:
                        found.append((reach, pin_drop[other]))
                sides.append(found)
            for stub in network.stubs:
                if stub[0][1] != item:
                    continue
                reach = {item: 0.0}
                for other, above, ohms in stub:
                    reach[other] = reach[above] + ohms
                sides.append(sorted((reach[other], pin_drop[other]) for other, _, _ in stub if other in pin_drop))
            sides = [found[:2] for found in sides if len(found) >= 2]
            if sides:
                known = min(sides)
        if len(known) < 2:
            fail(f"no piece of rail at the stack of the worst {workload} {rail} pin {name} holds two pins, so "
                 f"the stack's drop cannot be checked against the solve")
        (near, near_drop), (far, far_drop) = known
        foot_gap = drop[item] - (near_drop - (far_drop - near_drop) * near / (far - near))
        if abs(foot_gap) > tolerance(value):
            fail(f"the stack that feeds the worst {workload} {rail} pin {name} has a drop of "
                 f"{1e3 * drop[item]:.4f} mV in the split and {1e3 * (drop[item] - foot_gap):.4f} mV on the "
                 f"solve's pins beside it, more than {1e3 * tolerance(value):.3f} mV apart")
    while drop[item] > 0.0:
        upstream = [((potential[item] - potential[other]) / network.edges[index][3], other, index)
                    for other, _, index in links[item] if drop[other] < drop[item]]
        if not upstream:
            fail(f"no current reaches {place(item)} of the {workload} {rail} solve from a lower drop")
        _, other, index = max(upstream)
        chain.append((kinds[index], other, item, drop[item] - drop[other]))
        item = other
    chain.reverse()
    if abs(sum(amount for *_, amount in chain) - level) > 1e-9:
        fail(f"the chain to the worst {workload} {rail} node does not add up to its drop")
    merged = []
    for region, start, end, amount in chain:
        if merged and merged[-1][0] == region:
            merged[-1][2], merged[-1][3] = end, merged[-1][3] + amount
        else:
            merged.append([region, start, end, amount])
    tap = next(number for number in range(len(rail_squares) // args.straps)
               if any(abs(item[1] / dbu - x) <= size / 2 + 1e-3 and abs(item[2] / dbu - y) <= size / 2 + 1e-3
                      for x, y, size, _ in rail_squares[number * args.straps:(number + 1) * args.straps]))

    # ------------------------------------------------------------------------------
    # Largest drop along one stretch of each region
    # ------------------------------------------------------------------------------

    # A stretch follows the current within one region, so it is the longest
    # run of that region's pieces down the drop from any node
    stretch = {}
    largest = {key: (0.0, None) for key in ORDER}
    for item in order:
        best = {}
        for other, step, index in links[item]:
            if drop[other] < drop[item]:
                region = kinds[index]
                best[region] = max(best.get(region, 0.0), stretch.get(other, {}).get(region, 0.0) + step)
        stretch[item] = best
        for region, amount in best.items():
            if amount > largest[region][0]:
                largest[region] = (amount, item)

    def offer(region, base, item, amount):
        amount += stretch[base].get(region, 0.0)
        if amount > largest[region][0]:
            largest[region] = (amount, item)

    for item, pin_value in pin_drop.items():
        seat = where.get(item, ("grid",))
        if seat[0] == "run":
            start, end, _, _ = network.runs[seat[1]]
            base = start if drop[start] <= drop[end] else end
            offer("m1_rail", base, item, pin_value - drop[base])
        elif seat[0] == "stub":
            offer("m1_rail", seat[2], item, pin_value - drop[seat[2]])
    for profile in stripe_nodes.values():
        for item, (amount, base) in profile.items():
            offer("m4_stripe", base, item, amount - drop[base])

    return {"value": value, "landing": landing, "tap": tap + 1, "totals": totals, "chain": merged,
            "closure": closure, "foot_gap": foot_gap, "largest": largest, "steps": steps,
            "pieces": len(pieces), "runs": len(network.runs), "stubs": len(network.stubs), "pins": len(pin_drop),
            "macros": len(macro_rows)}


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

say(f"Each rail's drop in the solves of {checks} is split by region, on the solve's currents and the resistances "
    f"of its network as the place-and-route tool writes it. A region's share of a node's drop is its pieces' "
    f"current times the current that the same pieces carry when one ampere is drawn at that node alone, so the "
    f"shares add up to the drop and each is what the node gains per unit of the region's resistance.")
say(f"The shares of a worst node must add up to the solve's drop within {CLOSURE_MV:.2f} mV or "
    f"{100 * CLOSURE_SHARE:.1f}%, whichever is larger, and every piece must carry its current times its "
    f"resistance within {100 * FIELD_SHARE:.1f}% and {FIELD_UV:.0f} uV or {100 * FIELD_SPREAD:.2f}% of the rail's "
    f"largest drop, whichever is larger.")
say("Vias are given per cut layer, and the pads of a stack on Metal2 to Metal5 as one region. The taps show no "
    "drop, because the solve holds the nodes of each tap's pin at the supply. The largest stretch of a region is "
    "the most that one run of its pieces drops, along the current, anywhere on the die. The chain is one path of "
    "the current to the worst node, so its steps add up to the drop but split it otherwise than the shares.")
results = {}
for rail in RAILS:
    deck = read_deck(rail)
    for workload in workloads:
        results[(workload, rail)] = split(workload, rail, deck)
    del deck

for workload in workloads:
    for rail in RAILS:
        found = results[(workload, rail)]
        value = found["value"]
        say()
        say(f"{workload} {rail}: worst drop {1e3 * value:.2f} mV at {found['landing']}, fed from tap {found['tap']}")
        say(f"  {found['pieces']} pieces, {found['runs']} runs of rail or stripe, {found['stubs']} stubs, "
            f"{found['pins']} pin nodes, {found['macros']} macro pins; unit solve in {found['steps']} steps")
        say(f"  {'region':<36} {'share':>9} {'':>6}   {'largest stretch':>15}  place")
        for key in ORDER:
            amount = found["totals"][key]
            most, node = found["largest"][key]
            say(f"  {NAMES[key]:<36} {1e3 * amount:6.2f} mV {100 * amount / value:5.1f}%   "
                f"{1e3 * most:12.2f} mV  {place(node) if node else '-'}")
        cuts = sum(found["totals"][key] for key in CUTS)
        say(f"  {'via cuts, all layers':<36} {1e3 * cuts:6.2f} mV {100 * cuts / value:5.1f}%")
        foot = "" if found["foot_gap"] is None else f", stack foot {1e3 * found['foot_gap']:+.4f} mV from its pins"
        say(f"  {'total':<36} {1e3 * (value + found['closure']):6.2f} mV, solve {1e3 * value:.3f} mV, apart "
            f"{1e3 * found['closure']:+.4f} mV within {1e3 * tolerance(value):.3f} mV{foot}")
        say("  chain from the tap:")
        for region, start, end, amount in found["chain"]:
            say(f"    {NAMES[region]:<36} {place(start):>30} to {place(end):<30} {1e3 * amount:7.3f} mV")

say()
say("Margin at the worst node of each solve, first-order estimates: a region's share times the part of its "
    "resistance taken away, with the solve's currents held. A strap x1.5 is 1.5 times as wide, and cuts x2 doubles "
    "the cuts of every via.")
say(f"  {'workload':<9} {'rail':<5} {'worst':>9}  {'trunks +1 strap':>15}  {'narrow x1.5':>11}  "
    f"{'Metal5 rows x1.5':>16}  {'Metal5 macros x1.5':>18}  {'cuts x2':>9}")
for workload in workloads:
    for rail in RAILS:
        found = results[(workload, rail)]
        totals = found["totals"]
        gains = [totals["trunk"] / (args.straps + 1), totals["narrow"] / 3, totals["m5_row"] / 3,
                 totals["m5_macro"] / 3, sum(totals[key] for key in CUTS) / 2]
        say(f"  {workload:<9} {rail:<5} {1e3 * found['value']:6.2f} mV  {-1e3 * gains[0]:12.2f} mV  "
            f"{-1e3 * gains[1]:8.2f} mV  {-1e3 * gains[2]:13.2f} mV  {-1e3 * gains[3]:15.2f} mV  "
            f"{-1e3 * gains[4]:6.2f} mV")
say("drop split: PASS")
(out / "report.txt").write_text("\n".join(lines) + "\n")
