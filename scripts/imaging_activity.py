#!/usr/bin/env python3
# ==============================================================================
# imaging_activity.py          Workload activity windows on the netlist
# ==============================================================================

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

import gate_netlist
import sim_run

HARNESS = sim_run.ROOT / "tb" / "netlist" / "tfm_activity_tb.sv"
TOP = "tfm_activity_tb"

# Sixteen pixel slots after pixel 120, in the middle of the default 16 x 16
# frame and well clear of its start and end. The acquisition window takes
# 512 beats in the middle of the first frame's 4,096, each taken in its
# own cycle.
WINDOWS = {"imaging": ["+window_pixel=120", "+window_slots=16"],
           "acquisition": ["+window_beat=1792", "+window_beats=512"]}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--simulator", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--period", type=float, required=True, help="clk period in ns, the grade's")
parser.add_argument("--window", choices=sorted(WINDOWS), default="imaging")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# File list
# ------------------------------------------------------------------------------

design = json.loads((sim_run.ROOT / "design.json").read_text())
bench = [sim_run.ROOT / name for name in design["bench"]["files"]]
files = [Path(args.netlist), sim_run.MACRO_MODEL, *gate_netlist.CELL_MODELS, *bench, HARNESS]
for path in files:
    if not path.is_file():
        sys.exit(f"FAIL: {path} is missing")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
name = args.window
dump = out / f"{name}.vcd"
dump.unlink(missing_ok=True)
file_list = out / f"{name}.f"
file_list.write_text("".join(f"{path.resolve()}\n" for path in files))

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

# The bench reads its case files from the project root
plusargs = ["+test=workload", f"+period_ns={args.period}", f"+vcd={dump.resolve()}", f"+window={name}",
            *WINDOWS[name]]
command = args.simulator.format(files=shlex.quote(str(file_list)), top=TOP,
                                plusargs=" ".join(shlex.quote(arg) for arg in plusargs))
print(f"{name}: {command}")
result = subprocess.run(command, shell=True, cwd=sim_run.ROOT, stdout=subprocess.PIPE,
                        stderr=subprocess.STDOUT, text=True)
(out / f"{name}.log").write_text(f"{command}\n{result.stdout}")

window = re.search(r"^WINDOW .*$", result.stdout, flags=re.M)
if window:
    print(f"  {window[0]}")
if not sim_run.verdict(result.returncode, result.stdout, "ACTIVITY"):
    dump.unlink(missing_ok=True)
    sys.exit(f"{name} activity: FAIL; see {out / (name + '.log')}")
if not window or not dump.is_file() or dump.stat().st_size == 0:
    dump.unlink(missing_ok=True)
    sys.exit(f"{name} activity: FAIL, the run left no window or no dump")
print(f"{name} activity: PASS, {dump}")
