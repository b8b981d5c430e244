#!/usr/bin/env python3
# ==============================================================================
# scan_enable.py               Buffer tree and timing of scan_en
# ==============================================================================

import argparse
import math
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
CORNERS = ("slow", "fast")


def fail(message):
    print(f"scan enable: FAIL: {message}")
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
# Sessions
# ------------------------------------------------------------------------------

NUMBER = r"(-?(?:\d+\.?\d*(?:e-?\d+)?|INF))"
LINES = {
    "CASE": re.compile(r"SE CASE ([01-])"),
    "SLACK": re.compile(rf"SE SLACK (setup|hold) (?:none|{NUMBER} (\d+) (\S+) (\S+) (\S+))"),
    "PORT": re.compile(rf"SE PORT {NUMBER} {NUMBER} {NUMBER} {NUMBER} {NUMBER}"),
    "NET": re.compile(r"SE NET (\d+) (\d+) (\S+)"),
    "BUFFER": re.compile(rf"SE BUFFER (\d+) (\S+) (\S+) {NUMBER} {NUMBER}"),
    "LOAD": re.compile(rf"SE LOAD (\d+) (\S+) (\S+) {NUMBER} {NUMBER} {NUMBER} {NUMBER} {NUMBER}"),
    "ANTENNA": re.compile(r"SE ANTENNA (\d+) (\S+)"),
    "DONE": re.compile(r"SE DONE"),
}


def value(text):
    number = float(text)
    if not math.isfinite(number):
        raise ValueError(text)
    return number


