ECO 1: TAP update at the falling edge
=====================================

Release 1.2 (commit 349c54c) loads the TAP's instruction register and ``BIST_CTRL`` at the rising edge of ``tck`` that leaves Update-IR or Update-DR. This ECO moves the 17 flops to the falling edge inside those states, as IEEE 1149.1 gives it, and sets the version field of ``IDCODE`` to 2 (0x20A7_0001). It is made on release 1.2's routed database, which ``make`` still rebuilds byte for byte, and ends in the closing run of commit 152f872. The one check that this record leaves open, ``equiv``, is closed in run record "ECO 1, second round: the patched RTL synthesized like release 1.2", which synthesizes the patched RTL like release 1.2's netlist.

The patch and its cones
-----------------------

``eco/tap_controller.patch`` changes the two ``always_ff`` blocks of the 17 flops to ``negedge tck`` and the ``IDCODE`` constant. Make applies it to a copy of ``rtl/`` in ``build/eco/source`` and synthesizes the copy with the same rule as the frozen RTL. The new netlist differs from the old one almost everywhere in its gate and net names (46,617 cells against 46,961), so ``scripts/eco_cones.py`` compares the two by function. It simulates both netlists on 512 random values of every register output and port, keyed by register name, and finds the register pins whose input changed:

.. code-block:: text

   53297 and 46617 cells, 12111 and 12109 registers
   2 registers of the layout are not in the new netlist: scan_lockup_0 scan_lockup_1
   19 register pins changed
     u_tap_controller.dr_shift[28]/D from net eco_1_net
     u_tap_controller.dr_shift[29]/D from net eco_4_net
     u_tap_controller.instruction[0]/CLK from net eco_7_net
     ...
     u_tap_controller.run_q/CLK from net eco_7_net
   ECO CELLS 7

The 17 update flops change only their clock, because their next-state function at the falling edge is the one that they had at the rising edge. Bits 28 and 29 of the data shift register change their capture value. Each changed pin's cone is copied from the new netlist down to the first nets that the routed layout already has with the same function and with no register or port in their cone beyond the new net's own. The first version of the script matched nets of the old synthesized netlist by instance name, and the equivalence check then failed on bits 28 and 29. Route-stage repair had put an inverter pair into one of those nets, so the same instance name drove the complement. A second version matched by function alone and reused a net of the template matcher whose cone reads registers of ``clk``, and the crossing check failed with 11 unlisted crossings into ``dr_shift[28]``. Matching against the routed netlist, with the cone's registers and ports limited to the new net's, cleared both.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - added, capture of bits 28 and 29
     - ``eco_1`` to ``eco_6``: INVx1, OA331x1, OR2x2, INVx1, AO32x1, AO221x1
   * - added, clock of the 17 update flops
     - ``eco_7``, synthesized as INVx1 and placed as INVx4_ASAP7_75t_L, the clock buffers' threshold
   * - removed, old capture of bits 28 and 29, which then drove nothing
     - ``_083636_`` to ``_083641_``: AO221x1, AO32x1, INVx1, OR2x2, OA331x1, INVx1
   * - fill cells cleared around the new cells, and fill placed again
     - 69 cleared, 65 placed

The 17 flops keep their names, which synthesis gives after the clock edge (``$_DFFE_PN0P_`` in the layout, ``$_DFFE_NN0P_`` in the new netlist). The equivalence check paired them by name and failed on all 17 until the sign-off read a copy of the new netlist in which they carry the layout's names (``build/eco/synth/inter_pred_named.v``).

The layout ECO
--------------

``flow/eco.tcl`` reads release 1.2's routed database, resolves every net that the patch names, starts an incremental global route, adds and connects the seven cells, sizes the clock inverter, removes the gates that drive nothing, puts each new cell at the middle of the cells that it connects, clears the fill within four rows' height of it, legalizes the new cells with every other cell locked, destroys the wires of the 24 touched nets and routes them. The router's log:

.. code-block:: text

   ECO: 6 dead cells removed
   ECO: 69 fill cells cleared
   total displacement          2.3 u
   ECO: 24 nets to route
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 495022 um.

The whole ECO stage takes 5 s, and the final views and GDS merge of the ECO layout 2 minutes. The wire grew by 31 um from release 1.2's 494,991 um.

