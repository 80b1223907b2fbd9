Verification
============

The prediction is checked bit for bit against a reference model, and the ports and registers against :doc:`interface`. The self-checking testbench ``tb/inter_pred_tb.sv`` is written from the specification, independently of the RTL. It drives the block from case sets that the model generates, and an AXI responder (``tb/axi_memory.sv``) serves the reference reads from a memory image and stops the run on any breach of the AXI read rules. The macro models in ``tb/models/`` serve the RTL and both netlists alike. They can hold cells at a fixed value, and the 256x64 model reports its pins to the testbench. The results of every run are kept in ``runs/`` and summarized in the README, not here.

Reference model
---------------

``model/inter_pred_model.py`` is written in Python and follows :doc:`datapath` bit for bit, from the padded reference reads through the windows, interpolation, template matching with its tie-break, blending and OBMC to the order of the output beats. ``model/make_cases.py`` writes the case sets, and gives the same bytes each time it runs. ``model/test_model.py`` runs the model's self-checks, prints each as it goes and ends with ``MODEL CHECKS PASSED`` or ``MODEL CHECKS FAILED``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Self-check
     - What it holds the model to
   * - ``filter_tables``
     - each phase of both tables sums to 64, and the mirrored phases match the datapath chapter
   * - ``hand_values``
     - values worked by hand for flat pictures, steps, the clip in interpolation, blends with negative weights, the boundary blend (top before left) and the output rounding
   * - ``tie_rule``
     - the tie-break on flat, line and grid patterns, against the other readings of the rule
   * - ``command_round_trip``
     - the command beats encode and decode each field, with reserved bits clear and out-of-range fields refused
   * - ``template_and_prediction_beats``
     - the order of template and prediction beats
   * - ``tile_layout``
     - the 24 accumulation words at two and four columns, each holding one strip, and the order of the banks
   * - ``window_mapping``
     - the window words cover the eight macros one to one, any four consecutive words lie in four macros, and no region leaves its words
   * - ``windows_against_direct``
     - the prediction read through the windows equals the one read straight from the picture, for each case set and for 40 random CUs with all options on
   * - ``tie_cases_differ``
     - each tie case gives a different prediction under the other readings of the rule
   * - ``committed_cases``
     - the committed case files rebuild to the same predictions from their beats alone
   * - ``cases_current``
     - the committed case files equal what the generator writes now

Case sets
---------

Each folder of ``tests/cases/`` holds one case set, and ``tests/cases/README.rst`` describes the five sets and how to regenerate them. No data from outside the project is used. Every ``.hex`` file holds one hexadecimal word a line, for ``$readmemh``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - File
     - Bits a line
     - Content
   * - ``apb.hex``
     - 44
     - APB writes in order, as ``{addr[11:0], data[31:0]}``, the last one setting ``CTRL.ENABLE``
   * - ``mem.hex``
     - 128
     - memory image, word i at byte address ``40'hA5_0000_0000 + 16*i``
   * - ``cmd.hex``
     - 128
     - command beats, three for each CU
   * - ``tpl.hex``
     - 64
     - template beats, 32 for each CU with ``tm_enable``
   * - ``pred.hex``
     - 40
     - expected prediction beats, 96 for each CU
   * - ``counts.hex``
     - 32
     - the number of CUs, template beats, APB writes and memory words, in that order

Testbench runs
--------------

The testbench has twelve runs, the most that sign-off allows, and each ends with ``BENCH PASS`` or ``BENCH FAIL``. Together they must finish within 40 seconds. The cases that need faulty macros therefore share one run, and the masks of its successive March tests pick one, several or none of the faulty macros.

