#!/usr/bin/env python3
# ==============================================================================
# macro_access.py              Functional macro pins at 0 and 1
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
PAIRS = 8
CAPTURES = 3
WIDTH = 64
WORD_MASK = (1 << WIDTH) - 1

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--simulator", required=True)
parser.add_argument("--out", required=True)
sim_run.add_level(parser)
args = parser.parse_args()

# Word address {t, r mod 2, chunk} of 9 bits at depth 256 and 10 at 512,
# and the pair delay three bits wider than the address
ADDRESS_BITS = sim_run.Figures(args.depth).address_bits
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
CHUNK_BITS = ADDRESS_BITS - 5
DELAY_BITS = ADDRESS_BITS + 3

for path in (args.netlist, args.chains):
    if not Path(path).is_file():
        sys.exit(f"FAIL: {path} is missing")
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
netlist = gate_netlist.Netlist(args.netlist, args.macro)
try:
    chains = scan_list.read(args.chains)
except ValueError as error:
    sys.exit(f"FAIL: {error}")
order = {index: [element.instance for element in scan_list.flops(chains[index])] for index in range(CHAINS)}
place = {name: (index, position) for index, names in order.items() for position, name in enumerate(names)}

# ------------------------------------------------------------------------------
# Registers at the macro pins
# ------------------------------------------------------------------------------

# Registers are found by their RTL names, which synthesis keeps ahead of a
# '$' suffix, and not by tracing from the pins, so that a broken pin still
# leaves a complete plan and shows up in the simulation
registers = {}
for name in place:
    base = gate_netlist.core_name(name.split("$")[0], args.prefix)
    if base in registers:
        sys.exit(f"FAIL: two scan flops for {base}")
    registers[base] = name


def register(name):
    if name not in registers:
        sys.exit(f"FAIL: no scan flop for {name}")
    return registers[name]


def polarity(found, flop):
    """1 where the trace from a pin reaches the flop through an odd number of inverters."""
    return found[1] if found[0] == flop else 0


def driver_flop(net):
    driver, inversions = gate_netlist.behind(netlist, net)
    if driver is None or driver[0] is None:
        return None, 0
    return driver[0], inversions % 2


def load_flop(net):
    for cell, pin, inversions in gate_netlist.ahead(netlist, net):
        if cell and pin == "D":
            return cell, inversions % 2
    return None, 0


def tied(net):
    driver = netlist.drivers.get(net)
    if net in ("1'b0", "1'b1"):
        return True
    return driver is not None and driver[0] is not None and netlist.master(driver[0]).startswith("sg13g2_tie")


macros = {}
for name, (master, _) in netlist.instances.items():
    if master != args.macro:
        continue
    match = re.search(r"g_pair\[(\d+)\][./].*u_(even|odd)[./]", name)
    if not match:
        sys.exit(f"FAIL: no pair and half in {name}")
    number = 2 * int(match[1]) + (match[2] == "odd")
    pins = netlist.pins[name]
    pair = f"g_pair[{match[1]}].u_pair"
    data, read = [], []
    for bit in range(WIDTH):
        flop = register(f"{pair}.write_{match[2]}_q[{bit}]")
        data.append((flop, polarity(driver_flop(pins[f"A_DIN[{bit}]"]), flop)))
        flop = register(f"{pair}.read_{match[2]}[{bit}]")
        read.append((flop, polarity(load_flop(pins[f"A_DOUT[{bit}]"]), flop)))
    flop = register(f"{pair}.write_enable_q")
    enable = (flop, polarity(driver_flop(pins["A_WEN"]), flop))
    address = [register(f"{pair}.write_addr_q[{bit}]") for bit in range(ADDRESS_BITS)]

    # A mask bit driven by logic would need writes of its own in the plan
    masks = [bit for bit in range(WIDTH) if not tied(pins[f"A_BM[{bit}]"])]
    if masks:
        sys.exit(f"FAIL: macro {number} ({name}): A_BM[{masks[0]}] is driven by logic, which the plan does not cover")
    macros[number] = {"name": name, "data": data, "read": read, "enable": enable, "address": address}
if sorted(macros) != list(range(MACROS)):
    sys.exit(f"FAIL: found macros {sorted(macros)}")
print(f"A_BM tied on all {MACROS} macros, so it is not counted")

# ------------------------------------------------------------------------------
# Loads
# ------------------------------------------------------------------------------

# Each load writes every macro at edge 1 from its pair's write registers
# and reads the word back at edge 2 at the address that the sequencer
# outputs set up in the lane registers at edge 1. The second load holds the
# complement of every word and address.
#
# The sequencer is loaded in DRAIN, because the lane and read registers sit
# behind clock gates that are closed in CAPTURE. DRAIN keeps the gates open
# and running low, and it holds through the three edges because frame_done
# and mbist_active load as zero. pair_valid falls at edge 1, so every macro
# is idle at edge 3, when the read registers take A_DOUT, and beat_valid is
# low, so no second write follows.
draw = random.Random(2)
words = {number: draw.getrandbits(WIDTH) for number in range(MACROS)}
addresses = {pair: draw.getrandbits(ADDRESS_BITS) for pair in range(PAIRS)}


