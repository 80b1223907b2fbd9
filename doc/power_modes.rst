Power by mode
=============

The power-by-mode analysis estimates the block's power in each test and functional mode at TT from stated activities. One router session a mode reads the routed database and its SPEF, the TT Liberty of the standard cells, the macros' typical views and the mode's constraints at the chosen grade. It sets the activity of every input and register output, holds the resets, ``test_mode`` and ``scan_en`` steady, gives the output of each clock gate its mode's access rate, and runs ``report_power``. Activities are in transitions a period of the mode's fastest clock, which is ``clk`` in every mode.

The figures are the block's own. They leave out the macro allowance of the requirements (22.4 mW at both grades), which the sign-off power check adds, and they use stated activities rather than the sustained workload's. Every macro figure rests on the kit's typical-only SRAM view and is an estimate. That view charges 1.345 pJ at every clock edge whatever ``ce_in`` is, so the power that a gate saves is the view's full edge energy. A compiled SRAM that draws less at a deselected edge would save less.

Running the analysis
--------------------

Run ``make power-modes``. It analyses ``build/layout`` at 1100 and 1200 MHz and writes one log a mode into ``power/1100/`` and ``power/1200/`` beside the layout. To analyse another layout without writing into it, set ``POWER_LAYOUT`` to its folder and ``POWER_MODES_DIR`` to the folder for the logs, for example::

   make power-modes POWER_LAYOUT=<layout folder> POWER_MODES_DIR=build/power/release_2_1

Each log states how the clock gates were set, lists the transitions a period that reach each macro's clock pin, and ends with the power by class and by macro. Five modes at one grade take about 18 s with three threads.

Gated clocks
------------

Without an activity at a gate's output, the analysis derives a gated clock from the gate's enable. At the stated register activity the enable is high about half the time, so every gated macro would be charged for about half its edges (0.53 of them in ``func``), whatever its accesses. The script therefore sets each gate's output (``GCLK``) to 2r transitions a period, high r/2 of the time, where r is the fraction of cycles in which the gate is open. The activity then passes through any clock buffers to the sinks.

=============  ==================================================================================
Mode           Access rate r of each gate
=============  ==================================================================================
``func``       The sustained workload's rate for the 27 gates of release 2.1, from ``flow/gate_rates.tsv``
``shift``      1 for every gate, because ``scan_en`` opens them all
``capture``    The registers' own activity (0.5, or 0.2 for low-toggle fill) for every gate, because the scan patterns set the enables
``bist``       The March run's rate for the 27 gates, from ``flow/gate_rates.tsv``
=============  ==================================================================================

``flow/gate_rates.tsv`` holds the edges that ``make gate-activity`` counts behind each gate, over 14,000 ``clk`` cycles of the workload and 12,000 of the March run. The 71 older gates of the datapath have no measured rate, and in ``func`` and ``bist`` they keep the rate derived from their enables. A layout that has none of the listed gates, such as release 2.0, is analysed with its macros and request registers ungated, and its logs say so. A layout that has only some of them stops the analysis with the names of those missing.

The rates of the macros' gates are these (the request gates have the same rates):

=====================================  ========  =========
Macros                                 ``func``  ``bist``
=====================================  ========  =========
Reference banks a0 to a3 (256x64)      0.364     0.453
Reference banks b0 to b3 (256x64)      0.377     0.433
Accumulation bank 0 (64x256)           0.062     0.107
Accumulation bank 1 (64x256)           0.031     0.107
Boundary predictions (128x64)          0.062     0.221
Templates (128x64)                     0.041     0.213
=====================================  ========  =========

In every gated macro the internal power fell by its rate. At 1.2 GHz in ``func`` each macro of release 2.0 draws 3.232 mW of internal power, and on release 2.1's candidate a b bank draws 1.222 mW (0.378 of it, at a rate of 0.377) and accumulation bank 1 draws 0.103 mW (0.032, at a rate of 0.031). The small excess is the internal power of the macros' address and data pins, which the gate does not reach.

Results
-------

The release 2.0 figures are from its routed layout. The release 2.1 rows marked candidate are from a layout built before closing, with the same RTL, gates and tree stage, and the totals on the closing layout of commit 425fd9c are in the table after them. Figures are in mW at TT. The macro, clock network, register and combinational columns are dynamic power, and the leakage column holds all the leakage, 1.55 mW of it in the macros. Macro figures are estimates.

At 1.1 GHz (0.909 ns):

