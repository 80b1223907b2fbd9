Power
=====

Release 2.0 clocked every SRAM macro and every wrapper's request registers at every cycle, busy or not. Release 2.1 gates those clocks. This page splits release 2.0's sign-off power into the groups that a gated clock can reach, measures how often each macro and register group does useful work in the sustained workload, derives the power that the gates should recover, and sets release 2.1's measured power beside it. The figures of release 2.0 are from its closing run (commit 17139a2) at the typical corner, with the workload's own activity, and the RTL line numbers are those of that commit. Figures marked (est.) rest on the fakeram macros' typical-only views, so they are estimates. A compiled SRAM that draws less at a deselected edge would save less than these figures.

You can repeat the tables of release 2.0 with ``make power-groups`` on a build of commit 17139a2. It reads the routed netlist and each grade's ``power/instances.tsv`` from the sign-off folder, runs the workload on the RTL at both periods with a load monitor beside the testbench, and prints the tables to ``build/power/report.txt``. Set ``POWER_NETLIST`` and ``POWER_SIGNOFF`` to take another build folder.

Power by class
--------------

The sign-off figures below come from the closing run of release 2.0, on the workload at 0.909 ns (1.1 GHz) and 0.833 ns (1.2 GHz). The macro class holds the views' own power and the specification's fixed allowance of 2.0 mW for each 256x64 and 64x256 macro and 1.2 mW for each 128x64 macro, which sign-off adds per instance. Leakage is contained in the other classes.

=========================================  ==========  ==========
Class (mW)                                 1.1         GHz
=========================================  ==========  ==========
Clock network (tree buffers and gates)     3.605       3.926
Sequential                                 9.173       9.991
Combinational                              6.993       7.623
Macros, views (est.)                       37.197      40.449
Macros, fixed allowance                    22.400      22.400
**Total**                                  **79.367**  **84.389**
Leakage, contained above                   1.640       1.640
Leakage of the twelve macros (est.)        1.547       1.547
=========================================  ==========  ==========

The standard cells draw 19.77 mW at 1.1 GHz and 21.54 mW at 1.2 GHz. The macro views charge 1.345 pJ at each clock edge, rising and falling, whatever ``ce_in`` is, so each macro's internal power is 3.233 mW at 1.2 GHz in every wrapper, busy or idle. The sum over the netlist's instances agrees with every sign-off class to within 2 uW.

Power by group
--------------

Each flop is traced through the clock tree to its root port and to the nearest clock gate. The groups are:

===============================================  =======  =========  =========
Group                                            Cells    1.1 GHz    1.2 GHz
===============================================  =======  =========  =========
Macros, views (est.)                             12       37.197     40.449
Request registers of the SRAM wrappers           1,422    2.019      2.203
Write-back link (``stage1``, ``stage2``)         1,024    2.664      2.907
Other registers on the ungated ``clk``           1,400    1.896      2.068
Registers behind the 71 clock gates              7,521    2.457      2.676
Registers on ``pclk``                            534      0.129      0.129
Registers on ``tck``                             127      0.008      0.008
Clock tree buffers                               484      3.395      3.698
Clock gates                                      71       0.209      0.227
Combinational and hold cells                     40,971   6.994      7.624
===============================================  =======  =========  =========

The request registers split by wrapper module as follows (flops, then mW at 1.2 GHz, for all instances of the module together):

==============================  =========  =========  ==========  ===========  ============  ==========
Module (instances)              ``ce_q``   ``we_q``   ``addr_q``  ``wd_q``     ``bist_q``    Total
==============================  =========  =========  ==========  ===========  ============  ==========
``sram_256x64`` (8)             8, 0.017   8, 0.011   64, 0.102   512, 0.883   104, 0.152    696, 1.165
``sram_64x256`` (2)             2, 0.003   2, 0.003   12, 0.017   512, 0.708   26, 0.038     554, 0.770
``sram_128x64`` (2)             2, 0.003   2, 0.003   14, 0.021   128, 0.203   26, 0.038     172, 0.268
==============================  =========  =========  ==========  ===========  ============  ==========

