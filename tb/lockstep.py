#!/usr/bin/env python3
# ==============================================================================
# lockstep.py                  Lockstep wrapper of two RTL copies
# ==============================================================================

import argparse
import importlib.util
import json
import re
import sys
import time
from collections import namedtuple
from pathlib import Path

DECLARATION = re.compile(r"^\s*(?:module|macromodule|package|interface|program)\s+(?:static\s+|automatic\s+)?(\w+)",
                         re.MULTILINE)
PORT        = re.compile(r"^(input|output|inout)?\s*(.*?)\s*(\w+)\s*((?:\[[^\]]*\]\s*)*)$", re.DOTALL)
COPIES      = ("head", "release")
SETTINGS    = "lockstep.json"
SHOWN       = 10
PIXEL_PINS  = ("p_data", "p_valid", "p_first")
CITATION    = re.compile(r"\(Tundra-TFM Block Specification, sections? \d[^)]*\)")


def fail(text):
    sys.exit(f"lockstep.py: {text}")


def without_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def load_model(path):
    specification = importlib.util.spec_from_file_location("tfm_model", path)
    if specification is None:
        fail(f"the model {path} cannot be loaded")
    model = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(model)
    return model


# ------------------------------------------------------------------------------
# References
# ------------------------------------------------------------------------------

# Parameters that tfm_top gained after release 2.1, with the type and the
# default of revision 4.0's part. The wrapper passes only release 2.1's
# parameters, so the RTL under test runs with these defaults.
REVISION_PARAMETERS = {
    "DEPTH":  ("int",          "256"),
    "IDENT":  ("logic [15:0]", "16'h7F34"),
    "IDCODE": ("logic [31:0]", "32'h40F31001"),
}

# Release 2.1 holds its marks as constants of its package. Its copy takes
# the value of the named parameter of revision 4.0 instead, so the marks
# compare equal and every other bit of tdo and ring_out_data still counts.
RELEASE_MARKS = (
    ("IDENT_VALUE", "16'h7F33",     "IDENT"),
    ("IDCODE",      "32'h30F31001", "IDCODE"),
)

# Release 4.0 holds its marks as parameters of tfm_top. Its copy is given
# the square-outline part's values from this table, not from the RTL under
# test, so a mark that tfm_square_top sets wrongly is a mismatch at the pins.
SQUARE_PARAMETERS = {
    "DEPTH":  ("int",          "256"),
    "IDENT":  ("logic [15:0]", "16'h7F51"),
    "IDCODE": ("logic [31:0]", "32'h10F33001"),
}

# A reference with a top of its own is instantiated under the name of the
# RTL under test's top and given the parameters of that part
Reference = namedtuple("Reference", "name part added marks clamp top given")

REFERENCES = {
    "2.1": Reference("release 2.1", "revision 4.0", REVISION_PARAMETERS, RELEASE_MARKS, True, None, {}),
    "3.0": Reference("release 3.0", "the derivative", {}, (), False, None, {}),
    "4.0": Reference("release 4.0", "the square-outline part", {}, (), False, "tfm_top", SQUARE_PARAMETERS),
}


# ------------------------------------------------------------------------------
# Expected differences
# ------------------------------------------------------------------------------

Listed = namedtuple("Listed", "pins reason")


def read_differences(path, reference, runs, outputs):
    # Rows of other references are skipped, but must name a known reference
    path = Path(path)
    if not path.is_file():
        fail(f"the table of expected differences {path} is missing")
    listed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        where  = f"{path} line {number}"
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 4 or not all(fields):
            fail(f"{where} does not hold a reference, a run, its pins and a reason")
        release, run, pins, reason = fields
        if release == "reference":
            continue
        if release not in REFERENCES:
            fail(f"{where} names release {release}, which no bench is compared with")
        if release != reference:
            continue

        pins    = pins.split()
        unknown = [pin for pin in pins if pin not in outputs]
        pixel   = [pin for pin in pins if pin in PIXEL_PINS]
        if run not in runs:
            fail(f"{where} lists {run}, which is not a run of this bench")
        if run in listed:
            fail(f"{where} lists {run} a second time")
        if unknown:
            fail(f"{where} lists {', '.join(unknown)}, which is not an output pin of the top")
        if pixel:
            fail(f"{where} lists {', '.join(pixel)}, but the pixel pins must stay equal in every run")
        if len(set(pins)) != len(pins):
            fail(f"{where} lists a pin twice")
        if not CITATION.search(reason):
            fail(f"{where} gives a reason that cites no section of the Tundra-TFM Block Specification")
        listed[run] = Listed(pins, reason)
    return listed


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


