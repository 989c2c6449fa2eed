#!/usr/bin/env python3
"""Scan view of the routed block in STIL, and a shift testbench written from such a view.

scan_view.py write NETLIST --sdc SHIFT_SDC -o VIEW.stil
scan_view.py bench VIEW.stil --netlist NETLIST -o TESTBENCH.sv
"""
import argparse
import re
import sys

from netlist import BUFFER, CLOCK_GATE, FLOP, INVERTER, Netlist, NetlistError
from scan_chains import CHAINS, clock_port, trace

TOP = "xpic"
TABLE = "shift"
CELL_OUTPUT = "Q"

# Test-mode settings. The resets stay released through shift because with test_mode high they reach
# the flops straight from their pins.
SETUP = {"test_mode": 1, "scan_en": 0, "rst_n": 1, "ring_rst_n": 1}
SHIFT = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "ring_rst_n": 1}
CAPTURE = {"test_mode": 1, "scan_en": 0}

# release 2.0 target: the chains of one clock differ by one cell at most
CHAIN_SPREAD = 1


class ViewError(Exception):
    pass


# netlist side
def clock_source(netlist, flop):
    """Clock port of a flop and whether the clock arrives inverted."""
    net = netlist.pin_net(flop, "CLK")
    inverted = False
    for _ in range(1000):
        driver = netlist.driver.get(net)
        if driver is None:
            raise ViewError(f"the clock of {flop} has no driver")
        name, pin = driver
        if name == "port":
            return net, inverted
        cell = netlist.cells[name][0]
        if BUFFER.match(cell):
            net = netlist.pin_net(name, "A")
        elif INVERTER.match(cell):
            inverted = not inverted
            net = netlist.pin_net(name, "A")
        elif CLOCK_GATE.match(cell):
            net = netlist.pin_net(name, "CLK")
        else:
            raise ViewError(f"the clock of {flop} passes through {cell} {name}")
    raise ViewError(f"the clock of {flop} is too deep to trace")


