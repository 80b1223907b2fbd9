Global route without overflow, and the output ports' buffers
=============================================================

The closing run of commit c8e2fde left three of the project's own checks failing: one gcell edge of the global route one track over at the pin edge of bank a2, the utilization after the clock tree 0.5 points under its target, and ``pred_ready``'s setup in the Liberty views 3.7 ps off flat timing. This record follows the first and the last to their causes. The outline, the RTL and the constraints did not change. Experiments were judged at global route, on the stitched placement before the clock tree and then with the routing script's own first global route on the layout after the tree and its repair.

Global route
------------

The overflowing edge at c8e2fde held eight write-back links on seven M6 tracks. Counting the M6 wires that cross the last gcell column of bank a2 in the global route's guides, row by row, showed why:

- The links of the bus's lower half ran within 12 um of the row's bottom edge, five to eight to a gcell, where M6 was full. Global placement had drawn their drivers in WB1, and the second-stage registers in WB2, to the bottom of the row, because the macros' density pushes the cells beside them towards the row's ends. Bits 0 to 255 have their pins between 91.6 and 123.4 um, and their drivers stood between 90 and 104 um.
- Higher up the same column, 120 of the 170 other wires were the window fill's data and the banks' selects on their way to the data gates of banks a0 and a1. The repair's buffers for them stood in the middle of the band, about 60 um east of the a0/a1 channel, and each wire crossed banks a2 and a1 on M6. The data gates themselves, one in front of each bank register, had been placed in the band, away from their held registers.

The changes, in the order in which they were tried:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Change
     - Stitched placement
     - After the tree
   * - none (c8e2fde)
     - 2 edges
     - 1 edge (bank a2)
   * - every link at its pins' height, eight to the micron over the row
     - 26, at the pin edges of banks a1, a3, b0 and b2
     -
   * - 4, 5 or 6 links to the micron over the row, the rest below the row and over the band
     - 8, 17, 13, mostly at the band's bottom over a3 and b0
     -
   * - data gates held beside their registers, and one buffer a net for each channel at the channel's top, with the links left to placement or at 5 or 7 to the micron
     - 5, 10, 13, nearly all in the band's bottom row
     -
   * - the same, each buffer at its driver's height (links left to placement, 5 or 6)
     - 8, 10, 8
     -
   * - the same, each channel's buffers spread over the band's height in the order of their drivers' heights (links left to placement, 6 or 7)
     - 4, 0, 0
     - with 6 and 7: 1 and 2, in the band's middle
   * - as above with 9 links to the micron
     -
     - 9, at the pin edges of banks b0 and b2
   * - as above, the band filled to 40% instead of 50% in global placement, with 6, 7 or 8 links to the micron
     -
     - 1 (under the row), 0, 0

With the links at their pins' spacing, M6 overflowed at every pin edge. Moving links into the band relieved the row but crowded the band's bottom, where the feeds to the channels ran too. Holding the data gates with their registers and giving each channel its own buffers took the fill's wires off the macros, and spreading those buffers over the band's height took them off the band's bottom edge. The rest of the band's overflow lay in its middle, over banks a3 and b0, under the AXI pins and the beat buffers, and a lower fill of the band in global placement cleared it. Seven links to the micron over the row is the middle of the three counts that passed.

The changes to the ports' buffers below moved the placement again, and the closing run of commit a1ee5b9 judged the route once more: no gcell edge over capacity after the tree, and no violation after detailed routing. The congestion report now says so in a line of its own, because the router writes no report without overflow, and the check fails on a report with neither entries nor that line (``make check-congestion-fault``).

.. code-block:: text

   Reading build/layout/congestion.rpt
   0 gcell edges over the adjusted capacity, 0 tracks in all
   CONGESTION PASS no gcell edge over capacity on the whole die

.. image:: images/route_congestion.png
   :width: 640

Liberty views
-------------

The timing model read ``pred_ready``'s setup 3.6 to 4.9 ps pessimistic even at its grid points, while every other input's setup was within 1 ps and every hold within 0.01 ps. The error entered at one gate: an AO21 whose other input was ``pred_valid``, read behind ``pred_valid``'s port buffer. The port buffer had been put on the output's whole net, so the block's own loads of ``pred_valid`` shared the port's load. The timing-model writer characterizes the inputs with each output at a large load (about 87 to 92 fF inferred, against the 10 fF of sign-off), which made ``pred_valid``'s edge at the AO21 about 540 ps instead of 90 ps and slowed the ``pred_ready`` path behind it. Flat timing with 87 fF on ``pred_valid`` matched the model within 0.34 ps. Neither ``set_load`` nor ``set_max_capacitance`` in the constraints used for writing changed the table.

