.. ===========================================================================
.. release_notes.rst: fft_engine releases and their sign-off
.. ===========================================================================

==============================
Carsonella-FFT release notes
==============================

1. Releases
===========

``fft_engine`` is the one-dimensional FFT engine of a particle-mesh Ewald
accelerator, hardened as one flat ASAP7 macro. Releases 1.0 to 1.3 run
``clk`` at 1.35 GHz on one layout of 267.84 x 167.40 um, and each of them
is built on the routed database of the one before. Release 1.4 is the
1.5 GHz grade, the function of 1.3 laid out anew in a die of 269.136 x
168.210 um. Table 1 lists the releases, the runs that their figures come
from and the run that signed each off.

.. table:: Table 1. Releases

   =======  ==============================  ===========================  ==========================  ======================
   Release  Change                          Built as                     Figures                     Release run
   =======  ==============================  ===========================  ==========================  ======================
   1.0      the engine at 1.35 GHz          full flow                    layout of r37, r39          r39 at 0d3189a
   1.1      OVERFLOW_PASS, ID 0x46465402    ECO on the routed 1.0        r45                         r46
                                            database (eco/eco1)
   1.2      455 spare and 162 tie cells,    ECO on the routed 1.1        r50, layout of 090b6f3      r51 at 16ba8c4
            scan capture test               layout (eco/eco2)
   1.3      fix of review item V2,          metal layers of the routed   r52, r53 at 69987f2         r53
            ID 0x46465403                   1.2 layout (eco/eco3)
   1.4      the 1.5 GHz grade, ``clk`` at   new layout (g15/)            r57, r58 at 2837516         r60 at fcc5a76
            666.6 ps
   1.5      revision B of the grade, in     new layout in 1.3's outline  r68 at 241d35e, 536e160     r68 at 6be1f52
            1.3's outline and pins          (g15/ with g15b/)
   =======  ==============================  ===========================  ==========================  ======================

Releases 1.0 to 1.5 stay buildable and signed off side by side. The
four releases at 1.35 GHz passed together at the release bars in run r54
at d40a37c, and again one at a time in the clean checkout of fcc5a76 that
ran the release run of the grade (r62 for 1.3, r63 for 1.2, r64 for 1.1
and r65 for 1.0). The pictures in doc/images show 1.0
(`layout_units.png <images/layout_units.png>`_), 1.2
(`layout_spares.png <images/layout_spares.png>`_), 1.3 with its spare
clusters (`layout_fix.png <images/layout_fix.png>`_) and the grade's
layout of run r57 with its SLVT cells and M5 to M7 straps
(`layout_g15.png <images/layout_g15.png>`_, ``make g15-picture``).

2. Figures by release
=====================

Table 2 gives every target of the specification with its figure in each
release and the check that measured it. Timing figures are sign-off's, at
SS (setup) and FF (hold) with extracted parasitics. Those that touch the
SRAMs rest on its typical-only Liberty and are estimates. The grade's clock
target is 666.6 ps, and its figures come from r57 and the recording run
r58 at commit 2837516, which the release run r60 at fcc5a76 repeated.
Releases 1.3 and 1.4 meet every target. The ECO bounds come from the size
estimate of the specification, section 14.5, and utilization is counted by
the floorplan check over the core less the keep-out.

