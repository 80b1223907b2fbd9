Release 1.3
===========

Release 1.3 is commit fae26f1. Its hand-off is the ECO layout of run records "ECO 1: TAP update at the falling edge" and "ECO 1, second round: the patched RTL synthesized like release 1.2", in the form of that record's third round: the TAP's added clock inverter takes ``tck`` from the first level of the tree (``clknet_1_1__f_tck``), ahead of the leaf buffer. The ECO is made on release 1.2's routed layout, which the same commit still rebuilds byte for byte. It differs from the second closing run, commit 4c6648d (record "Release 1.3, second closing run (not signed off)"), in that inverter's input (commit 1ba66a3) and in the project's port-register skew report, which counts falling-edge registers since commit 7648e1f; the rest of the commits between them are records. The commits after the release add ``make eco-equiv``'s chained proof and the records; none of them changes a built file of the release.

Closing run
-----------

Commit fae26f1 was cloned into a fresh folder beside the locked limits, RTL and testbench, with an empty build folder, and one ``make signoff`` ran there (57 minutes, from 23:04 to 00:01 UTC, the layout stages at their pinned thread counts and the two sign-off runs side by side at four threads each). It synthesized the RTL, rebuilt release 1.2's layout from the committed files, synthesized the patched copy like release 1.2's netlist, applied the ECO, wrote its final views and GDS, ran the project's own checks on both layouts, wrote the hand-off views of both, and ran the sign-off command on both with ``--record``. Scratch runs of the equivalence checker (four threads, described below) ran beside its sign-off phase; they read its files and wrote outside its build folder.

Release 1.2's layout, with ``signoff/inter_pred.toml`` (excerpt):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 404 s
   PASS  ir           2 of 2 items passed, 881 s
   PASS  slack        84 of 84 items passed, 948 s
   PASS  gatesim      24 of 24 items passed, 1807 s
   PASS  drc          3 of 3 items passed, 2284 s
   PASS  clocks       44 of 44 items passed, 2547 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS inter_pred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO layout, with ``signoff/inter_pred_eco.toml`` (excerpt):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 154 s
           note: placement: frozen.except allows 6 changes
           note: clock_tree: frozen.except allows 18 changes
   PASS  equiv        6 of 6 items passed, 863 s
   PASS  slack        84 of 84 items passed, 1118 s
   PASS  rtl          7 of 7 items passed, 1334 s
   PASS  gatesim      24 of 24 items passed, 1987 s
   PASS  drc          3 of 3 items passed, 2347 s
   PASS  clocks       44 of 44 items passed, 2728 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS inter_pred_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff/pending`` was empty. The ``frozen`` check's items were ports, pins, pin order, outline, placement and clock tree with 0 changes each beyond the listed ones, and 0 listed names that match no change; its figures were cells_added 7, cells_removed 6, cells_resized 0, cells_moved 0 and nets_rerouted 35.

Note that the reason given with those names in ``signoff/inter_pred_eco.toml`` at this commit still calls ``eco_7`` the added clock inverter below the TAP's leaf of the ``tck`` tree, which was the arrangement of the ECO's first two rounds. Since commit 1ba66a3, and in this layout, the inverter takes ``tck`` from the first level of the tree (``clknet_1_1__f_tck``), ahead of the leaf buffer. The wording did not affect the check, and the configuration stays as released.

Every own check passed on both layouts, with the sign-off run counted beside them: ``build/layout: 22 passed, 0 failed`` and ``build/eco/layout: 21 passed, 0 failed``. The port-register skew report, which now counts each register from the edge that clocks it, gives on the ECO layout:

.. code-block:: text

   tck: 126 register leaves, insertion delay mean 269.5 ps, 265.1 to 289.3 ps
   tck: 29 port registers at 265.1 to 289.3 ps, -4.4 to +19.8 ps from the mean (bound 30 ps)
   CLOCK PASS                                   (SS)
   tck: 29 port registers at 140.1 to 144.4 ps, -1.4 to +2.9 ps from the mean (bound 30 ps)
   CLOCK PASS                                   (FF)

The comparisons that follow the two runs passed:

.. code-block:: text

   The ECO's 1578 LEF pins equal release 1.2's
   The ECO's scan definition equals release 1.2's
   The comparison fails on wb_in[7] moved by one track, as it must
   The patch has 7 cells, as the goal allows
   TAP PASS
   The TAP bench fails on the frozen RTL, as it must
   The stopped-clock BIST request fails on the frozen RTL and passes on the patched RTL
   release 1.2: status 0, ECO: status 0, comparisons: status 0

``--record`` wrote 17 rows for ``inter_pred``, equal to the committed ones, and 18 for ``inter_pred_eco``, of which one moved from the second closing run: the wire, 495,020 um against 495,022 um, since the inverter's input wire now runs to the first level of the tree.

