# Hand-off read-back tests

import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "handoff"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SLOW_LIBS = sorted(str(path) for path in (FLOW_HOME / "platforms/asap7/lib/NLDM").glob(
    "asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*"))


@pytest.fixture
def handoff(tmp_path):
    """Give a folder with the small block's constraints and the routed figures they are compared with."""
    views = tmp_path / "views"
    views.mkdir()
    shutil.copy(CASE / "dedup_top.lef", views)
    shutil.copy(CASE / "dedup_top_slow.lib", views)
    shutil.copy(CASE / "dedup_top_func_slow.sdc", tmp_path)
    work = tmp_path / "work" / "func_slow"
    work.mkdir(parents=True)
    shutil.copy(CASE / "handoff_slack.txt", work)
    return tmp_path


def edit(folder, name, old, new):
    """Replace one piece of text in a file of the case, which must hold it."""
    path = folder / name
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def read_back(folder, unconstrained="tie_out"):
    """Read the constraints back through the make rule, and give its status and output."""
    report = folder / "work" / "func_slow" / "readback.txt"
    result = subprocess.run(
        ["make", "--no-print-directory", str(report), f"HANDOFF_DIR={folder}", f"HANDOFF_VIEWS={folder / 'views'}",
         f"HANDOFF_WORK={folder / 'work'}", f"HANDOFF_UNCONSTRAINED={unconstrained}", "THREADS=2"],
        cwd=ROOT, capture_output=True, text=True, timeout=300)
    log = report.parent / "readback.log"
    output = result.stdout + result.stderr + (log.read_text() if log.exists() else "")
    print(output)
    return result.returncode, output


def test_good_set_passes(handoff):
    status, output = read_back(handoff)
    assert status == 0
    assert "readback: PASS dedup_top_func_slow.sdc on the views" in output
    assert "4 ports timed, 1 held by case analysis (scan_en), 1 unconstrained as listed" in output
    lines = (handoff / "work" / "func_slow" / "readback.txt").read_text().splitlines()
    groups = {" ".join(line.split()[:2]): line.split() for line in lines[1:-1]}
    assert [groups["clk_core inputs"][index] for index in (2, 3, 5)] == ["3", "460.0", "30.0"]
    assert [groups["clk_core outputs"][index] for index in (2, 3, 5)] == ["1", "500.0", "200.0"]


def test_misspelt_port_fails(handoff):
    edit(handoff, "dedup_top_func_slow.sdc", "[get_ports out_b]\nset_output_delay -clock clk_core -min",
         "[get_ports out_c]\nset_output_delay -clock clk_core -min")
    status, output = read_back(handoff)
    assert status != 0
    assert "readback: FAIL dedup_top_func_slow.sdc drew 1 warnings" in output
    assert "port 'out_c' not found" in output


def test_unlisted_unconstrained_port_fails(handoff):
    edit(handoff, "dedup_top_func_slow.sdc", "[get_ports {in_a data[*]}]", "[get_ports {data[*]}]")
    status, output = read_back(handoff)
    assert status != 0
    assert "leaves 1 ports unconstrained that are not listed: in_a" in output


def test_stale_list_fails(handoff):
    status, output = read_back(handoff, unconstrained="tie_out out_b")
    assert status != 0
    assert "listed ports out_b are timed in dedup_top_func_slow.sdc, so the list is stale" in output


def test_negative_slack_fails(handoff):
    edit(handoff, "dedup_top_func_slow.sdc", "-max 500", "-max 990")
    status, output = read_back(handoff)
    assert status != 0
    assert "FAIL, negative slack" in output


def test_abstract_and_view_disagree(handoff):
    edit(handoff, "views/dedup_top_slow.lib", "pin (tie_out)", "pin (tie_low)")
    status, output = read_back(handoff)
    assert status != 0
    assert "the abstract and the timing view disagree: 1 pins only in the abstract (tie_out), 1 only in the view (tie_low)" \
        in output


def test_missing_view_fails(handoff):
    (handoff / "views" / "dedup_top_slow.lib").unlink()
    status, output = read_back(handoff)
    assert status != 0
    assert f"readback: FAIL missing input {handoff / 'views' / 'dedup_top_slow.lib'}" in output


