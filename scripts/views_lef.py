#!/usr/bin/env python3
"""Obstructions of the block's abstract over the L only: views_lef.py ABSTRACT.lef TECH.lef --notch "W H" -o OUT.lef"""
import argparse
import re
import sys

DBU = 1000
POWER_LAYER = "TopMetal1"


def to_dbu(text):
    return int(round(float(text) * DBU))


def microns(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def pitches(tech_path):
    """Routing pitch of each routing layer of the technology LEF, in database units."""
    found = {}
    layer = None
    routing = False
    with open(tech_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
                layer, routing = words[1], False
            elif layer and words[:1] == ["TYPE"] and "ROUTING" in line:
                routing = True
            elif layer and routing and words[:1] == ["PITCH"]:
                found[layer] = to_dbu(words[1])
            elif layer and words == ["END", layer]:
                layer = None
    return found


def parse_macro(lines):
    """Size, pin shapes by layer, the layers of the old obstructions and the lines that hold them."""
    size = None
    pins = {}
    obstruction = None
    pin = None
    in_port = False
    layer = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (to_dbu(words[1]), to_dbu(words[3]))
        elif words[0] == "PIN" and pin is None:
            pin = words[1]
            pins[pin] = []
        elif pin is not None and words == ["END", pin]:
            pin = None
        elif pin is not None and words[0] == "PORT":
            in_port = True
        elif pin is not None and in_port and words[0] == "END":
            in_port = False
        elif pin is not None and in_port and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and in_port and words[0] == "RECT":
            pins[pin].append((layer, tuple(to_dbu(value) for value in words[1:5])))
        elif pin is None and words[0] == "OBS":
            obstruction = [number, None, []]
        elif obstruction and obstruction[1] is None and words[0] == "LAYER":
            obstruction[2].append(words[1])
        elif obstruction and obstruction[1] is None and words == ["END"]:
            obstruction[1] = number
    return size, pins, obstruction


def subtract(intervals, cut):
    low, high = cut
    kept = []
    for start, end in intervals:
        if high <= start or low >= end:
            kept.append((start, end))
            continue
        if start < low:
            kept.append((start, low))
        if high < end:
            kept.append((high, end))
    return kept


def l_region(width, height, notch_width, notch_height):
    return [(0, notch_height, width, height), (notch_width, 0, width, notch_height)]


def obstruction_rects(width, height, notch_width, notch_height, holes):
    """Rectangles that tile the L less the holes: vertical slabs, equal neighbours merged."""
    edges = {0, notch_width, width}
    for x0, _, x1, _ in holes:
        edges.update((min(max(x0, 0), width), min(max(x1, 0), width)))
    edges = sorted(edges)
    slabs = []
    for left, right in zip(edges, edges[1:]):
        intervals = [(notch_height if right <= notch_width else 0, height)]
        for x0, y0, x1, y1 in holes:
            if x0 < right and x1 > left:
                intervals = subtract(intervals, (y0, y1))
        if slabs and slabs[-1][1] == left and slabs[-1][2] == intervals:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, intervals])
    return [(left, low, right, high) for left, right, intervals in slabs for low, high in intervals]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("tech")
    parser.add_argument("--notch", required=True, help="width and height of the south-west notch, um")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.abstract) as handle:
        lines = handle.read().splitlines()
    size, pins, obstruction = parse_macro(lines)
    if size is None or not pins:
        print(f"views_lef: no macro with a size and pins in {arguments.abstract}")
        return 1
    if obstruction is None or obstruction[1] is None or not obstruction[2]:
        print(f"views_lef: no obstruction in {arguments.abstract} to take the layers in use from")
        return 1
    width, height = size
    notch_width, notch_height = (to_dbu(value) for value in arguments.notch.split())
    if not (0 < notch_width < width and 0 < notch_height < height):
        print(f"views_lef: notch {arguments.notch} does not fit a block of {microns(width)} by {microns(height)}")
        return 1
    pitch = pitches(arguments.tech)
    layers = [layer for layer in obstruction[2] if layer != "OVERLAP"]
    for layer in layers:
        if layer not in pitch:
            print(f"views_lef: {layer} is no routing layer with a pitch in {arguments.tech}")
            return 1

    # The abstract obstructs each layer in use over the whole bounding box, which would close the
    # notch to the chip. They are obstructed over the L instead, with one routing pitch left free
    # around every pin on the layer, and the L goes on the OVERLAP layer for the chip's placer.
    block = ["  OBS", "    LAYER OVERLAP ;"]
    block += [f"      RECT {' '.join(microns(value) for value in box)} ;"
              for box in l_region(width, height, notch_width, notch_height)]
    counts = {}
    for layer in layers:
        grow = pitch[layer]
        holes = [(x0 - grow, y0 - grow, x1 + grow, y1 + grow)
                 for shapes in pins.values() for shape_layer, (x0, y0, x1, y1) in shapes if shape_layer == layer]
        rects = obstruction_rects(width, height, notch_width, notch_height, holes)
        counts[layer] = (len(rects), len(holes))
        block.append(f"    LAYER {layer} ;")
        block += [f"      RECT {' '.join(microns(value) for value in box)} ;" for box in rects]
    block.append("  END")

    first, last = obstruction[0], obstruction[1]
    header = "# generated by scripts/views_lef.py: obstructions over the L only, from the abstract below"
    with open(arguments.output, "w") as handle:
        handle.write("\n".join([header] + lines[:first] + block + lines[last + 1:]) + "\n")
    for layer, (rects, holes) in counts.items():
        print(f"{layer}: {rects} obstruction rectangles, {holes} pin shapes cut out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
