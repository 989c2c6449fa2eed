#!/usr/bin/env python3
"""Timing tables of the integration notes, read from the block's timing models and their session logs."""

import argparse
import math
import re
import sys
from pathlib import Path

CORNERS = [("slow_1p08V_125C", "slow"), ("typ_1p20V_25C", "typical"), ("fast_1p32V_m40C", "fast")]
CLOCKS = ["clk", "ring_clk"]
CLOCK_SLEW = 0.1
DATA_SLEW = 0.1

# Table variables and where we read them. None takes the smallest index. For the load of an output
# that is the pin's own capacitance, which timing counts into the net, so it is the load with nothing
# outside the block. Reading below it would extrapolate to a load that can't occur.
POINTS = {
    "related_pin_transition": CLOCK_SLEW,
    "constrained_pin_transition": DATA_SLEW,
    "input_net_transition": CLOCK_SLEW,
    "total_output_net_capacitance": None,
}

# port groups: label, clock, direction, pin names
GROUPS = [
    ("``smp_valid``, ``smp_h_*``, ``smp_v_*`` (setup, hold)", "clk", "input", r"smp_valid|smp_[hv]_.+"),
    ("``cfx_ready``", "clk", "input", r"cfx_ready"),
    ("``ring_in``, ``ring_frame``", "ring_clk", "input", r"ring_in|ring_frame"),
    ("``scan_in[0]`` to ``scan_in[6]``", "clk", "input", r"scan_in\[[0-6]\]"),
    ("``scan_in[7]``", "ring_clk", "input", r"scan_in\[7\]"),
    ("``dec_*`` (clock to output, latest, earliest)", "clk", "output", r"dec_.+"),
    ("``cfx_valid``, ``cfx_last``, ``cfx_data``", "clk", "output", r"cfx_valid|cfx_last|cfx_data\[\d+\]"),
    ("``ring_out``", "ring_clk", "output", r"ring_out"),
    ("``scan_out[0]`` to ``scan_out[6]``", "clk", "output", r"scan_out\[[0-6]\]"),
    ("``scan_out[7]``", "ring_clk", "output", r"scan_out\[7\]"),
]
RESETS = [("rst_n", "clk"), ("ring_rst_n", "ring_clk")]
RESET_CORNER = "slow_1p08V_125C"

LOG_SLACK = re.compile(r"^worst slack (max|min) (-?\d+\.\d+)$")
LOG_PERIOD = re.compile(r"^(\S+) least period (\d+\.\d+) ns with CRPR"
                        r"(?: at (clock|input) slew (\d+\.\d+) ns(?: on (\S+))?)?$")
# The model times its least period with each input pin in turn at its slowest edge (its
# max_transition, some 2.5 ns), and the timer with the sharp edges of the constraints. On the clock pin,
# CRPR takes the slower edge back where launch and capture share the first clock buffer, but not where
# their trees part at the port (17 ps at the fast corner of release 1.2.1). A slow data input that
# meets a register path at a shared gate slows that path too (6 ps on ring_clk in release 2.0.1). So
# the model may lie above the timer's figure, up to the larger of the timer's figures at the slowest
# clock edge and at the slowest edge of any one data input, and never below it. The session logs all
# three to 1 ps, and the model may sit one print step outside.
LOG_PERIOD_STEP = 0.001


class ModelError(Exception):
    pass


# liberty reader

TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s"(){}:;,]+', re.S)
PUNCTUATION = set("(){}:;,")


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(path):
    text = path.read_text().replace("\\\n", " \n")
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"{path}:{line}: unreadable text")
        token = match.group()
        if not (token[0].isspace() or token.startswith("/*")):
            tokens.append((token[1:-1] if token[0] == '"' else token, line, token[0] == '"'))
        line += token.count("\n")
        position = match.end()
    return tokens