STATE_BITS = 3
DRAIN = 4
SEQUENCER_STATE = [register(f"u_sequencer.state[{bit}]") for bit in range(STATE_BITS)]


def set_bits(state, flops, value, inverted=None):
    for bit, flop in enumerate(flops):
        state[flop] = str(((value >> bit) & 1) ^ (inverted[bit] if inverted else 0))


def plan(flip):
    state = {name: "0" for name in place}
    set_bits(state, SEQUENCER_STATE, DRAIN)
    state[register("u_sequencer.pair_valid")] = "1"
    state[register("u_sequencer.pixel_start")] = "0"
    expected = {}
    for pair in range(PAIRS):
        address = addresses[pair] ^ (ADDRESS_MASK if flip else 0)

        # read_addr = {slot_position[3:0], slot_position[4], chunk}, and the
        # slot counts up by one at edge 1
        slot = (address >> (CHUNK_BITS + 1)) | (((address >> CHUNK_BITS) & 1) << 4)
        lane = f"g_lane[{pair}].u_lane"
        set_bits(state, [register(f"{lane}.slot_position[{bit}]") for bit in range(5)], (slot - 1) % 32)
        state[register(f"{lane}.read_en")] = "0"

        # The pair delay above its three fraction bits is the sample index,
        # here {0, chunk, 1000}. Bit 3 keeps the index at 8 or more, since a
        # pair below sample 8 reads no macro, and it changes neither chunk.
        set_bits(state, [register(f"u_sequencer.pair_delay[{DELAY_BITS * pair + bit}]") for bit in range(DELAY_BITS)],
                 ((address & ((1 << CHUNK_BITS) - 1)) << 7) | (1 << 6))

        for number in (2 * pair, 2 * pair + 1):
            macro = macros[number]
            word = words[number] ^ (WORD_MASK if flip else 0)
            flop, inverted = macro["enable"]
            state[flop] = str(1 ^ inverted)
            set_bits(state, macro["address"], address)
            set_bits(state, [flop for flop, _ in macro["data"]], word, [inverted for _, inverted in macro["data"]])
            expected[number] = (address, word)
    return state, expected


# ------------------------------------------------------------------------------
# Probe of the macro pins
# ------------------------------------------------------------------------------

probe = out / "tfm_net_probe.sv"
lines = ["module tfm_net_probe;", "  always @(tfm_net_tb.capture_ahead) begin"]
for number, macro in sorted(macros.items()):
    path = f"tfm_net_tb.dut.\\{macro['name']} "
    lines.append(f'    $display("PROBE %0d {number} %b %b %b %b %b %b %b", tfm_net_tb.capture_index, '
                 f"{path}.A_MEN, {path}.A_WEN, {path}.A_REN, {path}.A_BIST_EN, {path}.A_ADDR, "
                 f"{path}.A_DIN, {path}.A_DOUT);")
lines += ["  end", "endmodule", ""]
probe.write_text("\n".join(lines))

PROBE = re.compile(r"PROBE (\d+) (\d+) (\S) (\S) (\S) (\S) (\S{%d}) (\S{%d}) (\S{%d})" % (ADDRESS_BITS, WIDTH, WIDTH))


def simulate(state, name):
    """Load, capture edges and unload; returns the pins ahead of each edge and the unloaded state."""
    load = out / f"{name}.load"
    unload = out / f"{name}.unload"
    load.write_text("".join("".join(state[name] for name in order[index]) + "\n" for index in range(CHAINS)))
    code, text = sim_run.run(args.simulator, [args.netlist],
                             ["+test=capture", f"+capture={CAPTURES}", f"+load={load}", f"+unload={unload}"],
                             out, name, args, probe=probe)
    if not sim_run.verdict(code, text, "CAPTURE"):
        sys.exit(f"FAIL: the capture run {name} did not finish")
    pins = {}
    for line in text.splitlines():
        match = PROBE.fullmatch(line.strip())
        if match:
            pins[(int(match[1]), int(match[2]))] = match.groups()[2:]
        elif line.startswith("PROBE"):
            sys.exit(f"FAIL: cannot read '{line}'")
    if len(pins) != CAPTURES * MACROS:
        sys.exit(f"FAIL: {name} printed {len(pins)} probe lines, expected {CAPTURES * MACROS}")
    rows = unload.read_text().splitlines()
    after = {name: rows[index][position] for name, (index, position) in place.items()}
    return pins, after


# ------------------------------------------------------------------------------
# Pins seen at each value
# ------------------------------------------------------------------------------

