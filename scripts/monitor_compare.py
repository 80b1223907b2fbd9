#!/usr/bin/env python3
# Window-access monitor against the locked testbench

import argparse
import hashlib
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHANGED = ("tb/inter_pred_tb.sv", "tb/models/fakeram_256x64.sv")
WRAPPER = "rtl/sram_256x64.sv"
SOURCE_LINE = re.compile(r"\.s?v:\d+")
ACCESSES = re.compile(r"macro accesses: (\d+) window read phases within their bound, (\d+) of them at it")
CLK_CYCLES = re.compile(r"run of (\d+) clk cycles")

# Request select of the wrapper, which the fault copies widen
CE_SELECT = "  assign ce_d   = bist_q.sel ? (bist_q.ce & in_range) : ce;\n"
MACRO_CLOCK = "  fakeram_256x64 u_macro (\n    .clk     (clk),\n"
GATED_CLOCK = """  logic macro_clk;

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (ce_q),
    .test_enable (1'b0),
    .gclk        (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
"""

# Count of each reference macro's clock edges, bound into the changed testbench
EDGE_REPORT = """module edge_report;
  final begin
    string path;
    string line;
    line = "";
    for (int slot = 0; slot < fakeram_256x64_pins::instances && slot < fakeram_256x64_pins::MOST; slot++) begin
      path = fakeram_256x64_pins::path[slot];
      for (int i = 0; i + 9 <= path.len(); i++)
        if (path.substr(i, i + 6) == "u_bank_")
          line = {line, $sformatf(" %s %0d", path.substr(i + 7, i + 8), fakeram_256x64_pins::edges[slot])};
    end
    $display("EDGES clk %0d%s", inter_pred_tb.cycle, line);
  end
endmodule

bind inter_pred_tb edge_report u_edge_report ();
"""

MODEL_FAULT = "+test=workload +fault_macro=u_bank_a1 +fault_addr=24 +fault_bit=9 +fault_value=1"


class CompareError(Exception):
    pass


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise CompareError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def edit(text, old, new, what):
    if text.count(old) != 1:
        raise CompareError(f"{WRAPPER} has no single {what} to change")
    return text.replace(old, new)


def summary(log):
    # Verdict, error, figures, access count and the bench's own lines of one run
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    errors = [line for line in lines if line.startswith("ERROR at ")]
    figures = [line for line in lines if line.startswith("FIGURE ")]
    accesses = [match.groups() for match in map(ACCESSES.search, lines) if match]
    cycles = [match.group(1) for match in map(CLK_CYCLES.search, lines) if match]
    edges = [line for line in lines if line.startswith("EDGES ")]
    return {
        "verdict": verdicts[-1] if verdicts else "no verdict",
        "error": errors[0][len("ERROR at "):] if errors else "",
        "figures": figures,
        "accesses": "/".join(accesses[-1]) if accesses else "-",
        "cycles": cycles[-1] if cycles else "-",
        "edges": edges,
        "bench": [line for line in lines if not SOURCE_LINE.search(line)],
    }


class Runner:
    def __init__(self, arguments, out):
        self.arguments = arguments
        self.out = out
        self.results = {}
        self.count = 0

    def run(self, design, bench, plusargs, sources, command):
        key = (design, bench, plusargs)
        log = self.out / "logs" / f"{len(self.results):03d}_{design}_{bench}.log"
        log.parent.mkdir(parents=True, exist_ok=True)
        start = time.monotonic()
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(command) + sources + shlex.split(plusargs),
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        seconds = time.monotonic() - start
        result = summary(log)
        result.update(status=status, seconds=seconds, log=str(log))
        if (status == 0) != (result["verdict"] == "BENCH PASS"):
            raise CompareError(f"{log}: exit status {status} with {result['verdict']}")
        self.results[key] = result
        print(f"  {design:16} {bench:8} {result['verdict']:11} {seconds:5.1f} s  {plusargs[:60]}", flush=True)
        return result


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def short(plusargs):
    words = [word for word in plusargs.replace("+", "").split() if not word.startswith("fault_")]
    return " ".join(words) + (" with faults" if "fault_" in plusargs else "")