The ``bist_q`` copies hold still through the workload, so their power is the clock pin's alone: 1.456 uW a flop at 1.2 GHz and 1.334 uW at 1.1 GHz (median of the twelve copies). That figure is used below as the clock pin power of an idle request flop.

Macro activity
--------------

The load monitor counts, at every rising edge of ``clk`` over the whole workload (14,096 cycles at 0.833 ns, 14,084 at 0.909 ns), the cycles in which each wrapper's ``ce_q`` (the macro's ``ce_in``) is set, and the cycles in which its ``ce_d`` (the input of the ``ce`` register, after the BIST select) is set. The two shares are equal at both periods, because ``ce_q`` follows ``ce_d`` by one cycle and the workload runs no BIST. The share of ``u_bank_a0`` agrees with the duty of that ``ce_q`` in sign-off's simulation of the routed netlist (0.3614).

The saving of a gated macro clock is 2 x 1.345 pJ x f x (1 - share), since a gated macro sees no edge in an idle cycle.

=====================================  ==========  ==============  ==============
Wrapper                                ``ce`` set  Saved, 1.1 GHz  Saved, 1.2 GHz
=====================================  ==========  ==============  ==============
``u_reference_store.u_bank_a0``        36.1 %      1.889           2.061
``u_reference_store.u_bank_a1``        36.1 %      1.891           2.064
``u_reference_store.u_bank_a2``        36.1 %      1.891           2.064
``u_reference_store.u_bank_a3``        36.1 %      1.891           2.064
``u_reference_store.u_bank_b0``        37.5 %      1.849           2.018
``u_reference_store.u_bank_b1``        37.5 %      1.849           2.018
``u_reference_store.u_bank_b2``        37.5 %      1.849           2.018
``u_reference_store.u_bank_b3``        37.5 %      1.849           2.018
``u_accumulator.u_bank0``              6.1 %       2.777           3.030
``u_accumulator.u_bank1``              3.1 %       2.868           3.129
``u_obmc_blender.u_boundary_ram``      6.1 %       2.777           3.030
``u_template_match.u_template_ram``    4.1 %       2.838           3.096
**Twelve macros (est.)**                           **26.22**       **28.61**
=====================================  ==========  ==============  ==============

Request registers
-----------------

Gating ``we_q``, ``addr_q`` and ``wd_q`` with the selected request's ``ce`` removes their clock pin power in the cycles without a request. With 1,254 such flops at the idle-flop figure above, the saving is 1.34 mW at 1.1 GHz and 1.47 mW at 1.2 GHz. These registers also load changed values in idle cycles (for ``wd_q`` of the 256x64 wrappers, 16 % to 20 % of bits in an idle cycle), and those loads stop too. Taking each group's whole power times (1 - share) gives 1.41 mW and 1.54 mW, an upper bound. The ``ce_q`` register stays on the ungated clock, and ``bist_q`` has no enable in the RTL.

The 24 new gates cost about 0.1 mW together, judged from the 71 existing gates (3.2 uW each at 1.2 GHz), and a stronger gate at each macro costs somewhat more.

Estimated power after gating
----------------------------

================================  =========  =========
Figure (mW)                       1.1 GHz    1.2 GHz
================================  =========  =========
Release 2.0                       79.37      84.39
Macro clocks gated (est.)         -26.22     -28.61
Request registers gated           -1.34      -1.47
New clock gates (est.)            +0.1       +0.1
**After gating (est.)**           **51.9**   **54.4**
Standard cells after gating       18.5       20.2
================================  =========  =========

At 1.2 GHz this is inside the target of 74 mW and the aim of 70 mW, and the standard cells stay below release 2.0's 21.6 mW. The macro figures rest on the fakeram views.

Registers clocked without loading
---------------------------------

The monitor also counts, for every RTL register on the ungated ``clk``, the bits that change between consecutive rising edges, which are the bits whose D differed from Q at the edge. The load share is that count over the register's bits times the cycles. The table lists the groups of 32 flops or more and the 20 groups that draw the most, at 1.2 GHz, with the wrappers' request registers left out. "Enable" means that the RTL holds the register under a condition (an ``if`` without ``else``), which synthesis maps to a hold mux.

