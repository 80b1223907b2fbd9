#!/usr/bin/env python3
# Scan definition of the block

import argparse
import re
import sys
from pathlib import Path

from chains import SCAN_FLOP, LOCKUP, ChainError, read_netlist, read_record

FLOP_PINS = ("SI", "QN")
LATCH_PINS = ("D", "Q")


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def plain_name(name):
    return re.sub(r"\\([\[\]])", r"\1", name)


def write(arguments):
    text, cells = read_netlist(arguments.netlist)
    chains = read_record(arguments.record)

    # List each chain's elements in shift order
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {arguments.design} ;", "",
             f"SCANCHAINS {len(chains)} ;"]
    flops = latches = 0
    for index, chain in enumerate(chains):
        lines.append(f"  - chain_{index}")
        lines.append(f"    + START PIN scan_in[{index}]")
        lines.append("    + ORDERED")
        for row in chain:
            name = row["instance"]
            master = cells.get(name)
            if master is None:
                raise ChainError(f"{name} of chain {index} is not in {arguments.netlist}")
            if SCAN_FLOP.match(master):
                pins = FLOP_PINS
                flops += 1
            elif LOCKUP.match(master):
                pins = LATCH_PINS
                latches += 1
            else:
                raise ChainError(f"{name} of chain {index} is a {master}, neither a scan flop nor a lockup latch")
            lines.append(f"      {def_name(name)} ( IN {pins[0]} ) ( OUT {pins[1]} )")
        lines.append(f"    + STOP PIN scan_out[{index}] ;")
    lines += ["END SCANCHAINS", "", "END DESIGN", ""]
    Path(arguments.output).write_text("\n".join(lines))
    print(f"Wrote {arguments.output}: {len(chains)} chains, {flops} flops, {latches} lockup latches")
    return 0


def read_scandef(path):
    # Read the chains in order, with each element's input and output pin
    text = Path(path).read_text()
    section = re.search(r"^SCANCHAINS (\d+) ;(.*?)^END SCANCHAINS", text, re.M | re.S)
    if section is None:
        raise ChainError(f"{path} has no SCANCHAINS section")
    chains = []
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        start = re.search(r"\+ START PIN (\S+)", statement)
        stop = re.search(r"\+ STOP PIN (\S+)", statement)
        ordered = re.search(r"\+ ORDERED(.*?)(?=\+ STOP|\Z)", statement, re.S)
        if not (start and stop and ordered):
            raise ChainError(f"{path} has a chain without START, ORDERED and STOP")
        elements = [(plain_name(name), pin_in, pin_out) for name, pin_in, pin_out in
                    re.findall(r"(\S+) \( IN (\w+) \) \( OUT (\w+) \)", ordered.group(1))]
        if not elements:
            raise ChainError(f"{path} has a chain with no element")
        chains.append((start.group(1), stop.group(1), elements))
    if len(chains) != int(section.group(1)):
        raise ChainError(f"{path} declares {section.group(1)} chains and lists {len(chains)}")
    return chains


def escaped(name):
    return f"\\{name} "


