# Scan chain tracer tests

import json
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "scan_bench.py"
CASE = ROOT / "tests" / "cases" / "scan" / "scan_pair.v"
MODELS = Path(os.environ.get("FLOW_HOME") or "/opt/orfs/flow") / "platforms" / "asap7" / "verilog" / "stdcell"


def run(netlist, *arguments):
    command = [sys.executable, str(SCRIPT), str(netlist), *map(str, arguments)]
    print("running", " ".join(command[1:]))
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


def chains(output):
    rows = {}
    for line in output.splitlines():
        match = re.match(r"scan_bench: (scan_in\S* to scan_out\S*)\s+(\d+)\s+(yes|no)\s+(.*)$", line)
        if match:
            rows[match.group(1)] = (int(match.group(2)), match.group(3), match.group(4))
    return rows


def faults(output):
    return [line[len("scan_bench: FAIL "):] for line in output.splitlines()
            if line.startswith("scan_bench: FAIL ")]


def broken_copy(tmp_path, changes):
    text = CASE.read_text()
    for pattern, replacement in changes:
        text, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
        assert count == 1, f"{pattern} is not in {CASE.name}"
    path = tmp_path / CASE.name
    path.write_text(text)
    return path


def cell(name):
    return re.escape(name) + r"  \([^;]*?"


def test_good_case_traces():
    result = run(CASE, "--trace-only")
    assert result.returncode == 0
    assert chains(result.stdout) == {
        "scan_in_a to scan_out_a": (3, "no", "clk_a"),
        "scan_in_b to scan_out_b": (2, "yes", "clk_b"),
    }
    assert "scan_bench:                          branches u_gate_a, ungated" in result.stdout
    assert "scan_bench: clocks clk_a, clk_b" in result.stdout
    assert faults(result.stdout) == []


def test_good_case_writes_bench(tmp_path):
    models = sorted(MODELS.glob("asap7sc7p5t_*_RVT_*.v"))
    assert models, f"no cell models under {MODELS}"
    result = run(CASE, "--out", tmp_path, "--models", *models)
    assert result.returncode == 0

    # Check the chain table and the bench's expectations
    table = json.loads((tmp_path / "chains.json").read_text())
    assert table["cycles"] == 3 + 64
    assert [(chain["scan_in"], chain["flops"], chain["inverts"]) for chain in table["chains"]] == [
        ("scan_in_a", 3, False), ("scan_in_b", 2, True)]
    bench = (tmp_path / "scan_tb.sv").read_text()
    assert "localparam int CYCLES = 67;" in bench
    assert "set_chain(0, \"scan_in_a to scan_out_a\", 3, 1'b0, 32'h" in bench
    assert "set_chain(1, \"scan_in_b to scan_out_b\", 2, 1'b1, 32'h" in bench
    assert "assign port_scan_en = 1'b1;" in bench
    assert "assign port_test_mode = 1'b1;" in bench
    assert "assign port_rst_n = 1'b1;" in bench
    assert "assign port_clk_a = clock;" in bench and "assign port_clk_b = clock;" in bench

    # Check that other flavours map onto the RVT models and that the file list ends with the bench
    mapped = (tmp_path / "cells_mapped.v").read_text()
    assert "module SDFHx1_ASAP7_75t_L (QN, D, SE, SI, CLK);" in mapped
    assert "SDFHx1_ASAP7_75t_R rvt (" in mapped
    assert "module INVx1_ASAP7_75t_SL (Y, A);" in mapped
    files = (tmp_path / "files.f").read_text().split()
    assert files[-2:] == [str(CASE.resolve()), str((tmp_path / "scan_tb.sv").resolve())]


def test_simulated_netlist_replaces_traced_one(tmp_path):
    models = sorted(MODELS.glob("asap7sc7p5t_*_RVT_*.v"))
    other = broken_copy(tmp_path, [(r"(" + cell(r"\a_q[1]$_DFF_P_") + r"\.SI\()a1\)", r"\g<1>1'b0)")])
    result = run(CASE, "--out", tmp_path / "bench", "--models", *models, "--simulate-netlist", other)
    assert result.returncode == 0
    files = (tmp_path / "bench" / "files.f").read_text().split()
    assert str(other.resolve()) in files and str(CASE.resolve()) not in files


