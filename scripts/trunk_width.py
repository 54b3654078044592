#!/usr/bin/env python3
# Clock trunk width on M6

import argparse
import math
import re
import sys
import time
from pathlib import Path

LAYER = "M6"

# Orientations as (xx, xy, yx, yy), so that x' = xx * x + xy * y and y' = yx * x + yy * y
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FW": (0, 1, 1, 0), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0),
}

# Top-level DEF statements and sections
TOP_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "NAMESCASESENSITIVE", "HISTORY", "COMPONENTMASKSHIFT"}
READ_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS", "FILLS"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "COMPONENTS", "BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS",
                    "PINPROPERTIES", "SLOTS", "STYLES"}

# Net options and the number of words that each takes
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "XTALK": 1, "PATTERN": 1, "ESTCAP": 1, "WEIGHT": 1, "FREQUENCY": 1,
               "ORIGINAL": 1, "SHIELDNET": 1, "PROPERTY": 2, "FIXEDBUMP": 0, "VOLTAGE": 1}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SPECIAL_WIRE_OPTIONS = {"SHAPE", "MASK", "STYLE"}
VIA_PARAMETERS = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                  "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}

QUOTED = re.compile(r'"[^"]*"|\S+')
LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
LEF_COMMENT = re.compile(r'("[^"]*")|#[^\n]*')
LEF_RULE = re.compile(r"^[ \t]*NONDEFAULTRULE[ \t]+(\S+)[ \t]*$.*?^[ \t]*END[ \t]+\1[ \t]*$", re.M | re.S)
LEF_LAYER = re.compile(r"^[ \t]*LAYER[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", re.M | re.S)
LEF_VIA = re.compile(r"^[ \t]*VIA[ \t]+(\S+)(?:[ \t]+\w+)?[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", re.M | re.S)


class TrunkError(Exception):
    pass


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0)
    dy = max(second[1] - first[3], first[1] - second[3], 0)
    return math.hypot(dx, dy)


def turn(rect, orientation, x=0, y=0):
    xx, xy, yx, yy = ORIENTATIONS[orientation]
    x1, y1 = xx * rect[0] + xy * rect[1], yx * rect[0] + yy * rect[1]
    x2, y2 = xx * rect[2] + xy * rect[3], yx * rect[2] + yy * rect[3]
    return (min(x1, x2) + x, min(y1, y2) + y, max(x1, x2) + x, max(y1, y2) + y)


# Metal of a via made by a via rule, on one of its two routing layers
def generated_via(parameters, layer):
    for name in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if name not in parameters:
            raise TrunkError(f"has VIARULE but no {name}")
    bottom, _, top = parameters["LAYERS"]
    if layer not in (bottom, top):
        return []
    cut_x, cut_y = parameters["CUTSIZE"]
    space_x, space_y = parameters["CUTSPACING"]
    rows, columns = parameters.get("ROWCOL", (1, 1))
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    origin_x, origin_y = parameters.get("ORIGIN", (0, 0))
    offset = parameters.get("OFFSET", (0, 0, 0, 0))
    enclosure = parameters["ENCLOSURE"]
    side = 0 if layer == bottom else 2
    x = origin_x + offset[side]
    y = origin_y + offset[side + 1]
    half_x = width / 2 + enclosure[side]
    half_y = height / 2 + enclosure[side + 1]
    return [(x - half_x, y - half_y, x + half_x, y + half_y)]


def lef_statements(body):
    statement = []
    for token in LEF_TOKEN.findall(body):
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


# Technology LEF

