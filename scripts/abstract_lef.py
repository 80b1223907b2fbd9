#!/usr/bin/env python3
# Abstract LEF of the block

import argparse
import re
import sys
import tomllib
from pathlib import Path

from bumps import LANDING, POINT_OFFSETS, STRAPS_PER_BUMP, read_layout

SUPPLIES = ("VDD", "VSS")
ROUTING_LAYERS = [f"M{index}" for index in range(1, 8)]
TOLERANCE = 0.0005


class AbstractError(Exception):
    pass


def landings(bumps_file):
    # Group the feed points by bump
    # Each bump has its straps' points in a block of its own, so a bump's centre is their mean.
    sources = tomllib.loads(Path(bumps_file).read_text())["power"]["sources"]
    per_bump = STRAPS_PER_BUMP * len(POINT_OFFSETS)
    found = {}
    for net in SUPPLIES:
        points = sources[net]
        if not points or len(points) % per_bump:
            raise AbstractError(f"{bumps_file} gives {len(points)} {net} points, not {per_bump} a bump")
        centres = []
        for start in range(0, len(points), per_bump):
            group = points[start:start + per_bump]
            centres.append((sum(point[1] for point in group) / per_bump, sum(point[2] for point in group) / per_bump))
        found[net] = centres
    return found


def supply_shapes(def_file, bumps_file):
    # Cut each M9 strap to the landings over it
    die, core, straps = read_layout(def_file)
    shapes = {}
    for net, centres in landings(bumps_file).items():
        rects = []
        for x, y in centres:
            low_x, high_x = x - LANDING / 2, x + LANDING / 2
            low_y, high_y = y - LANDING / 2, y + LANDING / 2
            under = [(centre, width) for centre, width, bottom, top in straps[net]
                     if centre - width / 2 >= low_x - TOLERANCE and centre + width / 2 <= high_x + TOLERANCE
                     and bottom <= low_y + TOLERANCE and top >= high_y - TOLERANCE]
            if len(under) != STRAPS_PER_BUMP:
                raise AbstractError(f"{net} bump at ({x:.3f}, {y:.3f}) lands on {len(under)} M9 straps")
            rects += [(centre - width / 2, low_y, centre + width / 2, high_y) for centre, width in sorted(under)]
        shapes[net] = rects
    return die, shapes


def complement(die, holes):
    # Cover the die but the holes, in vertical slabs
    xs = sorted({die[0], die[2], *(value for hole in holes for value in (hole[0], hole[2]))})
    rects = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        bottom = die[1]
        for low, high in spans:
            if low > bottom:
                rects.append((left, bottom, right, low))
            bottom = max(bottom, high)
        if bottom < die[3]:
            rects.append((left, bottom, right, die[3]))
    return rects


def rect_text(rect, indent):
    return f"{indent}RECT  {rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f} ;"


def write(arguments):
    text = Path(arguments.abstract).read_text()
    die, shapes = supply_shapes(arguments.layout, arguments.bumps)

    # Put the supply pins on the straps under the landings
    for net in SUPPLIES:
        pattern = re.compile(rf"(  PIN {net}\n.*?    PORT\n).*?(    END\n  END {net}\n)", re.S)
        body = "      LAYER M9 ;\n" + "\n".join(rect_text(rect, "        ") for rect in shapes[net]) + "\n"
        text, count = pattern.subn(lambda match: match.group(1) + body + match.group(2), text)
        if count != 1:
            raise AbstractError(f"{arguments.abstract} has no pin {net} to replace")

    # Keep M9 open over the supply pins alone
    holes = shapes["VDD"] + shapes["VSS"]
    pattern = re.compile(r"(    LAYER M9 ;\n)(     RECT [^\n]*\n)+")
    body = "\n".join(rect_text(rect, "     ") for rect in complement(die, holes)) + "\n"
    text, count = pattern.subn(lambda match: match.group(1) + body, text, count=1)
    if count != 1:
        raise AbstractError(f"{arguments.abstract} has no M9 obstruction")
    Path(arguments.output).write_text(text)
    print(f"Wrote {arguments.output}: {len(shapes['VDD'])} VDD and {len(shapes['VSS'])} VSS pin shapes on M9")
    return 0


