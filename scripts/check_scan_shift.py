#!/usr/bin/env python3
"""Scan shift check of a gate-level netlist, by structure and by simulation.

Run from the project root:

    scripts/check_scan_shift.py --level partition --netlist mma_partition.v --work DIR
    scripts/check_scan_shift.py --level top --netlist tubeworm_mma.v \
        --partition-netlist mma_partition.v --work DIR

A netlist may also be given as an OpenROAD database (.odb), which is written out as
Verilog in the work folder first. The exit status is 1 if a chain fails and 2 if the
check can't run.
"""

import argparse
import fnmatch
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

LIBERTY_DIR = "build/platform/asap7/lib/NLDM"
LIBERTY_PATTERN = re.compile(r"^asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(LVT|RVT|SLVT)_TT_nldm_\d+\.lib(\.gz)?$")
MODELS = ["models/fakeregfile_64x64.v", "build/platform/asap7/verilog/fakeram_256x64.v"]

SCAN_DATA_PIN = "SI"
SCAN_ENABLE_PIN = "SE"
CLOCKS = ("gclk", "fclk", "pclk")
FIRST_STAGE = "*stage1*"

LEVELS = {
    "partition": {
        "module": "mma_partition",
        "chains": {bit: ("gclk", []) for bit in range(4)},
    },
    "top": {
        "module": "tubeworm_mma",
        "partition": "mma_partition",
        "chains": {
            **{bit: ("gclk", [f"u_part{bit // 4}/scan_out[{bit % 4}]"]) for bit in range(16)},
            **{bit: ("gclk", []) for bit in range(16, 20)},
            20: ("fclk", []),
            21: ("pclk", []),
        },
    },
}


class CheckError(Exception):
    pass


# liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"can't read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    if not tokens:
        raise CheckError(f"empty function '{text}'")
    tree = either()
    if position != len(tokens):
        raise CheckError(f"can't read function '{text}'")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.direction = {}
        self.function = {}
        self.flop = None
        self.latch = False
        self.gate_type = None
        self.gate_pins = {}
        self.kind = None
        self.shift = {}
        self.clock_pin = None
        self.clock_inverted = False

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]

    def classify(self):
        outputs = self.outputs()
        inputs = self.inputs()
        if self.gate_type:
            self.kind = "gate"
        elif self.flop:
            self.kind = "flop"
            self.classify_flop()
        elif self.latch:
            self.kind = "latch"
        elif len(outputs) == 1 and len(inputs) == 1 and outputs[0] in self.function:
            tree = parse_function(self.function[outputs[0]])
            table = [evaluate(tree, {inputs[0]: value}) for value in (0, 1)]
            self.kind = {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(table), "logic")
        else:
            self.kind = "logic"

    def classify_flop(self):
        state, state_inverted, clocked_on, next_state = self.flop
        clock = parse_function(clocked_on)
        if clock[0] == "var":
            self.clock_pin = clock[1]
        elif clock[0] == "not" and clock[1][0] == "var":
            self.clock_pin = clock[1][1]
            self.clock_inverted = True
        if SCAN_DATA_PIN not in self.direction or SCAN_ENABLE_PIN not in self.direction:
            return

        # with the scan enable high, each output must follow the scan input alone
        next_tree = parse_function(next_state)
        others = [pin for pin in self.inputs() if pin not in (SCAN_DATA_PIN, SCAN_ENABLE_PIN, self.clock_pin)]
        for output in self.outputs():
            if output not in self.function:
                continue
            tree = parse_function(self.function[output])
            seen = {0: set(), 1: set()}
            for combination in range(1 << len(others)):
                values = {pin: (combination >> index) & 1 for index, pin in enumerate(others)}
                values[SCAN_ENABLE_PIN] = 1
                for scan_bit in (0, 1):
                    values[SCAN_DATA_PIN] = scan_bit
                    stored = evaluate(next_tree, values)
                    seen[scan_bit].add(evaluate(tree, {state: stored, state_inverted: 1 - stored}))
            if len(seen[0]) == 1 and len(seen[1]) == 1 and seen[0] != seen[1]:
                self.shift[output] = seen[1] == {0}


