# Spare cell coverage tests

import os
import random
import re
import subprocess
import sys
import tempfile
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "spare_coverage.tcl"
CASES = ROOT / "tests" / "cases" / "spare"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [LEF_DIR / "asap7_tech_1x_201209.lef", LEF_DIR / "asap7sc7p5t_28_R_1x_220121a.lef"]
SRAM_LEF = LEF_DIR / "fakeram7_64x21.lef"
INV = "INVx1_ASAP7_75t_R"
NAND = "NAND2xp5_ASAP7_75t_R"
NOR = "NOR2xp33_ASAP7_75t_R"
KIND = re.compile(r"^spare_coverage: (\S+) (\d+) spares, farthest (\S+) um \((\S+)\)$")


def layout_tool():
    tool = os.environ.get("LAYOUT_TOOL", "")
    assert tool, "LAYOUT_TOOL is not set"
    assert os.access(tool, os.X_OK), f"LAYOUT_TOOL {tool} cannot be run"
    return tool


# Run the check on a case with the usual settings, where None drops a setting
def run(case, lefs=LEFS, **changes):
    for lef in lefs:
        assert Path(lef).is_file(), f"missing LEF {lef}"
    settings = {"SPARE_DEF": str(CASES / case), "SPARE_LEFS": " ".join(map(str, lefs)),
                "SPARE_KINDS": f"{INV} {NAND}", "SPARE_RADIUS": "20", "SPARE_SHARE": "10"}
    settings.update(changes)
    settings = {name: value for name, value in settings.items() if value is not None}
    environment = {name: value for name, value in os.environ.items() if not name.startswith("SPARE_")}
    environment.update(settings)
    print("running", " ".join(f"{name}={value}" for name, value in settings.items()))
    result = subprocess.run([layout_tool(), "-exit", str(SCRIPT)], env=environment, cwd=ROOT,
                            capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result


def kinds(output):
    return {match[1]: match.groups()[1:] for match in map(KIND.match, output.splitlines()) if match}


def last_line(result):
    return result.stdout.splitlines()[-1]


# Cases

def test_covered_level_passes():
    result = run("pass.def")
    assert result.returncode == 0
    assert "spare_coverage: read dedup_port from pass.def, 16 instances" in result.stdout
    assert ("spare_coverage: 10 logic cells, 6 spares with prefix spare_, 0 other instances (fill, taps, blocks)"
            in result.stdout)
    assert kinds(result.stdout) == {INV: ("2", "16.956", "u_match_1"), NAND: ("2", "17.145", "u_match_1")}
    assert ("spare_coverage: spare area 0.29160 um2 in 6 spares, logic area 1.45800 um2 in 10 cells, share 20.000 %"
            in result.stdout)
    assert last_line(result) == "spare_coverage: PASS 2 kinds within 20 um, share 20.000 % against 10 %"


def test_far_kind_fails():
    result = run("far_cell.def")
    assert result.returncode == 1
    assert kinds(result.stdout) == {INV: ("2", "16.956", "u_match_1"), NAND: ("1", "43.551", "u_dedup_reg_1")}
    assert "share 16.000 %" in result.stdout
    assert last_line(result) == f"spare_coverage: FAIL {NAND} reaches 43.551 um at u_dedup_reg_1, beyond 20 um"


def test_used_spare_is_logic():
    result = run("used_spare.def")
    assert result.returncode == 1
    assert ("spare_coverage: 11 logic cells, 5 spares with prefix spare_, 0 other instances (fill, taps, blocks)"
            in result.stdout)
    assert "spare_coverage: 1 spares in use, counted as logic: spare_nand_1" in result.stdout
    assert kinds(result.stdout) == {INV: ("2", "16.956", "u_match_1"), NAND: ("1", "43.551", "u_dedup_reg_1")}
    assert "share 15.385 %" in result.stdout
    assert last_line(result) == f"spare_coverage: FAIL {NAND} reaches 43.551 um at u_dedup_reg_1, beyond 20 um"


def test_kind_without_spare_fails():
    result = run("pass.def", SPARE_KINDS=f"{INV} {NAND} {NOR}")
    assert result.returncode == 1
    assert f"spare_coverage: {NOR} 0 spares, farthest - um (-)" in result.stdout
    assert kinds(result.stdout)[NAND] == ("2", "17.145", "u_match_1")
    assert last_line(result) == f"spare_coverage: FAIL no spare of {NOR}"


def test_share_below_minimum_fails():
    result = run("pass.def", SPARE_SHARE="25")
    assert result.returncode == 1
    assert last_line(result) == "spare_coverage: FAIL share 20.000 % is below 25 %"

    # Take a share equal to the minimum
    result = run("pass.def", SPARE_SHARE="20")
    assert result.returncode == 0
    assert last_line(result) == "spare_coverage: PASS 2 kinds within 20 um, share 20.000 % against 20 %"


def test_level_without_logic_fails():
    result = run("no_logic.def", lefs=LEFS + [SRAM_LEF])
    assert result.returncode == 1
    assert ("spare_coverage: 0 logic cells, 3 spares with prefix spare_, 5 other instances (fill, taps, blocks)"
            in result.stdout)
    assert last_line(result) == "spare_coverage: FAIL no logic cells in dedup_port"


def test_far_fill_tap_and_decap_are_not_logic():
    result = run("far_fill.def")
    assert result.returncode == 0
    assert "10 logic cells, 6 spares with prefix spare_, 5 other instances" in result.stdout
    assert kinds(result.stdout) == {INV: ("2", "16.956", "u_match_1"), NAND: ("2", "17.145", "u_match_1")}
    assert "logic area 1.45800 um2 in 10 cells, share 20.000 %" in result.stdout


def test_far_block_is_not_logic():
    result = run("far_block.def", lefs=LEFS + [SRAM_LEF])
    assert result.returncode == 0
    assert "10 logic cells, 6 spares with prefix spare_, 1 other instances" in result.stdout
    assert kinds(result.stdout) == {INV: ("2", "16.956", "u_match_1"), NAND: ("2", "17.145", "u_match_1")}
    assert "logic area 1.45800 um2 in 10 cells, share 20.000 %" in result.stdout


def test_spare_without_prefix_is_logic():
    result = run("unprefixed.def")
    assert result.returncode == 1
    assert "11 logic cells, 6 spares with prefix spare_, 0 other instances" in result.stdout
    assert kinds(result.stdout) == {INV: ("2", "32.670", "eco_spare_inv_2"), NAND: ("2", "32.481", "eco_spare_inv_2")}
    assert "spare area 0.29160 um2 in 6 spares, logic area 1.50174 um2 in 11 cells, share 19.417 %" in result.stdout
    assert last_line(result) == (f"spare_coverage: FAIL {INV} reaches 32.670 um at eco_spare_inv_2, beyond 20 um, "
                                 f"{NAND} reaches 32.481 um at eco_spare_inv_2, beyond 20 um")


def test_distance_runs_between_centres():
    # Centres are 5.994 um apart across and 1.350 um up, where the origins are 5.400 um and 1.350 um apart
    result = run("centre.def", SPARE_KINDS=INV, SPARE_RADIUS="7.344")
    assert result.returncode == 0
    assert kinds(result.stdout) == {INV: ("1", "7.344", "u_dedup_reg_0")}
    assert "spare area 0.04374 um2 in 1 spares, logic area 0.36450 um2 in 1 cells, share 12.000 %" in result.stdout

    result = run("centre.def", SPARE_KINDS=INV, SPARE_RADIUS="7.343")
    assert result.returncode == 1
    assert last_line(result) == f"spare_coverage: FAIL {INV} reaches 7.344 um at u_dedup_reg_0, beyond 7.343 um"


def test_unplaced_instance_fails():
    result = run("unplaced.def")
    assert result.returncode == 1
    assert last_line(result) == "spare_coverage: FAIL u_late_0 is not placed"


def test_prefix_setting():
    result = run("pass.def", SPARE_PREFIX="u_")
    assert result.returncode == 1
    assert "6 logic cells, 10 spares with prefix u_, 0 other instances" in result.stdout
    assert kinds(result.stdout) == {INV: ("1", "41.958", "spare_tielo_1"), NAND: ("0", "-", "-")}
    assert "share 500.000 %" in result.stdout
    assert last_line(result) == (f"spare_coverage: FAIL {INV} reaches 41.958 um at spare_tielo_1, beyond 20 um, "
                                 f"no spare of {NAND}")


def test_report_table():
    with tempfile.TemporaryDirectory() as folder:
        report = Path(folder) / "spares.tsv"
        result = run("pass.def", SPARE_KINDS=f"{INV} {NAND} {NOR}", SPARE_REPORT=str(report))
        assert result.returncode == 1
        assert f"spare_coverage: wrote {report}" in result.stdout
        assert report.read_text() == (f"{INV}\t2\t16.956\tu_match_1\n{NAND}\t2\t17.145\tu_match_1\n"
                                      f"{NOR}\t0\t-\t-\n")


def test_database_input():
    with tempfile.TemporaryDirectory() as folder:
        database = Path(folder) / "pass.odb"
        script = Path(folder) / "write.tcl"
        script.write_text("".join(f"read_lef {lef}\n" for lef in LEFS) +
                          f"read_def {CASES / 'pass.def'}\nwrite_db {database}\n")
        subprocess.run([layout_tool(), "-exit", str(script)], check=True, capture_output=True, timeout=120)
        result = run("pass.def", SPARE_DEF=None, SPARE_LEFS=None, SPARE_DB=str(database))
        assert result.returncode == 0
        assert "spare_coverage: read dedup_port from pass.odb, 16 instances" in result.stdout
        assert kinds(result.stdout) == {INV: ("2", "16.956", "u_match_1"), NAND: ("2", "17.145", "u_match_1")}


# Settings and inputs

def test_missing_setting_fails():
    for name in ("SPARE_KINDS", "SPARE_RADIUS", "SPARE_SHARE"):
        result = run("pass.def", **{name: None})
        assert result.returncode == 1
        assert last_line(result) == f"spare_coverage: FAIL {name} is not set"

    result = run("pass.def", SPARE_DEF=None)
    assert result.returncode == 1
    assert last_line(result) == "spare_coverage: FAIL neither SPARE_DB nor SPARE_DEF is set"

    result = run("pass.def", SPARE_LEFS=" ")
    assert result.returncode == 1
    assert last_line(result) == "spare_coverage: FAIL SPARE_DEF is set without SPARE_LEFS"


def test_malformed_setting_fails():
    for value in ("20um", "0", "-3"):
        result = run("pass.def", SPARE_RADIUS=value)
        assert result.returncode == 1
        assert last_line(result) == f"spare_coverage: FAIL SPARE_RADIUS must be a distance in um above 0, not '{value}'"

    result = run("pass.def", SPARE_SHARE="ten")
    assert result.returncode == 1
    assert last_line(result) == "spare_coverage: FAIL SPARE_SHARE must be a share in percent of 0 or more, not 'ten'"

    result = run("pass.def", SPARE_KINDS=f"{INV} {NAND} {INV}")
    assert result.returncode == 1
    assert last_line(result) == f"spare_coverage: FAIL SPARE_KINDS names {INV} twice"

    result = run("pass.def", SPARE_KINDS=f"{INV} INVx9_ASAP7_75t_R")
    assert result.returncode == 1
    assert last_line(result) == "spare_coverage: FAIL SPARE_KINDS names INVx9_ASAP7_75t_R, which no library holds"


def test_unreadable_def_fails():
    with tempfile.TemporaryDirectory() as folder:
        missing = Path(folder) / "missing.def"
        result = run("pass.def", SPARE_DEF=str(missing))
        assert result.returncode == 1
        assert last_line(result) == f"spare_coverage: FAIL cannot read {missing}"


def test_error_in_reader_ends_nonzero():
    result = run("bad.def")
    assert result.returncode != 0
    assert "spare_coverage: read " not in result.stdout
    assert "spare_coverage: PASS" not in result.stdout


def test_error_in_script_ends_nonzero():
    with tempfile.TemporaryDirectory() as folder:
        result = run("pass.def", SPARE_REPORT=str(Path(folder) / "missing" / "spares.tsv"))
        assert result.returncode != 0
        assert kinds(result.stdout)[INV] == ("2", "16.956", "u_match_1")
        assert "spare_coverage: PASS" not in result.stdout
        assert "spare_coverage: wrote" not in result.stdout


# Size of the top

def test_top_sized_level_is_quick_and_exact():
    widths = {INV: 162, NAND: 216, "AO22x1_ASAP7_75t_R": 486, "SDFHx1_ASAP7_75t_R": 1350}
    generator = random.Random(13)
    components = []
    logic = []
    spares = []
    for index in range(140000):
        master = generator.choice(list(widths))
        x = 54 * generator.randrange(2190)
        y = 270 * generator.randrange(440)
        name = f"u_{index}"
        if index % 2000 == 0:
            name = f"spare_{index}"
            master = INV
        components.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;\n")
        centre = (2 * x + widths[master], 2 * y + 270)
        (spares if name.startswith("spare_") else logic).append((name, centre))
    with tempfile.TemporaryDirectory() as folder:
        design = Path(folder) / "top.def"
        design.write_text(f"VERSION 5.8 ;\nDESIGN dedup_top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                          f"DIEAREA ( 0 0 ) ( 120000 118800 ) ;\nCOMPONENTS {len(components)} ;\n"
                          + "".join(components) + "END COMPONENTS\nEND DESIGN\n")
        start = time.monotonic()
        result = run("pass.def", SPARE_DEF=str(design), SPARE_KINDS=INV, SPARE_RADIUS="100", SPARE_SHARE="0")
        elapsed = time.monotonic() - start
    print(f"test_spare_coverage: {len(logic)} logic cells and {len(spares)} spares in {elapsed:.1f} s")
    assert result.returncode == 0
    assert elapsed < 30

    # Find the farthest cell by comparing every pair
    centres = [centre for _, centre in spares]
    farthest, cell = -1, None
    for name, (x, y) in logic:
        distance = min(abs(x - spare_x) + abs(y - spare_y) for spare_x, spare_y in centres)
        if distance > farthest:
            farthest, cell = distance, name
    assert kinds(result.stdout) == {INV: (str(len(spares)), f"{farthest / 2000:.3f}", cell)}


if __name__ == "__main__":
    tests = [(name, test) for name, test in list(globals().items()) if name.startswith("test_") and callable(test)]
    failed = []
    for name, test in tests:
        print(f"test_spare_coverage: {name}", flush=True)
        try:
            test()
        except Exception:
            traceback.print_exc(file=sys.stdout)
            failed.append(name)
            print(f"test_spare_coverage: {name} FAIL", flush=True)
        else:
            print(f"test_spare_coverage: {name} PASS", flush=True)
    print(f"test_spare_coverage: {len(tests) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)
