ECO 1, second round: the patched RTL synthesized like release 1.2
==================================================================

The closing run of commit 152f872 (run record "ECO 1: TAP update at the falling edge") left one sign-off check open on the ECO layout: ``equiv`` left 435 datapath registers undecided against the resynthesized netlist of the patched RTL. This round finds the cause in the synthesis, not in the check, and mends it at commit 4c6648d. Its figures come from runs in the working build folder, each named below; the closing run of the same commit is in the record "Release 1.3, second closing run (not signed off)".

The open item, run again
------------------------

The item was first tried again as it stood, with the sign-off command's version 1.6d, on the same ECO layout and the same new netlist (``signoff run signoff/inter_pred_eco.toml --only equiv``, 884 s). It gave the same result, so the row's reason, a fault of the command, stayed unproven:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 884 s
           error registers: 435 of 12026 registers' next states are undecided: u_accumulator.acc_out[0], ...
           pass clocks: 12026 of 12026 registers' clocks and edges proved equal to the synthesised netlist

Cause
-----

Synthesis of the patched copy draws the whole netlist anew. Its summary against release 1.2's:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um2)
     - Synthesis's own estimate of the clock
   * - release 1.2
     - 46,961
     - 12,026
     - 16,320.6
     - met with 2 ps to spare
   * - patched copy, drawn anew
     - 46,617
     - 12,026
     - 16,296.5
     - missed by 58 ps

The change is 17 flops' clock edge and two bits of a constant, in the TAP. The synthesis tool's manual says that any change of the text draws the cells anew, and that a small one mostly leaves sums and products as they were; here the worst path moved from the accumulator to the template matcher, and the arithmetic behind ``acc_out`` was built in another form. The layout keeps release 1.2's form outside the seven patch cells, so the check had to prove two builds of the same arithmetic against each other, and stopped short on 435 registers. The same check against release 1.2's own netlist had proved every register.

Fix
---

The synthesis tool can write a record of how it built each operator and which polarity each register took, and can build a later run like such a record, which its manual gives for a small change of the text whose netlist is to be proved against the old one or its layout. The synthesis script now writes the record on every run, and the synthesis rule takes a record as an optional third argument, which is part of the content key (``tools/README.rst``, "Synthesis"). The ECO passes release 1.2's record.

- Release 1.2's netlist and synthesis stages with the record written: byte for byte the same as before (``cmp`` on the netlist, ``sha256sum`` over ``stages/``), so release 1.2's layout stages, keyed on the netlist's content, are not run again.
- The patched copy built like release 1.2's: its log says that all 142 operators were built as the record tells, and it has 46,611 cells. Its timing estimate is 57 ps short of the clock, as before; the layout's timing is sign-off's.
- ``equiv`` of the ECO layout of commit 152f872 against this netlist, in a scratch configuration that differs only in ``files.synth`` (``--only equiv``): all 12,026 registers proved, in 74 s.

The cone copy found the same 19 changed pins and again 7 cells. One cell differs from the first round: the AO32 of bit 29 is the LVT flavour and takes the shared net on its first input where the first round's took it on the last two. ``make eco`` rebuilt the ECO layout from it in 50 s, with its final views and GDS: 6 dead gates removed, 61 fill cells cleared and 64 placed again, 24 nets routed incrementally, no router violation. On that layout (``--only equiv,frozen,goals``, 2.5 minutes):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
           pass registers: 12026 of 12026 registers' next states proved equal to the synthesised netlist
   PASS  frozen       7 of 7 items passed
           pass placement: 0 changes
           pass clock_tree: 0 changes
           note: placement: frozen.except allows 6 changes
           note: clock_tree: frozen.except allows 18 changes
   figures: cells_added=7 cells_removed=6 cells_resized=0 cells_moved=0 nets_rerouted=32

(The goals that rest on the bench's and the layout's figures were not measured in that partial run.) ``signoff/pending`` is empty again.

The flow's own equivalence checker
----------------------------------

``make eco-equiv`` now takes the stages of the patched copy's synthesis as hints. On the rebuilt ECO layout's routed netlist against the patched RTL it again used up its 600 s budget and ended inconclusive (exit 2): it paired 7,402 of the reference's registers with none, at the scan flops of the routed netlist. No own check proves the ECO's routed netlist against the RTL; the sign-off's ``rtl`` and ``equiv`` checks do. The cause, and ``make eco-equiv`` made two chained proofs that pass, are in release record "Release 1.3".