def read_lef(paths):
    layers = {}
    vias = {}
    for path in paths:
        print(f"trunk_width: reading LEF {path}", flush=True)
        text = LEF_COMMENT.sub(lambda match: match.group(1) or "", path.read_text(errors="replace"))

        # Drop the LEF's own rules, whose LAYER blocks would stand in for the layers
        text = LEF_RULE.sub("", text)

        for name, body in LEF_LAYER.findall(text):
            layer = layers.setdefault(name, {})
            for words in lef_statements(body):
                if words[0] in ("TYPE", "DIRECTION") and len(words) == 2:
                    layer[words[0]] = words[1]
                elif words[0] in ("WIDTH", "WIREEXTENSION") and len(words) == 2:
                    layer[words[0]] = float(words[1])

        for name, body in LEF_VIA.findall(text):
            rects = []
            parameters = {}
            current = None
            for words in lef_statements(body):
                if words[0] == "LAYER":
                    current = words[1]
                elif words[0] == "RECT":
                    numbers = [float(word) for word in words[1:] if word != "MASK"][-4:]
                    if current == LAYER:
                        rects.append(tuple(numbers))
                elif words[0] == "POLYGON":
                    if current == LAYER:
                        raise TrunkError(f"{path}: via {name} has a polygon on {LAYER}, which is not read")
                elif words[0] in VIA_PARAMETERS:
                    parameters[words[0]] = words[1:]
                elif words[0] not in ("RESISTANCE", "PROPERTY"):
                    raise TrunkError(f"{path}: via {name} has a {words[0]} statement, which is not read")
            vias[name] = (rects, parameters)
        print(f"trunk_width: {path.name}: {len(layers)} layers, {len(vias)} vias so far", flush=True)

    if LAYER not in layers or "WIDTH" not in layers[LAYER]:
        raise TrunkError(f"the LEF gives no layer {LAYER} with a WIDTH")
    if layers[LAYER].get("DIRECTION") != "HORIZONTAL":
        raise TrunkError(f"the LEF does not give {LAYER} as a horizontal layer")
    if "WIREEXTENSION" in layers[LAYER]:
        raise TrunkError(f"the LEF gives {LAYER} a WIREEXTENSION, which is not read")
    return layers, vias


# Routed DEF

class Trunk:
    def __init__(self, name):
        self.name = name
        self.rects = []
        self.tracks = set()
        self.upright = False


