#!/usr/bin/env python3
# ==============================================================================
# mbist_sim.py                 MBIST through the TAP on the netlist
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import sim_run

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--simulator", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--faulty", default="0000", help="macros given a stuck cell, hexadecimal mask")
parser.add_argument("--expect", default=None, help="failing macros that MBIST_STATUS must name")
args = parser.parse_args()

if not Path(args.netlist).is_file():
    sys.exit(f"FAIL: {args.netlist} is missing")
expect = args.faulty if args.expect is None else args.expect

plusargs = ["+test=mbist", f"+expect_fail={expect}"]
if int(args.faulty, 16):
    plusargs.append(f"+sram_fail={args.faulty}")
name = f"mbist_{args.faulty}"

code, text = sim_run.run(args.simulator, [args.netlist], plusargs, args.out, name)
for line in text.splitlines():
    if re.match(r"(sram_model: macro|MBIST_STATUS|macro \d+ failed)", line):
        print(f"  {line}")
if not sim_run.verdict(code, text, "MBIST"):
    print(f"mbist ({args.faulty} faulty, {expect} expected): FAIL")
    sys.exit(1)
print(f"mbist ({args.faulty} faulty, {expect} expected): PASS")
