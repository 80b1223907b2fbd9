# inter_pred

`inter_pred` is the multi-hypothesis inter-prediction unit of an 8K60 video decoder. It takes coding-unit commands and reconstructed templates, fetches reference windows over an AXI4 read master, refines extra hypotheses by template matching, interpolates each hypothesis with an 8-tap separable filter, blends the hypotheses in sequence, applies overlapped-block blending at the top and left boundaries, and returns 10-bit luma and chroma prediction. It also carries the loop filter's 512-bit write-back across the chip in two register stages. The block is flat, in ASAP7, with twelve SRAM macros, full scan, March memory BIST and an IEEE 1149.1 TAP. One layout serves two speed grades, 1.1 GHz and 1.2 GHz. Six copies sit on the chip.

<img src="runs/images/release_2_0_final.png" width="420" alt="Routed layout of release 2.0: reference macro row at the north, accumulation pair at the south-east">

Release 2.0 is commit 17139a2 ([release record](runs/17_release_2_0.rst), [closure record](runs/16_speed_grade_closure.rst)). It is a new layout of release 1.3's function in the same die, with release 1.3's pins, pin order, bumps and power grid, built and closed with the core clock at 0.833 ns. The TAP's falling-edge update, which release 1.3 made as an ECO, is in the RTL and testbench now. One `make signoff` from an empty build folder in a clean clone of that commit gives SIGNOFF PASS for `signoff/inter_pred.toml` (1.1 GHz) and `signoff/inter_pred_1200.toml` (1.2 GHz) on the same layout, with every own check passing, and in the same clone `signoff run --release` passes for both configurations.

Release 1.3 is commit fae26f1 ([release record](runs/15_release_1_3.rst)), release 1.2's layout with ECO 1. Built from its own checkout with an empty build folder, it gives its ECO layout's routed DEF and netlist byte for byte ([release record of 2.0](runs/17_release_2_0.rst)). Release 1.2 is commit 349c54c ([release record](runs/10_release_1_2.rst)), release 1.1 commit c04a5b7 ([record](runs/08_release_1_1.rst)) and release 1.0 commit 80d1168 ([record](runs/06_release_1_0.rst)). The head no longer rebuilds release 1.2's layout or the ECO 1 configuration.

## Targets

