#!/usr/bin/env python3
# ==============================================================================
# netlist_edit.py              Faulty netlist copies for the bad cases
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import scan_list

# Edits, one a line:
#   bypass CHAIN POSITION          scan input of that flop taken from the one before
#   connect INSTANCE PIN NET       pin moved to another net or constant

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--edits", required=True)
parser.add_argument("--chains")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def instance_span(text, name):
    match = re.search(r"\s" + re.escape(escaped(name).rstrip()) + r"\s*\(", text)
    if not match:
        sys.exit(f"FAIL: no instance {name} in the netlist")
    return match.start(), text.index(");", match.end())


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\.\s*" + pin + r"\s*\(\s*(.*?)\s*\)\s*[,)]", text[start:end + 2], flags=re.S)
    if not match:
        sys.exit(f"FAIL: {name} has no pin {pin}")
    return match[1]


def set_pin(text, name, pin, net):
    # An escaped name ends at white space, so it keeps one before the bracket
    if net.startswith("\\"):
        net += " "
    start, end = instance_span(text, name)
    body = text[start:end]
    changed, count = re.subn(r"(\.\s*" + pin + r"\s*\()\s*.*?\s*(\))", lambda match: match[1] + net + match[2],
                             body, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"FAIL: {name} has no pin {pin}")
    return text[:start] + changed + text[end:]


text = Path(args.netlist).read_text()
for line in Path(args.edits).read_text().splitlines():
    words = line.split("#")[0].split()
    if not words:
        continue
    if words[0] == "bypass" and len(words) == 3:
        chains = scan_list.read(args.chains)
        flops = scan_list.flops(chains[int(words[1])])
        position = int(words[2])
        target, before = flops[position].instance, flops[position - 1].instance
        net = pin_net(text, before, "SCD")
        text = set_pin(text, target, "SCD", net)
        print(f"{target}: SCD moved to {net}, so {before} leaves chain {words[1]}")
    elif words[0] == "connect" and len(words) == 4:
        text = set_pin(text, words[1], words[2], words[3])
        print(f"{words[1]}: {words[2]} moved to {words[3]}")
    else:
        sys.exit(f"FAIL: cannot read edit '{line}'")

Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text)
