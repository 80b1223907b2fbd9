Integration
===========

The decoder chip carries six copies of ``inter_pred``. Each copy is a flat hard block of 236.52 x 157.68 um (core 230.04 x 153.36 um, 1.5:1) with its own twelve SRAM macros, three clocks, scan chains, memory BIST, TAP and power grid up to M9. The outline was fixed at RTL freeze and will not change. One layout serves two speed grades, 1.1 GHz and 1.2 GHz, which differ only in the core clock. Release 2.1 is a new layout of release 2.0's function in the same die, with the same pins and bumps and its SRAM clocks gated (see `Changes from release 2.0`_, which gives release 2.1's figures). Release 2.0 was a new layout of release 1.3's function (see `Changes from release 1.3`_). Release 3.0 is release 2.1 in a square die of 192.24 x 192.24 um, with its own pins and bumps (see `Square derivative (release 3.0)`_). The head builds both outlines with four faults mended and the bumps on a 50 um array (see `Changes in the head from releases 2.1 and 3.0`_, which gives their figures). The other timing, power and drop figures below come from the routed layout of release 2.0, and each figure names the run it comes from (see `Sources of the figures`_). Figures that rest on the fakeram macros' typical-only timing and power views are marked as estimates.

The ports and registers are specified in :doc:`interface`, and the floorplan and clocking in :doc:`specification`.

Outline and pins
----------------