A macro model holds cells at a fixed value when you give it four plusargs, each a comma-separated list with one entry a fault: ``+fault_macro`` names the instance, matched against whole segments of the model's path (``u_bank_a3``, ``u_bank1``, ``u_template_ram``), and ``+fault_addr``, ``+fault_bit`` and ``+fault_value`` give the word, the bit and the value that every read of that bit returns. Several faults may name one macro. Without the plusargs the models behave as the plain macros. The 256x64 model also copies its pins at each clock edge into the package ``fakeram_256x64_pins``, with a count of its own clock edges, from which the testbench counts accesses without reaching into the design. The monitor takes an access only when that count has moved since its last look, so a macro whose clock is gated is counted once at its own edge and not again in the idle cycles after it (design review P6).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it checks
   * - ``+test=workload``
     - Nine CUs with four hypotheses, template matching and both OBMC sides, without stalls. The first CU runs alone for ``cu_cycles``, and the other eight run back to back for ``stream_cycles`` while ``STATUS`` is polled. It gives the activity for power.
   * - ``+test=random +seed=1``
     - The ``random`` set (24 CUs of all kinds) with heavy stalls on all ports, long AXI latencies and each template sent before or after its command.
   * - ``+test=random +seed=2``
     - The same set with another pattern of stalls and order.
   * - ``+test=reset_core``
     - A 16-cycle core reset while a burst is half delivered, then a long one with APB and TAP accesses inside it. ``STATUS`` must end in ``apb_pslverr``, the other domains must answer, and a command and a template waiting from the first cycle after release must be taken. A third reset comes in test mode while a prediction beat waits for ``pred_ready``, and every handshake output must be low from the second edge at which ``rst_n`` is seen low.
   * - ``+test=reset_apb +enable_race +reset_apb_fill``
     - An APB reset in the access phase of a read while CUs run. The registers return to their reset values, ``cmd_ready`` stays low while ``CTRL.ENABLE`` is 0, the accepted CUs complete, and an access in the first cycle after release completes. Then, on two picture sets of different sizes and bases (``workload`` and ``edges``), 21 trials clear ``CTRL.ENABLE`` while a command's first beat arrives, from about two ``clk`` cycles before the write to three after it. ``STATUS`` is read from the next transfer on and polled to ``BUSY`` 0, the other set's configuration is written, and ``ENABLE`` is set again. No read may show ``BUSY`` 0 while a taken command is pending, that command must complete on the picture in force when it was taken with every burst inside it, and a command on the other set must then run. Last, four trials hold ``presetn`` low for 4 to 12 ``pclk`` cycles with three commands accepted and a window fill under way. ``CTRL`` and the configuration must read 0 after it, the accepted commands must complete on their picture with every burst inside it, and a new configuration must work.
   * - ``+test=reset_tap``
     - First ``trst_n`` is pulsed and released with ``tck`` stopped. TMS 0, 1, 1, 0, 0 from the first edge must reach Shift-IR and capture ``0001``. A second reset with BYPASS loaded must select IDCODE. Then BYPASS is loaded with Pause-IR in the middle of the shift, an Update-IR straight from Capture-IR must select IDCODE, IDCODE is read in two halves around Pause-DR, and an Update-DR straight from Capture-DR must leave ``BIST_CTRL`` as it was. Then, while CUs run, come a TAP reset in the middle of a BYPASS shift and another during a BIST run. IDCODE is selected after each, the BIST run is aborted, ``BIST_CTRL`` is clear, and the CUs go on. Last, with a mask and ``BYPASS`` loaded, ``trst_n`` is asserted with ``tck`` running and released in the time step of a falling edge of ``tck``. A data scan without an instruction must then read ``IDCODE``, ``BIST_STATUS`` and ``BIST_CTRL`` must read 0, and a new ``BIST_CTRL`` value must read back.
   * - ``+test=bist``
     - The March test on all twelve macros through the TAP. ``BIST_CTRL`` captures its own value, ``BUSY`` is seen, ``DONE`` does not come before 5,120 cycles, ``PASS`` is set with no ``FAIL`` bit, ``BIST_ADDR`` reads 0 and clearing ``RUN`` clears ``DONE``. The first request comes while a CU is still fetching its windows, and the run must wait for it; a second request comes behind the next CU. A third request waits behind a CU whose prediction is held back, and clearing ``RUN`` there must leave ``DONE`` and ``BUSY`` at 0 and the CU intact. With the core idle, a whole run is timed by ``tpl_ready``, and the next run is aborted by ``trst_n`` six cycles before that end. Then ``RUN`` is written as 1 and ``tck`` is stopped low just after its falling edge in Update-DR, for the time of two March tests while ``clk`` runs. The March test must run while ``tck`` is stopped, and the first ``BIST_STATUS`` read after ``tck`` resumes must show ``DONE`` and ``PASS``, or the run fails with ``RUN did not load at the falling edge``. The remaining CUs of the ``obmc_far`` set follow.
   * - ``+test=bist_faults`` with ``+fault_macro=u_bank_a3,u_bank_b1,u_bank1,u_boundary_ram``, ``+fault_addr=200,255,63,100``, ``+fault_bit=5,63,255,0``, ``+fault_value=0,1,0,0``
     - March tests through the TAP with four faulty macros (3, 5, 9 and 11), between CUs of the ``obmc_far`` set. In each, ``PASS`` and ``FAIL`` must read 0 until ``DONE``, and then ``FAIL`` must name exactly the failing tested macros and ``BIST_ADDR`` give each one's faulty address. The masks test macro 3 alone of the four, then none of them (``PASS`` set). Then ``MASK`` is loaded with ``RUN`` kept at 1, about 400 cycles into the March test and before either fault is reached, to test macro 3 instead of macro 5, and the result must follow the first mask. Next, ``RUN`` is cleared 1,500 cycles into a run, after every fault has been found: ``tpl_ready`` must rise within four ``clk`` cycles, every field must read 0 and a CU must run. Next, the core is reset 1,500 cycles into a run: every field must read 0, a CU must run with ``RUN`` kept at 1, and ``DONE`` must still be 0 past the end of the aborted run. Last, ``RUN`` is cleared and set again with every macro tested, ``BIST_ADDR`` is read as 0 while the run goes on, and the result names all four faulty macros.
   * - ``+test=obmc_far +bist_reset_capture``
     - First, with the core idle, nine passing March runs each followed by a ``BIST_STATUS`` scan, with ``rst_n`` falling from one ``tck`` period before the edge that enters Select-DR to 1.5 periods after it and held for 7 to 11 ``clk`` cycles. A capture that shows ``DONE`` 1 must show ``PASS`` 1 and no ``FAIL`` bit, one that shows ``DONE`` 0 must show no result, and the next capture and ``BIST_ADDR`` must read 0. Then the ``obmc_far`` set, with neighbor vectors 10 to 60 samples from the CU's own, and left-boundary sums on and just below a rounding step.
   * - ``+test=tm_ties``
     - The ``tm_ties`` set, whose tied templates give a different prediction under any other tie-break, and whose flat templates make every bit of every template lane decide the match.
   * - ``+test=edges``
     - The ``edges`` set, with CUs at the corners and edges of the picture and vectors beyond each edge.
   * - ``+test=apb``
     - Reset values, each read-write register with ones and a pattern, ignored address bits, ``apb_pslverr`` on unlisted addresses, read-only registers and configuration writes while enabled, ``STATUS.BUSY`` during a CU, ``STATUS.AXI_ERROR`` after a SLVERR response and its clearing by a core reset.

