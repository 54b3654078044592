#!/usr/bin/env python3
# SLVT share of a netlist or DEF

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "always", "initial", "specify", "function", "task"}
MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)(.*?)^\s*endmodule\b", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(",
                      re.S | re.M)


class ShareError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"(?<!\\)//[^\n]*", "", text)


# Count the masters of a DEF's components
def read_def(path):
    text = path.read_text(errors="replace")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ShareError(f"{path} has no COMPONENTS section")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    masters = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
    if sum(masters.values()) != int(section.group(1)):
        raise ShareError(f"{path} declares {section.group(1)} components and lists {sum(masters.values())}")
    return design.group(1) if design else path.stem, masters


# Count the leaf cells under a netlist's top module, through every level of its hierarchy
def read_netlist(path, top=None):
    text = strip_comments(path.read_text(errors="replace"))
    modules = {}
    for match in MODULE.finditer(text):
        body = match.group(2)
        header_end = body.find(";")
        cells = Counter(cell for cell, _ in INSTANCE.findall(body[header_end + 1:]) if cell not in KEYWORDS)
        modules[match.group(1)] = cells
    if not modules:
        raise ShareError(f"{path} holds no module")
    if top is None:
        used = {cell for cells in modules.values() for cell in cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ShareError(f"{path} has {len(tops)} top modules, give --top")
        top = tops[0]
    elif top not in modules:
        raise ShareError(f"{path} has no module {top}")

    flat = {}

    def expand(name, depth=0):
        if name in flat:
            return flat[name]
        if depth > 100:
            raise ShareError(f"{path}: module {name} instantiates itself")
        counts = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, leaf_count in expand(cell, depth + 1).items():
                    counts[leaf] += leaf_count * count
            else:
                counts[cell] += count
        flat[name] = counts
        return counts

    return top, expand(top)


def judge(path, limit, top):
    print(f"slvt: reading {path}", flush=True)
    if path.suffix.lower() == ".def" or path.name.lower().endswith(".def.gz"):
        design, masters = read_def(path)
    else:
        design, masters = read_netlist(path, top)

    flavours = Counter()
    physical = 0
    blocks = Counter()
    for master, count in masters.items():
        match = CELL.search(master)
        if PHYSICAL.match(master):
            physical += count
        elif match:
            flavours[FLAVOURS[match.group(1)]] += count
        else:
            blocks[master] += count
    total = sum(flavours.values())

    print(f"slvt: {design}, {total} standard cells")
    for flavour in FLAVOURS.values():
        share = 100.0 * flavours[flavour] / total if total else 0.0
        print(f"slvt:   {flavour:<5} {flavours[flavour]:>8}  {share:5.1f}%")
    left_out = [f"{physical} physical-only cells"] + [f"{count} {name}" for name, count in sorted(blocks.items())]
    print(f"slvt: left out {', '.join(left_out)}")
    if total == 0:
        print(f"slvt: FAIL {path} holds no standard cell")
        return False
    share = 100.0 * flavours["SLVT"] / total
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"slvt: {verdict} {design} SLVT share {share:.1f}% against a limit of {limit:g}%")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold flavour and check the SLVT share.")
    parser.add_argument("files", nargs="+", type=Path, help="netlists (.v) or placed designs (.def)")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--top", help="top module of a netlist (default: the module that no other instantiates)")
    settings = parser.parse_args()

    passed = 0
    for path in settings.files:
        try:
            if not path.is_file():
                raise ShareError(f"{path} does not exist")
            passed += judge(path, settings.limit, settings.top)
        except ShareError as error:
            print(f"slvt: FAIL {error}")
    failed = len(settings.files) - passed
    print(f"slvt: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
