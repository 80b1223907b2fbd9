Clock tree and routing
======================

These runs took the stitched placement through the clock tree, repair, global and detailed routing, fill and the GDS merge, and ended at the frozen outline. The stages are ``make cts``, ``make route`` and ``make final``. Timing is the flow's own, at SS and FF with the wires extracted from the routed layout, one mode and corner a session (``make timing-final``). The runs before commit 3bff91d were made on the working tree of that commit's parent, with the back-end scripts that 2b705ab committed. Figures that rest on the fakeram macros' typical-only timing views are estimates.

Run A: first route
------------------

The outline was the one sized from synthesis (core 233.28 x 155.52 um). The clock tree took the twelve macro clock pins off the tree, built the three trees with LVT buffers and the clock wires priced on M5, and hung each macro on the register tree through a buffer of its own, 26 to 35 ps ahead of the leaves. ``pclk`` and ``tck`` were delayed by six buffers each to the core clock's mean, so that scan shift across the domains needs no hold buffers. Repair after the tree added 977 buffers and 3,626 hold buffers, and left +23.6 ps of setup and +5.0 ps of hold on estimated wires.

.. code-block:: text

   [INFO CTS-0901]  Latency 231.2 - 252.6 ps, skew 21.4 ps, largest slew at a register 60.4 ps
   [INFO GRT-9010] 260 gcell edges exceed the adjusted capacity by 291 tracks; all have free tracks.
   ('Horizontal', x 220-240, y 140-160) 174 tracks

Most of the overflow stood in one column of gcells at x = 222.3 um, the west edge of the WB2 fence. The scan flops have only an inverted output, so synthesis put an inverter behind each write-back flop, and the placer stood those inverters outside the fences. Each bit then crossed the fence edge three times: the link in, the flop's output back out to its inverter, and the port net in again. Detailed routing ended with no violations, and fill stopped because only RVT fillers were listed.

Fixes: each stage's 512 output inverters join its fence (commit 3bff91d), and the fill list names the fillers of all three thresholds.

Run B: fenced inverters
-----------------------

Global-route overflow fell to 128 tracks, and the tightest gcell moved from the WB2 edge to the accumulation channel. Setup repair after the tree stalled at one end:

.. code-block:: text

       0 |  -86.712 |     -686.8 |     29 | u_writeback_pipe.stage2\[169\]$_DFF_P_/SI
       1s| -100.851 |   -11007.0 |    386 | scan_out[15]
   final |  -83.169 |    -3117.3 |    157 | scan_out[15]

   Startpoint: u_reference_store.u_bank_a1.bist_q[12]$_DFF_P_
   Endpoint: scan_out[15] (output port clocked by clk)
       8    6.1  104.3  135.7  401.6 ^ ...bist_q[12]$_DFF_P_/QN
      29   21.3  114.8   94.5  496.1 ^ load_slew4947/Y (BUFx3_ASAP7_75t_R)
                             -69.9   slack (VIOLATED)   (capture, SS, after the tree)

Chain 15 ended on the BIST select copy of macro a1, in the reference row, whose output drives 29 loads. From there ``scan_out[15]`` has half of the 909 ps period in ``capture``, which the locked port budgets also give to scan ports, and the repair goes by the worst end, so the rest of the design was not repaired either. A partial sign-off run on this layout (``--only slack,electrical,clocks,parasitics``) found three more faults:

.. code-block:: text

   fail port_buffers: 23 ports meet logic with no buffer or pad between: apb_paddr[10], ...
   fail SS: 12 of 62587 loaded nets have no or partial parasitics: u_accumulator_u_bank0_u_macro_clock, ...
   fail hold/shift/SS: -0.002214 ns, scan_in[0] to u_tap_controller.u_busy_sync.meta$_DFF_P_/SI
   fail output_setup/capture/SS: -0.006151 ns, u_reference_store.u_bank_a1.bist_q[12]$_DFF_P_/QN to scan_out[15]

The twelve macro clock buffers had the same names as their nets, which a SPEF name map cannot tell apart.

Fixes: the stitcher ends each chain on a flop that drives at most two cells (chain 15 now ends on ``u_reference_store.fill_data_q[20]``, moved from position 748), each port that meets gates directly gets a buffer, the macro clock buffers take names of their own (commits 3bff91d and 2b705ab), and global placement is routability-driven.

