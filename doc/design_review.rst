Design review
=============

The architecture plan, which is now the :doc:`specification`, was reviewed before any design work, by reviewers who had no part in it and were given only the requirements and the plan. Concrete cases were worked through it step by step, in ordinary operation, at limits, errors and mode changes, and against its budgets, and a fault was reported only where a failing case could be shown. Each fault was then fixed in the plan. A later review of the same kind found two more cases, numbered on as R13 and R14. The plan of the ECO that makes release 1.3 (TAP update at the falling edge) was reviewed in the same way by a reviewer with no part in it, given the requirements, the plan with the ECO's section, and release 1.2's TAP and BIST RTL, constraints and limits. It found E1 to E3, and each was fixed in the plan's ECO section. The plan of release 2.0 (the 1.2 GHz speed grade on a new base layout) was reviewed in the same way, given the requirements, the whole plan, and release 1.3's constraints, ECO patches, run records and limits. It found S1 to S4, and the plan was fixed as each row states. The plan of release 2.1 (the gated SRAM clocks and request registers) was reviewed the same way, given the requirements, the whole plan with its release 2.1 section, release 2.0's SRAM wrappers, BIST, testbench and macro models, the tree stage, the power-by-mode script and the kit's fakeram views. It found P1 to P5 and P7, and P6 was found in reading the testbench as the plan was written. The plan of release 3.0 (the square derivative of release 2.1) was reviewed the same way, given the requirements, the whole plan with its section on the derivative, release 2.1's floorplan, grid, tree and bump scripts, configurations, limits and records, the kit's macro LEFs and the sign-off command's notes. It found D1 to D3 against a plan that then put the derivative in a 180 um slot with spare cells. The status of each finding gives the last run of its cover, by commit. A finding stays open until that run or check has passed on the routed design. The figures of routed timing come from the whole sign-off run recorded in run record 04.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 26 18 6

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1. Five or six columns miss the scaled cycle budget
     - A CU is 16 luma and 8 chroma samples wide, so five columns still need four luma and two chroma strips a pass. A four-hypothesis CU then takes 723 cycles against 3200 / 5 = 640, and 620 against 533 at six columns.
     - high
     - ``COLUMNS`` is 2 or 4. The cycle formula rounds the strip counts up, and the specification gives the budget for each column count.
     - ``+test=workload`` (``FIGURE cu_cycles`` and ``FIGURE columns``), held by the goal ``cu_cycles_times_columns``
     - met: 671 cycles x 4 columns = 2,684 (bench at 086b7e9)
   * - R2. Accumulation writes lose lanes
     - The accumulation macros have no write mask. With a word holding a 16-sample row, strip 1 rewrites the word that strip 0 wrote 23 cycles earlier from the old bank, and hypothesis 1 is lost in columns 0 to 11. A read-modify-write instead costs about 96 cycles a pass.
     - high
     - A word is a tile of one strip (4x4 at four columns, 2 wide and 8 high at two), gathered over its rows, read once and written once a pass.
     - ``+test=workload`` and ``+test=random``, each sample of four-hypothesis CUs compared with the model, and the workload's cycle figure
     - bench passes at 086b7e9
   * - R3. TDO on the falling edge cannot meet a half-period budget
     - With ``tck`` at 20 ns and an output delay of 10 ns against the rising capture edge, a TDO launched at the falling edge is due at the moment it is launched, at about -0.15 ns of slack in every mode.
     - high
     - ``tap_tdo`` is launched on the rising edge of ``tck`` with the whole half-period budget (5 ns in ``shift``). The chip's TAP linking retimes it, as :doc:`integration` states.
     - sign-off timing of ``tap_tdo`` in every mode, and ``+test=reset_tap`` and ``+test=bist``, which sample TDO at the next rising edge
     - met in the sign-off run of 086b7e9 (setup and hold in every mode at SS, TT and FF)
   * - R4. A synchronously reset TAP is not an IEEE 1149.1 TAP
     - At power-up with ``tck`` stopped and ``trst_n`` low, synchronously reset TAP flops keep random values, and so does the BIST request decoded from them. After release a two-stage synchronizer swallows the first two TMS edges, so 0, 1, 1, 0, 0 ends in Run-Test/Idle instead of Shift-IR.
     - high
     - The TAP state, the instruction register and the BIST request bits are DFFASRHQNx1 cleared by ``trst_n``, not scanned, with recovery and removal timed against ``tck``. ``trst_n`` is held low in ``shift`` and ``capture``.
     - ``+test=reset_tap``, whose first step releases ``trst_n`` with ``tck`` stopped and reads IDCODE from the first edges, the four-state reset simulation with ``tck`` stopped, and sign-off recovery and removal of ``trst_n``
     - met: bench passes, the four-state reset simulation of the routed netlist passes with ``tck`` stopped, and recovery and removal pass in the sign-off run of 086b7e9
   * - R5. Core reset in mid-burst, and handshakes in the cycle that reset falls
     - With 27 read beats outstanding when ``rst_n`` falls, the first read after release on the same ID receives the old beats and an early RLAST, and every later burst is misframed. Synchronously reset ready and valid outputs also stay high at the first edge after ``rst_n`` falls, so a transfer completes into logic in reset.
     - high
     - ``rst_n`` is the ARESETn of the AXI port, and the chip resets the fabric's port with it. The handshake outputs are closed around a core reset, from the third edge at which ``rst_n`` is seen low since R13.
     - ``+test=reset_core``, with the AXI responder reset alongside, handshake outputs low from the third edge, no transfer from the fourth, and a fetch in the first cycle after release
     - bench passes at 086b7e9
   * - R6. Clearing the write-back in a core reset loses the loop filter's data
     - The loop filter is not reset and sends a word every cycle with no retry. Clearing both stages during a 16-cycle ``rst_n`` replaces 19 words of a reconstructed picture with zeros.
     - high
     - The write-back stages have no reset and pass data through a core reset.
     - the feed-through check (``wb_out`` equals ``wb_in`` of two cycles earlier) in each cycle of all runs, through the resets of ``+test=reset_core``, ``+test=reset_apb`` and ``+test=reset_tap``
     - bench passes at 086b7e9
   * - R7. OBMC neighbor areas are in no window
     - A top neighbor's vector of (+40, 0) needs luma columns 37 to 59, which no window holds. Fetching them in mid-CU puts AXI latency inside the 800 cycles.
     - high
     - Each window also holds one neighbor-vector area in its spare words, loaded with the window.
     - ``+test=obmc_far``
     - bench passes at 086b7e9
   * - R8. The write-back bus does not fit on M6 over the macro row
     - The 42 um row has 656 M6 tracks. The straps feeding the macros' grid take about 100 and the router's layer adjustment a quarter of the rest, which leaves about 420 for 512 bits, and the overflow would spill into the read buses under the row.
     - medium
     - The row stands 20 um below the north edge, and the bus also uses that band's M4 and M6. The ``wb_in`` and ``wb_out`` pins spread over the 62 um beside the row and the band.
     - global route overflow in the north band (layout run), with its congestion map in the run record
     - met: no gcell edge over the global router's adjusted capacity on the whole die in the closing run of a1ee5b9 (run record "Global route without overflow, and the output ports' buffers"). At 086b7e9 22 edges were over, and at c8e2fde one, at the pin edge of bank a2. The last causes were the bus's lower half bunched at the row's bottom edge and the window fill's wires crossing the macros to the channels. Seven links to the micron now run over the row and the rest below it and over the band, each bank's data gates stand beside its registers, and each channel is fed from the band above it
   * - R9. The unbuffered write-back link breaks the slew limit
     - An SDFHx1 driving the 200 um link (about 36 fF) gives more than 500 ps of slew on all 512 bits against the 320 ps limit, and repair cannot place buffers over the macros.
     - medium
     - Each bit is driven by an INVx4 in the fence and repeated by a BUFx4 in the channels of pairs a2/a3 and b0/b1, at its own height.
     - sign-off electrical check of the write-back nets
     - met: electrical passes in the closing run of a1ee5b9 (worst slew 275 ps at SS on the whole die). An unbuffered link from an INVx4 reached 460 ps of slew at SS, so the repeaters stay
   * - R10. Hold at the macro inputs costs thousands of unbudgeted buffers
     - The macros need 50 ps of hold at every corner, about 20 ps more than a flop's clock to output at FF. Fixing 1,266 macro inputs with delay cells takes 2,500 to 6,300 cells, and scan hold about 2,000 more, none of them in the size estimate.
     - medium
     - The macros' clock pins are clocked about 50 ps ahead of their own input registers at SS (30 ps until release 1.1), because the derates on both clock branches and the macros' typical-only derate took about half of a 30 ps lead out of the hold check. The size estimate carries a line for hold and clock buffers, and the core is sized from the area after the clock tree.
     - sign-off hold slack at FF in every mode, and the hold-buffer account in the run record
     - met: hold passes at FF in every mode in the closing run of 2a2d80c (+7.0 ps), with 1,456 hold cells (117 um2, HB delay cells), 159 of them at macro inputs, against 4,823 (316 um2, 1,006 at macro inputs) at a1ee5b9, counted by class with ``make hold-account`` (run record "Hold and scan recovery")
   * - R11. The 8K60 margin ignored window fill
     - A stream of four-hypothesis CUs needs several hundred AXI beats of fill a CU through the same single-port macros, while interpolation and matching keep both groups busy in passes 0 to 2. The 6% margin at 849 cycles does not hold without a fill schedule.
     - medium
     - Matching reads each search row once (about 36 reads a hypothesis), the specification gives the fill order, and the 800 cycles stay counted from resident windows.
     - ``+test=workload`` (``FIGURE stream_cycles``), reported against 849, and ``make stream-account``, which sorts each cycle of the stream into its cause
     - missed: 1,409 cycles a CU against 849 (bench at 086b7e9), a figure that the specification reports and the block is not held to. ``make stream-account`` at 146cc56 gives the same 1,409 and finds that only 22% of the fill overlaps the CU before, because no window is free until cycle 247 and the store's one write a cycle paces the rest (Fill of a CU stream in :doc:`specification`). The block's own target, 800 cycles from resident windows, is met
   * - R12. Two boundary-macro reads in one cycle at the corner
     - In the last pass, luma rows 0 to 3 of strip 0 need a top and a left neighbor word from the single-port boundary macro in the same cycle, and so do the chroma corners.
     - low
     - The corner's top words are read into a register during the first strip's row refill.
     - ``+test=workload``, ``+test=random`` and ``+test=obmc_far``, corner samples of CUs with both boundaries compared with the model
     - bench passes at 086b7e9
   * - R13. Reset timing at the handshake outputs
     - ``rst_n`` is timed as an input arriving 455 ps into the cycle. Gating ``cmd_ready`` through the asynchronous clear of the reset synchronizer leaves about 67 ps of the 909 - 360 - 27 = 522 ps for the path to the port, so ``cmd_ready`` can fall inside the sender's setup window while the command logic still runs. In ``capture`` the bypassed path from ``rst_n`` to ``axi_arvalid`` needs 455 + 500 + 27 = 982 ps.
     - high
     - ``rst_n`` and ``presetn`` are sampled by their clocks through three flops without an asynchronous clear. A copy of the second and third stages at each edge of the block closes the handshake outputs from the third edge at which the reset is seen low, the internal reset is asserted after the third, and a transfer taken at the first three edges is discarded (Resets in :doc:`interface`). No path runs from a reset port to an output. This replaces the asynchronous assertion of R5's fix.
     - ``+test=reset_core``, and sign-off timing of the handshake outputs in ``func`` and ``capture``
     - met: bench passes, and the handshake outputs meet timing in ``func`` and ``capture`` in the sign-off run of 086b7e9
   * - R14. Template matching ties
     - No rule said which offset wins when template SADs are equal, as they are on flat sky, black borders and periodic texture. Raster-first, centre-first and raster-last readings give different predictions, and random tests would not notice.
     - high
     - The tie-break is least SAD, then least ``|dx| + |dy|``, then raster order, stated in Template matching in :doc:`datapath` and followed by the reference model.
     - ``+test=tm_ties``, with cases that give a different prediction under each other reading
     - bench passes at 086b7e9
   * - E1. ``trst_n`` release has no recovery margin at the falling-edge flops
     - In ``func`` or ``bist`` at SS the locked budget puts the release of ``trst_n`` 10 ns after the mean rising arrival of ``tck``. The 17 re-clocked flops check recovery at the falling edge, 10 ns after the rise plus only the added inverter's delay, so the slack is about that delay less the port buffer, the wire, the recovery time and the 27 ps of setup uncertainty, which is negative. Taking the input delay against the falling edge moves the same zero margin to the rising-edge state and TDO flops.
     - high
     - The budget stays. ``set_multicycle_path -setup 2`` and ``-hold 1`` run from ``trst_n`` to the clear pins of the 17 flops, with the reason beside them, in the ECO's constraints (``eco/tap_update.sdc``) at release 1.3 and in ``constraints/tap.sdc`` from release 2.0 on. At the first falling edge after the release the state is still Test-Logic-Reset, so the flops' inputs equal their cleared values and a late release changes nothing.
     - sign-off ``slack`` and ``exceptions`` at both grades, ``+test=reset_tap``, which releases ``trst_n`` at a falling edge of ``tck``, the TAP testbench ``tests/tap/tap_tb.sv`` (``make tap-sim``), which asserts the values of the 17 flops, and the reset simulation of the routed netlist
     - at release 1.3: sign-off slack, exceptions and frozen pass on the ECO layout at fae26f1 (release 1.3's closing run), bench and TAP and reset simulations pass there; at release 2.0: sign-off slack and exceptions pass at both grades in release 2.0's closing run (commit 17139a2), with the bench on the RTL and the synthesized and routed netlists and the reset simulation of the routed netlist, and ``make tap-sim`` passes in CI with its fault seen to fail
   * - E2. The frozen table's exceptions named flops that nothing reports as changed
     - With the ports, pins, pin order, outline and placement kept, the 17 re-clocked flops neither move nor change cell, so no kept item reports them, and an ``except`` name that matches no change fails the ``frozen`` check. The added clock inverter was not listed at all.
     - medium
     - The clock tree is kept as well. The ``except`` list names only what the kept items report (the removed gates, the added clock inverter and the 17 flops' sinks in the clock tree), as the failure prints them, each with its reason.
     - sign-off ``frozen`` on ``signoff/inter_pred_eco.toml``
     - frozen passes at fae26f1 (release 1.3's closing run)
   * - E3. The ECO stage was to run synthesis itself
     - A layout script outside ``tools/`` holds OpenROAD commands only, so a ``flow/eco.tcl`` that synthesized the patched RTL would carry the synthesis tool's commands outside ``tools/``.
     - low
     - ``make eco-synth`` synthesizes the patched copy with the synthesis rule in ``tools/``, built like release 1.2's netlist from the record of its choices. ``scripts/eco_cones.py`` compares that netlist with release 1.2's routed netlist and writes the cones of the changed registers as a patch, and ``flow/eco.tcl``, which holds OpenROAD commands only, applies it to release 1.2's routed database, places, routes and writes the ECO layout.
     - reading ``flow/`` and ``tools/`` at release 1.3
     - read at 152f872; at fae26f1 no file of ``flow/``, ``eco/``, ``constraints/`` or ``scripts/`` names a tool of ``tools/`` (searched), and the ECO synthesizes only through the rule in ``tools/flow.mk``
   * - S1. Spare cells serve no function of the block
     - About 20 groups of ten spare cells, with a tie cell for each tied input, put a few hundred cells into the routed netlist that drive nothing. The requirements ask that every cell serve the function and ask for no metal-only ECO, and the ECO stage already makes a change by cone copy with every other cell fixed.
     - medium
     - Release 2.0 carries no spare cells. Later changes use the ECO stage.
     - nothing to run; :doc:`specification` (Later changes) and :doc:`integration` (Changes from release 1.3) state that the layout has no spare cells
     - taken: no file of ``flow/``, ``scripts/`` or ``constraints/`` adds a spare cell (searched at 3a28c7b), and both documents say so
   * - S2. The TAP's update flops leave the port-register skew bound in a fresh tree
     - Synthesis puts a clock inverter ahead of the 17 falling-edge flops, and a fresh ``tck`` tree hangs it below a leaf like any sink. At SS the falling edge passes the tree about 25 ps after the rising one and the inverter adds about 20 ps, so the flops stand near +42 ps from ``tck``'s mean, over the 30 ps bound of the port registers (``trst_n`` reaches them). ECO 1's second round measured +41.7 ps in that arrangement.
     - medium
     - The tree stage (``flow/cts.tcl``) makes the inverter an INVx4 (LVT) and takes its input from the net one level above its leaf, as ECO 1's third round did (+19.8 ps at SS).
     - ``make clock-report`` on the release 2.0 layout at SS and FF, with the 17 flops counted from the falling edge, in release 2.0's closing run
     - CLOCK PASS at SS and FF in release 2.0's closing run (commit 17139a2): the 17 flops at +2.4 to +4.5 ps from ``tck``'s mean at SS and -7.7 to -5.5 ps at FF, fed from ``clknet_2_0__f_tck``
   * - S3. A spare flop cannot join the scan chains, and a protected spare flop stops the tree
     - A metal-only change that uses a non-scan spare flop leaves a functional flop outside the 16 chains, and a spare flop protected with ``dont_touch`` stops the tree builder.
     - low
     - Falls with S1.
     - not applicable once S1 is taken
     - not applicable
   * - S4. ``IDCODE`` does not tell release 1.3 from release 2.0
     - A test program that chose the March clock by the block's ``IDCODE`` would run a release 1.3 block at 1.2 GHz, where its worst path stands near -30 ps.
     - low
     - None in the RTL. The version field marks the TAP and BIST function at the ports (1 for the update at the rising edge, 2 at the falling edge), which release 2.0 does not change, and a chip knows which layout it carries from its own revision. :doc:`specification` and :doc:`interface` state this meaning of the field, and :doc:`integration` says that the speed grade cannot be read through the TAP.
     - the testbench's ``IDCODE`` read (0x20A7_0001) on the RTL and the routed netlist in release 2.0's closing run
     - the bench's runs that read ``IDCODE`` pass on the RTL and on the synthesized and routed netlists in release 2.0's closing run (commit 17139a2, sign-off ``bench`` and ``gatesim`` at both grades)
   * - P1. Request registers behind a gate enabled by the registered ``ce`` load one access late
     - If ``we``, ``addr`` and the write data shared the macro's gate, enabled by ``ce_q``, they would miss the edge that takes the first request after an idle cycle, and the macro would run the previous request (a template write after idle would run as a read at the old address).
     - high
     - The request registers take a gate of their own, ``u_request_gate``, enabled by ``ce_d``, the selected request's enable after the BIST select. ``ce_q`` stays on the free clock. The BIST select is copied for the request and for each 16 bits of write data, which took the worst ``capture`` path at the first placement from -185.4 ps to +19.4 ps.
     - the bench on the RTL and the routed netlist at both grades, ``make bist-sim`` on the routed netlist, and ``make gate-activity-fault``, whose copy with a request gate enabled by ``ce_q`` fails the gate count and the BIST run
     - met in the closing run of 425fd9c: sign-off ``bench`` and ``gatesim`` pass at both grades, ``make bist-sim`` passes on the routed netlist, and ``make gate-activity-fault`` fails the copy with a request gate enabled by ``ce_q``
   * - P2. An ICGx1 cannot drive a macro's clock pin
     - The macro's ``clk`` pin is 25 fF. An ICGx1 gives about 190 ps of delay and 385 ps of slew into it at SS, beyond the 227 ps of clock slew that the fakeram view covers and the tree's 60 ps aim.
     - high
     - Each macro's gate is an ICGx8DC (``rtl/macro_clock_gate.sv``, LVT or SLVT in the layout), about 38 ps and 45 ps of slew into the pin at SS by the kit's tables, placed beside the macro's clock pin by the tree stage.
     - ``make clock-report`` at SS and FF, sign-off ``clocks`` and ``slack`` at both grades
     - met in the closing run of 425fd9c: the twelve macro clock pins at 28.2 to 34.6 ps of slew at SS, sign-off ``clocks`` and ``slack`` pass at both grades
   * - P3. Power by mode would show no macro saving
     - The power-by-mode script sets activity only at inputs and register outputs, and every clock pin then toggles twice a period, gated or not, so each mode would still carry about 40 mW in the macros.
     - medium
     - ``make power-modes`` sets each new gate's output to its mode's access rate, taken from the gate-activity runs, and marks the figures that rest on the macros' view as estimates.
     - ``make power-modes`` on release 2.1's routed layout at both grades, beside sign-off's ``power`` figure
     - run on release 2.1's layout at both grades with each gate at its mode's rate; totals by mode at both grades set beside sign-off's ``power`` figure in :doc:`power_modes`
   * - P4. The hold-cell aim cannot be met by this change
     - Release 2.0 has 2,092 hold cells, 1,473 at port inputs, which gating does not touch, and 556 at macro inputs. With every macro-input cell gone, 1,536 remain.
     - low
     - The aim is by class: macro inputs near release 1.2's 159, the other classes as in release 2.0.
     - ``make hold-account`` on release 2.1's layout
     - aim missed: 291 cells at macro inputs (release 2.0: 556) and 1,629 in the other classes (release 2.0: 1,536), 1,920 in all, in the closing run of 425fd9c
   * - P5. A gate held open is caught by nothing
     - A mutant that holds a request gate or another group's gate open changes no port and no macro edge count, and the sign-off bench must not look inside the design.
     - low
     - ``make gate-activity`` counts the edges behind every one of the 27 new gates in the workload, the March run and the BIST fault run, against the accesses and loads that need them, taken from the design's own signals. ``make gate-activity-fault`` sees it fail on copies with a macro gate, a request gate and the region gate held open, and with a request gate enabled by ``ce_q``.
     - ``make gate-activity`` and ``make gate-activity-fault`` in CI
     - passes in CI, and fails on each of its four fault copies
   * - P6. The testbench's access monitor counts an idle cycle behind a gate as an access
     - The window-access monitor read, at every falling edge of ``clk``, the pins that the 256x64 model publishes at its own edge, so behind a gate it counted the last access again at each idle cycle (16 word writes in one fill, expected 8).
     - high
     - The model counts its own clock edges, and the monitor takes an access only when that count has moved (commit 1378868). The two files are locked again from release 2.1's commit.
     - ``make monitor-compare`` on release 2.0's RTL and synthesized netlist, committed with the change (``tests/monitor/comparison.txt``), and ``make monitor-compare-fault``
     - taken at 1378868: the same figures, access counts and verdicts as the locked testbench in the twelve bench runs on the RTL and the netlist, the three fault cases failing alike, and the locked monitor failing behind gated macro clocks
   * - P7. A lead set at SS leaves the macros' input hold short at FF
     - The macro's view gives a 50 ps input hold at every corner, checked at FF, where a lead built from cell delays is about half its SS value. A lead of 50 ps at SS gives 25 to 30 ps at FF, which the input registers' clock-to-output does not make up.
     - medium
     - The tree stage aims each macro 35 ps ahead of its input registers at FF (``MACRO_CLOCK_LEAD_FAST``, derived in ``flow/backend.mk``), and a gate that falls short takes a feed buffer from further up the tree.
     - ``make clock-report`` (each macro's lead at SS and FF), ``make hold-account`` (macro inputs) and sign-off ``slack`` at FF
     - partly met in the closing run of 425fd9c: ten macros at 38.0 to 52.7 ps of lead at FF, banks a3 and b2 at 33.4 and 28.9 ps, 291 hold cells at macro inputs, sign-off ``slack`` passes at FF with +6.5 ps
   * - D1. A 180 um slot breaks the requirements' 52% utilization
     - Release 2.1 holds about 18,270 um2 of cells, taps and macros after the tree. At 52% that needs a core of 35,135 um2, 187.4 um square, and a die of 191.7 um with the 2.16 um margins, over a 180 um slot. Sized for that slot, the derivative would stand at about 59.5%.
     - high
     - The derivative keeps 52% after the tree, and its 1:1 outline is sized from release 2.1's area: a core of 187.92 um and a die of 192.24 um square, 52.1% expected after the tree (:doc:`specification`, Floorplan of the square derivative). Locked goals hold the die's width and height each between 190 and 194 um.
     - sign-off ``goals`` (``die_width_um`` and ``die_height_um``) at both grades, the floorplan check of the layout after the tree (the frozen 192.24 um die and utilization at or under 52.5%) in ``make DERIVATIVE=square signoff``, and the closing run of release 3.0 (runs/20_square_derivative.rst)
     - met in the closing run of 708a9b9: sign-off ``goals`` pass at both grades with a die of 192.24 x 192.24 um, and the floorplan check passes with 51.9% after the tree
   * - D2. Spare flops outside the chains break full scan
     - One spare flop per group, left out of the chains, is reported by the scan check as not a scan flop, or, as an SDFH, as having SE off ``scan_en`` and no chain. About 16 to 20 such flops fail the floorplan check after the tree and after routing, and spare gates with tied inputs serve no function (S1).
     - medium
     - The derivative carries no spare cells, like releases 2.0 and 2.1. A later change uses the ECO stage's cone copy.
     - the floorplan check's scan chains on the derivative's layout after the tree and after routing, the shift simulation of its routed netlist, and its cell count against release 2.1's, in the closing run of release 3.0 (runs/20_square_derivative.rst)
     - met in the closing run of 708a9b9: 12,082 scan flops and 28 exempt flops, 16 chains of 755 to 756 after the tree and routed, shift simulation of the routed netlist passing, 53,583 routed cells against release 2.1's 53,464, none of them a spare
   * - D3. The derivative's pins would be placed from, and compared with, release 1.3's pin file
     - The floorplan placed every signal pin at release 1.3's coordinates, which reach x = 236 um, outside a 192 um die, and ``make check-views-pins`` compared the LEF with the same file, so both would fail on the derivative.
     - low
     - The derivative's pins are its own, in ``signoff/square_pins.lef`` (``make square-pins``), which its floorplan places from and its LEF is compared with. ``make check-pin-order`` shows each edge's pin order equal to release 1.3's, which is release 2.1's. Release 2.1 keeps release 1.3's file.
     - ``make check-pin-order`` and ``make check-pin-order-fault`` on the pin file in CI; ``check-views-pins``, ``check-views-pins-fault``, ``check-views-pins-swap-fault``, ``check-pin-order`` and ``check-pin-order-fault`` on the derivative's LEF in ``make DERIVATIVE=square signoff``; the closing run of release 3.0 (runs/20_square_derivative.rst)
     - met in the closing run of 708a9b9: the LEF's signal pins equal the pin file, each edge's order equals release 1.3's, and the comparison and the order check fail on a moved pin and on two swapped pins; the order check of the pin file passes in CI

The review also corrected the time of the March test, which takes about 5,200 cycles on the 256-word macros, not 2,600. The ECO's review noted that ``MASK`` can be rewritten while ``RUN`` is 1, which is no fault, because ``memory_bist`` samples the mask at the rise of ``RUN``. The review of release 2.0 also checked, and found no fault in, a worst path near -30 ps at 833 ps on release 1.3's layout, a reference read keeping about 416 ps plus the macros' lead, the write-back link needing about 200 ps of its cycle, a drop of about 1.9% at the 1.2 GHz workload, and the same hold checks in the 1.1 GHz sign-off of the same layout. The review of release 3.0 found no fault in the bump lattice on the square core, which gives VSS fewer bumps than release 2.1 and about a third more current on each, with a drop scaled from release 2.1's 1.13% of about 1.5%, or in the read wire of the farthest reference macro, which grows from about 110 to about 134 um in two tiers and keeps positive slack at 833 ps by estimate.
