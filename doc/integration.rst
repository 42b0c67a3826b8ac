.. ===========================================================================
.. integration.rst: hard macro datasheet of fft_engine
.. ===========================================================================

=========================================
Carsonella-FFT: integration datasheet
=========================================

1. Macro
========

``fft_engine`` is delivered as one flat ASAP7 hard macro of 267.84 x
167.40 um (44,836 um2) with a core of 265.68 x 165.24 um. It holds about
83,000 standard cells and twenty fakeram_256x64 SRAMs, runs ``clk`` at
1.35 GHz and ``reg_clk`` at 250 MHz at SS, 0.63 V, 100 C, and routes signals
on M1 to M7. The figures in this datasheet come from run r37 at commit
5f5e26f unless a row names another source. Every figure that involves an
SRAM rests on its typical-only Liberty and is an estimate.

The hand-off views are built by ``make handoff`` from the final routed
database into build/handoff. Table 1 lists them.

.. table:: Table 1. Hand-off views

   ==========================  ====================================  ==========================================
   View                        File                                  Note
   ==========================  ====================================  ==========================================
   layout                      fft_engine.gds                        SRAMs as empty cells; the chip merges
                                                                     its own SRAM layout
   abstract                    fft_engine.lef (views/)               pins, M8 supply pins, obstructions on
                                                                     M1 to M7, keep-out left open
   timing at SS                fft_engine_ss.lib (views/)            functional mode, extracted parasitics
   timing at FF                fft_engine_ff.lib (views/)            functional mode, extracted parasitics
   netlist                     fft_engine.v, fft_engine_phys.v       without and with physical cells
   parasitics                  fft_engine_slow.spef,                 one rule set serves both corners
                               fft_engine_fast.spef
   constraints                 fft_engine_func.sdc,                  self-contained, port delays as numbers
                               fft_engine_shift.sdc
   ==========================  ====================================  ==========================================

The LEF and both Liberty files are committed in views/ and sign-off checks
that they equal a fresh build.

2. Pins
=======

Pins sit on three edges. Table 2 gives them by edge, layer and clock; the
interface specification gives their function and timing.

.. table:: Table 2. Pins by edge

   ===============================================  ====  =========  ===========
   Pins                                             Edge  Layers     Clock
   ===============================================  ====  =========  ===========
   ``in_data[191:0]``, ``in_valid``, ``in_first``   W     M4, M6     ``clk``
   ``in_ready``                                     W     M6         ``clk``
   ``out_data[191:0]``, ``out_valid``,              E     M4, M6     ``clk``
   ``out_first``
   ``out_ready``                                    E     M6         ``clk``
   ``reg_req``, ``reg_we``, ``reg_addr``,           N     M5, M7     ``reg_clk``
   ``reg_wdata``, ``reg_ack``, ``reg_rdata``
   ``clk``, ``reg_clk``                             N     M5         --
   ``rst_n``, ``reg_rst_n``, ``test_mode``          N     M5         async
   ``scan_en``, ``scan_in[15:0]``,                  N     M5, M7     ``clk``;
   ``scan_out[15:0]``                                                ``scan_in[7]``
                                                                     on ``reg_clk``
   ``VDD``, ``VSS``                                 --    M8         --
   ===============================================  ====  =========  ===========

3. Timing
=========

3.1 Port budgets
----------------

The block was closed against the budgets of Table 3, counted from the mean
clock arrival at its registers. The chip must leave the rest of each
period to its own paths.

.. table:: Table 3. Port budgets in functional mode

   =================  ===============================  ==============================
   Ports              Outside the block                Clock
   =================  ===============================  ==============================
   ``in_*``           300 ps in and out                ``clk``, 740.7 ps
   ``out_*``          370 ps in and out                ``clk``, 740.7 ps
   ``reg_*``          2.0 ns in and out                ``reg_clk``, 4.0 ns
   scan and test      20% of the launching period      ``clk`` (``scan_in[7]``:
                                                       ``reg_clk``)
   =================  ===============================  ==============================

