#!/usr/bin/env python3
# ==============================================================================
# lockstep.py                  Lockstep wrapper of two RTL copies
# ==============================================================================

import argparse
import json
import re
import sys
import time
from pathlib import Path

DECLARATION = re.compile(r"^\s*(?:module|macromodule|package|interface|program)\s+(?:static\s+|automatic\s+)?(\w+)",
                         re.MULTILINE)
PORT        = re.compile(r"^(input|output|inout)?\s*(.*?)\s*(\w+)\s*((?:\[[^\]]*\]\s*)*)$", re.DOTALL)
COPIES      = ("head", "release")


def fail(text):
    sys.exit(f"lockstep.py: {text}")


def without_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


# ------------------------------------------------------------------------------
# Renamed copies
# ------------------------------------------------------------------------------

def rtl_files(design, folder):
    files = []
    for entry in json.loads(Path(design).read_text())["files"]:
        if not entry.startswith("rtl/"):
            fail(f"{design} lists {entry}, which is not under rtl/")
        path = Path(folder) / entry[len("rtl/"):]
        if not path.is_file():
            fail(f"{path} is missing")
        files.append(path)
    return files


def renamed_copy(files, prefix, out):
    sources = {path: path.read_text() for path in files}
    names   = sorted({name for text in sources.values() for name in DECLARATION.findall(without_comments(text))})
    if "tfm_top" not in names:
        fail(f"no module tfm_top among the files for {prefix}")

    # Every use of a declared name takes the prefix, so packages, imports and
    # instances follow. Kit cells and the macro model keep their names.
    pattern = re.compile(r"(?<![\w$\\])(" + "|".join(map(re.escape, names)) + r")(?![\w$])")
    out.mkdir(parents=True, exist_ok=True)
    copies = []
    for path, text in sources.items():
        copy = out / path.name
        copy.write_text(pattern.sub(lambda match: f"{prefix}_{match.group(1)}", text))
        copies.append(copy)
    return copies


# ------------------------------------------------------------------------------
# Top header
# ------------------------------------------------------------------------------

def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    fail("unbalanced header of tfm_top")


def split_top_level(text):
    items, depth, current = [], 0, ""
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            items.append(current.strip())
            current = ""
        else:
            current += character
    if current.strip():
        items.append(current.strip())
    return items


def top_header(path):
    text  = without_comments(path.read_text())
    match = re.search(r"\bmodule\s+tfm_top\b", text)
    if not match:
        fail(f"no module tfm_top in {path}")
    position = match.end()
    while text[position].isspace():
        position += 1
    if text.startswith("import", position) or "::" in text[position:text.find(";", position)]:
        fail(f"the header of tfm_top in {path} uses a package, which the wrapper cannot carry")

    parameters = []
    if text[position] == "#":
        body, position = balanced(text, text.index("(", position))
        for item in split_top_level(body):
            declaration = re.match(r"^(?:parameter\s+)?(.*?)\b(\w+)\s*=\s*(.+)$", item, re.DOTALL)
            if not declaration:
                fail(f"parameter '{item}' of tfm_top not understood")
            parameters.append((" ".join(declaration.group(1).split()), declaration.group(2),
                               " ".join(declaration.group(3).split())))

    body, _ = balanced(text, text.index("(", position))
    ports = []
    for item in split_top_level(body):
        declaration = PORT.match(item)
        if not declaration:
            fail(f"port '{item}' of tfm_top not understood")
        direction, kind, name, unpacked = declaration.groups()
        if unpacked.strip():
            fail(f"port {name} of tfm_top is an unpacked array")
        if not direction:
            if not ports or kind:
                fail(f"port {name} of tfm_top has no direction")
            direction, kind = ports[-1][0], ports[-1][1]
        ports.append((direction, " ".join(kind.split()) or "wire", name))
    if not ports:
        fail(f"no ports found on tfm_top in {path}")
    return parameters, ports


# ------------------------------------------------------------------------------
# Added parameters
# ------------------------------------------------------------------------------

# Parameters that tfm_top gained after release 2.1, with the type and the
# value that keep release 2.2's part. The wrapper passes only release 2.1's
# parameters, so the RTL under test runs with these defaults.
ADDED = {
    "DEPTH":  ("int",          "256"),
    "IDENT":  ("logic [15:0]", "16'h7F33"),
    "IDCODE": ("logic [31:0]", "32'h30F31001"),
}


