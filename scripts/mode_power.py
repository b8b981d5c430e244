#!/usr/bin/env python3
# ==============================================================================
# mode_power.py                Scan shift and idle power of the layout
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
WINDOWS = ("shift", "idle", "mbist")

# Each window is timed in the mode that it runs in, so that the clock periods
# of the dump and the constraints agree. Sign-off's power check takes the
# MBIST run in func too.
MODES = {"shift": "shift", "idle": "func", "mbist": "func"}
SCOPE = "tfm_net_tb/dut"
COVERAGE = 0.95
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

# The engine must give sign-off's power on the MBIST window within this share
AGREEMENT = 0.02

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--constraints", required=True, help="folder of the mode SDC files")
parser.add_argument("--grade", required=True, choices=["115", "135"],
                    help="grade whose func SDC times the idle and MBIST windows")
parser.add_argument("--spef", required=True)
parser.add_argument("--openroad", required=True, help="command that runs a Tcl script in OpenROAD")
parser.add_argument("--out", required=True)
parser.add_argument("--activity", action="append", default=[], metavar="WINDOW=VCD",
                    help="dump of a window, shift, idle or mbist; once for each")
parser.add_argument("--signoff-report", required=True, help="sign-off's report.json, whose MBIST power the engine must give")
args = parser.parse_args()

activities = {}
for item in args.activity:
    window, _, path = item.partition("=")
    if window not in WINDOWS or not path or window in activities:
        sys.exit(f"FAIL: --activity {item} is not one dump of {', '.join(WINDOWS)}")
    activities[window] = path
missing = [window for window in WINDOWS if window not in activities]
if missing:
    sys.exit(f"FAIL: no dump of the {' and '.join(missing)} window")
suffix = {"115": "", "135": "135"}[args.grade]
sdc = {window: Path(args.constraints) / f"{mode}{suffix if mode == 'func' else ''}.sdc" for window, mode in MODES.items()}
for path in [args.def_file, *sdc.values(), args.spef, args.signoff_report, *activities.values()]:
    if not Path(path).is_file():
        sys.exit(f"FAIL: {path} is missing")

try:
    signoff_mw = float(json.loads(Path(args.signoff_report).read_text())["figures"]["power_mw"])
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"FAIL: no power figure in {args.signoff_report}: {error!r}")
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def analyse(window):
    """Power groups in mW of one window, as read and, for shift, with the BIST controls at rest."""
    environment = dict(os.environ, MODE_DEF=str(Path(args.def_file).resolve()),
                       MODE_SDC=str(sdc[window].resolve()), MODE_SPEF=str(Path(args.spef).resolve()),
                       MODE_ACTIVITY=str(Path(activities[window]).resolve()), MODE_SCOPE=SCOPE,
                       MODE_REST="1" if window == "shift" else "")
    command = f"{args.openroad} {shlex.quote(str(SCRIPT))}"
    print(f"{window}, {MODES[window]} mode: {command}")
    result = subprocess.run(command, shell=True, env=environment, cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    log = result.stdout
    (out / f"{window}.log").write_text(log)
    errors = [line for line in log.splitlines() if re.match(r"\[ERROR|Error:", line)]
    if result.returncode != 0 or errors or "MODE DONE" not in log:
        for line in errors[:10]:
            print(f"  {line}")
        sys.exit(f"FAIL: the {window} analysis ended with {result.returncode}; see {out / (window + '.log')}")

    # As in the drop check, a warning of the activity reader fails the window
    block = re.search(r"^ACTIVITY .*?\n(.*?)^ANNOTATION BEGIN\n(.*?)^ANNOTATION END$", log, re.M | re.S)
    if not block:
        sys.exit(f"FAIL: the {window} activity was not read")
    warnings = [line for line in block[1].splitlines() if re.match(r"\[(WARNING|ERROR)", line)]
    if warnings:
        for line in warnings[:10]:
            print(f"  {line}")
        sys.exit(f"FAIL: the activity reader warned on the {window} dump")
    counts = {}
    for line in block[2].splitlines():
        words = line.split()
        if len(words) != 2 or not words[1].isdigit():
            sys.exit(f"FAIL: cannot read annotation line '{line}'")
        counts[words[0]] = int(words[1])
    pins = sum(counts.values())
    annotated = pins - counts.get("unannotated", 0)
    if not pins or set(counts) - {"vcd", "unannotated"} or annotated < COVERAGE * pins:
        sys.exit(f"FAIL: the {window} dump annotates {annotated} of {pins} pins, fewer than "
                 f"{100 * COVERAGE:.0f}%")
    print(f"  {annotated} of {pins} pins annotated ({100.0 * annotated / pins:.2f}%)")

    cases = {}
    for case in ("read", "rest") if window == "shift" else ("read",):
        table = re.search(rf"^POWER {case} BEGIN\n(.*?)^POWER {case} END$", log, re.M | re.S)
        groups = {}
        for line in table[1].splitlines() if table else []:
            words = line.split()
            if words and words[0] in GROUPS and len(words) >= 5:
                try:
                    groups[words[0]] = 1e3 * float(words[4])
                except ValueError:
                    sys.exit(f"FAIL: cannot read power line '{line}'")
        if set(groups) != set(GROUPS):
            sys.exit(f"FAIL: the {window} power report ({case}) lacks {', '.join(sorted(set(GROUPS) - set(groups)))}")
        parts = sum(value for name, value in groups.items() if name != "Total")
        if abs(parts - groups["Total"]) > 0.01 * groups["Total"] + 0.05:
            sys.exit(f"FAIL: the {window} groups ({case}) add to {parts:.2f} mW, not {groups['Total']:.2f} mW")
        cases[case] = groups
    return cases


results = {window: analyse(window) for window in WINDOWS}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

reference = results["mbist"]["read"]["Total"]
agrees = abs(reference - signoff_mw) <= AGREEMENT * signoff_mw
rows = [("Scan shift, BIST controls at rest", results["shift"]["rest"]),
        ("Scan shift, as the view reads it", results["shift"]["read"]),
        ("Idle, clocks running", results["idle"]["read"]),
        ("MBIST all-write (reference)", results["mbist"]["read"])]
lines = [f"Power at the typical corner on {args.def_file}, from OpenROAD's power engine with the SPEF and each "
         f"window's simulated activity. Macro figures come from the kit's views, so every figure is an estimate.",
         "",
         f"{'window':<34} {'sequential':>10} {'comb.':>8} {'clock':>8} {'macro':>8} {'total':>8}  (mW)"]
for name, groups in rows:
    lines.append(f"{name:<34} {groups['Sequential']:10.2f} {groups['Combinational']:8.2f} {groups['Clock']:8.2f} "
                 f"{groups['Macro']:8.2f} {groups['Total']:8.2f}")
lines += ["",
          f"MBIST reference {reference:.2f} mW against sign-off's {signoff_mw:.2f} mW "
          f"({100 * (reference / signoff_mw - 1):+.2f}%, within {100 * AGREEMENT:.0f}% needed)",
          f"mode power: {'PASS' if agrees else 'FAIL, the engine does not give sign-off MBIST power'}"]
text = "\n".join(lines) + "\n"
(out / "report.txt").write_text(text)
print(text, end="")
if not agrees:
    sys.exit(1)
