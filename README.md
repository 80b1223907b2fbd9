# inter_pred

`inter_pred` is the multi-hypothesis inter-prediction unit of an 8K60 video decoder. It takes coding-unit commands and reconstructed templates, fetches reference windows over an AXI4 read master, refines extra hypotheses by template matching, interpolates each hypothesis with an 8-tap separable filter, blends the hypotheses in sequence, applies overlapped-block blending at the top and left boundaries, and returns 10-bit luma and chroma prediction. It also carries the loop filter's 512-bit write-back across the chip in two register stages. The block is flat, in ASAP7, with twelve SRAM macros, full scan, March memory BIST and an IEEE 1149.1 TAP. Two layouts of the same netlist are kept: release 2.1 in a 1.5:1 outline and release 3.0, its square derivative, for a chip floorplan with square slots. Each layout serves both speed grades, 1.1 GHz and 1.2 GHz. Six copies sit on the chip.

<img src="runs/images/release_3_0_final.png" width="360" alt="Routed layout of release 3.0: reference macros in two tiers under the north band, accumulation pair at the south-east">

Release 3.0 is commit 01b229b ([release record](runs/21_release_3_0.rst), [run record](runs/20_square_derivative.rst)); the commits after it add records and the tools notes only. In a clean clone of that commit `make DERIVATIVE=square final` gives the closing run's routed DEF and netlist byte for byte, and `signoff run --release` passes for both square configurations (29 passed, record 20 of 20 each). It is release 2.1's function, netlist sources, constraints and pin order in a square die of 192.24 um, at 52% utilization after the clock tree, with the reference macros in two tiers, its own pin file, bump map and grid, built by `make DERIVATIVE=square` in `build/square/` and closed with the core clock at 0.833 ns. One `make DERIVATIVE=square signoff` from an empty build folder in a clean clone of commit 708a9b9, whose layout and sign-off files are the release's, gives SIGNOFF PASS for `signoff/inter_pred_square.toml` (1.1 GHz) and `signoff/inter_pred_square_1200.toml` (1.2 GHz). Four of the 31 own checks fail there (the timing-view check and its load fault, at each grade), and power at the 1.2 GHz workload and the hold cells at port inputs miss their targets; each stands in `signoff/pending`. The head's default build gives release 2.1's routed DEF and netlist byte for byte (clean clone of 708a9b9).

Release 2.1 is commit f96d27d ([release record](runs/19_release_2_1.rst), [run record](runs/18_power_recovery.rst)); the commits after it add records only. It is a new layout of release 2.0's function in release 2.0's die, pins, pin order, bumps and power grid, with the SRAM macros' clocks and the wrappers' request registers gated, built and closed with the core clock at 0.833 ns. Every port's value at every cycle is release 2.0's. One `make signoff` from an empty build folder in a clean clone of commit 425fd9c, whose layout and sign-off files are this commit's, gives SIGNOFF PASS for `signoff/inter_pred.toml` (1.1 GHz) and `signoff/inter_pred_1200.toml` (1.2 GHz) on the same layout, with every own check passing.

Release 2.0 is commit 17139a2 ([release record](runs/17_release_2_0.rst), [closure record](runs/16_speed_grade_closure.rst)), built from its own checkout with an empty build folder to its closing run's routed DEF and netlist byte for byte ([run record](runs/18_power_recovery.rst)). Release 1.3 is commit fae26f1 ([release record](runs/15_release_1_3.rst)), release 1.2 commit 349c54c ([record](runs/10_release_1_2.rst)), release 1.1 commit c04a5b7 ([record](runs/08_release_1_1.rst)) and release 1.0 commit 80d1168 ([record](runs/06_release_1_0.rst)).

## Targets

Release 3.0's figures come from the closing sign-off run of commit 708a9b9 (`make DERIVATIVE=square signoff` in a clean clone, [run record](runs/20_square_derivative.rst)), release 2.1's from that of commit 425fd9c (`make signoff` in a clean clone, [run record](runs/18_power_recovery.rst)), at 1.2 GHz unless a row names the grade, and release 2.0's figures (commit 17139a2) are named where they differ. Slack is sign-off's, with extracted parasitics and 5% derates. Every figure that rests on the fakeram macros' typical-only timing and power views is an estimate, and the power saved in the macros rests on the kit's view, which charges every clock edge: a compiled SRAM that draws less at a deselected edge would save less.

