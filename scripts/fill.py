#!/usr/bin/env python3
"""Fill of the routed block over its L, by the kit's filler script and fill rules."""
import argparse
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

DBU = 0.001
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
FILLER = KIT / "libs.tech/klayout/tech/scripts/filler.py"
RULES = KIT / "libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"

OUTLINE = (189, 0)
CELL_OUTLINE = (189, 4)
EDGE_SEAL = (39, 0)
NO_METAL_FILL = (160, 0)
TOP_METAL2 = 134
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
FRONT = {"Activ": 1, "GatPoly": 5}
FILL, PIN, NO_FILL = 22, 2, 23

# layers that the kit's Activ and GatPoly fill reads for its keep-outs
FRONT_INPUTS = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]

# Fill stays this far inside the outline, so that the chip's shapes beyond it, which the block
# can't see, keep the kit's largest fill spacing of the front end (GFil.d, 1.1 um).
EDGE_MARGIN = 1.2
# around an SRAM, and around every pin on its own layer, where the chip's wire may land
MACRO_MARGIN = 1.0
PIN_MARGIN = 1.5
WINDOW = 800.0
# Metal fill keeps 0.6 um from drawn metal, above the kit's 0.42 um (MFil.c), for less coupling to
# the routed wires, and is 1 um wide at least.
METAL_CLEARANCE = 0.6
METAL_LEAST = 1.0
# Added to the kit's least fill spacings, as its own TopMetal fill does, to stay clear of rounding.
RULE_MARGIN = 0.05
# manufacturing grid, in database units
GRID = 5


def um(value):
    return int(round(value / DBU))


def read_outline(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        if "=" in line and not line.startswith("#"):
            key, text = line.split("=", 1)
            values[key.strip()] = shlex.split(text)[0] if text.strip() else ""
    try:
        die = [float(value) for value in values["DIE_AREA"].split()]
        notch = [float(value) for value in values["XPIC_NOTCH"].split()]
    except KeyError as missing:
        sys.exit(f"fill: {path} has no {missing}")
    return die, notch


def l_shape(die, notch):
    x0, y0, x1, y1 = (um(value) for value in die)
    nx, ny = um(die[0] + notch[0]), um(die[1] + notch[1])
    points = [(nx, y0), (x1, y0), (x1, y1), (x0, y1), (x0, ny), (nx, ny)]
    return db.Polygon([db.Point(x, y) for x, y in points])


def layer(layout, number, datatype):
    return layout.layer(number, datatype)


def top_cell(layout, name):
    cell = layout.cell(name)
    if cell is None or not cell.is_top():
        sys.exit(f"fill: the GDS has no top cell {name}")
    return cell


class Block:
    """Outline, SRAMs, cells and pins of the routed block."""

    def __init__(self, layout, top, die, notch, macros):
        self.layout = layout
        self.top = top
        self.outline = db.Region(l_shape(die, notch))
        self.notch = db.Region(db.Box(um(die[0]), um(die[1]), um(die[0] + notch[0]), um(die[1] + notch[1])))
        self.inside = self.outline.sized(-um(EDGE_MARGIN))
        outline_layer = layout.find_layer(*CELL_OUTLINE)
        self.macros = db.Region()
        self.cells = db.Region()
        for instance in top.each_inst():
            cell = instance.cell
            if cell.name in macros:
                self.macros.insert(instance.bbox())
            if outline_layer is not None and not cell.bbox_per_layer(outline_layer).empty():
                self.cells.insert(instance.bbox())
        if self.macros.count() == 0:
            sys.exit(f"fill: no instance of {', '.join(macros)} in {top.name}")
        self.cells.merge()

    def pins(self, number):
        found = self.layout.find_layer(number, PIN)
        return db.Region() if found is None else db.Region(self.top.shapes(found))


def kit_fill(source, target, options, log):
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(KIT / "libs.tech/klayout"))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(FILLER), "-rd", f"output_file={target}"]
    for option in options:
        command += ["-rd", option]
    command.append(str(source))
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    print(f"fill: {FILLER.name} {' '.join(options)}: {time.time() - started:.0f} s, log {log}", flush=True)
    if result.returncode != 0 or not Path(target).is_file():
        sys.exit(f"fill: {FILLER.name} failed (exit {result.returncode}), see {log}")


