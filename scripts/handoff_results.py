#!/usr/bin/env python3
# ==============================================================================
# handoff_results.py           Drop and simulation results for the hand-off
# ==============================================================================

import argparse
import filecmp
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

WORKLOADS = ("imaging", "mbist")
RAILS = ("VDD", "VSS")
CHAINS = 16
VERDICT = "ir peak: "
ROW = "{:<28}  {:<40}  {:<22}  {:<40}  {:<16}  {}"

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, help="views of make handoff; the results go into its results folder")
parser.add_argument("--layout", required=True, help="final layout that the checks read")
parser.add_argument("--eco", required=True, help="layout that make handoff wrote the views from")
parser.add_argument("--checks", required=True, help="folder of the own checks")
parser.add_argument("--summary", required=True, help="report of the drop check")
parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run of this layout")
parser.add_argument("--top", required=True)
parser.add_argument("--revision", required=True, help="revision of the part's specification, as 4.0")
parser.add_argument("--release", required=True,
                    help="release number, which tells apart releases that share their marks")
parser.add_argument("--part", required=True, help="part name of the level")
parser.add_argument("--ident", required=True, help="IDENT of the part, as 0x7F33")
parser.add_argument("--idcode", required=True, help="IDCODE of the part, as 0x30F31001")
args = parser.parse_args()

# Releases of one part that carry the same marks
SHARED_MARKS = {"0x7F33": "2.0 to 3.0"}

handoff = Path(args.handoff)
results = handoff / "results"
layout = Path(args.layout)
checks = Path(args.checks)
ir_peak = checks / "ir_peak"
summary = Path(args.summary)
signoff_report = Path(args.signoff_report)
signoff_run = signoff_report.parent
views_gds = handoff / f"{args.top}.gds"
final_odb, final_def, final_gds = (layout / f"6_final.{kind}" for kind in ("odb", "def", "gds"))
scan_log = checks / "scan_shift" / "scan_shift.log"
mbist_logs = [checks / "mbist" / "mbist_0000.log", checks / "mbist" / "mbist_0200.log"]
voltages = [ir_peak / workload / f"{rail}.voltage.csv" for workload in WORKLOADS for rail in RAILS]


# Results of an earlier call are removed too, since they no longer match
# the inputs
def fail(text):
    shutil.rmtree(results, ignore_errors=True)
    sys.exit(f"handoff-results: {text}")


def run(command):
    try:
        return subprocess.run(command, check=True, stdout=subprocess.PIPE, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"{' '.join(command)} failed: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        while block := handle.read(1 << 20):
            digest.update(block)
    return digest.hexdigest()


def lines(path):
    return path.read_text(errors="replace").splitlines()


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

check_outputs = [summary, ir_peak / "imaging" / "ir_peak.log", ir_peak / "mbist" / "ir_peak.log", *voltages,
                 scan_log, *mbist_logs]
for path in [signoff_report, *check_outputs, final_odb, final_def, final_gds, views_gds]:
    if not (path.is_file() and os.access(path, os.R_OK) and path.stat().st_size):
        fail(f"{path} is missing, empty or unreadable")
for path in check_outputs:
    if not path.stat().st_mtime > final_odb.stat().st_mtime:
        fail(f"{path} is older than {final_odb}")
if not filecmp.cmp(views_gds, final_gds, shallow=False):
    fail(f"{handoff} holds another GDS than {layout}, so make handoff must run first")

scan = lines(scan_log)
if sum(bool(re.fullmatch(r"chain .* wrong    0", line)) for line in scan) != CHAINS or "SCAN SHIFT PASS" not in scan:
    fail(f"{scan_log} does not pass all {CHAINS} chains")
good, faulty = (lines(path) for path in mbist_logs)
if "MBIST PASS" not in good or "MBIST PASS" not in faulty or "macro 9 failed" not in faulty:
    fail(f"the MBIST logs in {mbist_logs[0].parent} do not pass, or macro 9 is not named")

report = lines(summary)
verdict = next((number for number, line in enumerate(report) if line.startswith(VERDICT)), None)
if verdict is None or report[verdict] != VERDICT + "PASS":
    fail(f"the first verdict of {summary} is not a pass")

# ------------------------------------------------------------------------------
# Own drop check and its map
# ------------------------------------------------------------------------------

shutil.rmtree(results, ignore_errors=True)
results.mkdir(parents=True)
ir_summary = results / "ir_peak.log"
ir_summary.write_text("\n".join(report[:verdict + 1]) + "\n")
shutil.copystat(summary, ir_summary)

command = [sys.executable, str(Path(__file__).with_name("drop_map.py")), "--def", str(final_def),
           "--summary", str(ir_summary), "--out", str(results / "drop_map.png"), *map(str, voltages)]
with open(results / "drop_map.txt", "w") as log, subprocess.Popen(command, stdout=subprocess.PIPE, text=True) as job:
    for line in job.stdout:
        print(line, end="", flush=True)
        log.write(line)
if job.returncode:
    fail("the drop map failed, so no results are left")
drawn = re.search(r"^drawn: ([^,]*),", (results / "drop_map.txt").read_text(), re.M)
if not drawn:
    fail(f"{results / 'drop_map.txt'} names no drawn workload and rail")

# ------------------------------------------------------------------------------
# Sign-off drop and power
# ------------------------------------------------------------------------------

# The run must have signed off the GDS of the views, or its figures are of
# another layout
try:
    signoff = json.loads(signoff_report.read_text())
    ir, power = signoff["checks"]["ir"], signoff["checks"]["power"]
    rails = {item["name"].partition("/")[2]: item for item in ir["items"] if item["name"].startswith("drop/")}
    total_mw = float(signoff["figures"]["power_mw"])
    signed = {name: digest for name, digest in signoff["inputs"].items() if name.endswith(".gds")}
    basis = next((item["text"] for item in power["items"] if item["name"] == "total"), "")
    run_verdict, ir_status, power_status = signoff["verdict"], ir["status"], power["status"]
    notes = ir.get("notes", [])
except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
    fail(f"cannot read the drop and power of {signoff_report}: {error!r}")
if sorted(rails) != sorted(RAILS) or ir_status != "pass" or power_status != "pass":
    fail(f"{signoff_report} does not pass the drop of VDD and VSS and the power")
digest = sha256(views_gds)
if set(signed.values()) != {digest}:
    signed_text = ", ".join(f"{name} (sha256 {value})" for name, value in signed.items()) or "no GDS"
    fail(f"{signoff_run} signed off {signed_text}, not the GDS of {views_gds} (sha256 {digest})")

written = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(signoff_report.stat().st_mtime))
text = [f"Sign-off drop and power of the run {signoff_run}", "",
        f"report   {signoff_report}, written {written}",
        f"verdict  {run_verdict} for the run, {ir_status} for the drop, {power_status} for the power",
        f"layout   GDS of sha256 {digest}, that of {views_gds}", "",
        "rail  status  drop"]