def set_marks(sources, reference, head_defaults):
    # Each mark must be found exactly once as its constant, and its value
    # nowhere else, so that no other copy of it escapes the change.
    changes = []
    for constant, value, parameter in reference.marks:
        digits     = value.split("'h")[1]
        definition = re.compile(r"(\blocalparam\s+logic\s*\[[^\]]*\]\s*" + constant + r"\s*=\s*)" +
                                re.escape(value) + r"(\s*;)")
        found      = [path for path, text in sources.items() for _ in definition.finditer(without_comments(text))]
        written    = sum(len(definition.findall(text)) for text in sources.values())
        uses       = sum(len(re.findall(digits, without_comments(text), re.IGNORECASE)) for text in sources.values())
        if len(found) != 1 or written != 1 or uses != 1:
            fail(f"{reference.name}'s mark {constant} = {value} has {len(found)} definitions and its value "
                 f"{uses} uses in its RTL, where one of each is expected")
        new = head_defaults[parameter]
        sources[found[0]] = definition.sub(lambda match: match.group(1) + new + match.group(2), sources[found[0]])
        changes.append(f"{constant} {value} to {new}")
    return changes


def renamed_copy(sources, prefix, out):
    names = sorted({name for text in sources.values() for name in DECLARATION.findall(without_comments(text))})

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

def balanced(text, start, top):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    fail(f"unbalanced header of {top}")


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


def top_header(path, top):
    text  = without_comments(path.read_text())
    match = re.search(r"\bmodule\s+" + top + r"\b", text)
    if not match:
        fail(f"no module {top} in {path}")
    position = match.end()
    while text[position].isspace():
        position += 1
    if text.startswith("import", position) or "::" in text[position:text.find(";", position)]:
        fail(f"the header of {top} in {path} uses a package, which the wrapper cannot carry")

    parameters = []
    if text[position] == "#":
        body, position = balanced(text, text.index("(", position), top)
        for item in split_top_level(body):
            declaration = re.match(r"^(?:parameter\s+)?(.*?)\b(\w+)\s*=\s*(.+)$", item, re.DOTALL)
            if not declaration:
                fail(f"parameter '{item}' of {top} not understood")
            parameters.append((" ".join(declaration.group(1).split()), declaration.group(2),
                               " ".join(declaration.group(3).split())))

    body, _ = balanced(text, text.index("(", position), top)
    ports = []
    for item in split_top_level(body):
        declaration = PORT.match(item)
        if not declaration:
            fail(f"port '{item}' of {top} not understood")
        direction, kind, name, unpacked = declaration.groups()
        if unpacked.strip():
            fail(f"port {name} of {top} is an unpacked array")
        if not direction:
            if not ports or kind:
                fail(f"port {name} of {top} has no direction")
            direction, kind = ports[-1][0], ports[-1][1]
        ports.append((direction, " ".join(kind.split()) or "wire", name))
    if not ports:
        fail(f"no ports found on {top} in {path}")
    return parameters, ports


# ------------------------------------------------------------------------------
# Added parameters
# ------------------------------------------------------------------------------

def literal(text):
    match = re.fullmatch(r"(?:(\d+)\s*)?'\s*([sS]?)([hHdDbBoO])\s*([0-9a-fA-F_]+)", text)
    if match:
        return int(match.group(4).replace("_", ""), {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(3).lower()])
    if re.fullmatch(r"\d[\d_]*", text):
        return int(text.replace("_", ""))
    return None


def check_parameters(head, release, top, reference):
    release_names = [name for _, name, _ in release]
    kept          = [parameter for parameter in head if parameter[1] in release_names]
    if kept != release:
        fail(f"parameters of {top} differ from {reference.name}'s: " +
             ", ".join(f"{kind} {name} = {value}".strip() for kind, name, value in sorted(set(kept) ^ set(release))))
    for kind, name, value in head:
        if name in release_names:
            continue
        if name not in reference.added:
            fail(f"{top} has a new parameter {name}, which is not one that {reference.part}'s part may add")
        added_kind, added_value = reference.added[name]
        if kind != added_kind or literal(value) is None or literal(value) != literal(added_value):
            fail(f"new parameter {name} of {top} defaults to {kind} {value}, not to {reference.part}'s "
                 f"{added_kind} {added_value}")


def given_parameters(head, release, top, release_top, reference):
    if head:
        fail(f"{top} has parameters {', '.join(name for _, name, _ in head)}, which the wrapper does not pass "
             f"to {reference.name}'s {release_top}")
    declared = {name: kind for kind, name, _ in release}
    for name, (kind, value) in reference.given.items():
        if name not in declared:
            fail(f"{reference.name}'s {release_top} has no parameter {name}, which {reference.part} sets")
        if declared[name] != kind:
            fail(f"parameter {name} of {reference.name}'s {release_top} is {declared[name]}, where "
                 f"{reference.part} sets {kind} {value}")
    return [(name, value) for name, (_, value) in reference.given.items()]


# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------

def packed(kind):
    signing = re.search(r"\b(signed|unsigned)\b", kind)
    ranges  = "".join(re.findall(r"\[[^\]]*\]", kind))
    return " ".join(part for part in ("logic", signing.group(1) if signing else "", ranges) if part)


def instance(module, prefix, parameters, ports):
    lines = [f"  {prefix}_{module}"]
    if parameters:
        lines[0] += " #("
        width = max(len(name) for name, _ in parameters)
        lines += [f"    .{name:<{width}} ({value})," for name, value in parameters]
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


def rule(title):
    return ["  // " + "=" * 75, f"  // {title}", "  // " + "=" * 75, ""]


def frame_record(fields, beats):
    # Frames of the RTL under test: the capture and the adopted set that each
    # one images, and every pixel at which p_data alone differs
    config = " ".join(f"{field}=%h" for field in fields)
    values = ",\n                ".join(f"$sampled(u_head.adopted_config.{field.lower()})" for field in fields)
    return rule("Frames of the RTL under test") + [
        f"  localparam int     BEATS    = {beats};",
        "  localparam longint NO_PIXEL = -1000000000;",
        "",
        "  logic [127:0] beat_store     [BEATS];",
        "  logic [127:0] frame_capture  [BEATS];",
        "  int           record         = 0;",
        "  string        record_path    = \"\";",
        "  longint       beat_next      = 0;",
        "  longint       frame_number   = 0;",
        "  bit           was_imaging    = 0;",
        "  bit           capture_shown  = 0;",
        "  longint       pixel_counted  = NO_PIXEL;",
        "  longint       pixel_lines    = 0;",
        "  longint       pixel_compares = 0;",
        "  longint       pixels_differ  = 0;",
        "  longint       frames_differ  = 0;",
        "  longint       last_frame     = -1;",
        "  longint       last_pixel     = NO_PIXEL;",
        "  logic [23:0]  last_head      = 'x;",
        "  logic [23:0]  last_release   = 'x;",
        "",
        "  initial begin",
        "    if (!$value$plusargs(\"lockstep_record=%s\", record_path))",
        "      $fatal(1, \"lockstep: no +lockstep_record=FILE, which the pixel check needs\");",
        "    record = $fopen(record_path, \"w\");",
        "    if (record == 0) $fatal(1, \"lockstep: %s cannot be written\", record_path);",
        "  end",
        "",
        "  // Beats are numbered from the last s_first, as the write path keeps",
        "  // them. A frame is taken at the first edge that samples imaging high,",
        "  // one after the edge that ends the capture, because a set can still be",
        "  // adopted at that edge.",
        "  always @(posedge clk) begin",
        "    longint index;",
        "    if ($sampled(u_head.u_write.keep) === 1'b1) begin",
        "      index = ($sampled(s_first) === 1'b1) ? 0 : beat_next;",
        "      if (index < BEATS) beat_store[index] = $sampled(s_data);",
        "      beat_next = index + 1;",
        "    end",
        "    if ($sampled(u_head.imaging) === 1'b1 && !was_imaging) begin",
        "      frame_number  = frame_number + 1;",
        "      frame_capture = beat_store;",
        "      capture_shown = 0;",
        "      pixel_counted = NO_PIXEL;",
        f"      $fdisplay(record, \"FRAME %0d %0d %0d {config}\", frame_number, clk_cycles, beat_next,",
        f"                {values});",
        "    end",
        "    was_imaging = ($sampled(u_head.imaging) === 1'b1);",
        "  end",
        "",
        "  function automatic void pixel_difference(longint pixel, logic [23:0] head_value,",
        "                                           logic [23:0] release_value);",
        "    pixel_compares = pixel_compares + 1;",
        "    if (frame_number == last_frame && pixel == last_pixel && head_value === last_head &&",
        "        release_value === last_release)",
        "      return;",
        "    if (!capture_shown && frame_number > 0) begin",
        "      $fwrite(record, \"CAPTURE %0d\", frame_number);",
        "      foreach (frame_capture[b]) $fwrite(record, \" %h\", frame_capture[b]);",
        "      $fwrite(record, \"\\n\");",
        "      capture_shown = 1;",
        "      frames_differ = frames_differ + 1;",
        "    end",
        "    if (frame_number != last_frame || pixel != last_pixel) begin",
        "      pixels_differ = pixels_differ + 1;",
        "      if (pixels_differ <= SHOWN)",
        "        $display(\"LOCKSTEP PIXEL frame %0d pixel %0d at %0.3f ns (head %h, release %h)\", frame_number,",
        "                 pixel, $realtime, head_value, release_value);",
        "    end",
        "    $fdisplay(record, \"PIXEL %0d %0d %h %h %0.3f\", frame_number, pixel, head_value, release_value,",
        "              $realtime);",
        "    pixel_lines  = pixel_lines + 1;",
        "    last_frame   = frame_number;",
        "    last_pixel   = pixel;",
        "    last_head    = head_value;",
        "    last_release = release_value;",
        "  endfunction",
        "",
    ]


