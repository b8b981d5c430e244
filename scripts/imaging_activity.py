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

ACQUISITION_BEATS = 512

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--design", required=True, help="the level's design description, whose bench runs the workload")
parser.add_argument("--simulator", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--period", type=float, required=True, help="clk period in ns, the grade's")
parser.add_argument("--window", choices=("acquisition", "imaging"), default="imaging")
sim_run.add_level(parser)
args = parser.parse_args()
figures = sim_run.Figures(args.depth)

# Sixteen pixel slots after pixel 120, in the middle of the default 16 x 16
# frame and well clear of its start and end. The acquisition window takes
# 512 beats in the middle of the first capture (beats 1,792 of 4,096 on,
# or 3,840 of 8,192), each taken in its own cycle.
WINDOWS = {"imaging": ["+window_pixel=120", "+window_slots=16"],
           "acquisition": [f"+window_beat={(figures.beats - ACQUISITION_BEATS) // 2}",
                           f"+window_beats={ACQUISITION_BEATS}"]}

# ------------------------------------------------------------------------------
# File list
# ------------------------------------------------------------------------------

# The bench picks its design under test and depth from the defines of the
# level's design description
design = json.loads((sim_run.ROOT / args.design).read_text())
if design["top"] != args.top:
    sys.exit(f"FAIL: {args.design} describes {design['top']}, not {args.top}")
bench = [sim_run.ROOT / name for name in design["bench"]["files"]]
defines = design["bench"].get("defines", [])
files = [Path(args.netlist), Path(args.model), *gate_netlist.CELL_MODELS, *bench, HARNESS]
for path in files:
    if not path.is_file():
        sys.exit(f"FAIL: {path} is missing")
if not re.search(rf"^module\s+{args.macro}\b", Path(args.model).read_text(), flags=re.M):
    sys.exit(f"FAIL: {args.model} holds no model of {args.macro}")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
name = args.window
dump = out / f"{name}.vcd"
dump.unlink(missing_ok=True)
file_list = out / f"{name}.f"
file_list.write_text("".join(f"+define+{define}\n" for define in defines) +
                     "".join(f"{path.resolve()}\n" for path in files))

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
