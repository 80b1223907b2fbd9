#!/usr/bin/env python3
# Power by register group

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}
CLOCK_PORTS = {"clk", "pclk", "tck"}
SRAM_WRAPPERS = ("sram_256x64", "sram_64x256", "sram_128x64")
REQUEST_REGISTERS = ("ce_q", "we_q", "addr_q", "wd_q", "bist_q")

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_\[\]$.]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)")
FLOP_NAME = re.compile(r"^(.*?)((?:\[\d+\])*)\$_[A-Za-z0-9_]+_$")


def progress(text):
    print(text, file=sys.stderr, flush=True)


def is_flop(cell):
    return re.match(r"(SDF|DFF|DHL|DLL)", cell) is not None


def is_gate(cell):
    return cell.startswith("ICG")


def is_macro(cell):
    return cell.startswith("fakeram")


def base(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    drivers = {}
    pins_of = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "module", "assign"):
            continue
        cell, name, pins = match.groups()
        name = name.lstrip("\\")
        cells[name] = base(cell)
        connections = {}
        for pin, net in PIN.findall(pins):
            connections[pin] = net.strip().lstrip("\\")
            if pin in OUTPUT_PINS:
                drivers[connections[pin]] = name
        pins_of[name] = connections
    return cells, drivers, pins_of


# Walk each clock pin back through the tree to a port, noting the nearest gate
def trace_clocks(cells, drivers, pins_of):
    clock_cells = set()
    memo = {}

    def walk(net):
        if net in memo:
            return memo[net]
        driver = drivers.get(net)
        if driver is None:
            memo[net] = (net if net in CLOCK_PORTS else "const:" + net, None)
            return memo[net]
        cell = cells[driver]
        clock_cells.add(driver)
        if is_gate(cell):
            root, _ = walk(pins_of[driver]["CLK"])
            memo[net] = (root, driver)
        elif re.match(r"(BUF|INV|HB)", cell):
            memo[net] = walk(pins_of[driver]["A"])
        else:
            memo[net] = ("cell:" + driver, None)
        return memo[net]

    sys.setrecursionlimit(100000)
    clocking = {}
    for name, cell in cells.items():
        if is_flop(cell) or is_macro(cell) or is_gate(cell):
            pins = pins_of[name]
            net = next((pins[p] for p in CLOCK_PINS if p in pins), None)
            if net is not None and not is_gate(cell):
                clocking[name] = walk(net)
            elif net is not None:
                walk(net)
    return clocking, clock_cells


def kind_of(name):
    match = re.search(r"\$_([A-Za-z0-9_]+)_$", name)
    return match.group(1) if match else "cell"


def group_of(name):
    match = FLOP_NAME.match(name)
    register = match.group(1) if match else re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]\.", "[*].", register), register


def wrapper_of(path, wrappers):
    for prefix in wrappers:
        if path.startswith(prefix + "."):
            return prefix
    return None


