Square derivative
=================

Release 3.0 is release 2.1 in a square outline: the same RTL, testbench, constraints and function, at the same 52% utilization after the clock tree, in a die of 192.24 um square with its own floorplan, pins, bumps and grid. It is built by ``make DERIVATIVE=square`` in ``build/square/`` and was closed with the core clock at 0.833 ns. The figures below come from the flow's own reports (slack at SS with estimated or extracted wires, hold at FF) and, where a line names it, from the sign-off command. The closing run is that of commit 708a9b9, and an earlier closing run of 3f411ae is recorded for what it showed. Power and drop figures rest on the fakeram macros' typical-only views and are estimates.

.. image:: images/release_3_0_final.png
   :width: 480
   :alt: Routed layout of release 3.0, reference macros in two tiers under the north band, accumulation pair at the south-east

Outline
-------

The floorplan stage sized the core from release 2.1's cell area after the tree (8,738 um2), the macros (9,452 um2) and the taps: 696 rows of 3,480 sites, a core of 187.92 um and a die of 192.24 um square, 52.1% expected after the tree. The outline was fixed before the first placement and not changed afterwards. The closing layout stands at 51.9% after the tree and routed.

Arrangements compared
---------------------

A row of four facing pairs is 181.76 um wide and leaves 6.16 um of the core, so either a macro stands 6 um from an edge or the write-back fences have no room at the row's ends. It was not run. The two-tier arrangements were placed with the same flow (``TIER_GAP`` 0 and 8, each in a layout folder of its own):

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Worst slack at placement
     - Gcell edges over capacity at placement
     - Wire at placement
   * - Tiers abutting, every far driver fed
     - -72.2 ps
     - 38
     -
   * - Tiers 8 um apart, every far driver fed
     - -97.4 ps
     - 1
     -
   * - Tiers abutting, only the band's drivers fed
     - +2.6 ps
     - 7
     - 591.7 mm
   * - Tiers 8 um apart, only the band's drivers fed (taken)
     - +2.0 ps
     - 1
     - 587.0 mm

The first placements failed on the BIST compare of the banks whose backs face the 65 um between the groups (a1, a3, b0, b2, b3). Global placement put the compare's OR tree behind the macro, away from the soft-blocked channel, and the channel feed rule then sent its output to a buffer in the north band and back down the channel to the bank's data gate:

.. code-block:: text

   u_reference_store.u_bank_b0.u_macro/rd_out[25]        239.8 ps
   _083617_/Y (OR5x1)  at (126.1, 140.7)                 491.8
   _083622_/Y (AO21x1) at (147.5, 150.4)                 738.1
   channel_feed_2924272/Y (BUFx4) at (152.1, 175.5)      813.8
   u_reference_store.u_bank_b0.bist_fail/D               842.6   slack -72.2 ps

The derivative therefore feeds only nets whose driver stands in the band (``CHANNEL_FEEDS`` band), which took 553 feed buffers down to 73. The 8 um gap was taken because it opens the channels where the upper tier's read pins and the lower tier's address pins are, and its placement left one gcell edge over capacity against seven, with less wire.

First closing run
-----------------

Commit 3f411ae was cloned beside the locked limits with an empty build folder, and one ``make DERIVATIVE=square signoff`` ran there. The sign-off command gave SIGNOFF PASS for both square configurations (28 passed each), and 29 of the 31 own checks passed. Three targets were missed:

- The timing views failed the project's check at both grades. They read some ``wb_in`` ports up to 4.94 ps apart from flat timing (``wb_in[194]`` setup at SS), against 3 ps, with every arc within 1.73 ps. Global placement had left the first-stage write-back flops at the bottom of the fence, 77 to 87 um high, while their pins stand at 112 to 189 um, so up to 74 um of wire lay behind a pin, and a view lumps that wire into the pin's load.
- Power at the 1.2 GHz workload was 54.16 mW, against release 2.1's 53.8 mW. Split by instance against release 2.1, the write-back links drew 0.6 mW more. Their repeaters stand in the groups' channels as in release 2.1, which in two tiers are 110 um apart, and the middle piece took a BUFx5 on 397 links and an SDFHx2 at 130 of the pipe's flops. The clock tree drew 0.35 mW more (555 buffers in six levels, against 425 in five).
- Hold cells at port inputs were 1,583 against 1,533.