class Design:
    def __init__(self, lef_layers, lef_vias, rule_name):
        self.lef_layers = lef_layers
        self.lef_vias = lef_vias
        self.rule_name = rule_name
        self.units = None
        self.vias = {}
        self.rules = {}
        self.shapes = []
        self.trunks = {}
        self.nets = 0
        self.special_nets = 0
        self.sections = set()
        self.finished = False

    def dbu(self, microns):
        return round(microns * self.units * 2) / 2

    def set_units(self, units):
        self.units = units
        for name, (rects, parameters) in self.lef_vias.items():
            metal = [tuple(self.dbu(value) for value in rect) for rect in rects]
            if parameters:
                numbers = {key: tuple(self.dbu(float(word)) for word in words)
                           for key, words in parameters.items() if key not in ("VIARULE", "LAYERS", "PATTERN")}
                numbers["ROWCOL"] = tuple(int(word) for word in parameters.get("ROWCOL", ("1", "1")))
                numbers["LAYERS"] = tuple(parameters.get("LAYERS", ()))
                try:
                    metal += generated_via(numbers, LAYER)
                except TrunkError as error:
                    raise TrunkError(f"LEF via {name} {error}") from None
            self.vias[name] = metal
        self.layer_width = self.dbu(self.lef_layers[LAYER]["WIDTH"])

    # Stream the statements, leaving out the sections that hold no wiring
    def statements(self, path):
        skipping = None
        tokens = []
        start = 0
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                if skipping:
                    if line.lstrip().startswith("END") and line.split()[:2] == ["END", skipping]:
                        skipping = None
                    continue
                words = QUOTED.findall(line) if '"' in line else line.split()
                if not words or words[0].startswith("#"):
                    continue
                for word in words:
                    if not tokens:
                        start = number
                    tokens.append(word)
                    if word == ";" or (len(tokens) == 2 and tokens[0] == "END"):
                        if tokens[0] in SKIPPED_SECTIONS:
                            skipping = tokens[0]
                        elif tokens[0] == "BEGINEXT":
                            raise TrunkError(f"line {start}: BEGINEXT is not read")
                        else:
                            yield start, tokens
                        tokens = []
                        if skipping:
                            break
        if tokens:
            raise TrunkError(f"the file ends inside a statement that starts on line {start}")

    def read(self, path):
        print(f"trunk_width: reading DEF {path}", flush=True)
        section = None
        handlers = {"VIAS": self.read_via, "NONDEFAULTRULES": self.read_rule, "PINS": self.read_pin,
                    "SPECIALNETS": self.read_special_net, "NETS": self.read_net, "FILLS": self.read_fill}
        for number, tokens in self.statements(path):
            try:
                head = tokens[0]
                if head == "END":
                    if tokens[1] == "DESIGN" and section is None:
                        self.finished = True
                        break
                    if tokens[1] != section:
                        raise TrunkError(f"END {tokens[1]} inside {section or 'no section'}")
                    section = None
                elif section is None:
                    if head in READ_SECTIONS:
                        section = head
                        self.sections.add(head)
                        print(f"trunk_width: reading {head}", flush=True)
                        if head in ("VIAS", "PINS", "SPECIALNETS", "NETS", "FILLS") and self.units is None:
                            raise TrunkError(f"{head} comes before UNITS")
                    elif head == "UNITS":
                        if tokens[1:3] != ["DISTANCE", "MICRONS"]:
                            raise TrunkError("UNITS is not in DISTANCE MICRONS")
                        self.set_units(int(tokens[3]))
                    elif head not in TOP_STATEMENTS:
                        raise TrunkError(f"unknown statement {head}")
                elif head != "-":
                    raise TrunkError(f"{section} holds a statement that does not start with '-'")
                else:
                    handlers[section](tokens)
            except TrunkError as error:
                raise TrunkError(f"cannot read {path} line {number}: {error}") from None
            except (ValueError, IndexError, KeyError) as error:
                raise TrunkError(f"cannot read {path} line {number} ({type(error).__name__} {error}): "
                                 f"{excerpt(tokens)}") from None
        if not self.finished:
            raise TrunkError(f"{path} ends before END DESIGN")
        if "NETS" not in self.sections:
            raise TrunkError(f"{path} has no NETS section")

    def read_via(self, tokens):
        name = tokens[1]
        rects = []
        parameters = {}
        index = 2
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise TrunkError(f"via {name} has {tokens[index]} where '+' belongs")
            key = tokens[index + 1]
            index += 2
            if key in ("RECT", "POLYGON"):
                layer = tokens[index]
                index += 1
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                points, index = read_points(tokens, index)
                if layer == LAYER and key == "POLYGON":
                    raise TrunkError(f"via {name} has a polygon on {LAYER}, which is not read")
                if layer == LAYER:
                    if len(points) != 2:
                        raise TrunkError(f"via {name} has a RECT of {len(points)} points")
                    rects.append(box(points[0], points[1]))
            elif key in VIA_PARAMETERS:
                words = tokens[index:index + VIA_PARAMETERS[key]]
                parameters[key] = tuple(words) if key in ("VIARULE", "LAYERS", "PATTERN") else tuple(map(int, words))
                index += VIA_PARAMETERS[key]
            else:
                raise TrunkError(f"via {name} has + {key}, which is not read")
        if "VIARULE" in parameters:
            try:
                rects += generated_via(parameters, LAYER)
            except TrunkError as error:
                raise TrunkError(f"via {name} {error}") from None
        self.vias[name] = rects

    def read_rule(self, tokens):
        name = tokens[1]
        layers = {}
        index = 2
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise TrunkError(f"rule {name} has {tokens[index]} where '+' belongs")
            key = tokens[index + 1]
            index += 2
            if key == "LAYER":
                layer = layers.setdefault(tokens[index], {})
                index += 1
                while tokens[index] in ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"):
                    layer[tokens[index]] = int(tokens[index + 1])
                    index += 2
            elif key in ("VIA", "VIARULE"):
                index += 1
            elif key in ("MINCUTS", "PROPERTY"):
                index += 2
            elif key != "HARDSPACING":
                raise TrunkError(f"rule {name} has + {key}, which is not read")
        self.rules[name] = layers

    # Read only the pins with a shape on the layer or a via
    def read_pin(self, tokens):
        if LAYER not in tokens and "VIA" not in tokens:
            return
        net = tokens[1]
        ports = [[[], None]]
        index = 2
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise TrunkError(f"pin {tokens[1]} has {tokens[index]} where '+' belongs")
            key = tokens[index + 1]
            index += 2
            if key == "NET":
                net = tokens[index]
                index += 1
            elif key in ("DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE"):
                index += 1
            elif key.startswith("ANTENNA"):
                index += 1
                if tokens[index] == "LAYER":
                    index += 2
            elif key == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif key in ("LAYER", "POLYGON"):
                layer = tokens[index]
                index += 1
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                points, index = read_points(tokens, index)
                if layer == LAYER and key == "POLYGON":
                    raise TrunkError(f"pin {tokens[1]} has a polygon on {LAYER}, which is not read")
                if layer == LAYER:
                    ports[-1][0].append(box(points[0], points[1]))
            elif key == "VIA":
                via = self.via(tokens[index])
                index += 1
                if tokens[index] == "MASK":
                    index += 2
                points, index = read_points(tokens, index, 1)
                ports[-1][0].extend(moved(via, points[0][0], points[0][1]))
            elif key in ("PLACED", "FIXED", "COVER"):
                points, index = read_points(tokens, index, 1)
                ports[-1][1] = (points[0][0], points[0][1], tokens[index])
                index += 1
            elif key != "SPECIAL":
                raise TrunkError(f"pin {tokens[1]} has + {key}, which is not read")
        for rects, placement in ports:
            if placement:
                x, y, orientation = placement
                for rect in rects:
                    self.add(turn(rect, orientation, x, y), net)

    def read_fill(self, tokens):
        vias = [tokens[index + 1] for index, token in enumerate(tokens) if token == "VIA"]
        if LAYER in tokens or any(self.via(name) for name in vias):
            raise TrunkError(f"the fill has metal on {LAYER}, which is not read")

    def read_special_net(self, tokens):
        self.special_nets += 1
        self.read_net(tokens, special=True)

    def read_net(self, tokens, special=False):
        name = tokens[1]
        rule = None
        wiring = []
        index = 2
        while tokens[index] != ";":
            token = tokens[index]
            if token == "(":
                index = tokens.index(")", index) + 1
                continue
            if token != "+":
                raise TrunkError(f"net {name} has {token} where '+' belongs")
            key = tokens[index + 1]
            index += 2
            if key in WIRING:
                if key == "SHIELD":
                    index += 1
                end = index
                while tokens[end] != ";" and not (tokens[end] == "+" and not (
                        special and tokens[end + 1] in SPECIAL_WIRE_OPTIONS)):
                    end += 1
                wiring.append(tokens[index:end])
                index = end
            elif key == "NONDEFAULTRULE" and not special:
                rule = tokens[index]
                index += 1
            elif key in NET_OPTIONS:
                index += NET_OPTIONS[key]
            elif special and key in ("RECT", "POLYGON"):
                layer = tokens[index]
                index += 1
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                points, index = read_points(tokens, index)
                if layer == LAYER and key == "POLYGON":
                    raise TrunkError(f"net {name} has a polygon on {LAYER}, which is not read")
                if layer == LAYER:
                    self.add(box(points[0], points[1]), name)
            elif special and key == "VIA":
                via = self.via(tokens[index])
                index += 1
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                orientation = "N"
                if tokens[index] in ORIENTATIONS:
                    orientation = tokens[index]
                    index += 1
                points, index = read_points(tokens, index)
                for x, y, _ in points:
                    for rect in via:
                        self.add(turn(rect, orientation, x, y), name)
            else:
                raise TrunkError(f"net {name} has + {key}, which is not read")

        # Find the net's width on the layer
        width = self.layer_width
        extension = None
        trunk = None
        if rule is not None:
            if rule not in self.rules:
                if rule == self.rule_name:
                    raise TrunkError(f"the DEF defines no rule {rule}, which net {name} carries")
                raise TrunkError(f"net {name} carries rule {rule}, which the DEF does not define")
            if LAYER in self.rules[rule]:
                width = self.rules[rule][LAYER].get("WIDTH", width)
                extension = self.rules[rule][LAYER].get("WIREEXT")
            if rule == self.rule_name:
                trunk = self.trunks[name] = Trunk(name)
        if not special:
            self.nets += 1

        for part in wiring:
            start = 0
            for end in [index for index, token in enumerate(part) if token == "NEW"] + [len(part)]:
                element = part[start:end]
                start = end + 1
                try:
                    if special:
                        self.special_element(element, name)
                    else:
                        self.element(element, name, width, extension, trunk)
                except (IndexError, ValueError, TrunkError) as error:
                    reason = error if isinstance(error, TrunkError) else f"net {name} has a routing statement " \
                                                                          f"that cannot be read"
                    raise TrunkError(f"{reason}: {' '.join(element)}") from None

    def via(self, name):
        if name not in self.vias:
            raise TrunkError(f"via {name} is in neither the LEF nor the DEF")
        return self.vias[name]

    def add(self, rect, net, trunk=None):
        self.shapes.append((*rect, net))
        if trunk:
            trunk.rects.append(rect)

    # Read one regular routing statement
    def element(self, element, net, rule_width, rule_extension, trunk):
        layer = element[0]
        index = 1
        taper = element[index] == "TAPER"
        if taper:
            index += 1
        if element[index] in ("TAPERRULE", "STYLE"):
            raise TrunkError(f"net {net} uses {element[index]}, which is not read")
        width, extension = (self.layer_width, None) if taper else (rule_width, rule_extension)
        half = width / 2
        if extension is None:
            extension = half
        previous = None
        via_placed = False
        count = len(element)
        while index < count:
            token = element[index]
            if token == "(":
                if via_placed:
                    raise TrunkError(f"net {net} continues past a via in one statement, which is not read")
                point, index = read_point(element, index, previous)
                if previous and layer == LAYER:
                    rect = segment(previous, point, half, extension, net)
                    self.add(rect, net, trunk)
                    if trunk and previous[1] == point[1]:
                        trunk.tracks.add(point[1])
                    elif trunk:
                        trunk.upright = True
                previous = point
            elif token == "MASK":
                index += 2
            elif token == "RECT":
                if previous is None or element[index + 1] != "(" or element[index + 6] != ")":
                    raise TrunkError(f"net {net} has a RECT without a point before it or four offsets")
                if layer == LAYER:
                    offsets = [int(word) for word in element[index + 2:index + 6]]
                    rect = (previous[0] + min(offsets[0], offsets[2]), previous[1] + min(offsets[1], offsets[3]),
                            previous[0] + max(offsets[0], offsets[2]), previous[1] + max(offsets[1], offsets[3]))
                    self.add(rect, net, trunk)
                index += 7
            elif token == "VIRTUAL":
                previous, index = read_point(element, index + 1, previous)
            else:
                if previous is None:
                    raise TrunkError(f"net {net} has via {token} without a point")
                via = self.via(token)
                index += 1
                orientation = "N"
                if index < count and element[index] in ORIENTATIONS:
                    orientation = element[index]
                    index += 1
                for rect in via:
                    self.add(turn(rect, orientation, previous[0], previous[1]), net, trunk)
                via_placed = True

    # Read one special routing statement
    # Its paths end flush with their end points unless a point gives an extension, as the router writes its stripes.
    def special_element(self, element, net):
        layer = element[0]
        half = int(element[1]) / 2
        index = 2
        while element[index] == "+":
            if element[index + 1] == "STYLE":
                raise TrunkError(f"net {net} uses STYLE, which is not read")
            index += 3
        previous = None
        via_placed = False
        count = len(element)
        while index < count:
            token = element[index]
            if token == "(":
                if via_placed:
                    raise TrunkError(f"net {net} continues past a via in one statement, which is not read")
                point, index = read_point(element, index, previous)
                if previous and layer == LAYER:
                    self.add(segment(previous, point, half, 0, net), net)
                previous = point
            elif token == "MASK":
                index += 2
            else:
                if previous is None:
                    raise TrunkError(f"net {net} has via {token} without a point")
                via = self.via(token)
                index += 1
                orientation = "N"
                if index < count and element[index] in ORIENTATIONS:
                    orientation = element[index]
                    index += 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if index < count and element[index] == "DO":
                    if element[index + 2] != "BY" or element[index + 4] != "STEP":
                        raise TrunkError(f"net {net} has a via array without DO n BY m STEP x y")
                    columns, rows = int(element[index + 1]), int(element[index + 3])
                    step_x, step_y = int(element[index + 5]), int(element[index + 6])
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        for rect in via:
                            self.add(turn(rect, orientation, previous[0] + column * step_x,
                                          previous[1] + row * step_y), net)
                via_placed = True