Figures come from the closing sign-off run of commit 17139a2, release 2.0 (`make signoff` in a clean clone, [release record](runs/17_release_2_0.rst)), at 1.2 GHz unless a row names the grade, and release 1.3's figures (commit fae26f1, at 1.1 GHz) are named where they differ. Slack is sign-off's, with extracted parasitics and 5% derates. Every figure that rests on the fakeram macros' typical-only timing and power views is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 833 ps (1.2 GHz) and 909 ps (1.1 GHz) in func, capture, bist | +28.7 ps at 833 ps and +74.0 ps at 909 ps, in all three modes, TNS 0 (release 1.3: +46.0 ps at 909 ps) | sign-off `slack`, both configurations |
| Hold at FF (and SS, TT) | no violation, every mode; +5 ps at FF | +6.8 ps at FF, +19.9 ps at SS, +13.2 ps at TT, the same at both grades (release 1.3: +7.4 ps at FF) | sign-off `slack` |
| APB and TCK | 200 MHz and 50 MHz, asynchronous | met; every crossing has a listed scheme | sign-off `slack`, `crossings` |
| Scan shift | 100 MHz | setup +3.74 ns, hold met | sign-off `slack` |
| Throughput of a 16x16 CU | cu_cycles x columns at most 3,200 | 671 x 4 = 2,684 | sign-off `goals` |
| 8K60 stream (reported, not a target) | 849 cycles a CU with window fill at 1.1 GHz, 926 at 1.2 GHz | 1,409. Only 22% of the fill overlaps the CU before, because no window is free before cycle 247 and one fill write a cycle paces the rest | bench `+test=workload`; `make stream-account` at 146cc56 |
| Cells | about 50,000 (ceiling 100,000) | 46,956 synthesized; 53,554 routed with 2,092 hold cells (157.9 um2); release 1.3: 53,286 and 1,456 (117 um2) | sign-off `size`, `placement`; `make hold-account` |
| SLVT share | at most 35% of cells | 11.7% of the routed cells (release 1.3: 8.8%) | `scripts/slvt_share.py` |
| Utilization | at most 52.5% after the tree, in the frozen outline | 51.7% after the clock tree, 51.7% routed | `make check-floorplan-cts`, sign-off `placement` |
| Outline and pins | die of release 1.3; its pins and pin order | die 236.52 x 157.68 um (37,294 um2); 1,578 LEF pins equal to release 1.3's | sign-off `goals`; `make check-views-pins` |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7, no router violation | sign-off `routing` |
| Global route | no overflow on the whole die | no gcell edge over capacity | `make check-congestion` |
| Static IR drop | under 2.4% at workload power (3% at 1.25 times) | at 1.2 GHz 1.43% on VDD and 1.90% on VSS (13.3 mV); at 1.1 GHz 1.32% and 1.78% (release 1.3: 1.37% and 1.78%) | sign-off `ir`, estimate |
| Power at the sustained workload | no limit; the grid is planned for 90 to 100 mW | 84.4 mW at 1.2 GHz and 79.4 mW at 1.1 GHz, at TT, 62.8 and 59.6 mW of it in the macros (release 1.3: 79.8 mW) | sign-off `power`, estimate |
| Scan | 16 chains within one flop, lockup latches | 14 chains of 750 and 2 of 749 flops, ordered by clock leaf after the tree, 2 DLLx1 lockup latches; 25 hold cells on scan links; shift simulation of the routed netlist passes | `make check-floorplan-routed`, `make shift-sim` |
| Memory BIST | March on all twelve macros through the TAP, passing on the routed netlist | passes on the routed netlist | `make bist-sim` |
| Clock skew at port registers | within the tree's 30 ps skew bound | clk: -24.2 to +27.9 ps from the mean at SS, -9.9 to +14.5 ps at FF. tck: 29 port registers at -2.6 to +4.5 ps at SS and -7.7 to +0.8 ps at FF, the TAP's 17 update flops among them at +2.4 to +4.5 ps and -7.7 to -5.5 ps (release 1.3: up to +19.8 ps at SS) | `make clock-report` |
| Hand-off views | Liberty within 3 ps of flat timing at every port, for each grade; LEF and SCANDEF true to the layout | LEF, LEF pins and SCANDEF pass; Liberty within 1.81 ps in slack and 1.36 ps in arcs at every port, every mode, SS and FF, at both grades (release 1.3: 2.58 and 1.31 ps) | `make check-views` |
| DRC, LVS | no class of error beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Equivalence | the routed netlist proved against the RTL | 12,026 of 12,026 registers and 1,278 macro inputs proved equal to the synthesized netlist | sign-off `equiv` |
| Coverage | 90% of lines and branches | 100% and 100% (one reasoned exclusion) | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20; the four survivors of release 1.3 | sign-off `mutants` |

## What is closed and what is open

Closed at this commit:

- The specification, the interface with the full TAP and BIST register map, the integration notes with both speed grades, and the design review table with rows S1 to S4 of release 2.0 (`doc/`).
- The bit-exact reference model and its generated cases (`model/`, `tests/cases/`).
- Every unit and all twelve macros in the RTL at full size, with `COLUMNS` set to 4, and the TAP's falling-edge update with IDCODE 0x20A7_0001. The RTL and testbench are locked.
- The self-checking testbench and the gate-level benches: the reset check with its two faults, the shift and BIST simulations, and the TAP's own testbench (`make tap-sim`), which fails on the update moved back to the rising edge. All pass on the RTL and on the synthesized and routed netlists.
- Constraints by mode with the core period set once per grade (`constraints/grade_1100.sdc`, `grade_1200.sdc`), the port budgets in absolute time, and E1's multicycle path from `trst_n` with its reason and the reset simulation's assertion behind it.
- The full layout flow, closed at 0.833 ns: synthesis, floorplan with every pin placed as in release 1.3, power grid to M9, scan swap, placement, scan stitching, clock trees with the macros' and port registers' lead and the TAP's update inverter fed from one level above its leaf, the scan chains ordered again by clock leaf, hold repair at routing and on the routed wires (`make repair`), global and detailed routing, fill, final views and the GDS merge ([closure record](runs/16_speed_grade_closure.rst)).
- The hand-off views (`make views`): GDS, LEF, netlists, SPEF and SCANDEF once for the layout, Liberty and SDC for each grade, with their checks and the LEF pins compared with release 1.3's.
- Release 2.0: SIGNOFF PASS at both grades from one `make signoff` at commit 17139a2, every own check passing, and the release bars of both configurations ([release record](runs/17_release_2_0.rst)).

