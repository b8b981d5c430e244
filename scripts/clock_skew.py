#!/usr/bin/env python3
# ==============================================================================
# clock_skew.py                Skew, insertion and the macro clock advance
# ==============================================================================

import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
CLOCKS = ("clk", "ring_clk", "tck")
CORNERS = ("slow", "fast")
MACROS = 16

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--spef", default="")
parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the place-and-route tool")
parser.add_argument("--out", required=True)
parser.add_argument("--lead", type=float, help="designed advance of the macro clock pins at the slow corner, in ns")
parser.add_argument("--lead-fast", type=float, help="designed advance of the macro clock pins at the fast corner, in ns")
parser.add_argument("--tolerance", type=float, default=0.1, help="allowed shortfall of either lead, in ns")
parser.add_argument("--edit", default="", help="Tcl sourced after the database is read, for the bad case")
args = parser.parse_args()

for path in (args.db, args.sdc) + ((args.spef,) if args.spef else ()):
    if not Path(path).is_file():
        sys.exit(f"FAIL: {path} is missing")
if args.lead is None or args.lead_fast is None:
    sys.exit("FAIL: no designed macro clock lead was given for both corners")

# The lead counts from the mean of the registers that launch into a pair's
# macros. Routing and repair may leave either lead short by the tolerance.
# The larger of the two leads binds, so the other may run over: up to
# 0.5 ns at the slow corner, which the inputs' setup affords at 135 MHz
# (7.407 - 1.7 - 0.97 - 0.223 = 4.5 ns), and without bound at the fast one.
EARLY_ALLOWANCE = 0.5
bounds = {"slow": (args.lead - args.tolerance, args.lead + EARLY_ALLOWANCE),
          "fast": (args.lead_fast - args.tolerance, float("inf"))}
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

