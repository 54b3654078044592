#!/usr/bin/env python3
"""Picture of an ECO on the routed partition."""

import argparse
import json
import sys

import klayout.db as db

from trunk_report import draw_die, macro_sizes, plain, read_components, read_layout, save_picture

# Colour, line width and fill of each part, the faint ones first
STYLES = {
    "cell": (0x2a3038, 1, True),
    "net": (0x30c8ff, 1, False),
    "neighbour": (0xffe020, 2, False),
    "removed": (0x3080ff, 1, True),
    "added": (0xff2020, 1, True),
    "die": (0x808080, 1, True),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF after the ECO")
    parser.add_argument("--start-def", required=True, help="routed DEF before the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--summary", required=True, help="summary of the patch")
    parser.add_argument("--rerouted", required=True, help="nets that the stage routed again, a kind and a name a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=320)
    args = parser.parse_args()

    # Read what the ECO added, removed and routed again
    with open(args.summary) as handle:
        summary = json.load(handle)
    removed = {plain(cell["name"]) for cell in summary["cells_removed"]["cells"]}
    nets = {}
    with open(args.rerouted) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2 or words[0] not in ("changed", "neighbour", "new"):
                sys.exit(f"eco_picture: FAIL cannot read line {number} of {args.rerouted}: {line.strip()}")
            nets[plain(words[1])] = "neighbour" if words[0] == "neighbour" else "net"
    print(f"eco_picture: {len(removed)} removed cells and {len(nets)} rerouted nets")

    # Copy the wires of the rerouted nets
    layout = read_layout(args.def_path, args.lef)
    top = layout.top_cell()
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    layers = {name: picture.layer(number, 0, name) for number, name in enumerate(STYLES, 1)}
    found = set()
    for layer_index in layout.layer_indexes():
        name = layout.get_info(layer_index).name or ""
        if not (name.startswith("M") and name[1:].isdigit()):
            continue
        for shape in top.shapes(layer_index).each():
            net = shape.property("net")
            if net is not None and plain(str(net)) in nets:
                found.add(plain(str(net)))
                canvas.shapes(layers[nets[plain(str(net))]]).insert(shape.bbox())
    if not found:
        sys.exit("eco_picture: FAIL no rerouted net has a routed shape")

    # Outline every cell, the added ones bright, and the removed ones where they stood
    sizes = macro_sizes(args.lef)
    after = read_components(args.def_path)
    before = read_components(args.start_def)
    added = [name for name in after if name not in before and not after[name][0].startswith(("FILLER", "DECAP"))]
    cells = [(name, after[name], "added" if name not in before else "cell") for name in after]
    cells += [(name, before[name], "removed") for name in removed]
    if any(name not in before for name in removed):
        sys.exit("eco_picture: FAIL a removed cell is not in the start DEF")
    units = round(1 / layout.dbu)
    for name, (master, x, y, orient), part in cells:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master not in sizes:
            sys.exit(f"eco_picture: FAIL no LEF gives the size of {master}")
        width, height = (round(value * units) for value in sizes[master])
        canvas.shapes(layers[part]).insert(db.Box(x, y, x + width, y + height))
    die = draw_die(layout, canvas, layers["die"], 500)
    print(f"eco_picture: {len(added)} added cells, {len(removed)} removed, {len(found)} rerouted nets drawn")

    # Draw the picture
    height = save_picture(picture, STYLES, die, 1, args.out, args.width)
    print(f"eco_picture: wrote {args.out}, {args.width} by {height} pixels")


if __name__ == "__main__":
    main()
