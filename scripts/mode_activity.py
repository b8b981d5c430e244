#!/usr/bin/env python3
# ==============================================================================
# mode_activity.py             Scan shift and idle windows on the netlist
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import scan_list
import sim_run

CHAINS = 16

# The shift window opens once every chain holds pattern data. The idle window
# opens clear of the reset synchronizers after the power-up reset and closes
# before the harness loads its first instruction.
SHIFT_PERIODS = 256
IDLE_SKIP = 16
IDLE_PERIODS = 64

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--simulator", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--period", type=float, required=True, help="clk period in ns, the grade's")
args = parser.parse_args()

for path in (args.netlist, args.chains):
    if not Path(path).is_file():
        sys.exit(f"FAIL: {path} is missing")
try:
    chains = scan_list.read(args.chains)
except ValueError as error:
    sys.exit(f"FAIL: {error}")
if sorted(chains) != list(range(CHAINS)):
    sys.exit(f"FAIL: the list holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
lengths = [len(scan_list.flops(chains[index])) for index in range(CHAINS)]
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# ------------------------------------------------------------------------------
# Probes
# ------------------------------------------------------------------------------

# The harness shifts for twice the longest chain and 32 periods more, so the
# window opens once the longest chain has filled and closes before the end
PROBE = """module tfm_net_probe;

  string   dump;
  realtime from_ns;

  initial if ($value$plusargs("vcd=%s", dump)) begin
    {start}
    from_ns = $realtime;
    $dumpfile(dump);
    $dumpvars(0, tfm_net_tb.dut);
    repeat ({periods}) @(negedge tfm_net_tb.{clock});
    $dumpoff;
    $display("WINDOW from %0.3f ns to %0.3f ns, %0d {clock} periods", from_ns, $realtime, {periods});
  end

endmodule
"""

WINDOWS = {
    "shift": dict(test="shift", verdict="SCAN SHIFT", clock="test_clock", periods=SHIFT_PERIODS,
                  plusargs=[f"+chain{index}={length}" for index, length in enumerate(lengths)],
                  start=f"wait (tfm_net_tb.scan_en === 1'b1);\n"
                        f"    repeat ({max(lengths) + 2}) @(negedge tfm_net_tb.test_clock);"),
    "idle": dict(test="reset", verdict="RESET", clock="clk_free", periods=IDLE_PERIODS,
                 plusargs=[f"+period_ns={args.period}"],
                 start=f"wait (tfm_net_tb.rst_n === 1'b1);\n"
                       f"    repeat ({IDLE_SKIP}) @(negedge tfm_net_tb.clk_free);"),
}
if 2 * max(lengths) + 32 < max(lengths) + 2 + SHIFT_PERIODS:
    sys.exit(f"FAIL: the shift run is too short for a window of {SHIFT_PERIODS} periods")

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# The activity reader takes the dump's last time as the end of the window,
# so each dump is cut at its $dumpoff
def cut(dump, end_ns):
    header, last, stopped = [], None, False
    part = dump.with_suffix(".part")
    with open(dump) as source, open(part, "w") as target:
        for line in source:
            if line.startswith("$dumpoff"):
                stopped = True
                break
            target.write(line)
            if line.startswith("#"):
                last = int(line[1:])
            elif last is None:
                header.append(line)
    timescale = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", "".join(header))
    if not timescale or last is None or not stopped:
        part.unlink()
        return "the dump has no timescale, time or $dumpoff"
    scales = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}
    dump_end = last * int(timescale[1]) * scales[timescale[2]]
    if abs(dump_end - end_ns) > 1e-3:
        part.unlink()
        return f"the dump ends at {dump_end:.3f} ns and the window at {end_ns:.3f} ns"
    part.replace(dump)
    return ""


failed = False
for name, window in WINDOWS.items():
    dump = (out / f"{name}.vcd").resolve()
    dump.unlink(missing_ok=True)
    probe = out / f"{name}_probe.sv"
    probe.write_text(PROBE.format(start=window["start"], clock=window["clock"], periods=window["periods"]))
    plusargs = [f"+test={window['test']}", *window["plusargs"], f"+vcd={dump}"]
    code, text = sim_run.run(args.simulator, [args.netlist], plusargs, out, name, probe=probe)
    found = re.search(r"^WINDOW from (\S+) ns to (\S+) ns, (\d+) \S+ periods$", text, flags=re.M)
    if found:
        print(f"  {found[0]}")
    if not sim_run.verdict(code, text, window["verdict"]):
        reason = f"the {window['test']} run failed; see {out / (name + '.log')}"
    elif not found or int(found[3]) != window["periods"] or not dump.is_file():
        reason = f"{window['periods']} periods and a dump are needed"
    else:
        reason = cut(dump, float(found[2]))
    if reason:
        dump.unlink(missing_ok=True)
        print(f"{name} window: FAIL, {reason}")
        failed = True
    else:
        print(f"{name} window: {dump}")

if failed:
    sys.exit(1)
print("mode activity: PASS")
