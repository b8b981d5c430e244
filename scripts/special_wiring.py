#!/usr/bin/env python3
# ==============================================================================
# special_wiring.py            Grid of a layout against its start
# ==============================================================================

import argparse
import hashlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the start layout")
parser.add_argument("--final", required=True, help="DEF of the changed layout")
args = parser.parse_args()


def special_nets(path):
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS "):
                inside = True
            if inside:
                lines.append(line.rstrip("\n"))
            if line.strip() == "END SPECIALNETS":
                inside = False
                break
    if not lines or lines[-1].strip() != "END SPECIALNETS":
        sys.exit(f"special wiring: FAIL: {path} has no whole SPECIALNETS section")
    return lines


start = special_nets(args.start)
final = special_nets(args.final)
for number, (before, after) in enumerate(zip(start, final), 1):
    if before != after:
        print(f"line {number} of the section, start: {before.strip()}")
        print(f"line {number} of the section, final: {after.strip()}")
        sys.exit("special wiring: FAIL: the grid differs from the start layout")
if len(start) != len(final):
    sys.exit(f"special wiring: FAIL: {len(start)} lines at the start, {len(final)} now")

digest = hashlib.sha256("\n".join(final).encode()).hexdigest()
print(f"special wiring: PASS, {len(final)} lines equal to the start layout's (sha256 {digest[:16]})")
