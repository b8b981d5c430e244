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
MACRO_MODEL = ROOT / "tb" / "sram_model.sv"


def rtl_files():
    design = json.loads((ROOT / "design.json").read_text())
    return [ROOT / name for name in design["files"]]


def run(simulator, design, plusargs, out_dir, name, probe=PROBE):
    """Compile and run the harness on design files; returns the exit code and log.

    simulator is a command template with {files}, {top} and {plusargs}.
    """
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    files = [Path(path) for path in design] + [MACRO_MODEL, *gate_netlist.CELL_MODELS, Path(probe), HARNESS]
    for path in files:
        if not path.is_file():
            sys.exit(f"FAIL: {path} is missing")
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
