Release 2.1
===========

Release 2.1 is commit f96d27d: release 2.0's function with the SRAM macros' clocks and the wrappers' request registers gated, in release 2.0's die, pins, bumps and grid, closed at 0.833 ns (record "Power recovery at 1.2 GHz") and signed off with ``signoff/inter_pred.toml`` at 1.1 GHz and ``signoff/inter_pred_1200.toml`` at 1.2 GHz. Its layout and sign-off files are those of commit 425fd9c, whose closing run gave SIGNOFF PASS at both grades with every own check passing. The commits between add the README, the documents, the power-by-mode rule and ``runs/signoff.csv`` from that run, and change no built file. ``tb/inter_pred_tb.sv`` and ``tb/models/fakeram_256x64.sv`` are those of commit 1378868 at this release.

Release bars
------------

Commit f96d27d was cloned into its own folder beside the locked limits with an empty build folder. ``make final`` built the layout there (14:40 to 14:49 UTC), and its routed DEF and netlist are byte for byte those of the closing run of 425fd9c:

.. code-block:: text

   6b053198d5ebb3ee171345c90c5f1eaa8a2329231eb3e16804dc35edb4865760  build/layout/final.def
   f92a5ceb54d91869430ac2ed7b77c273f9c4e9a774f1ce6089ec9b3a202f6df1  build/layout/final.v

Then ``signoff run --release`` ran for both configurations side by side at four threads each, each with its own output folder (14:49 to 15:39 UTC):

.. code-block:: text

   signoff/inter_pred.toml
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS inter_pred: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff/inter_pred_1200.toml
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS inter_pred_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release flag was set on both, nothing was left unrun, and every figure of ``runs/signoff.csv`` was measured again within its tolerance.

Release 2.0 against release 2.1
-------------------------------

The figures of both releases are set side by side in the record "Power recovery at 1.2 GHz". At the 1.2 GHz workload release 2.1 draws 53.8 mW against 84.4 mW (estimates resting on the kit's macro view), with setup +35.3 ps at 833 ps and hold +6.5 ps at FF.

What failed or went unchecked
-----------------------------

- The release bars ran on a build of the release commit, not in the closing run's clone. The two builds' routed DEF and netlist are equal.
- The hold cells at macro inputs stay at 291, against the 159 aimed at (record "Power recovery at 1.2 GHz").
- The ECO stage was not run on release 2.1's database, because there is no change to make.
