.. ===========================================================================
.. r03.rst: first routed run on committed RTL
.. ===========================================================================

=================================================
r03: first routed run, chain check and quiet nets
=================================================

1. Result
=========

The full flow reached GDS with no router DRC violation, 62.5% routed
utilization, +18.7 ps setup at SS and +5.3 ps hold at FF. Two of the
project's checks failed on it.

2. Scan chain check
===================

The routed floorplan check reported::

   FAIL  scan_chains  16 chains of 977 to 978 flops, 2 faults
         {chain 15: g_lane[1].u_lane.u_bfly_r2.multiplicand_im[4]/SI is not stitched}

The scan input was driven through an INVx1 and a CKINVDCx16 that timing
repair had placed on a net shared by the functional and scan paths. The
check followed cells named INV and BUF only, so it stopped at the CKINV.
The scan shift simulation of the same netlist passed every chain with the
expected inversion, so the chain was sound and the check was wrong. The
check now follows CKINV and CKBUF cells too, and its self-test still fails
on each of its broken inputs.

3. Quiet radix-3 and radix-5 nets
=================================

The quiet-datapath check counted 197 nets under the radix-5 datapath that
toggled once, in the first cycle of the first 64-point pass after a
60-point batch. They are the read-crossbar gates of lane inputs x3 and x4,
whose only loads are the radix-5 input registers. Their selects kept the
last radix-5 pass's values until the next pass loaded new ones.

The selects now fall to zero whenever no butterfly is issued, so the
change happens at the end of the radix-5 pass, before any 64-point work.
Run r04 checks the result.

The timing reports of r03 were not kept, so this record holds no lines of
its worst paths.