def excerpt(tokens):
    text = " ".join(tokens)
    return text if len(text) <= 80 else text[:80] + " ..."


def box(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))


def moved(rects, x, y):
    return [(rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y) for rect in rects]


# Read a point ( x y [extension] ), where * repeats the previous coordinate
def read_point(tokens, index, previous):
    if tokens[index] != "(":
        raise ValueError("no point")
    end = tokens.index(")", index)
    words = tokens[index + 1:end]
    if len(words) not in (2, 3):
        raise ValueError("a point holds two or three numbers")
    x = previous[0] if words[0] == "*" and previous else int(words[0])
    y = previous[1] if words[1] == "*" and previous else int(words[1])
    extension = int(words[2]) if len(words) == 3 else None
    return (x, y, extension), end + 1


def read_points(tokens, index, most=None):
    points = []
    while index < len(tokens) and tokens[index] == "(" and (most is None or len(points) < most):
        point, index = read_point(tokens, index, points[-1] if points else None)
        points.append(point)
    if not points:
        raise TrunkError(f"expected a point at {tokens[index] if index < len(tokens) else 'the end'}")
    return points, index


# Metal of a path segment, widened by the width and extended at each end
def segment(first, second, half, extension, net):
    start_extension = extension if first[2] is None else first[2]
    end_extension = extension if second[2] is None else second[2]
    if first[1] == second[1]:
        if first[0] > second[0]:
            first, second, start_extension, end_extension = second, first, end_extension, start_extension
        return (first[0] - start_extension, first[1] - half, second[0] + end_extension, first[1] + half)
    if first[0] == second[0]:
        if first[1] > second[1]:
            first, second, start_extension, end_extension = second, first, end_extension, start_extension
        return (first[0] - half, first[1] - start_extension, first[0] + half, second[1] + end_extension)
    raise TrunkError(f"net {net} has a diagonal segment, which is not read")


