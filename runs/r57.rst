.. ===========================================================================
.. r57.rst: runs r55 to r62, the 1.5 GHz grade
.. ===========================================================================

=================================================
Runs r55 to r62: the 1.5 GHz grade (release 1.4)
=================================================

1. What was run
===============

The grade runs the released layout stages with its own constraints
(g15/constraints, ``clk`` at 666.6 ps) and the settings that differ
(g15/flow/settings.tcl), on the 1.3 RTL synthesized for the new period. A
whole flow from synthesis to the final ECO stage takes about seven
minutes at eight threads, so each change ran the flow again from
synthesis. r55 ran the first trials in the outline of 1.3, r56 sized the
outline and mended the clock tree, and r57 is the final layout with its
checks and sign-off. One attempt, the flow with LVT and SLVT repair and the
denser grid, met 1.5 GHz, so no RTL change was made.

2. r55: trials in the outline of 1.3
====================================

Synthesis at 666.6 ps estimated a 23 ps miss at medium effort and 3 ps at
high effort (72,458 cells, 170 fewer um2), so the grade synthesizes at
high effort. The first placement had +13.2 ps of setup slack at SS before
the tree, with no SLVT. Routed with the spares left out, the flow gave
+1.6 ps of setup and +4.1 ps of hold, and sign-off's timing of that layout
(``--only timing``) gave +8.9 ps and +6.2 ps, with two failures::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: out_ready
    fail port_skew/func/SS/clk: 0.038406 ns (at most 0.03333), g_set[1].g_half[1].g_bank[1].u_bank.data_q[41]$_DFFE_PP_/CLK at 0.401, mean 0.3626

Setup repair at the new period had split the port buffer off ``out_ready``
and put a gate on the port beside it. The grade's stage wrapper now keeps
each input port net that feeds one buffer from repair once the port
buffers are in. A first version kept every input port net and left
``scan_en`` unbuffered at 25 loads, which took placement to -411 ps, so
``scan_en`` and the other nets with more than one load stay free.

The routed utilization was 63.76% without the spares and 63.92% with
them, over the band of 62.5 to 63.5%. Hold cells made much of the growth:
4,629 against 3,587 in 1.0, 3,064 of them functional. The released
outline was therefore left (specification, section 17.4).

3. r56: outline and clock tree
==============================

Table 1 gives the routed runs that sized the outline. The growth of the
routed cells falls with the density, so the factor measured on one
outline overshoots on the next, and the grade takes the 615 rows between a
run over the band and a run under it.

.. table:: Table 1. Routed utilization by outline

   ======  =====  =================  ========  ==========  ==========
   Run     Rows   Die (um)           g used    Util.       g measured
   ======  =====  =================  ========  ==========  ==========
   r55     612    267.84 x 167.40    0.170     63.92% *    0.209
   r56a    617    270.00 x 168.75    0.209     62.23% *    0.183
   r56b    614    268.70 x 167.94    0.183     63.52%      0.210
   r56c    615    269.14 x 168.21    0.190     63.24%      0.207
   ======  =====  =================  ========  ==========  ==========

The runs marked * were routed without their spares, whose 69.5 um2 are
added to the figure. Two further findings came from these runs:

- On the grade's placement the released spare rule gave 15 control
  clusters and a control reach of 24 um. The grade's plan lowers the
  control threshold until 16 tiles qualify and moves the nominal centres
  towards the farthest control flop, which takes the reach to 19.9 um
  nominal and 20.59 um routed (bound 21 um).
- The clock report failed at SS in r56b: a BUFx4 of the set 0 tree fed two
  north-row SRAM clock branches, took 92 ps, and put the bank registers
  below it 39.7 ps from the mean (bar 33.3 ps). Tightening the tree's skew
  bound to 20 ps changed nothing, since the tree is balanced before the
  SRAM branches are hung on it, and a smaller SRAM clock buffer or a 60 um
  feed distance broke the tree stage's SRAM offset stop. The grade's
  sram_taps stage sizes the driver of every tapped net up to BUFx12 (six
  buffers), which brought the farthest port register to 16.0 ps at SS in
  r56b and 29.0 ps in r57.

4. r57: the final layout
========================