def parse(path):
    tokens = tokenize(path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ModelError(f"{path}: ends inside a group")
        token, line, quoted = tokens[position]
        if expected is not None and (token != expected or quoted):
            raise ModelError(f"{path}:{line}: expected '{expected}', found '{token}'")
        position += 1
        return token, line, quoted

    def peek():
        if position >= len(tokens):
            raise ModelError(f"{path}: ends inside a group")
        token, _, quoted = tokens[position]
        return None if quoted else token

    def word():
        token, line, quoted = take()
        if not quoted and token in PUNCTUATION:
            raise ModelError(f"{path}:{line}: expected a name or value, found '{token}'")
        return token

    def statements(parent):
        while True:
            if position >= len(tokens):
                if parent.kind == "":
                    return
                raise ModelError(f"{path}: ends inside group {parent.kind}({parent.name()}) of line {parent.line}")
            if peek() == "}":
                if parent.kind == "":
                    raise ModelError(f"{path}:{tokens[position][1]}: '}}' outside any group")
                take()
                return
            name, line, _ = take()
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise ModelError(f"{path}:{line}: expected a statement, found '{name}'")
            token, _, _ = take()
            if token == ":":
                value = word()
                take(";")
                parent.attributes[name] = value
            elif token == "(":
                args = []
                while peek() != ")":
                    args.append(word())
                    if peek() == ",":
                        take()
                take(")")
                if peek() == "{":
                    take()
                    group = Group(name, args, line)
                    statements(group)
                    parent.groups.append(group)
                else:
                    take(";")
                    parent.complex.setdefault(name, []).append(args)
            else:
                raise ModelError(f"{path}:{line}: expected ':' or '(' after {name}, found '{token}'")

    top = Group("", [], 0)
    statements(top)
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1:
        raise ModelError(f"{path}: expected one library group, found {len(top.groups)} groups")
    return libraries[0]


# table lookup

def numbers(text, where):
    try:
        values = [float(field) for field in text.split(",")]
    except ValueError:
        values = []
    if not values or not all(math.isfinite(value) for value in values):
        raise ModelError(f"{where}: unparsable numbers '{text}'")
    return values


def interpolate(index, target, where):
    """Lower point and weight of the upper one, for a target inside the index."""
    if target is None:
        return 0, 0.0
    if len(index) == 1:
        if target != index[0]:
            raise ModelError(f"{where}: one-point index {index[0]} can't give {target}")
        return 0, 0.0
    if not index[0] <= target <= index[-1]:
        raise ModelError(f"{where}: {target} is outside the index {index[0]} to {index[-1]}")
    for lower in range(len(index) - 1):
        if index[lower] <= target <= index[lower + 1]:
            return lower, (target - index[lower]) / (index[lower + 1] - index[lower])


def lookup(table, templates, where):
    where = f"{where} {table.kind} (line {table.line})"
    values = [numbers(row, where) for args in table.complex.get("values", []) for row in args]
    if not values:
        raise ModelError(f"{where}: no values")
    template_name = table.name()
    if template_name == "scalar":
        if values != [[values[0][0]]]:
            raise ModelError(f"{where}: a scalar table holds {sum(map(len, values))} values")
        return values[0][0]
    if template_name not in templates:
        raise ModelError(f"{where}: no template {template_name}")
    template = templates[template_name]

    axes = []
    for number in (1, 2, 3):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        if variable not in POINTS:
            raise ModelError(f"{where}: no reading point for {variable}")
        index_args = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
        if not index_args or len(index_args[0]) != 1:
            raise ModelError(f"{where}: no index_{number}")
        index = numbers(index_args[0][0], where)
        if any(upper <= lower for lower, upper in zip(index, index[1:])):
            raise ModelError(f"{where}: index_{number} does not rise")
        axes.append((index, POINTS[variable]))
    if len(axes) not in (1, 2):
        raise ModelError(f"{where}: template {template_name} has {len(axes)} variables")

    if len(axes) == 1:
        rows, columns = 1, len(axes[0][0])
        axes = [([0.0], 0.0)] + axes
    else:
        rows, columns = len(axes[0][0]), len(axes[1][0])
    if len(values) != rows:
        raise ModelError(f"{where}: {len(values)} rows of values for {rows} index points")
    for row, entries in enumerate(values, 1):
        if len(entries) != columns:
            raise ModelError(f"{where}: row {row} holds {len(entries)} values for {columns} index points")

    (row, row_weight), (column, column_weight) = (interpolate(index, target, where) for index, target in axes)
    result = 0.0
    for row_step, row_share in ((0, 1 - row_weight), (1, row_weight)):
        for column_step, column_share in ((0, 1 - column_weight), (1, column_weight)):
            if row_share and column_share:
                result += row_share * column_share * values[row + row_step][column + column_step]
    return result


# one corner's model

def pins_of(cell):
    pins = {}
    for group in cell.groups:
        if group.kind in ("bus", "bundle"):
            if group.children("timing"):
                raise ModelError(f"{group.kind} {group.name()}: timing on the whole {group.kind}, not on its pins")
            members = group.children("pin")
        elif group.kind == "pin":
            members = [group]
        else:
            continue
        for pin in members:
            if pin.name() in pins:
                raise ModelError(f"pin {pin.name()} appears twice")
            pins[pin.name()] = pin
    return pins


def tables(arc, kinds, templates, where):
    found = [table for table in arc.groups if table.kind in kinds]
    if not found:
        raise ModelError(f"{where}: no {' or '.join(kinds)} table")
    return [lookup(table, templates, where) for table in found]


def arcs(pin, timing_type, clock=None):
    found = [arc for arc in pin.children("timing") if arc.attributes.get("timing_type") == timing_type]
    if not found:
        raise ModelError(f"{pin.name()}: no {timing_type} arc" + (f" to {clock}" if clock else ""))
    return found


def read_model(path):
    library = parse(path)
    try:
        return figures_of(library)
    except ModelError as error:
        raise ModelError(f"{path}: {error}")


def figures_of(library):
    templates = {template.name(): template for template in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ModelError(f"{len(cells)} cells, not one")
    pins = pins_of(cells[0])
    figures = {"tree": {}, "period": {}, "ports": [], "resets": {}}

    # clock trees, on the rising edge
    for clock in CLOCKS:
        if clock not in pins:
            raise ModelError(f"no clock pin {clock}")
        pin = pins[clock]
        earliest = [value for arc in arcs(pin, "min_clock_tree_path")
                    for value in tables(arc, ["cell_rise"], templates, f"{clock} min_clock_tree_path")]
        latest = [value for arc in arcs(pin, "max_clock_tree_path")
                  for value in tables(arc, ["cell_rise"], templates, f"{clock} max_clock_tree_path")]
        figures["tree"][clock] = (min(earliest), max(latest))
        period = [value for arc in arcs(pin, "minimum_period", clock)
                  for value in tables(arc, ["rise_constraint", "fall_constraint"], templates,
                                      f"{clock} minimum_period")]
        figures["period"][clock] = max(period)
    left = set(pins) - set(CLOCKS)

    # port groups, the worst pin of each
    for label, clock, direction, pattern in GROUPS:
        members = sorted(name for name in left if re.fullmatch(pattern, name))
        if not members:
            raise ModelError(f"port group {label} has no pin")
        left -= set(members)
        first, second = [], []
        for name in members:
            pin = pins[name]
            if pin.attributes.get("direction") != direction:
                raise ModelError(f"{name}: direction {pin.attributes.get('direction')}, its group's is {direction}")
            expected = ("setup_rising", "hold_rising") if direction == "input" else ("rising_edge",)
            for arc in pin.children("timing"):
                timing_type = arc.attributes.get("timing_type")
                related = arc.attributes.get("related_pin")
                if timing_type not in expected:
                    raise ModelError(f"{name}: {timing_type} arc, its group has only {', '.join(expected)}")
                if related != clock:
                    raise ModelError(f"{name}: {timing_type} arc on {related}, its group is on {clock}")
            if direction == "input":
                first += [value for arc in arcs(pin, "setup_rising", clock)
                          for value in tables(arc, ["rise_constraint", "fall_constraint"], templates, f"{name} setup")]
                second += [value for arc in arcs(pin, "hold_rising", clock)
                           for value in tables(arc, ["rise_constraint", "fall_constraint"], templates, f"{name} hold")]
            else:
                delays = [value for arc in arcs(pin, "rising_edge", clock)
                          for value in tables(arc, ["cell_rise", "cell_fall"], templates, f"{name} clock to output")]
                first += delays
                second += delays
        figures["ports"].append((label, clock, max(first), max(second) if direction == "input" else min(second)))

    for name, clock in RESETS:
        if name not in pins:
            raise ModelError(f"no reset pin {name}")
        left.discard(name)
        pin = pins[name]
        for arc in pin.children("timing"):
            if arc.attributes.get("timing_type") != "setup_rising" or arc.attributes.get("related_pin") != clock:
                raise ModelError(f"{name}: {arc.attributes.get('timing_type')} arc on "
                                 f"{arc.attributes.get('related_pin')}, where the notes give only setup on {clock}")
        figures["resets"][name] = max(value for arc in arcs(pin, "setup_rising", clock)
                                      for value in tables(arc, ["rise_constraint", "fall_constraint"], templates,
                                                          f"{name} setup"))

    # scan_en, test_mode and anything new must carry no arc
    for name in sorted(left):
        if pins[name].children("timing"):
            raise ModelError(f"{name} has timing arcs but belongs to no port group")
    return figures


def read_log(path):
    slack, sharp, slow, data = {}, {}, {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("worst slack") or " least period " in line:
            match = LOG_SLACK.match(line)
            if match:
                slack[match.group(1)] = match.group(2)
                continue
            match = LOG_PERIOD.match(line)
            if not match:
                raise ModelError(f"{path}:{number}: unparsed line: {line}")
            clock, period, edge, slew, port = match.groups()
            if edge is None:
                sharp[clock] = float(period)
            elif edge == "clock" and port is None:
                slow[clock] = (float(period), float(slew))
            elif edge == "input" and port is not None:
                data[clock] = (float(period), float(slew), port)
            else:
                raise ModelError(f"{path}:{number}: unparsed line: {line}")
    for kind in ("max", "min"):
        if kind not in slack:
            raise ModelError(f"{path}: no worst slack {kind}")
    for clock in CLOCKS:
        if clock not in sharp:
            raise ModelError(f"{path}: no least period of {clock} with CRPR")
        if clock not in slow:
            raise ModelError(f"{path}: no least period of {clock} at the slowest clock slew")
        if clock not in data:
            raise ModelError(f"{path}: no least period of {clock} at the slowest input slew")
    return slack, {clock: (sharp[clock], slow[clock], data[clock]) for clock in CLOCKS}


# output

def two(value):
    text = f"{value:.2f}"
    return "0.00" if text == "-0.00" else text


def slack_text(value):
    return value if value.startswith("-") else "+" + value


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * -{' ' + row[0] if row[0] else ''}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of the timing models")
    parser.add_argument("--logs", type=Path, help="folder of the models' session logs (default VIEWS/logs)")
    parser.add_argument("--logs-optional", action="store_true",
                        help="models without their session logs, as for the committed copies")
    parser.add_argument("--corners", help="comma-separated subset of " + ",".join(name for name, _ in CORNERS))
    options = parser.parse_args()

    corners = CORNERS
    if options.corners:
        wanted = options.corners.split(",")
        corners = [corner for corner in CORNERS if corner[0] in wanted]
        if len(corners) != len(wanted):
            parser.error(f"unknown corner in {options.corners}")
    logs = options.logs or options.views / "logs"

    columns = []
    try:
        for corner, label in corners:
            log = logs / f"liberty_{corner}.log"
            if log.is_file():
                slack, logged_period = read_log(log)
            elif options.logs_optional:
                slack, logged_period = None, {}
            else:
                raise ModelError(f"no session log {log}")
            model = options.views / f"xpic_{corner}.lib"
            if not model.is_file():
                raise ModelError(f"missing model {model}")
            figures = read_model(model)
            for clock, (sharp, slow, data) in logged_period.items():
                period = figures["period"][clock]
                if period < sharp - LOG_PERIOD_STEP - 1e-9:
                    raise ModelError(f"{corner}: least period of {clock} is {period:.5f} ns in the model, "
                                     f"below the timer's {sharp:.3f} ns with CRPR")
                if slow[0] >= data[0]:
                    bound, edge = slow[0], f"a {slow[1]:.3f} ns clock slew"
                else:
                    bound, edge = data[0], f"a {data[1]:.3f} ns slew on {data[2]}"
                if period > bound + LOG_PERIOD_STEP + 1e-9:
                    raise ModelError(f"{corner}: least period of {clock} is {period:.5f} ns in the model, "
                                     f"above the timer's {bound:.3f} ns at {edge}")
            columns.append((corner, label, figures, slack))
    except (ModelError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    logged = " and their session logs" if any(slack for *_, slack in columns) else ", without session logs"
    print(f".. Models in {options.views}{logged}, read at {CLOCK_SLEW} ns clock slew and {DATA_SLEW} ns data slew")
    print("   with each output at its own pin capacitance, the smallest load index. Insertion delay is the rise")
    print("   table of the clock tree paths, which carry no derates.")
    print()

    rows = []
    for clock in CLOCKS:
        rows.append([f"``{clock}`` insertion delay (ns)"] +
                    [f"{two(figures['tree'][clock][0])} to {two(figures['tree'][clock][1])}"
                     for _, _, figures, _ in columns])
    for clock in CLOCKS:
        rows.append([f"``{clock}`` least period (ns)"] + [two(figures["period"][clock]) for _, _, figures, _ in columns])
    rows.append(["worst setup and hold slack inside (ns)"] +
                [f"{slack_text(slack['max'])}, {slack_text(slack['min'])}" if slack else "no session log"
                 for *_, slack in columns])
    print(list_table([""] + [label for _, label, _, _ in columns], rows))
    print()

    rows = []
    for number, (label, clock, _, _) in enumerate(GROUPS):
        rows.append([label, f"``{clock}``"] +
                    [f"{two(figures['ports'][number][2])}, {two(figures['ports'][number][3])}"
                     for _, _, figures, _ in columns])
    print(list_table(["ports", "clock"] + [label for _, label, _, _ in columns], rows))
    print()

    reset_column = [figures for corner, _, figures, _ in columns if corner == RESET_CORNER]
    if reset_column:
        resets = reset_column[0]["resets"]
        print(f"The resets carry only a setup arc, {two(resets['rst_n'])} ns for ``rst_n`` and "
              f"{two(resets['ring_rst_n'])} ns for ``ring_rst_n`` at the slow corner.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
