# SLVT share tests

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "slvt_share.py"

# A leaf module used twice under the top, so that its cells count twice
NETLIST = """\
module leaf (a, y);
 input a;
 output y;
 wire n;
 INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n));
 BUFx2_ASAP7_75t_R u_second (.A(n), .Y(y));
endmodule

module top (a, y);
 input a;
 output y;
 wire [2:0] n;
 leaf u_leaf_0 (.a(a), .y(n[0]));
 leaf u_leaf_1 (.a(n[0]), .y(n[1]));
 INVx2_ASAP7_75t_L \\u_escaped/inverter  (.A(n[1]), .Y(n[2]));
 {cell} u_last (.A(n[2]), .Y(y));
 fakeram_256x128 u_ram (.clk(a));
endmodule
"""

DEF = """\
VERSION 5.8 ;
DESIGN placed ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS {count} ;
    - u_one BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_two INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_three {cell} + PLACED ( 0 0 ) N ;
    - u_four NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_port0 dedup_port + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
"""


def run(*paths):
    command = [sys.executable, str(SCRIPT), *map(str, paths)]
    print("running", " ".join(command[1:]))
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def counts(output):
    return {match.group(1): int(match.group(2))
            for match in re.finditer(r"^slvt:   (\w+)\s+(\d+)\s", output, re.M)}


def test_netlist_over_the_limit_fails(tmp_path):
    path = tmp_path / "top.v"
    path.write_text(NETLIST.replace("{cell}", "BUFx2_ASAP7_75t_R"))
    result = run(path)
    assert result.returncode == 1
    assert counts(result.stdout) == {"RVT": 3, "LVT": 1, "SLVT": 2, "SRAM": 0}
    assert "slvt: left out 0 physical-only cells, 1 fakeram_256x128" in result.stdout
    assert "slvt: FAIL top SLVT share 33.3% against a limit of 25%" in result.stdout
    assert result.stdout.splitlines()[-1] == "slvt: 0 passed, 1 failed"


def test_netlist_under_the_limit_passes(tmp_path):
    path = tmp_path / "top.v"
    path.write_text(NETLIST.replace("{cell}", "BUFx2_ASAP7_75t_SL").replace("INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_R"))
    result = run(path)
    assert result.returncode == 0
    assert counts(result.stdout) == {"RVT": 4, "LVT": 1, "SLVT": 1, "SRAM": 0}
    assert "slvt: PASS top SLVT share 16.7% against a limit of 25%" in result.stdout
    assert result.stdout.splitlines()[-1] == "slvt: 1 passed, 0 failed"


def test_def_over_the_limit_fails(tmp_path):
    path = tmp_path / "placed.def"
    path.write_text(DEF.replace("{count}", "7").replace("{cell}", "XOR2x2_ASAP7_75t_SL"))
    result = run(path)
    assert result.returncode == 1
    assert counts(result.stdout) == {"RVT": 1, "LVT": 1, "SLVT": 2, "SRAM": 0}
    assert "slvt: left out 2 physical-only cells, 1 dedup_port" in result.stdout
    assert "slvt: FAIL placed SLVT share 50.0% against a limit of 25%" in result.stdout


def test_def_at_the_limit_passes(tmp_path):
    path = tmp_path / "placed.def"
    path.write_text(DEF.replace("{count}", "7").replace("{cell}", "XOR2x2_ASAP7_75t_R"))
    result = run(path)
    assert result.returncode == 0
    assert "slvt: PASS placed SLVT share 25.0% against a limit of 25%" in result.stdout


def test_each_file_is_judged(tmp_path):
    passing = tmp_path / "passing.def"
    passing.write_text(DEF.replace("{count}", "7").replace("{cell}", "XOR2x2_ASAP7_75t_R"))
    failing = tmp_path / "failing.def"
    failing.write_text(DEF.replace("{count}", "7").replace("{cell}", "XOR2x2_ASAP7_75t_SL"))
    result = run(passing, failing)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "slvt: 1 passed, 1 failed"


def test_no_cells_fails(tmp_path):
    path = tmp_path / "empty.v"
    path.write_text("module empty (a);\n input a;\n fakeram_256x128 u_ram (.clk(a));\nendmodule\n")
    result = run(path)
    assert result.returncode == 1
    assert "holds no standard cell" in result.stdout


def test_short_component_list_fails(tmp_path):
    path = tmp_path / "placed.def"
    path.write_text(DEF.replace("{count}", "9").replace("{cell}", "XOR2x2_ASAP7_75t_R"))
    result = run(path)
    assert result.returncode == 1
    assert "declares 9 components and lists 7" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(tmp_path / "missing.v")
    assert result.returncode == 1
    assert "does not exist" in result.stdout