.. table:: Table 2. Targets against measured figures by release

   =========================================  ===================  ======================  ======================  ======================  ======================  ========================  ============================
   Target                                     Limit                1.0 (r39)               1.1 (r45)               1.2 (r50)               1.3 (r53)               1.4 (r57, r58)            Measured by
   =========================================  ===================  ======================  ======================  ======================  ======================  ========================  ============================
   Core clock at SS, setup slack              >= 0 at 740.7 ps     +18.5 ps                +19.4 ps                +19.4 ps                +19.4 ps                +9.5 ps at 666.6 ps       sign-off ``slack``
   Hold slack at FF                           >= 0                 +1.3 ps                 +7.2 ps                 +7.3 ps                 +7.2 ps                 +7.7 ps                   sign-off ``slack``
   Register clock 250 MHz, ports 2.0 ns       budgets              met                     met                     met                     met                     met                       sign-off ``slack``, ``sdc``
   Stream port budgets (300 ps in, 370 out)   budgets              met                     met                     met                     met                     met                       sign-off ``slack``, ``sdc``
   Modes func and shift                       both timed           both timed              both timed              both timed              both timed              both timed                sign-off ``slack``
   Batch of 42 lines of 60                    <= 3,300 cycles      3,250                   3,250                   3,250                   3,250                   3,250                     bench ``workload``
   Batch of 40 lines of 64                    <= 5,300 cycles      5,200                   5,200                   5,200                   5,200                   5,200                     bench ``batch64``
   Die area                                   <= 46,440 um2        44,836 um2              44,836 um2              44,836 um2              44,836 um2              45,271 um2                sign-off ``goals``
   Outline 1.6:1 at 63% utilization           62.5 to 63.5%        63.26%                  63.33%                  63.49%                  63.49%                  63.25%                    floorplan check
   Keep-out 25 x 25 um at 35% width           placement, M1-M5     clear                   clear                   clear                   clear                   clear                     floorplan check
   Pins by edge                               W, E, N              511 pins, 0 wrong       511 pins, 0 wrong       511 pins, 0 wrong       511 pins, 0 wrong       511 pins, 0 wrong         floorplan check
   Signal routing M1 to M7                    no wire above M7     none above M7           none above M7           none above M7           none above M7           none above M7             floorplan check, ``routing``
   Static IR drop per rail                    <= 2%                1.97%                   1.96%                   1.96%                   1.95%                   1.47%                     sign-off ``ir``
   Full scan, 16 balanced chains              within one flop      977 to 978 flops        979 to 980 flops        979 to 980 flops        979 to 980 flops        979 to 980 flops          floorplan check, scan shift
   Clock gates test-enabled                   all                  all on ``scan_en``      all on ``scan_en``      all on ``scan_en``      all on ``scan_en``      all on ``scan_en``        scan shift, flow
   SLVT share                                 <= 35%               1.03%                   1.03%                   1.02%                   1.02%                   0.98%                     ``make slvt-check``
   Flops behind clock gates                   >= 90%               99.01%                  98.79%                  98.80%                  98.76%                  98.80%                    ``make gated-check``
   Idle standard-cell power                   <= 15% of full load  2.99%                   3.18%                   3.18%                   3.19%                   2.92%                     ``make power-check``
   Half-rate standard-cell power              <= 62% of full load  51.00%                  51.11%                  51.11%                  51.11%                  50.93%                    ``make power-check``
   Quiet radix-3 and radix-5 nets, 64 points  0 toggles            0                       0                       0                       0                       0                         ``make quiet-check``
   Router DRC, DRC and LVS                    none                 0, 0, pass              0, 0, pass              0, 0, pass              0, 0, pass              0, 0, pass                sign-off ``drc``, ``lvs``
   Equivalence, crossings, gate simulation    pass                 pass                    pass                    pass                    pass                    pass                      sign-off
   Coverage                                   >= 90%               100% of lines/branches  100% of lines/branches  100% of lines/branches  100% of lines/branches  100% of lines/branches    sign-off ``coverage``
   Mutants                                    26 of 30, 14 of 20   27 of 30, 18 of 20      28 of 30, 18 of 20      28 of 30, 18 of 20      27 of 30, 18 of 20      27 of 30, 18 of 20        sign-off ``mutants``
   Hand-off views equal a fresh build         equal                equal                   equal                   equal                   equal                   equal                     sign-off ``rebuilt``
   Design-specific faults caught              all                  7 of 7                  3 of 3                  4 of 4                  3 of 3                  2 of 2                    sign-off ``faults``
   ECO: start cells moved                     0 (1.1)              --                      0                       0                       0                       --                        sign-off ``frozen``
   ECO: cells added                           <= 300 (1.1), 617    --                      274                     617                     --                      --                        sign-off ``frozen``
   ECO: nets rerouted                         <= 700 (1.1), 330    --                      552                     244                     --                      --                        sign-off ``frozen``
   ECO: hold at FF                            >= +2.7 ps, +5.0     +1.3 ps                 +7.2 ps                 +7.3 ps                 +7.2 ps                 --                        sign-off ``slack``
   Spare ECO: setup, IR drop                  >= +18.5 ps, 1.97%   --                      --                      +19.4 ps, 1.96%         +19.4 ps, 1.95%         --                        sign-off ``slack``, ``ir``
   Spares: cells, windows, ties, outputs      as planned           --                      --                      617 of 617              617, 22 used            617 of 617                floorplan check
   Spares: reach from control-unit flops      <= 21 um             --                      --                      19.04 um                19.04 um                20.59 um                  floorplan check
   Spares: reach from any flop                <= 26 um             --                      --                      25.05 um                25.05 um                24.69 um                  floorplan check
   Scan capture, 16 patterns                  0 mismatches         0 of 250,160 bits       0 of 250,704 bits       0 of 250,704 bits       0 of 250,800 bits       0 of 250,752 bits         ``make scan-capture``
   SRAM clock offset at FF, routed            -40 to 173 ps        -11.7 to 42.1 ps        -11.7 to 42.2 ps        -11.7 to 42.2 ps        -11.7 to 42.2 ps        -28.4 to 25.8 ps          ``make sram-clock-offset``
   Metal fix: cells added, removed, moved     0 (1.3)              --                      --                      --                      0, 0, 0                 --                        sign-off ``frozen``
   Metal fix: cells resized, nets rerouted    0, <= 110 (1.3)      --                      --                      --                      0, 95                   --                        sign-off ``frozen``
   Metal fix: mask layers against 1.2         M2-M7, V1-V6 only    --                      --                      --                      12 of 45 differ         --                        ``make eco3-gds-xor``
   Done event met by a core reset             rule holds           --                      --                      broken                  holds                   holds                     race test
   =========================================  ===================  ======================  ======================  ======================  ======================  ========================  ============================

3. Sign-off and RTL freeze
==========================

3.1 Configurations
------------------

The project's sign-off is the ``signoff`` command together with the
project's own checks in scripts/ and the Makefile. The own checks cover the
floorplan and scan targets, the scan shift simulation, the power ratios and
power reports, gated flops, the SLVT share, the quiet datapaths, router DRC
and slack, clock insertion and skew at the port registers, the four-state
reset simulation, equivalence of the final netlist and the readback of the
hand-off views. Each own check has a self-test that shows it failing on a
bad input. Only SIGNOFF PASS counts as signed off, and nothing stands in
signoff/pending.

