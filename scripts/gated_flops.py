#!/usr/bin/env python3
"""Share of flops whose clock comes through a clock gate cell, the error monitor's among them:
gated_flops.py NETLIST.v [--limit PCT]"""
import argparse
import sys

from netlist import BUFFER, CLOCK_GATE, INVERTER, Netlist, NetlistError

# release 2.0 targets: the share of gated flops (%), and the error monitor gated in full
MIN_GATED = 90.0
MONITOR = "u_mon."


def clock_source(netlist, net):
    """The cell or port that drives a clock net, looking through buffers and inverters."""
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"loop on the clock net {net}")
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return None, net
        name, pin = driver
        if name == "port":
            return "port", pin
        cell = netlist.cells[name][0]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.pin_net(name, "A")
            continue
        return cell, name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=MIN_GATED)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        flops = netlist.flops()
        if not flops:
            raise NetlistError("no flops in the netlist")
        gated = 0
        sources = {}
        monitor = []
        monitor_ungated = []
        for flop in flops:
            clock = netlist.pin_net(flop, "CLK")
            if clock is None:
                raise NetlistError(f"{flop} has no clock connection")
            cell, name = clock_source(netlist, clock)
            is_gated = cell is not None and CLOCK_GATE.match(cell)
            if is_gated:
                gated += 1
            else:
                key = f"{cell or 'undriven'} {name}"
                sources[key] = sources.get(key, 0) + 1
            if flop.startswith(MONITOR):
                monitor.append(flop)
                if not is_gated:
                    monitor_ungated.append(flop)
    except NetlistError as error:
        print(f"gated_flops: {error}")
        return 2

    # ungated clocks by source
    for key, count in sorted(sources.items(), key=lambda item: -item[1]):
        print(f"ungated: {count} flops on {key}")

    percent = 100.0 * gated / len(flops)
    print(f"flops {len(flops)}")
    print(f"gated_flops {gated}")
    print(f"gated_flops_pct {percent:.1f}")
    print(f"monitor_flops {len(monitor)}")
    print(f"monitor_gated_flops {len(monitor) - len(monitor_ungated)}")

    failures = []
    if percent < arguments.limit:
        failures.append(f"{percent:.1f}% of the flops are behind clock gates, below the limit of {arguments.limit:g}%")
    if not monitor:
        failures.append(f"the netlist has no flops of the error monitor ({MONITOR}*)")
    elif monitor_ungated:
        failures.append(f"{len(monitor_ungated)} of the {len(monitor)} flops of the error monitor are not behind a "
                        f"clock gate, {sorted(monitor_ungated)[0]} among them")
    for failure in failures:
        print(f"gated_flops: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
