#!/usr/bin/env python3
"""Count global-route overflow in the write-back bus's band"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("layout", help="DEF of the same layout, for the reference macro row")
    parser.add_argument("--macro", default="fakeram_256x64", help="master of the reference row's macros")
    arguments = parser.parse_args()

    # Find the bottom of the reference row
    # The bus runs over the row and through the band above it, so both count.
    print(f"Reading {arguments.layout}")
    with open(arguments.layout) as layout:
        text = layout.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text,
                                                     re.MULTILINE).groups()]
    rows = [int(y) / units for y in re.findall(
        rf"^\s*- \S+ {arguments.macro} \+ (?:FIXED|PLACED) \( \d+ (\d+) \)", text, re.MULTILINE)]
    if len(rows) != 8:
        print(f"FAIL the check could not run: found {len(rows)} {arguments.macro} macros, expected 8")
        return 2
    band_bottom = min(rows)
    print(f"Band from y = {band_bottom:.2f} um to the north edge at {die[3]:.2f} um")

    # Sort the overflowing gcells
    print(f"Reading {arguments.report}")
    with open(arguments.report) as report:
        entries = re.findall(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) "
                             r"congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                             report.read(), re.DOTALL)
    inside = []
    outside = 0
    for kind, capacity, usage, overflow, x0, y0, x1, y1 in entries:
        if float(y1) > band_bottom:
            inside.append((int(overflow), kind, float(x0), float(y0), int(usage), int(capacity)))
        else:
            outside += int(overflow)
    total = sum(entry[0] for entry in inside)
    print(f"{len(entries)} gcell edges over capacity: {total} tracks in the band, {outside} elsewhere")
    for overflow, kind, x, y, usage, capacity in sorted(inside, reverse=True)[:10]:
        print(f"     {kind.lower()} at ({x:.1f}, {y:.1f}) um: {usage} of {capacity} tracks")
    if inside:
        print(f"CONGESTION FAIL {total} tracks over capacity in the band")
        return 1
    print("CONGESTION PASS no overflow in the band")
    return 0


if __name__ == "__main__":
    sys.exit(main())
