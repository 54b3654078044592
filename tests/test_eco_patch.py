# Functional ECO patch tests

import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "eco_patch.py"
CASES = ROOT / "tests" / "cases" / "eco"
LIBERTY = CASES / "cells.lib"


def run(tmp_path, old=CASES / "old.v", new=CASES / "new.v", changed=CASES / "changed.txt", *options):
    command = [sys.executable, str(SCRIPT), "--old", str(old), "--new", str(new), "--liberty", str(LIBERTY),
               "--changed", str(changed), "--tcl", str(tmp_path / "edits.tcl"),
               "--summary", str(tmp_path / "summary.json"), *options]
    print("running", " ".join(command[1:]))
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result


def summary(tmp_path):
    return json.loads((tmp_path / "summary.json").read_text())


def broken_copy(tmp_path, source, changes):
    text = source.read_text()
    for pattern, replacement in changes:
        text, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
        assert count == 1, f"{pattern} is not in {source.name}"
    path = tmp_path / source.name
    path.write_text(text)
    return path


# Normal patches

def test_patch_cuts_at_old_nets_and_adds_only_the_new_gates(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0
    found = summary(tmp_path)
    cuts = {cut["new"]: cut["old"] for cut in found["cut_nets"]}
    assert cuts == {"_01_": "n_and", "_04_": "n2", "qb": "qb", "qc": "qc"}
    assert found["cells_added"]["by_master"] == {"INV_X1": 1, "OR2_X1": 2}
    assert sorted(cell["from"] for cell in found["cells_added"]["cells"]) == ["u_core/_21_", "u_core/_22_", "u_core/_24_"]


def test_patch_removes_the_dead_cells_with_reasons(tmp_path):
    assert run(tmp_path).returncode == 0
    removed = {cell["name"]: cell for cell in summary(tmp_path)["cells_removed"]["cells"]}
    assert sorted(removed) == ["u_core/_11_", "u_core/_13_"]
    assert removed["u_core/_11_"]["master"] == "OR2_X1"
    assert removed["u_core/_11_"]["reason"] == "old cone of u_core/r1[0]$_DFF_P_, dead after the ECO"
    assert removed["u_core/_13_"]["registers"] == ["u_core/r2[0]$_DFF_P_"]
    assert summary(tmp_path)["nets_removed"] == ["n2_inv"]


def test_patch_keeps_the_hold_buffer_and_drives_its_input(tmp_path):
    assert run(tmp_path).returncode == 0
    registers = {register["name"]: register for register in summary(tmp_path)["registers_changed"]}
    assert registers["u_core/r1[0]$_DFF_P_"]["connection"] == "buffers kept"
    assert registers["u_core/r1[0]$_DFF_P_"]["net"] == "n1"
    assert registers["u_core/r1[0]$_DFF_P_"]["buffers"] == ["hold1"]
    assert registers["u_core/r2[0]$_DFF_P_"]["connection"] == "direct"
    edits = (tmp_path / "edits.tcl").read_text()
    assert "[eco_pin {u_core/_11_} Y] disconnect" in edits
    assert "[eco_pin {u_core/eco_22} Y] connect [eco_find Net {n1}]" in edits
    assert "hold1" not in edits


def test_edits_name_every_change_in_database_terms(tmp_path):
    assert run(tmp_path).returncode == 0
    edits = (tmp_path / "edits.tcl").read_text()
    assert edits.count("odb::dbInst_create") == 3
    assert edits.count("odb::dbInst_destroy") == 2
    assert "odb::dbNet_destroy [eco_find Net {n2_inv}]" in edits
    assert "[eco_pin {u_core/r2\\[0\\]$_DFF_P_} D] connect [eco_find Net {eco_05}]" in edits
    assert re.search(r"set eco_touched_nets \[list .*\{n_and\}", edits)
    assert "set eco_changed_registers [list {u_core/r1\\[0\\]$_DFF_P_} {u_core/r2\\[0\\]$_DFF_P_}]" in edits


def test_rare_candidates_are_refuted_by_the_solver(tmp_path):
    # With 64 patterns both wide ANDs read all zero, so the first candidate is wrong until a counterexample comes in
    changed = tmp_path / "changed.txt"
    changed.write_text("u_core/r4$_DFF_P_\n")
    result = run(tmp_path, CASES / "rare_old.v", CASES / "rare_new.v", changed, "--words", "1")
    assert result.returncode == 0
    found = summary(tmp_path)
    assert found["counterexamples"] >= 1
    assert found["cut_nets"] == [{"new": "_20_", "old": "all_q"}]
    assert found["cells_added"]["count"] == 0
    assert found["cells_removed"]["by_master"] == {"AND4_X1": 5}


def test_constant_input_gets_a_tie_cell(tmp_path):
    new = broken_copy(tmp_path, CASES / "new.v", [
        (r"OR2_X1 (\\u_core/_24_  )\(\.A\(qb\),", r"AO21_X1 \1(.A1(qb),\n    .A2(1'b1),"),
    ])
    assert run(tmp_path, new=new).returncode == 0
    added = summary(tmp_path)["cells_added"]
    assert added["by_master"] == {"AO21_X1": 1, "INV_X1": 1, "OR2_X1": 1, "TIEHI_X1": 1}
    edits = (tmp_path / "edits.tcl").read_text()
    assert "[eco_pin {u_core/eco_24} A2] connect [eco_find Net {eco_tie_1}]" in edits


# Bad inputs

def test_unknown_cell_fails(tmp_path):
    old = broken_copy(tmp_path, CASES / "old.v", [(r"INV_X1 \\u_core/_13_", r"INVZ_X9 \\u_core/_13_")])
    result = run(tmp_path, old=old)
    assert result.returncode == 1
    assert "instance u_core/_13_ is of cell INVZ_X9, which no Liberty file given defines" in result.stderr
    assert not (tmp_path / "edits.tcl").exists()


def test_listed_register_missing_from_the_new_netlist_fails(tmp_path):
    changed = tmp_path / "changed.txt"
    changed.write_text("u_core/r1[0]$_DFF_P_\nu_core/r9[0]$_DFF_P_\n")
    result = run(tmp_path, changed=changed)
    assert result.returncode == 1
    assert "changed register u_core/r9[0]$_DFF_P_ is no register of" in result.stderr


def test_listed_register_missing_from_the_old_netlist_fails(tmp_path):
    old = broken_copy(tmp_path, CASES / "old.v", [(r"\\u_core/r2\[0\]\$_DFF_P_ ", r"\\u_core/r2b[0]$_DFF_P_ ")])
    result = run(tmp_path, old=old)
    assert result.returncode == 1
    assert "changed register u_core/r2[0]$_DFF_P_ is missing from" in result.stderr


def test_cone_that_reaches_an_unmatched_register_fails(tmp_path):
    new = broken_copy(tmp_path, CASES / "new.v", [
        (r" wire qa;", " wire qa;\n wire qz;"),
        (r"(OR2_X1 \\u_core/_24_  \(\.A\()qb\)", r"\1qz)"),
        (r" TIELO_X1", " DFF_X1 \\\\u_core/rz$_DFF_P_  (.CLK(clk),\n    .D(in_c),\n    .QN(qz));\n TIELO_X1"),
    ])
    result = run(tmp_path, new=new)
    assert result.returncode == 1
    assert "reaches register u_core/rz$_DFF_P_, which has no match in" in result.stderr
