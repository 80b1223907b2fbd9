Specification
=============

``inter_pred`` forms the inter prediction of one 16x16 coding unit (CU) from up to four motion hypotheses. You give it CU commands and the CU's reconstructed template. It fetches reference windows over its AXI read master, refines each extra hypothesis by template matching, interpolates each hypothesis with an 8-tap separable filter, blends the hypotheses in command order, blends the top and left boundary with the neighbors' predictions (OBMC) and returns 10-bit 4:2:0 luma and chroma prediction. It also carries the loop filter's 512-bit write-back across the chip in two register stages.

The block serves an 8K60 video decoder chip that carries six copies of it. At 16x16 CUs, 8K60 is 7680 x 4320 / 256 = 129,600 CUs a frame, or 7,776,000 CUs a second. Each copy must therefore take 1,296,000 CUs a second, which is one CU every 1.1e9 / 1,296,000 = 849 cycles at 1.1 GHz and every 926 cycles at 1.2 GHz.

The block is built flat, as one level, in ASAP7 with the kit's SS, TT and FF corners. One layout serves two speed grades, 1.1 GHz and 1.2 GHz (see `Speed grades`_). It holds twelve single-port SRAM macros from the kit's fakeram set and about 50,000 standard cells. The interpolator's column count ``COLUMNS`` sets its size. It is 4 as planned, and it may be set to 2 after the first synthesis if that brings the cell count nearer 50,000. Five and six columns are not used (see `Cycle budget`_). If the count is still far off, the planned size is corrected, and the design is neither padded nor cut.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Core clock
     - 1.1 GHz (909 ps), and 1.2 GHz (833 ps) for the faster grade of the same layout, at SS, 0.63 V, 100 C with 5% OCV, hold also at FF
   * - Clock uncertainty
     - 27 ps for setup, 8 ps for hold
   * - Other clocks
     - ``pclk`` 200 MHz and ``tck`` 50 MHz, both asynchronous to ``clk``
   * - Modes
     - ``func``, ``shift``, ``capture`` and ``bist``, all closed
   * - Port budgets
     - by interface, as given in :doc:`interface`
   * - Throughput
     - at most 3200 / ``COLUMNS`` cycles for a CU with four hypotheses, luma, chroma and OBMC on both sides, from resident windows (800 at four columns)
   * - Threshold voltage
     - SLVT cells at most 35% of all cells
   * - Outline
     - 52% utilization at an aspect ratio of 1.5:1, fixed at RTL freeze
   * - Routing layers
     - signals on M1 to M7, power alone on M8 and M9
   * - Static IR drop
     - under 3% per rail at 1.25 times the sustained-workload power
   * - Scan
     - 16 chains of equal length within one flop, ordered by placement, with a lockup latch at every change of clock domain
   * - Memory test
     - March BIST on all twelve macros, run and read through an IEEE 1149.1 TAP, passing in simulation of the routed netlist

Speed grades
------------

The block has two speed grades, which share one layout, netlist, RTL and testbench. They differ only in the period of ``clk`` in ``func``, ``capture`` and ``bist``, and the March test runs at the grade's core clock. ``shift``, ``pclk`` and ``tck`` are the same in both. The layout is placed, repaired, clocked and routed with the 1.2 GHz constraints, and it is then signed off at each grade.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` period
     - ``GRADE``
     - Core period set in
     - Sign-off configuration
     - Locked limits
   * - 1.1 GHz
     - 909 ps
     - 1100
     - ``constraints/grade_1100.sdc``
     - ``signoff/inter_pred.toml``
     - ``signoff/inter_pred.limits.toml``
   * - 1.2 GHz
     - 833 ps
     - 1200
     - ``constraints/grade_1200.sdc``
     - ``signoff/inter_pred_1200.toml``
     - ``signoff/inter_pred_1200.limits.toml``

``constraints/grade.sdc`` takes the grade from the environment variable ``GRADE`` and sources that grade's file, which sets the core period once. It stops with an error when ``GRADE`` is unset or names no grade. The constraints of ``func``, ``capture`` and ``bist`` source it and are otherwise the same for both grades, and those of ``shift`` do not read it. ``make`` builds the layout with ``GRADE`` at 1200, and each sign-off configuration gives its modes its own grade.

The port budgets are the neighbors' share of each path, so they are the same absolute time at both grades: 360 ps for commands, 410 ps for templates and prediction, 500 ps for AXI and 455 ps for the write-back, and half their clock's period for the APB, TAP and scan ports. At 1.2 GHz the block's own share of each interface path on ``clk`` is therefore 76 ps smaller. A command input, for example, keeps 833 - 360 - 27 = 446 ps inside the block, against 522 ps at 1.1 GHz. ``rst_n``, and the scan ports outside ``shift``, are budgeted at half the core period (454.5 ps or 416.5 ps). A path between two clocks is bounded by one core period of the grade, because ``clk`` is the faster clock of every pair. The clock uncertainty is 27 ps for setup and 8 ps for hold at both grades.

Release 1.3's layout had +46.0 ps of setup slack at 909 ps, so its worst path would stand near -30 ps at 833 ps. The layout is therefore built at 833 ps from its first run, and the 1.1 GHz sign-off of the same layout sees the same hold checks and 76 ps more room for setup. The means of closure are SLVT cells on the failing cones (8.8% of the cells of release 1.3, against the limit of 35%), the tree's skew at the worst paths, and the write-back link and the macros' read paths, which are checked first after placement (see `Reference read`_ and `Write-back link`_). Hold at FF must stay at +5 ps or better in every mode. The hold cells should stay near release 1.2's 1,456 (117 um2), and a rise is explained in the run record. The utilization after the clock tree must stay at or under 52.5%, and the static drop under 2.4% per rail at the power of the 1.2 GHz workload (see `Power and static drop`_).

Clocks, resets and modes
------------------------

The block has three clocks (``clk``, ``pclk`` and ``tck``), listed with the logic they serve in :doc:`interface`. They are asynchronous to one another. A path between two of them carries ``set_max_delay -ignore_clock_latency`` of one period of the faster clock, which is ``clk`` at its grade's period, and ``set_false_path -hold``. No clock groups are used.

A reset of one domain alone leaves the other domains running, and no port accepts a transfer while the logic behind it is in reset. ``rst_n`` and ``presetn`` are sampled by their clocks through three flops without an asynchronous clear, so that no path runs from a reset port to an output (design review R13). The second and third stages, copied into a register at each edge of the block, close the handshake outputs from the third edge at which the reset is seen low, and the third stage resets the logic behind them. A transfer taken at the first three edges is discarded. For ``presetn`` the APB slave's ``apb_pready`` is closed by the second and third stages directly. The other flops have a synchronous reset or none, because the kit's scan flop (SDFH) has no asynchronous reset. While ``test_mode`` is high, the internal reset is taken from its port and the handshake outputs are left open, so that scan controls both. The edge-by-edge sequence is in the Resets section of :doc:`interface`.

``trst_n`` follows IEEE 1149.1. It clears the TAP state, the instruction register and the BIST request bits asynchronously, with ``tck`` stopped if need be, and it has no release synchronizer, because the first ``tck`` edge after release must count. These flops are DFFASRHQNx1, the kit's only flop with an asynchronous clear. They are not scanned, and their recovery and removal are timed against ``tck``. ``trst_n`` is held low in ``shift`` and ``capture``.

