#!/usr/bin/env python3
"""Floorplan and scan rules of xpic on a placed DEF.

Usage: check_floorplan.py PLACED.def OUTLINE.env [--config flow/config.mk]
"""
import argparse
import os
import re
import shlex
import sys

UTILIZATION_TOLERANCE = 0.01
HALO = 20.0
BAND_FILL = 0.60
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
NOTCH_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
VERTICAL_PIN_LAYERS = {"Metal3"}
HORIZONTAL_PIN_LAYERS = {"Metal2", "Metal4"}
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
FLOPS = re.compile(r"sg13g2_sdf")


class Def:
    def __init__(self, path):
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.blockages = []
        self.signal_layers = set()
        with open(path) as handle:
            text = handle.read()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.unit for value in die.groups()]
        for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+)", text, re.M):
            x, y, _, count, _, step = found.groups()
            self.rows.append((int(x) / self.unit, int(y) / self.unit, (int(x) + int(count) * int(step)) / self.unit))
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._nets(self._section(text, "NETS"))
        self._blockages(self._section(text, "BLOCKAGES"))
        special = self._section(text, "SPECIALNETS")
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", special))

    @staticmethod
    def _section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    def _components(self, section):
        pattern = re.compile(r"- (\S+) (\S+) [^;]*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
        for found in pattern.finditer(section):
            name, master, status, x, y, orient = found.groups()
            self.components[unescape(name)] = {
                "master": master, "status": status, "x": int(x) / self.unit, "y": int(y) / self.unit,
                "orient": orient}

    def _pins(self, section):
        for entry in section.split(";\n"):
            name = re.search(r"- (\S+) \+ NET", entry)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
            if not name or "USE POWER" in entry or "USE GROUND" in entry:
                continue
            pin = {"layer": None, "x": None, "y": None, "box": None}
            if layer and place:
                x, y = int(place.group(1)), int(place.group(2))
                x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
                pin = {"layer": layer.group(1), "x": x / self.unit, "y": y / self.unit,
                       "box": [(x + x0) / self.unit, (y + y0) / self.unit, (x + x1) / self.unit, (y + y1) / self.unit]}
            self.pins[unescape(name.group(1))] = pin

    def _nets(self, section):
        for entry in section.split(";\n"):
            name = re.search(r"- (\S+)", entry)
            if not name:
                continue
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
            self.nets[unescape(name.group(1))] = connections
            self.signal_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))

    def _blockages(self, section):
        for entry in section.split(";\n"):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if not rect:
                continue
            box = [int(value) / self.unit for value in rect.groups()]
            layer = re.search(r"- LAYER (\S+)", entry)
            if layer:
                kind = layer.group(1)
            elif "SOFT" in entry or "PARTIAL" in entry:
                kind = "soft"
            else:
                kind = "placement"
            self.blockages.append((kind, box))


def unescape(name):
    return name.replace("\\", "")


def lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def lef_spacings(path):
    """Minimum spacing of each routing layer in a technology LEF."""
    spacings = {}
    layer = None
    table = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
                layer, table = words[1], False
            elif layer and words[:1] == ["SPACING"] and len(words) >= 2:
                spacings.setdefault(layer, float(words[1]))
            elif layer and words[:1] == ["SPACINGTABLE"]:
                table = True
            elif layer and table and words[:1] == ["WIDTH"] and len(words) >= 3:
                spacings.setdefault(layer, float(words[2]))
                table = False
            elif layer and words == ["END", layer]:
                layer = None
    return spacings


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#") and "=" in line:
                key, value = line.split("=", 1)
                settings[key.strip()] = " ".join(shlex.split(value))
    return settings


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*)", line)
            if found:
                settings[found.group(1)] = found.group(2).strip()
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer, slack=0.0):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


