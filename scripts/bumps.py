#!/usr/bin/env python3
# Bump feed points

import argparse
import itertools
import math
import re
import sys
import tomllib
from pathlib import Path

PITCH = 50.0
LANDING = 16.0
ROW_HEIGHT = 0.27
POINT_OFFSETS = (-6.0, 0.0, 6.0)
STRAPS_PER_BUMP = 3


def read_layout(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x), int(y), int(count) * int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    if not rows:
        raise ValueError(f"{path} has no rows")
    core = (min(x for x, y, length in rows) / units,
            min(y for x, y, length in rows) / units,
            max(x + length for x, y, length in rows) / units,
            max(y for x, y, length in rows) / units + ROW_HEIGHT)

    # Collect each supply's M9 straps
    straps = {"VDD": [], "VSS": []}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special is None:
        raise ValueError(f"{path} has no supply wiring")
    for statement in special.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if name is None or name.group(1) not in straps:
            continue
        for width, x_low, y_low, x_high, y_high in re.findall(
                r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            if x_low == x_high:
                straps[name.group(1)].append((int(x_low) / units, int(width) / units,
                                              min(int(y_low), int(y_high)) / units, max(int(y_low), int(y_high)) / units))
    return die, core, straps


def array(low, high):
    # Centre the bump positions on one axis
    count = int(math.floor((high - low - LANDING) / PITCH)) + 1
    first = (low + high) / 2 - PITCH * (count - 1) / 2
    return [first + index * PITCH for index in range(count)]


def bump_centres(path):
    # Group a map's feed points by bump
    # Each bump's points stand in a block of their own, so a bump's centre is their mean.
    sources = tomllib.loads(Path(path).read_text())["power"]["sources"]
    per_bump = STRAPS_PER_BUMP * len(POINT_OFFSETS)
    centres = {}
    for net in ("VDD", "VSS"):
        points = sources.get(net, [])
        if not points or len(points) % per_bump:
            raise ValueError(f"{path} gives {len(points)} {net} points, not {per_bump} a bump")
        centres[net] = []
        for start in range(0, len(points), per_bump):
            block = points[start:start + per_bump]
            x = sum(point[1] for point in block) / per_bump
            y = sum(point[2] for point in block) / per_bump
            if any(abs(point[1] - x) > LANDING / 2 or abs(point[2] - y) > LANDING / 2 for point in block):
                raise ValueError(f"{path}: {net} points {start} to {start + per_bump - 1} do not lie under one landing")
            centres[net].append((x, y))
    return centres


def check_spacing(path, name=None):
    # See every two bumps, of either rail, at least a pitch apart
    try:
        centres = bump_centres(path)
    except (OSError, KeyError, IndexError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"bumps: {error}")
        return 1
    bumps = [(net, x, y) for net in ("VDD", "VSS") for x, y in centres[net]]
    nearest = math.inf
    problems = []
    for (net_a, x_a, y_a), (net_b, x_b, y_b) in itertools.combinations(bumps, 2):
        distance = math.hypot(x_a - x_b, y_a - y_b)
        nearest = min(nearest, distance)
        if distance < PITCH - 1e-3:
            problems.append(f"{net_a} bump at ({x_a:.3f}, {y_a:.3f}) stands {distance:.1f} um from "
                            f"{net_b} bump at ({x_b:.3f}, {y_b:.3f}), under the {PITCH:.0f} um pitch")
    for problem in problems:
        print(f"bumps: {problem}")
    print(f"{name or path}: {len(centres['VDD'])} VDD and {len(centres['VSS'])} VSS bumps, nearest two {nearest:.1f} um apart, "
          f"{len(problems)} pairs under {PITCH:.0f} um")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Write the sign-off feed points under the supply bumps, "
                                     "and check that no two bumps stand closer than the pitch.")
    parser.add_argument("layout", nargs="?", help="DEF with the power grid")
    parser.add_argument("output", nargs="?", help="TOML file to write")
    parser.add_argument("--check", metavar="MAP", help="only check the spacing of the bumps in MAP")
    arguments = parser.parse_args()
    if arguments.check:
        return check_spacing(arguments.check)
    if arguments.output is None:
        parser.error("give a layout and an output, or --check MAP")
    try:
        die, core, straps = read_layout(arguments.layout)
    except (OSError, ValueError, AttributeError) as error:
        print(f"bumps: {error}")
        return 1
    print(f"Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core ({core[0]:.3f} {core[1]:.3f}) "
          f"({core[2]:.3f} {core[3]:.3f})")

    # Find the straps under each bump
    # The columns alternate between the rails, VDD first at the west.
    columns = array(core[0], core[2])
    rows = array(core[1], core[3])
    points = {"VDD": [], "VSS": []}
    problems = []
    for column_index, x in enumerate(columns):
        net = "VDD" if column_index % 2 == 0 else "VSS"
        for y in rows:
            under = sorted(centre for centre, width, bottom, top in straps[net]
                           if abs(centre - x) + width / 2 <= LANDING / 2 + 1e-6 and bottom <= y - LANDING / 2 and top >= y + LANDING / 2)
            if len(under) != STRAPS_PER_BUMP:
                problems.append(f"{net} bump at ({x:.3f}, {y:.3f}) has {len(under)} M9 straps under it")
                continue
            points[net] += [(centre, y + offset) for centre in under for offset in POINT_OFFSETS]
    for problem in problems:
        print(f"bumps: {problem}")
    if problems or not points["VDD"] or not points["VSS"]:
        return 1

    # Write the feed points
    per_bump = STRAPS_PER_BUMP * len(POINT_OFFSETS)
    lines = [
        "# Bump feed points",
        f"# Generated by scripts/bumps.py from {arguments.layout} (make bumps); edit the power grid, not this file.",
        f"# {len(points['VDD']) // per_bump} VDD and {len(points['VSS']) // per_bump} VSS bumps in {len(columns)} columns "
        f"of {len(rows)}, {PITCH:.0f} um apart in x and y, VDD and VSS columns alternating.",
        f"# {LANDING:.0f} um landings, {per_bump} points on the M9 straps under each.",
        "",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        lines += [f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in points[net]]
        lines.append("]")
    # Check the spacing before the map replaces the old one
    output = Path(arguments.output)
    written = output.with_name(output.name + ".new")
    written.write_text("\n".join(lines) + "\n")
    if check_spacing(written, output):
        written.unlink()
        return 1
    written.replace(output)
    print(f"Wrote {output}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
