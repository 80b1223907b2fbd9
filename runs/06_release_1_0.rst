Release 1.0
===========

Release 1.0 is commit 80d1168. Its flow and constraints are those of the closing run of commit c8e2fde; the commits between them change the documents, the run records and one fault case of the view checks.

Release run
-----------

The release commit was cloned into a fresh folder beside the one that holds the locked limits, with an empty build folder, and ``make signoff`` ran there (48 minutes on 8 cores). It rebuilt synthesis, the layout and the GDS, ran the project's own checks, wrote the hand-off views with ``make views`` and checked them, and then ran the sign-off command:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        84 of 84 items passed     setup +33.4 ps at SS in func, capture and bist; hold +6.9 ps at FF
   PASS  clocks       44 of 44 items passed
   PASS  electrical   25 of 25 items passed
   PASS  power        5 of 5 items passed       79.7 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed       VDD 1.3267 % (at most 2.4), 9.29 mV; VSS 1.7906 %, 12.5 mV
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS inter_pred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks gave 18 passed and 3 failed:

.. code-block:: text

   PASS slvt, floorplan_routed, bumps, congestion_fault, clock_slow, clock_fast, clock_fault
   PASS shift, bist, reset
   PASS views, views_timing_fault, views_load_fault, views_lef, views_lef_fault, views_scan, views_scan_fault
   FAIL floorplan_cts     utilization 51.5% lies outside 51.5% to 52.5%
   FAIL congestion        1 gcell edges over the adjusted capacity (bank a2, 8 of 7 tracks)
   FAIL views_timing      pred_ready setup slack: 77.65 flat, 73.96 from the view (-3.69 ps), SS, every mode

Compared with the README
------------------------

Each row of the README's table of targets, which comes from the closing run of c8e2fde, against the release run:

The 17 figures that ``--record`` wrote to ``runs/signoff.csv`` are equal to those of the closing run, digit for digit, and so is every row of the table: setup +33.4 ps, hold +6.9 ps at FF, +21.2 ps at SS and +13.2 ps at TT, shift setup +3.96 ns, 2,684 for the CU goal, 1,409 stream cycles, 46,852 synthesized and 54,261 routed cells, 7.4% SLVT, utilization 51.5% after the tree and 51.6% routed, the die of 37,294 um2, one gcell edge over capacity, 1.33% and 1.79% static drop, 79.7 mW with 59.6 mW in the macros, the port-register skew of -10.3 to +20.3 ps at SS, 100% coverage and 28 of 30 and 18 of 20 mutants. The logs of the own checks are the same line for line but for their times. The only difference is the fault case of the view capacitance, which failed in the closing run on the buffered ``trst_n`` and passes here on ``cmd_valid`` (commit 3cdab02). The ``lock`` check applies in the release run, whose clone stands beside the locked limits, and passes.

Hand-off views
--------------

``make views`` wrote into ``build/views``:

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Size
   * - GDS, with the fakeram cells as empty references (fakeram_256x64 8 times, fakeram7_64x256 and fakeram7_128x64 twice each), listed in ``inter_pred_empty_cells.txt``
     - ``inter_pred.gds``
     - 78.7 MB
   * - LEF abstract, 1,578 pins with VDD and VSS on the M9 straps under the bump landings
     - ``inter_pred.lef``
     - 249 kB
   * - Netlist, and the netlist with supply connections
     - ``inter_pred.v``, ``inter_pred_supplies.v``
     - 7.0 and 15.4 MB
   * - SPEF at the SS, TT and FF corners (one set of extraction rules serves all three)
     - ``inter_pred_slow.spef``, ``inter_pred_typical.spef``, ``inter_pred_fast.spef``
     - 62.7 MB each
   * - Liberty for each mode at SS and FF, one corner a session
     - ``inter_pred_<mode>_slow.lib``, ``inter_pred_<mode>_fast.lib``
     - 3.9 to 4.1 MB each
   * - SDC for each mode, at the block's ports
     - ``inter_pred_<mode>.sdc``
     - 77 to 79 kB each
   * - Scan definition
     - ``inter_pred.scandef``
     - 868 kB

The LEF and SCANDEF checks pass, each with its fault case. The Liberty check passes everywhere but at ``pred_ready`` setup at SS, as in the closing run.

``signoff run signoff/inter_pred.toml --release`` was not run, because three of the project's own checks stay open (README, Open).
