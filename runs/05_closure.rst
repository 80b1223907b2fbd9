Closure: global route, hold repair and worst paths
===================================================

The routed layout of commit 086b7e9 gave SIGNOFF PASS from the command, but its global route left 22 gcell edges over the router's adjusted capacity, and 4,497 hold buffers were unexplained. This run record follows each class of fault to its cause, fixes it there, and ends with the closing sign-off run. The outline, the RTL and the constraints did not change. Every experiment below was judged at global route, on the stitched placement before the clock tree (2 s a route) or after the tree and its repair.

Global route
------------

The congestion map of 086b7e9 showed two hot spots. Twenty-one of the 22 overflowing edges lay in one column of gcells along the pin edge of accumulation bank 0, and under it at the south edge. The nets there were the read and write data of both accumulation banks. The banks face each other across a 12 um channel, which a soft blockage kept free of logic in global placement, so the accumulator's registers stood west of bank 0, and the 1,046 pins of both banks reached them over bank 0 on M6, the only horizontal layer over a macro. The last edge lay in the north band, where the reference banks' write registers, spread along the band by the placer, and the repeaters of the write-back links met in the middle.

The fixes, each aimed at one of these causes:

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Change
     - Cause it removes
     - Edges over
   * - none (086b7e9, stitched placement)
     -
     - 18
   * - accumulation channel open to the placer, 12, 20 or 30 um wide
     - the accumulator's registers kept out of the channel between the two banks' pins
     - 12, 3, 4
   * - each reference bank's registers placed beside the pin that they drive, with the inverter behind each, and held through placement (20 um accumulation channel)
     - the bank registers spread along the band, whose wires ran back to the channels
     - 1 to 3
   * - the same, clear of the rows' end caps, so that legalization no longer pushed them up to 33 um away
     - registers displaced by legalization
     - 1
   * - the write-back links left unbuffered from an INVx4
     - repeaters of the 512 links gathered where the two macro groups meet
     - 1, but 78 pins over the slew limit (460 ps) after routing
   * - each link repeated in the channels of pairs a2/a3 and b0/b1, at its own height
     - as above, within the slew limit
     - 1
   * - fence regions for the bank registers, tried before the placement above
     - as above
     - 5, registers not held by the placer's regions

Fence regions did not hold the registers, and an unbuffered link broke the slew limit, so neither was kept. A region adjustment of M5 to M7 over the macros made the route far worse (778 edges) and was dropped at once. The closing layout keeps the 20 um accumulation channel, the held bank registers and the repeated links, and a buffer at each scan input's pin.

After the clock tree and repair, the closing layout's global route has one gcell edge over the adjusted capacity (``make check-congestion`` in the closing run):

.. code-block:: text

   Reading build/layout/congestion.rpt
   1 gcell edges over the adjusted capacity, 1 tracks in all
     over u_reference_store.u_bank_a2: 1 edges, 1 tracks
        horizontal at (88.92, 95.76) um: 8 of 7 tracks, 8 nets
   CONGESTION FAIL 1 tracks over capacity on 1 gcell edges

The edge lies in the last gcell inside bank a2 before its pin edge, where M6 is the only horizontal layer and the write-back links at that height share it with the window fill's write data on its way to the channel. Across the runs the residue moved between one and two edges, at the pin edges of banks a2 and b0 and at the bottom of the north band, where each fill bit reaches eight bank registers through the repair's buffer trees, always one track over. It stays listed in ``signoff/pending``. Detailed routing ends with no violations. What would clear it next is a register stage for the fill data at each channel, which is an RTL change.

``scripts/check_congestion.py`` now holds the whole die to zero overflow and sorts the edges by area. It fails on a route of the same layout without M6 and M7 (``make check-congestion-fault``: ``CONGESTION FAIL 3217 tracks over capacity on 1673 gcell edges``) and on the layout of 086b7e9 (22 edges, 16 over bank 0).

.. image:: images/closure_congestion.png
   :width: 640

Hold repair
-----------

``make hold-account`` traces every hold buffer of the routed layout to the end it protects, with the scene of the least slack through it. Before the changes it gave:

.. list-table::
   :header-rows: 1

   * - Class of end
     - 086b7e9: buffers (um2)
     - Closing layout: cells (um2)
   * - Port inputs
     - 3,053 (284.9), 2,115 of them on ``wb_in``
     - 2,007 (149.0)
   * - Scan links within a domain
     - 941 (74.2)
     - 953 (55.9)
   * - Macro inputs
     - 419 (33.4)
     - 525 (32.2)
   * - Flop to flop
     - 76 (5.8)
     - 62 (3.6)
   * - Scan links across domains, clock crossings
     - 8 (0.8)
     - 7 (0.4)
   * - Total
     - 4,497 (399.0): 3,269 after the tree, 1,228 after global routing
     - 3,554 (241.1): 2,161 after the tree, 1,393 after global routing; 2,190 HB1xp67, 602 HB2xp67, 565 HB3xp67 and 197 HB4xp67