The final layout of 2837516 has 615 rows and the flow's figures of
Table 2. The stages after the tree are the grade's sram_taps stage (six
tree buffers sized up) and its spare stage (455 spares and 162 ties, no
start cell moved), then the released global route, detailed route and
final ECO stage.

.. table:: Table 2. Flow figures of the final layout (SS setup, FF hold)

   ==================  =======  ======  ========  =========  =====
   Stage               Cells *  Util.   Setup     Hold       SLVT
   ==================  =======  ======  ========  =========  =====
   placed              80,548   61.42%  -26.1 ps  --         4.6%
   clock tree          85,378   62.59%  -4.5 ps   +4.9 ps    1.1%
   global route        89,081   63.22%  +4.8 ps   +7.6 ps    1.0%
   final ECO stage     162,803  63.25%  +2.0 ps   +4.6 ps    1.0%
   ==================  =======  ======  ========  =========  =====

The first sign-off timing of this layout (``--only`` slack, clocks,
electrical, sdc, constrained, exceptions, ir, grid) found two faults::

    fail hold/func/FF: -0.004514 ns (at least 0), reg_addr[0] to u_reg_port.request_address[0]$_DFF_P_/D; 4 of 33527 endpoints miss
    fail slew/func/SS: 20 pins over; worst hold31493/Y 0.3806 ns (at most 0.32)

Sign-off takes the reg_clk port delays from a register that the tree
reaches 15.5 ps before the port register at FF, and the layout from
another, so the layout read +5.5 ps where sign-off read -4.5 ps. The slews
were hold cells of global route on long nets. A first fix repaired hold
at the final stage with 12 ps in hand everywhere, which added 2,439 hold
cells and took the utilization to 63.54%; a second timed reg_clk hold with
10 ps more uncertainty in the layout constraints, which moved global
placement so that the tree stage lost its SRAM feed. The final ECO stage
now adds that uncertainty in its own session only and runs design repair
after its hold repair: it mended 9 endpoints with 294 hold cells, resized
22 cells for slew and rerouted 707 nets. Sign-off's timing groups then
passed (``--only slack,clocks,electrical``): setup +9.5 ps at SS, hold
+7.7 ps at FF, every port register within 33.3 ps of the mean.

Cells marked * count fill and decap in the final stage alone. Table 3 gives
the project's checks on this layout.

.. table:: Table 3. Checks of the final layout

   =============================  ==============================================
   Check                          Result
   =============================  ==============================================
   floorplan, routed              18 of 18, 63.25%, spare reach 20.59 and 24.69 um
   clock report                   port registers within 29.0 ps at SS (bar 33.3)
   SRAM clock offset              -28.4 to 25.8 ps at FF, 76.6 ps at SS
   hold buffers                   6,785 (958 scan, 1,830 SRAM, 3,977 functional,
                                  20 ports)
   equivalence                    pass
   scan shift, scan capture       pass, 0 mismatches in 250,752 bits
   race test                      0 of 1,584 trials break the rule
   SLVT, gated flops, quiet nets  0.98%, 98.80%, none toggle
   power ratios at TT             idle 2.92%, half rate 50.93%
   faults (``--only faults``)     clock file caught by ``sdc`` (0.7407 ns),
                                  M7 straps by ``ir`` (8.68%)
   IR drop (clean copy)           1.47% VDD, 1.14% VSS
   =============================  ==============================================

The first power and target runs ran the bench at the released period and
failed their period check (741.0 against 666.6 ps); the runs now take the
grade's period as a plus-argument.

5. r58 and r59: record and release
==================================

r58 ran ``signoff run signoff/fft_engine_g15.toml --record`` with the
groups that record figures (bench, size, placement, routing, power, slack,
constrained, exceptions) from a clean checkout of 2837516, whose layout
came out with the same DEF checksum as the project's. Its 23 figures went
into runs/signoff.csv (27c0b08): setup +9.5 ps, hold +7.7 ps, 106.77 mW on
the sign-off workload, die 45,271 um2.

r59 ran ``signoff run signoff/fft_engine_g15.toml --release -j 8`` from a
clean checkout of 27c0b08::

    SIGNOFF FAIL fft_engine_g15 (not signed off): 30 passed; failed: frozen; not applicable: lock, antenna, levels
    error run: frozen.start: there is no file build/eco3/pnr/final.def