LIBERTY_ITEM = re.compile(
    r"^[ \t]*(?:(cell|pin|ff|latch|statetable)[ \t]*\(([^)]*)\)"
    r"|(direction|function|clocked_on|next_state|clock_gating_integrated_cell|clock_gate_\w+_pin)"
    r"[ \t]*:[ \t]*\"?([^\";]*?)\"?[ \t]*;)",
    re.M,
)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group, argument, attribute, value = match.groups()
            if group == "cell":
                cell = Cell(argument.strip().strip('"'), path)
                cells[cell.name] = cell
                pin = None
            elif cell is None:
                continue
            elif group == "pin":
                pin = argument.strip().strip('"')
            elif group == "ff":
                names = [name.strip() for name in argument.split(",")]
                cell.flop = [names[0], names[1] if len(names) > 1 else None, None, None]
            elif group in ("latch", "statetable"):
                cell.latch = True
            elif attribute == "direction" and pin is not None:
                cell.direction[pin] = value.strip()
            elif attribute == "function" and pin is not None:
                cell.function[pin] = value.strip()
            elif attribute == "clocked_on" and cell.flop:
                cell.flop[2] = value.strip()
            elif attribute == "next_state" and cell.flop:
                cell.flop[3] = value.strip()
            elif attribute == "clock_gating_integrated_cell":
                cell.gate_type = value.strip()
            elif attribute.startswith("clock_gate_") and value.strip() == "true" and pin is not None:
                cell.gate_pins[attribute[len("clock_gate_"):-len("_pin")]] = pin
    return cells


def liberty_files(folder):
    if not os.path.isdir(folder):
        raise CheckError(f"no liberty folder {folder}")
    paths = sorted(os.path.join(folder, name) for name in os.listdir(folder) if LIBERTY_PATTERN.match(name))
    if not paths:
        raise CheckError(f"no ASAP7 TT liberty files in {folder}")
    return paths


# structural verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{};:,.=#]|\S")
DIRECTIONS = ("input", "output", "inout")


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bit(self, port, position, width):
        # position counts from the right of a connection, as in a concatenation
        if port in self.ranges:
            high, low = self.ranges[port]
            if abs(high - low) + 1 != width:
                return None
            index = low + position if high >= low else low - position
            return f"{port}[{index}]"
        return port if width == 1 else None


class Parser:
    def __init__(self, text, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def fail(self, message):
        raise CheckError(f"{self.path}: {message} near token {self.position}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found '{token}'")
        return int(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                self.assignment(module)
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        span = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            span = (high, low)
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if kind in DIRECTIONS:
                module.direction[name] = kind
            if self.take() == ";":
                return

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                self.fail("assignment of unequal widths")
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        if name.startswith("\\"):
            name = name[1:]
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() != ".":
                self.fail(f"connection by position on instance {name}")
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))

    def expression(self, module):
        token = self.take()
        if token == "{":
            if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.take() == ",":
                bits += self.expression(module)
            return bits
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
            digits = value.lstrip("sS")[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                return ["1'bx"] * int(width or 32)
            number = int(digits, base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width or 32)))]
        if token.isdigit():
            return [f"1'b{(int(token) >> index) & 1}" for index in reversed(range(32))]
        if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
            self.fail(f"unexpected '{token}'")
        if self.peek() == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return module.bits(token)


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    with open(path) as handle:
        return Parser(handle.read(), path).modules()


def read_model_ports(path):
    if not os.path.isfile(path):
        raise CheckError(f"no model {path}")
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    models = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        direction = {}
        current = None
        for token in re.findall(r"[A-Za-z_]\w*|\[[^\]]*\]|[;,()=]", match.group(2)):
            if token in DIRECTIONS:
                current = token
            elif token in (";", ")", "="):
                current = None
            elif current and re.match(r"[A-Za-z_]", token) and token not in ("wire", "reg", "logic", "signed"):
                direction[token] = current
        models[match.group(1)] = {"path": path, "direction": direction}
    return models