The TAP updates at the falling edge of ``tck``, as IEEE 1149.1 gives it. The instruction register (4 flops) loads the shifted instruction at the falling edge in Update-IR. ``RUN`` and the mask of ``BIST_CTRL`` (13 flops) load from the data shift register at the falling edge in Update-DR while ``BIST_CTRL`` is selected. At the falling edge in Test-Logic-Reset the instruction register loads ``IDCODE`` and ``RUN`` and the mask are cleared. The state flops, the shift registers and the ``tap_tdo`` register work at the rising edge. These 17 update flops are DFFASRHQNx1 like the other flops that ``trst_n`` clears, and one clock inverter on the ``tck`` tree clocks them (see `Clock structure`_).

Paths between the 17 flops and the TAP's rising-edge flops are half-cycle paths inside ``tck`` (10 ns in ``func``, ``capture`` and ``bist``, 5 ns in ``shift``) and carry no exception. ``trst_n`` keeps its input budget of half a ``tck`` period. Its release cannot be timed at the next falling edge for the 17 flops, because that check keeps only the inverter's delay less the port's own path, which is negative (design review E1). ``constraints/tap.sdc`` therefore carries ``set_multicycle_path -setup 2`` and ``-hold 1`` from ``trst_n`` to their clear pins, and to the set pin of bit 0 of the instruction, which resets to 1. Recovery is then checked at the falling edge after next, and removal at the falling edge before the release. The reason is written beside the exception. A late release cannot change these flops, because the state flops change only at a rising edge, and at the first falling edge after the release the state is still Test-Logic-Reset, where the flops' inputs equal their cleared values. The reset simulation releases ``trst_n`` at a falling edge and asserts that the 17 flops keep those values (see :doc:`verification`).

``IDCODE`` reads 0x20A7_0001. Its version field marks the TAP and BIST function as seen at the ports, 2 for the update at the falling edge and 1 for the update at the rising edge that releases 1.0 to 1.2 made. It marks neither the layout nor the speed grade, so releases 1.3 and 2.0 read the same value (design review S4). A chip knows which layout it carries from its own revision.

The write-back stages have no reset, because their traffic belongs to the loop filter.

.. list-table::
   :header-rows: 1
   :widths: 12 11 10 10 30 27

   * - Mode
     - ``clk``
     - ``pclk``
     - ``tck``
     - Held by case analysis
     - Use
   * - ``func``
     - 909 or 833 ps
     - 5 ns
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 0
     - normal operation, the main mode
   * - ``shift``
     - 10 ns
     - 10 ns
     - 10 ns
     - ``test_mode`` 1, ``trst_n`` 0
     - scan shift at 100 MHz, with the three clocks in phase and ``scan_en`` timed as an input
   * - ``capture``
     - 909 or 833 ps
     - 5 ns
     - 20 ns
     - ``test_mode`` 1, ``scan_en`` 0, ``trst_n`` 0
     - at-speed capture
   * - ``bist``
     - 909 or 833 ps
     - 5 ns
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 1
     - March test of all twelve macros at the core clock

Units and data flow
-------------------

``command_queue`` takes the three beats of a command and holds two decoded CUs. ``sequencer`` schedules the passes of each CU, the two read ports of the reference store and the two accumulation banks. ``window_fetch`` fills four reference windows over AXI, with edge padding at picture borders, and ``reference_store`` holds them in eight 256x64 macros with one read port for interpolation and one for template matching. ``template_match`` refines hypotheses 1 to 3 while the interpolator works on the previous hypothesis from the other group of macros.

``interpolator`` filters ``COLUMNS`` samples a cycle in vertical strips. ``accumulator`` blends each new hypothesis with the running prediction, which moves between the two 64x256 banks once a pass. The last pass does not write back. Its samples go through ``obmc_blender`` straight to ``pred_data``, and the output streams during that pass. The neighbor-vector predictions for OBMC are made in passes of their own and kept in the boundary macro.

The arithmetic, the window layout and the order of the passes are defined in :doc:`datapath`. The ports between the units are in :doc:`units`.

Sizes and margins
-----------------

Cycle budget
~~~~~~~~~~~~

One output row of a strip takes one cycle once the eight-row store is full. A luma strip of 16 rows reads 16 + 7 = 23 reference rows and a chroma strip of 8 rows with the 4-tap filter reads 8 + 3 = 11. At four columns a CU with four hypotheses, luma, both chroma components and OBMC on both sides takes these cycles from resident windows, counted from the last read beat of its window fill to its last prediction beat:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - Command decode and first read
     - 8
   * - One hypothesis pass (luma 4 strips x 23 rows, chroma 2 components x 2 strips x 11 rows)
     - 136
   * - Turnaround after a pass, while its last tile write drains
     - 10
   * - Four hypothesis passes with their turnarounds
     - 584
   * - Neighbor-vector passes (luma top 4 x 11, luma left 1 x 23, chroma top 2 x 2 x 5, chroma left 2 x 1 x 11)
     - 109
   * - Their turnarounds and the output drain
     - 22
   * - Total
     - 723

With ``COLUMNS`` at c, a hypothesis pass takes ``ceil(16/c) x 23 + 2 x ceil(8/c) x 11`` cycles, the neighbor-vector passes take ``ceil(16/c) x 11 + ceil(4/c) x 23 + 2 x ceil(8/c) x 5 + 2 x ceil(2/c) x 11``, and a CU takes ``8 + 4 x (pass + 10) + neighbor + 22``:

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - Pass
     - Neighbor passes
     - CU cycles
     - Budget (3200 / c)
     - Result
   * - 2
     - 272
     - 196
     - 1354
     - 1600
     - met
   * - 4
     - 136
     - 109
     - 723
     - 800
     - met
   * - 5
     - 136
     - 109
     - 723
     - 640
     - missed
   * - 6
     - 113
     - 98
     - 620
     - 533
     - missed

Because a CU is 16 luma and 8 chroma samples wide, five columns need as many strips as four, and six save only one luma strip a pass. ``COLUMNS`` is therefore 2 or 4 (design review R1). At four columns the 723 cycles leave 126 of the 849 (15%) for window fill that does not hide behind the passes. Note that at two columns a CU meets its scaled budget of 1600 cycles but not the 849 cycles that 8K60 needs from six copies.

The testbench measures this CU and prints ``FIGURE cu_cycles`` and ``FIGURE columns``. Their product must not exceed 3200.

Reference read
~~~~~~~~~~~~~~

A reference read takes one cycle, from the macro input register to the read data register. The macros have only a typical timing view (access 218 ps, setup and hold 50 ps). Timing therefore carries a 10% derate on them, and the figures below are estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - 1.1 GHz (ps)
     - 1.2 GHz (ps)
   * - Period less setup uncertainty
     - 909 - 27 = 882
     - 833 - 27 = 806
   * - Macro clock to output, 218 ps with a 10% derate
     - 240
     - 240
   * - Wire from the farthest macro, up to 110 um
     - 80
     - 80
   * - Group select (2:1) and setup of the read data register
     - 70
     - 70
   * - Slack
     - 492
     - 416