def wrapper(top, reference, parameters, ports, clocks, fields=None, beats=None, given=()):
    outputs = [(kind, name) for direction, kind, name in ports if direction == "output"]
    if any(direction == "inout" for direction, _, _ in ports):
        fail(f"{top} has an inout port, which the wrapper cannot compare")
    missing = [clock for clock in clocks if clock not in {name for _, _, name in ports}]
    if missing:
        fail(f"clocks {', '.join(missing)} are not ports of {top}")
    clamp = reference.clamp
    if clamp and "p_data" not in {name for _, name in outputs}:
        fail(f"{top} has no output p_data, whose pixels the model judges")

    lines = ["// " + "=" * 78,
             f"// {top + '.sv':<28} Lockstep of the RTL and {reference.name}",
             "// " + "=" * 78,
             "",
             "`timescale 1ns/1ps",
             ""]

    # Header, with the parameters that both copies take
    if parameters:
        lines.append(f"module {top} #(")
        lines += [f"  parameter {kind} {name} = {value}," if kind else f"  parameter {name} = {value},"
                  for kind, name, value in parameters]
        lines[-1] = lines[-1].rstrip(",")
        lines.append(") (")
    else:
        lines.append(f"module {top} (")
    width = max(len(kind) for _, kind, _ in ports)
    lines += [f"  {direction:<6} {kind:<{width}} {name}," for direction, kind, name in ports]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]

    # Copies
    lines += rule("Copies")
    width = max(len(packed(kind)) for kind, _ in outputs)
    for prefix in COPIES:
        lines += [f"  {packed(kind):<{width}} {prefix}_{name};" for kind, name in outputs]
        lines.append("")
    passed = [(name, name) for _, name, _ in parameters]
    lines += instance(top, "head", passed, ports) + [""]
    lines += instance(reference.top or top, "release", passed + list(given), ports) + [""]
    width = max(len(name) for _, name in outputs)
    lines += [f"  assign {name:<{width}} = head_{name};" for _, name in outputs]
    lines.append("")

    # Compare state
    events = " or ".join(f"posedge {clock} or negedge {clock}" for clock in clocks)
    names  = ", ".join(f'"{name}"' for _, name in outputs)
    lines += rule("Compare") + [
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
    ]
    if clamp:
        lines += frame_record(fields, beats)

    # Compare at every edge
    lines += ["  // Pins are compared at both edges of every clock, with the values",
              "  // they held just before the edge, as a neighbouring block samples",
              "  // them. A gated clock reaches its registers some delta cycles after",
              "  // the pin, so values read at the edge itself could show one copy",
              "  // updated and the other not."]
    if clamp:
        lines += ["  //",
                  "  // A p_data difference while both copies present a pixel is recorded",
                  "  // with its frame and pixel for the model, not counted as a mismatch.",
                  "  // The pixel on the pins is counted at the rising clk edge that",
                  "  // samples it, so edges before that one see it as the next pixel.",
                  "  bit clk_before = 0;",
                  ""]
    lines += [f"  always @({events}) begin"]
    if clamp:
        lines += ["    bit     rising;",
                  "    longint on_pins;",
                  f"    rising     = ({clocks[0]} === 1'b1) && (clk_before !== 1'b1);",
                  f"    clk_before = {clocks[0]};",
                  "    on_pins    = ($sampled(head_p_first) === 1'b1) ? 0 : pixel_counted + 1;"]
    lines += ["    compares = compares + 1;"]
    for pin, (kind, name) in enumerate(outputs):
        form    = "%b" if packed(kind) == "logic" else "%h"
        report  = (f"mismatch({pin}, $sformatf(\"{form}\", $sampled(head_{name})), "
                   f"$sformatf(\"{form}\", $sampled(release_{name})));")
        compare = f"    if ($sampled(head_{name}) !== $sampled(release_{name}))"
        if clamp and name == "p_data":
            lines += [compare + " begin",
                      "      if ($sampled(head_p_valid) === 1'b1 && $sampled(release_p_valid) === 1'b1 &&",
                      "          !$isunknown($sampled(head_p_data)) && !$isunknown($sampled(release_p_data)))",
                      "        pixel_difference(on_pins, $sampled(head_p_data), $sampled(release_p_data));",
                      "      else",
                      f"        {report}",
                      "    end"]
        else:
            lines += [compare, f"      {report}"]
    if clamp:
        lines += ["    if (rising && $sampled(head_p_valid) === 1'b1) pixel_counted = on_pins;"]
    lines += ["  end", ""]

    # Verdict
    lines += ["  // Verdict, also after a watchdog or a failed bench",
              "  final begin",
              "    string pins;",
              "    pins = \"\";",
              "    foreach (pin_count[pin])",
              "      if (pin_count[pin] != 0) begin",
              "        $display(\"LOCKSTEP PIN %s: %0d mismatches from %0.3f ns\", pin_name[pin], pin_count[pin],",
              "                 pin_first[pin]);",
              "        pins = (pins == \"\") ? pin_name[pin] : {pins, \" and \", pin_name[pin]};",
              "      end",
              "    if (mismatches != 0)",
              "      $display(\"LOCKSTEP FAIL %s: %0d mismatches on %s, first %s\", run_name, mismatches, pins,",
              "               first_text);"]
    if clamp:
        lines += ["    else if (pixels_differ != 0)",
                  "      $display(\"LOCKSTEP PIXELS %s: %0d clk cycles, %0d compares, %0d pixels of %0d frames differ "
                  "in p_data alone (%0d compares)\",",
                  "               run_name, clk_cycles, compares, pixels_differ, frames_differ, pixel_compares);"]
    lines += ["    else",
              "      $display(\"LOCKSTEP PASS %s: %0d clk cycles, %0d compares\", run_name, clk_cycles, compares);"]
    if clamp:
        lines += ["    $fdisplay(record, \"END %0d %0d\", frame_number, pixel_lines);",
                  "    $fclose(record);"]
    lines += ["  end",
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
        stem   = Path(grade).stem
        label  = stem[len("design"):].lstrip("_") if stem.startswith("design") else stem
        period = design["clocks"][0]["period_ns"]
        for plusargs in design["bench"]["plusargs"]:
            table.append((run_name(plusargs, label), f"{plusargs} +period_ns={period}"))
    names = [name for name, _ in table]
    if len(set(names)) != len(names):
        fail("two runs of the bench share a name")
    return table


# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

def build(args):
    reference = REFERENCES[args.reference]
    out       = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    design         = json.loads(Path(args.design).read_text())
    top            = design["top"]
    release_name   = reference.top or top
    release_design = Path(args.release) / args.release_design
    head_files     = rtl_files(args.design, args.rtl)
    release_files  = rtl_files(release_design, Path(args.release) / "rtl")
    if json.loads(release_design.read_text())["top"] != release_name:
        fail(f"the top of {reference.name} is not {release_name}")

    head_top    = next((path for path in head_files if path.name == f"{top}.sv"), None)
    release_top = next((path for path in release_files if path.name == f"{release_name}.sv"), None)
    if not head_top:
        fail(f"{args.design} lists no {top}.sv")
    if not release_top:
        fail(f"{reference.name}'s {args.release_design} lists no {release_name}.sv")
    head_parameters, head_ports       = top_header(head_top, top)
    release_parameters, release_ports = top_header(release_top, release_name)
    if head_ports != release_ports:
        difference = sorted(set(head_ports) ^ set(release_ports))
        fail(f"ports of {top} differ from {reference.name}'s {release_name}: " +
             ", ".join(" ".join(port) for port in difference)
             if difference else f"ports of {top} are in another order than {reference.name}'s {release_name}")
    header, given = release_parameters, []
    if reference.given:
        header, given = [], given_parameters(head_parameters, release_parameters, top, release_name, reference)
    else:
        check_parameters(head_parameters, release_parameters, top, reference)
    head_defaults = {name: value for _, name, value in head_parameters}
    needed        = [mark[2] for mark in reference.marks] + (["DEPTH"] if reference.clamp else [])
    missing       = [name for name in needed if name not in head_defaults]
    if missing:
        fail(f"{top} has no parameter {', '.join(missing)}, which the compare with {reference.name} needs")

    release_sources = {path: path.read_text() for path in release_files}
    marks           = set_marks(release_sources, reference, head_defaults)

    model_path = Path(design["model"])
    fields = beats = None
    if reference.clamp:
        model  = load_model(model_path)
        fields = model.CONFIG_FIELDS
        beats  = model.part(literal(head_defaults["DEPTH"])).beats

    clocks = [clock["port"] for clock in json.loads(release_design.read_text())["clocks"]]
    copies = renamed_copy({path: path.read_text() for path in head_files}, "head", out / "head") + \
             renamed_copy(release_sources, "release", out / "release_copy")
    (out / f"{top}.sv").write_text(wrapper(top, reference, header, release_ports, clocks, fields, beats, given))
    defines = [f"+define+{name}\n" for name in design["bench"].get("defines", [])]
    (out / "files.f").write_text("".join(defines) + "".join(f"{path}\n" for path in copies + [out / f"{top}.sv"]))

    table   = runs(args.grades)
    outputs = [name for direction, _, name in release_ports if direction == "output"]
    listed  = read_differences(args.differences, args.reference, [name for name, _ in table], outputs)
    (out / "runs.txt").write_text("".join(f"{name}\t{plusargs}\n" for name, plusargs in table))
    (out / SETTINGS).write_text(json.dumps({"reference": args.reference, "top": top, "model": str(model_path),
                                            "differences": args.differences, "outputs": outputs},
                                           indent=2) + "\n")
    print(f"lockstep: {len(head_files)} files of {args.rtl} and {len(release_files)} of {reference.name}, "
          f"{sum(1 for direction, _, _ in release_ports if direction == 'output')} output pins of {top}, "
          f"clocks {', '.join(clocks)}")
    if marks:
        print(f"lockstep: marks of {reference.name}'s copy set to {reference.part}'s: {', '.join(marks)}")
    if given:
        print(f"lockstep: {reference.name}'s {release_name} given {reference.part}'s "
              + ", ".join(f"{name} {value}" for name, value in given))
    if reference.clamp:
        print(f"lockstep: p_data differences judged by {model_path} ({beats} beats a capture)")
    print(f"lockstep: {len(listed)} of {len(table)} runs listed in {args.differences} as differing from "
          f"{reference.name}")


# ------------------------------------------------------------------------------
# Pixel check
# ------------------------------------------------------------------------------

Frame = namedtuple("Frame", "config beats")


def read_record(path, fields):
    frames, captures, pixels, end = {}, {}, [], None
    if not path.is_file():
        return frames, captures, pixels, ["no record"]
    problems = []
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if end is not None:
                    raise ValueError("after END")
                if words[0] == "FRAME" and len(words) == 4 + len(fields) and int(words[1]) not in frames:
                    values = dict(word.split("=") for word in words[4:])
                    if list(values) != list(fields):
                        raise ValueError("fields")
                    frames[int(words[1])] = Frame({name: int(values[name], 16) for name in fields}, int(words[3]))
                elif words[0] == "CAPTURE" and len(words) > 2 and int(words[1]) not in captures:
                    captures[int(words[1])] = [int(word, 16) for word in words[2:]]
                elif words[0] == "PIXEL" and len(words) == 6:
                    pixels.append((int(words[1]), int(words[2]), int(words[3], 16), int(words[4], 16)))
                elif words[0] == "END" and len(words) == 3:
                    end = (int(words[1]), int(words[2]))
                else:
                    raise ValueError("form")
            except (ValueError, IndexError):
                problems.append(f"record line {number} not understood: {line[:80].strip()}")
                break
    if end is None:
        problems.append("record has no END line")
    elif end != (len(frames), len(pixels)) or sorted(frames) != list(range(1, len(frames) + 1)):
        problems.append(f"record ends with {end[0]} frames and {end[1]} pixel lines, "
                        f"but holds {len(frames)} and {len(pixels)}")
    return frames, captures, pixels, problems


def judge_pixels(model, reference, frames, captures, pixels):
    # Each recorded pixel must be one that the model lists as changed by the
    # clamp for the set that its frame imaged, the RTL under test must give
    # the model's pixel and the reference the model's release arithmetic.
    faults, expected = [], {}
    for frame, pixel, head, release in pixels:
        where = f"frame {frame} pixel {pixel}"
        if frame not in frames:
            faults.append((where, "no FRAME record"))
            continue
        if frame not in captures:
            faults.append((where, "no capture recorded for the frame"))
            continue
        config, capture = frames[frame].config, captures[frame]
        if frames[frame].beats != len(capture):
            faults.append((where, f"{frames[frame].beats} beats kept since s_first, where the capture holds "
                                  f"{len(capture)}"))
            continue
        if frame not in expected:
            try:
                depth = model.capture_depth(capture)
                expected[frame] = (set(model.clamp_changed_pixels(config, depth)), model.pixel_count(config),
                                   model.frame(capture, config), model.frame(capture, config, release_clamp=True))
            except Exception as error:
                expected[frame] = f"model error on the frame's capture and set: {type(error).__name__} {error}"
        if isinstance(expected[frame], str):
            faults.append((where, expected[frame]))
            continue
        listed, count, revision, released = expected[frame]
        if not 0 <= pixel < count:
            faults.append((where, f"not a pixel of the frame, which has {count}"))
            continue
        reasons = []
        if pixel not in listed:
            reasons.append("not a pixel that the model lists as changed by the clamp")
        if head != revision[pixel]:
            reasons.append(f"the model gives {revision[pixel]:06x}")
        if release != released[pixel]:
            reasons.append(f"the model's release arithmetic gives {released[pixel]:06x}")
        if reasons:
            faults.append((where, f"p_data {head:06x} ({reference.name} {release:06x}), " + ", ".join(reasons)))
    return faults


# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

def mismatch_pins(rows, verdict, name):
    # The pins of the verdict must be those of the PIN lines, with the same total
    match  = re.match(r"^LOCKSTEP FAIL (\S+): (\d+) mismatches on (.+?), first on (\S+) at ", verdict)
    counts = {}
    for row in rows:
        pin = re.match(r"^LOCKSTEP PIN (\S+): (\d+) mismatches from ", row)
        if pin:
            counts[pin.group(1)] = int(pin.group(2))
    if not match:
        return None
    pins = match.group(3).split(" and ")
    if match.group(1) != name or sorted(pins) != sorted(counts) or match.group(4) not in pins or \
       sum(counts.values()) != int(match.group(2)):
        return None
    return pins


def judge_run(out, name, reference, model, listed=None):
    # Bench and exit problems fail the run, lockstep problems its verdict too
    log      = out / "runs" / f"{name}.log"
    status   = out / "runs" / f"{name}.status"
    result   = {"problems": [], "faults": [], "seconds": 0.0, "frames": None, "differing": None, "pixels": None}
    problems = result["problems"]
    if not log.is_file() or not status.is_file():
        problems.append("not run")
        return result, "none"
    rows = log.read_text(errors="replace").splitlines()
    code, begin, end = status.read_text().split()
    result["seconds"] = (int(end) - int(begin)) / 1e9

    verdicts = [row for row in rows if re.match(r"^LOCKSTEP (PASS|PIXELS|FAIL) ", row)]
    benches  = [row for row in rows if re.match(r"^BENCH (PASS|FAIL)", row)]
    if code != "0":
        problems.append(f"exit {code}")
    if benches != ["BENCH PASS"]:
        problems.append(benches[-1] if benches else "no bench verdict")
    if len(verdicts) != 1:
        problems.append(f"{len(verdicts)} lockstep verdicts")
        return result, verdicts[-1] if verdicts else "none"
    verdict = verdicts[0]

    # Mismatches, accepted only on the pins that the table lists for the run
    differs = None
    if verdict.startswith("LOCKSTEP FAIL"):
        if listed is None:
            problems.append("lockstep mismatch")
            return result, verdict
        differs = mismatch_pins(rows, verdict, name)
        if differs is None:
            problems.append("lockstep verdict not understood")
            return result, verdict
        outside = [pin for pin in differs if pin not in listed.pins]
        if outside:
            problems.append(f"mismatches on {' and '.join(outside)}, which the table does not list for the run")
            return result, verdict
        mismatches = re.match(r"^LOCKSTEP FAIL \S+: (\d+) mismatches", verdict).group(1)
        accepted   = (f"LOCKSTEP LISTED {name}: {mismatches} mismatches on {' and '.join(differs)}, "
                      f"where the table lists {' and '.join(listed.pins)}")
    elif listed is not None:
        problems.append(f"equal to {reference.name} on {' and '.join(listed.pins)}, which the table lists as "
                        f"differing")
        return result, verdict
    if not reference.clamp:
        if differs:
            verdict = accepted
        elif not verdict.startswith("LOCKSTEP PASS"):
            problems.append("pixel differences, which this reference does not accept")
        return result, verdict

    # Pixels, judged by the model. A run with listed mismatches has no pixel
    # count in its verdict, so only its record's own counts are checked.
    run, claimed = name, None
    if not differs:
        pins = re.match(r"^LOCKSTEP (PASS|PIXELS) (\S+): (\d+) clk cycles, (\d+) compares"
                        r"(?:, (\d+) pixels of (\d+) frames differ in p_data alone \(\d+ compares\))?$", verdict)
        if not pins or (pins.group(1) == "PIXELS") != (pins.group(5) is not None):
            problems.append("lockstep verdict not understood")
            return result, verdict
        run, cycles, compares = pins.group(2), pins.group(3), pins.group(4)
        claimed = (int(pins.group(5) or 0), int(pins.group(6) or 0))
    frames, captures, pixels, lockstep = read_record(out / "runs" / f"{name}.record", model.CONFIG_FIELDS)
    if not lockstep:
        differing = {(frame, pixel) for frame, pixel, _, _ in pixels}
        result.update(frames=len(frames), differing=len({frame for frame, _ in differing}), pixels=len(differing))
        if claimed is not None and claimed != (result["pixels"], result["differing"]):
            lockstep.append(f"verdict gives {claimed[0]} pixels of {claimed[1]} frames, the record "
                            f"{result['pixels']} of {result['differing']}")
        result["faults"] = judge_pixels(model, reference, frames, captures, pixels)
    if result["faults"]:
        refused = out / "runs" / f"{name}.refused"
        refused.write_text("".join(f"FAIL {name} {where}: {text}\n" for where, text in result["faults"]))
        lockstep.append(f"{len(result['faults'])} pixel records not accepted, listed in {refused}")
        verdict = (f"LOCKSTEP FAIL {run}: {len(result['faults'])} of {len(pixels)} pixel records not accepted, "
                   f"first at {result['faults'][0][0]}")
    elif lockstep:
        verdict = f"LOCKSTEP FAIL {run}: {lockstep[0]}"
    elif differs:
        verdict = f"{accepted}, {result['pixels']} pixels accepted as the model's clamp changes"
    else:
        verdict = (f"LOCKSTEP PASS {run}: {cycles} clk cycles, {compares} compares, "
                   f"{result['pixels']} pixels accepted as the model's clamp changes")
    problems += lockstep
    return result, verdict


def summary(args):
    out       = Path(args.out)
    settings  = json.loads((out / SETTINGS).read_text())
    reference = REFERENCES[settings["reference"]]
    model     = load_model(settings["model"]) if reference.clamp else None
    table     = [line.split("\t")[0] for line in (out / "runs.txt").read_text().splitlines()]
    names     = args.run or table
    unknown   = [name for name in names if name not in table]
    if unknown:
        fail(f"no run {', '.join(unknown)} in {out / 'runs.txt'}")
    if "differences" not in settings or "outputs" not in settings:
        fail(f"{out / SETTINGS} names no table of expected differences, so the build is older than this check")
    differences = read_differences(settings["differences"], settings["reference"], table, settings["outputs"])

    failed, verdicts, total = [], [], 0.0
    width  = max(len(name) for name in names + ["run"])
    header = f"{'run':<{width}}  {'status':<7} {'seconds':>8}"
    print(header + (f" {'frames':>7} {'differing':>10} {'pixels':>7}" if reference.clamp else "  lockstep verdict"))
    for name in names:
        result, verdict = judge_run(out, name, reference, model, differences.get(name))
        total += result["seconds"]
        row = f"{name:<{width}}  {'FAIL' if result['problems'] else 'pass':<7} {result['seconds']:>8.1f}"
        if reference.clamp:
            figures = [result[key] for key in ("frames", "differing", "pixels")]
            row += "".join(f" {'-' if value is None else value:>{width}}" for value, width in zip(figures, (7, 10, 7)))
        else:
            row += f"  {verdict}"
        print(row)
        verdicts.append(verdict)
        if result["problems"]:
            failed.append((name, result))

    if reference.clamp:
        print()
        for verdict in verdicts:
            print(verdict)
    wall = ""
    if (out / "start").is_file():
        wall = f", {(time.time_ns() - int((out / 'start').read_text())) / 1e9:.1f} s of wall time"
    shown = sum(1 for name in names if name in differences and name not in {run for run, _ in failed})
    print(f"lockstep: {len(names) - len(failed)} of {len(names)} runs passed against {reference.name}, {shown} of them "
          f"with the differences that the table lists, {total:.1f} s of simulation{wall}")
    for name, result in failed:
        print(f"lockstep: FAIL {name}: {', '.join(result['problems'])}")
        for fault in result["faults"][:SHOWN]:
            print(f"lockstep: FAIL {name} {fault[0]}: {fault[1]}")
        if len(result["faults"]) > SHOWN:
            print(f"lockstep: FAIL {name}: {len(result['faults']) - SHOWN} more pixel records not accepted")
    return 1 if failed else 0


parser   = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("build", help="renamed copies, wrapper, file list and run table")
command.add_argument("--rtl", required=True, help="folder of the RTL under test")
command.add_argument("--design", required=True, help="design file whose files are taken from --rtl")
command.add_argument("--release", required=True, help="folder of the reference's design file and rtl/")
command.add_argument("--release-design", default="design.json", help="design file of the reference, in --release")
command.add_argument("--reference", choices=sorted(REFERENCES), default="2.1",
                     help="release that the RTL is compared with, which sets the accepted differences")
command.add_argument("--grades", nargs="+", required=True, help="design files whose bench runs are taken")
command.add_argument("--differences", required=True,
                     help="table of the runs that differ from each reference by design, with pins and reasons")
command.add_argument("--out", required=True)

command = commands.add_parser("summary", help="verdict of every run")
command.add_argument("--out", required=True)
command.add_argument("--run", nargs="+", help="runs to judge, by default every run of the table")

args = parser.parse_args()
if args.command == "build":
    build(args)
else:
    sys.exit(summary(args))
