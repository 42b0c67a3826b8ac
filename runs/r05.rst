.. ===========================================================================
.. r05.rst: whole sign-off run that passed
.. ===========================================================================

=====================================
r05: whole sign-off run, SIGNOFF PASS
=====================================

1. Result
=========

With the fixes of r04 in place (crossing and structure entries, the
``scan_in[7]`` budget), the flow reached GDS at commit e8b3eda with no
router DRC violation and the whole ``signoff run`` (20 minutes on 8 cores,
recording its figures in runs/signoff.csv) gave SIGNOFF PASS. Its check
lines were:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  macros       7 of 7 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  parasitics   3 of 3 items passed, 263 s
   PASS  electrical   13 of 13 items passed, 263 s
   PASS  slack        39 of 39 items passed, 266 s
   PASS  corners      11 of 11 items passed, 267 s
   PASS  lvs          7 of 7 items passed, 297 s
   PASS  bench        16 of 16 items passed, 298 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  crossings    6 of 6 items passed, 382 s
   PASS  routing      5 of 5 items passed, 702 s
   PASS  rtl          7 of 7 items passed, 769 s
   PASS  power        4 of 4 items passed, 773 s
   PASS  ir           2 of 2 items passed, 913 s
   PASS  gatesim      24 of 24 items passed, 917 s
   PASS  constrained  19 of 19 items passed, 950 s
   PASS  exceptions   3 of 3 items passed, 950 s
   PASS  clocks       16 of 16 items passed, 951 s
   PASS  sdc          21 of 21 items passed, 951 s
   PASS  drc          3 of 3 items passed, 1133 s
   PASS  mutants      2 of 2 items passed, 1209 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fft_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. Figures
==========

Table 1 gives the main figures of the run. Those that involve the SRAM
(its access time, its power and therefore the IR drop) rest on its
typical-only Liberty and are estimates.

.. table:: Table 1. Figures of r05

   =================================  ================================
   Figure                             Value
   =================================  ================================
   setup slack, func, SS              +10.5 ps
   setup slack, shift, SS             +511 ps
   hold slack, FF (both modes)        +2.7 ps
   clock insertion at SS, skew        374 ps, 36 ps
   port skew                          19.5 ps
   clock slew at TT                   38.1 ps
   static IR drop                     1.88% (13.2 mV)
   power on the workload (TT)         100.9 mW, of which SRAMs 70.5 mW
   utilization (sign-off's count)     61.9%
   die                                273.02 x 170.64 um
   placed cells                       93,512
   synthesized cells                  72,159
   DRC violations, router violations  0, 0
   coverage, lines and branches       100%, 99.8%
   mutants, all and control           90%, 90%
   =================================  ================================

The setup margin at SS and the hold margin at FF are small; the closest
setup paths are in the radix-5 constant products. The IR drop is within
its 2% limit by 0.12 points, on the SRAM's Liberty power.

Sign-off's timing reports of r05 were not kept. The worst paths of the
flow's own timing at the ECO stage (extracted wires, SS for setup and FF
for hold), read again with scripts/records/worst_paths.py, are:

.. code-block:: text

   # 11_eco_setup_paths.rpt
   +1.4 ps  g_lane[1].u_lane.u_bfly_r5.d_sum_re[18]$_DFF_P_ -> g_lane[1].u_lane.u_bfly_r5.k1_re[42]$_DFF_P_  (largest stages: 94.4 ps g_lane[1].u_lane.u_bfly_r5.d_sum_re[18]$_DFF_P_/QN, 58.8 ps g_lane[1].u_lane.u_bfly_r5._18047_/Y)
   +3.0 ps  g_lane[1].u_lane.u_bfly_r5.d_sum_re[18]$_DFF_P_ -> g_lane[1].u_lane.u_bfly_r5.k1_re[41]$_DFF_P_  (largest stages: 94.4 ps g_lane[1].u_lane.u_bfly_r5.d_sum_re[18]$_DFF_P_/QN, 58.8 ps g_lane[1].u_lane.u_bfly_r5._18047_/Y)
   # 11_eco_hold_paths.rpt
   +2.4 ps  g_set[0].g_half[0].g_bank[0].u_bank.address_q[1]$_DFFE_PP_ -> g_set[0].g_half[0].g_bank[0].u_bank.u_ram  (largest stages: 49.2 ps g_set[0].g_half[0].g_bank[0].u_bank.address_q[1]$_DFFE_PP_/QN, 29.0 ps clkbuf_0_clk/Y)
   +6.1 ps  reg_wdata[2] -> u_reg_port.request_data[2]$_DFF_P_  (largest stages: 42.6 ps clkbuf_1_0__f_reg_clk/Y, 23.9 ps clkbuf_leaf_2_reg_clk/Y)
