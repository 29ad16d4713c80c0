#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
import traceback
from collections import Counter, defaultdict

PORT = "<port>"
ASSIGN = "<assign>"
POWER_CONTROL_GATE = re.compile(r"u_power_ctrl\b.*u_clock_gate")
CLAMP_INSTANCE = re.compile(r"(^|\.)u_iso$")
CLAMP_MASTER = re.compile(r"AND2x\d+_")
CLAMP_DATA = "A"
PHYSICAL_CELL = re.compile(r"(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAPx\d+b?)_ASAP7_75t_(R|L|SL)")
SCAN_INPUT = "SI"
KEYWORDS = {"always", "assign", "begin", "case", "defparam", "end", "function", "generate", "genvar", "initial",
            "integer", "localparam", "parameter", "primitive", "real", "reg", "specify", "supply0", "supply1",
            "task", "tri", "tri0", "tri1", "triand", "trior", "wand", "wor"}


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror or error}")


# liberty: pin directions and the role of every cell

LIBERTY_ITEM = re.compile(r"""
    (?P<open>[A-Za-z_][\w.]*)\s*\(\s*(?P<argument>[^)]*?)\s*\)\s*\{
  | (?P<close>\})
  | (?P<attribute>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;
""", re.X)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.gate_pins = {}
        self.gating = False
        self.sequential = None
        self.kind = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def classify(self, path):
        inputs, outputs = self.inputs(), self.outputs()
        if self.gating:
            roles = ("clock", "enable", "test", "out")
            missing = [role for role in roles if role not in self.gate_pins]
            if missing:
                raise CannotRun(f"{path}: clock gate {self.name} names no {' or '.join(missing)} pin")
            self.kind = "gate"
        elif self.sequential == "ff":
            if len(self.clock_pins) != 1:
                raise CannotRun(f"{path}: flop {self.name} has {len(self.clock_pins)} clock pins")
            self.kind = "flop"
        elif self.sequential:
            self.kind = "latch"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = bare(self.functions.get(outputs[0], ""))
            if function == inputs[0]:
                self.kind = "buffer"
            elif function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
                self.kind = "inverter"
            else:
                self.kind = "logic"
        elif not inputs and len(outputs) == 1 and bare(self.functions.get(outputs[0], "")) in ("0", "1"):
            self.kind = "tie"
        else:
            self.kind = "logic"

    def output(self):
        return self.outputs()[0]


def bare(function):
    function = function.replace(" ", "")
    while function.startswith("(") and function.endswith(")") and function.count("(") == 1:
        function = function[1:-1]
    return function


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = pin = None
        found = 0
        lines = [line for line in read_text(path).split("\n") if "{" in line or "}" in line or ":" in line]
        for match in LIBERTY_ITEM.finditer("\n".join(lines)):
            if match.group("open"):
                group = match.group("open")
                stack.append(group)
                argument = match.group("argument").strip('"')
                if stack == ["library", "cell"]:
                    cell = Cell(argument)
                    cells[argument] = cell
                    found += 1
                elif cell and len(stack) == 3 and group == "pin":
                    pin = argument
                    cell.pins[pin] = None
                elif cell and len(stack) == 3 and group in ("ff", "latch", "statetable"):
                    cell.sequential = cell.sequential or group
                elif cell and len(stack) == 3 and group in ("bus", "bundle"):
                    raise CannotRun(f"{path}: cell {cell.name} has a {group}, which is not read")
            elif match.group("close"):
                if not stack:
                    raise CannotRun(f"{path}: unbalanced braces")
                stack.pop()
                if len(stack) == 2:
                    if pin and cell.pins[pin] is None:
                        raise CannotRun(f"{path}: pin {pin} of {cell.name} has no direction")
                    if pin and cell.pins[pin] == "internal":
                        del cell.pins[pin]
                    pin = None
                elif len(stack) == 1 and cell:
                    cell.classify(path)
                    cell = None
            elif cell and pin and len(stack) == 3:
                name, value = match.group("attribute"), match.group("value").strip('"')
                if name == "direction":
                    cell.pins[pin] = value
                elif name == "function":
                    cell.functions[pin] = value
                elif name == "clock" and value == "true":
                    cell.clock_pins.add(pin)
                elif name.startswith("clock_gate_") and name.endswith("_pin") and value == "true":
                    cell.gate_pins[name[len("clock_gate_"):-len("_pin")]] = pin
            elif cell and len(stack) == 2 and match.group("attribute") == "clock_gating_integrated_cell":
                cell.gating = True
        if stack:
            raise CannotRun(f"{path}: the file ends inside group {stack[-1]}")
        if not found:
            raise CannotRun(f"{path}: no cell")
    for cell in cells.values():
        if cell.sequential == "statetable" and not cell.gating:
            cell.kind = "latch"
    return cells