def read_power(path):
    power = {}
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = [float(value) * 1e3 for value in fields[2:6]]
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--power", nargs=2, action="append", metavar=("GRADE", "INSTANCES_TSV"), default=[])
    parser.add_argument("--registers", help="write the ungated registers on clk, one RTL path a line")
    parser.add_argument("--groups", help="write the group table")
    args = parser.parse_args()

    progress(f"reading {args.netlist}")
    cells, drivers, pins_of = read_netlist(args.netlist)
    clocking, clock_cells = trace_clocks(cells, drivers, pins_of)
    progress(f"{len(cells)} instances, {sum(is_flop(c) for c in cells.values())} flops, "
             f"{sum(is_gate(c) for c in cells.values())} clock gates, "
             f"{sum(1 for n in clock_cells if not is_gate(cells[n]))} clock tree buffers")

    # Find the wrappers by their macro
    wrappers = sorted(name[:-len(".u_macro")] for name, cell in cells.items() if is_macro(cell))

    # Sort every instance into a group
    group = {}
    flops = {}
    for name, cell in cells.items():
        if is_macro(cell):
            group[name] = ("macro", name)
        elif is_gate(cell):
            group[name] = ("clock gate", "clock gates")
        elif name in clock_cells:
            group[name] = ("clock tree", "clock tree buffers")
        elif is_flop(cell):
            register_group, register = group_of(name)
            root, gate = clocking.get(name, ("none", None))
            wrapper = wrapper_of(register, wrappers)
            short = register.rsplit(".", 1)[-1]
            if wrapper and short in REQUEST_REGISTERS:
                kind = "request"
            elif register.startswith("u_writeback_pipe."):
                kind = "write-back link"
            else:
                kind = "register"
            group[name] = (kind, register_group)
            flops[name] = (register_group, register, root, gate)
        elif cell.startswith(("DECAP", "FILLER", "TAPCELL")):
            group[name] = ("physical", "fill and taps")
        else:
            group[name] = ("combinational", "combinational")

    grades = [grade for grade, _ in args.power]
    power = {grade: read_power(path) for grade, path in args.power}
    for grade in grades:
        missing = set(group) - set(power[grade])
        extra = [name for name in set(power[grade]) - set(group)
                 if not re.match(r"(FILLER|TAP|PHY|DECAP)", name) or any(power[grade][name])]
        if missing or extra:
            sys.exit(f"{len(missing)} netlist instances lack power and {len(extra)} others in the {grade} "
                     f"table are not fill, such as {sorted(missing)[:3]} {sorted(extra)[:3]}")

    # Sum each group
    rows = collections.OrderedDict()
    for name in sorted(group):
        kind, key = group[name]
        if name in flops:
            root, gate = flops[name][2:]
            clock = root if gate is None else "gated"
        else:
            clock = ""
        row = rows.setdefault((kind, key), {"count": 0, "clock": set(), "cells": collections.Counter(),
                                             "flops": collections.Counter(),
                                             **{grade: [0.0] * 4 for grade in grades}})
        row["count"] += 1
        row["clock"].add(clock)
        row["cells"][cells[name]] += 1
        if name in flops:
            row["flops"][kind_of(name)] += 1
        for grade in grades:
            row[grade] = [a + b for a, b in zip(row[grade], power[grade][name])]

    # Print the classes
    for grade in grades:
        totals = collections.Counter()
        for (kind, _), row in rows.items():
            totals[kind] += row[grade][3]
        progress(f"{grade}: " + ", ".join(f"{kind} {value:.3f} mW" for kind, value in totals.items())
                 + f", total {sum(totals.values()):.3f} mW")

    if args.groups:
        with open(args.groups, "w") as out:
            columns = ["kind", "group", "count", "clock", "cells", "flop_kinds"]
            for grade in grades:
                columns += [f"{grade}_internal_mw", f"{grade}_switching_mw", f"{grade}_leakage_mw", f"{grade}_total_mw"]
            out.write("\t".join(columns) + "\n")
            for (kind, key), row in rows.items():
                fields = [kind, key, str(row["count"]), ",".join(sorted(c for c in row["clock"] if c)),
                          ",".join(f"{c}:{n}" for c, n in row["cells"].most_common()),
                          ",".join(f"{c}:{n}" for c, n in row["flops"].most_common())]
                for grade in grades:
                    fields += [f"{value:.6f}" for value in row[grade]]
                out.write("\t".join(fields) + "\n")
        progress(f"wrote {len(rows)} groups to {args.groups}")

    # List the RTL registers on the ungated core clock
    if args.registers:
        registers = collections.OrderedDict()
        for name, (register_group, register, root, gate) in sorted(flops.items()):
            if root == "clk" and gate is None:
                registers.setdefault(register, 0)
                registers[register] += 1
        with open(args.registers, "w") as out:
            for register, count in registers.items():
                out.write(f"{register}\t{count}\n")
        progress(f"wrote {len(registers)} ungated registers ({sum(registers.values())} flops) to {args.registers}")


if __name__ == "__main__":
    main()