# Cut a net's metal into stretches along x and measure how much of the rule's band each covers
def stretches(rects, track, half):
    low, high = track - half, track + half
    edges = sorted({rect[0] for rect in rects} | {rect[2] for rect in rects})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((max(rect[1], low), min(rect[3], high)) for rect in rects
                       if rect[0] <= left and rect[2] >= right and rect[1] < high and rect[3] > low)
        across = 0
        reach = low
        for bottom, top in spans:
            if top > reach:
                across += top - max(bottom, reach)
                reach = top
        wide = across >= high - low
        if pieces and pieces[-1][3] == wide and pieces[-1][1] == left:
            pieces[-1] = (pieces[-1][0], right, min(pieces[-1][2], across), wide)
        else:
            pieces.append((left, right, across, wide))
    return pieces


def check(design, settings):
    units = design.units
    places = 3 if units <= 1000 else 4

    def microns(value):
        return f"{value / units:.{places}f}"

    faults = []
    causes = []

    def fault(cause, message):
        print(f"trunk_width: FAIL {message}")
        faults.append(message)
        if cause not in causes:
            causes.append(cause)

    # Take the rule's width and spacing
    rule = design.rules.get(settings.rule)
    if rule is None:
        raise TrunkError(f"the DEF defines no rule {settings.rule}")
    if LAYER not in rule or "WIDTH" not in rule[LAYER] or "SPACING" not in rule[LAYER]:
        raise TrunkError(f"rule {settings.rule} gives no {LAYER} WIDTH and SPACING")
    width = rule[LAYER]["WIDTH"]
    spacing = rule[LAYER]["SPACING"]
    taper = round(settings.taper * units * 2) / 2
    print(f"trunk_width: checking rule {settings.rule} on {LAYER}: width {microns(width)} um, "
          f"spacing {microns(spacing)} um, taper {microns(taper)} um at each end", flush=True)

    if len(design.trunks) != settings.nets:
        fault("net count", f"the DEF has {len(design.trunks)} nets on rule {settings.rule}, not {settings.nets}")

    rows = []
    for trunk in design.trunks.values():
        print(f"trunk_width: checking {trunk.name}", flush=True)
        if not trunk.rects:
            fault("no metal", f"{trunk.name} has no {LAYER} metal")
            rows.append((trunk.name, None, None, None, None, None))
            continue

        # Find the run and its track
        start = min(rect[0] for rect in trunk.rects)
        end = max(rect[2] for rect in trunk.rects)
        if trunk.upright or len(trunk.tracks) > 1:
            tracks = ", ".join(microns(y) for y in sorted(trunk.tracks))
            fault("track", f"{trunk.name} is not one straight run on {LAYER} (tracks at y {tracks} um"
                  f"{', with upright pieces' if trunk.upright else ''})")
        if trunk.tracks:
            track = min(trunk.tracks)
        else:
            track = (min(rect[1] for rect in trunk.rects) + max(rect[3] for rect in trunk.rects)) / 2

        # Measure the wide and narrow lengths
        pieces = stretches(trunk.rects, track, width / 2)
        wide_length = sum(right - left for left, right, _, wide in pieces if wide)
        for left, right, across, wide in pieces:
            left, right = max(left, start + taper), min(right, end - taper)
            if not wide and right > left:
                fault("narrow metal", f"{trunk.name} is narrow on {LAYER} from x {microns(left)} to {microns(right)} "
                      f"um at y {microns(track)} um, {microns(across)} um across where the rule needs "
                      f"{microns(width)} um")

        # Find the nearest metal of other nets
        others = [shape for shape in design.shapes if shape[4] != trunk.name]
        wide_rects = [(left, track - width / 2, right, track + width / 2) for left, right, _, wide in pieces if wide]
        nearest = (None, None)
        if wide_rects:
            outline = (min(r[0] for r in wide_rects), track - width / 2, max(r[2] for r in wide_rects),
                       track + width / 2)
            candidates = sorted((gap(outline, shape), shape) for shape in others)
            for lower, shape in candidates:
                if nearest[0] is not None and lower >= nearest[0]:
                    break
                distance = min(gap(rect, shape) for rect in wide_rects)
                if nearest[0] is None or distance < nearest[0]:
                    nearest = (distance, shape[4])

        # Check the spacing of all the net's metal, narrow parts too
        outline = (start - spacing, min(r[1] for r in trunk.rects) - spacing, end + spacing,
                   max(r[3] for r in trunk.rects) + spacing)
        close = {}
        for shape in others:
            if shape[0] < outline[2] and shape[2] > outline[0] and shape[1] < outline[3] and shape[3] > outline[1]:
                distance = min(gap(rect, shape) for rect in trunk.rects)
                if distance < spacing and (shape[4] not in close or distance < close[shape[4]][0]):
                    close[shape[4]] = (distance, shape)
        for neighbour, (distance, shape) in sorted(close.items(), key=lambda item: item[1][0]):
            fault("spacing", f"{trunk.name} has {neighbour} {microns(distance)} um away on {LAYER}, "
                  f"where the rule needs {microns(spacing)} um, at ({microns(shape[0])}, {microns(shape[1])}) to "
                  f"({microns(shape[2])}, {microns(shape[3])}) um")

        rows.append((trunk.name, end - start, wide_length, end - start - wide_length, *nearest))

    # Print the table
    name_width = max([len(row[0]) for row in rows] + [3])
    print(f"trunk_width: {'net':<{name_width}}  {'run um':>9}  {'wide um':>9}  {'narrow um':>9}  {'spacing um':>10}  "
          f"nearest")
    for name, run, wide, narrow, distance, neighbour in rows:
        figures = [microns(value) if value is not None else "-" for value in (run, wide, narrow, distance)]
        print(f"trunk_width: {name:<{name_width}}  {figures[0]:>9}  {figures[1]:>9}  {figures[2]:>9}  "
              f"{figures[3]:>10}  {neighbour or '-'}")

    if faults:
        print(f"trunk_width: FAIL {len(faults)} fault{'s' if len(faults) > 1 else ''} on rule {settings.rule} "
              f"({', '.join(causes)})")
        return False
    distances = [row[4] for row in rows if row[4] is not None]
    ends = f" outside {microns(taper)} um at each end" if taper else ""
    nearest = f"{microns(min(distances))} um" if distances else "no other net"
    print(f"trunk_width: PASS {len(rows)} nets on rule {settings.rule} are {microns(width)} um wide on {LAYER}{ends}, "
          f"nearest metal {nearest} away against {microns(spacing)} um")
    return True