Every release has its own sign-off configuration with the same locked
limits, and the grade has the grade's locked limits (``clk`` at
0.6666 ns). Table 3 gives what each configuration adds.

.. table:: Table 3. Sign-off configurations

   =======  ========================  ===========================================  ==========================================
   Release  Configuration             Frozen table and goals                       Faults of its own
   =======  ========================  ===========================================  ==========================================
   1.0      fft_engine.toml           none                                         seven design-specific faults
   1.1      fft_engine_eco1.toml      starts from the 1.0 routed DEF, goals on     a flag counted in the next pass, a new
                                      the ECO's size                               flop left out of its chain, a start cell
                                                                                   moved
   1.2      fft_engine_eco2.toml      starts from the 1.1 routed DEF and keeps     a floating spare input, a spare in the
                                      ports, pins, pin order, outline,             keep-out, a spare out of its cluster, a
                                      placement, logic and clock tree with only    spare wired into the function
                                      ``spare_*`` excepted, goals on the spare
                                      ECO's size
   1.3      fft_engine_eco3.toml      starts from the 1.2 routed DEF and keeps     a cell added, a freed spare input left
                                      ports, pins, pin order, outline,             floating, STATUS.OVERFLOW wired back to
                                      placement, base layers and the clock tree    the bus as in 1.2 (caught by the race
                                      with only the six sample flops excepted      test)
   1.4      fft_engine_g15.toml       starts from 1.3's final DEF and keeps its    the layout timed with the 1.35 GHz
                                      ports and pin order                          clock file (``sdc`` catches it at
                                                                                   0.7407 ns), the VDD straps of M7 taken
                                                                                   out over the middle third (``ir``
                                                                                   catches 8.68%)
   =======  ========================  ===========================================  ==========================================

Release 1.2 signs off 1.1's resynthesized netlist. Sign-off's structure
check raised no item for the spares' open outputs, so no [[allow]] entry
names them. Release 1.3 signs off its resynthesized netlist. Its goals hold
the cells added, removed, resized and moved at 0, the rerouted nets at 110
and the margins of 1.2 (setup +18.5 ps, hold +5.0 ps, IR drop 1.97%), and
it adds crossing entries for the sampled done bus. The grade takes the 1.3
RTL and bench with the same tests and arguments (g15/design.json) and the
crossings of 1.3 with the sample flops under their RTL name.

3.2 CI and make signoff
-----------------------

CI runs the model, unit and four-state checks, then ``lock``, ``design``
and ``bench`` of all five configurations (with ``coverage`` and
``mutants`` for 1.0). It then runs the grade's flow from synthesis through
detailed routing and its final ECO stage with the router and floorplan
checks and their self-tests, ``signoff run --early`` on the grade's placed
database and equivalence of the grade's final netlist. The released layouts
of 1.0 to 1.3 and their checks moved to ``make signoff``, and CI (.ci/run
from a clean clone with an empty HOME) passed in 1,218 s at 2837516.

``make signoff`` rebuilds the released layouts with their router,
floorplan, equivalence and scan checks. It then runs the checks of Table 4
for all five configurations, in the order of the table.

.. table:: Table 4. Checks of make signoff by configuration

   ==============  ==========================================================================
   Configuration   Checks
   ==============  ==========================================================================
   1.0             power, gating, SLVT and quiet-datapath checks, power reports, hand-off
                   views, whole sign-off run
   1.1             model, unit tests and four-state run of the patched sources, clock
                   report, the same targets and views, readback of the 1.1 abstract's pins
                   against 1.0's, whole sign-off run
   1.2             scan shift, clock report, SRAM clock offset on the routed layout, the
                   same targets, power reports, views and their pins, the spare check's
                   self-test, whole sign-off run
   1.3             model, unit tests and four-state run of its sources, scan shift, clock
                   report, SRAM clock offset, the same targets, power reports, views and
                   their pins, layer XOR against 1.2, race test on 1.2 (its self-test) and
                   1.3, the spare check's self-test, whole sign-off run
   1.0 to 1.3      scan capture test on all four releases
                   (``make scan-capture-all-releases``)
   1.4             routed checks, the spare check's self-test, scan shift, clock report,
                   SRAM clock offset, hold buffers, targets, power reports, views and their
                   readback against 1.3, scan capture, race test, the ends of the hold cell
                   chains timed for setup, whole sign-off run
   ==============  ==========================================================================

The grade's part is ``make g15-signoff``, which builds the 1.3 layout first
for the frozen table.

3.3 RTL freeze
--------------

The RTL was frozen at commit 6171dc3. One change followed, at 7b036bd.
``line_out`` now resets ``out_data`` together with ``out_valid``, because
the bench's check that ``out_data`` is 0 while ``out_valid`` is 0 failed in
run ``resets`` (the interface specification, section 2).

4. Release 1.0
==============

Release 1.0 is the engine at 1.35 GHz on the layout of run r37. Its release
run r39, ``make signoff`` with the release bars from a clean checkout of
0d3189a, gave SIGNOFF PASS (31 passed) on a layout equal to that of r37.
Every target of the specification was met, the die-area goal among them.
The hand-off views (LEF, Liberty at SS and FF, netlists, SPEF, SDC by mode)
were built and read back by ``make handoff``, with power reports by
workload and corner and the integration datasheet. Sign-off caught seven
design-specific faults.

