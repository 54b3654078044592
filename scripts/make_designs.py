#!/usr/bin/env python3
# Design descriptions for sign-off
#
# Writes designs/dedup_top.json and designs/dedup_port.json from the RTL
# file lists, so the sign-off command reads the same files as the flow, and
# the release 1.1 descriptions designs/dedup_top_eco.json and
# designs/dedup_port_eco.json, which name the copy of the sources that the
# release 1.1 patch is applied to, and the release 1.4 descriptions
# designs/dedup_top_fix.json and designs/dedup_port_fix.json, which name the
# copy that also carries the release 1.4 patch, with release 1.4's added
# constraints. Run with --check to fail when a committed file differs.

import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

BENCH_FILES = ["tb/dedup_tb_pkg.sv", "tb/dedup_tb.sv"]
BENCH_RUNS = [
    "+test=workload",
    "+test=duplicates",
    "+test=frames",
    "+test=rows",
    "+test=rst_rx",
    "+test=rst_core",
    "+test=rst_walk",
    "+test=hreset",
    "+test=backpressure",
    "+test=registers",
    "+test=rollover",
    "+test=test_mode",
]
MODELS = ["tb/models/fakeram_256x128.v"]

# Patched copies of rtl/, tb/, model/ and tests/cases/ for releases 1.1 and 1.4
ECO_SOURCES = "build/eco/src"
FIX_SOURCES = "build/fix/src"
ECO_FOLDERS = ("rtl/", "tb/", "model/", "tests/")


def file_list(name):
    files = []
    for line in (ROOT / "rtl" / name).read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if line and line not in files:
            files.append(line)
    return files


def clock(port, period):
    return {"port": port, "period_ns": period, "target_ns": period}


def reset(port, sync=False):
    return {"port": port, "active": "low", "sync": sync}


def common(top, files, config, sdc):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "spec": "doc/specification.rst",
        "model": "model/dedup_model.py",
        "platform": "asap7",
        "flow": {"config": config, "sdc": [sdc]},
        "goal": {"figure": "bench_lookup_mpps", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def top_design():
    files = file_list("dedup_top.f")
    design = common("dedup_top", files, "flow/dedup_top/config.mk", "constraints/dedup_top.sdc")
    design["clocks"] = ([clock("clk_core", 0.84)]
                        + [clock(f"clk_rx{n}", 3.199) for n in range(8)]
                        + [clock("hclk", 2.5)])
    design["reset"] = reset("rst_core_n")
    design["more_resets"] = [reset(f"rst_rx{n}_n") for n in range(8)] + [reset("hresetn", True)]
    design["macros"] = ["fakeram_256x128", "dedup_port"]
    design["bench"] = {
        "top": "dedup_tb",
        "files": MODELS + BENCH_FILES,
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": BENCH_RUNS,
    }
    return design


def port_design():
    files = file_list("dedup_port.f")
    design = common("dedup_port", files, "flow/dedup_port/config.mk", "constraints/dedup_port.sdc")
    design["clocks"] = [clock("clk_core", 0.84), clock("clk_rx", 3.199)]
    design["reset"] = reset("rst_core_n")
    design["more_resets"] = [reset("rst_rx_n")]
    design["macros"] = []

    # Test the partition where it stands, through the top's bench
    rest = [name for name in file_list("dedup_top.f") if name not in files]
    design["bench"] = {
        "top": "dedup_tb",
        "files": rest + MODELS + BENCH_FILES,
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "instance": "dut.u_port0",
        "plusargs": BENCH_RUNS,
    }
    return design


def eco_design(design, sources=ECO_SOURCES, extra_sdc=None):
    """Point a release 1.0 description at a patched copy of its sources, and add constraints."""
    def moved(path):
        return f"{sources}/{path}" if path.startswith(ECO_FOLDERS) else path

    design = json.loads(json.dumps(design))
    for key in ("files", "model"):
        design[key] = [moved(path) for path in design[key]] if isinstance(design[key], list) else moved(design[key])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["defines"] = {"CASE_DIR": f'"{sources}/tests/cases"'}
    if extra_sdc:
        design["flow"]["sdc"].append(extra_sdc)
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    stale = 0
    designs = (("dedup_top", top_design()), ("dedup_port", port_design()),
               ("dedup_top_eco", eco_design(top_design())), ("dedup_port_eco", eco_design(port_design())),
               ("dedup_top_fix", eco_design(top_design(), FIX_SOURCES, "constraints/dedup_top_fix.sdc")),
               ("dedup_port_fix", eco_design(port_design(), FIX_SOURCES, "constraints/dedup_port_fix.sdc")))
    for name, design in designs:
        path = ROOT / "designs" / f"{name}.json"
        text = json.dumps(design, indent=2) + "\n"
        if args.check:
            if not path.exists() or path.read_text() != text:
                print(f"make_designs: {path.relative_to(ROOT)} differs from the file lists")
                stale += 1
            else:
                print(f"make_designs: {path.relative_to(ROOT)} matches")
        else:
            path.parent.mkdir(exist_ok=True)
            path.write_text(text)
            print(f"make_designs: wrote {path.relative_to(ROOT)} ({len(design['files'])} RTL files)")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
