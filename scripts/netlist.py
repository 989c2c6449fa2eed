"""Reader of a flat gate-level Verilog netlist, with pin directions from the cells' LEF."""
import os
import re

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEFS = [
    f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
]

FLOP = re.compile(r"sg13g2_s?df")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<symbol>[()\[\]{}.,;:=])",
    re.S,
)


class NetlistError(Exception):
    pass


def pin_directions(paths=LEFS):
    """Direction of every pin of every macro in the LEF files: {cell: {pin: 'INPUT'|'OUTPUT'|'INOUT'}}."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"LEF not found: {path}")
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    cells[cell] = {}
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin:
                    cells[cell][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                    cell = pin = None
    return cells


def tokens(text):
    position = 0
    for found in TOKEN.finditer(text):
        if found.start() != position:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = found.end()
        kind = found.lastgroup
        if kind == "escaped":
            yield "name", found.group()[1:]
        elif kind:
            yield kind, found.group()
    if position != len(text):
        raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")


class Netlist:
    """Cells, their pin connections by bit, and each net's driver."""

    def __init__(self, path, directions=None):
        self.directions = directions if directions is not None else pin_directions()
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.aliases = {}
        self.top = None
        if not os.path.isfile(path):
            raise NetlistError(f"netlist not found: {path}")
        with open(path) as handle:
            text = handle.read()
        self._parse(list(tokens(text)))
        self._connect()

    # statements
    def _parse(self, items):
        statement = []
        for kind, value in items:
            if kind == "name" and value == "endmodule" and not statement:
                if self.top is None:
                    raise NetlistError("endmodule without module")
                continue
            if value == ";" and kind == "symbol":
                self._statement(statement)
                statement = []
            else:
                statement.append((kind, value))
        if statement:
            raise NetlistError(f"statement without end: {' '.join(v for _, v in statement[:12])}")
        if self.top is None:
            raise NetlistError("no module")

    def _statement(self, items):
        head = items[0][1] if items else ""
        if head == "module":
            if self.top is not None:
                raise NetlistError("more than one module: the netlist must be flat")
            self.top = items[1][1]
        elif head in ("input", "output", "inout", "wire"):
            self._declaration(head, items[1:])
        elif head == "assign":
            self._assign(items[1:])
        elif len(items) >= 3 and items[0][0] == "name" and items[1][0] == "name" and items[2][1] == "(":
            self._instance(items)
        else:
            raise NetlistError(f"unparsed statement: {' '.join(v for _, v in items[:12])}")

    def _declaration(self, kind, items):
        bits = None
        if items and items[0][1] == "[":
            if len(items) < 5 or items[2][1] != ":" or items[4][1] != "]":
                raise NetlistError(f"unparsed range in {kind}: {' '.join(v for _, v in items[:8])}")
            bits = (int(items[1][1]), int(items[3][1]))
            items = items[5:]
        for kind_item, value in items:
            if kind_item == "symbol" and value == ",":
                continue
            if kind_item != "name":
                raise NetlistError(f"unparsed {kind} declaration near {value}")
            if bits:
                self.ranges[value] = bits
            if kind == "input":
                self.inputs.add(value)
            elif kind == "output":
                self.outputs.add(value)
            elif kind == "inout":
                raise NetlistError(f"inout port {value}")

    def _assign(self, items):
        split = [index for index, (kind, value) in enumerate(items) if value == "="]
        if len(split) != 1:
            raise NetlistError(f"unparsed assign: {' '.join(v for _, v in items)}")
        left = self._bits(items[:split[0]])
        right = self._bits(items[split[0] + 1:])
        if len(left) != len(right):
            raise NetlistError(f"assign of unequal widths: {' '.join(v for _, v in items)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def _instance(self, items):
        cell, name = items[0][1], items[1][1]
        if cell not in self.directions:
            raise NetlistError(f"cell {cell} of {name} is not in the LEF")
        if items[-1][1] != ")":
            raise NetlistError(f"unparsed instance {name}")
        body = items[3:-1]
        pins = {}
        index = 0
        while index < len(body):
            kind, value = body[index]
            if value == ",":
                index += 1
                continue
            if value != "." or index + 2 >= len(body) or body[index + 2][1] != "(":
                raise NetlistError(f"unparsed connection of {name} near {value}: only named pins are read")
            pin = body[index + 1][1]
            depth, end = 0, index + 2
            while True:
                if body[end][1] == "(":
                    depth += 1
                elif body[end][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
                if end >= len(body):
                    raise NetlistError(f"unbalanced connection of {name}.{pin}")
            if pin not in self.directions[cell] and f"{pin}[0]" not in self.directions[cell]:
                raise NetlistError(f"{name}: cell {cell} has no pin {pin}")
            pins[pin] = self._bits(body[index + 3:end])
            index = end + 1
        if name in self.cells:
            raise NetlistError(f"instance {name} twice")
        self.cells[name] = (cell, pins)

    def _bits(self, items):
        """Bit names of an expression: a net, a bit or part select, a constant, or a concatenation."""
        if not items:
            return []
        if items[0][1] == "{":
            if items[-1][1] != "}":
                raise NetlistError(f"unparsed concatenation: {' '.join(v for _, v in items[:12])}")
            bits, part, depth = [], [], 0
            for item in items[1:-1]:
                if item[1] in "{[":
                    depth += 1
                elif item[1] in "}]":
                    depth -= 1
                if item[1] == "," and depth == 0:
                    bits += self._bits(part)
                    part = []
                else:
                    part.append(item)
            return bits + self._bits(part)
        kind, value = items[0]
        if kind == "number":
            return self._constant(value)
        if kind != "name":
            raise NetlistError(f"unparsed expression: {' '.join(v for _, v in items)}")
        if len(items) == 1:
            if value in self.ranges:
                high, low = self.ranges[value]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [value]
        if len(items) == 4 and items[1][1] == "[" and items[3][1] == "]":
            return [f"{value}[{int(items[2][1])}]"]
        if len(items) == 6 and items[1][1] == "[" and items[3][1] == ":" and items[5][1] == "]":
            high, low = int(items[2][1]), int(items[4][1])
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        raise NetlistError(f"unparsed expression: {' '.join(v for _, v in items)}")

    @staticmethod
    def _constant(text):
        if "'" not in text:
            raise NetlistError(f"unsized constant {text}")
        width, digits = text.split("'")
        digits = digits.lstrip("sS")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
        value = int(digits[1:].replace("_", ""), base)
        width = int(width)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]

    # connectivity
    def resolve(self, bit):
        seen = set()
        while bit in self.aliases:
            if bit in seen:
                raise NetlistError(f"assign loop at {bit}")
            seen.add(bit)
            bit = self.aliases[bit]
        return bit

    def _connect(self):
        for port in self.inputs:
            for bit in self._bits([("name", port)]):
                self.driver[bit] = ("port", port)
        for name, (cell, pins) in self.cells.items():
            for pin, bits in pins.items():
                direction = self.directions[cell].get(pin) or self.directions[cell][f"{pin}[0]"]
                for bit in bits:
                    bit = self.resolve(bit)
                    if direction == "OUTPUT":
                        if bit in self.driver:
                            raise NetlistError(f"net {bit} has two drivers: {self.driver[bit]} and {name}.{pin}")
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def pin_net(self, name, pin):
        bits = self.cells[name][1].get(pin)
        if bits is None:
            return None
        if len(bits) != 1:
            raise NetlistError(f"{name}.{pin} is not one bit")
        return self.resolve(bits[0])

    def flops(self):
        return sorted(name for name, (cell, _) in self.cells.items() if FLOP.match(cell))
