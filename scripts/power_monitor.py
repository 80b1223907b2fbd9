#!/usr/bin/env python3
# Register load monitor

import argparse
import sys

TOP = "inter_pred_tb"
DUT = TOP + ".dut"
REQUESTS = ("we_q", "addr_q", "wd_q")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("registers", help="RTL register paths below the design, one a line, flop count after a tab")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    registers = [line.split("\t")[0] for line in open(args.registers) if line.strip()]
    if not registers:
        sys.exit(f"no registers in {args.registers}")

    # Find each SRAM wrapper by its request register
    wrappers = [path[:-len(".ce_q")] for path in registers if path.endswith(".ce_q")]
    if not wrappers:
        sys.exit(f"no wrapper's ce_q in {args.registers}")
    requests = []
    for wrapper_index, wrapper in enumerate(wrappers):
        for name in REQUESTS:
            path = f"{wrapper}.{name}"
            if path not in registers:
                sys.exit(f"{path} is not on the ungated clock")
            requests.append((registers.index(path), wrapper_index))

    lines = [
        "// Register load monitor",
        "",
        "`timescale 1ns/1ps",
        "",
        "module power_monitor;",
        "",
        "  longint cycles = 0;",
        "  bit     started = 1'b0;",
        "",
    ]

    # Declare the counters
    for index, path in enumerate(registers):
        lines.append(f"  logic [$bits({DUT}.{path})-1:0] previous_{index};")
        lines.append(f"  logic [$bits({DUT}.{path})-1:0] current_{index};")
        lines.append(f"  longint loads_{index} = 0;")
    for index, _ in requests:
        lines.append(f"  longint idle_loads_{index} = 0;")
    for index, _ in enumerate(wrappers):
        lines.append(f"  logic   ce_d_previous_{index};")
        lines.append(f"  longint ce_q_{index} = 0;")
        lines.append(f"  longint ce_d_{index} = 0;")
    lines.append("")

    # Count at every rising edge of the core clock
    # Each sample is taken ahead of the edge's updates, so a register whose sample changed between two
    # edges loaded a new value at the first of them.
    lines.append(f"  always @(posedge {TOP}.clk) begin")
    for index, path in enumerate(registers):
        lines.append(f"    current_{index} = {{>>{{{DUT}.{path}}}}};")
    lines.append("    if (started) begin")
    lines.append("      cycles += 1;")
    for index, _ in enumerate(registers):
        lines.append(f"      loads_{index} += $countones(current_{index} ^ previous_{index});")
    for index, wrapper_index in requests:
        lines.append(f"      if (ce_d_previous_{wrapper_index} !== 1'b1)")
        lines.append(f"        idle_loads_{index} += $countones(current_{index} ^ previous_{index});")
    for index, wrapper in enumerate(wrappers):
        lines.append(f"      ce_q_{index} += ({DUT}.{wrapper}.ce_q === 1'b1);")
        lines.append(f"      ce_d_{index} += ({DUT}.{wrapper}.ce_d === 1'b1);")
    lines.append("    end")
    for index, _ in enumerate(registers):
        lines.append(f"    previous_{index} = current_{index};")
    for index, wrapper in enumerate(wrappers):
        lines.append(f"    ce_d_previous_{index} = {DUT}.{wrapper}.ce_d;")
    lines.append("    started = 1'b1;")
    lines.append("  end")
    lines.append("")

    # Print the counts
    lines.append("  final begin")
    lines.append('    $display("POWER MONITOR %0d cycles", cycles);')
    for index, wrapper in enumerate(wrappers):
        lines.append(f'    $display("MACRO {wrapper} %0d %0d %0d", ce_q_{index}, ce_d_{index}, cycles);')
    for index, path in enumerate(registers):
        lines.append(f'    $display("LOADS {path} %0d %0d %0d", $bits(current_{index}), loads_{index}, cycles);')
    for index, _ in requests:
        lines.append(f'    $display("IDLE LOADS {registers[index]} %0d", idle_loads_{index});')
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrote a monitor of {len(registers)} registers and {len(wrappers)} wrappers to {args.output}")


if __name__ == "__main__":
    main()
