# inter_pred

`inter_pred` is the multi-hypothesis inter-prediction unit of an 8K60 video decoder. It takes coding-unit commands and reconstructed templates, fetches reference windows over an AXI4 read master, refines extra hypotheses by template matching, interpolates each hypothesis with an 8-tap separable filter, blends the hypotheses in sequence, applies overlapped-block blending at the top and left boundaries, and returns 10-bit luma and chroma prediction. It also carries the loop filter's 512-bit write-back across the chip in two register stages. The block is flat, in ASAP7 at 1.1 GHz, with twelve SRAM macros, full scan, March memory BIST and an IEEE 1149.1 TAP. Six copies sit on the chip.

<img src="runs/images/route_final.png" width="420" alt="Routed layout: reference macro row at the north, accumulation pair at the south-east">

The design is **signed off** at commit 2a2d80c: `make signoff` from a clean clone with an empty build folder gives SIGNOFF PASS from the sign-off command, with the locked limits and the locked testbench compared, and every one of the project's own checks passes, among them a global route with no overflow anywhere on the die and hand-off views within 3 ps of flat timing at every port. The RTL is frozen and the full-size layout is routed to GDS. Its layout carries 1,456 hold cells in 117 um2, against 4,823 in 316 um2 in release 1.1 ([run record](runs/09_hold_recovery.rst)).

Release 1.2 is commit 349c54c, tagged `v1.2` ([release record](runs/10_release_1_2.rst)): `make signoff` from a clean clone of it reproduces every figure below, and `signoff run signoff/inter_pred.toml --release` gives SIGNOFF PASS with the figures compared against `runs/signoff.csv`. Release 1.1 is commit c04a5b7, tagged `v1.1` ([release record](runs/08_release_1_1.rst)), and release 1.0 is commit 80d1168, tagged `v1.0` ([release record](runs/06_release_1_0.rst)); both stay buildable from their own checkouts.

## Targets

Figures come from the closing sign-off run of commit 2a2d80c (`make signoff` from a clean clone with an empty build folder, [run record](runs/09_hold_recovery.rst)) unless a row says otherwise. Slack is sign-off's, with extracted parasitics and 5% derates. Every figure that rests on the fakeram macros' typical-only timing and power views is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 909 ps in func, capture, bist | WNS +46.0 ps in all three, TNS 0 | sign-off `slack` |
| Hold at FF (and SS, TT) | no violation, every mode; +5 ps at FF | +7.0 ps at FF, +19.4 ps at SS, +13.3 ps at TT (every mode) | sign-off `slack` |
| APB and TCK | 200 MHz and 50 MHz, asynchronous | met; every crossing has a listed scheme | sign-off `slack`, `crossings` |
| Scan shift | 100 MHz | setup +3.81 ns, hold met | sign-off `slack` |
| Throughput of a 16x16 CU | cu_cycles x columns at most 3,200 | 671 x 4 = 2,684 | sign-off `goals` |
| 8K60 stream (reported, not a target) | 849 cycles a CU with window fill | 1,409. Only 22% of the fill overlaps the CU before, because no window is free before cycle 247 and one fill write a cycle paces the rest | bench `+test=workload`; `make stream-account` at 146cc56 |
| Cells | about 50,000 (ceiling 100,000) | 46,852 synthesized, 53,285 routed with 1,456 hold cells (117 um2; 4,823 and 316 um2 in release 1.1) | sign-off `size`, `placement`; `make hold-account` |
| SLVT share | at most 35% of cells | 8.8% of the routed cells | `scripts/slvt_share.py` |
| Utilization | 52% at RTL freeze; since then the frozen outline, at most 52.5% after the tree | 51.6% after the clock tree (51.8% in release 1.1), 51.6% routed | `make check-floorplan-cts`, sign-off `placement` |
| Outline | 1.5:1, die 37,290 to 37,300 um2 | die 236.52 x 157.68 um (37,294 um2), core 230.04 x 153.36 um | sign-off `goals` |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7, no router violation | sign-off `routing` |
| Global route | no overflow on the whole die (design review R8) | no gcell edge over capacity (1 at c8e2fde, 22 at 086b7e9) | `make check-congestion` |
| Static IR drop | under 2.4% at workload power (3% at 1.25 times) | 1.37% on VDD, 1.78% on VSS (12.5 mV) | sign-off `ir`, estimate |
| Power at the sustained workload | no limit; the grid is planned for 90 to 100 mW | 79.8 mW at TT, 59.6 mW of it in the macros (80.0 mW in release 1.1) | sign-off `power`, estimate |
| Scan | 16 chains within one flop, lockup latches | 14 chains of 750 and 2 of 749 flops, ordered by clock leaf after the tree, 2 DLLx1 lockup latches; 29 hold cells on scan links (1,260 in release 1.1); shift simulation of the routed netlist passes | `make check-floorplan-routed`, `make shift-sim` |
| Memory BIST | March on all twelve macros through the TAP, passing on the routed netlist | passes on the routed netlist | `make bist-sim` |
| Clock skew at port registers | within the tree's 30 ps skew bound | -22.3 to +20.1 ps from the mean (clk, SS), -12.3 to +11.9 ps at FF; insertion 240 ps | `make clock-report` |
| Hand-off views | Liberty within 3 ps of flat timing at every port; LEF and SCANDEF true to the layout | LEF and SCANDEF pass; Liberty within 2.58 ps in slack and 1.31 ps in arcs at every port, every mode, SS and FF | `make check-views` |
| DRC, LVS | no class of error beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 100% and 100% (one reasoned exclusion) | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | sign-off `mutants` |