The closure work between run r05, the last sign-off before it, and r37
took the hold buffers from 13,168 to 3,587. Table 5 gives the margins and
counts that it changed. Hold buffers are counted by ``make hold-buffers``,
and the run records of r20 and r37 give the causes and fixes.

.. table:: Table 5. r05 against r37

   =====================================  =============  =============
   Figure                                 r05            r37
   =====================================  =============  =============
   setup slack at SS (sign-off)           +10.5 ps       +18.5 ps
   hold slack at FF (sign-off)            +2.7 ps        +1.3 ps
   static IR drop                         1.88%          1.97%
   die                                    46,589 um2     44,836 um2
   hold buffers                           13,168         3,587
   of them on scan-shift paths            7,529          1,016
   of them on SRAM inputs                 3,997          623
   of them on functional paths            1,637          1,932
   of them at ports                       5              16
   hold buffers' share of cell power      4.9%           1.25%
   cells at placement                     80,305         79,024
   cells at sign-off (no fill)            93,532         82,941
   full-load standard-cell power          32.6 mW        31.5 mW
   =====================================  =============  =============

The share of the hold buffers is taken of the standard-cell power at full
load. Hold at FF (+1.3 ps) and the IR drop (1.97%) ended below r05's
margins, and the record of r37 gives the changes that cost them.

Table 6 gives the power of the 1.0 layout by workload and corner, by
``make power-reports`` on the final netlist of r37 with extracted parasitics
and the bench's activity. The SRAM part is an estimate.

.. table:: Table 6. Power of release 1.0, r37

   ======================  ======  ========
   Workload                Corner  Power
   ======================  ======  ========
   full load               TT      106.8 mW
   of it standard cells    TT      31.5 mW
   of it SRAMs             TT      75.3 mW
   half rate               TT      54.7 mW
   idle                    TT      3.5 mW
   full load               SS      101.6 mW
   full load               FF      116.5 mW
   ======================  ======  ========

Release 1.0 left open scan capture and ATPG, the SRAM's typical-only views,
the north row's SRAM clock offset, the measured tolerance of the Liberty
views and five surviving mutants. Section 9 gives their causes.

5. Release 1.1
==============

Release 1.1 adds the per-pass saturation register OVERFLOW_PASS and reads
ID 0x46465402, as the interface specification states them. It is built as
an ECO on the routed 1.0 database (eco/eco1, the specification, section
14). Its figures come from run r45, and its release run r46 gave SIGNOFF
PASS at the release bars for both 1.0 and 1.1.

Table 7 gives the ECO's figures, which all lie within the specification's
estimate. The record of r45 also gives its worst paths.

.. table:: Table 7. ECO of release 1.1, r45

   ==========================  ===========  ===========
   Figure                      Bound        1.1
   ==========================  ===========  ===========
   start cells moved           0            0
   cells added                 <= 300       274
   cells removed               --           10
   nets rerouted               <= 700       552
   hold at FF                  >= +2.7 ps   +7.2 ps
   setup at SS                 >= 0         +19.4 ps
   static IR drop              <= 2%        1.96%
   hold buffers added          --           87
   hold buffers in all         --           3,674
   ==========================  ===========  ===========

One delay cell on ``scan_in[1]`` lifted hold at FF from +1.3 ps to
+7.2 ps, and setup and IR drop stayed at or above the margins of 1.0. The
hold buffers in all sit 1,092 on scan-shift paths, 625 on SRAM inputs,
1,940 on functional paths and 17 at ports. Sign-off's workload takes
99.4 mW in 1.1 against 99.9 mW in 1.0, of which 70.1 mW is in the SRAMs (an
estimate).

The 16 chains stay balanced at 979 and 980 flops, and the scan shift
passes. The ECO's netlist is equivalent to the patched RTL. The views of
1.1 are in views/eco1, with their pins equal to 1.0's by ``make
eco1-lef-pins``. Item V1 of the review of the change is fixed (the design
review, section 3).

Release 1.1 leaves the items of section 9 open, and these:

- A core reset that falls while the register side takes a done event can
  leave STATUS.OVERFLOW and OVERFLOW_PASS disagreeing for that event
  (review V2). Release 1.3 closes it (section 7), and 1.1 and 1.2 keep it.
  The race test breaks the rule on 1.2 in 128 of 1,584 trials.
- The ECO's cone comparison proves only the register inputs of the units
  that the patches change and the nets that it reuses. Elsewhere it rests
  on random words, and equivalence of the finished layout is the proof.
- Sign-off allows twelve bench runs, which 1.0 uses, so the 1.1 tests run
  inside the ``saturation``, ``regport`` and ``resets`` runs.
- The power reports by corner (``make power-reports``) were run on 1.0 and
  1.2 only. The power figures of 1.1 are sign-off's and the power check's.

6. Release 1.2
==============

Release 1.2 adds 455 spare cells and 162 tie cells to the routed 1.1
layout, so that a later fix can be made in the metal layers alone, and adds
a scan capture test (eco/eco2, the specification, section 15). Its
function, ports, pins, outline and cell places are those of 1.1. Its
figures come from run r50 on the layout of commit 090b6f3.

The release run r51, ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of 16ba8c4, rebuilt 1.0, 1.1 and 1.2 and gave SIGNOFF PASS at the
release bars for all three configurations (30, 31 and 31 passed), with
every own check passing. ``lock`` was not applicable in that checkout, and
it passed for each configuration in the project's checkout at the same
commit. The commits after 16ba8c4 in that release changed only run records
and the README. CI (.ci/run from a clean clone with an empty HOME) passed
in 1,390 s at 16ba8c4.