Port-register skew
------------------

The closing run of commit 152f872 gave sign-off's port-register skew as 38.5 ps on the ECO layout against 21.3 ps on release 1.2's. Its report traces it to ``tck`` at SS: ``u_tap_controller.mask_q[2]`` at 290.6 ps against a mean of 252.2 ps over 28 port registers, within sign-off's bound of 1 ns (5% of the 20 ns period). Those 28 include the 17 update flops, which ``trst_n`` reaches and which now hang below the added inverter. On release 1.2's layout the largest figure is that of ``clk`` (21.2 ps at bank a1's write data), which the ECO does not change.

The project's own clock report had shown no change, because it took only the registers that a clock's rising edge clocks: it counted 29 port registers of ``tck`` on release 1.2's layout and 12 on the ECO layout. That is a check that skipped what it could not see. Commit 7648e1f counts each register from the edge that clocks it, and the report then fails on the ECO layout of commit 4c6648d at SS (work-tree runs of ``make clock-report``):

.. code-block:: text

   tck: 126 register leaves, insertion delay mean 272.3 ps, 264.1 to 314.0 ps
   tck: 29 port registers at 265.1 to 314.0 ps, -7.2 to +41.7 ps from the mean (bound 30 ps)
   tck: worst port register u_tap_controller.mask_q[2]$_DFFE_PN0P_ at +41.7 ps
   CLOCK FAIL 17 port registers lie further than 30 ps from their clock's mean arrival

At FF the 17 flops stand +15.1 ps from the mean, and release 1.2's layout passes at both corners with all 29 within 1 ps. The arrivals along the ``tck`` tree above the inverter, at SS, show why:

.. list-table::
   :header-rows: 1

   * - Pin
     - Rising edge
     - Falling edge, after the half period
   * - root buffer ``clkbuf_0_tck``
     - 210.7 ps
     - 231.6 ps
   * - first level ``clkbuf_1_1__f_tck``
     - 238.5 ps
     - 261.7 ps
   * - leaf ``clkbuf_leaf_7_tck``
     - 265.6 ps
     - 291.0 ps
   * - inverter output, at the 17 flops
     - 
     - 312.6 ps, 314.0 ps

The tree's buffers pass the falling edge 21 to 25 ps later than the rising one at SS, and the inverter adds 20 ps, so the falling edge reaches the 17 flops some 48 ps after the rising edge reaches the leaves. A change of the ECO script takes the inverter's input from the first level of the tree, ahead of the leaf buffer, so that the inverted edge skips one buffer. Rebuilt in the working build folder with that change (25 nets routed incrementally, no router violation), the report passes at both corners:

.. code-block:: text

   tck: 29 port registers at 265.1 to 289.3 ps, -4.4 to +19.8 ps from the mean (bound 30 ps)     (SS)
   tck: 29 port registers at 140.1 to 144.4 ps, -1.4 to +2.9 ps from the mean (bound 30 ps)      (FF)

The sign-off command on that layout, ``--only frozen,equiv,slack,clocks`` at 4 threads (61 minutes):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 319 s
   PASS  slack        84 of 84 items passed, 825 s
   PASS  clocks       44 of 44 items passed, 3647 s
           pass port_skew/func/SS/tck: 0.017997 ns (at most 1), u_tap_controller.mask_q[2]$_DFFE_PN0P_/CLK at 0.2675, mean 0.2495; 0 of 28 port registers over
   figures: setup_slack_ns 0.046004, hold_slack_ns 0.007431, port_skew_ns 0.021281, cells_added 7, cells_removed 6, cells_moved 0, nets_rerouted 35

Setup and hold are those of the release's ECO layout, and sign-off's port-register skew is back at release 1.2's 21.3 ps (``clk``). The change is committed as the ECO's third round (commit 1ba66a3). Its whole closing run, with every own check and both full sign-off runs, was not made in this round; commit 4c6648d, whose ECO layout misses the 30 ps bound at SS, is not release 1.3. The closing run of the third round, at commit fae26f1, is in release record "Release 1.3".