====================================  =====  ==========  =====  ======  ================================
Register                              Flops  Load share  mW     Enable  Assigned
====================================  =====  ==========  =====  ======  ================================
``u_writeback_pipe.stage2``           512    0.500       1.459  no      ``rtl/writeback_pipe.sv:16``
``u_writeback_pipe.stage1``           512    0.500       1.448  no      ``rtl/writeback_pipe.sv:15``
``u_sequencer.token_q``               201    0.037       0.294  no      ``rtl/sequencer.sv:650``
``u_memory_bist.fail_addr_q``         96     0.000       0.139  yes     ``rtl/memory_bist.sv:242``
``u_window_fetch.region_slot``        68     0.001       0.093  yes     ``rtl/window_fetch.sv:729``
``u_window_fetch.start_address``      36     0.002       0.051  yes     ``rtl/window_fetch.sv:490``
``u_memory_bist.address_pipe``        32     0.000       0.046  no      ``rtl/memory_bist.sv:229``
``u_template_match.choice_single``    26     0.049       0.039  no      ``rtl/template_match.sv:699``
``u_template_match.choice_group``     26     0.051       0.039  no      ``rtl/template_match.sv:698``
``u_template_match.best``             26     0.002       0.035  yes     ``rtl/template_match.sv:683``
``u_template_match.segment_row``      20     0.006       0.029  yes     ``rtl/template_match.sv:423``
``u_window_fetch.step_low``           18     0.033       0.026  yes     ``rtl/window_fetch.sv:580``
``u_window_fetch.product_high``       16     0.006       0.024  yes     ``rtl/window_fetch.sv:468``
``u_window_fetch.row_position``       16     0.028       0.024  yes     ``rtl/window_fetch.sv:568``
``u_sequencer.left_weight``           16     0.003       0.023  no      ``rtl/sequencer.sv:771``
``u_window_fetch.row_stride``         16     0.001       0.023  yes     ``rtl/window_fetch.sv:572``
``u_window_fetch.row``                16     0.012       0.022  yes     ``rtl/window_fetch.sv:454``
``u_window_fetch.column``             16     0.010       0.022  yes     ``rtl/window_fetch.sv:453``
``u_window_fetch.split_middle``       14     0.002       0.020  yes     ``rtl/window_fetch.sv:579``
``u_window_fetch.product_low``        13     0.034       0.020  yes     ``rtl/window_fetch.sv:471``
====================================  =====  ==========  =====  ======  ================================

The write-back link passes the loop filter's word at every cycle and has no valid bit, so its 1,024 flops stay ungated. Its load share of one half is that of the testbench's random words.

Of the groups with an enable, only ``fail_addr_q`` (96 flops), ``region_slot`` (68) and ``start_address`` (36) are large enough to be worth a gate of their own, and together they draw 0.28 mW at 1.2 GHz. The other enabled groups have fewer than 32 flops each.

Three large groups have no enable in the RTL. ``token_q`` is a token pipeline that shifts at every cycle and changes in 3.7 % of its bits. Gating it would need an enable taken from the valid bits of ``valid_q`` beside it, which is a change of function in the RTL for about 0.3 mW. ``address_pipe`` and the wrappers' ``bist_q`` copies (156 flops, 0.23 mW) carry the BIST request and hold still in functional operation, but they must follow every change of the request, so a gate would need an enable built from the request itself. ``choice_single`` and ``choice_group`` load at every cycle by design.

The other 294 groups on the ungated ``clk`` hold 728 flops, at most 13 in a group, and draw 1.10 mW together at 1.2 GHz, so none of them is worth a gate.

What was not measured
---------------------

The saving in the clock tree buffers that drive the newly gated flops and macros is left out, since the tree of release 2.1 is built afresh. The figures for the request registers take the clock pin power of an idle ``bist_q`` flop for every request flop, and clock pins differ by about 10 % with the leaf's slew. No part of this page has been checked against a routed release 2.1 layout.
