#!/usr/bin/env python3
# ==============================================================================
# def_splice.py                Routed nets taken into an edited DEF
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--edited", required=True, help="DEF with the changed nets unrouted")
parser.add_argument("--routed", required=True, help="DEF of the session that routed them")
parser.add_argument("--nets", required=True, help="names of the routed nets, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"def splice: FAIL: {message}")


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name}\s+\d+\s*;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        fail(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """Entries of a section by name, each as its list of lines."""
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*-\s+(\S+)", line)
        if current is None:
            if not match:
                fail(f"unparsed line in a section: {line.rstrip()}")
            current = match[1]
            found[current] = []
            order.append(current)
        found[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        fail(f"entry {current} has no end")
    return found, order


def connections(entry):
    text = " ".join(line.strip() for line in entry)
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


with open(args.edited) as handle:
    edited = handle.readlines()
with open(args.routed) as handle:
    routed = handle.readlines()
with open(args.nets) as handle:
    names = [line.strip() for line in handle if line.strip()]
if not names:
    fail("the net list is empty")

# Nets
net_start, net_end = section(edited, "NETS")
edited_nets, order = entries(edited, net_start, net_end)
routed_start, routed_end = section(routed, "NETS")
routed_nets, _ = entries(routed, routed_start, routed_end)

for name in names:
    if name not in edited_nets:
        fail(f"net {name} is not in the edited DEF")
    if name not in routed_nets:
        fail(f"net {name} is not in the routed DEF")
    if connections(edited_nets[name]) != connections(routed_nets[name]):
        fail(f"net {name} has other pins in the routed DEF")
    # A tie net whose loads all moved keeps only its driver
    if len(connections(edited_nets[name])) > 1 and not any("ROUTED" in line for line in routed_nets[name]):
        fail(f"net {name} has no wiring in the routed DEF")
    if any("ROUTED" in line for line in edited_nets[name]):
        fail(f"net {name} still has wiring in the edited DEF")
    edited_nets[name] = routed_nets[name]

# Vias that the router made for the new wiring
via_start, via_end = section(edited, "VIAS")
edited_vias, via_order = entries(edited, via_start, via_end)
routed_via_start, routed_via_end = section(routed, "VIAS")
routed_vias, routed_via_order = entries(routed, routed_via_start, routed_via_end)
added = []
for name in routed_via_order:
    if name in edited_vias:
        if edited_vias[name] != routed_vias[name]:
            fail(f"via {name} differs between the two DEFs")
    else:
        edited_vias[name] = routed_vias[name]
        via_order.append(name)
        added.append(name)

out = edited[:via_start]
out.append(f"VIAS {len(via_order)} ;\n")
for name in via_order:
    out.extend(edited_vias[name])
out.extend(edited[via_end:net_start])
out.append(f"NETS {len(order)} ;\n")
for name in order:
    out.extend(edited_nets[name])
out.extend(edited[net_end:])

with open(args.out, "w") as handle:
    handle.writelines(out)
print(f"def splice: {len(names)} routed nets and {len(added)} new vias taken into {args.out}")
