#!/usr/bin/env python3
"""Hold buffer account by class of protected end."""

import argparse
import collections
import csv
import json
import re
import statistics
import sys

CLASSES = [
    "macro inputs",
    "scan links in a domain",
    "scan links across domains",
    "port inputs",
    "clock crossings",
    "macro outputs",
    "flop to flop",
    "other",
]
HOLD_BUFFER = re.compile(r"^hold\d+$")


class AccountError(Exception):
    pass


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise AccountError(f"{path} lists no hold buffer")
    return rows


def read_paths(path):
    # Read the concatenated reports, one path for each end
    with open(path) as handle:
        text = handle.read()
    decoder = json.JSONDecoder()
    paths = {}
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        document, position = decoder.raw_decode(text, position)
        for check in document["checks"]:
            paths[check["endpoint"]] = check
    return paths


def read_ends(path):
    # Read each end's slack by scene before repair
    ends = collections.defaultdict(dict)
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            ends[row["endpoint"]][row["scene"]] = float(row["slack_ps"])
    return ends


def classify(row):
    end, start = row["end_kind"], row["start_kind"]
    if end.startswith("macro:"):
        return "macro inputs"
    if end == "flop:SI":
        if start.startswith("latch:") or row["start_clock"] != row["end_clock"]:
            return "scan links across domains"
        if start == "port":
            return "port inputs"
        return "scan links in a domain"
    if start == "port":
        return "port inputs"
    if row["start_clock"] != row["end_clock"]:
        return "clock crossings"
    if start.startswith("macro:"):
        return "macro outputs"
    if end.startswith("flop:"):
        return "flop to flop"
    return "other"


def picoseconds(value):
    return value * 1e12


def leaf(clock_path):
    # Name the last clock buffer ahead of a register
    drivers = [point["instance"] for point in clock_path if point["pin"].endswith("/Y")]
    return drivers[-1] if drivers else ""


def path_figures(check):
    # Split a hold path into clock, launch, data and requirement
    source = check["source_path"]
    target = check["target_clock_path"]
    launch = picoseconds(check["source_clock_path"][-1]["arrival"]) if check["source_clock_path"] else None
    capture = picoseconds(target[-1]["arrival"]) if target else 0.0
    start = picoseconds(source[0]["arrival"])
    end = picoseconds(source[-1]["arrival"])
    buffered = 0.0
    for index, point in enumerate(source):
        if point["pin"].endswith("/Y") and HOLD_BUFFER.match(point["instance"] or ""):
            before = index - 1
            while before > 0 and source[before]["instance"] == point["instance"]:
                before -= 1
            buffered += picoseconds(point["arrival"] - source[before]["arrival"])
    if launch is None:
        launch_name, clock_to_output = "", 0.0
    else:
        launch_name = leaf(check["source_clock_path"])
        clock_to_output = picoseconds(source[1]["arrival"]) - launch if len(source) > 1 else 0.0
    required = picoseconds(check["required_time"])
    hold_time = -picoseconds(check["margin"])
    crpr = picoseconds(check["crpr"])
    # The launch clock is derated early and the capture clock late, and the CRPR credit gives back the
    # derate on their common branch, so the skew that the check sees counts the credit.
    return {
        "launch": launch if launch is not None else start,
        "capture": capture,
        "skew": capture + crpr - (launch if launch is not None else start),
        "clock_to_output": clock_to_output,
        "data": end - start - buffered,
        "buffered": buffered,
        "hold_time": hold_time,
        "uncertainty": required - capture - crpr - hold_time,
        "crpr": crpr,
        "same_leaf": launch_name != "" and launch_name == leaf(target),
    }


def median(values):
    return statistics.median(values) if values else float("nan")


def summarize(rows, paths, ends, earlier):
    classes = collections.defaultdict(lambda: {"buffers": 0, "area": 0.0, "masters": collections.Counter(),
                                               "ends": set(), "stages": collections.Counter()})
    end_class = {}
    end_buffers = collections.Counter()
    for row in rows:
        name = classify(row) if row["scene"] != "none" else "other"
        entry = classes[name]
        entry["buffers"] += 1
        entry["area"] += float(row["area_um2"])
        entry["masters"][row["master"].split("_")[0]] += 1
        entry["ends"].add(row["endpoint"])
        if earlier is not None:
            entry["stages"]["tree" if row["buffer"] in earlier else "routing"] += 1
        end_class[row["endpoint"]] = name
        end_buffers[row["endpoint"]] += 1
    return classes, end_class, end_buffers