def flat_copy(block, number, datatype, where):
    found = block.layout.find_layer(number, datatype)
    if found is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(block.layout, block.top, found, where, True)) & where


def kit_front_and_top(block, work):
    """The kit's Activ, GatPoly and TopMetal fill, on a flat run-time copy of what it reads. The kit's
    scripts fill inside a seal ring only, so the copy gets an EdgeSeal ring around the L, and the
    kit's no-fill layers over the cells, the SRAMs, the pins and all of TopMetal2."""
    room = block.inside - block.cells - block.macros
    near = room.sized(um(5))
    whole = db.Region(block.outline.bbox().enlarged(um(20), um(20)))
    copy = db.Layout()
    copy.dbu = block.layout.dbu
    top = copy.create_cell(block.top.name)
    for number, datatype in FRONT_INPUTS:
        top.shapes(layer(copy, number, datatype)).insert(flat_copy(block, number, datatype, near))
    for datatype in (0, PIN):
        top.shapes(layer(copy, METALS["TopMetal1"], datatype)).insert(
            flat_copy(block, METALS["TopMetal1"], datatype, whole))
    top.shapes(layer(copy, *EDGE_SEAL)).insert(whole - block.inside)
    for number in FRONT.values():
        top.shapes(layer(copy, number, NO_FILL)).insert(block.cells + block.macros)
    top.shapes(layer(copy, *NO_METAL_FILL)).insert(block.macros.sized(um(MACRO_MARGIN)))
    top.shapes(layer(copy, METALS["TopMetal1"], NO_FILL)).insert(block.pins(METALS["TopMetal1"]).sized(um(PIN_MARGIN)))
    top.shapes(layer(copy, TOP_METAL2, NO_FILL)).insert(whole)
    source, target = work / "kit_in.gds", work / "kit_out.gds"
    copy.write(str(source))
    kit_fill(source, target, ["no_metal"], work / "kit_fill.log")
    return target


def grid_fill(room, size, space, least):
    """Room cut by a grid of SIZE squares SPACE apart, less every part narrower than LEAST."""
    box = room.bbox()
    pitch = um(size + space)
    tile = db.Box(0, 0, um(size), um(size))
    left, bottom = box.left - box.left % pitch, box.bottom - box.bottom % pitch
    row = db.Region([tile.moved(x, 0) for x in range(left, box.right, pitch)])
    tiles = db.Region()
    for y in range(bottom, box.top, pitch):
        tiles += row.moved(0, y)
    pieces = room & tiles
    opening = um(least / 2) - 1
    pieces = pieces.sized(-opening).sized(opening) & pieces
    pieces = pieces.with_area(um(least) ** 2, None, False).snapped(GRID, GRID)

    # The opening leaves steps narrower than LEAST across a corner, and a short neck that it
    # removes leaves two pieces closer than SPACE: such pieces are dropped.
    narrow = pieces.width_check(um(least)).polygons(1) + pieces.space_check(um(space)).polygons(1)
    return pieces - pieces.interacting(narrow)


def metal_fill(block):
    """Metal1 to Metal5 by the kit's rules: pieces of up to MFil.a2 (5 um) on a grid whose gaps are
    MFil.b, clear of every drawn shape, and at least as wide as the 1 um squares of the kit's own
    Metal fill."""
    rules = json.loads(RULES.read_text())["drc_rules"]
    size, space = rules["MFil_a2"], rules["MFil_b"] + RULE_MARGIN
    if METAL_CLEARANCE < rules["MFil_c"]:
        sys.exit(f"fill: a clearance of {METAL_CLEARANCE} um breaks the kit's MFil.c of {rules['MFil_c']} um")
    layout, top = block.layout, block.top
    fills = {}
    for name, number in METALS.items():
        if name == "TopMetal1":
            continue
        drawn = db.Region()
        for datatype in (0, PIN):
            found = layout.find_layer(number, datatype)
            if found is not None:
                drawn.insert(top.begin_shapes_rec(found))
        room = block.inside - block.macros.sized(um(MACRO_MARGIN)) - block.pins(number).sized(um(PIN_MARGIN))
        room -= drawn.sized(um(METAL_CLEARANCE))
        fills[name] = grid_fill(room, size, space, METAL_LEAST)
        print(f"fill: {name:10s} {fills[name].count()} pieces", flush=True)
    return fills


