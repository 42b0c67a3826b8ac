.. ===========================================================================
.. r37.rst: runs r21 to r37, closure under the outline goal
.. ===========================================================================

==================================================
Runs r21 to r37: closure under the outline goal
==================================================

1. What changed
===============

From r20 (record r20) the runs fixed the SLVT step, the SRAM clock taps and
their effect on the tree, the outline, the shift-mode crossings and the IR
drop. r36 and r37 ran the whole sign-off; r37 (5f5e26f) is the layout of
the figures below.

2. SLVT at placement
====================

In r21 to r23 the LVT and RVT repair at placement ended 34 to 53 ps short
in the lanes' complex multipliers, and the SLVT pass, which sizes every
cell together, left 24% of the cells in SLVT. Neither limiting the pass to
moves of size, buffer and threshold (r24) nor a power recovery after it
(r25) changed that. From r26 the cells of the 1,000 worst failing paths
alone go to SLVT, and LVT repair runs again: 991 cells were swapped and
SLVT fell to 1.3% at placement and 1.0% at the ECO stage.

3. SRAM taps and the tree
=========================

With taps up to 150 um for a 40 ps target (r27) the SRAMs of the south row
reached 39 to 49 ps, but the clock report failed: a port register stood
98 ps from the mean at SS (the bar is 37 ps). Taps within 80 um of the
row's inner edge (r28 to r31) still failed at 51.6 ps, and the registers
behind them came out latest, behind leaf buffers that hold repair had
downsized. Keeping the tree's buffers and gates out of repair (r32) gave
43.0 ps. A repair of the tree after the taps (r33) changed nothing, since
the SRAM pins stand as skew of 182 ps there. The target then fell to 0 ps
(r35, port spread 14.6 ps, 1,276 SRAM-input hold buffers) and to 20 ps
(r36, 16.4 ps, 814). Table 1 gives the offsets of r37.

.. table:: Table 1. SRAM clock offset of r37 at the clock tree stage

   =========  ==============  ==============  ================
   Row        Offset at FF    Offset at SS    Pin slew at SS
   =========  ==============  ==============  ================
   south      +2 to +22 ps    +18 to +66 ps   28 to 30 ps
   north      -27 to +27 ps   -9 to +84 ps    86 to 90 ps
   =========  ==============  ==============  ================

4. Outline
==========

The growth factor measured on r20 (0.192) gave 62.44% in r22, and the one
measured there (0.175) gave 63.04% in r36 and 63.26% in r37, on a die of
267.84 x 167.40 um (44,836 um2 against the goal of 46,440). The
specification, section 11.1, gives the derivation.

5. Shift-mode crossings
=======================

Without any exception between the clocks in shift mode, sign-off's timing
of r05 found 34 endpoints that missed hold, by up to 158 ps at SS, all on
functional crossings (``cfg_*`` to ``front_*``). An exception to the D pins
of every scan flop then held sign-off's shift session at SS for over 45
minutes in r36, and the run ran out of time. From r37 the crossings from
reg_clk are named by their 167 edge-triggered registers, which leaves out
the lockup latch, and those into reg_clk by the data pins of its
registers. Table 2 gives the chain crossing in shift mode from make
lockup-report.

.. table:: Table 2. Scan crossing through the lockup latch, shift mode, r37

   ==========================================  =========  =========
   Path                                        Hold, FF   Hold, SS
   ==========================================  =========  =========
   last reg_clk flop to ``scan_lockup_7``      +28.3 ps   +65.5 ps
   ``scan_lockup_7`` to the first clk flop     +4,905 ps  +4,863 ps
   ==========================================  =========  =========

6. IR drop
==========

r36 measured 2.03% of static drop at an SRAM of the south row, over the
2% limit, since its smaller die has fewer M8 straps than r05 (1.88%). r37
widens the M5 straps from 0.216 to 0.312 um (0.288 is no legal width) and
measured 1.97%.

7. Sign-off of r37
==================

The whole run took 45 minutes on 10 jobs. Every check passed but one item
of ``faults``: the fault that ties a clock gate's test enable low failed the
scan shift simulation as it must, but the simulator's summary line fell
past the 40 lines of errors that the make rule printed, so the expected
message was not seen. The rule now prints the summary line after the
errors. Setup slack is +18.5 ps at SS, hold +1.3 ps at FF, the static IR
drop 1.97%, power 99.9 mW (an estimate), 82,921 placed cells, clock skew
43 ps and port skew 24 ps. The run recorded its figures in
runs/signoff.csv.

The worst paths of sign-off's timing reports (make record-paths):