def port_bits(netlist, ports):
    bits = []
    for port in sorted(ports):
        if port in netlist.ranges:
            high, low = netlist.ranges[port]
            bits += [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            bits.append(port)
    return bits


def shift_periods(path):
    """Period of every clock of the shift SDC, by the port it is created on."""
    variables = {}
    periods = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "set" and len(words) == 3 and re.fullmatch(r"[0-9.]+", words[2]):
                variables[words[1]] = float(words[2])
            if words[0] != "create_clock":
                continue
            period = re.search(r"-period\s+(\S+)", line)
            port = re.search(r"\[(?:get_ports|port_list)\s+\{?([\w\[\]]+)\}?\]", line)
            if not period or not port:
                raise ViewError(f"{path}:{number}: unparsed create_clock")
            value = period.group(1)
            if value.startswith("$"):
                if value[1:] not in variables:
                    raise ViewError(f"{path}:{number}: {value} is not set to a number above")
                periods[port.group(1)] = variables[value[1:]]
            else:
                periods[port.group(1)] = float(value)
    if not periods:
        raise ViewError(f"{path}: no create_clock")
    return periods


def sigref(names, indent):
    """A signal expression, wrapped to lines of about 100 characters."""
    lines = []
    line = ""
    for name in names:
        word = f'"{name}"'
        if line and len(indent) + len(line) + len(word) > 96:
            lines.append(line + " +")
            line = ""
        line += (" + " if line else "") + word
    lines.append(line)
    return "'" + f"\n{indent}".join(lines) + "'"


def write_view(arguments):
    netlist = Netlist(arguments.netlist)
    periods = shift_periods(arguments.sdc)
    all_flops = set(netlist.flops())

    # chains, each on one clock and edge
    chains = []
    for index in range(CHAINS):
        flops, inversions, inverted = trace(netlist, index)
        if not flops:
            raise ViewError(f"chain {index} has no flops")
        sources = {}
        for flop in flops:
            port, clock_inverted = clock_source(netlist, flop)
            if not FLOP.match(netlist.cells[flop][0]):
                raise ViewError(f"{flop} is not a rising-edge scan flop")
            sources.setdefault((port, "falling" if clock_inverted else "rising"), []).append(flop)
        if len(sources) != 1:
            found = ", ".join(f"{len(names)} on the {edge} edge of {port}" for (port, edge), names in sources.items())
            raise ViewError(f"chain {index} mixes clocks or edges: {found}")
        clock, edge = next(iter(sources))
        chains.append({"index": index, "flops": flops, "inversions": inversions, "inverted": inverted,
                       "clock": clock, "edge": edge})
    chained = [flop for chain in chains for flop in chain["flops"]]
    if len(chained) != len(set(chained)):
        raise ViewError("a flop is on two chains")
    if set(chained) != all_flops:
        missing = sorted(all_flops - set(chained))
        raise ViewError(f"{len(missing)} flops are on no chain, {missing[0]} among them")

    # one edge for each clock, and one period for them all
    clocks = {}
    for chain in chains:
        if clocks.setdefault(chain["clock"], chain["edge"]) != chain["edge"]:
            raise ViewError(f"{chain['clock']} drives chains on both edges")
    for clock in clocks:
        if clock not in periods:
            raise ViewError(f"{arguments.sdc} creates no clock on {clock}")
    if len({periods[clock] for clock in clocks}) != 1:
        raise ViewError("the chains' clocks shift at different periods")
    period = periods[next(iter(clocks))]

    inputs = port_bits(netlist, netlist.inputs)
    outputs = port_bits(netlist, netlist.outputs)
    scan_in = [f"scan_in[{index}]" for index in range(CHAINS)]
    scan_out = [f"scan_out[{index}]" for index in range(CHAINS)]
    for name in list(SETUP) + list(SHIFT) + list(clocks) + scan_in:
        if name not in inputs:
            raise ViewError(f"the netlist has no input {name}")
    for name in scan_out:
        if name not in outputs:
            raise ViewError(f"the netlist has no output {name}")

    # Inputs change at the start of the cycle, outputs are strobed a quarter period in, before the
    # clock pulse in the second half.
    strobe = period / 4
    leading = period / 2
    trailing = 3 * period / 4

    def time(value):
        return f"'{value:g}ns'"

    def assignments(values, indent):
        return "\n".join(f'{indent}"{name}" = {value};' for name, value in values.items())

    lines = [
        "STIL 1.0;",
        "",
        "Header {",
        f'    Title "{TOP} scan structures and test procedures";',
        f'    Source "{arguments.netlist}";',
        f'    Source "{arguments.sdc}";',
        "    Ann {* generated by scripts/scan_view.py from the routed netlist and the shift mode's SDC *}",
        "}",
        "",
        "Signals {",
    ]
    for name in inputs:
        kind = " { ScanIn; }" if name in scan_in else ""
        lines.append(f'    "{name}" In;' if not kind else f'    "{name}" In{kind}')
    for name in outputs:
        kind = " { ScanOut; }" if name in scan_out else ""
        lines.append(f'    "{name}" Out;' if not kind else f'    "{name}" Out{kind}')
    lines += [
        "}",
        "",
        "SignalGroups {",
        f'    "_pi" = {sigref(inputs, "        ")};',
        f'    "_po" = {sigref(outputs, "        ")};',
        f'    "_si" = {sigref(scan_in, "        ")} {{ ScanIn; }}',
        f'    "_so" = {sigref(scan_out, "        ")} {{ ScanOut; }}',
        f'    "_clocks" = {sigref(list(clocks), "        ")};',
        "}",
        "",
        "Timing {",
        f'    WaveformTable "{TABLE}" {{',
        f"        Period {time(period)};",
        "        Waveforms {",
        f"            \"_pi\" {{ 01N {{ {time(0)} D/U/N; }} }}",
        f"            \"_po\" {{ LHX {{ {time(0)} X; {time(strobe)} L/H/X; }} }}",
    ]
    for clock, edge in clocks.items():
        off, on = ("D", "U") if edge == "rising" else ("U", "D")
        lines.append(f'            "{clock}" {{ P {{ {time(0)} {off}; {time(leading)} {on}; {time(trailing)} {off}; }} }}')
    lines += [
        "        }",
        "    }",
        "}",
        "",
        "ScanStructures {",
    ]
    for chain in chains:
        index = chain["index"]
        lines += [
            f'    ScanChain "chain{index}" {{',
            f"        Ann {{* shifts on the {chain['edge']} edge of {chain['clock']} *}}",
            f"        ScanLength {len(chain['flops'])};",
            f'        ScanIn "scan_in[{index}]";',
            f'        ScanOut "scan_out[{index}]";',
            f"        ScanInversion {int(chain['inverted'])};",
            f'        ScanMasterClock "{chain["clock"]}";',
            "        ScanCells",
        ]
        previous = False
        for flop, inverted in zip(chain["flops"], chain["inversions"]):
            lines.append(f'            {"! " if inverted != previous else ""}"{flop}"')
            previous = inverted
        lines[-1] += ";"
        lines.append("    }")
    off_levels = {clock: 0 if edge == "rising" else 1 for clock, edge in clocks.items()}
    lines += [
        "}",
        "",
        "Procedures {",
        '    "load_unload" {',
        f'        W "{TABLE}";',
        "        C {",
        assignments({**SHIFT, **off_levels, "_so": "X" * CHAINS}, "            "),
        "        }",
        "        Shift {",
        f'            V {{ "_si" = {"#" * CHAINS}; "_so" = {"#" * CHAINS}; "_clocks" = {"P" * len(clocks)}; }}',
        "        }",
        "    }",
    ]
    for clock in clocks:
        lines += [
            f'    "capture_{clock}" {{',
            f'        W "{TABLE}";',
            "        F {",
            assignments(CAPTURE, "            "),
            "        }",
            f'        V {{ "_pi" = \\r{len(inputs)} #; "_po" = \\r{len(outputs)} #; }}',
            f'        V {{ "{clock}" = P; }}',
            "    }",
        ]
    lines += [
        "}",
        "",
        "MacroDefs {",
        '    "test_setup" {',
        f'        W "{TABLE}";',
        "        V {",
        assignments({**SETUP, **off_levels}, "            "),
        "        }",
        "    }",
        "}",
    ]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for chain in chains:
        print(f"chain {chain['index']}: scan_in[{chain['index']}] to scan_out[{chain['index']}], "
              f"{len(chain['flops'])} cells, {chain['edge']} edge of {chain['clock']}, "
              f"{'inverting' if chain['inverted'] else 'not inverting'}")
    print(f"shift period {period:g} ns, {len(inputs)} inputs, {len(outputs)} outputs, "
          f"{len(chained)} cells: {arguments.output}")


# view side
STIL_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<ann>\{\*.*?\*\})"
    r"|(?P<string>\"[^\"]*\")"
    r"|(?P<expr>'[^']*')"
    r"|(?P<symbol>[{};=])"
    r"|(?P<word>[^\s{};=\"']+)",
    re.S,
)


