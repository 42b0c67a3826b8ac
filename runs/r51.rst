.. ===========================================================================
.. r51.rst: run r51, the release 1.2 run
.. ===========================================================================

============================
Run r51: release 1.2
============================

1. What was run
===============

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10 PNR_THREADS=8`` ran
from a clean checkout of 16ba8c4. It ran CI (1.0 from synthesis to GDS,
the 1.1 ECO and the 1.2 spare ECO with their checks, and the dry-run
check), the project's checks, power reports and hand-off views of 1.0 and
the whole sign-off run of signoff/fft_engine.toml at the release bars; then
the 1.1 checks, views and sign-off run; then the 1.2 scan shift, clock
report, SRAM clock offset, targets, power reports, views, spare check
self-test and the whole sign-off run of signoff/fft_engine_eco2.toml at the
release bars; and last the scan capture test of all three releases. The
run took 2 h 35 min with a peak of 12.3 GB, and the checkout stayed clean.

2. Verdicts
===========

All three configurations gave SIGNOFF PASS at the release bars::

    SIGNOFF PASS fft_engine: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS fft_engine_eco1: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS fft_engine_eco2: 31 passed; not applicable: lock, antenna, levels

The clean checkout lay outside the folder that holds the locked limits, so
``lock`` had nothing to compare there. ``signoff run --only lock`` on each
configuration in the project's own checkout at the same commit passed. The
records of all three matched runs/signoff.csv (25 of 25 each), and the 1.2
layout equals r50's. Every own check and self-test passed, the scan
capture test among them (0 mismatches in 250,160, 250,704 and 250,704
captured bits). Table 1 gives the main figures.

.. table:: Table 1. Release figures by configuration

   ================================  =============  =============  =============
   Figure                            1.0            1.1            1.2
   ================================  =============  =============  =============
   setup slack at SS                 +18.5 ps       +19.4 ps       +19.4 ps
   hold slack at FF                  +1.3 ps        +7.2 ps        +7.3 ps
   static IR drop                    1.97%          1.96%          1.96%
   power, sign-off workload          99.9 mW        99.4 mW        99.5 mW
   mutants (all, control)            27/30, 18/20   28/30, 18/20   28/30, 18/20
   cells added / moved               --             274 / 0        617 / 0
   nets rerouted                     --             552            244
   ================================  =============  =============  =============

3. Not run
==========

The power reports by corner ran on 1.0 and 1.2, not on 1.1. No ATPG was
run, and no metal-only change was tried on the spares.