# netlist

TOKEN = re.compile(r"""\s*(?:
    (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{},;.:=\#])
  | (?P<other>\S)
)""", re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), self.text,
                           flags=re.S)
        self.text = re.sub(r"//[^\n]*", "", self.text)
        self.tokens = TOKEN.finditer(self.text)
        self.ahead = None
        self.offset = 0
        self.advance()
        self.modules = {}
        while self.ahead:
            module = self.module()
            if module.name in self.modules:
                self.fail(f"module {module.name} is defined twice")
            self.modules[module.name] = module

    def advance(self):
        match = next(self.tokens, None)
        if match is None or match.lastgroup is None:
            self.ahead = None
            return
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "other":
            self.offset = match.start(kind)
            self.fail(f"unparsed text {self.text[self.offset:self.offset + 30]!r}")
        if kind == "escaped":
            value, kind = value[1:], "name"
        self.ahead = (kind, value, match.start(kind))

    def fail(self, message):
        line = self.text.count("\n", 0, self.offset) + 1
        raise CannotRun(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.ahead is None:
            self.fail("the file ends inside a statement")
        return self.ahead[1]

    def take(self, expected=None):
        if self.ahead is None:
            self.fail("the file ends inside a statement")
        kind, value, self.offset = self.ahead
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.advance()
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind != "name" or value in KEYWORDS:
            self.fail(f"expected a name, found {value!r}")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number":
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek() == "#":
            self.fail("module parameters are not read")
        self.take("(")
        while self.peek() != ")":
            module.order.append(self.name())
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                while True:
                    target = self.expression(module)
                    self.take("=")
                    module.assigns.append((target, self.expression(module), self.offset))
                    if self.take()[1] == ";":
                        break
            elif word in KEYWORDS:
                self.fail(f"unparsed statement {word!r}")
            else:
                module.instances.append(self.instance(module))
        missing = [port for port in module.order if port not in module.ports]
        if missing:
            self.fail(f"module {module.name} declares no direction for {missing[0]}")
        return module

    def declaration(self, module):
        _, word = self.take()
        if self.peek() in ("wire", "reg", "signed"):
            self.fail(f"unparsed declaration {word} {self.peek()}")
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            self.take(":")
            low = self.integer()
            self.take("]")
            bits = (high, low)
        while True:
            net = self.name()
            if bits:
                module.ranges[net] = bits
            if word != "wire":
                if net not in module.order:
                    self.fail(f"port {net} is not in the port list of {module.name}")
                module.ports[net] = word
            if self.take()[1] == ";":
                break

    def instance(self, module):
        master = self.name()
        offset = self.offset
        if self.peek() == "#":
            self.fail(f"parameters on an instance of {master}")
        name = self.name()
        self.take("(")
        connections = []
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"positional connection on {name}")
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            connections.append((pin, bits))
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        if self.peek() != ";":
            self.fail(f"more than one instance in one statement at {name}")
        self.take(";")
        return master, name, connections, offset

    # an expression as its bits, most significant first; constant bits start with a quote
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        kind, value, _ = self.ahead
        if kind == "number":
            self.fail(f"unsized number {value} in an expression")
        if kind == "constant":
            self.take()
            return constant_bits(value, self)
        net = self.name()
        if self.peek() != "[":
            return module.bits(net)
        self.take("[")
        high = self.integer()
        if self.peek() == ":":
            self.take(":")
            low = self.integer()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{net}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{net}[{high}]"]


