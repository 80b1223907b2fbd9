Runs
====

Every run that decided something is listed here, failed ones too, with its record. Slack is at the SS corner (0.63 V, 100 C) with 5% derates and 27 ps of setup uncertainty, and hold at the FF corner. Before the clock tree the clocks are ideal and the wires are estimated from the placement. Behind the tree the clocks are propagated, and routed runs use extracted wires. Figures that rest on the fakeram macros' typical-only timing view are estimates. The sign-off command's own figures are kept in ``signoff.csv``, which ``make signoff`` writes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS func / capture / bist (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`01_trial_synthesis`
     - fbd0225
     - synthesis, COLUMNS 4 and 2
     - -20.8 / -77.4 / +25.3 (synthesis, unbuffered)
     - -10,300 (capture)
     - -20 (before repair)
     - not run
     - not run
     - 6,868 at four columns, 5,901 at two
   * - :doc:`02_first_placement`
     - 77b9774
     - placement
     - +9.2 / -245.8 / -142.9
     - -293,051 (capture)
     - not run
     - not run
     - not run
     - 6,842 before scan
   * - :doc:`02_first_placement`
     - 19b33ff
     - placement and global route estimate
     - +28.8 / +28.8 / +28.8
     - 0
     - not run
     - 0 (119% at the tightest gcell)
     - not run
     - 8,235 after scan swap and repair; 49% utilization
   * - :doc:`03_clock_tree_and_routing` A
     - 08184f7 and the back end of 2b705ab
     - detailed route; fill stopped
     - +23.6 after the tree (estimated)
     - 0
     - +5.0 (estimated)
     - 291 tracks, 174 at the WB2 fence edge
     - 0
     - 50.7% after the tree
   * - :doc:`03_clock_tree_and_routing` B
     - as A, write-back inverters fenced
     - GDS
     - +32.9 / -40.5 / +32.9
     - -40.5 (capture, scan_out[15])
     - -2.8 (shift, SS)
     - 128 tracks
     - 0
     - 3,626 hold buffers after the tree
   * - :doc:`03_clock_tree_and_routing` D
     - as B, chain ends, port buffers, outline from 8,891 um2
     - GDS
     - +26.6 / +26.6 / +26.6
     - 0
     - +0.7 (shift, SS)
     - 20 tracks in the band
     - 0
     - core 231.66 x 154.44 um
   * - :doc:`03_clock_tree_and_routing` E
     - as D, M5 to M7 reserve 15%
     - GDS
     - +23.3 / +23.3 / +23.3
     - 0
     - +6.5
     - 5 tracks in the band
     - 0
     - 8,738 um2 after the tree (sizes the frozen outline)
   * - :doc:`03_clock_tree_and_routing` F
     - 3bff91d
     - GDS
     - +29.7 / +29.7 / +29.7
     - 0
     - +2.4 (shift, SS)
     - 37 tracks in the band
     - 0
     - 52.3% after the tree
   * - :doc:`03_clock_tree_and_routing` H
     - d80649f
     - GDS
     - +28.4 / +28.4 / +28.4
     - 0
     - +6.7
     - 22 tracks, 1 in the band
     - 0
     - 8,751 um2 after the tree, 52.0%
   * - :doc:`04_rtl_freeze`
     - 086b7e9
     - whole sign-off from an empty build folder
     - +35.2 / +35.2 / +35.2
     - 0
     - +7.2 (FF, every mode)
     - 22 tracks, 1 in the band
     - 0 router violations, DRC pass
     - 8,857 um2 routed, 52.3%
   * - :doc:`05_closure`
     - c8e2fde
     - whole sign-off from a clean clone and an empty build folder
     - +33.4 / +33.4 / +33.4
     - 0
     - +6.9 (FF, every mode)
     - 1 gcell edge on the whole die (22 at 086b7e9)
     - 0 router violations, DRC pass
     - 8,633 um2 routed, 51.6%; 3,554 hold cells
   * - :doc:`06_release_1_0`
     - 80d1168 (release 1.0)
     - whole sign-off from a clean clone and an empty build folder, with the hand-off views
     - +33.4 / +33.4 / +33.4
     - 0
     - +6.9 (FF, every mode)
     - 1 gcell edge on the whole die
     - 0 router violations, DRC pass
     - 8,633 um2 routed, 51.6%; 3,554 hold cells
   * - :doc:`07_global_route_and_views`
     - 778d168
     - layout, own checks and views; stopped before the sign-off command ended
     - not read
     - not read
     - not read
     - 0 gcell edges
     - 0 router violations
     - views 3.46 ps off flat timing at FF
   * - :doc:`07_global_route_and_views`
     - a1ee5b9
     - whole sign-off from a clean clone and an empty build folder, with the hand-off views
     - +36.1 / +36.1 / +36.1
     - 0
     - +6.6 (FF, every mode)
     - 0 on the whole die
     - 0 router violations, DRC pass
     - 8,806 um2 routed, 52.1%; 4,823 hold cells
   * - :doc:`08_release_1_1`
     - c04a5b7 (release 1.1)
     - whole sign-off from a clean clone and an empty build folder, with the hand-off views, and the release bars
     - +36.1 / +36.1 / +36.1
     - 0
     - +6.6 (FF, every mode)
     - 0 on the whole die
     - 0 router violations, DRC pass
     - 8,806 um2 routed, 52.1%; 4,823 hold cells
   * - :doc:`09_hold_recovery`
     - a1ee5b9 placement, flow changes
     - tree and routing stages, router's timing of the extracted layout, seven variants of hold repair, macro lead, port registers' lead and scan order
     - +29.1 to +36.6 (router's timing)
     - 0
     - +2.7 to +7.6 (FF, router's timing)
     - 0 on the whole die
     - 0 router violations
     - 4,823 to 1,347 hold cells
   * - :doc:`09_hold_recovery`
     - 2a2d80c
     - whole sign-off from a clean clone and an empty build folder, with the hand-off views
     - +46.0 / +46.0 / +46.0
     - 0
     - +7.0 (FF, every mode)
     - 0 on the whole die
     - 0 router violations, DRC pass
     - 8,630 um2 routed, 51.6%; 1,456 hold cells
   * - :doc:`10_release_1_2`
     - 349c54c (release 1.2)
     - whole sign-off from a clean clone and an empty build folder, with the hand-off views, and the release bars
     - +46.0 / +46.0 / +46.0
     - 0
     - +7.0 (FF, every mode)
     - 0 on the whole die
     - 0 router violations, DRC pass
     - 8,630 um2 routed, 51.6%; 1,456 hold cells
   * - :doc:`11_eco_tap_update`
     - 152f872, ECO layout
     - ECO on release 1.2's routed database, whole sign-off of both layouts in a clean clone (first closing run, not signed off)
     - +46.0 / +46.0 / +46.0
     - 0
     - +7.4 (FF, every mode)
     - 0 on the whole die
     - 0 router violations, DRC pass; equiv open (435 registers undecided)
     - 8,630 um2 routed, 51.6%; 7 cells added, 6 removed, none moved
   * - :doc:`12_release_1_3`
     - 152f872, release 1.2's layout
     - the same run, release 1.2's layout rebuilt byte for byte
     - +46.0 / +46.0 / +46.0
     - 0
     - +7.0 (FF, every mode)
     - 0 on the whole die
     - 0 router violations, DRC pass
     - 8,630 um2 routed, 51.6%; 1,456 hold cells
   * - :doc:`13_eco_like_synthesis`
     - 4c6648d and 7648e1f, ECO layout, working build folder
     - patched RTL synthesized like release 1.2, ECO rebuilt; sign-off ``equiv``, ``frozen`` and ``goals`` (partial); port-register skew report counting falling-edge registers, and the inverter taken one level up the tree (``frozen``, ``equiv``, ``slack``, ``clocks``, partial)
     - +46.0 / +46.0 / +46.0
     - 0
     - +7.4 (FF, every mode)
     - not judged
     - 0 router violations
     - 7 cells added, 6 removed, none moved; tck port registers +41.7 ps at SS, +19.8 ps with the inverter one level up
   * - :doc:`14_release_1_3`
     - 4c6648d
     - one ``make signoff`` from an empty build folder in a clean clone, both layouts, with the hand-off views, and the release bars (second closing run, not signed off: the ECO's release run cut off by a machine stop; own skew report, as changed after it, fails the ECO layout)
     - +46.0 / +46.0 / +46.0
     - 0
     - +7.4 (FF, every mode; release 1.2's layout +7.0)
     - 0 on the whole die
     - 0 router violations, DRC pass, SIGNOFF PASS on both layouts; release bars PASS for release 1.2's layout only
     - 8,630 um2 routed, 51.6%; 7 cells added, 6 removed, none moved
   * - :doc:`15_release_1_3`
     - fae26f1 (release 1.3), both layouts
     - one ``make signoff`` from an empty build folder in a clean clone, both layouts, with the hand-off views, then the release bars of both configurations in the same clone; ``make eco-equiv`` at 5ccfaf8 on a copy of its build; release 1.2 built from its own checkout
     - +46.0 / +46.0 / +46.0
     - 0
     - +7.4 (FF, every mode; release 1.2's layout +7.0)
     - 0 on the whole die
     - 0 router violations, DRC pass, SIGNOFF PASS on both layouts, every own check passing on both
     - 8,630 um2 routed, 51.6%; 7 cells added, 6 removed, none moved; tck port registers within +19.8 ps at SS
   * - :doc:`16_speed_grade_closure`
     - 7319167 to 590c8ed, working build
     - the layout closed at 0.833 ns: tree stage, port registers, pins and hold repair on the routed wires
     - +25.1 / +25.8 / +25.1 at 833 ps (flow's extracted timing)
     - 0
     - +6.5 (flow's extracted timing)
     - 0 on the whole die
     - 0 router violations
     - 51.7% after the tree; 2,092 hold cells (157.9 um2); SLVT 11.7%
   * - :doc:`17_release_2_0`
     - 590c8ed, first closing run
     - one ``make signoff`` from an empty build folder in a clean clone; the 1.2 GHz sign-off stopped after ``power`` refused the workload's period
     - +74.0 at 909 ps (1.1 GHz sign-off)
     - 0
     - +6.8 (FF, every mode)
     - 0 on the whole die
     - SIGNOFF PASS at 1.1 GHz; 1.2 GHz not signed off (``power`` failed, ``ir`` not run)
     - every own check passing
   * - :doc:`17_release_2_0`
     - 17139a2 (release 2.0)
     - one ``make signoff`` from an empty build folder in a clean clone, both grades on one layout, with the hand-off views, then the release bars of both configurations in the same clone; release 1.3 built from its own checkout
     - +28.7 at 833 ps, +74.0 at 909 ps, in all three modes
     - 0
     - +6.8 (FF, every mode, both grades)
     - 0 on the whole die
     - 0 router violations, DRC pass, SIGNOFF PASS at both grades, every own check passing (28); release bars PASS for both configurations
     - 8,655 um2 routed, 51.7%; 53,554 cells; TAP update flops within +4.5 ps at SS
   * - :doc:`18_power_recovery`
     - 56b9b7b, first closing run of release 2.1
     - one ``make signoff`` from an empty build folder in a clean clone, gated SRAM and request clocks
     - +26.1 at 833 ps (sign-off)
     - 0
     - +6.6 (FF, every mode)
     - 1 track over on one gcell edge over accumulation bank 0
     - SIGNOFF PASS at both grades; the own congestion check failed
     - 53.6 mW at 1.2 GHz
   * - :doc:`18_power_recovery`
     - 425fd9c, closing run of release 2.1
     - one ``make signoff`` from an empty build folder in a clean clone, both grades on one layout, with the hand-off views; release 2.0 built from its own checkout
     - +35.3 at 833 ps, +105.2 at 909 ps, in all three modes
     - 0
     - +6.5 (FF, every mode, both grades)
     - 0 on the whole die
     - 0 router violations, DRC pass, SIGNOFF PASS at both grades, every own check passing (28)
     - 8,686 um2 routed, 51.8%; 53,464 cells; 53.8 mW at 1.2 GHz and 51.4 mW at 1.1 GHz
   * - :doc:`19_release_2_1`
     - f96d27d (release 2.1)
     - ``make final`` from an empty build folder in a clean clone, routed DEF and netlist equal to the closing run's, then the release bars of both configurations
     - +35.3 at 833 ps, +105.2 at 909 ps
     - 0
     - +6.5 (FF)
     - 0 on the whole die
     - release bars SIGNOFF PASS for both configurations (29 passed, record 20 of 20 each)
     - as the closing run of 425fd9c
   * - :doc:`20_square_derivative`
     - 3f411ae, first closing run of release 3.0 (square derivative)
     - one ``make DERIVATIVE=square signoff`` from an empty build folder in a clean clone
     - +27.9 at 833 ps, +87.6 at 909 ps
     - 0
     - +5.4 (FF)
     - 0 on the whole die
     - SIGNOFF PASS at both grades; the own view checks failed at ``wb_in`` (4.94 ps)
     - 51.9%; 53,248 cells; 54.2 mW at 1.2 GHz and 51.7 mW at 1.1 GHz
   * - :doc:`20_square_derivative`
     - 708a9b9, closing run of release 3.0 (square derivative)
     - one ``make DERIVATIVE=square signoff`` from an empty build folder in a clean clone
     - +26.4 at 833 ps, +95.9 at 909 ps, in all three modes
     - 0
     - +5.9 (FF, every mode, both grades)
     - 0 on the whole die
     - 0 router violations, DRC pass, SIGNOFF PASS at both grades; 27 of 31 own checks (the view check and its load fault fail at each grade)
     - 8,700 um2 routed, 51.9%; 53,583 cells; 54.1 mW at 1.2 GHz and 51.6 mW at 1.1 GHz; head builds release 2.1 byte for byte
   * - :doc:`21_release_3_0`
     - 01b229b (release 3.0)
     - ``make DERIVATIVE=square final`` from an empty build folder in a clean clone, routed DEF and netlist equal to the closing run's, then the release bars of both square configurations
     - +26.4 at 833 ps, +95.9 at 909 ps
     - 0
     - +5.9 (FF)
     - 0 on the whole die
     - release bars SIGNOFF PASS for both configurations (29 passed, record 20 of 20 each)
     - as the closing run of 708a9b9
   * - :doc:`22_configuration_copy`
     - b4c7bf6, first closing run of both outlines with the four mends
     - ``make signoff`` and ``make DERIVATIVE=square signoff`` side by side from empty build folders in clean clones
     - sign-off slack passed at 909 ps on both; the 833 ps runs were killed by the machine's memory
     - 0
     - not reached
     - one gcell edge over on release 2.1's outline, none on the square
     - own checks failed: gate-level BIST (failing addresses unknown), utilization after the tree, the congestion edge
     - 52.54% and 52.56% after the tree
   * - :doc:`22_configuration_copy`
     - 8c84ded, closing run of release 2.1's outline
     - one ``make signoff`` from an empty build folder in a clean clone
     - +30.4 at 833 ps, +98.8 at 909 ps, in all three modes
     - 0
     - +7.5 (FF, every mode, both grades)
     - 0 on the whole die
     - DRC pass, SIGNOFF PASS at both grades (28 passed each); 32 of 32 own checks
     - 8,923 um2 of cells, 52.45% after the tree; 54,505 cells; 54.0 mW at 1.2 GHz and 51.5 mW at 1.1 GHz; drop 1.78%
   * - :doc:`22_configuration_copy`
     - 8c84ded, closing run of the square outline
     - ``make DERIVATIVE=square signoff`` from an empty build folder in a clean clone, then again alone in the same clone after its 1.1 GHz sign-off was killed by the machine's memory
     - +21.7 at 833 ps, +68.5 at 909 ps, in all three modes
     - 0
     - +6.8 (FF, every mode, both grades)
     - 0 on the whole die
     - DRC pass, SIGNOFF PASS at both grades (28 passed each; the 1.1 GHz run from the second make); 30 of 32 own checks (utilization after the tree, clk port register skew)
     - 52.52% after the tree; 54,595 cells; 53.9 mW at 1.2 GHz and 51.41 mW at 1.1 GHz; drop 1.77%
