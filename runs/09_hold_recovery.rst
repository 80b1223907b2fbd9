Hold and scan recovery
======================

The layout of release 1.1 (commit a1ee5b9) carried 4,823 hold cells in 316 um2, 8.5% of its routed cells. This record finds the three causes that its run record left open, changes the flow at each, and ends in the closing run of commit 2a2d80c. The RTL, the constraints, the port budgets and the outline did not change. Experiments were run on the tree stage and the routing script from the stitched placement of a1ee5b9, and judged on the router's own timing of the extracted layout, one corner a session.

Hold repair after global route
------------------------------

The route stage repaired hold with the tree stage's call, which pads ends that already meet the margin. It inserted 1,974 cells for 89 failing ends. It now repairs only the ends under its margin (``repair_timing -hold_missed_only``), with a margin of its own, ``ROUTE_HOLD_MARGIN``. The margin is the +5 ps aimed at plus the largest amount by which an end's hold read worse on extracted wires than on the global routes that the repair sees. That was 1.4 ps at the worst end of a1ee5b9. With the chains ordered by leaf it was 2.7 ps, at the first flop of chain 2, which its scan input reaches over a long wire: +7.5 ps on global routes and +4.8 ps extracted, with a margin of 7 ps. Hence 5 + 2.7 = 7.7 ps, taken up to 8 ps.

.. list-table::
   :header-rows: 1

   * - Route stage
     - Cells it inserts
     - Hold cells in all
     - Hold at FF, extracted
   * - padding every end (a1ee5b9)
     - 1,974
     - 4,823
     - +6.7 ps
   * - failing ends only, 7 ps, tree of a1ee5b9
     - 188
     - 3,037
     - +5.6 ps
   * - failing ends only, 7 ps, the new tree
     - 48
     - 1,347
     - +4.8 ps
   * - failing ends only, 8 ps, the new tree
     - 91
     - 1,390
     - +6.3 ps

Repairing only the failing ends at the tree stage as well gave 1,535 cells, but hold at FF ended at +2.7 ps, because every end then stood near the margin on global routes. That change was not kept.

The macros' clock lead
----------------------

