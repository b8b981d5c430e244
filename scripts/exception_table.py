#!/usr/bin/env python3
# ==============================================================================
# exception_table.py           Timing exceptions, their endpoints and reasons
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import textwrap
from pathlib import Path

SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
PATH_EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups")

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the place-and-route tool")
parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
parser.add_argument("--reference", action="append", default=[], metavar="NAME=SDC",
                    help="constraints that a cover may name, timed but not tabulated")
parser.add_argument("--covers", required=True, help="proofs and bench checks of the exceptions inside one clock")
parser.add_argument("--bench", required=True, help="testbench whose checks a cover may name")
parser.add_argument("--signoff-report", default="", help="report.json whose excepted_endpoints the totals must meet")
parser.add_argument("--layout", required=True, help="name of the layout, for the table's source line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

for path in (args.db, args.spef, args.covers, args.bench):
    if not Path(path).is_file():
        sys.exit(f"exception table: FAIL, {path} is missing")
modes = {}
references = {}
for option, entries, named in (("--mode", args.mode, modes), ("--reference", args.reference, references)):
    for entry in entries:
        name, _, sdc = entry.partition("=")
        if not sdc or not Path(sdc).is_file():
            sys.exit(f"exception table: FAIL, {option} {entry} names no SDC file")
        named[name] = sdc
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
root = Path.cwd().resolve()

# ------------------------------------------------------------------------------
# Endpoint counts from the timer
# ------------------------------------------------------------------------------

counts = {}
for mode, sdc in {**modes, **references}.items():
    for stale in (f"{mode}.tsv", f"{mode}_endpoints.tsv", f"{mode}_timed.txt", f"{mode}_ports.tsv"):
        (out / stale).unlink(missing_ok=True)
    environment = dict(os.environ, EXCEPTION_MODE=mode, EXCEPTION_SDC=sdc, EXCEPTION_OUT=str(out.resolve()),
                       EXCEPTION_DB=str(Path(args.db).resolve()), EXCEPTION_SPEF=str(Path(args.spef).resolve()))
    result = subprocess.run(f"{args.pnr} {shlex.quote(str(SCRIPT))}", shell=True, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / f"{mode}.log").write_text(result.stdout)
    errors = [line for line in result.stdout.splitlines() if re.match(r"\[ERROR|Error", line)]
    table = out / f"{mode}.tsv"
    lines = table.read_text().splitlines() if table.is_file() else []
    if result.returncode != 0 or errors or lines[-1:] != ["done"]:
        for line in errors[:10]:
            print(f"  {line}")
        sys.exit(f"exception table: FAIL, the {mode} run ended with {result.returncode}; see {out}/{mode}.log")

    exceptions = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "exception":
                exceptions[fields[1]] = {"command": fields[2], "file": Path(fields[3]), "line": int(fields[4]),
                                         "counts": {}, "pins": set(), "inside": {}, "pairs": set()}
            elif fields[0] == "held":
                exceptions[fields[1]]["held"] = fields[2:]
            elif fields[0] == "covers":
                exceptions[fields[1]]["counts"][fields[2]] = int(fields[3])
            elif fields[0] not in ("mode", "pair", "timed", "done"):
                raise ValueError(fields[0])
        except (IndexError, KeyError, ValueError):
            sys.exit(f"exception table: FAIL, {table}:{number} cannot be read: {line}")

    # One line an endpoint and side: index, tag, side, launch, capture, pin, start
    listing = out / f"{mode}_endpoints.tsv"
    pins = {}
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 7 or fields[0] not in exceptions:
            sys.exit(f"exception table: FAIL, {listing}:{number} cannot be read: {line}")
        index, tag, side, launch, capture, pin, start = fields
        exception = exceptions[index]
        exception["pins"].add(pin)
        pins.setdefault((index, tag), set()).add(pin)
        exception["pairs"].add((launch, capture))
        if launch == capture and launch != "-":
            exception["inside"].setdefault("paths" if tag == "path" else tag, set()).add(pin)
    for index, exception in exceptions.items():
        for tag, count in exception["counts"].items():
            if count != len(pins.get((index, tag), ())):
                sys.exit(f"exception table: FAIL, {table} counts {count} {tag} endpoints for exception {index}, "
                         f"{listing} lists {len(pins.get((index, tag), ()))}")
    timed = set((out / f"{mode}_timed.txt").read_text().split())
    from_port = {}
    for line in (out / f"{mode}_ports.tsv").read_text().splitlines():
        port, pin = line.split("\t")
        from_port.setdefault(port, set()).add(pin)
    counts[mode] = {"exceptions": exceptions, "timed": timed, "from_port": from_port}

# ------------------------------------------------------------------------------
# Command text and written reason
# ------------------------------------------------------------------------------

sources = {}


def written(path, line):
    """The command as written at a line, and the comment above or after it."""
    if path not in sources:
        sources[path] = path.read_text().splitlines()
    text = sources[path]
    command = text[line - 1].strip()
    at = line
    while command.endswith("\\") and at < len(text):
        command = command[:-1].rstrip() + " " + text[at].strip()
        at += 1
    command, _, after = command.partition(";#")
    command = " ".join(command.split())
    reason = []
    at = line - 2
    while at >= 0 and text[at].strip() and not text[at].lstrip().startswith("#"):
        at -= 1
    while at >= 0 and text[at].lstrip().startswith("#"):
        reason.insert(0, text[at].strip().lstrip("#").strip())
        at -= 1
    if reason and re.fullmatch(r"[-=]+", reason[0]):
        reason = []
    reason = " ".join(reason) or after.strip()
    return command.strip(), reason if len(reason.split()) >= 3 else ""


def short(path):
    path = path.resolve()
    return str(path.relative_to(root)) if path.is_relative_to(root) else str(path)


# ------------------------------------------------------------------------------
# Covers of the exceptions inside one clock
# ------------------------------------------------------------------------------

bench = Path(args.bench).read_text()
covers = {}
for number, line in enumerate(Path(args.covers).read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) != 4 or fields[2] not in ("paths", "own", "blocked") or fields[3].split()[0] not in ("timed", "bench"):
        sys.exit(f"exception table: FAIL, {args.covers}:{number} is not MODE, COMMAND, PATHS and COVER: {line}")
    covers[(fields[0], " ".join(fields[1].split()), fields[2])] = [fields[3], number, False]

faults = []
rows = {}
inside_rows = []
for mode in modes:
    rows[mode] = []
    for index, exception in counts[mode]["exceptions"].items():
        command, reason = written(exception["file"], exception["line"])
        place = f"{short(exception['file'])}:{exception['line']}"
        if not exception["counts"]:
            sys.exit(f"exception table: FAIL, {mode} gives no endpoint count for {place}")
        if not exception["pins"]:
            faults.append(f"{mode}: {place} matches nothing: {command}")
        if not reason:
            faults.append(f"{mode}: {place} has no reason: {command}")

        # A cover is a mode that times the same endpoints or a check of the bench
        for scope, inside in sorted(exception["inside"].items()):
            entry = covers.get((mode, " ".join(command.split()), scope))
            cover = "uncovered"
            if entry is None:
                faults.append(f"{mode}: {place} excepts {len(inside)} endpoints inside one clock ({scope}), uncovered")
            else:
                entry[2] = True
                kind, _, rest = entry[0].partition(" ")
                if kind == "timed":
                    words = rest.split()
                    unknown = [name for name in words if name not in counts]
                    if unknown:
                        faults.append(f"{mode}: {place} is covered by {', '.join(unknown)}, which did not run")
                    else:
                        if scope == "own":
                            timed = set().union(*(counts[name]["from_port"].get(port, set())
                                                  for name in words for port in exception["held"]))
                        else:
                            timed = set().union(*(counts[name]["timed"] for name in words))
                        left = inside - timed
                        cover = f"timed in {' and '.join(words)}, {len(inside) - len(left):,} of {len(inside):,}"
                        if left:
                            faults.append(f"{mode}: {place} leaves {len(left)} endpoints inside one clock ({scope}) "
                                          f"that {' and '.join(words)} do not time, such as {sorted(left)[0]}")
                elif rest.strip().strip('"') in bench:
                    cover = f"bench: {rest.strip()}"
                else:
                    faults.append(f"{mode}: {place} names a bench check that {args.bench} lacks: {rest.strip()}")
            inside_rows.append((mode, index, place, command, scope, len(inside), cover))

        clocks = []
        for launch, capture in sorted(exception["pairs"]):
            pair = f"{'(port)' if launch == '-' else launch} to {'(port)' if capture == '-' else capture}"
            if pair not in clocks:
                clocks.append(pair)
        rows[mode].append({"index": int(index), "place": place, "command": command, "reason": reason,
                           "kind": exception["command"], "covers": len(exception["pins"]),
                           "clocks": clocks})

for (mode, command, scope), (cover, number, used) in covers.items():
    if mode in counts and not used:
        faults.append(f"{args.covers}:{number} covers no exception inside one clock of {mode}: {command}")

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------


def simple_table(headers, widths, rows, right=()):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{header:<{width}}" for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        cells = [textwrap.wrap(str(cell), width, break_long_words=True, break_on_hyphens=False) or [""]
                 for cell, width in zip(row, widths)]
        for at in range(max(len(cell) for cell in cells)):
            parts = []
            for column, (cell, width) in enumerate(zip(cells, widths)):
                text = cell[at] if at < len(cell) else ""
                parts.append(f"{text:>{width}}" if column in right and text else f"{text:<{width}}")
            lines.append("  ".join(parts).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def clock_text(clocks):
    if len(clocks) > 3:
        return ", ".join(clocks[:3]) + f" and {len(clocks) - 3} more"
    return ", ".join(clocks) or "none"


text = [f"Made by ``make exception-table`` on layout {args.layout}.", ""]
for mode, entries in rows.items():
    text += [f"{mode}", "", simple_table(
        ["No.", "Constraint", "Endpoints", "Clocks", "Reason"], [4, 40, 9, 22, 44],
        [(entry["index"], f"{entry['place']} {entry['command']}",
          f"{entry['covers']:,}", clock_text(entry["clocks"]), entry["reason"] or "(none)") for entry in entries],
        right=(2,)), ""]
text += ["Inside one clock", "", simple_table(
    ["Mode", "No.", "Constraint", "Paths", "Endpoints", "Cover"], [8, 4, 40, 8, 9, 36],
    [(mode, index, f"{place} {command}", scope, f"{count:,}", cover)
     for mode, index, place, command, scope, count, cover in inside_rows], right=(4,))
    if inside_rows else "No exception covers an endpoint inside one clock.", ""]
(out / "exceptions.rst").write_text("\n".join(text))

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

print(f"exception table: layout {args.layout}, {', '.join(modes)}")
total = 0
for mode, entries in rows.items():
    paths = sum(entry["covers"] for entry in entries if entry["kind"] in PATH_EXCEPTIONS)
    cases = sum(entry["covers"] for entry in entries if entry["kind"] not in PATH_EXCEPTIONS)
    total += paths
    print(f"  {mode:<8} {len(entries):3d} exceptions, {paths:7,} endpoints under path exceptions, "
          f"{cases:7,} under case analysis, {len(counts[mode]['timed']):7,} endpoints timed")
    for entry in entries:
        print(f"    {entry['index']:3d} {entry['covers']:7,}  {entry['place']:<28} {entry['command']}")
sites = {(entry["place"]) for entries in rows.values() for entry in entries}
print(f"  total    {len(sites):3d} exceptions, {total:7,} endpoints under path exceptions")

if args.signoff_report:
    report = Path(args.signoff_report)
    try:
        figures = json.loads(report.read_text())["figures"]
        signed = (int(figures["exceptions"]), int(figures["excepted_endpoints"]))
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"exception table: FAIL, {report} gives no exceptions and excepted_endpoints ({error})")
    agree = signed == (len(sites), total)
    print(f"  sign-off {signed[0]:3d} exceptions, {signed[1]:7,} excepted endpoints ({report}): "
          + ("the same" if agree else f"differs by {total - signed[1]:+,} endpoints, {len(sites) - signed[0]:+} exceptions"))

for fault in faults:
    print(f"  FAULT {fault}")
kinds = [("matching nothing", "matches nothing"), ("without a reason", "has no reason"),
         ("inside one clock uncovered", "uncovered")]
summary = ", ".join(f"{sum(kind in fault for fault in faults)} {label}" for label, kind in kinds)
if faults:
    print(f"exception table: FAIL, {summary}; table in {out}/exceptions.rst")
    sys.exit(1)
print(f"exception table: PASS, table in {out}/exceptions.rst")
