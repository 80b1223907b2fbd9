Release 1.3, first closing run (not signed off)
===============================================

This is the record of the first closing run of release 1.3, at commit 152f872, which was not signed off: the ECO layout's ``equiv`` check stayed open. The cause and its fix are in run record "ECO 1, second round: the patched RTL synthesized like release 1.2", and the second closing run, at commit 4c6648d, is in record "Release 1.3, second closing run (not signed off)". What follows is the record as it stood for commit 152f872.

Commit 152f872's hand-off is the ECO layout of run record "ECO 1: TAP update at the falling edge", made on release 1.2's routed layout, which the same commit still rebuilds byte for byte. The commit after it adds the run records, ``runs/signoff.csv``, ``signoff/pending``, the layout pictures, ``make eco-pictures``, ``make eco-equiv`` and a fix to the recipe of ``make signoff`` that lets the comparisons run after a failing sign-off. None of these changes a built file. The RTL and the testbench are the locked ones, and the ECO's changes to both are patches in ``eco/``.

Closing run
-----------

Commit 0a3c5ef was cloned into a fresh folder beside the locked limits, RTL and testbench, with an empty build folder, and ``make signoff`` ran there. It rebuilt synthesis and release 1.2's layout from the committed files (about 35 minutes on 8 cores), and the routed DEF and netlist equal those of release 1.2's closing run byte for byte. It then applied the ECO and began the checks, and was stopped in them because the sign-off script began to rebuild release 1.2's stages in the ECO's folder (run record "ECO 1"). The fix, commit 152f872, was pulled into the same clone, the ECO's folder and the checks' outputs were removed, and ``make signoff`` ran again. Release 1.2's stages and the synthesis were up to date by content and did not run again, and the ECO stage, its final views and GDS, every own check and both sign-off runs ran anew (98 minutes, the two sign-off runs side by side at four threads each). This is a departure from a single ``make signoff`` on an empty build folder, and it is stated here for that reason.

Release 1.2's layout, with ``signoff/inter_pred.toml``:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        84 of 84 items passed
   PASS  clocks       44 of 44 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS inter_pred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO layout, with ``signoff/inter_pred_eco.toml``:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        84 of 84 items passed
   PASS  clocks       44 of 44 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   ERROR equiv        5 of 6 items passed
           error registers: 435 of 12026 registers' next states are undecided: u_accumulator.acc_out[0], ...
   PASS  goals        5 of 5 items passed
   SIGNOFF FAIL inter_pred_eco (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record

The closing clone's ``signoff/pending`` was empty, so the verdict is FAIL. The item is now listed in ``signoff/pending`` as a fault of the command, with the runs that stand in for it. With that row the command gives SIGNOFF OPEN, not PASS; the run was not repeated with it. Both runs wrote their figures to ``runs/signoff.csv`` with ``--record`` (17 rows for ``inter_pred``, unchanged, and 18 for ``inter_pred_eco``).

The project's own checks passed on both layouts: 21 of 21 on release 1.2's layout and 20 of 20 on the ECO layout (the ECO runs the reset check's fault case on the RUN flop, and leaves out the fault cases of the tree-stage floorplan check and the congestion check, which test the scripts and not the layout). The recipe of ``make signoff`` then stopped, because its shell exits on the ECO script's failing status before the comparisons. The comparisons were run by hand in the same clone, each with its own ``make`` target, and all passed (the recipe keeps going since the commit after the release):

.. code-block:: text

   The ECO's 1578 LEF pins equal release 1.2's
   The ECO's scan definition equals release 1.2's
   The comparison fails on wb_in[7] moved by one track, as it must
   The patch has 7 cells, as the goal allows
   TAP PASS
   The TAP bench fails on the frozen RTL, as it must
   The stopped-clock BIST request fails on the frozen RTL and passes on the patched RTL

Release bars
------------

``signoff run --release`` was not run for either configuration. The ECO's configuration has an open item, which the release bars refuse by definition, and the session had no time left for the two runs after the closing run.

Releases 1.0 to 1.2
-------------------

Release 1.2's flow, constraints, RTL and testbench are unchanged, and the closing run rebuilt its routed DEF and netlist byte for byte. The sign-off configuration of release 1.2 now takes its shared part from ``signoff/inter_pred_common.toml``, with the same content. Releases 1.0 (commit 80d1168), 1.1 (commit c04a5b7) and 1.2 (commit 349c54c) stay buildable from their own checkouts, whose RTL, testbench and limits equal the locked files. Their checkouts lack the ECO's locked limits file, so ``signoff lock`` there reports it missing. None was rebuilt from its own checkout here.
