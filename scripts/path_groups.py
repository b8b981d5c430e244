#!/usr/bin/env python3
# ==============================================================================
# path_groups.py               Worst setup and hold of named path groups
# ==============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
ROOT = Path(__file__).resolve().parent.parent
MACRO = os.environ.get("MACRO_NAME") or sys.exit("FAIL: MACRO_NAME, the level's memory macro, is not set")
LINE = re.compile(r"PG (PATH (\S+) (max|min) (\d+) (-?\d+\.\d+) (\S+) (\S+)|NONE (\S+) (from|to)|EMPTY (\S+) (max|min)|DONE)")


def fail(message):
    print(f"path groups: FAIL: {message}")
    sys.exit(1)


def pair(text):
    name, _, path = text.partition("=")
    if not name or not path:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=PATH")
    return name, path


parser = argparse.ArgumentParser(description="Worst setup and hold slack of named path groups, by mode and corner.")
parser.add_argument("--db", required=True)
parser.add_argument("--spef", type=pair, action="append", required=True, help="CORNER=SPEF, for slow and fast")
parser.add_argument("--sdc", type=pair, action="append", required=True, help="MODE=SDC")
parser.add_argument("--group", action="append", required=True, metavar="NAME:MODES:FROM:TO",
                    help="a group timed in the modes given (comma-separated), from and to a cell pattern or @PORT")
parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the place-and-route tool")
parser.add_argument("--out", required=True)
args = parser.parse_args()

spefs = dict(args.spef)
modes = dict(args.sdc)
for corner in ("slow", "fast"):
    if corner not in spefs:
        fail(f"no parasitics for the {corner} corner")
for path in [args.db, *spefs.values(), *modes.values()]:
    if not Path(path).is_file():
        fail(f"{path} is missing")
groups = []
for text in args.group:
    parts = text.split(":")
    if len(parts) != 4 or not parts[0]:
        fail(f"group '{text}' is not NAME:MODES:FROM:TO")
    name, group_modes, start, end = parts
    for mode in group_modes.split(","):
        if mode not in modes:
            fail(f"group {name} asks for mode {mode}, which has no SDC")
    groups.append((name, group_modes.split(","), start, end))
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# ------------------------------------------------------------------------------
# Sessions, one a mode and corner
# ------------------------------------------------------------------------------

results = {}
for mode in modes:
    listed = [group for group in groups if mode in group[1]]
    if not listed:
        continue
    (out / f"{mode}.groups").write_text("".join(f"{name}|{start}|{end}\n" for name, _, start, end in listed))
    for corner in ("slow", "fast"):
        environment = dict(os.environ, GROUP_CORNER=corner, GROUP_DB=str(Path(args.db).resolve()),
                           GROUP_SPEF=str(Path(spefs[corner]).resolve()), GROUP_SDC=str(Path(modes[mode]).resolve()),
                           GROUP_LIST=str((out / f"{mode}.groups").resolve()))
        result = subprocess.run(f"{args.pnr} {shlex.quote(str(SCRIPT))}", shell=True, env=environment, cwd=ROOT,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log = out / f"{mode}_{corner}.log"
        log.write_text(result.stdout)
        errors = [line for line in result.stdout.splitlines() if re.match(r"\[ERROR|Error", line)]
        if result.returncode != 0 or errors or "PG DONE" not in result.stdout:
            for line in errors[:5]:
                print(f"  {line}")
            fail(f"the {mode} session at the {corner} corner stopped (exit {result.returncode}); see {log}")
        for line in result.stdout.splitlines():
            if not line.startswith("PG "):
                continue
            match = LINE.fullmatch(line)
            if not match:
                fail(f"{log}: cannot read '{line}'")
            if match[8]:
                fail(f"group {match[8]} has no {match[9]} point in {mode}")
            if match[10]:
                fail(f"group {match[10]} has no {'setup' if match[11] == 'max' else 'hold'} path in {mode} "
                     f"at the {corner} corner")
            if match[2]:
                results[(match[2], mode, corner, match[3])] = (int(match[4]), float(match[5]), match[6], match[7])

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

lines = [f"Worst path of each group on {args.db}, extracted wires, propagated clocks (ns).", "",
         f"{'Group':<20} {'Mode':<8} {'Corner':<6} {'Check':<6} {'Ends':>6} {'Slack':>8}  Worst path"]
lines.append("-" * 100)
missing = []
for name, group_modes, _, _ in groups:
    for mode in group_modes:
        for corner in ("slow", "fast"):
            for delay, check in (("max", "setup"), ("min", "hold")):
                key = (name, mode, corner, delay)
                if key not in results:
                    missing.append(" ".join(key))
                    continue
                count, slack, start, end = results[key]
                lines.append(f"{name:<20} {mode:<8} {corner:<6} {check:<6} {count:>6} {slack:>+8.3f}  {start} to {end}")
if missing:
    fail(f"no result for {missing[0]}")
(out / "report.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
print("path groups: PASS")
