# inter_pred

`inter_pred` is the multi-hypothesis inter-prediction unit of an 8K60 video decoder. It takes coding-unit commands and reconstructed templates, fetches reference windows over an AXI4 read master, refines extra hypotheses by template matching, interpolates each hypothesis with an 8-tap separable filter, blends the hypotheses in sequence, applies overlapped-block blending at the top and left boundaries, and returns 10-bit luma and chroma prediction. It also carries the loop filter's 512-bit write-back across the chip in two register stages. The block is flat, in ASAP7 at 1.1 GHz, with twelve SRAM macros, full scan, March memory BIST and an IEEE 1149.1 TAP. Six copies sit on the chip.

<img src="runs/images/eco_final.png" width="420" alt="Routed layout of the ECO: reference macro row at the north, accumulation pair at the south-east">

Release 1.3 is commit fae26f1 ([release record](runs/15_release_1_3.rst); ECO records: [first round](runs/11_eco_tap_update.rst), [second and third rounds](runs/13_eco_like_synthesis.rst)). It is an ECO of release 1.2's routed layout that moves the TAP's instruction register and `BIST_CTRL` to the falling edge of `tck`, as IEEE 1149.1 gives it, and reads IDCODE 0x20A7_0001. Seven cells are added and six removed, and no other cell moves. One `make signoff` from an empty build folder in a clean clone of that commit gives SIGNOFF PASS for release 1.2's layout (`signoff/inter_pred.toml`) and for the ECO layout (`signoff/inter_pred_eco.toml`), with every own check passing on both, and in the same clone `signoff run --release` passes for both configurations. Two earlier closing runs were not signed off: commit 152f872 left the ECO layout's `equiv` check open ([record](runs/12_release_1_3.rst)), and commit 4c6648d's ECO layout put the TAP's 17 update flops 41.7 ps after `tck`'s mean arrival at SS, over the project's 30 ps bound for port registers, which the project's clock report showed only once it counted falling-edge registers ([record](runs/14_release_1_3.rst)).

Release 1.2 is commit 349c54c ([release record](runs/10_release_1_2.rst)), signed off. Built from its own checkout, it gives the same synthesized netlist, routed DEF and routed netlist, byte for byte, as `make` at release 1.3. Release 1.1 is commit c04a5b7 ([release record](runs/08_release_1_1.rst)), and release 1.0 is commit 80d1168 ([release record](runs/06_release_1_0.rst)). All three stay buildable from their own checkouts: each was built there, with an empty build folder, as far as its routed DEF, beside release 1.3's release bars; releases 1.0 and 1.1 gave the routed and hold cell counts that their READMEs give ([release record](runs/15_release_1_3.rst)).

## Targets

