#!/usr/bin/env python3
# ==============================================================================
# signoff_compare.py           Hand-off read-back against the sign-off figures
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

HEADER = ["corner", "delay", "check", "clock", "endpoint", "slack"]
# Sign-off's worst setup and hold figures are the least slack over every
# check of their kind, the port and asynchronous checks included, so the
# hand-off side counts the same checks.
KINDS = {"setup": "setup", "latch setup": "setup", "output setup": "setup", "recovery": "setup",
         "hold": "hold", "latch hold": "hold", "output hold": "hold", "removal": "hold"}

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of a sign-off run of this layout")
parser.add_argument("--mode", default="func")
parser.add_argument("--slacks", action="append", required=True, metavar="CORNER=FILE",
                    help="endpoint slacks of the hand-off views at one corner")
parser.add_argument("--tolerance", type=float, default=0.010, help="difference worth a note, in ns")
args = parser.parse_args()

report = Path(args.report)
if not report.is_file():
    sys.exit(f"signoff compare: FAIL, the sign-off report {report} is missing. Run the sign-off "
             f"on this layout or name its report.json with SIGNOFF_REPORT.")
try:
    figures = json.loads(report.read_text())["figures"]
except (ValueError, KeyError) as error:
    sys.exit(f"signoff compare: FAIL, {report} has no figures ({error})")


def signoff_figure(check, corner):
    pattern = re.compile(rf"{check}_slack_{re.escape(args.mode)}_{re.escape(corner)}_.+_ns")
    keys = [key for key in figures if pattern.fullmatch(key)]
    if len(keys) != 1:
        sys.exit(f"signoff compare: FAIL, {report} has {len(keys)} figures for {check} "
                 f"in {args.mode} at the {corner} corner")
    value = figures[keys[0]]
    if not isinstance(value, (int, float)):
        sys.exit(f"signoff compare: FAIL, {keys[0]} in {report} is no number: {value!r}")
    return keys[0], float(value)


def handoff_figure(check, corner, name):
    path = Path(name)
    if not path.is_file():
        sys.exit(f"signoff compare: FAIL, {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        sys.exit(f"signoff compare: FAIL, {path} has no slack header")
    worst = None
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            slack = float(fields[5]) * 1e9
        except (IndexError, ValueError):
            sys.exit(f"signoff compare: FAIL, {path}:{number} is no slack line: {line}")
        if len(fields) != len(HEADER) or fields[2] not in KINDS:
            sys.exit(f"signoff compare: FAIL, {path}:{number} has a check that is not counted: {line}")
        if fields[0] == corner and KINDS[fields[2]] == check:
            worst = slack if worst is None else min(worst, slack)
    if worst is None:
        sys.exit(f"signoff compare: FAIL, {path} has no {check} slack at the {corner} corner")
    return worst


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

rows = []
for entry in args.slacks:
    corner, _, name = entry.partition("=")
    if not name:
        sys.exit(f"signoff compare: FAIL, --slacks {entry} is not CORNER=FILE")
    for check in ("setup", "hold"):
        key, signed_off = signoff_figure(check, corner)
        handed_off = handoff_figure(check, corner, name)
        rows.append((corner, check, handed_off, signed_off, key))

print(f"signoff compare: {args.mode}, hand-off views one corner a session against {report}")
print(f"{'Corner':8}{'Check':8}{'Hand-off (ns)':>15}{'Sign-off (ns)':>15}{'Difference (ps)':>17}")
over = 0
for corner, check, handed_off, signed_off, key in rows:
    difference = handed_off - signed_off
    note = ""
    if abs(difference) > args.tolerance:
        note = f"  over {args.tolerance * 1000:.0f} ps"
        over += 1
    print(f"{corner:8}{check:8}{handed_off:15.4f}{signed_off:15.4f}{difference * 1000:17.1f}{note}")
print(f"signoff compare: {over} of {len(rows)} figures differ by more than {args.tolerance * 1000:.0f} ps")
