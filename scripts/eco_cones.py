#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists"""

import argparse
import glob
import gzip
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
CLOCK_PORTS = {"clk", "pclk", "tck"}
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s*\($")
CONNECTION = re.compile(r"^\s*\.([A-Za-z0-9_\[\]]+)\((.*)\)\s*,?\s*$")
WIDTH = 512
MASK = (1 << WIDTH) - 1


def read_functions(pattern):
    """Output functions of every cell, from the Liberty files"""
    functions = defaultdict(dict)
    outputs = defaultdict(set)
    for path in sorted(glob.glob(pattern)):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*direction\s*:\s*\"?output", line) and cell:
                    outputs[cell].add(pin)
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell:
                    functions[cell][pin] = match.group(1)
    return functions, outputs


def evaluate(expression, values):
    """Evaluate a Liberty function over bit vectors"""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: "values[%r]" % m.group(1), text)
    text = re.sub(r"(?<![A-Za-z0-9_\]])1(?![0-9])", "MASK", text)
    return eval(text, {"values": values, "MASK": MASK}) & MASK


def register_key(name):
    """Drop the synthesis suffix, which names the flop kind and may change"""
    return re.sub(r"\$_[A-Z0-9_]+_\s*$", "", name.lstrip("\\").rstrip())


def clock_kind(master):
    """Flop or latch, and its edge or level, of a register cell"""
    match = re.match(r"(DFFASR|DFF|SDF)([HL])", master)
    if match:
        return "flop " + match.group(2)
    match = re.match(r"D([HL])L", master)
    if match:
        return "latch " + match.group(1)
    return re.sub(r"x\d.*$", "", master)


def leaf_value(label):
    """Random but repeatable value of a register output, port or undriven net"""
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(("%s/%d" % (label, counter)).encode()).digest()
        counter += 1
    return int.from_bytes(digest, "little") & MASK


