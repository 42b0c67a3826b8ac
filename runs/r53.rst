.. ===========================================================================
.. r53.rst: runs r52 and r53, the release 1.3 metal-only fix
.. ===========================================================================

================================================
Runs r52 and r53: the release 1.3 metal-only fix
================================================

1. What was run
===============

Release 1.3 fixes review item V2 in the metal layers of the routed 1.2
database (21_fill.odb of the r50 layout, which this checkout rebuilt to the
same content) with 22 spare cells (specification, section 16). Each run
generated the plan with ``fix_plan.py`` and ran the three stages of
eco/eco3: 22_edit (8 s), 23_route (13 s, 83 nets laid again) and 24_final
(13 s), then the GDS. r52 is the trials of the plan and the first whole
sign-off run of the final layout; r53 is the whole sign-off run of the
same layout at the release bars.

2. r52: shift-path hold of the scan changes
===========================================

The first plan clocked the k36 sample flops from ``clknet_leaf_0_reg_clk``
and the k38 ones from ``clknet_leaf_3_reg_clk``, the nearest free leaves,
and moved the runs between chains over the shortest links. The final
stage's hold at FF (flow figure) fell from 1.2's +7.7 ps to +2.4 ps::

    g_set[1].g_half[1].g_bank[2].u_bank.read_data[17]$_DFFE_PP_/SI  229.13  231.57  2.44 (MET)

That flop heads a moved run, and its new 1.6 um link came from a flop on
another bank's gated clock. With links between different clock nets
counted 15 um longer, the clk paths returned to +7.7 ps, but a sample flop
then fed ``cfg_inverse`` at +4.9 ps, and with gated next flops refused,
``overflow_pass[3]`` at +3.9 ps::

    spare_k36_sdf_1/CLK     78.12   (clknet_leaf_0_reg_clk, under clkbuf_1_0__f)
    overflow_pass[3]/CLK   111.59   (clknet_leaf_7_reg_clk, under clkbuf_leaf_1)

Leaf 0 hangs directly under the first branch and leaf 7 one buffer lower,
33 ps later at FF. Each sample flop now takes the leaf of the flop after it
in the chain, so its shift path out has no skew and the one in has that of
the link it replaces. The final stage's hold came back to +7.7 ps and
setup stayed at +13.3 ps (flow figures, as in 1.2).

3. r52: equivalence
===================

``make eco3-equiv`` ended twice with no answer (exit 2) after about 15
minutes::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The first run had taken the 1.1 synthesis stages as hints, because
``SYNTH_STAGES`` on the sub-make's command line reached the 1.1 synthesis
too, which then wrote its stages into the 1.3 folder. ``EQUIV_STAGES`` now
names the stages of the proof alone; the 1.1 synthesis was run again and
gave the same netlist (same checksum). The second run, with the right
stages, reported 10,494 registers without a partner. Five trials, each
with four threads, found the cause:

.. table:: Table 1. Equivalence trials on the 1.3 layout

   ====================================================  ====================  ==========
   Trial                                                 Verdict               Wall time
   ====================================================  ====================  ==========
   1.3 synthesized netlist against the 1.3 RTL           equivalent (exit 0)   < 2 min
   layout, sample flops named as ``pass_sample_n``       equivalent (exit 0)   2 min
   layout, 1.1 stages as hints                           none after 10 min     stopped
   layout, reset named in the job                        none after 10 min     stopped
   layout, alias wires for the spares in a stage         none after 6 min      stopped
   ====================================================  ====================  ==========

The checker pairs registers through the names of the synthesis stages and
finds no relation for a spare flop that stands for an RTL register.
``alias_registers.tcl`` now names the plan's six sample flops as their
registers in the checker's copy of the netlist, and fails unless each is
found once; the layout keeps the spare names. The proof then took 76 s.
Sign-off's own ``equiv`` and ``rtl`` checks matched the spare flops
unaided.

4. r52: sign-off
================

The whole run with ``--record`` passed 30 checks, wrote the 23 figures of
the new configuration to runs/signoff.csv, and failed ``faults``::

    error overflow_from_bus: the command prints 'broke the rule' without the fault too

A passing race test prints ``0 broke the rule``. The fault entry now looks
for ``RULE BROKEN``, which only a broken trial prints, and ``--only
faults`` then caught 3 of 3: an added inverter (``frozen``), a freed spare
input left floating (``structure``) and STATUS.OVERFLOW wired back to the
bus's ``done_overflow`` (the race test, 128 trials broken).

5. r53: the 1.3 layout at the release bars
==========================================

``signoff run signoff/fft_engine_eco3.toml --release`` on the r52 layout
gave SIGNOFF PASS with 32 checks passed (34 min, eight jobs; not
applicable: antenna, which the kit lacks, and levels), ``record`` within
its bounds and ``faults`` 3 of 3. Table 2 gives its figures against 1.2.