def session(mode, corner):
    environment = dict(os.environ, SCAN_MODE=mode, SCAN_CORNER=corner, SCAN_DB=str(Path(args.db).resolve()),
                       SCAN_SPEF=str(Path(spefs[corner]).resolve()), SCAN_SDC=str(Path(modes[mode]).resolve()))
    command = f"{args.pnr} {shlex.quote(str(SCRIPT))}"
    result = subprocess.run(command, shell=True, env=environment, cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    log = out / f"{mode}_{corner}.log"
    log.write_text(result.stdout)
    errors = [line for line in result.stdout.splitlines() if re.match(r"\[ERROR|Error", line)]
    if result.returncode != 0 or errors or "SE DONE" not in result.stdout:
        for line in errors[:5]:
            print(f"  {line}")
        fail(f"the {mode} session at the {corner} corner stopped (exit {result.returncode}); see {log}")

    found = defaultdict(list)
    for line in result.stdout.splitlines():
        if not line.startswith("SE "):
            continue
        kind = line.split()[1]
        match = LINES.get(kind, re.compile("$^")).fullmatch(line)
        if not match:
            fail(f"{log}: cannot read '{line}'")
        found[kind].append(match.groups())
    for kind in ("CASE", "PORT", "NET", "LOAD", "DONE"):
        if not found[kind]:
            fail(f"{log} has no {kind} line")

    port = found["PORT"][0]
    if not all(math.isfinite(float(number)) for number in port[:4]):
        fail(f"scan_en has no arrival in {mode} at the {corner} corner: the SDC gives it no input delay")
    port_late = (float(port[0]), float(port[1]))
    port_early = (float(port[2]), float(port[3]))

    loads = {}
    for level, pin, master, *numbers in found["LOAD"]:
        try:
            late_rise, late_fall, early_rise, early_fall, slew = map(value, numbers)
        except ValueError:
            fail(f"{pin} has no arrival in {mode} at the {corner} corner")
        loads[pin] = {"level": int(level), "master": master, "slew": slew,
                      "late": max(late_rise - port_late[0], late_fall - port_late[1]),
                      "early": min(early_rise - port_early[0], early_fall - port_early[1])}
    buffers = {name: {"level": int(level), "master": master, "slew": max(value(slew_in), value(slew_out))}
               for level, name, master, slew_in, slew_out in found["BUFFER"]}
    slacks = {}
    for check, slack, failing, launch, capture, endpoint in found["SLACK"]:
        slacks[check] = None if slack is None else (float(slack), int(failing), launch, capture, endpoint)
    case = found["CASE"][0][0]
    for check in ("setup", "hold"):
        if case == "-" and not slacks.get(check):
            fail(f"scan_en starts no timed {check} path in {mode} at the {corner} corner, "
                 "and the mode does not hold it constant")
    return {"case": case, "port_slew": float(port[4]), "nets": found["NET"], "buffers": buffers,
            "loads": loads, "antennas": len(found["ANTENNA"]), "slacks": slacks}


results = {}
for mode in modes:
    for corner in CORNERS:
        results[mode, corner] = session(mode, corner)

# Every session walks the same netlist
first = next(iter(results.values()))
for key, result in results.items():
    if set(result["loads"]) != set(first["loads"]) or set(result["buffers"]) != set(first["buffers"]):
        fail(f"the tree read in {key[0]} at the {key[1]} corner differs from the first session's")

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------


def load_kind(pin, master):
    cell_pin = pin.rsplit("/", 1)[-1]
    if re.match(r"sg13g2_sdf", master) and cell_pin == "SCE":
        return "scan flop SCE"
    if re.match(r"sg13g2_s?lgcp", master):
        return f"clock gate {cell_pin}"
    return f"{master}/{cell_pin}"


def origin(name):
    match = re.fullmatch(r"([a-z_]+?)_?\d+", name)
    return match[1] if match else "other"


buffers = first["buffers"]
loads = first["loads"]
levels = max(buffer["level"] for buffer in buffers.values()) if buffers else 0
lines = [f"scan_en tree in {args.db}", ""]
antennas = f", with {first['antennas']} antenna diodes" if first["antennas"] else ""
lines.append(f"The tree has {len(buffers)} buffers and inverters in {levels} levels and {len(loads)} loads{antennas}.")
lines += ["", "Tree cells by the name the flow gave them and by master:", ""]
by_origin = Counter((origin(name), buffer["master"]) for name, buffer in buffers.items())
for (name, master), count in sorted(by_origin.items()):
    lines.append(f"  {name:<14} {master:<22} {count:>6}")
lines += ["", "Loads:", ""]
kinds = defaultdict(list)
for pin, load in loads.items():
    kinds[load_kind(pin, load["master"])].append(pin)
for kind, pins in sorted(kinds.items()):
    named = f"  ({', '.join(sorted(pins))})" if len(pins) <= 2 else ""
    lines.append(f"  {kind:<36} {len(pins):>6}{named}")

nets = defaultdict(list)
for level, fanout, net in first["nets"]:
    nets[int(level)].append(int(fanout))
ends = Counter(load["level"] for load in loads.values())
lines += ["", "Fanout by level. Level 0 is the port's net, level n the nets that the buffers of level n drive.", "",
          f"{'level':>5} {'nets':>6} {'pins':>6} {'mean':>6} {'max':>5} {'loads':>6}"]
with open(out / "levels.tsv", "w") as handle:
    handle.write("level\tnets\tpins\tmean_fanout\tmax_fanout\tloads\n")
    for level in sorted(nets):
        fanouts = nets[level]
        lines.append(f"{level:>5} {len(fanouts):>6} {sum(fanouts):>6} {statistics.mean(fanouts):>6.2f} "
                     f"{max(fanouts):>5} {ends[level]:>6}")
        handle.write(f"{level}\t{len(fanouts)}\t{sum(fanouts)}\t{statistics.mean(fanouts):.3f}\t{max(fanouts)}\t"
                     f"{ends[level]}\n")

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

lines += ["", "Insertion delay is the arrival at the loads less the port's input delay, so it holds the",
          "external driver's delay. Late figures are the min, mean and max of the late arrival over the",
          "loads, 'early' the earliest early arrival. Slews are the worst at the loads and at the tree's",
          "buffer pins. Slacks are those of the worst path that starts at scan_en, with the clocks and",
          "count of failing endpoints. All times in ns.", ""]
header = (f"{'mode':<8} {'corner':<6} {'late min':>8} {'mean':>7} {'max':>7} {'early':>7} {'slew ld':>7} "
          f"{'slew tr':>7}  {'setup':>8} {'fail':>4} {'hold':>8} {'fail':>4}")
lines.append(header)
notes = []
timing = open(out / "timing.tsv", "w")
timing.write("mode\tcorner\tcase\tlate_min\tlate_mean\tlate_max\tearly_min\tload_slew\ttree_slew\t"
             "setup\tsetup_failing\tsetup_endpoint\thold\thold_failing\thold_endpoint\n")
for (mode, corner), result in results.items():
    late = [load["late"] for load in result["loads"].values()]
    early = min(load["early"] for load in result["loads"].values())
    load_slew = max(load["slew"] for load in result["loads"].values())
    tree_slew = max([result["port_slew"]] + [buffer["slew"] for buffer in result["buffers"].values()])
    cells = []
    for check in ("setup", "hold"):
        slack = result["slacks"].get(check)
        if result["case"] != "-":
            cells += [f"case {result['case']}", "-"]
        elif slack is None:
            cells += ["none", "-"]
        else:
            cells += [f"{slack[0]:.3f}", f"{slack[1]}"]
            notes.append(f"{mode} {corner} worst {check}: {slack[0]:.3f} ns, {slack[2]} to {slack[3]}, at {slack[4]}")
    lines.append(f"{mode:<8} {corner:<6} {min(late):>8.3f} {statistics.mean(late):>7.3f} {max(late):>7.3f} "
                 f"{early:>7.3f} {load_slew:>7.3f} {tree_slew:>7.3f}  {cells[0]:>8} {cells[1]:>4} {cells[2]:>8} "
                 f"{cells[3]:>4}")
    endpoints = [result["slacks"][check][4] if result["slacks"].get(check) else "-" for check in ("setup", "hold")]
    timing.write(f"{mode}\t{corner}\t{result['case']}\t{min(late):.4f}\t{statistics.mean(late):.4f}\t{max(late):.4f}\t"
                 f"{early:.4f}\t{load_slew:.4f}\t{tree_slew:.4f}\t{cells[0]}\t{cells[1]}\t{endpoints[0]}\t"
                 f"{cells[2]}\t{cells[3]}\t{endpoints[1]}\n")
timing.close()
held = sorted({mode for (mode, _), result in results.items() if result["case"] != "-"})
if held:
    lines += ["", f"{', '.join(held)} holds scan_en constant by case analysis, so no path starts there; its tree",
              "was timed with the case released, on that mode's clocks and port budget."]
lines += [""] + notes

with open(out / "loads.tsv", "w") as handle:
    keys = list(results)
    handle.write("pin\tmaster\tlevel\t" + "\t".join(f"late_{mode}_{corner}" for mode, corner in keys) + "\n")
    for pin in sorted(loads):
        handle.write(f"{pin}\t{loads[pin]['master']}\t{loads[pin]['level']}\t"
                     + "\t".join(f"{results[key]['loads'][pin]['late']:.4f}" for key in keys) + "\n")

(out / "report.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