def main():
    parser = argparse.ArgumentParser(description="Run the locked and the changed testbench side by side.")
    parser.add_argument("--locked", required=True, help="commit whose testbench and 256x64 model are locked")
    parser.add_argument("--out", required=True, type=Path, help="work folder")
    parser.add_argument("--record", required=True, type=Path, help="comparison to write")
    parser.add_argument("--rtl-command", required=True, help="simulation command for RTL, without sources")
    parser.add_argument("--netlist-command", required=True, help="simulation command for the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--changed-bench", default=CHANGED[0], help="testbench to run as the changed one")
    arguments = parser.parse_args()
    out = arguments.out
    failures = []

    # Take the locked files, and see the rest of tb/ as it was locked
    print(f"Locked testbench from {arguments.locked}")
    locked_commit = git("rev-parse", "--short", arguments.locked).strip()
    others = git("diff", "--name-only", arguments.locked, "--", "tb").split()
    others += git("ls-files", "--others", "--exclude-standard", "tb").split()
    others = [name for name in others if name not in CHANGED]
    if others:
        raise CompareError(f"tb/ differs from {locked_commit} beyond the monitor's files: {' '.join(others)}")
    rtl_changed = git("diff", "--name-only", arguments.locked, "--", "rtl").split()
    locked = out / "locked"
    locked.mkdir(parents=True, exist_ok=True)
    for name in CHANGED:
        (locked / Path(name).name).write_text(git("show", f"{arguments.locked}:{name}"))
    models = sorted(str(path) for path in Path("tb/models").glob("*.sv") if path.name != "fakeram_256x64.sv")
    benches = {
        "locked": models + [str(locked / "fakeram_256x64.sv"), "tb/axi_memory.sv", str(locked / "inter_pred_tb.sv")],
        "changed": models + ["tb/models/fakeram_256x64.sv", "tb/axi_memory.sv", arguments.changed_bench],
    }

    # Write the copies of the wrapper
    wrapper = Path(WRAPPER).read_text()
    copies = {
        "idle_reads": edit(wrapper, CE_SELECT, CE_SELECT.replace(": ce;", ": ce | ~we;"), "request select"),
        "unmasked_writes": edit(wrapper, CE_SELECT, CE_SELECT.replace(": ce;", ": ce | we;"), "request select"),
        "gated": edit(wrapper, MACRO_CLOCK, GATED_CLOCK, "macro clock"),
    }
    designs = {"rtl": arguments.rtl}
    for name, text in copies.items():
        (out / name).mkdir(exist_ok=True)
        (out / name / "sram_256x64.sv").write_text(text)
        designs[name] = [str(out / name / "sram_256x64.sv") if path == WRAPPER else path for path in arguments.rtl]
    (out / "edge_report.sv").write_text(EDGE_REPORT)

    runs = json.loads(Path("design.json").read_text())["bench"]["plusargs"]
    runner = Runner(arguments, out)
    started = time.monotonic()

    # Run every sign-off run on the RTL and the netlist with both benches
    for design, command, sources in (("rtl", arguments.rtl_command, designs["rtl"]),
                                     ("netlist", arguments.netlist_command, [arguments.netlist])):
        print(f"Sign-off runs on the {design}")
        for plusargs in runs:
            for bench in ("locked", "changed"):
                runner.run(design, bench, plusargs, sources + benches[bench], command)

    # Run the fault cases
    print("Fault cases on the RTL")
    faults = [("rtl", MODEL_FAULT), ("idle_reads", "+test=workload"), ("unmasked_writes", "+test=workload")]
    for design, plusargs in faults:
        for bench in ("locked", "changed"):
            runner.run(design, bench, plusargs, designs[design] + benches[bench], arguments.rtl_command)

    # Run the gated copy, and count the macros' clock edges with and without the gate
    print("Sign-off runs on the copy with gated macro clocks")
    for plusargs in runs:
        for bench in ("locked", "changed"):
            runner.run("gated", bench, plusargs, designs["gated"] + benches[bench], arguments.rtl_command)
    for design in ("rtl", "gated"):
        runner.run(f"{design}_edges", "changed", "+test=workload",
                   designs[design] + benches["changed"] + [str(out / "edge_report.sv")], arguments.rtl_command)
    total = time.monotonic() - started
    results = runner.results

    # Hold the changed bench to the locked one
    for design in ("rtl", "netlist"):
        for plusargs in runs:
            old = results[(design, "locked", plusargs)]
            new = results[(design, "changed", plusargs)]
            if new["verdict"] != "BENCH PASS" or old["verdict"] != "BENCH PASS":
                failures.append(f"{design} {plusargs}: locked {old['verdict']}, changed {new['verdict']}")
            if old["bench"] != new["bench"]:
                failures.append(f"{design} {plusargs}: the benches print different lines")
    for design, plusargs in faults:
        old = results[(design, "locked", plusargs)]
        new = results[(design, "changed", plusargs)]
        if old["verdict"] != "BENCH FAIL" or new["verdict"] != "BENCH FAIL" or old["error"] != new["error"]:
            failures.append(f"fault {design} {plusargs}: locked {old['verdict']} '{old['error']}', "
                            f"changed {new['verdict']} '{new['error']}'")
    for plusargs in runs:
        reference = results[("rtl", "changed", plusargs)]
        old = results[("gated", "locked", plusargs)]
        new = results[("gated", "changed", plusargs)]
        if new["verdict"] != "BENCH PASS" or new["figures"] != reference["figures"] \
                or new["accesses"] != reference["accesses"] or new["cycles"] != reference["cycles"]:
            failures.append(f"gated {plusargs}: the changed bench gives {new['verdict']} or other figures")
        if reference["accesses"] != "-" and old["verdict"] != "BENCH FAIL":
            failures.append(f"gated {plusargs}: the locked bench passed a gated macro clock")
    edges = {design: results[(f"{design}_edges", "changed", "+test=workload")]["edges"] for design in ("rtl", "gated")}
    if any(len(lines) != 1 for lines in edges.values()):
        failures.append("the edge report printed no count")
    else:
        ungated = edges["rtl"][0].split()
        gated = edges["gated"][0].split()
        ungated_counts = dict(zip(ungated[3::2], map(int, ungated[4::2])))
        gated_counts = dict(zip(gated[3::2], map(int, gated[4::2])))
        if len(ungated_counts) != 8 or gated_counts.keys() != ungated_counts.keys() \
                or any(abs(count - int(ungated[2])) > 1 for count in ungated_counts.values()) \
                or any(gated_counts[name] >= ungated_counts[name] for name in gated_counts):
            failures.append(f"the macros' clock edges are not as expected: {edges['rtl'][0]}, {edges['gated'][0]}")

    # Write the record
    digests = {name: hashlib.sha256(Path(name).read_bytes()).hexdigest()[:16]
               for name in (arguments.changed_bench, CHANGED[1])}
    head = git("rev-parse", "--short", "HEAD").strip()
    text = [
        "Window-access monitor: locked and changed testbench",
        "",
        "Written by make monitor-compare (scripts/monitor_compare.py), which fails unless every check below holds.",
        "Do not edit it by hand. make monitor-compare-fault runs the locked tb/inter_pred_tb.sv in place of the",
        "changed one and must fail on the copy with gated macro clocks.",
        "",
        f"The locked testbench is tb/inter_pred_tb.sv and tb/models/fakeram_256x64.sv of commit {locked_commit}",
        "(release 2.0). The changed one is the working tree's, with these contents (sha256, first 16 digits):",
        "",
    ]
    text += [f"  {name}  {digest}" for name, digest in digests.items()]
    text += [
        "",
        f"Every other file of tb/ equals commit {locked_commit}'s. The RTL is that of commit {head}, which "
        + (f"equals release 2.0's (rtl/ as in {locked_commit})." if not rtl_changed
           else f"differs from release 2.0's in {' '.join(rtl_changed)}."),
        f"The netlist is {arguments.netlist}, synthesized from that RTL. Each run is one simulation of the",
        "testbench through GATE_SIM_CMD of the make include, with SIM_THREADS=2, the RTL in design.json's order",
        "(the netlist with the kit's cell models), the other macro models, tb/axi_memory.sv and the testbench,",
        "and the plusargs of design.json's bench, in the order that the sign-off bench runs them.",
        "test=bist_faults takes the four macro faults that design.json gives it.",
        "",
        "Verdicts, figures and access counts",
        "",
        "Accesses are the two numbers of the line 'macro accesses: N window read phases within their bound,",
        "M of them at it', given as N/M, and '-' where the run does not check the accesses. 'Lines' says",
        "whether the two runs print the same lines apart from the simulator's own messages, which name the",
        "source files. Figures gives the values of the FIGURE lines in order (cu_cycles, columns,",
        "stream_cycles), and Cycles the clk cycles of the run.",
        "",
    ]
    for design in ("rtl", "netlist"):
        rows = []
        for plusargs in runs:
            old = results[(design, "locked", plusargs)]
            new = results[(design, "changed", plusargs)]
            rows.append([short(plusargs), old["verdict"][6:], new["verdict"][6:],
                         " ".join(line.split()[2] for line in old["figures"]) or "-",
                         " ".join(line.split()[2] for line in new["figures"]) or "-",
                         old["accesses"], new["accesses"], old["cycles"], new["cycles"],
                         "same" if old["bench"] == new["bench"] else "differ",
                         f"{old['seconds']:.1f}", f"{new['seconds']:.1f}"])
        text.append("RTL" if design == "rtl" else "Synthesized netlist")
        text.append("")
        text += table(rows, ["Run", "Locked", "Changed", "Figures", "Figures", "Accesses", "Accesses",
                             "Cycles", "Cycles", "Lines", "Locked s", "Changed s"])
        text.append("")
    workload = [(results[("rtl", "locked", "+test=workload")], "locked"),
                (results[("rtl", "changed", "+test=workload")], "changed")]
    text += ["Lines of test=workload on the RTL", ""]
    for result, bench in workload:
        for line in result["bench"]:
            if line.startswith(("FIGURE", "BENCH")) or "macro accesses" in line:
                text.append(f"  {bench:8} {line.strip()}")
    text += [
        "",
        "Fault cases",
        "",
        "Each must fail in both benches with the same first error. The model fault holds bit 9 of word 24 of",
        "reference macro 1 at 1 in the workload. The two copies of rtl/sram_256x64.sv widen the request select",
        "of every reference macro, so that a macro reads at idle cycles whose we is 0 (idle_reads) or writes",
        "whenever we is 1, also where the fill's mask leaves it out (unmasked_writes). These two leave the",
        "prediction as it is until the monitor stops the run.",
        "",
    ]
    rows = []
    for design, plusargs in faults:
        for bench in ("locked", "changed"):
            result = results[(design, bench, plusargs)]
            name = "model fault, workload" if design == "rtl" else f"{design}, workload"
            rows.append([name, bench, result["verdict"][6:], result["error"], f"{result['seconds']:.1f}"])
    text += table(rows, ["Case", "Bench", "Verdict", "First error (ns: message)", "Seconds"])
    text += [
        "",
        "Gated macro clocks",
        "",
        "A copy of rtl/sram_256x64.sv clocks its macro through clock_gate, enabled by ce_q, so the macro's",
        "clock rises only at the edges that take a request and its pins in the model hold the last access",
        "through idle cycles. The changed bench must pass every run with the figures, accesses and clk",
        "cycles of the RTL's run. The locked bench must fail every run that checks the accesses. The edge",
        "counts of test=workload give the clk cycles of the run and then each reference macro's clock edges,",
        "from the changed bench with a module bound into it that prints the edge counts at the end.",
        "",
    ]
    rows = []
    for plusargs in runs:
        old = results[("gated", "locked", plusargs)]
        new = results[("gated", "changed", plusargs)]
        reference = results[("rtl", "changed", plusargs)]
        same = new["figures"] == reference["figures"] and new["accesses"] == reference["accesses"] \
            and new["cycles"] == reference["cycles"]
        rows.append([short(plusargs), old["verdict"][6:], old["error"] or "-", new["verdict"][6:],
                     new["accesses"], "same" if same else "differ"])
    text += table(rows, ["Run", "Locked", "Locked's first error (ns: message)", "Changed", "Accesses",
                         "As on the RTL"])
    text += ["", "Edge counts of test=workload", ""]
    text += [f"  {design:6} {edges[design][0] if edges[design] else 'none'}" for design in ("rtl", "gated")]
    text += [
        "",
        "Result",
        "",
        f"{len(results)} runs in {total:.0f} s.",
    ]
    text += [f"FAIL {failure}" for failure in failures] or ["MONITOR COMPARISON PASS"]
    arguments.record.parent.mkdir(parents=True, exist_ok=True)
    arguments.record.write_text("\n".join(text) + "\n")
    print(f"Wrote {arguments.record}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("MONITOR COMPARISON FAIL" if failures else "MONITOR COMPARISON PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CompareError as error:
        print(f"FAIL {error}")
        print("MONITOR COMPARISON FAIL")
        sys.exit(1)