These checks run in each cycle of the runs:

- each prediction beat equals the model's, and no beat is lost, repeated or changed before ``pred_ready``
- ``wb_out`` equals ``wb_in`` of two ``clk`` edges earlier
- no handshake output is high at a ``clk`` edge from the fourth at which ``rst_n`` is seen low to the fourth at which it is seen high again, or in test mode from the second at which it is seen low
- ``apb_pready`` is low over the same ``pclk`` edges of an APB reset, and high in any access phase outside one
- ``tap_tdo`` changes only at a rising edge of ``tck`` and is low outside Shift-IR and Shift-DR
- ``cmd_ready`` is low during a BIST run and while ``CTRL.ENABLE`` is 0
- AXI requests and responses keep to the read channel's rules
- in the runs without a BIST run or a core reset in mid-traffic (``workload``, ``random``, ``reset_apb`` with its two chained scenarios, the CUs of ``obmc_far``, ``tm_ties``, ``edges`` and ``apb``), the reference macros' pins obey two bounds. Each window row gets exactly as many word writes in one fill as its region's pitch (8 for luma, 4 or 2 for chroma and the neighbor areas, 7 for the luma top area), and no write falls outside a region. Each window is read by each CU that uses it at most as often as its pass, its refinement and its neighbor area need: 92 + 44 reads a pass at four columns, 36 a refinement (see :doc:`specification`), and 44, 23, 20 and 22 for the luma top, luma left, chroma top and chroma left areas. These counts are taken from the models of macros 0 to 7, so the bounds hold the netlists too.
- the run stops with ``BENCH FAIL`` after 20,000 cycles without a transfer or after 100,000 cycles in all

Figures
-------

