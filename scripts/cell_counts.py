#!/usr/bin/env python3
"""Cell counts of a netlist or a DEF: all cells, logic cells (ties and buffers aside), flops, macros."""
import re
import sys

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
FLOP = re.compile(r"sg13g2_s?df")
MACRO = re.compile(r"RM_IHPSG13")


def masters(path):
    if path.endswith(".def"):
        pattern = re.compile(r"^\s+- \S+ (\S+) ")
        section = False
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    section = True
                elif line.startswith("END COMPONENTS"):
                    return
                elif section and (found := pattern.match(line)):
                    yield found.group(1)
    else:
        pattern = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|\w+)\s*\(")
        with open(path) as handle:
            for line in handle:
                if found := pattern.match(line):
                    yield found.group(1)


def main():
    counts = {"cells": 0, "logic": 0, "buffers": 0, "ties": 0, "flops": 0, "macros": 0}
    for master in masters(sys.argv[1]):
        counts["cells"] += 1
        if MACRO.match(master):
            counts["macros"] += 1
        elif BUFFER.match(master):
            counts["buffers"] += 1
        elif TIE.match(master):
            counts["ties"] += 1
        else:
            counts["logic"] += 1
            if FLOP.match(master):
                counts["flops"] += 1
    print(" ".join(f"{key}={value}" for key, value in counts.items()))


if __name__ == "__main__":
    main()