The sign-off's ``frozen`` check compares the ECO layout with release 1.2's routed DEF and keeps the ports, pins, pin order, outline, placement and clock tree. Without exceptions it printed:

.. code-block:: text

   fail placement: 6 changes: _083636_ (removed), _083637_ (removed), _083638_ (removed), _083639_ (removed), _083640_ (removed) and 1 more
   fail clock_tree: 18 changes: eco_7 (added), u_tap_controller.instruction[0]$_DFFE_PN1P_ (was on clkbuf_leaf_7_tck.Y, is on eco_7.Y), ... and 13 more

The cleared fill is not reported. ``signoff/inter_pred_eco.toml`` lists these 24 names under ``except``, with the reason, and the check then passes with ``placement: frozen.except allows 6 changes`` and ``clock_tree: frozen.except allows 18 changes``.

.. image:: images/eco_cells.png
   :width: 300
   :alt: The ECO layout around the seven added cells, south-west of the reference row

The sign-off script
-------------------

The first closing run of commit 0a3c5ef was stopped during the project's own checks. ``scripts/signoff.sh`` set ``LAYOUT`` to the ECO's folder, and make, which exports that variable, began to rebuild release 1.2's stages there from synthesis on. The bump check failed on the rebuilt floorplan's title line. The script now names the checked layout in ``CLOCK_LAYOUT`` and ``VIEW_LAYOUT`` only, make stops if ``LAYOUT`` names the ECO's folder, and the bump comparison leaves out the title line (commit 152f872).

Timing and figures before and after
-----------------------------------

From the closing run of commit 152f872, release 1.2's layout and the ECO layout checked side by side:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO
   * - setup at SS, func, capture and bist
     - +46.0 ps
     - +46.0 ps
   * - hold at FF, every mode
     - +7.0 ps
     - +7.4 ps
   * - shift setup at SS
     - +3.815 ns
     - +3.816 ns
   * - placed cells
     - 53,285
     - 53,286
   * - hold cells
     - 1,456
     - 1,456 (none added or removed)
   * - wire
     - 494,991 um
     - 495,023 um
   * - power at the workload, TT (estimate)
     - 79.83 mW
     - 79.83 mW
   * - skew of the port registers, sign-off's figure
     - 21.3 ps
     - 38.5 ps
   * - exceptions, endpoints under them
     - 21, 1,156
     - 23, 1,224
   * - frozen figures
     - none
     - cells_added 7, cells_removed 6, cells_moved 0, cells_resized 0, nets_rerouted 35

Hold at FF improved by 0.4 ps because the worst end of release 1.2 was in the old capture logic of bits 28 and 29. The two added exceptions are the multicycle paths from ``trst_n`` (``-setup 2`` and ``-hold 1``) with their 68 clear-pin endpoints counted over the modes. The port-register skew figure of sign-off grew from 21.3 to 38.5 ps, and its ``clocks`` check passes with all 44 items. The project's own clock report of the ECO layout gives the 12 port registers of ``tck`` within 1 ps of the mean at SS, so the larger figure is not at those registers; it was not traced further. The static drop, the views' agreement with flat timing and the hold account were checked by their own checks, which passed, and their figures were not compared here. Sign-off counts 35 rerouted nets where the ECO stage destroyed the wires of 24: the router also changed neighbours' wires.

What failed or was not run
--------------------------

The sign-off's ``equiv`` check leaves 435 datapath registers undecided between the ECO layout and the resynthesized netlist, because synthesis of the patched RTL restructured the datapath while the layout keeps release 1.2's structure. The same check run against release 1.2's synthesized netlist (a scratch configuration in the build folder, ``--only equiv``) proves every register, leaves none undecided, and differs at exactly the patch:

.. code-block:: text

   fail registers: 2 of 12026 registers' next states differ from the synthesised netlist: u_tap_controller.dr_shift[28], u_tap_controller.dr_shift[29]
   fail clocks: 17 of 12026 registers' clocks and edges differ from the synthesised netlist: u_tap_controller.instruction[0], ... and 12 more

The flow's equivalence checker (``make eco-equiv``, the ECO's routed netlist against the patched RTL, with release 1.2's synthesis hints) ran out of its 600 s budget without an answer. The item stands in ``signoff/pending`` as a fault of the command. ``signoff run --release`` was not run for either configuration.
