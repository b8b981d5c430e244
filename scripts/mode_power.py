#!/usr/bin/env python3
# ==============================================================================
# mode_power.py                Power of the layout in five windows
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import macro_energy

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = Path(__file__).resolve().with_suffix(".tcl")
WINDOWS = ("imaging", "acquisition", "mbist", "shift", "idle")
TITLES = {"imaging": "Imaging", "acquisition": "Acquisition, a beat a cycle", "mbist": "Memory test, all-write",
          "shift": "Scan shift, BIST controls at rest", "idle": "Idle, clocks running"}

# Each window is timed in the mode that it runs in, so that the clock periods
# of the dump and the constraints agree. Sign-off's power check takes the
# MBIST run in func too.
MODES = {"imaging": "func", "acquisition": "func", "mbist": "func", "shift": "shift", "idle": "func"}
SCOPES = {"imaging": "tfm_activity_tb/bench/dut", "acquisition": "tfm_activity_tb/bench/dut",
          "mbist": "tfm_net_tb/dut", "shift": "tfm_net_tb/dut", "idle": "tfm_net_tb/dut"}
COVERAGE = 0.95
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

# Every window must run clk at the period of its mode
PERIOD_TOLERANCE = 0.001

# The engine must give sign-off's power on the MBIST window within this share
AGREEMENT = 0.02

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--constraints", required=True, help="folder of the mode SDC files")
parser.add_argument("--grade", required=True, choices=["115", "135"], help="grade whose func SDC times the windows")
parser.add_argument("--period", type=float, required=True, help="clk period in ns, the grade's")
parser.add_argument("--spef", required=True)
parser.add_argument("--openroad", required=True, help="command that runs a Tcl script in OpenROAD")
parser.add_argument("--out", required=True)
parser.add_argument("--activity", action="append", default=[], metavar="WINDOW=VCD",
                    help=f"dump of a window, one of {', '.join(WINDOWS)}; once for each")
parser.add_argument("--unit", action="append", default=[], metavar="PATH",
                    help="unit whose cells' share of the imaging window is given, as u_tof")
parser.add_argument("--signoff-report", required=True, help="sign-off's report.json, whose MBIST power the engine must give")
args = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)

# A failed run must not leave an earlier report behind
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for name in ("report.txt", "report.json"):
    (out / name).unlink(missing_ok=True)

activities = {}
for item in args.activity:
    window, _, path = item.partition("=")
    if window not in WINDOWS or not path or window in activities:
        sys.exit(f"FAIL: --activity {item} is not one dump of {', '.join(WINDOWS)}")
    activities[window] = path
missing = [window for window in WINDOWS if window not in activities]
if missing:
    sys.exit(f"FAIL: no dump of the {' and '.join(missing)} window")
if not args.period > 0.0:
    sys.exit(f"FAIL: --period {args.period} is no clk period")
suffix = {"115": "", "135": "135"}[args.grade]
sdc = {window: Path(args.constraints) / f"{mode}{suffix if mode == 'func' else ''}.sdc" for window, mode in MODES.items()}
absent = [path for path in [args.def_file, *sdc.values(), args.spef, args.signoff_report, *activities.values()]
          if not Path(path).is_file()]
for path in absent:
    print(f"FAIL: {path} is missing")
if absent:
    sys.exit(1)

try:
    signoff = json.loads(Path(args.signoff_report).read_text())
    signoff_mw = float(signoff["figures"]["power_mw"])
    signoff_period = float(signoff["figures"]["period_clk_ns"])
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"FAIL: no power figure or clk period in {args.signoff_report}: {error!r}")
if abs(signoff_period / args.period - 1.0) > PERIOD_TOLERANCE:
    sys.exit(f"FAIL: {args.signoff_report} signs clk off at {signoff_period} ns, not at the grade's {args.period:.3f} ns")

# ------------------------------------------------------------------------------
# Clock period and macro accesses of each window
# ------------------------------------------------------------------------------

