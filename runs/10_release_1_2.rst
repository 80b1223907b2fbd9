Release 1.2
===========

Release 1.2 is commit 349c54c. Its flow and constraints are those of the closing run of commit 2a2d80c (run record "Hold and scan recovery"). The commit between them changes the documents, the run records, ``runs/signoff.csv`` and the layout pictures. The RTL, the constraints, the port budgets, the outline and the testbench are those of release 1.1.

Release run
-----------

The release commit was cloned into a fresh folder beside the one that holds the locked limits and testbench, with an empty build folder, and ``make signoff`` ran there (110 minutes on 8 cores, while the release bars ran beside it). It rebuilt synthesis, the layout and the GDS, ran the project's own checks, wrote the hand-off views with ``make views`` and checked them, and then ran the sign-off command:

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

The project's own checks gave 22 passed and 0 failed:

.. code-block:: text

   PASS slvt, floorplan_routed, floorplan_cts, floorplan_cts_fault, bumps, congestion, congestion_fault
   PASS clock_slow, clock_fast, clock_fault, shift, bist, reset
   PASS views, views_timing, views_timing_fault, views_load_fault
   PASS views_lef, views_lef_fault, views_scan, views_scan_fault

Compared with the README
------------------------

The README's table of targets comes from the closing run of 2a2d80c. The routed DEF and netlist of the release run are byte for byte those of the closing run, the 17 figures that ``--record`` wrote to ``runs/signoff.csv`` equal those of the closing run digit for digit, and the logs of the project's own checks differ only in the name of the folder that they ran in and in two simulation times. Every row of the table therefore holds: setup +46.0 ps, hold +7.0 ps at FF, +19.4 ps at SS and +13.3 ps at TT, shift setup +3.81 ns, 2,684 for the CU goal, 1,409 stream cycles, 46,852 synthesized and 53,285 routed cells with 1,456 hold cells in 117 um2, 8.8% SLVT, utilization 51.6% after the tree and routed, the die of 37,294 um2, no gcell edge over capacity, 1.37% and 1.78% static drop, 79.8 mW with 59.6 mW in the macros, the port-register skew of -22.3 to +20.1 ps at SS, the views within 2.58 ps of flat timing, 100% coverage, and 28 of 30 and 18 of 20 mutants. No difference was found.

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
     - 77.4 MB
   * - LEF abstract, 1,578 pins with VDD and VSS on the M9 straps under the bump landings
     - ``inter_pred.lef``
     - 244 kB
   * - Netlist, and the netlist with supply connections
     - ``inter_pred.v``, ``inter_pred_supplies.v``
     - 7.0 and 15.2 MB
   * - SPEF at the SS, TT and FF corners (one set of extraction rules serves all three)
     - ``inter_pred_slow.spef``, ``inter_pred_typical.spef``, ``inter_pred_fast.spef``
     - 61.1 MB each
   * - Liberty for each mode at SS and FF, one corner a session
     - ``inter_pred_<mode>_slow.lib``, ``inter_pred_<mode>_fast.lib``
     - 4.0 to 4.1 MB each
   * - SDC for each mode, at the block's ports
     - ``inter_pred_<mode>.sdc``
     - 77 to 79 kB each
   * - Scan definition, in the chain order of the routed netlist
     - ``inter_pred.scandef``
     - 848 kB

The Liberty, LEF and SCANDEF checks pass, each with its fault cases. The largest difference between a view and flat timing is 2.58 ps in a slack (``axi_arready`` setup) and 1.31 ps in an arc.

Release bars
------------

``signoff run signoff/inter_pred.toml -j 4 --release --out build/signoff_release`` ran in a second clone of the release commit, on a copy of the closing run's build folder (96 minutes, beside the release run). That build comes from commit 2a2d80c, whose flow, constraints and sources equal the release commit's, and its routed DEF and netlist equal the release run's byte for byte. Under the release bars the ``record`` check also compares the run's figures with ``runs/signoff.csv``, and all 19 of its items pass. The report gives the verdict PASS with the release flag set and no check left unrun:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        84 of 84 items passed
   PASS  clocks       44 of 44 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS inter_pred: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Releases 1.0 and 1.1
--------------------

Releases 1.0 (commit 80d1168) and 1.1 (commit c04a5b7) stay buildable from their own checkouts: their testbench files and limits are byte for byte the locked ones that the ``lock`` check compares, and this release changed no file outside the repository. Neither was rebuilt here.
