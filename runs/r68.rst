.. ===========================================================================
.. r68.rst: run r68, revision B with buffers on its shared output ports
.. ===========================================================================

================================================================
Run r68: revision B with buffers on its shared output ports
================================================================

1. What was run
===============

r68 found the cause of the failing Liberty arc of revision B, the setup of
``out_ready``, on the layout of run r67 rebuilt in a clean checkout of
c2faba8 (final DEF checksum 1cd6bf00b7d8b28ea21c2e2d0912e8ea, that of r67's
flow 7). It then added a stage to revision B's flow, ran the whole flow and
every own check of revision B at commit 241d35e, committed the views and
the layout picture, and ran the whole sign-off of revision B, first in the
project's checkout with the figures recorded and then at the release bars
from a clean checkout (sections 5 and 6). Every run of the router used
eight threads, except the probes of section 2, which used four.

2. Cause of the arc
===================

The readback check compares the views with flat timing of the routed
block under the same constraints, every port delay at zero. On r67's
layout the views gave ``out_ready`` a setup 0.59 ps (SS) and 0.24 ps (FF)
more pessimistic than flat timing, against a tolerance of 0.10 ps, while
every other input arc agreed within 0.01 ps. The worst paths of
``out_ready`` end at the enables of 28 clock gates of ``line_out``
through the port buffer, an OR2 (``remap11130``) and a BUFx16f that drives
all of them. The OR2's other input comes, through a NAND2
(``remap11129``), from the reset's fan-out and from the net of
``out_valid``, which drives the output port and that NAND2.

Each probe of Table 1 wrote the SS view from the routed database in a
session of its own, as ``make g15b-handoff`` does, and timed the same
paths flat, with one change each. The margin is the setup that the view
gives at zero slew, and for flat timing the period less the uncertainty
and the port's slack, so the two agree when the view is exact.

.. table:: Table 1. Probes of the out_ready setup at SS, rise and fall (ps)

   ==========================================  =================  =================  ===========
   Change in both sessions                     Flat margin        View margin        Gap
   ==========================================  =================  =================  ===========
   none                                        -137.92, -138.78   -137.33, -137.86   0.59, 0.92
   exceptions left out of the writing session  --                 -137.33, -137.86   unchanged
   no derates                                  -156.59, -157.84   -156.03, -156.97   0.56, 0.87
   no derates, ideal clocks                    +158.73, +152.71   +158.73, +153.58   0.00, 0.87
   gates' joined inputs timed one by one       -137.92, -138.78   -137.33, -137.86   0.59, 0.92
   OR2 input B cut off from its output         -138.30, -139.03   -138.30, -139.03   0.00, 0.00
   slew at OR2 input B fixed at flat's         --                 -137.92, -138.78   0.00, 0.00
   slew at NAND2 input A fixed at flat's       --                 -137.92, -138.78   0.00, 0.00
   slew at NAND2 input B fixed at flat's       --                 -137.33, -137.86   0.59, 0.92
   ==========================================  =================  =================  ===========

Flat timing takes the larger of its inputs' slews at the OR2's output, and
there input B's sets it (26.94 ps rising against 25.12 ps from
``out_ready``'s side). In the writing session input B's slew is larger
still, and only through the NAND2's input on the ``out_valid`` net. Flat
timing with a load on ``out_valid`` shows what the writer does:

.. table:: Table 2. Flat out_ready setup margin at SS against the load on out_valid

   ==============  ==================  ===========================
   Load (fF)       Rise margin (ps)    Slew at NAND2 input A (ps)
   ==============  ==================  ===========================
   0               -137.96             62.7
   10 (the SDC)    -137.92             122.0
   40              -137.67             312.0
   80              -137.36             570.2
   160             -136.75             1,087.6
   ==============  ==================  ===========================

About 84 fF gives the view's -137.33 ps, and 84 fF over the port net's own
8.03 fF is 92.16 fF, the largest load of the view's tables for
``out_valid`` and its max_capacitance. The router writes the input arcs
with each output at the largest load of its tables, where flat timing
takes the constraints' 10 fF, so any path inside the block that a port net
loads moves with it, and the views cannot hold that. At FF the same cause
gives 0.24 ps.