| Target | Specification | Release 3.0 (708a9b9) | Release 2.1 (425fd9c) | Source |
|---|---|---|---|---|
| Power at the sustained workload | at most 74 mW at 1.2 GHz, aimed at 70 mW; standard cells at most release 2.0's 21.6 mW | 54.1 mW at 1.2 GHz and 51.6 mW at 1.1 GHz, 19.8 mW of it in the standard cells at 1.2 GHz; over release 2.1's 53.8 mW (pending) | 53.8 mW at 1.2 GHz and 51.4 mW at 1.1 GHz, at TT; 34.2 mW of it in the macros (22.4 mW fixed allowance) and 19.6 mW in the standard cells (release 2.0: 84.4 and 79.4 mW, 62.8 mW in the macros) | sign-off `power`, estimate |
| Core clock, setup at SS | 833 ps (1.2 GHz) and 909 ps (1.1 GHz) in func, capture, bist; aimed at +10 ps | +26.4 ps at 833 ps and +95.9 ps at 909 ps, TNS 0 | +35.3 ps at 833 ps and +105.2 ps at 909 ps, in all three modes, TNS 0 (release 2.0: +28.7 and +74.0 ps) | sign-off `slack`, both configurations |
| Hold at FF (and SS, TT) | no violation, every mode; +5 ps at FF | +5.9 ps at FF, +21.6 ps at SS, +13.9 ps at TT | +6.5 ps at FF, +18.2 ps at SS, +12.9 ps at TT, the same at both grades (release 2.0: +6.8 ps at FF) | sign-off `slack` |
| APB and TCK | 200 MHz and 50 MHz, asynchronous | met | met; every crossing has a listed scheme | sign-off `slack`, `crossings` |
| Scan shift | 100 MHz | setup +3.87 ns, hold met | setup +3.85 ns, hold met | sign-off `slack` |
| Throughput of a 16x16 CU | cu_cycles x columns at most 3,200 | 671 x 4 = 2,684 | 671 x 4 = 2,684, as release 2.0 | sign-off `goals` |
| 8K60 stream (reported, not a target) | 849 cycles a CU with window fill at 1.1 GHz, 926 at 1.2 GHz | 1,409 | 1,409, as release 2.0 | bench `+test=workload` |
| Cells | about 50,000 (ceiling 100,000) | 53,583 routed with 1,897 hold cells, 75 at macro inputs, 1,554 at port inputs (pending: over 1,533) | 46,861 synthesized; 53,464 routed with 1,920 hold cells (148.1 um2), 291 of them at macro inputs (release 2.0: 53,554, 2,092 and 556) | sign-off `size`, `placement`; `make hold-account` |
| SLVT share | at most 35% of cells | 10.9% | 9.8% of the routed cells (release 2.0: 11.7%) | `scripts/slvt_share.py` |
| Utilization | at most 52.5% after the tree, in the frozen outline | 51.9% after the clock tree and routed | 51.8% after the clock tree and routed (release 2.0: 51.7%) | `make check-floorplan-cts`, sign-off `placement` |
| Outline and pins | die of release 2.0; its pins and pin order | die 192.24 x 192.24 um; pins from its own pin file, each edge in release 2.1's order | die 236.52 x 157.68 um; 1,578 LEF pins equal to release 1.3's and 2.0's | sign-off `goals`; `make check-views-pins` |
| Global route | no overflow on the whole die | no gcell edge over capacity | no gcell edge over capacity | `make check-congestion` |
| Static IR drop | under 2.4% at workload power | at 1.2 GHz 1.16% on VDD and 1.55% on VSS; at 1.1 GHz 1.07% and 1.45% | at 1.2 GHz 1.15% on VDD and 1.13% on VSS (8.0 mV); at 1.1 GHz 1.07% and 1.05% (release 2.0: 1.43% and 1.90% at 1.2 GHz) | sign-off `ir`, estimate |
| Macro clock lead | 35 ps ahead of the input registers at FF | 32.9 to 59.1 ps at FF, eleven of twelve at 35 ps or more (bank a3 32.9 ps) | 28.9 to 52.7 ps at FF over the input registers' mean, ten of twelve at 35 ps or more (bank b2 28.9 ps, bank a3 33.4 ps) | `make clock-report` |
| Scan | 16 chains within one flop, lockup latches | 16 chains of 755 and 756 flops; shift simulation passes | 16 chains of 755 and 756 flops; shift simulation of the routed netlist passes | `make check-floorplan-routed`, `make shift-sim` |
| Memory BIST | March on all twelve macros through the TAP, passing on the routed netlist | passes | passes | `make bist-sim` |
| Clock skew at port registers | within the tree's 30 ps skew bound | clk: -17.1 to +25.9 ps at SS, -16.6 to +15.0 ps at FF | clk: -16.0 to +27.4 ps from the mean at SS, -9.8 to +20.1 ps at FF; tck's 17 update flops at -5.8 to -4.1 ps at SS | `make clock-report` |
| Hand-off views | Liberty within 3 ps of flat timing at every port, for each grade | within 2.10 ps except `pred_ready` in capture at SS, 3.25 ps, and the load fault case not caught (pending) | within 1.98 ps in slack and 1.19 ps in arcs at both grades (release 2.0: 1.81 and 1.36 ps) | `make check-views` |
| DRC, LVS | no class of error beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| Equivalence | the routed netlist proved against the RTL | every register and macro input proved | every register and macro input proved | sign-off `equiv` |
| Coverage | 90% of lines and branches | passes | passes | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | passes | passes, with the four survivors of release 2.0 | sign-off `mutants` |
| Gate activity | every new gate gives exactly the edges that its accesses and loads need | 27 of 27 gates (the simulation runs on the RTL, which both layouts share) | 27 of 27 gates in the workload, March and BIST fault runs; fails on a gate held open | `make gate-activity`, `make gate-activity-fault` |

