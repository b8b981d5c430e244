#!/usr/bin/env python3
# ==============================================================================
# netlist_edit.py              Faulty netlist copies for the bad cases
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import gate_netlist
import scan_list

# Edits, one a line:
#   bypass CHAIN POSITION          scan input of that flop taken from the one before
#   connect INSTANCE PIN NET       pin moved to another net or constant
#   connect INSTANCE PIN[BIT] NET  one bit of a bus pin moved
# Instances are named below tfm_top and take the level's prefix

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--edits", required=True)
parser.add_argument("--chains")
parser.add_argument("--out", required=True)
parser.add_argument("--prefix", required=True, help="instance prefix of tfm_top's cells, '' at tfm_top")
args = parser.parse_args()


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def instance_span(text, name):
    match = re.search(r"\s" + re.escape(escaped(name).rstrip()) + r"\s*\(", text)
    if not match:
        sys.exit(f"FAIL: no instance {name} in the netlist")
    return match.start(), text.index(");", match.end())


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\.\s*" + pin + r"\s*\(\s*(.*?)\s*\)\s*[,)]", text[start:end + 2], flags=re.S)
    if not match:
        sys.exit(f"FAIL: {name} has no pin {pin}")
    return match[1]


def set_pin(text, name, pin, net):
    # An escaped name ends at white space, so it keeps one before the bracket
    if net.startswith("\\"):
        net += " "
    start, end = instance_span(text, name)
    body = text[start:end]
    changed, count = re.subn(r"(\.\s*" + pin + r"\s*\()\s*.*?\s*(\))", lambda match: match[1] + net + match[2],
                             body, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"FAIL: {name} has no pin {pin}")
    return text[:start] + changed + text[end:]


def bus_widths(text):
    widths = {}
    for match in re.finditer(r"\b(?:input|output|inout|wire)\s*\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]([^;]*);", text):
        for name in match[3].split(","):
            widths[name.strip().lstrip("\\")] = (int(match[1]), int(match[2]))
    return widths


def split_bits(words, widths):
    """One Verilog term per bit of a port expression, most significant first."""
    bits, position = [], 0
    while position < len(words):
        word = words[position]
        position += 1
        if word in ("{", "}", ","):
            continue
        constant = re.fullmatch(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)", word)
        if constant:
            size, base = int(constant[1]), constant[2].lower()
            value = int(constant[3].replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
            bits += [f"1'b{(value >> bit) & 1}" for bit in reversed(range(size))]
            continue
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", word):
            sys.exit(f"FAIL: cannot split '{word}' into bits")
        name = word + " " if word.startswith("\\") else word
        select = words[position] if position < len(words) and words[position].startswith("[") else None
        if select:
            position += 1
            limits = [int(value) for value in select.strip("[]").split(":")]
        else:
            limits = list(widths.get(word.lstrip("\\"), ()))
        if not limits:
            bits.append(name)
            continue
        high, low = limits[0], limits[-1]
        step = -1 if high >= low else 1
        bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return bits


def set_pin_bit(text, name, pin, bit, net):
    start, end = instance_span(text, name)
    match = re.search(r"\.\s*" + pin + r"\s*\(", text[start:end])
    if not match:
        sys.exit(f"FAIL: {name} has no pin {pin}")

    # Tokens rather than characters, so that a parenthesis in an escaped name
    # cannot end the expression early
    opening = start + match.end()
    words, depth, closing = [], 1, None
    for token in gate_netlist.TOKEN.finditer(text, opening, end + 1):
        depth += (token[0] == "(") - (token[0] == ")")
        if depth == 0:
            closing = token.start()
            break
        words.append(token[0])
    if closing is None:
        sys.exit(f"FAIL: cannot read pin {pin} of {name}")

    bits = split_bits(words, bus_widths(text))
    if not 0 <= bit < len(bits):
        sys.exit(f"FAIL: {name} {pin} has {len(bits)} bits, no bit {bit}")
    old = bits[len(bits) - 1 - bit].strip()
    bits[len(bits) - 1 - bit] = net + " " if net.startswith("\\") else net
    expression = bits[0] if len(bits) == 1 else "{" + ",\n    ".join(bits) + "}"
    return text[:opening] + expression + text[closing:], old


text = Path(args.netlist).read_text()
for line in Path(args.edits).read_text().splitlines():
    words = line.split("#")[0].split()
    if not words:
        continue
    if words[0] == "bypass" and len(words) == 3:
        chains = scan_list.read(args.chains)
        flops = scan_list.flops(chains[int(words[1])])
        position = int(words[2])
        target, before = flops[position].instance, flops[position - 1].instance
        net = pin_net(text, before, "SCD")
        text = set_pin(text, target, "SCD", net)
        print(f"{target}: SCD moved to {net}, so {before} leaves chain {words[1]}")
    elif words[0] == "connect" and len(words) == 4 and re.fullmatch(r"\w+\[\d+\]", words[2]):
        pin, bit = re.fullmatch(r"(\w+)\[(\d+)\]", words[2]).groups()
        instance = args.prefix + words[1]
        text, old = set_pin_bit(text, instance, pin, int(bit), words[3])
        print(f"{instance}: {words[2]} moved from {old} to {words[3]}")
    elif words[0] == "connect" and len(words) == 4:
        instance = args.prefix + words[1]
        text = set_pin(text, instance, words[2], words[3])
        print(f"{instance}: {words[2]} moved to {words[3]}")
    else:
        sys.exit(f"FAIL: cannot read edit '{line}'")

Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text)
