Release 3.0
===========

Release 3.0 is commit 01b229b, the square derivative of release 2.1. Its README describes both layouts, and its layout and sign-off files are those of the closing run of 708a9b9 (:doc:`20_square_derivative`), which it extends by documents and records only.

Build of the release commit
---------------------------

Commit 01b229b was cloned beside the locked limits with an empty build folder, and ``make DERIVATIVE=square final`` ran there (20:42 to 20:53 UTC). The routed DEF and netlist equal the closing run's byte for byte:

.. code-block:: text

   4f387a17b37e832c7c905c19d63ee4384309c73eabb005b6a75398eff94fab07  build/square/layout/final.def
   a5e2e2c503a29602cef5f21761b2a616c41aacdf01b42dcabb6c05a7015b1c99  build/square/layout/final.v

Release bars
------------

``signoff run --release`` then ran in the same clone for both square configurations side by side, four cores each, each with its own ``--out`` (20:53 to 21:43 UTC):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        84 of 84 items passed
   PASS  power        5 of 5 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS inter_pred_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS inter_pred_square_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both reports carry the release flag and list no check as not run. The record check compares 20 of the layout's figures with the closing run's, and every one matched.

Release 2.1 from the same head
------------------------------

Commit 708a9b9, whose flow files the release commit keeps, was cloned with an empty build folder, and ``make final`` without the derivative's setting gave release 2.1's routed DEF and netlist (6b053198d5ebb3ee... and f92a5ceb54d91869...), those of release 2.1's closing run of 425fd9c.

CI
--

``.ci/run`` on a clean clone of 01b229b with an empty ``HOME`` passed 23 checks and failed none in 6.5 minutes, among them the square derivative's placement, its floorplan check and fault, and its pin order check and faults.

Not done
--------

- The four misses of the closing run stand in ``signoff/pending``: power at the 1.2 GHz workload (54.06 mW against 53.82 mW), hold cells at port inputs (1,554 against 1,533), the ``pred_ready`` timing view (3.25 ps against 3 ps) and the view check's load fault case. The project's own checks were not run again in this clone, since its layout equals the closing run's.
- The release commit's README names its release record before the record was written; the records commit after it adds the record and the commit's name.
