RTL freeze and the first whole sign-off
=======================================

The RTL is frozen at commit 086b7e9, with the outline that gives 52% utilization at the standard-cell area measured after the clock tree. From this commit on, coverage runs in continuous integration, and an RTL change needs a reason from a report, a review or a failing test. The runs below made no RTL change: every fault they found was in the flow.

Outline
-------

The standard-cell area after the clock tree and its repair was 8,738 um2 in run E of :doc:`03_clock_tree_and_routing`, taps excluded. With the macros (9,452 um2) and the taps, 52% gives a core of 35,279 um2, which whole rows and sites at 1.5:1 make 230.04 x 153.36 um (568 rows of 4,260 sites). The die adds 3.24 um at each side and 2.16 um at the top and bottom, so it is 236.52 x 157.68 um, 37,294 um2, also 1.5:1. On the frozen outline the area after the tree was 8,751 um2, which gives 52.0% by the floorplan check (``make check-floorplan-cts``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard-cell area after the clock tree (run E, sizing the outline)
     - 8,738 um2
   * - Standard-cell area after the clock tree (frozen outline)
     - 8,751 um2, 52.0% of the core with macros and taps
   * - Standard-cell area routed
     - 8,857 um2, 52.3% of the core (sign-off)
   * - Core
     - 230.04 x 153.36 um, 35,279 um2
   * - Die
     - 236.52 x 157.68 um, 37,294 um2
   * - Logic cells routed
     - 55,753, of which 4,497 hold buffers

Sign-off run
------------

``make signoff`` rebuilt the level from an empty build folder at commit 086b7e9 (synthesis, floorplan, placement, stitching, clock tree, routing, final views and GDS in about 7 minutes), ran the project's own checks and then ``signoff run signoff/inter_pred.toml --record`` on all four modes.

.. code-block:: text

   PASS  slack        84 of 84 items passed     setup +35.2 ps at SS in func, capture and bist; hold +7.2 ps at FF
   PASS  clocks       44 of 44 items passed
   PASS  electrical   25 of 25 items passed
   PASS  power        5 of 5 items passed       81.05 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed       VDD 1.3057 % (at most 2.4), 9.14 mV; VSS 1.7957 %, 12.6 mV
   PASS  routing      5 of 5 items passed       router violations 0, wire 540,490 um
   PASS  drc          3 of 3 items passed       59525 markers in 16 rules that stock blocks break too
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     4 of 4 items passed       lines 99.88%, branches 99.86%
   PASS  mutants      2 of 2 items passed       26 of 30, 17 of 20 in control logic
   SIGNOFF PASS inter_pred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command passed every check it ran, in all four modes at SS, TT and FF. The ``record`` check wrote its first 17 figures to ``runs/signoff.csv``, which later runs are compared with. The whole ``make signoff`` took 53 minutes, 7 of them to rebuild the layout.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - func
     - +35.2
     - +16.8
     - +7.2
   * - shift
     - +4,005
     - +12.1
     - +7.2
   * - capture
     - +35.2
     - +16.8
     - +7.2
   * - bist
     - +35.2
     - +16.8
     - +7.2

Project checks
--------------

``make signoff`` printed 11 passed and 1 failed. Excerpts of their logs:

.. code-block:: text

   slvt_share: PASS, SLVT is 6.9% of cells, at most 35%
   PASS outline: die 236.520 x 157.680 um (1.500:1), core 230.040 x 153.360 um
   PASS utilization: 52.0% of the core after cts stage (target 52% after the clock tree)
   PASS utilization: 52.3% of the core after routed stage (target 52% after the clock tree)
   PASS scan chains: 16 chains of 749 to 750 flops
   22 gcell edges over capacity: 1 tracks in the band, 21 elsewhere
        horizontal at (114.0, 133.4) um: 8 of 7 tracks
   CONGESTION FAIL 1 tracks over capacity in the band
   clk: 11367 register leaves, insertion delay mean 222.1 ps, 198.9 to 244.4 ps          (SS)
   clk: 1382 port registers at 201.1 to 243.4 ps, -21.0 to +21.3 ps from the mean (bound 30 ps)
   pclk: 526 port registers at 242.7 to 246.6 ps, -2.0 to +1.9 ps from the mean (bound 30 ps)
   tck: 29 port registers at 238.8 to 239.6 ps, -0.4 to +0.4 ps from the mean (bound 30 ps)
   clk: worst register clock pin slew 59.0 ps
   clk: 1382 port registers at 119.2 to 143.9 ps, -13.0 to +11.6 ps from the mean         (FF)
   The skew check fails at a 5 ps bound, as it must
   SHIFT PASS
   BIST PASS
   RESET CHECK PASS: every control output is known after reset

The one miss is the band's global route. Its gcell lies over macro a3, 2 um below the top of the row, where the macro leaves 7 horizontal tracks on M6. Eight nets cross it: one bit of the write-back link (311) and seven nets of the window fill's write data and decode, which spill down from the band. It stands in ``signoff/pending`` under ``band_congestion``. The other row there, ``stream_cycles``, is the bench's 8K60 stream figure (1,409 cycles a CU against 849), which no layout run changes.

The macros are clocked 21 to 40 ps ahead of the mean register leaf at SS (182.5 to 201.3 ps against 222.1 ps), as the specification plans for their hold.

.. image:: images/final.png
   :width: 640

Not run: equivalence by the project's own job on the routed netlist (sign-off's ``equiv`` and ``rtl`` checks prove it against the synthesized netlist and the RTL), and the hand-off timing views, which ``make views`` writes outside the sign-off run. Figures that rest on the fakeram macros' typical-only timing and power views are estimates.