The early clock of the macros (see `Hold at the macros`_) adds its lead, at least 35 ps at FF and about twice that at SS, to this slack. The BIST select is folded into the D side of the macro input registers, and no gate stands between a register and a macro pin. The select is registered in one copy for the request's enable, write enable and address, and in one copy for each 16 bits of write data, because a single select flop fanned out to every input multiplexer of a wrapper and was the worst ``capture`` path at placement (-185.4 ps on the first gated layout). The case analysis of ``func`` and ``bist`` holds these copies and ``bist_q``'s select bit, 96 flops in all, and ``make check-mode-selects`` sees none of them launch a timed path in either mode. The read data feeds the BIST comparators and the read data register alike.

Reference windows
~~~~~~~~~~~~~~~~~

A window holds 512 words of 64 bits, each word four 10-bit samples in 16-bit lanes. Word n of a window is in macro n mod 4 of its group, and four consecutive words come from four macros in one cycle. A segment of ``COLUMNS + 7`` samples (11 at four columns) that starts in lane 3 ends in lane 13, which keeps any segment within one read. Windows 0 and 2 share group A (macros 0 to 3), and windows 1 and 3 share group B (macros 4 to 7). Hypothesis k always uses window k, so matching of hypothesis k + 1 reads the other group while hypothesis k is interpolated. A refinement reads its search area in exactly 36 reads, each a segment of one window row. The above template's 4 rows, moved by dy from -2 to 2, cover 8 rows, and each needs 16 + 4 = 20 samples, which take two reads of 12. The left template's 16 rows cover 20, and each needs the 8 samples of one read.

A luma region must cover the interpolation of any refined vector, from 3 + 2 = 5 samples before the integer position to 15 + 4 + 2 = 21 after it, and the template search, from 4 + 2 = 6 before to 15 + 2 = 17 after. That is 28 samples in each direction. Its left edge is rounded down to a multiple of four, which adds up to 3 samples, and 31 samples fit in 8 words. A chroma region covers one chroma sample of refinement and the 4-tap filter, from 2 before to 10 after, which is 13 samples, or 16 with the rounding.

.. list-table::
   :header-rows: 1

   * - Region
     - Pitch (words)
     - Rows
     - Words
   * - Luma
     - 8
     - 28
     - 224
   * - Cb
     - 4
     - 13
     - 52
   * - Cr
     - 4
     - 13
     - 52
   * - Hypothesis regions
     -
     -
     - 328

Each window also holds one neighbor-vector area in the words from 328 (design review R7):

.. list-table::
   :header-rows: 1

   * - Window
     - Area
     - Samples needed (columns x rows)
     - Words
     - Window total
   * - 0
     - luma top
     - 23 x 11, 7 words a row
     - 77
     - 405
   * - 1
     - luma left
     - 11 x 23, 4 words a row
     - 92
     - 420
   * - 2
     - chroma top, Cb and Cr
     - 2 x (11 x 5), 4 words a row
     - 40
     - 368
   * - 3
     - chroma left, Cb and Cr
     - 2 x (5 x 11), 2 words a row
     - 44
     - 372

The fullest window uses 420 of its 512 words.

Window fill
~~~~~~~~~~~

For 8K60 the next CU's windows are filled over AXI while the current CU runs, in the cycles when their group is free (design review R11). A CU with four hypotheses and OBMC on both sides fills 4 x 328 + 253 = 1,565 words. An AXI beat carries eight samples, which are two window words and one write cycle of the store. A region row starts on a multiple of four samples, so it starts either on a beat boundary or half way into a beat:

.. list-table::
   :header-rows: 1

   * - Regions of one CU
     - Words
     - Beats, rows on a beat boundary
     - Beats, rows half way into a beat
   * - Luma, four hypotheses
     - 896
     - 448
     - 560
   * - Chroma, four hypotheses
     - 416
     - 208
     - 312
   * - Luma top
     - 77
     - 44
     - 44
   * - Luma left
     - 92
     - 46
     - 69
   * - Chroma top
     - 40
     - 20
     - 30
   * - Chroma left
     - 44
     - 22
     - 44
   * - Total
     - 1,565
     - 788
     - 1,059

The read data channel delivers at most one beat a cycle. A run of back-to-back CUs of this kind therefore needs between 788 and 1,059 cycles of read data a CU, about 920 when the two alignments are evenly mixed, against the 849 cycles of 8K60. CUs with fewer hypotheses or without OBMC need fewer beats. The testbench prints ``FIGURE stream_cycles`` for back-to-back CUs fetched over AXI, and the figure is reported against 849 (926 at 1.2 GHz), not held to it.

Fill of a CU stream
~~~~~~~~~~~~~~~~~~~

The workload's stream figure is 1,409 cycles a CU, because most of the next CU's window fill runs after the CU before it has finished. The block's own target, 800 cycles from resident windows, is met at 671. Of the 796 beats that a CU of the workload fetches, 175 (22%) arrive while the CU before it still issues rows, and 621 arrive after its last row. Of the 1,409 cycles between the starts of two CUs, 654 overlap the running CU's passes and 755 follow them, with only the fill at work.

Three things keep the overlap small:

- No window is free for the next CU until cycle 247 of the running one. The neighbor-vector passes read all four windows before pass 0, and window k is released only when pass k ends.
- The reference store takes one fill write a cycle. Each beat, each padded beat at a picture edge and each cycle in which a pass reads the written group costs a cycle of that port, and the read data channel is held whenever the three-beat queue in ``window_fetch`` is full. Window 0 goes to group A, and its writes wait through the whole of pass 2 (136 cycles), which interpolates window 2 in the same group.
- ``window_fetch`` fills one window at a time in window order, so windows 1 to 3 are requested 213, 324 and 473 cycles after they are freed. Window 3 is freed only when the running CU issues its last row, so its whole fill is exposed.

.. list-table:: Windows of the next CU, in cycles from the start of the running CU
   :header-rows: 1

   * - Window
     - Freed
     - Requested
     - Filled
     - Beats
     - Padded writes
   * - 0
     - 247
     - 248
     - 682
     - 196
     - 47
   * - 1
     - 383
     - 596
     - 947
     - 213
     - 49
   * - 2
     - 519
     - 843
     - 1,177
     - 195
     - 29
   * - 3
     - 655
     - 1,128
     - 1,408
     - 192
     - 34

Every cycle between two starts falls in one of these parts:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Part of the interval
     - Cycles
   * - No window free yet, while the neighbor-vector passes and pass 0 run
     - 248
   * - Read beats, each written to a window
     - 796
   * - Padded writes at the picture edges, which take no beat
     - 159
   * - Writes waiting for group A while pass 2 interpolates window 2
     - 136
   * - Writes waiting for a group that template matching reads
     - 23
   * - Region set-up, read latency and turnarounds
     - 47
   * - Total
     - 1,409

The write port is busy or waiting in 1,114 of the 1,160 cycles from the first request to the last window filled, so it paces the fill, and the read data channel is held for 334 cycles a CU because of it. The testbench's memory returns the first beat of a burst 4 cycles after its address and takes up to 16 bursts. With that latency the fill waits on the memory for only 6 cycles a CU. The latency seen at the port (5 to 221 cycles) is mostly bursts queued behind the held data.