def topmetal_top_up(block, kit_fill):
    """TopMetal1 pieces by the kit's rules where its 5 by 10 um pattern left room, which takes the
    layer over the kit's least density (TM1.c) on this block."""
    rules = json.loads(RULES.read_text())["drc_rules"]
    space, clear = rules["TM1Fil_b"] + RULE_MARGIN, rules["TM1Fil_c"] + RULE_MARGIN
    number = METALS["TopMetal1"]
    drawn = db.Region()
    for datatype in (0, PIN):
        found = block.layout.find_layer(number, datatype)
        if found is not None:
            drawn.insert(block.top.begin_shapes_rec(found))
    room = block.inside - block.macros.sized(um(MACRO_MARGIN)) - block.pins(number).sized(um(PIN_MARGIN))
    room -= drawn.sized(um(clear)) + kit_fill.sized(um(space))
    added = grid_fill(room, rules["TM1Fil_a1"], space, rules["TM1Fil_a"])
    print(f"fill: TopMetal1  {added.count()} pieces beside the kit's", flush=True)
    return added


def fill_regions(path, names):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    found = {}
    for name, number in names.items():
        index = layout.find_layer(number, FILL)
        found[name] = db.Region()
        if index is not None:
            # a copy: a region made straight from the iterator reads the layout, which ends here
            found[name].insert(top.begin_shapes_rec(index))
    return found


def problems(block, fills):
    """Fill where it must never be. Each entry names the layer and the place."""
    found = []
    for name, region in fills.items():
        for where, keep_out in (("in the notch", block.notch), ("outside the outline", db.Region(
                block.outline.bbox().enlarged(um(50), um(50))) - block.outline), ("over an SRAM", block.macros)):
            hit = region & keep_out
            if not hit.is_empty():
                found.append(f"{name} fill {where}: {hit.count()} shapes, first at {hit.bbox().center() * DBU}")
        if name in FRONT:
            hit = region & block.cells
            if not hit.is_empty():
                found.append(f"{name} fill over a cell: {hit.count()} shapes, first at {hit.bbox().center() * DBU}")
    return found


def windows(block, region):
    """Least and greatest share of a layer in the kit's density windows, each counted over its part of the L."""
    box = block.outline.bbox()
    size, step = um(WINDOW), um(WINDOW / 2)
    xs = list(range(box.left, max(box.right - size, box.left) + 1, step))
    ys = list(range(box.bottom, max(box.top - size, box.bottom) + 1, step))
    xs.append(box.right - size)
    ys.append(box.top - size)
    shares = []
    for x in sorted(set(xs)):
        for y in sorted(set(ys)):
            window = db.Box(x, y, x + size, y + size)
            area = block.outline.area(window)
            if area:
                shares.append(region.area(window) / area)
    return min(shares), max(shares)


def densities(block):
    rows = []
    area = block.outline.area()
    layout, top = block.layout, block.top
    for name, number in list(FRONT.items()) + list(METALS.items()):
        region = db.Region()
        for datatype in (0, FILL):
            found = layout.find_layer(number, datatype)
            if found is not None:
                region.insert(top.begin_shapes_rec(found))
        region = (region & block.outline).merged()
        low, high = windows(block, region)
        rows.append(f"{name:10s} {100 * region.area() / area:6.1f} {100 * low:6.1f} {100 * high:6.1f}")
    return rows


