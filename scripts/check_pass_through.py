#!/usr/bin/env python3
"""Pass-through stage count in a gate netlist of tubeworm_mma.

Every path from tfb_in_data[i] to tfb_out_data[i], and from tfb_in_valid to tfb_out_valid,
must cross exactly two flops clocked from fclk. The check reads the flat Verilog that
OpenROAD writes and the LEF views of every master in it, which give the pin directions:

    scripts/check_pass_through.py TOP.v --lef build/platform/asap7/lef/*.lef PARTITION.lef

It exits with 1 on any miss and with 2 if the netlist or a view cannot be read.
"""

import argparse
import re
import sys
from collections import Counter, deque

TOP = "tubeworm_mma"
IN_VALID = "tfb_in_valid"
OUT_VALID = "tfb_out_valid"
IN_DATA = "tfb_in_data"
OUT_DATA = "tfb_out_data"
DATA_WIDTH = 256
CLOCK = "fclk"
SCAN_ENABLE = "scan_en"

# fclk-side control may reach a pass-through bit through a reset, a clock gate enable or
# the scan pins, but only from these ports
CONTROL_PORTS = {IN_VALID, "frst_n", SCAN_ENABLE}

FLOP = re.compile(r"^(DFFHQN|SDFH)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
TIE = re.compile(r"^TIE(HI|LO)")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.\#=])
""", re.X | re.S)


class ParseError(Exception):
    pass


def read_lefs(paths):
    """Pin directions and class of every macro in the LEF files."""
    macros = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                lines = handle.readlines()
        except OSError as error:
            raise ParseError(f"cannot read {path}: {error}") from error
        macro = pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                macro = words[1]
                macros[macro] = {"class": None, "pins": {}}
                pin = None
            elif macro is None:
                continue
            elif key == "PIN" and len(words) > 1:
                pin = words[1].replace("\\", "")
                macros[macro]["pins"][pin] = None
            elif key == "DIRECTION" and pin is not None and len(words) > 1:
                macros[macro]["pins"][pin] = words[1]
            elif key == "CLASS" and pin is None and len(words) > 1:
                macros[macro]["class"] = words[1]
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    return macros


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise ParseError(f"line {line}: unexpected character {text[position]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind != "space":
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, tokens, macros):
        self.tokens = tokens
        self.position = 0
        self.macros = macros
        self.ranges = {}
        self.ports = {}
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.modules = []
        self.parse()

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", -1)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise ParseError("unexpected end of the netlist")
        if expected is not None and token[1] != expected:
            raise ParseError(f"line {token[2]}: expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            raise ParseError(f"line {line}: expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            raise ParseError(f"line {line}: expected an integer, found '{value}'")
        return int(value)

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low

    def parse(self):
        while self.peek()[0] != "end":
            kind, value, line = self.take()
            if value != "module":
                raise ParseError(f"line {line}: expected 'module', found '{value}'")
            name = self.identifier()
            self.modules.append(name)
            if name != TOP:
                raise ParseError(f"line {line}: module {name} besides {TOP}, "
                                 "but only a flat netlist of the top is read")
            self.parse_module()
        if TOP not in self.modules:
            raise ParseError(f"no module {TOP}")

    def parse_module(self):
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    raise ParseError(f"line {self.peek()[2]}: ANSI port lists are not read")
                self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout"):
                self.take()
                self.declaration(value)
            elif value in ("wire", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(None)
            elif value == "assign":
                self.take()
                self.assignment()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                raise ParseError(f"line {line}: cannot read '{value}'")

    def declaration(self, direction):
        bits = self.optional_range()
        while True:
            name = self.identifier()
            if bits is not None:
                self.ranges[name] = bits
            if direction is not None:
                if direction == "inout":
                    raise ParseError(f"inout port {name} is not supported")
                self.ports[name] = direction
                for bit in self.expand(name):
                    if direction == "input":
                        self.drive(bit, ("port", bit))
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise ParseError(f"line {self.tokens[self.position - 1][2]}: bad declaration")

    def expand(self, name, select=None):
        if select is None:
            select = self.ranges.get(name)
            if select is None:
                return [name]
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def constant(self, text, line):
        match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
        if match is None:
            raise ParseError(f"line {line}: cannot read the constant {text}")
        width = int(match.group(1) or 32)
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return ["1'bx"] * width
        value = int(digits, base)
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]

    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise ParseError(f"line {line}: bad concatenation")
        if kind == "number":
            self.take()
            if "'" not in value:
                raise ParseError(f"line {line}: unsized constant {value}")
            return self.constant(value, line)
        name = self.identifier()
        if self.peek()[1] != "[":
            return self.expand(name)
        self.take("[")
        high = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.integer()
            self.take("]")
            return self.expand(name, (high, low))
        self.take("]")
        return [f"{name}[{high}]"]

    def drive(self, net, driver):
        if net.startswith("1'b"):
            raise ParseError(f"a constant is driven by {driver}")
        if net in self.drivers:
            raise ParseError(f"net {display(net)} has two drivers: {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def assignment(self):
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise ParseError(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.drive(target, ("assign", source))

    def instance(self):
        line = self.peek()[2]
        master = self.identifier()
        if self.peek()[1] == "#":
            raise ParseError(f"line {line}: parameters on instance of {master}")
        name = self.identifier()
        if master not in self.macros:
            raise ParseError(f"line {line}: no LEF view of {master} ({display(name)})")
        if name in self.masters:
            raise ParseError(f"line {line}: instance {display(name)} twice")
        self.masters[name] = master
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            for pin_bit, net in zip(self.pin_bits(master, pin, len(bits), line), bits):
                pins[pin_bit] = net
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.pins[name] = pins

        directions = self.macros[master]["pins"]
        for pin, net in pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise ParseError(f"line {line}: {master} has no pin {pin} with a direction in its LEF")
            if direction == "OUTPUT":
                self.drive(net, ("pin", name, pin))
            elif direction == "INOUT" and not net.startswith("1'b"):
                raise ParseError(f"line {line}: inout pin {pin} of {display(name)} on a signal")

    def pin_bits(self, master, pin, width, line):
        pins = self.macros[master]["pins"]
        if pin in pins:
            if width > 1:
                raise ParseError(f"line {line}: {width} bits on the scalar pin {pin} of {master}")
            return [pin]
        indices = sorted((int(match.group(1)) for match in
                          (re.fullmatch(re.escape(pin) + r"\[(\d+)\]", key) for key in pins) if match),
                         reverse=True)
        if not indices:
            raise ParseError(f"line {line}: {master} has no pin {pin}")
        if width not in (0, len(indices)):
            raise ParseError(f"line {line}: {width} bits on the {len(indices)}-bit pin {pin} of {master}")
        return [f"{pin}[{index}]" for index in indices]


def display(net):
    return net[1:] if net.startswith("\\") else net


def kind_of(master, macros):
    if macros[master]["class"] == "BLOCK":
        return "box"
    if CLOCK_GATE.match(master):
        return "clock gate"
    if FLOP.match(master):
        return "flop"
    if SEQUENTIAL.match(master):
        return "sequential"
    if TIE.match(master):
        return "tie"
    if BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    return "logic"


class Tracer:
    def __init__(self, netlist, macros):
        self.netlist = netlist
        self.macros = macros
        self.memo = {}
        self.control_memo = {}
        self.clock_memo = {}

    def kind(self, inst):
        return kind_of(self.netlist.masters[inst], self.macros)

    def pin_net(self, inst, pin):
        return self.netlist.pins[inst].get(pin)

    def step(self, net):
        """The sources at a net, or the nets behind it when its driver is combinational."""
        if net.startswith("1'b"):
            return {("const", net)}, []
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return {("undriven", net)}, []
        if driver[0] == "port":
            return {("port", driver[1])}, []
        if driver[0] == "assign":
            return set(), [driver[1]]
        _, inst, _ = driver
        kind = self.kind(inst)
        if kind == "flop":
            return {("flop", inst)}, []
        if kind == "tie":
            return {("const", "1'b1" if "HI" in self.netlist.masters[inst] else "1'b0")}, []
        if kind in ("box", "clock gate", "sequential"):
            return {(kind, inst)}, []
        sources = set()
        nets = []
        directions = self.macros[self.netlist.masters[inst]]["pins"]
        for input_pin, direction in directions.items():
            if direction != "INPUT":
                continue
            connected = self.pin_net(inst, input_pin)
            if connected is None:
                sources.add(("open", f"{display(inst)}/{input_pin}"))
            else:
                nets.append(connected)
        return sources, nets

    def cone(self, start):
        """Sources in the combinational fan-in of a net: ports, flops, constants and the rest."""
        if start in self.memo:
            return self.memo[start]
        state = {}
        stack = [(start, False)]
        while stack:
            net, finished = stack.pop()
            if net in self.memo:
                continue
            if finished:
                sources, nets = self.step(net)
                result = set(sources)
                for other in nets:
                    result |= self.memo.get(other, {("loop", other)})
                self.memo[net] = frozenset(result)
                continue
            if state.get(net) == "open":
                self.memo[net] = frozenset({("loop", net)})
                continue
            state[net] = "open"
            stack.append((net, True))
            for other in self.step(net)[1]:
                if other not in self.memo:
                    stack.append((other, False))
        return self.memo[start]

    def root(self, net, through_gates):
        """The port behind a clock or scan enable net, with its inversions and clock gates."""
        inversions = 0
        gates = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return None, inversions, gates, f"{display(net)} is undriven"
            if driver[0] == "port":
                return driver[1], inversions, gates, None
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, inst, _ = driver
            kind = self.kind(inst)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.pin_net(inst, "A")
            elif kind == "clock gate" and through_gates:
                gates.append(inst)
                net = self.pin_net(inst, "CLK")
            else:
                return None, inversions, gates, f"{display(net)} comes from {self.netlist.masters[inst]} {display(inst)}"
        return None, inversions, gates, "loop or open pin on the way to the port"

    def clock_problems(self, flop):
        if flop in self.clock_memo:
            return self.clock_memo[flop]
        self.clock_memo[flop] = []
        problems = []
        port, inversions, gates, why = self.root(self.pin_net(flop, "CLK"), True)
        if port != CLOCK:
            problems.append(f"clock of {display(flop)} does not come from {CLOCK}: {why or 'port ' + str(port)}")
        elif inversions % 2:
            problems.append(f"clock of {display(flop)} is {CLOCK} inverted")
        for gate in gates:
            problems.extend(self.scan_enable_problems(gate))
            enable = self.pin_net(gate, "ENA")
            if enable is None:
                problems.append(f"clock gate {display(gate)} has no enable")
                continue
            for source in self.cone(enable):
                problems.extend(self.control_problems(source, f"enable of {display(gate)}"))
        self.clock_memo[flop] = problems
        return problems

    def scan_enable_problems(self, inst):
        if "SE" not in self.macros[self.netlist.masters[inst]]["pins"]:
            return []
        net = self.pin_net(inst, "SE")
        if net is None:
            return [f"SE of {display(inst)} is open"]
        port, _, _, why = self.root(net, False)
        if port != SCAN_ENABLE:
            return [f"SE of {display(inst)} does not come from {SCAN_ENABLE}: {why or 'port ' + str(port)}"]
        return []

    def control_problems(self, source, where):
        """Why a side input of a pass-through bit is not fclk-side control, if it is not."""
        kind, item = source
        if kind == "const":
            return []
        if kind == "port":
            return [] if item in CONTROL_PORTS else [f"{where} depends on port {item}"]
        if kind != "flop":
            return [f"{where} depends on {kind} {display(item)}"]
        if item in self.control_memo:
            return [f"{where} through {display(item)}: {problem}" for problem in self.control_memo[item]][:1]

        self.control_memo[item] = []
        problems = []
        closure = {item}
        queue = deque([item])
        while queue:
            flop = queue.popleft()
            problems.extend(self.clock_problems(flop))
            data = self.pin_net(flop, "D")
            if data is None:
                problems.append(f"{display(flop)} has no D")
                continue
            for inner in self.cone(data):
                if inner[0] == "flop":
                    if inner[1] not in closure:
                        closure.add(inner[1])
                        queue.append(inner[1])
                elif inner[0] == "port" and inner[1] not in CONTROL_PORTS:
                    problems.append(f"{display(flop)} depends on port {inner[1]}")
                elif inner[0] not in ("port", "const"):
                    problems.append(f"{display(flop)} depends on {inner[0]} {display(inner[1])}")
        self.control_memo[item] = problems
        return [f"{where} through {display(item)}: {problem}" for problem in problems][:1]

    def check_bit(self, output, source):
        """Flop counts on the paths from one input port to one output port, and the misses."""
        misses = []
        out_cone = self.cone(output)

        graph = {}
        queue = deque(item for kind, item in out_cone if kind == "flop")
        while queue:
            flop = queue.popleft()
            if flop in graph:
                continue
            data = self.pin_net(flop, "D")
            graph[flop] = self.cone(data) if data is not None else frozenset({("open", f"{display(flop)}/D")})
            queue.extend(item for kind, item in graph[flop] if kind == "flop" and item not in graph)

        target = ("port", source)
        readers = {}
        for flop, sources in graph.items():
            for kind, item in sources:
                if kind == "flop":
                    readers.setdefault(item, []).append(flop)
        on_path = {flop for flop, sources in graph.items() if target in sources}
        queue = deque(on_path)
        while queue:
            flop = queue.popleft()
            for reader in readers.get(flop, []):
                if reader not in on_path:
                    on_path.add(reader)
                    queue.append(reader)

        depth = {}
        state = {}

        def stages(flop):
            stack = [(flop, False)]
            while stack:
                current, finished = stack.pop()
                if current in depth:
                    continue
                feeders = [item for kind, item in graph[current] if kind == "flop" and item in on_path]
                if finished:
                    counts = {1} if target in graph[current] else set()
                    for feeder in feeders:
                        counts |= {count + 1 for count in depth.get(feeder, set())}
                    depth[current] = counts
                    continue
                if state.get(current) == "open":
                    misses.append(f"feedback through {display(current)}, so the stage count has no bound")
                    depth[current] = set()
                    continue
                state[current] = "open"
                stack.append((current, True))
                stack.extend((feeder, False) for feeder in feeders if feeder not in depth)
            return depth[flop]

        counts = {0} if target in out_cone else set()
        for kind, item in out_cone:
            if kind == "flop" and item in on_path:
                counts |= stages(item)

        if not counts:
            misses.append(f"no path from {source}")
        for count in sorted(counts - {2}):
            misses.append(f"{count} flop{'s' if count != 1 else ''} on a path from {source}")

        side = set()
        for kind, item in out_cone:
            if (kind, item) != target and not (kind == "flop" and item in on_path):
                side.add(((kind, item), f"fan-in of {output}"))
        for flop in sorted(on_path):
            misses.extend(self.clock_problems(flop))
            misses.extend(self.scan_enable_problems(flop))
            for kind, item in graph[flop]:
                if (kind, item) != target and not (kind == "flop" and item in on_path):
                    side.add(((kind, item), f"D of {display(flop)}"))
        for source_item, where in sorted(side):
            misses.extend(self.control_problems(source_item, where))

        gated = {flop for flop in on_path if self.root(self.pin_net(flop, "CLK"), True)[2]}
        return counts, on_path, gated, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat Verilog of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every master in the netlist")
    parser.add_argument("--show", type=int, default=20, help="misses printed in full")
    args = parser.parse_args()

    try:
        macros = read_lefs(args.lef)
        with open(args.netlist, encoding="utf-8") as handle:
            netlist = Netlist(tokenize(handle.read()), macros)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"ERROR cannot read the netlist {args.netlist}: {error}")
        return 2

    bits = [(OUT_VALID, IN_VALID)]
    bits += [(f"{OUT_DATA}[{index}]", f"{IN_DATA}[{index}]") for index in range(DATA_WIDTH)]
    missing = []
    for name, width in ((IN_VALID, None), (OUT_VALID, None), (IN_DATA, DATA_WIDTH), (OUT_DATA, DATA_WIDTH)):
        direction = "input" if name.startswith("tfb_in") else "output"
        declared = netlist.ranges.get(name)
        declared_width = abs(declared[0] - declared[1]) + 1 if declared else None
        if netlist.ports.get(name) != direction or declared_width != width:
            missing.append(f"{direction} {name}" + (f"[{width - 1}:0]" if width else ""))
    if missing:
        print(f"ERROR {args.netlist} lacks the ports {', '.join(missing)}")
        return 2

    tracer = Tracer(netlist, macros)
    histogram = Counter()
    misses = []
    stage_flops = set()
    data_flops = set()
    gated = set()
    for output, source in bits:
        counts, on_path, gated_here, bit_misses = tracer.check_bit(output, source)
        histogram[", ".join(str(count) for count in sorted(counts)) or "none"] += 1
        stage_flops |= on_path
        if output != OUT_VALID:
            data_flops |= on_path
            gated |= gated_here
        misses.extend(f"{output}: {miss}" for miss in dict.fromkeys(bit_misses))

    print(f"netlist {args.netlist}: {len(netlist.masters)} instances")
    print(f"bits checked: {len(bits)} ({OUT_VALID}, {OUT_DATA}[{DATA_WIDTH - 1}:0])")
    print("flops on the paths of a bit: "
          + "; ".join(f"{counts} for {number} bits" for counts, number in sorted(histogram.items())))
    print(f"stage flops: {len(stage_flops)}, of which {len(data_flops)} on data bits "
          f"and {len(gated)} of those behind a clock gate")
    for miss in misses[:args.show]:
        print(f"MISS {miss}")
    if len(misses) > args.show:
        print(f"... and {len(misses) - args.show} more misses")
    if misses:
        failed = len({miss.split(":", 1)[0] for miss in misses})
        print(f"PASS-THROUGH CHECK FAILED: misses on {failed} of {len(bits)} bits")
        return 1
    print("PASS-THROUGH CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