Table 8 gives the spare cells. They sit in 16 control and 33 datapath
clusters and take 69.5 um2 with the tie cells. The plan, its count from the
control part of the 1.1 change and its placement are derived in the
specification, section 15.

.. table:: Table 8. Spare cells of release 1.2

   ===================  =====
   Cell                 Count
   ===================  =====
   inverter             65
   buffer               16
   NAND2                65
   NOR2                 65
   AOI22                49
   OAI22                49
   AO22 as MUX2         49
   XOR2                 49
   scan flop            48
   all spares           455
   tie cells            162
   ===================  =====

Table 9 gives the figures of r50, which r51 repeated.

.. table:: Table 9. Spare ECO of release 1.2, r50

   ======================================  ==============  ===========
   Figure                                  Bound           1.2
   ======================================  ==============  ===========
   cells added                             617             617
   cells moved                             0               0
   nets rerouted                           <= 330          244
   setup at SS                             >= +18.5 ps     +19.4 ps
   hold at FF                              >= +5.0 ps      +7.3 ps
   static IR drop                          <= 1.97%        1.96%
   routed utilization                      62.5 to 63.5%   63.49%
   reach from control-unit flops           <= 21 um        19.04 um
   reach from any flop                     <= 26 um        25.05 um
   ======================================  ==============  ===========

The routed utilization was 63.33% in 1.1. The floorplan check measures the
reach on the layout from every flop to the nearest cluster. It also holds
every spare in its window and out of the keep-out, every input on its tie
and every output open, and its self-test fails on six bad copies. The spare
flops hang on the clock leaf net of their nearest scan flop, 34 leaf nets
in all, and join no chain. The chains stay at 979 and 980 flops, and the
scan shift passes.

The scan capture test (``make scan-capture``) ran 16 patterns on each of
1.0, 1.1 and 1.2, the first with both resets asserted, and compared
250,160 and 250,704 captured bits with no mismatch. It fails on a chain
file with two flops swapped and on a netlist with one data input cut.

The make targets no longer rerun the 1.0 stages behind a new ECO. Every
target had been declared secondary, so make looked through the stamps that
it met first behind a missing target.

The SRAM clock offset was measured on the routed, extracted 1.2 layout at
FF and SS (the specification, Table 7a). Table 10 gives the power of the
1.2 layout by workload and corner (run r50). The SRAM part is an estimate.

.. table:: Table 10. Power of release 1.2, r50

   ======================  ======  ========
   Workload                Corner  Power
   ======================  ======  ========
   full load               TT      106.9 mW
   of it standard cells    TT      31.6 mW
   of it SRAMs             TT      75.3 mW
   half rate               TT      54.8 mW
   idle                    TT      3.6 mW
   full load               SS      101.7 mW
   full load               FF      116.6 mW
   ======================  ======  ========

The views of 1.2 are in views/eco2, with their LEF pins equal to 1.0's.
The metal-only procedure is given in the specification, section 15.6.

Release 1.2 leaves the items of sections 5 and 9 open, and these:

- The utilization of 63.49% leaves 0.01 point below the 63.5% ceiling. A
  later change that adds cells, other than a metal-only one, must first
  take area out or move the outline.
- A spare flop that a fix uses lengthens its chain by one flop, which can
  take the chains out of balance by two. The procedure says so, and 1.2
  did not try it.
- The reach from any flop (25.05 um) is measured from flop origins to
  cluster centroids. A flop far from the centre line of the band in a
  datapath tile has spares only in its own tile.

7. Release 1.3
==============

Release 1.3 fixes the race of a done event with a core reset (review item
V2) and reads ID 0x46465403. It is made in the metal layers of the routed
1.2 layout with 22 of its spares, and no cell is added, removed, moved or
resized (eco/eco3, the specification, section 16). Its figures come from
runs r52 and r53 at commit 69987f2.

Run r53, the whole sign-off run of signoff/fft_engine_eco3.toml with
``--release`` on the layout of r52, gave SIGNOFF PASS with 32 checks passed
(not applicable: antenna, levels), and every own check of ``make
eco3-signoff`` passed on it. CI rebuilt the same layout from a clean clone
of 69987f2, to the same DEF checksum. In that clone, brought to 1f62db7,
``make eco3-signoff SIGNOFF_ARGS=--release`` passed every own check and 30
sign-off checks with the figures of r53 (62 min). Only ``record`` failed
there, because the clone predates the commit of the 1.3 row of
runs/signoff.csv (the record of r53). CI (.ci/run from a clean clone with
an empty HOME), now with the 1.3 fix, passed in 1,676 s at 50efb61, within
the 30 minutes that it aims at, so no check moved to ``make signoff``. The
commits after 50efb61 in that release changed only run records and the
README.

Six spare flops sample the per-pass bits of the done bus while no event is
taken, and hold in the cycle that takes one. OVERFLOW_PASS and
STATUS.OVERFLOW are both set from that sample, so any mix of bits from
before and after the clear of a core reset keeps the rule (the
specification, section 16, and the interface specification, Table 4). The
gate-level race test (``make race-test-releases``) forces every
combination of the seven overflow bits to their values before or after the
clear, at each of six edges around an event. Table 11 gives the result. The
RTL bench sweeps core resets across an event and compares the flags with
its model at each isolated event.

