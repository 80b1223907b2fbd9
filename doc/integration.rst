Integration
===========

The decoder chip carries six copies of ``inter_pred``, each a flat hard block of 236.52 x 157.68 um (core 230.04 x 153.36 um) with its own twelve SRAM macros, three clocks and power grid up to M9. The outline was fixed at RTL freeze from the area measured after the clock tree, and the hand-off LEF gives it. The block is one level with no partitions, so it needs no flat timing across a hierarchy of its own. The ports and registers are specified in :doc:`interface`, and the floorplan and clocking in :doc:`specification`.

Placement and pins
------------------

Place each copy so that its neighbors face the edges that carry their ports. Commands, templates and ``wb_in`` enter on the west edge, next to the vector-derivation block and the loop filter. The prediction and ``wb_out`` leave on the east edge. The AXI read master is on the north edge, towards the fabric. APB, TAP, scan ports, clocks and resets are in the west half of the south edge.

The block uses all nine metal layers, with signals on M1 to M7 and power on M8 and M9, and the chip can route no wire over it. The loop filter's write-back crosses it through the feed-through described below.

Clocks and resets
-----------------

``clk`` (1.1 GHz), ``pclk`` (200 MHz) and ``tck`` (50 MHz) are asynchronous to one another. ``clk`` and ``pclk`` must run while their resets are low. In scan shift all three run at 100 MHz in phase.

``rst_n`` and ``presetn`` are sampled inside the block, and they are timed as inputs with half their clock's period (455 ps for ``rst_n``). Drive each from its own clock domain, and release it synchronously to that clock. Hold each low for at least four cycles of its clock. The block's sequence around a reset, edge by edge, is in the Resets section of :doc:`interface`.

``rst_n`` is also the ARESETn of the block's AXI port. You must reset the fabric's port with the same ``rst_n``, so that no read response from before a core reset reaches the block after it. Note that ``axi_arvalid`` falls within two ``clk`` edges of ``rst_n`` falling, not at once. The fabric's port must therefore ignore the block while it is itself in reset, as an AXI slave in reset does.

``trst_n`` clears the TAP asynchronously and may be asserted with ``tck`` stopped. Hold it low in scan shift and capture, and hold ``test_mode`` and ``scan_en`` low in functional operation and during BIST.

TAP
---

``tap_tdo`` is launched on the rising edge of ``tck``, and the block uses up to half the ``tck`` period to deliver it (10 ns at 50 MHz). Because a TAP chain normally changes TDO on the falling edge, the chip's TAP linking must retime it (design review R3). Capture ``tap_tdo`` on the next rising edge of ``tck``, which leaves you the other half of the period for the path. A capture on the falling edge leaves no time within the block's budget. A rising-edge capture stage adds one bit to every instruction and data register as seen from the chip's TDO, and the chip's test description must count it.

``tap_tdo`` is driven low outside Shift-IR and Shift-DR, and it is never high impedance. The block has no boundary-scan register. All six copies return the same IDCODE (0x10A7_0001), and the TAP linking tells them apart by their position.

Write-back feed-through
-----------------------

``wb_out`` equals ``wb_in`` of two ``clk`` edges earlier, in every cycle. Both register stages are clocked by ``clk`` and have no reset. Data passes through a core reset, a BIST run and APB or TAP activity. Keep ``clk`` running while the loop filter writes back, because a stopped clock stops the bus. In scan shift and capture the 1,024 stage flops are part of the scan chains. ``wb_out`` then carries scan data and must not be taken as write-back data.

The input and output budgets are 455 ps each. The ``wb_in`` pins spread over the upper 62 um of the west edge, and the ``wb_out`` pins over the same 62 um of the east edge, on M4 and M6, beside the reference macro row and the band above it. Align the loop filter's and the frame-buffer controller's wires with them.

Every copy has the feed-through. If the chip routes the bus through several copies in a line, each copy adds two cycles. Tie ``wb_in`` of a copy that carries no bus to a constant, so that its stages do not toggle.

Power
-----

Each copy is fed from VDD and VSS bumps over it. Each rail's bumps lie on a 50 um pitch in x and y, the two rails are offset by half a pitch, and each bump lands 16 um on M9. Place the chip's bumps on this grid over each copy. The block's drop limit (2.4% at the workload's power) assumes that every bump feeds the block's M9 straps directly. Any drop in a chip grid between the bumps and the block adds to it and is not covered.

A copy draws about 81 mW (59.6 mW of it in the macros) at the sustained workload at the TT corner, by the sign-off power analysis of the routed layout, so the six together draw about 0.49 W. These figures are estimates that rest on the macros' typical-only views.

Six copies
----------

For 8K60 all six copies work in parallel, each on one 16x16 CU every 849 cycles, and the chip must hand out CUs so that each copy's command queue stays fed. A run of CUs with four hypotheses and OBMC on both sides can keep a copy's read data channel busy nearly every cycle (Window fill in :doc:`specification`). The fabric should then give each copy one 128-bit beat a cycle, 17.6 GB/s, which is about 106 GB/s at peak for the six. If ``COLUMNS`` is set to 2, a worst-case CU takes 1354 cycles, and six copies no longer reach 8K60.

Each copy has its own AXI port, APB slave, TAP, scan ports and resets.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - View
     - Content
     - State
   * - GDS
     - layout of the block, merged with the kit's cells (the macros are empty, as the kit ships them)
     - ``build/views/final.gds``
   * - LEF
     - outline, pins and obstructions
     - ``build/views/inter_pred.lef``
   * - Liberty
     - timing model for each mode (``func``, ``shift``, ``capture``, ``bist``) at SS and FF, each written in a session of its own, with the ports' driving cells taken off
     - ``build/views/inter_pred_MODE_CORNER.lib``
   * - Netlist
     - routed netlist with scan chains, without taps, fill and decap cells
     - ``build/views/final.v``
   * - SPEF
     - parasitics extracted from the routed layout with the kit's one set of rules, which serves both corners
     - ``build/views/final.spef``
   * - SDC
     - constraints for each mode, as the routed layout is timed
     - ``build/views/inter_pred_MODE.sdc``
   * - Scan definition
     - the 16 chains, each flop's position, master, clock domain and place, and the lockup latches
     - ``build/views/scan_chains.tsv``
   * - BIST and TAP register map
     - instructions, data registers and macro numbers
     - specified in :doc:`interface`

``make views`` writes them from the routed database of ``make final``. The Liberty views have not been checked against the layout's own timing, and the chip has not read them yet.
