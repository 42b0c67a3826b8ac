.. ===========================================================================
.. r54.rst: run r54, the release run of 1.0 to 1.3
.. ===========================================================================

==================================
Run r54: release run of 1.0 to 1.3
==================================

1. What was run
===============

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10 PNR_THREADS=8`` ran
from a clean checkout of d40a37c with an empty HOME. It rebuilt 1.0 from
synthesis to GDS, the 1.1 ECO, the 1.2 spare ECO and the 1.3 metal-only
fix, ran every own check and self-test of the four releases, the race test
(its self-test on 1.2 and the rule on 1.3), the scan capture test of all
four, and the whole sign-off run of each configuration at the release
bars. It is the first run of all four from one clean checkout. It took
3 h 59 min with a peak of 11.6 GB and ended with exit status 0.

2. Verdicts
===========

All four configurations gave SIGNOFF PASS at the release bars::

    SIGNOFF PASS fft_engine: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS fft_engine_eco1: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS fft_engine_eco2: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS fft_engine_eco3: 31 passed; not applicable: lock, antenna, levels

The checkout lay outside the folder that holds the locked limits, so
``lock`` had nothing to compare there, as in r51; it passes for each
configuration in the project's checkout. Each record matched
runs/signoff.csv. The race test broke the rule in 128 of 1,584 trials on
1.2, as its self-test requires, and in none on 1.3. The scan capture test
compared 250,160, 250,704, 250,704 and 250,800 captured bits of 1.0 to
1.3 with no mismatch, and its self-tests failed as they must.

3. Findings
===========

The run found nothing to fix. 1.3 had 31 checks passed here against 32 in
r53, which ran in the project's checkout where ``lock`` applied. Nothing
failed or was skipped. The power reports by corner ran on 1.0, 1.2 and
1.3 as ``make signoff`` orders them, not on 1.1.