def literal(text):
    match = re.fullmatch(r"(?:(\d+)\s*)?'\s*([sS]?)([hHdDbBoO])\s*([0-9a-fA-F_]+)", text)
    if match:
        return int(match.group(4).replace("_", ""), {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(3).lower()])
    if re.fullmatch(r"\d[\d_]*", text):
        return int(text.replace("_", ""))
    return None


def check_parameters(head, release):
    release_names = [name for _, name, _ in release]
    kept          = [parameter for parameter in head if parameter[1] in release_names]
    if kept != release:
        fail("parameters of tfm_top differ from release 2.1's: " +
             ", ".join(f"{kind} {name} = {value}".strip() for kind, name, value in sorted(set(kept) ^ set(release))))
    for kind, name, value in head:
        if name in release_names:
            continue
        if name not in ADDED:
            fail(f"tfm_top has a new parameter {name}, which is not one that release 2.2's part may add")
        added_kind, added_value = ADDED[name]
        if kind != added_kind or literal(value) is None or literal(value) != literal(added_value):
            fail(f"new parameter {name} of tfm_top defaults to {kind} {value}, not to release 2.2's "
                 f"{added_kind} {added_value}")


# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------

def packed(kind):
    signing = re.search(r"\b(signed|unsigned)\b", kind)
    ranges  = "".join(re.findall(r"\[[^\]]*\]", kind))
    return " ".join(part for part in ("logic", signing.group(1) if signing else "", ranges) if part)


def instance(prefix, parameters, ports):
    lines = [f"  {prefix}_tfm_top"]
    if parameters:
        lines[0] += " #("
        width = max(len(name) for _, name, _ in parameters)
        lines += [f"    .{name:<{width}} ({name})," for _, name, _ in parameters]
        lines[-1] = lines[-1].rstrip(",")
        lines.append("  )")
    lines[-1] += f" u_{prefix} ("
    width = max(len(name) for _, _, name in ports)
    for direction, _, name in ports:
        signal = name if direction == "input" else f"{prefix}_{name}"
        lines.append(f"    .{name:<{width}} ({signal}),")
    lines[-1] = lines[-1].rstrip(",")
    lines.append("  );")
    return lines