class Netlist:
    def __init__(self, path, functions, outputs):
        self.functions = functions
        self.masters = {}
        self.pins = {}
        self.ports = set()
        self.driver = {}
        with open(path) as source:
            text = source.read()
        for declaration in re.finditer(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?([^;]*);", text, re.M):
            for name in declaration.group(3).split(","):
                self.ports.add(name.strip())
        for match in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s*\((.*?)\);", text, re.M | re.S):
            if match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            name = match.group(2).rstrip()
            self.masters[name] = match.group(1)
            self.pins[name] = {pin: net.strip() for pin, net in
                               re.findall(r"\.([A-Za-z0-9_\[\]]+)\(((?:[^()]|\{[^}]*\})*)\)", match.group(3))
                               if net.strip()}
        self.outputs = {}
        for name, pins in self.pins.items():
            cell_outputs = outputs.get(self.masters[name], set())
            self.outputs[name] = cell_outputs
            for pin, net in pins.items():
                if pin in cell_outputs:
                    self.driver[net] = (name, pin)
        self.registers = {register_key(name): name for name, master in self.masters.items()
                          if SEQUENTIAL.match(master)}
        self.values = {}

    def port_of(self, net):
        base = re.sub(r"\s*\[\d+\]$", "", net)
        return base if base in self.ports else None

    def is_leaf_driver(self, name):
        return SEQUENTIAL.match(self.masters[name]) is not None

    def inputs(self, name):
        return sorted((pin, net) for pin, net in self.pins[name].items() if pin not in self.outputs[name])

    def values_of(self, connection):
        """Values of a connection, bit by bit where it is a concatenation"""
        if connection.startswith("{"):
            return [self.value(net.strip()) for net in connection.strip("{} ").split(",")]
        return [self.value(connection)]

    def support(self, net):
        """Registers, ports and undriven nets in a net's fan-in cone"""
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.supports:
                stack.pop()
                continue
            if top in ("1'b0", "1'b1"):
                result = frozenset()
            elif top not in self.driver:
                result = frozenset([top])
            else:
                name, pin = self.driver[top]
                if self.is_leaf_driver(name):
                    result = frozenset(["%s/%s" % (register_key(name), pin)])
                else:
                    inputs = [n for _, n in self.inputs(name)]
                    missing = [n for n in inputs if n not in self.supports]
                    if missing:
                        stack.extend(missing)
                        continue
                    result = frozenset().union(*[self.supports[n] for n in inputs])
            self.supports[top] = result
            stack.pop()
        return self.supports[net]

    def value(self, net):
        """Simulate a net on random values of the registers and ports"""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top == "1'b0":
                result = 0
            elif top == "1'b1":
                result = MASK
            elif top not in self.driver:
                result = leaf_value("port:" + top if self.port_of(top) else "undriven:" + top)
            else:
                name, pin = self.driver[top]
                if self.is_leaf_driver(name):
                    result = leaf_value("register:%s/%s" % (register_key(name), pin))
                else:
                    inputs = self.inputs(name)
                    missing = [n for _, n in inputs if n not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    function = self.functions[self.masters[name]].get(pin)
                    if function is None:
                        raise SystemExit("FAIL %s has no function for %s" % (self.masters[name], pin))
                    result = evaluate(function, {p: self.values[n] for p, n in inputs})
            self.values[top] = result
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="netlist of the routed layout")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("patch", help="patch for the layout, one edit a line")
    parser.add_argument("--liberty", required=True, help="glob of the Liberty files")
    parser.add_argument("--scope", default="", help="instance prefix of the changed module's registers")
    parser.add_argument("--prefix", default="eco_", help="name prefix of added cells and nets")
    parser.add_argument("--renamed", help="copy of the new netlist with the layout's register names")
    args = parser.parse_args()

    print("Reading the cell functions")
    functions, outputs = read_functions(args.liberty)
    print("Reading %s" % args.old)
    old = Netlist(args.old, functions, outputs)
    print("Reading %s" % args.new)
    new = Netlist(args.new, functions, outputs)
    print("%d and %d cells, %d and %d registers" % (len(old.masters), len(new.masters),
                                                   len(old.registers), len(new.registers)))
    only_new = sorted(set(new.registers) - set(old.registers))
    if only_new:
        print("FAIL registers of the new netlist that the layout lacks: %s" % only_new[:10])
        return 1
    only_old = sorted(set(old.registers) - set(new.registers))
    print("%d registers of the layout are not in the new netlist: %s" % (len(only_old), " ".join(only_old[:10])))

    # Refuse a register whose new cell takes the other clock edge, since reconnecting its pins cannot make that
    other_edge = ["%s (%s, %s in the layout)" % (key, new.masters[name], old.masters[old.registers[key]])
                  for key, name in sorted(new.registers.items())
                  if clock_kind(new.masters[name]) != clock_kind(old.masters[old.registers[key]])]
    if other_edge:
        print("FAIL registers whose cell changes its clock edge: %s" % " ".join(other_edge[:10]))
        return 1

    # Index the old netlist's nets by their simulated values
    old_nets = defaultdict(list)
    for net in old.driver:
        old_nets[old.value(net)].append(net)
    for port in old.ports:
        for net in [n for n in old.values if old.port_of(n) == port]:
            old_nets[old.values[net]].append(net)

    # Reuse a net of the layout only where its cone reads no register or port that the new net does not
    def counterpart(net):
        support = new.support(net)
        for candidate in old_nets.get(new.value(net), []):
            if old.support(candidate) <= support:
                return candidate
        return None

    # Find the register pins whose function changed
    changed = []
    outside = 0
    for key in sorted(new.registers):
        new_name = new.registers[key]
        old_name = old.registers[key]
        for pin, net in sorted(new.pins[new_name].items()):
            if pin in new.outputs[new_name]:
                continue
            old_net = old.pins[old_name].get(pin)
            if old_net is not None and old.values_of(old_net) == new.values_of(net):
                continue
            if not key.startswith(args.scope):
                outside += 1
                print("FAIL %s/%s changed outside %s" % (key, pin, args.scope))
                continue
            changed.append((key, old_name, new_name, pin, net))
    if outside:
        return 1
    print("%d register pins changed" % len(changed))

    # Copy each changed pin's cone down to nets that the layout already has
    added = {}
    nets = {}
    edits = []

    def reference(net, register, pin):
        if net in nets:
            return nets[net]
        port = new.port_of(net)
        if port in CLOCK_PORTS and pin == "CLK":
            nets[net] = "pin %s CLK" % register
        elif counterpart(net) is not None:
            old_net = counterpart(net)
            if old_net in old.driver:
                name, driver_pin = old.driver[old_net]
                nets[net] = "pin %s %s" % (name, driver_pin)
            else:
                nets[net] = "port %s" % old_net
        elif net in new.driver and not new.is_leaf_driver(new.driver[net][0]):
            name, driver_pin = new.driver[net]
            cell = "%s%d" % (args.prefix, len(added) + 1)
            added[name] = cell
            nets[net] = "net %s_net" % cell
            edits.append("cell %s %s" % (cell, new.masters[name]))
            edits.append("connect %s %s %s" % (cell, driver_pin, nets[net]))
            for input_pin, input_net in new.inputs(name):
                edits.append("connect %s %s %s" % (cell, input_pin, reference(input_net, register, pin)))
        else:
            print("FAIL net %s of the new netlist has no counterpart in the layout" % net)
            sys.exit(1)
        return nets[net]

    for key, old_name, new_name, pin, net in changed:
        source = reference(net, old_name, pin)
        edits.append("reconnect %s %s %s" % (old_name, pin, source))
        print("  %s/%s from %s" % (key, pin, source))

    # Give the new netlist's registers the layout's names where synthesis named them after their edge
    if args.renamed:
        with open(args.new) as source:
            text = source.read()
        renamed = 0
        for key, new_name in sorted(new.registers.items()):
            old_name = old.registers[key]
            if new_name.lstrip("\\").rstrip() != old_name.lstrip("\\").rstrip():
                pattern = "\\%s " % new_name.lstrip("\\").rstrip()
                if text.count(pattern) != 1:
                    print("FAIL register %s is named %d times in the new netlist" % (new_name, text.count(pattern)))
                    return 1
                text = text.replace(pattern, "\\%s " % old_name.lstrip("\\").rstrip())
                print("  %s takes the layout's name %s" % (new_name.lstrip("\\").rstrip(), old_name.lstrip("\\").rstrip()))
                renamed += 1
        with open(args.renamed, "w") as target:
            target.write(text)
        print("%d registers renamed in %s" % (renamed, args.renamed))

    with open(args.patch, "w") as patch:
        for edit in edits:
            patch.write(edit + "\n")
    print("Patch of %d cells and %d register pins written to %s" % (len(added), len(changed), args.patch))
    for name, cell in added.items():
        print("  %s %s (%s in the new netlist)" % (cell, new.masters[name], name))
    print("ECO CELLS %d" % len(added))
    return 0


if __name__ == "__main__":
    sys.exit(main())