# The engine weighs a macro's clock energy by the product of its control
# pins' duties, as if they were independent. That is exact where the macros
# read or write in every cycle or in none, but in acquisition each pair
# writes one cycle in eight, and the engine books about a fifth of the
# energy of those writes. The accesses are therefore also counted in the
# dump at every rising A_CLK, from the port that A_BIST_EN selects, and
# priced at the kit's typical energies.
MACROS = 16
MACRO, READ_PJ, WRITE_PJ = macro_energy.level_macro()
CONTROLS = ("A_CLK", "A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")


def window_scan(window):
    """clk periods in ns, their count and span, and the reads and writes of the macros in the dump."""
    scope, stack, header, clock = SCOPES[window].split("/"), [], [], None
    pins = {}
    with open(activities[window]) as dump:
        for line in dump:
            words = line.split()
            if words[:1] == ["$enddefinitions"]:
                break
            header.append(line)
            if words[:1] == ["$scope"] and len(words) > 2:
                stack.append(words[2])
            elif words[:1] == ["$upscope"] and stack:
                stack.pop()
            elif words[:1] == ["$var"] and len(words) > 4 and words[2] == "1":
                if words[4] == "clk" and stack == scope:
                    clock = words[3]
                elif words[4] in CONTROLS and len(stack) == len(scope) + 1 and stack[:-1] == scope:
                    pins.setdefault(words[3], []).append((stack[-1], words[4]))
        timescale = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", "".join(header))
        if clock is None or not timescale:
            sys.exit(f"FAIL: the {window} dump holds no clk in {SCOPES[window]} or no timescale")
        macros = {macro for entries in pins.values() for macro, _ in entries}
        complete = {macro for macro in macros
                    if {pin for entries in pins.values() for name, pin in entries if name == macro} == set(CONTROLS)}
        if len(complete) != MACROS:
            sys.exit(f"FAIL: the {window} dump shows the controls of {len(complete)} macros, not {MACROS}")

        # Each macro samples its controls as they stood before the time step
        # of its clock edge, so the changes of a step are applied after it
        levels = {macro: dict.fromkeys(CONTROLS, "x") for macro in complete}
        rises, first, time, level, changes = [], None, 0, None, []
        reads = writes = 0

        def settle():
            nonlocal reads, writes
            for identifier, value in changes:
                for macro, pin in pins[identifier]:
                    if pin != "A_CLK" or value != "1" or levels[macro]["A_CLK"] != "0":
                        continue
                    state = levels[macro]
                    port = "A_BIST_" if state["A_BIST_EN"] == "1" else "A_"
                    if state[port + "MEN"] == "1" and state[port + "WEN"] == "1":
                        writes += 1
                    elif state[port + "MEN"] == "1" and state[port + "REN"] == "1":
                        reads += 1
            for identifier, value in changes:
                for macro, pin in pins[identifier]:
                    levels[macro][pin] = value
            changes.clear()

        for line in dump:
            if line.startswith("#"):
                settle()
                time = int(line[1:])
                first = time if first is None else first
            elif line[:1] in "01xzXZ":
                identifier = line[1:].strip()
                if identifier == clock:
                    if line[0] == "1" and level == "0":
                        rises.append(time)
                    level = line[0]
                if identifier in pins:
                    changes.append((identifier, line[0].lower()))
        settle()
    if len(rises) < 3:
        sys.exit(f"FAIL: clk rises {len(rises)} times in the {window} dump")
    unit = int(timescale[1]) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[timescale[2]]
    steps = [unit * (later - earlier) for earlier, later in zip(rises, rises[1:])]
    mean = sum(steps) / len(steps)
    return dict(period_ns=mean, shortest_ns=min(steps), longest_ns=max(steps), rises=len(rises),
                from_ns=unit * first, to_ns=unit * time, reads=reads, writes=writes,
                reads_per_cycle=reads / len(rises), writes_per_cycle=writes / len(rises),
                counted_macro_mw=(READ_PJ * reads + WRITE_PJ * writes) / (mean * len(rises)))


def period_off(measured, period):
    return max(abs(measured[key] / period - 1.0) for key in ("period_ns", "shortest_ns", "longest_ns"))