Each output's port buffer now drives the port alone, and the block's own loads of the output stay ahead of it (``pred_valid`` and ``apb_pready`` are the two outputs that have such loads). On a copy of the c8e2fde layout with only that connection changed and rerouted, every views check passed. The next full layout, commit 778d168, passed at SS but missed at FF by up to 0.46 ps: ``pred_ready``'s setup arc read 3.23 ps short and its hold arc, and ``axi_arready``'s, 3.01 ps long. Over all 1,454 input checks the view's arcs stood a median 2.1 ps (setup) and 2.6 ps (hold) off flat timing at FF, all in the direction of a later capture clock. The clock port was the cause. The tree's root stood 80 um from the ``clk`` pin, and the view lumps that wire into the pin's capacitance (13.4 fF), so the chip's driver reads slower into the view than into the wire, and the difference enters every arc. ``clk`` now drives one BUFx12f beside its pin, as ``pclk`` and ``tck`` drive the first buffer of their delay chains, and the pin's capacitance is 2.5 fF. In the closing run the largest difference is 1.28 ps in an arc and 2.66 ps in a slack (``axi_arready`` setup), in every mode at SS and FF.

Hold cells
----------

The hold account of the closing layout (``make hold-account``) counts 4,823 hold cells in 316 um2, against 3,554 in 241 um2 at c8e2fde:

.. list-table::
   :header-rows: 1

   * - Class
     - c8e2fde
     - a1ee5b9
     - Ends at a1ee5b9
   * - Port inputs
     - 2,007
     - 2,487
     - 768
   * - Scan links within a domain
     - 953
     - 1,260
     - 1,034
   * - Macro inputs
     - 525
     - 1,006
     - 1,002
   * - Clock crossings, flop to flop, scan links across domains
     - 69
     - 70
     - 65

The clock tree's repair inserted 2,849 cells for 1,122 failing ends and the repair after global route 1,974 cells for 89 failing ends, whose worst slack was -10.1 ps. At c8e2fde the second repair had inserted 1,393 cells for 4 failing ends. The repair pads ends that already meet the hold margin: after it, the median end of each large class stands 25 to 32 ps above zero at FF. On the same placement and tree, a route stage that repairs only the ends that miss the margin inserted 94 cells instead of 1,974, for 2,943 hold cells (207 um2) in all, but hold at FF then ended at +3.8 ps in the project's own timing of the extracted layout, under the +5 ps aimed at, because extracted wires read about 1.4 ps worse than global routes. With a margin of 7 ps at routing and the same repair, it inserted 188 cells, for 3,037 hold cells (212 um2), and hold at FF ended at +5.6 ps in the same timing, which read +6.7 ps on the closing layout where sign-off read +6.6 ps. That run was made after the release run had started and was not signed off, so it is the next change, not part of this layout. The macros' clocks lead their input registers by 14 to 21 ps at FF after the tree, but the hold account of the routed layout finds the macro-input ends clocked a median 1 ps apart, both here and at c8e2fde, so the lead that the tree aims at is lost by routing at FF. That is not explained yet.

Worst paths
-----------

From ``make timing-final`` on the closing layout (extracted wires, one corner a session). The router's timing reads setup 6 ps worse than sign-off's (+29.7 against +36.1 ps) and hold at FF the same within 0.1 ps (+6.7 against +6.6 ps).

The worst path of ``func``, ``capture`` and ``bist`` at SS is the same, through the template matcher's SAD adders:

.. code-block:: text

   Startpoint: u_template_match.operand_second[2][0]$_DFF_P_     clock 234.7 ps
   INVx1, NAND2x1, FAx1, INVx1, AO22x2, AO21x1, AND2x2, AO21x1, MAJx2, AO32x1, INVx2,
   OA21x2 (fanout 13), XNOR2x2, FAx1 x4, AO21x1, OAI21x1 x2, AO21x1, AND2x2, INVx1, OA211x2   1029.8
   Endpoint: u_template_match.sum_second[1][9]$_DFF_P_/D          clock 197.9 ps (+10.3 ps CRPR), required 1059.4, slack +29.7 ps

It is limited by the carry chain of the second adder stage, four full adders in series behind a select with a fanout of 13, and by the clock: the capturing register is clocked 37 ps before the launching one. In ``shift`` the worst setup path is ``scan_en`` through its buffer tree to a reference bank's scan enable, with +3,820 ps of the 5 ns half-period budget.

The worst hold path at FF is the same in every mode, a scan link in the sequencer:

.. code-block:: text

   Startpoint: u_sequencer.blend_mix$_DFF_P_         clock 121.2 ps
   u_sequencer.blend_mix$_DFF_P_/QN  SDFHx4_SL  +24.4   145.6
   Endpoint: u_sequencer.blend_weight[1]$_DFF_P_/SI  clock 140.5 ps (-16.1 ps CRPR, +8 ps uncertainty), required 139.5   slack +6.7 ps

The capturing flop is clocked 19 ps after the launching one, because the chain is stitched in placement order before the tree, across two leaf clusters.

The ten worst ends of ``func`` at SS:

.. list-table::
   :header-rows: 1
   :widths: 10 34 22 34

   * - Slack (ps)
     - End
     - Start
     - What limits it
   * - +29.7
     - ``u_template_match.sum_second[1][9]``
     - ``operand_second[2][0]``
     - second SAD adder stage's carry chain, and an early capture clock
   * - +30.0
     - ``u_template_match.sum_second[1][5]``
     - ``operand_second[2][0]``
     - the same
   * - +30.8
     - ``u_obmc_blender.top_q_row[1][15]``
     - ``u_sequencer.top_corner``
     - the corner select's fanout into the blend arithmetic
   * - +31.3
     - ``u_window_fetch.plane_base[15]``
     - ``first_beat[1]``
     - beat alignment mux and the address adder
   * - +32.2
     - ``u_template_match.g_sad_row[0].row_store[0][16]``
     - ``sum_second[0][1]``
     - the SAD row's accumulating adder
   * - +32.7
     - ``u_template_match.g_sad_row[3].row_store[0][16]``
     - ``sum_second[0][1]``
     - the same
   * - +33.3
     - ``u_template_match.g_sad_row[4].row_store[0][16]``
     - ``sum_second[0][1]``
     - the same
   * - +33.5
     - ``u_template_match.g_sad_row[2].row_store[0][16]``
     - ``sum_second[0][1]``
     - the same
   * - +33.6
     - ``u_obmc_blender.top_q_row[1][11]``
     - ``u_sequencer.top_corner``
     - as the third
   * - +33.6
     - ``u_template_match.sum_second[4][10]``
     - ``operand_template[4][0]``
     - as the first

No path through a macro, over the reference row or through the write-back links is among them. The interpolator's product rows, which led at c8e2fde, now stand behind the template matcher. If the clock had to go faster, the next changes would be, in order: balance the template matcher's registers against their clock leaves (the worst path loses 26 ps net to skew), split its second adder stage, register the sequencer's corner select nearer the blender, and split the window fetch's beat alignment from its address adder. All but the first are RTL changes.

Closing run
-----------

``make signoff`` ran from a clean clone of commit a1ee5b9 with an empty build folder (49 minutes on 8 cores), in a folder beside the locked limits, so the lock was compared. It rebuilt synthesis, the layout and the GDS, ran the project's own checks, wrote and checked the hand-off views, and then ran ``signoff run signoff/inter_pred.toml --record``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        84 of 84 items passed     setup +36.1 ps at SS in func, capture and bist; hold +6.6 ps at FF
   PASS  clocks       44 of 44 items passed     port skew 9.7 ps at SS (at most 45.5), clock slew 40.3 ps at TT
   PASS  electrical   25 of 25 items passed     worst slew 275.5 ps at SS (at most 320)
   PASS  power        5 of 5 items passed       80.03 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed       VDD 1.3714 % (at most 2.4), 9.6 mV; VSS 1.7813 %, 12.5 mV
   PASS  routing      5 of 5 items passed       0 violations
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     4 of 4 items passed       lines 100%, branches 100%
   PASS  mutants      2 of 2 items passed       28 of 30, 18 of 20 in control logic
   PASS  goals        3 of 3 items passed       die 37,294 um2
   SIGNOFF PASS inter_pred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks gave 21 passed and 0 failed:

.. code-block:: text

   PASS slvt                 SLVT is 8.5% of cells
   PASS floorplan_routed     52.1% of the core after routed stage; 16 chains of 749 to 750 flops
   PASS floorplan_cts        51.8% of the core after cts stage (target 52% after the clock tree)
   PASS bumps
   PASS congestion           no gcell edge over capacity on the whole die
   PASS congestion_fault     fails on a route without M6 and M7, and on an empty report
   PASS clock_slow           clk: 1380 port registers, -9.1 to +8.2 ps from the mean (bound 30 ps)
   PASS clock_fast           clk: 1380 port registers, -6.8 to +9.1 ps from the mean
   PASS clock_fault, shift, bist, reset
   PASS views, views_timing, views_timing_fault, views_load_fault
   PASS views_lef, views_lef_fault, views_scan, views_scan_fault

The utilization after the clock tree is back inside its band, at 51.8%, mainly because of the 524 buffers that feed the channels (53 um2) and the larger hold account (75 um2 more). Neither was made for that purpose.

.. list-table::
   :header-rows: 1

   * - Figure
     - c8e2fde
     - a1ee5b9
   * - Global route, gcell edges over
     - 1
     - 0
   * - Setup at SS, every mode
     - +33.4 ps
     - +36.1 ps
   * - Hold at FF, SS, TT
     - +6.9, +21.2, +13.2 ps
     - +6.6, +16.9, +10.7 ps
   * - Hold cells
     - 3,554 (241 um2)
     - 4,823 (316 um2)
   * - Cells after routing, taps and fill aside
     - 54,261
     - 56,585
   * - Utilization after the tree, routed
     - 51.5%, 51.6%
     - 51.8%, 52.1%
   * - Wire
     - 505,002 um
     - 494,742 um
   * - Power at the workload, TT
     - 79.7 mW
     - 80.0 mW
   * - Static drop, VDD and VSS
     - 1.33%, 1.79%
     - 1.37%, 1.78%
   * - Views, largest difference from flat timing
     - 3.69 ps (``pred_ready`` setup, SS)
     - 2.66 ps in a slack, 1.28 ps in an arc

.. image:: images/route_final.png
   :width: 640

Not run: the closing run of commit 778d168 was stopped once its own checks had shown the views' miss at FF, before the sign-off command ended. The scan chains are still stitched in placement order before the tree.
