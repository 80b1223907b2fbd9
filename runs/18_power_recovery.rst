Power recovery at 1.2 GHz
=========================

Release 2.1 is a new layout of release 2.0's function in release 2.0's die, pins, bumps and grid, with the SRAM macros' clocks and the wrappers' request registers gated. It was built and closed with the core clock at 0.833 ns and signed off at both grades. The figures below come from the flow's own reports (slack at SS with extracted wires, hold at FF) and, where a line names it, from the sign-off command in the closing run of commit 425fd9c. Power figures rest on the fakeram macros' typical-only views and are estimates. The view charges 1.345 pJ at every clock edge, so a compiled SRAM that draws less at a deselected edge would save less.

.. image:: images/release_2_1_final.png
   :width: 480
   :alt: Routed layout of release 2.1, reference macro row at the north, accumulation pair at the south-east

Where the power went
--------------------

Release 2.0's closing run gave 84.4 mW at the 1.2 GHz workload. Split by sign-off's own classes, which take every pin's activity from the workload's simulation of the final netlist, and by group from its ``power/instances.tsv`` (``make power-groups``, :doc:`../doc/power`), 40.4 mW came from the macros' views, of which 38.7 mW was clock energy at every edge. The workload set ``ce`` in 36% to 38% of the cycles at the reference macros and in 3% to 6% at the other four, so gating was expected to save 28.6 mW in the macros and 1.5 mW in the request registers, and to bring the block to about 54 mW.

The change
----------

Each wrapper now clocks its macro through an ICGx8DC enabled by ``ce_q`` and loads ``we``, ``addr`` and the write data through an ICGx1 enabled by ``ce_d``. ``region_slot``, ``start_address`` and the BIST's failing addresses got gates of their own. Synthesis gave 46,873 cells and 12,110 registers (release 2.0: 46,956 and 12,026), the 84 new registers being the BIST select copies below.

Worst paths, stage by stage
---------------------------

At the first placement ``capture`` read -185.4 ps and ``func`` and ``bist`` -5.6 ps. The worst path ran from bank b2's BIST select flop through a buffer tree of fan-outs 29, 26 and 12 (a BUFx2 and an INVx1 among them, with 150 to 200 ps of slew) into the bank's address multiplexers and ``addr_q[6]``. It was release 2.0's worst ``capture`` path at placement (-10.4 ps), and the new gate's enable hangs on the same select. After the tree the same path still stood at -24.5 ps on 6 ends. The select was therefore registered in one copy for the request and one for each 16 bits of write data (84 flops in all), and the next placement read +19.4 ps in every mode.

After the tree, repair and detailed placement, setup stood at +13.6 ps and hold at +5.0 ps. On global routes setup was +15.6 ps before repair and +23.0 ps after, with hold +8.1 ps. On the extracted wires setup was +25.8 ps and hold -0.1 ps before the last repair, which added 22 cells. Sign-off reads +35.3 ps at 833 ps in ``func``, ``capture`` and ``bist``. No SLVT swap or skew change beyond the stages' own repair was needed.

The macros' clock gates
-----------------------

The tree stage hangs each gate beside its macro and aims the macro's pin 35 ps ahead of its input registers at FF. On the first tree eleven gates stood short at the stage's estimate. Eight took a feed buffer, six of them from the root net, which brought them to 12 to 34 ps at the estimate, and the other three kept their place because a feed buffer measured no better. One further attempt, which aimed at 77 ps at SS and hung every feed buffer again after the others, loaded the root net so that every leaf moved later, and left eight macros behind their registers (-2.6 to -45.3 ps at FF by the estimate); setup fell to -21.7 ps after the tree. It was dropped. The closing layout's leads, from ``make clock-report`` on extracted wires:

.. code-block:: text

   Macro clocks: gate clock pin, macro clock pin, lead over the input registers' mean and earliest (FF)
     u_accumulator.u_bank0.u_macro                 gate 86.6 ps, macro 108.4 ps, slew 17.7 ps, lead 44.9 ps over 264 registers (38.6 ps over the earliest)
     u_reference_store.u_bank_a3.u_macro           gate 109.8 ps, macro 128.5 ps, slew 16.3 ps, lead 33.4 ps over 74 registers (32.2 ps over the earliest)
     u_reference_store.u_bank_b2.u_macro           gate 119.2 ps, macro 135.8 ps, slew 15.6 ps, lead 28.9 ps over 74 registers (26.1 ps over the earliest)
     u_template_match.u_template_ram.u_macro       gate 81.8 ps, macro 100.8 ps, slew 17.0 ps, lead 45.6 ps over 73 registers (44.8 ps over the earliest)

Ten macros stand 38.0 to 52.7 ps ahead at FF and two short of the aim, bank a3 at 33.4 ps and bank b2 at 28.9 ps. The gate and its wire take 17 to 22 ps at FF, and the macro pins' slew is 28.2 to 34.6 ps at SS, against 385 ps that an ICGx1 would have given.

Hold cells
----------

``make hold-account`` on the closing layout:

.. code-block:: text

   class                        buffers  share  ends per end  area um2
   macro inputs                     291  15.2%   286    1.02     17.71
   scan links in a domain            47   2.4%    47    1.00      2.86
   port inputs                     1533  79.8%   781    1.96    124.63
   clock crossings                   22   1.1%    21    1.05      1.28
   flop to flop                      27   1.4%    27    1.00      1.66
   total                           1920 100.0%  1162    1.65    148.14

The macro inputs took 291 cells against release 2.0's 556, short of the 159 of release 1.2 that was aimed at. They stand mostly at the two short macros and at input registers that sit on leaves up to 13 ps earlier than their group's mean. The other classes are 1,629 cells against release 2.0's 1,536, nearly all at port inputs (1,533 against 1,473), which this change did not touch.

First closing run
-----------------

Commit 56b9b7b was cloned beside the locked limits with an empty build folder, and one ``make signoff`` ran from 12:36 UTC. Both configurations gave SIGNOFF PASS (28 passed each, 53.6 mW at 1.2 GHz), but the project's congestion check failed:

.. code-block:: text

   1 gcell edges over the adjusted capacity, 1 tracks in all
     over u_accumulator.u_bank0: 1 edges, 1 tracks
        horizontal at (179.55, 13.68) um: 15 of 14 tracks, 15 nets
   CONGESTION FAIL 1 tracks over capacity on 1 gcell edges

The edge lies over accumulation bank 0, where M1 to M4 are blocked, and its 15 nets are the accumulator's datapath that crosses the macro. The global router keeps a reserve of 0.15 of the M5 to M7 tracks. Commit 425fd9c keeps 0.10 there, which gives that edge one more track. The route then has no edge over capacity. Sign-off's setup at 833 ps went from +26.1 to +35.3 ps, and hold stayed at +6.6 and +6.5 ps at FF.

Closing run
-----------

Commit 425fd9c was cloned beside the locked limits with an empty build folder, and one ``make signoff`` ran there (13:30 to 14:15 UTC). Every own check passed, and the sign-off command gave SIGNOFF PASS for both configurations, 28 passed each:

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       44 of 44 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS inter_pred_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed DEF and netlist have sha256 6b053198d5ebb3ee... and f92a5ceb54d91869.... Power by class from sign-off's report:

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - 2.0, 1.1 GHz
     - 2.1, 1.1 GHz
     - 2.0, 1.2 GHz
     - 2.1, 1.2 GHz
   * - Clock network
     - 3.61
     - 3.32
     - 3.93
     - 3.61
   * - Sequential
     - 9.17
     - 7.66
     - 9.99
     - 8.34
   * - Combinational
     - 6.99
     - 7.02
     - 7.62
     - 7.65
   * - Macros, with the 22.4 mW allowance
     - 59.60
     - 33.37
     - 62.85
     - 34.23
   * - Total
     - 79.37
     - 51.36
     - 84.39
     - 53.82
   * - Leakage, contained above
     - 1.64
     - 1.62
     - 1.64
     - 1.62

The macros saved 28.6 mW at 1.2 GHz, as derived, and the standard cells 1.9 mW (19.6 mW against 21.5 mW by these classes).

Release 2.0 against release 2.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (17139a2)
     - Release 2.1 (closing run of 425fd9c)
   * - Power at the workload, 1.2 GHz / 1.1 GHz
     - 84.4 / 79.4 mW
     - 53.8 / 51.4 mW
   * - Setup at SS, 833 / 909 ps
     - +28.7 / +74.0 ps
     - +35.3 / +105.2 ps
   * - Hold at FF
     - +6.8 ps
     - +6.5 ps
   * - Hold cells (macro inputs)
     - 2,092 (556)
     - 1,920 (291)
   * - Routed cells
     - 53,554
     - 53,464
   * - SLVT share
     - 11.7%
     - 9.8%
   * - Utilization after the tree
     - 51.7%
     - 51.8%
   * - Static drop at 1.2 GHz, VDD / VSS
     - 1.43% / 1.90%
     - 1.15% / 1.13%
   * - ``clk`` port registers at SS
     - -24.2 to +27.9 ps
     - -16.0 to +27.4 ps
   * - Views against flat timing
     - 1.81 ps
     - 1.98 ps
   * - Power by mode, ``func`` at 1.2 GHz without the allowance
     - 75.4 mW
     - 45.5 mW

Release 2.0 from its own checkout
---------------------------------

Commit 17139a2 was cloned into its own folder with an empty build folder, and ``make final`` ran there (8 minutes). Its routed DEF and netlist are byte for byte those of release 2.0's closing run (sha256 cc8d4296d2b6a79e... and b8e768c683db6754...).

What failed or went unchecked
-----------------------------

- The first closing run (56b9b7b) failed the congestion check on one gcell edge, as above.
- The hold cells at macro inputs missed their aim (291 against 159), and banks a3 and b2 stand short of the 35 ps lead at FF. One attempt at the tree stage was dropped, as above.
- ``make power-modes`` ran on the closing layout for totals by mode; its class split by mode is from a candidate layout of the same flow (:doc:`../doc/power_modes`).
- ``make monitor-compare`` ran on release 2.0's RTL at commit 1378868 and does not apply to release 2.1's RTL.
- The groups with an enable and fewer than 32 flops stay ungated.