def spoil(fills, case):
    """A bad-input case: extra fill shapes, one 'LAYER X1 Y1 X2 Y2' line each, in um."""
    for number, line in enumerate(Path(case).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 5 or words[0] not in fills:
            sys.exit(f"fill: {case}:{number}: can't read '{line}'")
        fills[words[0]].insert(db.Box(*(um(float(value)) for value in words[1:])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the routed block's GDS, or the filled one with --check")
    parser.add_argument("out", nargs="?", help="the filled GDS")
    parser.add_argument("--outline", required=True, help="outline.env with DIE_AREA and XPIC_NOTCH")
    parser.add_argument("--macro", action="append", required=True, help="SRAM cell name; fill stays off it")
    parser.add_argument("--top", default="xpic")
    parser.add_argument("--work", help="folder of the kit's run-time inputs and logs")
    parser.add_argument("--check", action="store_true", help="check the fill of a filled GDS and make none")
    parser.add_argument("--spoil", help="bad-input case: fill shapes added before the check")
    parser.add_argument("--densities", action="store_true", help="print each layer's density over the L")
    parser.add_argument("--boxes", help="with --check: write the metal fill as boxes, 'LAYER X1 Y1 X2 Y2' in um")
    args = parser.parse_args()

    die, notch = read_outline(args.outline)
    layout = db.Layout()
    layout.read(args.gds)
    top = top_cell(layout, args.top)
    block = Block(layout, top, die, notch, args.macro)
    names = dict(FRONT, **METALS, TopMetal2=TOP_METAL2)

    if args.check:
        fills = {}
        for name, number in names.items():
            found = layout.find_layer(number, FILL)
            fills[name] = db.Region() if found is None else db.Region(top.shapes(found))
        deeper = [name for name, number in names.items() if layout.find_layer(number, FILL) is not None
                  and any(not cell.shapes(layout.find_layer(number, FILL)).is_empty()
                          for cell in layout.each_cell() if cell.cell_index() != top.cell_index())]
    else:
        if not args.out or not args.work:
            sys.exit("fill: give the filled GDS and --work")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        kit = kit_front_and_top(block, work)
        fills = fill_regions(kit, dict(FRONT, TopMetal1=METALS["TopMetal1"], TopMetal2=TOP_METAL2))
        fills["TopMetal1"] += topmetal_top_up(block, fills["TopMetal1"])
        fills.update(metal_fill(block))
        deeper = []
    if args.spoil:
        spoil(fills, args.spoil)

    found = problems(block, fills)
    if not fills["TopMetal2"].is_empty():
        found.append(f"TopMetal2 fill: {fills['TopMetal2'].count()} shapes on the chip's layer")
    found += [f"{name} fill below the top cell {args.top}" for name in deeper]
    for name, region in fills.items():
        print(f"fill: {name:10s} {region.count():8d} shapes, {region.area() * DBU * DBU:12.0f} um2")
    if found:
        print("\n".join(f"fill: error: {text}" for text in found))
        sys.exit(1)

    if not args.check:
        for name, number in names.items():
            if not fills[name].is_empty():
                top.shapes(layer(layout, number, FILL)).insert(fills[name])
        top.shapes(layer(layout, *OUTLINE)).insert(block.outline)
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        # no dates in the library and cell headers, so the same layout gives the same file
        options.gds2_write_timestamps = False
        layout.write(args.out, options)
        print(f"fill: wrote {args.out}, with the L on prBoundary ({block.outline.area() * DBU * DBU:.0f} um2)")
    if args.boxes:
        with open(args.boxes, "w") as handle:
            for name in METALS:
                for polygon in fills[name].decompose_trapezoids_to_region().each():
                    box = polygon.bbox()
                    handle.write(f"{name} {box.left * DBU:.3f} {box.bottom * DBU:.3f} {box.right * DBU:.3f} {box.top * DBU:.3f}\n")
    if args.densities:
        print("fill: layer      global  least greatest  (% of the L, windows of 800 um at 400 um steps)")
        print("\n".join(f"fill: {row}" for row in densities(block)))


if __name__ == "__main__":
    main()
