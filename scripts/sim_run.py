# ==============================================================================
# sim_run.py                   Simulator call and verdict of the harness
# ==============================================================================

import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

import gate_netlist

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tb" / "netlist" / "tfm_net_tb.sv"
PROBE = ROOT / "tb" / "netlist" / "tfm_net_probe.sv"
HARNESS_DUT = re.compile(r"^(\s*)tfm_top(\s+dut\s*\()", flags=re.M)


# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------

def add_level(parser):
    """Arguments that name the level's top, macro and depth; none has a default."""
    parser.add_argument("--top", required=True, help="top module of the level's netlist")
    parser.add_argument("--macro", required=True, help="memory macro of the level")
    parser.add_argument("--model", required=True, help="simulation model of the macro")
    parser.add_argument("--prefix", required=True, help="instance prefix of tfm_top's cells, '' at tfm_top")
    parser.add_argument("--depth", type=int, required=True, choices=(256, 512), help="samples per A-scan")


class Figures:
    """Capture and memory-test figures of a depth."""

    def __init__(self, depth):
        self.depth = depth
        self.beats = 16 * depth
        self.words = 2 * depth
        self.address_bits = self.words.bit_length() - 1
        self.march_cycles = 10 * self.words + 2

        # The harness reads the status after the march and 278 cycles more,
        # 5,400 at depth 256 as in release 2.2
        self.mbist_cycles = self.march_cycles + 278


def rtl_files(design, top):
    description = json.loads((ROOT / design).read_text())
    if description["top"] != top:
        sys.exit(f"FAIL: {design} describes {description['top']}, not {top}")
    return [ROOT / name for name in description["files"]]


def harness(top, out_dir):
    """The netlist harness with its design under test made the level's top."""
    if top == "tfm_top":
        return HARNESS
    text, count = HARNESS_DUT.subn(rf"\g<1>{top}\g<2>", HARNESS.read_text())
    if count != 1:
        sys.exit(f"FAIL: {HARNESS} instantiates tfm_top as dut {count} times, not once")
    path = Path(out_dir) / f"tfm_net_tb_{top}.sv"
    path.write_text(text)
    return path


def run(simulator, design, plusargs, out_dir, name, level, probe=PROBE):
    """Compile and run the harness on design files; returns the exit code and log.

    simulator is a command template with {files}, {top} and {plusargs}, and
    level holds the top and macro model of add_level.
    """
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    files = [Path(path) for path in design] + [Path(level.model), *gate_netlist.CELL_MODELS, Path(probe),
                                               harness(level.top, out_dir)]
    for path in files:
        if not path.is_file():
            sys.exit(f"FAIL: {path} is missing")
    if not re.search(rf"^module\s+{level.macro}\b", Path(level.model).read_text(), flags=re.M):
        sys.exit(f"FAIL: {level.model} holds no model of {level.macro}")
    file_list = out_dir / f"{name}.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in files))
    command = simulator.format(files=shlex.quote(str(file_list)), top="tfm_net_tb",
                               plusargs=" ".join(shlex.quote(arg) for arg in plusargs))
    log = out_dir / f"{name}.log"
    print(f"{name}: {command}")
    result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(f"{command}\n{result.stdout}")
    return result.returncode, result.stdout


def verdict(code, text, name):
    """True when the run exited 0 and printed its PASS line and no fault."""
    passes = re.findall(rf"^{name} PASS$", text, flags=re.M)
    faults = re.findall(r"^FAULT .*$", text, flags=re.M)
    fails = re.findall(rf"^{name} FAIL.*$", text, flags=re.M)
    for line in faults[:20] + fails:
        print(f"  {line}")
    if code != 0:
        print(f"  the simulator exited with {code}")
    return code == 0 and len(passes) == 1 and not faults and not fails
