#!/usr/bin/env python3
"""Clock trees of clk and ring_clk on a routed xpic layout, with sign-off's parasitics and power runs."""

import argparse
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = FLOW_HOME / "platforms/ihp-sg13g2"
SRAM = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram"
LEFS = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef",
        SRAM / "lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"]
SDC = "constraints/xpic_func.sdc"

# corner: role, standard cell view, SRAM view (the SRAM's fast view is characterized at -55 C)
CORNERS = {
    "slow_1p08V_125C": ("slow", "slow_1p08V_125C", "slow_1p08V_125C"),
    "fast_1p32V_m40C": ("fast", "fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# Regions as the path classes draw them. Registers on clk outside both columns are hub.
REGIONS = {
    "h_column": ("u_smp_h.*", "u_lane_hh.*", "u_lane_vh.*"),
    "v_column": ("u_smp_v.*", "u_lane_vv.*", "u_lane_hv.*"),
}
REGION_ORDER = ["h_column", "hub", "v_column", "ring"]

POWER_RUNS = [("power_full", "full load"), ("power_idle", "idle"), ("power_copolar", "co-polar only")]
PLANNED_LEAD = 0.4

# release 2.0 targets for the clk registers at the slow corner
TARGET_CORNER = "slow_1p08V_125C"
MAX_SKEW = 0.200
MAX_LATEST = 1.702
MAX_LEVELS = 18

# after the derates are reset, early and late arrival must agree to this (ns)
SAME_ARRIVAL = 0.001


class ReportError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    if not Path(path).is_file():
        raise ReportError(f"missing file {path}")
    return Path(path)


def read_json(path):
    try:
        return json.loads(need(path).read_text())
    except ValueError as error:
        raise ReportError(f"{path}: not JSON: {error}")


# the routed DEF under report; a sign-off run with a [frozen] table also names its start DEF
LAYOUT_DEF = None


def layout_hash(report, where):
    """The DEF that a sign-off run read, by its sha256 in report.json."""
    inputs = report.get("inputs", {})
    if LAYOUT_DEF in inputs:
        return inputs[LAYOUT_DEF]
    hashes = [value for name, value in inputs.items() if name.endswith(".def")]
    if len(hashes) != 1:
        raise ReportError(f"{where}: report.json names {len(hashes)} DEF inputs, not one")
    return hashes[0]


# session report lines
NUMBER = r"(-?\d+\.\d+|-)"
LINES = {
    "annotation": re.compile(r"^annotation (\d+) (\d+) (\d+)$"),
    "cells": re.compile(r"^cells (clk|ring_clk) (\S+) (\d+) (\d+\.\d+)$"),
    "sink": re.compile(rf"^sink (clk|ring_clk) (reg|sram|other) (\d+) {NUMBER} {NUMBER} {NUMBER} (\S+)$"),
    "unreached": re.compile(r"^unreached (\S+)$"),
    "reader": re.compile(r"^reader (\S+) (\S+)$"),
}


def parse_report(file, corner):
    try:
        lines = Path(file).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {file}: {error.strerror}")
    if not lines or lines[0] != f"== session {corner}":
        raise ReportError(f"{file}:1: not the session line of {corner}")
    report = {"annotation": None, "cells": [], "sinks": [], "unreached": [], "readers": []}
    ended = False
    for number, line in enumerate(lines[1:], 2):
        if ended:
            raise ReportError(f"{file}:{number}: unparsed line after the end: {line}")
        if line == "== end":
            ended = True
            continue
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReportError(f"{file}:{number}: unparsed line: {line}")
        fields = match.groups()
        if kind == "annotation":
            report["annotation"] = tuple(int(field) for field in fields)
        elif kind == "cells":
            report["cells"].append((fields[0], fields[1], int(fields[2]), float(fields[3])))
        elif kind == "sink":
            clock, sink_kind, level, early, late, derated, pin = fields
            times = [None if value == "-" else float(value) for value in (early, late, derated)]
            report["sinks"].append({"clock": clock, "kind": sink_kind, "level": int(level), "early": times[0],
                                    "late": times[1], "derated": times[2], "pin": pin})
        elif kind == "unreached":
            report["unreached"].append(fields[0])
        else:
            report["readers"].append(fields)
    if not ended:
        raise ReportError(f"{file}: report ends early (the session stopped before its end line)")
    if report["annotation"] is None:
        raise ReportError(f"{file}: no annotation line")
    return report


def region_of(sink):
    if sink["clock"] == "ring_clk":
        return "ring"
    instance = sink["pin"].rsplit("/", 1)[0]
    for region, patterns in REGIONS.items():
        if any(fnmatch.fnmatchcase(instance, pattern) for pattern in patterns):
            return region
    return "hub"


def check_report(report, corner):
    """The session's figures by region, or the reasons they can't be trusted."""
    errors = []
    unannotated, loaded, partial = report["annotation"]
    if loaded or partial:
        errors.append(f"{corner}: the SPEF was not read fully: {loaded} driven nets without parasitics, "
                      f"{partial} with part of them")
    for pin in report["unreached"]:
        errors.append(f"{corner}: register clock pin {pin} hangs on neither clock tree")
    arrivals = {}
    for sink in report["sinks"]:
        if sink["kind"] == "other":
            errors.append(f"{corner}: the {sink['clock']} tree reaches {sink['pin']}, neither a register nor "
                          f"an SRAM clock pin")
            continue
        if None in (sink["early"], sink["late"], sink["derated"]):
            errors.append(f"{corner}: {sink['pin']} has no clock arrival from {sink['clock']} (unclocked)")
            continue
        if abs(sink["late"] - sink["early"]) > SAME_ARRIVAL:
            errors.append(f"{corner}: {sink['pin']} arrives early {sink['early']:.4f} and late {sink['late']:.4f} "
                          f"ns with the derates reset")
        arrivals[sink["pin"]] = sink

    registers = {region: [] for region in REGION_ORDER}
    for sink in arrivals.values():
        if sink["kind"] == "reg":
            registers[region_of(sink)].append(sink)
    for region in REGION_ORDER:
        if not registers[region]:
            errors.append(f"{corner}: region {region} has no registers")
    # A renamed module must not empty its part of a region unseen.
    for region, patterns in REGIONS.items():
        for pattern in patterns:
            if registers[region] and not any(fnmatch.fnmatchcase(sink["pin"].rsplit("/", 1)[0], pattern)
                                             for sink in registers[region]):
                errors.append(f"{corner}: region {region}: {pattern} matches no register")

    srams = {}
    for sink in arrivals.values():
        if sink["kind"] == "sram":
            srams.setdefault(sink["pin"].rsplit("/", 1)[0], []).append(sink)
    if not srams:
        errors.append(f"{corner}: no SRAM clock pin on the clk tree")
    readers = {}
    for macro, pin in report["readers"]:
        if pin not in arrivals:
            errors.append(f"{corner}: read register {pin} of {macro} has no clock arrival")
            continue
        readers.setdefault(macro, []).append(arrivals[pin])
    for macro in sorted(srams):
        if macro not in readers:
            errors.append(f"{corner}: SRAM {macro} has no read registers")

    cells = {}
    for clock, master, count, area in report["cells"]:
        kind = "gates" if "lgcp" in master else "buffers"
        entry = cells.setdefault(clock, {"buffers": [0, 0.0], "gates": [0, 0.0]})
        entry[kind][0] += count
        entry[kind][1] += count * area
    for clock in ("clk", "ring_clk"):
        if not cells.get(clock, {}).get("buffers", [0])[0]:
            errors.append(f"{corner}: no buffers or inverters on the {clock} tree")
    return errors, {"registers": registers, "srams": srams, "readers": readers, "cells": cells,
                    "unannotated": unannotated}


def summary(sinks):
    ordered = sorted(sinks, key=lambda sink: (sink["late"], sink["pin"]))
    mean = sum(sink["late"] for sink in sinks) / len(sinks)
    return {
        "count": len(sinks),
        "levels": (min(sink["level"] for sink in sinks), max(sink["level"] for sink in sinks)),
        "earliest": ordered[0],
        "latest": ordered[-1],
        "mean": mean,
        "skew": ordered[-1]["late"] - ordered[0]["late"],
        "derated": max(sink["derated"] for sink in sinks),
    }


def target_misses(result):
    """Release 2.0 targets that the clk registers of one corner miss."""
    registers = [sink for region in ("h_column", "hub", "v_column") for sink in result["registers"][region]]
    figures = summary(registers)
    misses = []
    if round(figures["skew"], 4) > MAX_SKEW:
        misses.append(f"clk skew {figures['skew']:.4f} ns is over the target of {MAX_SKEW:.3f} ns "
                      f"({figures['earliest']['pin']} to {figures['latest']['pin']})")
    if figures["latest"]["late"] > MAX_LATEST:
        misses.append(f"latest clk register {figures['latest']['pin']} arrives at {figures['latest']['late']:.4f} ns, "
                      f"after the target of {MAX_LATEST:.3f} ns")
    deep = sorted((sink for sink in registers if sink["level"] > MAX_LEVELS),
                  key=lambda sink: (-sink["level"], sink["pin"]))
    if deep:
        misses.append(f"clk register {deep[0]['pin']} is {deep[0]['level']} levels deep, more than {MAX_LEVELS}"
                      + (f", and {len(deep) - 1} more registers are" if len(deep) > 1 else ""))
    return misses


def read_power(folder, name, layout):
    """Clock group and total of one power run, in mW, from its sign-off report."""
    run = Path(folder) / name
    report = read_json(run / "report.json")
    if layout_hash(report, run) != layout:
        raise ReportError(f"{run} read another layout (DEF sha256 {layout_hash(report, run)[:12]}, "
                          f"this one {layout[:12]})")
    figures = report.get("figures", {})
    if "clock_power_mw" not in figures:
        raise ReportError(f"{run}/report.json: the power report has no clock group (clock_power_mw)")
    values = [figures.get("clock_power_mw"), figures.get("power_mw")]
    if not all(isinstance(value, (int, float)) for value in values) or values[1] <= 0:
        raise ReportError(f"{run}/report.json: unparsed power figures: clock {values[0]!r}, total {values[1]!r}")
    return values


def run_session(args, corner, work, sdc):
    role, cell_view, sram_view = CORNERS[corner]
    env = dict(os.environ)
    env.update({
        "CLOCKS_ROOT": str(ROOT),
        "CLOCKS_DEF": str(Path(args.def_file).resolve()),
        "CLOCKS_LEFS": " ".join(str(lef) for lef in LEFS),
        "CLOCKS_LIBS": f"{PLATFORM}/lib/sg13g2_stdcell_{cell_view}.lib "
                       f"{SRAM}/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_{sram_view}.lib",
        "CLOCKS_SPEF": str((Path(args.signoff_out) / f"parasitics/{corner}.spef").resolve()),
        "CLOCKS_SDC": str(sdc),
        "CLOCKS_CORNER": corner,
        "CLOCKS_ROLE": role,
        "CLOCKS_OUT": str(work / f"{corner}.rpt"),
    })
    log = work / f"{corner}.log"
    started = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(
                ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(ROOT / "scripts/clock_report.tcl")],
                cwd=work, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise ReportError(f"{corner}: the session ran out of its {args.timeout} s, see {log}")
    text = log.read_text().splitlines()
    if status != 0 or "clock_report.tcl: done" not in text:
        raise ReportError(f"{corner}: the session failed (exit {status}), see {log}: " + " | ".join(text[-5:]))
    warnings = [line for line in text if re.match(r"^(\[WARNING|\[ERROR|Error)", line)]
    if warnings:
        raise ReportError(f"{corner}: the session warned {len(warnings)} times, see {log}: {warnings[0]}")
    return time.time() - started


def shown(command):
    """The command line with the folders outside the checkout left out."""
    words = []
    for word in command.split():
        name, equals, value = word.partition("=")
        if equals and value.startswith("/"):
            try:
                value = str(Path(value).relative_to(ROOT))
            except ValueError:
                value = "(outside the checkout)"
        words.append(f"{name}{equals}{value}")
    return " ".join(words)


def tree_row(name, buffers, gates, registers, srams):
    sinks = f"{registers} registers" + (f", {srams} SRAM clock pins" if srams else "")
    return (f"  {name:9s} {buffers[0]:5d} ({buffers[1]:6,.0f} um2)      {gates[0]:4d} ({gates[1]:5,.0f} um2)  "
            f"{sinks}")


def fail(errors):
    if errors:
        for error in errors:
            print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)


def git(*words):
    done = subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True)
    if done.returncode != 0:
        raise ReportError(f"git {' '.join(words)}: {done.stderr.strip()}")
    return done.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="routed DEF of the layout")
    parser.add_argument("--signoff-out", help="sign-off's --out folder of the layout, for its parasitics")
    parser.add_argument("--power-runs", help="folder that holds the power runs power_full, power_idle, power_copolar")
    parser.add_argument("--no-power", metavar="REASON", help="leave the power part out, for this reason")
    parser.add_argument("--work", help="folder for the sessions' reports and logs")
    parser.add_argument("--reports", metavar="FOLDER",
                        help="read saved session reports, start no session; FOLDER also holds signoff/report.json "
                             "and the power runs unless given")
    parser.add_argument("--corners", help="corners, comma separated (default: both, or with --reports those "
                                          "whose report is saved)")
    parser.add_argument("--commit", default="HEAD", help="the commit whose SDC sign-off read")
    parser.add_argument("--label", default="", help="the layout's run, for the header")
    parser.add_argument("--command", default="", help="the command line, for the header")
    parser.add_argument("--output", help="excerpt file to write")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if args.reports:
        folder = Path(args.reports)
        args.signoff_out = args.signoff_out or str(folder / "signoff")
        args.power_runs = args.power_runs or str(folder)
        args.work = str(folder)
    elif not (args.def_file and args.signoff_out and args.work):
        sys.exit("clock_report: give --def, --signoff-out and --work, or --reports")
    if not args.power_runs and not args.no_power:
        sys.exit("clock_report: give --power-runs, or --no-power with the reason")
    if args.corners:
        corners = args.corners.split(",")
    elif args.reports:
        corners = [corner for corner in CORNERS if (Path(args.reports) / f"{corner}.rpt").is_file()]
        if not corners:
            sys.exit(f"clock_report: no saved session report in {args.reports}")
    else:
        corners = list(CORNERS)
    if any(corner not in CORNERS for corner in corners):
        sys.exit(f"clock_report: unknown corner in {args.corners}")

    global LAYOUT_DEF
    LAYOUT_DEF = args.def_file
    started = time.time()
    try:
        # inputs
        signoff = read_json(Path(args.signoff_out) / "report.json")
        layout = layout_hash(signoff, args.signoff_out)
        # Saved reports stand for sessions that read the layout and its parasitics.
        if not args.reports:
            need(args.def_file)
            for corner in corners:
                need(Path(args.signoff_out) / f"parasitics/{corner}.spef")
            read = sha256(args.def_file)
            if read != layout:
                raise ReportError(f"{args.signoff_out} was made from another layout (DEF sha256 {layout[:12]}, "
                                  f"{args.def_file} {read[:12]})")
            sdc_text = git("show", f"{args.commit}:{SDC}")
            read = signoff.get("inputs", {}).get(SDC)
            if hashlib.sha256(sdc_text.encode()).hexdigest() != read:
                raise ReportError(f"the SDC of commit {args.commit} is not the one sign-off read "
                                  f"({(read or 'none')[:12]})")
    except ReportError as error:
        fail([str(error)])

    # power runs of the same layout
    errors = []
    power = []
    if not args.no_power:
        for name, title in POWER_RUNS:
            try:
                power.append((title, *read_power(args.power_runs, name, layout)))
            except ReportError as error:
                errors.append(str(error))
    fail(errors)

    # sessions, one a corner, side by side
    work = Path(args.work).resolve()
    seconds = {}
    if not args.reports:
        work.mkdir(parents=True, exist_ok=True)
        for corner in corners:
            for stale in (work / f"{corner}.rpt", work / f"{corner}.log"):
                stale.unlink(missing_ok=True)
        sdc = work / Path(SDC).name
        sdc.write_text(sdc_text)
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(corners)) as pool:
            jobs = {corner: pool.submit(run_session, args, corner, work, sdc) for corner in corners}
        for corner, job in jobs.items():
            if job.exception():
                errors.append(str(job.exception()))
            else:
                seconds[corner] = job.result()
    fail(errors)

    # session reports
    results = {}
    for corner in corners:
        try:
            report = parse_report(work / f"{corner}.rpt", corner)
        except ReportError as error:
            errors.append(str(error))
            continue
        found, results[corner] = check_report(report, corner)
        errors.extend(found)

    fail(errors)

    # excerpt
    commit = git("rev-parse", "--short", "HEAD").strip() if not args.reports else "-"
    changed = git("status", "--porcelain", "scripts/clock_report.py", "scripts/clock_report.tcl").strip() \
        if not args.reports else ""
    text = [
        "# Clock trees of clk and ring_clk on a routed layout, timed with sign-off's parasitics",
        f"# Generated by scripts/clock_report.py (make clock-report) at commit {commit}"
        f"{' with local changes' if changed else ''}; not to be edited by hand.",
    ]
    if args.command:
        text.append(f"# Command: {shown(args.command)}")
    text += [
        f"# Layout: {args.label or args.def_file or args.reports}; DEF sha256 {layout[:12]}; "
        f"SDC of commit {args.commit}",
        "# Arrivals are in ns after the clock's rising edge at its port, with clocks propagated. The SDC's timing",
        "# derates are reset after it is read, and 'derated' gives the latest arrival with them left in place.",
        "# Levels count the buffers, inverters and clock gates from the port to the pin, a clock gate as one level.",
        "# Regions: H column u_smp_h, u_lane_hh, u_lane_vh; V column u_smp_v, u_lane_vv, u_lane_hv; hub every other",
        "# register on clk; ring every register on ring_clk. SRAM clock pins count as no register and stand apart.",
        "# An SRAM's readers are the scan flops whose D input one of its DOUT pins reaches through buffers and",
        f"# inverters. Its lead is their mean arrival less that of its clock pin, and the tree was built for {PLANNED_LEAD} ns.",
        "",
    ]
    first = results[corners[0]]
    text.append("Tree cells and sinks")
    text.append(f"  {'tree':9s} {'buffers and inverters':21s} {'clock gates':>17s}  sinks")
    totals = {"buffers": [0, 0.0], "gates": [0, 0.0], "registers": 0, "srams": 0}
    for clock in ("clk", "ring_clk"):
        cells = first["cells"][clock]
        registers = sum(len(sinks) for region, sinks in first["registers"].items()
                        if (region == "ring") == (clock == "ring_clk"))
        srams = sum(len(pins) for pins in first["srams"].values()) if clock == "clk" else 0
        for kind in ("buffers", "gates"):
            totals[kind] = [totals[kind][0] + cells[kind][0], totals[kind][1] + cells[kind][1]]
        totals["registers"] += registers
        totals["srams"] += srams
        text.append(tree_row(clock, cells["buffers"], cells["gates"], registers, srams))
    text.append(tree_row("both", totals["buffers"], totals["gates"], totals["registers"], totals["srams"]))
    text.append(f"Parasitics: every driven net annotated at {' and '.join(corners)}; "
                f"{first['unannotated']} drivers without a load have none")
    text.append("")

    for corner in corners:
        result = results[corner]
        text.append(f"{corner}")
        text.append(f"  {'region':10s} {'registers':>9s} {'levels':>7s} {'earliest':>8s} {'mean':>6s} {'latest':>6s} "
                    f"{'skew':>6s} {'derated':>8s}")
        rows = [(region, result["registers"][region]) for region in REGION_ORDER]
        rows.insert(3, ("all clk", [sink for region in ("h_column", "hub", "v_column")
                                    for sink in result["registers"][region]]))
        extremes = []
        for name, sinks in rows:
            figures = summary(sinks)
            low, high = figures["levels"]
            text.append(f"  {name:10s} {figures['count']:9d} {f'{low}-{high}':>7s} {figures['earliest']['late']:8.3f} "
                        f"{figures['mean']:6.3f} {figures['latest']['late']:6.3f} {figures['skew']:6.3f} "
                        f"{figures['derated']:8.3f}")
            if name != "all clk":
                extremes.append(f"  {name:10s} earliest {figures['earliest']['pin']} "
                                f"({figures['earliest']['level']} levels), latest {figures['latest']['pin']} "
                                f"({figures['latest']['level']} levels)")
        text.extend(extremes)
        text.append(f"  {'SRAM pin':28s} {'levels':>6s} {'arrival':>7s} {'derated':>7s} {'readers':>7s} "
                    f"{'mean':>7s} {'lead':>6s}")
        for macro in sorted(result["srams"]):
            readers = result["readers"][macro]
            mean = sum(sink["late"] for sink in readers) / len(readers)
            for sink in sorted(result["srams"][macro], key=lambda sink: sink["pin"]):
                text.append(f"  {sink['pin']:28s} {sink['level']:6d} {sink['late']:7.3f} {sink['derated']:7.3f} "
                            f"{len(readers):7d} {mean:7.3f} {mean - sink['late']:6.3f}")
        text.append("")
    if args.no_power:
        text.append(f"Clock power: not measured, {args.no_power}")
    else:
        text.append("Clock power at the typical corner, the clock group of sign-off's power runs of this DEF (its clock tree")
        text.append("cells and clock gates)")
        for title, clock, total in power:
            text.append(f"  {title:14s} {clock:7.3f} mW of {total:7.3f} mW, {100 * clock / total:5.1f}%")
    output = "\n".join(text) + "\n"
    if args.output:
        Path(args.output).write_text(output)
    sys.stdout.write(output)
    if seconds:
        print(f"clock_report: sessions {', '.join(f'{corner} {value:.0f} s' for corner, value in seconds.items())}; "
              f"{time.time() - started:.0f} s in all", file=sys.stderr)

    # targets
    if TARGET_CORNER not in results:
        fail([f"the targets are set at {TARGET_CORNER}, which this report leaves out"])
    fail([f"{TARGET_CORNER}: {miss}" for miss in target_misses(results[TARGET_CORNER])])
    print(f"clock_report: clk at {TARGET_CORNER} within its targets: skew {MAX_SKEW:.3f} ns, latest register "
          f"{MAX_LATEST:.3f} ns, {MAX_LEVELS} levels")


if __name__ == "__main__":
    main()
