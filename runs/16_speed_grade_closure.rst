Closure at 0.833 ns
===================

Release 2.0 is a new base layout of the same function as release 1.3, built and closed with the core clock at 0.833 ns (1.2 GHz) and signed off at both 0.909 and 0.833 ns. The falling-edge TAP update of ECO 1 is in the locked RTL and testbench now, so synthesis, the floorplan and every later stage ran afresh from commit 7319167 on. The figures below come from the flow's own reports in the working build (slack at SS with extracted wires, hold at FF), except where a line names the sign-off command.

.. image:: images/release_2_0_final.png
   :width: 480
   :alt: Routed layout of release 2.0, reference macro row at the north, accumulation pair at the south-east

Synthesis and placement
-----------------------

Synthesis with ``GRADE`` 1200 gave 46,956 cells (12,026 registers), nearly the count of release 1.2's netlist, and its own estimate called the 833 ps clock missed by 149 ps before any repair. Placement came much nearer than that estimate. With ideal clocks the first placement's worst path was a BIST compare read at -46.4 ps, from bank b2's macro output through a chain of OR5x1 cells into ``bist_fail``, with only two failing ends in ``func``. The macros' clock lead, which the tree stage sets to 50 ps, covers that path, so it was left to the tree stage. Once the pins were fixed (below) the placement read +13.6 ps in ``func`` and ``bist`` and -10.4 ps in ``capture``, where the BIST select flop of bank b0 drives the bank's input multiplexers through a rebuffered fan-out of 14 and a channel feed. The write-back link and the macros' read paths were not among the failing paths at placement.

Clock tree
----------

The tree stage met timing on its first run at 0.833 ns: its repair left +19.5 ps of setup and +7.9 ps of hold on estimated wires, with SLVT on 10.3% of the cells and 51.6% utilization. Two changes were needed around the tree.

The TAP's update flops. The tree builder takes the synthesized clock inverter ahead of the 17 falling-edge flops as a clock cell, sizes it as a CKINVDCx10, and splits its sinks between it and a clone (7 and 10 flops). The tree stage now gathers the 17 flops back on the one inverter, removes the clone, sizes the inverter as an INVx4 (LVT) as in ECO 1, and feeds it from one level above its leaf of the ``tck`` tree (design review S2). On the released layout it takes ``tck`` from ``clknet_2_0__f_tck``, and the clock report puts the 17 flops at +2.4 to +4.5 ps from ``tck``'s mean at SS and -7.7 to -5.5 ps at FF. From a leaf, ECO 1's second round had them at +41.7 ps.

A late leaf at the port registers. The first routed layout failed the clock report at SS: ``u_window_fetch.rvalid_in`` stood 31.7 ps after ``clk``'s mean, over the 30 ps bound. Its leaf also clocks bank a1's input registers, and it stood about 30 ps late already after the tree, under the branch that carries the macros' clock buffers. The tree stage held only registers fed straight from a port, which this one is not. It now also hangs at the mean any register on another port path that stands later than the bound less its 10 ps guard, on a buffer of its own. The step moved one to four registers on one or two leaves, and the routed layout's port registers stand at -24.2 to +27.9 ps at SS.

Pins
----

The first layouts' LEF differed from release 1.3's in 433 of 1,576 signal pins (the APB pins stood 38 um further east, among others), because the pin placer ran on a new netlist. The floorplan now places every signal pin from the committed PIN sections of release 1.3's LEF, so the new LEF's 1,578 pins equal release 1.3's, and the layout was rebuilt from the floorplan.

Routing and repair
------------------

Global routing has no gcell edge over capacity, and detailed routing ends with no violation. On the global routes the released layout read +15.1 ps of setup before repair and +20.1 ps after, and -4.2 ps and +8.0 ps of hold. Extraction then read two ends under the hold margin that the global routes had passed on the first layout (``scan_in[0]`` into the TAP's data register at -0.0 ps in ``shift`` at SS, and ``func`` at +5.1 ps at FF). A new stage, ``make repair`` (``flow/repair.tcl``), repairs hold on the routed wires: it extracts them, pads only the ends under 6 ps, legalizes the new cells with every other cell locked, and routes only the nets whose pins changed. It added two cells on the first layout and one on the released one.

.. code-block:: text

   Timing on extracted wires, before repair
   worst slack max 25.8
   worst slack min 5.6
   Repair: 1 cells added after 11 s
   Repair: 2 nets to route

The worst setup path at SS after routing runs from ``pred_ready`` into the boundary blender's ``count`` register (+25.1 ps). Before the pins were fixed it was the template matcher's second SAD stage (+26.3 ps), which lost 32 ps to its capture clock's lead, as the worst path of release 1.3 lost 36 ps. No SLVT swap or skew change was needed beyond the tree stage's own repair, since setup stayed above the +10 ps aimed at.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage (released layout)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Note
   * - Placement, ideal clocks
     - +13.6 func and bist, -10.4 capture
     - not timed
     - BIST select fan-out in capture
   * - Tree, before repair
     - -48.3
     - -84.4
     - estimated wires
   * - Tree, after repair
     - +26.3
     - +7.7
     - estimated wires
   * - Global route, after repair
     - +20.1
     - +8.0
     - 625,153 um of global route
   * - Routed, before the hold repair
     - +25.8
     - +5.6
     - extracted, both corners in one session
   * - Final
     - +25.1 (capture +25.8)
     - +6.5
     - extracted, one corner a session

Hold cells
----------

``make hold-account`` on the released layout counts 2,092 hold cells (157.9 um2) at 1,377 ends, against release 1.2's 1,456 (117.0 um2) and 1,553 (123.2 um2) on the first 0.833 ns layout, before the pins were fixed. By class:

.. code-block:: text

   class                        buffers  share  ends per end  area um2
   macro inputs                     556  26.6%   556    1.00     32.41
   scan links in a domain            24   1.1%    24    1.00      1.40
   scan links across domains          1   0.0%     1    1.00      0.07
   port inputs                     1473  70.4%   758    1.94    121.75
   clock crossings                    3   0.1%     3    1.00      0.17
   flop to flop                      35   1.7%    35    1.00      2.04
   total                           2092 100.0%  1377    1.52    157.85

Two classes carry the rise. The macro inputs take 556 cells against 159 in release 1.2 (239 on the first layout). The tree stage aims each macro 50 ps ahead of its input registers at SS (about 29 ps at FF), and on this tree four macros came out short: bank a0 at 33.6 ps (14.7 ps at FF), bank a1 at 38.3 ps (18.7 ps), and the two accumulation banks at 37.9 and 40.7 ps (19.6 and 22.7 ps), the latter with 264 input registers each. Their input registers stand on leaves that arrive early, and no tree net within the stage's reach of 120 um brings the macros' own buffers earlier still. The port inputs take 1,473 cells at 758 ends, 1.94 an end against 1.6 in release 1.2, because the port registers' leaves stand a little later than the mean (a median skew of 24.6 ps against 15.1 ps in release 1.2) while the inputs' minimum budgets stay at 0 ps. Neither class was changed in this release: the cells cost 0.1 points of utilization (51.7% after the tree) and no setup, and the macros' reach and the port registers' lead are the place to start when the count matters.