.. table:: Table 11. Race test, trials that break the rule

   =======  =============
   Release  Broken trials
   =======  =============
   1.2      128 of 1,584
   1.3      0 of 1,584
   =======  =============

The fix takes 22 spares of clusters k36, k37 and k38: six scan flops, three
AOI22, three OAI22, four NOR2, two NAND2, two inverters and two buffers.
The ID is changed by a spare inverter and NAND2 on bit 0 of the read data.
Table 12 gives the fix against its bounds (runs r52 and r53).

.. table:: Table 12. Metal fix of release 1.3

   ====================================  ===================  =================
   Figure                                Bound                1.3
   ====================================  ===================  =================
   cells added, removed, resized, moved  0                    0
   nets rerouted                         <= 110               95
   GDS layers that differ from 1.2       M2-M7, V1-V6 only    12 of 45
   setup at SS                           >= +18.5 ps          +19.4 ps
   hold at FF                            >= +5.0 ps           +7.2 ps
   static IR drop                        <= 1.97%             1.95%
   scan chains                           within one flop      979 and 980
   scan capture, 16 patterns             0 mismatches         0 of 250,800 bits
   ====================================  ===================  =================

The sample flops moved to the ``reg_clk`` leaf of their next chain flop and
joined chain 7, and six runs moved along chains 7 to 13 rebalanced the
chains at 980 and 979 flops. The scan shift passes. The design review of
the fix (the design review, section 4) gave 13 findings, each with its fix
or the test that covers it. ``make up-to-date`` and its self-test were
removed from the Makefile, CI and ``make signoff``, and the stamp fixes
that they guarded stay. The views of 1.3 are in views/eco3, with a LEF
equal to 1.2's but for its header and with area and leakage equal. The
clock gates of the spare flops are listed in the specification, Table 16.

Release 1.3 leaves the items of sections 5, 6 and 9 open, and these:

- No gate-level run applies real resets across a done event. The race test
  forces the bus bits with zero delay, and real core resets are swept in
  the RTL bench alone (review W8).
- The RTL bench compares the flags with its model at each status snapshot
  that isolates one done event. At the full event rate three register reads
  take longer than the 32 ``clk`` cycles between events, so most events of
  the DONE_COUNT wrap run (303 of 65,545 isolated) are checked only through
  the sticky registers (review W7).
- FRAME_ERROR and DONE_SEQ are still taken one edge after the sample of
  the overflow flags. A framing event met by a clear between the two edges
  is counted without FRAME_ERROR, as in 1.2 (review W2).
- The project's equivalence check names the sample flops as their RTL
  registers in its copy of the netlist, because it finds no relation for
  them under their spare names. Sign-off's ``equiv`` and ``rtl`` match
  them unaided.
- The share of flops behind clock gates fell from 98.80% to 98.76%,
  because the six sample flops are ungated.
- The four-release ``make signoff`` from a clean checkout was not run for
  1.3, and 1.0 to 1.2 had last been signed off together in r51. Run r54
  later signed off all four together at d40a37c.

8. Release 1.4: the 1.5 GHz grade
=================================

Release 1.4 is the function of 1.3, ID 0x46465403 included, laid out anew
with ``clk`` at 666.6 ps (g15/, the specification, section 17). The RTL is
unchanged. One attempt met the clock: the released flow with the grade's
settings, LVT and SLVT repair and the denser grid. Its figures come from
runs r57 and r58 at commit 2837516.

The release run r60, ``make g15-signoff SIGNOFF_ARGS=--release`` from a
clean checkout of fcc5a76 with an empty HOME, built 1.0 to 1.3 and the
grade and ran the grade's own checks. It ended in SIGNOFF PASS for
signoff/fft_engine_g15.toml with 31 checks passed (``frozen`` 2 of 2,
``faults`` 2 of 2, ``record`` 25 of 25, ``rebuilt``, ``goals``,
``mutants`` and ``gatesim`` among them) and lock, antenna and levels not
applicable, in 1 h 49 min with a peak of 10.6 GB. The earlier release run r59
from 27c0b08 had failed on ``frozen`` alone, which could not run because
that checkout had not built the 1.3 layout. ``make g15-signoff`` now builds
it first.

The four earlier configurations had passed together in r54 at d40a37c. The
checkout of r60 rebuilt their layouts with the same DEF checksums as the
project's, and in that checkout the four passed again at the release bars,
one sign-off run at a time after the own checks of each. Table 13 gives
these runs.

.. table:: Table 13. Release runs in the checkout of fcc5a76

   ===  =============  ============  ========================================
   Run  Configuration  Verdict       Checks passed
   ===  =============  ============  ========================================
   r60  1.4            SIGNOFF PASS  31
   r62  1.3            SIGNOFF PASS  31
   r63  1.2            SIGNOFF PASS  31
   r64  1.1            SIGNOFF PASS  31
   r65  1.0            SIGNOFF PASS  30 (``frozen`` not applicable)
   ===  =============  ============  ========================================

Table 14 gives the figures of the grade (runs r57 and r58, verdict of r60)
beside those of 1.3. Power is at TT on the final netlist with extracted
parasitics, and the SRAM part is an estimate.

