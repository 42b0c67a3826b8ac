.. ===========================================================================
.. r01.rst: first synthesis and placement at full size
.. ===========================================================================

====================================================
r01: first synthesis and placement, choice of LANES
====================================================

1. Synthesis and the lane count
===============================

The first synthesis of the full design with ``LANES = 2`` gave 71,629
standard cells (57,370 without buffers, inverters and ties), 15,641 flops
and 1,136 clock gates, all LVT. A trial with ``LANES = 1`` gave about
49,900 cells. Two lanes come nearest the planned 80,000, so ``LANES = 2``
stands. Table 1 gives the cells by unit.

.. table:: Table 1. Cells by unit, first synthesis

   =======================================  ======  ======  ======  =====
   Unit                                     Copies  Cells   Flops   Gates
   =======================================  ======  ======  ======  =====
   ``g_lane[*].u_lane``                     2       44,395  8,022   36
   ``u_line_out``                           1       9,022   2,457   359
   ``u_line_in``                            1       5,669   1,385   196
   ``u_addr_gen``                           1       5,153   1,323   187
   ``g_set[*].g_half[*].g_bank[*].u_bank``  20      5,060   2,140   320
   top level (crossbar muxes)               1       1,321   0       0
   ``u_sequencer``                          1       501     140     19
   ``u_reg_port``                           1       476     162     14
   reset synchronizers and unit gates       --      32      12      5
   total                                    --      71,629  15,641  1,136
   =======================================  ======  ======  ======  =====

The lanes are below their estimate (22,200 against 22,000 each) and
``line_out`` is well above it (9,000 against 3,500), because its output
buffer holds eight 192-bit beats to cover the eight-cycle read round trip.
The synthesized area is 11,021 um2 against the plan's 18,000, so the
outline was derived again from the measured area (270.86 x 168.48 um core).

2. Timing
=========

Synthesis estimated +11 ps with its layout model; its netlist report,
without layout buffering, showed -136 ps in the complex multiplier, where
one twiddle register drives 56 loads. Placement with repair resolved both:

::

   g_lane[0].u_lane.u_bfly_r5.d1_re_q3[9]  -> u_bfly_r5.k2_re[32]   18.63
   g_lane[0].u_lane.u_bfly_r3.d_re[10]     -> u_bfly_r3.m_re[31]    19.14
   g_lane[1].u_lane.u_bfly_r2.u_twiddle_rom.twiddle_re[13]
                                 -> u_cmul.partial[0][0][16]      20.90

The placed design met setup at SS by +18.6 ps with scan flops, clock
gates, OCV and uncertainty in and ideal clocks, so no RTL change for long
paths was needed. The radix-5 constant products are the closest paths.

3. Placement
============

.. table:: Table 2. Stages of r01

   ================  ======  =======  ===========  ========
   Stage             Time s  Peak MB  Utilization  WNS (ps)
   ================  ======  =======  ===========  ========
   floorplan         1.1     403      55.7%        +13.8
   scan flop swap    0.8     390      58.5%        -0.4
   global placement  8.8     880      59.1%        -24.6
   scan stitching    3.2     464      59.2%        -576
   timing placement  13.6    1,056    59.3%        +18.6
   ================  ======  =======  ===========  ========

The layout count at placement was 80,682 cells (taps, scan and repair
buffers included), and the flow's peak memory 1.1 GB. A trial global route
found 55 edges over adjusted capacity around the keep-out and the middle
band, each with free tracks nearby. Not checked in this run: clock tree,
routing and sign-off.

The timing reports of r01 were not kept, so this record holds no lines of
its worst paths.
