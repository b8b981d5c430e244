#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py           Placed design against the floorplan targets
# ==============================================================================

import argparse
import collections
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
MACRO = os.environ.get("MACRO_NAME") or sys.exit("FAIL: MACRO_NAME, the level's memory macro, is not set")
LEFS = [PLATFORM / "lef" / name for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", f"{MACRO}.lef")]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VERTICAL_LAYERS = {"Metal2": 0.48, "Metal4": 0.48}
WIDEST_SUPPLY = {"Metal5": 30.0, "TopMetal1": 30.0}
DETOUR = 400.0

# Port groups, each on the edge that the level's settings give it
GROUPS = {
    "clock": r"clk|rst_n",
    "ring": r"ring_.*",
    "samples": r"s_.*",
    "pixels": r"p_.*",
    "test": r"tck|tms|tdi|trst_n|tdo|scan_.*|test_mode",
}
DEFAULT_EDGES = "samples:west pixels:east ring:north test:south clock:north"


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    """Variables of a make include, as NAME = value lines."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def read_lef(paths):
    """Size, class and pin boxes of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name, pin = None, None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": collections.defaultdict(list)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pin = None
            elif name and pin and words[0] == "RECT":
                masters[name]["pins"][pin].append(tuple(map(float, words[1:5])))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    """Die, rows, components, pins, nets and supply shapes of a DEF."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    scale = lambda value: float(value) / units
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "supply": []}

    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(map(scale, die.groups()))

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((scale(x), scale(y), int(count_x) * scale(step_x), int(count_y), scale(step_y)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for item in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, scale(x), scale(y), orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for item in (section[1].split(";") if section else []):
        name = re.search(r"-\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        special = re.search(r"\+\s+USE\s+(POWER|GROUND)", item)
        if name and place and not special:
            design["pins"][name[1]] = (scale(place[1]), scale(place[2]), layer[1] if layer else "")

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for item in (section[1].split(";") if section else []):
        name = re.search(r"-\s+(\S+)", item)
        if name:
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
            routed = re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item)
            design["nets"][name[1]] = (connections, routed)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for shape in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)", section[1] if section else ""):
        design["supply"].append((shape[1], scale(shape[2])))

    # Full-height TopMetal1 stripes by net, as centre line and width
    design["stripes"] = []
    for net in re.finditer(r"^\s*-\s+(\S+)(.*?);", section[1] if section else "", re.M | re.S):
        for stripe in re.finditer(r"(?:ROUTED|NEW)\s+TopMetal1\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", net[2]):
            width, x, y1, x2, y2 = stripe.groups()
            if x2 in ("*", x) and y2 != "*":
                design["stripes"].append((net[1], scale(x), scale(width), abs(scale(y2) - scale(y1))))
    return design


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def placed_box(master, x, y, orient, box):
    """A box of the master in die coordinates, for the orientations in use."""
    width, height = master["size"]
    x1, y1, x2, y2 = box
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    return (x + x1, y + y1, x + x2, y + y2)


# Boxes that only touch do not overlap. Coordinates are sums of microns, so
# a row piece that ends on a halo's edge can come out a rounding step over
# it (the derivative's rows in the openings between columns)
def overlap(a, b, slack=1e-6):
    return (a[0] < b[2] - slack and b[0] < a[2] - slack
            and a[1] < b[3] - slack and b[1] < a[3] - slack)


def pin_side(master):
    """The edge that holds the signal pins of a macro, unrotated."""
    width, height = master["size"]
    ys = [(box[1] + box[3]) / 2 for boxes in master["pins"].values() for box in boxes]
    return "bottom" if sum(ys) / len(ys) < height / 2 else "top"


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<16} {detail}")
        self.failures += not passed


def check(design, masters, settings, fastroute, report):
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    die_w, die_h = die_x2 - die_x1, die_y2 - die_y1
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] + r[3] * r[4] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    macros, cells = {}, {}
    for name, (master, x, y, orient) in design["components"].items():
        if master not in masters:
            report.item("lef", False, f"{name} has no LEF master {master}")
            continue
        (macros if masters[master]["class"] == "BLOCK" else cells)[name] = (master, x, y, orient)

    # Utilization
    counted = [item for item in cells.values() if not re.match(r"sg13g2_(fill|decap)", item[0])]
    cell_area = sum(masters[m]["size"][0] * masters[m]["size"][1] for m, *_ in counted)
    macro_area = sum(masters[m]["size"][0] * masters[m]["size"][1] for m, *_ in macros.values())
    target = float(settings.get("TFM_UTILIZATION", "0.53"))
    utilization = (cell_area + macro_area) / core_area
    report.item("utilization", abs(utilization - target) <= 0.01,
                f"{100 * utilization:.2f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core "
                f"({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros), target {100 * target:.0f}% within a point")

    # Outline
    aspect = float(settings.get("TFM_ASPECT", "2.0"))
    report.item("outline", abs(die_w / die_h - aspect) < 1e-3,
                f"die {die_w:.2f} x {die_h:.2f} um, {die_w / die_h:.4f}:1 west to east, target {aspect:g}:1")
    arrangement = settings.get("TFM_ARRANGEMENT", "rows")

    # Keep-outs
    halo_x, halo_y = map(float, settings.get("MACRO_PLACE_HALO", "0 0").split())
    keep_outs = {}
    for name, (master, x, y, orient) in macros.items():
        width, height = masters[master]["size"]
        keep_outs[name] = (x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y)
    intruders = []
    for name, (master, x, y, orient) in cells.items():
        width, height = masters[master]["size"]
        box = (x, y, x + width, y + height)
        intruders += [f"{name} in {macro}" for macro, keep in keep_outs.items() if overlap(box, keep)]
    crossing_rows = sum(1 for r in rows for keep in keep_outs.values()
                        if overlap((r[0], r[1], r[0] + r[2], r[1] + r[3] * r[4]), keep))
    report.item("keep-outs", not intruders and not crossing_rows,
                f"{len(intruders)} cells and {crossing_rows} rows inside the {halo_x:g} x {halo_y:g} um halos"
                + (f", such as {intruders[0]}" if intruders else ""))

    # Pin sides
    sides = dict(item.split(":") for item in settings.get("TFM_PIN_EDGES", DEFAULT_EDGES).split())
    macro_low = min((y for _, _, y, _ in macros.values()), default=die_y1)
    macro_high = max((y + masters[m]["size"][1] for m, _, y, _ in macros.values()), default=die_y2)
    wrong, off_centre = [], []
    edges = {"west": lambda x, y: x - die_x1, "east": lambda x, y: die_x2 - x,
             "south": lambda x, y: y - die_y1, "north": lambda x, y: die_y2 - y}
    for name, (x, y, layer) in design["pins"].items():
        bare = re.sub(r"\\?\[.*", "", name)
        group = next((group for group, pattern in GROUPS.items() if re.fullmatch(pattern, bare)), None)
        expected = sides.get(group)
        actual = min(edges, key=lambda side: edges[side](x, y))
        if expected is None or expected != actual:
            wrong.append(f"{name} on {actual}, expected {expected}")
            continue
        along, length = (x - die_x1, die_w) if actual in ("north", "south") else (y - die_y1, die_h)
        if group == "clock" and abs(along - length / 2) > 0.05 * length:
            off_centre.append(name)
        if group in ("samples", "pixels") and abs(along - length / 2) > 0.15 * length:
            off_centre.append(name)

        # Beside two macro columns, the ring keeps to the north band and the
        # test ports to the south band, so that no port wire crosses a column
        if arrangement == "columns" and group == "ring" and y < macro_high:
            off_centre.append(name)
        if arrangement == "columns" and group == "test" and y > macro_low:
            off_centre.append(name)
    report.item("pin sides", not wrong and not off_centre and design["pins"],
                f"{len(design['pins'])} pins, {len(wrong)} on a wrong side, {len(off_centre)} away from their span"
                + (f", such as {(wrong + off_centre)[0]}" if wrong or off_centre else ""))

    # Macro orientation and pair channels
    pairs, faults = collections.defaultdict(dict), []
    for name, (master, x, y, orient) in macros.items():
        if orient not in ("N", "FS"):
            faults.append(f"{name} in {orient}")
        match = re.search(r"pair\D*?(\d+).*u_(even|odd)[./]u_macro$", name.replace("\\", ""))
        if not match:
            faults.append(f"{name} follows no pair pattern")
            continue
        side = pin_side(masters[master])
        facing = {"N": side, "FS": "top" if side == "bottom" else "bottom"}.get(orient, "other")
        pairs[int(match[1])][match[2]] = (y, masters[master]["size"][1], facing, name)
    for pair, halves in sorted(pairs.items()):
        if set(halves) != {"even", "odd"}:
            faults.append(f"pair {pair} lacks a macro")
            continue
        even_y, height, even_facing, _ = halves["even"]
        odd_y, _, odd_facing, _ = halves["odd"]
        if not (even_facing == "bottom" and odd_facing == "top" and even_y > odd_y + height):
            faults.append(f"pair {pair} pins face {even_facing} (even) and {odd_facing} (odd)")
    report.item("macros", not faults and len(pairs) == 8,
                f"{len(macros)} macros in {len(pairs)} pairs, R0 and MX only, pins facing their channel"
                + (f": {faults[0]}" if faults else ""))

    # Back edges of macros one above the other carry Metal2 obstructions
    # just inside them, so they stand two halos apart at least
    pair_of = {name: (int(m[1]) if (m := re.search(r"pair\D*?(\d+)", name.replace("\\", ""))) else None)
               for name in macros}
    closest = None
    for lower, (master, x, y, _) in macros.items():
        width, height = masters[master]["size"]
        for upper, (master_up, x_up, y_up, _) in macros.items():
            width_up = masters[master_up]["size"][0]
            if upper == lower or y_up < y + height or x_up >= x + width or x >= x_up + width_up:
                continue
            if pair_of[upper] is not None and pair_of[upper] == pair_of[lower]:
                continue
            gap = y_up - y - height
            if closest is None or gap < closest[0]:
                closest = (gap, lower, upper)
    if closest is None:
        report.item("back edges", True, "no macro stands above another of a different pair")
    else:
        report.item("back edges", closest[0] >= 2 * halo_y - 1e-6,
                    f"closest back edges {closest[0]:.2f} um apart ({closest[1]} under {closest[2]}), "
                    f"at least {2 * halo_y:.2f} um asked")

    # Supply trunks alternate from the west, never two on one x. Between two
    # macro columns the trunks keep one pitch over the core column
    trunk_width = 19.0
    trunks = sorted((x, net) for net, x, width, length in design["stripes"]
                    if abs(width - trunk_width) < 1e-6 and length > 0.9 * die_h)
    merged = []
    for x, net in trunks:
        if merged and merged[-1][1] == net and x - merged[-1][2] < 2 * trunk_width + 2.0 + 1e-6:
            merged[-1][2] = x
        else:
            merged.append([x, net, x])
    centres = [((first + last) / 2, net) for first, net, last in merged]
    trunk_faults = []
    if len(centres) != 10:
        trunk_faults.append(f"{len(centres)} trunks, not 10")
    trunk_faults += [f"{net_a} at {x_a:.1f} and {net_b} at {x_b:.1f} um" for (x_a, net_a), (x_b, net_b)
                     in zip(centres, centres[1:]) if net_a == net_b or x_b - x_a < 2 * trunk_width]
    if arrangement == "columns":
        pitch = die_w / 10
        trunk_faults += [f"trunks at {x_a:.1f} and {x_b:.1f} um, {x_b - x_a:.1f} um apart"
                         for (x_a, _), (x_b, _) in zip(centres, centres[1:]) if abs(x_b - x_a - pitch) > 1.0]
    report.item("trunks", not trunk_faults,
                f"{len(centres)} TopMetal1 trunks, alternating from the west"
                + (f", at a pitch of {die_w / 10:.2f} um" if arrangement == "columns" else "")
                + (f": {trunk_faults[0]}" if trunk_faults else ""))

    # Routing layers
    low, high = settings.get("MIN_ROUTING_LAYER", ""), settings.get("MAX_ROUTING_LAYER", "")
    layer_faults = [f"routing layers {low} to {high}"] if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS else []
    layer_faults += [f"pin {name} on {layer}" for name, (_, _, layer) in design["pins"].items()
                     if layer and layer not in SIGNAL_LAYERS]
    layer_faults += [f"net {name} on {layer}" for name, (_, routed) in design["nets"].items()
                     for layer in routed if layer not in SIGNAL_LAYERS]
    layer_faults += [f"supply on {layer}" for layer, width in design["supply"] if layer == "TopMetal2"]
    layer_faults += [f"{width:g} um supply shape on {layer}" for layer, width in design["supply"]
                     if width > WIDEST_SUPPLY.get(layer, float("inf"))]
    report.item("layers", not layer_faults,
                f"signals on {low} to {high}, supply within {', '.join(WIDEST_SUPPLY)} widths"
                + (f": {layer_faults[0]}" if layer_faults else ""))

    # Column-channel track demand
    check_channels(design, masters, macros, core, fastroute, report)


def check_channels(design, masters, macros, core, fastroute, report):
    """Signal nets that cross each strip of macros, against the vertical tracks of its openings."""
    usable = sum((1 - fastroute.get(layer, 0.5)) / pitch for layer, pitch in VERTICAL_LAYERS.items())
    strips = collections.defaultdict(list)
    for name, (master, x, y, orient) in macros.items():
        width, height = masters[master]["size"]
        strips[(round(y, 2), round(y + height, 2))].append((x, x + width))

    points = {}
    for name, (master, x, y, orient) in design["components"].items():
        width, height = masters[master]["size"] if master in masters else (0, 0)
        points[name] = (master, x, y, orient, x + width / 2, y + height / 2)

    def locate(component, pin):
        if component == "PIN":
            x, y, _ = design["pins"].get(pin, (None, None, None))
            return (x, y)
        master, x, y, orient, centre_x, centre_y = points.get(component, (None,) * 6)
        if master in masters and pin in masters[master]["pins"] and masters[master]["class"] == "BLOCK":
            box = placed_box(masters[master], x, y, orient, masters[master]["pins"][pin][0])
            return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        return (centre_x, centre_y)

    located = []
    for connections, _ in design["nets"].values():
        spots = [spot for spot in (locate(c, p) for c, p in connections) if spot[0] is not None]
        if len(spots) > 1:
            located.append(spots)

    worst = None
    for (bottom, top), spans in sorted(strips.items()):
        spans.sort()
        openings, left = [], core[0]
        for x1, x2 in spans + [(core[2], core[2])]:
            if x1 - left > 1.0:
                openings.append((left, x1))
            left = max(left, x2)
        # Each crossing net takes the least used opening within its span, widened
        # by half a macro column for a detour
        demand = collections.Counter()
        crossing = [spots for spots in located
                    if min(y for _, y in spots) < bottom and max(y for _, y in spots) > top]
        for spots in sorted(crossing, key=lambda spots: max(x for x, _ in spots) - min(x for x, _ in spots)):
            low, high = min(x for x, _ in spots), max(x for x, _ in spots)
            within = [o for o in openings if o[0] <= high + DETOUR and low - DETOUR <= o[1]]
            if within:
                choice = min(within, key=lambda o: demand[o] / max(o[1] - o[0], 1.0))
            else:
                centre = (low + high) / 2
                choice = min(openings, key=lambda o: min(abs(centre - o[0]), abs(centre - o[1])))
            demand[choice] += 1
        for opening in openings:
            capacity = int((opening[1] - opening[0]) * usable)
            ratio = demand[opening] / capacity if capacity else float("inf")
            line = (f"strip {bottom:.0f}-{top:.0f} um, opening {opening[0]:.0f}-{opening[1]:.0f} um: "
                    f"{demand[opening]} crossing nets on {capacity} tracks")
            if worst is None or ratio > worst[0]:
                worst = (ratio, line)
            if ratio > 1:
                report.item("channels", False, line)
    if worst:
        report.item("channels", worst[0] <= 1, f"busiest {worst[1]}")
    else:
        report.item("channels", False, "no macro strips found")


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|and2)")
OUTPUTS = ("Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK")


def read_chains(path):
    """Chain lists of flops and lockup latches, in order from scan_in."""
    chains = collections.defaultdict(list)
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if words:
            chains[int(words[0])].append((int(words[1]), words[2], words[3], "lockup" in words[4:]))
    for chain in chains.values():
        chain.sort(key=lambda element: (element[0], not element[3]))
    return chains


def check_chains(design, path, report):
    """Each chain in the placed netlist, its balance, lockups and ends."""
    chains = read_chains(path)
    plain = lambda name: name.replace("\\", "")
    masters = {plain(name): master for name, (master, *_) in design["components"].items()}
    net_of, drivers = {}, {}
    for net, (connections, _) in design["nets"].items():
        ports = []
        for component, pin in connections:
            net_of[(plain(component), plain(pin))] = net
            if component == "PIN":
                ports.append(plain(pin))
            elif pin in OUTPUTS:
                drivers[net] = (plain(component), pin)
        if net not in drivers and ports:
            drivers[net] = ("PIN", ports[0])

    def behind(net):
        """The flop, latch or port that drives a net, through buffers and delay cells."""
        for _ in range(100):
            if net not in drivers:
                return None
            component, pin = drivers[net]
            if component == "PIN":
                return f"PIN {pin}"
            if not PASS_THROUGH.match(masters.get(component, "")):
                return component
            net = net_of.get((component, "A"))
        return None

    faults = []
    lengths = [sum(1 for element in chains.get(index, []) if not element[3]) for index in range(16)]
    if sorted(chains) != list(range(16)):
        faults.append(f"chains {sorted(chains)} in the list, not 0 to 15")
    if max(lengths) - min(lengths) > 1:
        faults.append(f"lengths {min(lengths)} to {max(lengths)}")
    scan_flops = {name for name, master in masters.items() if master.startswith("sg13g2_sdf")}
    listed = [element[1] for chain in chains.values() for element in chain if not element[3]]
    if set(listed) != scan_flops or len(listed) != len(scan_flops):
        faults.append(f"{len(listed)} listed flops against {len(scan_flops)} scan flops in the layout")
    lockups = 0
    for index, chain in sorted(chains.items()):
        previous, domain, latched = f"PIN scan_in[{index}]", None, False
        for position, instance, clock, lockup in chain:
            data = "D" if lockup else "SCD"
            fed = behind(net_of.get((instance, data)))
            if fed != previous:
                faults.append(f"{instance}/{data} is fed by {fed}, not {previous}")
            if lockup:
                lockups += 1
                latched = True
                if masters.get(instance) != "sg13g2_dllrq_1" or clock != domain:
                    faults.append(f"lockup {instance} is a {masters.get(instance)} of {clock} after {domain}")
            else:
                if domain is not None and clock != domain and not latched:
                    faults.append(f"chain {index} changes from {domain} to {clock} without a lockup latch")
                domain, latched = clock, False
            previous = instance
        fed = behind(net_of.get(("PIN", f"scan_out[{index}]")))
        if fed != previous:
            faults.append(f"scan_out[{index}] is fed by {fed}, not the last flop {previous}")
    report.item("chains", not faults,
                f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {lockups} lockup latches"
                + (f": {faults[0]}" if faults else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--level", help="settings of the level, which override the flow's")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--chains", help="scan chain list of the flow")
    args = parser.parse_args()

    settings = read_settings(args.config)
    if args.level:
        settings.update(read_settings(args.level))
    fastroute = {}
    fastroute_file = Path(args.config).with_name("fastroute.tcl")
    if fastroute_file.exists():
        for layer, value in re.findall(r"set_global_routing_layer_adjustment\s+(\w+)\s+([\d.]+)", fastroute_file.read_text()):
            fastroute[layer] = float(value)

    report = Report()
    try:
        design = read_def(args.def_file)
        check(design, read_lef(args.lef or LEFS), settings, fastroute, report)
        if args.chains:
            check_chains(design, args.chains, report)
    except (OSError, TypeError, ValueError, KeyError, ZeroDivisionError) as error:
        report.item("read", False, f"{type(error).__name__}: {error}")
    print(f"{'FLOORPLAN PASS' if not report.failures else f'FLOORPLAN FAIL ({report.failures})'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
