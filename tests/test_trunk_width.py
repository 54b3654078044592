# Trunk width check tests

import re
import subprocess
import sys
import tempfile
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "trunk_width.py"
CASES = ROOT / "tests" / "cases" / "trunk"
LEF = CASES / "tech.lef"
FIGURE = re.compile(r"^(\d+\.\d{3}|-)$")


def run(def_file, *options, lef=LEF):
    command = [sys.executable, str(SCRIPT), "--def", str(def_file), "--lef", str(lef), *options]
    print("running", " ".join(command[1:]))
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


def table(output):
    rows = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 7 and words[0] == "trunk_width:" and all(FIGURE.match(word) for word in words[2:6]):
            rows[words[1]] = tuple(words[2:])
    return rows


def last_line(result):
    return result.stdout.splitlines()[-1]


# Write a copy of a case with each change made exactly once
def variant(folder, case, changes, suffix=".def"):
    text = (CASES / case).read_text()
    for old, new in changes:
        assert text.count(old) == 1, f"{old!r} is not in {case} exactly once"
        text = text.replace(old, new)
    path = Path(folder) / f"variant{suffix}"
    path.write_text(text)
    return path


# Cases

def test_wide_trunk_passes():
    result = run(CASES / "pass.def")
    assert result.returncode == 0
    assert table(result.stdout) == {
        "clk_core": ("19.024", "19.024", "0.000", "0.096", "net_above"),
        "clk_core_trunk1": ("20.024", "20.024", "0.000", "0.160", "net_side"),
        "clk_core_trunk2": ("8.160", "8.160", "0.000", "0.096", "net_below"),
    }
    assert last_line(result) == ("trunk_width: PASS 3 nets on rule clk_trunk are 0.160 um wide on M6, "
                                 "nearest metal 0.096 um away against 0.096 um")


def test_tapered_trunk_fails():
    result = run(CASES / "narrow_all.def")
    assert result.returncode == 1
    assert ("trunk_width: FAIL clk_core is narrow on M6 from x 0.977 to 20.023 um at y 10.000 um, "
            "0.032 um across where the rule needs 0.064 um") in result.stdout
    assert "clk_core_trunk1 is narrow on M6 from x 20.977 to 41.023 um" in result.stdout
    assert "clk_core_trunk2 is narrow on M6 from x 41.977 to 50.027 um" in result.stdout
    assert table(result.stdout) == {
        "clk_core": ("19.046", "0.000", "19.046", "-", "-"),
        "clk_core_trunk1": ("20.046", "0.000", "20.046", "-", "-"),
        "clk_core_trunk2": ("8.050", "0.000", "8.050", "-", "-"),
    }
    assert last_line(result) == "trunk_width: FAIL 3 faults on rule clk_trunk (narrow metal)"


def test_single_width_rule_passes():
    result = run(CASES / "single_width.def")
    assert result.returncode == 0
    assert table(result.stdout) == {
        "clk_core": ("19.046", "19.046", "0.000", "0.160", "net_above"),
        "clk_core_trunk1": ("20.046", "20.046", "0.000", "0.954", "clk_core"),
        "clk_core_trunk2": ("8.050", "8.050", "0.000", "0.954", "clk_core_trunk1"),
    }
    assert last_line(result) == ("trunk_width: PASS 3 nets on rule clk_trunk are 0.032 um wide on M6, "
                                 "nearest metal 0.160 um away against 0.064 um")


def test_single_width_neighbour_on_next_track_fails():
    result = run(CASES / "single_close.def")
    assert result.returncode == 1
    assert ("trunk_width: FAIL clk_core has net_above 0.032 um away on M6, where the rule needs 0.064 um"
            in result.stdout)
    assert last_line(result) == "trunk_width: FAIL 1 fault on rule clk_trunk (spacing)"


def test_narrow_stretch_fails():
    result = run(CASES / "narrow_middle.def")
    assert result.returncode == 1
    assert ("trunk_width: FAIL clk_core is narrow on M6 from x 8.000 to 10.000 um at y 10.000 um, "
            "0.032 um across where the rule needs 0.160 um") in result.stdout
    assert table(result.stdout)["clk_core"] == ("19.024", "17.024", "2.000", "0.096", "net_above")
    assert last_line(result) == "trunk_width: FAIL 1 fault on rule clk_trunk (narrow metal)"


def test_close_wire_fails():
    result = run(CASES / "close_wire.def")
    assert result.returncode == 1
    assert ("trunk_width: FAIL clk_core has net_above 0.032 um away on M6, where the rule needs 0.096 um, "
            "at (4.984, 10.112) to (15.016, 10.144) um") in result.stdout
    assert last_line(result) == "trunk_width: FAIL 1 fault on rule clk_trunk (spacing)"


def test_close_via_pad_fails():
    result = run(CASES / "close_via.def")
    assert result.returncode == 1
    assert ("trunk_width: FAIL clk_core has net_via 0.069 um away on M6, where the rule needs 0.096 um, "
            "at (20.073, 10.112) to (20.127, 10.144) um") in result.stdout
    assert table(result.stdout)["clk_core"][3:] == ("0.069", "net_via")
    assert last_line(result) == "trunk_width: FAIL 1 fault on rule clk_trunk (spacing)"


def test_missing_rule_fails():
    result = run(CASES / "no_rule.def")
    assert result.returncode == 1
    assert last_line(result).startswith("trunk_width: FAIL ")
    assert "the DEF defines no rule clk_trunk, which net clk_core carries" in last_line(result)


