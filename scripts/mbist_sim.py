#!/usr/bin/env python3
# ==============================================================================
# mbist_sim.py                 MBIST through the TAP on the netlist
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import gate_netlist
import sim_run

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--simulator", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--period", type=float, required=True, help="clk period in ns, the grade's")
parser.add_argument("--faulty", default="0000", help="macros given a stuck cell, hexadecimal mask")
parser.add_argument("--expect", default=None, help="failing macros that MBIST_STATUS must name")
parser.add_argument("--vcd", default="", help="dump of the all-write element of the run")
sim_run.add_level(parser)
args = parser.parse_args()
figures = sim_run.Figures(args.depth)

if not Path(args.netlist).is_file():
    sys.exit(f"FAIL: {args.netlist} is missing")
expect = args.faulty if args.expect is None else args.expect

plusargs = ["+test=mbist", f"+period_ns={args.period}", f"+expect_fail={expect}", f"+run_cycles={figures.mbist_cycles}"]
if int(args.faulty, 16):
    plusargs.append(f"+sram_fail={args.faulty}")
name = f"mbist_{args.faulty}"
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# ------------------------------------------------------------------------------
# Probe of the all-write element
# ------------------------------------------------------------------------------

# The window follows the engine's state flops, and every macro's BIST pins
# must show a write in each of its periods
probe = sim_run.PROBE
if args.vcd:
    dump = Path(args.vcd).resolve()
    dump.unlink(missing_ok=True)
    netlist = gate_netlist.Netlist(args.netlist, args.macro)
    state, macros = {}, []
    for instance, (master, pins) in netlist.instances.items():
        match = re.fullmatch(re.escape(args.prefix) + r"u_mbist\.(active|step|element)(?:\[(\d)\])?\$\w+", instance)
        if match and gate_netlist.is_flop(master) and "Q" in pins:
            state[(match[1], int(match[2] or 0))] = instance
        elif master == args.macro:
            macros.append(instance)
    widths = {"active": 1, "step": 2, "element": 3}
    missing = [f"{field}[{bit}]" for field, width in widths.items() for bit in range(width)
               if (field, bit) not in state]
    if missing:
        sys.exit(f"FAIL: the netlist has no MBIST state flop {', '.join(missing)}")
    if len(macros) != 16:
        sys.exit(f"FAIL: the netlist holds {len(macros)} macros")

    def flops(field):
        return ", ".join(f"tfm_net_tb.dut.\\{state[(field, bit)]} .Q" for bit in reversed(range(widths[field])))

    writes = [f"tfm_net_tb.dut.\\{macro} .A_BIST_{pin}" for macro in sorted(macros) for pin in ("EN", "MEN", "WEN")]
    probe = out / "tfm_net_probe.sv"
    probe.write_text(f"""module tfm_net_probe;

  localparam logic [1:0] MARCH = 2'd1;

  wire        active    = {flops("active")};
  wire [1:0]  step      = {{{flops("step")}}};
  wire [2:0]  element   = {{{flops("element")}}};
  wire        writing   = &{{{", ".join(writes)}}};
  wire        all_write = active === 1'b1 && step === MARCH && element === 3'd0;

  string   dump;
  bit      last;
  int      periods = 0;
  int      misses  = 0;
  realtime from_ns;

  // The pairs register the engine's controls, so the macros write one cycle
  // behind its state. The dump opens at the falling edge after the engine's
  // first cycle in the element and closes one period after it has left.
  initial if ($value$plusargs("vcd=%s", dump)) begin
    do @(negedge tfm_net_tb.clk); while (!all_write);
    @(negedge tfm_net_tb.clk);
    from_ns = $realtime;
    $dumpfile(dump);
    $dumpvars(0, tfm_net_tb.dut);
    do begin
      last = !all_write;
      if (writing !== 1'b1 && misses++ < 5)
        $display("FAULT %0.1f ns: a macro is not written at the next edge", $realtime);
      periods++;
      @(negedge tfm_net_tb.clk);
    end while (!last);
    $dumpoff;
    $display("WINDOW from %0.3f ns to %0.3f ns, %0d clk periods", from_ns, $realtime, periods);
  end

endmodule
""")
    plusargs.append(f"+vcd={dump}")

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

code, text = sim_run.run(args.simulator, [args.netlist], plusargs, out, name, args, probe=probe)
for line in text.splitlines():
    if re.match(r"(sram_model: macro|MBIST_STATUS|macro \d+ failed|WINDOW )", line):
        print(f"  {line}")
if not sim_run.verdict(code, text, "MBIST"):
    if args.vcd:
        dump.unlink(missing_ok=True)
    print(f"mbist ({args.faulty} faulty, {expect} expected): FAIL")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Window
# ------------------------------------------------------------------------------

# The activity reader takes the dump's last time as the end of the window
# and reads every value after the initial ones, so the dump is cut at its
# $dumpoff
def window_fail(reason):
    dump.unlink(missing_ok=True)
    dump.with_suffix(".part").unlink(missing_ok=True)
    sys.exit(f"mbist window: FAIL, {reason}")


if args.vcd:
    window = re.search(r"^WINDOW from (\S+) ns to (\S+) ns, (\d+) clk periods$", text, flags=re.M)
    if not window or int(window[3]) != figures.words or not dump.is_file():
        window_fail(f"{figures.words} write periods and a dump are needed")
    header, last, cut = [], None, False
    part = dump.with_suffix(".part")
    with open(dump) as source, open(part, "w") as target:
        for line in source:
            if line.startswith("$dumpoff"):
                cut = True
                break
            target.write(line)
            if line.startswith("#"):
                last = int(line[1:])
            elif last is None:
                header.append(line)
    timescale = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", "".join(header))
    if not timescale or last is None or not cut:
        window_fail("the dump has no timescale, time or $dumpoff")
    scales = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}
    end_ns = last * int(timescale[1]) * scales[timescale[2]]
    if abs(end_ns - float(window[2])) > 1e-3:
        window_fail(f"the dump ends at {end_ns:.3f} ns and the window at {window[2]} ns")
    part.replace(dump)
    print(f"mbist window: {dump}")
print(f"mbist ({args.faulty} faulty, {expect} expected): PASS")