def display(key):
    return key[1:] if key.startswith("\\") else key


# chains by structure

class Flop:
    __slots__ = ("name", "clock")

    def __init__(self, name, clock):
        self.name = name
        self.clock = clock


class Chain:
    def __init__(self, output):
        self.output = output
        self.start = None
        self.flops = []
        self.inverted = False
        self.via = []
        self.clock = ""
        self.problems = []


class Level:
    def __init__(self, module, cells, models, lower):
        self.module = module
        self.cells = cells
        self.models = models
        self.lower = lower
        self.parent = {}
        self.drivers = {}
        self.conflicts = set()
        self.clock_roots = {}
        self.index_nets()

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def direction(self, instance, pin):
        master = instance.master
        if master in self.cells:
            return self.cells[master].direction.get(pin)
        if master in self.lower:
            return self.lower[master].module.direction.get(pin)
        if master in self.models:
            return self.models[master]["direction"].get(pin)
        return None

    def index_nets(self):
        module = self.module
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.parent[self.find(target)] = self.find(source)

        unknown = {}
        for port in module.ports:
            if module.direction.get(port) == "input":
                for key in module.bits(port):
                    self.add_driver(self.find(key), ("port", key))
        for key in ("1'b0", "1'b1", "1'bx"):
            self.add_driver(self.find(key), ("constant", key))
        for instance in module.instances:
            if instance.master not in self.cells and instance.master not in self.lower \
                    and instance.master not in self.models:
                if any(instance.pins.values()):
                    unknown[instance.master] = unknown.get(instance.master, 0) + 1
                continue
            for pin, bits in instance.pins.items():
                direction = self.direction(instance, pin)
                if direction is None:
                    raise CheckError(f"{instance.master} has no pin {pin} (instance {instance.name})")
                if direction != "output":
                    continue
                for position, key in enumerate(reversed(bits)):
                    self.add_driver(self.find(key), ("pin", instance, pin, position, len(bits)))
        if unknown:
            listed = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items()))
            raise CheckError(f"{module.name}: no liberty cell, model or netlist for {listed}")

    def add_driver(self, net, driver):
        if net in self.drivers and self.drivers[net] != driver:
            self.conflicts.add(net)
        else:
            self.drivers[net] = driver

    def input_net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        return self.find(bits[0])

    def lower_pin_net(self, instance, port_key):
        lower = self.lower[instance.master].module
        port = port_key.split("[")[0]
        bits = instance.pins.get(port)
        if not bits:
            return None
        for position in range(len(bits)):
            if lower.port_bit(port, position, len(bits)) == port_key:
                return self.find(bits[len(bits) - 1 - position])
        return None

    # the port a clock net comes from and whether it arrives inverted, or why it can't be traced
    def clock_root(self, net):
        if net is None:
            return (None, False, "unconnected clock pin")
        if net in self.clock_roots:
            return self.clock_roots[net]
        path = []
        inverted = False
        result = None
        for _ in range(256):
            if net in self.clock_roots:
                root, more, reason = self.clock_roots[net]
                result = (root, inverted ^ more, reason)
                break
            path.append((net, inverted))
            driver = self.drivers.get(net)
            if net in self.conflicts:
                result = (None, inverted, f"net {display(net)} has more than one driver")
                break
            if driver is None:
                result = (None, inverted, f"net {display(net)} has no driver")
                break
            if driver[0] == "port":
                result = (driver[1], inverted, None)
                break
            if driver[0] == "constant":
                result = (None, inverted, f"clock tied to {driver[1]}")
                break
            instance = driver[1]
            cell = self.cells.get(instance.master)
            if cell and cell.kind in ("buffer", "inverter"):
                inverted ^= cell.kind == "inverter"
                net = self.input_net(instance, cell.inputs()[0])
            elif cell and cell.kind == "gate" and "clock" in cell.gate_pins:
                net = self.input_net(instance, cell.gate_pins["clock"])
            else:
                result = (None, inverted, f"clock from {instance.name} ({instance.master})")
                break
            if net is None:
                result = (None, inverted, f"unconnected input on {instance.name}")
                break
        else:
            result = (None, inverted, "clock path too deep")
        root, final_inverted, reason = result
        for step, (step_net, step_inverted) in enumerate(path):
            self.clock_roots[step_net] = (root, final_inverted ^ step_inverted, reason)
        return self.clock_roots[path[0][0]] if path else result

    def flop_clock(self, instance, cell):
        root, inverted, reason = self.clock_root(self.input_net(instance, cell.clock_pin))
        return (root, inverted ^ cell.clock_inverted, reason)

    def lower_clock(self, instance, clock):
        root, inverted, reason = clock
        if root is None:
            return clock
        net = self.lower_pin_net(instance, root)
        if net is None:
            return (None, inverted, f"{instance.name}/{root} unconnected")
        top_root, more, top_reason = self.clock_root(net)
        return (top_root, inverted ^ more, top_reason)

    def scan_flops(self):
        names = set()
        for instance in self.module.instances:
            cell = self.cells.get(instance.master)
            if cell and cell.kind == "flop" and cell.shift:
                names.add(instance.name)
            elif instance.master in self.lower:
                names.update(f"{instance.name}/{name}" for name in self.lower[instance.master].scan_flops())
        return names

    def trace(self, output_key):
        chain = Chain(output_key)
        net = self.find(output_key)
        visited = set()
        backwards = []
        while True:
            if net in self.conflicts:
                chain.problems.append(f"net {display(net)} has more than one driver")
                break
            driver = self.drivers.get(net)
            if driver is None:
                chain.problems.append(f"cut at net {display(net)}, which has no driver")
                break
            if driver[0] == "port":
                chain.start = driver[1]
                break
            if driver[0] == "constant":
                chain.problems.append(f"cut at net {display(net)}, tied to {driver[1]}")
                break
            _, instance, pin, position, width = driver
            if instance.name in visited:
                chain.problems.append(f"loops at {instance.name}")
                break
            visited.add(instance.name)
            cell = self.cells.get(instance.master)

            if cell and cell.kind in ("buffer", "inverter"):
                chain.inverted ^= cell.kind == "inverter"
                net = self.input_net(instance, cell.inputs()[0])
            elif cell and cell.kind == "flop" and pin in cell.shift:
                chain.inverted ^= cell.shift[pin]
                backwards.append(Flop(instance.name, self.flop_clock(instance, cell)))
                net = self.input_net(instance, SCAN_DATA_PIN)
            elif instance.master in self.lower:
                port_key = self.lower[instance.master].module.port_bit(pin, position, width)
                lower_chain = self.lower[instance.master].chains.get(port_key)
                if lower_chain is None:
                    chain.problems.append(f"reaches {instance.name}/{port_key}, which ends no chain")
                    break
                chain.via.append(f"{instance.name}/{port_key}")
                chain.problems += [f"in {instance.name}: {problem}" for problem in lower_chain.problems]
                chain.inverted ^= lower_chain.inverted
                for flop in reversed(lower_chain.flops):
                    backwards.append(Flop(f"{instance.name}/{flop.name}", self.lower_clock(instance, flop.clock)))
                if lower_chain.start is None:
                    break
                net = self.lower_pin_net(instance, lower_chain.start)
            else:
                chain.problems.append(f"cut at {instance.name} ({instance.master} pin {pin}), "
                                      "not a buffer, inverter or scan flop")
                break
            if net is None:
                chain.problems.append(f"cut at {instance.name}, whose input is unconnected")
                break
        chain.flops = list(reversed(backwards))
        return chain