Runs C to E: timing met, band crowded
-------------------------------------

With those fixes all four modes met setup at SS and hold at FF on extracted wires. The outline was then sized from the area measured after the clock tree (8,891 um2 in run D, 8,738 um2 in run E). The global route still went over the adjusted capacity in the north band, one or two tracks a gcell, around the middle of the row:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS func / capture / bist, SS (ps)
     - Hold, worst mode (ps)
     - Band overflow (tracks)
   * - C
     - chains end on light flops
     - +26.2 after the tree (estimated wires)
     - +5.0
     - not counted
   * - D
     - port buffers, routability-driven placement, outline from 8,891 um2
     - +26.6 / +26.6 / +26.6
     - +0.7 (shift, SS)
     - 20
   * - E
     - M5 to M7 keep 15% of their tracks in reserve instead of 25%
     - +23.3 / +23.3 / +23.3
     - +6.5 (FF)
     - 5

M5 to M7 reach no cell pin, so the quarter of their tracks that the platform keeps back for pin access was cut to 15%. The lower layers keep their quarter.

Runs F to H: frozen outline
---------------------------

Run F took the outline that gives 52% at run E's area after the tree: a core of 230.04 x 153.36 um and a die of 236.52 x 157.68 um (568 rows of 4,260 sites). Timing held (+29.7 ps, hold +2.4 ps in shift at SS), but the smaller core put 37 tracks of overflow back into the band. Its cells there were the AXI registers, the window fill and the write-back repeaters, packed at the placer's density.

Run G fenced the band with a placement blockage at 50% density, which legalization then refused (DPL-0033), because the taps under it count as faults. Run H keeps the blockage for global placement alone and removes it before legalization (commit d80649f). Repair had also taken 17 of the new port buffers out again, so they are now kept with ``dont_touch``.

.. code-block:: text

   North band (25.38 137.50) (211.14 155.52) at most 50% full in global placement
   [INFO GRT-9010] 22 gcell edges exceed the adjusted capacity by 22 tracks; all have free tracks.
   22 gcell edges over capacity: 1 tracks in the band, 21 elsewhere
        horizontal at (114.0, 133.4) um: 8 of 7 tracks

   Summary final func    slow setup 28.4 ps, tns 0.0 ps, 0 failing; hold 16.3 ps
   Summary final func    fast setup 250.4 ps, tns 0.0 ps, 0 failing; hold  6.7 ps
   Summary final shift   slow setup 3992.1 ps, tns 0.0 ps, 0 failing; hold 10.9 ps
   Summary final capture slow setup 28.4 ps, tns 0.0 ps, 0 failing; hold 16.3 ps
   Summary final bist    slow setup 28.4 ps, tns 0.0 ps, 0 failing; hold 16.3 ps

The one remaining gcell over its adjusted capacity lies over macro a3 just below the top of the row, where the macro leaves 7 tracks on M6. Its eight nets are one write-back link bit and seven nets of the window fill, which spill down from the band. Detailed routing of run H ended with no violations after four passes.

.. image:: images/congestion.png
   :width: 640

The congestion map comes from a global route of run H's layout after the clock tree, with the flow's layers and reserves (``make pictures-routed``). The band and the accumulation channel are the hottest areas.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run H
   * - Core
     - 233.28 x 155.52 um
     - 230.04 x 153.36 um
   * - Utilization after the tree
     - 50.7%
     - 52.0% (8,751 um2 of cells)
   * - Global-route overflow, all / band (tracks)
     - 291 / about 260
     - 22 / 1
   * - Hold buffers (tree stage + routing stage)
     - 3,626 + not counted
     - 3,269 + 1,228
   * - WNS func, SS, extracted
     - not run (fill stopped)
     - +28.4 ps
   * - Worst hold, FF, extracted
     - not run
     - +6.7 ps
   * - Router violations
     - 0
     - 0
   * - Logic cells, routed
     - not counted
     - 55,753 (3,269 + 1,228 of them hold buffers)

Not run in these records: the whole sign-off, which :doc:`04_rtl_freeze` gives for run H.