The ECO stage's log of this run: 7 cells added, ``eco_7`` driving the 17 clock pins as ``INVx4_ASAP7_75t_L`` from ``clknet_1_1__f_tck``, 6 dead cells removed, 61 fill cells cleared, 25 nets routed, and the router's violations 5, 3, 0 over its passes.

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
     - 495,020 um
   * - power at the workload, TT (estimate)
     - 79.83 mW
     - 79.83 mW
   * - static drop (estimate)
     - 12.46 mV, 1.78%
     - 12.46 mV, 1.78%
   * - port-register skew, sign-off's figure
     - 21.3 ps (``clk``)
     - 21.3 ps (``clk``)
   * - frozen figures
     - none
     - cells_added 7, cells_removed 6, cells_moved 0, cells_resized 0, nets_rerouted 35

The hold cells are release 1.2's 1,456, since no cell was added but the patch's seven. The hand-off views of the ECO layout agree with flat timing within 2.58 ps in slack and 1.31 ps in arcs at every port, every mode, SS and FF, as release 1.2's do. Sign-off's port-register skew figure on the ECO layout, 38.4 ps in the second closing run (``tck``), is back at release 1.2's 21.3 ps.

The layout pictures, ``runs/images/eco_final.png`` and ``runs/images/eco_cells.png`` (the seven added cells, south-west of the reference row), were drawn by ``make eco-pictures`` from this run's ECO layout, in the copy of its build folder described below.

.. image:: images/eco_final.png
   :width: 420
   :alt: Routed ECO layout of release 1.3

Release bars
------------

After the ``make signoff`` above, the release bars ran in the same clone on its own build folder, one configuration after the other, at eight threads. Under the release bars the ``record`` check also compares the run's figures with ``runs/signoff.csv`` as ``--record`` had just written it.

``signoff run signoff/inter_pred.toml -j 8 --release --out build/release_bars/inter_pred`` (00:05 to 00:39 UTC):

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS inter_pred: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/inter_pred_eco.toml -j 8 --release --out build/release_bars/inter_pred_eco`` (00:39 to 01:17 UTC):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 158 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS inter_pred_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports give the verdict PASS with the release flag set and no check left unrun, and their setup and hold figures equal the closing run's (+46.0 ps; +7.0 ps and +7.4 ps at FF).

Equivalence of the ECO's routed netlist with the patched RTL
------------------------------------------------------------

``make eco-equiv`` ended undecided in the second round (run record "ECO 1, second round"). Scratch runs of the same job on this run's files found why: release 1.2's routed netlist proves equal to the frozen RTL with release 1.2's synthesis stages as hints in under a minute, and the ECO's synthesized netlist proves equal to the patched RTL with its own stages in about a minute, but the ECO's routed netlist against the patched RTL used up the 600 s budget with 7,402 registers of the reference unpaired, with release 1.2's stages, the ECO synthesis's stages or both as hints. The routed netlist is release 1.2's outside the patch, so no one synthesis's stages fit it. The ECO's routed netlist against its synthesized netlist, as two gate netlists, proves equal in under a minute.

Commits after the release therefore make ``make eco-equiv`` two proofs that chain (patched RTL to synthesized netlist, synthesized to routed netlist) and see the second fail on a routed netlist with the patch's OR2 (``eco_3``) made an AND2. It ran at commit 5ccfaf8 on a copy of this run's build folder (4.8 minutes). The first proof ended equal, the second equal, and the faulty copy different, with ``eco_3`` named first among the gates that could mend it; the ECO's final views were written again there, and its routed netlist and DEF equal this run's byte for byte:

.. code-block:: text

   Equivalence of build/eco/synth/inter_pred.v with the RTL, log in build/eco/equiv/synth/run.log
   Proof of the netlist
   Equivalence of build/eco/layout/final.v with build/eco/synth/inter_pred.v, log in build/eco/equiv/routed/run.log
   Proof of the netlist, which must end with status 0
   The proof of routed ended with status 0, as it must
   sed 's/^ OR2x2_ASAP7_75t_R eco_3 / AND2x2_ASAP7_75t_R eco_3 /' build/eco/layout/final.v > build/eco/equiv/fault.v
   Equivalence of build/eco/equiv/fault.v with build/eco/synth/inter_pred.v, log in build/eco/equiv/routed_fault/run.log
   Proof of the netlist, which must end with status 1
   The proof of routed_fault ended with status 1, as it must
   The ECO's routed netlist is proved equal to the patched RTL, and the fault is found

Releases 1.0 to 1.2
-------------------

Release 1.2's flow, constraints, RTL and testbench are unchanged. Each earlier release was cloned at its own commit into a fresh folder beside the lock, with an empty build folder, and ``make build/layout/final.def`` ran there, one at a time, beside the release bars (release 1.2 at 00:06 UTC in 10 minutes, release 1.1 and release 1.0 from 00:38 in about 5.5 minutes each). Every build ended with status 0 and left its checkout without a change.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Result
   * - 1.2
     - 349c54c
     - synthesized netlist, routed DEF and routed netlist equal this closing run's byte for byte (sha256 of the DEF begins 5261d6c661a07557, of the routed netlist 58c70e6efa600f76)
   * - 1.1
     - c04a5b7
     - 56,585 routed cells with 4,823 hold cells, the figures of its README
   * - 1.0
     - 80d1168
     - 54,261 routed cells with 3,554 hold cells, the figures of its README

Releases 1.0 and 1.1 were built as far as the routed DEF; their sign-off was not run, and neither was the sign-off command in any of the three checkouts.