text += [f"{rail:<5} {rails[rail]['status']:<7} {rails[rail]['text']}" for rail in RAILS]
text += ["", f"power    {total_mw:.1f} mW, {basis}"]
text += [f"note     {note}" for note in notes]
(results / "signoff_drop.txt").write_text("\n".join(text) + "\n")
print("\n".join(text))

# ------------------------------------------------------------------------------
# Solve and simulation logs
# ------------------------------------------------------------------------------

for workload in WORKLOADS:
    shutil.copy2(ir_peak / workload / "ir_peak.log", results / f"ir_peak_{workload}.log")
for path in [scan_log, *mbist_logs]:
    shutil.copy2(path, results / path.name)

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

def entry(name):
    """Contents, make target and run folder of a file of the hand-off."""
    part = name.removeprefix(f"{args.top}_").rsplit(".", 1)[0]
    views = {f"{args.top}.gds": "layout (GDS)", f"{args.top}.lef": "abstract (LEF)",
             f"{args.top}.v": "netlist of the final layout"}
    if name in views:
        return views[name], "handoff", args.eco
    for suffix, what in ((".lib", "timing view, {} corner (Liberty)"), (".spef", "parasitics, {} corner (SPEF)"),
                         (".sdc", "constraints, {} mode (SDC)")):
        if name.startswith(f"{args.top}_") and name.endswith(suffix):
            return what.format(part), "handoff", args.eco
    return {
        "results/signoff_drop.txt":    ("sign-off drop per rail, power", "handoff-results", str(signoff_run)),
        "results/drop_map.png":        (f"drop map of {drawn[1]}", "handoff-results", str(ir_peak)),
        "results/drop_map.txt":        ("worst drop per workload and rail", "handoff-results", str(ir_peak)),
        "results/ir_peak.log":         ("own drop and current density", "check-ir-peak", str(summary)),
        "results/ir_peak_imaging.log": ("grid solve, imaging window", "check-ir-peak", str(ir_peak / "imaging")),
        "results/ir_peak_mbist.log":   ("grid solve, MBIST all-write", "check-ir-peak", str(ir_peak / "mbist")),
        "results/scan_shift.log":      ("netlist scan shift, 16 chains", "check-scan-shift", str(scan_log.parent)),
        "results/mbist_0000.log":      ("netlist MBIST, every macro good", "check-mbist", str(mbist_logs[0].parent)),
        "results/mbist_0200.log":      ("netlist MBIST, macro 9 corrupted", "check-mbist", str(mbist_logs[1].parent)),
    }.get(name)


commit = run(["git", "rev-parse", "HEAD"]).strip()
changed = run(["git", "status", "--porcelain"]).splitlines()
listed_on = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime())
manifest = [f"Hand-off of {args.top}, release {args.release}, listed on {listed_on} at commit {commit}"]
if args.ident in SHARED_MARKS:
    manifest += [f"Part {args.part}, revision {args.revision}."]
    manifest += [f"Releases {SHARED_MARKS[args.ident]} share the marks IDENT {args.ident} and IDCODE {args.idcode}: "
                 "the release number", "above and the data sheet tell them apart."]
else:
    manifest += [f"Part {args.part}, revision {args.revision}, marks IDENT {args.ident} and IDCODE {args.idcode}."]
if changed:
    manifest += ["The work tree differs from that commit in these files:"] + [f"    {line}" for line in changed]
manifest += ["Written is the time of the file, or of the run that it was copied from. Commit then is the newest",
             "commit before that time. The runs record no commit of their own and may have run on a changed tree.",
             "", ROW.format("file", "contents", "target", "run", "written", "commit then")]

listed = []
for path in sorted(handoff.iterdir()) + sorted(results.iterdir()):
    name = path.relative_to(handoff).as_posix()
    if name in ("results", "results/MANIFEST.txt"):
        continue
    found = entry(name) if path.is_file() else None
    if not found:
        fail(f"the manifest has no entry for {name}")
    what, target, folder = found
    mtime = int(path.stat().st_mtime)
    then = run(["git", "log", "-1", "--format=%h", f"--before=@{mtime}"]).strip()
    manifest.append(ROW.format(name, what, f"make {target}", folder,
                               time.strftime("%Y-%m-%d %H:%M", time.gmtime(mtime)), then))
    listed.append(name)

manifest += ["", f"sha256, to check with sha256sum -c in {handoff}:"]
manifest += [f"{sha256(handoff / name)}  {name}" for name in listed]
(results / "MANIFEST.txt").write_text("\n".join(manifest) + "\n")
print("\n".join(manifest))
