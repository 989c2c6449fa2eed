#!/usr/bin/env python3
"""Worst slack of make fill-rc's runs with the fill, held to release 2.0's targets: fill_rc.py FOLDER"""
import argparse
import re
import sys
from pathlib import Path

# check, corner, least worst slack (ns) with the fill taken as grounded
TARGETS = [
    ("setup", "slow_1p08V_125C", 0.375),
    ("hold", "fast_1p32V_m40C", 0.0),
]


class LogError(Exception):
    pass


def only_figure(text, pattern, log, what):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise LogError(f"{log}: {len(found)} lines with the {what}, not one")
    return found[0]


def worst_slack(log, check):
    """The worst slack of one check in the session log of a run with the fill."""
    try:
        text = log.read_text()
    except OSError as error:
        raise LogError(f"cannot read {log}: {error.strerror}")

    # A run whose fill was never drawn in says nothing about the fill.
    shapes = only_figure(text, r"^fill shapes added: (\d+)$", log, "count of fill shapes")
    if int(shapes) == 0:
        raise LogError(f"{log}: the run added no fill shapes")

    value = only_figure(text, rf"^worst {check} slack: (.*)$", log, f"worst {check} slack")
    if not re.fullmatch(r"-?\d+\.\d+", value):
        raise LogError(f"{log}: unparsed worst {check} slack: {value}")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of make fill-rc")
    arguments = parser.parse_args()

    errors = []
    for check, corner, target in TARGETS:
        log = Path(arguments.folder) / f"fill_{corner}.log"
        try:
            slack = worst_slack(log, check)
        except LogError as error:
            errors.append(str(error))
            continue
        print(f"fill_rc: {check} with the fill at {corner}: worst slack {slack:+.4f} ns, target {target:+.3f} ns")
        if slack < target:
            errors.append(f"{check} slack {slack:+.4f} ns with the fill at {corner} is below the target of "
                          f"{target:+.3f} ns")
    for error in errors:
        print(f"fill_rc: FAIL {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
