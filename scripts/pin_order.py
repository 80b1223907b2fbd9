#!/usr/bin/env python3
# Pin order along each edge

import argparse
import os
import re
import sys
from itertools import combinations
from pathlib import Path

EDGES = ("west", "east", "south", "north")
EDGE_REACH = 1.0
TOLERANCE = 0.0005
SHOWN = 10


class OrderError(Exception):
    pass


def read_tracks(path):
    # Take each layer's track offsets and pitches
    tracks = {}
    pattern = r"^make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)\s*$"
    for layer, *values in re.findall(pattern, Path(path).read_text(), re.M):
        x_offset, x_pitch, y_offset, y_pitch = (float(value) for value in values)
        tracks.setdefault(layer, []).append({"x": (x_offset, x_pitch), "y": (y_offset, y_pitch)})
    if not tracks:
        raise OrderError(f"{path} has no make_tracks line")
    return tracks


def track(tracks, layer, axis):
    # One grid of the layer along x or y
    grids = tracks.get(layer)
    if not grids:
        raise OrderError(f"the tracks give no grid for {layer}")
    if len({grid[axis] for grid in grids}) != 1:
        raise OrderError(f"the tracks give {layer} several grids in {axis}")
    return grids[0][axis]


def along(edge):
    return "x" if edge in ("south", "north") else "y"


def read_pins(path, die_option):
    # Read the signal pins of a pin file or a whole abstract
    text = "".join(line for line in Path(path).read_text().splitlines(keepends=True) if not line.startswith("#"))
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S)
    body = macro.group(2) if macro else text
    sections = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S)
    headers = re.findall(r"^  PIN (\S+)", body, re.M)
    if not sections:
        raise OrderError(f"{path} has no pin")
    if len(headers) != len(sections):
        unread = sorted(set(headers) - {name for name, section in sections})
        raise OrderError(f"{path} has {len(headers) - len(sections)} pin sections that could not be read "
                         f"({unread[0]} first)")

    pins = {}
    for name, section in sections:
        if re.search(r"^\s*USE (POWER|GROUND) ;", section, re.M):
            continue
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT [^\n]*\n)+)", section):
            for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", rects):
                shapes.append((layer, tuple(float(value) for value in rect)))
        layers = {layer for layer, rect in shapes}
        if not shapes:
            raise OrderError(f"{path} gives pin {name} no shape")
        if len(layers) != 1:
            raise OrderError(f"{path} gives pin {name} shapes on {', '.join(sorted(layers))}")
        box = (min(rect[0] for layer, rect in shapes), min(rect[1] for layer, rect in shapes),
               max(rect[2] for layer, rect in shapes), max(rect[3] for layer, rect in shapes))
        pins[name] = (layers.pop(), box)
    if not pins:
        raise OrderError(f"{path} has no signal pin")

    # Take the die from SIZE, the command line or the pins' extent
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M) if macro else None
    if size:
        die, source = (float(size.group(1)), float(size.group(2))), "SIZE"
        if die_option and any(abs(given - found) > TOLERANCE for given, found in zip(die_option, die)):
            raise OrderError(f"{path} has SIZE {die[0]} BY {die[1]}, not the die given, "
                             f"{die_option[0]} x {die_option[1]}")
    elif die_option:
        die, source = tuple(die_option), "the command line"
    else:
        die = (max(box[2] for layer, box in pins.values()), max(box[3] for layer, box in pins.values()))
        source = "the pins' extent"
    return pins, die, source


def place_on_edges(path, pins, die):
    # Put each pin on its nearest edge, at its centre along that edge
    edges = {edge: {} for edge in EDGES}
    for name, (layer, box) in pins.items():
        distances = {"west": box[0], "east": die[0] - box[2], "south": box[1], "north": die[1] - box[3]}
        edge = min(distances, key=distances.get)
        if distances[edge] > EDGE_REACH:
            raise OrderError(f"pin {name} of {path} lies {distances[edge]:.3f} um from the {edge} edge, on no edge")
        position = (box[0] + box[2]) / 2 if along(edge) == "x" else (box[1] + box[3]) / 2
        edges[edge][name] = (layer, position)
    return edges


def order_words(edge):
    return ("west of", "east of") if along(edge) == "x" else ("below", "above")