.. table:: Table 14. Release 1.4 against 1.3

   ======================================  =======================  =======================
   Figure                                  1.4 (r57, r58)           1.3 (r53)
   ======================================  =======================  =======================
   setup slack at SS, both modes           +9.5 ps at 666.6 ps      +19.4 ps at 740.7 ps
   hold slack at FF, both modes            +7.7 ps                  +7.2 ps
   static IR drop, VDD                     1.47%                    1.95%
   static IR drop, VSS                     1.14%                    --
   global-route overflow before repair     23 tracks                --
   SLVT share                              0.98%                    1.02%
   flops behind clock gates                98.80%                   98.76%
   full load, TT                           116.6 mW                 106.9 mW
   of it standard cells                    33.3 mW                  --
   of it SRAMs                             83.4 mW                  --
   half rate, TT                           59.6 mW                  54.8 mW
   idle, TT                                3.5 mW                   3.6 mW
   idle, share of full load (cells)        2.92%                    3.19%
   half rate, share of full load (cells)   50.93%                   51.11%
   full load, SS                           111.1 mW                 101.7 mW
   full load, FF                           126.7 mW                 116.6 mW
   die                                     269.136 x 168.210 um     267.84 x 167.40 um
   die area (limit 46,440 um2)             45,271 um2               44,836 um2
   routed utilization                      63.25%                   63.49%
   spare reach, control (bound 21 um)      20.59 um                 19.04 um
   spare reach, any flop (bound 26 um)     24.69 um                 25.05 um
   scan capture                            0 of 250,752 bits        0 of 250,800 bits
   race test, broken trials                0 of 1,584               0 of 1,584
   SRAM clock offset at FF                 -28.4 to 25.8 ps         -11.7 to 42.2 ps
   SRAM clock offset at SS                 76.6 ps                  --
   port registers from mean arrival, SS    29.0 ps (bar 33.3 ps)    --
   hold buffers                            6,785                    3,674
   ======================================  =======================  =======================

The stream and register-port budgets are met, and the quiet radix-3 and
radix-5 nets stay quiet at 64 points. The grid has M7 straps at 10.8 um,
and the router reported no violation. The SRAM clock offset lies inside the
grade's bounds (-40 to 173 ps at FF, 454 ps at SS). The 16 chains hold 979
and 980 flops, and scan shift and equivalence of the final netlist pass.

The grade did not fit the outline of 1.3 within the utilization band
(63.92%), so its die is 269.136 x 168.210 um. Every pin keeps its edge,
layer and order of 1.3 (``make g15-lef-pins``), and the keep-out stays at
35% of the width and mid-height. Sign-off's ``frozen`` keeps the ports and
the pin order of 1.3. The spares of the specification, section 15, are
placed on the grade's own placement and fitted to the reach bounds.

The views are in views/g15 and described in the integration datasheet,
section 13. The design review, section 5, holds items G1 to G13, all
closed but G8. Run r61 closed G4 and G13. The path classes of the 1.3
layout at 666.6 ps account for every failing endpoint, with a last class
for the 82 that no class takes, and the class and unit tables both count
1,023 (``make grade-paths``). The done-event argument of the specification,
section 16.2, is restated at 666.6 ps. The race test runs on the grade with
``clk`` at 666.6 ps, 6.0 core cycles to a register cycle, and no trial of
1,584 breaks the rule, while 1.2 breaks 128 at that ratio.

Release 1.4 leaves the items of section 9 open, and these:

- The grade is not a drop-in replacement of 1.3. Its die is 1.296 um wider
  and 0.810 um taller, the pins and the keep-out move with it, and the chip
  must take the new abstract (the integration datasheet, section 13).
- Hold buffers number 6,785 against 3,587 in 1.0, with 958 on scan-shift
  paths, 1,830 on SRAM inputs, 3,977 functional and 20 at ports (``make
  g15-hold-buffers``). No bound by class was set, and the growth of the
  SRAM-input class was not analysed (review G8). ``make g15-hold-setup``
  (r61) finds no end behind hold cells that misses setup at SS. Of them,
  35 functional ends keep less than 20 ps, the closest +2.0 ps on the
  layout's own extraction.
- The layout's extracted hold at the ``reg_clk`` input ports is 10 ps more
  optimistic than sign-off's, which takes the port delays from another
  reference register. The final ECO stage times ``reg_clk`` hold with 10 ps
  more uncertainty to cover it. The offset is measured, not derived.
- The race test runs with ``clk`` at 666.6 ps, but its trials move the done
  bus with the core clock stopped, so the clock ratio enters them only
  through the reset and start-up (review G13).
- The SRAM power and everything that rests on it (the power split, the IR
  drop) are estimates on its typical-only view.
- ``make signoff`` has not been run as one command on all five
  configurations from one clean checkout (about five and a half hours).
  The release runs r60 and r62 to r65 ran the five in one clean checkout of
  fcc5a76 by their own make targets in turn, and the scan capture test of
  the four releases was last run in r54.

9. Open items of every release
==============================

These items were found by the mutant runs, by review, by reading the design
or by the tools. They are not covered by a test, or they stay open.

- Five mutants survive. None is visible at the ports or to the four-state
  check under the specification. Table 15 lists them.
- No ATPG was run, and no fault coverage is known. Scan capture is
  simulated since 1.2, with 16 random patterns a release against the RTL
  (the specification, section 15.7). It checks the capture logic and is not
  a test set for silicon. The patterns pulse ``clk`` and ``reg_clk``
  together with zero delay, so skew between them on a tester is not
  modelled.