def print_account(rows, classes, earlier):
    total = len(rows)
    area = sum(entry["area"] for entry in classes.values())
    print()
    print(f"{'class':28} {'buffers':>7} {'share':>6} {'ends':>5} {'per end':>7} {'area um2':>9}  "
          f"{'BUFx2':>5} {'BUFx4':>5}" + ("  tree routing" if earlier is not None else ""))
    for name in CLASSES:
        if name not in classes:
            continue
        entry = classes[name]
        line = (f"{name:28} {entry['buffers']:7} {100.0 * entry['buffers'] / total:5.1f}% {len(entry['ends']):5} "
                f"{entry['buffers'] / len(entry['ends']):7.2f} {entry['area']:9.2f}  "
                f"{entry['masters']['BUFx2']:5} {entry['masters']['BUFx4']:5}")
        if earlier is not None:
            line += f"  {entry['stages']['tree']:4} {entry['stages']['routing']:7}"
        print(line)
    ends = set(row["endpoint"] for row in rows)
    print(f"{'total':28} {total:7} {100.0:5.1f}% {len(ends):5} {total / len(ends):7.2f} {area:9.2f}")


def print_scenes(rows, ends):
    print()
    print("Scene of the least slack through each buffer, after repair")
    for scene, count in collections.Counter(row["scene"] for row in rows).most_common():
        print(f"  {scene:14} {count:5} buffers")
    if ends:
        print("Scene of the least slack at each buffered end, before repair")
        corners = collections.Counter()
        for row in rows:
            slacks = ends.get(row["endpoint"])
            if slacks:
                corners[min(slacks, key=slacks.get).split("_")[-1]] += 1
            else:
                corners["met before repair"] += 1
        for corner, count in corners.most_common():
            print(f"  {corner:18} {count:5} buffers")


def print_causes(rows, paths, ends, end_class, end_buffers):
    print()
    print("Medians by class at each end's binding scene (ps); launch and capture are derated early and late, skew")
    print("is capture less launch with the CRPR credit, data excludes the hold buffers, before and after are the")
    print("least slack over the scenes before repair and with the buffers")
    print(f"{'class':28} {'launch':>7} {'capture':>7} {'skew':>6} {'clk-Q':>6} {'data':>6} {'hold':>5} "
          f"{'unc':>5} {'crpr':>5} {'before':>7} {'added':>6} {'/buf':>5} {'after':>6} {'same leaf':>9}")
    final = {}
    for row in rows:
        slacks = [float(item.split("=")[1]) for item in row["scene_slacks"].split(",") if not item.endswith("=none")]
        if slacks:
            final[row["endpoint"]] = min(slacks)
    for name in CLASSES:
        figures = []
        before = []
        per_buffer = []
        after = []
        for end, owner in end_class.items():
            if owner != name or end not in paths:
                continue
            figure = path_figures(paths[end])
            figures.append(figure)
            if end in final:
                after.append(final[end])
            if end in ends:
                before.append(min(ends[end].values()))
            if figure["buffered"] > 0:
                per_buffer.append(figure["buffered"] / end_buffers[end])
        if not figures:
            continue
        same = sum(figure["same_leaf"] for figure in figures)
        print(f"{name:28} {median([f['launch'] for f in figures]):7.1f} {median([f['capture'] for f in figures]):7.1f} "
              f"{median([f['skew'] for f in figures]):6.1f} {median([f['clock_to_output'] for f in figures]):6.1f} "
              f"{median([f['data'] for f in figures]):6.1f} {median([f['hold_time'] for f in figures]):5.1f} "
              f"{median([f['uncertainty'] for f in figures]):5.1f} {median([f['crpr'] for f in figures]):5.1f} "
              f"{median(before):7.1f} {median([f['buffered'] for f in figures]):6.1f} {median(per_buffer):5.1f} "
              f"{median(after):6.1f} "
              f"{same:4}/{len(figures):<4}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="buffer table of the account script (.tsv)")
    parser.add_argument("--paths", help="path reports of the account script (.json)")
    parser.add_argument("--ends", help="ends under the margin before repair, by scene (.tsv)")
    parser.add_argument("--earlier", help="buffer table of the tree stage, to split a routed account by stage")
    parser.add_argument("--classes", help="write each buffer's class to this file")
    args = parser.parse_args()

    print(f"hold_account: reading {args.table}")
    try:
        rows = read_table(args.table)
        paths = read_paths(args.paths) if args.paths else {}
        ends = read_ends(args.ends) if args.ends else {}
        earlier = {row["buffer"] for row in read_table(args.earlier)} if args.earlier else None
    except (OSError, ValueError, KeyError, AccountError) as error:
        print(f"FAIL the account could not be read: {error}")
        return 2
    missing = [row["buffer"] for row in rows if row["scene"] != "none" and row["endpoint"] not in paths]
    if args.paths and missing:
        print(f"FAIL {len(missing)} buffers have no path report, such as {missing[0]}")
        return 1

    classes, end_class, end_buffers = summarize(rows, paths, ends, earlier)
    print(f"{len(rows)} hold buffers protect {len(end_buffers)} ends")
    print_account(rows, classes, earlier)
    print_scenes(rows, ends)
    if paths:
        print_causes(rows, paths, ends, end_class, end_buffers)
    if args.classes:
        with open(args.classes, "w") as handle:
            handle.write("buffer\tclass\tendpoint\n")
            for row in rows:
                handle.write(f"{row['buffer']}\t{end_class[row['endpoint']]}\t{row['endpoint']}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
