Configuration copy, BIST results, select holds and the 50 um bump array
=======================================================================

Four faults of releases 2.1 and 3.0 were mended together, and both outlines that the head builds were laid out anew and signed off at both grades. Commit 8c84ded is the closing commit of both layouts. Figures come from the flow's own reports (slack at SS, hold at FF) and, where a line names it, from the sign-off command. Power and drop rest on the fakeram macros' typical-only views and are estimates.

.. image:: images/repairs_final.png
   :width: 480
   :alt: Routed layout of release 2.1's outline at commit 8c84ded

Causes and mends
----------------

Configuration. ``window_fetch`` loaded the bases, strides and picture size from the APB registers at the start of every plane of every fill, with no synchronization. A command whose first beat was taken in the few ``clk`` cycles after a write that cleared ``CTRL.ENABLE`` could then be fetched with configuration written after it, and an APB reset alone zeroed the configuration under commands already taken. ``STATUS.BUSY`` could read 0 while such a command was pending, because it came from a synchronized copy of the core's busy flag that lagged the first beat. The core now keeps its own copy of the configuration (487 flops behind one clock gate), taken while it sees ``ENABLE`` high and holds no command, and takes commands only once ``ENABLE`` is still seen high two edges after the copy. With ``ENABLE`` 0, ``STATUS.BUSY`` also counts the core's registered ``cmd_ready``.

BIST results. ``memory_bist`` cleared ``DONE`` and the results together at a core reset, while the TAP's synchronized ``DONE`` still showed 1 for two ``tck`` edges, so a capture in between read ``DONE`` 1 with ``PASS`` 0. The results now have no core reset and clear only once the TAP's synchronized ``DONE`` has been seen low in ``clk``, and a run waits for that clear before it starts.

Select holds. The case analysis of ``func`` and ``bist`` held only ``bist_q``'s select bit, while the input multiplexers take the 84 copies added in release 2.1. Both modes now hold all 96 copies. ``make check-mode-selects`` counts the copies that still launch a timed path: none in either mode, and 84 of 96 with only ``bist_q``'s bit held.

Bumps. The grid laid each rail's bumps 50 um apart with the rails offset by 25 um, so a VDD and a VSS bump stood 35.4 um apart: 27 bumps on release 2.1's core and 25 on the square one. The bumps now stand on an array with 50 um between neighbours, in columns that alternate between the rails: 9 VDD and 6 VSS on release 2.1's outline, 8 and 8 on the square. ``scripts/bumps.py`` fails on any two bumps closer than 50 um, and found 40 and 36 such pairs on the earlier maps.

Tests that failed before the mends
----------------------------------

Each mend has a scenario in the testbench, chained into the run of its area, since the bench holds twelve runs at most. On the RTL of commit 73b3fa7 each fails:

.. code-block:: text

   +test=reset_apb +enable_race      ERROR at 19316.700 ns: STATUS read at 19314.200 ns gives BUSY 0 with cu 24 pending:
                                     first beat taken at 19302.006 ns, 3 of its 3 command beats and 0 of its 96
                                     prediction beats transferred
   +test=reset_apb +reset_apb_fill   20446.7 ns  trial 0: APB reset for 4 pclk cycles, cu 24 to 26 accepted, 2 bursts since
                                     ERROR at 20695.503 ns: AXI burst at 0000000000 of 2 beats reads 0000000000,
                                     outside every picture
   +test=obmc_far +bist_reset_capture
                                     ERROR at 33934.100 ns: BIST_STATUS 000000000000001 captured across a core reset:
                                     DONE 1 with PASS 0 and FAIL 000

With the race's BUSY check switched off in a scratch copy, the old command was next fetched with the new configuration (``AXI burst at a500009040 ... outside every picture``). On the mended RTL all twelve runs pass in the simulator and in sign-off's bench, coverage and mutant checks. ``make check-mode-selects`` and the bump spacing check each have a fault case of their own that fails, in CI and in ``make signoff``.

