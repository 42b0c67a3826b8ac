.. ===========================================================================
.. r39.rst: release run of fft_engine 1.0
.. ===========================================================================

=================================
Run r39: release run of 1.0
=================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10`` ran from a clean
checkout of 0d3189a into an empty build folder, on the machine's 15 cores,
in 53 minutes with a peak of 9.7 GB. It ran the model, unit and four-state
checks, sign-off's function checks, synthesis and the layout flow to GDS,
the early constraint check, the floorplan, scan, route, clock, equivalence,
scan shift, power ratio, gating, SLVT and quiet-datapath checks and their
self-tests, the power reports, the hand-off views with their readback
checks and self-tests, and the whole sign-off run at the release bars.
Every own check and self-test passed, the checkout stayed clean (the views
came out equal to the committed ones), and the layout equals that of r37.

The sign-off run's verdicts:

.. code-block:: text

   signoff run signoff/fft_engine.toml -j 10 --release
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 43 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  macros       7 of 7 items passed, 85 s
   PASS  bench        16 of 16 items passed, 119 s
   PASS  crossings    6 of 6 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 345 s
   PASS  lvs          7 of 7 items passed, 356 s
   PASS  parasitics   3 of 3 items passed, 467 s
   PASS  electrical   13 of 13 items passed, 468 s
   PASS  slack        39 of 39 items passed, 471 s
   PASS  corners      11 of 11 items passed, 471 s
   PASS  power        4 of 4 items passed, 827 s
   PASS  ir           2 of 2 items passed, 1004 s
   PASS  equiv        6 of 6 items passed, 1008 s
   PASS  routing      5 of 5 items passed, 1123 s
   PASS  exceptions   3 of 3 items passed, 1270 s
   PASS  constrained  19 of 19 items passed, 1270 s
   PASS  clocks       16 of 16 items passed, 1270 s
   PASS  sdc          21 of 21 items passed, 1271 s
   PASS  drc          3 of 3 items passed, 1320 s
   PASS  rtl          7 of 7 items passed, 1344 s
   PASS  mutants      2 of 2 items passed, 1428 s
   PASS  gatesim      24 of 24 items passed, 1518 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 175 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fft_engine: 31 passed; not applicable: frozen, antenna, levels

Its main figures: setup +18.5 ps at SS, hold +1.3 ps at FF, static IR drop
1.97%, power 99.9 mW at sign-off's corner (an estimate, SRAMs included),
die 44,836 um2, 82,921 placed cells, 72,638 synthesized cells, clock skew
43 ps and port skew 24 ps, coverage 100% of lines and branches, mutants 90%
of all and of the control set (27 of 30, 18 of 20), with the design's own
bench alone. The record check compared 25 figures with runs/signoff.csv,
written by r37.
