#!/usr/bin/env python3
"""Worst path of each timing class on a routed xpic layout, from sign-off's own parasitics.

Runs scripts/path_classes.tcl in one openroad session per mode and corner, reads the reports it
writes, checks each session's worst slack against sign-off's figure and writes a short excerpt.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
STDCELL = str(FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_{}.lib")
SRAM = str(PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_{}.lib")

# corner: role, standard cell view, SRAM view (the SRAM's fast view is characterized at -55 C)
CORNERS = {
    "slow_1p08V_125C": ("slow", "slow_1p08V_125C", "slow_1p08V_125C"),
    "typ_1p20V_25C": ("typical", "typ_1p20V_25C", "typ_1p20V_25C"),
    "fast_1p32V_m40C": ("fast", "fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SDC = {"func": "constraints/xpic_func.sdc", "shift": "constraints/xpic_shift.sdc"}

# mode, corner, sides
SESSIONS = [
    ("func", "slow_1p08V_125C", ("max", "min")),
    ("func", "typ_1p20V_25C", ("max",)),
    ("func", "fast_1p32V_m40C", ("min",)),
    ("shift", "slow_1p08V_125C", ("max", "min")),
    ("shift", "fast_1p32V_m40C", ("min",)),
]

CLASSES = [
    ("reg_h_column", "register to register inside the H column"),
    ("reg_v_column", "register to register inside the V column"),
    ("reg_hub", "register to register inside the hub"),
    ("reg_h_to_other", "H column registers to V column and hub"),
    ("reg_v_to_other", "V column registers to H column and hub"),
    ("reg_hub_to_column", "hub registers to both columns"),
    ("reg_ring", "register to register on ring_clk"),
    ("sram_read", "SRAM read, from an SRAM clock pin"),
    ("sram_input", "into the SRAM inputs"),
    ("in_smp", "inputs smp_*"),
    ("in_cfx", "input cfx_ready"),
    ("in_ring", "inputs ring_in, ring_frame"),
    ("in_scan", "inputs scan_in*"),
    ("in_test", "inputs test_mode, scan_en"),
    ("out_dec", "outputs dec_*"),
    ("out_cfx", "outputs cfx_valid, cfx_last, cfx_data*"),
    ("out_ring", "output ring_out"),
    ("out_scan", "outputs scan_out*"),
    ("bound_clk_to_ring", "bound clk to ring_clk (set_max_delay)"),
    ("bound_ring_to_clk", "bound ring_clk to clk (set_max_delay)"),
    ("reset_rst_n_port", "rst_n from its pin"),
    ("reset_ring_port", "ring_rst_n from its pin"),
    ("reset_core", "recovery/removal at clk registers"),
    ("reset_ring", "recovery/removal at ring_clk registers"),
]
# Only recovery and removal count for these, and the port's bound to its synchronizer stays in the
# class of the pin.
GROUPS = {"reset_core": {"asynchronous"}, "reset_ring": {"asynchronous"}}

# Classes that hold no path, with the reason; every other class must hold one.
NO_PATHS = {
    ("func", "*", "in_test"): "test_mode and scan_en are held low by case analysis",
    ("*", "min", "bound_clk_to_ring"): "the crossings have no hold relation (set_false_path -hold)",
    ("*", "min", "bound_ring_to_clk"): "the crossings have no hold relation (set_false_path -hold)",
    ("*", "min", "reset_rst_n_port"): "the reset pins have no hold relation (set_false_path -hold)",
    ("*", "min", "reset_ring_port"): "the reset pins have no hold relation (set_false_path -hold)",
    ("shift", "*", "reset_core"): "test_mode takes the resets from the pins past the synchronizers (see the pin classes)",
    ("shift", "*", "reset_ring"): "test_mode takes the resets from the pins past the synchronizers (see the pin classes)",
}

SETUP_SHARE = 0.05
SRAM_HOLD = 0.1
PERIODS = {("func", "clk"): 7.5, ("func", "ring_clk"): 50.0, ("shift", "clk"): 40.0, ("shift", "ring_clk"): 40.0}


class ReportError(Exception):
    pass


def no_path_reason(mode, side, name):
    for (want_mode, want_side, want_name), reason in NO_PATHS.items():
        if want_mode in ("*", mode) and want_side in ("*", side) and want_name == name:
            return reason
    return None


STAGE = re.compile(r"^\s*(\d+)?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) ([v^]) (\S+) \((\S+)\)$")
PORT_STAGE = re.compile(r"^\s*(\d+)?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) ([v^]) (\S+) \((in|out)\)$")
VALUE = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)(?: [v^])?\s+(.+)$")
TOTAL = re.compile(r"^\s+(-?\d+\.\d+)\s+(data arrival time|data required time)$")
NAMED_PIN = re.compile(r"^\s+(-?\d+\.\d+) ([v^]) (\S+) \((\S+)\)$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
KNOWN_VALUES = re.compile(
    r"^(clock \S+ \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)|clock uncertainty|"
    r"clock reconvergence pessimism|library (setup|hold|recovery|removal) time|input external delay|"
    r"output external delay|max_delay|min_delay|clock gating (setup|hold) time|time borrowed from endpoint)$")


def parse_path(lines, where):
    """One path of report_checks -format full, as a dict."""
    path = {"stages": [], "clock_latency": []}
    section = "head"
    for number, line in lines:
        text = line.rstrip()
        if not text.strip() or set(text.strip()) == {"-"}:
            continue
        if text.startswith("Startpoint: "):
            path["start"] = text.split()[1]
            if len(text.split(None, 2)) == 3:
                path["start_note"] = text.split(None, 2)[2]
        elif text.startswith("Endpoint: "):
            path["end"] = text.split()[1]
            if len(text.split(None, 2)) == 3:
                path["end_note"] = text.split(None, 2)[2]
        elif text.startswith("Path Group: "):
            path["group"] = text.split(": ", 1)[1]
        elif text.startswith("Path Type: "):
            path["type"] = text.split(": ", 1)[1]
        elif text.startswith(" ") and text.strip().startswith("(") and section == "head":
            path["end_note" if "end" in path else "start_note"] = text.strip()
        elif text.split() == ["Fanout", "Delay", "Time", "Description"]:
            section = "launch"
        elif section == "data" and (match := TOTAL.match(text)) and match.group(2) == "data arrival time":
            path["arrival"] = float(match.group(1))
            section = "capture"
        elif section == "capture" and (match := TOTAL.match(text)) and match.group(2) == "data required time":
            path["required"] = float(match.group(1))
            section = "summary"
        elif section in ("launch", "data", "capture") and (match := VALUE.match(text)) and \
                KNOWN_VALUES.match(match.group(3)):
            label = match.group(3)
            if label.startswith("clock network delay"):
                path["clock_latency"].append(float(match.group(1)))
            elif label.startswith("library ") or label.startswith("clock gating "):
                path["check"] = (label.split()[1] if label.startswith("library ") else "gating " + label.split()[2],
                                 float(match.group(1)))
            elif label in ("input external delay", "output external delay"):
                path.setdefault("external", []).append((label.split()[0] + " delay", abs(float(match.group(1)))))
            elif label in ("max_delay", "min_delay"):
                path["bound"] = float(match.group(1))
                path.setdefault("external", []).append((label, float(match.group(1))))
        elif section in ("launch", "data") and (match := STAGE.match(text) or PORT_STAGE.match(text)):
            fanout, delay, time, edge, pin, cell = match.groups()
            if section == "launch":
                section = "data"
                path["launch_pin"] = pin
            else:
                path["stages"].append((pin, cell, float(delay)))
        elif section == "capture" and NAMED_PIN.match(text):
            path["capture_pin"] = NAMED_PIN.match(text).group(3)
        elif section == "summary" and (match := SLACK.match(text)):
            path["slack"] = float(match.group(1))
            section = "done"
        elif section == "summary" and TOTAL.match(text):
            pass
        else:
            raise ReportError(f"{where}:{number}: unparsed line: {text.strip()}")
    for key in ("start", "end", "group", "type", "arrival", "slack"):
        if key not in path:
            raise ReportError(f"{where}:{lines[0][0]}: path without {key}")
    return path


def parse_report(file):
    """Sections of one side's report: classes with their paths, regions, the session's worst slack."""
    where = str(file)
    try:
        lines = list(enumerate(Path(file).read_text().splitlines(), 1))
    except OSError as error:
        raise ReportError(f"cannot read {file}: {error.strerror}")
    if not lines or not lines[0][1].startswith("== session "):
        raise ReportError(f"{where}: no session line")
    session = lines[0][1].split()[2:]
    if len(session) != 3:
        raise ReportError(f"{where}:1: unparsed session line")
    report = {"session": session, "regions": {}, "classes": {}, "worst": None}
    current = None
    body = []

    def close():
        if current is None:
            return
        paths = []
        block = []
        for number, line in body:
            if line.startswith("Startpoint: ") and block:
                paths.append(parse_path(block, where))
                block = []
            block.append((number, line))
        content = [line for number, line in block if line.strip()]
        if content == ["No paths found."]:
            pass
        elif content:
            paths.append(parse_path(block, where))
        report["classes"][current] = paths

    ended = False
    for number, line in lines[1:]:
        if line.startswith("== "):
            words = line.split()
            if words[1] == "region" and len(words) == 4 and current is None:
                report["regions"][words[2]] = int(words[3])
            elif words[1] == "class" and len(words) == 3:
                close()
                current, body = words[2], []
            elif words[1] == "worst" and len(words) == 3:
                close()
                current = None
                report["worst"] = float(words[2])
            elif words == ["==", "end"]:
                ended = True
            else:
                raise ReportError(f"{where}:{number}: unparsed line: {line}")
        elif current is not None:
            body.append((number, line))
        elif line.strip():
            raise ReportError(f"{where}:{number}: unparsed line: {line}")
    if not ended or report["worst"] is None:
        raise ReportError(f"{where}: report ends early")
    return report


def run_session(args, mode, corner, sides, work):
    role, cell_view, sram_view = CORNERS[corner]
    out = Path(args.signoff_out).resolve()
    env = dict(os.environ)
    env.update({
        "PATHS_ROOT": str(ROOT),
        "PATHS_ODB": str(out / "layout/final.odb"),
        "PATHS_SPEF": str(out / f"parasitics/{corner}.spef"),
        "PATHS_LIBS": f"{STDCELL.format(cell_view)} {SRAM.format(sram_view)}",
        "PATHS_SDC": str(work / Path(SDC[mode]).name),
        "PATHS_MODE": mode,
        "PATHS_CORNER": corner,
        "PATHS_ROLE": role,
        "PATHS_SIDES": " ".join(sides),
        "PATHS_OUT": str(work / f"{mode}_{corner}"),
    })
    log = work / f"{mode}_{corner}.log"
    with open(log, "w") as handle:
        status = subprocess.run(
            ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(ROOT / "scripts/path_classes.tcl")],
            cwd=work, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    if status != 0 or "path_classes.tcl: done" not in log.read_text():
        tail = log.read_text().splitlines()[-5:]
        raise ReportError(f"{mode} {corner}: session failed (exit {status}), see {log}: " + " | ".join(tail))


def summarize(path):
    stages = sorted(path["stages"], key=lambda stage: -stage[2])[:3]
    largest = ", ".join(f"{pin} {cell} {delay:.3f}" for pin, cell, delay in stages)
    latency = path["clock_latency"]
    clock = " -> ".join(f"{value:.3f}" for value in latency) if latency else "-"
    external = ", ".join(f"{label} {value:.3f}" for label, value in path.get("external", []))
    check = path.get("check")
    parts = [f"clock {clock}"]
    if external:
        parts.append(external)
    if check:
        # setup and recovery are subtracted from the required time, hold and removal added
        value = -check[1] if check[0] in ("setup", "recovery") else check[1]
        parts.append(f"{check[0]} {value:.3f}")
    parts.append(f"{len(path['stages'])} stages")
    return "; ".join(parts), largest


def thin(mode, side, name, path):
    """Why a class's margin is thin, or None."""
    if side == "min":
        if name == "sram_input" and path["slack"] < SRAM_HOLD:
            return f"under the {SRAM_HOLD} ns repair margin"
        return None
    if "bound" in path:
        limit = SETUP_SHARE * path["bound"]
        if path["slack"] < limit:
            return f"under 5% of its {path['bound']:.1f} ns bound ({limit:.3f} ns)"
        return None
    match = re.search(r"clock(?:ed by)? (\w+)\)", path.get("end_note", ""))
    if not match or (mode, match.group(1)) not in PERIODS:
        raise ReportError(f"no capture clock in {path['end']} {path.get('end_note', '')}")
    limit = SETUP_SHARE * PERIODS[(mode, match.group(1))]
    if path["slack"] < limit:
        return f"under 5% of {match.group(1)} ({limit:.3f} ns)"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-out", help="sign-off's --out folder of the layout (default: --reports)")
    parser.add_argument("--work", help="folder for the sessions' reports (default SIGNOFF_OUT/path_classes)")
    parser.add_argument("--reports", help="read the reports in this folder, start no session")
    parser.add_argument("--sessions", help="mode:corner,... (default all)")
    parser.add_argument("--commit", default="HEAD", help="the commit whose SDC sign-off read (default HEAD)")
    parser.add_argument("--label", default="", help="the layout's run, for the header")
    parser.add_argument("--output", help="excerpt file to write")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns between this and sign-off's worst slack")
    args = parser.parse_args()

    if not args.signoff_out and not args.reports:
        sys.exit("path_classes: give --signoff-out, --reports or both")
    args.signoff_out = args.signoff_out or args.reports
    sessions = SESSIONS
    if args.sessions:
        wanted = set(args.sessions.split(","))
        sessions = [session for session in SESSIONS if f"{session[0]}:{session[1]}" in wanted]
        if len(sessions) != len(wanted):
            sys.exit(f"path_classes: unknown session in {args.sessions}")

    try:
        figures = json.loads((Path(args.signoff_out) / "report.json").read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"path_classes: cannot read sign-off's figures in {args.signoff_out}/report.json: {error}")

    work = Path(args.reports or args.work or Path(args.signoff_out) / "path_classes").resolve()
    if not args.reports:
        work.mkdir(parents=True, exist_ok=True)
        for stale in work.glob("*.rpt"):
            stale.unlink()
        # The committed SDC, not the checkout's, which may hold edits that sign-off never read.
        for file in SDC.values():
            shown = subprocess.run(["git", "-C", str(ROOT), "show", f"{args.commit}:{file}"],
                                   capture_output=True, text=True)
            if shown.returncode != 0:
                sys.exit(f"path_classes: cannot read {file} at {args.commit}: {shown.stderr.strip()}")
            (work / Path(file).name).write_text(shown.stdout)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = [pool.submit(run_session, args, mode, corner, sides, work) for mode, corner, sides in sessions]
            failures = [str(job.exception()) for job in jobs if job.exception()]
        if failures:
            sys.exit("path_classes: " + "\n".join(failures))

    errors = []
    blocks = []
    thin_classes = []
    for mode, corner, sides in sessions:
        for side in sides:
            file = work / f"{mode}_{corner}_{side}.rpt"
            try:
                report = parse_report(file)
            except ReportError as error:
                errors.append(str(error))
                continue
            if report["session"] != [mode, corner, side]:
                errors.append(f"{file}: holds session {' '.join(report['session'])}")
                continue
            kind = "setup" if side == "max" else "hold"
            figure = figures.get(f"{kind}_slack_{mode}_{corner}_ns")
            if figure is None:
                errors.append(f"sign-off has no figure {kind}_slack_{mode}_{corner}_ns")
                continue
            if abs(report["worst"] - figure) > args.tolerance:
                errors.append(f"{mode} {corner} {kind}: worst slack {report['worst']:+.4f} ns here, "
                              f"{figure:+.4f} ns at sign-off")
            checks = "setup, recovery, bounds" if side == "max" else "hold, removal"
            lines = [f"{mode} {corner} {kind} ({checks}): worst {report['worst']:+.3f} ns here, "
                     f"{figure:+.3f} ns at sign-off"]
            best = None
            for name, title in CLASSES:
                if name not in report["classes"]:
                    errors.append(f"{file}: no section for class {name}")
                    continue
                paths = [path for path in report["classes"][name]
                         if name not in GROUPS or path["group"] in GROUPS[name]]
                reason = no_path_reason(mode, side, name)
                if not paths:
                    if reason is None:
                        errors.append(f"{mode} {corner} {kind}: class {name} ({title}) matches no path")
                    lines.append(f"  {name:18s}    none   {reason or 'NO PATH'}")
                    continue
                if reason is not None:
                    errors.append(f"{mode} {corner} {kind}: class {name} holds a path, where {reason}")
                worst = min(paths, key=lambda path: path["slack"])
                best = worst["slack"] if best is None else min(best, worst["slack"])
                try:
                    flag = thin(mode, side, name, worst)
                except ReportError as error:
                    errors.append(f"{file}: {error}")
                    continue
                if flag:
                    thin_classes.append(f"{mode} {corner} {kind} {name} {worst['slack']:+.3f} ns: {flag}")
                outline, largest = summarize(worst)
                lines.append(f"  {name:18s} {worst['slack']:+7.3f}  {worst['start']} -> {worst['end']}"
                             f"{'  THIN: ' + flag if flag else ''}")
                lines.append(f"  {'':18s} {'':7s}  {outline}")
                if largest:
                    lines.append(f"  {'':18s} {'':7s}  largest: {largest}")
            if best is not None and best - report["worst"] > args.tolerance:
                errors.append(f"{mode} {corner} {kind}: the worst path ({report['worst']:+.4f} ns) is in no class, "
                              f"whose worst is {best:+.4f} ns")
            blocks.append("\n".join(lines))
            regions = report["regions"]

    if errors:
        for error in errors:
            print(f"path_classes: {error}", file=sys.stderr)
        sys.exit(1)

    text = [
        "# Worst path of each class, timed with sign-off's parasitics, libraries, derates and SDC",
        "# Generated by scripts/path_classes.py (make path-classes); not to be edited by hand.",
        f"# Layout: {args.label or args.signoff_out}; SDC of commit {args.commit}",
        "# Regions by hierarchy, registers and clock gates on clk: H column u_smp_h, u_lane_hh, u_lane_vh and the",
        "# clock gates of tap_hh and tap_vh; V column u_smp_v, u_lane_vv, u_lane_hv, tap_vv, tap_hv; hub all other",
        "# (updaters, slicers, estimator, exporter, registers, sequencer). Ring: every register on ring_clk.",
        f"# Register counts: " + ", ".join(f"{name} {count}" for name, count in regions.items()),
        "# Slack in ns. clock: launch -> capture clock network delay; largest: the largest stages (cell and its",
        "# input wire). THIN: setup under 5% of the capture clock's period, or SRAM input hold under 0.1 ns.",
        "",
    ]
    text.append("\n\n".join(blocks))
    text.append("")
    text.append("Thin classes: " + ("none" if not thin_classes else ""))
    text.extend(f"  {line}" for line in thin_classes)
    output = "\n".join(text) + "\n"
    if args.output:
        Path(args.output).write_text(output)
    sys.stdout.write(output)


if __name__ == "__main__":
    main()
