#!/usr/bin/env python3
# ==============================================================================
# reset_sim.py                 No unknown control output after reset
# ==============================================================================

import argparse
import sys
from pathlib import Path

import sim_run

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="gate-level netlist; the RTL of the design description without it")
parser.add_argument("--design", required=True, help="the level's design description")
parser.add_argument("--replace", nargs="*", default=[], help="RTL files that stand in for those of the same name")
parser.add_argument("--simulator", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--period", type=float, required=True, help="clk period in ns, the grade's")
sim_run.add_level(parser)
args = parser.parse_args()

if args.netlist:
    design, name = [Path(args.netlist)], "reset_netlist"
    if not design[0].is_file():
        sys.exit(f"FAIL: {args.netlist} is missing")
else:
    replacements = {Path(path).name: Path(path) for path in args.replace}
    design = [replacements.pop(path.name, path) for path in sim_run.rtl_files(args.design, args.top)]
    if replacements:
        sys.exit(f"FAIL: no RTL file is named {', '.join(replacements)}")
    name = "reset_rtl"

code, text = sim_run.run(args.simulator, design, ["+test=reset", f"+period_ns={args.period}"], args.out, name, args)
if not sim_run.verdict(code, text, "RESET"):
    print(f"{name}: FAIL")
    sys.exit(1)
print(f"{name}: PASS, no control output unknown after any reset")
