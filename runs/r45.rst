.. ===========================================================================
.. r45.rst: runs r40 to r45, the release 1.1 ECO
.. ===========================================================================

==========================================
Runs r40 to r45: the release 1.1 ECO
==========================================

1. What was run
===============

Release 1.1 adds OVERFLOW_PASS (specification, section 14) as an ECO on
the routed 1.0 database (11_eco.odb of r37's layout). Each run below took
the patched RTL through synthesis, the cone comparison and the six ECO
stages of eco/eco1. r40 tried the scripts on a change of the ID alone; r41
to r45 ran the whole change. r43 to r45 were judged by sign-off.

2. r40: the ID alone
====================

A change of the ID constant resynthesized to 811 fewer cells, and a
structural comparison of the two netlists flagged 9,977 register inputs.
Cones are therefore compared by simulation on random words, with
``scan_en`` and ``test_mode`` at 0, which flagged exactly the two read data
bits that the ID changes. Four cells were added, equivalence of the routed
netlist with the patched RTL passed in 36 s, and sign-off's frozen check
failed on the four swept gates, which the configuration now lists, and on
except names for fill that matched no change, which it no longer has.

3. r41 and r42: scan balance and repair
=======================================

The 34 new flops joined the chains next to their nearest flop, which put
22 of them into chain 2. The balance step then moved flops of chain 2 up
to 176 um into chains 9 to 15, with the scan wire on the moved flop's
functional net. After routing, setup read -131.4 ps at SS::

    g_lane[1].u_lane.u_bfly_r5.d2_im_q3[4]$_DFF_P_/QN  8  35.15 fF  440 ps slew  245.8 ps
    slack (VIOLATED)  -131.40

From r42 the chains above their share give new flops to the chains below
it, and a link longer than 20 um gets a buffer at each end. The slot cost
counts both new wires, so a second flop for the same chain goes in next to
the first. Setup then read -53.4 ps, now in the new logic, where an
``INVx1`` of the copied cone drove 13.7 fF: repair had judged the new nets
on extracted wires, which they did not have yet, so it saw no load.

4. r43 to r45: margins and sign-off
===================================

From r43 repair reads placement estimates for every net, with 25 ps of
setup margin for the new logic. It may only size new cells and buffer the
nets that the ECO changed, and it runs with every start cell locked: in
r42 a legalizing step of repair had moved ``u_line_in.base_q[31]`` by two
sites, which the fill put back on top of it (DPL-0033). Setup after
routing was +13.3 ps by the flow and +19.3 ps by sign-off, but sign-off's
hold was +1.5 ps on a scan path out of a new flop::

    +1.5 ps  u_sequencer.front_pass_overflow[5]$_DFF_P_ -> u_line_in.write_row[2]$_DFFE_PP_

r44 repaired the new logic's hold with 20 ps in hand and opened the data
and scan inputs of the registers on the clock nets that new flops joined,
whose clock now arrives a little later: sign-off read +7.2 ps. Its whole
sign-off run failed on three causes:

- 115 nets without parasitics, and power and IR drop, because the new
  flops' names held bare brackets where the start cells' hold escaped ones
  (``net u_sequencer.front_pass_overflow\[3\]$_DFF_P_ not found``). New
  cells now take escaped names.
- ``equiv`` and ``rtl`` (``u_reg_port.reg_rdata[2]``, ``[5]``) and the
  gate-level saturation run (``OVERFLOW_PASS 0b, expected 0f``): the random
  words almost never hit address 0x0018 with a read in flight, so bits 2
  and 5 kept the 1.0 read path. From r45 the register inputs of the units
  that the patches change, and every net taken over from the start
  database, are proved equal by an SMT solver (411 proofs); 40 inputs are
  rebuilt in place of 38. The ECO's own equivalence check had already
  stopped without an answer after 15 minutes.
- The fault script that takes a new flop out of its chain found no
  successor by net; it now follows the chain file.

r45 gave SIGNOFF PASS (31 passed; antenna and levels N/A), on the layout
of 945d729.

5. Figures
==========

Table 1 gives r45 against the 1.0 layout (r37, sign-off run r39).

.. table:: Table 1. ECO r45 against 1.0

   ================================  ============  ============
   Figure                            1.0 (r39)     1.1 (r45)
   ================================  ============  ============
   setup slack at SS (sign-off)      +18.5 ps      +19.4 ps
   hold slack at FF (sign-off)       +1.3 ps       +7.2 ps
   static IR drop                    1.97%         1.96%
   power, sign-off workload          99.9 mW       99.4 mW
   cells added / removed             --            274 / 10
   cells resized / moved             --            0 / 0
   nets rerouted                     --            552
   hold buffers                      3,587         3,674
   scan chains                       977 to 978    979 to 980
   gated flops                       99.01%        98.79%
   idle / half-rate cell power       2.99 / 51.0%  3.18 / 51.1%
   mutants (all, control)            27/30, 18/20  28/30, 18/20
   ================================  ============  ============

The 274 cells are 126 of the copied cones, 34 flops, 18 scan link
buffers, 87 hold and 8 slew buffers of repair and the delay cell on
``scan_in[1]``. 361 fill cells of 1.0 gave up their sites. The hold path of
1.0's worst slack, ``scan_in[1]`` into ``u_line_out.odd_q``, now passes an
``HB1xp67`` and no longer appears among the worst; the worst hold path is a
1.0 path, ``u_line_in.entry_count[5]`` to ``entry_count[7]`` at +7.2 ps.

The frozen check's lines::

    PASS  frozen       6 of 6 items passed
          ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
          placement 0 changes (frozen.except allows 10 changes)
          listed 0 frozen.except names that match no change

The worst paths into the new and rebuilt registers (``make eco1-paths``,
flow extraction)::

    setup SS  u_sequencer.started_stage[0]$_DFFE_PP_/D    +42.9 ps
    setup SS  u_sequencer.stage_delay_q[2]$_DFF_P_/D      +44.3 ps
    setup SS  u_reg_port.overflow_pass[5]$_DFF_P_/D       +518.6 ps (done bus, 740.7 ps bound)
    hold FF   u_sequencer.back_pass_overflow[4]$_DFF_P_/D +24.7 ps
    hold FF   u_reg_port.overflow_pass[0]$_DFF_P_/D       +47.6 ps

6. Not checked
==============

The cone comparison proves only the units that the patches name; inputs
elsewhere rest on the random words, and the equivalence of the finished
layout with the patched RTL is the proof for them. The 1.0 stages rerun
once in some orders of make targets, with the same result; the cause was
not found.
