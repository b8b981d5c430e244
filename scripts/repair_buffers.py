#!/usr/bin/env python3
# ==============================================================================
# repair_buffers.py            Cells of a layout by class and cause
# ==============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
MACRO = os.environ.get("MACRO_NAME") or sys.exit("FAIL: MACRO_NAME, the level's memory macro, is not set")
LEFS = [PLATFORM / "lef" / "sg13g2_stdcell.lef", PLATFORM / "lef" / f"{MACRO}.lef"]

FILL = re.compile(r"sg13g2_(fill|decap)_\d+")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
ANTENNA = re.compile(r"sg13g2_antenna\w*")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")
CLOCK_PIN = re.compile(r"(\w+_)?CLK|GATE(_N)?")

# Class, cause and name of every cell that is no logic, in the order tried.
# Tie cells and antenna diodes go by master, all others by name, and each
# must have a master of the kind given (None: any)
RULES = [
    ("spares", "spare tie cells", r"spare_\d+_tie_(low_\d+|high)", TIE),
    ("spares", "spare gates and flops", r"spare_\d+_([a-z]+\d*_\d+|flop)", None),
    ("ties", "bit-mask pins, shared at the macro edges", r"tie_macro_\d+_\d+", TIE),
    ("ties", "other pins, shared by distance", r"tie_shared_\d+", TIE),
    ("ties", "scan lockup latches", r"scan_lockup_\d+_\d+_tie", TIE),
    ("ties", "one for each pin (floorplan and design repair)", r".+", TIE),
    ("antenna", "antenna diodes", r".+", ANTENNA),
    ("clock tree", "tree builder", r"clk(buf|inv|load)_\w+", BUFFER),
    ("clock tree", "macro clock branches", r"clk_macro_(buffer|tap|delay)_\d+|clk_macro_repeater_\d+_\d+", BUFFER),
    ("clock tree", "root delay chains", r"(clk|ring_clk|tck)_root_delay_\d+", BUFFER),
    ("hold", "hold repair", r"hold\d+", BUFFER),
    ("hold", "ECO delay cells", r"eco_hold_delay\d+", BUFFER),
    ("ports", "input port buffers", r"input\d+", BUFFER),
    ("ports", "output port buffers", r"output\d+", BUFFER),
    ("ports", "ECO input port buffers", r"port_buffer\d+", BUFFER),
    ("ports", "scan input buffers", r"scan_in_buffer_\d+", BUFFER),
    ("ports", "scan output buffers", r"scan_out_buffer_\d+", BUFFER),
    ("ports", "scan output gates", r"scan_out_gate_\d+", None),
    ("scan", "lockup latches", r"scan_lockup_\d+_\d+", None),
    ("scan enable tree", "scan enable tree", r"scan_enable_tree_\d+", BUFFER),
    ("reset trees", "reset trees", r"reset_tree_\d+", BUFFER),
    ("channel mouths", "nets entering a pair channel", r"channel_mouth_\d+_\d+", BUFFER),
    ("design repair", "fanout", r"fanout\d+", BUFFER),
    ("design repair", "slew", r"load_slew\d+", BUFFER),
    ("design repair", "capacitance", r"max_cap\d+", BUFFER),
    ("design repair", "wire length", r"wire\d+", BUFFER),
    ("setup repair", "buffering", r"rebuffer\d+", BUFFER),
    ("setup repair", "load splitting", r"split\d+", BUFFER),
    ("setup repair", "gate copies", r"clone\d+", None),
    ("setup repair", "rebuilt logic", r"remap\d+", None),
]
RULES = [(group, cause, re.compile(name), master) for group, cause, name, master in RULES]

