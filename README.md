# inter_pred

`inter_pred` is the multi-hypothesis inter-prediction unit of an 8K60 video decoder. It takes coding-unit commands and reconstructed templates, fetches reference windows over an AXI4 read master, refines extra hypotheses by template matching, interpolates each hypothesis with an 8-tap separable filter, blends the hypotheses in sequence, applies overlapped-block blending at the top and left boundaries, and returns 10-bit luma and chroma prediction. It also carries the loop filter's 512-bit write-back across the chip in two register stages. The block is flat, in ASAP7, with twelve SRAM macros, full scan, March memory BIST and an IEEE 1149.1 TAP. The head builds two layouts of the same netlist: release 2.1's 1.5:1 outline and the square derivative of release 3.0, for a chip floorplan with square slots. Each layout serves both speed grades, 1.1 GHz and 1.2 GHz. Six copies sit on the chip.

<img src="runs/images/repairs_final.png" width="360" alt="Routed layout of release 2.1's outline at commit 8c84ded: reference macros in a row under the north band, accumulation pair at the south-east">

The head mends four faults of releases 2.1 and 3.0: the core now works from its own copy of the configuration, the BIST results hold through a core reset until the TAP has seen DONE fall, `func` and `bist` hold every BIST select copy, and the bumps stand 50 um from their neighbours ([run record](runs/22_configuration_copy.rst)). Both layouts were laid out anew at commit 8c84ded. One `make signoff` from an empty build folder in a clean clone of that commit gives SIGNOFF PASS for `signoff/inter_pred.toml` (1.1 GHz) and `signoff/inter_pred_1200.toml` (1.2 GHz) with every own check passing. `make DERIVATIVE=square signoff` in a clean clone of the same commit gives SIGNOFF PASS for `signoff/inter_pred_square.toml` and `signoff/inter_pred_square_1200.toml`, from a second run in the same clone on the same layout after the machine ran out of memory in the first one's 1.1 GHz sign-off, with two own checks failing, utilization after the tree 52.52% against 52.5% and two port registers 0.2 ps past the 30 ps skew bound, both in `signoff/pending`. No release has been cut from the head, and its release bars have not been run.

Release 3.0 is commit 01b229b ([release record](runs/21_release_3_0.rst), [run record](runs/20_square_derivative.rst)) and release 2.1 commit f96d27d ([release record](runs/19_release_2_1.rst), [run record](runs/18_power_recovery.rst)). Release 2.0 is commit 17139a2 ([release record](runs/17_release_2_0.rst)), release 1.3 commit fae26f1 ([release record](runs/15_release_1_3.rst)), release 1.2 commit 349c54c ([record](runs/10_release_1_2.rst)), release 1.1 commit c04a5b7 ([record](runs/08_release_1_1.rst)) and release 1.0 commit 80d1168 ([record](runs/06_release_1_0.rst)). Each builds from its own checkout. Their layouts, bumps and figures are those of their records, and the head no longer rebuilds them: the head's RTL, constraints and grid differ.

## Targets

The figures come from the closing runs of commit 8c84ded (`make signoff` and `make DERIVATIVE=square signoff` in clean clones, [run record](runs/22_configuration_copy.rst)), at 1.2 GHz unless a row names the grade. Slack is sign-off's, with extracted parasitics and 5% derates. Every figure that rests on the fakeram macros' typical-only timing and power views is an estimate, and the power saved in the macros rests on the kit's view, which charges every clock edge: a compiled SRAM that draws less at a deselected edge would save less.

