#!/usr/bin/env python3
# Functional ECO patch

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import zlib
from collections import defaultdict, deque

import numpy as np


class EcoError(Exception):
    pass


def log(message):
    print(f"eco_patch: {message}", flush=True)


# Boolean functions of Liberty

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text.strip()):
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token is not None and (token[0] in ("var", "const") or token[1] in ("!", "("))

    def parse_or():
        terms = [parse_and()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        terms = [parse_xor()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
            elif not starts_operand(token):
                break
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", [node, parse_unary()])
        return node

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = take() if peek() is not None else None
        if token is None:
            raise EcoError(f"function '{text}' ends early")
        if token[0] == "var":
            return token
        if token[0] == "const":
            return token
        if token == ("op", "("):
            node = parse_or()
            if peek() != ("op", ")"):
                raise EcoError(f"function '{text}' lacks a closing parenthesis")
            take()
            return node
        raise EcoError(f"function '{text}' has an unexpected '{token[1]}'")

    node = parse_or()
    if position != len(tokens):
        raise EcoError(f"function '{text}' has trailing text")
    return node


def function_variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    elif node[0] == "not":
        function_variables(node[1], found)
    elif node[0] in ("and", "or", "xor"):
        for child in node[1]:
            function_variables(child, found)
    return found


def evaluate(node, values, ones):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return ones if node[1] else np.zeros_like(ones)
    if kind == "not":
        return ~evaluate(node[1], values, ones)
    children = [evaluate(child, values, ones) for child in node[1]]
    result = children[0]
    for child in children[1:]:
        if kind == "and":
            result = result & child
        elif kind == "or":
            result = result | child
        else:
            result = result ^ child
    return result


def compile_function(node):
    # Turn a function into a Python expression on pattern words, for speed
    def emit(node):
        kind = node[0]
        if kind == "var":
            return f"v[{node[1]!r}]"
        if kind == "const":
            return "ONES" if node[1] else "ZEROS"
        if kind == "not":
            return f"(~{emit(node[1])})"
        operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + operator.join(emit(child) for child in node[1]) + ")"
    return emit(node)


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.state_kind = None
        self.three_state = set()

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]

    @property
    def sequential(self):
        return self.state_kind is not None


LIBERTY_TOKEN = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\{)|(\})|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}]*?)\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        for line in text.split("\n"):
            # Skip the bodies of timing and power tables quickly
            if len(stack) > 3 and "{" not in line and "}" not in line:
                continue
            for match in LIBERTY_TOKEN.finditer(line):
                group, argument, opened, closed, key, value = match.groups()
                if group:
                    argument = argument.strip().strip('"')
                    depth = len(stack)
                    if depth == 1 and group == "cell":
                        cell = None if argument in cells else Cell(argument)
                        if cell is not None:
                            cells[argument] = cell
                    elif depth == 2 and cell is not None:
                        if group == "pin":
                            pin = argument
                        elif group in ("ff", "latch"):
                            cell.state_kind = group
                            cell.state = {"names": [name.strip().strip('"') for name in argument.split(",")]}
                        elif group == "statetable":
                            cell.state_kind = "statetable"
                            cell.state = {}
                        elif group in ("bus", "bundle"):
                            raise EcoError(f"{path}: cell {cell.name} has a {group}, which is not read")
                    stack.append(group)
                elif opened:
                    stack.append("?")
                elif closed:
                    if stack:
                        stack.pop()
                    if len(stack) <= 2:
                        pin = None
                    if len(stack) <= 1:
                        cell = None
                elif key and len(stack) == 3 and cell is not None:
                    value = value.strip().strip('"')
                    if stack[2] == "pin" and pin is not None:
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                        elif key == "three_state":
                            cell.three_state.add(pin)
                    elif stack[2] in ("ff", "latch"):
                        cell.state[key] = value
    for cell in cells.values():
        cell.directions = {pin: direction for pin, direction in cell.directions.items() if direction != "internal"}
        cell.parsed = {pin: parse_function(text) for pin, text in cell.functions.items() if pin in cell.directions}
    return cells


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s\w]")


def database_name(token):
    # An escaped name keeps its brackets as part of the name, which the database writes with backslashes
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def plain_name(name):
    return name.replace("\\", "")


def read_verilog(path, cells, top=None):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module" or "endmodule" not in tokens[position:]:
            raise EcoError(f"{path}: expected a module, found '{tokens[position]}'")
        end = tokens.index("endmodule", position)
        modules[database_name(tokens[position + 1])] = tokens[position:end]
        position = end + 1
    if not modules:
        raise EcoError(f"{path}: no module")
    top = top or list(modules)[-1]
    if top not in modules:
        raise EcoError(f"{path}: no module {top}")
    for name in modules:
        if name != top:
            raise EcoError(f"{path}: module {name} beside {top}; the netlist must be flat")
    ports, instances, assigns = parse_module(path, modules[top], cells)
    return Netlist(path, top, ports, instances, assigns, cells)


