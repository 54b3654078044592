#!/usr/bin/env python3
# Layout target check

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Targets
# The placed partition must lie between 55% and 70%. Sizing rounds the core up to whole sites and row pairs,
# so the netlist starts a little under 58%, and repair buffers and upsizing may add up to a fifth more area.
UTILIZATION_TARGET = 58.0
UTILIZATION_BAND = (55.0, 70.0)
MAX_LAYER = {"port": "M6", "top": "M7"}
PARTITIONS = 8
PARTITION_CHANNEL = 12.0
CLOCK_PIN_OFFSET = 5.0
EDGE_TOLERANCE = 0.5
PORT_CHAINS = 2
TOP_CHAINS = 5

# Cell kinds by master name
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
TRANSPARENT = re.compile(r"^(BUF|HB\d|INV|CKINV)")
NOT_COUNTED = re.compile(r"^(TAPCELL|FILL|DECAP)")
NOT_COUNTED_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}

# Flops that stay off the chains, by instance name
SYNCHRONIZER = re.compile(r"(^|[/.])(meta_q|sync_q)(\\?\[|\$|$)")
RESET_SYNCHRONIZER = re.compile(r"(^|[/.])u_\w*reset\w*[/.](stage_q|release_q)(\\?\[|\$|$)")
FIRST_STAGE = re.compile(r"(^|[/.])meta_q(\\?\[|\$|$)")

# Pin groups of the partition
STREAM_PINS = re.compile(r"^(s_axis_\w+|clk_rx|rst_rx_n)(\[\d+\])?$")
SPINE_PINS = re.compile(
    r"^(sig_\w+|core_wake|flush_\w+|cfg_\w+|evt_\w+|clk_core|rst_core_n|scan_\w+|test_mode)(\[\d+\])?$")

# Pin edges of the top
TOP_PIN_EDGES = [
    (re.compile(r"^(s[0-3]_axis_\w+|clk_rx[0-3]|rst_rx[0-3]_n)(\[\d+\])?$"), "north"),
    (re.compile(r"^(s[4-7]_axis_\w+|clk_rx[4-7]|rst_rx[4-7]_n)(\[\d+\])?$"), "south"),
    (re.compile(r"^(m_verdict_\w+|h[a-z]+)(\[\d+\])?$"), "east"),
    (re.compile(r"^clk_core$"), "west"),
]

TCL_SIDES = {"top": "north", "bottom": "south", "left": "west", "right": "east"}
ORIENTATIONS = {(False, False): "N", (False, True): "FN", (True, False): "FS", (True, True): "S"}
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def union(boxes):
    boxes = list(boxes)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def skip_statement(tokens, index):
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    return index + 1


