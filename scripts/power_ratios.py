#!/usr/bin/env python3
"""Idle and co-polar-only power against full load, from three power runs of the sign-off command."""
import argparse
import json
import math
import os
import subprocess
import sys

# testbench run of each mode, given as power_run
MODES = {"full": "workload", "idle": "idle", "copolar": "copolar"}

# the specification's limits: idle over full-load cell power, co-polar-only over full-load power
IDLE_LIMIT_PCT = 15.0
COPOLAR_LIMIT_PCT = 65.0
RUN_TIMEOUT_S = 4 * 3600


def run(config, mode, folder, cores):
    command = ["signoff", "run", config, "--only", "power", "-D", f"power_run={MODES[mode]}",
               "--out", folder, "-j", str(cores)]
    print("running:", " ".join(command), flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_TIMEOUT_S)
    except FileNotFoundError:
        return "the signoff command was not found"
    except subprocess.TimeoutExpired:
        return f"timed out after {RUN_TIMEOUT_S} s"
    lines = result.stdout.strip().splitlines()
    print("\n".join(lines[-3:]))
    if result.returncode != 0:
        return f"exit {result.returncode}: {lines[-1] if lines else 'no output'}"
    return None


def figures(mode, folder):
    """power_mw and macro_power_mw of one run's report, or an error."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ValueError(f"{mode}: no readable report at {path}: {error}")
    if report.get("verdict") in ("FAIL", "ERROR", None):
        raise ValueError(f"{mode}: the run's verdict is {report.get('verdict')}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise ValueError(f"{mode}: the power check did not pass ({power.get('status') if power else 'not run'})")
    found = {}
    for name in ("power_mw", "macro_power_mw"):
        value = report.get("figures", {}).get(name)
        if value is None:
            value = power.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise ValueError(f"{mode}: figure {name} missing from {path}")
        found[name] = float(value)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", help="read DIR/power_MODE/report.json and run nothing")
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--config", default="signoff/xpic.toml", help="sign-off configuration of the layout")
    parser.add_argument("--runs", default="build/signoff", help="folder of the three power runs")
    arguments = parser.parse_args()

    base = arguments.reports or arguments.runs
    failures = []
    failed_runs = set()
    if not arguments.reports:
        for mode in MODES:
            error = run(arguments.config, mode, os.path.join(base, f"power_{mode}"), arguments.cores)
            if error:
                failures.append(f"{mode}: the power run failed, {error}")
                failed_runs.add(mode)

    results = {}
    for mode in MODES:
        if mode in failed_runs:
            continue
        try:
            results[mode] = figures(mode, os.path.join(base, f"power_{mode}"))
        except ValueError as error:
            failures.append(str(error))

    if len(results) == len(MODES):
        full = results["full"]["power_mw"]
        cells = full - results["full"]["macro_power_mw"]
        idle = results["idle"]["power_mw"]
        copolar = results["copolar"]["power_mw"]
        print(f"power_full_mw {full:.3f}")
        print(f"power_full_macro_mw {results['full']['macro_power_mw']:.3f}")
        print(f"power_full_cells_mw {cells:.3f}")
        print(f"power_idle_mw {idle:.3f}")
        print(f"power_copolar_mw {copolar:.3f}")
        if cells <= 0 or full <= 0:
            failures.append("full-load power is not positive")
        else:
            idle_pct = 100.0 * idle / cells
            copolar_pct = 100.0 * copolar / full
            print(f"power_idle_pct {idle_pct:.1f}")
            print(f"power_copolar_pct {copolar_pct:.1f}")
            if idle_pct > IDLE_LIMIT_PCT:
                failures.append(f"idle power is {idle_pct:.1f}% of full-load cell power, over the limit of "
                                f"{IDLE_LIMIT_PCT:g}%")
            if copolar_pct > COPOLAR_LIMIT_PCT:
                failures.append(f"co-polar-only power is {copolar_pct:.1f}% of full-load power, over the limit "
                                f"of {COPOLAR_LIMIT_PCT:g}%")

    for failure in failures:
        print(f"power_ratios: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