# Counts that each step of the flow logs, by log file and pattern
STEPS = [
    ("2_1_floorplan.log", "floorplan", "tie cells, one for each pin", r"RSZ-0042\] Inserted (\d+) tie"),
    ("3_3_place_gp.log", "global placement", "input port buffers", r"RSZ-0027\] Inserted (\d+) "),
    ("3_3_place_gp.log", "global placement", "output port buffers", r"RSZ-0028\] Inserted (\d+) "),
    ("3_3_place_gp.log", "global placement", "reset tree buffers", r"^Reset trees: \d+ nets, (\d+) buffers"),
    ("3_3_place_gp.log", "global placement", "scan enable tree buffers", r"^Scan enable tree: (\d+) buffers"),
    ("3_3_place_gp.log", "global placement", "lockup latches", r"^Scan chains: .*, (\d+) lockup latches"),
    ("3_3_place_gp.log", "global placement", "spare tie cells", r"^Spare cells: .*, with (\d+) tie cells"),
    ("3_3_place_gp.log", "global placement", "channel mouth buffers", r"^Channel mouths: (\d+) buffers"),
    ("3_4_place_resized.log", "design repair", "nets over the slew limit", r"RSZ-0034\] Found (\d+) slew"),
    ("3_4_place_resized.log", "design repair", "nets over the fanout limit", r"RSZ-0035\] Found (\d+) fanout"),
    ("3_4_place_resized.log", "design repair", "nets over the capacitance limit", r"RSZ-0036\] Found (\d+) cap"),
    ("3_4_place_resized.log", "design repair", "long wires", r"RSZ-0037\] Found (\d+) long"),
    ("3_4_place_resized.log", "design repair", "buffers inserted", r"RSZ-0038\] Inserted (\d+) buffers"),
    ("4_1_cts.log", "clock trees", "clock buffers", r"CTS-0018\]\s+Created (\d+) clock buffers"),
    ("4_1_cts.log", "setup repair", "endpoints under the margin", r"RSZ-0094\] Found (\d+) endpoints"),
    ("4_1_cts.log", "setup repair", "buffers inserted", r"RSZ-0040\] Inserted (\d+) buffers"),
    ("4_1_cts.log", "setup repair", "buffers removed", r"RSZ-0059\] Removed (\d+) buffers"),
    ("4_1_cts.log", "hold repair", "hold buffers inserted", r"RSZ-0032\] Inserted (\d+) hold"),
    ("4_2_shift_hold.log", "shift hold repair", "hold buffers inserted", r"RSZ-0032\] Inserted (\d+) hold"),
    ("5_1_grt.log", "global route", "antenna diodes", r"GRT-0015\] Inserted (\d+) diodes"),
    ("5_2_route.log", "detailed route", "antenna diodes", r"GRT-0015\] Inserted (\d+) diodes"),
    ("6_0_eco.log", "ECO", "nets over the slew limit", r"RSZ-0034\] Found (\d+) slew"),
    ("6_0_eco.log", "ECO", "nets over the fanout limit", r"RSZ-0035\] Found (\d+) fanout"),
    ("6_0_eco.log", "ECO", "nets over the capacitance limit", r"RSZ-0036\] Found (\d+) cap"),
    ("6_0_eco.log", "ECO", "design repair buffers", r"RSZ-0038\] Inserted (\d+) buffers"),
    ("6_0_eco.log", "ECO", "setup repair buffers", r"RSZ-0040\] Inserted (\d+) buffers"),
    ("6_0_eco.log", "ECO", "hold buffers inserted", r"RSZ-0032\] Inserted (\d+) hold"),
    ("6_0_eco.log", "ECO", "delay cells", r"^ECO: hold round \d+, (\d+) load pins"),
]

# A step that ran leaves its command or its findings in the log, even where
# it found nothing. The command's own line is a run-time summary that the
# tool leaves out for a command that ends quickly, so the repair's findings
# count too (RSZ-0094 to RSZ-0099 for setup, RSZ-0045 and RSZ-0046 for hold).
FINDINGS = {"repair_design": r"\brepair_design\b|RSZ-003[4-8]\]",
            "repair_timing": r"\brepair_timing\b|RSZ-009[4-9]\]|RSZ-004[56]\]"}
COMMANDS = {"3_4_place_resized.log": "repair_design", "4_1_cts.log": "repair_timing",
            "4_2_shift_hold.log": "repair_timing", "6_0_eco.log": "repair_timing"}


