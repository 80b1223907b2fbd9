Release 1.1
===========

Release 1.1 is commit c04a5b7. Its flow and constraints are those of the closing run of commit a1ee5b9; the commit between them changes the documents, the run records, ``runs/signoff.csv`` and ``signoff/pending``, which it leaves empty. Release 1.0 (commit 80d1168) stays buildable from its own checkout.

Release run
-----------

The release commit was cloned into a fresh folder beside the one that holds the locked limits, with an empty build folder, and ``make signoff`` ran there (46 minutes on 8 cores). It rebuilt synthesis, the layout and the GDS, ran the project's own checks, wrote the hand-off views with ``make views`` and checked them, and then ran the sign-off command:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        84 of 84 items passed     setup +36.1 ps at SS in func, capture and bist; hold +6.6 ps at FF
   PASS  clocks       44 of 44 items passed
   PASS  electrical   25 of 25 items passed
   PASS  power        5 of 5 items passed       80.03 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed       VDD 1.3714 % (at most 2.4), 9.6 mV; VSS 1.7813 %, 12.5 mV
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS inter_pred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks gave 21 passed and 0 failed:

.. code-block:: text

   PASS slvt, floorplan_routed, floorplan_cts, bumps, congestion, congestion_fault
   PASS clock_slow, clock_fast, clock_fault, shift, bist, reset
   PASS views, views_timing, views_timing_fault, views_load_fault
   PASS views_lef, views_lef_fault, views_scan, views_scan_fault

Compared with the README
------------------------

The README's table of targets comes from the closing run of a1ee5b9. The 17 figures that ``--record`` wrote to ``runs/signoff.csv`` in the release run are equal to those of the closing run, digit for digit, and the logs of the project's own checks differ only in the name of the folder that they ran in. Every row of the table therefore holds: setup +36.1 ps, hold +6.6 ps at FF, +16.9 ps at SS and +10.7 ps at TT, shift setup +3.84 ns, 2,684 for the CU goal, 1,409 stream cycles, 46,852 synthesized and 56,585 routed cells, 8.5% SLVT, utilization 51.8% after the tree and 52.1% routed, the die of 37,294 um2, no gcell edge over capacity, 1.37% and 1.78% static drop, 80.0 mW with 59.6 mW in the macros, the port-register skew of -9.1 to +8.2 ps at SS, the views within 2.66 ps of flat timing, 100% coverage, and 28 of 30 and 18 of 20 mutants. No difference was found.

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
     - 78.6 MB
   * - LEF abstract, 1,578 pins with VDD and VSS on the M9 straps under the bump landings
     - ``inter_pred.lef``
     - 244 kB
   * - Netlist, and the netlist with supply connections
     - ``inter_pred.v``, ``inter_pred_supplies.v``
     - 7.1 and 15.2 MB
   * - SPEF at the SS, TT and FF corners (one set of extraction rules serves all three)
     - ``inter_pred_slow.spef``, ``inter_pred_typical.spef``, ``inter_pred_fast.spef``
     - 60.0 MB each
   * - Liberty for each mode at SS and FF, one corner a session
     - ``inter_pred_<mode>_slow.lib``, ``inter_pred_<mode>_fast.lib``
     - 3.8 to 4.0 MB each
   * - SDC for each mode, at the block's ports
     - ``inter_pred_<mode>.sdc``
     - 77 to 79 kB each
   * - Scan definition
     - ``inter_pred.scandef``
     - 848 kB

The Liberty, LEF and SCANDEF checks pass, each with its fault cases. The largest difference between a view and flat timing is 2.66 ps in a slack (``axi_arready`` setup) and 1.28 ps in an arc.

Release bars
------------

With nothing open, ``signoff run signoff/inter_pred.toml -j 4 --release --out build/signoff_release`` then ran in the same clone on the same build (42 minutes). Under the release bars the ``record`` check also compares the run's figures with ``runs/signoff.csv``, and all 19 of its items pass:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        84 of 84 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS inter_pred: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives the verdict PASS with the release flag set and no check left unrun.