Figures come from the closing sign-off run of commit fae26f1, release 1.3, on the ECO layout (`make signoff` in a clean clone, [release record](runs/15_release_1_3.rst)) unless a row says otherwise, and release 1.2's figures from the same run are named where they differ. Slack is sign-off's, with extracted parasitics and 5% derates. Every figure that rests on the fakeram macros' typical-only timing and power views is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 909 ps in func, capture, bist | WNS +46.0 ps in all three, TNS 0 | sign-off `slack` |
| Hold at FF (and SS, TT) | no violation, every mode; +5 ps at FF | +7.4 ps at FF, +20.2 ps at SS, +13.3 ps at TT (release 1.2: +7.0, +19.4, +13.3) | sign-off `slack` |
| APB and TCK | 200 MHz and 50 MHz, asynchronous | met; every crossing has a listed scheme | sign-off `slack`, `crossings` |
| Scan shift | 100 MHz | setup +3.82 ns, hold met | sign-off `slack` |
| Throughput of a 16x16 CU | cu_cycles x columns at most 3,200 | 671 x 4 = 2,684 | sign-off `goals` |
| 8K60 stream (reported, not a target) | 849 cycles a CU with window fill | 1,409. Only 22% of the fill overlaps the CU before, because no window is free before cycle 247 and one fill write a cycle paces the rest | bench `+test=workload`; `make stream-account` at 146cc56 |
| Cells | about 50,000 (ceiling 100,000) | 46,852 synthesized in release 1.2; 53,286 routed after the ECO (53,285 in release 1.2) with 1,456 hold cells (117 um2) | sign-off `size`, `placement`; `make hold-account` on release 1.2 |
| SLVT share | at most 35% of cells | 8.8% of the routed cells | `scripts/slvt_share.py` |
| Utilization | 52% at RTL freeze; since then the frozen outline, at most 52.5% after the tree | 51.6% after the clock tree (51.8% in release 1.1), 51.6% routed | `make check-floorplan-cts`, sign-off `placement` |
| Outline | 1.5:1, die 37,290 to 37,300 um2 | die 236.52 x 157.68 um (37,294 um2), core 230.04 x 153.36 um | sign-off `goals` |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7, no router violation | sign-off `routing` |
| Global route | no overflow on the whole die (design review R8) | no gcell edge over capacity (1 at c8e2fde, 22 at 086b7e9) | `make check-congestion` |
| Static IR drop | under 2.4% at workload power (3% at 1.25 times) | 1.37% on VDD, 1.78% on VSS (12.5 mV) | sign-off `ir`, estimate |
| Power at the sustained workload | no limit; the grid is planned for 90 to 100 mW | 79.8 mW at TT, 59.6 mW of it in the macros (80.0 mW in release 1.1) | sign-off `power`, estimate |
| Scan | 16 chains within one flop, lockup latches | 14 chains of 750 and 2 of 749 flops, ordered by clock leaf after the tree, 2 DLLx1 lockup latches; 29 hold cells on scan links (1,260 in release 1.1); shift simulation of the routed netlist passes | `make check-floorplan-routed`, `make shift-sim` |
| Memory BIST | March on all twelve macros through the TAP, passing on the routed netlist | passes on the routed netlist | `make bist-sim` |
| Clock skew at port registers | within the tree's 30 ps skew bound | clk: -22.3 to +20.1 ps from the mean at SS, -12.3 to +11.9 ps at FF; insertion 240 ps. tck on the ECO layout: 29 port registers, the TAP's 17 update flops among them, at -4.4 to +19.8 ps at SS and -1.4 to +2.9 ps at FF | `make clock-report` |
| Hand-off views | Liberty within 3 ps of flat timing at every port; LEF and SCANDEF true to the layout | LEF and SCANDEF pass; Liberty within 2.58 ps in slack and 1.31 ps in arcs at every port, every mode, SS and FF | `make check-views` |
| DRC, LVS | no class of error beyond a stock block's | pass | sign-off `drc`, `lvs` |
| ECO 1 | no start cell moved, only the patch's cells added; LEF pins, scan chains and SCANDEF of release 1.2; hold at FF +5 ps; setup within 2 ps of +46.0 ps | cells_moved 0, cells_added 7 (6 removed); pins, chains and SCANDEF compared equal; +7.4 ps and +46.0 ps | sign-off `frozen`, `goals`; `make check-eco-views` |
| Equivalence of the ECO layout | proved against the resynthesized netlist | 12,026 of 12,026 registers proved, with the patched RTL synthesized like release 1.2's netlist; the routed netlist also proved equal to the patched RTL by the flow's own checker in two chained proofs, and a netlist with one patch gate changed found different (at 5ccfaf8, on a copy of the closing build) | sign-off `equiv`; `make eco-equiv` |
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
- ECO 1 (release 1.3): the TAP's 17 update flops on the falling edge of `tck` and IDCODE version 2, as patches in `eco/` on copies of the locked RTL and testbench, the patched RTL synthesized like release 1.2's netlist, the functional cone copy (`scripts/eco_cones.py`), the layout ECO (`flow/eco.tcl`) with no start cell moved and the added clock inverter fed from the first level of the `tck` tree, and its sign-off configuration with the `[frozen]` table. SIGNOFF PASS on both layouts from one `make signoff` at commit fae26f1, every own check passing on both, and the release bars ([release record](runs/15_release_1_3.rst)).
- The flow's own proof of the ECO's routed netlist against the patched RTL (`make eco-equiv`), in two chained proofs with a fault that it finds. It is not one of the checks of `make signoff`.

