#!/usr/bin/env python3
"""Compares two synthesized netlists of xpic register by register and writes the cone copy for the ECO."""
import argparse
import bisect
import hashlib
import os
import re
import sys
import time
from collections import Counter, defaultdict, deque

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
BOTH = (1 << 2 * PATTERNS) - 1
SEED = "eco_compare 1"

# Two nets with at most EXACT leaves between them are compared over every combination of the leaves.
# Wider pairs match on their signatures alone, and only with the same leaves and at least QUIET ones and
# zeros in the signature. A nearly constant net (a wide compare, say) looks the same as many others under
# random patterns, and synthesis leaves redundant leaves in some cones, so other wide pairs count as
# different.
QUIET = 16
EXACT = 20


class ReadError(Exception):
    pass


def db_name(identifier):
    # Escaped names keep their brackets as text in the database, as in the DEF (u_cfx.index\[0\]$_DFFE_PP0P_).
    return identifier.replace("[", "\\[").replace("]", "\\]")


# Liberty

LIBERTY_TOKEN = re.compile(
    r"""(?P<skip>[ \t\r\n]+|\\\r?\n|/\*.*?\*/|//[^\n]*)
      | (?P<string>"(?:[^"\\]|\\.)*")
      | (?P<symbol>[(){}:;,])
      | (?P<word>(?:[^\s(){}:;,"\\\[]|\[[^\]\n]*\])+)""",
    re.X | re.S,
)


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def read_liberty(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: no such Liberty file")
    with open(path) as handle:
        text = handle.read()

    def fail(offset, message):
        raise ReadError(f"{path}:{text.count(chr(10), 0, offset) + 1}: {message}")

    tokens = []
    position = 0
    for found in LIBERTY_TOKEN.finditer(text):
        if found.start() != position:
            fail(position, f"unreadable text {text[position:position + 30]!r}")
        position = found.end()
        kind = found.lastgroup
        if kind == "skip":
            continue
        value = found.group()
        if kind == "string":
            value = value[1:-1].replace("\\\n", "")
        tokens.append((kind, value, found.start()))
    if position != len(text):
        fail(position, f"unreadable text {text[position:position + 30]!r}")
    tokens.append(("end", "", len(text)))

    root = Group("root", [])
    stack = [root]
    index = 0
    while True:
        kind, value, offset = tokens[index]
        if kind == "end":
            break
        if kind == "symbol" and value == "}":
            if len(stack) == 1:
                fail(offset, "unmatched }")
            stack.pop()
            index += 1
            continue
        if kind not in ("word", "string"):
            fail(offset, f"unexpected {value!r}")
        following = tokens[index + 1]
        if following[1] == ":" and following[0] == "symbol":
            item = tokens[index + 2]
            if item[0] not in ("word", "string"):
                fail(item[2], f"no value for {value}")
            stack[-1].attributes[value] = item[1]
            index += 3
            if tokens[index][1] == ";" and tokens[index][0] == "symbol":
                index += 1
        elif following[1] == "(" and following[0] == "symbol":
            args = []
            index += 2
            while not (tokens[index][0] == "symbol" and tokens[index][1] == ")"):
                if tokens[index][0] == "end":
                    fail(offset, f"{value} ( is never closed")
                if tokens[index][0] != "symbol" or tokens[index][1] == ":":
                    args.append(tokens[index][1])
                index += 1
            index += 1
            if tokens[index][0] == "symbol" and tokens[index][1] == "{":
                group = Group(value, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[value] = args
                if tokens[index][0] == "symbol" and tokens[index][1] == ";":
                    index += 1
        else:
            fail(offset, f"unparsed statement at {value!r}")
    if len(stack) != 1:
        fail(len(text), f"group {stack[-1].kind} is never closed")
    libraries = [group for group in root.groups if group.kind == "library"]
    if not libraries:
        raise ReadError(f"{path}: no library group")
    return libraries


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]]*)|(?P<constant>[01])|(?P<symbol>[!'*&+|^()]))")


def function_expression(text, variables):
    """Python expression of a Liberty function over the names in variables (name -> Python name)."""
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = FUNCTION_TOKEN.match(text, position)
        if not found or found.end() == position:
            raise ValueError(f"unreadable function {text!r}")
        position = found.end()
        items.append((found.lastgroup, found.group(found.lastgroup)))
    items.append(("end", ""))
    cursor = [0]

    def peek():
        return items[cursor[0]]

    def take():
        cursor[0] += 1
        return items[cursor[0] - 1]

    def either():
        terms = [both()]
        while peek()[1] in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both():
        terms = [exclusive()]
        while True:
            kind, value = peek()
            if value in ("*", "&"):
                take()
            elif not (kind in ("name", "constant") or value in ("(", "!")):
                break
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [unary()]
        while peek()[1] == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary():
        if peek()[1] == "!":
            take()
            return f"({unary()} ^ M)"
        term = primary()
        while peek()[1] == "'":
            take()
            term = f"({term} ^ M)"
        return term

    def primary():
        kind, value = take()
        if kind == "name":
            if value not in variables:
                raise ValueError(f"function {text!r} reads {value}, which is not an input")
            return variables[value]
        if kind == "constant":
            return "M" if value == "1" else "0"
        if value == "(":
            inner = either()
            if take()[1] != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return inner
        raise ValueError(f"unreadable function {text!r}")

    expression = either()
    if peek()[0] != "end":
        raise ValueError(f"unreadable function {text!r}")
    return expression


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.problem = None
        self.directions = {}
        self.bits = {}
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.shapes = {}
        self.state = None
        self.data_pins = set()
        self.behaviour = ""


def bus_bits(group, types):
    type_name = group.attributes.get("bus_type")
    if type_name not in types:
        raise ValueError(f"bus {group.args[0]} has no type")
    kind = types[type_name].attributes
    first = int(kind.get("bit_from", 0))
    last = int(kind.get("bit_to", 0))
    step = 1 if last >= first else -1
    return [f"{group.args[0]}[{index}]" for index in range(first, last + step, step)]


def build_cell(group, types):
    cell = Cell(group.args[0])
    types = dict(types)
    types.update((child.args[0], child) for child in group.groups if child.kind == "type")
    sequential = "clock_gating_integrated_cell" in group.attributes
    functions = {}
    behaviour = []
    for child in group.groups:
        if child.kind in ("pin", "bus"):
            direction = child.attributes.get("direction", "")
            if direction == "internal":
                continue
            name = child.args[0]
            if direction not in ("input", "output"):
                cell.problem = f"pin {name} has direction {direction or 'none'}"
                continue
            bits = bus_bits(child, types) if child.kind == "bus" else [name]
            cell.bits[name] = bits
            for bit in bits:
                cell.directions[bit] = direction
                (cell.inputs if direction == "input" else cell.outputs).append(bit)
            if direction == "output":
                if "three_state" in child.attributes:
                    cell.problem = f"output {name} is three-state"
                if "function" in child.attributes:
                    if child.kind == "bus":
                        cell.problem = f"bus {name} has a function"
                    functions[name] = child.attributes["function"]
            behaviour.append(f"{name}:{direction}")
        elif child.kind in ("ff", "latch"):
            sequential = True
            cell.state = tuple(child.args[:2])
            data = child.attributes.get("next_state" if child.kind == "ff" else "data_in", "")
            cell.data_pins = set(re.findall(r"[A-Za-z_][\w\[\]]*", data))
            behaviour.append(child.kind + repr(sorted(child.attributes.items())))
        elif child.kind in ("statetable", "ff_bank", "latch_bank"):
            sequential = True
            if child.kind != "statetable":
                cell.problem = f"{child.kind} cells are not supported"
            behaviour.append(child.kind + repr(sorted(child.attributes.items())))
        elif child.kind == "memory":
            cell.kind = "macro"
    cell.behaviour = " ".join(sorted(behaviour))
    if cell.kind == "macro":
        return cell
    if sequential:
        cell.kind = "register"
        if cell.state:
            variables = {cell.state[0]: "state", cell.state[1]: "(state ^ M)"}
            for pin, text in functions.items():
                try:
                    expression = function_expression(text, variables)
                except ValueError as error:
                    cell.problem = str(error)
                    continue
                cell.functions[pin] = eval(f"lambda M, state: {expression}")
        return cell
    if not cell.outputs:
        cell.kind = "physical"
        return cell
    cell.kind = "gate"
    for pin in cell.outputs:
        if pin not in functions:
            cell.problem = f"output {pin} has no function"
            continue
        variables = {name: f"v{index}" for index, name in enumerate(cell.inputs)}
        try:
            expression = function_expression(functions[pin], variables)
        except ValueError as error:
            cell.problem = str(error)
            continue
        arguments = "".join(f", v{index}" for index in range(len(cell.inputs)))
        evaluate = eval(f"lambda M{arguments}: {expression}")
        cell.functions[pin] = evaluate
        # buffers and inverters are seen through when comparing structure
        if len(cell.inputs) == 1:
            probe = 0b1100
            if evaluate(0b1111, probe) == probe:
                cell.shapes[pin] = "buffer"
            elif evaluate(0b1111, probe) == probe ^ 0b1111:
                cell.shapes[pin] = "inverter"
        cell.shapes.setdefault(pin, f"{functions[pin]}|{','.join(cell.inputs)}")
    return cell


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in read_liberty(path):
            types = {group.args[0]: group for group in library.groups if group.kind == "type"}
            for group in library.groups:
                if group.kind != "cell" or not group.args or group.args[0] in cells:
                    continue
                try:
                    cells[group.args[0]] = build_cell(group, types)
                except ValueError as error:
                    raise ReadError(f"{path}: cell {group.args[0]}: {error}")
    return cells


# Verilog

VERILOG_TOKEN = re.compile(
    r"""(?P<skip>\s+|//[^\n]*|/\*.*?\*/)
      | (?P<escaped>\\\S+)
      | (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<name>[A-Za-z_][\w$]*)
      | (?P<symbol>[()\[\]{}.,;:=])""",
    re.X | re.S,
)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "always", "initial",
            "supply0", "supply1", "tri", "parameter", "localparam", "generate", "function", "task"}
CONSTANT = {"0": "const 0", "1": "const 1"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        if not os.path.isfile(path):
            raise ReadError(f"{path}: no such netlist")
        with open(path) as handle:
            self.text = handle.read()
        self.breaks = [found.start() for found in re.finditer("\n", self.text)]
        self.tokens = []
        position = 0
        for found in VERILOG_TOKEN.finditer(self.text):
            if found.start() != position:
                self.fail(position, "unreadable text")
            position = found.end()
            kind = found.lastgroup
            if kind != "skip":
                self.tokens.append((kind, found.group(), found.start()))
        if position != len(self.text):
            self.fail(position, "unreadable text")
        self.tokens.append(("end", "", len(self.text)))
        self.index = 0
        self.parse()
        del self.tokens

    def line(self, offset):
        return bisect.bisect_left(self.breaks, offset) + 1

    def fail(self, offset, message):
        number = self.line(offset)
        start = self.breaks[number - 2] + 1 if number > 1 else 0
        end = self.breaks[number - 1] if number - 1 < len(self.breaks) else len(self.text)
        raise ReadError(f"{self.path}:{number}: {message}: {self.text[start:end].strip()}")

    def peek(self):
        return self.tokens[self.index]

    def take(self, value=None):
        token = self.tokens[self.index]
        if value is not None and token[1] != value:
            self.fail(token[2], f"expected {value!r}, found {token[1] or 'the end'!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, value, offset = self.take()
        if kind == "escaped":
            return value[1:], offset
        if kind == "name" and value not in KEYWORDS:
            return value, offset
        self.fail(offset, f"expected a name, found {value or 'the end'!r}")

    def number(self):
        kind, value, offset = self.take()
        if kind != "number" or "'" in value:
            self.fail(offset, "expected an index")
        return int(value)

    def parse(self):
        kind, value, offset = self.take()
        if value != "module":
            self.fail(offset, "unparsed line")
        self.top, _ = self.identifier()
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                name, _ = self.identifier()
                self.ports.append(name)
                if self.peek()[1] == ",":
                    self.take()
                elif self.peek()[1] != ")":
                    self.fail(self.peek()[2], "unparsed port list")
            self.take()
        self.take(";")
        while True:
            kind, value, offset = self.peek()
            if kind == "end":
                self.fail(offset, "no endmodule")
            if value == "endmodule" and kind == "name":
                self.take()
                break
            if kind == "name" and value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif kind == "name" and value == "assign":
                self.assignment()
            elif kind in ("name", "escaped") and value not in KEYWORDS:
                self.instance()
            else:
                self.fail(offset, "unparsed line")
        if self.peek()[0] != "end":
            self.fail(self.peek()[2], "text after endmodule (the netlist must hold one flat module)")
        for port in self.ports:
            if port not in self.directions:
                self.fail(0, f"port {port} has no direction")

    def declaration(self):
        kind, value, offset = self.take()
        if value == "inout":
            self.fail(offset, "inout ports are not supported")
        span = None
        if self.peek()[1] == "[":
            self.take()
            first = self.number()
            self.take(":")
            last = self.number()
            self.take("]")
            span = (first, last)
        while True:
            name, where = self.identifier()
            if value == "wire":
                if name in self.ranges and self.ranges[name] != span:
                    self.fail(where, f"{name} is declared twice with different widths")
            else:
                if name not in self.ports:
                    self.fail(where, f"{name} is not in the port list")
                if name in self.directions:
                    self.fail(where, f"port {name} is declared twice")
                self.directions[name] = value
            self.ranges[name] = span
            following = self.take()
            if following[1] == ";":
                return
            if following[1] != ",":
                self.fail(following[2], "unparsed declaration")

    def bits_of(self, name, offset):
        if name not in self.ranges:
            self.fail(offset, f"{name} is not declared")
        span = self.ranges[name]
        if span is None:
            return [db_name(name)]
        step = 1 if span[1] >= span[0] else -1
        return [f"{db_name(name)}[{index}]" for index in range(span[0], span[1] + step, step)]

    def expression(self):
        """Bits of a connection, most significant first; constants are the nets 'const 0' and 'const 1'."""
        kind, value, offset = self.peek()
        if value == "{" and kind == "symbol":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                following = self.take()
                if following[1] == "}":
                    return bits
                if following[1] != ",":
                    self.fail(following[2], "unparsed concatenation")
        if kind == "number":
            self.take()
            found = re.fullmatch(r"(\d+)'([bBoOdDhH])([0-9a-fA-F_]+)", value)
            if not found:
                self.fail(offset, f"unsupported constant {value}")
            width = int(found.group(1))
            number = int(found.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[found.group(2).lower()])
            if width < 1 or number >= 1 << width:
                self.fail(offset, f"constant {value} does not fit its width")
            return [CONSTANT[digit] for digit in format(number, f"0{width}b")]
        name, offset = self.identifier()
        bits = self.bits_of(name, offset)
        if self.peek()[1] != "[":
            return bits
        span = self.ranges[name]
        if span is None:
            self.fail(offset, f"{name} is not a bus")
        self.take()
        first = self.number()
        last = first
        if self.peek()[1] == ":":
            self.take()
            last = self.number()
        self.take("]")
        low, high = sorted(span)
        if not (low <= first <= high and low <= last <= high):
            self.fail(offset, f"{name}[{first if first == last else f'{first}:{last}'}] is outside the bus")
        step = 1 if last >= first else -1
        return [f"{db_name(name)}[{index}]" for index in range(first, last + step, step)]

    def assignment(self):
        _, _, offset = self.take()
        while True:
            target = self.expression()
            self.take("=")
            source = self.expression()
            if len(target) != len(source):
                self.fail(offset, "assign with different widths")
            if any(bit.startswith("const ") for bit in target):
                self.fail(offset, "assign to a constant")
            self.assigns.append((target, source, offset))
            following = self.take()
            if following[1] == ";":
                return
            if following[1] != ",":
                self.fail(following[2], "unparsed assign")

    def instance(self):
        master, offset = self.identifier()
        name, _ = self.identifier()
        name = db_name(name)
        if self.peek()[1] == "#":
            self.fail(offset, "parameters on an instance are not supported")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            kind, value, where = self.take()
            if value != ".":
                self.fail(where, "only named pin connections are supported")
            pin, _ = self.identifier()
            if pin in pins:
                self.fail(where, f"pin {pin} is connected twice")
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
            elif self.peek()[1] != ")":
                self.fail(self.peek()[2], "unparsed pin list")
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail(offset, f"instance {name} appears twice")
        self.instances[name] = (master, pins, offset)


# Connectivity

class Design:
    """One netlist bound to its cells: drivers, registers, gates and macros, with assigns merged."""

    def __init__(self, netlist, cells):
        self.path = netlist.path
        self.top = netlist.top
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.masters = {}
        self.nets = set()
        self.lines = {}
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for name in netlist.ports:
            bits = netlist.bits_of(name, 0)
            (self.inputs if netlist.directions[name] == "input" else self.outputs).extend(bits)
        port_rank = {bit: 1 for bit in self.inputs}
        port_rank.update((bit, 2) for bit in self.outputs)

        def rank(net):
            if net.startswith("const "):
                return (0, net)
            return (port_rank.get(net, 3), net)

        for target, source, offset in netlist.assigns:
            for left, right in zip(target, source):
                left, right = find(left), find(right)
                if left == right:
                    continue
                if left.startswith("const ") and right.startswith("const "):
                    netlist.fail(offset, "assign joins both constants")
                keep, drop = sorted((left, right), key=rank)
                parent[drop] = keep
        self.alias = {net: find(net) for net in parent}

        def canonical(net):
            return self.alias.get(net, net)

        for name in netlist.ranges:
            self.nets.update(netlist.bits_of(name, 0))

        def drive(net, source, offset):
            label = "/".join(source[1:])
            if net.startswith("const "):
                netlist.fail(offset, f"{label} drives a constant")
            if net in self.driver:
                netlist.fail(offset, f"net {net} has a second driver, {label}")
            self.driver[net] = source

        for bit in self.inputs:
            drive(canonical(bit), ("port", bit), 0)
        self.driver["const 0"] = ("const", 0)
        self.driver["const 1"] = ("const", 1)

        for name, (master, pins, offset) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                netlist.fail(offset, f"unknown cell {master}")
            if cell.problem:
                netlist.fail(offset, f"cell {master} is not supported ({cell.problem})")
            self.masters[name] = cell
            self.lines[name] = netlist.line(offset)
            connections = {}
            for pin, bits in pins.items():
                if pin not in cell.bits:
                    netlist.fail(offset, f"cell {master} has no pin {pin}")
                if not bits:
                    continue
                if len(bits) != len(cell.bits[pin]):
                    netlist.fail(offset, f"pin {pin} of {master} is {len(cell.bits[pin])} bits wide, "
                                         f"connected to {len(bits)}")
                for pin_bit, net in zip(cell.bits[pin], bits):
                    net = canonical(net)
                    connections[pin_bit] = net
                    if cell.directions[pin_bit] == "output":
                        drive(net, ("cell", name, pin_bit), offset)
            if cell.kind == "physical":
                continue
            for pin_bit in cell.inputs:
                if pin_bit not in connections:
                    netlist.fail(offset, f"input {pin_bit} of {name} is not connected")
            {"register": self.registers, "gate": self.gates, "macro": self.macros}[cell.kind][name] = connections

        for bit in self.outputs:
            if canonical(bit) not in self.driver:
                netlist.fail(0, f"output {bit} is never driven")
        self.output_nets = {bit: canonical(bit) for bit in self.outputs}
        self.instances = set(netlist.instances)
        self.netlist = netlist


class Shared:
    """Leaf patterns, support indexes and structure numbers that both netlists must share."""

    def __init__(self):
        self.structures = {}
        self.leaves = {}
        self.patterns = {}
        self.by_bit = {}

    def structure(self, key):
        number = self.structures.get(key)
        if number is None:
            number = self.structures[key] = len(self.structures)
        return number

    def leaf(self, key):
        if key not in self.patterns:
            self.patterns[key] = weighted(f"{SEED}|{key}")
            self.leaves[key] = 1 << len(self.leaves)
            self.by_bit[self.leaves[key]] = self.patterns[key]
        return self.patterns[key], self.leaves[key]


def random_words(text, count, bits):
    digest = hashlib.shake_256(text.encode()).digest(count * bits // 8)
    size = bits // 8
    return [int.from_bytes(digest[index * size:(index + 1) * size], "little") for index in range(count)]


# Four quarters of the patterns: even, mostly ones, mostly zeros, and a mix in which every pattern has a
# weight of its own, the same for all leaves. Uniform patterns alone almost never set the long runs of
# ones of a counter's carry or of an address compare, where two versions of such logic tend to differ.
QUARTER = PATTERNS // 4
WEIGHTS = random_words(f"{SEED}|weights", 2, QUARTER)


def weighted(text):
    words = random_words(text, 11, QUARTER)
    even = words[0]
    ones = words[1] | words[2] | words[3]
    zeros = words[4] & words[5] & words[6]
    low = words[7] & words[8]
    high = words[7] | words[8]
    lowest = low & words[9] & words[10]
    highest = high | words[9] | words[10]
    first, second = WEIGHTS
    mix = (lowest & ~first & ~second) | (highest & first & ~second) | (low & ~first & second) \
        | (high & first & second)
    return even | ones << QUARTER | zeros << 2 * QUARTER | (mix & (1 << QUARTER) - 1) << 3 * QUARTER


def simulate(design, shared):
    """Signature, structure, support and depth of every driven net."""
    value = {}
    structure = {}
    support = {}
    depth = {}
    inverse = {}
    design.forms = forms = {}

    def set_leaf(net, key, pattern, bit, function=None):
        value[net] = function(MASK, pattern) if function else pattern
        structure[net] = shared.structure(key)
        support[net] = bit
        depth[net] = 0
        forms[net] = (bit, function)

    for net, source in design.driver.items():
        if source[0] == "const":
            set_leaf(net, ("const", source[1]), MASK if source[1] else 0, 0)
        elif source[0] == "port":
            set_leaf(net, ("port", source[1]), *shared.leaf(("port", source[1])))
    for name, connections in design.registers.items():
        cell = design.masters[name]
        for pin in cell.outputs:
            net = connections.get(pin)
            if net is None:
                continue
            if pin in cell.functions:
                pattern, bit = shared.leaf(("reg", name, cell.state[0]))
                set_leaf(net, ("reg", name, pin), pattern, bit, cell.functions[pin])
            else:
                set_leaf(net, ("reg", name, pin), *shared.leaf(("reg", name, pin)))
    for name, connections in design.macros.items():
        for pin in design.masters[name].outputs:
            net = connections.get(pin)
            if net is not None:
                set_leaf(net, ("macro", name, pin), *shared.leaf(("macro", name, pin)))

    # gates in topological order
    waiting = {}
    readers = defaultdict(list)
    ready = deque()
    for name, connections in design.gates.items():
        count = 0
        for pin in design.masters[name].inputs:
            net = connections[pin]
            source = design.driver.get(net)
            if source is None:
                design.netlist.fail(design.netlist.instances[name][2], f"net {net} is read by {name}/{pin} "
                                                                         "but never driven")
            if source[0] == "cell" and source[1] in design.gates:
                count += 1
                readers[source[1]].append(name)
        waiting[name] = count
        if not count:
            ready.append(name)
    done = 0
    while ready:
        name = ready.popleft()
        done += 1
        cell = design.masters[name]
        connections = design.gates[name]
        nets = [connections[pin] for pin in cell.inputs]
        values = [value[net] for net in nets]
        for pin in cell.outputs:
            net = connections.get(pin)
            if net is None:
                continue
            value[net] = cell.functions[pin](MASK, *values)
            shape = cell.shapes[pin]
            if shape == "buffer":
                structure[net] = structure[nets[0]]
            elif shape == "inverter" and structure[nets[0]] in inverse:
                structure[net] = inverse[structure[nets[0]]]
            elif shape == "inverter":
                structure[net] = shared.structure(("not", structure[nets[0]]))
                inverse[structure[net]] = structure[nets[0]]
            else:
                structure[net] = shared.structure((shape, tuple(structure[input_net] for input_net in nets)))
            bits = 0
            for input_net in nets:
                bits |= support[input_net]
            support[net] = bits
            depth[net] = 1 + max((depth[input_net] for input_net in nets), default=0)
        for reader in readers[name]:
            waiting[reader] -= 1
            if not waiting[reader]:
                ready.append(reader)
    if done != len(design.gates):
        stuck = sorted(name for name, count in waiting.items() if count)
        raise ReadError(f"{design.path}: combinational loop through {len(stuck)} gates, "
                        f"{stuck[0]} (line {design.lines[stuck[0]]}) among them")
    for kind in (design.registers, design.macros):
        for name, connections in kind.items():
            for pin in design.masters[name].inputs:
                if connections[pin] not in value:
                    design.netlist.fail(design.netlist.instances[name][2],
                                        f"net {connections[pin]} is read by {name}/{pin} but never driven")
    design.value = value
    design.structure = structure
    design.support = support
    design.depth = depth
    design.shared = shared


def quiet(pattern):
    ones = pattern.bit_count()
    return ones < QUIET or PATTERNS - ones < QUIET


def truth_table(design, net, patterns, mask, known):
    """Value of a net with its leaves driven by patterns (support bit -> pattern). Values are kept in
    known by structure, so that the other netlist's cone takes what the two share."""
    structure = design.structure
    stack = [net]
    while stack:
        top = stack[-1]
        if structure[top] in known:
            stack.pop()
            continue
        if top in design.forms:
            bit, function = design.forms[top]
            if not bit:
                known[structure[top]] = design.value[top] & mask
            else:
                known[structure[top]] = function(mask, patterns[bit]) if function else patterns[bit]
            stack.pop()
            continue
        _, instance, pin = design.driver[top]
        cell = design.masters[instance]
        inputs = [design.gates[instance][name] for name in cell.inputs]
        waiting = [input_net for input_net in inputs if structure[input_net] not in known]
        if waiting:
            stack.extend(waiting)
            continue
        known[structure[top]] = cell.functions[pin](mask, *(known[structure[input_net]] for input_net in inputs))
        stack.pop()
    return known[structure[net]]


TABLES = {}


def table_patterns(count):
    """Pattern of each of count leaves over all their combinations: leaf i is bit i of the index."""
    if count not in TABLES:
        size = 1 << count
        patterns = []
        for index in range(count):
            half = 1 << index
            pattern = ((1 << half) - 1) << half
            width = 2 * half
            while width < size:
                pattern |= pattern << width
                width *= 2
            patterns.append(pattern)
        TABLES[count] = patterns
    return TABLES[count]


def full_patterns(leaves):
    """Patterns over every combination of the leaves in a support, and the mask of one table."""
    bits = []
    while leaves:
        lowest = leaves & -leaves
        bits.append(lowest)
        leaves ^= lowest
    return dict(zip(bits, table_patterns(len(bits)))), (1 << (1 << len(bits))) - 1


# A changed register pin may differ from its old function in a few dozen patterns only (those that read a
# new address, say), too few to trust a rectification on. Focused patterns start from those patterns and
# flip each leaf rarely, one time in 8 in the lower half and one in 32 in the upper.
FOCUS_SEEDS = 64
LOWER = (1 << PATTERNS // 2) - 1
FLIPS = {}


def flips(bit):
    if bit not in FLIPS:
        words = random_words(f"{SEED}|flip|{bit}", 5, PATTERNS)
        rare = words[0] & words[1] & words[2]
        FLIPS[bit] = (rare & LOWER) | (rare & words[3] & words[4] & (MASK ^ LOWER))
    return FLIPS[bit]


def focused_patterns(shared, support, change):
    """Leaf patterns (support bit -> pattern) around the patterns in which change is set."""
    seeds = []
    while change:
        lowest = change & -change
        seeds.append(lowest.bit_length() - 1)
        change ^= lowest
    seeds = seeds[::max(1, len(seeds) // FOCUS_SEEDS)][:FOCUS_SEEDS] or [0]
    count = len(seeds)
    every = ((1 << count * (PATTERNS // count + 1)) - 1) // ((1 << count) - 1) & MASK
    slots = [every << index & MASK for index in range(count)]
    patterns = {}
    while support:
        bit = support & -support
        support ^= bit
        pattern = shared.by_bit[bit]
        base = 0
        for seed, slot in zip(seeds, slots):
            if pattern >> seed & 1:
                base |= slot
        patterns[bit] = base ^ flips(bit)
    return patterns


def exactly_equal(old, old_net, new, new_net):
    """Both nets over every combination of their leaves, which must be at most EXACT."""
    patterns, mask = full_patterns(old.support[old_net] | new.support[new_net])
    known = {}
    return truth_table(old, old_net, patterns, mask, known) == truth_table(new, new_net, patterns, mask, known)


def compare_nets(old, old_net, new, new_net):
    """'same' (proven), 'simulated' (signatures agree), 'differs', or 'unproven'."""
    if old.structure[old_net] == new.structure[new_net]:
        return "same"
    if old.value[old_net] != new.value[new_net]:
        return "differs"
    if (old.support[old_net] | new.support[new_net]).bit_count() <= EXACT:
        return "same" if exactly_equal(old, old_net, new, new_net) else "differs"
    if old.support[old_net] == new.support[new_net] and not quiet(new.value[new_net]):
        return "simulated"
    return "unproven"


# Patch

# Gates that rebuild a changed register pin from its old net and one net of its new cone, with the role of
# each input. The inverted forms take the new net in the polarity that the cone holds it in.
SMALL_FORMS = (
    ("or", "sg13g2_or2_1", {"A": "old", "B": "new"}),
    ("or", "sg13g2_nand2b_1", {"A_N": "old", "B": "new"}),
    ("and", "sg13g2_and2_1", {"A": "old", "B": "new"}),
    ("and", "sg13g2_nor2b_1", {"B_N": "old", "A": "new"}),
)
MUX_FORMS = (
    ("mux", "sg13g2_mux2_1", {"A0": "old", "A1": "new", "S": "select"}),
    ("mux", "sg13g2_mux2_1", {"A1": "old", "A0": "new", "S": "select"}),
)

# Candidates are proven cheapest first, and only this many of them for one pin.
TRIALS = 12


class Patch:
    def __init__(self, old, new, library, layout_nets=None):
        self.old = old
        self.new = new
        self.library = library
        self.layout_nets = layout_nets
        self.leaves = []
        self.nets = []
        self.cells = []
        self.connections = []
        self.moves = []
        self.names = {}
        self.seen = set()
        self.queue = deque()
        self.errors = []
        self.reused = 0
        self.simulated = 0
        self.used = set()
        self.matches = {}
        self.copied = set()
        self.rectified = []
        self.refused = 0
        self.whole = []

        # loads of the old nets, as the patch changes them
        self.loads = Counter()
        for kind in (old.gates, old.registers, old.macros):
            for instance, connections in kind.items():
                for pin in old.masters[instance].inputs:
                    self.loads[connections[pin]] += 1
        self.kept_nets = set(old.output_nets.values())

        # old nets by structure and by signature, the shallowest first
        self.by_structure = {}
        self.by_signature = {}
        for net in sorted(old.value, key=lambda net: (old.depth[net], net)):
            if net.startswith("const ") or not old.support[net] or not self.available(net):
                continue
            self.by_structure.setdefault(old.structure[net], net)
            self.by_signature.setdefault(old.value[net], []).append(net)

    def available(self, old_net):
        # the physical flow drops some gate outputs (inverter pairs, say), and those cannot be reused
        source = self.old.driver[old_net]
        return (self.layout_nets is None or source[0] != "cell" or source[1] not in self.old.gates
                or old_net in self.layout_nets)

    def claim(self, name, kind):
        if name in self.used:
            self.errors.append(f"patch name {name} is used twice")
        self.used.add(name)
        if kind == "net" and name in self.old.nets:
            self.errors.append(f"new net {name} clashes with a net of the old netlist")
        if kind == "cell" and name in self.old.instances:
            self.errors.append(f"new cell {name} clashes with an instance of the old netlist")
        return name

    def created_net(self, net, name=None):
        if net not in self.names:
            self.names[net] = self.claim(name or "eco_" + net, "net")
            self.nets.append(f"net {self.names[net]}")
        return self.names[net]

    def leaf(self, net, *where, name=None):
        name = self.claim(name or "eco_" + net.replace("const ", "const"), "leaf")
        self.names[net] = name
        self.leaves.append(" ".join(("leaf", name) + where))
        return name

    def old_leaf(self, net, old_net, name=None):
        source = self.old.driver[old_net]
        if source[0] == "port":
            return self.leaf(net, "port", source[1], name=name)
        instance, pin = source[1], source[2]
        if instance in self.old.registers:
            return self.leaf(net, "reg", instance, pin, name=name)
        if instance in self.old.macros:
            return self.leaf(net, "macro", instance, pin, name=name)
        self.reused += 1
        self.loads[old_net] += 1
        return self.leaf(net, "old", old_net, name=name)

    def match(self, net):
        """The old net that a new net can be taken from, and how that was found."""
        if net not in self.matches:
            found = self.by_structure.get(self.new.structure[net])
            verdict = "same"
            if found is None:
                verdict = None
                # a few of the shallowest, because a nearly constant signature is shared by many functions
                for old_net in self.by_signature.get(self.new.value[net], [])[:8]:
                    verdict = compare_nets(self.old, old_net, self.new, net)
                    if verdict in ("same", "simulated"):
                        found = old_net
                        break
            self.matches[net] = (found, verdict)
        return self.matches[net]

    def through(self, net):
        """The net behind buffers and pairs of inverters. They are not copied, because repair buffers the new
        nets anew."""
        new = self.new
        while True:
            source = new.driver[net]
            if source[0] != "cell" or source[1] not in new.gates:
                return net
            cell = new.masters[source[1]]
            shape = cell.shapes[source[2]]
            before = new.gates[source[1]][cell.inputs[0]] if cell.inputs else None
            if shape == "buffer":
                net = before
                continue
            if shape != "inverter":
                return net
            inner = new.driver[before]
            if inner[0] != "cell" or inner[1] not in new.gates:
                return net
            inner_cell = new.masters[inner[1]]
            if inner_cell.shapes[inner[2]] != "inverter":
                return net
            net = new.gates[inner[1]][inner_cell.inputs[0]]

    def wanted(self, net):
        net = self.through(net)
        if net not in self.seen:
            self.seen.add(net)
            self.queue.append(net)
        return net

    def copied_gate(self, net):
        """The gate that resolve would copy for a net, or None."""
        if net in self.names or not self.new.support[net] or self.match(net)[0] is not None:
            return None
        source = self.new.driver[net]
        if source[0] != "cell" or source[1] not in self.new.gates:
            return None
        return source[1]

    def resolve(self):
        new = self.new
        while self.queue:
            net = self.queue.popleft()
            if net in self.names:
                continue
            if not new.support[net]:
                self.leaf(net, "const", str(new.value[net] & 1))
                continue
            old_net, verdict = self.match(net)
            if old_net is not None:
                self.simulated += verdict == "simulated"
                self.old_leaf(net, old_net)
                continue
            source = new.driver[net]
            if source[0] == "port":
                self.errors.append(f"input {source[1]} is read by new logic but missing from the old netlist")
                self.leaf(net, "port", source[1])
                continue
            _, instance, pin = source
            if instance in new.registers:
                if instance in self.old.registers:
                    self.errors.append(f"new logic reads {instance}/{pin}, which the old netlist leaves unconnected")
                    self.leaf(net, "reg", instance, pin)
                else:
                    self.created_net(net)
                continue
            if instance in new.macros:
                self.errors.append(f"new logic reads {instance}/{pin}, which the old netlist leaves unconnected")
                self.leaf(net, "macro", instance, pin)
                continue
            self.copy_gate(instance)

    def copy_gate(self, instance):
        cell = self.new.masters[instance]
        name = self.claim("eco_" + instance, "cell")
        self.cells.append((name, cell.name))
        self.copied.add(instance)
        connections = self.new.gates[instance]
        for pin in cell.outputs:
            net = connections.get(pin)
            if net is not None and net not in self.names:
                self.created_net(net)
                self.connections.append((name, pin, net))
        for pin in cell.inputs:
            self.connections.append((name, pin, self.wanted(connections[pin])))

    def add_register(self, instance):
        cell = self.new.masters[instance]
        self.claim(instance, "cell")
        self.cells.append((instance, cell.name))
        connections = self.new.registers[instance]
        for pin in cell.outputs:
            net = connections.get(pin)
            if net is not None:
                self.created_net(net)
                self.connections.append((instance, pin, net))
        for pin in cell.inputs:
            self.connections.append((instance, pin, self.wanted(connections[pin])))

    def move(self, instance, pin):
        self.whole.append((instance, pin))
        self.loads[self.old.registers[instance][pin]] -= 1
        self.moves.append((instance, pin, self.wanted(self.new.registers[instance][pin])))

    def freed(self, nets, losing=True):
        """Old gates that drive nothing once each of the nets loses one more load (or none), swept back from
        them as the ECO script does."""
        old = self.old
        lost = Counter(nets) if losing else Counter()
        stack = list(nets)
        dead = set()
        while stack:
            net = stack.pop()
            if self.loads[net] > lost[net] or net in self.kept_nets:
                continue
            source = old.driver.get(net, ("none",))
            if source[0] != "cell" or source[1] not in old.gates or source[1] in dead:
                continue
            connections = old.gates[source[1]]
            cell = old.masters[source[1]]
            if any(self.loads[connections[pin]] > lost[connections[pin]] or connections[pin] in self.kept_nets
                   for pin in cell.outputs if pin in connections):
                continue
            dead.add(source[1])
            for pin in cell.inputs:
                lost[connections[pin]] += 1
                stack.append(connections[pin])
        return dead

    # Rectification

    def cost(self, net, known):
        """Gates that a copy of the net adds to the patch, as a set; known keeps the sets of its cone."""
        net = self.through(net)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in known:
                stack.pop()
                continue
            gate = self.copied_gate(top)
            if gate is None:
                known[top] = frozenset()
                stack.pop()
                continue
            cell = self.new.masters[gate]
            inputs = [self.through(self.new.gates[gate][pin]) for pin in cell.inputs]
            waiting = [input_net for input_net in inputs if input_net not in known]
            if waiting:
                stack.extend(waiting)
                continue
            known[top] = frozenset((gate,)).union(*(known[input_net] for input_net in inputs))
            stack.pop()
        return known[net]

    def reread(self, net):
        """Old nets that a copy of the net's cone would take as leaves."""
        found = set()
        seen = set()
        stack = [self.through(net)]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            gate = self.copied_gate(top)
            if gate is not None:
                cell = self.new.masters[gate]
                stack.extend(self.through(self.new.gates[gate][pin]) for pin in cell.inputs)
            elif top not in self.names and self.new.support[top] and self.match(top)[0] is not None:
                found.add(self.match(top)[0])
        return found

    def cone(self, net):
        new = self.new
        found = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in found:
                continue
            found.add(top)
            source = new.driver[top]
            if source[0] == "cell" and source[1] in new.gates:
                stack.extend(new.gates[source[1]][pin] for pin in new.masters[source[1]].inputs)
        return {self.through(item) for item in found if new.support[item]}

    def form_cell(self, master, roles):
        cell = self.library.get(master)
        if cell is None or cell.kind != "gate" or set(cell.inputs) != set(roles) or len(cell.outputs) != 1:
            return None
        return cell

    def candidates(self, old_net, new_net, limit, known):
        """Rectifications that the signatures allow and that copy at most limit cells with the gate, cheapest
        first, as (cells, order, new net, select, form, master, roles), and the signatures over the ordinary
        and the focused patterns."""
        new = self.new
        change = self.old.value[old_net] ^ new.value[new_net]
        patterns = focused_patterns(new.shared, self.old.support[old_net] | new.support[new_net], change)
        focus = {}

        def signature(design, net):
            return design.value[net] | truth_table(design, net, patterns, MASK, focus) << PATTERNS

        cone = sorted(net for net in self.cone(new_net) if net != self.through(new_net))
        costs = {net: self.cost(net, known) for net in cone}
        signatures = {net: signature(new, net) for net in cone}
        signatures[new_net] = target = signature(new, new_net)
        signatures[old_net, "old"] = before = signature(self.old, old_net)
        change = target ^ before
        values = {"old": before}
        found = []

        for order, (form, master, roles) in enumerate(SMALL_FORMS):
            cell = self.form_cell(master, roles)
            if cell is None:
                continue
            evaluate = cell.functions[cell.outputs[0]]
            for net in cone:
                if len(costs[net]) + 1 > limit:
                    continue
                values["new"] = signatures[net]
                if evaluate(BOTH, *(values[roles[pin]] for pin in cell.inputs)) == target:
                    found.append((len(costs[net]), order, net, "", form, master, roles))

        # the select must be active wherever the old and the new function differ
        for order, (form, master, roles) in enumerate(MUX_FORMS, len(SMALL_FORMS)):
            cell = self.form_cell(master, roles)
            if cell is None:
                continue
            for select in cone:
                active = signatures[select] if roles["A1"] == "new" else signatures[select] ^ BOTH
                if change & active != change or len(costs[select]) + 1 > limit:
                    continue
                for net in cone:
                    if net == select or (signatures[net] ^ target) & active:
                        continue
                    cells = len(costs[select] | costs[net])
                    if cells + 1 <= limit:
                        found.append((cells, order, net, select, form, master, roles))
        found.sort(key=lambda item: item[:4])
        return found, signatures

    def prove(self, old_net, new_net, cell, roles, nets, signatures):
        """'same', 'simulated', 'differs' or 'unproven' for the gate against the new function. Up to EXACT
        leaves it is compared over all their combinations, beyond on the ordinary and the focused patterns,
        which must hold the same leaves, a signature that is not nearly constant, and at least QUIET focused
        patterns in which the old and the new function differ."""
        old, new = self.old, self.new
        evaluate = cell.functions[cell.outputs[0]]
        inputs = old.support[old_net]
        for net in nets.values():
            inputs |= new.support[net]
        if (inputs | new.support[new_net]).bit_count() <= EXACT:
            patterns, mask = full_patterns(inputs | new.support[new_net])
            known = {}
            values = {"old": truth_table(old, old_net, patterns, mask, known)}
            for role, net in nets.items():
                values[role] = truth_table(new, net, patterns, mask, known)
            result = evaluate(mask, *(values[roles[pin]] for pin in cell.inputs))
            return "same" if result == truth_table(new, new_net, patterns, mask, known) else "differs"
        values = {"old": signatures[old_net, "old"]}
        values.update((role, signatures[net]) for role, net in nets.items())
        target = signatures[new_net]
        if evaluate(BOTH, *(values[roles[pin]] for pin in cell.inputs)) != target:
            return "differs"
        focused_change = (target ^ values["old"]) >> PATTERNS
        if inputs == new.support[new_net] and not quiet(new.value[new_net]) and focused_change.bit_count() >= QUIET:
            return "simulated"
        return "unproven"

    def rectify(self, instance, pin):
        """Rebuilds a changed pin from its old net and a little new logic when that adds no more cells than a
        copy of the pin's whole cone less the old gates that the copy leaves dead. True if it did."""
        old_net = self.old.registers[instance][pin]
        new_net = self.new.registers[instance][pin]
        if not self.old.support[old_net] or not self.available(old_net):
            return False
        # the copy of the whole cone would read some old nets of the old cone, and those stay
        known = {}
        reread = self.reread(new_net)
        for net in reread:
            self.loads[net] += 1
        freed = len(self.freed([old_net]))
        for net in reread:
            self.loads[net] -= 1

        # on a tie the copy wins unless it would remove old gates
        limit = len(self.cost(new_net, known)) - freed - (0 if freed else 1)
        found, signatures = self.candidates(old_net, new_net, limit, known)
        for cells, _, net, select, form, master, roles in found[:TRIALS]:
            cell = self.library[master]
            nets = {"new": net, "select": select} if select else {"new": net}
            verdict = self.prove(old_net, new_net, cell, roles, nets, signatures)
            if verdict in ("same", "simulated"):
                break
            self.refused += 1
        else:
            return False

        index = len(self.rectified)
        name = self.claim(f"eco_rectify_{index}", "cell")
        output = ("rectify", index)
        self.created_net(output, f"eco_rectify_{index}_out")
        self.cells.append((name, master))
        self.connections.append((name, cell.outputs[0], output))
        for gate_pin in cell.inputs:
            role = roles[gate_pin]
            if role == "old":
                self.connections.append((name, gate_pin, self.old_net_leaf(old_net)))
            else:
                self.connections.append((name, gate_pin, self.wanted(nets[role])))
        self.moves.append((instance, pin, output))
        self.rectified.append((name, instance, pin, form, master, verdict, cells))
        return True

    def old_net_leaf(self, old_net):
        key = ("old", old_net)
        if key not in self.names:
            self.old_leaf(key, old_net, name=f"eco_old_{old_net}")
        return key

    def left_dead(self):
        return self.freed([self.old.registers[instance][pin] for instance, pin in self.whole], losing=False)

    def lines(self):
        lines = self.leaves + self.nets
        lines += [f"cell {name} {master}" for name, master in self.cells]
        lines += [f"conn {cell} {pin} {self.names[net]}" for cell, pin, net in self.connections]
        lines += [f"move {cell} {pin} {self.names[net]}" for cell, pin, net in self.moves]
        return lines


# Comparison

def compare(old, new, library, layout=None, copy_unproven=False):
    errors = []
    if old.top != new.top:
        errors.append(f"the top modules differ: {old.top} and {new.top}")
    for kind, old_bits, new_bits in (("input", old.inputs, new.inputs), ("output", old.outputs, new.outputs)):
        for bit in sorted(set(old_bits) ^ set(new_bits)):
            errors.append(f"{kind} {bit} is only in the {'old' if bit in old_bits else 'new'} netlist")
    for name in sorted(set(old.macros) ^ set(new.macros)):
        errors.append(f"macro {name} is only in the {'old' if name in old.macros else 'new'} netlist")

    layout_nets = None
    if layout is not None:
        layout_nets = {bit for name in layout.ranges for bit in layout.bits_of(name, 0)}
    patch = Patch(old, new, library, layout_nets)
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    changed = {}
    kept = {}
    simulated = 0
    for name in sorted(set(old.registers) & set(new.registers)):
        old_cell = old.masters[name]
        new_cell = new.masters[name]
        if old_cell.behaviour != new_cell.behaviour:
            errors.append(f"register {name} changes from {old_cell.name} to {new_cell.name}")
            continue
        pins = []
        for pin in new_cell.inputs:
            verdict = compare_nets(old, old.registers[name][pin], new, new.registers[name][pin])
            simulated += verdict == "simulated"
            if verdict == "differs" or (verdict == "unproven" and copy_unproven):
                pins.append((pin, verdict))
            elif verdict == "unproven":
                kept.setdefault(name, []).append(pin)
        if pins:
            changed[name] = pins

    # whole cones first, so that the rectifications count the cells that those copy already
    for name in added:
        patch.add_register(name)
    rectifiable = []
    for name, pins in changed.items():
        for pin, verdict in pins:
            if verdict == "differs" and pin in new.masters[name].data_pins:
                rectifiable.append((name, pin))
            else:
                patch.move(name, pin)
    patch.resolve()
    for name, pin in rectifiable:
        if not patch.rectify(name, pin):
            patch.move(name, pin)
        patch.resolve()

    errors += patch.errors
    if layout is not None:
        for line in patch.leaves:
            words = line.split()
            if words[2] in ("reg", "macro") and words[3] not in layout.instances:
                errors.append(f"{words[3]} is not in the layout netlist")
        for instance in sorted({instance for instance, _, _ in patch.moves} - set(layout.instances)):
            errors.append(f"{instance} is not in the layout netlist")

    # outputs and macro inputs are not registers, so a difference there is beyond the ECO
    for bit in new.outputs:
        if bit in old.output_nets:
            verdict = compare_nets(old, old.output_nets[bit], new, new.output_nets[bit])
            simulated += verdict == "simulated"
            if verdict in ("differs", "unproven"):
                errors.append(f"output {bit} {verdict}")
    for name in sorted(set(old.macros) & set(new.macros)):
        if old.masters[name].name != new.masters[name].name:
            errors.append(f"macro {name} changes from {old.masters[name].name} to {new.masters[name].name}")
            continue
        for pin in new.masters[name].inputs:
            verdict = compare_nets(old, old.macros[name][pin], new, new.macros[name][pin])
            simulated += verdict == "simulated"
            if verdict in ("differs", "unproven"):
                errors.append(f"macro input {name}/{pin} {verdict}")
    patch.simulated += simulated
    return added, removed, changed, kept, patch, errors


def write_report(path, old, new, added, removed, changed, kept, patch, errors):
    small = sum(1 for item in patch.rectified if item[3] != "mux")
    dead = len(patch.left_dead())
    rows = [
        ("registers in the old netlist", len(old.registers)),
        ("registers in the new netlist", len(new.registers)),
        ("new registers", len(added)),
        ("changed registers", len(changed)),
        ("kept registers", len(kept)),
        ("removed registers", len(removed)),
        ("pins on a copy of their cone", len(patch.whole)),
        ("pins rectified by OR or AND", small),
        ("pins rectified by a multiplexer", len(patch.rectified) - small),
        ("rectified by simulation alone", sum(1 for item in patch.rectified if item[5] == "simulated")),
        ("candidates refused by the proof", patch.refused),
        ("cells to copy", len(patch.copied)),
        ("rectifying gates", len(patch.rectified)),
        ("old gates left dead, estimated", dead),
        ("net cell change, estimated", len(added) + len(patch.copied) + len(patch.rectified) - dead),
        ("old nets reused", patch.reused),
        ("leaves", len(patch.leaves)),
        ("matches by simulation alone", patch.simulated),
        ("errors", len(errors)),
    ]
    lines = [f"Register comparison of {old.path} (old) and {new.path} (new)", "",
             f"{'item':32} count"]
    lines += [f"{label:32} {count}" for label, count in rows]
    lines += ["", f"Nets with at most {EXACT} leaves are compared over every combination of them. Wider "
                  f"nets match on their {PATTERNS} random patterns alone, and only if they have the same leaves "
                  "and the signature is not nearly constant, so an equivalence check of the patched database "
                  "must follow."]
    lines += ["", "A changed D pin is rebuilt from its old net by one OR, AND or multiplexer gate fed by nets of its "
                  "new cone where that adds fewer cells than a copy of the whole cone less the old gates that the "
                  "copy would leave dead, or as many if it keeps old gates in place. The gate is proven by the "
                  "same rule, and a wide cone must also agree on patterns focused around those in which the old "
                  "and the new function differ."]
    unproven = sum(1 for pins in changed.values() for _, verdict in pins if verdict == "unproven")
    if unproven:
        lines += ["", f"{unproven} pins marked (unproven) are counted as changed. Their signatures agree, but "
                      "their leaves differ or their signatures are nearly constant."]

    def section(title, items):
        lines.extend(["", title])
        lines.extend(f"  {item}" for item in items or ["none"])

    how = {(instance, pin): f"{pin}({master}, {cells} cells{', simulated' if verdict == 'simulated' else ''})"
           for _, instance, pin, _, master, verdict, cells in patch.rectified}

    def pin_text(name, pin, verdict):
        if (name, pin) in how:
            return how[(name, pin)]
        return pin if verdict == "differs" else f"{pin}(unproven)"

    section("New registers", [f"{name:60} {new.masters[name].name}" for name in added])
    section("Changed registers", [f"{name:60} " + " ".join(pin_text(name, pin, verdict) for pin, verdict in pins)
                                  for name, pins in changed.items()])
    section("Kept registers (signatures agree, proof left to the equivalence check of the ECO'd netlist)",
            [f"{name:60} " + " ".join(pins) for name, pins in kept.items()])
    section("Removed registers", [f"{name:60} {old.masters[name].name}" for name in removed])
    gates = {item[0] for item in patch.rectified}
    section("Cells to copy", [f"{name:60} {master}" for name, master in patch.cells
                              if name not in added and name not in gates])
    section("Rectifying gates", [f"{name:60} {master:16} {form:4} {instance}/{pin}"
                                 for name, instance, pin, form, master, _, _ in patch.rectified])
    if errors:
        section("Errors", errors)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compares two netlists register by register and writes "
                                                 "the ECO's cone copy.")
    parser.add_argument("old", help="netlist of the released design")
    parser.add_argument("new", help="netlist of the patched design")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, repeated as needed")
    parser.add_argument("--out", required=True, help="folder for registers.txt and patch.txt")
    parser.add_argument("--layout", help="netlist of the database that the patch will edit; old nets that "
                                         "it lacks are not reused")
    parser.add_argument("--copy-unproven", action="store_true",
                        help="copy the cones of pins whose signatures agree without a proof, instead of "
                             "keeping them")
    args = parser.parse_args()
    start = time.time()

    try:
        cells = read_cells(args.liberty)
        shared = Shared()
        old = Design(Netlist(args.old), cells)
        new = Design(Netlist(args.new), cells)
        simulate(old, shared)
        simulate(new, shared)
        layout = Netlist(args.layout) if args.layout else None
    except ReadError as error:
        print(f"eco_compare: ERROR {error}")
        return 2

    added, removed, changed, kept, patch, errors = compare(old, new, cells, layout, args.copy_unproven)
    os.makedirs(args.out, exist_ok=True)
    write_report(os.path.join(args.out, "registers.txt"), old, new, added, removed, changed, kept, patch, errors)
    patch_path = os.path.join(args.out, "patch.txt")
    if errors:
        # a stale patch must not survive a failed comparison
        if os.path.exists(patch_path):
            os.remove(patch_path)
        for error in errors:
            print(f"eco_compare: ERROR {error}")
    else:
        with open(patch_path, "w") as handle:
            handle.writelines(line + "\n" for line in patch.lines())
    print(f"eco_compare: {len(added)} new, {len(changed)} changed, {len(kept)} kept, {len(removed)} removed "
          f"registers of {len(new.registers)}, {len(patch.copied)} cells to copy, {len(patch.rectified)} pins "
          f"rectified, {patch.refused} candidates refused, {len(errors)} errors ({time.time() - start:.1f} s)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
