#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py                Shift through every chain of the netlist
# ==============================================================================

import argparse
import sys
from pathlib import Path

import scan_list
import sim_run

CHAINS = 16

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--simulator", required=True)
parser.add_argument("--out", required=True)
sim_run.add_level(parser)
args = parser.parse_args()

for path in (args.netlist, args.chains):
    if not Path(path).is_file():
        sys.exit(f"FAIL: {path} is missing")

try:
    chains = scan_list.read(args.chains)
except ValueError as error:
    sys.exit(f"FAIL: {error}")
if sorted(chains) != list(range(CHAINS)):
    sys.exit(f"FAIL: the list holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")

# Lockup latches pass data in the low phase and take no shift cycle
lengths = [len(scan_list.flops(chains[index])) for index in range(CHAINS)]
plusargs = ["+test=shift"] + [f"+chain{index}={length}" for index, length in enumerate(lengths)]

code, text = sim_run.run(args.simulator, [args.netlist], plusargs, args.out, "scan_shift", args)
for line in text.splitlines():
    if line.startswith("chain "):
        print(f"  {line}")
if not sim_run.verdict(code, text, "SCAN SHIFT"):
    print("scan shift: FAIL")
    sys.exit(1)
print(f"scan shift: PASS, {CHAINS} chains of {min(lengths)} to {max(lengths)} flops")
