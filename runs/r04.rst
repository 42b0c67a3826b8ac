.. ===========================================================================
.. r04.rst: first whole sign-off run
.. ===========================================================================

=================================
r04: first whole sign-off run
=================================

1. Result
=========

The flow reached GDS in 3 min 56 s (peak 2.6 GB) with no router DRC
violation, 62.7% routed utilization, +8.0 ps setup at SS and +5.4 ps hold
at FF by the flow's own timing. The project's checks on the final netlist
gave idle power 2.75% and half-rate power 50.8% of full load (32.6 mW
standard-cell power at TT), 99.0% of flops behind clock gates, 1.44% SLVT
cells and no toggling radix-3 or radix-5 net in the 64-point window (the
select fix of r03 holds). Equivalence with the RTL and the scan shift
simulation passed.

The whole ``signoff run`` took 21.6 minutes on 8 cores and ended in SIGNOFF
FAIL, with 25 checks passed and four failed. Sign-off timing at SS gave
+22 ps setup and +5.8 ps hold at FF in the functional mode; drc, lvs,
routing, grid, ir, power, gatesim, rtl, equiv, clocks, electrical,
constrained, exceptions, coverage and mutants passed.

2. Failures and fixes
=====================

::

   FAIL structure  fail latch: 1 latches not listed ...: scan_lockup_7
                   fail unread_input: 16 unread inputs ...: reg_wdata[16] ...
   FAIL crossings  fail unlisted/func: 54 crossings with no [[crossing]] entry:
                   u_reg_port.cfg_inverse (reg_clk) to u_sequencer.front_inverse (clk) ...
   FAIL sdc        fail input_delay/func: scan_in[7]: [0, 0.1481] ns against the
                   mean clock arrival at SS (min at most 0, max at least 0.8)
   ERROR record    no runs/signoff.csv

The lockup latch and the unused write-data bits are listed with their
reasons. The toggle synchronizers are listed as synchroniser crossings and
the held request and done buses as qualified crossings; a run of
``--only crossings,structure`` then passed both. The scan budget of
``scan_in[7]``, which is timed on ``reg_clk``, was a fifth of the core
period and is now a fifth of ``reg_clk``'s period, as the percentage
budget requires. The next whole run records its figures.

The timing reports of r04 were not kept, so this record holds no lines of
its worst paths.