def fail(message):
    print(f"repair buffers: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
parser.add_argument("--netlist", required=True, help="synthesized netlist, which names the logic cells")
parser.add_argument("--logs", required=True, action="append", help="log folder of the flow, once for each variant")
parser.add_argument("--label", default="head")
parser.add_argument("--out", required=True)
args = parser.parse_args()

for path in [args.def_file, args.netlist, *LEFS]:
    if not Path(path).is_file():
        fail(f"{path} is missing")

# ------------------------------------------------------------------------------
# Output pins of the masters
# ------------------------------------------------------------------------------

outputs = defaultdict(set)
for lef in LEFS:
    master = pin = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["PIN"] and master:
            pin = words[1]
        elif words[:2] == ["DIRECTION", "OUTPUT"] and master and pin:
            outputs[master].add(pin)
        elif words[:1] == ["END"] and len(words) == 2 and words[1] in (pin, master):
            pin = None if words[1] == pin else pin
            master = None if words[1] == master else master
if not outputs or MACRO not in outputs:
    fail("the LEF files give no output pins")

# ------------------------------------------------------------------------------
# Logic cells of the synthesized netlist
# ------------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
logic_names = {match[2].lstrip("\\") for match in INSTANCE.finditer(Path(args.netlist).read_text())}
if not logic_names:
    fail(f"{args.netlist} holds no cell instances")

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

text = Path(args.def_file).read_text()
start = re.search(r"^COMPONENTS (\d+)\s*;", text, re.M)
end = re.search(r"^END COMPONENTS", text, re.M)
if not start or not end or end.start() < start.end():
    fail(f"{args.def_file} has no complete COMPONENTS section")
cells = {}
for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*;", text[start.end():end.start()]):
    cells[match[1].replace("\\", "")] = match[2]
if len(cells) != int(start[1]):
    fail(f"{args.def_file}: read {len(cells)} components of the {start[1]} that COMPONENTS announces")

nets_start = re.search(r"^NETS (\d+)\s*;", text, re.M)
nets_end = re.search(r"^END NETS", text, re.M)
if not nets_start or not nets_end:
    fail(f"{args.def_file} has no complete NETS section")
driver_of = {}
loads_of = {}
for block in text[nets_start.end():nets_end.start()].split(";"):
    head = re.split(r"\n\s*\+", block, maxsplit=1)[0]
    pins = [(name.replace("\\", ""), pin.replace("\\", ""))
            for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    drivers = [(name, pin) for name, pin in pins if name in cells and pin in outputs.get(cells[name], ())]
    for name, pin in pins:
        if name in cells and (name, pin) not in drivers:
            driver_of[(name, pin)] = drivers[0] if drivers else ("PIN", "")
    for name, pin in drivers:
        loads_of[name] = [load for load in pins if load[0] != name]

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

classes = {}
unclassified = []
wrong_master = []
for name, master in cells.items():
    if FILL.fullmatch(master):
        classes[name] = ("fill", "fill cells")
        continue
    if master == MACRO:
        classes[name] = ("macros", "SRAM macros")
        continue
    for group, cause, pattern, kind in RULES:
        if kind in (TIE, ANTENNA) and not kind.fullmatch(master):
            continue
        if pattern.fullmatch(name):
            if kind is not None and not kind.fullmatch(master):
                wrong_master.append(f"{name} ({master})")
            classes[name] = (group, cause)
            break
    else:
        copy = re.fullmatch(r"(.+)_\d+", name)
        if name in logic_names:
            classes[name] = ("logic", "synthesized")
        elif copy and copy[1] in logic_names and BUFFER.fullmatch(master) and loads_of.get(name) \
                and all(CLOCK_PIN.fullmatch(pin) for _, pin in loads_of[name]):
            classes[name] = ("clock tree", "copies of clock inverters and buffers")
        else:
            unclassified.append(f"{name} ({master})")

if wrong_master:
    fail(f"{len(wrong_master)} cells have a master that their class does not use, such as "
         f"{', '.join(wrong_master[:5])}")
if unclassified:
    fail(f"{len(unclassified)} cells are unclassified, such as {', '.join(unclassified[:10])}")

# Repair buffers whose input comes straight from a macro output, and ties
# by the pins that they hold
at_macro = Counter()
for name, (group, cause) in classes.items():
    if group in ("design repair", "setup repair", "hold") and BUFFER.fullmatch(cells[name]):
        source = driver_of.get((name, "A"))
        if source and cells.get(source[0]) == MACRO:
            at_macro[(group, cause)] += 1
tie_pins = Counter()
tie_fanout = Counter()
for name, (group, cause) in classes.items():
    if group in ("ties", "spares") and TIE.fullmatch(cells[name]):
        if name not in loads_of:
            fail(f"tie cell {name} drives no net")
        tie_pins[(group, cause)] += len(loads_of[name])
        tie_fanout[(group, cause)] = max(tie_fanout[(group, cause)], len(loads_of[name]))

# ------------------------------------------------------------------------------
# Step counts from the logs
# ------------------------------------------------------------------------------

# The ECO round's log is needed where its variant's folder is given
folders = [Path(folder) for folder in args.logs]
for folder in folders:
    if not folder.is_dir():
        fail(f"log folder {folder} is missing")
eco = any(folder.name == "eco" for folder in folders)
steps = []
for log, step, item, pattern in STEPS:
    if step == "ECO" and not eco:
        continue
    found = [folder / log for folder in folders if (folder / log).is_file()]
    if not found:
        fail(f"{log} is in none of the log folders")
    content = found[0].read_text()
    if log in COMMANDS and not re.search(FINDINGS[COMMANDS[log]], content):
        fail(f"{found[0]} shows no {COMMANDS[log]}")
    values = [int(value) for value in re.findall(pattern, content, re.M)]
    steps.append((step, item, sum(values), len(values), found[0].name))

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

counts = Counter(classes.values())
order = ["logic"] + list(dict.fromkeys(group for group, _, _, _ in RULES)) + ["macros", "fill"]
placed = sum(count for (group, _), count in counts.items() if group not in ("macros", "fill"))
logic = sum(count for (group, _), count in counts.items() if group == "logic")

lines = [f"Layout {args.label}: {args.def_file}",
         f"Logic cells are the instances that the synthesized netlist names ({args.netlist}).",
         "Tie pins are the input pins that the ties of a cause hold; fanout is the most on one tie.", "",
         f"{'Class':<18} {'Cause':<48} {'Cells':>7} {'Share':>7}  Detail"]
lines.append("-" * len(lines[-1]))
for group in order:
    causes = sorted((cause, count) for (name, cause), count in counts.items() if name == group)
    for cause, count in causes:
        share = f"{100.0 * count / placed:.1f}%" if group not in ("macros", "fill") else "-"
        detail = []
        if at_macro[(group, cause)]:
            detail.append(f"{at_macro[(group, cause)]} at macro outputs")
        if tie_pins[(group, cause)]:
            detail.append(f"{tie_pins[(group, cause)]} pins, fanout {tie_fanout[(group, cause)]}")
        lines.append(f"{group:<18} {cause:<48} {count:>7} {share:>7}  {', '.join(detail)}")
    subtotal = sum(count for _, count in causes)
    if len(causes) > 1:
        lines.append(f"{'':<18} {'all':<48} {subtotal:>7}")
lines += ["-" * len(lines[5]),
          f"{'placed cells':<67} {placed:>7}",
          f"{'of which not logic':<67} {placed - logic:>7}", "",
          f"{'Step':<20} {'Count in the log':<36} {'Value':>7}  Log"]
lines.append("-" * len(lines[-1]))
for step, item, value, found, log in steps:
    lines.append(f"{step:<20} {item:<36} {value:>7}  {log}{'' if found else ' (none logged)'}")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
with open(out / "cells.tsv", "w") as handle:
    handle.write("cell\tmaster\tclass\tcause\n")
    for name, (group, cause) in sorted(classes.items()):
        if group != "fill":
            handle.write(f"{name}\t{cells[name]}\t{group}\t{cause}\n")
(out / "report.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"repair buffers: PASS: {placed} placed cells classified, {placed - logic} of them not logic")