@pytest.fixture
def small_top(tmp_path):
    """Give the settings that point the generator at the small routed top and its sign-off constraints."""
    constraints = tmp_path / "signoff_func.sdc"
    shutil.copy(CASE / "signoff_func.sdc", constraints)
    return {
        "HANDOFF_DIR": str(tmp_path / "views"),
        "HANDOFF_WORK": str(tmp_path / "work"),
        "HANDOFF_NETLIST": str(CASE / "top.v"),
        "HANDOFF_SPEF": str(CASE / "top.spef"),
        "HANDOFF_LEF": str(CASE / "dedup_top.lef"),
        "HANDOFF_func_CONSTRAINTS": str(constraints),
        "HANDOFF_slow_LIBS": " ".join(SLOW_LIBS),
        "HANDOFF_UNCONSTRAINED": "",
    }


def generate(settings):
    """Write and check the func SDC at the slow corner through the make rules, and give status and output."""
    report = Path(settings["HANDOFF_WORK"]) / "func_slow" / "routed.txt"
    result = subprocess.run(
        ["make", "--no-print-directory", str(report), "THREADS=2",
         *[f"{name}={value}" for name, value in settings.items()]],
        cwd=ROOT, capture_output=True, text=True, timeout=300)
    logs = [report.parent / "sdc.log", report.parent / "routed.log"]
    output = result.stdout + result.stderr + "".join(log.read_text() for log in logs if log.exists())
    print(output)
    return result.returncode, output


def test_generator_reproduces_signoff(small_top):
    assert SLOW_LIBS
    status, output = generate(small_top)
    assert status == 0
    assert "handoff-sdc: PASS dedup_top_func_slow.sdc on the routed top" in output
    sdc = (Path(small_top["HANDOFF_DIR"]) / "dedup_top_func_slow.sdc").read_text()
    commands = "\n".join(line for line in sdc.splitlines() if not line.startswith("#"))
    for word in ("source", "reference_pin", "env(", "clock_tree_built", "set_driving_cell", "set_timing_derate", "if "):
        assert word not in commands
    assert "set_case_analysis 0 [get_ports {scan_en test_mode}]" in sdc
    # The input's numbers must give sign-off's slack less the 0.5 ps margin for the transition at the pin, and
    # the output's may only lose the credit of the shared clock buffer.
    assert "and 0.5 ps more on each side for the transition" in sdc.replace("\n# ", " ")
    lines = (Path(small_top["HANDOFF_WORK"]) / "func_slow" / "routed.txt").read_text().splitlines()
    spread = {" ".join(line.split()[:2]): (float(line.split()[7]), float(line.split()[9])) for line in lines[1:-1]}
    assert -0.7 <= spread["clk_core inputs"][0] <= spread["clk_core inputs"][1] <= -0.35
    assert -10.0 <= spread["clk_core outputs"][0] <= spread["clk_core outputs"][1] <= 0.05


def test_optimistic_number_fails(small_top):
    status, output = generate(small_top)
    assert status == 0
    sdc = Path(small_top["HANDOFF_DIR"]) / "dedup_top_func_slow.sdc"
    text = sdc.read_text()
    line = next(line for line in text.splitlines() if line.startswith("set_input_delay -clock clk_core -max"))
    words = line.split()
    number = words[5] if words[4] in ("-rise", "-fall") else words[4]
    text = text.replace(line, line.replace(f" {number} ", f" {float(number) - 20:.1f} "))
    sdc.write_text(text)
    status, output = generate(small_top)
    assert status != 0
    assert "above sign-off" in output
    assert not sdc.exists()


def test_exception_without_reason_fails(small_top):
    constraints = Path(small_top["HANDOFF_func_CONSTRAINTS"])
    constraints.write_text(constraints.read_text() + "set_false_path -hold -to [get_ports out_b]\n")
    status, output = generate(small_top)
    assert status != 0
    assert "handoff: FAIL func slow, no reason for the exception: set_false_path" in output
    assert not (Path(small_top["HANDOFF_DIR"]) / "dedup_top_func_slow.sdc").exists()