# A pin counts at a value only on an edge where it matters: A_MEN on any
# edge with the BIST port off, A_WEN, A_REN and A_ADDR on an access, A_DIN
# on a write, and A_DOUT at the last edge, whose value the read registers
# unload
BUSES = (("A_DIN", WIDTH), ("A_DOUT", WIDTH), ("A_ADDR", ADDRESS_BITS))
REQUIRED = [f"{bus}[{bit}]" for bus, width in BUSES for bit in range(width)] + ["A_WEN", "A_MEN", "A_REN"]
seen = {number: {pin: set() for pin in REQUIRED} for number in range(MACROS)}


def mark(number, bus, value):
    for bit, level in enumerate(reversed(value)):
        if level in "01":
            seen[number][f"{bus}[{bit}]" if len(value) > 1 else bus].add(level)


def tally(pins):
    for (edge, number), (men, wen, ren, bist, address, data, read) in pins.items():
        if bist != "0":
            continue
        mark(number, "A_MEN", men)
        if men == "1":
            mark(number, "A_WEN", wen)
            mark(number, "A_REN", ren)
            mark(number, "A_ADDR", address)
            if wen == "1":
                mark(number, "A_DIN", data)
        if edge == CAPTURES:
            mark(number, "A_DOUT", read)


def short(pins):
    """Pin list with runs of one bus folded into ranges."""
    parts, run = [], []
    for pin in pins + [None]:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin or "")
        if run and (not match or match[1] != run[0][0] or int(match[2]) != run[-1][1] + 1):
            bus, low, high = run[0][0], run[0][1], run[-1][1]
            parts.append(f"{bus}[{high}:{low}]" if high != low else f"{bus}[{low}]")
            run = []
        if match:
            run.append((match[1], int(match[2])))
        elif pin:
            parts.append(pin)
    return ", ".join(parts)


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def shown(bits):
    """Hexadecimal where every bit is known, else the bits."""
    return f"{int(bits, 2):0{(len(bits) + 3) // 4}x}" if re.fullmatch("[01]+", bits) else bits


problems = {number: [] for number in range(MACROS)}
accessed = {number: [] for number in range(MACROS)}
for flip, name in ((False, "word"), (True, "complement")):
    state, expected = plan(flip)
    pins, after = simulate(state, name)
    held = "".join(after[flop] for flop in reversed(SEQUENCER_STATE))
    if held != format(DRAIN, f"0{STATE_BITS}b"):
        sys.exit(f"FAIL: {name}: the sequencer state unloaded as {held}, not DRAIN, so the datapath gates may have closed")
    tally(pins)
    for number, (address, word) in expected.items():
        macro = macros[number]
        men, wen, _, bist, written, _, _ = pins[(1, number)]
        read_men, read_wen, read_ren, read_bist, reading, _, _ = pins[(2, number)]
        got = "".join(after[flop] if after[flop] not in "01" else str(int(after[flop]) ^ inverted)
                      for flop, inverted in reversed(macro["read"]))
        accessed[number].append(f"{address:03x}")
        if (men, wen, bist) != ("1", "1", "0"):
            problems[number].append(f"{name}: no write to {address:03x} at edge 1 (MEN {men} WEN {wen} BIST_EN {bist})")
        elif written != format(address, f"0{ADDRESS_BITS}b"):
            problems[number].append(f"{name}: write at edge 1 to {shown(written)}, loaded {address:03x}")
        elif (read_men, read_wen, read_ren, read_bist) != ("1", "0", "1", "0") or reading != written:
            problems[number].append(f"{name}: no read of {address:03x} at edge 2 (MEN {read_men} WEN {read_wen} "
                                    f"REN {read_ren} BIST_EN {read_bist} A_ADDR {shown(reading)})")
        if got != format(word, "064b"):
            problems[number].append(f"{name}: wrote {word:016x} to {address:03x}, read back {shown(got)}")

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

passed = 0
for number in range(MACROS):
    both = [pin for pin in REQUIRED if seen[number][pin] == {"0", "1"}]
    shortfall = []
    for values, label in (({"0"}, "at 0 only"), ({"1"}, "at 1 only"), (set(), "never")):
        group = [pin for pin in REQUIRED if seen[number][pin] == values]
        if group:
            shortfall.append(f"{short(group)} {label}")
    good = not shortfall and not problems[number]
    passed += good
    text = f"{len(both)} of {len(REQUIRED)} pins at 0 and 1"
    if shortfall:
        text += ", not " + "; ".join(shortfall)
    elif not problems[number]:
        text += f", words read back from {' and '.join(accessed[number])}"
    print(f"  macro {number:2d}  {'pass' if good else 'FAIL'}  {text}")
    for problem in problems[number]:
        print(f"                  {problem}")
if passed != MACROS:
    print(f"macro access: FAIL, {passed} of {MACROS} macros with every functional pin at 0 and 1 "
          f"and both words read back")
    sys.exit(1)
print(f"macro access: PASS, {MACROS} macros with {len(REQUIRED)} of {len(REQUIRED)} functional pins at 0 and 1 "
      f"and both words read back")