def test_wrong_net_count_fails():
    result = run(CASES / "two_nets.def")
    assert result.returncode == 1
    assert "trunk_width: FAIL the DEF has 2 nets on rule clk_trunk, not 3" in result.stdout
    assert set(table(result.stdout)) == {"clk_core", "clk_core_trunk1"}
    assert last_line(result) == "trunk_width: FAIL 1 fault on rule clk_trunk (net count)"

    # Take the same layout with the count that it has
    result = run(CASES / "two_nets.def", "--nets", "2")
    assert result.returncode == 0
    assert last_line(result).startswith("trunk_width: PASS 2 nets on rule clk_trunk")


def test_unreadable_route_fails():
    result = run(CASES / "bad_route.def")
    assert result.returncode == 1
    assert last_line(result) == (f"trunk_width: FAIL cannot read {CASES / 'bad_route.def'} line 24: "
                                 f"net clk_core_trunk2 has a routing statement that cannot be read: "
                                 f"M6 ( 42000 10000 12 ) ( 50000 )")


# Variants of the passing case

def test_taper_allows_narrow_ends():
    with tempfile.TemporaryDirectory() as folder:
        path = variant(folder, "pass.def", [
            ("+ ROUTED M6 ( 1000 10000 12 ) ( 20000 * 12 )",
             "+ ROUTED M6 ( 1000 10000 0 ) ( 20000 * 12 )\n      NEW M6 TAPER ( 900 10000 ) ( 1000 * )")])
        result = run(path)
        assert result.returncode == 1
        assert "clk_core is narrow on M6 from x 0.884 to 0.988 um" in result.stdout
        assert table(result.stdout)["clk_core"] == ("19.128", "19.024", "0.104", "0.096", "net_above")

        result = run(path, "--taper", "0.104")
        assert result.returncode == 0
        assert "taper 0.104 um at each end" in result.stdout
        assert " outside 0.104 um at each end" in last_line(result)


def test_rule_without_layer_fails():
    with tempfile.TemporaryDirectory() as folder:
        path = variant(folder, "pass.def", [("      + LAYER M6 WIDTH 160 SPACING 96\n", "")])
        result = run(path)
        assert result.returncode == 1
        assert last_line(result) == "trunk_width: FAIL rule clk_trunk gives no M6 WIDTH and SPACING"


def test_trunk_without_metal_fails():
    with tempfile.TemporaryDirectory() as folder:
        path = variant(folder, "pass.def", [
            ("      + ROUTED M6 ( 42000 10000 ) ( 50000 * )\n      NEW M5 ( 42000 10000 ) VIA56\n"
             "      NEW M6 ( 50000 10000 ) VIA67\n      NEW M7", "      + ROUTED M7")])
        result = run(path)
        assert result.returncode == 1
        assert "trunk_width: FAIL clk_core_trunk2 has no M6 metal" in result.stdout
        assert last_line(result) == "trunk_width: FAIL 1 fault on rule clk_trunk (no metal)"


def test_unknown_via_fails():
    with tempfile.TemporaryDirectory() as folder:
        path = variant(folder, "pass.def", [("NEW M6 ( 50000 10000 ) VIA67", "NEW M6 ( 50000 10000 ) VIA67_ODD")])
        result = run(path)
        assert result.returncode == 1
        assert "via VIA67_ODD is in neither the LEF nor the DEF" in last_line(result)


def test_taper_rule_fails():
    with tempfile.TemporaryDirectory() as folder:
        path = variant(folder, "pass.def", [("NEW M4 TAPER ( 42 10000 )", "NEW M4 TAPERRULE clk_leaf ( 42 10000 )")])
        result = run(path)
        assert result.returncode == 1
        assert "net clk_core uses TAPERRULE, which is not read" in last_line(result)


def test_truncated_def_fails():
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "truncated.def"
        text = (CASES / "pass.def").read_text()
        path.write_text(text[:text.index("END NETS")])
        result = run(path)
        assert result.returncode == 1
        assert last_line(result) == f"trunk_width: FAIL {path} ends before END DESIGN"


def test_lef_without_layer_fails():
    with tempfile.TemporaryDirectory() as folder:
        changes = [("\nLAYER M6\n", "\nLAYER M6X\n"), ("END M6\n\nLAYER V6", "END M6X\n\nLAYER V6")]
        lef = variant(folder, "tech.lef", changes, suffix=".lef")
        result = run(CASES / "pass.def", lef=lef)
        assert result.returncode == 1
        assert last_line(result) == "trunk_width: FAIL the LEF gives no layer M6 with a WIDTH"


def test_missing_file_gives_2():
    with tempfile.TemporaryDirectory() as folder:
        result = run(Path(folder) / "missing.def")
        assert result.returncode == 2
        assert last_line(result) == f"trunk_width: FAIL {Path(folder) / 'missing.def'} does not exist"


def test_bad_option_gives_2():
    result = run(CASES / "pass.def", "--nets", "0")
    assert result.returncode == 2
    assert "--nets must be at least 1" in result.stderr


if __name__ == "__main__":
    tests = [(name, test) for name, test in list(globals().items()) if name.startswith("test_") and callable(test)]
    failed = []
    for name, test in tests:
        print(f"test_trunk_width: {name}", flush=True)
        try:
            test()
        except Exception:
            traceback.print_exc(file=sys.stdout)
            failed.append(name)
            print(f"test_trunk_width: {name} FAIL", flush=True)
        else:
            print(f"test_trunk_width: {name} PASS", flush=True)
    print(f"test_trunk_width: {len(tests) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)
