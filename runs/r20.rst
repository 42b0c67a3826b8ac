.. ===========================================================================
.. r20.rst: runs r06 to r20, hold buffers and the SRAM clock
.. ===========================================================================

==========================================
Runs r06 to r20: hold buffers by cause
==========================================

1. Starting point
=================

r05 carried 13,168 hold buffers among 93,532 cells at the ECO stage.
scripts/hold_buffers.tcl classes each one by the far end of its chain,
looking through inverters and plain buffers. Table 1 gives the classes.

.. table:: Table 1. Hold buffers of r05 at the ECO stage

   ============  ======  ========
   Class         Cells   Area um2
   ============  ======  ========
   scan shift    7,529   588.1
   SRAM input    3,997   327.7
   functional    1,637   133.2
   port          5       0.4
   total         13,168  1,049.4
   ============  ======  ========

Three causes showed in the scripts. The HB delay cells stayed barred in
every hold repair, the SRAMs were clocked at about their bank registers'
edge (offsets of -13 ps and worse at FF), and chains were stitched by
location across gated branches of the tree.

2. Delay cells
==============

Freeing HB1xp67 to HB4xp67 in LVT and RVT around each hold repair (r14)
changed the cells but not their number: repair took HB1xp67 for 7,638 of
11,259 hold cells, with about 15% less area per cell than the BUFx2 and
BUFx4 of r05. The count fell only with the two fixes below.

3. SRAM clock feed
==================

Each SRAM keeps its clock pin off the tree while the tree is built and
takes a buffer of its own afterwards. The runs tried where that buffer is
fed from and where it stands. Table 2 gives the outcome at the clock tree
stage (offset at FF of the earliest bank register over the SRAM pin, slew
at the SRAM pin at SS).

.. table:: Table 2. SRAM clock feed trials

   =====  ===============================================  ===============  ============  ====================
   Run    Feed                                             Offset at FF     Slew at SS    Outcome
   =====  ===============================================  ===============  ============  ====================
   r06    script misread arrivals (units)                  --               --            stopped by hand
   r07    the SRAM counted among its own registers         --               --            stopped on the check
   r08    any net of the gated tree, predicted arrival     -8 to +44 ps     41 to 97 ps   ten long branches on
                                                                                          one trunk net
   r09    SRAM pin on a tree net directly                  -25 to +41 ps    115 to 192    slew too high
   r10    SRAM pins left on the tree                       -15 to 0 ps      37 to 89      no offset
   r11    buffer at the pin, nets within 80 um             -32 to +49 ps    29 to 98      north row late
   r12    as r11, north row turned                         -16 to +29 ps    29 to 30      stopped on the floor
   r13    buffer beside the feed's driver                  -65 to +28 ps    84 to 313     slew too high
   r14    as r12 within 100 um, run to the end             --               --            section 4
   r15    north row turned, each net timed at the pin      -19 to +48 ps    29 to 31      stopped on the floor
   r16    as r15 within 150 um                             +21 to +57 ps    31 to 34      section 4
   r19    north row as before, timed at the pin            -11 to +43 ps    31 and 87     stopped on the floor
   =====  ===============================================  ===============  ============  ====================

The macro's clock, control and write pins sit at its top end, so in the
north row they lie 40 um up the channel from the core, and a clock wire
there gives 87 ps of slew at SS whatever drives it. Choosing the feed by
predicted arrival went wrong by up to 60 ps, since each new branch loads
the net it hangs on. Timing each candidate net at the pin (r15 on) picks
what the pin actually sees.

4. North row turned upside down
===============================

Turning the north row (R180 and MX) put its clock pins at the core and
gave 29 to 34 ps of slew at every SRAM (r12 to r18). But it moved the
placement, and in r14 and r17 LVT and RVT repair at placement ended 50 to
53 ps short in the lanes' complex multipliers. The SLVT pass then resized
most cells together and left 25% of them in SLVT at placement and 11 to 14%
at the ECO stage, and the faster cells took more hold buffers (3,938
functional in r17). r18 limited that pass to the worst endpoints by
-repair_tns 0, with no effect. r19 and r20 went back to MY and R0.

5. Scan order
=============

Ordering each chain by clock gate within its strip (r17 on) took the scan
shift class from 8,677 (r14) to 999 (r17) at the ECO stage.

6. Result of r20
================

r20 (79e169c) ran the three fixes with the north row as before, at the
first measured outline. Table 3 compares it with r05.

.. table:: Table 3. r05 against r20 at the ECO stage

   ===========================  =======  =======
   Figure                       r05      r20
   ===========================  =======  =======
   hold buffers, scan shift     7,529    873
   hold buffers, SRAM input     3,997    265
   hold buffers, functional     1,637    2,519
   hold buffers, port           5        372
   hold buffers, total          13,168   4,029
   cells at ECO (no fill)       93,532   82,611
   routed utilization (own)     62.76%   63.40%
   die                          46,589   44,692 um2
   flow setup at SS             +1.4 ps  +4.6 ps
   flow hold at FF              +2.4 ps  +8.1 ps
   SLVT                         1.4%     0.0%
   ===========================  =======  =======

The clock report was not run on r20, and the runs after it showed that the
SRAM taps for a 40 ps target disturb the tree (record r37).
