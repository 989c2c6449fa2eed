#!/usr/bin/env python3
"""Writes the design description and file list of the patched copy, with every path from the repository's root."""
import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source", help="the patched copy's folder, from the repository's root")
parser.add_argument("--design", required=True, help="design description to write")
parser.add_argument("--files", required=True, help="synthesis file list to write")
args = parser.parse_args()

source = Path(args.source)
design = json.loads((source / "design.json").read_text())


def moved(path):
    if not (source / path).exists():
        sys.exit(f"eco_design.py: {path} is not in {source}")
    return str(source / path)


# paths of the copy
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
if design.get("model"):
    design["model"] = moved(design["model"])

# the testbench reads its vector sets from the copy
cases = str(source / "tests" / "cases") + "/"
bench["defines"] = [f'XPIC_CASES="{cases}"']

Path(args.design).write_text(json.dumps(design, indent=2) + "\n")

lines = []
for line in (source / "rtl" / "files.f").read_text().splitlines():
    entry = line.split("//")[0].split("#")[0].strip()
    if entry:
        lines.append(moved(entry))
Path(args.files).write_text("\n".join(lines) + "\n")
print(f"eco_design.py: {len(design['files'])} RTL files, {len(bench['plusargs'])} testbench runs")
