# inter_pred

`inter_pred` is the multi-hypothesis inter-prediction unit of an 8K60 video decoder. It takes coding-unit commands and reconstructed templates, fetches reference windows over an AXI4 read master, refines extra hypotheses by template matching, interpolates each hypothesis with an 8-tap separable filter, blends the hypotheses in sequence, applies overlapped-block blending at the top and left boundaries, and returns 10-bit luma and chroma prediction. It also carries the loop filter's 512-bit write-back across the chip in two register stages. The block is flat, in ASAP7 at 1.1 GHz, with twelve SRAM macros, full scan, March memory BIST and an IEEE 1149.1 TAP. Six copies sit on the chip.

<img src="runs/images/final.png" width="420" alt="Routed layout: reference macro row at the north, accumulation pair at the south-east">

The design is **not signed off**. The RTL is frozen and the full-size layout is routed to GDS. The sign-off command gives SIGNOFF PASS on the routed layout of commit 086b7e9, but one of the project's own checks, the global route of the north band, misses by one track (see Open).

## Targets

Figures come from the whole sign-off run of commit 086b7e9 (`make signoff` from an empty build folder, [run record](runs/04_rtl_freeze.rst)) unless a row says otherwise. Slack is sign-off's, with extracted parasitics and 5% derates. Every figure that rests on the fakeram macros' typical-only timing and power views is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 909 ps in func, capture, bist | WNS +35.2 ps in all three, TNS 0 | sign-off `slack` |
| Hold at FF (and SS, TT) | no violation, every mode | +7.2 ps at FF, +12.1 ps at SS (worst mode) | sign-off `slack` |
| APB and TCK | 200 MHz and 50 MHz, asynchronous | met; every crossing has a listed scheme | sign-off `slack`, `crossings` |
| Scan shift | 100 MHz | setup +4.0 ns, hold met | sign-off `slack` |
| Throughput of a 16x16 CU | cu_cycles x columns at most 3,200 | 671 x 4 = 2,684 | sign-off `goals` |
| 8K60 stream | 849 cycles a CU with window fill | 1,409, missed | bench `+test=workload` |
| Cells | about 50,000 (ceiling 100,000) | 46,852 synthesized, 55,753 routed with 4,497 hold buffers | sign-off `size`, `placement` |
| SLVT share | at most 35% of cells | 6.9% of the routed cells | `scripts/slvt_share.py` |
| Utilization | 52%, fixed at RTL freeze | 52.0% after the clock tree, 52.3% routed | `make check-floorplan-cts`, sign-off |
| Outline | 1.5:1 | die 236.52 x 157.68 um, core 230.04 x 153.36 um | frozen at RTL freeze |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7, no router violation | sign-off `routing` |
| Global route of the north band | no overflow (design review R8) | 1 track over in one gcell, missed | `scripts/check_congestion.py` |
| Static IR drop | under 2.4% at workload power (3% at 1.25 times) | 1.31% on VDD, 1.80% on VSS (12.6 mV) | sign-off `ir`, estimate |
| Power at the sustained workload | no limit; the grid is planned for 90 to 100 mW | 81.1 mW at TT, 59.6 mW of it in the macros | sign-off `power`, estimate |
| Scan | 16 chains within one flop, lockup latches | 14 chains of 750 and 2 of 749 flops, 2 DLLx1 lockup latches; shift simulation of the routed netlist passes | `make check-floorplan-routed`, `make shift-sim` |
| Memory BIST | March on all twelve macros through the TAP, passing on the routed netlist | passes on the routed netlist | `make bist-sim` |
| Clock skew at port registers | within the tree's 30 ps skew bound | -21.0 to +21.3 ps from the mean (clk, SS); insertion 222 ps | `make clock-report` |
| DRC, LVS | no class of error beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 99.88% and 99.86% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | sign-off `mutants` |

## What is closed and what is open

Closed at this commit:

- The specification, the interface and register maps, and the design review table (`doc/`).
- The bit-exact reference model and its generated cases (`model/`, `tests/cases/`).
- Every unit and all twelve macros in the RTL at full size, with `COLUMNS` set to 4. The RTL is frozen; coverage runs in CI.
- The self-checking testbench: all twelve runs pass on the RTL and on the synthesized and routed netlists.
- The full layout flow: synthesis, floorplan, power grid to M9, scan swap, placement, scan stitching in placement order, clock trees with the macros hung ahead of the register leaves, repair at SS and FF in all four modes, global and detailed routing, fill, final views and the GDS merge.
- The whole sign-off run on the routed layout (SIGNOFF PASS from the command, 28 checks), and the project's own checks: SLVT share, floorplan and chains, skew at the port registers, and the shift, BIST and four-state reset simulations of the routed netlist. Each own check is seen to fail on a bad input.

Open (each stands in `signoff/pending`):

- `band_congestion`: the global route leaves one gcell edge in the north band 1 track over the router's adjusted capacity (8 nets on 7 tracks over macro a3, one of them a write-back link bit). Detailed routing ends with no violations. Three fixes took the band from about 260 tracks over to this one (design review R8, [run record](runs/03_clock_tree_and_routing.rst)).
- `stream_cycles`: a stream of CUs whose windows are all fetched over AXI takes 1,409 cycles a CU against 849, because a full four-hypothesis CU with both boundary areas needs 788 to 1,059 AXI beats (design review R11). The 800 cycles from resident windows are met.

Not done yet: the hand-off timing views are written by `make views` but not checked against the layout, and no ECO has been asked for.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, `signoff run signoff/inter_pred.toml --only lock,design,bench,coverage,mutants`, synthesis, placement and stitching, the floorplan check (and its failure on a bad layout), the shift and BIST simulations of the stitched netlist (and their failures on a cut chain and a stuck macro bit), the four-state reset check, the SLVT share, early sign-off on the placed DEF and equivalence of the placed netlist with the RTL, and ends with a count of passed and failed checks.

The whole sign-off, outside CI, is:

    make signoff

It rebuilds the layout from the committed files (about 7 minutes on 8 cores), runs the project's own checks on it and then `signoff run signoff/inter_pred.toml --record` (about 45 minutes), and prints one line for each check. Only SIGNOFF PASS from the command, with every own check passing, signs the design off.

Other targets: `make synth`, `make floorplan`, `make place`, `make stitch`, `make cts`, `make route`, `make final`, `make timing-final`, `make clock-report`, `make shift-sim`, `make bist-sim`, `make reset-sim`, `make views`, `make pictures`, `make pictures-routed`, `make early`, `make equiv-placed`. Each layout stage saves a database and a DEF under `build/layout/` and runs again when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. The flow also uses OpenROAD (pictures), Verilator, Python 3 and KLayout's Python module (GDS merge). The synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs are described in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, datapath, units, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench and macro simulation models |
| `model/` | reference model and case generator |
| `tests/` | generated test cases, and the reset, shift and BIST benches of the gate-level checks |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, final view and report scripts |
| `scripts/` | the project's own checks, the GDS merge and the CI and sign-off drivers |
| `signoff/` | sign-off configuration, the locked limits, the bump points and the open items |
| `runs/` | table of runs, their records and the sign-off figures |
| `tools/` | tool command lines, synthesis script, equivalence job |