def compare_edge(edge, candidate, reference, tracks):
    problems = []

    # Hold the edge to the reference's pins
    missing = sorted(set(reference) - set(candidate))
    extra = sorted(set(candidate) - set(reference))
    problems += [f"{name} is on the {edge} edge in the reference, not here" for name in missing]
    problems += [f"{name} is on the {edge} edge here, not in the reference" for name in extra]
    for name in sorted(set(candidate) & set(reference)):
        if candidate[name][0] != reference[name][0]:
            problems.append(f"{name} is on {candidate[name][0]} here and on {reference[name][0]} in the reference")

    # Compare every pair's order
    # Pins of two layers closer than one track of the coarser layer are level, in either file, and may
    # come in either order, because the two grids do not line up.
    common = sorted(set(candidate) & set(reference), key=lambda name: reference[name][1])
    layers = {pins[name][0] for pins in (candidate, reference) for name in common}
    pitches = {layer: track(tracks, layer, along(edge))[1] for layer in layers}
    inverted = []
    for first, second in combinations(common, 2):
        first_layer, first_reference = reference[first]
        second_layer, second_reference = reference[second]
        first_here, second_here = candidate[first][1], candidate[second][1]
        if first_layer != second_layer:
            level = max(pitches[first_layer], pitches[second_layer]) - TOLERANCE
            if abs(second_reference - first_reference) < level or abs(second_here - first_here) < level:
                continue
        elif abs(second_reference - first_reference) < TOLERANCE:
            problems.append(f"{first} and {second} share a place on {first_layer} in the reference")
            continue
        if second_here - first_here < TOLERANCE:
            inverted.append((second, first))
    lower, higher = order_words(edge)
    for moved, passed in inverted:
        moved_layer, passed_layer = candidate[moved][0], candidate[passed][0]
        place = "level with" if abs(candidate[moved][1] - candidate[passed][1]) < TOLERANCE else lower
        problems.append(f"{moved} ({moved_layer}) lies {place} {passed} ({passed_layer}), {higher} it in the reference")
    return problems, len(inverted)


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def main():
    parser = argparse.ArgumentParser(description="Compare each edge's pin order with a reference LEF.")
    parser.add_argument("candidate", help="pin file or abstract LEF to check")
    parser.add_argument("reference", help="pin file or abstract LEF whose order holds")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the candidate's die in um, where its file has no SIZE")
    parser.add_argument("--reference-die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the reference's die in um, where its file has no SIZE")
    default_tracks = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", ""), "platforms/asap7")),
                          "openRoad/make_tracks.tcl")
    parser.add_argument("--tracks", default=str(default_tracks), help="the platform's make_tracks file")
    arguments = parser.parse_args()

    try:
        tracks = read_tracks(arguments.tracks)
        candidate, candidate_die, candidate_source = read_pins(arguments.candidate, arguments.die)
        reference, reference_die, reference_source = read_pins(arguments.reference, arguments.reference_die)
        print(f"Pin order of {arguments.candidate} ({len(candidate)} signal pins, die {candidate_die[0]:.3f} x "
              f"{candidate_die[1]:.3f} um from {candidate_source})")
        print(f"  against {arguments.reference} ({len(reference)} signal pins, die {reference_die[0]:.3f} x "
              f"{reference_die[1]:.3f} um from {reference_source})")
        candidate_edges = place_on_edges(arguments.candidate, candidate, candidate_die)
        reference_edges = place_on_edges(arguments.reference, reference, reference_die)
        results = [(edge, *compare_edge(edge, candidate_edges[edge], reference_edges[edge], tracks)) for edge in EDGES]
    except (OrderError, OSError, ValueError) as error:
        print(f"FAIL the pin order could not be judged: {error}")
        print("PIN ORDER FAIL")
        return 2

    # Report each edge
    failed = False
    for edge, problems, inverted in results:
        pins = candidate_edges[edge]
        layers = sorted({layer for layer, position in pins.values()})
        counts = ", ".join(f"{sum(1 for layer_here, position in pins.values() if layer_here == layer)} {layer}"
                           for layer in layers)
        if not problems:
            print(f"PASS {edge}: {len(pins)} pins ({counts or 'none'}) in the reference's order")
            continue
        failed = True
        for problem in problems[:SHOWN]:
            print(f"FAIL {edge}: {problem}")
        if len(problems) > SHOWN:
            print(f"     and {len(problems) - SHOWN} more")
        print(f"FAIL {edge}: {len(pins)} pins ({counts or 'none'}), {count(len(problems), 'problem')}, "
              f"{count(inverted, 'pair')} out of the reference's order")
    print("PIN ORDER FAIL" if failed else "PIN ORDER PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