## What is closed and what is open

Closed at this commit:

- Release 3.0, the square derivative: `make DERIVATIVE=square` builds it in `build/square/` beside release 2.1's build. SIGNOFF PASS at both grades from one `make DERIVATIVE=square signoff` at commit 708a9b9, in a die of 192.24 um square at 51.9% after the tree, with setup +26.4 ps at 833 ps, hold +5.9 ps at FF, drop 1.55% and no gcell edge over capacity ([run record](runs/20_square_derivative.rst)).
- The derivative's pins keep release 2.1's edges and order (`make check-pin-order`, also in CI on its pin file), its LEF equals its pin file, and both checks fail on swapped and moved pins.
- The tree stage corrects each macro's lead aim from a routed pass (`make lead-corrections`); the macro inputs of release 3.0 take 75 hold cells.
- The head's default build gives release 2.1's routed DEF and netlist byte for byte (clean clone of 708a9b9).
- The release bars of 01b229b: `signoff run --release` passes for both square configurations (29 passed, record 20 of 20 each) on a build whose routed DEF and netlist equal the closing run's ([release record](runs/21_release_3_0.rst)).
- The gated SRAM clocks (a strong ICG beside each macro, enabled by the registered `ce`) and request registers (a gate enabled by the selected request's `ce`), and gates on three more enabled groups, with the BIST select copied for the request and each 16 bits of write data ([specification](doc/specification.rst), Clock gating).
- The testbench's access monitor takes each access at the macro's own edge; on release 2.0's RTL it prints the same figures, counts and verdicts as before (commit 1378868, `tests/monitor/comparison.txt`). `tb/inter_pred_tb.sv` and `tb/models/fakeram_256x64.sv` stand at this commit for their lock.
- The gate-activity simulation in CI, the clock report's leads and gated branches, power by mode with each gate at its mode's rate at both grades (`make power-modes`), and the power analysis of both releases ([power](doc/power.rst)).
- Release 2.1's layout: SIGNOFF PASS at both grades from one `make signoff` at commit 425fd9c, every own check passing ([run record](runs/18_power_recovery.rst)).
- Release 2.0 rebuilt from its own checkout to its closing run's routed DEF and netlist byte for byte.
- The release bars of f96d27d: `signoff run --release` passes for both configurations (29 passed, record 20 of 20 each) on a build of that commit whose routed DEF and netlist equal the closing run's ([release record](runs/19_release_2_1.rst)).

Open:

- Release 3.0 misses four targets, each in `signoff/pending` with its cause ([run record](runs/20_square_derivative.rst)): power at the 1.2 GHz workload is 54.06 mW against release 2.1's 53.82 mW, mostly in a clock tree of six levels; the port inputs take 1,554 hold cells against 1,533; the timing views read `pred_ready` 3.25 ps from flat timing in capture at SS; and the view check's load fault case (`cmd_valid` tripled) is not caught on this layout. So `make DERIVATIVE=square signoff` ends with 27 of 31 own checks passing.
- On release 3.0's closing placement bank a3 leads by 32.9 ps at FF, 2.1 ps short of the aim, since the lead corrections were measured on an earlier pass.
- The ECO stage has not run on release 2.1's or release 3.0's routed database.
- Hold cells at macro inputs are 291, against release 1.2's 159 that was aimed at, because banks b2 and a3 stand short of the 35 ps lead at FF (28.9 and 33.4 ps), and the input registers' earliest leaves lie up to 13 ps before their mean. One attempt to bring them nearer by hanging the feed buffers again after the others were placed loaded the root net and lost the lead elsewhere ([run record](runs/18_power_recovery.rst)).

Noticed and left alone:

- Groups with an enable and fewer than 32 flops, and `token_q`, `address_pipe` and the wrappers' `bist_q` copies, which have no enable, stay on the free clock; with the 84 new select copies they draw about 1.5 mW ([power](doc/power.rst)).
- The highest `clk` port register stands +27.4 ps from the mean at SS, inside the 30 ps bound.
- The timing views leave out the recovery and removal arcs of `trst_n` at the 17 update flops, as in release 2.0.
- `make monitor-compare` compares the testbenches on release 2.0's RTL; on this RTL its gated-copy step no longer applies.
- The READMEs inside commits f96d27d and 01b229b describe their releases before their release records were written; the records commits after them add the records.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, `signoff run signoff/inter_pred.toml --only lock,design,bench,coverage,mutants`, the TAP's own testbench and its fault, synthesis, placement and stitching, the floorplan check (and its failure on a bad layout), the square derivative's placement and floorplan check (and its failure), the edge order of its pin file (and its failure on swapped and moved pins), the shift and BIST simulations of the stitched netlist (and their failures on a cut chain and a stuck macro bit), the four-state reset check with its two faults, the SLVT share, early sign-off on the placed DEF and equivalence of the placed netlist with the RTL, and ends with a count of passed and failed checks.

The whole sign-off, outside CI, is:

    make signoff

It builds release 2.1's layout from the committed files at `GRADE` 1200 (about 15 minutes on 8 cores), runs the project's own checks once on the layout and the timing-view checks at each grade (`scripts/signoff.sh`), and then runs `signoff run --record` with `signoff/inter_pred.toml` and `signoff/inter_pred_1200.toml` side by side. It prints one line for each check. Only SIGNOFF PASS from the command for both configurations, with every own check passing, signs the design off.

Release 3.0 is built and signed off the same way with `make DERIVATIVE=square signoff`, in `build/square/`, with `signoff/inter_pred_square.toml` and `signoff/inter_pred_square_1200.toml`. Every other target takes the same setting, such as `make DERIVATIVE=square views`.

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
| `signoff/` | sign-off configurations of both grades and both layouts, the locked limits, the bump points, release 1.3's LEF pins, the square derivative's pin file and the open items |
| `runs/` | table of runs, their records and the sign-off figures |
| `tools/` | tool command lines, synthesis script, equivalence job |
