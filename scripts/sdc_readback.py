#!/usr/bin/env python3
# ==============================================================================
# sdc_readback.py              Hand-off SDC slacks against the project's
# ==============================================================================

import argparse
import collections
import sys
from pathlib import Path

HEADER = ["corner", "delay", "check", "clock", "endpoint", "slack"]
KINDS = {"setup": "setup", "latch setup": "setup", "hold": "hold", "latch hold": "hold"}
COLUMNS = ("setup", "hold", "output setup", "output hold", "recovery", "removal")

parser = argparse.ArgumentParser()
parser.add_argument("--mode", required=True)
parser.add_argument("--project", required=True, help="endpoint slacks from the project's SDC")
parser.add_argument("--handoff", required=True, help="endpoint slacks from the hand-off SDC")
args = parser.parse_args()


def load(name):
    path = Path(name)
    if not path.is_file():
        sys.exit(f"sdc read-back: FAIL, {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        sys.exit(f"sdc read-back: FAIL, {path} has no slack header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            float(fields[5])
        except (IndexError, ValueError):
            sys.exit(f"sdc read-back: FAIL, {path}:{number} is no slack line: {line}")
        rows.append(tuple(fields))
    if not rows:
        sys.exit(f"sdc read-back: FAIL, {path} holds no endpoint")
    return rows


project = load(args.project)
handoff = load(args.handoff)

# ------------------------------------------------------------------------------
# Every endpoint exactly
# ------------------------------------------------------------------------------

missing = collections.Counter(project) - collections.Counter(handoff)
extra = collections.Counter(handoff) - collections.Counter(project)
if missing or extra:
    for label, rows in (("project only", missing), ("hand-off only", extra)):
        for row in sorted(rows)[:5]:
            print(f"  {label:13}  {' '.join(row)}")
    sys.exit(f"sdc read-back: FAIL in {args.mode}, {sum(missing.values())} of {len(project)} "
             f"endpoint slacks of the project's SDC differ in the hand-off SDC")

# ------------------------------------------------------------------------------
# Worst slack by corner and check
# ------------------------------------------------------------------------------

worst = {}
for corner, delay, check, clock, endpoint, slack in handoff:
    key = (corner, KINDS.get(check, check))
    worst[key] = min(worst.get(key, float("inf")), float(slack) * 1e9)

print(f"sdc read-back: {args.mode}, all {len(project)} endpoint slacks equal")
print(f"{'Corner':8}" + "".join(f"{column:>14}" for column in COLUMNS))
for corner in dict.fromkeys(row[0] for row in handoff):
    cells = [f"{worst[corner, column]:14.4f}" if (corner, column) in worst else f"{'-':>14}"
             for column in COLUMNS]
    print(f"{corner:8}" + "".join(cells))