Every class was asked for by the FF corner (``func_fast`` binds 99% of them), and every mode asks for nearly the same ends, because the scan inputs' hold checks are timed in every mode.

- Port inputs: the minimum input delay is 0, and the capturing registers are clocked about 22 ps after the clock's mean at FF, with the 5% derates adding about 13 ps. Each end started about 45 to 56 ps short, and a BUFx2 gives about 15 ps at FF. Clocking the port registers 18 ps early by re-hanging their subtrees cut their buffers from 3,292 to 2,666 on the same placement, but 24 port registers then fell 33.8 ps below the mean at SS, past the 30 ps skew bound, and 290 buffers moved to the early registers' successors, so it was not kept.
- Cell choice: the platform's bar on ``*xp*`` cells also took the HB delay cells. Freed, they give about 27 ps a cell at a port input and 31 ps at a macro input, against 15 ps for a BUFx2. On the same placement this cut the hold cells from 5,253 (453 um2) to 4,558 (304 um2), and DRC and LVS pass with them.
- Macro inputs: each macro's clock was aimed 30 ps ahead of the mean of all leaves, but its own input registers stood on early leaves, so at FF it arrived 2 to 4 ps after them. It is now aimed 30 ps ahead of its own input registers at SS and by the same share at FF, which cut the macro-input buffers from 1,438 to 919 on the same placement. Placing the bank registers beside their pins took away the wire delay that had served their hold before, so this class is still larger than at 086b7e9.
- Scan links: the chains are stitched in placement order before the tree, and no link lies under one leaf buffer, so the capturing flop is clocked a median 22 ps after the launching one. Re-stitching each strip by leaf cluster after the tree is the next change, not made here.

The closing layout has 3,554 hold cells in 241 um2, 21% fewer than at 086b7e9 and 40% less area, and its least hold slack at FF is +6.9 ps in every mode at sign-off, above the +5 ps aimed at. A buffer added at ``trst_n``'s port was the last hold fix: without it, ``trst_n``'s removal check at the TAP's TDO register had 4.1 ps at FF. The account also showed how much the count moves with the placement: a port buffer added at ``trst_n`` changed the placement and took the count from 4,558 to 3,554 with no change to the hold repair, so each change above was compared on one placement.

Worst paths
-----------

From ``make timing-final`` on the closing layout (extracted wires, one corner a session). The router's timing reads setup 7 ps worse than sign-off's (+26.4 against +33.4 ps) and hold at FF the same (+7.0 against +6.9 ps).

The worst path of ``func``, ``capture`` and ``bist`` at SS is the same, from the horizontal filter's tap register to a partial sum:

.. code-block:: text

   Startpoint: u_interpolator.taps_x_q[4]$_DFF_P_       clock 225.2 ps
   u_interpolator.taps_x_q[4]$_DFF_P_/QN   SDFHx2_SL   fanout 17, slew 117 ps   +106.2   331.4
   OR2x2, then FAx1 x3, INVx1, FAx1, INVx1, MAJx2, FAx1, AOI21x1, FAx1, AO32x1, MAJx2, XNOR2x2        1032.4
   Endpoint: u_interpolator.partial_x_q[0][0][13]$_DFF_P_/D   required 1058.8   slack +26.4 ps

It is limited by the carry-save chain of one 8-tap product row (six full adders in series) and by the tap register, which drives 17 loads and takes 106 ps from its clock. In ``shift`` the worst setup path is ``scan_en`` through its twelve-level buffer tree to a scan enable, with +3,943 ps of the 5 ns half-period budget.

The worst hold path at FF is the same in every mode, a scan link inside the interpolator:

.. code-block:: text

   Startpoint: u_interpolator.taps_y_q[6]$_DFF_P_    clock 116.1 ps
   u_interpolator.taps_y_q[6]$_DFF_P_/QN  SDFHx4_SL  +25.0   141.0
   Endpoint: u_interpolator.taps_y_q[7]$_DFF_P_/SI   clock 135.3 ps, required 134.3 (with 8 ps uncertainty)   slack +7.0 ps

The capturing flop is clocked 19 ps after the launching one, because the chain is stitched in placement order before the tree, across two leaf clusters.

The ten worst ends of ``func`` at SS:

.. list-table::
   :header-rows: 1
   :widths: 10 30 22 38

   * - Slack (ps)
     - End
     - Start
     - What limits it
   * - +26.4
     - ``u_interpolator.partial_x_q[0][0][13]``
     - ``taps_x_q[4]``
     - product row's full-adder chain, tap register's fanout
   * - +28.6
     - ``u_interpolator.partial_x_q[1][1][15]``
     - ``taps_x_q[9]``
     - the same, with the tap's sign decode ahead of it
   * - +30.0
     - ``u_window_fetch.plane_base[15]``
     - ``first_beat[2]``
     - beat alignment mux and the address adder, 27 cells
   * - +30.8
     - ``u_window_fetch.region_slot[1][4]``
     - ``last_beat[2]``
     - region bookkeeping through two levels of wide OA/AO gates
   * - +31.8
     - ``u_obmc_blender.top_q_row[3][15]``
     - ``u_sequencer.top_corner``
     - the corner select's fanout (OR3x4 and a buffer) into the blend arithmetic
   * - +32.4
     - ``u_obmc_blender.top_q_row[1][15]``
     - ``u_sequencer.top_corner``
     - the same
   * - +33.5
     - ``u_interpolator.partial_y_q[3][1][20]``
     - ``taps_y_q[9]``
     - the vertical filter's product row
   * - +33.6
     - ``u_accumulator.g_gather[1].row_q[60]``
     - ``u_sequencer.blend_row[1]``
     - the row select's fanout into the weighted blend's adders
   * - +33.7
     - ``u_template_match.sum_second[3][9]``
     - ``operand_template[5][2]``
     - SAD adder tree
   * - +34.3
     - ``u_interpolator.partial_x_q[0][0][14]``
     - ``taps_x_q[4]``
     - as the first

No path through a macro, over the reference row or through the rotators is among them. If the clock had to go faster, the next changes would be, in order: duplicate the interpolator's tap registers per column and split each product row's adder chain over two stages, register the sequencer's corner and row selects nearer the blender and the accumulator, and split the window fetch's beat alignment from its address adder. Each is an RTL change.

Closing sign-off run
--------------------

``make signoff`` ran from a clean clone of commit c8e2fde with an empty build folder (47 minutes on 8 cores). It rebuilt synthesis, the layout and the GDS, ran the project's own checks, wrote and checked the hand-off views, and then ran ``signoff run signoff/inter_pred.toml --record``:

.. code-block:: text

   PASS  slack        84 of 84 items passed     setup +33.4 ps at SS in func, capture and bist; hold +6.9 ps at FF
   PASS  clocks       44 of 44 items passed     port skew 20.2 ps, clock slew 42.5 ps
   PASS  electrical   25 of 25 items passed
   PASS  power        5 of 5 items passed       79.7 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed       VDD 1.3267 % (at most 2.4), 9.29 mV; VSS 1.7906 %, 12.5 mV
   PASS  routing      5 of 5 items passed       router violations 0, wire 505,002 um
   PASS  drc          3 of 3 items passed       0 violations, 59,380 markers that stock blocks make too
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     4 of 4 items passed       lines 100%, branches 100%
   PASS  mutants      2 of 2 items passed       28 of 30, 18 of 20 in control logic
   PASS  goals        3 of 3 items passed       die 37,294.5 um2
   SIGNOFF PASS inter_pred: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``lock`` check was not applicable in this clone, which stood outside the folder that holds the locked limits; the release run is made from a clone where it applies. ``record`` wrote ``runs/signoff.csv``, which the release run is compared with.

The project's own checks gave 17 passed and 4 failed:

.. code-block:: text

   PASS slvt                 SLVT is 7.4% of cells
   PASS floorplan_routed     51.6% of the core after routed stage; 16 chains of 749 to 750 flops
   FAIL floorplan_cts        utilization 51.5% lies outside 51.5% to 52.5%
   PASS bumps
   FAIL congestion           1 gcell edges over the adjusted capacity (bank a2, 8 of 7 tracks)
   PASS congestion_fault     CONGESTION FAIL 3217 tracks over capacity on 1673 gcell edges
   PASS clock_slow           clk: 1381 port registers, -10.3 to +20.3 ps from the mean (bound 30 ps)
   PASS clock_fast           clk: 1381 port registers, -6.9 to +14.4 ps from the mean
   PASS clock_fault, shift, bist, reset
   PASS views, views_timing_fault, views_lef, views_lef_fault, views_scan, views_scan_fault
   FAIL views_timing         pred_ready setup slack: 77.65 flat, 73.96 from the view (-3.69 ps), SS, every mode
   FAIL views_load_fault     the timing check passed a view with a wrong pin capacitance

- The utilization after the clock tree fell under the band because the HB delay cells are smaller than the buffers they replace. The outline is locked, so it is listed, not moved.
- ``pred_ready``'s setup table in the timing model is 3.6 to 4.9 ps pessimistic even at its grid points, measured against flat timing with ideal ramps at the index slews. The timing-model writer has no option for its indices, and the model's hold for the same port is exact. It is listed.
- The capacitance fault case loaded ``trst_n``, which the same commit gave a port buffer, so tripling that pin no longer moved its timing. Commit 3cdab02 loads ``cmd_valid`` instead, and the case fails as it must on this layout (``cmd_valid`` hold +9.89 ps, setup -11.90 ps off flat timing).

.. image:: images/closure_final.png
   :width: 640

Not run: equivalence by the project's own job on the routed netlist (sign-off's ``equiv`` and ``rtl`` checks prove it against the synthesized netlist and the RTL), and the re-stitching of the scan chains by leaf cluster.