## What is closed and what is open

Closed at this commit:

- The specification, the interface with the full TAP and BIST register map, the integration notes and the design review table (`doc/`).
- The bit-exact reference model and its generated cases (`model/`, `tests/cases/`).
- Every unit and all twelve macros in the RTL at full size, with `COLUMNS` set to 4. The RTL is frozen.
- The self-checking testbench: twelve runs, among them a BIST run with stuck bits in four macros, a March test cut by `RUN` and by a core reset, and a mask change mid-run, with bounds on the matching reads and the fill writes. All pass on the RTL and on the synthesized and routed netlists.
- The full layout flow: synthesis, floorplan, power grid to M9, scan swap, placement with the reference banks' registers and data gates held at their pins, the write-back links at their own heights and repeated in two channels, and each channel fed from the band above it, scan stitching, clock trees with each clock port buffered, each macro hung 50 ps ahead of its own input registers and the write-back input registers hung ahead of the mean, the scan chains ordered again by clock leaf, hold repair with delay cells that pads no end at routing, global and detailed routing, fill, final views and the GDS merge.
- Global route with no overflow on the whole die, and detailed routing with no violations.
- The hand-off views (`make views`) and their checks: Liberty against flat timing of the ports, LEF against the DEF, SCANDEF against a shift of the routed netlist. Every output that the block also reads is driven by a buffer of its own, so that the chip's load never reaches the block's own paths.
- The stream figure is accounted for (`make stream-account`): it is reported against 849, not held to it, and the specification says what the chip would have to give for 849.

Open: nothing in `signoff/pending`.

Noticed and left alone:

- The port inputs now hold 1,230 of the 1,456 hold cells, at 1.6 cells an end. The registers of `cmd_data`, `axi_rdata` and `tpl_data` stand behind clock gates, so the tree stage does not clock them early, and the 0 ps minimum budgets count from an early-derated register against a late-derated port register ([run record](runs/09_hold_recovery.rst)).
- The input registers of reference bank a1 stand 20 ps after the mean at SS, within the 30 ps bound, under the branch that now also carries the macros' clock buffers.
- Repairing only failing ends at the tree stage as well gave 1,535 hold cells but left hold at FF at +2.7 ps in the router's timing, so that stage still pads.
- The scan links' wire grew by 17% between flop centres with the order by leaf, nearly all of it inside leaves.
- The survivors table in `doc/verification.rst` lists the four mutants that no run catches, each with its reason.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, `signoff run signoff/inter_pred.toml --only lock,design,bench,coverage,mutants`, synthesis, placement and stitching, the floorplan check (and its failure on a bad layout), the shift and BIST simulations of the stitched netlist (and their failures on a cut chain and a stuck macro bit), the four-state reset check, the SLVT share, early sign-off on the placed DEF and equivalence of the placed netlist with the RTL, and ends with a count of passed and failed checks.

The whole sign-off, outside CI, is:

    make signoff

It rebuilds the layout from the committed files (about 25 minutes on 8 cores), runs the project's own checks on it, writes the hand-off views into `build/views` and checks them, and then runs `signoff run signoff/inter_pred.toml --record` (45 to 85 minutes, the longer when other runs share the machine). It prints one line for each check. Only SIGNOFF PASS from the command, with every own check passing, signs the design off.

Other targets: `make synth`, `make floorplan`, `make place`, `make stitch`, `make cts`, `make route`, `make final`, `make views`, `make check-views`, `make timing-final`, `make clock-report`, `make check-congestion`, `make hold-account`, `make power-modes`, `make stream-account`, `make shift-sim`, `make bist-sim`, `make reset-sim`, `make pictures`, `make pictures-routed`, `make early`, `make equiv-placed`. Each layout stage saves a database and a DEF under `build/layout/` and runs again when the content of its inputs changes.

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