def lef_pins(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if macro is None:
        raise AbstractError(f"{path} has no macro")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(2))
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(2), re.M | re.S):
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT [^\n]*\n)+)", body):
            for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
                shapes.append((layer, tuple(float(value) for value in rect)))
        pins[name] = shapes
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", macro.group(2), re.M | re.S)
    if block:
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT [^\n]*\n)+)", block.group(1)):
            obstructions[layer] = [tuple(float(value) for value in rect)
                                   for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects)]
    if size is None or not pins:
        raise AbstractError(f"{path} has no size or no pin")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def def_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section is None:
        raise AbstractError(f"{path} has no pins")
    pins = {}
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if name is None or place is None:
            continue
        if place.group(3) != "N":
            raise AbstractError(f"pin {name.group(1)} is placed {place.group(3)}, which this check does not turn")
        x, y = int(place.group(1)), int(place.group(2))
        pins[name.group(1)] = [(layer, ((x + int(x1)) / units, (y + int(y1)) / units, (x + int(x2)) / units, (y + int(y2)) / units))
                               for layer, x1, y1, x2, y2 in
                               re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
    return die, pins


def side(rect, size):
    distances = {"west": rect[0], "south": rect[1], "east": size[0] - rect[2], "north": size[1] - rect[3]}
    return min(distances, key=distances.get)


def inside(inner, outer):
    return all(inner[index] >= outer[index] - TOLERANCE for index in (0, 1)) and \
        all(inner[index] <= outer[index] + TOLERANCE for index in (2, 3))


def check(arguments):
    size, lef, obstructions = lef_pins(arguments.lef)
    die, layout = def_pins(arguments.layout)
    problems = []
    if abs(size[0] - (die[2] - die[0])) > TOLERANCE or abs(size[1] - (die[3] - die[1])) > TOLERANCE:
        problems.append(f"size {size[0]} x {size[1]} against the die {die[2] - die[0]} x {die[3] - die[1]}")

    # Hold every signal pin to the layout
    signals = sorted(name for name in layout if name not in SUPPLIES)
    missing = [name for name in signals if name not in lef]
    extra = [name for name in lef if name not in layout]
    problems += [f"pin {name} is not in the LEF" for name in missing]
    problems += [f"pin {name} is not in the layout" for name in extra]
    sides = {}
    for name in signals:
        if name not in lef:
            continue
        if sorted(lef[name]) != sorted(layout[name]):
            found = ", ".join(f"{layer} {rect}" for layer, rect in lef[name])
            placed = ", ".join(f"{layer} {rect}" for layer, rect in layout[name])
            problems.append(f"pin {name} is {found} in the LEF and {placed} in the layout")
            continue
        edge = side(layout[name][0][1], size)
        sides[edge] = sides.get(edge, 0) + 1

    # See the supply pins on the straps under the landings
    straps = read_layout(arguments.layout)[2]
    centres = landings(arguments.bumps)
    for net in SUPPLIES:
        shapes = lef.get(net, [])
        if not shapes:
            problems.append(f"the LEF has no {net} pin")
            continue
        for layer, rect in shapes:
            on_strap = any(inside(rect, (centre - width / 2, bottom, centre + width / 2, top))
                           for centre, width, bottom, top in straps[net])
            if layer != "M9" or not on_strap:
                problems.append(f"{net} shape {layer} {rect} is not on an M9 strap of {net}")
        for x, y in centres[net]:
            landing = (x - LANDING / 2, y - LANDING / 2, x + LANDING / 2, y + LANDING / 2)
            count = sum(1 for layer, rect in shapes if layer == "M9" and inside(rect, landing))
            if count != STRAPS_PER_BUMP:
                problems.append(f"{net} bump at ({x:.3f}, {y:.3f}) has {count} pin shapes under it")

    # See the signal layers closed
    whole = (0.0, 0.0, size[0], size[1])
    for layer in ROUTING_LAYERS:
        if not any(inside(whole, rect) for rect in obstructions.get(layer, [])):
            problems.append(f"{layer} is not obstructed over the whole block")

    print(f"LEF {arguments.lef} against {arguments.layout}: {len(signals)} signal pins "
          f"({', '.join(f'{count} {edge}' for edge, count in sorted(sides.items()))}), "
          f"{len(lef.get('VDD', []))} VDD and {len(lef.get('VSS', []))} VSS shapes")
    for problem in problems[:12]:
        print(f"FAIL {problem}")
    if len(problems) > 12:
        print(f"     and {len(problems) - 12} more")
    print("LEF PASS" if not problems else f"LEF FAIL: {len(problems)} problems")
    return 0 if not problems else 1


def pin_sections(path):
    # Take each PIN section's text, in the order written
    text = "".join(line for line in Path(path).read_text().splitlines(keepends=True) if not line.startswith("#"))
    sections = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S)
    if not sections:
        raise AbstractError(f"{path} has no pin")
    return sections