3. The port buffer stage
========================

A first attempt buffered every output port in the placement stage (244
BUFx4, each port net kept from repair). The readback gave 0.00 ps on
``out_ready``, but repair moved with the new netlist, the routed
utilization came to 63.56%, over the band's 63.5%, and the final stage's
setup to +0.7 ps. It was not kept.

The stage kept, ``g15b/flow/port_buffers.tcl`` (10_ports, between detailed
routing and the final stage), finds the output ports whose net has loads
inside on the routed database, gives each a BUFx4 at its pin that drives
the port alone, renames the old net and gives the port a new net under the
port's name, keeps that net from repair, routes the changed nets anew and
fails if any port still shares its net. With its buffering skipped, in a copy of the
script, it failed as it must, with the stage's error::

    port buffers: scan_out[3] still shares its net
    port_buffers: 6 output ports still share their net with cells inside

On r68's flow the stage logged::

    port buffers: 6 output ports share their net with cells inside
      in_ready         buffer at 1.080 162.192 um, 8 loads inside stay on the driver
      out_valid        buffer at 266.382 162.972 um, 1 loads inside stay on the driver
      scan_out[12]     buffer at 209.104 166.050 um, 1 loads inside stay on the driver
      scan_out[15]     buffer at 256.336 166.050 um, 1 loads inside stay on the driver
      scan_out[1]      buffer at 28.688 166.050 um, 1 loads inside stay on the driver
      scan_out[3]      buffer at 60.924 166.050 um, 3 loads inside stay on the driver
    figures 10_ports: cells 158384, utilization 63.32%, setup_wns_ps 6.6, setup_tns_ps 0.0, hold_wns_ps 8.2, port_buffers 6, drc 0, wiring_faults 0, rerouted_nets 12, SLVT 1.5%
    figures 11_eco: cells 158384, utilization 63.32%, setup_wns_ps 6.6, setup_tns_ps 0.0, hold_wns_ps 8.2, drc 0, wiring_faults 0, rerouted_nets 0, SLVT 1.5%

Every stage before it gave r67's figures, since its inputs were r67's.
The final DEF has the checksum d96308e19d9f298fc97e59df48dd2f51. The
grade's layout, rebuilt in the same checkout, kept r60's checksum,
fbefdd9c4ca36f8292a79546e2527cfc.

The released layouts were read for the same fault: 1.0 to 1.3 have four
output ports whose net loads cells inside (``in_ready`` with 10 loads and
``scan_out`` 0, 13 and 14 with one each), and 1.4 has ``in_ready`` with
one. Their readbacks pass within 0.10 ps, and they were not changed.

4. Own checks of the final layout
=================================

One ``make -k`` of revision B's checks at commit 241d35e (the
prerequisites of ``make g15b-signoff`` but the sign-off run):

.. table:: Table 3. Own checks of revision B, r68

   ===============================  ===================================================
   Check                            Result
   ===============================  ===================================================
   lock, design, bench              pass
   early sign-off of the placement  pass (placement, constrained, exceptions, sdc)
   equivalence, final netlist       equivalent
   outline against 1.3              die, 379 rows, 513 pins, 8 blockages equal
   floorplan check, routed          63.33%, 0 faults; spare reach 20.27 and 24.59 um
   scan shift, scan capture         16 chains pass; 0 of 250,752 bits mismatch
   clock report                     port registers within 30.8 ps of the mean at SS
   SRAM clock offset                -25.6 to 50.5 ps at FF, at most 121.9 ps at SS
   hold cells by class              752, 482, 2,090, 0; 3,324 of 4,500
   hold cells against setup         no end below 0 ps, closest +13.1 ps
   power at TT                      33.0 mW of cells; idle 3.03%, half rate 50.97%
   race test at 666.6 ps            0 of 1,584 trials broken
   LEF against 1.3                  size and 513 pins equal
   Liberty readback                 pass: every arc within tolerance at SS and FF,
                                    ``out_ready`` setup 0.00 ps off flat timing
   ===============================  ===================================================

Every self-test failed as it must. Table 4 gives the readback's worst arcs
by group, flat timing's figure and the largest deviation of the view.

