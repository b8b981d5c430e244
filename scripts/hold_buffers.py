#!/usr/bin/env python3
# ==============================================================================
# hold_buffers.py              Hold cell chains by class and cause
# ==============================================================================

import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("fast", "slow")
MACRO = os.environ.get("MACRO_NAME") or sys.exit("FAIL: MACRO_NAME, the level's memory macro, is not set")


def fail(message):
    print(f"hold buffers: FAIL: {message}")
    sys.exit(1)


def pair(text):
    name, _, path = text.partition("=")
    if not name or not path:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=PATH")
    return name, path


parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--spef", type=pair, action="append", required=True, help="CORNER=SPEF, for slow and fast")
parser.add_argument("--sdc", type=pair, action="append", required=True, help="MODE=SDC")
parser.add_argument("--margin", type=float, required=True, help="hold margin of the flow's repair, in ns")
parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the place-and-route tool")
parser.add_argument("--out", required=True)
args = parser.parse_args()

spefs = dict(args.spef)
modes = dict(args.sdc)
for corner in CORNERS:
    if corner not in spefs:
        fail(f"no parasitics for the {corner} corner")
for path in [args.db, *spefs.values(), *modes.values()]:
    if not Path(path).is_file():
        fail(f"{path} is missing")
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# ------------------------------------------------------------------------------
# Sessions, one a mode and corner
# ------------------------------------------------------------------------------

NUMBER = r"(-?\d+\.\d+)"
LINES = {
    "CHAIN": re.compile(r"HB CHAIN (\d+) (\S+) (\d+) (\S+) (\S+)"),
    "END": re.compile(r"HB END (\d+) (\d+) (\S+) (\S+) (\S+)"),
    "PATH": re.compile(rf"HB PATH (\d+) (\d+) (?:none|{NUMBER} {NUMBER} (\S+) (\S+) (\S+) (-|{NUMBER}) "
                       rf"(\S+) (\S+) (\S+) {NUMBER})"),
    "DONE": re.compile(r"HB DONE"),
}