Sign-off reads lines of the form ``FIGURE name value``. The workload run prints three:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Figure
     - Meaning
   * - ``cu_cycles``
     - cycles of the first CU from the last read beat of its window fill to its last prediction beat, which counts the CU from resident windows
   * - ``columns``
     - the interpolator's column count, read from ``BUILD[7:0]``
   * - ``stream_cycles``
     - the mean interval between the last prediction beats of back-to-back CUs whose windows are fetched over AXI

The goal ``cu_cycles_times_columns`` (``bench_cu_cycles * bench_columns``) must not exceed 3200 at either grade. ``stream_cycles`` is reported against the 849 cycles of 8K60 at 1.1 GHz (926 at 1.2 GHz) and is not held to it.

The workload run gives ``cu_cycles`` 671, ``columns`` 4 and ``stream_cycles`` 1,409. Release 1.3's sign-off gave these figures for its patched RTL and testbench, which release 2.0's sources now are, and for release 1.2's sources alike. You can make them with:

.. code-block:: sh

   signoff run signoff/inter_pred.toml -j 2 --only lock,design,bench --out build/bench_work/v2

Mutants, coverage and netlists
------------------------------

Mutants are drawn from the first landing whose testbench passes. The runs must catch 26 of 30 mutants over all modules and 14 of 20 in control logic, and a survivor is answered with a better test. Coverage is required from RTL freeze on, when all runs together must reach 90% of the RTL's lines and branches. An exclusion states its reason. Sign-off also runs every testbench run on the synthesized and the routed netlist, from three random start states and from all ones.

Both sign-off configurations, ``signoff/inter_pred.toml`` at 1.1 GHz and ``signoff/inter_pred_1200.toml`` at 1.2 GHz, run the same testbench on the same RTL, synthesized netlist and routed netlist, and the simulations do not depend on the grade. The two differ in timing and in what follows from the clock, such as power and drop.

Continuous integration runs the design and testbench checks of sign-off on each landing, with mutants once they apply and coverage from RTL freeze. It also runs the TAP's own testbench (``make tap-sim``), the flow through global placement, the equivalence check of that netlist against the RTL and the early sign-off checks of the placed design.

Project scripts
---------------

