#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from each scan_out back to its scan_in."""
import argparse
import sys

from netlist import BUFFER, CLOCK_GATE, FLOP, INVERTER, Netlist, NetlistError

CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]


def clock_port(netlist, flop):
    """The clock port that reaches a flop, through buffers, inverters and clock gates."""
    net = netlist.pin_net(flop, "CLK")
    for _ in range(1000):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "port":
            return pin
        cell = netlist.cells[name][0]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.pin_net(name, "A")
        elif CLOCK_GATE.match(cell):
            net = netlist.pin_net(name, "CLK")
        else:
            return f"{cell} {name}"
    raise NetlistError(f"clock of {flop} is too deep to trace")


def trace(netlist, index):
    """Flops of chain INDEX from scan_in to scan_out, whether each one's SCD sees the scan-in data
    inverted, and whether scan_out does."""
    net = netlist.resolve(f"scan_out[{index}]")
    flops = []
    inversions = []
    inverted = False
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            raise NetlistError(f"chain {index}: net {net} has no driver")
        name, pin = driver
        if name == "port":
            if net != f"scan_in[{index}]":
                raise NetlistError(f"chain {index} starts at {net}, not at scan_in[{index}]")
            break
        cell = netlist.cells[name][0]
        if FLOP.match(cell):
            if pin == "Q_N":
                inverted = not inverted
            elif pin != "Q":
                raise NetlistError(f"chain {index} passes through {name}.{pin}")
            if name in flops:
                raise NetlistError(f"chain {index} loops at {name}")
            flops.append(name)
            inversions.append(inverted)
            net = netlist.pin_net(name, "SCD")
            if net is None:
                raise NetlistError(f"chain {index}: {name} has no SCD connection")
        elif BUFFER.match(cell):
            net = netlist.pin_net(name, "A")
        elif INVERTER.match(cell):
            inverted = not inverted
            net = netlist.pin_net(name, "A")
        else:
            raise NetlistError(f"chain {index} passes through {cell} {name}")

    # each parity so far counts from the flop to scan_out: count it from scan_in instead
    flops.reverse()
    inversions = [inverted != parity for parity in reversed(inversions)]
    return flops, inversions, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write the lengths and inversions for the shift testbench")
    arguments = parser.parse_args()

    failures = []
    try:
        netlist = Netlist(arguments.netlist)
        all_flops = set(netlist.flops())
        if not all_flops:
            raise NetlistError("no flops in the netlist")
        chains = [trace(netlist, index) for index in range(CHAINS)]
    except NetlistError as error:
        print(f"scan_chains: {error}")
        return 2

    chained = set()
    for index, (flops, _, inverted) in enumerate(chains):
        clocks = {}
        for flop in flops:
            clocks.setdefault(clock_port(netlist, flop), []).append(flop)
        if set(clocks) != {CHAIN_CLOCKS[index]}:
            found = ", ".join(f"{len(names)} on {clock}" for clock, names in clocks.items())
            failures.append(f"chain {index} should be on {CHAIN_CLOCKS[index]} alone: {found}")
        if not flops:
            failures.append(f"chain {index} has no flops")
        twice = chained.intersection(flops)
        if twice:
            failures.append(f"chain {index} shares {len(twice)} flops with another chain")
        chained.update(flops)
        print(f"scan_chain{index}_flops {len(flops)}")
        print(f"chain {index}: {CHAIN_CLOCKS[index]}, {'inverting' if inverted else 'not inverting'}, "
              f"{flops[0] if flops else '-'} to {flops[-1] if flops else '-'}")

    unchained = sorted(all_flops - chained)
    print(f"scan_unchained_flops {len(unchained)}")
    for flop in unchained[:10]:
        print(f"not on a chain: {flop}")
    if unchained:
        failures.append(f"{len(unchained)} of {len(all_flops)} flops are on no chain")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            for index, (flops, _, inverted) in enumerate(chains):
                handle.write(f"+length{index}={len(flops)} +invert{index}={int(inverted)}\n")

    for failure in failures:
        print(f"scan_chains: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
