# ==============================================================================
# gate_netlist.py              Flat gate-level netlist reader
# ==============================================================================

import os
import re
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
               KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]

# Cells that pass a clock on unchanged, with the pin that carries it
CLOCK_PASS = {"buf": "A", "inv": "A", "dlygate": "A", "slgcp": "CLK", "lgcp": "CLK"}

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\[\s*-?\d+\s*(?::\s*-?\d+\s*)?\]"
                   r"|\d+|\S")


class Netlist:
    """Instances, ports and connectivity of one flat module, one entry per bit."""

    def __init__(self, path, macro, top=None):
        self.ports = {}
        self.instances = {}
        self.widths = {}
        self.aliases = {}
        self.macro = macro
        self.directions = read_directions(macro)
        self._read(Path(path).read_text(), top)
        self._index()

    # --------------------------------------------------------------------------
    # Reading
    # --------------------------------------------------------------------------

    def _read(self, text, top):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\s+(\\?\S+?)\s*[(;].*?\bendmodule\b", text, flags=re.S)
        if not modules:
            raise ValueError("no module in the netlist")
        name = top or modules[-1]
        match = re.search(r"\bmodule\s+" + re.escape(name) + r"\s*[(;](.*?)\bendmodule\b", text, flags=re.S)
        if not match:
            raise ValueError(f"module {name} not found")
        self.top = name
        body = match[1]
        for statement in body.split(";"):
            words = TOKEN.findall(statement)
            if not words:
                continue
            head = words[0]
            if head in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self._declare(head, words[1:])
            elif head == "assign":
                self._assign(words[1:])
            elif len(words) >= 3 and words[2] == "(" or (len(words) >= 4 and words[1] == "#"):
                self._instance(words)

    def _declare(self, kind, words):
        low, high = 0, 0
        if words and words[0].startswith("["):
            high, low = [int(value) for value in words[0].strip("[]").split(":")]
            words = words[1:]
        for word in words:
            if word in (",", "reg", "logic", "wire", "signed"):
                continue
            name = clean(word)
            self.widths[name] = (high, low)
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def _assign(self, words):
        equals = words.index("=")
        left = self._bits(words[:equals])
        right = self._bits(words[equals + 1:])
        for target, source in zip(left, right):
            self.aliases[target] = source

    def _instance(self, words):
        master, name = words[0], clean(words[1])
        pins = {}
        position = 3
        while position < len(words):
            if words[position] == ".":
                pin = words[position + 1]
                depth, end = 0, position + 2
                for end in range(position + 2, len(words)):
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                pins[pin] = self._bits(words[position + 3:end])
                position = end + 1
            else:
                position += 1
        self.instances[name] = (master, pins)

    def _bits(self, words):
        """Net bits of an expression, most significant first."""
        bits = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("{", "}", ","):
                position += 1
                continue
            if re.match(r"\d+'", word):
                base = word.split("'")[1][0].lower()
                digits = word.split("'")[1][1:].replace("_", "")
                size = int(word.split("'")[0])
                value = int(digits, {"b": 2, "h": 16, "d": 10}[base]) if not re.search("[xXzZ]", digits) else 0
                bits += [f"1'b{(value >> i) & 1}" for i in reversed(range(size))]
                position += 1
                continue
            name = clean(word)
            if position + 1 < len(words) and words[position + 1].startswith("["):
                select = words[position + 1].strip("[]")
                if ":" in select:
                    high, low = [int(value) for value in select.split(":")]
                    step = -1 if high >= low else 1
                    bits += [f"{name}[{i}]" for i in range(high, low + step, step)]
                else:
                    bits.append(f"{name}[{int(select)}]")
                position += 2
                continue
            if name in self.widths and self.widths[name] != (0, 0):
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{i}]" for i in range(high, low + step, step)]
            else:
                bits.append(name)
            position += 1
        return bits

    # --------------------------------------------------------------------------
    # Connectivity
    # --------------------------------------------------------------------------

    def _index(self):
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            declared = self.directions.get(master, {})
            flat = {}
            for pin, bits in pins.items():
                width = len(bits)
                for index, bit in enumerate(bits):
                    key = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    net = self.resolve(bit)
                    flat[key] = net
                    if declared.get(pin) == "output":
                        self.drivers[net] = (name, key)
                    else:
                        self.loads.setdefault(net, []).append((name, key))
            self.pins[name] = flat
        for port, kind in self.ports.items():
            high, low = self.widths[port]
            names = [port] if (high, low) == (0, 0) else [f"{port}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            for bit in names:
                if kind == "input":
                    self.drivers[self.resolve(bit)] = (None, bit)
                else:
                    self.loads.setdefault(self.resolve(bit), []).append((None, bit))

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def master(self, instance):
        return self.instances[instance][0]

    def clock_source(self, instance, pin="CLK"):
        """Top port that clocks a pin, through buffers, inverters and gates."""
        net = self.pins[instance].get(pin)
        for _ in range(200):
            if net is None:
                return None
            driver = self.drivers.get(net)
            if driver is None:
                return None
            cell, output = driver
            if cell is None:
                return re.sub(r"\[\d+\]$", "", output)
            kind = cell_kind(self.master(cell))
            if kind not in CLOCK_PASS:
                return None
            net = self.pins[cell].get(CLOCK_PASS[kind])
        return None


def clean(word):
    return word[1:] if word.startswith("\\") else word


def cell_kind(master):
    match = re.match(r"sg13g2_([a-z]+?)(?:\d+sd\d+)?_\d+$", master)
    return match[1] if match else master


def read_directions(macro):
    """Pin directions of every kit cell and of the level's SRAM macro."""
    directions = {}
    for path in CELL_MODELS:
        text = path.read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
            pins = {}
            for kind, names in re.findall(r"\b(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", match[3]):
                for name in names.split(","):
                    pins[name.strip()] = kind
            directions[match[1]] = pins
    directions[macro] = {"A_DOUT": "output"}
    return directions


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def is_latch(master):
    return re.match(r"sg13g2_dl[hl]", master) is not None


# Cells that repair puts on a wire, with their input and output
WIRE_CELLS = {"buf": ("A", "X"), "dlygate": ("A", "X"), "inv": ("A", "Y")}


def behind(netlist, net):
    """Driver of a net past repair buffers and inverters, and the inversions on the way."""
    inversions = 0
    for _ in range(100):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] is None:
            return driver, inversions
        kind = cell_kind(netlist.master(driver[0]))
        if kind not in WIRE_CELLS:
            return driver, inversions
        inversions += kind == "inv"
        net = netlist.pins[driver[0]][WIRE_CELLS[kind][0]]
    return None, inversions


def ahead(netlist, net):
    """Pins that a net reaches past repair buffers and inverters, each with its inversions."""
    found, nets, seen = [], [(net, 0)], set()
    while nets:
        net, inversions = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in netlist.loads.get(net, []):
            kind = cell_kind(netlist.master(cell)) if cell else None
            if kind in WIRE_CELLS and pin == WIRE_CELLS[kind][0]:
                nets.append((netlist.pins[cell][WIRE_CELLS[kind][1]], inversions + (kind == "inv")))
            else:
                found.append((cell, pin, inversions))
    return found


def core_name(name, prefix):
    """Name below tfm_top, without the prefix of the level's wrapper."""
    return name[len(prefix):] if prefix and name.startswith(prefix) else name