3.2 Clock insertion
-------------------

The chip sees the block's clock pins as the roots of its trees. Table 4
gives the insertion delay and the spread at the registers on port paths,
from the routed design with extracted wires (make clock-report).

.. table:: Table 4. Clock insertion at the registers, r37

   ===========  =======  ========  =========  ========  ===========  =======================
   Clock        Corner   Mean      Earliest   Latest    Port spread  Register clock slew
   ===========  =======  ========  =========  ========  ===========  =======================
   ``clk``      SS       346.2 ps  328.9 ps   372.6 ps  23.5 ps      57.5 ps
   ``clk``      TT       256.1 ps  243.3 ps   275.6 ps  16.4 ps      40.2 ps
   ``clk``      FF       204.4 ps  192.8 ps   221.0 ps  12.9 ps      32.4 ps
   ``reg_clk``  SS       182.3 ps  173.6 ps   193.7 ps  11.3 ps      31.2 ps
   ``reg_clk``  TT       133.0 ps  126.7 ps   146.0 ps  13.0 ps      21.2 ps
   ``reg_clk``  FF       104.5 ps  99.6 ps    117.9 ps  13.3 ps      16.4 ps
   ===========  =======  ========  =========  ========  ===========  =======================

Port spread is the largest distance of a port register's arrival from the
mean. The register clock slew limit is 60 ps at TT.

3.3 Liberty views
-----------------

The Liberty views give each input's setup and hold requirement and each
output's clock to output delay against its clock pin, at the port with no
input slew and the 10 fF load of the block's constraints. Table 5 gives the
worst of each port group, as the view states it, from the readback check
of r37 (make handoff). That check compares every port arc with flat timing
of the routed block at the same corner. Setup and hold arcs are read at a
table breakpoint, so only rounding separates them from flat timing, and
they must agree within 0.1 ps. A clock to output arc stands for the routed
output net by a pin capacitance and a load table, which cost up to 1.5 ps
in r05 and 2.3 ps in r37, so those must agree within 3 ps. Setup and hold
arcs include the block's 5% derate, while clock to output arcs do not, so
the chip applies its own cell derate to the block.

.. table:: Table 5. Worst port arcs of the Liberty views, r37 (ps)

   ==========  ======  =======  =======  ============  ============  =========
   Group       Corner  Setup    Hold     Clock to      Clock to      Largest
                                         out min       out max       deviation
   ==========  ======  =======  =======  ============  ============  =========
   ``in_*``    SS      -58.2    271.8    475.1         566.9         2.28
   ``in_*``    FF      -49.4    167.2    276.1         320.7         1.56
   ``out_*``   SS      -87.7    252.6    390.9         567.4         0.81
   ``out_*``   FF      -51.6    163.6    230.2         322.0         0.53
   ``reg_*``   SS      125.6    120.7    249.3         378.0         0.84
   ``reg_*``   FF      55.6     81.3     144.8         217.6         0.89
   scan        SS      -15.5    283.1    411.2         603.0         0.66
   scan        FF      -24.8    176.4    242.7         326.9         0.46
   ==========  ======  =======  =======  ============  ============  =========

The ``in_*`` clock to output arcs are those of ``in_ready``, and the
``out_*`` setup and hold those of ``out_ready``. The views are functional:
``scan_en`` and ``test_mode`` are held at 0 and have no arcs, and the
unread ``reg_wdata[31:16]`` have none either. The resets' arcs are recovery
checks, while the block bounds them by a delay that a timing model cannot
carry, and flat timing is about 330 ps tighter there. No port arc passes
through an SRAM, so none rests on its typical-only view, though the
views' leakage includes its 2.58 mW typical figure. Leakage is 3.38 mW at
SS and 2.62 mW at FF, and the area is the die's.

4. Power and grid
=================