.. table:: Table 4. Worst port arcs of the readback, r68 (ps)

   ==========  ======  =======  =======  ============  ============  =========
   Group       Corner  Setup    Hold     Clock to      Clock to      Largest
                                         out min       out max       deviation
   ==========  ======  =======  =======  ============  ============  =========
   ``in_*``    SS      -47.95   269.36   548.29        640.26        0.60
   ``in_*``    FF      -50.45   168.47   320.72        370.42        0.54
   ``out_*``   SS      -137.99  264.61   414.19        559.11        0.94
   ``out_*``   FF      -82.38   175.09   246.29        332.81        0.51
   ``reg_*``   SS      68.99    108.37   238.73        409.97        0.63
   ``reg_*``   FF      17.57    70.33    136.97        226.88        0.51
   scan        SS      -23.68   251.37   441.40        643.88        0.74
   scan        FF      -24.36   166.81   261.08        360.64        0.47
   ==========  ======  =======  =======  ============  ============  =========

The buffer puts the clock to output of ``in_ready`` 29.7 ps later at SS
(548.29 against 518.57 ps at its shortest) and 13.9 ps later at FF, and
the shortest scan output 17.3 ps later at SS. The largest clock-to-output
deviation fell from 2.17 to 0.94 ps, since ``in_ready``'s had been the
largest.

5. Sign-off run
===============

``signoff run signoff/fft_engine_g15b.toml --record -j 8`` ran in the
project's checkout at commit 536e160, after the views and the picture were
committed, with the grade's layout built for the planted fault. It took
72 min 35 s and ended in::

    SIGNOFF PASS fft_engine_g15b: 31 passed; not applicable: antenna, levels, record

with these figures from its reports::

    func SS setup +12.4 ps    func FF hold +2.7 ps
    shift SS setup +430.4 ps  shift FF hold +2.7 ps
    IR drop VDD 1.25%, VSS 1.33%
    mutants 28 of 30, control 18 of 20; lines 1,099 of 1,099, branches 437 of 438
    faults 3 of 3: the 1.35 GHz clock file caught by sdc (740.7 ps),
      the M7 VDD straps caught by ir (8.71%), the grade's database by the bound check

``rebuilt`` found the committed views equal to the built ones, ``frozen``
passed 4 of 4 against 1.3's final DEF, and ``record`` wrote its 23
figures into runs/signoff.csv: against r67's, the cell area rose by 0.6
um2, the wire length by 7 um and the hold slack fell by 0.006 ps. The four
surviving mutants are four of the five of the release notes, Table 15
(the bank enable without reset, the bank table bit, ``line_in``'s busy bit
and ``line_out``'s start condition).

6. Release run from a clean checkout
====================================

``make g15b-signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` ran in a clean
clone of 6be1f52, which holds r68's recorded figures. It built 1.0 to 1.3,
the grade and revision B from synthesis, ran every own check of revision B
(each self-test failed as it must) and then ``signoff run
signoff/fft_engine_g15b.toml -j 8 --release``. Revision B's final DEF
came out with r68's checksum, d96308e19d9f298fc97e59df48dd2f51, and the
grade's with r60's. The whole make took 105 min 49 s and ended in::

    SIGNOFF PASS fft_engine_g15b: 31 passed; not applicable: lock, antenna, levels

with the figures of section 5 (setup +12.4 ps at SS, hold +2.7 ps at FF,
drop 1.25% and 1.33%, mutants 28 of 30 and 18 of 20), ``record`` passing
25 of 25 against runs/signoff.csv and ``faults`` 3 of 3. ``lock`` was not
applicable outside the project's folder, as in the earlier clean-checkout
runs; it passed in section 5.

CI's command, ``.ci/run`` in a clean clone of 6be1f52 with an empty HOME,
passed in 14 min 17 s.

7. Not done
===========

``make signoff`` over all six configurations was not run as one command;
a run of it from a clean checkout of c2faba8 had stopped at revision B's
hand-off, the step that section 6 ran. The released layouts' shared
output ports (section 3) were not changed. The area by kind of the
specification's Table 31 was not counted again.
