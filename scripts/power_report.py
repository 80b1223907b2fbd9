#!/usr/bin/env python3
# Power recovery tables

import argparse
import collections
import csv
import glob
import json
import os
import re
import sys

# Both edges of every macro clock charge the view's energy, whatever ce_in is
MACRO_EDGE_PJ = 1.345
FREQUENCY_GHZ = {"1100": 1.1, "1200": 1.2}
GATED_REQUESTS = ("we_q", "addr_q", "wd_q")
MIN_FLOPS = 32
TOP_GROUPS = 20


def progress(text):
    print(text, file=sys.stderr, flush=True)


def read_groups(path):
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def read_loads(path):
    macros, loads, idle = {}, {}, {}
    cycles = None
    for line in open(path):
        fields = line.split()
        if line.startswith("MACRO "):
            macros[fields[1]] = (int(fields[2]), int(fields[3]), int(fields[4]))
        elif line.startswith("LOADS "):
            loads[fields[1]] = (int(fields[2]), int(fields[3]), int(fields[4]))
        elif line.startswith("IDLE LOADS "):
            idle[fields[2]] = int(fields[3])
        elif line.startswith("POWER MONITOR "):
            cycles = int(fields[2])
    if not cycles or not macros or not loads:
        sys.exit(f"{path} holds no monitor counts")
    return cycles, macros, loads, idle