The workload's picture is 96 x 64 samples, so every CU lies near an edge, which an 8K picture seldom has. The 159 padded writes come from this, and so do 71 of the 796 beats, because ``window_fetch`` reads a clamped row again for every row of a region above or below the picture.

The figures are the means of CUs 2 to 8, the CUs of ``FIGURE stream_cycles``, from ``make stream-account`` on commit 146cc56. That target runs the workload on the RTL with a monitor (``tb/stream_account.sv``) bound into the testbench, prints a table of each CU and ``FIGURE stream_*`` lines, and fails unless the monitor's own period equals the testbench's figure. ``make stream-account-fault`` shows that comparison failing on a log where the two differ by one cycle. The monitor reads internal signals, so it is not part of the sign-off testbench.

For 849 cycles a CU, at most 849 - 655 = 194 cycles of fill may follow the running CU's last row. The estimates below subtract the measured parts from 1,409. They are not simulated, because the RTL is frozen.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Change
     - Cycles saved
     - Estimated cycles a CU
   * - A deeper read queue in ``window_fetch``
     - none, the write port still paces the fill
     - 1,409
   * - More outstanding bursts
     - 6
     - 1,403
   * - Fill writes only to a group that no pass reads
     - 159
     - 1,250
   * - Padding written with the beat that it pads
     - 159
     - 1,250
   * - Both of the last two
     - 318
     - 1,091
   * - Both, and a second set of four windows (eight more 256x64 macros), so that the fill starts with the running CU
     - 566
     - 843
   * - Two beats a cycle (256-bit read data and four-word writes), with writes only to a free group
     - 636
     - 773

The second set of windows meets 849 only while a CU needs about 800 beats or fewer. A full CU away from the picture edges needs 788 to 1,059 (see `Window fill`_), about 920 mixed, so reuse of reference samples between neighboring CUs would have to cut the beats by 13% on average and by 24% at the worst alignment. Reuse alone, with the windows and the write port as they are, would have to save 560 cycles, more than half of the beats and their padding. A CU beside one with the same vector shares only 16 of the 32 columns of a luma region, so reuse cannot give that alone. Two beats a cycle also change the read port, which is 128 bits wide by the requirements. At 1.2 GHz a copy has 926 cycles a CU, which only the last two changes of the table meet.

The chip must also carry the reads. At 796 beats of 16 bytes and one CU every 849 cycles, each copy reads 16.5 GB/s and the six copies 99 GB/s. At 920 beats a CU a copy would need 1.08 beats a cycle at 1.1 GHz, more than its read data channel carries, and 0.99 at 1.2 GHz. The 284 bursts of a CU average 2.8 beats, so the 16 bursts allowed in flight hold about 45 beats, which keeps one beat a cycle flowing only while the fabric's read latency is under about 45 cycles (41 ns at 1.1 GHz, 38 ns at 1.2 GHz). A longer latency L needs about L / 2.8 bursts in flight, 36 at 100 cycles.

Accumulation tiles
~~~~~~~~~~~~~~~~~~

The running prediction lives in the two 64x256 banks, 16 samples of 16 bits a word. A CU has 256 luma and 2 x 64 chroma samples, which is 16 + 8 = 24 words of a bank's 64. Because the macros have no write mask, a word is a tile that one strip fills completely and that each pass writes once (design review R2). At four columns a tile is 4 samples wide and 4 rows high, and at two columns 2 wide and 8 high. Pass k + 1 reads what pass k wrote. A pass therefore starts only after the last write of the previous one has drained, which costs the 10 cycles of turnaround in the cycle budget.

Write-back bus
~~~~~~~~~~~~~~

The write-back bus runs west to east over the reference macro row and through the band between the row and the north edge (design review R8). The macros block M1 to M4, and M5 and M7 run north to south, so over the row the bus has M6 alone:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Horizontal tracks
     - Count
   * - M6 over the 42 um row, at a 64 nm pitch
     - 656
   * - Less the straps feeding the macros' M5 grid
     - about 100
   * - Less a quarter of the rest for the router's layer adjustment
     - about 139
   * - Left for the bus over the row
     - about 417
   * - M4 in the 20 um band, at a 48 nm pitch
     - 416
   * - M6 in the 20 um band
     - 312

The row alone cannot carry 512 bits. With the band's M4 and M6, after the same layer adjustment, about 960 tracks run west to east over the 62 um, and the bus takes about half of them. The band also carries the AXI port registers and the window fill logic, and global route overflow there is watched in each layout run. The pins of ``wb_in`` and ``wb_out`` spread over the same 62 um of the west and east edges, on M4 and M6, which is 121 nm of edge a pin.

The links do not run at their pins' heights. At that spacing, eight to the micron, M6 overflowed at the pin edge of every bank, where the banks' own wires also climb to M6. Seven links to the micron run over the row (294 bits), and the other 218 spread evenly below the row and over the band, about ten to the micron, in the order of their bits so that no two links cross. Each link's driver stands at the east edge of WB1, and its second-stage register at the west edge of WB2, at the link's height.

Write-back link
~~~~~~~~~~~~~~~

The first register stage stands in a fenced column at the west end of the row (WB1) and the second at the east end (WB2). The link between them is about 200 um of M6, about 36 fF. The kit's slow-corner table gives an SDFHx1 about 530 ps of rising slew into this load, against the limit of 320 ps (design review R9). Each bit is therefore driven by an INVx4 inside the fence and repeated by a BUFx4 in the channel of pair a2 and a3 and again in that of pair b0 and b1, at the link's height, because no buffer can stand over the macros. The pieces are at most about 70 um long and run straight over the macros on M6. Repeaters left to the placer's repair gathered in the middle of the band, where the two groups meet, and crowded the window fill's wires there (design review R8). The link is one core cycle, 833 ps at 1.2 GHz, of which it needs about 200 ps.

The WB1 fence holds 512 SDFHx1 (0.36 um2 each) and 512 strong buffers (0.26 um2 for a BUFx12f), about 320 um2, and WB2 holds less. A column beside the macros needs to be at least 14 um wide for its rows to get taps, which gives 14 x 42 = 588 um2 and a density of about 55%. Four facing pairs of reference macros take 4 x (2 x 16.72 + 12) = 182 um, and with the two fences 210 um of the 225 um core width.

Hold at the macros
~~~~~~~~~~~~~~~~~~

The macros need 50 ps of hold at every corner, and the hold uncertainty adds 8 ps. An SDFHx1 gives about 36 to 38 ps from clock to output at FF into a light load, and a register that feeds a macro pin directly is about 22 ps short. With 1,266 macro inputs, fixing that with delay cells would cost 2,500 to 6,300 cells (design review R10). The macros' clock pins are therefore clocked ahead of their own input registers. The hold is checked at FF, where a lead built from cell delays is about half its SS value, so the lead is set at FF (design review P7). The check sets the register's early-derated clock against the macro's late-derated one, and the macro's typical-only view takes a 10% derate, so about 10 ps of the lead are lost to the derates. The 58 ps needed, less 38 ps from clock to output and about 6 ps of wire, leaves 14 ps for the lead to cover after the derates. With the 5 ps of hold aimed at and about 6 ps between the input registers' mean and the earliest of them, the tree stage aims each macro 10 + 14 + 5 + 6 = 35 ps ahead of its input registers' mean at FF (``MACRO_CLOCK_LEAD_FAST``). The lead is measured at the macro's clock pin, so it runs through the macro's clock gate (see `Clock gating`_). At SS the same branch leads by about twice as much, which the read path gains. The path into the macro inputs loses it. With a lead of 150 ps at SS it keeps 833 - 27 - 150 - 55 = 601 ps at 1.2 GHz for the register's clock to output and the channel wire, with the derated setup of 55 ps. These figures rest on the macros' typical-only view and are estimates.