clocks = {}
for window in WINDOWS:
    clocks[window] = window_scan(window)
    measured = clocks[window]
    print(f"{window} window: clk period {measured['period_ns']:.3f} ns over {measured['rises']} rises "
          f"({measured['shortest_ns']:.3f} to {measured['longest_ns']:.3f} ns), "
          f"{measured['from_ns']:.3f} to {measured['to_ns']:.3f} ns, {measured['reads']} macro reads and "
          f"{measured['writes']} writes")
    if MODES[window] == "func" and period_off(measured, args.period) > PERIOD_TOLERANCE:
        sys.exit(f"FAIL: the {window} window runs clk at {measured['period_ns']:.3f} ns, not within "
                 f"{100 * PERIOD_TOLERANCE:.1f}% of the grade's {args.period:.3f} ns")

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def analyse(window):
    """Power groups in mW of one window, as read and, for shift, with the BIST controls at rest."""
    environment = dict(os.environ, MODE_DEF=str(Path(args.def_file).resolve()),
                       MODE_SDC=str(sdc[window].resolve()), MODE_SPEF=str(Path(args.spef).resolve()),
                       MODE_ACTIVITY=str(Path(activities[window]).resolve()), MODE_SCOPE=SCOPES[window],
                       MODE_REST="1" if window == "shift" else "",
                       MODE_UNITS=" ".join(args.unit) if window == "imaging" else "")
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

    # The constraints' clk must run at the period of the dump
    constraint = re.search(r"^CLOCK clk (\S+)$", log, re.M)
    try:
        sdc_period = float(constraint[1])
    except (TypeError, ValueError):
        sys.exit(f"FAIL: the {window} constraints give no clk period")
    if period_off(clocks[window], sdc_period) > PERIOD_TOLERANCE:
        sys.exit(f"FAIL: the {window} window runs clk at {clocks[window]['period_ns']:.3f} ns and "
                 f"{sdc[window]} at {sdc_period:.3f} ns")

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
    print(f"  {annotated} of {pins} pins annotated ({100.0 * annotated / pins:.2f}%), clk {sdc_period:.3f} ns")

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
    # Each unit's instances, whose totals must add up over every listed cell
    units = {}
    for unit in args.unit if window == "imaging" else ():
        table = re.search(rf"^UNIT {re.escape(unit)} (\d+) BEGIN\n(.*?)^UNIT {re.escape(unit)} END$", log, re.M | re.S)
        if not table or int(table[1]) == 0:
            sys.exit(f"FAIL: the {window} report holds no cells of unit {unit}")
        rows = [line.split() for line in table[2].splitlines()]
        rows = [words for words in rows if len(words) == 5 and words[4].startswith(unit + ".")]
        if len(rows) != int(table[1]):
            sys.exit(f"FAIL: the {window} report gives {len(rows)} of the {table[1]} cells of unit {unit}")
        try:
            units[unit] = dict(cells=len(rows), total_mw=1e3 * sum(float(words[3]) for words in rows),
                               switching_mw=1e3 * sum(float(words[1]) for words in rows))
        except ValueError:
            sys.exit(f"FAIL: cannot read the power of unit {unit}")
    return dict(cases=cases, pins=pins, annotated=annotated, sdc_period_ns=sdc_period, units=units)


def split(groups):
    """Macros, clock tree, registers, rest, total and logic in mW."""
    return {"macros": groups["Macro"], "clock_tree": groups["Clock"], "registers": groups["Sequential"],
            "rest": groups["Combinational"] + groups["Pad"], "total": groups["Total"],
            "logic": groups["Total"] - groups["Macro"]}


results = {window: analyse(window) for window in WINDOWS}
figures = {window: split(results[window]["cases"]["rest" if window == "shift" else "read"]) for window in WINDOWS}
shift_read = split(results["shift"]["cases"]["read"])

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

reference = figures["mbist"]["total"]
share = reference / signoff_mw - 1.0
agrees = abs(share) <= AGREEMENT
note = ("Macro figures are estimates on the kit's typical macro energies (typical Liberty view of the SRAM), "
        "and every other figure is an estimate too.")