| Target | Specification | Release 2.1's outline (8c84ded) | Square outline (8c84ded) | Source |
|---|---|---|---|---|
| Power at the sustained workload | at most 74 mW at 1.2 GHz, aimed at 70 mW | 53.96 mW at 1.2 GHz and 51.49 mW at 1.1 GHz, 34.23 mW of it in the macros at 1.2 GHz (release 2.1: 53.8 and 51.4 mW) | 53.87 mW at 1.2 GHz and 51.41 mW at 1.1 GHz | sign-off `power`, estimate |
| Core clock, setup at SS | 833 ps (1.2 GHz) and 909 ps (1.1 GHz) in func, capture, bist; aimed at +10 ps | +30.4 ps at 833 ps and +98.8 ps at 909 ps, TNS 0 | +21.7 ps at 833 ps and +68.5 ps at 909 ps, TNS 0 | sign-off `slack` |
| Hold at FF (and SS, TT) | no violation, every mode; +5 ps at FF | +7.5 ps at FF, +21.4 ps at SS, +13.8 ps at TT | +6.8 ps at FF, +14.0 ps at SS, +11.5 ps at TT | sign-off `slack` |
| APB and TCK | 200 MHz and 50 MHz, asynchronous | met; every crossing has a listed scheme (15) | met, the same | sign-off `slack`, `crossings` |
| Scan shift | 100 MHz | setup +3.91 ns, hold met | setup +3.80 ns, hold met | sign-off `slack` |
| Throughput of a 16x16 CU | cu_cycles x columns at most 3,200 | 671 x 4 = 2,684 | the same RTL | sign-off `goals` |
| 8K60 stream (reported, not a target) | 849 cycles a CU with window fill at 1.1 GHz, 926 at 1.2 GHz | 1,409 | the same RTL | bench `+test=workload` |
| Cells | about 50,000 (ceiling 100,000) | 47,796 synthesized; 54,505 routed, with 1,970 hold cells (113 at macro inputs, 1,197 at port inputs, 493 at clock crossings) | 54,595 routed, with 2,289 hold cells (none at macro inputs, 1,735 at port inputs, 491 at clock crossings) hold cells | sign-off `size`; `make hold-account` |
| SLVT share | at most 35% of cells | 11.3% | 11.1% | `scripts/slvt_share.py` |
| Utilization | at most 52.5% after the tree, in the frozen outline | 52.45% after the tree | 52.52% after the tree (pending) | `make check-floorplan-cts` |
| Outline and pins | release 2.0's die, pins and pin order; the square die with release 2.1's edge order | die 236.52 x 157.68 um; signal pins equal to release 1.3's | die 192.24 x 192.24 um; pins from its own pin file, each edge in release 2.1's order | `make check-views-pins`, `make check-pin-order` |
| Global route | no overflow on the whole die | no gcell edge over capacity | no gcell edge over capacity | `make check-congestion` |
| Bumps | VDD and VSS bumps at 50 um pitch | 9 VDD and 6 VSS, 50 um apart | 8 VDD and 8 VSS, 50 um apart | `scripts/bumps.py` |
| Static drop | under 2.4% at workload power | at 1.2 GHz 1.78% on VDD and 1.67% on VSS; at 1.1 GHz 1.67% and 1.56% | at 1.2 GHz 1.77% on VDD and 1.57% on VSS; at 1.1 GHz 1.66% and 1.47% | sign-off `ir`, estimate |
| Macro clock lead | 35 ps ahead of the input registers at FF | 35.6 to 57.2 ps | 41.0 to 54.6 ps | `make clock-report` |
| Scan | 16 chains within one flop, lockup latches | 16 chains of 786 flops; shift simulation of the routed netlist passes | the same | `make check-floorplan-routed`, `make shift-sim` |
| Memory BIST | March on all twelve macros through the TAP, passing on the routed netlist | passes | passes | `make bist-sim` |
| Clock skew at port registers | within the tree's 30 ps skew bound | clk: -25.0 to +19.5 ps from the mean at SS, -14.9 to +10.9 ps at FF | clk: -23.4 to +30.2 ps at SS (pending), -14.6 to +13.1 ps at FF | `make clock-report` |
| Hand-off views | Liberty within 3 ps of flat timing at every port, for each grade | within 1.02 ps | within 1.31 ps | `make check-views` |
| BIST selects held | every select copy constant in func and bist | 0 of 96 copies timed | 0 of 96 | `make check-mode-selects` |
| DRC, LVS | no class of error beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| Equivalence | the routed netlist proved against the RTL | every register and macro input proved | every register and macro input proved | sign-off `equiv` |
| Coverage | 90% of lines and branches | passes | passes | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | passes, with the four survivors of release 2.0 | passes | sign-off `mutants` |
| Gate activity | every gate gives exactly the edges that its accesses and loads need | 28 of 28 gates (the simulation runs on the RTL, which both layouts share) | the same RTL | `make gate-activity`, `make gate-activity-fault` |

## What is closed and what is open

Closed at this commit:

- The core's copy of the configuration: a command completes with the configuration in force when its first beat was taken, through an APB reset alone or a configuration write after `CTRL.ENABLE` is cleared, and with `ENABLE` 0 `STATUS.BUSY` counts the registered `cmd_ready`. The testbench's APB reset run clears `ENABLE` across 21 offsets of a first beat and resets the APB domain during a window fill, and both scenarios fail on the earlier RTL.
- The BIST results hold through a core reset until the TAP's synchronized `DONE` is seen low. The obmc_far run resets the core around nine `BIST_STATUS` captures, which failed on the earlier RTL.
- `func` and `bist` hold all 96 BIST select copies; `make check-mode-selects` (in CI and in `make signoff`) counts none that launch a timed path, and fails on constraints that hold only `bist_q`'s select bit.
- The bumps stand 50 um from their neighbours on both outlines, checked by `scripts/bumps.py`, which fails on the earlier maps, with M8 straps of 2.0 um at 6 um that keep the drop under 2.4% on both.
- Release 2.1's outline: SIGNOFF PASS at both grades from one `make signoff` at commit 8c84ded, all 32 own checks passing.
- The square outline: SIGNOFF PASS at both grades at commit 8c84ded, with 30 of 32 own checks passing; power at the 1.2 GHz workload, 53.87 mW, is no higher than release 2.1's outline's 53.96 mW from the same commit.
- The interface, specification, units, integration notes and verification plan describe the head.
- Releases 3.0 and 2.1, with their release bars, as in their records.

