Release 2.0
===========

Release 2.0 is commit 17139a2: a new base layout of release 1.3's function, closed at 0.833 ns (record "Closure at 0.833 ns"), signed off with ``signoff/inter_pred.toml`` at 1.1 GHz and ``signoff/inter_pred_1200.toml`` at 1.2 GHz. The commits after it add the records and fill the documents' figures from this run; none of them changes a built file of the release.

First closing run
-----------------

The first closing run, of commit 590c8ed, built the same layout (the DEF and netlist byte for byte those below) and passed every own check, but the 1.2 GHz configuration failed ``power`` and could not run ``ir``:

.. code-block:: text

   FAIL  power        4 of 5 items passed, 892 s
           fail period/clk: the workload test=workload runs clk at 0.909 ns, and the mode func signs it off at 0.833 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 892 s

The testbench clocks ``clk`` at 0.909 ns unless ``+period_ns`` says otherwise. Commit 17139a2 gives the 1.2 GHz configuration ``[power] workload = "test=workload +period_ns=0.833"``, and nothing else changed between the two commits but the records of the closure and the ECO picture's script. That run's 1.2 GHz sign-off was stopped once the failure was seen, and its 1.1 GHz sign-off ran to the end (below).

Closing run
-----------

Commit 17139a2 was cloned into a fresh folder beside the locked limits, RTL and testbench, with an empty build folder, and one ``make signoff`` ran there (72 minutes, from 05:04 to 06:16 UTC, while the first closing run's 1.1 GHz sign-off and a power check ran beside it, the layout stages at their pinned thread counts and the two sign-off runs side by side at four threads each). It synthesized the RTL, built the layout, ran the project's own checks once on the layout and the timing-view checks at each grade, wrote the hand-off views, and ran the sign-off command with both configurations and ``--record``. The layout's DEF and netlist are byte for byte those of the working build that the closure record describes.

.. code-block:: text

   signoff/inter_pred.toml (1.1 GHz)
   PASS  equiv        6 of 6 items passed
   PASS  slack        84 of 84 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       44 of 44 items passed
   SIGNOFF PASS inter_pred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff/inter_pred_1200.toml (1.2 GHz)
   PASS  equiv        6 of 6 items passed, 392 s
   PASS  power        5 of 5 items passed, 1200 s
   PASS  slack        84 of 84 items passed, 1252 s
   PASS  ir           2 of 2 items passed, 1388 s
   PASS  gatesim      24 of 24 items passed, 2442 s
   PASS  drc          3 of 3 items passed, 2459 s
   PASS  clocks       44 of 44 items passed, 3542 s
   SIGNOFF PASS inter_pred_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that ``--record`` wrote to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - Setup at SS, func, capture and bist
     - +74.0 ps
     - +28.7 ps
   * - Hold at FF, SS, TT (every mode)
     - +6.8, +19.9, +13.2 ps
     - +6.8, +19.9, +13.2 ps
   * - Scan shift setup
     - +3.74 ns
     - +3.74 ns
   * - Power at the workload (TT), of it macros
     - 79.4 mW, 59.6 mW
     - 84.4 mW, 62.8 mW
   * - Static drop, VDD and VSS
     - 1.32% and 1.78% (12.5 mV)
     - 1.43% and 1.90% (13.3 mV)
   * - Port-register skew, clock skew
     - 32.1 ps, 52.0 ps
     - 32.1 ps, 52.0 ps
   * - Cells synthesized, placed, cell area
     - 46,944, 53,554, 8,655 um2
     - the same
   * - Wire
     - 509,143 um
     - the same

The sign-off's port skew figure (32.1 ps) is taken over every corner and edge with derates, against its own bound for ASAP7 of 5% of the period or 30 ps, and ``clocks`` passed at both grades. The project's clock report holds the port registers to 30 ps from their clock's mean without derates, and passes at SS and FF.

``signoff/pending`` was empty. Every own check passed, ``build/layout: 28 passed, 0 failed``, the two sign-off runs counted. Among them the clock reports give.

.. code-block:: text

   tck: 29 port registers at 239.0 to 246.1 ps, -2.6 to +4.5 ps from the mean (bound 30 ps)
   tck: 17 of them at the falling edge, +2.4 to +4.5 ps from the mean
   CLOCK PASS                                   (SS)
   tck: 29 port registers at 119.8 to 128.3 ps, -7.7 to +0.8 ps from the mean (bound 30 ps)
   tck: 17 of them at the falling edge, -7.7 to -5.5 ps from the mean
   CLOCK PASS                                   (FF)
   LEF build/views/inter_pred.lef against signoff/release_1_3_pins.lef: 1578 pins and 1578 in the reference
   PINS PASS

Release bars
------------

In the same clone, once ``make signoff`` had ended, ``signoff run --release`` ran for each configuration in turn at eight threads, each with its own output folder:

.. code-block:: text

   signoff/inter_pred.toml       06:17 to 07:02 UTC
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS inter_pred: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff/inter_pred_1200.toml  07:02 to 07:40 UTC
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS inter_pred_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release flag was set on both, nothing was left unrun, and every figure of ``runs/signoff.csv`` was measured again within its tolerance.

Release 1.3 from its own checkout
---------------------------------

Commit fae26f1 was cloned into its own folder with an empty build folder, and ``make eco`` ran there (8 minutes): it synthesized the frozen RTL, built release 1.2's layout, synthesized the patched copy like it and applied ECO 1. The ECO layout's routed DEF and netlist are byte for byte those of release 1.3's closing run (sha256 7919f529e5573265... and 048d4c18b32a4ac8...), so its cell counts are those of its record: 7 cells added, 6 removed, none moved. The ECO picture ``runs/images/eco_cells.png`` was redrawn from this build with ``scripts/eco_picture.py``, which boxes and names the seven added cells.

Release 1.3 against release 2.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (fae26f1)
     - Release 2.0 (17139a2)
   * - Setup at SS, 0.909 ns
     - +46.0 ps
     - +74.0 ps
   * - Setup at SS, 0.833 ns
     - -30.0 ps on release 1.2's layout, which release 1.3 keeps outside the TAP (sign-off ``timing`` only, not recorded)
     - +28.7 ps
   * - Hold at FF, every mode
     - +7.4 ps
     - +6.8 ps
   * - Cells routed (sign-off ``placement``)
     - 53,286
     - 53,554
   * - Hold cells (``make hold-account``)
     - 1,456 (117.0 um2)
     - 2,092 (157.9 um2)
   * - SLVT share of the routed cells
     - 8.8%
     - 11.7%
   * - Power at the workload, TT
     - 79.8 mW at 1.1 GHz (1.2 GHz not run)
     - 79.4 mW at 1.1 GHz, 84.4 mW at 1.2 GHz
   * - Static drop on VSS at the workload
     - 1.78% at 1.1 GHz
     - 1.78% at 1.1 GHz, 1.90% at 1.2 GHz
   * - Wire
     - 495,020 um
     - 509,143 um
   * - Utilization after the tree and routed
     - 51.6% and 51.6%
     - 51.7% and 51.7%
   * - The TAP's 17 update flops from ``tck``'s mean, SS and FF
     - -4.4 to +19.8 ps (29 tck port registers), up to +2.9 ps
     - +2.4 to +4.5 ps, -7.7 to -5.5 ps
   * - Timing views against flat timing, slack and arcs
     - 2.58 ps and 1.31 ps (1.1 GHz)
     - 1.81 ps and 1.36 ps, at each grade

Release 2.0's figures are estimates where they rest on the fakeram macros' typical-only views (setup and hold through the macros, power and drop).

Not run or not checked
----------------------

- The ECO stage was not run on release 2.0's database, because there is no change to make. ``make eco`` refuses to run without patches.
- Dynamic drop was not analyzed, and power by mode (``make power-modes``) was run at 1.2 GHz only.
- Releases 1.0 to 1.2 were not built again.
