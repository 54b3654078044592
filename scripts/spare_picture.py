#!/usr/bin/env python3
"""Picture of the spare groups of a routed level, and of the nets of a fix that uses them."""

import argparse
import sys

import klayout.db as db

from trunk_report import draw_die, macro_sizes, plain, read_components, read_layout, save_picture

# Colour, line width and fill of each part, the faint ones first
STYLES = {
    "cell": (0x2a3038, 1, True),
    "block": (0x505860, 1, False),
    "neighbour": (0xffe020, 2, False),
    "tie": (0x30c8ff, 1, False),
    "touched": (0x40ff40, 2, False),
    "spare": (0xff2020, 1, True),
    "used": (0xffffff, 1, True),
    "die": (0x808080, 1, True),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the spares")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rerouted", required=True, help="nets that the stage routed, a kind and a name a line")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--used", nargs="*", default=[], help="spares that a fix has connected")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=320)
    args = parser.parse_args()

    # Read the tie nets and the neighbours that the stage moved
    nets = {}
    with open(args.rerouted) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) not in (2, 3) or words[0] not in ("tie", "displaced", "neighbour", "touched"):
                sys.exit(f"spare_picture: FAIL cannot read line {number} of {args.rerouted}: {line.strip()}")
            nets[plain(words[1])] = "neighbour" if words[0] == "displaced" else words[0]

    # Copy their wires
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
    if len(found) != len(nets):
        sys.exit(f"spare_picture: FAIL {len(nets) - len(found)} of the stage's nets have no routed shape")

    # Outline every cell and block, the spares bright
    sizes = macro_sizes(args.lef)
    units = round(1 / layout.dbu)
    spares = 0
    used = 0
    for name, (master, x, y, orient) in read_components(args.def_path).items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master not in sizes:
            sys.exit(f"spare_picture: FAIL no LEF gives the size of {master}")
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        if plain(name) in args.used:
            part = "used"
            used += 1
        elif name.startswith(args.prefix):
            part = "spare"
            spares += 1
        else:
            part = "cell" if "_ASAP7_75t_" in master else "block"
        canvas.shapes(layers[part]).insert(db.Box(x, y, x + width, y + height))
    if spares == 0:
        sys.exit(f"spare_picture: FAIL no cell is named {args.prefix}*")
    if used != len(args.used):
        sys.exit(f"spare_picture: FAIL {len(args.used) - used} of the used spares are not in the DEF")
    die = draw_die(layout, canvas, layers["die"], 500)
    print(f"spare_picture: {spares} free spares, {used} used and {len(found)} nets drawn")

    # Draw the picture
    height = save_picture(picture, STYLES, die, 1, args.out, args.width)
    print(f"spare_picture: wrote {args.out}, {args.width} by {height} pixels")


if __name__ == "__main__":
    main()
