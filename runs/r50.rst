.. ===========================================================================
.. r50.rst: runs r47 to r50, the release 1.2 spare ECO
.. ===========================================================================

============================================
Runs r47 to r50: the release 1.2 spare ECO
============================================

1. What was run
===============

Release 1.2 adds spare cells to the routed 1.1 database (17_fill.odb of
r45's layout) with no functional change (specification, section 15). Each
run below generated or read the spare plan and ran the four stages of
eco/eco2: 18_clear, 19_spares, 20_route and 21_fill. Every stage took
seconds; the incremental routing of the tie and clock nets took 14 s and
left no router violation. r49 and r50 were judged by the whole sign-off
run of signoff/fft_engine_eco2.toml.

2. r47 and r48: count and clocks
================================

r47 planned two scan flops in each control cluster (585 cells, 63.0 um2)
with every spare input, the flops' clock pins included, tied low. Sign-off's
frozen and structure checks passed, with 585 cells added and 187 nets
rerouted (146 tie nets and 41 neighbours). The plan's capacity count then
gave the register port only 8 spare flops within 25 um, against the 10 of
the 1.1 change's control part in the sequencer, so r48 took three flops a
control cluster (617 cells, 69.5 um2).

In r48 the hand-off constraints check ran ``check_setup`` on the layout and
found the 48 tied clock pins unclocked::

    FAIL  check_setup  48 gaps {spare_k00_sdf0/CLK: unclocked register/latch pins} ...

Sign-off's ``constrained`` check asks for the same report to be clean. From
r49 each spare flop takes the clock leaf net of its nearest scan flop (34
leaf nets took one or more), and its data, scan data and scan enable stay
tied. ``check_setup`` then reports only the 1.1 layout's two reset inputs
and 16 unread ``reg_wdata`` bits.

3. r49: sign-off and the spare check
====================================

r49's whole sign-off run passed every check but ``record``, which had no
row for the new configuration yet: setup +19.4 ps at SS, hold +7.2 ps at
FF, power 99.45 mW. The floorplan check's new spare items then found two
faults on its layout:

- ``spare_k36_sdf1`` lay 0.38 um outside its window, because the clear
  stage lifted every fill cell that touched a window, so legalization also
  found sites just outside it. The clear stage now lifts only fill that lies
  wholly inside a window.
- The reach from any flop was 25.05 um against a bound of 24.7 um, which was
  the reach of the nominal centres with no allowance for legalization. The
  bounds now add 1 um and round up: 21 um and 26 um.

Spares were also renamed from ``spare_k03_nand21`` to ``spare_k03_nand2_1``,
since a name ending in the kind's own digit read two ways.

4. r50: the 1.2 layout
======================

r50 is the layout of 090b6f3, which the release run rebuilds. Table 1
gives its figures against 1.1.

.. table:: Table 1. r50 against 1.1 (r45)

   ===============================  ==============  ==============
   Figure                           1.1 (r45)       1.2 (r50)
   ===============================  ==============  ==============
   setup slack at SS (sign-off)     +19.4 ps        +19.4 ps
   hold slack at FF (sign-off)      +7.2 ps         +7.3 ps
   static IR drop                   1.96%           1.96%
   routed utilization               63.33%          63.49%
   cells added / moved              274 / 0         617 / 0
   nets rerouted                    552             244
   power, sign-off workload         99.4 mW         99.5 mW
   full load at TT, power reports   --              106.9 mW
   ===============================  ==============  ==============

The floorplan check's spare items on the routed layout::

    PASS  spare_cells            control 16 clusters 224 of 224 spares 96 of 96 ties, datapath 33 clusters 231 of 231 spares 66 of 66 ties, 0 missing, 0 not planned, 0 wrong master
    PASS  spare_clusters         617 cells in 10.80 x 4.32 um windows, 0 missing, 0 unplaced, 0 outside their window, 0 in the keep-out, 0 under a blockage
    PASS  spare_ties             1171 inputs on their ties, 48 flop clocks on functional clock nets, 0 cells missing, 0 floating, 0 on other nets, 0 outputs connected, 0 other loads on tie nets, 0 ties without load
    PASS  spare_reach_control    19.04 um from u_line_out.sent_last$_SDFF_PP0_ to k31, bound 21.0 um, 5501 flops, 0 clusters empty
    PASS  spare_reach_all        25.05 um from g_set\[0\].g_half\[0\].g_bank\[0\].u_bank.read_data\[44\]$_DFFE_PP_ to k04, bound 26.0 um, 15675 flops, 0 clusters empty
    PASS  utilization            63.49% at routed, window 62.5 to 63.5% for 63% routed

Table 2 gives the spares by cell and cluster kind.

.. table:: Table 2. Spares by cell

   ===========  =======================  ==========================  =====
   Cell         Control (16 clusters)    Datapath (33 clusters)      Total
   ===========  =======================  ==========================  =====
   INVx2        32                       33                          65
   BUFx2        16                       0                           16
   NAND2x1      32                       33                          65
   NOR2x1       32                       33                          65
   AOI22x1      16                       33                          49
   OAI22x1      16                       33                          49
   AO22x1       16                       33                          49
   XOR2x2       16                       33                          49
   SDFHx1       48                       0                           48
   TIELOx1      96                       66                          162
   ===========  =======================  ==========================  =====

Each control cluster holds 14 spares and 6 tie cells and each datapath
cluster 7 spares and 2 tie cells; the plan (eco/eco2/spares.tcl) lists
every cluster's centre, tile and kind.

Sign-off's frozen check against the 1.1 final DEF, with ``spare_*``
excepted::

    PASS  frozen       8 of 8 items passed, 210 s
          ports, pins, pin_order, outline, placement, logic, clock_tree: 0 changes each
          listed: 0 frozen.except names that match no change
          note: logic: frozen.except allows 48 changes
          note: clock_tree: frozen.except allows 48 changes
    cells_added 617, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 244

The 48 excepted changes are the spare flops: the logic item counts each new
register, and the clock tree item each new sink. The 244 nets rerouted are
the 162 tie nets, the 34 clock leaf nets that took spare flops and 48
neighbouring nets.

The whole sign-off run passed 30 checks. Its ``faults`` check caught three
of the four faults; the fourth, a spare wired into the function, could not
be built because the fault's copy of the project lacked the final netlist,
which sign-off leaves out of copies over 1 MB. Its entry now lists the
netlist under ``needs``. ``record`` wrote the 23 figures of the new
configuration to runs/signoff.csv.

5. Not run or left open
=======================

No metal-only change was tried on the spares. The spare check's reach is
measured from flop origins to cluster centroids, not along routes.
