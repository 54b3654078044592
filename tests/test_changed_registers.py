# Changed-register list from an equivalence report

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "tools" / "changed_registers.py"


def run(tmp_path, report):
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report))
    out = tmp_path / "registers.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--out", str(out)],
                            capture_output=True, text=True)
    return result, out


def failing(*names):
    return [{"golden": f"{name}:data", "candidate": f"{name}:data"} for name in names]


def test_registers_of_the_failing_points(tmp_path):
    report = {"verdict": "NOT-EQUIVALENT",
              "diagnosis": {"failing_found": 2, "undecided": 0,
                            "failing": failing("u_core.r1[0]$_DFF_P_", "u_core.r2[0]$_DFF_P_")}}
    result, out = run(tmp_path, report)
    assert result.returncode == 0, result.stderr
    assert out.read_text().split() == ["u_core.r1[0]$_DFF_P_", "u_core.r2[0]$_DFF_P_"]


def test_truncated_list_fails(tmp_path):
    report = {"verdict": "NOT-EQUIVALENT",
              "diagnosis": {"failing_found": 3, "undecided": 0, "failing": failing("u_core.r1[0]$_DFF_P_")}}
    result, out = run(tmp_path, report)
    assert result.returncode == 1
    assert "lists 1 of 3 failing points" in result.stderr
    assert not out.exists()


def test_undecided_points_fail(tmp_path):
    report = {"verdict": "NOT-EQUIVALENT",
              "diagnosis": {"failing_found": 1, "undecided": 2, "failing": failing("u_core.r1[0]$_DFF_P_")}}
    result, _ = run(tmp_path, report)
    assert result.returncode == 1
    assert "2 points undecided" in result.stderr


def test_equal_netlists_fail(tmp_path):
    result, _ = run(tmp_path, {"verdict": "EQUIVALENT"})
    assert result.returncode == 1
    assert "no list of failing points" in result.stderr


def test_output_difference_fails(tmp_path):
    report = {"verdict": "NOT-EQUIVALENT",
              "diagnosis": {"failing_found": 1, "undecided": 0,
                            "failing": [{"golden": "sig_valid", "candidate": "sig_valid"}]}}
    result, _ = run(tmp_path, report)
    assert result.returncode == 1
    assert "not a register's data input" in result.stderr
