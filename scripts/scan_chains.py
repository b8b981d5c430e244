#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py               Chain balance, membership and lockups
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import gate_netlist
import scan_list

CHAINS = 16
DOMAINS = ("clk", "ring_clk", "tck")
RESET_PINS = ("rst_n", "ring_rst_n", "trst_n")
KEEP_OUT = re.compile(r"^u_tap[./]")
FIRST_STAGE = re.compile(r"(^|[./])stage1(\[\d+\])?($|[$.])")
RESET_STAGE = re.compile(r"(^|[./])u_\w+_reset[./]stage\d")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--macro", required=True, help="memory macro of the level")
parser.add_argument("--prefix", required=True, help="instance prefix of tfm_top's cells, '' at tfm_top")
args = parser.parse_args()

for path in (args.netlist, args.chains):
    if not Path(path).is_file():
        sys.exit(f"FAIL: {path} is missing")

netlist = gate_netlist.Netlist(args.netlist, args.macro)
try:
    chains = scan_list.read(args.chains)
except ValueError as error:
    sys.exit(f"FAIL: {error}")

faults = []


def source(net):
    """Instance and pin behind a net, past repair cells, which must not invert."""
    driver, inversions = gate_netlist.behind(netlist, net)
    if inversions % 2:
        faults.append(f"net {net} is inverted {inversions} times on its way from {driver}")
    return driver


def scan_out_source(net):
    """Source of a scan output, through its gate with test_mode."""
    driver = source(net)
    if driver is None or driver[0] is None or not netlist.master(driver[0]).startswith("sg13g2_and2"):
        return driver
    inputs = {pin: netlist.pins[driver[0]][pin] for pin in ("A", "B")}
    enables = [pin for pin, other in inputs.items() if source(other) == (None, "test_mode")]
    if len(enables) != 1:
        faults.append(f"scan output gate {driver[0]} does not take test_mode on exactly one input")
        return driver
    data = "B" if enables[0] == "A" else "A"
    return source(inputs[data])


def first_stage(instance):
    """A synchronizer's first flop, by name or by a D pin fed from another clock or a reset pin."""
    if FIRST_STAGE.search(instance) or RESET_STAGE.search(instance):
        return True
    driver, _ = gate_netlist.behind(netlist, netlist.pins[instance].get("D"))
    if driver is None:
        return False
    cell, pin = driver
    if cell is None:
        return pin in RESET_PINS
    return gate_netlist.is_flop(netlist.master(cell)) and \
        netlist.clock_source(cell) != netlist.clock_source(instance)


# ------------------------------------------------------------------------------
# Chains and lengths
# ------------------------------------------------------------------------------

if sorted(chains) != list(range(CHAINS)):
    faults.append(f"the list holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
lengths = {index: len(scan_list.flops(chain)) for index, chain in chains.items()}
if lengths and max(lengths.values()) - min(lengths.values()) > 1:
    faults.append(f"lengths {min(lengths.values())} to {max(lengths.values())} differ by more than one flop")

# ------------------------------------------------------------------------------
# Membership
# ------------------------------------------------------------------------------

scan_flops = {name for name, (master, _) in netlist.instances.items() if gate_netlist.is_scan_flop(master)}
seen = {}
for index, chain in sorted(chains.items()):
    for element in chain:
        if element.instance not in netlist.instances:
            faults.append(f"chain {index}: {element.instance} is not in the netlist")
            continue
        master = netlist.master(element.instance)
        if element.lockup:
            if not gate_netlist.is_latch(master):
                faults.append(f"chain {index}: lockup {element.instance} is a {master}, not a latch")
            continue
        if not gate_netlist.is_scan_flop(master):
            faults.append(f"chain {index}: {element.instance} is a {master}, not a scan flop")
        if element.instance in seen:
            faults.append(f"{element.instance} is on chains {seen[element.instance]} and {index}")
        seen[element.instance] = index
        if KEEP_OUT.search(gate_netlist.core_name(element.instance, args.prefix)):
            faults.append(f"chain {index}: TAP controller flop {element.instance}")
missing = sorted(scan_flops - set(seen))
for name in missing[:20]:
    faults.append(f"scan flop {name} is on no chain")
if len(missing) > 20:
    faults.append(f"{len(missing) - 20} more scan flops are on no chain")

# ------------------------------------------------------------------------------
# Order, domains and lockups
# ------------------------------------------------------------------------------

# Each scan input must come from the element before it, so the list and the
# wiring agree, and a domain change must pass a latch of the launching clock
domain_changes = 0
lockups = 0
for index, chain in sorted(chains.items()):
    previous = None
    previous_domain = None
    latch = None
    for element in chain:
        if element.instance not in netlist.instances:
            previous = None
            continue
        pins = netlist.pins[element.instance]
        if element.lockup:
            latch = element.instance
            lockups += 1
            expected = (None, f"scan_in[{index}]") if previous is None else (previous, "Q")
            driver = source(pins.get("D"))
            if driver is None or driver[0] != expected[0] or (expected[0] is None and driver != expected):
                faults.append(f"chain {index}: lockup {latch} is not fed by {expected[0] or expected[1]}")
            if previous_domain and netlist.clock_source(latch, "GATE_N") != previous_domain:
                faults.append(f"chain {index}: lockup {latch} is not clocked by {previous_domain}")
            continue
        domain = netlist.clock_source(element.instance)
        if domain not in DOMAINS:
            faults.append(f"chain {index}: {element.instance} has no clock from a clock pin")
        elif element.domain != domain:
            faults.append(f"chain {index}: {element.instance} is listed in {element.domain} but clocked by {domain}")
        if previous_domain and domain != previous_domain:
            domain_changes += 1
            if latch is None:
                faults.append(f"chain {index}: {previous_domain} to {domain} at {element.instance} without a lockup latch")
        expected = latch if latch else previous
        driver = source(pins.get("SCD"))
        if previous is None and latch is None:
            if driver != (None, f"scan_in[{index}]"):
                faults.append(f"chain {index}: {element.instance} is not fed by scan_in[{index}]")
        elif driver is None or driver[0] != expected:
            faults.append(f"chain {index}: scan input of {element.instance} does not come from {expected}")
        previous = element.instance
        previous_domain = domain
        latch = None
    if previous is not None:
        driver = scan_out_source(netlist.resolve(f"scan_out[{index}]"))
        if driver is None or driver[0] != previous:
            faults.append(f"chain {index}: scan_out[{index}] is not driven by {previous}")
        if first_stage(previous):
            faults.append(f"chain {index}: ends on synchronizer stage {previous}")

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

print(f"{'chain':>5}  {'flops':>5}  {'lockups':>7}  last flop")
for index, chain in sorted(chains.items()):
    last = scan_list.flops(chain)[-1].instance if scan_list.flops(chain) else "-"
    print(f"{index:>5}  {lengths[index]:>5}  {sum(element.lockup for element in chain):>7}  {last}")
print(f"{len(seen)} flops on chains, {len(scan_flops)} scan flops in the netlist, "
      f"{domain_changes} domain changes, {lockups} lockup latches")

for fault in faults[:60]:
    print(f"  {fault}")
if faults:
    print(f"scan chains: FAIL, {len(faults)} faults")
    sys.exit(1)
print(f"scan chains: PASS, {CHAINS} chains of {min(lengths.values())} to {max(lengths.values())} flops")