def parse_module(path, tokens, cells):
    ports = {}
    instances = {}
    assigns = []
    widths = {}
    position = tokens.index(";") + 1

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise EcoError(f"{path}: expected '{token}', found '{found}'")
        position += 1

    def bits(name, bounds):
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse_range():
        nonlocal position
        if tokens[position] != "[":
            return None
        bounds = int(tokens[position + 1]), int(tokens[position + 3])
        position += 5
        return bounds

    def parse_reference():
        nonlocal position
        token = tokens[position]
        position += 1
        if "'" in token:
            match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-F_]+)", token)
            if match is None:
                raise EcoError(f"{path}: constant {token} is not read")
            width = int(match.group(1) or 32)
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
            return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
        if token == "{":
            found = []
            while tokens[position] != "}":
                found.extend(parse_reference())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return found
        name = database_name(token)
        if tokens[position] == "[":
            if tokens[position + 2] == ":":
                bounds = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
                return bits(name, bounds)
            index = tokens[position + 1]
            position += 3
            return [f"{name}[{index}]"]
        return bits(name, widths.get(name))

    while position < len(tokens):
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            bounds = parse_range()
            while True:
                name = database_name(tokens[position])
                position += 1
                widths[name] = bounds
                if keyword != "wire":
                    for bit in bits(name, bounds):
                        ports[bit] = keyword
                if tokens[position] != ",":
                    break
                position += 1
            expect(";")
        elif keyword == "assign":
            position += 1
            left = parse_reference()
            expect("=")
            right = parse_reference()
            expect(";")
            if len(left) != len(right):
                raise EcoError(f"{path}: assign of {len(right)} bits to {len(left)}")
            assigns.extend(zip(left, right))
        else:
            master = keyword
            name = database_name(tokens[position + 1])
            position += 2
            if master not in cells:
                raise EcoError(f"{path}: instance {plain_name(name)} is of cell {master}, "
                               "which no Liberty file given defines")
            expect("(")
            pins = {}
            while tokens[position] != ")":
                if tokens[position] != ".":
                    raise EcoError(f"{path}: instance {plain_name(name)} connects by position")
                pin = tokens[position + 1]
                position += 2
                expect("(")
                if tokens[position] != ")":
                    reference = parse_reference()
                    if len(reference) != 1:
                        raise EcoError(f"{path}: pin {pin} of {plain_name(name)} takes {len(reference)} bits")
                    pins[pin] = reference[0]
                expect(")")
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            if name in instances:
                raise EcoError(f"{path}: instance {plain_name(name)} appears twice")
            unknown = set(pins) - set(cells[master].directions)
            if unknown:
                raise EcoError(f"{path}: cell {master} has no pin {sorted(unknown)[0]}")
            instances[name] = (master, pins)
    return ports, instances, assigns


class Netlist:
    def __init__(self, path, top, ports, instances, assigns, cells, port_net=None):
        self.path = path
        self.top = top
        self.ports = ports
        self.instances = instances
        if port_net is None:
            port_net = self.join_assigns(assigns)
        self.port_net = port_net
        self.cells = {name: cells[master] for name, (master, _) in instances.items()}
        for name, cell in self.cells.items():
            if cell.three_state:
                raise EcoError(f"{path}: {plain_name(name)} is a three-state cell ({cell.name}), which is not modelled")
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in ports.items():
            net = port_net[port]
            if direction == "input":
                self.set_driver(net, ("port", port))
            else:
                self.loads[net].append(("port", port))
        for name, (master, pins) in instances.items():
            cell = self.cells[name]
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if cell.directions[pin] == "input":
                    self.loads[net].append((name, pin))
                else:
                    self.set_driver(net, (name, pin))
        self.registers = {name for name, cell in self.cells.items() if cell.sequential}

    def join_assigns(self, assigns):
        # Join the nets of each assign, keeping the name that the cells use
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        used = {net for _, pins in self.instances.values() for net in pins.values()}
        for left, right in assigns:
            left, right = find(left), find(right)
            if left != right:
                keep, drop = (right, left) if right.startswith("1'b") or right in used else (left, right)
                alias[drop] = keep
        for _, pins in self.instances.values():
            for pin in pins:
                pins[pin] = find(pins[pin])
        return {port: find(port) for port in self.ports}

    def set_driver(self, net, driver):
        if net in self.driver:
            raise EcoError(f"{self.path}: net {plain_name(net)} has two drivers")
        self.driver[net] = driver

    def nets(self):
        return set(self.driver) | set(self.loads)


# Simulation on random words, with register names matched