Open:

- Nothing of the specification's targets or of release 1.3's; `signoff/pending` is empty.
- `make eco-equiv` is not among the checks of `make signoff`; it ran at commit 5ccfaf8 on a copy of release 1.3's closing build folder, not in the closing run.
- Releases 1.0 and 1.1 were rebuilt from their own checkouts only as far as the routed DEF; their sign-off was not run again.

Noticed and left alone:

- The 17 update flops keep their release 1.2 names, whose suffix names the rising edge, and the ECO's sign-off reads a copy of the new netlist renamed to match.
- The port inputs now hold 1,230 of the 1,456 hold cells, at 1.6 cells an end. The registers of `cmd_data`, `axi_rdata` and `tpl_data` stand behind clock gates, so the tree stage does not clock them early, and the 0 ps minimum budgets count from an early-derated register against a late-derated port register ([run record](runs/09_hold_recovery.rst)).
- The input registers of reference bank a1 stand 20 ps after the mean at SS, within the 30 ps bound, under the branch that now also carries the macros' clock buffers.
- Repairing only failing ends at the tree stage as well gave 1,535 hold cells but left hold at FF at +2.7 ps in the router's timing, so that stage still pads.
- The scan links' wire grew by 17% between flop centres with the order by leaf, nearly all of it inside leaves.
- The survivors table in `doc/verification.rst` lists the four mutants that no run catches, each with its reason.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, `signoff run signoff/inter_pred.toml --only lock,design,bench,coverage,mutants`, the patched testbench of the ECO on the patched RTL (`signoff run signoff/inter_pred_eco.toml --only design,bench`) and the TAP's own testbench, synthesis, placement and stitching, the floorplan check (and its failure on a bad layout), the shift and BIST simulations of the stitched netlist (and their failures on a cut chain and a stuck macro bit), the four-state reset check, the SLVT share, early sign-off on the placed DEF and equivalence of the placed netlist with the RTL, and ends with a count of passed and failed checks.

The whole sign-off, outside CI, is:

    make signoff

It rebuilds release 1.2's layout from the committed files (about 35 minutes on 8 cores), applies the ECO to it (`make eco`, about 3 minutes with its final views and GDS), and then checks both layouts side by side with `scripts/signoff.sh release` and `scripts/signoff.sh eco`: the project's own checks on each layout, the hand-off views (release 1.2's in `build/views_1_2`, the ECO's in `build/views`), and `signoff run --record` with `signoff/inter_pred.toml` and with `signoff/inter_pred_eco.toml`. It ends with the comparison of the ECO's LEF pins and SCANDEF with release 1.2's, the check of the patch's cell count against the sign-off goal, the TAP's own testbench and the patched testbench's stopped-clock BIST request on the frozen RTL. It prints one line for each check. Only SIGNOFF PASS from the command for both configurations, with every own check passing, signs the design off.

Other targets: `make synth`, `make floorplan`, `make place`, `make stitch`, `make cts`, `make route`, `make final`, `make eco-source`, `make eco-synth`, `make eco`, `make views`, `make check-views`, `make check-eco-views`, `make eco-tap-sim`, `make eco-bench-unpatched`, `make eco-pictures`, `make eco-equiv`, `make timing-final`, `make clock-report`, `make check-congestion`, `make hold-account`, `make power-modes`, `make stream-account`, `make shift-sim`, `make bist-sim`, `make reset-sim`, `make pictures`, `make pictures-routed`, `make early`, `make equiv-placed`. Each layout stage saves a database and a DEF under `build/layout/` (the ECO under `build/eco/layout/`) and runs again when the content of its inputs changes. Synthesis, too, is keyed on content.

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
| `eco/` | the ECO's RTL and testbench patches, the TAP's own testbench and the ECO's constraint |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, final view and report scripts |
| `scripts/` | the project's own checks, the GDS merge and the CI and sign-off drivers |
| `signoff/` | sign-off configuration, the locked limits, the bump points and the open items |
| `runs/` | table of runs, their records and the sign-off figures |
| `tools/` | tool command lines, synthesis script, equivalence job |