class Checker:
    def __init__(self, layout, settings, config, sizes, spacings):
        self.layout = layout
        self.spacings = spacings
        self.settings = settings
        self.config = config
        self.sizes = sizes
        self.faults = []
        self.passed = 0
        self.notch_x, self.notch_y = (float(value) for value in settings["XPIC_NOTCH"].split())
        self.core = [float(value) for value in settings["CORE_AREA"].split()]
        self.width, self.height = layout.die[2], layout.die[3]
        self.macros = {name: part for name, part in layout.components.items() if part["master"] == SRAM}

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.faults.append(message)

    def box(self, name):
        part = self.layout.components[name]
        width, height = self.sizes[part["master"]]
        if part["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return [part["x"], part["y"], part["x"] + width, part["y"] + height]

    def utilization(self):
        core_x1, core_y1, core_x2, core_y2 = self.core
        l_core = (core_x2 - core_x1) * (core_y2 - core_y1) - self.notch_x * self.notch_y
        row_x1 = min(row[0] for row in self.layout.rows)
        row_y1 = min(row[1] for row in self.layout.rows)
        self.expect(abs(row_x1 - core_x1) < 0.5 and abs(row_y1 - core_y1) < 0.5,
                    f"rows start at ({row_x1}, {row_y1}), not at the core's corner")
        synthesized = float(self.settings["XPIC_CELL_AREA"]) + float(self.settings["XPIC_MACRO_AREA"])
        target = float(self.settings["XPIC_TARGET_UTILIZATION"])
        measured = synthesized / l_core
        self.expect(abs(measured - target) <= UTILIZATION_TOLERANCE,
                    f"L-shaped utilization {measured:.3f} at synthesis, not {target} +- {UTILIZATION_TOLERANCE}")
        placed = sum(self.sizes[part["master"]][0] * self.sizes[part["master"]][1]
                     for part in self.layout.components.values() if part["master"] in self.sizes)
        print(f"L-shaped core {l_core:.0f} um2: {measured:.1%} at synthesis, {placed / l_core:.1%} placed")

    def fill(self, region):
        """Cell area over row area in a region, cells counted by their centres."""
        rows = sum(max(0.0, min(row[2], region[2]) - max(row[0], region[0])) * 3.78
                   for row in self.layout.rows if region[1] <= row[1] < region[3])
        cells = 0.0
        for name, part in self.layout.components.items():
            if part["master"] == SRAM or part["master"] not in self.sizes:
                continue
            x1, y1, x2, y2 = self.box(name)
            if region[0] <= (x1 + x2) / 2 < region[2] and region[1] <= (y1 + y2) / 2 < region[3]:
                cells += (x2 - x1) * (y2 - y1)
        return cells / rows if rows else 1.0

    def notch(self):
        notch = [0.0, 0.0, self.notch_x, self.notch_y]
        keep_out = [0.0, 0.0, self.notch_x + self.core[0] - 0.001, self.notch_y + self.core[1] - 0.001]
        for row in self.layout.rows:
            row_box = [row[0], row[1], row[2], row[1] + 3.78]
            self.expect(not overlaps(row_box, keep_out), f"a row at y {row[1]} reaches into the notch")
        for name, part in self.layout.components.items():
            if part["master"] in self.sizes:
                self.expect(not overlaps(self.box(name), notch), f"{name} lies in the notch")
        hard = [box for kind, box in self.layout.blockages if kind == "placement"]
        self.expect(any(inside(notch, box) for box in hard), "no hard placement blockage covers the notch")
        # Obstructions cover the notch and may end up to one spacing of their layer short of its two
        # inner edges, where the pins stand, but never reach into the L.
        for layer in NOTCH_LAYERS:
            spacing = self.spacings.get(layer)
            self.expect(spacing is not None, f"no spacing for {layer} in the technology LEF")
            if spacing is None:
                continue
            least = [0.0, 0.0, self.notch_x - spacing - 0.0005, self.notch_y - spacing - 0.0005]
            boxes = [box for kind, box in self.layout.blockages if kind == layer]
            self.expect(any(inside(least, box) for box in boxes), f"no {layer} obstruction covers the notch")
            into = [box for box in boxes if overlaps(box, [self.notch_x, 0.0, self.width, self.height])
                    or overlaps(box, [0.0, self.notch_y, self.width, self.height])]
            self.expect(not into, f"a {layer} obstruction reaches into the L at {into[:1]}")

    def halos(self):
        for macro in self.macros:
            keep_out = self.box(macro)
            keep_out = [keep_out[0] - HALO, keep_out[1] - HALO, keep_out[2] + HALO, keep_out[3] + HALO]
            intruders = [name for name, part in self.layout.components.items()
                         if part["master"] != SRAM and part["master"] in self.sizes
                         and overlaps(self.box(name), keep_out)]
            self.expect(not intruders, f"{len(intruders)} cells inside the halo of {macro}, such as {intruders[:3]}")

    def macro_places(self):
        roles = {}
        for role in ("tap_hh", "tap_hv", "tap_vh", "tap_vv", "hist_h", "hist_v"):
            unit = "u_" + role.replace("tap_", "lane_") + "."
            found = [name for name in self.macros if role in name or unit in name]
            self.expect(len(found) == 1, f"{len(found)} SRAMs named like {role}")
            if len(found) == 1:
                roles[role] = found[0]
        if len(roles) != 6:
            return
        core_x1, core_y1, core_x2, core_y2 = self.core
        step = 0.5
        arm = self.notch_y + core_y1
        box = {role: self.box(name) for role, name in roles.items()}
        orient = {role: self.layout.components[name]["orient"] for role, name in roles.items()}
        # pins down is N (R0), pins up is FS (MX)
        plan = {
            "tap_hh": ("N", [("west", core_x1), ("north", core_y2)]),
            "tap_vh": ("FS", [("west", core_x1), ("south", arm)]),
            "tap_vv": ("FS", [("east", core_x2), ("south", core_y1)]),
            "tap_hv": ("N", [("east", core_x2)]),
            "hist_h": ("N", [("west", self.notch_x + core_x1), ("north", core_y2)]),
            "hist_v": ("FS", [("east", core_x2)]),
        }
        edges = {"west": 0, "south": 1, "east": 2, "north": 3}
        for role, (wanted, flush) in plan.items():
            self.expect(orient[role] == wanted, f"{roles[role]} is {orient[role]}, not {wanted}")
            for edge, value in flush:
                where = box[role][edges[edge]]
                self.expect(abs(where - value) <= step, f"{roles[role]} is not flush {edge} ({where} against {value})")
        band_h = box["tap_hh"][1] - box["tap_vh"][3]
        band_v = box["tap_hv"][1] - box["tap_vv"][3]
        self.expect(abs(band_h - band_v) <= step, f"lane bands of {band_h:.1f} and {band_v:.1f} um differ")
        bands = {
            "H": [box["tap_hh"][0], box["tap_vh"][3], box["tap_hh"][2], box["tap_hh"][1]],
            "V": [box["tap_vv"][0], box["tap_vv"][3], box["tap_vv"][2], box["tap_hv"][1]],
        }
        for name, band in bands.items():
            fill = self.fill(band)
            self.expect(fill <= BAND_FILL, f"the {name} lane band is {fill:.0%} full, over {BAND_FILL:.0%}")
            print(f"{name} lane band {band[3] - band[1]:.1f} um high, {fill:.0%} full")
        self.expect(box["tap_hv"][3] <= self.notch_y + core_y1, f"{roles['tap_hv']} leaves the leg")
        self.expect(box["hist_v"][1] >= box["tap_hv"][3] + 2 * HALO - step, f"{roles['hist_v']} is not above the leg")

    def pin_edges(self):
        groups = [
            (r"smp_h_[iq]\[\d+\]", "notch_north"),
            (r"smp_valid|smp_v_[iq]\[\d+\]|clk|rst_n", "notch_east"),
            (r"dec_.*", "east"),
            (r"cfx_.*", "north"),
            (r"ring_.*|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "south"),
        ]
        counts = {}
        for name, pin in self.layout.pins.items():
            edge = next((edge for pattern, edge in groups if re.fullmatch(pattern, name)), None)
            self.expect(edge is not None, f"pin {name} belongs to no edge")
            if edge is None:
                continue
            counts[edge] = counts.get(edge, 0) + 1
            x, y, layer = pin["x"], pin["y"], pin["layer"]
            self.expect(layer is not None, f"pin {name} is not placed")
            if layer is None:
                continue
            # the pin's outer edge on the outline, notch edges included
            x0, y0, x1, y1 = pin["box"]
            inset = {"notch_north": y0 - self.notch_y, "notch_east": x0 - self.notch_x, "east": self.width - x1,
                     "north": self.height - y1, "south": y0}[edge]
            self.expect(abs(inset) <= 0.0005, f"pin {name} stands {inset:.3f} um inside the {edge} edge of the outline")
            if edge == "notch_north":
                good = abs(y - self.notch_y) <= 1.0 and 0 <= x <= self.notch_x and layer in HORIZONTAL_PIN_LAYERS
            elif edge == "notch_east":
                good = abs(x - self.notch_x) <= 1.0 and 0 <= y <= self.notch_y and layer in VERTICAL_PIN_LAYERS
            elif edge == "east":
                good = abs(x - self.width) <= 1.0 and y >= self.notch_y and layer in VERTICAL_PIN_LAYERS
            elif edge == "north":
                good = abs(y - self.height) <= 1.0 and x >= self.notch_x and layer in HORIZONTAL_PIN_LAYERS
            else:
                good = abs(y) <= 1.0 and x >= self.notch_x and layer in HORIZONTAL_PIN_LAYERS
            self.expect(good, f"pin {name} at ({x}, {y}) on {layer} is off the {edge} edge")
            if name in ("clk", "rst_n"):
                corner = abs(x - self.notch_x) + abs(y - self.notch_y)
                self.expect(corner <= 20.0, f"pin {name} is {corner:.1f} um from the notch's inner corner")
        print("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))

    def chains(self):
        drivers = {}
        loads = {}
        for net, connections in self.layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    continue
                master = self.layout.components.get(inst, {}).get("master", "")
                if pin in ("Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK") or (master == SRAM and "DOUT" in pin):
                    drivers[net] = (inst, pin)
            loads[net] = connections
        pin_net = {}
        for net, connections in self.layout.nets.items():
            for inst, pin in connections:
                pin_net[(inst, pin)] = net

        def clock_of(inst):
            seen = 0
            net = pin_net.get((inst, "CLK"))
            while net is not None and seen < 64:
                seen += 1
                ports = [pin for i, pin in loads.get(net, []) if i == "PIN"]
                if ports:
                    return ports[0]
                source = drivers.get(net)
                if source is None:
                    return None
                master = self.layout.components.get(source[0], {}).get("master", "")
                if "slgcp" in master or "lgcp" in master:
                    net = pin_net.get((source[0], "CLK"))
                elif master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
                    net = pin_net.get((source[0], "A"))
                else:
                    return None
            return None

        def follow(net):
            """Loads of a net, seen through buffers and inverters."""
            found = []
            for inst, pin in loads.get(net, []):
                master = self.layout.components.get(inst, {}).get("master", "")
                if inst != "PIN" and master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and pin == "A":
                    found.extend(follow(pin_net.get((inst, "X"))))
                elif inst != "PIN" and master.startswith("sg13g2_inv") and pin == "A":
                    found.extend(follow(pin_net.get((inst, "Y"))))
                else:
                    found.append((inst, pin))
            return found

        for index in range(8):
            wanted = "ring_clk" if index == 7 else "clk"
            start = f"scan_in[{index}]"
            end = f"scan_out[{index}]"
            net = next((net for net, connections in loads.items() if ("PIN", start) in connections), None)
            flops = []
            ended = False
            while net is not None and len(flops) < 100000:
                targets = follow(net)
                if ("PIN", end) in targets:
                    ended = True
                    break
                scan = [inst for inst, pin in targets if pin == "SCD"]
                if len(scan) != 1:
                    break
                flops.append(scan[0])
                net = pin_net.get((scan[0], "Q"))
            self.expect(ended and flops, f"chain {index} does not run from {start} to {end} ({len(flops)} flops traced)")
            if not flops:
                continue
            clocks = {clock_of(flop) for flop in flops}
            self.expect(clocks == {wanted}, f"chain {index} is clocked by {sorted(map(str, clocks))}, not {wanted}")
            last = flops[-1]
            self.expect("stage1" not in last, f"chain {index} ends on the synchronizer stage {last}")
            source = drivers.get(pin_net.get((last, "D")))
            other = source is not None and FLOPS.match(self.layout.components.get(source[0], {}).get("master", "")) \
                and clock_of(source[0]) != wanted
            self.expect(not other, f"chain {index} ends on {last}, which samples the other clock")
            print(f"chain {index}: {len(flops)} flops on {wanted}")
        scan_flops = sum(1 for part in self.layout.components.values() if FLOPS.match(part["master"]))
        print(f"{scan_flops} scan flops in the layout")

    def layers(self):
        top = self.config.get("MAX_ROUTING_LAYER")
        self.expect(top == "Metal5", f"the flow routes up to {top}, not Metal5")
        above = self.layout.signal_layers - set(SIGNAL_LAYERS) - {"*"}
        above = {layer for layer in above if not layer.startswith("via") and not layer.startswith("Via")}
        self.expect(not above, f"signal wiring on {sorted(above)}")
        pins_above = [name for name, pin in self.layout.pins.items() if pin["layer"] not in SIGNAL_LAYERS]
        self.expect(not pins_above, f"signal pins above Metal5: {pins_above[:4]}")
        self.expect("TopMetal2" not in self.layout.special_layers, "supply wiring on TopMetal2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("outline")
    parser.add_argument("--config", default="flow/config.mk")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", SRAM + ".lef")
    sizes = lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef"), sram])
    spacings = lef_spacings(os.path.join(platform, "sg13g2_tech.lef"))
    checker = Checker(Def(args.def_file), read_settings(args.outline), read_config(args.config), sizes, spacings)
    for check in (checker.utilization, checker.notch, checker.halos, checker.macro_places,
                  checker.pin_edges, checker.chains, checker.layers):
        check()
    for fault in checker.faults:
        print(f"FAIL {fault}")
    print(f"{checker.passed} passed, {len(checker.faults)} failed")
    return 1 if checker.faults or not checker.passed else 0


if __name__ == "__main__":
    sys.exit(main())