lines = [note,
         f"Power at the typical corner on {args.def_file} with {args.spef}, from OpenROAD's power engine and each "
         f"window's simulated activity, clk at {args.period:.3f} ns ({args.grade} MHz grade).",
         "",
         f"{'window':<34} {'macros':>8} {'clock tree':>10} {'registers':>9} {'rest':>8} {'total':>8} {'logic':>8}"
         f"  (mW)"]
rows = [(TITLES[window], figures[window]) for window in WINDOWS] + [("Scan shift, as the view reads it", shift_read)]
for title, values in rows:
    lines.append(f"{title:<34} {values['macros']:8.2f} {values['clock_tree']:10.2f} {values['registers']:9.2f} "
                 f"{values['rest']:8.2f} {values['total']:8.2f} {values['logic']:8.2f}")
lines += ["",
          "Logic is the total less the macros, and the rest is the combinational and pad share. Scan shift runs "
          f"clk at {results['shift']['sdc_period_ns']:.3f} ns.",
          "",
          f"Macro accesses counted in each dump, at {READ_PJ} pJ a read and {WRITE_PJ} pJ a write. Where they "
          "differ from the engine's macro figure, the total with counted macros is the better estimate.",
          "",
          f"{'window':<34} {'reads':>8} {'writes':>8} {'counted':>8} {'engine':>8} {'total':>8}  (per cycle, mW)"]
for window in WINDOWS:
    counted = clocks[window]
    lines.append(f"{TITLES[window]:<34} {counted['reads_per_cycle']:8.2f} {counted['writes_per_cycle']:8.2f} "
                 f"{counted['counted_macro_mw']:8.2f} {figures[window]['macros']:8.2f} "
                 f"{figures[window]['logic'] + counted['counted_macro_mw']:8.2f}")
if args.unit:
    imaging = figures["imaging"]
    lines += ["", "Cells of each unit in the imaging window (the unit's own cells, without the clock tree and the "
              "flow's buffers on its nets), and their share of its logic power.", "",
              f"{'unit':<34} {'cells':>8} {'total':>8} {'share':>8}  (mW)"]
    for unit, values in results["imaging"]["units"].items():
        lines.append(f"{unit:<34} {values['cells']:8d} {values['total_mw']:8.2f} "
                     f"{100 * values['total_mw'] / imaging['logic']:7.1f}%")
lines += ["",
          f"MBIST reference {reference:.2f} mW against sign-off's {signoff_mw:.2f} mW "
          f"({100 * share:+.2f}%, within {100 * AGREEMENT:.0f}% needed)",
          f"mode power: {'PASS' if agrees else 'FAIL, the engine does not give sign-off MBIST power'}"]
text = "\n".join(lines) + "\n"

report = {
    "note": note,
    "corner": "typical",
    "def": args.def_file,
    "spef": args.spef,
    "grade": args.grade,
    "period_ns": args.period,
    "windows": {window: {"title": TITLES[window], "mode": MODES[window], "constraints": str(sdc[window]),
                         "dump": activities[window], "measured": clocks[window],
                         "total_with_counted_macros_mw": figures[window]["logic"] + clocks[window]["counted_macro_mw"],
                         "pins": results[window]["pins"], "annotated_pins": results[window]["annotated"],
                         "power_mw": figures[window],
                         "groups_mw": results[window]["cases"]} for window in WINDOWS},
    "shift_as_read_mw": shift_read,
    "imaging_units_mw": results["imaging"]["units"],
    "macro_energy_pj": {"read": READ_PJ, "write": WRITE_PJ},
    "mbist_agreement": {"own_mw": reference, "signoff_mw": signoff_mw, "share": share, "limit": AGREEMENT,
                        "signoff_report": args.signoff_report, "pass": agrees},
    "verdict": "PASS" if agrees else "FAIL",
}
(out / "report.json").write_text(json.dumps(report, indent=2) + "\n")
(out / "report.txt").write_text(text)
print(text, end="")
if not agrees:
    sys.exit(1)
