.. ===========================================================================
.. r66.rst: run r66, hold causes and first trials of revision B
.. ===========================================================================

=====================================================
Run r66: hold causes and first trials of revision B
=====================================================

1. What was run
===============

r66 read the hold cells of 1.0 and of the grade at their causes and tried
the first changes for revision B, the grade in the outline of 1.3
(specification, section 18). It ran in the project's checkout from commit
41ad0a6 on, with the layouts of 1.0 (r37, rebuilt with the same DEF) and
of the grade (r57) in the build folder. The trials ran the released and
the grade's stage scripts through the grade's stage wrapper with a
settings file of the trial's own over the grade's, from a saved placement,
and counted the hold cells by class at the tree stage and after global
routing. They were judged there and none was routed.

2. Hold cells by stage
======================

The count of ``scripts/hold_buffers.tcl`` on each saved stage shows where
the cells went in:

.. table:: Table 1. Hold cells by stage

   ======  ===============  ==========  ===========  ==========  ====  =====
   Layout  Stage            Scan shift  SRAM inputs  Functional  Port  Total
   ======  ===============  ==========  ===========  ==========  ====  =====
   1.0     clock tree       530         576          752         16    1,874
   1.0     global route     1,016       623          1,932       16    3,587
   1.0     final            1,016       623          1,932       16    3,587
   grade   clock tree       517         1,708        1,925       0     4,150
   grade   global route     906         1,826        3,739       20    6,491
   grade   final            958         1,830        3,977       20    6,785
   ======  ===============  ==========  ===========  ==========  ====  =====

The hold cause report (``make hold-causes`` on each final layout, and
``hold_causes_summary.py``) gave Table 29 of the specification. In both
layouts every functional end behind hold cells lies between registers of
different clock gates, and the SRAM-input class of the grade went in at the
tree stage, where SRAMs stood up to 46.5 ps behind their bank registers.
The grade's tree had 987 leaf buffers and 65.0 ps of slew at a register,
against 1,640 and 58.4 ps in 1.0::

    1.0    CTS-0901  Latency 362.2 - 388.6 ps, skew 26.3 ps, largest slew at a register 58.4 ps
    grade  CTS-0901  Latency 340.4 - 368.5 ps, skew 28.1 ps, largest slew at a register 65.0 ps

3. Trials on the grade's placement
==================================

Each trial ran the tree stage, the grade's tap stage and global routing on
the grade's placement (615 rows). The base trial repeated the grade's tree
stage to the cell.

.. table:: Table 2. Trials on the grade's placement, hold cells after global routing

   ==================================  ====  =====  =====  ====  =====  =====  ======  =========
   Change over the grade's settings    Scan  SRAM   Func.  Port  All    Setup  Util.   Tree skew
   ==================================  ====  =====  =====  ====  =====  =====  ======  =========
   none                                913   1,818  3,601  13    6,345  +3.4   63.17%  28.1 ps
   tree skew limit 15 ps               920   1,683  2,643  280   5,526  -36.6  62.90%  21.8 ps
   tree skew limit 0 or 60 ps          913   1,818  3,601  13    6,345  +3.4   63.17%  28.1 ps
   hold repair left out of tree stage  751   1,695  3,219  7     5,672  +0.4   62.95%  28.1 ps
   SRAM offset 40 ps, feed 120 um      945   418    4,932  0     6,295  +2.2   63.35%  28.1 ps
   leaf slew 40 ps                     858   874    2,258  22    4,012  -16.5  63.19%  16.1 ps
   leaf slew 40 ps, no tap stage       838   875    2,242  28    3,983  -17.0  63.19%  16.1 ps
   leaf slew 50 ps, no tap stage       913   1,142  3,347  0     5,402  -3.3   63.02%  35.9 ps
   ==================================  ====  =====  =====  ====  =====  =====  ======  =========

The skew limit of 15 ps deepened the tree (latency 426.5 to 448.3 ps at
SS, 86 ps more) and cost setup. A limit of 0 or 60 ps built the same tree
as 30 ps, since the tree builder found nothing to gain by skew on purpose.
Leaving hold repair out of the tree stage (a change to the stage wrapper
that was not kept) saved little, because setup repair there pads the hold
ends that its own moves break. An earlier SRAM tap took
the SRAM class to 418 cells, but the longer branches slowed the registers
below the tapped nets and doubled the functional class. A leaf slew of 40
ps took the tree's skew to 16.1 ps and the hold cells to about 4,000, at a
setup miss of 17 ps on the port paths from ``out_ready`` to the clock gate
enables of ``line_out``. A slew of 30 ps left one north-row SRAM without a
tree net within 80 um, which stops the tree stage.

4. Trials in the outline of 1.3
===============================

Revision B's placement (612 rows, growth 0.170) stopped at the tree stage
with the grade's feed distance of 80 um: no net of the set's tree lay
within 80 um of ``g_set[0].g_half[1].g_bank[0]`` (and of
``g_set[1].g_half[1].g_bank[0]``). With 100 um the trials ran on. On this
placement the tree builder made 1,617 to 1,756 leaf buffers at any leaf
slew, about as many as in 1.0, and their area is about 180 um2 over the
grade's tree.

.. table:: Table 3. Trials on revision B's placement, after global routing

   ===========================  ====  ====  =====  ====  =====  =====  ==========  =========
   Change (feed distance 100)   Scan  SRAM  Func.  Port  All    Setup  Util.       Tree skew
   ===========================  ====  ====  =====  ====  =====  =====  ==========  =========
   none                         952   686   3,059  0     4,697  +7.8   64.15%      19.1 ps
   leaf slew 45 ps, no taps     926   675   3,319  0     4,920  +7.3   64.11%      27.0 ps
   leaf slew 40 ps, no taps     846   659   3,140  1     4,646  -12.1  63.56%      29.1 ps
   leaf slew 40 ps              796   670   2,683  1     4,150  -10.5  63.45%      29.1 ps
   ===========================  ====  ====  =====  ====  =====  =====  ==========  =========

Utilization is before the spares (69.5 um2, 0.16%) and before the final
stage's cells. The last trial is the best so far: under every bound of
Table 30 but the functional one (2,683 against 2,415) and at 63.61% with
its spares, above the band. Sink clusters of 20 or 30 registers, or of 40
or 60 um, built trees of 1,770 to 1,886 buffers and changed nothing.

5. The 1.4 layout after the wrapper change
==========================================

The grade's stage wrapper now reads a list of settings files
(``GRADE_SETTINGS``), and the grade's make targets come from one template.
``make g15-layout`` in the project's checkout rebuilt every stage of the
grade from the floorplan and gave the final DEF checksum of r60,
fbefdd9c4ca36f8292a79546e2527cfc.

6. Not done
===========

No trial was routed, so no slack here is sign-off's. The area recovery
after the tree, the reg_clk reference derivation of section 18.5 and the
setup miss at the ``line_out`` gate enables were not yet tried. The
functional class stays over its bound in every trial in the outline of
1.3.