def compare_pins(arguments):
    new = pin_sections(arguments.lef)
    old = pin_sections(arguments.reference)
    if arguments.signal_only:
        new = [(name, body) for name, body in new if not re.search(r"^    USE (POWER|GROUND) ;", body, re.M)]
        old = [(name, body) for name, body in old if not re.search(r"^    USE (POWER|GROUND) ;", body, re.M)]
    new_pins, old_pins = dict(new), dict(old)
    problems = [f"pin {name} is not in the reference" for name in new_pins if name not in old_pins]
    problems += [f"pin {name} is not in the LEF" for name in old_pins if name not in new_pins]
    for name, body in new:
        if name in old_pins and body != old_pins[name]:
            lines = [(left, right) for left, right in zip(body.splitlines(), old_pins[name].splitlines()) if left != right]
            left, right = lines[0] if lines else ("", "")
            problems.append(f"pin {name} differs: '{left.strip()}' in the LEF, '{right.strip()}' in the reference")
    if not problems and [name for name, body in new] != [name for name, body in old]:
        problems.append("the pins are in another order")
    print(f"LEF {arguments.lef} against {arguments.reference}: {len(new)} pins and {len(old)} in the reference")
    for problem in problems[:12]:
        print(f"FAIL {problem}")
    if len(problems) > 12:
        print(f"     and {len(problems) - 12} more")
    print("PINS PASS" if not problems else f"PINS FAIL: {len(problems)} problems")
    return 0 if not problems else 1


def move(arguments):
    # Shift one pin's shapes down
    text = Path(arguments.lef).read_text()
    block = re.search(rf"  PIN {re.escape(arguments.pin)}\n.*?  END {re.escape(arguments.pin)}\n", text, re.S)
    if block is None:
        raise AbstractError(f"{arguments.lef} has no pin {arguments.pin}")
    moved = re.sub(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)",
                   lambda match: f"RECT  {match[1]} {float(match[2]) - arguments.down:.3f} "
                                 f"{match[3]} {float(match[4]) - arguments.down:.3f}", block.group(0))
    Path(arguments.output).write_text(text[:block.start()] + moved + text[block.end():])
    print(f"Wrote {arguments.output}: {arguments.pin} moved down by {arguments.down} um")
    return 0


def swap(arguments):
    # Trade two pins' shapes
    text = Path(arguments.lef).read_text()
    ports = []
    for name in (arguments.pin, arguments.other):
        block = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
        port = re.search(r"^    PORT\n.*?^    END\n", block.group(0), re.M | re.S) if block else None
        if port is None:
            raise AbstractError(f"{arguments.lef} has no pin {name} with a port")
        ports.append((block.start() + port.start(), block.start() + port.end(), port.group(0)))
    first, second = sorted(ports)
    swapped = text[:first[0]] + second[2] + text[first[1]:second[0]] + first[2] + text[second[1]:]
    Path(arguments.output).write_text(swapped)
    print(f"Wrote {arguments.output}: {arguments.pin} and {arguments.other} swapped")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write and check the block's abstract LEF.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write", help="put the supply pins under the bump landings")
    command.add_argument("abstract", help="the router's abstract")
    command.add_argument("layout", help="routed DEF")
    command.add_argument("bumps", help="bump feed points")
    command.add_argument("output")
    command.set_defaults(run=write)
    command = commands.add_parser("check", help="hold the LEF to the routed DEF")
    command.add_argument("lef")
    command.add_argument("layout")
    command.add_argument("bumps")
    command.set_defaults(run=check)
    command = commands.add_parser("pins", help="compare the PIN sections with a reference")
    command.add_argument("lef")
    command.add_argument("reference", help="PIN sections of an earlier LEF")
    command.add_argument("--signal-only", action="store_true",
                         help="leave the LEF's supply pins out, for a reference without them")
    command.set_defaults(run=compare_pins)
    command = commands.add_parser("move", help="write a copy with one pin moved")
    command.add_argument("lef")
    command.add_argument("output")
    command.add_argument("--pin", required=True)
    command.add_argument("--down", type=float, required=True, help="distance in um")
    command.set_defaults(run=move)
    command = commands.add_parser("swap", help="write a copy with two pins in each other's place")
    command.add_argument("lef")
    command.add_argument("output")
    command.add_argument("--pin", required=True)
    command.add_argument("--with", dest="other", required=True, help="the other pin")
    command.set_defaults(run=swap)
    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (AbstractError, OSError, KeyError, ValueError, AttributeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL the LEF could not be judged: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
