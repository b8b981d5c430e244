#!/usr/bin/env python3
# ==============================================================================
# macro_access.py              Functional macro ports in scan capture
# ==============================================================================

import argparse
import random
import re
import sys
from pathlib import Path

import gate_netlist
import scan_list
import sim_run

CHAINS = 16
MACROS = 16
ROUNDS = 24

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--simulator", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

for path in (args.netlist, args.chains):
    if not Path(path).is_file():
        sys.exit(f"FAIL: {path} is missing")
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
netlist = gate_netlist.Netlist(args.netlist)
try:
    chains = scan_list.read(args.chains)
except ValueError as error:
    sys.exit(f"FAIL: {error}")
order = {index: [element.instance for element in scan_list.flops(chains[index])] for index in range(CHAINS)}
place = {name: (index, position) for index, names in order.items() for position, name in enumerate(names)}

# ------------------------------------------------------------------------------
# Registers at the macro pins
# ------------------------------------------------------------------------------


def driver_flop(net):
    """The flop whose output reaches a net past repair cells, and whether it arrives inverted."""
    driver, inversions = gate_netlist.behind(netlist, net)
    if driver is None or driver[0] is None or not gate_netlist.is_flop(netlist.master(driver[0])):
        return None, 0
    return driver[0], inversions % 2


def load_flop(net):
    """The flop whose D pin a net reaches past repair cells, and whether it arrives inverted."""
    for cell, pin, inversions in gate_netlist.ahead(netlist, net):
        if cell and pin == "D" and gate_netlist.is_flop(netlist.master(cell)):
            return cell, inversions % 2
    return None, 0


def cone_flops(net):
    """Flops in the fan-in of a net, through any logic."""
    found, seen, nets = set(), set(), [net]
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] is None:
            continue
        cell = driver[0]
        master = netlist.master(cell)
        if gate_netlist.is_flop(master):
            found.add(cell)
        elif not gate_netlist.is_latch(master) and master != gate_netlist.MACRO:
            nets += [value for pin, value in netlist.pins[cell].items() if pin != driver[1]]
    return found


def clock_gate(flop):
    """The first cell other than a buffer or inverter behind a flop's clock pin."""
    driver, _ = gate_netlist.behind(netlist, netlist.pins[flop]["CLK"])
    return driver


macros = {}
for name, (master, _) in netlist.instances.items():
    if master != gate_netlist.MACRO:
        continue
    match = re.search(r"g_pair\[(\d+)\][./].*u_(even|odd)[./]", name)
    if not match:
        sys.exit(f"FAIL: no pair and half in {name}")
    number = 2 * int(match[1]) + (match[2] == "odd")
    pins = netlist.pins[name]
    data = [driver_flop(pins[f"A_DIN[{bit}]"]) for bit in range(64)]
    read = [load_flop(pins[f"A_DOUT[{bit}]"]) for bit in range(64)]
    enable = driver_flop(pins["A_WEN"])
    gates = {clock_gate(flop) for flop, _ in data if flop}
    address = []
    for bit in range(9):
        flops = [flop for flop in cone_flops(pins[f"A_ADDR[{bit}]"]) if clock_gate(flop) in gates]
        address.append(flops[0] if len(flops) == 1 else None)
    missing = [kind for kind, flops in (("A_DIN", [flop for flop, _ in data]), ("A_DOUT", [flop for flop, _ in read]),
                                        ("A_WEN", [enable[0]]), ("A_ADDR", address))
               if any(flop is None or flop not in place for flop in flops)]
    if missing or len(gates) != 1:
        sys.exit(f"FAIL: macro {number} ({name}): no scan register found for every bit of {', '.join(missing) or 'the write clock'}")
    macros[number] = {"name": name, "data": data, "read": read, "enable": enable, "address": address}
if sorted(macros) != list(range(MACROS)):
    sys.exit(f"FAIL: found macros {sorted(macros)}")

# ------------------------------------------------------------------------------
# Probe of the macro pins
# ------------------------------------------------------------------------------

probe = out / "tfm_net_probe.sv"
lines = ["module tfm_net_probe;", "  always @(tfm_net_tb.capture_ahead) begin"]
for number, macro in sorted(macros.items()):
    path = f"tfm_net_tb.dut.\\{macro['name']} "
    lines.append(f'    $display("PROBE %0d {number} %b %b %b %b %b", tfm_net_tb.capture_index, '
                 f"{path}.A_MEN, {path}.A_WEN, {path}.A_REN, {path}.A_BIST_EN, {path}.A_ADDR);")