def monitor(arguments):
    chains = read_scandef(arguments.scandef)

    # Write the testbench's lengths
    # Every scan flop passes its bit on from QN and the latches pass it unchanged, so a chain inverts
    # when its flop count is odd.
    with open(arguments.expectations, "w") as handle:
        handle.write("// One word a chain: bit 16 set where the chain inverts, bits 15:0 its flops\n")
        for index, (start, stop, elements) in enumerate(chains):
            length = sum(1 for name, pin_in, pin_out in elements if pin_out == "QN")
            handle.write(f"{(length % 2) << 16 | length:05x}  // chain {index}\n")

    # Watch every link of every chain while the bench shifts
    # The values before a shift are taken in the low phase after scan_in has changed, and those after
    # it early in the high phase, while the lockup latches still hold. A flop must then hold the inverse of what its predecessor held before,
    # a latch must pass its predecessor through, and scan_out must follow the last element.
    bench = arguments.bench
    lines = ["// Scan order monitor, written by scripts/scandef.py", "", "`timescale 1ns/1ps", "",
             f"module {arguments.top};", "", f"  {bench} bench ();", ""]
    for index, (start, stop, elements) in enumerate(chains):
        count = len(elements)
        lines.append(f"  // Chain {index}: {start} to {stop}, {count} elements")
        lines.append(f"  wire [{count}:0] chain_{index};")
        mask = sum(1 << position for position, (name, pin_in, pin_out) in enumerate(elements, 1) if pin_out == "Q")
        lines.append(f"  localparam bit [{count}:0] LATCH_{index} = {count + 1}'h{mask:x};")
        lines.append(f"  logic [{count}:0] before_{index};")
        lines.append(f"  assign chain_{index}[0] = bench.{start};")
        for position, (name, pin_in, pin_out) in enumerate(elements, 1):
            lines.append(f"  assign chain_{index}[{position}] = bench.dut.{escaped(name)}.{pin_out};")
        lines.append("")
    lines += ["  int links [" + str(len(chains)) + "];",
              "  int wrong [" + str(len(chains)) + "];",
              "  int first_wrong [" + str(len(chains)) + "];",
              "  bit ready = 0;", ""]
    lines.append("  // Compare each shift with the chain order")
    lines.append("  always @(posedge bench.clock) begin")
    lines.append("    #1;")
    lines.append("    if (ready) begin")
    for index, (start, stop, elements) in enumerate(chains):
        count = len(elements)
        lines.append(f"      for (int position = 1; position <= {count}; position++) begin")
        lines.append(f"        if (!$isunknown(before_{index}[position - 1])) begin")
        lines.append(f"          links[{index}]++;")
        lines.append(f"          if (chain_{index}[position] !== (LATCH_{index}[position] ? before_{index}[position - 1] "
                     f": ~before_{index}[position - 1])) begin")
        lines.append(f"            if (wrong[{index}] == 0) first_wrong[{index}] = position;")
        lines.append(f"            wrong[{index}]++;")
        lines.append("          end")
        lines.append("        end")
        lines.append("      end")
        lines.append(f"      if (!$isunknown(chain_{index}[{count}]) && bench.{stop} !== chain_{index}[{count}]) begin")
        lines.append(f"        wrong[{index}]++;")
        lines.append("      end")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  // Take the values ahead of each shift")
    lines.append("  always @(negedge bench.clock) begin")
    lines.append("    #4;")
    for index in range(len(chains)):
        lines.append(f"    before_{index} = chain_{index};")
    lines.append("    ready = 1;")
    lines.append("  end")
    lines.append("")
    lines.append("  // Judge each chain")
    lines.append("  final begin")
    lines.append("    int failed = 0;")
    for index, (start, stop, elements) in enumerate(chains):
        count = len(elements)
        lines.append(f"    if (wrong[{index}] != 0 || links[{index}] < {16 * count}) begin")
        lines.append("      failed++;")
        lines.append(f"      $display(\"ORDER FAIL chain {index}: %0d of %0d links wrong, first at element %0d\", "
                     f"wrong[{index}], links[{index}], first_wrong[{index}]);")
        lines.append("    end else begin")
        lines.append(f"      $display(\"ORDER PASS chain {index}: {count} elements, %0d links seen\", links[{index}]);")
        lines.append("    end")
    lines.append("    if (failed == 0) $display(\"SCANDEF PASS\");")
    lines.append("    else $display(\"SCANDEF FAIL: %0d of %0d chains out of order\", failed, " + str(len(chains)) + ");")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"Wrote {arguments.output} and {arguments.expectations}: {len(chains)} chains, "
          f"{sum(len(elements) for start, stop, elements in chains)} elements")
    return 0


def swap(arguments):
    # Swap two neighbouring flops of one chain
    lines = Path(arguments.scandef).read_text().splitlines()
    chain = lines.index(f"  - chain_{arguments.chain}")
    first = chain + 2 + arguments.position
    if not all("( IN SI )" in lines[index] for index in (first, first + 1)):
        raise ChainError(f"elements {arguments.position} and {arguments.position + 1} of chain "
                         f"{arguments.chain} are not two flops")
    lines[first], lines[first + 1] = lines[first + 1], lines[first]
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"Wrote {arguments.output}: elements {arguments.position} and {arguments.position + 1} of chain "
          f"{arguments.chain} swapped")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write and check the block's scan definition.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write", help="write the SCANDEF from the stitched chains")
    command.add_argument("netlist", help="routed netlist")
    command.add_argument("record", help="chain record of the stitching step")
    command.add_argument("output")
    command.add_argument("--design", default="inter_pred")
    command.set_defaults(run=write)
    command = commands.add_parser("monitor", help="write a monitor of the chain order for the shift testbench")
    command.add_argument("scandef")
    command.add_argument("output")
    command.add_argument("expectations", help="chain lengths for the shift testbench")
    command.add_argument("--bench", default="shift_tb")
    command.add_argument("--top", default="scan_order_tb")
    command.set_defaults(run=monitor)
    command = commands.add_parser("swap", help="write a copy with two flops of one chain swapped")
    command.add_argument("scandef")
    command.add_argument("output")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--position", type=int, required=True, help="element of the chain, from 1 at scan_in")
    command.set_defaults(run=swap)
    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (ChainError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL the scan definition could not be used: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