def wrapper(parameters, ports, clocks):
    outputs = [(kind, name) for direction, kind, name in ports if direction == "output"]
    if any(direction == "inout" for direction, _, _ in ports):
        fail("tfm_top has an inout port, which the wrapper cannot compare")
    missing = [clock for clock in clocks if clock not in {name for _, _, name in ports}]
    if missing:
        fail(f"clocks {', '.join(missing)} are not ports of tfm_top")

    lines = ["// " + "=" * 78,
             "// tfm_top.sv                   Lockstep of the RTL and release 2.1",
             "// " + "=" * 78,
             "",
             "`timescale 1ns/1ps",
             ""]

    # Header, as release 2.1 declares it
    if parameters:
        lines.append("module tfm_top #(")
        lines += [f"  parameter {kind} {name} = {value}," if kind else f"  parameter {name} = {value},"
                  for kind, name, value in parameters]
        lines[-1] = lines[-1].rstrip(",")
        lines.append(") (")
    else:
        lines.append("module tfm_top (")
    width = max(len(kind) for _, kind, _ in ports)
    lines += [f"  {direction:<6} {kind:<{width}} {name}," for direction, kind, name in ports]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]

    # Copies
    lines += ["  // " + "=" * 75, "  // Copies", "  // " + "=" * 75, ""]
    width = max(len(packed(kind)) for kind, _ in outputs)
    for prefix in COPIES:
        lines += [f"  {packed(kind):<{width}} {prefix}_{name};" for kind, name in outputs]
        lines.append("")
    for prefix in COPIES:
        lines += instance(prefix, parameters, ports)
        lines.append("")
    width = max(len(name) for _, name in outputs)
    lines += [f"  assign {name:<{width}} = head_{name};" for _, name in outputs]
    lines.append("")

    # Compare
    events = " or ".join(f"posedge {clock} or negedge {clock}" for clock in clocks)
    names  = ", ".join(f'"{name}"' for _, name in outputs)
    lines += ["  // " + "=" * 75, "  // Compare", "  // " + "=" * 75, "",
              f"  localparam int PINS  = {len(outputs)};",
              "  localparam int SHOWN = 20;",
              "",
              f"  string   pin_name [PINS] = '{{{names}}};",
              "  longint  pin_count [PINS];",
              "  realtime pin_first [PINS];",
              "  string   run_name    = \"\";",
              "  string   first_text  = \"\";",
              "  longint  clk_cycles  = 0;",
              "  longint  compares    = 0;",
              "  longint  mismatches  = 0;",
              "",
              "  initial begin",
              "    foreach (pin_count[pin]) pin_count[pin] = 0;",
              "    if (!$value$plusargs(\"lockstep_run=%s\", run_name) && !$value$plusargs(\"test=%s\", run_name))",
              "      run_name = \"workload\";",
              "  end",
              "",
              "  function automatic void mismatch(int pin, string head_value, string release_value);",
              "    string text;",
              "    text = $sformatf(\"%0.3f ns, clk cycle %0d (head %s, release %s)\", $realtime, clk_cycles,",
              "                     head_value, release_value);",
              "    if (pin_count[pin] == 0) pin_first[pin] = $realtime;",
              "    if (mismatches == 0) first_text = {\"on \", pin_name[pin], \" at \", text};",
              "    pin_count[pin] = pin_count[pin] + 1;",
              "    mismatches     = mismatches + 1;",
              "    if (mismatches <= SHOWN) $display(\"LOCKSTEP MISMATCH %s at %s\", pin_name[pin], text);",
              "  endfunction",
              "",
              f"  always @(posedge {clocks[0]}) clk_cycles = clk_cycles + 1;",
              "",
              "  // Pins are compared at both edges of every clock, with the values",
              "  // they held just before the edge, as a neighbouring block samples",
              "  // them. A gated clock reaches its registers some delta cycles after",
              "  // the pin, so values read at the edge itself could show one copy",
              "  // updated and the other not.",
              f"  always @({events}) begin",
              "    compares = compares + 1;"]
    for pin, (kind, name) in enumerate(outputs):
        form = "%b" if packed(kind) == "logic" else "%h"
        lines += [f"    if ($sampled(head_{name}) !== $sampled(release_{name}))",
                  f"      mismatch({pin}, $sformatf(\"{form}\", $sampled(head_{name})), "
                  f"$sformatf(\"{form}\", $sampled(release_{name})));"]
    lines += ["  end",
              "",
              "  // Verdict, also after a watchdog or a failed bench",
              "  final begin",
              "    string pins;",
              "    pins = \"\";",
              "    foreach (pin_count[pin])",
              "      if (pin_count[pin] != 0) begin",
              "        $display(\"LOCKSTEP PIN %s: %0d mismatches from %0.3f ns\", pin_name[pin], pin_count[pin],",
              "                 pin_first[pin]);",
              "        pins = (pins == \"\") ? pin_name[pin] : {pins, \" and \", pin_name[pin]};",
              "      end",
              "    if (mismatches == 0)",
              "      $display(\"LOCKSTEP PASS %s: %0d clk cycles, %0d compares\", run_name, clk_cycles, compares);",
              "    else",
              "      $display(\"LOCKSTEP FAIL %s: %0d mismatches on %s, first %s\", run_name, mismatches, pins,",
              "               first_text);",
              "  end",
              "",
              "endmodule"]
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------------------
# Runs of the bench
# ------------------------------------------------------------------------------

def run_name(plusargs, grade):
    words = []
    for word in plusargs.split():
        key, _, value = word.lstrip("+").partition("=")
        words += [value] if key == "test" else [key, value]
    name = "_".join(re.sub(r"\W", "_", word) for word in words if word)
    return f"{name}_{grade}" if grade else name