Clock gating
~~~~~~~~~~~~

Each SRAM wrapper clocks its macro through a gate (``u_macro_gate``) enabled by the registered request's ``ce_q``, which already carries the BIST request, so a macro sees a clock edge only for an access. The kit's fakeram view charges 1.345 pJ at each clock edge whatever ``ce_in`` is, so a macro clocked at every cycle draws about 3.2 mW at 1.2 GHz however idle it is (see :doc:`power`). The kit's Verilog drives ``rd_out`` unknown at an edge with ``ce_in`` low, and a gated macro sees no such edge. The design takes a read word only in the cycle after its read and never relies on a word held through idle cycles.

The macro's ``clk`` pin is 25 fF. An ICGx1 gives about 190 ps of delay and 385 ps of slew into it at SS, beyond the 227 ps of clock slew that the view covers and the tree's 60 ps aim (design review P2). The macro's gate is therefore an ICGx8DC, behind its own wrapper (``macro_clock_gate``), with about 38 ps of delay and 45 ps of slew at SS in its LVT form. The tree stage places it beside the macro's clock pin.

The wrapper's ``we``, ``addr`` and write data load only at an edge that takes a new request, through a gate of their own (``u_request_gate``) enabled by ``ce_d``, the selected request's enable after the BIST select. A gate enabled by ``ce_q`` would miss the first request after an idle cycle, and the macro would then run the previous request (design review P1). ``ce_q`` stays on the free clock, because it must clear when no access comes. Held ``addr`` and data reach the macro with ``ce_in`` low on idle cycles, which the view ignores.

Three other groups with an enable in the RTL and at least 32 flops on the free clock have gates of their own: ``region_slot`` (68 flops, enabled by ``region_push``), ``start_address`` (36 flops, enabled in the two setup states that add the plane base) the BIST's first failing addresses (96 flops, enabled at a clear with a fail flag set and at a new fail) and the core's configuration copy (487 flops, enabled when the copy is taken). The write-back link has no valid bit and must pass data at every cycle, so its 1,024 flops stay ungated. The groups with an enable and fewer than 32 flops, and those without an enable, are listed with their power in :doc:`power`.

Every new gate's ``SE`` follows ``scan_en``, as the other gates' do, so shift clocks every flop and macro, and the gates are not scan cells. In ``capture`` the functional enables decide. A gate held open changes no port, so ``make gate-activity`` counts the edges behind each of the 28 new gates against the accesses and loads that need them (see :doc:`verification`).

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

Static drop must stay under 3% per rail at 1.25 times the sustained-workload power. Because drop scales with current, the limit at the workload's power is 3% / 1.25 = 2.4%, which is 16.8 mV of 0.7 V. The block is flat and one level, and the whole limit belongs to it.

Sign-off adds 2.0 mW to each 256x64 and 64x256 macro and 1.2 mW to each 128x64 macro, 8 x 2.0 + 2 x 2.0 + 2 x 1.2 = 22.4 mW in all, on top of the power that each macro's Liberty gives. The kit's fakeram view gives about 3 mW for a macro clocked every cycle (2 x 1.345 pJ a cycle at 1.1 GHz, and 0.13 mW of leakage), and about 3.4 mW at 1.2 GHz. The grid is therefore designed for about 5 mW on each reference macro, which is 40 mW over the 8 x 16.72 x 42 = 5,618 um2 of the macro row, about 7 W/mm2. The grid is designed for a block total of 90 to 100 mW, about 2.8 W/mm2 over a core of 33,750 um2, or up to about 140 mA per rail. The workload's power rises with the clock and with the leakage of any SLVT cells added for timing. Release 1.3 drew 79.8 mW at 1.1 GHz, with a drop of 1.78% on VSS, and release 2.0 84.4 mW at 1.2 GHz with 1.90%. Release 2.1 gates the macros' clocks. The twelve macros' clock energy is 12 x 2 x 1.345 pJ x 1.2 GHz = 38.7 mW at 1.2 GHz, and release 2.0's workload set ``ce`` in 36% to 38% of the cycles at the reference macros and in 3% to 6% at the other four, so gating should save 28.6 mW in the macros (26.2 mW at 1.1 GHz) and 1.5 mW in the request registers' clock pins, and release 2.1 should draw about 54 mW at 1.2 GHz and 52 mW at 1.1 GHz (:doc:`power` gives each macro's share and the derivation). Its target is at most 74 mW at the 1.2 GHz workload, aimed at 70 mW, with the standard cells' share no higher than release 2.0's 21.6 mW. All these power figures are estimates, and the saving rests on the kit's macro view: a compiled SRAM that draws less at a deselected edge would save less.

Cells and area
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells (estimate, four columns)
   * - Interpolator (64 products)
     - 22,000
   * - Template match
     - 7,000
   * - Accumulator and OBMC blender
     - 5,000
   * - Reference store (two rotators)
     - 4,000
   * - Sequencer, command queue, window fetch
     - 5,000
   * - Write-back stages (1,024 flops)
     - 1,100
   * - APB, TAP, BIST
     - 5,000
   * - Hold and clock buffers
     - 3,000
   * - Total
     - about 52,000, of which about 8,000 flops

Two columns take about 11,000 cells fewer. The standard cells take about 8,300 um2.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Use
   * - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
     - 5,618
     - four reference windows
   * - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - 3,112
     - accumulation banks
   * - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6
     - 722
     - templates, and the neighbor-vector boundary predictions
   * - Total
     - 12
     -
     - 9,452
     -

At 52% utilization the planned (8,300 + 9,452) / 0.52 = 34,140 um2 of core would be about 225 x 150 um at 1.5:1. Utilization counts standard cells, taps and macros over the core. The outline is fixed at RTL freeze from the area measured after the clock tree, not from synthesis. That area was 8,738 um2 of standard cells, which with the macros and taps gives a core of 230.04 x 153.36 um (568 rows of 4,260 sites) and a die of 236.52 x 157.68 um, both 1.5:1 (RTL freeze in the run records). The 51.5 to 52.5% band applies to that sizing at freeze. From freeze on, the outline equals the frozen one, and the utilization after the clock tree is reported and must stay at or under 52.5%. Area recovered later, such as hold cells saved, lowers it inside the same outline.

Floorplan
---------

