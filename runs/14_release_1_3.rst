Release 1.3, second closing run (not signed off)
================================================

This is the record of the second closing run of release 1.3, at commit 4c6648d. Both sign-off runs passed, but the release run of the ECO configuration did not complete, and the project's port-register skew report, once it counted falling-edge registers, failed on this commit's ECO layout (see "Found after the closing run"). Release 1.3 is therefore not this commit but the ECO's third round, described in run record "ECO 1, second round: the patched RTL synthesized like release 1.2", whose closing run is in release record "Release 1.3". What follows is the record as it stood for commit 4c6648d.

Commit 4c6648d's hand-off is the ECO layout of run records "ECO 1: TAP update at the falling edge" and "ECO 1, second round: the patched RTL synthesized like release 1.2", made on release 1.2's routed layout, which the same commit still rebuilds byte for byte. It differs from the first closing attempt, commit 152f872 (record "Release 1.3, first closing run (not signed off)"), in the synthesis of the patched RTL, which is now built like release 1.2's netlist, and in the ECO's patch, whose AO32 for bit 29 became the LVT flavour. The commits after it add the run records, ``runs/signoff.csv`` and the README, and a change of the project's port-register skew report that is described below; none of them changes a built file of the release.

Closing run
-----------

Commit 4c6648d was cloned into a fresh folder beside the locked limits, RTL and testbench, with an empty build folder, and one ``make signoff`` ran there (111 minutes on 8 cores, the two sign-off runs side by side at four threads each). It synthesized the RTL, rebuilt release 1.2's layout from the committed files, synthesized the patched copy, applied the ECO, wrote its final views and GDS, ran the project's own checks on both layouts, wrote the hand-off views of both, and ran the sign-off command on both with ``--record``. Release 1.2's routed DEF and netlist equal those of release 1.2's closing run byte for byte, and so does the synthesized netlist, with the record of the synthesis's choices now written beside it.

Release 1.2's layout, with ``signoff/inter_pred.toml``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 732 s
   PASS  slack        84 of 84 items passed, 1722 s
   PASS  ir           2 of 2 items passed, 3359 s
   PASS  gatesim      24 of 24 items passed, 4132 s
   PASS  drc          3 of 3 items passed, 4452 s
   PASS  clocks       44 of 44 items passed, 5018 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS inter_pred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO layout, with ``signoff/inter_pred_eco.toml``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 259 s
           note: placement: frozen.except allows 6 changes
           note: clock_tree: frozen.except allows 18 changes
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  rtl          7 of 7 items passed, 1715 s
   PASS  slack        84 of 84 items passed, 2012 s
   PASS  gatesim      24 of 24 items passed, 3103 s
   PASS  drc          3 of 3 items passed, 4097 s
   PASS  exceptions   3 of 3 items passed, 5390 s
   PASS  clocks       44 of 44 items passed, 5391 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS inter_pred_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff/pending`` was empty. The project's own checks passed on both layouts as they stood at the release commit: 21 of 21 on release 1.2's layout and 20 of 20 on the ECO layout, with the sign-off run counted beside them (``build/layout: 22 passed, 0 failed`` and ``build/eco/layout: 21 passed, 0 failed``). The comparisons that follow the two runs passed:

.. code-block:: text

   The ECO's 1578 LEF pins equal release 1.2's
   The ECO's scan definition equals release 1.2's
   The comparison fails on wb_in[7] moved by one track, as it must
   The patch has 7 cells, as the goal allows
   TAP PASS
   The TAP bench fails on the frozen RTL, as it must
   The stopped-clock BIST request fails on the frozen RTL and passes on the patched RTL
   release 1.2: status 0, ECO: status 0, comparisons: status 0

``--record`` wrote 17 rows for ``inter_pred``, equal to the committed ones, and 18 for ``inter_pred_eco``, of which two moved: the synthesized cells (46,599 against 46,605, since the patched copy is now built like release 1.2's) and the wire (495,022 um against 495,023).

The ECO layout against release 1.2's
------------------------------------

All figures are sign-off's from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2's layout
     - ECO layout
   * - setup at SS, func, capture, bist
     - +46.0 ps
     - +46.0 ps
   * - hold at FF, every mode
     - +7.0 ps
     - +7.4 ps
   * - hold at SS (shift), TT
     - +19.4 ps, +13.3 ps
     - +20.2 ps, +13.3 ps
   * - shift setup at SS
     - +3.815 ns
     - +3.816 ns
   * - placed cells
     - 53,285
     - 53,286
   * - wire
     - 494,991 um
     - 495,022 um
   * - power at the workload, TT (estimate)
     - 79.83 mW
     - 79.83 mW
   * - static drop (estimate)
     - 12.46 mV, 1.78%
     - 12.46 mV, 1.78%
   * - port-register skew, sign-off's figure
     - 21.3 ps (``clk``)
     - 38.4 ps (``tck``, bound 1 ns)
   * - frozen figures
     - none
     - cells_added 7, cells_removed 6, cells_moved 0, cells_resized 0, nets_rerouted 32

The hold cells are release 1.2's 1,456, since no cell was added but the patch's seven. The hand-off views of the ECO layout agree with flat timing within 2.57 ps in slack and 1.32 ps in arcs at every port, every mode, SS and FF (release 1.2's: 2.58 and 1.31).

Release bars
------------

After the ``make signoff`` above, the release bars ran in the same clone on its own build folder, one configuration at a time, at eight threads.

``signoff run signoff/inter_pred.toml -j 8 --release --out build/release_bars/inter_pred`` (72 minutes):

.. code-block:: text

   SIGNOFF PASS inter_pred: 29 passed (release=True); record 19 of 19 rows

``signoff run signoff/inter_pred_eco.toml -j 8 --release --out build/release_bars/inter_pred_eco`` was started next. Its ``gatesim`` check had passed at 1,232 s when the machine stopped; the run ended with it, and its report was never written. The release bars of the ECO configuration were therefore not run to the end for this commit.

Found after the closing run
---------------------------

The project's port-register skew report took only the registers that a clock's rising edge clocks, so on the ECO layout it left out the 17 update flops: it counted 29 port registers of ``tck`` on release 1.2's layout and 12 on the ECO layout, and passed both. Commit 7648e1f counts each register from the edge that clocks it. On the ECO layout of this release it then fails at SS, with the 17 flops up to 41.7 ps after ``tck``'s mean arrival against the bound of 30 ps (15.1 ps at FF); release 1.2's layout passes as before. The cause and a change of the ECO that meets the bound are in run record "ECO 1, second round". Sign-off's own bound for ``tck``'s port registers is 1 ns, and its timing of every path of those flops passes. With the new report, this commit's ECO layout misses this target of the project, so it cannot be release 1.3.

Releases 1.0 to 1.2
-------------------

Release 1.2's flow, constraints, RTL and testbench are unchanged, and the closing run rebuilt its routed DEF and netlist byte for byte. Releases 1.0 (commit 80d1168), 1.1 (commit c04a5b7) and 1.2 (commit 349c54c) stay buildable from their own checkouts, whose RTL, testbench and limits equal the locked files. Their checkouts lack the ECO's locked limits file, so ``signoff lock`` there reports it missing. None was rebuilt from its own checkout here.