======================  ===============  ========  ========  ==========  ==============  ========  ========
Mode                    Release          Macros    Clock     Registers   Combinational   Leakage   Total
======================  ===============  ========  ========  ==========  ==============  ========  ========
``func``                2.0              35.8      4.5       10.7        16.6            1.6       69.2
``func``                2.1 candidate    9.6       4.2       9.4         17.2            1.6       42.1
``shift``               2.0              3.3       0.7       2.7         7.6             1.6       15.9
``shift``               2.1 candidate    3.3       0.8       2.7         7.8             1.6       16.2
``capture`` at 0.5      2.0              36.8      5.4       24.4        83.2            1.6       151.3
``capture`` at 0.5      2.1 candidate    18.9      5.3       23.7        86.2            1.6       135.8
``capture`` at 0.2      2.0              36.0      4.0       12.7        33.3            1.6       87.6
``capture`` at 0.2      2.1 candidate    7.6       3.7       11.5        34.5            1.6       58.9
``bist``                2.0              36.8      4.4       9.8         6.3             1.6       58.9
``bist``                2.1 candidate    13.6      4.2       8.9         6.6             1.6       34.9
======================  ===============  ========  ========  ==========  ==============  ========  ========

At 1.2 GHz (0.833 ns):

======================  ===============  ========  ========  ==========  ==============  ========  ========
Mode                    Release          Macros    Clock     Registers   Combinational   Leakage   Total
======================  ===============  ========  ========  ==========  ==============  ========  ========
``func``                2.0              39.0      4.9       11.7        18.2            1.6       75.4
``func``                2.1 candidate    10.5      4.5       10.3        18.8            1.6       45.7
``shift``               2.0              3.3       0.7       2.7         7.6             1.6       15.9
``shift``               2.1 candidate    3.3       0.8       2.7         7.8             1.6       16.2
``capture`` at 0.5      2.0              40.1      5.9       26.6        90.8            1.6       165.0
``capture`` at 0.5      2.1 candidate    20.7      5.8       25.9        94.1            1.6       148.0
``capture`` at 0.2      2.0              39.3      4.4       13.9        36.3            1.6       95.5
``capture`` at 0.2      2.1 candidate    8.3       4.1       12.5        37.6            1.6       64.1
``bist``                2.0              40.1      4.8       10.7        6.9             1.6       64.1
``bist``                2.1 candidate    14.8      4.5       9.7         7.2             1.6       37.9
======================  ===============  ========  ========  ==========  ==============  ========  ========

Totals on the closing layout of commit 425fd9c (``make power-modes POWER_LAYOUT=<closing layout>``), in mW at TT without the allowance:

======================  ========  ========
Mode                    1.1 GHz   1.2 GHz
======================  ========  ========
``func``                41.8      45.5
``shift``               16.1      16.1
``capture`` at 0.5      134.5     146.6
``capture`` at 0.2      58.4      63.6
``bist``                35.0      38.0
======================  ========  ========

Totals on release 3.0's closing layout of commit 708a9b9 (``make DERIVATIVE=square power-modes``), against release 2.1's, in mW at TT without the allowance:

======================  ===========  ===========  ===========  ===========
Mode                    2.1, 1.1     3.0, 1.1     2.1, 1.2     3.0, 1.2
======================  ===========  ===========  ===========  ===========
``func``                41.8         42.4         45.5         46.1
``shift``               16.1         16.2         16.1         16.2
``capture`` at 0.5      134.5        135.5        146.6        147.6
``capture`` at 0.2      58.4         59.0         63.6         64.2
``bist``                35.0         35.4         38.0         38.5
======================  ===========  ===========  ===========  ===========

The square derivative draws 0.4 to 1.0 mW more in every mode, the extra clock buffers of its six-level tree toggling at every edge.

With the allowance of 22.4 mW, ``func`` at the stated activity of 0.1 comes to 67.9 mW at 1.2 GHz, against sign-off's 53.8 mW at the sustained workload's own activity, whose registers and logic toggle less.

``shift`` runs every clock at 100 MHz and is the same at both grades. In ``capture`` at 0.5 release 2.1 saves less than in ``func``, because the gates are taken open in half the cycles. The ``capture`` figures assume at-speed capture at every cycle, while a pattern captures for only a few cycles between shifts.

The macros by group, with their leakage (mW at 1.2 GHz, estimates):

=====================================  ========  ===============  ========  ===============
Macros                                 ``func``  ``func``         ``bist``  ``bist``
                                       2.0       2.1 candidate    2.0       2.1 candidate
=====================================  ========  ===============  ========  ===============
Reference banks a0 to a3               13.50     5.27             13.75     6.69
Reference banks b0 to b3               13.53     5.48             13.93     6.58
Accumulation bank 0                    3.38      0.36             3.49      0.61
Accumulation bank 1                    3.40      0.27             3.54      0.68
Boundary predictions                   3.39      0.35             3.50      0.93
Templates                              3.37      0.28             3.44      0.89
=====================================  ========  ===============  ========  ===============

Changes from the earlier figures
--------------------------------

The release 2.0 figures in ``func`` and ``bist`` are those of the integration notes. In ``shift`` and ``capture`` the 71 older gates now take the mode's rate instead of the rate derived from their enables, so release 2.0's ``shift`` rises from 15.2 to 15.9 mW, and ``capture`` moves from 163.6 to 165.0 mW at 0.5 and from 97.4 to 95.5 mW at 0.2 (1.2 GHz, without the allowance).