def find_end(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    raise CheckError(f"block {name} has no END")


# Make settings

def make_function(name, argument):
    words = argument.split()
    if name == "abspath" or name == "realpath":
        return " ".join(os.path.abspath(word) for word in words)
    if name == "dir":
        return " ".join(word[: word.rfind("/") + 1] or "./" for word in words)
    if name == "notdir":
        return " ".join(word[word.rfind("/") + 1:] for word in words)
    if name == "lastword":
        return words[-1] if words else ""
    if name == "firstword":
        return words[0] if words else ""
    if name == "strip":
        return " ".join(words)
    return None


class Config:
    def __init__(self, path):
        self.path = path
        self.variables = {
            "PROJECT_ROOT": os.environ.get("PROJECT_ROOT", str(ROOT)),
            "FLOW_HOME": os.environ.get("FLOW_HOME", ""),
            "PLATFORM_DIR": "$(FLOW_HOME)/platforms/$(PLATFORM)",
            "MAKEFILE_LIST": str(path),
        }
        self.defaults = {}
        self.read(path, self.variables)

        # Read the platform's settings after the design's, as the flow does, so that a setting left out
        # takes the platform's default
        platform = Path(self.expand("$(PLATFORM_DIR)/config.mk"))
        if self.get("FLOW_HOME") and self.get("PLATFORM") and platform.is_file():
            self.read(platform, self.defaults)

    def read(self, path, variables):
        text = path.read_text().replace("\\\n", " ")
        for line in text.splitlines():
            line = re.sub(r"(?<!\\)#.*", "", line).strip()
            match = re.match(r"(?:override\s+)?(?:export\s+)?([A-Za-z_][\w.]*)\s*(\?=|::=|:=|\+=|=)\s*(.*)$", line)
            if not match:
                continue
            name, operator, value = match.groups()
            if operator == "?=" and name in variables:
                continue
            if operator in (":=", "::="):
                value = self.expand(value)
            if operator == "+=" and name in variables:
                value = variables[name] + " " + value
            variables[name] = value

    def expand(self, text, depth=0):
        if depth > 20:
            raise CheckError(f"{self.path}: settings refer to themselves")
        result = []
        index = 0
        while index < len(text):
            char = text[index]
            if char != "$" or index + 1 == len(text):
                result.append(char)
                index += 1
                continue
            opener = text[index + 1]
            if opener == "$":
                result.append("$")
                index += 2
                continue
            if opener not in "({":
                result.append(self.lookup(opener, depth))
                index += 2
                continue
            closer = ")" if opener == "(" else "}"
            level = 0
            end = index + 1
            while end < len(text):
                if text[end] == opener:
                    level += 1
                elif text[end] == closer:
                    level -= 1
                    if level == 0:
                        break
                end += 1
            inner = text[index + 2:end]
            function = re.match(r"([a-z]+)\s+(.*)$", inner, re.S)
            value = None
            if function:
                value = make_function(function.group(1), self.expand(function.group(2), depth + 1))
            if value is None:
                value = self.lookup(self.expand(inner, depth + 1), depth)
            result.append(value)
            index = end + 1
        return "".join(result)

    def lookup(self, name, depth):
        for variables in (self.variables, self.defaults):
            if name in variables:
                return self.expand(variables[name], depth + 1)
        return os.environ.get(name, "")

    def get(self, name):
        if name not in self.variables and name not in self.defaults:
            return None
        return self.lookup(name, 0).strip()

    def require(self, name):
        value = self.get(name)
        if not value:
            raise CheckError(f"{name} is not set in {self.path}")
        return value

    def script(self, name):
        path = Path(self.require(name))
        if not path.is_file():
            raise CheckError(f"{name} names {path}, which does not exist")
        return path


# Library

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def counted(self):
        words = set(self.kind.split())
        return not (words & NOT_COUNTED_CLASSES or NOT_COUNTED.match(self.name) or self.is_block)

    def pins_by_direction(self, direction):
        return [name for name, pin in self.pins.items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def pin_centre(self, names):
        points = [((rect[1] + rect[3]) / 2, (rect[2] + rect[4]) / 2)
                  for name, pin in self.pins.items() if name in names or re.sub(r"\[.*$", "", name) in names
                  for rect in pin["rects"]]
        if not points:
            raise CheckError(f"{self.name} has none of the pins {', '.join(sorted(names))}")
        return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.layers = []
        self.stack = []
        self.vias = {}

    def layer_index(self, name):
        if name not in self.stack:
            raise CheckError(f"layer {name} is not in the technology LEF")
        return self.stack.index(name)

    def read(self, path):
        text = re.sub(r"#[^\n]*", "", path.read_text(errors="replace"))
        tokens = TOKEN.findall(text)
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word in ("MACRO", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE") and index + 1 < len(tokens):
                name = tokens[index + 1]
                end = find_end(tokens, index + 2, name)
                body = tokens[index + 2:end]
                if word == "MACRO":
                    self.macros[name] = self.read_macro(name, body)
                elif word == "SITE":
                    size = body.index("SIZE")
                    self.sites[name] = (float(body[size + 1]), float(body[size + 3]))
                elif word == "LAYER" and "TYPE" in body:
                    kind = body[body.index("TYPE") + 1]
                    if kind in ("ROUTING", "CUT") and name not in self.stack:
                        self.stack.append(name)
                        if kind == "ROUTING":
                            self.layers.append(name)
                elif word == "VIA":
                    self.vias[name] = [body[k + 1] for k, token in enumerate(body[:-1]) if token == "LAYER"]
                index = end + 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "NOISETABLE", "CORRECTIONTABLE"):
                index = find_end(tokens, index + 1, word) + 2
            elif word == "END":
                index += 2
            else:
                index = skip_statement(tokens, index)

    @staticmethod
    def read_macro(name, body):
        macro = Macro(name)
        index = 0
        while index < len(body):
            word = body[index]
            if word == "CLASS":
                end = skip_statement(body, index)
                macro.kind = " ".join(body[index + 1:end - 1])
                index = end
            elif word == "SIZE":
                macro.width, macro.height = float(body[index + 1]), float(body[index + 3])
                index = skip_statement(body, index)
            elif word == "PIN":
                pin_name = body[index + 1]
                end = find_end(body, index + 2, pin_name)
                macro.pins[pin_name] = Library.read_pin(body[index + 2:end])
                index = end + 2
            elif word == "OBS":
                index += 1
                while index < len(body) and body[index] != "END":
                    index = skip_statement(body, index)
                index += 1
            else:
                index = skip_statement(body, index)
        return macro

    @staticmethod
    def read_pin(body):
        pin = {"direction": "", "use": "SIGNAL", "rects": []}
        index = 0
        while index < len(body):
            word = body[index]
            if word == "DIRECTION":
                pin["direction"] = body[index + 1]
            elif word == "USE":
                pin["use"] = body[index + 1]
            elif word == "PORT":
                index += 1
                layer = None
                while index < len(body) and body[index] != "END":
                    if body[index] == "LAYER":
                        layer = body[index + 1]
                    elif body[index] == "RECT":
                        words = body[index + 1:skip_statement(body, index) - 1]
                        numbers = [float(word) for word in words if re.match(r"^-?[\d.]+$", word)]
                        pin["rects"].append((layer, *numbers[-4:]))
                    index = skip_statement(body, index)
                index += 1
                continue
            index = skip_statement(body, index)
        return pin


# Placed design

class Design:
    def __init__(self, path):
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_nets = {}
        self.blockages = []
        self.vias = {}
        text = re.sub(r"(^|\s)#[^\n]*", r"\1", path.read_text(errors="replace"))
        self.read(TOKEN.findall(text))

    def read(self, tokens):
        section = None
        index = 0
        while index < len(tokens):
            if tokens[index] == "END":
                if index + 1 < len(tokens) and tokens[index + 1] == "DESIGN":
                    return
                if index + 1 < len(tokens) and tokens[index + 1] != section:
                    raise CheckError(f"END {tokens[index + 1]} closes section {section}")
                section = None
                index += 2
                continue
            end = skip_statement(tokens, index)
            statement = tokens[index:end - 1]
            index = end
            if not statement:
                continue
            head = statement[0]
            if section is None:
                if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "PROPERTYDEFINITIONS",
                            "REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES", "SCANCHAINS", "PINPROPERTIES", "STYLES"):
                    section = head
                elif head == "UNITS":
                    self.dbu = int(statement[3])
                elif head == "DIEAREA":
                    points = self.points(statement)
                    self.die = union((x, y, x, y) for x, y in points)
                elif head == "ROW":
                    self.rows.append(statement)
                continue
            if head != "-":
                continue
            if section == "COMPONENTS":
                self.read_component(statement)
            elif section == "PINS":
                self.read_pin(statement)
            elif section in ("NETS", "SPECIALNETS"):
                self.read_net(statement, section == "SPECIALNETS")
            elif section == "BLOCKAGES":
                self.read_blockage(statement)
            elif section == "VIAS":
                layers = [statement[k + 1] for k, token in enumerate(statement[:-1]) if token in ("RECT", "POLYGON")]
                if "LAYERS" in statement:
                    position = statement.index("LAYERS")
                    layers += statement[position + 1:position + 4]
                self.vias[statement[1]] = layers
        raise CheckError("the DEF ends before END DESIGN")

    @staticmethod
    def points(statement):
        points = []
        for index, token in enumerate(statement):
            if token == "(" and index + 3 < len(statement) and statement[index + 3] == ")":
                points.append((int(statement[index + 1]), int(statement[index + 2])))
        return points

    def read_component(self, statement):
        component = {"name": statement[1], "master": statement[2], "status": "UNPLACED", "x": 0, "y": 0,
                     "orient": "N", "halo": (0, 0, 0, 0)}
        for index, token in enumerate(statement[:-1]):
            if token != "+":
                continue
            key = statement[index + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                component.update(status=key, x=int(statement[index + 3]), y=int(statement[index + 4]),
                                 orient=statement[index + 6])
            elif key == "HALO":
                values = [int(t) for t in statement[index + 2:index + 7] if re.match(r"^-?\d+$", t)][:4]
                component["halo"] = tuple(values)
        self.components[statement[1]] = component

    def read_pin(self, statement):
        pin = {"direction": "", "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(statement):
            if statement[index] != "+" or index + 1 == len(statement):
                index += 1
                continue
            key = statement[index + 1]
            if key in ("DIRECTION", "USE"):
                pin[key.lower()] = statement[index + 2]
            elif key == "PORT":
                port = {"shapes": [], "at": None}
                pin["ports"].append(port)
            elif key in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "at": None}
                    pin["ports"].append(port)
                stop = index + 2
                while stop < len(statement) and statement[stop] != "+":
                    stop += 1
                part = statement[index + 1:stop]
                points = self.points(part)
                if key in ("LAYER", "POLYGON"):
                    port["shapes"].append((part[1], union((x, y, x, y) for x, y in points)))
                else:
                    port["at"] = (points[0][0], points[0][1], part[-1])
                index = stop
                continue
            index += 1
        self.pins[statement[1]] = pin

    def read_net(self, statement, special):
        connections = []
        index = 2
        while index < len(statement) and statement[index] == "(":
            close = statement.index(")", index)
            connections.append((statement[index + 1], unescape(statement[index + 2])))
            index = close + 1
        wiring = statement[index:]
        layers = []
        vias = []
        keys = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
        for position, token in enumerate(wiring[:-1]):
            if token in keys or (special and token in ("RECT", "POLYGON") and wiring[position - 1] == "+"):
                layers.append(wiring[position + 1])
            elif token == ")":
                following = position + 1
                if following < len(wiring) and wiring[following] == "MASK":
                    following += 2
                if following < len(wiring):
                    word = wiring[following]
                    keyword = word in ("(", "NEW", "+", "MASK", "RECT", "VIRTUAL", "DO")
                    if not keyword and not re.match(r"^-?\d+$", word):
                        vias.append(word)
        net = {"connections": connections, "layers": layers, "vias": vias}
        (self.special_nets if special else self.nets)[statement[1]] = net

    def read_blockage(self, statement):
        if statement[1] != "PLACEMENT" or "SOFT" in statement or "PARTIAL" in statement:
            return
        for index, token in enumerate(statement):
            if token == "RECT":
                (x1, y1), (x2, y2) = self.points(statement[index + 1:index + 9])
                self.blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def box(self, component, macro):
        width = round(macro.width * self.dbu)
        height = round(macro.height * self.dbu)
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def pin_box(self, pin):
        boxes = []
        for port in pin["ports"]:
            if port["at"] is None:
                continue
            x, y, orient = port["at"]
            for _, (x1, y1, x2, y2) in port["shapes"]:
                corners = [turn(px, py, orient) for px, py in ((x1, y1), (x2, y2))]
                boxes.append((x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                              x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
        return union(boxes) if boxes else None

    def rows_box(self, library):
        boxes = []
        for row in self.rows:
            site = row[2]
            if site not in library.sites:
                raise CheckError(f"row {row[1]} uses site {site}, which no LEF defines")
            width, height = (round(value * self.dbu) for value in library.sites[site])
            x, y = int(row[3]), int(row[4])
            count_x, count_y, step_x, step_y = 1, 1, 0, 0
            if "DO" in row:
                position = row.index("DO")
                count_x, count_y = int(row[position + 1]), int(row[position + 3])
                if "STEP" in row:
                    step = row.index("STEP")
                    step_x, step_y = int(row[step + 1]), int(row[step + 2])
            boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        if not boxes:
            raise CheckError("the DEF has no ROW")
        return union(boxes)


def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def place_point(x, y, macro, orient):
    width, height = macro.width, macro.height
    return {"N": (x, y), "FN": (width - x, y), "FS": (x, height - y), "S": (width - x, height - y)}.get(orient)


# Checks

class Checker:
    def __init__(self, level, design, library, config):
        self.level = level
        self.design = design
        self.library = library
        self.config = config
        self.failed = 0
        self.passed = 0

    def macro(self, component):
        macro = self.library.macros.get(component["master"])
        if macro is None:
            raise CheckError(f"no LEF defines {component['master']} (instance {component['name']})")
        return macro

    def report(self, name, function):
        try:
            figure, faults = function()
        except CheckError as error:
            figure, faults = f"cannot run: {error}", [None]
        except Exception as error:
            figure, faults = f"cannot run: {type(error).__name__} {error}", [None]
        status = "FAIL" if faults else "PASS"
        print(f"{name:<20} {figure}  {status}", flush=True)
        listed = [fault for fault in faults if fault]
        for fault in listed[:12]:
            print(f"    {fault}")
        if len(listed) > 12:
            print(f"    and {len(listed) - 12} more")
        if faults:
            self.failed += 1
        else:
            self.passed += 1

    def blocks(self):
        return {name: c for name, c in self.design.components.items() if self.macro(c).is_block}

    # Utilization

    def utilization(self):
        design = self.design
        rows = design.rows_box(self.library)
        cell_area = 0.0
        block_area = 0
        unplaced = []
        for component in design.components.values():
            macro = self.macro(component)
            if component["status"] == "UNPLACED":
                unplaced.append(component["name"])
            if macro.is_block:
                block_area += overlap_area(design.box(component, macro), rows)
            elif macro.counted:
                cell_area += macro.width * macro.height
        core = ((rows[2] - rows[0]) * (rows[3] - rows[1]) - block_area) / design.dbu ** 2
        if core <= 0:
            raise CheckError("the rows hold no free core area")
        percent = 100 * cell_area / core
        faults = [f"{name} is not placed" for name in unplaced]
        if self.level == "port":
            low, high = UTILIZATION_BAND
            band = f"band {low:.0f}% to {high:.0f}%"
            if not low <= percent <= high:
                faults.append(f"{percent:.1f}% lies outside the {band}")
        else:
            # The top has no target of its own, so its cells need only fit under the placement density
            density = float(self.config.require("PLACE_DENSITY"))
            band = f"at most PLACE_DENSITY {100 * density:.0f}%"
            if percent > 100 * density:
                faults.append(f"{percent:.1f}% is above PLACE_DENSITY")
        return f"{percent:.1f}% ({cell_area:,.1f} um2 of cells in {core:,.1f} um2 of free core, {band})", faults

    def utilization_setting(self):
        value = self.config.get("CORE_UTILIZATION")
        source = "CORE_UTILIZATION"
        if not value and self.config.get("PORT_CORE_SITES"):
            # A frozen outline keeps the core that the start utilization gave at the freeze
            value = self.config.get("PORT_OUTLINE_UTILIZATION")
            if not value:
                raise CheckError("a frozen outline without PORT_OUTLINE_UTILIZATION")
            source = "PORT_OUTLINE_UTILIZATION of the frozen outline"
        elif not value:
            script = self.config.script("PRE_FLOORPLAN_TCL")
            match = re.search(r"^\s*set\s+(?:::)?utilization\s+([\d.]+)", script.read_text(), re.M)
            if not match:
                raise CheckError(f"neither CORE_UTILIZATION nor a utilization variable in {script.name}")
            value = str(100 * float(match.group(1)))
            source = f"utilization in {script.name}"
        percent = float(value)
        faults = []
        if abs(percent - UTILIZATION_TARGET) >= 0.5:
            faults.append(f"{percent:g}% differs from the {UTILIZATION_TARGET:g}% target")
        return f"{percent:g}% from {source} (target {UTILIZATION_TARGET:g}%)", faults

    # Keep-outs

    def halo(self):
        script = self.config.script("TAPCELL_TCL") if self.config.get("TAPCELL_TCL") else None
        if script is None:
            values = [self.config.get(f"MACRO_ROWS_HALO_{axis}") or "0" for axis in ("X", "Y")]
            return float(values[0]), float(values[1]), "MACRO_ROWS_HALO_X/Y"

        # Take the halo that the tap script gives, which may name a setting
        halo = []
        text = script.read_text()
        for axis in ("x", "y"):
            match = re.search(rf"-halo_width_{axis}\s+(\S+)", text)
            value = match.group(1) if match else "0"
            setting = re.fullmatch(r"\$(?:::)?env\((\w+)\)", value)
            if setting:
                value = self.config.require(setting.group(1))
            try:
                halo.append(float(value))
            except ValueError:
                raise CheckError(f"cannot read -halo_width_{axis} {value} in {script.name}") from None
        return halo[0], halo[1], f"-halo_width_x/y in {script.name}"

    def keepouts(self):
        design = self.design
        halo_x, halo_y, source = self.halo()
        dx, dy = round(halo_x * design.dbu), round(halo_y * design.dbu)
        faults = []
        blocks = []
        for name, component in self.blocks().items():
            box = design.box(component, self.macro(component))
            blocks.append((name, box))
            if component["status"] not in ("FIXED", "PLACED", "COVER"):
                faults.append(f"{name} is {component['status']}")
            if design.die and not (box[0] >= design.die[0] and box[1] >= design.die[1]
                                   and box[2] <= design.die[2] and box[3] <= design.die[3]):
                faults.append(f"{name} leaves the die")
        for index, (first, first_box) in enumerate(blocks):
            for second, second_box in blocks[index + 1:]:
                if overlap(first_box, second_box):
                    faults.append(f"{first} overlaps {second}")
        zones = []
        for name, box in blocks:
            left, bottom, right, top = design.components[name]["halo"]
            zones.append((f"the halo of {name}", (box[0] - max(dx, left), box[1] - max(dy, bottom),
                                                  box[2] + max(dx, right), box[3] + max(dy, top))))
        zones += [(f"placement blockage {index}", box) for index, box in enumerate(design.blockages)]
        cells = 0
        for name, component in design.components.items():
            macro = self.macro(component)
            if macro.is_block:
                continue
            cells += 1
            box = design.box(component, macro)
            for zone, zone_box in zones:
                if overlap(box, zone_box):
                    faults.append(f"{name} lies in {zone}")
        figure = (f"{len(blocks)} blocks, {cells} cells, halo {halo_x:.2f} um by {halo_y:.2f} um ({source}), "
                  f"{len(design.blockages)} placement blockages")
        return figure, faults

    # Pin sides

    def pin_edge(self, pin):
        box = self.design.pin_box(pin)
        if box is None:
            return None, None
        die = self.design.die
        distances = {"west": box[0] - die[0], "south": box[1] - die[1],
                     "east": die[2] - box[2], "north": die[3] - box[3]}
        edge = min(distances, key=distances.get)
        if distances[edge] > EDGE_TOLERANCE * self.design.dbu:
            return "inside", box
        return edge, box

    def partition_edges(self):
        script = self.config.script("FOOTPRINT_TCL")
        regions = dict(re.findall(r"-pin_names\s+\$(\w+)\s+-region\s+(top|bottom|left|right)", script.read_text()))
        if "stream" not in regions or "spine" not in regions:
            raise CheckError(f"{script.name} sets no region for the stream and spine pins")
        return TCL_SIDES[regions["stream"]], TCL_SIDES[regions["spine"]]

    def pin_sides(self):
        design = self.design
        if design.die is None:
            raise CheckError("the DEF has no DIEAREA")
        if self.level == "port":
            stream, spine = self.partition_edges()
            rules = [(STREAM_PINS, stream), (SPINE_PINS, spine)]
            summary = f"stream {stream}, spine {spine}"
        else:
            rules = TOP_PIN_EDGES
            summary = "streams 0-3 north, 4-7 south, verdict and AHB-Lite east, clk_core west"
        faults = []
        checked = 0
        free = 0
        matched = set()
        for name, pin in design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            plain = unescape(name)
            expected = next((edge for pattern, edge in rules if pattern.match(plain)), None)
            if expected is None:
                if self.level == "port":
                    faults.append(f"{plain} belongs to neither pin group")
                else:
                    free += 1
                continue
            checked += 1
            matched.add(expected)
            edge, box = self.pin_edge(pin)
            if edge is None:
                faults.append(f"{plain} is not placed")
            elif edge != expected:
                faults.append(f"{plain} is on the {edge} edge, expected {expected}")
            elif plain == "clk_core" and self.level == "top":
                offset = abs((box[1] + box[3]) / 2 - (design.die[1] + design.die[3]) / 2) / design.dbu
                summary += f" {offset:.2f} um from the middle"
                if offset > CLOCK_PIN_OFFSET:
                    faults.append(f"clk_core is {offset:.2f} um from the middle of the west edge")
        for edge in sorted({edge for _, edge in rules} - matched):
            faults.append(f"none of the pins that belong on the {edge} edge was found")
        figure = f"{checked} pins, {len(faults)} misplaced ({summary})"
        if free:
            figure += f", {free} pins without a side rule"
        return figure, faults

    # Macro orientation

    def numbered(self, master_setting, pattern_setting):
        master = self.config.require(master_setting)
        pattern = re.compile(self.config.require(pattern_setting))
        found = {}
        for name, component in self.design.components.items():
            if component["master"] != master:
                continue
            match = pattern.search(name)
            if not match:
                raise CheckError(f"{name} does not match {pattern.pattern}")
            found[(int(match.group(1)),) + tuple(group.lower() for group in match.groups()[1:])] = component
        if not found:
            raise CheckError(f"no instance of {master}")
        return master, found

    def macro_orientation(self):
        master_name, banks = self.numbered("TOP_BANK_MASTER", "TOP_BANK_PATTERN")
        master = self.library.macros.get(master_name)
        if master is None:
            raise CheckError(f"no LEF defines {master_name}")
        signals = {name for name, pin in master.pins.items() if pin["use"] not in ("POWER", "GROUND")}
        pin_x, _ = master.pin_centre(signals)
        _, control_y = master.pin_centre({"clk", "ce_in", "we_in", "addr_in"})
        pins_west = pin_x < master.width / 2
        control_up = control_y > master.height / 2
        slices = sorted({key[0] for key in banks})
        north_slices = (len(slices) + 1) // 2
        expected = {}
        for row, flip_x in (("north", control_up), ("south", not control_up)):
            for bank, flip_y in (("a", pins_west), ("b", not pins_west)):
                expected[row, bank] = ORIENTATIONS[flip_x, flip_y]
        faults = []
        if slices != list(range(len(slices))):
            faults.append(f"slices are numbered {slices}")
        for slice_number in slices:
            row = "north" if slice_number < north_slices else "south"
            pair = {}
            for bank in ("a", "b"):
                component = banks.get((slice_number, bank))
                if component is None:
                    faults.append(f"slice {slice_number} has no bank {bank.upper()}")
                    continue
                pair[bank] = component
                if component["orient"] != expected[row, bank]:
                    faults.append(f"slice {slice_number} bank {bank.upper()} ({row}) is {component['orient']}, "
                                  f"expected {expected[row, bank]}")
            if len(pair) == 2:
                box_a = self.design.box(pair["a"], master)
                box_b = self.design.box(pair["b"], master)
                if box_a[2] > box_b[0]:
                    faults.append(f"slice {slice_number} bank A is not west of bank B")
        north = [self.design.box(c, master) for k, c in banks.items() if k[0] < north_slices]
        south = [self.design.box(c, master) for k, c in banks.items() if k[0] >= north_slices]
        if north and south and min(b[1] for b in north) < max(b[3] for b in south):
            faults.append("the north row of banks does not lie above the south row")
        edge = "west" if pins_west else "east"
        figure = (f"{len(banks)} banks in {len(slices)} slices, pins on the {edge} edge in the LEF, expected "
                  f"north A {expected['north', 'a']} B {expected['north', 'b']}, "
                  f"south A {expected['south', 'a']} B {expected['south', 'b']}")
        return figure, faults

    # Partition placement

    def partition_placement(self):
        design = self.design
        master_name, ports = self.numbered("TOP_PORT_MASTER", "TOP_PORT_PATTERN")
        master = self.library.macros.get(master_name)
        if master is None:
            raise CheckError(f"no LEF defines {master_name}")
        _, banks = self.numbered("TOP_BANK_MASTER", "TOP_BANK_PATTERN")
        spine = union(design.box(c, self.macro(c)) for c in banks.values())
        _, spine_y = master.pin_centre({"sig_valid", "sig_ready", "sig_data", "clk_core"})
        numbers = sorted(key[0] for key in ports)
        faults = []
        if numbers != list(range(PARTITIONS)):
            faults.append(f"partitions are numbered {numbers}, expected 0 to {PARTITIONS - 1}")
        per_row = PARTITIONS // 2
        widest = 0.0
        for row, members in (("north", range(per_row)), ("south", range(per_row, PARTITIONS))):
            placed = [(n, ports[(n,)]) for n in members if (n,) in ports]
            boxes = [design.box(c, master) for _, c in placed]
            for (number, component), box in zip(placed, boxes):
                if row == "north" and box[1] < spine[3]:
                    faults.append(f"partition {number} is not north of the spine")
                if row == "south" and box[3] > spine[1]:
                    faults.append(f"partition {number} is not south of the spine")
                point = place_point(0, spine_y, master, component["orient"])
                if point is None:
                    faults.append(f"partition {number} is turned {component['orient']}")
                    continue
                spine_up = point[1] > master.height / 2
                if spine_up != (row == "south"):
                    faults.append(f"partition {number} ({component['orient']}) turns its spine pins away")
            if len({box[1] for box in boxes}) > 1:
                faults.append(f"the {row} row is not aligned")
            for (first, _), (second, _), left, right in zip(placed, placed[1:], boxes, boxes[1:]):
                gap = (right[0] - left[2]) / design.dbu
                widest = max(widest, gap)
                if gap < 0:
                    faults.append(f"partition {second} is not east of partition {first}")
                elif gap > PARTITION_CHANNEL:
                    faults.append(f"channel between partitions {first} and {second} is {gap:.2f} um")
        setting = self.config.get("TOP_PARTITION_CHANNEL")
        if setting and float(setting) > PARTITION_CHANNEL:
            faults.append(f"TOP_PARTITION_CHANNEL is {setting} um")
        figure = (f"{len(ports)} partitions in rows of {per_row}, "
                  f"widest channel {widest:.2f} um (at most {PARTITION_CHANNEL:g} um)")
        return figure, faults

    # Scan chains

    def chains(self):
        design = self.design
        pin_net = {}
        port_net = {}
        for net_name, net in design.nets.items():
            for component, pin in net["connections"]:
                if component == "PIN":
                    port_net[pin] = net_name
                else:
                    pin_net[component, pin] = net_name
        flops = scan = reset_kept = sync_kept = 0
        faults = []
        plain = []
        for name, component in design.components.items():
            master = component["master"]
            if not FLOP.match(master):
                continue
            flops += 1
            if SCAN_FLOP.match(master):
                scan += 1
                if RESET_SYNCHRONIZER.search(name):
                    faults.append(f"reset synchronizer flop {name} is a scan flop")
                elif (name, "SI") not in pin_net:
                    faults.append(f"scan flop {name} has no scan input")
            elif RESET_SYNCHRONIZER.search(name):
                reset_kept += 1
            elif SYNCHRONIZER.search(name):
                sync_kept += 1
            else:
                plain.append(f"{name} ({master})")
        if plain:
            more = " ..." if len(plain) > 3 else ""
            faults.append(f"{len(plain)} non-scan flops, such as {', '.join(plain[:3])}{more}")

        # Count chain ends per scan port, because the DEF cannot tell which clock each flop is on
        own = through = 0
        scan_inputs = sorted(unescape(name) for name in design.pins if unescape(name).startswith("scan_in"))
        pin_names = {unescape(name) for name in design.pins}
        for scan_in in scan_inputs:
            scan_out = scan_in.replace("scan_in", "scan_out", 1)
            if scan_out not in pin_names:
                faults.append(f"{scan_in} has no {scan_out}")
                continue
            heads = self.chain_heads(port_net.get(scan_in), pin_net)
            tail, reason = self.chain_tail(port_net.get(scan_out), pin_net)
            if len(heads) != 1:
                faults.append(f"{scan_in} reaches {len(heads)} scan inputs")
                continue
            if tail is None:
                faults.append(f"{scan_out} {reason}")
                continue
            head_instance, head_in_partition = heads[0]
            tail_instance, tail_in_partition = tail
            if head_in_partition != tail_in_partition:
                faults.append(f"{scan_in} and {scan_out} end in different blocks")
            elif head_in_partition:
                through += 1
                if head_instance != tail_instance:
                    faults.append(f"{scan_in} and {scan_out} end in different partitions")
            else:
                own += 1
                if FIRST_STAGE.search(tail_instance):
                    faults.append(f"{scan_out} ends on synchronizer first stage {tail_instance}")
        expected_own = PORT_CHAINS if self.level == "port" else TOP_CHAINS
        if own != expected_own:
            faults.append(f"{own} chains of its own, expected {expected_own}")
        if self.level == "top":
            master = self.config.get("TOP_PORT_MASTER")
            partitions = sum(1 for component in design.components.values() if component["master"] == master)
            if through != 2 * partitions:
                faults.append(f"{through} chains through partitions, expected {2 * partitions}")
        figure = (f"{flops} flops, {scan} scan, {reset_kept} reset and {sync_kept} synchronizer flops kept off, "
                  f"{own} chains of its own, {through} through partitions")
        return figure, faults

    def pin_direction(self, component_name, pin):
        component = self.design.components.get(component_name)
        if component is None:
            raise CheckError(f"net names unknown instance {component_name}")
        macro = self.macro(component)
        if pin not in macro.pins:
            raise CheckError(f"{macro.name} has no pin {pin}")
        return macro, macro.pins[pin]["direction"]

    def chain_heads(self, start, pin_net):
        heads = []
        seen = set()
        pending = [start]
        while pending:
            net = pending.pop()
            if net in seen or net not in self.design.nets:
                continue
            seen.add(net)
            for component, pin in self.design.nets[net]["connections"]:
                if component == "PIN":
                    continue
                macro, direction = self.pin_direction(component, pin)
                if direction != "INPUT":
                    continue
                if TRANSPARENT.match(macro.name):
                    outputs = macro.pins_by_direction("OUTPUT")
                    if outputs and (component, outputs[0]) in pin_net:
                        pending.append(pin_net[component, outputs[0]])
                elif SCAN_FLOP.match(macro.name) and pin == "SI":
                    heads.append((component, False))
                elif macro.is_block and pin.startswith("scan_in"):
                    heads.append((component, True))
        return heads

    def chain_tail(self, net, pin_net):
        for _ in range(64):
            if net not in self.design.nets:
                return None, "is not connected"
            driver = None
            for component, pin in self.design.nets[net]["connections"]:
                if component != "PIN" and self.pin_direction(component, pin)[1] == "OUTPUT":
                    driver = (component, pin)
            if driver is None:
                return None, "has no driver"
            component, pin = driver
            master = self.design.components[component]["master"]
            macro = self.library.macros[master]
            if TRANSPARENT.match(master):
                inputs = macro.pins_by_direction("INPUT")
                if not inputs or (component, inputs[0]) not in pin_net:
                    return None, f"is driven by {component}, whose input is open"
                net = pin_net[component, inputs[0]]
                continue
            if SCAN_FLOP.match(master) and pin in ("Q", "QN"):
                return (component, False), ""
            if macro.is_block and pin.startswith("scan_out"):
                return (component, True), ""
            return None, f"is driven by {component} ({master})"
        return None, "runs through more than 64 buffers"

    # Routing layers

    def routing_layers(self):
        design = self.design
        library = self.library
        if not library.layers:
            raise CheckError("no technology LEF with routing layers was read")
        expected = MAX_LAYER[self.level]
        setting = self.config.require("MAX_ROUTING_LAYER")
        faults = []
        if setting != expected:
            faults.append(f"MAX_ROUTING_LAYER is {setting}, expected {expected}")
        limit = library.layer_index(expected)

        # Hold the partition's supply to the limit too, because the top's M7 straps cross it. The top's own
        # grid rises to M9 by design.
        supply_limited = self.level == "port"
        highest = {"signal": -1, "supply": -1}
        for name, pin in design.pins.items():
            supply = pin["use"] in ("POWER", "GROUND")
            for port in pin["ports"]:
                for layer, _ in port["shapes"]:
                    index = library.layer_index(layer)
                    kind = "supply" if supply else "signal"
                    highest[kind] = max(highest[kind], index)
                    if index > limit and (supply_limited or not supply):
                        faults.append(f"pin {unescape(name)} is on {layer}")
        for special, nets in ((False, design.nets), (True, design.special_nets)):
            if special and not supply_limited:
                continue
            for name, net in nets.items():
                layers = list(net["layers"])
                for via in net["vias"]:
                    if via in design.vias:
                        layers += design.vias[via]
                    elif via in library.vias:
                        layers += library.vias[via]
                    else:
                        raise CheckError(f"net {name} uses via {via}, which neither the DEF nor the LEF defines")
                for layer in layers:
                    index = library.layer_index(layer)
                    kind = "supply" if special else "signal"
                    highest[kind] = max(highest[kind], index)
                    if index > limit:
                        faults.append(f"net {unescape(name)} has a wire or via on {layer}")
        top = {kind: library.stack[index] if index >= 0 else "none" for kind, index in highest.items()}
        figure = f"MAX_ROUTING_LAYER {setting}, highest signal layer {top['signal']}, supply {top['supply']}"
        if not supply_limited:
            figure += " (supply grid not limited)"
        return figure, faults


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("--level", choices=("port", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--lef", action="append", default=[], type=Path, help="extra LEF, such as the partition's")
    parser.add_argument("--lef-dir", type=Path, help="cell LEF folder (default: $FLOW_HOME/platforms/PLATFORM/lef)")
    arguments = parser.parse_args()

    # Read the settings
    try:
        config = Config(arguments.config)
        print(f"check_layout: {arguments.level} settings from {arguments.config}", flush=True)
    except OSError as error:
        print(f"{'inputs':<20} cannot read {arguments.config}: {error.strerror}  FAIL")
        return 1

    # Read the LEFs
    library = Library()
    try:
        lef_dir = arguments.lef_dir
        if lef_dir is None:
            if not config.get("FLOW_HOME"):
                raise CheckError("FLOW_HOME is not set and no --lef-dir was given")
            lef_dir = Path(config.require("FLOW_HOME")) / "platforms" / config.require("PLATFORM") / "lef"
        lefs = sorted(lef_dir.glob("*.lef"))
        if not lefs:
            raise CheckError(f"no LEF in {lef_dir}")
        for path in lefs + arguments.lef:
            library.read(path)
        print(f"check_layout: {len(lefs) + len(arguments.lef)} LEFs, {len(library.macros)} masters, "
              f"{len(library.layers)} routing layers", flush=True)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"{'inputs':<20} cannot read the LEFs: {error}  FAIL")
        return 1

    # Read the placed design
    try:
        design = Design(arguments.def_file)
        if design.die is None or not design.components:
            raise CheckError("no DIEAREA or no COMPONENTS")
        print(f"check_layout: {arguments.def_file}: {len(design.components)} components, {len(design.pins)} pins, "
              f"{len(design.nets)} nets", flush=True)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"{'inputs':<20} cannot read {arguments.def_file}: {error}  FAIL")
        return 1

    # Run the checks of the level
    checker = Checker(arguments.level, design, library, config)
    checker.report("utilization", checker.utilization)
    if arguments.level == "port":
        checker.report("utilization setting", checker.utilization_setting)
    else:
        checker.report("keep-outs", checker.keepouts)
    checker.report("pin sides", checker.pin_sides)
    if arguments.level == "top":
        checker.report("macro orientation", checker.macro_orientation)
        checker.report("partition placement", checker.partition_placement)
    checker.report("chains", checker.chains)
    checker.report("routing layers", checker.routing_layers)

    print(f"check_layout: {checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