def summarize(module, cells, models, lower, scan_out="scan_out"):
    level = Level(module, cells, models, lower)
    if module.direction.get(scan_out) != "output":
        raise CheckError(f"{module.name} has no output {scan_out}")
    level.chains = {key: level.trace(key) for key in module.bits(scan_out)}
    return level


# rules

def judge_structure(level, config, first_stage):
    for bit, (clock, via) in config["chains"].items():
        chain = level.chains.get(f"scan_out[{bit}]")
        if chain is None:
            raise CheckError(f"{level.module.name} has no scan_out[{bit}]")
        if chain.problems:
            continue
        if chain.start != f"scan_in[{bit}]":
            chain.problems.append(f"starts at {display(chain.start)}")
        if chain.via != via:
            chain.problems.append(f"passes through {', '.join(chain.via) or 'no partition'}, "
                                  f"expected {', '.join(via) or 'none'}")
        if not chain.flops:
            chain.problems.append("holds no flop")
            continue

        roots = {}
        for flop in chain.flops:
            root, inverted, reason = flop.clock
            if root is None:
                chain.problems.append(f"clock of {flop.name} not traced: {reason}")
                break
            label = display(root) + (" inverted" if inverted else "")
            roots[label] = roots.get(label, 0) + 1
        else:
            if len(roots) > 1:
                counts = ", ".join(f"{label} ({count})" for label, count in sorted(roots.items()))
                chain.problems.append(f"mixes clocks {counts}")
            elif list(roots) != [clock]:
                chain.problems.append(f"on {next(iter(roots))}, expected {clock}")
        chain.clock = ", ".join(sorted(roots))

        last = chain.flops[-1].name
        if fnmatch.fnmatchcase(last, first_stage):
            chain.problems.append(f"ends on synchronizer first stage {last}")


