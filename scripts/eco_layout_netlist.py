#!/usr/bin/env python3
"""Writes the functional netlist of a routed layout for the ECO's comparison: each scan flop becomes its
plain twin without its scan pins, and the scan outputs are tied low, as in the RTL."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="routed netlist, as the flow writes it")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

text = open(args.layout).read()

# scan flops: sg13g2_sdfrbpq_1 and the like, with their pins in one statement
flop = re.compile(r"\bsg13g2_sd(f\w+)(\s+(?:\\\S+|\S+)\s*\()(.*?)\);", re.S)
scan_pin = re.compile(r"^\.(SCD|SCE)\(")
flops = 0


def plain(match):
    global flops
    pins = [pin.strip() for pin in re.split(r",\s*(?=\.)", match.group(3).strip())]
    kept = [pin for pin in pins if not scan_pin.match(pin)]
    if len(pins) - len(kept) != 2:
        sys.exit(f"eco_layout_netlist.py: a scan flop without its two scan pins: {match.group(0)[:200]}")
    flops += 1
    return "sg13g2_d" + match.group(1) + match.group(2) + ",\n    ".join(kept) + ");"


text = flop.sub(plain, text)

# port buffers of the scan outputs, fed a constant 0
scan_out = re.compile(r"(\bsg13g2_buf_\d+\s+\S+\s*\(\s*\.A\()([^)]*)(\),\s*\.X\(scan_out\[\d+\]\)\);)")
text, outputs = scan_out.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text)

if not flops or outputs != 8 or re.search(r"\bsg13g2_sdf", text):
    sys.exit(f"eco_layout_netlist.py: {flops} scan flops and {outputs} scan outputs found, a part is missing")
with open(args.output, "w") as handle:
    handle.write(text)
print(f"eco_layout_netlist.py: {flops} scan flops made plain, {outputs} scan outputs tied low")