def session(mode, corner):
    environment = dict(os.environ, HOLD_MODE=mode, HOLD_CORNER=corner, HOLD_DB=str(Path(args.db).resolve()),
                       HOLD_SPEF=str(Path(spefs[corner]).resolve()), HOLD_SDC=str(Path(modes[mode]).resolve()))
    command = f"{args.pnr} {shlex.quote(str(SCRIPT))}"
    result = subprocess.run(command, shell=True, env=environment, cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    log = out / f"{mode}_{corner}.log"
    log.write_text(result.stdout)
    errors = [line for line in result.stdout.splitlines() if re.match(r"\[ERROR|Error", line)]
    if result.returncode != 0 or errors or "HB DONE" not in result.stdout:
        for line in errors[:5]:
            print(f"  {line}")
        fail(f"the {mode} session at the {corner} corner stopped (exit {result.returncode}); see {log}")

    chains, ends, paths = {}, {}, {}
    for line in result.stdout.splitlines():
        if not line.startswith("HB "):
            continue
        kind = line.split()[1]
        match = LINES.get(kind, re.compile("$^")).fullmatch(line)
        if not match:
            fail(f"{log}: cannot read '{line}'")
        if kind == "CHAIN":
            chain, head, count, driver, master = match.groups()
            chains[int(chain)] = {"head": head, "cells": int(count), "driver": driver, "driver_master": master}
        elif kind == "END":
            chain, index, load, master, route = match.groups()
            ends[int(chain), int(index)] = {"load": load, "master": master, "route": route.split(",")}
        elif kind == "PATH":
            chain, index, slack, delay, start, start_master, launch, latency, _, endpoint, end_master, \
                capture, capture_latency = match.groups()
            paths[int(chain), int(index)] = None if slack is None else {
                "slack": float(slack), "delay": float(delay), "start": start, "start_master": start_master,
                "launch": launch, "launch_latency": None if latency == "-" else float(latency),
                "endpoint": endpoint, "end_master": end_master, "capture": capture,
                "capture_latency": float(capture_latency)}
    if not chains:
        fail(f"{log} names no hold chain")
    if set(paths) != set(ends):
        fail(f"{log}: {len(ends)} chain ends but {len(paths)} path lines")
    return chains, ends, paths


scenes = [(mode, corner) for mode in modes for corner in CORNERS]
results = {scene: session(*scene) for scene in scenes}
chains, ends, _ = results[scenes[0]]
for scene, (other_chains, other_ends, _) in results.items():
    if other_chains != chains or other_ends != ends:
        fail(f"the chains read in {scene[0]} at the {scene[1]} corner differ from the first session's")

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------


def start_kind(path):
    if path["start_master"] == "port":
        return "port"
    if path["start_master"] == MACRO:
        return "macro output"
    if re.search(r"\.stage\d", path["start"]):
        return "synchronizer"
    return "register"


def end_kind(path):
    if path["end_master"] == "port":
        return "port or output gate"
    if path["end_master"] == MACRO:
        return "macro input"
    pin = path["endpoint"].rsplit("/", 1)[-1]
    if re.match(r"sg13g2_s?lgcp", path["end_master"]):
        return "clock gate"
    return {"D": "register D", "SCD": "register SCD", "SCE": "register SCE",
            "RESET_B": "reset"}.get(pin, f"{path['end_master']}/{pin}")


def scene_name(scene):
    return f"{scene[0]} {scene[1]}"


rows = []
for key in sorted(ends):
    timed = {scene: results[scene][2][key] for scene in scenes if results[scene][2][key]}
    row = {"key": key, "chain": chains[key[0]], "end": ends[key], "timed": timed}
    if timed:
        scene = min(timed, key=lambda scene: (timed[scene]["slack"] - timed[scene]["delay"], scenes.index(scene)))
        path = timed[scene]
        without = path["slack"] - path["delay"]
        if without < 0:
            need = scene_name(scene)
        elif without < args.margin:
            need = f"margin, {scene_name(scene)}"
        else:
            need = "not needed"
        skew = None
        if path["launch_latency"] is not None:
            skew = path["capture_latency"] - path["launch_latency"]
        row.update(scene=scene, path=path, without=without, need=need, skew=skew, start=start_kind(path),
                   finish=end_kind(path), clocks=f"{path['launch']}>{path['capture']}")
    else:
        row.update(scene=None, path=None, without=None, need="untimed", skew=None, start="-", finish="-",
                   clocks="-")
    rows.append(row)


def reading(key, members):
    start, finish, clocks, need = key
    skews = [row["skew"] for row in members if row["skew"] is not None]
    skew = statistics.median(skews) if skews else None
    launch, _, capture = clocks.partition(">")
    if need == "untimed":
        return "no timed path through the chain in any mode"
    if need == "not needed":
        return "slack stays above the margin without the chain on the final parasitics and trees"
    if finish == "macro input" and skew is not None and skew < -0.1:
        return f"macro's own hold time, which its clock's {-skew:.2f} ns lead on the registers offsets in part"
    if finish == "macro input":
        return "macro's own hold time against a short path"
    if launch != capture:
        modes_seen = sorted({row["scene"][0] for row in members})
        lead = f", launch tree {-skew:.2f} ns behind capture" if skew is not None and skew < 0 else ""
        return f"{launch} to {capture} crossing, timed for hold only in {', '.join(modes_seen)}{lead}"
    if start == "port":
        return "port's min input delay of 0 against the capture latency"
    if finish == "port or output gate":
        return "output's min delay of 0 against a short path from the launching register"
    if finish == "register SCD":
        text = "scan path from Q straight to the next SCD"
        return text + (f", capture {skew:.2f} ns later" if skew is not None and skew > 0.02 else "")
    if skew is not None and skew > 0.05:
        return f"capture clock {skew:.2f} ns later than launch"
    return "short path with little skew"


classes = defaultdict(list)
for row in rows:
    classes[row["start"], row["finish"], row["clocks"], row["need"]].append(row)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

all_cells = {cell for row in rows for cell in row["end"]["route"]}
lengths = Counter(chain["cells"] for chain in chains.values())
lines = [f"Hold cells in {args.db}", "",
         f"{len(all_cells)} hold cells form {len(chains)} chains with {len(rows)} ends. Cells a chain: "
         + ", ".join(f"{count} x {length}" for length, count in sorted(lengths.items())) + ".", "",
         "Each end's worst hold path was timed in every mode at both corners, one session each. A chain",
         "is needed in the mode and corner where its slack less its own delay is lowest and below 0, and",
         "chains.tsv counts the others where it is below 0 too. Below the repair margin of",
         f"{args.margin:.2f} ns it counts as margin. The classes take that path's start, end and clocks, and",
         "delay and skew are those of that mode and corner. Skew is the capture clock's late arrival less",
         "the launch clock's early arrival. Removing a chain also unloads its driver, which this estimate",
         "leaves out. Times in ns.", ""]
header = (f"{'start':<13} {'end':<20} {'clocks':<19} {'needed in':<20} {'ends':>5} {'cells':>5} {'delay':>6} "
          f"{'skew':>6}  cause")
lines += [header, "-" * len(header)]
order = sorted(classes.items(), key=lambda item: (-len(item[1]), item[0]))
for key, members in order:
    cells = {cell for row in members for cell in row["end"]["route"]}
    delays = [row["path"]["delay"] for row in members if row["path"]]
    skews = [row["skew"] for row in members if row["skew"] is not None]
    delay = f"{statistics.mean(delays):.3f}" if delays else "-"
    skew = f"{statistics.median(skews):.3f}" if skews else "-"
    start, finish, clocks, need = key
    lines.append(f"{start:<13} {finish:<20} {clocks:<19} {need:<20} {len(members):>5} {len(cells):>5} {delay:>6} "
                 f"{skew:>6}  {reading(key, members)}")
lines.append("-" * len(header))
lines.append(f"{'all':<75}{len(rows):>5} {len(all_cells):>5}")

# Latency of the two clock pins by class, as the skew is made
lines += ["", "Clock arrival at the launching and capturing pins, median by class (launch early, capture late):",
          "", f"{'start':<13} {'end':<20} {'clocks':<19} {'needed in':<20} {'launch':>7} {'capture':>7}"]
for key, members in order:
    launches = [row["path"]["launch_latency"] for row in members
                if row["path"] and row["path"]["launch_latency"] is not None]
    captures = [row["path"]["capture_latency"] for row in members if row["path"]]
    launch = f"{statistics.median(launches):.3f}" if launches else "-"
    capture = f"{statistics.median(captures):.3f}" if captures else "-"
    lines.append(f"{key[0]:<13} {key[1]:<20} {key[2]:<19} {key[3]:<20} {launch:>7} {capture:>7}")

needs = Counter(row["need"].split(", ")[-1] if row["need"].startswith("margin") else row["need"] for row in rows)
lines += ["", "Ends by the mode and corner that needs them (margin included):", ""]
for need, count in sorted(needs.items(), key=lambda item: -item[1]):
    lines.append(f"  {need:<20} {count:>5}")

with open(out / "chains.tsv", "w") as handle:
    columns = ["chain", "end", "head", "chain_cells", "route_cells", "driver", "driver_master", "load",
               "load_master", "start", "start_kind", "launch_clock", "launch_latency", "endpoint", "end_kind",
               "capture_clock", "capture_latency", "skew", "needed_in", "slack_without", "scenes_failing"]
    columns += [f"{field}_{mode}_{corner}" for mode, corner in scenes for field in ("slack", "delay")]
    handle.write("\t".join(columns) + "\n")
    for row in rows:
        path = row["path"] or {}

        def number(value):
            return "-" if value is None else f"{value:.4f}"

        fields = [row["key"][0], row["key"][1], row["chain"]["head"], row["chain"]["cells"],
                  len(row["end"]["route"]), row["chain"]["driver"], row["chain"]["driver_master"],
                  row["end"]["load"], row["end"]["master"], path.get("start", "-"), row["start"],
                  path.get("launch", "-"), number(path.get("launch_latency")), path.get("endpoint", "-"),
                  row["finish"], path.get("capture", "-"), number(path.get("capture_latency")), number(row["skew"]),
                  row["need"], number(row["without"]),
                  sum(timed["slack"] - timed["delay"] < 0 for timed in row["timed"].values())]
        for scene in scenes:
            timed = row["timed"].get(scene)
            fields += [number(timed["slack"]), number(timed["delay"])] if timed else ["-", "-"]
        handle.write("\t".join(str(field) for field in fields) + "\n")

(out / "report.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