lines += ["  end", "endmodule", ""]
probe.write_text("\n".join(lines))


def simulate(state, name):
    """Load, three capture edges and unload; returns the pins at each edge and the unloaded state."""
    load = out / f"{name}.load"
    unload = out / f"{name}.unload"
    load.write_text("".join("".join(state[name] for name in order[index]) + "\n" for index in range(CHAINS)))
    code, text = sim_run.run(args.simulator, [args.netlist],
                             ["+test=capture", "+capture=3", f"+load={load}", f"+unload={unload}"],
                             out, name, probe=probe)
    if not sim_run.verdict(code, text, "CAPTURE"):
        sys.exit(f"FAIL: the capture run {name} did not finish")
    pins = {}
    for line in text.splitlines():
        match = re.fullmatch(r"PROBE (\d+) (\d+) (\S) (\S) (\S) (\S) (\S+)", line.strip())
        if match:
            pins[(int(match[1]), int(match[2]))] = match.groups()[2:]
        elif line.startswith("PROBE"):
            sys.exit(f"FAIL: cannot read '{line}'")
    rows = unload.read_text().splitlines()
    after = {name: rows[index][position] for name, (index, position) in place.items()}
    return pins, after


def read_at(pins, edge, number):
    """The address that a macro reads at a capture edge, or None."""
    men, wen, ren, bist, address = pins.get((edge, number), ("x",) * 5)
    if (men, wen, ren, bist) == ("1", "0", "1", "0") and re.fullmatch("[01]{9}", address):
        return int(address, 2)
    return None


# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

# A random state shows which macros read at the second capture edge and
# where. The same state with a write to that address loaded into the pair's
# write registers must then return the word at the third edge.
passed, failed = {}, {}
for round_number in range(ROUNDS):
    if len(passed) + len(failed) == MACROS:
        break
    draw = random.Random(round_number)
    state = {name: draw.choice("01") for name in place}
    pins, _ = simulate(state, f"observe_{round_number}")
    targets = {}
    for number in range(MACROS):
        address = read_at(pins, 2, number)
        if address is not None and number not in passed and number not in failed:
            targets[number] = address

    # The halves of a pair share the write address, so a half whose read
    # address differs from its twin's gets a load of its own
    plans = []
    for number, address in sorted(targets.items()):
        for plan in plans:
            taken = plan.get(number // 2)
            if taken is None or taken[0][1] == address:
                plan.setdefault(number // 2, []).append((number, address))
                break
        else:
            plans.append({number // 2: [(number, address)]})

    for plan_number, plan in enumerate(plans):
        trial = dict(state)
        words = {}
        for halves in plan.values():
            for number, address in halves:
                macro = macros[number]
                word = draw.getrandbits(64)
                words[number] = (address, word)
                flop, inverted = macro["enable"]
                trial[flop] = str(1 ^ inverted)
                for bit, flop in enumerate(macro["address"]):
                    trial[flop] = str((address >> bit) & 1)
                for bit, (flop, inverted) in enumerate(macro["data"]):
                    trial[flop] = str(((word >> bit) & 1) ^ inverted)

        pins, after = simulate(trial, f"access_{round_number}_{plan_number}")
        for number, (address, word) in words.items():
            macro = macros[number]
            men, wen, _, bist, written = pins.get((1, number), ("x",) * 5)
            got = "".join(after[flop] if after[flop] not in "01" else str(int(after[flop]) ^ inverted)
                          for flop, inverted in reversed(macro["read"]))
            if (men, wen, bist) != ("1", "1", "0") or written != format(address, "09b"):
                failed[number] = f"no write at edge 1 (MEN {men} WEN {wen} BIST_EN {bist} address {written})"
            elif read_at(pins, 2, number) != address:
                failed[number] = f"no read of word {address} at edge 2"
            elif got != format(word, "064b"):
                failed[number] = f"word {address}: wrote {word:016x}, read back {got}"
            else:
                passed[number] = f"word {address} written and read back as {word:016x}"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

for number in range(MACROS):
    result = passed.get(number) or failed.get(number) or "never read in capture, so untested"
    print(f"  macro {number:2d}  {'pass' if number in passed else 'FAIL'}  {result}")
if len(passed) != MACROS:
    print(f"macro access: FAIL, {len(passed)} of {MACROS} macros written and read back")
    sys.exit(1)
print(f"macro access: PASS, {MACROS} macros written and read back through their functional ports")
