#!/usr/bin/env python3
"""Picture of the clock trees of the routed top."""

import argparse
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

# Colour, line width and fill of each part; leaf nets and flops are drawn faint
STYLES = {
    "macro": (0x303840, 1, True),
    "leaf": (0x3a4a3a, 1, True),
    "leaf_net": (0x4f6f7f, 1, False),
    "receive": (0x7fd37f, 2, False),
    "hclk": (0xc080ff, 2, False),
    "ring_north": (0x30c8ff, 2, False),
    "ring_south": (0x3080ff, 2, False),
    "lookup": (0x40ff60, 2, False),
    "ungated": (0xff50d0, 2, False),
    "port": (0xffe020, 2, False),
    "hub": (0xff9020, 3, False),
    "trunk": (0xff2020, 4, False),
    "cell": (0xffffff, 1, True),
    "gate": (0xffffff, 2, True),
    "die": (0x808080, 1, True),
}


def plain(name):
    """Give a name without the escapes that DEF puts before brackets."""
    return name.replace("\\", "")


def style_of(part):
    """Give the style key of a part, all port branches alike."""
    return "port" if re.fullmatch(r"port\d", part) else part


def read_parts(path):
    """Give the parts file as net and instance names by style."""
    nets, leaf_nets, cells, leaves = {}, {}, {}, set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3:
                sys.exit(f"trunk: FAIL cannot read line {number} of {path}: {line.strip()}")
            kind, part, name = words
            name = plain(name)
            if kind == "net":
                nets[name] = style_of(part)
            elif kind == "leaf_net":
                leaf_nets[name] = "leaf_net"
            elif kind == "cell":
                cells[name] = "gate" if part == "gate" else "cell"
            elif kind == "leaf":
                leaves.add(name)
            else:
                sys.exit(f"trunk: FAIL unknown kind {kind} on line {number} of {path}")
    return {**leaf_nets, **nets}, cells, leaves


def macro_sizes(lefs):
    """Give the size of each macro in the LEF files, in microns."""
    sizes = {}
    for lef in lefs:
        with open(lef) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_components(def_path):
    """Give each placed component of the DEF as master, lower-left corner in DEF units and orientation."""
    components = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[plain(name)] = (master, int(x), int(y), orient)
    if not components:
        sys.exit(f"trunk: FAIL {def_path} has no placed components")
    return components


def read_layout(def_path, lefs):
    """Read the routed DEF with the net and instance names kept on its shapes."""
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.net_property_name = "net"
    config.instance_property_name = "inst"
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def draw_die(layout, canvas, layer, divisor):
    """Frame the die of a read layout on a picture's layer, a line of 1/divisor of its width, and give its box."""
    top = layout.top_cell()
    die = top.bbox()
    for shape in top.shapes(layout.layer(db.LayerInfo("OUTLINE"))).each():
        die = shape.bbox()
    frame = max(1, die.width() // divisor)
    for edge in (db.Box(die.left, die.bottom, die.right, die.bottom + frame), db.Box(die.left, die.top - frame, die.right, die.top),
                 db.Box(die.left, die.bottom, die.left + frame, die.top), db.Box(die.right - frame, die.bottom, die.right, die.top)):
        canvas.shapes(layer).insert(edge)
    return die


def save_picture(picture, styles, die, margin, out, width):
    """Draw a picture whose layers follow the styles in order, and give its height in pixels."""
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    for name, (colour, line, fill) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(styles).index(name) + 1}/0@1"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(die.to_dtype(picture.dbu).enlarged(margin, margin))
    height = round(width * die.height() / die.width())
    view.save_image(out, width, height)
    return height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--parts", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=740)
    args = parser.parse_args()

    # Read the parts of the trees and the routed layout
    nets, cells, leaves = read_parts(args.parts)
    start = time.time()
    print(f"trunk: reading {args.def_path}")
    layout = read_layout(args.def_path, args.lef)
    top = layout.top_cell()
    print(f"trunk: read {top.name} in {time.time() - start:.0f} s")

    # Make a layer for each part
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    layers = {name: picture.layer(number, 0, name) for number, name in enumerate(STYLES, 1)}

    # Copy the routed shapes of the trees' nets
    found = set()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if not re.fullmatch(r"M\d", info.name or ""):
            continue
        for shape in top.shapes(layer_index).each():
            net = shape.property("net")
            if net is None:
                continue
            part = nets.get(plain(str(net)))
            if part is None:
                continue
            found.add(plain(str(net)))
            canvas.shapes(layers[part]).insert(shape.bbox())
    missing = set(nets) - found
    if len(missing) > len(nets) // 20:
        sys.exit(f"trunk: FAIL {len(missing)} of {len(nets)} tree nets have no routed shape, {sorted(missing)[:3]} first")

    # Outline the blocks, the tree's cells and the leaves by their LEF size
    # The DEF places each component's turned outline at its corner, so a quarter turn swaps the sides.
    sizes = macro_sizes(args.lef)
    units = round(1 / layout.dbu)
    counts = {"macro": 0, "cell": 0, "gate": 0, "leaf": 0}
    for name, (master, x, y, orient) in read_components(args.def_path).items():
        if master in ("dedup_port", "fakeram_256x128"):
            part = "macro"
        elif name in cells:
            part = cells[name]
        elif name in leaves:
            part = "leaf"
        else:
            continue
        if master not in sizes:
            sys.exit(f"trunk: FAIL no LEF gives the size of {master}")
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        canvas.shapes(layers[part]).insert(db.Box(x, y, x + width, y + height))
        counts[part] += 1
    die = draw_die(layout, canvas, layers["die"], 2000)
    print(f"trunk: {len(found)} tree nets, {counts['gate']} gates and roots, {counts['cell']} tree cells, "
          f"{counts['leaf']} leaves, {counts['macro']} blocks")

    # Draw the picture, the faint parts first
    height = save_picture(picture, STYLES, die, 2, args.out, args.width)
    print(f"trunk: wrote {args.out}, {args.width} by {height} pixels")


if __name__ == "__main__":
    main()
