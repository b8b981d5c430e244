# ==============================================================================
# test_grades.py               Design descriptions and clocks of both grades
# ==============================================================================

import copy
import json
import os
import re
import tomllib

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Level, design description, grade file and mode files of each grade
GRADES = {
    "tfm":    ("design.json",    "constraints/grade_115.tcl", ["constraints/func.sdc", "constraints/mbist.sdc"]),
    "tfm135": ("design135.json", "constraints/grade_135.tcl", ["constraints/func135.sdc", "constraints/mbist135.sdc"]),
}


def read_json(name):
    with open(os.path.join(ROOT, name)) as handle:
        return json.load(handle)


def limit_period(level):
    with open(os.path.join(ROOT, "signoff", f"{level}.limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)
    periods = [clock["period_ns"] for clock in limits["timing"]["clock"]
               if clock["name"] == "clk" and "func" in clock["modes"]]
    assert len(periods) == 1, f"{level} limits give {len(periods)} func periods of clk"
    return periods[0]


def grade_period(path):
    with open(os.path.join(ROOT, path)) as handle:
        values = re.findall(r"^set clk_period\s+([0-9.]+)\s*$", handle.read(), flags=re.M)
    assert len(values) == 1, f"{path} sets clk_period {len(values)} times"
    return float(values[0])


def differences(base, grade):
    """Keys in which a grade's description differs from the 115 MHz one, beside
    the clk period and the flow's mode file."""
    base, grade = copy.deepcopy(base), copy.deepcopy(grade)
    for description in (base, grade):
        description["clocks"][0].pop("period_ns", None)
        description["clocks"][0].pop("target_ns", None)
        description["flow"].pop("sdc", None)
    return sorted(key for key in set(base) | set(grade) if base.get(key) != grade.get(key))


@pytest.mark.parametrize("level", GRADES)
def test_periods_agree(level):
    design, grade_file, modes = GRADES[level]
    description = read_json(design)
    clk = description["clocks"][0]
    assert clk["port"] == "clk"
    period = limit_period(level)
    assert clk["period_ns"] == period
    assert clk["target_ns"] == period
    assert grade_period(grade_file) == period
    assert description["flow"]["sdc"] == modes[:1]
    for mode in modes:
        with open(os.path.join(ROOT, mode)) as handle:
            text = handle.read()
        assert f"source {grade_file}" in text, f"{mode} does not source {grade_file}"


def test_descriptions_alike():
    assert differences(read_json("design.json"), read_json("design135.json")) == []


def test_descriptions_alike_fails_on_other_sources():
    grade = read_json("design135.json")
    grade["files"] = grade["files"][:-1]
    assert differences(read_json("design.json"), grade) == ["files"]


# ------------------------------------------------------------------------------
# Deep-capture level
# ------------------------------------------------------------------------------

def deep_faults(base, deep):
    """What in the deep level's description breaks the depth contract against
    the 115 MHz one. The bench may run other tests at its own level."""
    faults = []
    if deep["top"] != "tfm_deep_top":
        faults.append("top")
    if deep["files"] != base["files"] + ["rtl/tfm_deep_top.sv"]:
        faults.append("files")
    if deep["macros"] != ["RM_IHPSG13_1P_1024x64_c2_bm_bist"]:
        faults.append("macros")
    if deep["bench"].get("defines") != ["TFM_DEEP"]:
        faults.append("defines")
    if (deep["bench"]["top"], deep["bench"]["files"]) != (base["bench"]["top"], base["bench"]["files"]):
        faults.append("bench sources")
    others = sorted(key for key in set(base) | set(deep)
                    if key not in ("top", "files", "macros", "bench") and base.get(key) != deep.get(key))
    return faults + others


def test_deep_level_description():
    deep = read_json("design_deep.json")
    assert deep_faults(read_json("design.json"), deep) == []
    period = limit_period("tfm_deep")
    assert deep["clocks"][0]["period_ns"] == deep["clocks"][0]["target_ns"] == period
    assert grade_period("constraints/grade_115.tcl") == period


def test_deep_level_description_fails_on_base_bench():
    deep = read_json("design_deep.json")
    deep["bench"].pop("defines")
    deep["files"] = deep["files"][:-1]
    assert deep_faults(read_json("design.json"), deep) == ["files", "defines"]


@pytest.mark.parametrize("design", ["design.json", "design135.json"])
def test_base_levels_have_no_bench_define(design):
    description = read_json(design)
    assert description["top"] == "tfm_top"
    assert description["bench"].get("defines", []) == []