- The SRAM has a typical-only Liberty, so every figure that involves the
  macro (its timing, its power, the IR drop, the leakage of the Liberty
  views) is an estimate. Its setup and hold checks take no derate (review
  S6).
- The clock pins of the north row's SRAMs lie 40 um up their channels, so
  those SRAMs are clocked -11.7 to +42.2 ps from their registers at FF on
  the routed layout. That falls short of the 33 ps that Table 7 of the
  specification asks for, and their inputs keep hold buffers (the
  specification, section 8.4). The routed offset is measured and bounded
  since 1.2 (review S7). The bound (-40 ps) is the stop of the tree stage,
  not that of Table 7.
- The clock-to-output tolerance of 3 ps of the Liberty views is measured on
  two layouts, not bounded, and a later layout may exceed it. The delay
  bounds of the reset inputs and the test-mode pins have no arcs in the
  views.
- The DONE_COUNT wrap of the bench takes 65,536 batches, which adds several
  minutes of gate-level simulation to each sign-off run.

Table 15 gives the surviving mutants and why none is seen.

.. table:: Table 15. Surviving mutants

   ==========================================  ===============================================================
   Mutant                                      Why it is not seen
   ==========================================  ===============================================================
   an SRAM bank's enable register without      every source of its input is reset at the same edge, so only
   reset                                       the access requested in the cycle before a reset lands. A read
                                               is dropped, and a write stores into a batch being abandoned,
                                               whose rows the next batch writes before it reads them
   one bit of the 16-point bank table, on      only radix-3 and radix-5 passes use that input, and a
   the third butterfly input                   16-point transform has none
   ``line_in``'s busy bit stuck at 1           it only holds clock gates open (power)
   ``line_out``'s length register loaded one   it is wrong only in the cycle after the start, when every use
   cycle late                                  of it reads the same for any length of 16 or more
   one reset-synchronizer flop without reset   the core reset moves from the third to the fourth clock edge,
                                               within the four cycles that the interface specification allows
   ==========================================  ===============================================================

10. Revision B of the 1.5 GHz grade (release 1.5)
=================================================

Revision B lays the 1.5 GHz grade out anew in the die, core, rows, pins
and keep-out of 1.3, so that the chip takes it in the slot of 1.3
unchanged (the specification, section 18, and the integration datasheet,
section 14). Its RTL, function, ID and constraints are the grade's. It was
laid out in run r67 (commit ef4166b), and run r68 (commit 241d35e) added
buffers on the output ports that shared their net with cells inside.
Its whole sign-off run in the project's checkout gave SIGNOFF PASS (31
passed, run r68), every own check passes, and ``make g15b-signoff
SIGNOFF_ARGS=--release`` from a clean checkout of 6be1f52 passed at the
release bars, which signs it off.

10.1 What changed
-----------------

The hold cells of the grade were read at their causes (run r66): the
functional ends lie between registers of different clock gates whose
branches the grade's tree spread apart, and the SRAM-input cells went in
while the SRAMs stood far behind their registers. Revision B sizes the
inferred clock gates to drive their registers, splits the SRAM clock
feeds off the tree nets they tap, aligns each gated branch of the RTL to
the mean arrival, aims the SRAMs 30 ps ahead of their registers, fits the
spares further and derives the ``reg_clk`` hold uncertainty of the final
stage from its own tree. Its settings and stages stand in g15b/, and the
grade's wrapper runs them.

The Liberty readback of r67's layout failed on the setup of ``out_ready``
(0.59 ps at SS and 0.24 ps at FF off flat timing, tolerance 0.10 ps). Its
paths pass a gate whose other input the ``out_valid`` port net drives,
and the views' input arcs are written with each output at the largest
load of its tables. A stage after detailed routing now gives each output
port whose net has loads inside a buffer that drives the port alone
(``in_ready``, ``out_valid`` and ``scan_out`` 1, 3, 12 and 15), so no load
on an output reaches a path inside (the specification, section 18.8). The
readback then passes, with 0.00 ps on ``out_ready``, and the clock to
output of ``in_ready`` is 29.7 ps later at SS.

10.2 Figures
------------

Table 16 gives the main figures of run r68 beside the grade's.

.. table:: Table 16. Revision B (r68) against the grade (r57, r58)

   ===============================  ==================  ==================
   Figure                           Rev. B (r68)        grade
   ===============================  ==================  ==================
   die                              44,836 um2 (1.3's)  45,271 um2
   routed utilization               63.33%              63.25%
   hold cells                       3,324               6,785
   of them scan, SRAM, functional   752, 482, 2,090     958, 1,830, 3,977
   port registers from mean, SS     30.8 ps             29.0 ps
   SRAM clock offset at FF          -25.6 to 50.5 ps    -28.4 to 25.8 ps
   cell power at full load, TT      33.0 mW             33.3 mW
   idle, half rate (cells, TT)      3.03%, 50.97%       2.92%, 50.93%
   SLVT share                       1.46%               0.98%
   ===============================  ==================  ==================

10.3 Open
---------

``make signoff`` has not passed as one command over all six
configurations: a run of it from a clean checkout of c2faba8 stopped at
revision B's Liberty readback, which r68 mended, and r68 ran only
``make g15b-signoff``, the step at which it stopped. The functional hold class moved from 2,090 to
3,119 cells over the whole flows of run r67, against its bound of 2,880.