Open:

- The square outline misses two own checks, each in `signoff/pending`: 52.52% after the tree against 52.5%, and two `clk` port registers at +30.2 ps at SS against 30 ps.
- The square outline takes 2,289 hold cells against 1,970 on release 2.1's outline from the same commit, 1,735 of them at port inputs against 1,197, so it misses the derivative's aim of no more hold cells by class than release 2.1's (in `signoff/pending`). Its `clk` tree arrives 17 ps later on average (270.8 against 253.7 ps at SS), which the port inputs' hold must make up. No attempt was made on it.
- The copy's 487 flops take a hold cell each at their D inputs in `shift`, where `pclk` and `clk` are in phase and shift does not use those inputs (493 hold cells at clock crossings on release 2.1's outline, against 69 with the scan links in release 2.1). An exception for these inputs in `shift` would free about 48 um2; it was not tried.
- No release was cut from the head, its release bars were not run, and `make power-modes` was not run on its layouts.
- The ECO stage has not run on any of the head's routed databases. The ECO scripts (`flow/eco.tcl`, `flow/eco.mk`, `scripts/eco_cones.py`) ran last at release 1.3 (commit fae26f1).
- `make gate-activity` covers the clock gates on `clk`; the TAP and APB registers have no clock gate.

Noticed and left alone:

- Groups with an enable and fewer than 32 flops, and `token_q`, `address_pipe` and the wrappers' `bist_q` copies, which have no enable, stay on the free clock; with the 84 select copies they draw about 1.5 mW ([power](doc/power.rst)).
- The timing views leave out the recovery and removal arcs of `trst_n` at the 17 update flops, as in release 2.0.
- `make monitor-compare` compares the testbenches on release 2.0's RTL; on this RTL its gated-copy step no longer applies.
- Before the first BIST run, the failing-address registers hold their power-up value; the TAP shows them only with `DONE`.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, `signoff run signoff/inter_pred.toml --only lock,design,bench,coverage,mutants`, the TAP's own testbench and its fault, synthesis, placement and stitching, the floorplan check (and its failure on a bad layout), the check that `func` and `bist` hold every BIST select copy (and its failure on constraints that leave the copies free), the square derivative's placement and floorplan check (and its failure), the edge order of its pin file (and its failure on swapped and moved pins), the shift and BIST simulations of the stitched netlist (and their failures on a cut chain and a stuck macro bit), the four-state reset check with its two faults, the SLVT share, early sign-off on the placed DEF and equivalence of the placed netlist with the RTL, and ends with a count of passed and failed checks.

The whole sign-off, outside CI, is:

    make signoff

It builds the layout of release 2.1's outline from the committed files at `GRADE` 1200 (about 15 minutes on 8 cores), runs the project's own checks once on the layout and the timing-view checks at each grade (`scripts/signoff.sh`), and then runs `signoff run --record` with `signoff/inter_pred.toml` and `signoff/inter_pred_1200.toml` side by side. It prints one line for each check. Only SIGNOFF PASS from the command for both configurations, with every own check passing, signs the design off. Run one `make signoff` at a time: its two sign-off runs take up to about 10 GB each, and four at once ran a 47 GB machine out of memory.

The square outline is built and signed off the same way with `make DERIVATIVE=square signoff`, in `build/square/`, with `signoff/inter_pred_square.toml` and `signoff/inter_pred_square_1200.toml`. Every other target takes the same setting, such as `make DERIVATIVE=square views`.

Other targets: `make synth`, `make floorplan`, `make place`, `make stitch`, `make cts`, `make route`, `make repair`, `make final`, `make views`, `make views-timing GRADE=1100`, `make check-views`, `make check-views-pins`, `make check-mode-selects`, `make timing-final`, `make clock-report`, `make check-congestion`, `make hold-account`, `make power-modes`, `make stream-account`, `make shift-sim`, `make bist-sim`, `make reset-sim`, `make tap-sim`, `make pictures`, `make pictures-routed`, `make early`, `make equiv-placed`, and for a later change `make eco`, `make eco-equiv` and `make eco-pictures`. Each layout stage saves a database and a DEF under `build/layout/` and runs again when the content of its inputs changes. Synthesis, too, is keyed on content.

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