The closing layout of 708a9b9 takes two changes, each checked first on a layout of its own: each first-stage flop stands in the row of its pin (``INPUT_FLOPS_AT_PINS``), and each link is repeated at a third and two thirds of its length, in the open core between the groups (``LINK_REPEATERS`` thirds). A further attempt, which placed each whole link at its pins' height (``LINK_HEIGHTS`` pins), lost setup (+8.1 ps on the extracted wires before the last repair, against +19.2 ps) and read the ``wb_in`` views up to 5.83 ps apart, and was dropped.

Worst paths, stage by stage
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage (setup at SS / hold at FF)
     - First pass (cf9b547)
     - First closing run (3f411ae)
     - Closing run (708a9b9)
   * - Placement, ideal clocks, estimated wires
     - +5.9 ps
     - +5.9 ps
     - +5.9 ps
   * - After the tree, before repair
     - -47.1 / -71.2 ps
     - -56.8 / -78.0 ps
     - -44.5 / -74.0 ps
   * - After the tree and repair
     - +19.6 / +5.1 ps
     - +21.2 / +5.3 ps
     - +23.7 / +5.9 ps
   * - Global routes, after repair
     - +21.0 / +8.0 ps
     - +19.3 / +8.0 ps
     - +19.1 / +8.0 ps
   * - Extracted wires, before the last repair
     - +24.9 / +1.9 ps
     - +19.2 / +0.4 ps
     - +16.1 / +6.0 ps
   * - Sign-off at 833 ps
     -
     - +27.9 / +5.4 ps
     - +26.4 / +5.9 ps

At placement the worst paths were unit logic (``u_obmc_blender.count[3]`` +5.9 ps, ``u_interpolator.h_out[24]`` +6.1 ps, ``u_template_match.sum_second[2][11]`` +6.4 ps). After the tree of 3f411ae the worst were the accumulator's gather rows (``row_q[43]`` +21.2 ps) and ``axi_arvalid`` (+22.5 ps), and on its extracted wires ``u_window_fetch.product_low[4]`` (+19.2 ps), a multiplier path.

Congestion
----------

The final route has no gcell edge over capacity (``make check-congestion``). The map after the tree of 3f411ae shows the most demand along the gap between the tiers, where the upper tier's read words and the lower tier's requests cross, and in the accumulation channel:

.. image:: images/release_3_0_congestion.png
   :width: 420
   :alt: Routing demand of release 3.0 after the clock tree

The macros' leads
-----------------

On the first pass the tree stage's estimate of each macro's lead at FF ended 9.8 to 32.9 ps, and extraction read 28.9 to 66.1 ps, 5 to 35 ps more. The estimate is not within a few ps of the extracted leads, so the aim was corrected from the extracted leads instead. ``make lead-corrections`` wrote ``flow/square_leads.tsv`` from that pass's clock report: bank b1 stood at 32.7 ps and the template macro at 28.9 ps, so their aims went up by 2.3 and 6.1 ps, and the other ten, at 40.7 to 66.1 ps, kept the 35 ps aim. In 3f411ae every macro then stood at 38.6 ps or more and the macro inputs took one hold cell. The closing layout of 708a9b9, whose placement changed with the write-back stage, was not measured again before its tree, and there bank a3 stands at 32.9 ps:

.. code-block:: text

   u_accumulator.u_bank0.u_macro            lead 59.1 ps over 264 registers (53.1 ps over the earliest)
   u_accumulator.u_bank1.u_macro            lead 39.4 ps over 264 registers (38.0 ps over the earliest)
   u_obmc_blender.u_boundary_ram.u_macro    lead 43.4 ps over 73 registers (42.4 ps over the earliest)
   u_reference_store.u_bank_a0.u_macro      lead 44.9 ps over 74 registers (33.1 ps over the earliest)
   u_reference_store.u_bank_a1.u_macro      lead 43.2 ps over 74 registers (31.3 ps over the earliest)
   u_reference_store.u_bank_a2.u_macro      lead 38.1 ps over 74 registers (29.3 ps over the earliest)
   u_reference_store.u_bank_a3.u_macro      lead 32.9 ps over 74 registers (24.4 ps over the earliest)
   u_reference_store.u_bank_b0.u_macro      lead 43.5 ps over 74 registers (43.0 ps over the earliest)
   u_reference_store.u_bank_b1.u_macro      lead 42.9 ps over 74 registers (42.3 ps over the earliest)
   u_reference_store.u_bank_b2.u_macro      lead 48.0 ps over 74 registers (39.8 ps over the earliest)
   u_reference_store.u_bank_b3.u_macro      lead 44.8 ps over 74 registers (37.4 ps over the earliest)
   u_template_match.u_template_ram.u_macro  lead 48.5 ps over 73 registers (47.4 ps over the earliest)

The ``clk`` port registers lie -16.6 to +15.0 ps from the mean at FF and -17.1 to +25.9 ps at SS, inside the 30 ps bound. The macro pins' slew is 28.5 to 33.8 ps at SS.

Hold cells
----------

``make hold-account``:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.1 (425fd9c)
     - 3f411ae
     - Release 3.0 (708a9b9)
   * - Macro inputs
     - 291
     - 1
     - 75
   * - Port inputs
     - 1,533
     - 1,583
     - 1,554
   * - Flop to flop
     - 27
     - 49
     - 221
   * - Scan links and clock crossings
     - 69
     - 55
     - 47
   * - Total
     - 1,920
     - 1,688
     - 1,897

The macro inputs take 75 cells against the 159 aimed at, and the total stays under release 2.1's. The port inputs take 21 more than release 2.1's 1,533: ``axi_rdata`` took 243 against 160 in 3f411ae, about a third of them added on the global routes, where the hold of those ends read some 20 ps worse than on the extracted wires. The flop-to-flop class grew with the shorter link pieces, whose second-stage flops now need a hold cell. The miss at port inputs stands in ``signoff/pending``.

Timing views
------------

In the closing layout every ``wb_in`` port's view is within 3 ps of flat timing, and the largest difference over all modes is at ``pred_ready``: +3.25 ps of setup slack in ``capture`` at SS at both grades, the arc 2.83 ps faster in the view. The ``pred_ready`` pin stands beside the second fence, and its first cell, an INVx4 from setup repair, stands 37 um away at the fence's west side, a wire that the view lumps into the pin's load. In 3f411ae the same port was within 0.4 ps. The fault case of the check, a view with ``cmd_valid``'s capacitance tripled, no longer fails on this layout: the setup difference is 3.44 ps, of which the check credits 2.36 ps to the chip's driver, and the hold difference stays under 3 ps. On 3f411ae it read +4.13 ps of hold and on release 2.1 +11.97 ps. The check can thus pass a wrong capacitance at a pin with little wire behind it. Both stand in ``signoff/pending`` as misses, and the fault case is kept as it is.

Closing run
-----------

Commit 708a9b9 was cloned beside the locked limits with an empty build folder, and one ``make DERIVATIVE=square signoff`` ran there (19:25 to 20:31 UTC). 27 of the 31 own checks passed, and ``views_timing`` and ``views_load_fault`` failed at both grades, as above. The sign-off command gave SIGNOFF PASS for both configurations, 28 passed each:

.. code-block:: text

   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  slack        84 of 84 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       44 of 44 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS inter_pred_square_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed DEF and netlist have sha256 4f387a17b37e832c... and a5e2e2c503a29602....

