#!/usr/bin/env python3
# Scan chain tracer and shift bench

import argparse
import json
import random
import re
import sys
from pathlib import Path

# Cell kinds by master name
ASAP7 = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
TIE_CELL = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_")
HELD_PINS = ("CLK", "D", "SE", "SI")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_")
ASAP7_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# Flops that must not end a chain, by instance name
FIRST_STAGE = re.compile(r"(^|/)meta_q(\[\d+\])?(\$|$)")

# Inputs held high in shift besides scan_en and test_mode
RESET_PORT = re.compile(r"^(rst\w*_n|\w*resetn)$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<string>"[^"]*")
  | (?P<punct>[()\[\]{},;:.=#@*+-])
""", re.X)

FAULTS_SHOWN = 5

CONSTANT_BITS = {"0": "<0>", "1": "<1>", "x": "<x>", "X": "<x>", "z": "<z>", "Z": "<z>", "?": "<z>"}


class TraceError(Exception):
    pass


def display(key):
    return key.replace("\\", "")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"(?<!\\)//[^\n]*", "", text)


def tokenize(text):
    return [match.group(0) for match in TOKEN.finditer(strip_comments(text))]


def constant_bits(token):
    if "'" not in token:
        value = int(token)
        return [CONSTANT_BITS[bit] for bit in format(value, "b").zfill(32)]
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (list(digit * 4) if digit in "xXzZ?" else format(int(digit, 16), "04b"))]
    elif base == "o":
        bits = [bit for digit in digits for bit in (list(digit * 3) if digit in "xXzZ?" else format(int(digit, 8), "03b"))]
    else:
        bits = list(format(int(digits), "b"))
    bits = (["0"] * width + bits)[-width:]
    return [CONSTANT_BITS[bit] for bit in bits]


def range_bits(name, declared):
    if declared is None:
        return [name]
    msb, lsb = declared
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def port_bits(self, name):
        return range_bits(name, self.ranges.get(name))


class Parser:
    """Structural Verilog: declarations, assigns and instances by named or ordered pins"""

    def __init__(self, tokens, source):
        self.tokens = tokens
        self.index = 0
        self.source = source

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise TraceError(f"{self.source}: ends early")
        if expected is not None and token != expected:
            raise TraceError(f"{self.source}: expected '{expected}', found '{token}' near token {self.index}")
        self.index += 1
        return token

    def skip_to(self, stop=";"):
        depth = 0
        while self.peek() is not None:
            token = self.take()
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            if token == stop and depth <= 0:
                return

    def skip_block(self, end):
        while self.peek() is not None and self.take() != end:
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            elif token == "primitive":
                self.skip_block("endprimitive")
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_parenthesized()
        if self.peek() == "(":
            self.header(module)
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                raise TraceError(f"{self.source}: module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                return module
            self.item(module)

    def skip_parenthesized(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += token == "("
            depth -= token == ")"

    def header(self, module):
        self.take("(")
        direction = None
        declared = None
        while self.peek() != ")":
            token = self.take()
            if token in ("input", "output", "inout"):
                direction = token
                declared = None
            elif token in ("wire", "reg", "logic", "signed", "unsigned", "var", "tri"):
                continue
            elif token == "[":
                declared = self.range_tail()
            elif token == ",":
                continue
            else:
                name = token
                module.port_order.append(name)
                if direction is not None:
                    module.directions[name] = direction
                    module.ranges[name] = declared
        self.take(")")

    def range_tail(self):
        msb = self.expression_value("]", ":")
        self.take(":")
        lsb = self.expression_value("]")
        self.take("]")
        return msb, lsb

    def expression_value(self, *stops):
        words = []
        while self.peek() not in stops:
            words.append(self.take())
        text = " ".join(words)
        match = re.fullmatch(r"\s*(\d+)\s*(?:([+-])\s*(\d+))?\s*", text)
        if not match:
            raise TraceError(f"{self.source}: range '{text}' is not a plain number")
        value = int(match.group(1))
        if match.group(2):
            value += int(match.group(3)) if match.group(2) == "+" else -int(match.group(3))
        return value

    def item(self, module):
        token = self.take()
        if token in ("input", "output", "inout"):
            self.declaration(module, token)
        elif token in ("wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor"):
            self.declaration(module, None, token)
        elif token == "assign":
            self.assign(module)
        elif token in ("specify", "function", "task", "generate", "table"):
            self.skip_block("end" + token)
        elif token in ("always", "always_ff", "always_comb", "initial", "parameter", "localparam", "defparam",
                       "integer", "real", "time", "genvar", "timeunit", "timeprecision"):
            self.skip_statement_or_block()
        elif self.peek() == "#" or (self.peek() is not None and self.peek(1) in ("(", "[")
                                    and re.match(r"^[\w$\\]", self.peek() or "")):
            self.instance(module, token)
        else:
            self.skip_to(";")

    def skip_statement_or_block(self):
        depth = 0
        while self.peek() is not None:
            token = self.take()
            if token in ("begin", "fork", "case", "casez", "casex"):
                depth += 1
            elif token in ("end", "join", "endcase"):
                depth -= 1
                if depth <= 0:
                    return
            elif token == ";" and depth == 0:
                return

    def declaration(self, module, direction, kind=None):
        declared = None
        while True:
            token = self.take()
            if token in ("wire", "reg", "logic", "signed", "unsigned", "var", "tri"):
                continue
            if token == "[":
                declared = self.range_tail()
                continue
            name = token
            while self.peek() == "[":
                self.skip_to("]")
            if direction is not None:
                module.directions[name] = direction
                module.ranges[name] = declared
            elif name not in module.ranges or declared is not None:
                module.ranges[name] = declared
            if kind in ("supply0", "supply1"):
                value = "<0>" if kind == "supply0" else "<1>"
                for bit in range_bits(name, declared):
                    module.assigns.append(([bit], [value]))
            if self.peek() == "=":
                self.take()
                module.assigns.append(([name], self.expression_tokens(",", ";")))
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise TraceError(f"{self.source}: unexpected '{separator}' in a declaration of {module.name}")

    def expression_tokens(self, *stops):
        words = []
        depth = 0
        while True:
            token = self.peek()
            if token is None:
                raise TraceError(f"{self.source}: ends inside an expression")
            if depth == 0 and token in stops:
                return words
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            words.append(self.take())

    def assign(self, module):
        while True:
            left = self.expression_tokens("=")
            self.take("=")
            right = self.expression_tokens(",", ";")
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_parenthesized()
        while True:
            name = self.take()
            if self.peek() == "[":
                self.skip_to("]")
            self.take("(")
            connections = {}
            ordered = []
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take()
                    continue
                if self.peek() == ".":
                    self.take()
                    pin = self.take()
                    self.take("(")
                    connections[pin] = self.expression_tokens(")")
                    self.take(")")
                else:
                    ordered.append(self.expression_tokens(",", ")"))
            self.take(")")
            module.instances.append((cell, name, ordered if ordered else connections))
            if self.take() == ";":
                return


def bits_of(words, module, source):
    """Turn an expression's tokens into bit names, most significant first"""
    bits = []
    index = 0

    def operand():
        nonlocal index
        token = words[index]
        index += 1
        if token == "{":
            inner = []
            if index + 1 < len(words) and re.fullmatch(r"\d+", words[index]) and words[index + 1] == "{":
                count = int(words[index])
                index += 1
                part = operand()
                if words[index] != "}":
                    raise TraceError(f"{source}: replication in {module.name} is not closed")
                index += 1
                return part * count
            while words[index] != "}":
                if words[index] == ",":
                    index += 1
                    continue
                inner.extend(operand())
            index += 1
            return inner
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        name = token
        if index < len(words) and words[index] == "[":
            close = words.index("]", index)
            inside = words[index + 1:close]
            index = close + 1
            if ":" in inside:
                split = inside.index(":")
                msb, lsb = int("".join(inside[:split])), int("".join(inside[split + 1:]))
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [f"{name}[{int(''.join(inside))}]"]
        return range_bits(name, module.ranges.get(name))

    while index < len(words):
        if words[index] == ",":
            index += 1
            continue
        bits.extend(operand())
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        print(f"scan_bench: reading {path}", flush=True)
        text = Path(path).read_text(errors="replace")
        found = Parser(tokenize(text), path).modules()
        if not found:
            raise TraceError(f"{path} holds no module")
        modules.update(found)
    return modules


def read_models(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"^\s*`.*$", "", text, flags=re.M)
        for name, module in Parser(tokenize(text), path).modules().items():
            module.source = path
            modules[name] = module
    return modules


class UnionFind:
    def __init__(self):
        self.parent = []

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, item):
        parent = self.parent
        root = item
        while parent[root] != root:
            root = parent[root]
        while parent[item] != root:
            parent[item], item = root, parent[item]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


class Design:
    """A flat view of the netlist: leaf cells with their pins on numbered nets"""

    def __init__(self, modules, models, top):
        self.modules = modules
        self.models = models
        self.top = modules[top]
        self.nets = UnionFind()
        self.net_names = []
        self.constants = {}
        self.cells = []
        self.ports = {}
        self.port_directions = {}
        self.missing = {}
        binding = {}
        for port in self.top.port_order:
            if port not in self.top.directions:
                raise TraceError(f"port {port} of {top} has no direction")
            for bit in self.top.port_bits(port):
                net = self.new_net(bit)
                binding[bit] = net
                self.ports[bit] = net
                self.port_directions[bit] = self.top.directions[port]
        self.instantiate(self.top, "", binding)
        self.finish()

    def new_net(self, name):
        self.net_names.append(name)
        return self.nets.add()

    def constant(self, key):
        if key not in self.constants:
            self.constants[key] = self.new_net(key)
        return self.constants[key]

    def instantiate(self, module, prefix, binding):
        local = dict(binding)

        def net(bit):
            if bit.startswith("<"):
                return self.constant(bit)
            if bit not in local:
                local[bit] = self.new_net(prefix + display(bit))
            return local[bit]

        source = f"module {module.name}"
        for left, right in module.assigns:
            left_bits = bits_of(left, module, source)
            right_bits = bits_of(right, module, source)
            right_bits = (["<0>"] * len(left_bits) + right_bits)[-len(left_bits):]
            for target, value in zip(left_bits, right_bits):
                self.nets.union(net(target), net(value))

        for cell, name, connections in module.instances:
            path = prefix + display(name)
            child = self.modules.get(cell)
            ports = self.cell_ports(cell, child)
            if isinstance(connections, list):
                if ports is None:
                    raise TraceError(f"{path} ({cell}) is connected by order, and no model gives its pin order")
                connections = dict(zip(ports.port_order, connections))
            pins = {}
            for pin, words in connections.items():
                bits = bits_of(words, module, source)
                pin_bits = ports.port_bits(pin) if ports is not None and pin in ports.directions else [pin]
                if len(pin_bits) == 1 and len(bits) > 1:
                    bits = bits[-1:]
                bits = ([None] * len(pin_bits) + bits)[-len(pin_bits):]
                for pin_bit, bit in zip(pin_bits, bits):
                    if bit is not None:
                        pins[pin_bit] = net(bit)
            if child is not None:
                self.instantiate(child, path + "/", pins)
            else:
                self.cells.append((path, cell, pins))

    def cell_ports(self, cell, child):
        if child is not None:
            return child
        if cell in self.models:
            return self.models[cell]
        match = ASAP7.match(cell)
        if match and f"{match.group(1)}_ASAP7_75t_R" in self.models:
            return self.models[f"{match.group(1)}_ASAP7_75t_R"]
        return None

    def direction(self, cell, pin):
        if ASAP7.match(cell):
            return "output" if pin in ASAP7_OUTPUTS else "input"
        model = self.models.get(cell)
        if model is None:
            self.missing.setdefault(cell, set()).add(pin)
            return None
        return model.directions.get(re.sub(r"\[\d+\]$", "", pin))

    def finish(self):
        find = self.nets.find
        self.drivers = {}
        self.loads = {}
        for index, (path, cell, pins) in enumerate(self.cells):
            for pin, net in list(pins.items()):
                root = find(net)
                pins[pin] = root
                direction = self.direction(cell, pin)
                if direction == "output":
                    self.drivers.setdefault(root, []).append((index, pin))
                elif direction == "input":
                    self.loads.setdefault(root, []).append((index, pin))
        self.ports = {bit: find(net) for bit, net in self.ports.items()}
        self.port_of_net = {}
        for bit, net in self.ports.items():
            self.port_of_net.setdefault(net, []).append(bit)
        self.net_name = {}
        for net in range(len(self.net_names) - 1, -1, -1):
            self.net_name[find(net)] = self.net_names[net]

    def name(self, index):
        return self.cells[index][0]

    def kind(self, index):
        return self.cells[index][1]

    def pin(self, index, pin):
        return self.cells[index][2].get(pin)


class Chain:
    def __init__(self, scan_in, scan_out):
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = []
        self.invert = 0
        self.domains = {}
        self.branches = set()
        self.faults = []

    @property
    def domain(self):
        return ", ".join(sorted(self.domains)) or "none"


class Tracer:
    def __init__(self, design, scan_in, scan_out, scan_enable):
        self.design = design
        self.scan_in_prefix = scan_in
        self.scan_out_prefix = scan_out
        self.scan_enable = scan_enable
        self.clock_cache = {}

    def scan_ports(self):
        design = self.design
        pairs = []
        for bit, direction in design.port_directions.items():
            if direction == "input" and bit.startswith(self.scan_in_prefix):
                pairs.append((bit, self.scan_out_prefix + bit[len(self.scan_in_prefix):]))
        return sorted(pairs, key=lambda pair: [int(part) if part.isdigit() else part
                                               for part in re.split(r"(\d+)", pair[0])])

    # Collect the scan inputs and scan outputs that a net reaches through buffers and inverters
    def sinks(self, net, outputs):
        design = self.design
        found = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, invert = frontier.pop()
            for bit in design.port_of_net.get(current, []):
                if bit in outputs:
                    found.append(("port", bit, invert))
            for index, pin in design.loads.get(current, []):
                kind = design.kind(index)
                if SCAN_FLOP.match(kind) and pin == "SI":
                    found.append(("flop", index, invert))
                elif pin == "A" and (BUFFER.match(kind) or INVERTER.match(kind)):
                    output = design.pin(index, "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        frontier.append((output, invert ^ bool(INVERTER.match(kind))))
        return found

    # Follow a net back through buffers and inverters to its driving port
    def source_port(self, net):
        design = self.design
        invert = 0
        for _ in range(1000):
            if net in design.port_of_net:
                inputs = [bit for bit in design.port_of_net[net] if design.port_directions[bit] == "input"]
                if inputs:
                    return inputs[0], invert
            drivers = design.drivers.get(net, [])
            if len(drivers) != 1:
                return None, invert
            index, pin = drivers[0]
            kind = design.kind(index)
            if not (BUFFER.match(kind) or INVERTER.match(kind)):
                return None, invert
            invert ^= bool(INVERTER.match(kind))
            net = design.pin(index, "A")
            if net is None:
                return None, invert
        return None, invert

    # Trace a clock pin back to its port, noting the clock gates on the way
    def clock_root(self, net):
        if net in self.clock_cache:
            return self.clock_cache[net]
        design = self.design
        gates = []
        invert = 0
        start = net
        result = None
        for _ in range(1000):
            if net is None:
                break
            inputs = [bit for bit in design.port_of_net.get(net, []) if design.port_directions[bit] == "input"]
            if inputs:
                result = (inputs[0], tuple(gates), invert)
                break
            drivers = design.drivers.get(net, [])
            if len(drivers) != 1:
                break
            index, pin = drivers[0]
            kind = design.kind(index)
            if CLOCK_GATE.match(kind):
                gates.append(design.name(index))
                net = design.pin(index, "CLK")
            elif BUFFER.match(kind) or INVERTER.match(kind):
                invert ^= bool(INVERTER.match(kind))
                net = design.pin(index, "A")
            else:
                break
        self.clock_cache[start] = result
        return result

    def trace(self, scan_in, scan_out, outputs):
        design = self.design
        chain = Chain(scan_in, scan_out)
        if scan_out not in design.port_directions or design.port_directions[scan_out] != "output":
            chain.faults.append(f"has no output port {scan_out}")
            return chain
        net = design.ports[scan_in]
        on_chain = set()
        previous = scan_in
        while True:
            found = self.sinks(net, outputs)
            if not found:
                chain.faults.append(f"stops after {previous}: net {display(design.net_name[net])} reaches no scan "
                                    f"input and no scan output")
                return chain
            if len(found) > 1:
                names = [design.name(item) + "/SI" if kind == "flop" else item for kind, item, _ in found]
                chain.faults.append(f"branches after {previous} to {', '.join(sorted(names)[:4])}")
                return chain
            kind, item, invert = found[0]
            chain.invert ^= invert
            if kind == "port":
                if item != scan_out:
                    chain.faults.append(f"ends at {item}, not at {scan_out}")
                return chain
            if item in on_chain:
                chain.faults.append(f"loops back to {design.name(item)} after {previous}")
                return chain
            on_chain.add(item)
            chain.flops.append(item)
            self.check_flop(chain, item)
            output_pin = "QN" if design.pin(item, "QN") is not None else "Q"
            net = design.pin(item, output_pin)
            chain.invert ^= output_pin == "QN"
            previous = design.name(item)
            if net is None:
                chain.faults.append(f"stops at {previous}, whose output is open")
                return chain

    def check_flop(self, chain, index):
        design = self.design
        name = design.name(index)
        clock = design.pin(index, "CLK")
        root = self.clock_root(clock) if clock is not None else None
        if root is None:
            chain.faults.append(f"{name} has a clock that cannot be traced to a port")
        else:
            port, gates, invert = root
            chain.domains[port] = chain.domains.get(port, 0) + 1
            chain.branches.add(gates[0] if gates else "ungated")
            if invert:
                chain.faults.append(f"{name} is clocked by inverted {port}")
        enable = design.pin(index, "SE")
        port, invert = self.source_port(enable) if enable is not None else (None, 0)
        if port is None:
            chain.faults.append(f"{name} has SE from logic or a constant, not from {self.scan_enable}")
        elif port != self.scan_enable or invert:
            chain.faults.append(f"{name} has SE from {'inverted ' if invert else ''}{port}, not from {self.scan_enable}")

    def run(self):
        pairs = self.scan_ports()
        if not pairs:
            raise TraceError(f"no input port starts with {self.scan_in_prefix}")
        outputs = {scan_out for _, scan_out in pairs}
        chains = []
        for scan_in, scan_out in pairs:
            print(f"scan_bench: tracing {scan_in}", flush=True)
            chain = self.trace(scan_in, scan_out, outputs)
            if not chain.faults:
                self.judge(chain)
            chains.append(chain)
        return chains

    def judge(self, chain):
        design = self.design
        if not chain.flops:
            chain.faults.append("holds no scan flop")
            return
        if len(chain.domains) > 1:
            counts = ", ".join(f"{port} ({count} flop{'s' if count > 1 else ''})"
                               for port, count in sorted(chain.domains.items()))
            chain.faults.append(f"crosses clock domains: {counts}")
        last = design.name(chain.flops[-1])
        if FIRST_STAGE.search(last):
            chain.faults.append(f"ends on a synchronizer's first stage, {last}")

    def held(self, index):
        """Tell whether tie cells hold every input of a flop, as on a spare."""
        pins = self.design.cells[index][2]
        for pin in HELD_PINS:
            drivers = self.design.drivers.get(pins.get(pin), [])
            if len(drivers) != 1 or not TIE_CELL.match(self.design.kind(drivers[0][0])):
                return False
        return True

    def leftovers(self, chains):
        """Give the scan flops on no chain, and apart from them those that tie cells hold."""
        on_chains = {flop for chain in chains for flop in chain.flops}
        off = [index for index, (_, cell, _) in enumerate(self.design.cells)
               if SCAN_FLOP.match(cell) and index not in on_chains]
        held = [index for index in off if self.held(index)]
        return [index for index in off if index not in held], held


# Bench

def clock_ports(tracer):
    design = tracer.design
    clocks = set()
    for _, cell, pins in design.cells:
        if SEQUENTIAL.match(cell) and "CLK" in pins:
            root = tracer.clock_root(pins["CLK"])
            if root is not None:
                clocks.add(root[0])
    return sorted(clocks)


def identifier(name):
    return re.sub(r"\W", "_", name)


def write_bench(path, design, chains, clocks, settings):
    top = design.top
    cycles = max(len(chain.flops) for chain in chains) + settings.margin
    generator = random.Random(settings.seed)
    chain_index = {}
    for number, chain in enumerate(chains):
        chain_index[chain.scan_in] = ("chain_in", number)
        chain_index[chain.scan_out] = ("chain_out", number)

    lines = [
        f"// Scan shift bench for {top.name}",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_tb;",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic clock = 1'b0;",
        "  logic [CHAINS-1:0] chain_in = '0;",
        "  wire [CHAINS-1:0] chain_out;",
        "",
    ]

    # Declare one signal for each port and drive the inputs
    connections = []
    drives = []
    for port in top.port_order:
        declared = top.ranges.get(port)
        width = f" [{declared[0]}:{declared[1]}]" if declared else ""
        signal = "port_" + identifier(port)
        lines.append(f"  wire{width} {signal};")
        connections.append(f"    .{port}({signal})")
        held = "1'b1" if port in (settings.scan_enable, settings.test_mode) or RESET_PORT.match(port) else "1'b0"
        bits = top.port_bits(port)
        if top.directions[port] == "input" and not any(bit in chain_index or bit in clocks for bit in bits):
            drives.append(f"  assign {signal} = {{{len(bits)}{{{held}}}}};" if declared else
                          f"  assign {signal} = {held};")
            continue
        for bit in bits:
            target = signal + bit[len(port):]
            if top.directions[port] == "output":
                if bit in chain_index and chain_index[bit][0] == "chain_out":
                    drives.append(f"  assign chain_out[{chain_index[bit][1]}] = {target};")
            elif bit in chain_index:
                drives.append(f"  assign {target} = chain_in[{chain_index[bit][1]}];")
            elif bit in clocks:
                drives.append(f"  assign {target} = clock;")
            else:
                drives.append(f"  assign {target} = {held};")
    lines += [""] + drives + [""]
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")

    lines += BENCH_DECLARATIONS.splitlines()

    # Give each chain its name, length, polarity and start of the pattern
    lines += ["", "  task automatic set_chains;"]
    for number, chain in enumerate(chains):
        seed = generator.randrange(1, 1 << 32)
        lines.append(f'    set_chain({number}, "{chain.scan_in} to {chain.scan_out}", {len(chain.flops)}, '
                     f"1'b{chain.invert}, 32'h{seed:08x});")
    lines += ["  endtask", ""]
    lines += BENCH_BODY.splitlines()
    lines += ["", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return cycles


BENCH_DECLARATIONS = """
  string name [CHAINS];
  int length [CHAINS];
  bit invert [CHAINS];
  bit [31:0] state [CHAINS];
  bit sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic first_value [CHAINS];

  task automatic set_chain(input int chain, input string label, input int flops, input bit inverts,
                           input bit [31:0] seed);
    name[chain] = label;
    length[chain] = flops;
    invert[chain] = inverts;
    state[chain] = seed;
    compared[chain] = 0;
    errors[chain] = 0;
    first_error[chain] = -1;
  endtask"""


BENCH_BODY = """\
  // Shift every chain at once, one pseudo-random bit a cycle
  // Inputs change and outputs are read while the clock is low, so that every chain meets its
  // own stream after exactly its length in cycles.
  initial begin
    int passed;
    int failed;
    logic expected;
    set_chains();
    $display("scan: shifting %0d chains for %0d cycles of 10 ns", CHAINS, CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][cycle] = state[chain][0];
        chain_in[chain] = state[chain][0];
      end
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (chain_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
              first_value[chain] = chain_out[chain];
            end
            errors[chain]++;
          end
        end
      end
      #3 clock = 1'b1;
      #5 clock = 1'b0;
      if (cycle % 500 == 499) $display("scan: %0d of %0d cycles", cycle + 1, CYCLES);
    end

    // Report each chain and the total
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] > 0) begin
        passed++;
        $display("scan: PASS %s, %0d flops, %0d bits compared", name[chain], length[chain], compared[chain]);
      end else begin
        failed++;
        $display("scan: FAIL %s, %0d flops, %0d of %0d bits wrong, first at cycle %0d (read %b)",
                 name[chain], length[chain], errors[chain], compared[chain], first_error[chain],
                 first_value[chain]);
      end
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "scan: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end"""


def cell_wrappers(design, models):
    """Map LVT, SLVT and SRAM cells by function onto the RVT models"""
    lines = ["// Other threshold flavours mapped onto the RVT models", ""]
    wrapped = []
    missing = []
    for cell in sorted({cell for _, cell, _ in design.cells}):
        if cell in models or cell in design.modules:
            continue
        match = ASAP7.match(cell)
        twin = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if twin not in models:
            missing.append(cell)
            continue
        model = models[twin]
        ports = model.port_order
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            declared = model.ranges.get(port)
            width = f" [{declared[0]}:{declared[1]}]" if declared else ""
            lines.append(f"  {model.directions[port]}{width} {port};")
        pins = ", ".join(f".{port}({port})" for port in ports)
        lines += [f"  {twin} rvt ({pins});", "endmodule", ""]
        wrapped.append(cell)
    return "\n".join(lines), wrapped, missing


def report(design, chains, leftovers):
    width = max(len(f"{chain.scan_in} to {chain.scan_out}") for chain in chains)
    print(f"scan_bench: {'chain':<{width}}  {'flops':>6}  {'inverts':<7}  domain")
    for chain in chains:
        label = f"{chain.scan_in} to {chain.scan_out}"
        invert = "yes" if chain.invert else "no"
        print(f"scan_bench: {label:<{width}}  {len(chain.flops):>6}  {invert:<7}  {chain.domain}")
        if chain.branches:
            branches = ", ".join(sorted(branch.replace("/u_icg", "") for branch in chain.branches))
            print(f"scan_bench: {'':<{width}}  branches {branches}")
    faults = []
    for chain in chains:
        faults += [f"{chain.scan_in}: {fault}" for fault in chain.faults[:FAULTS_SHOWN]]
        if len(chain.faults) > FAULTS_SHOWN:
            faults.append(f"{chain.scan_in}: {len(chain.faults) - FAULTS_SHOWN} more faults like these")
    if leftovers:
        sample = ", ".join(design.name(index) for index in leftovers[:3])
        faults.append(f"{len(leftovers)} scan flop{'s' if len(leftovers) > 1 else ''} on no chain, such as {sample}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a shift bench.")
    parser.add_argument("netlists", nargs="+", help="netlist files, the top's first and its blocks after it")
    parser.add_argument("--top", help="top module (default: the module that no other instantiates)")
    parser.add_argument("--out", help="folder for the bench, its file list and the chain table")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models for the simulation")
    parser.add_argument("--simulate-netlist", nargs="*", default=None,
                        help="netlists that the file list names in place of the traced ones")
    parser.add_argument("--trace-only", action="store_true", help="trace and report, and write nothing")
    parser.add_argument("--margin", type=int, default=64, help="cycles shifted past the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    settings = parser.parse_args()
    if not settings.trace_only and not settings.out:
        parser.error("--out is needed unless --trace-only is given")

    try:
        for path in settings.netlists + settings.models + (settings.simulate_netlist or []):
            if not Path(path).is_file():
                raise TraceError(f"{path} does not exist")

        # Read and flatten the netlist
        modules = read_netlists(settings.netlists)
        models = read_models(settings.models)
        if settings.top:
            top = settings.top
            if top not in modules:
                raise TraceError(f"no module {top} in the netlists")
        else:
            used = {cell for module in modules.values() for cell, _, _ in module.instances}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise TraceError(f"give --top, the netlists have {len(tops)} top modules: {', '.join(tops)}")
            top = tops[0]
        design = Design(modules, models, top)
        scan_flops = sum(1 for _, cell, _ in design.cells if SCAN_FLOP.match(cell))
        print(f"scan_bench: {top} has {len(design.cells)} cells, {scan_flops} of them scan flops", flush=True)
        if design.missing:
            raise TraceError(f"no model gives the pins of {', '.join(sorted(design.missing))}")

        # Trace every chain and judge it
        tracer = Tracer(design, settings.scan_in, settings.scan_out, settings.scan_enable)
        chains = tracer.run()
        leftovers, held = tracer.leftovers(chains)
        if held:
            sample = ", ".join(design.name(index) for index in held[:3])
            print(f"scan_bench: {len(held)} scan flops on no chain with every input held by a tie cell, such as {sample}")
        faults = report(design, chains, leftovers)
        clocks = clock_ports(tracer)
        print(f"scan_bench: clocks {', '.join(clocks) or 'none'}")
        for fault in faults:
            print(f"scan_bench: FAIL {fault}")
        if faults:
            print(f"scan_bench: {len(faults)} fault{'s' if len(faults) > 1 else ''}, no bench written")
            return 1
        if settings.trace_only:
            print(f"scan_bench: {len(chains)} chains traced")
            return 0

        # Write the bench, the cell wrappers and the file list
        out = Path(settings.out)
        out.mkdir(parents=True, exist_ok=True)
        wrappers, wrapped, missing = cell_wrappers(design, models)
        if missing:
            raise TraceError(f"no simulation model for {', '.join(missing)}")
        (out / "cells_mapped.v").write_text(wrappers)
        cycles = write_bench(out / "scan_tb.sv", design, chains, clocks, settings)
        netlists = settings.simulate_netlist if settings.simulate_netlist is not None else settings.netlists
        files = [str(Path(path).resolve()) for path in settings.models]
        files += [str((out / "cells_mapped.v").resolve())]
        files += [str(Path(path).resolve()) for path in netlists]
        files += [str((out / "scan_tb.sv").resolve())]
        (out / "files.f").write_text("\n".join(files) + "\n")
        table = [{"scan_in": chain.scan_in, "scan_out": chain.scan_out, "flops": len(chain.flops),
                  "inverts": bool(chain.invert), "domain": chain.domain,
                  "branches": sorted(chain.branches), "first": design.name(chain.flops[0]),
                  "last": design.name(chain.flops[-1])} for chain in chains]
        (out / "chains.json").write_text(json.dumps({"top": top, "cycles": cycles, "clocks": clocks,
                                                     "chains": table}, indent=2) + "\n")
        print(f"scan_bench: {len(wrapped)} LVT, SLVT and SRAM masters mapped onto RVT models")
        print(f"scan_bench: wrote {out / 'scan_tb.sv'} for {cycles} cycles and {out / 'files.f'}")
        return 0
    except TraceError as error:
        print(f"scan_bench: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