Open:

- Nothing of the specification's targets; `signoff/pending` is empty.
- The ECO stage (`flow/eco.tcl`, `scripts/eco_cones.py`, `flow/eco.mk`) is kept for the next change on release 2.0's routed database but has not run on it, because there is no change to make. How a change uses it is in [tools/README.rst](tools/README.rst): its RTL and testbench patches go in `eco/`, `make eco ECO_PATCHES=... ECO_SCOPE=...` copies the changed registers' fan-in cones into the routed layout with every other cell fixed, `make eco-equiv` proves the result against the patched RTL, and the change gets its own sign-off configuration with a `[frozen]` table that starts from release 2.0's layout.
- Releases 1.0 to 1.2 were not built again for this release; release 1.3 was built as far as its ECO's routed DEF.

Noticed and left alone:

- Hold cells rose to 2,092 from release 1.2's 1,456. Four macros (banks a0 and a1, and the two accumulation banks) stand only 34 to 41 ps ahead of their input registers at SS against the 50 ps aimed at, which puts 556 cells at the macro inputs, and the port registers' leaves stand a little later than in release 1.2, at 1.94 cells an input end ([closure record](runs/16_speed_grade_closure.rst)).
- The highest `clk` port register stands +27.9 ps from the mean at SS, 2.1 ps inside the 30 ps bound.
- The timing views leave out the recovery and removal arcs of `trst_n` at the 17 update flops, because a Liberty check arc cannot carry E1's multicycle path; the block's own sign-off times them with the exception.
- The README inside commit 17139a2 itself still describes release 1.3, because it predates its own closing run; the records commits after it state release 2.0's results.
- The survivors table in `doc/verification.rst` lists the mutants that no run catches, each with its reason.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, `signoff run signoff/inter_pred.toml --only lock,design,bench,coverage,mutants`, the TAP's own testbench and its fault, synthesis, placement and stitching, the floorplan check (and its failure on a bad layout), the shift and BIST simulations of the stitched netlist (and their failures on a cut chain and a stuck macro bit), the four-state reset check with its two faults, the SLVT share, early sign-off on the placed DEF and equivalence of the placed netlist with the RTL, and ends with a count of passed and failed checks.

The whole sign-off, outside CI, is:

    make signoff

It builds the layout from the committed files at `GRADE` 1200 (about 15 minutes on 8 cores), runs the project's own checks once on the layout and the timing-view checks at each grade (`scripts/signoff.sh`), and then runs `signoff run --record` with `signoff/inter_pred.toml` and `signoff/inter_pred_1200.toml` side by side. It prints one line for each check. Only SIGNOFF PASS from the command for both configurations, with every own check passing, signs the design off.

Other targets: `make synth`, `make floorplan`, `make place`, `make stitch`, `make cts`, `make route`, `make repair`, `make final`, `make views`, `make views-timing GRADE=1100`, `make check-views`, `make check-views-pins`, `make timing-final`, `make clock-report`, `make check-congestion`, `make hold-account`, `make power-modes`, `make stream-account`, `make shift-sim`, `make bist-sim`, `make reset-sim`, `make tap-sim`, `make pictures`, `make pictures-routed`, `make early`, `make equiv-placed`, and for a later change `make eco`, `make eco-equiv` and `make eco-pictures`. Each layout stage saves a database and a DEF under `build/layout/` and runs again when the content of its inputs changes. Synthesis, too, is keyed on content.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. The flow also uses OpenROAD (pictures), Verilator, Python 3 and KLayout's Python module (GDS merge). The synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs are described in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, datapath, units, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench and macro simulation models |
| `model/` | reference model and case generator |
| `tests/` | generated test cases, the reset, shift and BIST benches of the gate-level checks, and the TAP's own testbench |
| `constraints/` | SDC by mode, arranged by clock and interface, and the core period of each speed grade |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, final view and report scripts |
| `scripts/` | the project's own checks, the GDS merge and the CI and sign-off drivers |
| `signoff/` | sign-off configurations of both grades, the locked limits, the bump points, release 1.3's LEF pins and the open items |
| `runs/` | table of runs, their records and the sign-off figures |
| `tools/` | tool command lines, synthesis script, equivalence job |