.. code-block:: text

    north: AXI pins
    +-----+-------------------------------------------------+-----+
    |     | AXI port registers, window fill, bus  (20 um)   |     |
    | WB1 | A0> <A1  A2> <A3 |  B0> <B1  B2> <B3   (42 um)  | WB2 |  wb_in / wb_out pins
    +-----+-------------------------------------------------+-----+
    | cmd   fill, read ports, group select, rotators               |
    | tpl   sequencer  template match   interpolator   accumulator  | pred
    | [TPL]                                           obmc   [BND]  |
    |       APB   TAP  BIST        clk root       [ACC0]> <[ACC1]   |
    +--------------------------------------------------------------+
    south: APB, TAP, scan, clocks and resets (west half)

The reference macros stand in a row 20 um below the north edge, in facing pairs (``>`` marks the pin edge) with a 12 um channel between the macros of a pair for their input registers and BIST select. Each register that drives a bank pin, with its output inverter and the gate that drives its data input, is placed in the bank's half of the channel level with that pin before global placement and held there, and the channel is otherwise kept free of logic during global placement. Group A is the west half of the row and group B the east half, and both read ports sit under the middle of the row. The band between the north edge and the row holds the AXI port registers and the window fill logic, which reach the macro pins through the channels. Each net from the band to the banks' data gates gets one buffer for each channel that it reaches, in the band above the channel, so that its wire runs along the band and then down the channel instead of across the macros on M6. A channel's buffers are spread over the band's height. Global placement fills the band to 40% at most.

The accumulation macros stand as a facing pair on the south edge at the east, with a 20 um channel between them that is open to the placer, so that the accumulator's registers stand between the pins of both banks. With a 12 um channel kept free of logic, the read and write data of both banks crossed the west bank on M6 to reach the accumulator, and the global route overflowed along that bank's pin edge. The template macro stands at the west beside ``template_match``, and the boundary macro at the east beside ``obmc_blender``. Every macro is flush with a core edge or at least 14 um from it, so that no row beside it is too short for a tap. Note that the 12 um channels are also rows shorter than 14 um beside a macro, so their taps must be checked in the first placed design.

The write-back stages stand in the fenced columns WB1 and WB2 at the two ends of the row, and the bus runs between them as described in `Write-back bus`_.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports
   * - West
     - commands, templates, ``wb_in``
   * - East
     - prediction, ``wb_out``
   * - North
     - AXI read master
   * - South (west half)
     - APB, TAP, scan ports, clocks and resets

Signals are routed on M1 to M7. M8 and M9 carry power alone. Power comes from VDD and VSS bumps on an array with 50 um between neighbouring bumps in x and y, each bump a 16 um landing on M9, in columns that alternate between the rails. The grid has M1 and M2 rails, M5 and M6 straps (M5 over the macros meets their M4 pins), M7 straps, M8 straps of 2.0 um at a 6 um pitch, the layer's widest, which carry the current sideways between a rail's columns 100 um apart, and three M9 straps under each bump column. The drop analysis is fed at points on the M9 straps under each bump.

Release 2.0 keeps release 1.3's die, pins and pin order, bumps and power grid, and release 2.1 keeps release 2.0's, so the chip's six placements and its grid stay as they are. ``make signoff`` compares the LEF's pins with release 1.3's, which are release 2.0's. The macros keep their places unless a path report shows that their placement limits timing at 833 ps.

Floorplan of the square derivative
----------------------------------

Release 3.0 is release 2.1 in a square outline, for a chip floorplan whose slots are square. The RTL, testbench, constraints, modes, clocks and port budgets are those of release 2.1 (commit f96d27d), and so is the 52% utilization after the clock tree. The outline, the macro placement, the pins, the bump map and the tree's lead aim are its own. Like release 2.1 it carries no spare cells (design review D2). You build it with ``make DERIVATIVE=square``, which adds the settings of ``flow/square.mk`` and builds in ``build/square/``, beside release 2.1's layout in ``build/``. Without the setting, make builds release 2.1 as before.

.. code-block:: text

    north: AXI pins
    +-----+-----------------------------------------------+-----+
    |     | AXI port registers, window fill      (20 um)  |     |
    |     | A0> <A1   (42 um)                 B0> <B1     |     |
    | WB1 |                      (8 um)                   | WB2 |  wb_in / wb_out pins
    |     | A2> <A3   (42 um)                 B2> <B3     |     |
    +-----+    read ports, group select, rotators         +-----+
    | cmd   sequencer    template match    interpolator          | pred
    | [TPL]                                        obmc  [BND]   |
    |       APB   TAP   BIST     clk root      [ACC0]> <[ACC1]   |
    +------------------------------------------------------------+
    south: APB, TAP, scan, clocks and resets (west half)

Outline
~~~~~~~

The floorplan stage sizes the core as it does for release 2.1, from the same standard-cell area after the clock tree (``CELL_AREA``, 8,738 um2). Of that area the netlist holds 7,146 um2 and the scan flops add 881 um2, and the clock tree and repair give the rest. With the 9,452 um2 of macros and about 203 um2 of taps, 52% needs (8,738 + 9,452 + 203) / 0.52 = 35,371 um2 of core, 188.1 um square. Rounded to an even number of rows, the core is 696 rows of 0.27 um and 3,480 sites of 0.054 um, which is 187.920 x 187.920 um, and the utilization expected after the clock tree is 52.1%. The margin is 2.16 um on every side, because the side margins are the outline's ratio times the 2.16 um at the north and south edges, so the die is 192.240 x 192.240 um. The locked goals hold its width and height each between 190 and 194 um (design review D1).

Reference tiers
~~~~~~~~~~~~~~~

A row of four facing pairs is 4 x (2 x 16.72 + 12) = 181.76 um wide, which leaves 6.16 um of the 187.92 um core. The eight reference macros therefore stand in two tiers under the 20 um north band. Each group is two facing pairs, one above the other with their channels in line, so that one 12 um channel runs north to south through both tiers: a0 and a1 over a2 and a3 at the west, b0 and b1 over b2 and b3 at the east. Each tier stands 14 + 2 = 16 um (clearance and halo) from the west and east core edges, and the two groups stand 187.92 - 2 x 16 - 2 x 45.44 = 65.04 um apart. The tiers are 8 um apart (``TIER_GAP``).

The ``fakeram_256x64`` has all its pins on one vertical edge: ``rd_out`` from 0.05 to 18.2 um above the macro's bottom, ``wd_in`` from 19.1 to 37.2 um, and the address, ``we_in``, ``ce_in`` and ``clk`` from 38.2 to 41.7 um. In each tier the read pins are therefore at the south end and the address and control pins at the north end, and the gap between the tiers lies where the upper tier's read pins meet the lower tier's address and control pins in the channel.

.. list-table:: Arrangements of the reference macros
   :header-rows: 1
   :widths: 22 12 16 14 10 26

   * - Arrangement
     - Setting
     - Worst slack at placement (``func``, SS)
     - Gcell edges over capacity
     - Wire
     - Result
   * - One row of four pairs
     - ``REFERENCE_TIERS`` 1
     - not run
     -
     -
     - 6.16 um is left, so a macro would stand 6 um from an edge, or the write-back fences would have no room at the row's ends
   * - Two tiers abutting
     - ``TIER_GAP`` 0
     - +2.6 ps (-72.2 ps)
     - 7 (38)
     - 591.7 mm
     -
   * - Two tiers 8 um apart
     - ``TIER_GAP`` 8
     - +2.0 ps (-97.4 ps)
     - 1 (1)
     - 587.0 mm
     - taken