failed = False
for corner in CORNERS:
    environment = dict(os.environ, SKEW_CORNER=corner, SKEW_DB=str(Path(args.db).resolve()),
                       SKEW_SDC=str(Path(args.sdc).resolve()),
                       SKEW_SPEF=str(Path(args.spef).resolve()) if args.spef else "",
                       SKEW_EDIT=str(Path(args.edit).resolve()) if args.edit else "")
    command = f"{args.pnr} {shlex.quote(str(SCRIPT))}"
    result = subprocess.run(command, shell=True, env=environment, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    (out / f"clock_skew_{corner}.log").write_text(result.stdout)
    errors = [line for line in result.stdout.splitlines() if re.match(r"\[ERROR|Error:", line)]
    if result.returncode != 0 or errors or "ARRIVALS DONE" not in result.stdout:
        for line in errors[:10]:
            print(f"  {line}")
        sys.exit(f"FAIL: the {corner} run ended with {result.returncode}; see {out}/clock_skew_{corner}.log")

    # --------------------------------------------------------------------------
    # Arrivals
    # --------------------------------------------------------------------------

    arrivals = {clock: {"register": {}, "macro": {}} for clock in CLOCKS}
    launch = {}
    pair_macros = {}
    macro_slacks = {}
    trees = {}
    for line in result.stdout.splitlines():
        if line.startswith("TREE "):
            match = re.fullmatch(r"TREE (\S+) builder (\d+) own (\d+) gate (\d+) leaves (\d+)", line)
            if not match or match[1] not in CLOCKS:
                sys.exit(f"FAIL: cannot read '{line}'")
            trees[match[1]] = tuple(int(value) for value in match.groups()[1:])
            continue
        if line.startswith("LAUNCH ") or line.startswith("MACRO "):
            match = re.fullmatch(r"(LAUNCH|MACRO) (\d+) (\S+)", line)
            if not match:
                sys.exit(f"FAIL: cannot read '{line}'")
            target = launch if match[1] == "LAUNCH" else pair_macros
            target.setdefault(int(match[2]), []).append(match[3])
            continue
        if line.startswith("MACRO_SLACK "):
            match = re.fullmatch(r"MACRO_SLACK (\S+) input_setup (\S+) input_hold (\S+) read_setup (\S+)", line)
            if not match or "none" in match.groups()[1:]:
                sys.exit(f"FAIL: no slack in '{line}'")
            macro_slacks[match[1]] = tuple(float(value) for value in match.groups()[1:])
            continue
        if not line.startswith("ARRIVAL "):
            continue
        match = re.fullmatch(r"ARRIVAL (\S+) (register|macro) (-?\d+\.\d+) (\S+)", line)
        if not match or match[1] not in CLOCKS:
            sys.exit(f"FAIL: cannot read '{line}'")
        arrivals[match[1]][match[2]][match[4]] = float(match[3])

    # --------------------------------------------------------------------------
    # Report
    # --------------------------------------------------------------------------

    print(f"{corner} corner{'':<4} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}  (ns)")
    for clock in CLOCKS:
        values = list(arrivals[clock]["register"].values())
        if not values:
            print(f"  {clock}: no register clock pins")
            failed = True
            continue
        print(f"  {clock:<14} {len(values):6d} {min(values):7.3f} {statistics.mean(values):7.3f} "
              f"{max(values):7.3f} {max(values) - min(values):7.3f}")

    # Tree cells of each clock, which the clk target counts
    for clock in CLOCKS:
        if clock not in trees:
            print(f"  {clock}: no tree cells reported")
            failed = True
            continue
        builder, own, gates, leaves = trees[clock]
        print(f"  {clock:<14} tree cells {builder + own + gates}: {builder} from the tree builder, "
              f"{own} root chain and branch cells, gates {gates}; at least {leaves} leaves of eight "
              f"sinks under one gate each")

    registers = {pin.rsplit("/", 1)[0].replace("\\", ""): arrival
                 for pin, arrival in arrivals["clk"]["register"].items()}
    macros = arrivals["clk"]["macro"]
    low, high = bounds[corner]
    clock_pins = sum(pin.endswith("/A_CLK") for pin in macros)
    if clock_pins != MACROS or sorted(pair_macros) != list(range(MACROS // 2)):
        print(f"  {clock_pins} macro A_CLK pins in {len(pair_macros)} pairs, not {MACROS} in {MACROS // 2}")
        failed = True
    advances = {}
    for pair, names in sorted(pair_macros.items()):
        launching = [registers[name] for name in launch.get(pair, []) if name in registers]
        if not launching:
            print(f"  pair {pair}: no launching registers of clk")
            failed = True
            continue
        mean = statistics.mean(launching)
        for pin, arrival in macros.items():
            if pin.rsplit("/", 1)[0].replace("\\", "") in names:
                advances[pin] = (pair, len(launching), mean - arrival)
    if len(advances) != len(macros):
        print(f"  {len(macros) - len(advances)} macro clock pins belong to no pair")
        failed = True
    values = [value for _, _, value in advances.values()]
    outside = {pin: value for pin, (_, _, value) in advances.items() if not low <= value <= high}
    print(f"  macro clock pins {len(advances)}, advance on the launching registers {min(values):.3f} to "
          f"{max(values):.3f} ns, bounds {low:.3f} to {high:.3f} ns")
    for pin, value in sorted(outside.items()):
        print(f"    {pin} advance {value:.3f} ns")
    failed |= bool(outside)

    if len(macro_slacks) != MACROS:
        print(f"  slacks of {len(macro_slacks)} macros, not {MACROS}")
        failed = True
    with open(out / f"macro_slacks_{corner}.txt", "w") as handle:
        handle.write("macro input_setup input_hold read_setup (ns, the flow's constraints)\n")
        for name, values in sorted(macro_slacks.items()):
            handle.write(f"{name} {values[0]:.3f} {values[1]:.3f} {values[2]:.3f}\n")
    worst = [min(values[index] for values in macro_slacks.values()) for index in range(3)] if macro_slacks else [0, 0, 0]
    print(f"  macro slacks, worst: input setup {worst[0]:.3f}, input hold {worst[1]:.3f}, read {worst[2]:.3f} ns")

    with open(out / f"macro_advance_{corner}.txt", "w") as handle:
        for pin, (pair, count, value) in sorted(advances.items()):
            handle.write(f"{pin} pair {pair} launching {count} arrival {macros[pin]:.4f} advance {value:.4f}\n")

if failed:
    print("clock skew: FAIL")
    sys.exit(1)
print("clock skew: PASS")
