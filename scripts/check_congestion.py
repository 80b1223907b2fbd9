#!/usr/bin/env python3
"""Count global-route overflow over the whole die"""

import argparse
import re
import sys


# Name the area that a gcell lies in
def area_of(x, y, macros, band_bottom):
    for name, (x0, y0, x1, y1) in macros.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"over {name}"
    if y >= band_bottom:
        return "north band"
    return "core"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("layout", help="DEF of the same layout, for the macros and the north band")
    parser.add_argument("--row-macro", default="fakeram_256x64", help="master of the reference row's macros")
    arguments = parser.parse_args()

    # Find the macros and the band above the reference row
    print(f"Reading {arguments.layout}")
    with open(arguments.layout) as layout:
        text = layout.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    macros = {}
    row_tops = []
    placed = re.findall(r"^\s*- (\S+) (fakeram\w+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", text, re.MULTILINE)
    for name, master, x, y, orient in placed:
        macros[name] = (master, int(x) / units, int(y) / units, orient)
    if len(macros) != 12:
        print(f"FAIL the check could not run: found {len(macros)} macros, expected 12")
        return 2
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        width, height = MACRO_SIZES[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name.replace(".u_macro", "")] = (x, y, x + width, y + height)
        if master == arguments.row_macro:
            row_tops.append(y + height)
    if len(row_tops) != 8:
        print(f"FAIL the check could not run: found {len(row_tops)} {arguments.row_macro} macros, expected 8")
        return 2
    band_bottom = max(row_tops)

    # Read the overflowing gcell edges
    print(f"Reading {arguments.report}")
    with open(arguments.report) as report:
        content = report.read()
    blocks = content.count("violation type:")
    if blocks == 0 and content.strip() != NO_OVERFLOW:
        print(f"FAIL the check could not run: {arguments.report} has no entry and does not say that nothing overflows")
        return 2
    entries = re.findall(r"violation type: (\w+) congestion\s*srcs:([^\n]*)\s*comment: capacity:(\d+) usage:(\d+) "
                         r"congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", content)
    if len(entries) != blocks:
        print(f"FAIL the check could not run: parsed {len(entries)} of {blocks} entries")
        return 2

    # Sum the overflow by area
    areas = {}
    total = 0
    for kind, sources, capacity, usage, overflow, x0, y0, x1, y1 in entries:
        x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
        area = area_of(x, y, boxes, band_bottom)
        areas.setdefault(area, []).append((int(overflow), kind.lower(), float(x0), float(y0), int(usage),
                                           int(capacity), len(sources.split())))
        total += int(overflow)
    print(f"{len(entries)} gcell edges over the adjusted capacity, {total} tracks in all")
    for area, spots in sorted(areas.items(), key=lambda item: -sum(spot[0] for spot in item[1])):
        print(f"  {area}: {len(spots)} edges, {sum(spot[0] for spot in spots)} tracks")
        for overflow, kind, x, y, usage, capacity, nets in sorted(spots, reverse=True)[:5]:
            print(f"     {kind} at ({x:.2f}, {y:.2f}) um: {usage} of {capacity} tracks, {nets} nets")
    if entries:
        print(f"CONGESTION FAIL {total} tracks over capacity on {len(entries)} gcell edges")
        return 1
    print("CONGESTION PASS no gcell edge over capacity on the whole die")
    return 0


# The line that the routing script writes where the router finds no overflow
NO_OVERFLOW = "Global route: no gcell edge over the adjusted capacity"


# Macro outlines in microns, as their abstracts give them
MACRO_SIZES = {
    "fakeram_256x64": (16.72, 42.0),
    "fakeram7_64x256": (33.25, 46.8),
    "fakeram7_128x64": (16.72, 21.6),
}


if __name__ == "__main__":
    sys.exit(main())