def main():
    parser = argparse.ArgumentParser(description="Check the clock trunk's M6 wiring in a routed DEF against its "
                                                 "non-default rule.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, metavar="DEF",
                        help="routed DEF of dedup_top")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology LEF, and any LEF with vias")
    parser.add_argument("--rule", default="clk_trunk", help="non-default rule of the trunk nets")
    parser.add_argument("--nets", type=int, default=3, help="number of nets on the rule")
    parser.add_argument("--taper", type=float, default=0.0, help="narrow length allowed at each end of a run (um)")
    settings = parser.parse_args()
    if settings.nets < 1 or settings.taper < 0:
        parser.error("--nets must be at least 1 and --taper at least 0")
    for path in [*settings.lef, settings.def_file]:
        if not path.is_file():
            print(f"trunk_width: FAIL {path} does not exist")
            return 2

    began = time.monotonic()
    try:
        layers, vias = read_lef(settings.lef)
        design = Design(layers, vias, settings.rule)
        design.read(settings.def_file)
        print(f"trunk_width: read {design.nets} nets and {design.special_nets} special nets, "
              f"{len(design.shapes)} shapes on {LAYER}, in {time.monotonic() - began:.1f} s", flush=True)
        passed = check(design, settings)
    except TrunkError as error:
        print(f"trunk_width: FAIL {error}")
        return 1
    except (OSError, ValueError) as error:
        print(f"trunk_width: FAIL {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