The supply pins are the M8 straps, 1.6 um wide at a 10.8 um pitch, VDD and
VSS alternating. The block's own grid uses M1 and M2 rails, M5 straps of
0.312 um and M6 straps at 10.8 um, M7 straps at 21.6 um, and vias from M5
onto the macros' M4 supply pins. The chip may
route over the block on M8 between the straps and on M9; M1 to M7 are
taken. The block's static IR drop was held to 2% of the supply at the M8
pins (1.97% or 13.8 mV in r37 at TT, an estimate that rests on the SRAM's
typical view), and the chip's own drop to those pins adds to it.

Power by workload is given by make power-reports and recorded in the run
records. In r37 at TT, full load takes 106.8 mW, of which 75.3 mW are the
SRAMs (an estimate), half rate 54.7 mW and idle 3.5 mW; full load takes
101.6 mW at SS and 116.5 mW at FF.

5. Keep-out
===========

A 25 x 25 um keep-out for the chip's process and thermal monitor is centred
at 35% of the die width from the west edge and at mid-height (93.7, 83.7 um
from the die's lower-left corner). It is a placement blockage and a
routing blockage on M1 to M5, so the block's cells and M1 to M5 wires stay
out of it, and only the block's M6 and M7 wires and straps cross it. The
LEF leaves M1 to M5 open over it for the monitor.

6. Resets
=========

``rst_n`` resets the core and ``reg_rst_n`` the register port and the core.
Both are active low and asserted asynchronously. Each must be held low for
at least 24 ns (six ``reg_clk`` cycles) and may be asserted at any time.
Each is released through two asynchronous and two plain flops in each
domain, so the release is timed as data. After a reset, wait for
CORE_IN_RESET to read 0 before the first start. The interface
specification, section 4, gives the sequences in full.

7. Scan
=======

Every functional flop is a scan flop, in 16 chains from ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 2 hold 978 flops and chains 3 to 15 hold 977.
The scan flop has only an inverting output, so a chain inverts once per
flop, and a chain of odd length returns its input inverted. Chain 7 starts
with the 167 ``reg_clk`` flops of the register port, then passes a lockup
latch (``scan_lockup_7``, transparent while ``reg_clk`` is low) and goes on
through ``clk`` flops, so ``scan_in[7]`` is timed against ``reg_clk``.

The test holds ``test_mode`` at 1, which keeps every reset synchronizer
released, and drives ``scan_en`` at 1 to shift, which opens every clock
gate. Both clocks run at 100 MHz and in phase during shift. The SRAMs write
whatever their bank registers hold while the chains shift, so their
contents are lost after a test.

8. SRAMs
========

The twenty fakeram_256x64 macros come with a typical-only Liberty and no
layout. The GDS holds them as empty cells of their LEF size, and the chip
must merge the SRAM layout that its process provides. Their timing takes a
10% derate at every corner, and every arc of the block's Liberty views that
passes through an SRAM is marked as resting on the typical view. Their
power and their share of the IR drop are estimates. Each SRAM is clocked
up to 22 ps ahead of its bank registers at FF in the south row (specification, section 8.4).

9. Not verified
===============

These were not verified, or only in part:

- Scan capture (no ATPG run); only shifting is simulated, and equivalence
  is proved with ``scan_en`` and ``test_mode`` at 0.
- The SRAMs' timing, power and IR drop beyond their typical-only views.
- The keep-out's content and the chip's routing over the block.
- The block inside a chip: flat timing of chip and block together, and the
  chip's IR drop.
- The remaining items of the README's list of open items and weaknesses.

10. Release 1.1
===============

Release 1.1 adds the register OVERFLOW_PASS and reads ID 0x46465402 (the
interface specification, section 3.2). It was made as an ECO on the routed
1.0 database, so the die, the pins, their layers and places, the supply
straps, the keep-out and every 1.0 cell's place are unchanged. The chip
takes 1.1 by replacing the views of Table 1 with those of 1.1, which
``make eco1-handoff`` builds into build/eco1/handoff. The LEF and both
Liberty views are committed in views/eco1. No pin, floorplan or routing of
the chip changes.

Table 6 gives what differs for the chip.

.. table:: Table 6. Views of 1.1 against 1.0

   ==========================  ==============================================
   Item                        1.1 against 1.0
   ==========================  ==============================================
   LEF abstract                pins and size equal (``make eco1-lef-pins``)
   Liberty at SS and FF        new build; area and leakage equal, port arcs
                               within the readback tolerance of section 3.3
   netlists, SPEF, GDS         new build from the ECO database
   SDC                         rebuilt from the same constraints
   scan chains                 979 to 980 flops; chain 7 still starts with
                               the ``reg_clk`` flops and crosses once
   ==========================  ==============================================

Firmware that reads ID can tell the releases apart; a 1.0 block reads 0 at
0x0018.

11. Release 1.2
===============

Release 1.2 adds 455 spare cells and 162 tie cells to the routed 1.1
layout and changes no function (the specification, section 15). The die,
the pins, their layers and places, the supply straps, the keep-out and
every 1.1 cell's place are unchanged, so the chip takes 1.2 by replacing
the views of 1.1 with those that ``make eco2-handoff`` builds into
build/eco2/handoff. The LEF and both Liberty views are committed in
views/eco2. Table 7 gives what differs for the chip.

.. table:: Table 7. Views of 1.2 against 1.1

   ==========================  ==============================================
   Item                        1.2 against 1.1
   ==========================  ==============================================
   LEF abstract                pins and size equal to 1.0's
                               (``make eco2-lef-pins``)
   Liberty at SS and FF        new build; area equal, leakage 3.39 mW at SS
                               (3.38 mW in 1.1) and 2.62 mW at FF
   netlists                    617 more cells, all named ``spare_*``; spare
                               outputs are unconnected
   SPEF, GDS                   new build from the 1.2 database
   SDC                         rebuilt from the same constraints
   scan chains                 unchanged, 979 to 980 flops; the 48 spare
                               flops are on no chain
   ==========================  ==============================================

The chip must keep the spare cells. A flow that reads the block's netlist
for LVS or for flat timing must not sweep cells with unconnected outputs
or constant inputs, and the block's GDS holds them in place. The 48 spare
flops hang on clock leaf nets and hold 0, so they add a few microwatts of
clock power and no timing path. A later metal-only release of the block
changes its GDS on M2 to M7 and V1 to V6 alone, so the chip's masks below
those layers stay valid; its LEF pins stay as they are. Such a release
brings a new Liberty, netlist and SPEF, and a chain that takes a spare
flop grows by one flop and one inversion, which the chip's scan patterns
must follow.

12. Release 1.3
===============

Release 1.3 reads ID 0x46465403 and takes the overflow flags of a done
event from one sample of the bus, so that a core reset that meets the event
can no longer leave STATUS.OVERFLOW and OVERFLOW_PASS in disagreement (the
interface specification, sections 3.2 and 5). It was made in the metal
layers of the routed 1.2 layout with 22 of its spare cells (the
specification, section 16): no cell was added, removed, moved or resized.
The chip takes 1.3 by replacing the views of 1.2 with those that ``make
eco3-handoff`` builds into build/eco3/handoff. The LEF and both Liberty
views are committed in views/eco3. Table 8 gives what differs for the
chip.

.. table:: Table 8. Views of 1.3 against 1.2

   ==========================  ==============================================
   Item                        1.3 against 1.2
   ==========================  ==============================================
   LEF abstract                equal to 1.2's but for its header line, pins
                               and size equal to 1.0's (``make eco3-lef-pins``)
   Liberty at SS and FF        new build; area and leakage equal (3.39 mW at
                               SS, 2.62 mW at FF)
   netlists                    the same cells; 22 spares wired into the
                               function, 42 spare flops still unused
   SPEF, GDS                   new build from the 1.3 database
   mask layers                 M2 to M7 and V1 to V6 differ, every other
                               layer is equal (``make eco3-gds-xor``)
   SDC                         rebuilt from the same constraints
   scan chains                 11 of 980 flops and 5 of 979; the six sample
                               flops are in chain 7, which still starts with
                               the ``reg_clk`` flops and crosses once
   ==========================  ==============================================

The layer XOR of the two GDS files found differing shapes on M2 (409), V1
(202), V2 (648), M3 (475), V3 (367), M4 (268), V4 (200), M5 (159), V5
(125), M6 (69), V6 (29) and M7 (14), and none on the 33 other layers and
datatypes, the pin and label layers included. The chip's masks below M2
and above M7 therefore stay valid. The chains' lengths and inversions
change, so the chip's scan patterns must be rebuilt from the 1.3 chain
file.

13. The 1.5 GHz grade
=====================

The 1.5 GHz grade is a second product of the same engine. It has the
function of release 1.3 and reads the same ID (0x46465403), and it is laid
out anew and closed with ``clk`` at 1.5 GHz (666.6 ps) at SS, 0.63 V,
100 C (the specification, section 17). ``reg_clk`` stays at 250 MHz, and
the port budgets of section 3.1 hold as they stand. The chip takes the
grade from the views that ``make g15-handoff`` builds into build/g15/handoff.
The LEF and both Liberty views are committed in views/g15. The figures of
this section come from runs r56c and r57 (runs/r57.rst) and rest on the
SRAM's typical-only view wherever an SRAM is involved.

13.1 Outline and pins
---------------------

The grade's cells did not fit the outline of 1.3 within the utilization
band, so the grade is not a drop-in replacement. Table 9 gives what the
chip must change.

.. table:: Table 9. Floorplan of the grade against 1.3

   ==========================  =======================  =======================
   Item                        1.3                      grade
   ==========================  =======================  =======================
   die                         267.840 x 167.400 um     269.136 x 168.210 um
   die area                    44,836 um2               45,271 um2
   core                        265.68 x 165.24 um       266.976 x 166.050 um
   keep-out centre             (93.744, 83.700) um      (94.198, 84.105) um
   supply pins                 M8, 1.6 um at 10.8 um    M8, 1.6 um at 10.8 um
   signal pins                 511                      511, same edges,
                                                        layers and order
   ==========================  =======================  =======================

Every signal pin keeps its edge, its layer and its place in the order
along its edge, and the pins spread evenly over the longer edges, so each
pin moves by less than 1.3 um. ``make g15-lef-pins`` compares the grade's
abstract with that of 1.3 by edge, layer and order. The keep-out keeps its
size and its place at 35% of the width and mid-height, so the chip's
monitor moves with it by 0.454 um in x and 0.405 um in y.

13.2 Clock and timing
---------------------

The grade's functional constraints set ``clk`` to 666.6 ps with the same
uncertainty, derates and port budgets as 1.3. The crossings between
``clk`` and ``reg_clk`` and the reset inputs are bounded to one core
period, now 666.6 ps. Scan shift runs both clocks at 100 MHz as before.
Table 10 gives the worst port arcs of the grade's Liberty views, from the
readback check of r57 (make g15-handoff), which found every arc within its
tolerance of flat timing.

.. table:: Table 10. Worst port arcs of the grade's Liberty views, r57 (ps)

   ==========  ======  =======  =======  ============  ============  =========
   Group       Corner  Setup    Hold     Clock to      Clock to      Largest
                                         out min       out max       deviation
   ==========  ======  =======  =======  ============  ============  =========
   ``in_*``    SS      -39.3    250.5    484.8         572.7         2.28
   ``in_*``    FF      -22.7    158.6    279.5         326.3         1.30
   ``out_*``   SS      -113.2   235.4    380.5         531.9         1.00
   ``out_*``   FF      -73.9    153.4    224.6         311.3         0.73
   ``reg_*``   SS      112.1    130.8    261.9         421.9         0.97
   ``reg_*``   FF      47.2     78.0     149.0         227.3         0.45
   scan        SS      -28.3    248.5    398.0         614.3         0.34
   scan        FF      -23.5    160.0    230.0         333.5         0.36
   ==========  ======  =======  =======  ============  ============  =========

The arcs count from the clock pins, so they hold the clock insertion
delay. At the registers ``clk`` arrives 324.0 ps after its pin on average
at SS and 190.8 ps at FF, with every port register within 29.0 ps of that
mean at SS (make g15-clock-report), against 346.2 ps at SS in 1.0 to 1.3
(Table 4).

13.3 Power and grid
-------------------

The grid keeps the M1 and M2 rails, the M5 straps of 0.312 um and the M6
straps at 10.8 um, and brings the M7 straps to 10.8 um from 21.6 um. The
supply pins are unchanged.

Table 11 gives power by workload at 1.5 GHz beside 1.3's at 1.35 GHz, by
make g15-power-reports on the final netlist with extracted parasitics and
the bench's activity at each period (1.3 from run r53). SRAM power rests on
the typical-only view and is an estimate in every row.

.. table:: Table 11. Power by workload, grade (r57) against 1.3 (r53), mW

   ==========  ======  ==========  ==========  ==========  ==========
   Workload    Corner  Grade       of it SRAM  1.3         of it SRAM
   ==========  ======  ==========  ==========  ==========  ==========
   full load   TT      116.6       83.4        106.9       75.3
   half rate   TT      59.6        42.6        54.8        --
   idle        TT      3.5         2.6         3.6         --
   full load   SS      111.1       83.4        101.7       75.3
   full load   FF      126.7       83.4        116.6       75.3
   ==========  ======  ==========  ==========  ==========  ==========

The standard cells take 33.3 mW at full load, 16.9 mW at half rate (50.93%)
and 0.97 mW idle (2.92%). The supply current at full load is about 185 mA
at 0.63 V. The static drop at the M8 pins is 1.47% on VDD and 1.14% on VSS
in sign-off (r57, an estimate that rests on the SRAM's typical view), below
1.3's 1.95% despite the higher power.

13.4 Scan, spares and other items
---------------------------------

The 16 chains hold 979 and 980 flops, chain 7 starts with the ``reg_clk``
flops and crosses to ``clk`` once through its lockup latch, and the chain
file is the grade's own (build/g15/pnr/scan_chains.txt), so the chip's
scan patterns must be built for it. The six flops that sample the done bus
are ordinary registers here. The grade carries 455 spare cells and 162 tie
cells in 49 clusters as 1.2 does, on its own placement. Every other item of
sections 5 to 9 holds for the grade as it stands.

14. Revision B of the grade
===========================

Revision B is the grade of section 13 laid out anew in the outline of 1.3
(the specification, section 18). It has the function and ID of release 1.3
and the grade's clocks and budgets, and the chip takes it in the slot of
1.3 unchanged: the die, the core, the pins with their shapes, layers and
order, the supply pins and the keep-out are those of 1.3. The chip takes
revision B from the views that ``make g15b-handoff`` builds into
build/g15b/handoff, and the LEF and both Liberty views are committed in
views/g15b. The figures of this section come from run r68 (runs/r68.rst)
and rest on the SRAM's typical-only view wherever an SRAM is involved.

14.1 Outline and pins
---------------------

``make g15b-lef-pins`` reads revision B's abstract against 1.3's and
finds the same size, 267.84 x 167.40 um, and the same 513 pins, every
shape equal. ``make g15b-outline`` finds the die, the 379 rows, the pins
and the eight blockages of 1.3's final DEF in revision B's placed and
final DEF, so the keep-out stands at (93.744, 83.700) um as in 1.3, and
the chip's monitor keeps its place. A chip floorplan made for 1.3 takes
revision B with no change.

14.2 Clock and timing
---------------------

The constraints are the grade's (section 13.2). Table 12 gives the worst
port arcs of revision B's Liberty views from the readback check of r68,
as flat timing gives them, and the largest deviation of the views from
it. Every arc lies within its tolerance: 0.10 ps for setup and hold, 3 ps
for clock to output.

Every output port of revision B is driven by a cell that no cell inside
the block loads (the specification, section 18.8), so the load that the
chip puts on an output changes no path inside it, up to the output's
max_capacitance in the views. ``in_ready``, ``out_valid`` and
``scan_out`` 1, 3, 12 and 15 are driven by a BUFx4 at their pin, which
puts the clock to output of ``in_ready`` 29.7 ps later at SS than in run
r67's layout. In 1.3, ``in_ready`` and ``scan_out`` 0, 13 and 14 share
their net with cells inside.

.. table:: Table 12. Worst port arcs of revision B's Liberty views, r68 (ps)

   ==========  ======  =======  =======  ============  ============  =========
   Group       Corner  Setup    Hold     Clock to      Clock to      Largest
                                         out min       out max       deviation
   ==========  ======  =======  =======  ============  ============  =========
   ``in_*``    SS      -48.0    269.4    548.3         640.3         0.60
   ``in_*``    FF      -50.5    168.5    320.7         370.4         0.54
   ``out_*``   SS      -138.0   264.6    414.2         559.1         0.94
   ``out_*``   FF      -82.4    175.1    246.3         332.8         0.51
   ``reg_*``   SS      69.0     108.4    238.7         410.0         0.63
   ``reg_*``   FF      17.6     70.3     137.0         226.9         0.51
   scan        SS      -23.7    251.4    441.4         643.9         0.74
   scan        FF      -24.4    166.8    261.1         360.6         0.47
   ==========  ======  =======  =======  ============  ============  =========

At the registers ``clk`` arrives 365.9 ps after its pin on average at SS
and 216.6 ps at FF, with every port register within 30.8 ps of that mean
at SS (``make g15b-clock-report``). That is 41.9 ps later than the grade's
324.0 ps at SS and 19.7 ps later than 1.3's 346.2 ps, so a chip tree
balanced to 1.3's insertion sees revision B's port registers 19.7 ps later
at SS, which the Liberty arcs above already hold. ``reg_clk`` arrives
166.4 ps after its pin at SS.

14.3 Power and grid
-------------------

The grid is the grade's (section 13.3). Table 13 gives power by workload
at 1.5 GHz beside the grade's, by ``make g15b-power-reports``, on the
final netlist with extracted parasitics and the bench's activity. SRAM
power rests on the typical-only view and is an estimate in every row.

.. table:: Table 13. Power by workload, revision B (r68) against the grade (r57), mW

   ==========  ======  ==========  ==========  ==========  ==========
   Workload    Corner  Rev. B      of it       Grade       of it
                                   cells                   cells
   ==========  ======  ==========  ==========  ==========  ==========
   full load   TT      116.4       33.0        116.6       33.3
   half rate   TT      59.5        16.8        59.6        16.9
   idle        TT      3.6         1.0         3.5         0.97
   full load   SS      110.9       27.6        111.1       --
   full load   FF      126.3       42.9        126.7       --
   ==========  ======  ==========  ==========  ==========  ==========

The standard cells take 33.0 mW at full load, 16.8 mW at half rate
(50.97%) and 1.0 mW idle (3.03%).

14.4 Scan, spares and other items
---------------------------------

The 16 chains hold 979 and 980 flops as in the grade, stitched on
revision B's own placement, so the chip's scan patterns must be built from
revision B's chain file (build/g15b/pnr/scan_chains.txt). Revision B
carries the spares of 1.2 in 49 clusters on its own placement, with a
control reach of 20.27 um and a reach of 24.59 um from every flop. Every
other item of sections 5 to 9 and 13.4 holds for revision B as it stands.
