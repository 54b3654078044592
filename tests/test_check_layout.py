# Layout target check tests

import importlib.util
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_layout.py"
CASES = ROOT / "tests" / "cases" / "layout"
CHECKS = {
    "port": ["utilization", "utilization setting", "pin sides", "chains", "routing layers"],
    "top": ["utilization", "keep-outs", "pin sides", "macro orientation", "partition placement", "chains",
            "routing layers"],
}
FILES = {"port": ("port.def", "port.mk"), "top": ("top.def", "top.mk")}


def run(level, def_file, config):
    command = [sys.executable, str(SCRIPT), "--level", level, "--def", str(def_file), "--config", str(config),
               "--lef-dir", str(CASES / "lef")]
    if level == "top":
        command += ["--lef", str(CASES / "dedup_port.lef")]
    print("running", " ".join(command[1:]))
    # Leave FLOW_HOME empty so that the cases see no platform defaults
    result = subprocess.run(command, capture_output=True, text=True, timeout=120,
                            env={**os.environ, "PROJECT_ROOT": str(ROOT), "FLOW_HOME": ""})
    print(result.stdout, result.stderr)
    return result


def statuses(output):
    found = {}
    for line in output.splitlines():
        if line.startswith((" ", "check_layout:")) or not line.strip():
            continue
        found[line[:20].strip()] = line.rsplit(None, 1)[-1]
    return found


def broken_copy(tmp_path, level, changes, target="def"):
    def_name, config_name = FILES[level]
    paths = {"def": tmp_path / def_name, "config": tmp_path / config_name}
    shutil.copy(CASES / def_name, paths["def"])
    shutil.copy(CASES / config_name, paths["config"])
    text = paths[target].read_text()
    for pattern, replacement in changes:
        text, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
        assert count == 1, f"{pattern} is not in {paths[target].name}"
    paths[target].write_text(text)
    return paths["def"], paths["config"]


# Load the script as a module for the settings tests
def load_script():
    spec = importlib.util.spec_from_file_location("check_layout", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.mark.parametrize("level", ["port", "top"])
def test_good_layout_passes(level):
    def_name, config_name = FILES[level]
    result = run(level, CASES / def_name, CASES / config_name)
    assert result.returncode == 0
    assert statuses(result.stdout) == {check: "PASS" for check in CHECKS[level]}


BREAKS = [
    ("pin on the wrong edge", "port", "def", [(r"(- sig_valid .*?PLACED \( 576 )5358", r"\g<1>42")], "pin sides"),
    ("clock pin off the middle", "top", "def", [(r"(- clk_core .*?PLACED \( 42 )59000", r"\g<1>70000")], "pin sides"),
    ("bank with the wrong orientation", "top", "def",
     [(r"(u_bank_a\.u_ram fakeram_256x128 \+ FIXED \( \d+ 44000 \) )FN", r"\g<1>N")], "macro orientation"),
    ("cell inside a halo", "top", "def",
     [(r"(stage_q\\\[0\\\]\$_DFF_P_ SDFHx1_ASAP7_75t_R \+ PLACED \( 14000 )61400", r"\g<1>63200")], "keep-outs"),
    ("utilization out of band", "port", "def", [(r"DO 60 BY 12", "DO 60 BY 9")], "utilization"),
    ("utilization setting off target", "port", "config", [(r"CORE_UTILIZATION = 58", "CORE_UTILIZATION = 65")],
     "utilization setting"),
    ("non-scan flop", "port", "def",
     [(r"(beat_q\\\[2\\\]\$_DFF_P_) SDFHx1_ASAP7_75t_R", r"\g<1> DFFHQNx1_ASAP7_75t_R"),
      (r" \( u_input/beat_q\\\[2\\\]\$_DFF_P_ SI \)", ""),
      (r" \( u_input/beat_q\\\[2\\\]\$_DFF_P_ SE \)", "")], "chains"),
    ("chain end missing", "port", "def", [(r" \( PIN scan_out_core \)", "")], "chains"),
    ("wire on M8", "port", "def", [(r"NEW M3 ", "NEW M8 ")], "routing layers"),
    ("routing layer setting", "port", "config", [(r"MAX_ROUTING_LAYER = M6", "MAX_ROUTING_LAYER = M7")],
     "routing layers"),
    ("channel too wide", "top", "def", [(r"(u_port1 dedup_port \+ FIXED \( )32000", r"\g<1>35000")],
     "partition placement"),
]


@pytest.mark.parametrize("level, target, changes, check", [case[1:] for case in BREAKS],
                         ids=[case[0] for case in BREAKS])
def test_broken_layout_fails(tmp_path, level, target, changes, check):
    def_file, config = broken_copy(tmp_path, level, changes, target)
    result = run(level, def_file, config)
    assert result.returncode == 1
    expected = {name: "PASS" for name in CHECKS[level]}
    expected[check] = "FAIL"
    assert statuses(result.stdout) == expected


def test_missing_def_fails(tmp_path):
    result = run("port", tmp_path / "missing.def", CASES / "port.mk")
    assert result.returncode == 1
    assert statuses(result.stdout) == {"inputs": "FAIL"}


def test_truncated_def_fails(tmp_path):
    text = (CASES / "port.def").read_text()
    (tmp_path / "port.def").write_text(text[: text.index("END NETS")])
    result = run("port", tmp_path / "port.def", CASES / "port.mk")
    assert result.returncode == 1
    assert statuses(result.stdout) == {"inputs": "FAIL"}


def test_unknown_master_cannot_pass(tmp_path):
    def_file, config = broken_copy(tmp_path, "port", [(r"BUFx2_ASAP7_75t_R", "BUFx9_ASAP7_75t_R")])
    result = run("port", def_file, config)
    assert result.returncode == 1
    line = next(line for line in result.stdout.splitlines() if line.startswith("utilization "))
    assert "cannot run" in line and line.endswith("FAIL")


def test_missing_setting_cannot_pass(tmp_path):
    def_file, config = broken_copy(tmp_path, "top", [(r"export PLACE_DENSITY = 0.60\n", "")], "config")
    result = run("top", def_file, config)
    assert result.returncode == 1
    assert statuses(result.stdout)["utilization"] == "FAIL"


def test_flow_settings_meet_targets():
    module = load_script()
    port = module.Config(ROOT / "flow" / "dedup_port" / "config.mk")
    top = module.Config(ROOT / "flow" / "dedup_top" / "config.mk")
    assert port.get("MAX_ROUTING_LAYER") == "M6"
    assert top.get("MAX_ROUTING_LAYER") == "M7"

    # Read the utilization, pin edges and halo the way the placed checks do
    port_checker = module.Checker("port", None, None, port)
    figure, faults = port_checker.utilization_setting()
    print("utilization setting", figure)
    assert faults == []
    assert port_checker.partition_edges() == ("south", "north")
    halo_x, halo_y, source = module.Checker("top", None, None, top).halo()
    print("halo", halo_x, halo_y, source)
    assert halo_x >= 0 and halo_y >= 0
    assert float(top.get("TOP_PARTITION_CHANNEL")) <= module.PARTITION_CHANNEL