# Find where each RTL register is assigned
def rtl_index(folder):
    modules, instances = {}, {}
    instance = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\b(u_\w+)\s*\(", re.S)
    for path in sorted(glob.glob(os.path.join(folder, "*.sv"))):
        text = open(path).read()
        match = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if not match:
            continue
        module = match.group(1)
        modules[module] = (path, text.splitlines())
        for match in instance.finditer(text):
            instances[(module, match.group(2))] = match.group(1)
    return modules, instances


def locate(register, modules, instances, top):
    module = top
    parts = register.split(".")
    for part in parts[:-1]:
        name = re.sub(r"\[.*\]$", "", part)
        if name.startswith("u_"):
            module = instances.get((module, name), module)
    path, text = modules[module]
    name = re.escape(re.sub(r"(\[\d+\])+$", "", parts[-1]))
    pattern = re.compile(rf"^\s*(?:if\s*\(.*\)\s*)?(\{{[^}}]*\b{name}\b[^}}]*\}}|{name}\s*(\[[^=]*\])?(\.\w+)?)\s*<=")
    for number, line in enumerate(text, 1):
        if pattern.match(line):
            return module, f"{os.path.relpath(path)}:{number}"
    return module, f"{os.path.relpath(path)}:?"


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("groups")
    parser.add_argument("--loads", nargs=2, action="append", metavar=("GRADE", "LOG"), required=True)
    parser.add_argument("--report", nargs=2, action="append", metavar=("GRADE", "REPORT_JSON"), default=[])
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top", default="inter_pred")
    args = parser.parse_args()

    groups = read_groups(args.groups)
    grades = [grade for grade, _ in args.loads]
    runs = {grade: read_loads(path) for grade, path in args.loads}
    modules, instances = rtl_index(args.rtl)

    # Classes by grade
    print("Power by class (mW)\n")
    rows = []
    for grade in grades:
        totals = collections.Counter()
        for group in groups:
            totals[group["kind"]] += float(group[f"{grade}_total_mw"])
        rows.append([grade] + [f"{totals[k]:.3f}" for k in
                               ("clock tree", "clock gate", "register", "request", "write-back link",
                                "combinational", "macro")] + [f"{sum(totals.values()):.3f}"])
    print(table(rows, ["grade", "tree", "gates", "registers", "requests", "link", "comb", "macros", "total"]))
    for grade, path in args.report:
        figures = json.load(open(path))["figures"]
        print(f"\nsign-off {grade}: " + ", ".join(
            f"{key} {figures[key]:.3f}" for key in
            ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
             "leakage_power_mw", "power_mw")))

    # Macros and their enables
    by_name = {group["group"]: group for group in groups}
    print("\nMacros: ce share and the saving of a gated clock (mW)\n")
    rows = []
    saving = collections.Counter()
    for macro in sorted(g["group"] for g in groups if g["kind"] == "macro"):
        wrapper = macro[:-len(".u_macro")]
        ce_q, ce_d, cycles = runs[grades[-1]][1][wrapper]
        row = [wrapper, f"{ce_q / cycles:.4f}", f"{ce_d / cycles:.4f}"]
        for grade in grades:
            share = runs[grade][1][wrapper][0] / runs[grade][1][wrapper][2]
            clock_mw = 2 * MACRO_EDGE_PJ * FREQUENCY_GHZ[grade] * (1 - share)
            saving[f"macro {grade}"] += clock_mw
            row += [f"{float(by_name[macro][f'{grade}_total_mw']):.3f}", f"{clock_mw:.3f}"]
        rows.append(row)
    header = ["wrapper", "ce_q", "ce_d"]
    for grade in grades:
        header += [f"power {grade}", f"saved {grade}"]
    print(table(rows, header))

    # Clock pin power of a flop that never loads
    idle_flop = {}
    for grade in grades:
        figures = []
        for group in groups:
            path = group["group"]
            if path.endswith(".bist_q") and group["kind"] == "request":
                bits, loads, cycles = runs[grade][2][path]
                if loads == 0:
                    figures.append(float(group[f"{grade}_internal_mw"]) / int(group["count"]))
        if not figures:
            sys.exit("no request group held still through the workload")
        idle_flop[grade] = sorted(figures)[len(figures) // 2]
    print("\nClock pin power of an idle flop (uW): " +
          ", ".join(f"{grade} {idle_flop[grade] * 1e3:.3f}" for grade in grades))

    # Request registers by wrapper
    print("\nRequest registers (mW at the last grade, saving at each grade)\n")
    rows = []
    for macro in sorted(g["group"] for g in groups if g["kind"] == "macro"):
        wrapper = macro[:-len(".u_macro")]
        ce_q, ce_d, cycles = runs[grades[-1]][1][wrapper]
        row = [wrapper]
        gated = 0
        idle_loads = 0
        idle_bits = 0
        for name in ("ce_q", "we_q", "addr_q", "wd_q", "bist_q"):
            group = by_name[f"{wrapper}.{name}"]
            row += [group["count"], f"{float(group[f'{grades[-1]}_total_mw']):.3f}"]
            if name in GATED_REQUESTS:
                gated += int(group["count"])
                bits = runs[grades[-1]][2][f"{wrapper}.{name}"][0]
                idle_loads += runs[grades[-1]][3][f"{wrapper}.{name}"]
                idle_bits += bits * (cycles - ce_d)
        for grade in grades:
            share = runs[grade][1][wrapper][1] / runs[grade][1][wrapper][2]
            mw = gated * idle_flop[grade] * (1 - share)
            saving[f"request {grade}"] += mw
            saving[f"request bound {grade}"] += (1 - share) * sum(
                float(by_name[f"{wrapper}.{name}"][f"{grade}_total_mw"]) for name in GATED_REQUESTS)
            row.append(f"{mw:.3f}")
        row.append(f"{idle_loads / idle_bits:.3f}")
        rows.append(row)
    header = ["wrapper"]
    for name in ("ce_q", "we_q", "addr_q", "wd_q", "bist_q"):
        header += [name, "mW"]
    header += [f"saved {grade}" for grade in grades] + ["idle load"]
    print(table(rows, header))
    print("\nSaving (mW): " + ", ".join(f"{key} {value:.3f}" for key, value in sorted(saving.items())))

    # Registers on the ungated core clock
    print(f"\nRegister groups on the ungated core clock, {MIN_FLOPS} flops or more, or among the "
          f"{TOP_GROUPS} largest by power\n")
    merged = collections.OrderedDict()
    for group in groups:
        if group["clock"] != "clk" or group["kind"] == "request":
            continue
        entry = merged.setdefault(group["group"], {"count": 0, "power": 0.0, "bits": 0, "loads": 0,
                                                   "cycles": 0, "kinds": group["flop_kinds"],
                                                   "kind": group["kind"]})
        entry["count"] += int(group["count"])
        entry["power"] += float(group[f"{grades[-1]}_total_mw"])
    cycles, _, loads, _ = runs[grades[-1]]
    for path, (bits, count, run_cycles) in loads.items():
        key = re.sub(r"\[\d+\]\.", "[*].", path)
        if key in merged:
            merged[key]["bits"] += bits
            merged[key]["loads"] += count
            merged[key]["cycles"] = run_cycles
    missing = [key for key, entry in merged.items() if entry["bits"] == 0]
    if missing:
        sys.exit(f"no load counts for {missing[:3]}")
    ranked = sorted(merged.items(), key=lambda item: -item[1]["power"])
    chosen = [item for index, item in enumerate(ranked) if item[1]["count"] >= MIN_FLOPS or index < TOP_GROUPS]
    rows = []
    for path, entry in chosen:
        module, where = locate(path.replace("[*]", "[0]"), modules, instances, args.top)
        enable = "yes" if re.search(r"DFFE|SDFFCE|SDFFE", entry["kinds"]) else "no"
        rows.append([path, entry["count"], f"{entry['loads'] / (entry['bits'] * entry['cycles']):.3f}",
                     f"{entry['power']:.3f}", enable, where])
    print(table(rows, ["register", "flops", "load share", f"mW {grades[-1]}", "enable", "assigned"]))
    total = sum(entry["count"] for entry in merged.values())
    power = sum(entry["power"] for entry in merged.values())
    print(f"\n{len(merged)} groups, {total} flops, {power:.3f} mW at {grades[-1]} on the ungated clock, "
          f"wrapper request registers apart")


if __name__ == "__main__":
    main()