Slack is taken at placement with estimated wires, and the edges over capacity come from placement's global route. The figures in parentheses were measured before the channel feed rule below. The tiers 8 um apart are taken, because they leave 1 edge over capacity against 7, with less wire, at 0.6 ps less slack. At 8 um the WB2 fence and the halo of bank b3 stay clear of the halo of the boundary macro under them, and at 10 um they would overlap it.

As in release 2.1, each register that drives a bank pin is placed in its bank's half of the channel level with that pin, and each net from the band to the banks' data gates gets a feed buffer in the band above the channel. Release 2.1 also feeds nets from every other driver away from the channel (``CHANNEL_FEEDS`` all). In two tiers that sent the BIST compare of banks a1 and b0 in the upper tier, and a3, b2 and b3 in the lower, up to a feed buffer in the north band and back down the channel to its bank's data gate, which gave the slack in parentheses above. The derivative feeds only the nets driven from the band (``CHANNEL_FEEDS`` band).

Macros and fences
~~~~~~~~~~~~~~~~~

The accumulation pair stands on the south edge at the east with its 20 um channel, the template macro flush with the west edge and centred 0.4 of the way up to the lower tier, and the boundary macro flush with the east edge, one halo above accumulation bank 1, all by the rules of release 2.1. The floorplan stage prints these places (um from the die's lower-left corner):

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Macro or fence
     - Orientation
     - x
     - y
   * - Banks a0 and a2
     - MY
     - 18.160 to 34.880
     - 128.064 to 170.064 (a0), 78.048 to 120.048 (a2)
   * - Banks a1 and a3
     - R0
     - 46.880 to 63.600
     - as a0 and a2
   * - Banks b0 and b2
     - MY
     - 128.640 to 145.360
     - as a0 and a2
   * - Banks b1 and b3
     - R0
     - 157.360 to 174.080
     - as a0 and a2
   * - Accumulation bank 0
     - MY
     - 103.580 to 136.830
     - 2.160 to 48.960
   * - Accumulation bank 1
     - R0
     - 156.830 to 190.080
     - 2.160 to 48.960
   * - Template macro
     - MY
     - 2.160 to 18.880
     - 21.696 to 43.296
   * - Boundary macro
     - R0
     - 173.360 to 190.080
     - 50.928 to 72.528
   * - Fence WB1
     -
     - 2.16 to 16.16
     - 76.05 to 190.08
   * - Fence WB2
     -
     - 176.08 to 190.08
     - 76.05 to 190.08

The fences are 14 um wide, the least width whose rows get taps, and reach from the lower tier's bottom less its halo to the core's top. The write-back bus has 4 links to the micron over the tiers and the gap between them (``LINKS_OVER_ROW``), 4 x 92 = 368 links, and the other 144 run in the 22 um of the fences' span beside the tiers, 2 um below them and 20 um in the band, about 6.5 to the micron. Each link runs from the east edge of WB1 to the west edge of WB2, about 160 um against about 186 um between release 2.1's fences, and stays one cycle. Release 2.1 repeats each link by a BUFx4 in the channels of pairs a2-a3 and b0-b1. In two tiers those channels stand about 110 um apart, and in the first closing run that middle piece took a BUFx5 on 397 links and 130 of the write-back flops took an SDFHx2. The derivative repeats each link at a third and two thirds of the way between the fences (``LINK_REPEATERS`` thirds), at about 69 and 123 um in the open core between the groups, which gives three pieces of about 53 um.

Each first-stage flop stands in the row of its ``wb_in`` pin, beside its link's driver (``INPUT_FLOPS_AT_PINS``). Left to global placement, those flops gathered at the fence's bottom, up to 74 um of wire below their pins, and a timing view, which lumps that wire into the pin's load, then read some ``wb_in`` ports up to 4.94 ps apart from flat timing.

Pins, bumps and grid
~~~~~~~~~~~~~~~~~~~~

The pins keep release 2.1's edges, layers and order on each edge, spread over the new edges. ``make square-pins`` (``scripts/square_pins.py``) writes them to ``signoff/square_pins.lef`` from release 1.3's pin file, whose pins are release 2.1's. Each pin's place along its edge is scaled to the new edge (x by 192.24 / 236.52 on the north and south edges, y by 192.24 / 157.68 on the west and east), snapped to its layer's tracks, and pushed apart where needed to keep release 1.3's spacing on one layer (0.096 um on M4 and M5, 0.192 um on M6). No pin moves more than 0.234 um from its scaled place. The floorplan places every signal pin from that file (``PIN_REFERENCE``), and the hand-off LEF is compared with it (design review D3). :doc:`integration` gives the pin map. Note that the command pins above 76 um and all the prediction pins now lie beside the fences, so their wires cross a fence to reach their registers.

The power grid is release 2.1's. Its M9 straps lie under a bump array centred on the core, which gives the derivative four columns of four bumps, 8 VDD and 8 VSS, against the 9 VDD and 6 VSS of release 2.1's outline (see :doc:`integration`).

Lead corrections of the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage aims each macro's clock 35 ps ahead of its input registers' mean at FF (see `Hold at the macros`_), on its own estimate of the tree's wires. Extraction after routing read release 2.1's leads at 28.9 to 52.7 ps. The tree stage can therefore raise each macro's aim by the lead that it lacked on a routed pass of the same floorplan. ``make lead-corrections`` reads that pass's clock report at FF and writes a table with one correction a macro: the aim less the extracted lead, added to the correction that the pass was built with and held between 0 and 30 ps. A macro with more lead than aimed keeps its aim, because more lead only helps its input hold and its read paths. The tree stage reads the table that ``MACRO_LEAD_CORRECTIONS`` names, and stops on a line that it cannot read or on a table that does not name every gated macro. Without a table it aims as before.

What differs from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 2.1
     - Release 3.0
   * - Die
     - 236.52 x 157.68 um, 1.5:1
     - 192.24 x 192.24 um, 1:1
   * - Core
     - 230.04 x 153.36 um, 568 rows of 4,260 sites
     - 187.92 x 187.92 um, 696 rows of 3,480 sites
   * - Margins
     - 3.24 um west and east, 2.16 um south and north
     - 2.16 um on every side
   * - Reference macros
     - one row of four pairs, the groups abutting, 24.14 um from each side
     - two tiers of two pairs 8 um apart, the groups 65.04 um apart, 16 um from each side
   * - Write-back fences
     - 22.14 x 64.0 um at the row's ends
     - 14.0 x 114.0 um beside both tiers and the band
   * - Links over the macros
     - 7 to the micron
     - 4 to the micron
   * - Link repeaters
     - channels of pairs a2/a3 and b0/b1
     - channel of group A and channel of group B
   * - Channel feeds
     - from every driver away from the channel
     - from the band's drivers only
   * - Pins
     - release 1.3's pin file
     - ``signoff/square_pins.lef``, in the same order on each edge
   * - Bumps
     - 9 VDD and 6 VSS
     - 8 VDD and 8 VSS
   * - Macro lead aim
     - 35 ps at FF on the tree stage's estimate
     - the same, raised for each macro by a table of corrections if one is given

Clock structure
---------------

``clk`` enters at the south edge, and its root stands near the middle of that edge. The tree builder would give the macros a tree of their own. Instead each macro's clock gate is hung on the register tree so that the macro's pin stands 35 ps ahead of its input registers at FF, which covers the hold at the macro inputs without delay cells (see `Hold at the macros`_). A gate that falls more than 3 ps short of that lead takes its clock through a feed buffer of its own, which may reach a tree net up to 240 um away, twice the reach of the other tree cells. The registers at the ports are clocked within the tree's 30 ps skew bound of its mean arrival, because the port budgets count from it. The registers that an input port feeds through buffers alone (the write-back input stage) have leaves of their own, hung about 15 ps ahead of the mean at SS and no further ahead than 20 ps. An input's minimum delay of 0 ps counts from an early-derated register near the mean, while the port register's clock is late-derated, so at FF an input needs about 14 ps of delay for the derates alone, and the earlier clock gives back about 9 ps of that.

``pclk`` and ``tck`` have small trees of their own in the south-west, beside the APB registers and the TAP.

Synthesis puts one inverter ahead of the TAP's 17 update flops, and the tree builder hangs it below a leaf of the ``tck`` tree like any other sink. At SS the tree's buffers pass the falling edge about 25 ps after the rising one and the inverter adds about 20 ps, so below a leaf the 17 flops would stand about 42 ps after ``tck``'s mean arrival. That is over the 30 ps bound that the port budgets rest on, and ``trst_n`` reaches these flops (design review S2). The tree stage (``flow/cts.tcl``) therefore makes the inverter an INVx4 of the clock buffers' LVT threshold and connects its input to the net that drives its leaf buffer, one level above the leaf, so that the inverted edge skips that buffer. It stops with an error unless exactly one inverter clocks the 17 flops. ``make clock-report`` counts each register from the edge that clocks it and holds the 17 flops to the 30 ps bound at SS and FF. In ECO 1 of release 1.3 the same arrangement put them at +19.8 ps at SS, against +41.7 ps below the leaf.

Clock gates are ICGx1 cells behind the ``clock_gate`` wrapper, and the macros' gates ICGx8DC cells behind ``macro_clock_gate``, with their ``SE`` pin driven by ``scan_en``. Signals cross between the clocks only through ``sync_cell`` and ``reset_sync``, or as data that stays static while the other side reads it. The core copies the configuration only while it sees ``CTRL.ENABLE`` high and holds no command, and takes commands only once ``ENABLE`` is still seen high two edges after the copy, so a copy taken across a change of the APB registers is never used. The BIST takes the mask at the rise of its synchronized ``RUN``. The BIST results have no core reset and clear only once the TAP's synchronized ``DONE`` is seen low in ``clk``, so a capture that shows ``DONE`` always shows the run's results.

Test
----

Every flop is a scan flop except those of the reset synchronizers and the TAP flops that ``trst_n`` clears. The flops are stitched into 16 chains of equal length within one flop, in placement order after the first global placement, and ordered again once the clock tree stands. The second order keeps the flops of one leaf together in placement order, and goes from leaf to leaf by the cheapest link, in which each picosecond by which the next leaf is clocked more than 2 ps after the present one at FF costs as much as 5 um of wire. A link therefore rarely needs a hold cell. At about 8,000 flops a chain holds about 500, which takes 5 us to load at 100 MHz (estimate). Where a chain passes from one clock domain to another, a DLLx1 lockup latch clocked by the launching domain is inserted. A shift simulation of the routed netlist flushes every chain.

``memory_bist`` runs March C- on all twelve macros in parallel at the core clock. March C- takes ten operations a word. A 256-word macro needs 10 x 256 x 2 = 5,120 cycles for the solid and the checkerboard background, about 5,200 with the controller's overhead, or about 4.7 us at 1.1 GHz and 4.3 us at 1.2 GHz. The TAP's instructions start the run, poll it and read a pass or fail bit and the first failing address of each macro. The register map is in :doc:`interface`, and a simulation of the routed netlist runs the March test through the TAP.

Sign-off
--------

``inter_pred`` is one level, and its one layout is signed off at both speed grades. ``signoff/inter_pred.toml`` includes the locked ``signoff/inter_pred.limits.toml`` (1.1 GHz), and ``signoff/inter_pred_1200.toml`` includes the locked ``signoff/inter_pred_1200.limits.toml``, which holds the same limits with ``clk`` at 833 ps. Both read the same layout, netlist, RTL and testbench, and each gives its modes the constraints of its grade. The limits give the clocks by mode, the port budgets by interface and mode, the drop limit, the macro powers, the top signal layer, the cell ceiling and the throughput goal (``bench_cu_cycles * bench_columns`` at most 3200). The block is flat, and there is no hierarchy to time flat. The project's own scripts measure utilization, the outline, the SLVT share, the scan chains, the clock skew and the gate-level shift, BIST and reset simulations once for the layout, and check the hand-off views' timing at each grade. :doc:`verification` lists them.

Later changes
-------------

The layout carries no spare cells, because every cell must serve the function (design review S1). A later change is made as an ECO on release 2.1's routed database (``build/layout/final.odb``), with every other cell fixed. Its RTL and testbench changes are patches in ``eco/``, which make applies to copies under ``build/eco/source`` while the locked sources stay as they are. The patched copy is synthesized by the same rule as the RTL, ``scripts/eco_cones.py`` finds the registers whose inputs changed and copies their fan-in cones, and the ECO stage (``flow/eco.tcl``) adds the new cells, removes the gates left dead, places the new cells, reroutes only the touched nets and writes the ECO's database, netlist and GDS. Such a change has its own sign-off configuration with the same limits, a ``[frozen]`` table that starts from release 2.1's routed database, and exceptions only for what its items report as changed, each with its reason (design review E2).

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout
     - TAP update
     - ``IDCODE``
     - Grades
   * - 1.0, 1.1, 1.2
     - 80d1168, c04a5b7, 349c54c
     - a base layout each
     - rising edge that leaves Update-IR or Update-DR
     - 0x10A7_0001
     - 1.1 GHz
   * - 1.3
     - fae26f1
     - release 1.2's layout with ECO 1 (7 cells added, 6 removed)
     - falling edge
     - 0x20A7_0001
     - 1.1 GHz
   * - 2.0
     - 17139a2
     - new base layout, built at 1.2 GHz
     - falling edge
     - 0x20A7_0001
     - 1.1 and 1.2 GHz
   * - 2.1
     - @RELEASE@
     - new base layout with gated SRAM and request clocks, built at 1.2 GHz
     - falling edge
     - 0x20A7_0001
     - 1.1 and 1.2 GHz

Release 1.3 made the falling-edge update as ECO 1 on release 1.2's routed layout. It had its own sign-off configuration and kept the exception from ``trst_n`` in a constraint file of the ECO. Its RTL and testbench changes are part of the sources from release 2.0 on. Release 1.3 is built from its own commit, and the head no longer rebuilds release 1.2's layout or the ECO 1 configuration. Release 2.1 has the same function at the ports as release 2.0, at every cycle. Release 2.0 is built from its own commit.