The block uses every metal layer, with signals on M2 to M7 and power on M8 and M9, so you can route nothing over it. The chip's wires reach the block only at its pins. Place each copy so that its neighbors face the edges that carry their ports:

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 38

   * - Edge
     - Ports
     - Layer
     - Span (um from the die's lower-left corner)
   * - West
     - ``cmd_*``, ``tpl_*``
     - M4
     - y 0.8 to 91.5
   * - West
     - ``wb_in[511:0]``
     - M4, M6
     - y 91.6 to 155.4
   * - East
     - ``pred_*``
     - M4
     - y 81.4 to 90.2
   * - East
     - ``wb_out[511:0]``
     - M4, M6
     - y 91.6 to 155.4
   * - North
     - ``axi_*``
     - M5
     - x 27.5 to 209.1
   * - South
     - ``apb_*``, ``tap_*``, ``scan_*``, ``test_mode``, clocks and resets
     - M5
     - x 0.8 to 117.0 (the west half)

The hand-off LEF gives every pin exactly (see `Hand-off views`_). The pins and their order are those of release 1.3, and ``make signoff`` compares the LEF's pins with release 1.3's.

Write-back feed-through
-----------------------

The loop filter's 512-bit write-back to the frame-buffer controller crosses the block from west to east. ``wb_out`` equals ``wb_in`` of two ``clk`` edges earlier, in every cycle. The two register stages are clocked by ``clk``, have no reset, and pass data through a core reset, a BIST run and APB or TAP activity. Keep ``clk`` running while the loop filter writes back, because a stopped clock stops the bus.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Width
     - 512 bits
   * - Pins
     - ``wb_in[i]`` and ``wb_out[i]`` stand at the same height and on the same layer, even bits on M4 and odd bits on M6, one pair of bits every 0.25 um over y 91.6 to 155.4 um
   * - First stage
     - fence WB1 at the west end of the reference macro row, x 3.24 to 25.38 um, y 91.50 to 155.52 um
   * - Second stage
     - fence WB2 at the east end, x 211.14 to 233.28 um, same height
   * - Budget
     - 455 ps outside the block at ``wb_in`` and at ``wb_out`` (input and output delay), in ``func``, ``capture`` and ``bist``
   * - Latency
     - exactly two ``clk`` cycles

Because each bit enters and leaves at the same height, the bus runs straight across the block, and the loop filter's and the frame-buffer controller's wires should be aligned with the pins. If the chip routes the bus through several copies in a line, each copy adds two cycles. Tie ``wb_in`` of a copy that carries no bus to a constant, so that its stages do not toggle.

In scan shift and capture the 1,024 stage flops are part of the scan chains, and ``wb_out`` then carries scan data. The frame-buffer controller must not take it as write-back data.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 18 40

   * - Clock
     - Frequency
     - Insertion delay, SS (mean)
     - Insertion delay, FF (mean)
     - Logic it serves
   * - ``clk``
     - 1.1 GHz (909 ps) or 1.2 GHz (833 ps), by grade
     - 231.5 ps
     - 142.2 ps
     - datapath, window fetch, BIST, write-back stages
   * - ``pclk``
     - 200 MHz (5 ns)
     - 248.9 ps
     - 133.1 ps
     - APB registers
   * - ``tck``
     - 50 MHz (20 ns)
     - 241.5 ps
     - 127.5 ps
     - TAP and its data registers

Source: clock report (``make clock-report``) on the routed layout of release 2.0's closing run. The tree is the same at both grades.

Each clock port drives a single buffer beside its pin, a BUFx12f for ``clk`` and the first buffer of the delay chain for ``pclk`` and ``tck``, so that the load on the chip's clock driver is a short wire and one buffer input (2.5 fF on ``clk``, 0.8 fF on the others, as the Liberty views give them).

The three clocks are asynchronous to one another in ``func``, ``capture`` and ``bist``, and every signal between them passes a synchronizer inside the block. The port budgets count from the mean arrival of each clock at the block's registers. Drive each clock port earlier than the neighbors' register clocks by the insertion delay above, so that the block's registers are clocked with the registers of its neighbors, or time the chip with the hand-off Liberty views of the copy's grade, which carry the insertion delay in their arcs.

In scan shift the three clock ports are driven by one tester clock, in phase, at up to 100 MHz. Inside the block the slow clocks are delayed to meet the core clock's mean, so that the three trees end close together. The block's shift timing takes the three ports in phase, so drive them with as little skew as the chip's test clock tree allows, and time shift at the chip with the ``shift`` views. In at-speed capture each clock runs at its functional frequency, ``clk`` at the copy's grade.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 10 38 40

   * - Reset
     - Clock
     - How the block takes it
     - What you must provide
   * - ``rst_n``
     - ``clk``
     - sampled by a three-flop synchronizer, which closes the handshake outputs from the third edge and resets the core at the fourth
     - ``clk`` running, low for at least four ``clk`` cycles, released synchronously to ``clk`` (input budget half a ``clk`` period, 454.5 ps at 1.1 GHz and 416.5 ps at 1.2 GHz)
   * - ``presetn``
     - ``pclk``
     - sampled by a three-flop synchronizer on ``pclk``, which closes ``apb_pready`` from the second edge
     - ``pclk`` running, low for at least four ``pclk`` cycles, released synchronously to ``pclk`` (input budget 2.5 ns)
   * - ``trst_n``
     - ``tck``
     - clears the TAP state, the instruction register and ``BIST_CTRL`` at once, with no synchronizer, so that the first ``tck`` edge after release counts
     - may be asserted with ``tck`` stopped, and its release must meet recovery and removal against ``tck`` (input budget 10 ns). The 17 flops that load at the falling edge check recovery at the second falling edge after the release (:doc:`specification`, Clocks, resets and modes).

While ``test_mode`` is high, ``rst_n`` and ``presetn`` bypass their synchronizers so that scan controls them. ``rst_n`` is also the ARESETn of the block's AXI port. You must reset the fabric's port with the same ``rst_n``, so that no read response from before a core reset reaches the block after it, and the fabric's port must ignore the block while it is itself in reset. The edge-by-edge sequence of each reset is in the Resets section of :doc:`interface`.

At power-up, in this order:

#. Hold ``trst_n`` low, with ``tck`` running or stopped. This keeps ``BIST_CTRL.RUN`` clear, so no March test can start.
#. Hold ``test_mode`` and ``scan_en`` low.
#. Start ``clk`` and ``pclk`` and hold ``rst_n`` and ``presetn`` low for at least four cycles of each.
#. Release ``rst_n`` (with the fabric's port) and ``presetn``, each synchronously to its clock. The handshake outputs may rise at the fourth edge at which the reset is seen high.
#. Program the configuration over APB and then set ``CTRL.ENABLE``.

``trst_n`` can stay low in functional operation until the chip's test controller takes the TAP.

Port budgets
------------

Each budget is the input or output delay outside the block, counted from the mean clock arrival at the block's registers. The minimum delay is 0 on every port. The budgets are the same absolute time at both grades, except those of ``rst_n`` and the scan ports outside ``shift``, which are half the core period. At 1.2 GHz the block therefore keeps 76 ps less of each interface path on ``clk`` than at 1.1 GHz, and the neighbors keep their share. Sign-off times each port driven by a BUFx4 (RVT) and loading 10 fF, and holds every port to its budget in every mode at SS and FF, at both grades. Hold inside the block and at the inputs is met by +6.8 ps or more at FF in every mode, with 2,092 delay cells (157.9 um2), 1,473 of them at input ports (closing run of release 2.0). The hold checks are the same at both grades. Every output that meets logic is driven by a buffer of its own that drives nothing else, so the load that the chip puts on ``pred_valid`` or ``apb_pready`` does not reach the block's own paths that read them.

.. list-table::
   :header-rows: 1
   :widths: 22 38 10 15 15

   * - Interface
     - Ports
     - Clock
     - ``func``, ``capture``, ``bist``
     - ``shift``
   * - Commands
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - ``clk``
     - 360 ps
     - 5 ns
   * - Templates
     - ``tpl_valid``, ``tpl_ready``, ``tpl_data``
     - ``clk``
     - 410 ps
     - 5 ns
   * - Prediction
     - ``pred_valid``, ``pred_ready``, ``pred_data``
     - ``clk``
     - 410 ps
     - 5 ns
   * - Write-back
     - ``wb_in``, ``wb_out``
     - ``clk``
     - 455 ps
     - 5 ns
   * - AXI read master
     - ``axi_*``
     - ``clk``
     - 500 ps
     - 5 ns
   * - Core reset
     - ``rst_n``
     - ``clk``
     - 454.5 ps at 1.1 GHz, 416.5 ps at 1.2 GHz
     - 5 ns
   * - Scan
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``clk``
     - 454.5 ps at 1.1 GHz, 416.5 ps at 1.2 GHz
     - 5 ns
   * - APB
     - ``apb_*``, ``presetn``
     - ``pclk``
     - 2.5 ns
     - 5 ns
   * - TAP
     - ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``trst_n``
     - ``tck``
     - 10 ns
     - 5 ns

Outside ``shift`` the scan ports carry no test data, and only their shift budgets matter to the tester.

Every port goes through a register placed at its edge. Those registers are clocked within the tree's skew bound of 30 ps of their clock's mean arrival. This holds for the TAP's 17 update flops too, which ``trst_n`` reaches and which take the falling edge of ``tck`` through one inverter fed one level above their leaf of the ``tck`` tree (:doc:`specification`, Clock structure). The registers that ``wb_in`` feeds directly are clocked about 15 ps ahead of the mean at SS, which saves delay cells at their inputs.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - From the mean, SS
     - From the mean, FF
   * - ``clk``
     - 1,384
     - -24.2 to +27.9 ps
     - -9.9 to +14.5 ps
   * - ``pclk``
     - 526
     - -2.7 to +2.0 ps
     - -2.1 to +1.7 ps
   * - ``tck``
     - 29, of them the 17 update flops
     - -2.6 to +4.5 ps (update flops +2.4 to +4.5 ps)
     - -7.7 to +0.8 ps (update flops -7.7 to -5.5 ps)

Source: clock report (``make clock-report``) on the routed layout of release 2.0's closing run. It counts each register from the edge that clocks it, the 17 update flops from the falling edge of ``tck``.

Power
-----

Bumps
~~~~~

Each copy is fed from VDD and VSS bumps that land directly on its M9 straps. The bumps stand on an array with 50 um between neighbouring bumps in x and y, centred on the core with every 16 um landing inside it. The straps run north to south over the whole core, three 1.6 um straps of one rail under each landing, and the columns of the array alternate between VDD and VSS, starting with VDD at the west:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps a copy
     - Bump centres, x (um)
     - Bump centres, y (um)
   * - VDD
     - 9
     - 18.26, 118.26, 218.26
     - 28.84, 78.84, 128.84
   * - VSS
     - 6
     - 68.26, 168.26
     - 28.84, 78.84, 128.84

Coordinates are from the die's lower-left corner, and the sign-off drop analysis is fed at 9 points on the straps under each bump, 81 for VDD and 54 for VSS (``signoff/bumps.toml``). Place each copy so that the chip's bump array puts a VDD bump on every VDD position and a VSS bump on every VSS position. Along x this fixes each copy's position to the 50 um bump pitch, and to an odd or even column of it, because a column carries one rail only. Along y the straps connect a bump anywhere on its column, but the drop figures below hold for the rows given.

Static drop
~~~~~~~~~~~

The limit is 3% per rail at 1.25 times the sustained-workload power, and the chip's package, bump and grid drops add to the block's own. The workload draws more at 1.2 GHz than at 1.1 GHz, so the figures below are those of the faster grade. The block's own drop on release 2.1's outline, from the closing run of commit 8c84ded at the 1.2 GHz workload's power of 53.96 mW (TT), is:

.. list-table::
   :header-rows: 1

   * - Rail
     - At the workload's power
     - At 1.25 times
     - Left to the chip of the 3%
   * - VDD
     - 1.78% (12.5 mV)
     - 2.22%
     - 0.78% (5.4 mV)
   * - VSS
     - 1.67% (11.7 mV)
     - 2.09%
     - 0.91% (6.4 mV)

These are estimates, because the macro power rests on the typical-only views. Both worst points lie at a clock leaf in the channel beside bank a3. At 1.25 times the workload's power a copy draws about 96 mA (67.5 mW), about 16 mA on each of its 6 VSS bumps and 11 mA on each of its 9 VDD bumps, so the chip's path from the package to one copy's VSS bumps must stay under about 66 mOhm in all, and to its VDD bumps under about 56 mOhm.

Power by mode
~~~~~~~~~~~~~

The figures below were measured on the routed layout of release 2.0 with ``make power-modes`` and the 1.2 GHz constraints. One router session a mode read the routed database and its SPEF, the TT Liberty of the standard cells as the back-end setup reads it, the macros' typical views, and the mode's constraints. It set the activity of every input and every register output as stated, held the resets, ``test_mode`` and ``scan_en`` steady, and ran ``report_power`` at TT (0.7 V). As the sign-off power check does, the table then adds the requirements' macro allowance of 2.0 mW for each 256x64 and 64x256 macro and 1.2 mW for each 128x64 macro (22.4 mW in all), scaled to 100 MHz in ``shift``. Static drop is scaled from the sign-off figure on VSS above, and was not analyzed in each mode. Every figure here is an estimate, because most of the functional power rests on the macros' typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Mode
     - Clocks and activity (toggles a cycle of the fastest clock)
     - Measured, of it macros, allowance, total (mW), and drop on VSS
   * - ``func``
     - 1.2 GHz, inputs and registers 0.1
     - 75.4, 40.6, 22.4, 97.8 mW; 2.2% on VSS
   * - ``func``
     - sign-off's figure with the workload's own activity
     - 62.0, 40.4, 22.4, 84.4 mW; 1.90% on VSS
   * - ``shift``
     - all three at 100 MHz, inputs and registers 0.5
     - 15.2, 4.9, 1.9, 17.1 mW; 0.4% on VSS
   * - ``capture``
     - at speed, inputs and registers 0.5 (random fill)
     - 163.6, 41.7, 22.4, 186.0 mW; 4.2% on VSS
   * - ``capture``
     - at speed, inputs and registers 0.2
     - 97.4, 40.8, 22.4, 119.8 mW; 2.7% on VSS
   * - ``bist``
     - 1.2 GHz, BIST and macro input registers 0.5, other registers 0.02, inputs 0
     - 64.1, 41.7, 22.4, 86.5 mW; 1.9% on VSS

The six copies draw about 0.51 W (0.59 W at the ``func`` activity of 0.1) at the workload. At-speed capture with random fill drew about twice the functional power on release 1.2's layout at 1.1 GHz (174 mW against 92 mW at an activity of 0.1) and would exceed the drop limit on its own if it lasted. A capture lasts only the few ``clk`` cycles of a pattern, and its dynamic drop was not analyzed. Fill the don't-care bits of capture patterns with a low-toggle fill.

Reference reads
---------------

For 8K60 each copy must finish one 16x16 CU every 849 cycles at 1.1 GHz, or every 926 cycles at 1.2 GHz. A stream of four-hypothesis CUs with OBMC on both sides fetches 796 read beats of 16 bytes a CU, and needs this bandwidth from the fabric:

.. list-table::
   :header-rows: 1

   * - Case
     - One copy, 1.1 GHz
     - Six copies, 1.1 GHz
     - One copy, 1.2 GHz
     - Six copies, 1.2 GHz
   * - 8K60, a CU every 849 or 926 cycles
     - 16.5 GB/s
     - 99 GB/s
     - 16.5 GB/s
     - 99 GB/s
   * - A CU every 1,409 cycles, as the block runs now
     - 9.9 GB/s
     - 60 GB/s
     - 10.8 GB/s
     - 65 GB/s
   * - Read data channel's limit, one beat a cycle
     - 17.6 GB/s
     - 106 GB/s
     - 19.2 GB/s
     - 115 GB/s

Source: ``make stream-account`` at commit 146cc56 (:doc:`specification`, Fill of a CU stream). The workload gives the same 1,409 cycles on the RTL of release 2.0, and a figure in cycles holds at both grades. The block does not yet reach 849 or 926 cycles a CU, so six copies do not yet reach 8K60. The second row is derived from the first.

A CU's 284 bursts average 2.8 beats, and the block keeps at most 16 bursts outstanding, about 45 beats in flight. It can therefore take one beat a cycle only while the fabric's read latency stays under about 45 ``clk`` cycles (41 ns at 1.1 GHz, 38 ns at 1.2 GHz). A longer latency L would need about L / 2.8 bursts in flight, which the block does not issue. Every burst is INCR with ID 0, at most eight beats, and does not cross a 4 KB boundary. ``axi_rready`` falls while the fill's three-beat queue is full, because the reference store takes one fill write a cycle. That holds the read data channel for about 334 cycles a CU, so the fabric must accept back-pressure on R.

TAP
---

Each copy has its own TAP, and the block has no boundary-scan register. ``tap_tdo`` is driven low outside Shift-IR and Shift-DR and is never high impedance, so the chip's TAP linking must select it with a multiplexer, not a shared wire.

The TAP loads its instruction register and ``BIST_CTRL`` at the falling edge of ``tck`` in Update-IR and Update-DR, as the standard gives them. It differs from IEEE 1149.1 in two ways:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Difference
     - What it means at the ports
   * - ``tap_tdo`` is launched on the rising edge of ``tck``, not the falling edge, so that it meets the half-period budget (10 ns at 50 MHz)
     - ``tap_tdo`` changes just after each rising edge. Capture it on the next rising edge, because a falling-edge capture leaves no time within the block's budget. The chip's TAP linking must retime it. That rising-edge retiming stage is the bit added to the length of every instruction and data register as seen from the chip's TDO, which the chip's test description must count.
   * - The manufacturer field of ``IDCODE`` (bits 11:1) is 0, which is no JEDEC code
     - Every copy returns 0x20A7_0001 (version 2, part 0x0A70). The chip must set the manufacturer code in its own IDCODE or supply it in its test description, and must tell the six copies apart by their position in the TAP linking.

The version field of ``IDCODE`` marks the TAP and BIST function, 2 for the update at the falling edge and 1 for the update at the rising edge of releases 1.0 to 1.2. It does not mark the layout or the speed grade. Releases 1.3 and 2.0 both return 0x20A7_0001, at either grade, so the speed grade cannot be read through the TAP. The chip must know the layout and grade of its copies from its own revision, and its test program must take the clock of the March test from that record and not from ``IDCODE``. A release 1.3 block run at 1.2 GHz would have its worst path near -30 ps.

The BIST and TAP register map and the procedure of a March run are in :doc:`interface`. A run takes about 5,200 ``clk`` cycles (4.7 us at 1.1 GHz, 4.3 us at 1.2 GHz), with ``test_mode`` and ``scan_en`` low and the core idle.

Scan test
---------

Every flop is a scan flop except those of the reset synchronizers and the TAP flops that ``trst_n`` clears. The macros are not scanned and have no bypass, so pattern generation must treat their outputs as unknown. They are tested by the memory BIST.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 16, ``scan_in[k]`` to ``scan_out[k]``
   * - Lengths
     - 14 chains of 750 flops and 2 of 749
   * - Lockup latches
     - 2 DLLx1, one at each change of clock domain, clocked by the launching domain
   * - Polarity
     - the kit's scan flop has only an inverted output, so a chain with an odd number of flops unloads its pattern inverted
   * - Clock gates
     - ICGx1, enabled by ``scan_en``
   * - Load time
     - 750 shifts, 7.5 us at 100 MHz

Source: closing run of release 2.0. The chains are stitched after placement and ordered again by clock leaf once the clock tree stands, so the order in the scan definition (``inter_pred.scandef``) is that of the routed netlist and not that of the stitched one. The scan definition gives each chain's order, its domains and its latches. Release 2.0's placement is new, so its chains and scan definition differ from release 1.3's, and patterns must be generated again from its netlist and scan definition.

A pattern runs in this order:

#. Hold ``test_mode`` high and ``trst_n`` low for the whole test, so that the resets bypass their synchronizers and the TAP's unscanned flops stay cleared. Hold ``rst_n`` and ``presetn`` high, except in patterns that test the reset paths. Those pulse them at the shift rate, because the reset paths are timed in ``shift`` and never at speed.
#. Raise ``scan_en`` and shift with ``clk``, ``pclk`` and ``tck`` driven together from the tester clock at up to 100 MHz. Change ``scan_in`` and sample ``scan_out`` in the low phase of the clock (5 ns budget on each side).
#. Lower ``scan_en`` and allow one shift period before the first capture edge, because ``scan_en`` is timed at the shift clock only.
#. Pulse the capture clock. Paths between the clock domains are not timed for hold in ``capture``, so pulse one clock a capture, or mask the flops that take data from another domain.
#. Raise ``scan_en`` and unload while the next pattern loads.

``make signoff`` runs a shift simulation of the routed netlist through all 16 chains.

Hand-off views
--------------

``make views`` writes the hand-off views from the routed layout (``build/layout``). It reads the layout as it lies and never rebuilds it. The views that depend on the layout alone are written once, into ``build/views``. The timing views depend on the constraints and are written once for each grade ``build/views/grade_1100/`` and ``build/views/grade_1200/``. Use the timing views of the grade at which a copy runs. ``make signoff`` compares the LEF's pins with release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - View
     - Written
     - Content
   * - ``inter_pred.gds``
     - once
     - the routed layout merged with the kit's standard cells. The fakeram cells ``fakeram_256x64``, ``fakeram7_64x256`` and ``fakeram7_128x64`` are empty references, and the chip's GDS must supply their layouts.
   * - ``inter_pred.lef``
     - once
     - abstract with the outline, every signal pin, obstructions over all layers in use, and the VDD and VSS pins on the M9 straps under the bump landings
   * - ``inter_pred.v``
     - once
     - routed netlist with the scan chains, without taps, fill and decap cells, for timing and simulation
   * - ``inter_pred_supplies.v``
     - once
     - routed netlist with every cell and its supply connections, for the chip's LVS
   * - ``inter_pred_<corner>.spef``
     - once
     - parasitics of the routed layout for each RC corner (slow, typical, fast). The kit has one set of extraction rules, so the three hold the same values.
   * - ``inter_pred.scandef``
     - once
     - the 16 chains in shift order, with their lockup latches
   * - ``inter_pred_<mode>_<corner>.lib``
     - for each grade
     - timing model of each mode (``func``, ``shift``, ``capture``, ``bist``) at SS and FF, written one corner a session from the mode's constraints with the driving cells taken off, so that the chip's own drivers time the ports. Arcs through the macros rest on their typical-only views and are estimates.
   * - ``inter_pred_<mode>.sdc``
     - for each grade
     - constraints of the block's ports for each mode: clocks, case values and port budgets, counted from the block's clock ports
   * - BIST and TAP register map
     -
     - in :doc:`interface`

Square derivative (release 3.0)
-------------------------------

Release 3.0 is release 2.1 in a square outline, for a chip floorplan with square slots: a flat hard block of 192.24 x 192.24 um (core 187.92 x 187.92 um, 1:1). Its function, ports, register map, ``IDCODE`` (0x20A7_0001), speed grades, port budgets, resets and the scan and BIST procedures are release 2.1's, so the sections above apply to it except where this one says otherwise. It is built with ``make DERIVATIVE=square`` in ``build/square/``, and its floorplan is described in :doc:`specification` (Floorplan of the square derivative).

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Each interface keeps its edge and layer, and the pins of each edge come in release 2.1's order, spread over the new edges. Every pin moves, so the chip's wiring to a release 2.1 copy does not fit the derivative. The places are kept in ``signoff/square_pins.lef``, from which the floorplan places every signal pin.

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 38

   * - Edge
     - Ports
     - Layer
     - Span (um from the die's lower-left corner)
   * - West
     - ``cmd_*``, ``tpl_*``
     - M4
     - y 1.0 to 111.6
   * - West
     - ``wb_in[511:0]``
     - M4, M6
     - y 111.7 to 189.5
   * - East
     - ``pred_*``
     - M4
     - y 97.7 to 108.6
   * - East
     - ``wb_out[511:0]``
     - M4, M6
     - y 111.7 to 189.5
   * - North
     - ``axi_*``
     - M5
     - x 22.1 to 170.0
   * - South
     - ``apb_*``, ``tap_*``, ``scan_*``, ``test_mode``, clocks and resets
     - M5
     - x 0.5 to 96.1 (the west half)

``wb_in[i]`` and ``wb_out[i]`` still stand at the same height and on the same layer, even bits on M4 and odd bits on M6, now one pair of bits about every 0.3 um. The write-back fences are WB1 at x 2.16 to 16.16 um and WB2 at x 176.08 to 190.08 um, both from y 76.05 to 190.08 um, and the latency stays two ``clk`` cycles.

``make DERIVATIVE=square views`` writes the derivative's hand-off views from its routed layout into ``build/square/views/``, the timing views into ``grade_1100/`` and ``grade_1200/`` below it, as in `Hand-off views`_. The LEF is ``build/square/views/inter_pred.lef``. Its signal pins equal those of ``signoff/square_pins.lef``, and its VDD and VSS pins lie on the M9 straps under the bumps below. ``make DERIVATIVE=square signoff`` checks both.

Bumps of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The bumps follow the same rules as on release 2.1's outline: 16 um landings on three M9 straps of one rail, 50 um between neighbouring bumps, and columns that alternate between VDD and VSS from the west. On the 187.92 um core, (187.92 - 16) / 50 = 3.4, so four columns and four rows fit with every landing inside the core, from 21.12 to 171.12 um.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps a copy
     - Bump centres, x (um)
     - Bump centres, y (um)
   * - VDD
     - 8
     - 21.12, 121.12
     - 21.12, 71.12, 121.12, 171.12
   * - VSS
     - 8
     - 71.12, 171.12
     - 21.12, 71.12, 121.12, 171.12

The sign-off drop analysis of the derivative is fed at 9 points on the straps under each bump, 72 for each rail (``signoff/bumps_square.toml``). Each rail's columns are 100 um apart, so a strip of about 69 um along one edge has no column of that rail: the east edge for VDD and the west edge for VSS. The write-back fences stand in those strips, and the M8 straps carry their current sideways from the nearest column. As on release 2.1's outline, along x the bump array fixes each copy's position to the 50 um pitch.

Figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure (closing run of 708a9b9)
     - Release 3.0
   * - ``clk`` insertion delay, mean at SS / FF
     - 256.4 / 159.9 ps (228.1 to 283.5 ps at SS)
   * - ``pclk`` and ``tck`` insertion delay, mean at SS
     - 252.4 and 227.6 ps
   * - Power at the sustained workload, TT, 1.2 / 1.1 GHz (estimate)
     - 54.1 / 51.6 mW (release 2.1: 53.8 / 51.4 mW)
   * - Static drop at the 1.2 GHz workload, VDD / VSS (estimate)
     - 1.16% / 1.55% (release 2.1: 1.15% / 1.13%)

Changes for the chip from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The die is 192.24 x 192.24 um instead of 236.52 x 157.68 um, and fits a square slot.
- Every signal pin moves (see `Pins of the derivative`_). Each interface keeps its edge and layer, and each edge keeps release 2.1's pin order, so the chip's wiring keeps its topology but must be drawn again to the new LEF.
- The bumps are 16 VDD and 9 VSS at new positions (see `Bumps of the derivative`_).
- The write-back pins span y 111.7 to 189.5 um, and ``wb_out`` still equals ``wb_in`` of two ``clk`` edges earlier.
- The netlist, parasitics, GDS and scan definition are new, so scan patterns must be generated again from the derivative's netlist and scan definition. The Liberty and SDC views are new at each grade.
- The insertion delays, power and drop are the derivative's own (see `Figures of the derivative`_).
- ``IDCODE`` is 0x20A7_0001 as in release 2.1, so the chip must know from its own revision which of the two layouts a copy carries.
- The function, register map, port budgets, clocks, resets and the scan and BIST procedures do not change, and the layout carries no spare cells.

Changes in the head from releases 2.1 and 3.0
---------------------------------------------

The head keeps both outlines and mends four faults of releases 2.1 and 3.0. Commit 8c84ded builds and signs off both layouts (see `Sources of the figures`_). For the chip it changes:

- The core works from its own copy of the configuration registers, so a command completes with the configuration in force when its first beat was taken, through an APB reset alone or a configuration write after ``CTRL.ENABLE`` is cleared. Once ``ENABLE`` is set, ``cmd_ready`` rises at the sixth ``clk`` edge after the write (the seventh with synchronizer phase), and after a core reset with ``ENABLE`` 1 at the seventh edge at which ``rst_n`` is seen high, three edges later than before (:doc:`interface`, APB registers and Resets).
- With ``ENABLE`` 0, ``STATUS.BUSY`` also reads 1 while ``cmd_ready`` is high, so that a command taken just after the write that clears ``ENABLE`` shows as busy until it completes.
- The BIST results hold through a core reset until the TAP's synchronized ``DONE`` is seen low, so a capture that shows ``DONE`` always shows the run's results.
- The ``func`` and ``bist`` timing views hold every BIST select copy, so they no longer carry the other mode's arcs into the macro input registers.
- The bumps stand 50 um from their neighbours, 9 VDD and 6 VSS on release 2.1's outline and 8 and 8 on the square one (see `Bumps`_ and `Bumps of the derivative`_), and the M8 straps are 2.0 um wide at a 6 um pitch. The chip's bump array and each copy's place along x must follow, and the chip's path to each copy's bumps must allow for about 16 mA on each VSS bump of release 2.1's outline at 1.25 times the workload's power (see `Static drop`_).
- Each layout's netlist, parasitics, GDS, scan definition and timing views are new, so scan patterns must be generated again. The 16 chains hold 786 flops each.
- ``IDCODE`` stays 0x20A7_0001 and ``BUILD`` 0x1A70_0104, so the chip must know from its own revision whether a copy carries these changes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (closing runs of 8c84ded)
     - Release 2.1's outline
     - Square outline
   * - ``clk`` insertion delay, mean at SS / FF
     - 253.7 / 155.8 ps
     - 270.8 / 165.2 ps
   * - ``pclk`` and ``tck`` insertion delay, mean at SS
     - 241.0 and 245.1 ps
     - 266.5 and 255.3 ps
   * - Power at the sustained workload, TT, 1.2 / 1.1 GHz (estimate)
     - 54.0 / 51.5 mW
     - 53.9 / 51.4 mW
   * - Static drop at the 1.2 GHz workload, VDD / VSS (estimate)
     - 1.78% / 1.67%
     - 1.77% / 1.57%

Changes from release 2.0
------------------------

Release 2.1 gates the clocks of the twelve SRAM macros and of the wrappers' request registers (:doc:`specification`, Clock gating). Every port's value at every cycle is release 2.0's, ``IDCODE`` stays 0x20A7_0001, and the die, pins, pin order, bumps and power grid are release 2.0's, so the chip's placements, its grid and its test programs stay as they are. For the chip it changes:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 2.0 (17139a2)
     - Release 2.1 (closing run of 425fd9c)
   * - Power at the sustained workload, TT (estimate)
     - 84.4 mW at 1.2 GHz, 79.4 mW at 1.1 GHz
     - 53.8 mW at 1.2 GHz, 51.4 mW at 1.1 GHz
   * - Static drop at the 1.2 GHz workload, VDD / VSS (estimate)
     - 1.43% / 1.90%
     - 1.15% / 1.13%
   * - ``clk`` insertion delay, mean at SS / FF
     - 231.5 / 142.2 ps
     - 246.7 / 153.2 ps
   * - ``pclk`` and ``tck`` insertion delay, mean at SS
     - 248.9 and 241.5 ps
     - 247.9 and 245.9 ps
   * - Setup at SS, 833 / 909 ps
     - +28.7 / +74.0 ps
     - +35.3 / +105.2 ps

Power by mode without the 22.4 mW macro allowance, at TT, from ``make power-modes`` on the closing layout with each clock gate's output at its mode's access rate (:doc:`power_modes`; estimates, and the saving in the macros rests on the kit's view, which charges every edge):

.. list-table::
   :header-rows: 1

   * - Mode
     - 2.0, 1.1 GHz
     - 2.1, 1.1 GHz
     - 2.0, 1.2 GHz
     - 2.1, 1.2 GHz
   * - ``func`` (activity 0.1)
     - 69.2 mW
     - 41.8 mW
     - 75.4 mW
     - 45.5 mW
   * - ``shift`` (100 MHz)
     - 15.9 mW
     - 16.1 mW
     - 15.9 mW
     - 16.1 mW
   * - ``capture`` at 0.5
     - 151.3 mW
     - 134.5 mW
     - 165.0 mW
     - 146.6 mW
   * - ``capture`` at 0.2
     - 87.6 mW
     - 58.4 mW
     - 95.5 mW
     - 63.6 mW
   * - ``bist``
     - 58.9 mW
     - 35.0 mW
     - 64.1 mW
     - 38.0 mW

In ``shift`` every gate is open, so shift power does not fall. The hand-off views of release 2.1 replace those of release 2.0, because the insertion delays changed. A compiled SRAM that draws less at a deselected edge than the kit's view would save less than these figures.

Changes from release 1.3
------------------------

Release 2.0 is a new base layout of release 1.3's function, closed at 1.2 GHz and signed off at both grades. For the chip it changes:

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Item
     - Release 1.3
     - Release 2.0
   * - Function, register map, ``IDCODE``
     - TAP update at the falling edge, 0x20A7_0001
     - the same
   * - Die, pins and pin order
     - 236.52 x 157.68 um
     - the same, and the LEF's pins are compared with release 1.3's
   * - Bumps and power grid
     - as in `Bumps`_
     - the same
   * - Layout
     - release 1.2's placement, tree and routing with seven cells of ECO 1
     - new placement, clock tree and routing, built at 1.2 GHz
   * - Speed grade
     - 1.1 GHz
     - 1.1 GHz and 1.2 GHz, not readable through the TAP
   * - Netlist, parasitics, GDS, scan definition
     - those of the ECO layout
     - new, so scan patterns are generated again
   * - Liberty and SDC views
     - one set
     - one set for each grade
   * - Insertion delay, port-register skew, hold, power and drop
     - release 1.2's layout's figures
     - new, given in the sections above
   * - Spare cells
     - none
     - none

The layout carries no spare cells, because every cell serves the function. A later change is made as an ECO on release 2.0's routed layout, by copying the changed registers' cones into it with every other cell fixed (:doc:`specification`, Later changes). The pins, the outline and the placement of the cells that the change does not touch then stay as they are.

Sources of the figures
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figures
     - Run
   * - Outline, pin spans, fences
     - the floorplan scripts, unchanged since release 1.2, as measured on the routed layout of commit 2a2d80c; release 2.0's LEF pins compared with release 1.3's in its closing run
   * - Bump positions and the head's figures
     - the power grid script and ``make bumps`` at commit 8c84ded, and the closing runs of that commit (``make signoff`` and ``make DERIVATIVE=square signoff``)
   * - Port budgets
     - constraints by mode and grade, and the locked limits of both grades
   * - Insertion delay and skew at the port registers
     - clock report on the layout of release 2.0's closing run, SS and FF
   * - Hold slack and hold cells
     - sign-off in release 2.0's closing run
   * - Workload power and static drop
     - sign-off with the 1.2 GHz configuration in release 2.0's closing run, estimates
   * - Power by mode
     - ``make power-modes`` on the routed layout of release 2.0 at TT with the 1.2 GHz constraints, estimates
   * - Read bandwidth
     - ``make stream-account`` at commit 146cc56, and the workload's figure in release 1.3's sign-off of the same RTL
   * - Scan chains, shift and BIST simulations
     - closing sign-off run of commit 17139a2 (release 2.0)