def runs(grades):
    table = []
    for grade in grades:
        design = json.loads(Path(grade).read_text())
        label  = Path(grade).stem[len("design"):] if Path(grade).stem.startswith("design") else Path(grade).stem
        period = design["clocks"][0]["period_ns"]
        for plusargs in design["bench"]["plusargs"]:
            table.append((run_name(plusargs, label), f"{plusargs} +period_ns={period}"))
    names = [name for name, _ in table]
    if len(set(names)) != len(names):
        fail("two runs of the bench share a name")
    return table


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def build(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    release_design = Path(args.release) / "design.json"
    head_files     = rtl_files(args.design, args.rtl)
    release_files  = rtl_files(release_design, Path(args.release) / "rtl")

    head_top    = next((path for path in head_files if path.name == "tfm_top.sv"), None)
    release_top = next((path for path in release_files if path.name == "tfm_top.sv"), None)
    if not head_top or not release_top:
        fail("a file list has no tfm_top.sv")
    head_parameters, head_ports       = top_header(head_top)
    release_parameters, release_ports = top_header(release_top)
    if head_ports != release_ports:
        difference = sorted(set(head_ports) ^ set(release_ports))
        fail("ports of tfm_top differ from release 2.1's: " + ", ".join(" ".join(port) for port in difference)
             if difference else "ports of tfm_top are in another order than release 2.1's")
    check_parameters(head_parameters, release_parameters)

    clocks = [clock["port"] for clock in json.loads(release_design.read_text())["clocks"]]
    copies = renamed_copy(head_files, "head", out / "head") + \
             renamed_copy(release_files, "release", out / "release_copy")
    (out / "tfm_top.sv").write_text(wrapper(release_parameters, release_ports, clocks))
    (out / "files.f").write_text("".join(f"{path}\n" for path in copies + [out / "tfm_top.sv"]))

    (out / "runs.txt").write_text("".join(f"{name}\t{plusargs}\n" for name, plusargs in runs(args.grades)))
    print(f"lockstep: {len(head_files)} files of {args.rtl} and {len(release_files)} of release 2.1, "
          f"{sum(1 for direction, _, _ in release_ports if direction == 'output')} output pins, "
          f"clocks {', '.join(clocks)}")


def summary(args):
    out    = Path(args.out)
    failed = []
    total  = 0.0
    print(f"{'run':<36} {'status':<7} {'seconds':>8}  lockstep verdict")
    for line in (out / "runs.txt").read_text().splitlines():
        name, _ = line.split("\t")
        log     = out / "runs" / f"{name}.log"
        status  = out / "runs" / f"{name}.status"
        problems = []
        if not log.is_file() or not status.is_file():
            problems.append("not run")
            text, code, seconds = "", None, 0.0
        else:
            text = log.read_text(errors="replace")
            code, begin, end = status.read_text().split()
            seconds = (int(end) - int(begin)) / 1e9
        total += seconds
        verdicts = [row for row in text.splitlines() if re.match(r"^LOCKSTEP (PASS|FAIL) ", row)]
        benches  = [row for row in text.splitlines() if re.match(r"^BENCH (PASS|FAIL)", row)]
        if code not in (None, "0"):
            problems.append(f"exit {code}")
        if benches != ["BENCH PASS"]:
            problems.append(benches[-1] if benches else "no bench verdict")
        if len(verdicts) != 1:
            problems.append(f"{len(verdicts)} lockstep verdicts")
        elif not verdicts[0].startswith("LOCKSTEP PASS"):
            problems.append("lockstep mismatch")
        verdict = verdicts[-1] if verdicts else "none"
        print(f"{name:<36} {'FAIL' if problems else 'pass':<7} {seconds:>8.1f}  {verdict}")
        if problems:
            failed.append(f"{name}: {', '.join(problems)}")
    count = len((out / "runs.txt").read_text().splitlines())
    wall  = ""
    if (out / "start").is_file():
        wall = f", {(time.time_ns() - int((out / 'start').read_text())) / 1e9:.1f} s of wall time"
    print(f"lockstep: {count - len(failed)} of {count} runs passed, {total:.1f} s of simulation{wall}")
    for problem in failed:
        print(f"lockstep: FAIL {problem}")
    return 1 if failed else 0


parser   = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("build", help="renamed copies, wrapper, file list and run table")
command.add_argument("--rtl", required=True, help="folder of the RTL under test")
command.add_argument("--design", required=True, help="design.json whose files are taken from --rtl")
command.add_argument("--release", required=True, help="folder of release 2.1's design.json and rtl/")
command.add_argument("--grades", nargs="+", required=True, help="design files whose bench runs are taken")
command.add_argument("--out", required=True)

command = commands.add_parser("summary", help="verdict of every run")
command.add_argument("--out", required=True)

args = parser.parse_args()
if args.command == "build":
    build(args)
else:
    sys.exit(summary(args))