class Statement:
    def __init__(self, words, block):
        self.words = words
        self.block = block

    @property
    def keyword(self):
        return self.words[0][1] if self.words else ""

    def text(self, index):
        kind, value = self.words[index]
        if kind == "ann":
            return value[2:-2].strip()
        return value[1:-1] if kind in ("string", "expr") else value

    def __str__(self):
        return " ".join(value for _, value in self.words[:6])


def parse_stil(text):
    tokens = []
    position = 0
    for found in STIL_TOKEN.finditer(text):
        if found.start() != position:
            break
        position = found.end()
        if found.lastgroup:
            tokens.append((found.lastgroup, found.group()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ViewError(f"unreadable text on line {line}: {text[position:position + 40]!r}")

    def block(start, nested):
        statements = []
        words = []
        index = start
        while index < len(tokens):
            kind, value = tokens[index]
            index += 1
            if kind == "symbol" and value == "}":
                if not nested:
                    raise ViewError("a '}' closes no block")
                if words:
                    raise ViewError(f"statement without ';': {' '.join(v for _, v in words[:6])}")
                return statements, index
            if kind == "symbol" and value == ";":
                statements.append(Statement(words, None))
                words = []
            elif kind == "symbol" and value == "{":
                children, index = block(index, True)
                statements.append(Statement(words, children))
                words = []
            elif kind == "ann":
                statements.append(Statement(words + [(kind, value)], None))
                words = []
            else:
                words.append((kind, value))
        if nested:
            raise ViewError("a block is not closed")
        if words:
            raise ViewError(f"statement without ';': {' '.join(v for _, v in words[:6])}")
        return statements, index

    return block(0, False)[0]


def only(statements, keyword, where):
    found = [statement for statement in statements if statement.keyword == keyword]
    if len(found) != 1:
        raise ViewError(f"{where} has {len(found)} {keyword} statements, not one")
    return found[0]


def named(statements, name, where):
    found = [statement for statement in statements if statement.words and statement.text(0) == name]
    if len(found) != 1:
        raise ViewError(f"{where} has {len(found)} blocks named {name}, not one")
    return found[0]


def nanoseconds(token):
    found = re.fullmatch(r"'\s*([0-9.]+)\s*ns\s*'", token)
    if not found:
        raise ViewError(f"unparsed time {token}: only plain times in ns are read")
    return float(found.group(1))


def assigned(statements, groups, where):
    """Waveform characters given to each signal by the assignments of a V, C or F block."""
    values = {}
    for statement in statements:
        if statement.keyword == "Ann":
            continue
        if len(statement.words) < 3 or statement.words[1][1] != "=":
            raise ViewError(f"unparsed assignment in {where}: {statement}")
        characters = ""
        words = [value for _, value in statement.words[2:]]
        while words:
            word = words.pop(0)
            if word.startswith("\\r"):
                if not words or not word[2:].isdigit():
                    raise ViewError(f"unparsed repeat in {where}: {statement}")
                characters += words.pop(0) * int(word[2:])
            else:
                characters += word
        signals = groups.get(statement.text(0), [statement.text(0)])
        if len(characters) != len(signals):
            raise ViewError(f"{where} gives {len(characters)} characters to the {len(signals)} signals of "
                            f"{statement.text(0)}")
        values.update(zip(signals, characters))
    return values


def read_view(path):
    with open(path) as handle:
        statements = parse_stil(handle.read())
    if not statements or statements[0].keyword != "STIL":
        raise ViewError("the view does not begin with a STIL statement")

    signals = {}
    for statement in only(statements, "Signals", "the view").block:
        if len(statement.words) != 2 or statement.text(1) not in ("In", "Out"):
            raise ViewError(f"unparsed signal: {statement}")
        signals[statement.text(0)] = statement.text(1)
    groups = {}
    for statement in only(statements, "SignalGroups", "the view").block:
        if len(statement.words) != 3 or statement.words[1][1] != "=" or statement.words[2][0] != "expr":
            raise ViewError(f"unparsed signal group: {statement}")
        members = [name.strip().strip('"') for name in statement.text(2).split("+")]
        for member in members:
            if member not in signals:
                raise ViewError(f"group {statement.text(0)} names {member}, which is no signal")
        groups[statement.text(0)] = members

    # waveforms of the shift table, by signal and waveform character
    timing = only(statements, "Timing", "the view")
    procedures = only(statements, "Procedures", "the view").block
    load_unload = named(procedures, "load_unload", "Procedures")
    table_name = only(load_unload.block, "W", "load_unload").text(1)
    table = None
    for statement in timing.block:
        if statement.keyword == "WaveformTable" and statement.text(1) == table_name:
            table = statement
    if table is None:
        raise ViewError(f"no WaveformTable {table_name}")
    period = nanoseconds(only(table.block, "Period", "the table").words[1][1])
    waveforms = {}
    for entry in only(table.block, "Waveforms", "the table").block:
        for members in entry.block or []:
            characters = members.text(0)
            for event in members.block or []:
                at = nanoseconds(event.words[0][1])
                letters = event.text(1).split("/")
                if len(letters) not in (1, len(characters)):
                    raise ViewError(f"waveform {entry.text(0)} {characters}: {len(letters)} events at {at:g} ns")
                for position, character in enumerate(characters):
                    letter = letters[0] if len(letters) == 1 else letters[position]
                    for signal in groups.get(entry.text(0), [entry.text(0)]):
                        waveforms.setdefault((signal, character), []).append((at, letter))

    def waveform(signal, character):
        if (signal, character) not in waveforms:
            raise ViewError(f"{table_name} has no waveform {character} for {signal}")
        return sorted(waveforms[(signal, character)])

    def level(signal, character):
        events = waveform(signal, character)
        if len({letter for _, letter in events}) != 1 or events[0][1] not in "DU":
            raise ViewError(f"waveform {character} of {signal} is not a steady level")
        return int(events[0][1] == "U")

    # settings held through shift: test_setup, then the load_unload conditions
    setup = named(only(statements, "MacroDefs", "the view").block, "test_setup", "MacroDefs")
    held = {}
    for statement in setup.block:
        if statement.keyword in ("V", "C"):
            held.update(assigned(statement.block, groups, "test_setup"))
    for statement in load_unload.block:
        if statement.keyword in ("V", "C"):
            held.update(assigned(statement.block, groups, "load_unload"))
    shift = only(load_unload.block, "Shift", "load_unload")
    pulsed = assigned(only(shift.block, "V", "Shift").block, groups, "Shift")

    chains = []
    for statement in only(statements, "ScanStructures", "the view").block:
        if statement.keyword != "ScanChain":
            raise ViewError(f"unparsed statement in ScanStructures: {statement}")
        name = statement.text(1)
        fields = {}
        cells = []
        inversions = []
        inverted = False
        for item in statement.block:
            if item.keyword == "ScanCells":
                for kind, value in item.words[1:]:
                    if value == "!":
                        inverted = not inverted
                    else:
                        cells.append(value[1:-1] if kind == "string" else value)
                        inversions.append(inverted)
            elif item.keyword in fields:
                raise ViewError(f"{name} has two {item.keyword} statements")
            else:
                fields[item.keyword] = item
        for keyword in ("Ann", "ScanLength", "ScanIn", "ScanOut", "ScanMasterClock"):
            if keyword not in fields:
                raise ViewError(f"{name} has no {keyword}")
        length = fields["ScanLength"].text(1)
        if not length.isdigit() or int(length) < 1:
            raise ViewError(f"{name}: ScanLength {length}")
        clock = fields["ScanMasterClock"].text(1)
        chain = {
            "name": name,
            "length": int(length),
            "scan_in": fields["ScanIn"].text(1),
            "scan_out": fields["ScanOut"].text(1),
            "inverted": fields["ScanInversion"].text(1) == "1" if "ScanInversion" in fields else False,
            "clock": clock,
            "cells": cells,
            "inversions": inversions,
        }
        if signals.get(chain["scan_in"]) != "In" or signals.get(chain["scan_out"]) != "Out":
            raise ViewError(f"{name}: {chain['scan_in']} is no input or {chain['scan_out']} is no output")
        if signals.get(clock) != "In":
            raise ViewError(f"{name}: its clock {clock} is no input")
        if pulsed.get(clock) != "P":
            raise ViewError(f"{name}: the Shift vector does not pulse {clock}")

        # The pulse gives the edge, and the chain's note must name the same one.
        events = waveform(clock, "P")
        letters = [letter for _, letter in events]
        if letters not in (["D", "U", "D"], ["U", "D", "U"]) or events[0][0] != 0 or events[-1][0] >= period:
            raise ViewError(f"the P waveform of {clock} is not one pulse within the period")
        chain["edge"] = "rising" if letters[1] == "U" else "falling"
        chain["leading"], chain["trailing"] = events[1][0], events[2][0]
        note = re.search(r"(rising|falling) edge of (\S+)", fields["Ann"].text(1))
        if not note or note.group(1) != chain["edge"] or note.group(2) != clock:
            raise ViewError(f"{name}: its note says '{fields['Ann'].text(1)}', and the P waveform "
                            f"of {clock} leads with a {chain['edge']} edge")

        drive = {waveform(chain["scan_in"], character)[0][0] for character in "01"}
        strobe = {at for character in "LH" for at, letter in waveform(chain["scan_out"], character)
                  if letter in "LH"}
        if len(drive) != 1 or len(strobe) != 1:
            raise ViewError(f"{name}: scan data is driven at {sorted(drive)} ns and strobed at {sorted(strobe)} ns")
        chain["drive"], chain["strobe"] = drive.pop(), strobe.pop()
        if chain["drive"] >= chain["leading"] or chain["strobe"] >= chain["leading"]:
            raise ViewError(f"{name}: scan data must be driven and strobed before the leading edge")
        chains.append(chain)
    if not chains:
        raise ViewError("the view has no scan chain")

    levels = {}
    for signal, character in held.items():
        if signals.get(signal) == "In" and character in "01" and signal not in pulsed:
            levels[signal] = level(signal, character)
    return {"period": period, "signals": signals, "levels": levels, "chains": chains}


def verilog_name(signal):
    found = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", signal)
    if found:
        return found.group(1), int(found.group(2))
    if re.fullmatch(r"[A-Za-z_]\w*", signal):
        return signal, None
    raise ViewError(f"signal {signal} has no Verilog port name")


def write_bench(arguments):
    view = read_view(arguments.view)
    netlist = Netlist(arguments.netlist)
    chains = view["chains"]

    # the view against the netlist: the same ports, and every flop on exactly one chain
    ports = {name: "In" for name in port_bits(netlist, netlist.inputs)}
    ports.update({name: "Out" for name in port_bits(netlist, netlist.outputs)})
    if ports != view["signals"]:
        differ = sorted(set(ports.items()) ^ set(view["signals"].items()))
        raise ViewError(f"the view's signals differ from the netlist's ports: {differ[:4]}")
    flops = set(netlist.flops())
    seen = set()
    for chain in chains:
        for cell in chain["cells"]:
            if cell not in flops:
                raise ViewError(f"{chain['name']}: {cell} is no flop of the netlist")
            if cell in seen:
                raise ViewError(f"{chain['name']}: {cell} is on a chain already")
            seen.add(cell)
    if seen != flops:
        missing = sorted(flops - seen)
        raise ViewError(f"{len(missing)} flops of the netlist are on no chain of the view, {missing[0]} among them")

    # Chains are grouped by the clock that reaches their cells in the netlist, so that a chain that the
    # view gives to the wrong clock is left for the shift to find.
    lengths = {}
    for chain in chains:
        clock = "+".join(sorted({str(clock_port(netlist, cell)) for cell in chain["cells"]}))
        lengths.setdefault(clock, []).append(len(chain["cells"]))
    for clock, counts in lengths.items():
        sizes = f"{min(counts)} to {max(counts)}" if len(set(counts)) > 1 else f"{counts[0]}"
        print(f"{clock}: {len(counts)} chain{'s' if len(counts) > 1 else ''} of {sizes} cells")
        if max(counts) - min(counts) > CHAIN_SPREAD:
            raise ViewError(f"the {clock} chains hold {min(counts)} to {max(counts)} cells, more than "
                            f"{CHAIN_SPREAD} apart")

    # ports as buses
    buses = {}
    for signal, direction in view["signals"].items():
        base, bit = verilog_name(signal)
        entry = buses.setdefault(base, [direction, set()])
        if entry[0] != direction:
            raise ViewError(f"bus {base} mixes directions")
        if bit is not None:
            entry[1].add(bit)

    clocks = list(dict.fromkeys(chain["clock"] for chain in chains))
    extra = 100
    tail = 16
    cycles = max(max(chain["length"], len(chain["cells"])) for chain in chains) + extra
    first = []
    total = 0
    for chain in chains:
        first.append(total)
        total += len(chain["cells"])

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    def expression(signal):
        base, bit = verilog_name(signal)
        return base if bit is None else f"{base}[{bit}]"

    lines = [
        "`timescale 1ns / 1ps",
        f"// generated by scripts/scan_view.py from {arguments.view}",
        "",
        "module xpic_scan_view_tb;",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CLOCKS = {len(clocks)};",
        f"  localparam int CELLS = {total};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int TAIL = {tail};",
        f"  localparam int EXTRA = {extra};",
        f"  localparam int LENGTH [CHAINS] = {array(chain['length'] for chain in chains)};",
        f"  localparam int COUNT [CHAINS] = {array(len(chain['cells']) for chain in chains)};",
        f"  localparam int FIRST [CHAINS] = {array(first)};",
        f"  localparam int CLOCK [CHAINS] = {array(clocks.index(chain['clock']) for chain in chains)};",
        f"  localparam bit INVERTED [CHAINS] = {array(int(chain['inverted']) for chain in chains)};",
        "  localparam string SCAN_OUT [CHAINS] = "
        + array(f'"{chain["scan_out"]}"' for chain in chains) + ";",
        "",
        "  // ports",
    ]
    for base, (direction, bits) in sorted(buses.items()):
        width = f"[{max(bits)}:0] " if bits else ""
        if direction == "In":
            if bits:
                value = sum(view["levels"].get(f"{base}[{bit}]", 0) << bit for bit in bits)
                initial = f"{max(bits) + 1}'d{value}"
            else:
                initial = f"1'b{view['levels'].get(base, 0)}"
            lines.append(f"  logic {width}{base} = {initial};")
        else:
            lines.append(f"  wire  {width}{base};")
    lines += ["", f"  {TOP} dut ("]
    lines.append(",\n".join(f"    .{base}({base})" for base in sorted(buses)))
    lines += ["  );", "", "  // cells in the view's order, from scan-in to scan-out"]
    lines.append(f"  wire [CELLS-1:0] cell_q;")
    for chain, start in zip(chains, first):
        for position, cell in enumerate(chain["cells"]):
            lines.append(f"  assign cell_q[{start + position}] = dut.\\{cell} .{CELL_OUTPUT};")
    lines.append("  localparam bit CELL_INVERTED [CELLS] = "
                 + array(int(value) for chain in chains for value in chain["inversions"]) + ";")
    lines.append("  localparam string CELL_NAME [CELLS] = '{")
    lines.append(",\n".join(f'    "{cell}"' for chain in chains for cell in chain["cells"]))
    lines += ["  };", ""]

    # port access by chain and by clock
    lines += ["  task automatic drive_scan_in(input int chain, input bit value);", "    case (chain)"]
    lines += [f"      {index}: {expression(chain['scan_in'])} = value;" for index, chain in enumerate(chains)]
    lines += ["    endcase", "  endtask", ""]
    lines += ["  function automatic logic scan_out_of(input int chain);", "    case (chain)"]
    lines += [f"      {index}: return {expression(chain['scan_out'])};" for index, chain in enumerate(chains)]
    lines += ["    endcase", "    return 1'bx;", "  endfunction", ""]
    lines += ["  task automatic set_clock(input int clock, input bit level);", "    case (clock)"]
    lines += [f"      {index}: {expression(clock)} = level;" for index, clock in enumerate(clocks)]
    lines += ["    endcase", "  endtask", ""]

    lines += [
        "  bit pattern [CHAINS][CYCLES + TAIL];",
        "  int shifts [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int cell_checks [CHAINS];",
        "  int output_checks [CHAINS];",
        "",
        "  function automatic void report(input int chain, input string text);",
        "    if (mismatches[chain] < 5)",
        '      $display("chain %0d: %s", chain, text);',
        "    mismatches[chain]++;",
        "  endfunction",
        "",
        "  // After n shifts, cell p of a chain holds pattern bit n - 1 - p and scan-out shows bit n - length.",
        "  function automatic void check_cells(input string moment);",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      for (int position = 0; position < COUNT[chain]; position++) begin",
        "        int source = shifts[chain] - 1 - position;",
        "        int index = FIRST[chain] + position;",
        "        logic expected;",
        "        if (source < 0) continue;",
        "        expected = pattern[chain][source] ^ CELL_INVERTED[index];",
        "        cell_checks[chain]++;",
        "        if (cell_q[index] !== expected)",
        '          report(chain, $sformatf("cell %0d %s is %b %s shift %0d, not %b", position, CELL_NAME[index],',
        "                                  cell_q[index], moment, shifts[chain], expected));",
        "      end",
        "  endfunction",
        "",
        "  function automatic void strobe_scan_out();",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      logic expected;",
        "      if (shifts[chain] < LENGTH[chain]) continue;",
        "      expected = pattern[chain][shifts[chain] - LENGTH[chain]] ^ INVERTED[chain];",
        "      output_checks[chain]++;",
        "      if (scan_out_of(chain) !== expected)",
        '        report(chain, $sformatf("%s is %b before shift %0d, not %b", SCAN_OUT[chain], scan_out_of(chain),',
        "                                shifts[chain] + 1, expected));",
        "    end",
        "  endfunction",
        "",
        "  task automatic drive(input int clock);",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      if (CLOCK[chain] == clock)",
        "        drive_scan_in(chain, pattern[chain][shifts[chain]]);",
        "  endtask",
        "",
        "  function automatic void count_shift(input int clock);",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      if (CLOCK[chain] == clock)",
        "        shifts[chain]++;",
        "  endfunction",
        "",
    ]

    # One cycle of one clock with the view's timing. Cells are checked before the pulse and between
    # its edges, so that a chain that moves on the other edge fails too.
    lines += ["  task automatic cycle(input int clock);", "    case (clock)"]
    for index, clock in enumerate(clocks):
        chain = next(chain for chain in chains if chain["clock"] == clock)
        on = int(chain["edge"] == "rising")
        middle = (chain["leading"] + chain["trailing"]) / 2
        steps = sorted([(chain["drive"], 0, "drive(clock);"),
                        (chain["strobe"], 1, 'strobe_scan_out(); check_cells("before");')])
        steps += [(chain["leading"], 2, f"set_clock(clock, 1'b{on});"),
                  (middle, 3, 'count_shift(clock); check_cells("after");'),
                  (chain["trailing"], 4, f"set_clock(clock, 1'b{1 - on});"),
                  (view["period"], 5, "")]
        lines.append(f"      {index}: begin")
        now = 0.0
        for at, _, action in steps:
            if at > now:
                lines.append(f"        #{at - now:g};")
                now = at
            if action:
                lines.append(f"        {action}")
        lines.append("      end")
    lines += ["    endcase", "  endtask", ""]

    lines += [
        "  // Each clock shifts its chains while the others stand still, then a short second round checks",
        "  // that the chains filled later held through the earlier pulses.",
        "  initial begin",
        "    int failed;",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      for (int t = 0; t < CYCLES + TAIL; t++)",
        "        pattern[chain][t] = 1'($urandom);",
        "    for (int clock = 0; clock < CLOCKS; clock++)",
        "      repeat (CYCLES) cycle(clock);",
        "    for (int clock = 0; clock < CLOCKS; clock++)",
        "      repeat (TAIL) cycle(clock);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (output_checks[chain] < EXTRA)",
        '        report(chain, $sformatf("only %0d bits strobed at %s", output_checks[chain], SCAN_OUT[chain]));',
        "      if (shifts[chain] < COUNT[chain])",
        '        report(chain, $sformatf("only %0d shifts for %0d cells", shifts[chain], COUNT[chain]));',
        "      if (mismatches[chain])",
        "        failed++;",
        '      $display("scan_chain%0d_checks %0d cell values, %0d bits at %s", chain, cell_checks[chain],',
        "               output_checks[chain], SCAN_OUT[chain]);",
        '      $display("scan_chain%0d_mismatches %0d", chain, mismatches[chain]);',
        "    end",
        '    $display("scan_chains_failed %0d", failed);',
        "    if (failed) begin",
        '      $error("%0d scan chains failed", failed);',
        '      $display("SCAN SHIFT FAIL");',
        "    end else begin",
        '      $display("SCAN SHIFT PASS");',
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for index, chain in enumerate(chains):
        print(f"chain {index}: {chain['name']}, {chain['scan_in']} to {chain['scan_out']}, "
              f"length {chain['length']}, {len(chain['cells'])} cells, {chain['edge']} edge of {chain['clock']}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("netlist")
    write.add_argument("--sdc", required=True)
    write.add_argument("-o", "--output", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("view")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "write":
            write_view(arguments)
        else:
            write_bench(arguments)
    except (ViewError, NetlistError, OSError) as error:
        print(f"scan_view: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