The lead that the tree builds is not lost. Four macros and their input registers, followed through every stage of a1ee5b9 (mean late arrival of the registers less the macro's late arrival, at FF):

.. list-table::
   :header-rows: 1

   * - Macro
     - Tree, before repair
     - Tree, after repair
     - Global route, after repair
     - Extracted
     - Extracted, SS
   * - accumulator bank 0
     - 18.5 ps
     - 20.8 ps
     - 23.8 ps
     - 23.4 ps
     - 44.8 ps
   * - reference bank a0
     - 17.1 ps
     - 18.5 ps
     - 20.2 ps
     - 19.1 ps
     - 32.0 ps
   * - reference bank b2
     - 14.2 ps
     - 17.2 ps
     - 17.9 ps
     - 16.4 ps
     - 26.3 ps
   * - template RAM
     - 18.4 ps
     - 20.5 ps
     - 20.2 ps
     - 19.6 ps
     - 36.4 ps

The hold account's figure of about 1 ps was its own. It set the launching register's early-derated clock against the macro's late-derated clock and left out the common-path credit, as a path report gives them:

.. code-block:: text

   Startpoint: u_reference_store.u_bank_a0.wd_q[63]$_DFF_P_   clock 124.4 ps (early)
   Endpoint:   u_reference_store.u_bank_a0.u_macro/wd_in[63]   clock 125.7 ps (late), CRPR -10.4 ps
               hold 50.0 ps, uncertainty 8.0 ps, required 173.3 ps, one HB1 cell, slack +25.0 ps

The register's clock arrives at 144 ps late and 124 ps early, and the macro's at 126 ps late. Of the 19 ps lead, the 5% derates on both branches below their common buffer and the macros' 10% derate for their typical-only view leave about 10 ps in the check (-9.7 ps of skew with the credit, median of the macro inputs). The account now reports the skew with the credit. The cells then came from the check itself: 50 ps of hold and 8 ps of uncertainty against 38 ps from clock to output and about 6 ps of wire and gate, with 10 ps of effective lead. ``MACRO_CLOCK_LEAD`` went from 30 to 50 ps at SS, about 29 ps at FF, and the macro inputs' hold cells went from 1,006 (and 907 with the other changes) to 153. The paths into the macros keep 480 ps of setup slack, and the read paths gain the 20 ps.

Port inputs
-----------

768 port-input ends took 2,487 cells. At FF an end needs its capturing register's skew from the budget's reference, plus its hold time and the 8 ps uncertainty and margin, less the port's own wire. The budget's 0 ps minimum delay counts from an early-derated register near the mean, and the port register's clock is late-derated, with no common-path credit between them, so the derates alone cost about 14 ps at an insertion delay of 145 ps. The medians of the account at a1ee5b9 were 26.6 ps of skew and 6.2 ps of hold time, and the route stage's padding brought the added delay to 68.6 ps, 3.2 cells an end. Most of these ends are the 512 bits of ``wb_in``, each a port straight into a register of the write-back input stage, and 102 of ``cmd_data``, 80 of ``axi_rdata`` and 40 of ``tpl_data``.

A delay cell gives at FF, into about 1 fF with a 10 ps edge: HB1 16 ps (0.058 um2), HB2 23 ps, HB3 31 ps and HB4 39 ps (0.102 um2). The larger cells give more delay for their area, but the repair does not reach for them: with HB1 and HB2 barred it used 2,961 cells instead of 3,037 and 240 um2 instead of 212, mostly BUFx2, and hold at FF fell to +3.3 ps. The cell set stays as it was.

The port registers' skew does cut the count. The tree stage now hangs each leaf that clocks registers fed straight from a port ``PORT_REGISTER_LEAD`` ahead of the mean at SS, with none further ahead than the 30 ps bound less ``PORT_SKEW_GUARD``. Where a leaf also clocks other registers, those registers get a buffer of their own. 515 registers on 30 leaves qualify, nearly all of the write-back input stage; the registers of ``cmd_data``, ``axi_rdata`` and ``tpl_data`` stand behind clock gates and keep their clock. A lead of 20 ps with a guard of 4 ps cut the port inputs' cells from 1,556 to 1,098 on the same route stage, but the routed layout put one port register 28.7 ps ahead of the mean at SS, too near the bound. The flow takes 15 ps and a guard of 10 ps: it cuts the port inputs' cells to 1,230 in the closing layout, where the port registers of ``clk`` stand -22.3 to +20.1 ps from the mean at SS and -12.3 to +11.9 ps at FF. The latest of them are the input registers of bank a1, behind the window fill's logic, which stand under the same branch as the macros' new clock buffers; they were not moved.

Scan order after the tree
-------------------------

The chains were ordered by placement before the tree existed, and 5,297 of the 11,980 links crossed leaves, 104 of them into a leaf clocked over 8 ps later. The tree stage now orders them again once the tree stands: the flops of one leaf stay together in placement order, and the walk goes from leaf to leaf by the cheapest link, where each picosecond by which the next leaf is clocked more than 2 ps later at FF costs as much as 5 um of wire. The domains, the 16 runs, the synchronizer pairs and the chains' last flops follow the same rules as before, the two lockup latches move to the new domain changes, and the buffers on the old links are taken out before the new links are repaired. The chains are not turned round towards their scan outputs any more, since that would reverse their arrival order. The stitch stage's own order, which CI checks, is unchanged, and the routed netlist's shift simulation and the SCANDEF follow the new record, ``cts_chains.tsv``.

.. code-block:: text

   Placement order: 11980 links, 5297 across leaves (15028 um), 104 later by over 8 ps, 22848 um in all
   Leaf order: 11980 links, 510 across leaves (3134 um), 1 later by over 8 ps, 26746 um in all

The links' wire, flop to flop, grows by 17%, nearly all of it inside leaves, where the serpentine cut down to one leaf wanders. The routed wire of the nets that carry a link (with their functional loads) went from 83,442 to 84,143 um. The scan links' hold cells went from 1,260 to 29 on 29 ends in the closing layout, and the tree stage's setup repair starts from -24.2 ps instead of -145.6 ps, whose worst end was a scan input of the write-back stage.

Hold account
------------

``make hold-account`` on each layout, cells by the class of end that they protect. Each column adds one change to the one before, on the stitched placement of a1ee5b9, except the last, which is the closing run with a lead of 15 ps at the port registers and a margin of 8 ps at routing.

.. list-table::
   :header-rows: 1

   * - Class
     - a1ee5b9
     - failing ends only at routing (7 ps)
     - port registers 20 ps ahead
     - macros 50 ps ahead
     - chains by leaf
     - closing run
   * - Port inputs
     - 2,487
     - 1,556
     - 1,098
     - 1,148
     - 1,126
     - 1,230
   * - Scan links within a domain
     - 1,260
     - 515
     - 530
     - 539
     - 29
     - 29
   * - Macro inputs
     - 1,006
     - 937
     - 907
     - 154
     - 153
     - 159
   * - Clock crossings, flop to flop, scan links across domains
     - 70
     - 29
     - 29
     - 34
     - 39
     - 38
   * - Hold cells in all
     - 4,823
     - 3,037
     - 2,564
     - 1,875
     - 1,347
     - 1,456
   * - Their area
     - 316.1 um2
     - 212.0 um2
     - 182.6 um2
     - 140.4 um2
     - 110.2 um2
     - 117.0 um2
   * - Hold at FF, router's extracted timing
     - +6.7 ps
     - +5.6 ps
     - not run
     - +5.9 ps
     - +4.8 ps
     - +7.6 ps

The four changes, one after the other, saved 3,476 cells: the route stage's padding 1,786 (51%), the macros' lead 689 (20%), the scan order 528 (15%) and the port registers' lead of 20 ps 473 (14%). The closing settings of 15 ps and 8 ps gave 109 back, for 3,367 cells fewer than at a1ee5b9. The port inputs are now 84% of the account, at 1.6 cells an end, and their median end still needs about 53 ps at FF:

.. code-block:: text

   class                         launch capture   skew  clk-Q   data  hold   unc  crpr  added  /buf  after
   macro inputs                   125.6   116.2  -15.4   37.9    6.5  50.0   8.0  -5.9   29.5  29.5   33.6
   scan links in a domain         124.2   148.1   13.6   36.8    0.0   8.4   8.0 -10.3   16.2  16.2   21.1
   port inputs                    132.7   147.7   15.1    2.4    0.0   5.4   8.0   0.0   52.7  27.3   25.6

Utilization
-----------

The tree stage's layout now fills 51.6% of the frozen core, against 51.8% at a1ee5b9, and the routed one 51.6%. The specification's band of 51.5 to 52.5% sized the outline at RTL freeze, and from then on the outline is the frozen one. The floorplan check now holds every layout to the frozen die of 236.52 x 157.68 um and the layout after the tree to 52.5% at most, with no lower bound. It fails on a copy with a taller die and on one whose small buffers and delay cells are swapped for BUFx16f (53.9%), both in ``make check-floorplan-cts-fault``.

Closing run
-----------

Commit 2a2d80c was cloned beside the locked limits and testbench, and ``make signoff`` ran there with an empty build folder (101 minutes, while other runs shared the machine). All 22 of the project's own checks passed, and the sign-off command gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        84 of 84 items passed
   PASS  clocks       44 of 44 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS inter_pred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - a1ee5b9
     - 2a2d80c
   * - Hold cells
     - 4,823 (316 um2)
     - 1,456 (117 um2)
   * - Hold at FF, SS, TT (sign-off)
     - +6.6, +16.9, +10.7 ps
     - +7.0, +19.4, +13.3 ps
   * - Setup at SS, func, capture and bist (sign-off)
     - +36.1 ps
     - +46.0 ps
   * - Scan shift setup
     - +3.84 ns
     - +3.81 ns
   * - Power at the workload, TT (estimate)
     - 80.0 mW
     - 79.8 mW
   * - Static drop, VDD and VSS (estimate)
     - 1.37%, 1.78%
     - 1.37%, 1.78%
   * - Cells after routing, taps and fill aside
     - 56,585
     - 53,285
   * - SLVT share
     - 8.5%
     - 8.8%
   * - Utilization after the tree, routed
     - 51.8%, 52.1%
     - 51.6%, 51.6%
   * - Wire
     - 494,742 um
     - 494,991 um
   * - Port registers of ``clk`` from the mean, SS
     - -9.1 to +8.2 ps
     - -22.3 to +20.1 ps
   * - Views against flat timing, slack and arcs
     - 2.66, 1.28 ps
     - 2.58, 1.31 ps

.. image:: images/route_final.png
   :width: 640

Setup gained 10 ps. The worst path at SS is now in the boundary blender (``u_obmc_blender.left_weight_q[2][2]`` to ``samples_q[26]``), where the capturing register is clocked 36 ps before the launching one. The template matcher's path of a1ee5b9 no longer binds.

Not run: a sweep of ``PORT_REGISTER_LEAD``, ``SCAN_ORDER_ALLOWANCE`` or ``SCAN_ORDER_WEIGHT`` (one setting each went into the flow, after the 20 ps lead was seen too near the bound), an early clock for the port registers behind clock gates, and dynamic drop. The lead of every macro at each stage was measured for all twelve, and four are shown above.
