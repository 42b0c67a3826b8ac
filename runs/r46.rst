.. ===========================================================================
.. r46.rst: run r46, the release 1.1 run
.. ===========================================================================

============================
Run r46: release 1.1
============================

1. What was run
===============

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10 PNR_THREADS=8`` ran
from a clean checkout of b526a47. It rebuilt 1.0 from synthesis to GDS,
ran CI, the project's checks and their self-tests, the power reports and
the hand-off views of 1.0, and the whole sign-off run of
signoff/fft_engine.toml at the release bars. It then applied the patches,
built the ECO on the 1.0 routed database, ran the ECO's model, unit,
four-state, layout, equivalence, scan, clock and target checks, built and
read back the 1.1 views, and ran the whole sign-off run of
signoff/fft_engine_eco1.toml at the release bars. The run took 1 h 42 min
with a peak of 12.1 GB, and the checkout stayed clean.

2. Verdicts
===========

Both configurations gave SIGNOFF PASS at the release bars::

    SIGNOFF PASS fft_engine: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS fft_engine_eco1: 32 passed; not applicable: antenna, levels

The 1.0 layout is that of r37 and r39 (the same final DEF), and the 1.1
layout that of r45; both records matched runs/signoff.csv (record 25 of 25
in each). Table 1 gives the main figures.

.. table:: Table 1. Release figures by configuration

   ================================  =============  =============
   Figure                            1.0            1.1
   ================================  =============  =============
   setup slack at SS                 +18.5 ps       +19.4 ps
   hold slack at FF                  +1.3 ps        +7.2 ps
   static IR drop                    1.97%          1.96%
   power, sign-off workload          99.9 mW        99.4 mW
   mutants (all, control)            27/30, 18/20   28/30, 18/20
   cells added / removed / moved     --             274 / 10 / 0
   nets rerouted                     --             552
   ================================  =============  =============

3. Not run
==========

The power reports by corner (``make power-reports``) ran on 1.0 only. Scan
capture and ATPG were not run on either layout.