The project's own scripts cover the targets that sign-off does not measure, and the gate-level test simulations. Each must be seen to fail once on a bad input, and a script that cannot run, or finds a report section missing, fails.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Script
     - Check
     - Runs on
   * - SLVT share
     - SLVT cells are at most 35% of all cells
     - synthesized and routed netlists
   * - Floorplan
     - the frozen outline, utilization, keep-outs, pin sides, macro orientation, the reference banks' registers in their channels, write-back fences, scan chains and routing layers against the specification, with utilization after the clock tree at or under 52.5%
     - placed design in continuous integration, the layout after the clock tree and the routed layout in ``make signoff``
   * - Congestion
     - no gcell edge over the global router's adjusted capacity anywhere on the die (design review R8)
     - global route of the routed layout
   * - Hand-off views
     - the Liberty views of each grade time every port within 3 ps of flat timing of the routed netlist with its parasitics and that grade's constraints, in every mode at SS and FF; the LEF's pins match the DEF's and equal release 1.3's, and its supply pins lie on the M9 straps; the SCANDEF's chains are those that a shift of the routed netlist passes through
     - views written from the routed layout in ``make signoff``, the timing views once for each grade
   * - Pin order
     - on each edge every signal pin is on the same layer and in the same order as in release 1.3's pin file, which holds release 2.1's pins; pins of two layers closer than a track of the coarser layer may come in either order
     - the square derivative's pin file in continuous integration, the hand-off LEF of either layout in ``make signoff``
   * - Skew at the port registers
     - every register behind a port's logic is clocked within 30 ps of its clock's mean arrival, with the insertion delay, the macros' lead and the clock pins' slew reported, at SS and at FF; a register that the falling edge clocks, such as the TAP's 17 update flops, counts from that edge (design review S2)
     - routed layout with extracted parasitics
   * - Bump points
     - the committed drop-analysis feed points are those of the frozen floorplan, and no two bumps of either rail stand closer than 50 um
     - floorplan
   * - BIST selects
     - in ``func`` and ``bist``, none of the 96 BIST select copies (``bist_q``'s select bit and the copies for the request and each 16 bits of write data in the twelve wrappers) launches a timed path, and all 96 are found
     - synthesized netlist in continuous integration, routed netlist in ``make signoff``
   * - Reset simulation
     - no handshake or status output is unknown after reset, with ``tck`` stopped, in a four-state simulation; then, with ``tck`` running, the TAP's 17 update flops keep their cleared values when ``trst_n`` is released at a falling edge of ``tck`` (design review E1)
     - synthesized netlist in continuous integration, routed netlist in ``make signoff``
   * - TAP testbench
     - the 17 update flops load at the falling edge in Update-IR and Update-DR, and keep their cleared values around a release of ``trst_n`` at a falling edge
     - RTL in continuous integration
   * - Scan shift
     - a pattern shifted through each of the 16 chains comes out unchanged and after the right number of shifts
     - stitched netlist with the stitch stage's chain record in continuous integration, routed netlist with the clock tree stage's record in ``make signoff``
   * - BIST
     - the March test run through the TAP passes on all twelve macros, with IDCODE, BYPASS, the run length and the result registers checked
     - stitched netlist in continuous integration, routed netlist in ``make signoff``

Each is seen to fail on a bad input: the floorplan check on a layout with one reference macro turned round, on one with a bank register moved out of its channel, and after the clock tree on a copy with a taller die and on one whose small buffers and delay cells are swapped for BUFx16f to go over 52.5% (``make check-floorplan-cts-fault``), the congestion check on a route of the layout without M6 and M7 and on an empty report, the view checks on a Liberty view with one arc removed, on one with a wrong pin capacitance, on a LEF with one pin moved, on a comparison of the LEF's pins with release 1.3's after one pin is moved by a track, and after ``axi_rdata[5]`` and ``axi_rdata[7]`` are swapped, the pin order check on a copy with those two pins swapped and on one with ``cmd_data[64]`` moved 0.48 um down past its neighbours, and on a SCANDEF with two flops swapped, the reset check on a netlist whose TDO register has lost its clear and on one whose ``RUN`` flop's data input is tied to 1 (both in ``make reset-sim``), the TAP testbench on a copy of ``tap_controller`` with the update moved back to the rising edge (in ``make tap-sim``), the shift simulation on a chain cut at flop 300 of chain 5, the BIST simulation on a copy of the 256x64 model with bit 17 of word 0x5a stuck at 1 in macro 6 alone (which must fail with that macro and address only), and the skew check at a bound of 5 ps. The bump check fails on a copy of the points with one point moved and on one with a VDD bump moved 35.4 um from its neighbours (``make check-bumps-fault``), and the select check on constraints that hold only ``bist_q``'s select bit, where 84 of the 96 copies launch a timed path (``make check-mode-selects``). The drop analysis itself found the stale points of the earlier outline on no strap.

The block is flat, with one level, so there is no hierarchy to time flat. Its own Liberty views are checked against flat timing of the block as above. Two ports are compared in a stated way: ``rst_n`` and ``scan_in[0]`` reach registers of another clock under ``set_max_delay -ignore_clock_latency``, whose latency a view's check arc holds, so their arcs alone are compared, and a recovery check from an unbuffered input can read up to the chip driver's delay into a lumped pin capacitance pessimistic in the view, which the check prints.

Gaps
----

Faults are injected only by holding single cells of the macro models at a fixed value on read, so coupling and address-decoder faults are not modelled, and macros 0 to 2, 4, 6 to 8 and 10 never fail in the testbench (macro 6 fails in the gate-level BIST simulation's fault case). The bounds on macro accesses are checked only in the runs without a BIST run or a core reset, because a March test and a refill after a reset break the tie between read phases and CUs. The ``trst_n`` abort at the end of a run in ``+test=bist`` reaches the abort of the last compares, but its results at the ports are the same as those of a run that completes and is cleared at once, so no check tells the two apart. The core resets around ``BIST_STATUS`` captures follow passing March runs only, so ``BIST_ADDR`` is checked there only as 0, and a failing run across a core reset is not tested. The testbench's RTL runs do not see a register left unknown after power-up, which only the four-state gate-level simulations and sign-off's gate-level runs from random starts can show. The workload's picture is 96x64 samples, and several of its CUs touch the border and need fewer read beats than a CU inside a large picture. Its ``stream_cycles`` is therefore lower than such a stream would give.

Besides the rising-edge ``tap_tdo``, the TAP differs from IEEE 1149.1 in the manufacturer field of ``IDCODE``, which is 0 and no JEDEC code (:doc:`interface`). Releases 1.0 to 1.2 also loaded the instruction register and ``BIST_CTRL`` at the rising edge that leaves Update-IR or Update-DR. That difference was found while the gate-level BIST testbench was written, and release 1.3 removed it.

In the testbench and the zero-delay gate-level simulations, a release of ``trst_n`` at a falling edge of ``tck`` only tests the order of events within one time step. The recovery margin itself rests on the multicycle path from ``trst_n`` and on sign-off timing.

TAP update at the falling edge
------------------------------

The instruction register, ``RUN`` and the mask load at the falling edge of ``tck``. Release 1.3 made this change as an ECO, with the RTL and testbench changes as patches on copies. From release 2.0 on they are in ``rtl/tap_controller.sv``, ``tb/inter_pred_tb.sv``, ``tests/bist/bist_tb.sv`` and ``tests/reset/reset_tb.sv``, and the testbenches expect ``IDCODE`` 0x20A7_0001 and count each ``BIST_CTRL`` update from its falling edge. ``tests/shift/shift_tb.sv`` holds ``trst_n`` low and reads no TAP register. Two runs of the sign-off testbench check the update edge at the ports: ``+test=bist`` with ``tck`` stopped in Update-DR, and ``+test=reset_tap`` with ``trst_n`` released at a falling edge (see `Testbench runs`_).

The TAP's own testbench, ``tests/tap/tap_tb.sv``, runs ``tap_controller`` alone and looks inside it, which the sign-off testbench may not. It stops ``tck`` after the falling edge in Update-IR and checks that the new instruction is in effect, stops it in Update-DR and checks ``RUN`` and the mask, and releases ``trst_n`` at a falling edge of ``tck`` and a few picoseconds either side, asserting at each falling edge that the 17 flops keep their cleared values until the next update. That assertion is the reason behind the multicycle path from ``trst_n`` to their clear pins in ``constraints/tap.sdc``. ``make tap-sim`` runs it on ``rtl/`` and expects ``TAP PASS``. It then runs it on a copy of ``rtl/tap_controller.sv`` under ``build/`` whose update is moved back to the rising edge, and fails unless the copy differs from the RTL and the testbench fails on it. Continuous integration runs ``make tap-sim``.

The reset simulation adds the same case on the netlists. After the check with ``tck`` stopped, it finds the 17 flops by name, loads them away from their cleared values through the TAP, asserts ``trst_n`` with ``tck`` running and releases it at a falling edge, and asserts that each flop keeps its cleared value and its cleared input. ``make reset-sim`` sees it fail on a copy of the netlist whose ``RUN`` flop's data input is tied to 1 (``run_q holds ... with D 1``), besides the copy whose TDO register has lost its clear.

The ECO stage (``flow/eco.tcl`` and the cone copy ``scripts/eco_cones.py``) stays in the flow for the next change, which starts from release 2.0's routed database (:doc:`specification`, Later changes). Release 2.0 has no ECO, so ``make signoff`` runs none of the ECO's checks. A later change brings its own sign-off configuration with a ``[frozen]`` table, and its own comparisons of the LEF pins and the scan definition with release 2.0's. ``make eco-equiv`` proves an ECO's routed netlist equal to its patched RTL in two proofs that chain, the patched RTL's synthesized netlist against the patched RTL and the routed netlist against that synthesized netlist, because a single proof from the RTL to a routed netlist that is mostly the earlier layout's ended undecided at release 1.3 (run record "Release 1.3"). Release 1.3's checks of ECO 1 stay at its commit fae26f1.

Clock gates of release 2.1
--------------------------

A gate held open changes no port value, and the sign-off testbench must not reach inside the design, so ``make gate-activity`` binds a monitor (``tests/gate_activity/gate_activity.sv``) beside the testbench. For each of the 28 new gates it counts the rising edges at the gate's output and the ``clk`` edges that need one, worked out from the design's own signals and never from the gate's enable pin: an access (``ce_q``) for a macro's gate, a new request (the request's ``ce`` after the BIST select) for a request gate, a push for ``region_slot``, the two setup states for ``start_address``, a clear with a fail flag set once the TAP's ``DONE`` is seen low or a new fail for the BIST's failing addresses, and the synchronized ``ENABLE`` high with no copy standing and no command held for the configuration copy. Counts must be equal and match cycle by cycle over the whole workload (14,000 cycles, every macro reached), a March run (12,000 cycles) and the BIST fault run, with ``scan_en`` low. ``make gate-activity-fault`` must see it fail on copies with the template RAM's macro gate, bank b2's request gate and the region gate held open, and on one whose request gate in accumulation bank 1 is enabled by ``ce_q`` (design review P1 and P5). Continuous integration runs both.

The change of the access monitor was compared on release 2.0's RTL and synthesized netlist before the RTL changed: ``make monitor-compare`` runs the locked and the changed testbench on the twelve sign-off runs and three fault cases and writes ``tests/monitor/comparison.txt``, in which every figure, access count and verdict is the same. On a copy of the 256x64 wrapper with its macro clock gated, the locked monitor fails (16 word writes in one fill, expected 8) and the changed one passes with the same counts, and ``make monitor-compare-fault`` sees the comparison fail when the locked monitor stands in for the changed one. That comparison applies to release 2.0's RTL, at commit 1378868.

Square derivative
-----------------

The square derivative (release 3.0) has release 2.1's RTL, testbench and constraints, so the testbench runs, mutants, coverage and gate-level simulations above hold for it, and continuous integration runs them once. Its layout is checked as follows. Continuous integration (``make ci``) adds five checks of the derivative:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - What it runs
   * - ``square_place``
     - ``make DERIVATIVE=square place``, the derivative's synthesis and placement in ``build/square/``, with the timing of ``func``, ``capture`` and ``bist`` at placement
   * - ``square_floorplan``
     - ``make DERIVATIVE=square check-floorplan``, the floorplan check of the placed derivative against its own settings: the frozen 192.24 um die at 1:1, the utilization, each lower bank under its upper bank and 8 um below it, the row 20 um under the north edge, the fences, halos, channels, pin sides, scan flops and routing layers
   * - ``square_floorplan_fault``
     - ``make DERIVATIVE=square check-floorplan-fault``, the same check on copies of the placed derivative with bank a0 turned round and with one of bank a0's registers moved out of its channel, each of which must fail
   * - ``pin_order``
     - ``make check-pin-order`` on ``signoff/square_pins.lef`` (die given as 192.24 x 192.24 um, since a pin file has no size)
   * - ``pin_order_fault``
     - ``make check-pin-order-fault`` on the same file, which must fail on ``axi_rdata[5]`` and ``axi_rdata[7]`` swapped on the north edge and on ``cmd_data[64]`` moved down past its neighbours on the west edge, each with its own message

``make DERIVATIVE=square signoff`` runs ``scripts/signoff.sh`` on the derivative's routed layout in ``build/square/layout``, with every check and fault case that it runs on release 2.1 (see `Project scripts`_). The checks take the derivative's own references:

- the floorplan check after the tree and after routing holds the layout to the 192.24 um die and to 52.5% after the tree
- the bump check writes the feed points from the derivative's floorplan and compares them with ``signoff/bumps_square.toml``, and the LEF check holds the LEF's supply pins to the same file
- ``views_pins`` compares the LEF's pins with ``signoff/square_pins.lef`` with ``--signal-only``, because the pin file has no supply pins (the LEF's VDD and VSS pins follow the bump map, which the LEF check covers)
- ``views_pins_fault`` and ``views_pins_swap_fault`` see that comparison fail on a LEF with ``wb_in[7]`` moved by a track and on one with ``axi_rdata[5]`` and ``axi_rdata[7]`` swapped
- ``pin_order`` and ``pin_order_fault`` run the pin order check and its two fault copies on the derivative's LEF, ``build/square/views/inter_pred.lef``
- the sign-off command runs with ``signoff/inter_pred_square.toml`` and ``signoff/inter_pred_square_1200.toml``. They include the locked limits of the derivative, which are release 2.1's with goals of 190 to 194 um on the die's width and height in place of its die-area goal, and ``signoff/bumps_square.toml`` for the drop analysis

Release 2.1's ``make signoff`` now also runs ``pin_order`` and ``pin_order_fault`` on its LEF, whose pins are release 1.3's, and ``views_pins_swap_fault``, which sees the comparison of that LEF with release 1.3's pins fail on the two swapped pins.

Mutant survivors
----------------

The mutant check of the testbench, made with the command below, caught 28 of 30 mutants over all modules and 18 of 20 in control logic on the RTL of releases 1.0 to 1.2, which was unchanged from commit 4a4ef9e on, so the draw was the same as then, when 26 and 17 were caught. The RTL of release 2.0 differs from it in ``tap_controller`` alone (the update edge and the ``IDCODE`` version). On it the check catches 28 of 30 mutants over all modules and 18 of 20 in control logic, and its four survivors are the four of the table below (closing run of release 2.0). Release 2.1's RTL adds the clock gates, the BIST select copies and the gated groups. Its draw keeps the same four survivors and no other (closing run of commit 425fd9c), and it sets aside by rule, without proof, 17 mutants over all modules and 96 in control that change only a RAM's idle pins, unused reads, the order of words or scan mode. A mutant that holds a gate open is of that kind at the ports, and the gate-activity simulation above is what catches it.

.. code-block:: sh

   signoff run signoff/inter_pred.toml -j 2 --only mutants --out build/bench_work/mutants

Three survivors of that commit are now caught. Sign-off names the first run that fails, and the run named second fails too:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
     - How
   * - ``u_memory_bist`` mask sampled at any time
     - ``+test=bist_faults``
     - ``MASK`` swaps two faulty macros with ``RUN`` kept at 1, so the run reports the macro of the new mask instead of the one sampled at the rise of ``RUN``
   * - ``u_template_match.reads_done`` stuck at 0
     - ``+test=obmc_far``, and every run with the access bounds
     - two reads over the 36 of a refinement, for example 197 reads of window 1 against a bound of 195
   * - ``u_window_fetch.write_last_beat[0]`` stuck at 1
     - ``+test=obmc_far``, and every run with the access bounds
     - the extra write of a row that starts half way into a beat lands in the next row, which gets 9 word writes instead of 8, or beyond the last region

The other four survivors are those of commit 4a4ef9e. Each was then applied by hand and every output compared, cycle by cycle, with the clean RTL over the runs of that time, and no new run or bound changes an output that they touch. The first and third add reads of the accumulation and boundary macros, which the access bounds do not count.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run fails
   * - ``u_accumulator.read_access`` stuck at 1
     - The tile register reloads every cycle, but the macro output holds until the next read of the bank, which brings the next tile when it is needed. No output changes.
   * - ``u_template_match.phase`` loaded every cycle
     - ``tm_cu`` and ``tm_hyp`` are held from ``tm_start`` to ``tm_done``, so the reload takes the same values. No output changes.
   * - ``u_sequencer.left_read`` parity term stuck at 1
     - The extra boundary read on an odd chroma row fetches the word of the even row before it and meets no write. No output changes.
   * - ``u_window_fetch.row_height_last`` bit 1 stuck at 1
     - Picture heights are multiples of 16, so height less one always has bit 1 set. No legal configuration changes.

Coverage
--------

Sign-off measures the line and branch coverage of the RTL over the twelve runs together, with every instance of a module counted as one. The figures below were made on the RTL of releases 1.0 to 1.2 with the command below. On the RTL of release 2.0 the closing run measured 100% of lines and 100% of branches, with the same exclusion.

.. code-block:: sh

   signoff run signoff/inter_pred.toml -j 2 --only coverage --out build/bench_work/coverage

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Figure
     - Required
   * - lines
     - 1,672 of 1,672
     - 100%
     - 90%
   * - branches
     - 721 of 721
     - 100%
     - 90%

Sign-off leaves out 31 points in constant functions and in code that the parameters switch off. The branch that records the first failing address of a macro in ``memory_bist`` (``if (new_fail[m])``, with the line below it) is reached by ``+test=bist_faults``, whose faulty macro models fail.

An exclusion is written as a ``[[coverage.exclude]]`` table in ``signoff/inter_pred.toml`` with its reason, and must match a point that is not reached. There is one:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Module
     - Code
     - Reason
   * - ``interpolator``
     - the lower clip of the vertical stage, ``scaled_y[i] < -18'sd32768``
     - With 10-bit samples the most negative vertical sum over every pair of luma or chroma phases scales to -16,880, about half of -32,768, so only the upper clip can act. The clip stays because the datapath defines ``clip16`` on both sides.