Every other check passed, ``record`` (25 of 25), ``faults`` (2 of 2),
``rebuilt``, ``mutants``, ``gatesim``, ``ir`` and ``drc`` among them. The
checkout had built the grade alone, and the frozen table starts from the
1.3 layout. ``--only frozen`` in the project's checkout, which holds that
layout, passed (2 of 2). ``make g15-signoff`` now builds the 1.3 layout
first. The release run was repeated as r60 (section 6).

6. r60 to r62: release, review items and 1.3 again
==================================================

r60 ran ``make g15-signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` from a
clean checkout of fcc5a76 with an empty HOME. It built 1.0 to 1.3 and the
grade, ran the grade's own checks and self-tests, and ended in::

    SIGNOFF PASS fft_engine_g15: 31 passed; not applicable: lock, antenna, levels

The whole make took 1 h 49 min, with a peak of 10.6 GB. ``frozen`` passed
(2 of 2) on the 1.3 layout that the checkout built, ``faults`` 2 of 2,
``record`` 25 of 25 against runs/signoff.csv, and the figures equal r58's:
setup +9.5 ps, hold +7.7 ps, 106.77 mW, die 45,271 um2. ``lock`` is not
applicable outside the folder that holds the locked limits. The final
DEFs of 1.0, 1.1, 1.2, 1.3 and the grade in that checkout have the same
checksums as in the project's own.

r61 ran the checks added for the review's findings G4, G8 and G13 in the
project's checkout, on the layouts of r57 and r53:

- ``make grade-paths`` on the 1.3 layout at 666.6 ps: a last class holds
  the 82 failing endpoints that no class takes (worst -47.3 ps at an inner
  register of the radix-5 butterfly), so classes and units both count
  1,023; ``make grade-paths-selftest`` fails as it must with the unit
  table cut to 100 paths a group.
- ``make g15-race-test`` with ``clk`` at 666.6 ps: 0 of 1,584 trials break
  the rule; the self-test on 1.2 at the same period breaks it in 128, and a
  period out of range stops the bench.
- ``make g15-hold-setup``: the 6,785 hold cells end at 5,105 pins, none
  below 0 ps of setup slack at SS on the layout's extraction, 35
  functional ends within 20 ps (worst +2.0 ps); the self-test, which asks
  1 ns of every end, fails on 5,029 ends.

r62 ran the 1.3 configuration again at the release bars in the checkout of
r60: the own checks of ``make eco3-signoff``, then ``signoff run
signoff/fft_engine_eco3.toml --release -j 8``. Its first attempt stopped at
``make eco3-gds-xor``, which compares with the 1.2 GDS that only ``make
signoff``'s earlier steps had built; the target now builds it (92de0bc),
and r62 built it by hand (``make eco2 eco3-gds-xor race-test-releases``:
only the allowed 12 of 45 layers differ, the race test breaks 128 of 1,584
trials on 1.2 and none on 1.3) before the hold buffer, lockup and spare
self-test steps and the sign-off run::

    SIGNOFF PASS fft_engine_eco3: 31 passed; not applicable: lock, antenna, levels

The sign-off run took 32 min 51 s with a peak of 10.8 GB.

r63, r64 and r65 ran 1.2, 1.1 and 1.0 the same way in that checkout, one
sign-off run at a time, each after the own checks that its make target
runs first (``make eco2-signoff``, ``make eco1-signoff``, and for 1.0 the
released layout's checks, targets, power reports and views of ``make
signoff``), all of which passed::

    SIGNOFF PASS fft_engine_eco2: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS fft_engine_eco1: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS fft_engine: 30 passed; not applicable: lock, frozen, antenna, levels

The sign-off runs took 33 min 51 s, 30 min 48 s and 30 min 15 s, with
peaks of 11.8, 11.5 and 9.9 GB. So all five configurations passed at
the release bars in one clean checkout of fcc5a76, by their own make
targets in turn rather than by one ``make signoff``; the scan capture test
of the four releases, which ``make signoff`` runs, was last run in r54.
