#!/usr/bin/env python3
# ==============================================================================
# mode_activity.py             Scan shift and idle windows on the netlist
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import gate_netlist
import scan_list
import sim_run

CHAINS = 16

# The shift window opens once every chain holds pattern data. The idle run
# leaves the part alone after the power-up reset, and its window opens 16
# periods after the core has adopted the held set, closed the handshake
# with the ring and finished the division that adoption starts.
SHIFT_PERIODS = 256
IDLE_SKIP = 16
IDLE_PERIODS = 256
IDLE_RUN = 1024

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--simulator", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--period", type=float, required=True, help="clk period in ns, the grade's")
sim_run.add_level(parser)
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

# The idle probe follows state flops found by their RTL names. Each must
# reset to 0 or have no reset, since a flop that sets may be mapped onto a
# resetting cell that holds the complement.
netlist = gate_netlist.Netlist(args.netlist, args.macro)
STATE = {"u_config.generation_gray": 4, "u_config.commit_ack": 1, "u_ring.commit_req": 1,
         "u_divider.busy": 1, "u_sequencer.state": 3, "u_mbist.active": 1}
state_flops = {}
for instance, (master, pins) in netlist.instances.items():
    match = re.fullmatch(r"(u_\w+\.\w+)(?:\[(\d+)\])?(\$_DFFE?_PN0P?_|\$_DFFE?_PP?_)", gate_netlist.core_name(instance, args.prefix))
    if match and match[1] in STATE and gate_netlist.is_flop(master) and "Q" in pins:
        state_flops[(match[1], int(match[2] or 0))] = instance
missing = [f"{field}[{bit}]" for field, width in STATE.items() for bit in range(width)
           if (field, bit) not in state_flops]
if missing:
    sys.exit(f"FAIL: the netlist has no state flop {', '.join(missing)} that resets to 0 or has no reset")


def flops(field):
    bits = [f"tfm_net_tb.dut.\\{state_flops[(field, bit)]} .Q" for bit in reversed(range(STATE[field]))]
    return bits[0] if len(bits) == 1 else "{" + ", ".join(bits) + "}"


IDLE_STATE = f"""  wire [3:0] generation = {flops("u_config.generation_gray")};
  wire       commit_ack = {flops("u_config.commit_ack")};
  wire       commit_req = {flops("u_ring.commit_req")};
  wire       dividing   = {flops("u_divider.busy")};
  wire [2:0] state      = {flops("u_sequencer.state")};
  wire       testing    = {flops("u_mbist.active")};

  // Adopted, handshake closed, divider done, sequencer in CAPTURE, no MBIST
  wire adopted = (generation != 4'd0) === 1'b1;
  wire quiet   = adopted && commit_ack === 1'b0 && commit_req === 1'b0 && dividing === 1'b0 &&
                 state === 3'd0 && testing === 1'b0;
  wire waiting = tfm_net_tb.s_valid === 1'b0 && tfm_net_tb.s_ready === 1'b1;

  realtime released_ns;
  realtime adopted_ns;
  realtime quiet_ns;
  int      misses = 0;
"""

# The harness shifts for twice the longest chain and 32 periods more, so the
# shift window opens once the longest chain has filled and closes before the
# end
PROBE = """module tfm_net_probe;

{state}
  string   dump;
  realtime from_ns;

  initial if ($value$plusargs("vcd=%s", dump)) begin
    {start}
    from_ns = $realtime;
    $dumpfile(dump);
    $dumpvars(0, tfm_net_tb.dut);
    repeat ({periods}) begin
      {check}
      @(negedge tfm_net_tb.{clock});
    end
    $dumpoff;
    $display("WINDOW from %0.3f ns to %0.3f ns, %0d {clock} periods", from_ns, $realtime, {periods});
  end

endmodule
"""

IDLE_START = f"""wait (tfm_net_tb.rst_n === 1'b1);
    released_ns = $realtime;
    do @(negedge tfm_net_tb.clk); while (!adopted);
    adopted_ns = $realtime;
    do @(negedge tfm_net_tb.clk); while (!quiet);
    quiet_ns = $realtime;
    repeat ({IDLE_SKIP}) @(negedge tfm_net_tb.clk);
    $display("IDLE rst_n rose at %0.3f ns, the set was adopted by %0.3f ns, all quiet by %0.3f ns",
             released_ns, adopted_ns, quiet_ns);"""

IDLE_CHECK = """if (!(quiet && waiting) && misses++ < 5)
        $display("FAULT %0.1f ns: the idle window sees a beat, a handshake, imaging or MBIST", $realtime);"""

WINDOWS = {
    "shift": dict(test="shift", verdict="SCAN SHIFT", clock="test_clock", periods=SHIFT_PERIODS, state="", check="",
                  plusargs=[f"+chain{index}={length}" for index, length in enumerate(lengths)],
                  start=f"wait (tfm_net_tb.scan_en === 1'b1);\n"
                        f"    repeat ({max(lengths) + 2}) @(negedge tfm_net_tb.test_clock);"),
    "idle": dict(test="idle", verdict="IDLE", clock="clk", periods=IDLE_PERIODS, state=IDLE_STATE,
                 check=IDLE_CHECK, plusargs=[f"+period_ns={args.period}", f"+idle_cycles={IDLE_RUN}"],
                 start=IDLE_START),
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
    probe.write_text(PROBE.format(state=window["state"], start=window["start"], check=window["check"],
                                  clock=window["clock"], periods=window["periods"]))
    plusargs = [f"+test={window['test']}", *window["plusargs"], f"+vcd={dump}"]
    code, text = sim_run.run(args.simulator, [args.netlist], plusargs, out, name, args, probe=probe)
    found = re.search(r"^WINDOW from (\S+) ns to (\S+) ns, (\d+) \S+ periods$", text, flags=re.M)
    for line in re.findall(r"^IDLE rst_n .*$", text, flags=re.M) + ([found[0]] if found else []):
        print(f"  {line}")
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