def constant_bits(text, netlist):
    width, _, digits = text.replace(" ", "").partition("'")
    digits = digits.lstrip("sS")
    base, digits = digits[0].lower(), digits[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit:
        bits = "".join(digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
                       for digit in digits)
    elif digits.isdigit():
        bits = format(int(digits), "b")
    else:
        netlist.fail(f"constant {text} is not read")
    width = int(width) if width else 32
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return ["'" + bit for bit in bits]


# one level: connectivity, clock sinks, gate test enables and chains

class Level:
    def __init__(self, netlist, top, cells, block=None):
        if top not in netlist.modules:
            raise CannotRun(f"{netlist.path}: no module {top}")
        self.name = top
        self.module = netlist.modules[top]
        self.cells = cells
        self.block = block
        self.masters = {}
        self.connections = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.source_cache = {}
        self.connect(netlist)

    def connect(self, netlist):
        module = self.module
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                if direction in ("input", "inout"):
                    self.drivers[bit].append((PORT, bit))
                if direction in ("output", "inout"):
                    self.loads[bit].append((PORT, bit))
        for target, source, offset in module.assigns:
            if len(target) != len(source):
                netlist.offset = offset
                netlist.fail(f"assign of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                if left.startswith("'"):
                    netlist.offset = offset
                    netlist.fail("assign to a constant")
                self.drivers[left].append((ASSIGN, right))
                if not right.startswith("'"):
                    self.loads[right].append((ASSIGN, left))
        for master, name, connections, offset in module.instances:
            netlist.offset = offset
            if name in self.masters:
                netlist.fail(f"instance {name} is defined twice")
            if self.block and master == self.block.name:
                directions, widths = self.block.directions, self.block.pin_bits
            elif master in self.cells:
                directions = self.cells[master].pins
                widths = {pin: [pin] for pin in directions}
            elif not connections and PHYSICAL_CELL.fullmatch(master):
                continue
            else:
                netlist.fail(f"cell {master} of {name} is unknown")
            self.masters[name] = master
            pins = self.connections[name] = {}
            for pin, bits in connections:
                if pin not in widths:
                    netlist.fail(f"{master} has no pin {pin} ({name})")
                if bits and len(bits) != len(widths[pin]):
                    netlist.fail(f"{name} pin {pin} takes {len(widths[pin])} bits, is given {len(bits)}")
                for pin_bit, net in zip(widths[pin], bits):
                    pins[pin_bit] = net
                    if net.startswith("'"):
                        continue
                    if directions[pin_bit] in ("output", "inout"):
                        self.drivers[net].append((name, pin_bit))
                    if directions[pin_bit] in ("input", "inout"):
                        self.loads[net].append((name, pin_bit))

    def kind(self, name):
        master = self.masters[name]
        if self.block and master == self.block.name:
            return "block"
        return self.cells[master].kind

    def instances(self, kind):
        return sorted(name for name in self.masters if self.kind(name) == kind)

    def cell(self, name):
        return self.cells[self.masters[name]]

    def describe(self, name):
        return f"{name} ({self.masters[name]})"

    # the first driver behind a net that is no buffer or inverter, with the number of inversions on the way
    def source(self, net):
        if net in self.source_cache:
            return self.source_cache[net]
        start, seen, inversions = net, set(), 0
        while True:
            if net.startswith("'"):
                found = ("constant", net)
                break
            if net in seen:
                found = ("loop", net)
                break
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                found = ("undriven" if not drivers else "several drivers", net)
                break
            driver, pin = drivers[0]
            if driver == ASSIGN:
                net = pin
                continue
            if driver == PORT:
                found = ("port", pin)
                break
            kind = self.kind(driver)
            if kind not in ("buffer", "inverter"):
                found = (kind, driver, pin)
                break
            inversions += kind == "inverter"
            net = self.connections[driver].get(self.cell(driver).inputs()[0], f"unconnected {driver}")
        result = (found, inversions)
        self.source_cache[start] = result
        return result

    def gate_behind(self, net):
        (found, _) = self.source(net)
        if found[0] == "gate" and found[2] == self.cell(found[1]).gate_pins["out"]:
            return found[1]
        return None

    def clock_sinks(self):
        self.gates = self.instances("gate")
        self.parents = {}
        for gate in self.gates:
            clock = self.connections[gate].get(self.cell(gate).gate_pins["clock"])
            self.parents[gate] = self.gate_behind(clock) if clock else None
        self.flops = self.instances("flop")
        self.flop_gates = {}
        self.clock_ports = set()
        for flop in self.flops:
            clock = self.connections[flop].get(next(iter(self.cell(flop).clock_pins)))
            self.flop_gates[flop] = self.gate_behind(clock) if clock else None
            self.clock_ports.add(self.clock_root(clock) if clock else None)
        self.block_gates = {}
        if self.block:
            for tile in self.instances("block"):
                gates = set()
                for pin in self.block.clock_pins:
                    clock = self.connections[tile].get(pin)
                    gates.add(self.gate_behind(clock) if clock else None)
                self.block_gates[tile] = gates.pop() if len(gates) == 1 else None

    def clock_root(self, net):
        for _ in range(len(self.gates) + 1):
            gate = self.gate_behind(net)
            if gate is None:
                found, _ = self.source(net)
                return found[1] if found[0] == "port" else None
            net = self.connections[gate].get(self.cell(gate).gate_pins["clock"], "'x")
        return None

    def depth(self, gate):
        depth, seen = 0, set()
        while gate and gate not in seen:
            seen.add(gate)
            depth += 1
            gate = self.parents.get(gate)
        return depth

    def test_enables(self, scan_enable, faults):
        for gate in self.gates:
            pin = self.cell(gate).gate_pins["test"]
            net = self.connections[gate].get(pin)
            where = f"{self.name}: clock gate {self.describe(gate)} {pin}"
            if net is None:
                faults.append(f"{where} is unconnected")
                continue
            found, inversions = self.source(net)
            if found == ("port", scan_enable) and inversions % 2 == 0:
                continue
            if found == ("port", scan_enable):
                faults.append(f"{where} comes from port {scan_enable} through an odd number of inverters "
                              f"({inversions})")
            elif found[0] == "port":
                faults.append(f"{where} comes from port {found[1]}, wanted {scan_enable}")
            elif found[0] == "constant":
                faults.append(f"{where} comes from constant 1'b{found[1][1:]}")
            elif found[0] in ("undriven", "several drivers", "loop"):
                faults.append(f"{where} comes from {found[0]} net {found[1]}")
            else:
                faults.append(f"{where} comes from {found[0]} cell {self.describe(found[1])} pin {found[2]}")

    def is_clamp(self, name):
        return bool(CLAMP_INSTANCE.search(name) and CLAMP_MASTER.match(self.masters[name]))

    # The chain elements next to a net, through buffers, inverters and assigns, and through the isolation clamps
    # from their data input, which the tiles' scan outputs pass. A clock gate's input on the way is ordinary fanout
    # unless an element lies behind its output.
    def chain_step(self, net, scan_outputs):
        elements, gates, seen = [], [], set()
        stack = [(net, None)]
        while stack:
            net, gate = stack.pop()
            if net in seen or net.startswith("'"):
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, ()):
                if load == PORT:
                    if pin in scan_outputs:
                        elements.append((("port", pin), gate))
                    continue
                if load == ASSIGN:
                    stack.append((pin, gate))
                    continue
                kind = self.kind(load)
                if kind in ("buffer", "inverter") or self.is_clamp(load) and pin == CLAMP_DATA:
                    output = self.connections[load].get(self.cell(load).output())
                    if output:
                        stack.append((output, gate))
                elif kind == "flop" and pin == SCAN_INPUT:
                    elements.append((("flop", load), gate))
                elif kind == "block" and pin in self.block.chain_of:
                    elements.append((("block", load, pin), gate))
                elif kind == "gate" and load not in gates:
                    gates.append(load)
            if not stack:
                for gate in gates:
                    output = self.connections[gate].get(self.cell(gate).gate_pins["out"])
                    if output:
                        stack.append((output, gate))
                gates = [] if stack else gates
        return elements

    def chains(self, scan_in, scan_out, faults):
        inputs = self.module.bits(scan_in) if self.module.ports.get(scan_in) == "input" else []
        outputs = self.module.bits(scan_out) if self.module.ports.get(scan_out) == "output" else []
        if not inputs or len(inputs) != len(outputs):
            raise CannotRun(f"{self.name}: scan ports {scan_in} and {scan_out} are missing or differ in width")
        self.chain_lengths = {}
        self.on_chains = set()
        self.tile_passes = 0
        ends = Counter()
        for index, start in enumerate(sorted(inputs, key=bit_index)):
            self.chain_lengths[index] = self.trace(index, start, set(outputs), ends, faults)
        for bit in outputs:
            if ends[bit] > 1:
                faults.append(f"{self.name}: {ends[bit]} chains end at {bit}")

        # every scan input, also off the traced chains, by its driver
        sinks = [(f"the scan input of {self.describe(flop)}", self.connections[flop].get(SCAN_INPUT))
                 for flop in self.flops]
        sinks += [(f"port {bit}", bit) for bit in outputs]
        for tile in self.instances("block"):
            sinks += [(f"{tile} {pin}", self.connections[tile].get(pin)) for pin in self.block.chain_of]
        for sink, net in sinks:
            found, _ = self.source(net) if net else (("unconnected",), 0)
            if found[0] == "gate":
                faults.append(f"{self.name}: clock gate {self.describe(found[1])} pin {found[2]} drives {sink}")

    def trace(self, index, start, scan_outputs, ends, faults):
        where = f"{self.name}: chain {index}"
        net, position, length, visited = start, f"port {start}", 0, set()
        while True:
            elements = self.chain_step(net, scan_outputs)
            for element, gate in elements:
                if gate:
                    faults.append(f"{where} passes clock gate {self.describe(gate)} between {position} and "
                                  f"{' '.join(element)}")
            if not elements:
                faults.append(f"{where} cannot be traced past {position}")
                return None
            if len(elements) > 1:
                listed = ", ".join(" ".join(element) for element, _ in elements[:3])
                faults.append(f"{where} forks after {position} into {listed}")
                return None
            element = elements[0][0]
            if element[1] in visited:
                faults.append(f"{where} loops at {element[1]}")
                return None
            visited.add(element[1])
            if element[0] == "port":
                ends[element[1]] += 1
                if bit_index(element[1]) != bit_index(start):
                    faults.append(f"{where} ends at {element[1]}")
                return length
            if element[0] == "flop":
                flop = element[1]
                length += 1
                self.on_chains.add(flop)
                outputs = [self.connections[flop].get(pin) for pin in self.cell(flop).outputs()]
                outputs = [net for net in outputs if net]
                if len(outputs) != 1:
                    faults.append(f"{where} cannot be traced past {self.describe(flop)}, "
                                  f"{len(outputs)} outputs connected")
                    return None
                net, position = outputs[0], f"flop {flop}"
            else:
                _, tile, pin = element
                self.tile_passes += 1
                length += self.block.chain_lengths[self.block.chain_of[pin]]
                out_pin = self.block.out_pins[self.block.chain_of[pin]]
                net = self.connections[tile].get(out_pin)
                if net is None:
                    faults.append(f"{where} cannot be traced past {tile} {pin}, {out_pin} is unconnected")
                    return None
                position = f"{tile} {out_pin}"


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


# the tile as the cluster sees it: its pins, clock ports and chains

class Block:
    def __init__(self, level, scan_in, scan_out):
        module = level.module
        self.name = module.name
        self.directions = {}
        self.pin_bits = {}
        for port, direction in module.ports.items():
            self.pin_bits[port] = module.bits(port)
            for bit in self.pin_bits[port]:
                self.directions[bit] = direction
        self.clock_pins = sorted(port for port in level.clock_ports if port)
        if not self.clock_pins:
            raise CannotRun(f"{self.name}: no clock port reaches the flops")
        self.chain_of = {bit: index for index, bit in enumerate(sorted(module.bits(scan_in), key=bit_index))}
        self.out_pins = dict(enumerate(sorted(module.bits(scan_out), key=bit_index)))
        self.chain_lengths = {index: length or 0 for index, length in level.chain_lengths.items()}
        self.bits = len(level.flops)
        self.gated_bits = sum(1 for gate in level.flop_gates.values() if gate)


# figures

def figures(level):
    depths = [level.depth(gate) for gate in level.flop_gates.values()]
    sinks = Counter(gate for gate in level.flop_gates.values() if gate)
    sinks.update(gate for gate in level.block_gates.values() if gate)
    sinks.update(parent for parent in level.parents.values() if parent)
    power = {gate for gate in level.gates if POWER_CONTROL_GATE.search(gate)}
    bits = len(level.flops)
    gated = sum(1 for depth in depths if depth >= 1)

    # copies of a gate that layout makes share its enable
    enables = set()
    for gate in level.gates:
        net = level.connections[gate].get(level.cell(gate).gate_pins["enable"])
        enables.add(level.source(net) if net else gate)
    rows = {
        "register bits": bits,
        "bits behind a gate": gated,
        "bits behind two gates": sum(1 for depth in depths if depth >= 2),
        "gated share (%)": f"{100.0 * gated / bits:.1f}" if bits else "-",
        "clock gates": len(level.gates),
        "distinct gate enables": len(enables),
        "inserted gates": len(level.gates) - len(power),
        "power control gates": len(power),
        "bits behind inserted gates": sum(1 for gate in level.flop_gates.values() if gate and gate not in power),
        "bits behind power control gates": sum(1 for gate in level.flop_gates.values() if gate in power),
        "gates with nothing behind": sum(1 for gate in level.gates if not sinks[gate]),
    }
    if level.block:
        gated_tiles = [tile for tile, gate in level.block_gates.items() if gate]
        rows.update({
            "tiles": len(level.block_gates),
            "tiles behind a gate": len(gated_tiles),
            "tiles behind a power control gate": sum(1 for tile in gated_tiles if level.block_gates[tile] in power),
            "tile bits behind a gate": len(gated_tiles) * level.block.bits,
            "tile bits behind two gates": len(gated_tiles) * level.block.gated_bits,
        })
    lengths = [length for length in level.chain_lengths.values() if length is not None]
    rows.update({
        "scan chains": len(level.chain_lengths),
        "tile chains passed": level.tile_passes if level.block else "-",
        "longest chain (flops)": max(lengths) if lengths else "-",
        "flops on the chains": len(level.on_chains),
        "flops off the chains": bits - len(level.on_chains),
    })
    return rows


def table(levels):
    columns = [figures(level) for level in levels]
    names = []
    for column in sorted(columns, key=len, reverse=True):
        names += [name for name in column if name not in names]
    width = max(len(name) for name in names)
    lines = [f"{'':{width}}" + "".join(f"  {level.name:>12}" for level in levels)]
    for name in names:
        cells = []
        for column in columns:
            value = column.get(name, "-")
            cells.append(f"  {value:>12,}" if isinstance(value, int) else f"  {value:>12}")
        lines.append(f"{name:{width}}" + "".join(cells))
    return lines


def check(args):
    cells = read_liberty(args.liberty)
    levels, faults = [], []
    for path, top in ((args.tile, args.tile_module), (args.cluster, args.cluster_module)):
        if not path:
            continue
        block = Block(levels[0], args.scan_in, args.scan_out) if levels else None
        level = Level(Netlist(path), top, cells, block)
        level.clock_sinks()
        if not level.gates:
            faults.append(f"{level.name}: no clock gate")
        level.test_enables(args.scan_enable, faults)
        level.chains(args.scan_in, args.scan_out, faults)
        levels.append(level)
    return levels, faults


def main():
    parser = argparse.ArgumentParser(description="Clock gates of the final netlists: gated share, test enables "
                                                 "and scan chains.")
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--cluster", help="cluster netlist, the tiles as instances")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files")
    parser.add_argument("--report", help="write the table and the violations here too")
    parser.add_argument("--tile-module", default="dm_tile")
    parser.add_argument("--cluster-module", default="dm_cluster")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    if args.report:
        open(args.report, "w").close()
    try:
        levels, faults = check(args)
        lines = table(levels) + [""] + faults
        lines.append(f"clock gate check: {len(faults)} violations" if faults else "clock gate check: PASS")
        status = 1 if faults else 0
    except CannotRun as error:
        lines, status = [f"clock gate check cannot run: {error}"], 2
    except Exception:
        lines, status = traceback.format_exc().splitlines() + ["clock gate check cannot run: internal error"], 2
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