# simulation

def icg_model(cell):
    pins = cell.gate_pins
    if not cell.gate_type.startswith("latch_posedge") or not {"clock", "enable", "out"} <= set(pins):
        raise CheckError(f"no model for clock gate {cell.name} ({cell.gate_type})")
    inputs = [pins["enable"]] + ([pins["test"]] if "test" in pins else [])
    ports = [pins["out"]] + inputs + [pins["clock"]]
    extra = sorted(set(cell.direction) - set(ports))
    if any(cell.direction[pin] == "output" for pin in extra):
        raise CheckError(f"no model for clock gate {cell.name}: outputs {extra}")
    ports += extra
    return "\n".join([
        f"module {cell.name} ({', '.join(ports)});",
        f"  output {pins['out']};",
        f"  input {', '.join(ports[1:])};",
        "  reg latched;",
        f"  always @({' or '.join([pins['clock']] + inputs)})",
        f"    if (!{pins['clock']})",
        f"      latched <= {' | '.join(inputs)};",
        f"  assign {pins['out']} = {pins['clock']} & latched;",
        "endmodule",
        "",
    ])


def testbench(module, clocks, cycles, width, stream, results):
    connections = []
    for port in module.ports:
        if port in clocks:
            value = "clock"
        elif port == "scan_en" or port.endswith("rst_n"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif module.direction.get(port) == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};
  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stream [0:CYCLES-1];
  int results;

  {module.name} dut (
{(',' + chr(10)).join(connections)}
  );

  // scan_in changes at the start of each 10 ns cycle, scan_out is sampled 2 ns later and
  // every clock rises at 5 ns
  initial begin
    $readmemh("{stream}", stream);
    results = $fopen("{results}", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stream[cycle];
      #2 $fwrite(results, "%h\\n", scan_out);
      #3 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(results);
    $finish;
  end
endmodule
"""


def run(command, log, timeout, what):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{what}: {command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{what} failed (exit {result.returncode}), see {log}")


def write_odb_netlist(path, work, name):
    script = os.path.join(work, f"write_{name}.tcl")
    netlist = os.path.join(work, f"{name}.v")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(path)}}}\nwrite_verilog {{{os.path.abspath(netlist)}}}\n")
    run(["openroad", "-no_init", "-exit", "-threads", "1", script],
        os.path.join(work, f"write_{name}.log"), 600, f"writing {path} as Verilog")
    return netlist


def simulate(args, top, modules, cells, models, used, netlists, cycles, width):
    work = args.work
    sources = []

    # cell models from liberty, clock gates written here
    used_cells = sorted(master for master in used if master in cells)
    gates = [cells[master] for master in used_cells if cells[master].kind == "gate"]
    libraries = sorted({cells[master].source for master in used_cells})
    for master in used_cells:
        cell = cells[master]
        if cell.kind == "latch":
            raise CheckError(f"no model for latch {master}")
        for output in cell.outputs():
            if cell.kind != "gate" and output not in cell.function:
                raise CheckError(f"{master} pin {output} has no function in {cell.source}")
    script = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    script += [f"delete {cell.name}" for cell in gates]
    script.append(f"write_verilog -noattr {os.path.join(work, 'cells.v')}")
    with open(os.path.join(work, "cells.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", os.path.join(work, "cells.ys")], os.path.join(work, "yosys.log"), 600,
        "cell models")
    sources.append(os.path.join(work, "cells.v"))

    # physical cells have no pins and no model
    stubs = [icg_model(cell) for cell in gates]
    for master in sorted(used - set(cells) - set(models) - set(modules)):
        stubs.append(f"module {master} ();\nendmodule\n")
    with open(os.path.join(work, "gates.v"), "w") as handle:
        handle.write("\n".join(stubs))
    sources.append(os.path.join(work, "gates.v"))
    sources += sorted({models[master]["path"] for master in used if master in models})
    sources += netlists

    generator = random.Random(args.seed)
    stream = [generator.getrandbits(width) for _ in range(cycles)]
    digits = (width + 3) // 4
    stream_path = os.path.abspath(os.path.join(work, "stream.hex"))
    results_path = os.path.abspath(os.path.join(work, "scan_out.hex"))
    with open(stream_path, "w") as handle:
        handle.write("".join(f"{word:0{digits}x}\n" for word in stream))
    with open(os.path.join(work, "scan_shift_tb.sv"), "w") as handle:
        handle.write(testbench(top, CLOCKS, cycles, width, stream_path, results_path))
    sources.append(os.path.join(work, "scan_shift_tb.sv"))

    started = time.monotonic()
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--threads", "1",
         "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--top-module", "scan_shift_tb", "-Mdir", objects] + sources,
        os.path.join(work, "build.log"), args.timeout, "Verilator build")
    built = time.monotonic()

    if os.path.exists(results_path):
        os.remove(results_path)
    run([os.path.join(objects, "Vscan_shift_tb")], os.path.join(work, "run.log"), args.timeout,
        "simulation")
    finished = time.monotonic()

    if not os.path.exists(results_path):
        raise CheckError(f"the simulation wrote no {results_path}")
    with open(results_path) as handle:
        lines = handle.read().split()
    if len(lines) != cycles:
        raise CheckError(f"the simulation wrote {len(lines)} samples, expected {cycles}")
    samples = []
    for line in lines:
        if not re.fullmatch(r"[0-9a-fA-F]+", line):
            raise CheckError(f"unknown value '{line}' on scan_out")
        samples.append(int(line, 16))
    return stream, samples, built - started, finished - built


def bit_stream(words, bit):
    value = 0
    for cycle, word in enumerate(words):
        value |= ((word >> bit) & 1) << cycle
    return value


def compare(observed, driven, delay, inverted, cycles):
    if delay >= cycles:
        return 0, 0
    mask = ((1 << cycles) - 1) ^ ((1 << delay) - 1)
    expected = (driven << delay) ^ (mask if inverted else 0)
    return cycles - delay, ((observed ^ expected) & mask).bit_count()


def explain(observed, inputs, cycles, minimum):
    for bit, driven in enumerate(inputs):
        for delay in range(cycles - minimum + 1):
            for inverted in (False, True):
                compared, wrong = compare(observed, driven, delay, inverted, cycles)
                if not wrong:
                    parity = "inverting" if inverted else "non-inverting"
                    return f"behaves as scan_in[{bit}] after {delay} cycles, {parity}"
    constant = observed & ((1 << cycles) - 1)
    if constant == 0 or constant == (1 << cycles) - 1:
        return "stuck"
    return "follows no scan input"


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of a gate-level netlist.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level, .v or .odb")
    parser.add_argument("--partition-netlist", help="netlist of the partition, for the top level")
    parser.add_argument("--work", required=True, help="work folder, emptied of earlier results")
    parser.add_argument("--liberty-dir", default=LIBERTY_DIR)
    parser.add_argument("--model", action="append", help="macro model, repeatable")
    parser.add_argument("--first-stage", default=FIRST_STAGE)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of build and run")
    args = parser.parse_args()

    try:
        return check(args)
    except CheckError as error:
        print(f"ERROR {error}")
        print("check_scan_shift: could not run")
        return 2


def check(args):
    config = LEVELS[args.level]
    os.makedirs(args.work, exist_ok=True)
    started = time.monotonic()

    netlists = [args.netlist]
    if args.level == "top":
        if not args.partition_netlist:
            raise CheckError("the top level needs --partition-netlist")
        netlists.append(args.partition_netlist)
    elif args.partition_netlist:
        raise CheckError("--partition-netlist is for the top level only")
    netlists = [write_odb_netlist(path, args.work, f"netlist{index}") if path.endswith(".odb") else path
                for index, path in enumerate(netlists)]

    cells = read_liberty(liberty_files(args.liberty_dir))
    for cell in cells.values():
        cell.classify()
    models = {}
    for path in args.model or MODELS:
        models.update(read_model_ports(path))

    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    if config["module"] not in modules:
        raise CheckError(f"no module {config['module']} in {', '.join(netlists)}")
    lower = {}
    if "partition" in config:
        partition = modules.get(config["partition"])
        if partition is None:
            raise CheckError(f"no module {config['partition']} in {args.partition_netlist}")
        lower[partition.name] = summarize(partition, cells, models, {})
        judge_structure(lower[partition.name], LEVELS["partition"], args.first_stage)
    top = modules[config["module"]]
    level = summarize(top, cells, models, lower)
    judge_structure(level, config, args.first_stage)
    for module in modules.values():
        if module.name not in (top.name, *lower):
            raise CheckError(f"unexpected module {module.name} in the netlists")
    parsed = time.monotonic()

    # scan flops on no chain
    chained = set()
    for chain in level.chains.values():
        chained.update(flop.name for flop in chain.flops)
    flops = level.scan_flops()
    off = sorted(flops - chained)

    width = len(top.bits("scan_in"))
    if len(top.bits("scan_out")) != width or width != len(config["chains"]):
        raise CheckError(f"{top.name} has {width} scan inputs, expected {len(config['chains'])}")
    lengths = [len(chain.flops) for chain in level.chains.values() if chain.start]
    longest = max(lengths) if lengths else len(flops)
    cycles = 2 * longest + 64

    used = {instance.master for module in modules.values() for instance in module.instances}
    stream, samples, build_time, run_time = simulate(
        args, top, modules, cells, models, used, [os.path.abspath(path) for path in netlists], cycles, width)

    inputs = [bit_stream(stream, bit) for bit in range(width)]
    failed = 0
    for bit in range(width):
        chain = level.chains[f"scan_out[{bit}]"]
        observed = bit_stream(samples, bit)
        problems = list(chain.problems)
        length = len(chain.flops)
        compared, wrong = compare(observed, inputs[bit], length, chain.inverted, cycles)
        if wrong:
            problems.append(f"simulation: {wrong} of {compared} bits differ, "
                            f"{explain(observed, inputs, cycles, 64)}")
        elif compared < length:
            problems.append(f"simulation: {compared} bits compared, fewer than the chain holds")
        status = "FAIL" if problems else "PASS"
        failed += bool(problems)
        detail = "; ".join(problems) if problems else f"{compared} shifted bits match"
        print(f"{status} scan_out[{bit}] length {length} parity {int(chain.inverted)} "
              f"clock {chain.clock or '-'}: {detail}")

    if off:
        print(f"FAIL scan flops off every chain: {len(off)} of {len(flops)}, first {off[0]}")
    else:
        print(f"PASS scan flops off every chain: 0 of {len(flops)}")
    print(f"check_scan_shift: {args.level}, {width - failed} of {width} chains pass, {cycles} cycles, "
          f"netlist {parsed - started:.1f} s, build {build_time:.1f} s, simulation {run_time:.1f} s")
    return 1 if failed or off else 0


if __name__ == "__main__":
    sys.exit(main())
