#!/usr/bin/env python3
"""Local density windows of the kit's density deck, judged by the deck's own figures.

Usage: density_windows.py LYRDB

The deck marks windows that the L-shaped prBoundary clips even where the ratio that it reports
for the clipped window is inside the limit. This fails on any window whose reported gap to its
limit is above zero, and on a report that it can't read.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

FIELDS = ("window_bbox_um", "window_area_um2", "layer_area_um2", "ratio_percent", "limit_percent",
          "gap_percent")


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__.strip())
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL density report unreadable: {error}")
        return 1
    items = root.find("items")
    if items is None:
        print("FAIL density report has no items section")
        return 1
    failures = []
    windows = 0
    lowest = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        texts = [value.text or "" for value in item.iter("value")]
        if not any("Local Density Window Violation" in text for text in texts):
            continue
        fields = {}
        for text in texts:
            match = re.match(r"text: '(\w+)\s*: (.*)'$", text.strip())
            if match:
                fields[match.group(1)] = match.group(2).strip()
        missing = [name for name in FIELDS if name not in fields]
        if missing:
            failures.append(f"{rule}: a window without {', '.join(missing)}")
            continue
        windows += 1
        ratio = float(fields["ratio_percent"])
        gap = float(fields["gap_percent"].split()[0])
        limit = fields["limit_percent"]
        if gap > 0.0:
            failures.append(f"{rule}: window {fields['window_bbox_um']} at {ratio:.2f}% against {limit}, "
                            f"{gap:.3f} points short")
        if rule not in lowest or ratio < lowest[rule][0]:
            lowest[rule] = (ratio, limit)
    for rule, (ratio, limit) in sorted(lowest.items()):
        print(f"density_window_{rule} lowest marked window {ratio:.2f}% (limit {limit})")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"density windows: {windows} marked, {len(failures)} short of their limit")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
