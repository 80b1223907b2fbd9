#!/usr/bin/env python3
# Pins of the square derivative

import argparse
import math
import re
import sys
from pathlib import Path

from pin_order import OrderError, read_tracks, track

EDGES = ("west", "east", "south", "north")
SECTION = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.M | re.S)
SIGNAL = re.compile(r"    DIRECTION (?:INPUT|OUTPUT|INOUT) ;\n    USE SIGNAL ;\n    PORT\n      LAYER (\S+) ;\n"
                    r"(        RECT  (\S+) (\S+) (\S+) (\S+) ;\n)    END\n\Z")
SUPPLY = re.compile(r"    DIRECTION INOUT ;\n    USE (?:POWER|GROUND) ;\n")
PARTNER_HEIGHT = 70
WRITEBACK_LAYERS = ("M4", "M6")


class PinError(Exception):
    pass


def nm(value):
    return round(float(value) * 1000)


def um(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def along(edge):
    return "x" if edge in ("south", "north") else "y"


def read_sections(path):
    # Read every PIN section and nothing else
    text = "".join(line for line in Path(path).read_text().splitlines(keepends=True) if not line.startswith("#"))
    sections = []
    end = 0
    for match in [*SECTION.finditer(text), None]:
        stray = text[end:match.start() if match else len(text)].strip()
        if stray:
            raise PinError(f"{path} has a line outside the PIN sections: '{stray.splitlines()[0]}'")
        if match:
            sections.append((match.group(1), match.group(2)))
            end = match.end()
    if not sections:
        raise PinError(f"{path} has no pin")
    return sections


def isotonic(values):
    # Fit a non-decreasing sequence by least squares, pooling neighbours
    blocks = []
    for value in values:
        blocks.append([value, 1])
        while len(blocks) > 1 and blocks[-2][0] > blocks[-1][0]:
            value, count = blocks.pop()
            blocks[-1][0] = (blocks[-1][0] * blocks[-1][1] + value * count) / (blocks[-1][1] + count)
            blocks[-1][1] += count
    return [value for value, count in blocks for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description="Spread release 1.3's pins over a new outline, edge by edge.")
    parser.add_argument("pins", help="PIN sections of release 1.3")
    parser.add_argument("width", type=float, help="new die width in um")
    parser.add_argument("height", type=float, help="new die height in um")
    parser.add_argument("tracks", help="the platform's make_tracks file")
    parser.add_argument("output", help="pin file to write")
    parser.add_argument("--source-die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="release 1.3's die in um, by default the extent of its pins")
    parser.add_argument("--writeback-floor", type=float, default=84.0,
                        help="lowest height in um of a write-back pin, where the fences begin")
    arguments = parser.parse_args()
    try:
        return generate(arguments)
    except (PinError, OrderError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


def generate(arguments):
    sections = read_sections(arguments.pins)
    tracks = read_tracks(arguments.tracks)
    new_die = (nm(arguments.width), nm(arguments.height))

    # Parse each signal pin and drop the supply pins
    pins = {}
    dropped = []
    for name, body in sections:
        signal = SIGNAL.match(body)
        if signal:
            layer, line, *values = signal.groups()
            pins[name] = {"layer": layer, "rect": tuple(nm(value) for value in values), "line": line, "body": body}
        elif SUPPLY.match(body):
            dropped.append(name)
        else:
            raise PinError(f"pin section {name} of {arguments.pins} could not be read")
    if arguments.source_die:
        die = tuple(nm(value) for value in arguments.source_die)
    else:
        die = (max(pin["rect"][2] for pin in pins.values()), max(pin["rect"][3] for pin in pins.values()))
    print(f"Read {len(sections)} pin sections of {arguments.pins} on a {um(die[0])} x {um(die[1])} um die: "
          f"{len(pins)} signal pins, {' and '.join(dropped) or 'no supply'} left out")

    # Find each pin's edge
    groups = {}
    for name, pin in pins.items():
        left, bottom, right, top = pin["rect"]
        touched = [edge for edge, touches in (("west", left == 0), ("east", right == die[0]),
                                              ("south", bottom == 0), ("north", top == die[1])) if touches]
        if len(touched) != 1:
            raise PinError(f"pin {name} touches {' and '.join(touched) or 'no'} edge{'s' * (len(touched) > 1)} "
                           f"of the {um(die[0])} x {um(die[1])} um die")
        edge = touched[0]
        if edge == "south" and left + right > die[0]:
            raise PinError(f"pin {name} lies in the east half of release 1.3's south edge")
        if name.startswith("wb_") and pin["layer"] not in WRITEBACK_LAYERS:
            raise PinError(f"pin {name} is on {pin['layer']} in release 1.3, not M4 or M6")
        pin["edge"] = edge
        pin["centre"] = (left + right) / 2 if along(edge) == "x" else (bottom + top) / 2
        groups.setdefault((edge, pin["layer"]), []).append(name)

    # Take each layer's spacing from release 1.3, in whole tracks
    spacing = {}
    for (edge, layer), names in groups.items():
        centres = sorted(pins[name]["centre"] for name in names)
        closest = min((high - low for low, high in zip(centres, centres[1:])), default=math.inf)
        spacing[layer] = min(spacing.get(layer, math.inf), closest)
    grid = {}
    for edge, layer in groups:
        offset, pitch = (nm(value) for value in track(tracks, layer, along(edge)))
        steps = math.ceil(spacing[layer] / pitch - 1e-9) if spacing[layer] < math.inf else 1
        grid[(edge, layer)] = (offset, pitch, max(steps, 1))
    for layer in sorted(spacing):
        offset, pitch, steps = next(value for (edge, name), value in grid.items() if name == layer)
        print(f"  {layer}: closest pins {um(spacing[layer])} um apart in release 1.3, kept at {steps} tracks "
              f"of {um(pitch)} um from {um(offset)} um")

    # Scale, snap to the tracks and restore the spacing
    # Pins of one edge and layer are shifted as little as least squares allows, and every pin keeps its
    # neighbours' order with at least the spacing in whole tracks.
    shifts = {}
    for (edge, layer), names in sorted(groups.items()):
        offset, pitch, steps = grid[(edge, layer)]
        axis = 0 if along(edge) == "x" else 1
        factor = new_die[axis] / die[axis]
        names.sort(key=lambda name: pins[name]["centre"])
        scaled = [pins[name]["centre"] * factor for name in names]
        pooled = isotonic([(place - offset) / pitch - index * steps for index, place in enumerate(scaled)])
        for index, name in enumerate(names):
            centre = offset + (math.floor(pooled[index] + 0.5) + index * steps) * pitch
            pins[name]["new_centre"] = centre
            shifts[name] = abs(centre - scaled[index])

    # Move each RECT to its new place
    for name, pin in pins.items():
        left, bottom, right, top = pin["rect"]
        edge = pin["edge"]
        if along(edge) == "y":
            size = top - bottom
            bottom, top = pin["new_centre"] - size / 2, pin["new_centre"] + size / 2
            if edge == "east":
                left, right = left + new_die[0] - die[0], right + new_die[0] - die[0]
        else:
            size = right - left
            left, right = pin["new_centre"] - size / 2, pin["new_centre"] + size / 2
            if edge == "north":
                bottom, top = bottom + new_die[1] - die[1], top + new_die[1] - die[1]
        if any(value != int(value) for value in (left, bottom, right, top)):
            raise PinError(f"pin {name} has an odd size and no RECT on the thousandth of a um")
        pin["new_rect"] = tuple(int(value) for value in (left, bottom, right, top))

    problems = check(pins, groups, grid, new_die, arguments.writeback_floor)

    # Report each edge and layer
    for (edge, layer), names in sorted(groups.items(), key=lambda item: (EDGES.index(item[0][0]), item[0][1])):
        centres = [pins[name]["new_centre"] for name in names]
        closest = min((high - low for low, high in zip(centres, centres[1:])), default=0)
        largest = max(names, key=lambda name: shifts[name])
        print(f"  {edge:5} {layer}: {len(names):3} pins, {along(edge)} from {um(centres[0])} to {um(centres[-1])} um, "
              f"closest {um(closest)} um, largest shift {um(round(shifts[largest]))} um ({largest})")
    largest = max(shifts, key=shifts.get)
    print(f"Largest shift from the scaled place: {um(round(shifts[largest]))} um ({largest})")
    writeback = [pin["new_centre"] for name, pin in pins.items() if name.startswith("wb_")]
    if writeback:
        print(f"Write-back pins from y = {um(min(writeback))} to {um(max(writeback))} um")
    south = [pin["new_centre"] for pin in pins.values() if pin["edge"] == "south"]
    if south:
        print(f"South pins up to x = {um(max(south))} um, the middle at {um(new_die[0] / 2)} um")
    for problem in problems[:12]:
        print(f"FAIL {problem}")
    if problems:
        if len(problems) > 12:
            print(f"     and {len(problems) - 12} more")
        print(f"FAIL {len(problems)} problems; {arguments.output} is not written")
        return 1

    # Write the pin file
    title = [
        f"# LEF pins of the square derivative ({um(new_die[0])} x {um(new_die[1])} um die)",
        "# Generated by make square-pins from release 1.3's pins (signoff/release_1_3_pins.lef), scaled along",
        "# each edge and snapped to the tracks in release 2.1's order. Edit scripts/square_pins.py, not this file.",
        "# The supply pins are left out, because they follow the derivative's own bump map.",
    ]
    sections = []
    for name, pin in pins.items():
        line = "        RECT  " + " ".join(um(value) for value in pin["new_rect"]) + " ;\n"
        sections.append(f"  PIN {name}\n" + pin["body"].replace(pin["line"], line) + f"  END {name}\n")
    Path(arguments.output).write_text("\n".join(title) + "\n" + "".join(sections))
    print(f"Wrote {arguments.output}: {len(pins)} pins on a {um(new_die[0])} x {um(new_die[1])} um die")
    return 0


def check(pins, groups, grid, die, writeback_floor):
    # Check the new places
    problems = []
    for (edge, layer), names in groups.items():
        offset, pitch, steps = grid[(edge, layer)]
        for name in names:
            rect = pins[name]["new_rect"]
            if (pins[name]["new_centre"] - offset) % pitch:
                problems.append(f"pin {name} is off the {layer} tracks")
            if min(rect) < 0 or max(rect[0], rect[2]) > die[0] or max(rect[1], rect[3]) > die[1]:
                problems.append(f"pin {name} reaches outside the die")
            if edge == "south" and 2 * pins[name]["new_centre"] > die[0]:
                problems.append(f"pin {name} is in the east half of the south edge")
        for low, high in zip(names, names[1:]):
            gap = pins[high]["new_centre"] - pins[low]["new_centre"]
            if gap < steps * pitch:
                problems.append(f"pins {low} and {high} on the {edge} edge are {um(gap)} um apart on {layer}, "
                                f"under {um(steps * pitch)} um")

    # Keep the write-back pins high, in pairs
    for name, pin in pins.items():
        if not name.startswith("wb_in["):
            if name.startswith("wb_") and pin["new_centre"] < writeback_floor * 1000:
                problems.append(f"pin {name} at y = {um(pin['new_centre'])} um lies under {writeback_floor} um")
            continue
        if pin["new_centre"] < writeback_floor * 1000:
            problems.append(f"pin {name} at y = {um(pin['new_centre'])} um lies under {writeback_floor} um")
        partner = pins.get("wb_out" + name[len("wb_in"):])
        if partner is None:
            problems.append(f"pin {name} has no wb_out partner")
        elif abs(partner["new_centre"] - pin["new_centre"]) > PARTNER_HEIGHT or pin["edge"] != "west" \
                or partner["edge"] != "east":
            problems.append(f"pin {name} at y = {um(pin['new_centre'])} um and its partner at "
                            f"y = {um(partner['new_centre'])} um do not share a height across the block")
    return problems


if __name__ == "__main__":
    sys.exit(main())