class Sources:
    def __init__(self, words, seed):
        self.words = words
        self.seed = seed
        self.patterns = []
        self.cache = {}

    def vector(self, key):
        if key not in self.cache:
            generator = np.random.default_rng([self.seed, zlib.crc32(repr(key).encode())])
            base = generator.integers(0, 2**64, size=self.words, dtype=np.uint64)
            extra = generator.integers(0, 2**64, size=(len(self.patterns) + 63) // 64, dtype=np.uint64)
            for index, pattern in enumerate(self.patterns):
                if key in pattern:
                    word, bit = divmod(index, 64)
                    mask = np.uint64(1 << bit)
                    extra[word] = (extra[word] | mask) if pattern[key] else (extra[word] & ~mask)
            self.cache[key] = np.concatenate([base, extra])
        return self.cache[key]

    def add(self, pattern):
        self.patterns.append(pattern)
        self.cache = {}

    @property
    def count(self):
        return self.words + (len(self.patterns) + 63) // 64


def prepare_register(cell):
    # Find whether the first state variable holds the data captured or its complement
    if cell.state_kind == "statetable" or hasattr(cell, "polarity"):
        return
    for pin in cell.outputs:
        if pin not in cell.parsed:
            raise EcoError(f"cell {cell.name} has no function on {pin}")
        if function_variables(cell.parsed[pin]) - set(cell.state["names"]):
            raise EcoError(f"cell {cell.name}: output {pin} reads pins as well as its state, which is not modelled")
    expression = cell.state.get("next_state") or cell.state.get("data_in")
    if expression is None:
        raise EcoError(f"cell {cell.name} has no next_state or data_in")
    node = parse_function(expression)
    if "D" not in function_variables(node):
        raise EcoError(f"cell {cell.name}: its state does not follow a pin D")
    one = np.array([1], dtype=np.uint64)
    results = []
    for data in (0, 1):
        values = {name: np.zeros(1, dtype=np.uint64) for name in function_variables(node)}
        values["D"] = one * data
        results.append(int(evaluate(node, values, one)[0]) & 1)
    if results not in ([0, 1], [1, 0]):
        raise EcoError(f"cell {cell.name}: with its other inputs low, the state does not follow D")
    cell.polarity = results[0]


def topological_order(netlist):
    pending = {}
    readers = defaultdict(list)
    for name, cell in netlist.cells.items():
        if cell.sequential:
            continue
        count = 0
        for pin, net in netlist.instances[name][1].items():
            if cell.directions[pin] != "input":
                continue
            driver = netlist.driver.get(net)
            if driver and driver[0] != "port" and not netlist.cells[driver[0]].sequential:
                readers[driver[0]].append(name)
                count += 1
        pending[name] = count
    ready = deque(sorted(name for name, count in pending.items() if count == 0))
    order = []
    while ready:
        name = ready.popleft()
        order.append(name)
        for reader in readers[name]:
            pending[reader] -= 1
            if pending[reader] == 0:
                ready.append(reader)
    if len(order) != len(pending):
        stuck = sorted(name for name, count in pending.items() if count > 0)
        raise EcoError(f"{netlist.path}: combinational loop through {plain_name(stuck[0])} and {len(stuck) - 1} more")
    return order


def simulate(netlist, sources, order):
    ones = np.full(sources.count, np.uint64(2**64 - 1), dtype=np.uint64)
    zeros = np.zeros(sources.count, dtype=np.uint64)
    values = {"1'b0": zeros, "1'b1": ones}
    for port, direction in netlist.ports.items():
        if direction == "input":
            values[netlist.port_net[port]] = sources.vector(("port", port))
    for name in netlist.registers:
        cell = netlist.cells[name]
        pins = netlist.instances[name][1]
        if cell.state_kind == "statetable":
            for pin in cell.outputs:
                if pin in pins:
                    values[pins[pin]] = sources.vector(("gate", name, pin))
            continue
        state = sources.vector(("register", name))
        state = ~state if cell.polarity else state
        local = {cell.state["names"][0]: state, cell.state["names"][1]: ~state}
        for pin in cell.outputs:
            if pin in pins:
                values[pins[pin]] = evaluate(cell.parsed[pin], local, ones)
    compiled = {}
    environment = {"ONES": ones, "ZEROS": zeros}
    for name in order:
        cell = netlist.cells[name]
        pins = netlist.instances[name][1]
        local = {}
        for pin in cell.inputs:
            net = pins.get(pin)
            if net is None:
                local[pin] = zeros
            else:
                if net not in values:
                    values[net] = sources.vector(("open", netlist.path, net))
                local[pin] = values[net]
        for pin in cell.outputs:
            if pin not in pins:
                continue
            if pin not in cell.parsed:
                raise EcoError(f"cell {cell.name} has no function on {pin}")
            key = (cell.name, pin)
            if key not in compiled:
                compiled[key] = eval("lambda v: " + compile_function(cell.parsed[pin]), environment)
            values[pins[pin]] = compiled[key](local)
    return values


# Proofs of candidate pairs by a SAT solver

class Proof:
    def __init__(self, solver):
        self.solver = solver
        self.calls = 0

    def equal(self, first, second):
        # Each side is (netlist, net); give None where they are equal, else source values that tell them apart
        self.calls += 1
        clauses = []
        variables = {}
        count = [0]

        def fresh():
            count[0] += 1
            return count[0]

        def source(key):
            if key not in variables:
                variables[key] = fresh()
            return variables[key]

        def encode(node, literals):
            kind = node[0]
            if kind == "var":
                return literals[node[1]]
            if kind == "const":
                literal = fresh()
                clauses.append([literal] if node[1] else [-literal])
                return literal
            if kind == "not":
                return -encode(node[1], literals)
            children = [encode(child, literals) for child in node[1]]
            output = fresh()
            if kind == "and":
                clauses.extend([-output, child] for child in children)
                clauses.append([output] + [-child for child in children])
            elif kind == "or":
                clauses.extend([output, -child] for child in children)
                clauses.append([-output] + children)
            else:
                left, right = children
                clauses.extend([[-output, left, right], [-output, -left, -right],
                                [output, -left, right], [output, left, -right]])
            return output

        def cone(netlist, net):
            memo = {}
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                driver = netlist.driver.get(current)
                if current.startswith("1'b"):
                    memo[current] = encode(("const", int(current[-1])), {})
                elif driver is None:
                    memo[current] = source(("open", netlist.path, current))
                elif driver[0] == "port":
                    memo[current] = source(("port", driver[1]))
                else:
                    name, pin = driver
                    cell = netlist.cells[name]
                    pins = netlist.instances[name][1]
                    if cell.state_kind == "statetable":
                        memo[current] = source(("gate", name, pin))
                    elif cell.sequential:
                        state = source(("register", name))
                        state = -state if cell.polarity else state
                        names = cell.state["names"]
                        memo[current] = encode(cell.parsed[pin], {names[0]: state, names[1]: -state})
                    else:
                        waiting = [pins[input_pin] for input_pin in cell.inputs
                                   if input_pin in pins and pins[input_pin] not in memo]
                        if waiting:
                            stack.extend(waiting)
                            continue
                        literals = {input_pin: memo[pins[input_pin]] if input_pin in pins else encode(("const", 0), {})
                                    for input_pin in cell.inputs}
                        memo[current] = encode(cell.parsed[pin], literals)
                stack.pop()
            return memo[net]

        left = cone(*first)
        right = cone(*second)
        clauses.extend([[left, right], [-left, -right]])
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
            handle.write(f"p cnf {count[0]} {len(clauses)}\n")
            handle.writelines(" ".join(map(str, clause)) + " 0\n" for clause in clauses)
            path = handle.name
        try:
            result = subprocess.run([self.solver, "-dimacs", path], capture_output=True, text=True, check=False)
        finally:
            os.unlink(path)
        if "s UNSATISFIABLE" in result.stdout:
            return None
        if "s SATISFIABLE" not in result.stdout:
            raise EcoError(f"the SAT solver gave no answer: {(result.stdout + result.stderr).strip()[:300]}")
        model = set()
        for line in result.stdout.splitlines():
            if line.startswith("v "):
                model.update(int(value) for value in line.split()[1:])
        return {key: variable in model for key, variable in variables.items()}


# The patch

def read_changed(path, netlist):
    # Take register names from a list, one a line
    with open(path) as handle:
        names = [line.split("#")[0].strip() for line in handle]
    names = [name for name in names if name]
    by_plain = {plain_name(name): name for name in netlist.registers}
    registers = []
    for name in names:
        point = name.rsplit(":", 1)[0]
        key = plain_name(point)
        if key not in by_plain:
            key = key.replace(".", "/")
        if key not in by_plain:
            raise EcoError(f"changed register {point} is no register of {netlist.path}")
        if by_plain[key] not in registers:
            registers.append(by_plain[key])
    if not registers:
        raise EcoError(f"{path}: no changed register")
    return registers


def is_buffer(cell):
    if cell.sequential or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return False
    return cell.parsed.get(cell.outputs[0]) == ("var", cell.inputs[0])


def fresh_name(name, taken):
    head, _, leaf = name.rpartition("/")
    stem = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", plain_name(leaf)).strip("_")
    candidate = f"{head}/{stem}" if head else stem
    suffix = 0
    while candidate in taken:
        suffix += 1
        candidate = f"{head}/{stem}_{suffix}" if head else f"{stem}_{suffix}"
    taken.add(candidate)
    return candidate


class Patch:
    def __init__(self, old, new, changed, cells, proof, sources):
        self.old = old
        self.new = new
        self.changed = changed
        self.cells = cells
        self.proof = proof
        self.sources = sources
        for netlist in (old, new):
            for name in netlist.registers:
                prepare_register(netlist.cells[name])
        for name in changed:
            for netlist in (old, new):
                if name not in netlist.instances:
                    raise EcoError(f"changed register {plain_name(name)} is missing from {netlist.path}")
                if name not in netlist.registers or netlist.cells[name].state_kind == "statetable":
                    raise EcoError(f"changed register {plain_name(name)} is no register in {netlist.path}")
                if "D" not in netlist.instances[name][1]:
                    raise EcoError(f"changed register {plain_name(name)} has no D connection in {netlist.path}")
        self.old_order = topological_order(old)
        self.new_order = topological_order(new)
        self.new_data = {name: new.instances[name][1]["D"] for name in changed}
        self.depth = {}
        for name in self.old_order:
            cell = old.cells[name]
            pins = old.instances[name][1]
            for pin in cell.outputs:
                if pin in pins:
                    self.depth[pins[pin]] = self.depth.get(pins.get(cell.inputs[0]), 0) + 1 if is_buffer(cell) else 0

    def signatures(self):
        log(f"simulating both netlists on {self.sources.count * 64} patterns")
        self.old_values = simulate(self.old, self.sources, self.old_order)
        self.new_values = simulate(self.new, self.sources, self.new_order)
        self.old_index = defaultdict(list)
        for net, value in self.old_values.items():
            if net in self.old.driver:
                self.old_index[value.tobytes()].append(net)

    def signature(self, net):
        return self.new_values[net].tobytes()

    def terminal_sinks(self, net):
        # Pins reached from a net through buffers, and the buffers passed
        sinks, buffers = [], []
        stack = [net]
        while stack:
            for load in self.old.loads.get(stack.pop(), []):
                if load[0] != "port" and is_buffer(self.old.cells[load[0]]):
                    buffers.append(load[0])
                    cell = self.old.cells[load[0]]
                    if cell.outputs[0] in self.old.instances[load[0]][1]:
                        stack.append(self.old.instances[load[0]][1][cell.outputs[0]])
                else:
                    sinks.append(load)
        return sinks, buffers

    def plan_connections(self):
        # Find the old net at the start of each register's buffers that only such registers share
        changed = set(self.changed)
        groups = {}
        for name in self.changed:
            signature = self.signature(self.new_data[name])
            data = self.old.instances[name][1]["D"]
            net = data
            top = None
            while True:
                sinks, _ = self.terminal_sinks(net)
                if any(sink[0] == "port" or sink[1] != "D" or sink[0] not in changed
                       or self.signature(self.new_data[sink[0]]) != signature for sink in sinks):
                    break
                top = net
                driver = self.old.driver.get(net)
                if driver is None or driver[0] == "port" or not is_buffer(self.old.cells[driver[0]]):
                    break
                net = self.old.instances[driver[0]][1].get(self.old.cells[driver[0]].inputs[0])
                if net is None:
                    break
            key = top if top is not None and top != data else ("pin", name)
            groups.setdefault(key, []).append(name)
        self.groups = groups
        self.redriven = set()
        for key in groups:
            if isinstance(key, str):
                self.redriven.add(key)
                for buffer in self.terminal_sinks(key)[1]:
                    cell = self.old.cells[buffer]
                    self.redriven.add(self.old.instances[buffer][1][cell.outputs[0]])
        self.shared = [(names[0], other) for names in groups.values() for other in names[1:]]

    def match(self, net):
        candidates = [candidate for candidate in self.old_index.get(self.signature(net), [])
                      if candidate not in self.redriven]
        if not candidates:
            return net if net.startswith("1'b") else None

        # Take the net nearest its logic: off ports, ahead of buffers, then of the same name
        def preference(candidate):
            on_port = (self.old.driver[candidate][0] == "port"
                       or any(load[0] == "port" for load in self.old.loads.get(candidate, [])))
            return (on_port, self.depth.get(candidate, 0), candidate != net, candidate)
        return min(candidates, key=preference)

    def walk(self):
        self.cuts = {}
        self.new_gates = []
        self.new_nets = set()
        gates = set()
        for name in self.changed:
            stack = [self.new_data[name]]
            while stack:
                net = stack.pop()
                if net in self.cuts or net in self.new_nets:
                    continue
                matched = self.match(net)
                if matched is not None:
                    self.cuts[net] = matched
                    continue
                driver = self.new.driver.get(net)
                if driver is None:
                    raise EcoError(f"net {plain_name(net)} of {self.new.path} has no driver")
                gate, pin = driver
                if gate == "port":
                    raise EcoError(f"the cone of {plain_name(name)} reaches port {pin}, which {self.old.path} lacks")
                cell = self.new.cells[gate]
                if cell.sequential:
                    if gate not in self.old.registers:
                        raise EcoError(f"the cone of {plain_name(name)} reaches register {plain_name(gate)}, "
                                       f"which has no match in {self.old.path}")
                    raise EcoError(f"the cone of {plain_name(name)} reaches register {plain_name(gate)}, "
                                   f"whose output {pin} has no equal in {self.old.path}")
                self.new_nets.add(net)
                if gate not in gates:
                    gates.add(gate)
                    self.new_gates.append(gate)
                    pins = self.new.instances[gate][1]
                    stack.extend(pins[input_pin] for input_pin in cell.inputs if input_pin in pins)
        order = {gate: index for index, gate in enumerate(self.new_order)}
        self.new_gates.sort(key=order.get)

    def refute(self):
        # Prove each cut and each shared function, and collect the patterns that refute any
        refuted = []
        for new_net, old_net in sorted(self.cuts.items()):
            if old_net == new_net and new_net.startswith("1'b"):
                continue
            pattern = self.proof.equal((self.new, new_net), (self.old, old_net))
            if pattern is not None:
                refuted.append(pattern)
        for first, second in self.shared:
            pattern = self.proof.equal((self.new, self.new_data[first]), (self.new, self.new_data[second]))
            if pattern is not None:
                refuted.append(pattern)
        return refuted

    def solve(self, rounds):
        for round_index in range(1, rounds + 1):
            self.signatures()
            self.plan_connections()
            self.walk()
            refuted = self.refute()
            log(f"round {round_index}: {len(self.new_gates)} gates to add at {len(self.cuts)} cut nets, "
                f"{len(refuted)} candidates refuted")
            if not refuted:
                log(f"every cut net and shared function proved, {self.proof.calls} solver calls")
                return
            for pattern in refuted:
                self.sources.add(pattern)
        raise EcoError(f"candidates still refuted after {rounds} rounds")

    def edit(self):
        old = self.old
        taken = set(old.instances) | old.nets()
        gate_names = {gate: fresh_name(gate, taken) for gate in self.new_gates}

        # Drive the start of kept buffers from the new logic where that logic serves it alone
        roots = defaultdict(int)
        for names in self.groups.values():
            roots[self.new_data[names[0]]] += 1
        net_names = {}
        driven_tops = set()
        for key, names in self.groups.items():
            root = self.new_data[names[0]]
            driver = old.driver.get(key) if isinstance(key, str) else None
            if driver and driver[0] != "port" and root in self.new_nets and roots[root] == 1:
                net_names[root] = key
                driven_tops.add(key)
        for net in sorted(self.new_nets - set(net_names)):
            net_names[net] = fresh_name(net, taken)

        def resolved(net):
            return self.cuts[net] if net in self.cuts else net_names[net]

        instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
        added = []
        for gate in self.new_gates:
            master, pins = self.new.instances[gate]
            cell = self.new.cells[gate]
            wiring = {pin: resolved(net) for pin, net in pins.items()
                      if cell.directions[pin] == "input" or net in self.new_nets}
            added.append({"name": gate_names[gate], "master": master, "from": plain_name(gate), "pins": wiring})

        # Give constant inputs a tie cell
        ties = {}
        for entry in list(added):
            for pin, net in entry["pins"].items():
                if not net.startswith("1'b"):
                    continue
                if net not in ties:
                    master, output = self.tie_cell(int(net[-1]))
                    ties[net] = fresh_name(f"tie_{net[-1]}", taken)
                    added.append({"name": fresh_name(f"tie_{net[-1]}", taken), "master": master, "from": "constant",
                                  "pins": {output: ties[net]}})
                entry["pins"][pin] = ties[net]
        for entry in added:
            instances[entry["name"]] = (entry["master"], dict(entry["pins"]))

        # Move the changed registers, or the inputs of their buffers, to the new functions
        disconnects = []
        moves = []
        registers = []
        for key, names in self.groups.items():
            function = resolved(self.new_data[names[0]])
            if isinstance(key, str):
                buffers = sorted(plain_name(buffer) for buffer in self.terminal_sinks(key)[1])
                if key in driven_tops:
                    driver = old.driver[key]
                    disconnects.append(driver)
                    del instances[driver[0]][1][driver[1]]
                else:
                    for load in old.loads[key]:
                        moves.append((load, function))
                        instances[load[0]][1][load[1]] = function
                for name in names:
                    registers.append({"name": plain_name(name), "connection": "buffers kept", "net": plain_name(key),
                                      "buffers": buffers})
            else:
                name = names[0]
                if instances[name][1]["D"] != function:
                    moves.append(((name, "D"), function))
                    instances[name][1]["D"] = function
                registers.append({"name": plain_name(name), "connection": "direct", "net": plain_name(function),
                                  "buffers": []})

        # Sweep the old cells that drive nothing now, over and over
        def load_counts(instances):
            counts = defaultdict(int)
            for name, (master, pins) in instances.items():
                cell = self.cells[master]
                for pin, net in pins.items():
                    if cell.directions[pin] == "input":
                        counts[net] += 1
            for port, direction in old.ports.items():
                if direction != "input":
                    counts[old.port_net[port]] += 1
            return counts

        def is_dead(name, instances, counts):
            master, pins = instances[name]
            cell = self.cells[master]
            if cell.sequential or not cell.outputs:
                return False
            return all(counts[net] == 0 for pin, net in pins.items() if cell.directions[pin] != "input")

        counts_before = load_counts(old.instances)
        idle = {name for name in old.instances if is_dead(name, old.instances, counts_before)}
        counts = load_counts(instances)
        queue = deque(sorted(name for name in old.instances if name not in idle and is_dead(name, instances, counts)))
        removed = []
        while queue:
            name = queue.popleft()
            if name in removed or not is_dead(name, instances, counts):
                continue
            removed.append(name)
            master, pins = instances.pop(name)
            for pin, net in pins.items():
                if self.cells[master].directions[pin] == "input":
                    counts[net] -= 1
                    driver = old.driver.get(net)
                    if counts[net] == 0 and driver and driver[0] in instances and driver[0] not in idle:
                        queue.append(driver[0])

        # Sort the nets into new, emptied and touched ones
        def pins_by_net(instances):
            found = defaultdict(set)
            for name, (_, pins) in instances.items():
                for pin, net in pins.items():
                    found[net].add((name, pin))
            for port in old.ports:
                found[old.port_net[port]].add(("port", port))
            return found

        before = pins_by_net(old.instances)
        after = pins_by_net(instances)
        empty = sorted(net for net in before if not net.startswith("1'b") and not after.get(net))
        touched = sorted(net for net in set(before) | set(after)
                         if not net.startswith("1'b") and net not in empty
                         and before.get(net, set()) != after.get(net, set()))
        created = sorted({net for entry in added for net in entry["pins"].values()} - set(before))
        self.result = {"added": added, "removed": removed, "reasons": self.reasons(removed), "disconnects": disconnects,
                       "moves": moves, "empty": empty, "touched": touched, "created": created, "registers": registers}
        self.check(instances)

    def tie_cell(self, value):
        # Take a tie cell that the old netlist uses, else any cell whose output is the constant
        used = {cell.name for cell in self.old.cells.values()}
        options = [(cell.name not in used, cell.name) for cell in self.cells.values()
                   if not cell.inputs and len(cell.outputs) == 1 and not cell.sequential
                   and cell.parsed.get(cell.outputs[0]) == ("const", value)]
        if not options:
            raise EcoError(f"no Liberty cell gives a constant {value}")
        name = min(options)[1]
        return name, self.cells[name].outputs[0]

    def reasons(self, removed):
        # Name the changed registers that each removed cell fed
        changed = set(self.changed)
        fed = {}
        for name in reversed(self.old_order):
            cell = self.old.cells[name]
            reached = set()
            for pin, net in self.old.instances[name][1].items():
                if cell.directions[pin] == "input":
                    continue
                for load in self.old.loads.get(net, []):
                    if load[0] in changed and load[1] == "D":
                        reached.add(load[0])
                    elif load[0] in fed:
                        reached |= fed[load[0]]
            fed[name] = reached
        reasons = {}
        for name in removed:
            registers = sorted(plain_name(register) for register in fed.get(name, ()))
            role = "buffer on the old data of" if is_buffer(self.old.cells[name]) else "old cone of"
            if not registers:
                text = "old logic without other loads, dead after the ECO"
            elif len(registers) == 1:
                text = f"{role} {registers[0]}, dead after the ECO"
            else:
                text = f"{role} {registers[0]} and {len(registers) - 1} more changed registers, dead after the ECO"
            reasons[name] = (text, registers)
        return reasons

    def check(self, instances):
        # Compare the data of every register of the patched netlist with the new netlist
        patched = Netlist(self.old.path + " patched", self.old.top, self.old.ports, instances, [], self.cells,
                          self.old.port_net)
        values = simulate(patched, self.sources, topological_order(patched))
        common = sorted(self.old.registers & self.new.registers)
        differing = [name for name in common if "D" in patched.instances[name][1] and "D" in self.new.instances[name][1]
                     and values[patched.instances[name][1]["D"]].tobytes()
                     != self.signature(self.new.instances[name][1]["D"])]
        unlisted = [name for name in differing if name not in self.new_data]
        if unlisted:
            raise EcoError(f"the patched netlist differs from the new one at {len(unlisted)} registers off the list, "
                           f"such as {plain_name(unlisted[0])}: the list of changed registers is short")
        if differing:
            raise EcoError(f"the patched netlist differs from the new one at {plain_name(differing[0])}")
        for name in self.changed:
            pattern = self.proof.equal((patched, patched.instances[name][1]["D"]), (self.new, self.new_data[name]))
            if pattern is not None:
                raise EcoError(f"the patched data of {plain_name(name)} differs from the new netlist")
        self.checked = len(common)
        log(f"patched netlist: data of {len(common)} registers equal to the new netlist in simulation, "
            f"of the {len(self.changed)} changed ones proved")


def tcl_word(name):
    if any(character in name for character in "{}\n"):
        raise EcoError(f"name {name} cannot be written in Tcl braces")
    return "{" + name + "}"


def write_tcl(patch, path):
    result = patch.result
    lines = [
        "# ECO edits",
        "",
        "set block [ord::get_db_block]",
        "",
        "proc eco_find {kind name} {",
        "  set object [[ord::get_db_block] find$kind $name]",
        "  if {$object eq \"NULL\"} { error \"eco: no [string tolower $kind] $name\" }",
        "  return $object",
        "}",
        "",
        "proc eco_pin {instance pin} {",
        "  set iterm [[eco_find Inst $instance] findITerm $pin]",
        "  if {$iterm eq \"NULL\"} { error \"eco: no pin $pin on $instance\" }",
        "  return $iterm",
        "}",
        "",
        "proc eco_master {name} {",
        "  set master [[ord::get_db] findMaster $name]",
        "  if {$master eq \"NULL\"} { error \"eco: no master $name\" }",
        "  return $master",
        "}",
        "",
        "# Add the new cells and nets",
    ]
    for entry in result["added"]:
        lines.append(f"odb::dbInst_create $block [eco_master {entry['master']}] {tcl_word(entry['name'])}")
    for net in result["created"]:
        lines.append(f"odb::dbNet_create $block {tcl_word(net)}")
    lines += ["", "# Free the old drivers of nets that the new logic drives"]
    lines += [f"[eco_pin {tcl_word(name)} {pin}] disconnect" for name, pin in result["disconnects"]]
    lines += ["", "# Wire the new cells"]
    for entry in result["added"]:
        lines += [f"[eco_pin {tcl_word(entry['name'])} {pin}] connect [eco_find Net {tcl_word(net)}]"
                  for pin, net in sorted(entry["pins"].items())]
    lines += ["", "# Move the changed registers, or their buffers, to the new functions"]
    for (name, pin), net in result["moves"]:
        lines.append(f"[eco_pin {tcl_word(name)} {pin}] disconnect")
        lines.append(f"[eco_pin {tcl_word(name)} {pin}] connect [eco_find Net {tcl_word(net)}]")
    lines += ["", "# Remove the cells that drive nothing now, and the nets left without pins"]
    lines += [f"odb::dbInst_destroy [eco_find Inst {tcl_word(name)}]" for name in result["removed"]]
    lines += [f"odb::dbNet_destroy [eco_find Net {tcl_word(net)}]" for net in result["empty"]]
    lines += ["", "# Name what changed, for placement and routing"]
    lines.append("set eco_added_cells [list " + " ".join(tcl_word(entry["name"]) for entry in result["added"]) + "]")
    lines.append("set eco_removed_cells [list " + " ".join(tcl_word(name) for name in result["removed"]) + "]")
    lines.append("set eco_touched_nets [list " + " ".join(tcl_word(net) for net in result["touched"]) + "]")
    lines.append("set eco_changed_registers [list " + " ".join(tcl_word(name) for name in patch.changed) + "]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_summary(patch, arguments, path):
    result = patch.result
    added = defaultdict(int)
    for entry in result["added"]:
        added[entry["master"]] += 1
    removed = defaultdict(int)
    for name in result["removed"]:
        removed[patch.old.instances[name][0]] += 1
    summary = {
        "old_netlist": os.path.abspath(arguments.old),
        "new_netlist": os.path.abspath(arguments.new),
        "changed_list": os.path.abspath(arguments.changed),
        "patterns": patch.sources.count * 64,
        "counterexamples": len(patch.sources.patterns),
        "solver_calls": patch.proof.calls,
        "registers_compared": patch.checked,
        "registers_changed": result["registers"],
        "cut_nets": [{"new": plain_name(new), "old": plain_name(old)} for new, old in sorted(patch.cuts.items())],
        "cells_added": {
            "count": len(result["added"]),
            "by_master": dict(sorted(added.items())),
            "cells": [{"name": plain_name(entry["name"]), "master": entry["master"], "from": entry["from"]}
                      for entry in result["added"]],
        },
        "cells_removed": {
            "count": len(result["removed"]),
            "by_master": dict(sorted(removed.items())),
            "cells": [{"name": plain_name(name), "master": patch.old.instances[name][0],
                       "reason": result["reasons"][name][0], "registers": result["reasons"][name][1]}
                      for name in result["removed"]],
        },
        "nets_added": [plain_name(net) for net in result["created"]],
        "nets_removed": [plain_name(net) for net in result["empty"]],
        "nets_touched": [plain_name(net) for net in result["touched"]],
    }
    with open(path, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description="Compute a functional ECO patch for a routed netlist.")
    parser.add_argument("--old", required=True, help="flat netlist written from the routed database")
    parser.add_argument("--new", required=True, help="new synthesized netlist, written flat")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of every cell used")
    parser.add_argument("--changed", required=True,
                        help="changed registers, one a line")
    parser.add_argument("--tcl", required=True, help="database edits to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    parser.add_argument("--top", help="top module, by default the last one")
    parser.add_argument("--words", type=int, default=64, help="random words of 64 patterns each")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=300, help="most rounds of refinement by counterexamples")
    parser.add_argument("--solver", default="z3", help="SAT solver that reads DIMACS after -dimacs")
    arguments = parser.parse_args()
    try:
        solver = shutil.which(arguments.solver)
        if solver is None:
            raise EcoError(f"no SAT solver {arguments.solver} on the path")
        cells = read_liberty(arguments.liberty)
        log(f"read {len(cells)} cells from {len(arguments.liberty)} Liberty files")
        old = read_verilog(arguments.old, cells, arguments.top)
        new = read_verilog(arguments.new, cells, arguments.top)
        log(f"old netlist {len(old.instances)} cells, new netlist {len(new.instances)} cells")
        changed = read_changed(arguments.changed, new)
        log(f"{len(changed)} changed registers")
        patch = Patch(old, new, changed, cells, Proof(solver), Sources(arguments.words, arguments.seed))
        patch.solve(arguments.rounds)
        patch.edit()
        write_tcl(patch, arguments.tcl)
        summary = write_summary(patch, arguments, arguments.summary)
    except (EcoError, OSError) as error:
        print(f"eco_patch: error: {error}", file=sys.stderr)
        return 1
    log(f"{summary['cells_added']['count']} cells added: {summary['cells_added']['by_master']}")
    log(f"{summary['cells_removed']['count']} cells removed: {summary['cells_removed']['by_master']}")
    log(f"{len(summary['cut_nets'])} cut nets, {len(summary['nets_touched'])} nets with changed pins")
    log(f"wrote {arguments.tcl} and {arguments.summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