.. table:: Table 2. r53 against 1.2 (r50)

   ===============================  ==============  ==============
   Figure                           1.2 (r50)       1.3 (r53)
   ===============================  ==============  ==============
   setup slack at SS (sign-off)     +19.4 ps        +19.4 ps
   hold slack at FF (sign-off)      +7.3 ps         +7.2 ps
   static IR drop                   1.96%           1.95%
   cells added / removed / moved    617 / 0 / 0     0 / 0 / 0
   cells resized                    0               0
   nets rerouted                    244             95
   power, sign-off workload         99.5 mW         99.2 mW
   clock skew, clock slew           43.4, 41.7 ps   43.4, 42.3 ps
   mutants                          28/30, 18/20    27/30, 18/20
   ===============================  ==============  ==============

Sign-off's frozen check against the 1.2 final DEF kept ports, pins, pin
order, outline, placement, base layers and the clock tree, with the six
sample flops excepted from the clock tree::

    PASS  frozen       8 of 8 items passed
          note: clock_tree: frozen.except allows 6 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 95

The goals on setup (at least +18.5 ps), hold (at least +5.0 ps) and IR drop
(at most 1.97%) passed with the ECO's size goals. The 95 rerouted nets are
the 83 that the edits touched and 12 neighbours, within the estimate of
104 (bound 110). The mutant draw of 1.3 left the five survivors that the
README lists.

The same layout was rebuilt from a clean checkout of 69987f2 by CI: its
final DEF has the checksum of the r52 DEF. In that clone, brought to
1f62db7, ``make eco3-signoff SIGNOFF_ARGS=--release`` (62 min) passed every
own check of Table 3 and 30 sign-off checks with the same figures; lock
was not applicable outside the project's folder, and ``record`` failed::

    error run: runs/signoff.csv has no row for fft_engine_eco3: run once with --record, and commit it

The row was committed after 1f62db7, at 99d97c2.

6. Own checks of the 1.3 layout
===============================

Table 3 gives the project's checks on the r52 layout.

.. table:: Table 3. Own checks of the 1.3 layout

   ========================================  ================================================
   Check                                     Result
   ========================================  ================================================
   plan against its generator                matches
   floorplan check, used spares              19 of 19 passed; 22 spares used, 64 inputs
                                             driven by the function; 1,113 inputs on ties
   router check                              0 violations, setup +13.3 ps, hold +7.7 ps
   equivalence with the 1.3 RTL              equivalent (exit 0), 76 s
   scan shift                                PASS, 16 chains of 979 and 980 flops
   scan capture, 16 patterns                 0 of 250,800 bits, 3,648 output bits and
                                             82,240 SRAM words; 6 sample flops compared
   race test on 1.2 (its self-test)          1,584 trials, 128 broke the rule, all at the
                                             accept edge
   race test on 1.3                          1,584 trials, none broke the rule
   layer XOR against 1.2                     M2 to M7 and V1 to V6 differ, 33 other
                                             layers equal
   LEF pins against 1.0                      513 pins and the size equal
   gated flops, SLVT share, quiet datapath   98.76%, 1.02%, 0 toggles
   power reports at TT                       full load 106.9 mW, half rate 54.8 mW,
                                             idle 3.6 mW; SS 101.7 mW, FF 116.6 mW
   SRAM clock offset at FF                   -11.7 to 42.2 ps (bound -40 to 173 ps)
   unit tests, model, four-state run         pass; 0 unknowns in 4,189 core cycles
   ========================================  ================================================

The six sample flops are ungated, so the share of flops behind clock gates
fell from 98.80% to 98.76%.

The floorplan check now takes a fix plan's used spares, and the capture and
equivalence recipes changed too, so 1.2's configuration ran its faults
again (``--only faults,lock``): 4 of 4 caught, and ``lock`` passed for all
four configurations.

A dry run (``make -n``) of each release's goal after the complete build,
once, started no layout stage and no synthesis. ``final`` listed its
floorplan check and clock report, which always run, and the write of the
layout SDC wrapper; ``eco1``, ``eco2`` and ``eco3`` listed the copy of the
patched sources, whose doc/ files had changed, and the 1.1 synthesis
sub-make, which only compares its inputs.

7. Not run or left open
=======================

No gate-level run applies real resets across a done event: the race test
forces the bus bits, and the RTL bench sweeps core resets. The bench
compares the flags with its model at each status snapshot that isolates
one event, which runs at full event rate cannot do for every event. A
whole release run from a clean checkout of all four releases was not run
for 1.3; 1.0 to 1.2 were last signed off in r51.