Trial layouts
-------------

Before the closing runs the flow ran to the routed layout at six threads in the working tree, and sign-off checked parts of it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layout
     - Result
   * - Release 2.1's outline, the mended RTL, the earlier bumps
     - setup +29.8 ps and hold +4.6 ps on the extracted wires before the last repair; sign-off at 1.2 GHz passed slack, crossings (15 of 15), equivalence, bench and coverage
   * - Square outline, the mended RTL, bumps 50 um apart, M8 straps of 1.6 um at 10 um
     - setup +28.2 ps; drop at the 1.2 GHz workload 2.64% on VDD (18.5 mV at ``u_writeback_pipe.stage2[111]``, 176.9, 102.9 um), against 2.4%
   * - Both outlines, M8 straps of 2.0 um at 6 um
     - square 2.09% on VDD (14.6 mV, at the east edge); release 2.1's outline 2.30% (16.1 mV, at a clock leaf in the channel beside bank a3)

On the release RTL the 50 um array with the earlier M8 read 1.72% and 1.94% on release 2.1's outline and 2.58% and 2.21% on the square at 1.2 GHz (VDD and VSS), and 2.44% on the square's VDD at 1.1 GHz. With a rail's columns 100 um apart, each rail leaves one edge strip of the square about 69 um wide without a column, east for VDD and west for VSS, and the write-back fences, whose flops switch in every cycle, stand in those strips. Their current reaches them sideways on M8, so the M8 straps were widened to the layer's largest width of 2.0 um at the 1.0 um spacing that width needs, which doubles the layer's conductance. Swapping the rails would only move the uncovered strip to the other rail. A checkerboard would serve both edges but needs the landings above M9 or cut M9 straps, and was not tried.

First closing run
-----------------

Commit b4c7bf6 was cloned twice beside the locked limits with empty build folders, and ``make signoff`` and ``make DERIVATIVE=square signoff`` ran side by side. Three own checks failed:

- ``bist`` on both layouts: the gate-level March run read ``BIST_ADDR`` unknown for every macro after a passing run. With the results' core reset gone, the addresses of macros that never failed kept their power-up value, since a clear with no fail flag set did not clock them. Commit 8c84ded clears every address in the first cycle of each run's wait.
- ``floorplan_cts``: 52.54% on release 2.1's outline and 52.56% on the square, against 52.5%.
- ``congestion`` on release 2.1's outline: one gcell edge of the north band at (111.15, 146.49) um with 23 nets on 23 tracks.

The four sign-off runs of the two layouts ran at once and ran the machine out of memory, which killed both 1.2 GHz runs. The 1.1 GHz runs had passed every check up to ``ir`` when the BIST fault stopped them. Since then a single ``make signoff`` runs at a time.

Between the runs, the APB configuration registers were tried with a clock gate for each register in place of their 490 hold multiplexers (AO32x1, 61 um2). Synthesis then mapped the rest of the design differently, 16,540 um2 against 16,527 um2, and the 27 gated branches of ``pclk`` took 36 um2 more of clock buffers, so release 2.1's outline stood at 52.63% after the tree. The change was not committed.

Closing runs
------------

Commit 8c84ded was cloned twice beside the locked limits with empty build folders, and ``make signoff`` (06:51 to 08:01 UTC) and ``make DERIVATIVE=square signoff`` (06:51 to 07:59 UTC) ran side by side. Release 2.1's outline passed every own check (32 of 32) and sign-off gave SIGNOFF PASS for both configurations, 28 passed each:

.. code-block:: text

   PASS  crossings    15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  power        5 of 5 items passed
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS inter_pred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS inter_pred_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In the square's run the machine ran out of memory again, with the two layouts' four sign-off runs at once, and killed the 1.1 GHz run; its 1.2 GHz run gave SIGNOFF PASS, 28 passed. ``make DERIVATIVE=square signoff`` then ran again alone in the same clone (08:02 to 08:55 UTC). The layout's inputs had not changed, so it rebuilt nothing and ran the own checks and both sign-off runs on the same routed layout. Sign-off gave SIGNOFF PASS for both square configurations, 28 passed each. Two own checks of the square fail, in both of its runs, and stand in ``signoff/pending``:

- ``floorplan_cts``: 52.52% after the tree. The copy of the configuration adds 487 flops, and in ``shift``, where ``pclk`` and ``clk`` are in phase, their D inputs, which shift does not use, take a hold cell each (491 clock-crossing cells, 46 um2 or 0.13% of the core).
- ``clock_slow``: ``u_window_fetch.ar_address[9]`` and one more ``clk`` port register stand +30.2 ps from the mean at SS, 0.2 ps past the 30 ps bound. The tree stage moved three late port registers to the mean on its own estimates, which kept these two inside its 20 ps limit.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (closing runs of 8c84ded)
     - Release 2.1's outline
     - Square outline
   * - Setup at SS, 833 / 909 ps (sign-off)
     - +30.4 / +98.8 ps
     - +21.7 / +68.5 ps
   * - Hold at FF / SS / TT (sign-off)
     - +7.5 / +21.4 / +13.8 ps
     - +6.8 / +14.0 / +11.5 ps
   * - Setup on the extracted wires before the last repair (flow)
     - +24.4 ps
     - +15.4 ps
   * - Power at the workload, 1.2 / 1.1 GHz (estimate)
     - 53.96 / 51.49 mW
     - 53.87 / 51.41 mW
   * - Clock network power at 1.2 GHz (estimate)
     - 3.95 mW
     - 4.03 mW
   * - Drop at 1.2 GHz, VDD / VSS (estimate)
     - 1.78% / 1.67%, at a clock leaf beside bank a3
     - 1.77% / 1.57%, in the east and west write-back fences
   * - Drop at 1.1 GHz, VDD / VSS (estimate)
     - 1.67% / 1.56%
     - 1.66% / 1.47%
   * - Cells synthesized / routed
     - 47,796 / 54,505
     - 47,796 / 54,595
   * - Utilization after the tree
     - 52.45%
     - 52.52% (over 52.5%)
   * - Hold cells: macro inputs, port inputs, clock crossings, scan links, flop to flop
     - 113, 1,197, 493, 61, 106; 1,970 in all
     - 0, 1,735, 491, 29, 34; 2,289 in all
   * - ``clk`` insertion at SS, mean; port registers from the mean
     - 253.7 ps; -25.0 to +19.5 ps
     - 270.8 ps; -23.4 to +30.2 ps (over 30 ps)
   * - Macro leads at FF
     - 35.6 to 57.2 ps
     - 41.0 to 54.6 ps
   * - Timing views against flat timing
     - within 1.02 ps
     - within 1.31 ps
   * - Scan chains
     - 16 of 786 flops
     - 16 of 786 flops
   * - SLVT share
     - 11.3%
     - 11.1%

Against release 2.1's 53.82 mW at 1.2 GHz, release 2.1's outline draws 0.14 mW more. The 493 clock-crossing hold cells of release 2.1's outline stand at the copy's D inputs: ``shift`` times the three clocks in phase, and the copy's clock comes through its gate about 40 ps after ``pclk`` reaches the APB registers. Shift does not use those inputs, so an exception for them in ``shift`` would free about 46 um2, enough to bring the square under 52.5%; it was not tried. The square's port inputs take 1.5 times the cells of release 2.1's outline, since its ``clk`` tree arrives 17 ps later on average.

.. image:: images/repairs_square_final.png
   :width: 420
   :alt: Routed layout of the square outline at commit 8c84ded

Not run
-------

No release was cut and the release bars were not run. ``make power-modes`` and the ECO stage were not run on either layout. The second ``make DERIVATIVE=square signoff`` ran in the clone of the first, with the layout that the first built, not from an empty build folder.