Setup at SS is +26.4 ps at 833 ps and +95.9 ps at 909 ps in ``func``, ``capture`` and ``bist``, hold +5.9 ps at FF, +21.6 ps at SS and +13.9 ps at TT. The drop is 1.16% on VDD and 1.55% on VSS at 1.2 GHz (1.07% and 1.45% at 1.1 GHz), with 9 VSS bumps against 16 VDD. Power by class from sign-off's report:

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - 2.1, 1.1 GHz
     - 3.0, 1.1 GHz
     - 2.1, 1.2 GHz
     - 3.0, 1.2 GHz
   * - Clock network
     - 3.32
     - 3.70
     - 3.61
     - 4.03
   * - Sequential
     - 7.66
     - 7.85
     - 8.34
     - 8.55
   * - Combinational
     - 7.02
     - 6.64
     - 7.65
     - 7.24
   * - Macros, with the 22.4 mW allowance
     - 33.37
     - 33.39
     - 34.23
     - 34.24
   * - Total
     - 51.36
     - 51.58
     - 53.82
     - 54.06
   * - Leakage, contained above
     - 1.62
     - 1.63
     - 1.62
     - 1.63

The derivative draws 0.24 mW more than release 2.1 at 1.2 GHz, most of it in the clock network, whose tree has 590 buffers in six levels against 425 in five. Power by mode at stated activities (``make DERIVATIVE=square power-modes``, mW at TT without the allowance) is 42.4 and 46.1 in ``func``, 16.2 in ``shift``, 135.5 and 147.6 in ``capture`` at 0.5, and 35.4 and 38.5 in ``bist`` at 1.1 and 1.2 GHz, 0.4 to 1.0 mW over release 2.1 in each mode (:doc:`../doc/power_modes`).

Release 2.1 against release 3.0
-------------------------------

Release 2.1's figures come from its closing run of 425fd9c, release 3.0's from the closing run of 708a9b9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - Die
     - 236.52 x 157.68 um (1.5:1)
     - 192.24 x 192.24 um (1:1)
   * - Utilization after the tree
     - 51.8%
     - 51.9%
   * - Setup at SS, 833 / 909 ps
     - +35.3 / +105.2 ps
     - +26.4 / +95.9 ps
   * - Hold at FF
     - +6.5 ps
     - +5.9 ps
   * - Power at the workload, 1.2 / 1.1 GHz (estimate)
     - 53.8 / 51.4 mW
     - 54.1 / 51.6 mW
   * - Static drop at 1.2 GHz, VDD / VSS (estimate)
     - 1.15% / 1.13%
     - 1.16% / 1.55%
   * - Routed cells, SLVT share
     - 53,464, 9.8%
     - 53,583, 10.9%
   * - Hold cells (macro inputs, port inputs)
     - 1,920 (291, 1,533)
     - 1,897 (75, 1,554)
   * - Macro leads at FF
     - 28.9 to 52.7 ps
     - 32.9 to 59.1 ps
   * - ``clk`` port registers at SS
     - -16.0 to +27.4 ps
     - -17.1 to +25.9 ps
   * - ``clk`` insertion delay, mean at SS
     - 246.7 ps
     - 256.4 ps
   * - Routed wire
     - 517.6 mm
     - 514.9 mm
   * - Timing views against flat timing
     - within 1.98 ps
     - within 2.10 ps except ``pred_ready`` in ``capture`` (3.25 ps)
   * - Own checks
     - 28 of 28
     - 27 of 31

Release 2.1 from the head
-------------------------

Commit 708a9b9 was cloned with an empty build folder, and ``make final`` without the derivative's setting gave release 2.1's routed DEF and netlist byte for byte (6b053198d5ebb3ee... and f92a5ceb54d91869..., those of the closing run of 425fd9c). Every setting that the derivative added keeps release 2.1's value by default.

Not done or not checked
-----------------------

- Power at the 1.2 GHz workload, hold cells at port inputs, the ``pred_ready`` timing view and the view check's load fault miss their targets; each stands in ``signoff/pending`` with its cause. The clock tree's extra level, the main remaining share of the power above release 2.1, was not worked on.
- The lead corrections were measured on the first pass and not again on the closing placement, where bank a3 stands 2.1 ps short of the aim.
- The bump map gives VDD 16 bumps and VSS 9, since the square core holds seven lattice places on each axis. The rails are not balanced.
- An attempt at larger sink clusters and one at a lower hold margin in the tree stage were started, but their settings did not reach the tree stage (their tree-stage databases equal those of the same layout without them), so they are not counted.
- The ECO stage has not run on release 3.0's database.