BREAKS = [
    ("cut connection",
     [(r"(" + cell(r"\a_q[1]$_DFF_P_") + r"\.SI\()a1\)", r"\g<1>1'b0)")],
     ["scan_in_a: stops after a_q[0]$_DFF_P_: net a1 reaches no scan input and no scan output",
      "2 scan flops on no chain, such as a_q[1]$_DFF_P_, a_q[2]$_DFF_P_"]),
    ("swapped order",
     [(r"(" + cell(r"\a_q[1]$_DFF_P_") + r"\.SI\()a1\)", r"\g<1>a3)"),
      (r"(" + cell(r"\a_q[2]$_DFF_P_") + r"\.SI\()a3\)", r"\g<1>a1)")],
     ["1 scan flop on no chain, such as a_q[1]$_DFF_P_"]),
    ("branch to two scan inputs",
     [(r"(" + cell(r"\a_q[2]$_DFF_P_") + r"\.SI\()a3\)", r"\g<1>a1)")],
     ["scan_in_a: branches after a_q[0]$_DFF_P_ to a_q[1]$_DFF_P_/SI, a_q[2]$_DFF_P_/SI",
      "2 scan flops on no chain, such as a_q[1]$_DFF_P_, a_q[2]$_DFF_P_"]),
    ("chain crossing clock domains",
     [(r"(" + cell(r"\a_q[2]$_DFF_P_") + r"\.CLK\()gclk_a\)", r"\g<1>clk_b)")],
     ["scan_in_a: crosses clock domains: clk_a (2 flops), clk_b (1 flop)"]),
    ("outputs swapped",
     [(r"\.Y\(scan_out_b\)", ".Y(scan_out_a)"), (r"assign scan_out_a = a4;", "assign scan_out_b = a4;")],
     ["scan_in_a: ends at scan_out_b, not at scan_out_a", "scan_in_b: ends at scan_out_a, not at scan_out_b"]),
    ("scan enable tied off",
     [(r"(" + cell(r"\a_q[1]$_DFF_P_") + r"\.SE\()se_buffered\)", r"\g<1>1'b0)")],
     ["scan_in_a: a_q[1]$_DFF_P_ has SE from logic or a constant, not from scan_en"]),
    ("synchronizer first stage at the end",
     [(r"(" + cell(r"\u_sync/meta_q$_DFF_P_") + r"\.SI\()scan_in_b\)", r"\g<1>b2)"),
      (r"(" + cell(r"\u_sync/sync_q$_DFF_P_") + r"\.SI\()b1\)", r"\g<1>scan_in_b)"),
      (r"(scan_out_b_inverter \(\.A\()b2\)", r"\g<1>b1)")],
     ["scan_in_b: ends on a synchronizer's first stage, u_sync/meta_q$_DFF_P_"]),
]


@pytest.mark.parametrize("changes, expected", [case[1:] for case in BREAKS], ids=[case[0] for case in BREAKS])
def test_broken_chain_fails(tmp_path, changes, expected):
    netlist = broken_copy(tmp_path, changes)
    result = run(netlist, "--out", tmp_path / "bench")
    assert result.returncode == 1
    assert faults(result.stdout) == expected
    assert not (tmp_path / "bench" / "scan_tb.sv").exists()


def test_missing_netlist_fails(tmp_path):
    result = run(tmp_path / "missing.v", "--trace-only")
    assert result.returncode == 1
    assert faults(result.stdout) == [f"{tmp_path / 'missing.v'} does not exist"]


def test_macro_without_model_fails(tmp_path):
    netlist = broken_copy(tmp_path, [(r"(assign scan_out_a)", r"fakeram_256x128 u_ram (.clk(clk_a));\n \g<1>")])
    result = run(netlist, "--trace-only")
    assert result.returncode == 1
    assert faults(result.stdout) == ["no model gives the pins of fakeram_256x128"]


def test_missing_scan_output_fails(tmp_path):
    netlist = broken_copy(tmp_path, [(r"scan_in_b, scan_out_a", "scan_in_b, scan_in_c, scan_out_a"),
                                     (r"input scan_in_b;", "input scan_in_b;\n input scan_in_c;")])
    result = run(netlist, "--trace-only")
    assert result.returncode == 1
    assert faults(result.stdout)[0] == "scan_in_c: has no output port scan_out_c"


# A spare scan flop, every input held low by a tie cell
SPARE = """ TIELOx1_ASAP7_75t_R spare_0_TIELOx1 (.L(spare_0_tie_low));
 SDFHx1_ASAP7_75t_R spare_0_SDFHx1 (.CLK(spare_0_tie_low),
    .D({data}),
    .QN(),
    .SE(spare_0_tie_low),
    .SI(spare_0_tie_low));

 assign scan_out_a = a4;"""


def with_spare(tmp_path, data):
    return broken_copy(tmp_path, [(r" assign scan_out_a = a4;", SPARE.format(data=data))])


def test_spare_flop_held_by_a_tie_cell_is_set_apart(tmp_path):
    result = run(with_spare(tmp_path, "spare_0_tie_low"), "--trace-only")
    assert result.returncode == 0
    assert ("scan_bench: 1 scan flops on no chain with every input held by a tie cell, such as spare_0_SDFHx1"
            in result.stdout)
    assert chains(result.stdout)["scan_in_a to scan_out_a"] == (3, "no", "clk_a")


def test_spare_flop_with_a_free_input_fails(tmp_path):
    result = run(with_spare(tmp_path, "enable"), "--trace-only")
    assert result.returncode == 1
    assert faults(result.stdout) == ["1 scan flop on no chain, such as spare_0_SDFHx1"]