.. code-block:: text

   # func/SS/setup.rpt
   +18.5 ps  g_lane[1].u_lane.rounding[4].component[1].u_round_sat.floor_q[0]$_DFF_P_ -> g_lane[1].u_lane.rounding[4].component[1].u_round_sat.rounded_q[25]$_DFF_P_  (largest stages: 79.9 ps g_lane[1].u_lane.rounding[4].component[1].u_round_sat.floor_q[0]$_DFF_P_/QN, 54.1 ps clkbuf_leaf_0_clk/Y)
   +19.7 ps  g_lane[0].u_lane.u_bfly_r3.m_re[16]$_DFF_P_ -> g_lane[0].u_lane.u_bfly_r3.z1_im_q5[25]$_DFF_P_  (largest stages: 90.8 ps g_lane[0].u_lane.u_bfly_r3.m_re[16]$_DFF_P_/QN, 54.1 ps clkbuf_leaf_0_clk/Y)
   # func/FF/hold.rpt
   +1.3 ps  scan_in[1] -> u_line_out.odd_q$_DFFE_PP_  (largest stages: 31.5 ps clkbuf_2_3_0__2808_/Y, 31.3 ps clkbuf_leaf_0_clk/Y)
   +7.2 ps  u_line_in.entry_count[5]$_DFFE_PP_ -> u_line_in.entry_count[7]$_DFFE_PP_  (largest stages: 31.3 ps clkbuf_leaf_0_clk/Y, 29.2 ps clkbuf_leaf_1_clk/Y)
   # shift/FF/hold.rpt
   +1.3 ps  scan_in[1] -> u_line_out.odd_q$_DFFE_PP_  (largest stages: 31.5 ps clkbuf_2_3_0__2808_/Y, 31.3 ps clkbuf_leaf_0_clk/Y)
   +7.2 ps  u_line_in.entry_count[5]$_DFFE_PP_ -> u_line_in.entry_count[7]$_DFFE_PP_  (largest stages: 31.3 ps clkbuf_leaf_0_clk/Y, 29.2 ps clkbuf_leaf_1_clk/Y)

The SRAM read paths at SS, from the flow's timer on extracted wires:

.. code-block:: text

   SRAM to its read register               +333.6 ps  g_set[0].g_half[1].g_bank[0].u_bank.read_data[33]
   read register through the crossbar      +138.2 ps  to g_lane[0].u_lane.u_bfly_r2.u_q[10]

8. Power
========

make power-reports on r37 gave Table 3 (mW; the SRAM figures and every
total that holds one are estimates, since the SRAM's Liberty is typical
only and is read at every corner). The activity comes from the bench's
gate-level runs without cell delays, so glitch power is left out.

.. table:: Table 3. Power by workload and corner, r37 (mW)

   =========  ======  =======  ======  =====  ==========  =============  =======  ======  =====
   Workload   Corner  Total    Cells   Clock  Sequential  Combinational  Leakage  SRAM    Hold
   =========  ======  =======  ======  =====  ==========  =============  =======  ======  =====
   full load  TT      106.80   31.51   9.86   12.78       8.77           0.095    75.29   0.393
   half rate  TT      54.69    16.07   5.26   6.44        4.28           0.097    38.62   0.195
   idle       TT      3.52     0.94    0.69   0.14        0.00           0.111    2.58    0.000
   full load  SS      101.61   26.32   7.93   10.44       7.05           0.903    75.29   0.312
   full load  FF      116.48   41.19   13.19  16.56       11.39          0.053    75.29   0.497
   =========  ======  =======  ======  =====  ==========  =============  =======  ======  =====

Hold buffers take 1.25% of the standard-cell power at full load and TT,
against 4.90% in r05 on the same reports. Some excerpts of the reports:

.. code-block:: text

   power: workload at TT, total 106.799 mW (estimate), cells 31.506 mW, SRAM 75.294 mW (estimate), hold 0.393 mW
   power: idle at TT, total 3.519 mW (estimate), cells 0.941 mW, SRAM 2.578 mW (estimate), hold 0.000 mW
   power: halfrate at TT, total 54.690 mW (estimate), cells 16.069 mW, SRAM 38.623 mW (estimate), hold 0.195 mW
   power: workload at SS, total 101.611 mW (estimate), cells 26.317 mW, SRAM 75.294 mW (estimate), hold 0.312 mW
   power: workload at FF, total 116.484 mW (estimate), cells 41.194 mW, SRAM 75.294 mW (estimate), hold 0.497 mW

9. Before and after
===================

Table 4 compares r37 with r05.

.. table:: Table 4. r05 against r37

   ================================  =============  =============
   Figure                            r05            r37
   ================================  =============  =============
   hold buffers, scan shift          7,529          1,016
   hold buffers, SRAM input          3,997          623
   hold buffers, functional          1,637          1,932
   hold buffers, port                5              16
   hold buffers, total               13,168         3,587
   cells at placement                80,305         79,024
   cells at sign-off (no fill)       93,532         82,941
   routed utilization (own check)    62.76%         63.26%
   die                               46,589 um2     44,836 um2
   setup slack at SS (sign-off)      +10.5 ps       +18.5 ps
   hold slack at FF (sign-off)       +2.7 ps        +1.3 ps
   static IR drop                    1.88%          1.97%
   SLVT                              1.44%          1.03%
   idle power, share of full load    2.75%          2.99%
   half-rate power, share            50.8%          51.0%
   ================================  =============  =============

Setup gained 8 ps. Hold at FF fell from +2.7 to +1.3 ps: the worst hold
path is now ``scan_in[1]`` into ``u_line_out.odd_q``, the first flop of
chain 1, which the clock-gate order of the chains put there; the flow's
timer read +6.4 ps at FF on the same layout. An ECO with a hold margin of
8 ps (r38) raised the flow's hold to +12.2 ps but added 1,145 hold buffers
(4,732 in all), against the aim of this work, and was not kept. The IR drop
rose from 1.88% to 1.97%, since the die fell by 3.8% and with it the
number of M8 straps; the wider M5 straps of r37 brought it back from
2.03%.

10. Not checked
===============

The SRAM offset is reported at the clock tree stage and not again on the
routed design. Power and IR drop rest on the SRAM's typical view. The hold
buffers of the north row's SRAM inputs remain.
