.. ===========================================================================
.. design_review.rst: review findings of the fft_engine plan
.. ===========================================================================

================================
Carsonella-FFT: design review
================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and each finding below was shown with a failing
case. Findings R13 to R15 come from a second reading of the plan against the
requirements. The table gives each finding, its severity, the fix taken in
the specification, and the bench run, script or flow run that fails
without the fix. Bench runs are named by their ``+test`` value.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 6 9 33 33 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A register behind a clock gate that closed before reset never sees the
       synchronous reset, so ``out_valid`` can stay 1 or X.
     - Every clock gate opens while its domain is in reset; the minimum reset
       length covers the enables and two open edges.
     - bench ``resets`` from a random start state; gate-level runs from
       random and all-ones starts; four-state reset simulation
       (scripts/xcheck)
   * - R2
     - serious
     - The configuration toggle's two ends are reset apart, so after a core
       reset alone the core runs a stale or default length.
     - Each reset clears both ends of every crossing; after either reset the
       core holds no configuration and takes it again with the next start.
     - bench ``resets`` (each reset alone, then a new batch checked bit for
       bit)
   * - R3
     - serious
     - BUSY returns through two synchronizers, so a status read just after a
       start shows the previous batch as done.
     - BUSY is set by the start write in the register domain and cleared by a
       done event whose sequence number matches.
     - bench ``regport`` (status read in the cycle after a start's
       acknowledge)
   * - R4
     - serious
     - Without framing, a core reset at beat 300 offsets every later batch
       silently.
     - ``in_first`` and ``out_first`` mark the first beat; after a reset
       beats are dropped until ``in_first``; an unexpected ``in_first`` is a
       framing error.
     - bench ``resets`` (core reset mid-load, and ``in_first`` mid-batch)
   * - R5
     - serious
     - With an odd line count the second lane transforms a missing line and
       can set the overflow flag for a clean batch.
     - ``addr_gen`` gives each lane a line-valid bit that suppresses its
       writes and flags.
     - bench ``odd`` (41 of 60, 39 of 64) and ``saturation`` (overflow flag
       checked)
   * - R6
     - serious
     - Twiddle +j does not fit Q1.17 and wraps to -j in a rounded ROM, and a
       model built from the same ROM hides it.
     - The inverse swaps real and imaginary parts at the input and output
       ports; only W64^0 is bypassed.
     - model self-test against a floating-point FFT in both directions; bench
       ``lengths`` (every inverse length)
   * - R7
     - serious
     - A short batch's first pass writes the set that a long batch is still
       unloading.
     - Each set has a busy flag; a pass or load that writes a set waits until
       its last unload read; configuration travels with the batch.
     - bench ``odd`` (long batch then short one, with ``out_ready`` stalls)
   * - R8
     - minor
     - 85 lines of 30 or 53 of 48 overfill half 0 although the batch fits a
       set.
     - Maximum line counts of 84 and 52, stated as a limitation; starts above
       are refused.
     - bank map check (every line count) and bench ``regport`` (refused
       starts)
   * - R9
     - serious
     - Bank registers and hold buffers do not fit in 6 um pin channels.
     - Channels of at least 10 um carry wires only; bank registers stand in a
       strip at each row's inner edge.
     - floorplan check (channels, macro orientation) and placement run
   * - R10
     - serious
     - A core sized at 63% from synthesized area reaches 70 to 77% after
       scan, tree and repair.
     - Utilization is defined on the routed design; the trial core allows for
       the growth.
     - floorplan derivation in the flow and the utilization check at
       placement
   * - R11
     - minor
     - The SRAM's Liberty gives about 3.8 mW per clocked SRAM, more than the
       3 mW that the requirement states.
     - The grid is sized for the power that the sign-off reports. The drop
       check takes each SRAM at its Liberty power under the full-load
       workload (75.3 mW for the twenty in r37, 3.76 mW each on average,
       an estimate from the SRAM's typical-only view).
     - power grid derivation; sign-off drop check
   * - R12
     - minor
     - About 17,000 to 20,000 cells come after synthesis, which bears on
       sign-off memory.
     - The layout count and the sign-off run's memory are recorded at the
       first placement.
     - placement run record
   * - R13
     - serious
     - The reset synchronizer's output falls asynchronously into
       synchronous-reset logic and clock-gate enables, so a reset near a
       clock edge can split the state or put runt pulses on gated clocks.
     - Each reset synchronizer passes its output through two plain flops;
       only the fourth flop drives synchronous resets and gate overrides.
     - static timing of the reset pipeline (the reset is timed as data);
       bench ``resets`` (reset in every cycle of a transfer)
   * - R14
     - serious
     - After a register reset alone the remaining beats of the old batch are
       taken as the next batch's data.
     - A register reset also aborts every batch in the core, and the input
       then drops beats until ``in_first``.
     - bench ``resets`` (register reset alone during a load, then a new
       batch)
   * - R15
     - serious
     - A core reset alone loses the batch, so its done event never comes and
       BUSY stays set; a start written during the reset is lost.
     - The register side sees the core reset: it clears BUSY, PENDING and the
       sequence numbers, sets ABORTED and refuses starts until the reset
       ends.
     - bench ``resets`` (core reset alone, and a start written during it)

2. SRAM clock offset
====================

The SRAM clock offset of the specification, section 8.4, was reviewed on
its own by a reviewer who had only the requirements, the plan and the
specification's clocking, scan, floorplan and timing sections, and who
looked for failing cases. Table 2 gives each finding and what was done.
Findings that the table marks open are listed in the README.

.. list-table:: Table 2. Review findings on the SRAM clock offset
   :header-rows: 1
   :widths: 6 9 33 33 30

   * - Id
     - Severity
     - Failing case
     - Disposition
     - Covered by
   * - S1
     - serious
     - A tap picked by arrival alone can lie behind a clock gate that
       synthesis inferred, so the SRAM misses edges while that enable is
       low, and no timing report shows it.
     - Fixed in the rule: from the set gate's output the tap search follows
       buffers only, so every tap carries the set gate's clock and no
       other.
     - clock tree stage (tap search); equivalence of the final netlist with
       the RTL; sign-off gate-level bench runs
   * - S2
     - moderate
     - The lower bound of Table 7 leaves out OCV on the uncommon clock
       branches, so a target 2 ps above it still misses hold at FF.
     - The offset is measured at the pin against the earliest bank register,
       and hold repair covers any shortfall. The target was lowered to 20 ps
       for the reason of S5, so hold cells remain on some inputs.
     - sign-off hold at FF; hold buffer counts in the run record
   * - S3
     - moderate
     - A tap chosen by the net's arrival ignores the SRAM's own buffer and
       wire, which can take back most of the offset.
     - Fixed: each candidate net is connected in turn and timed at the SRAM
       pin.
     - clock tree stage report of the offset at FF and SS
   * - S4
     - moderate
     - Stages before the tree see no offset, so early hold repair would add
       delay cells that the offset makes needless.
     - Holds already: the flow repairs hold only from the clock tree stage
       on, and the early sign-off run on the placed design judges
       constraints and taps only.
     - flow scripts (timing placement repairs setup only)
   * - S5
     - moderate
     - Long taps load tree nets that also feed leaf buffers, which skews
       their registers.
     - Seen: with taps up to 150 um a port register stood 98 ps from the
       mean at SS. Fixed by taps within 80 um of the row edge and a 20 ps
       target, and by keeping the tree's cells out of repair.
     - clock report at every corner on the routed design; sign-off clocks
   * - S6
     - moderate
     - The typical-only SRAM view cannot bound the corners that Table 7
       relies on.
     - Open: the constraints derate the SRAM's delays by 10% at every corner
       but not its setup and hold checks, and every bound is marked an
       estimate.
     - none beyond the estimate
   * - S7
     - moderate
     - Later repair or the tree builder can undo the offset, which is
       checked only at the tree stage.
     - The SRAM pins are off the tree while it is built, and repair leaves
       the tree's cells as built. Since 1.2 the offset is measured again on
       the routed, extracted layout and bounded (specification, section 8.4,
       Table 7a): the north row reads -11.7 to 42.2 ps at FF, the south row
       0.5 to 21.2 ps.
     - ``make sram-clock-offset`` (run r49), sign-off hold at FF
   * - S8
     - minor
     - The 13 ps bound assumes an inverter that synthesis does not
       guarantee.
     - Fixed: the row was dropped, and Table 7 designs for the inputs
       without one.
     - specification, Table 7
   * - S9
     - minor
     - The 5 ps hold margin is missing from the read-register bound.
     - Fixed: that bound is 173 ps.
     - specification, Table 7
   * - S10
     - minor
     - The SRAM input count is wrong, since 16 data bits of each macro are
       tied.
     - Fixed: 1,160 registered inputs.
     - specification, section 8.4
   * - S11
     - minor
     - A buffer at the clock pin would stand in the channel, which takes no
       cells.
     - Fixed: the buffer stands at the row's inner edge.
     - clock tree stage
   * - S12
     - minor
     - A set gate that closes one edge early loses the last read.
     - Holds by the bench, which compares every output bit with the model;
       the gate's enable is not checked on its own.
     - bench runs, gate-level runs at sign-off
   * - S13
     - minor
     - In shift the SRAMs write unknown values, which a model could reject.
     - Holds: the simulation model accepts them, and the chains do not pass
       through the SRAMs.
     - scan shift simulation of the final netlist
   * - S14
     - minor
     - The plan and the specification differ on the north row's
       orientation.
     - The north row kept MY and R0 after the trial of section 8.4, so the
       specification and the floorplan check agree.
     - floorplan check (macros)
   * - S15
     - minor
     - The path budget note overstated what the offset meets.
     - Fixed in the note.
     - specification, Table 10

3. Release 1.1
==============

The per-pass saturation flags of release 1.1 (specification, section 14)
change the sequencer's attribution of flags and widen the done crossing.
Both were reviewed by a reviewer who had no part in the change and had only
the requirements, the specification, the interface and the change itself
(the RTL patch and its description). The reviewer worked the shortest
passes of every length, back-to-back batches with the back slot busy and
free, stalls, framing errors, each reset alone, a W1C clear in the cycle
of the setting done event and the done bus hold time through the RTL cycle
by cycle, and ran a monitor that checked every flag against the pass and
batch of its butterfly (about 13,000 flags on one and two lanes, none
wrong; the same monitor failed on a switch delay of 2). Table 3 gives the
findings.

.. list-table:: Table 3. Review findings on release 1.1
   :header-rows: 1
   :widths: 6 9 33 33 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - medium
     - Four-state start-up: the pass number of arriving flags has no reset,
       and the flag vector was formed by shifting the lane's flag by it, so
       before the first pass's number is loaded the vector is unknown even
       when no flag is set. One clean batch after reset read OVERFLOW_PASS
       as ``xxxxxx`` in four-state simulation. Two-state simulation and the
       netlist cannot show it.
     - The vector is the lane's flag ANDed with a one-hot of the pass
       number, the same function in two states, so the netlist and the ECO
       did not change.
     - four-state reset run on the 1.1 sources (``make eco1-xcheck``),
       which now reads OVERFLOW_PASS after each batch: 6 unknowns before
       the fix, none after
   * - V2
     - low
     - A core reset alone that falls while the register side takes a done
       event: the core clears the held bus asynchronously to the capturing
       ``reg_clk`` edge, so STATUS.OVERFLOW and the OVERFLOW_PASS bits of
       that event can be taken from either side of the clear and disagree.
       The cause is in 1.0; the rule that OVERFLOW equals the OR of the
       bits is new in 1.1.
     - No RTL change in 1.1: the transfer is lost to the reset in 1.0 as
       well. Closed in release 1.3 (section 4): the flags of an event are
       set from one sample of the per-pass bits, and OVERFLOW is their OR
       after the sample flops.
     - gate-level race test on the 1.2 and 1.3 netlists (``make
       race-test-releases``): 128 of 1,584 trials break the rule on 1.2,
       none on 1.3

The reviewer also noted that the description placed the bank input
register one edge early (the flag times it gave were right), that
``back_pass_overflow`` has a hold branch although the description said the
new registers had none (synthesis gave it no clock gate, and the ECO's
comparison found no clock change), and that section 8.3 of the
specification did not yet list the per-pass flags on the done bus. The
last was fixed.

4. Release 1.3
==============

Release 1.3 fixes V2 in the metal layers of the 1.2 layout (specification,
section 16). The fix changes the done crossing, so it was reviewed by a
reviewer who had no part in it and had only the requirements, the
specification's section on the fix as planned, the interface, the RTL
patch and the 1.1 register port. The reviewer simulated the patched
register port beside the unpatched one with a bench of its own: a core
reset in 37 ps steps from 1.8 ns before to 14 ns after an event, with the
bus cleared with the section's skews and with random skews up to 9 ns, and
framing-error events (1,284 trials, the rule held in all, against 63 breaks
unpatched), W1C writes in the cycle before, of and after the accept edge,
40 back-to-back events, a register reset alone in 61 ps steps and the ID
and read paths. The gate-level description was checked on paper; the
netlist, the layout and the timing were not seen. Table 4 gives the
findings.

.. list-table:: Table 4. Review findings on release 1.3
   :header-rows: 1
   :widths: 6 9 33 33 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - medium
     - The plan gave no new outcome for a core reset as a done event is
       taken, and did not list the new ID. In simulation the event is lost,
       counted with no flags, counted with part of its pass bits,
       counted without FRAME_ERROR or with a mixed DONE_SEQ, or taken whole.
     - The interface gives the ID 0x46465403 (Table 2) and the new row of
       Table 4, with the outcomes above.
     - bench ``crossing``, whose core-reset sweep checks every event
       against the row; gate-level race test
   * - W2
     - low
     - FRAME_ERROR, DONE_SEQ and BUSY are still taken from the bus at the
       accept edge, one edge after the overflow sample, so the plan's "every
       flag of one event" was too wide. A framing event met by a clear
       between the two edges is counted without FRAME_ERROR.
     - The specification now says every overflow flag, and the interface's
       row gives the later edge of FRAME_ERROR and DONE_SEQ. Their window
       is that of 1.2, and no rule ties them to the overflow flags, so no
       spare flop is spent on them.
     - race test, which takes FRAME_ERROR and DONE_SEQ only from values
       that were on the bus
   * - W3
     - medium
     - The stability of the sample needs the 740.7 ps bound on every path
       from the bus to the spare-named sample flops, which the plan did
       not show.
     - The bound is set between the clocks, so it covers the sample flops:
       159 to 177 ps at SS (specification, section 16.2). Sign-off's
       crossings check takes them as qualified by the synchronized toggle.
     - sign-off ``slack`` and ``crossings``; ``done_bus_arrival.tcl`` on the
       1.3 layout
   * - W4
     - low
     - If the accept's rise reached the multiplexer inside the hold window
       of the sample edge, the flops would keep the previous edge's bits;
       the rule would still hold, so neither rule check would notice.
     - A plain ``reg_clk`` hold path: 41 ps or more at FF in the final
       stage of the layout.
     - sign-off ``slack`` (hold at FF); bench compares each event's flags
       with the model
   * - W5
     - note
     - A clear can land at the sample edge itself, and the sample must then
       settle before the accept edge.
     - The specification states the case and the 3.2 ns left to settle.
     - argument only
   * - W6
     - low
     - The ID bit relies on the read term holding the access, write and
       reset qualifiers; otherwise a write to 0x0000 or a read in a reset
       cycle would set read data without an acknowledge.
     - The specification gives the term's function (access, no write, no
       register reset, address 0) and where pin C sits.
     - equivalence of the 1.3 netlist with the RTL; bench ``regport``
   * - W7
     - low
     - With OVERFLOW formed as the OR of the sample, the bench's rule check
       cannot fail in the RTL.
     - The bench's model holds each event to the rule, and the bench
       compares OVERFLOW and every OVERFLOW_PASS bit with the model at each
       status snapshot that isolates one done event, taken after every
       event. Each run prints how many events were isolated (crossing 90 of
       105, regport 56 of 121, wrap 303 of 65,545: events at full rate come
       faster than three register reads). It fails on a register port that
       takes OVERFLOW from the bus and the pass bits from the sample.
     - bench, all runs; a trial with that register port (11 errors); the
       events that no snapshot isolates are open, listed in the README
   * - W8
     - low
     - The race test forces bus bits and applies no real reset, so the
       toggle's clear, ``link_rst``, DONE_COUNT, ABORTED and BUSY are not
       exercised at gate level, and X from timing checks is not judged.
     - Real resets are swept in the RTL bench; the gate-level test runs
       without delays, so it makes no X. A gate-level sweep of real resets
       with SDF is not run.
     - bench ``crossing``; open, listed in the README
   * - W9
     - minor
     - Table 20's bound did not follow from its derivation, and the scan net
       count was not derived.
     - The nets are counted by class and the bound is 104 rounded up to the
       next ten.
     - sign-off ``goals`` (nets_rerouted)
   * - W10
     - note
     - Leaves 7, 13 and 14 gain sinks, the old leaves lose one, and six
       ungated flops are added.
     - Checked in the 1.3 sign-off run and the gated-flop check.
     - sign-off ``clocks``; ``make eco3-targets``
   * - W11
     - note
     - Only the link out of a sample flop shares a leaf, and the inversions
       of the chains were not stated.
     - Shift-mode hold is judged on every link; the chain file gives the
       inversion parity, and chains 7 to 13 hold 980 flops.
     - sign-off ``slack`` (shift mode); scan shift simulation
   * - W12
     - note
     - The core's ``done_overflow`` flop and the old inverter stay in the
       layout with nothing observable behind them.
     - The specification says how the checks treat them.
     - equivalence; scan capture test
   * - W13
     - minor
     - Section 16.1 claimed the reverse disagreement from arrival figures
       that do not show it.
     - Reworded.
     - specification, section 16.1

5. 1.5 GHz grade
================

The 1.5 GHz grade lays out the function of release 1.3 anew and closes it
at 666.6 ps (specification, section 17). It changes the timing budgets and
the power grid, so it was reviewed before layout against the requirements,
the grade's sign-off limits, section 17 of the specification with the
released sections that it cites (Table 7, sections 11, 12 and 15) and the
integration datasheet alone. The review recomputed the specification's Tables 21, 23, 24, 25 and 27 and
worked the failing paths of its Table 22 through the repair, clock, hold
and floorplan plans. The grade's scripts, netlists and layout were not
seen. Table 5 gives the findings with the make target or sign-off check
that showed each one met, and its state after runs r57 to r61.

.. list-table:: Table 5. Review findings on the 1.5 GHz grade
   :header-rows: 1
   :widths: 5 8 32 30 19 6

   * - Id
     - Severity
     - Failing case
     - Required of the plan
     - Covered by
     - State
   * - G1
     - serious
     - Section 17.9 keeps the RTL of 1.3 because the first placement has
       +13.2 ps at 666.6 ps. That slack is taken before the clock tree,
       with ideal clocks, no SRAM clock offset, no hold cells or spares and
       estimated wires. The same RTL, laid out for 740.7 ps and timed with
       propagated clocks and extracted wires, misses 666.6 ps by 48.7 to
       56.3 ps on 823 lane endpoints (Table 22), and ideal clocks hide the
       cause of G2.
     - The decision on the RTL is taken at the clock tree stage and again
       on the routed grade, timed at SS with propagated clocks, OCV and
       uncertainty after the SLVT swap. The rule is that the RTL of 1.3
       stays only if setup slack is not negative there with SLVT within
       35%, and that a retiming patch under section 17.9 follows otherwise.
     - timing reports of ``make g15-cts`` and ``make g15-route``, sign-off
       ``slack``
     - closed: the routed grade meets 666.6 ps at SS (+9.5 ps, r57) with
       0.98% SLVT, so the RTL of 1.3 stays
   * - G2
     - serious
     - In the 1.3 layout at 666.6 ps ``out_ready`` reaches 24 clock-gate
       enables of ``line_out`` 7.5 ps late. Table 21 budgets the output
       stream only as data leaving a register. A gate enable is checked at
       the gate's clock pin, which lies higher in the tree than the
       registers whose mean arrival the 370 ps is counted from, and clock
       gates are kept out of the SLVT swap.
     - Table 21 gets a row for ``out_ready`` to the gate enables, whose
       budget is 666.6 ps less 370 and 22 ps, less the lead of the gate's
       clock over the registers' mean and the gate's setup. The plan names
       the fix, which can be SLVT on the path's logic, the ``line_out``
       gates placed near the east edge, or an RTL change under section 17.9
       that keeps the output stream's behaviour.
     - sign-off ``slack`` (``out_ready`` endpoints at SS) and ``sdc``
       (370 ps kept)
     - closed: ``out_ready`` and the gate enables meet their budget in
       sign-off ``slack`` (r57); no RTL change
   * - G3
     - moderate
     - Table 23 counts the cells of one worst path for each failing
       endpoint, which gives 6.58% SLVT. In the lane multipliers and adders
       many paths into one endpoint lie within 56 ps of the worst, and
       each must be made faster. Section 8.4 records a repair that
       turned a fifth of the cells to SLVT for a 53 ps miss in the lanes,
       three times the estimate. The plan does not say what happens when
       the swap reaches its 4,000 paths a group with paths still failing.
     - The plan gives the share as a range up to the figure of section 8.4
       and shows both ends under the 35% limit. The stage reports the SLVT
       share and the worst slack after the swap, and a path still failing
       at that point leads to section 17.9. The idle and half-rate ratios
       are measured with the SLVT leakage in place.
     - ``make g15-targets`` (SLVT share, idle and half-rate ratios), ``make
       g15-power-reports``, sign-off ``slack``
     - closed: SLVT 0.98% by ``make g15-targets`` (r57), idle 2.92% and
       half rate 50.93%
   * - G4
     - minor
     - Tables 22 and 23 come from the same timing of the 1.3 layout, yet
       the classes of Table 22 hold 941 failing endpoints and the units of
       Table 23 hold 1,023. The butterflies differ by 48 (871 against
       823), the control units by 31 and the banks by 3. Failing endpoints
       that fall in no class are not shown, so the claim that the other
       classes meet 666.6 ps is not proved.
     - Each failing endpoint falls in a class, with a last class for the
       rest, and both tables give the same total.
     - ``make grade-paths`` (class totals against the endpoint count)
     - closed: a last class holds the 82 unclassed endpoints, listed by
       unit; Table 22 and Table 23 both count 1,023, and the script fails
       when they differ (self-test with a short unit table)
   * - G5
     - serious
     - The outline of 1.3 holds the grade within 62.5 to 63.5% only for a
       growth g of 14.8 to 18.7% (Table 24). The releases measured 0.175 to
       0.191 at 740.7 ps (Table 9), and with the 0.191 of r37 the grade
       fills 63.61%. The 62.03% of the first placement leaves out the
       spares (0.16 points), the tree and the hold cells. The fallback
       outline moves the pins and, at 35% of a new width, the keep-out, so
       sign-off ``frozen`` fails on outline and pins against the 1.3 layout,
       and the chip must change its floorplan to keep its monitor, which has
       a fixed place, inside the keep-out.
     - The plan decides before layout which rule wins when the growth
       leaves the band. Keeping the outline means a budget of 13,187.5 um2
       of routed standard cells that repair and hold cells must stay
       within, measured at each stage. A new outline means a [frozen]
       table that keeps ports and pin order only, and new pin and keep-out
       coordinates in the integration datasheet.
     - ``make g15-route-check`` (utilization on the routed layout), sign-off
       ``frozen`` and ``goals`` (die_area_um2), ``make g15-lef-pins``
     - closed: a new outline of 45,271 um2 (specification 17.4),
       ``frozen`` keeps ports and pin order, pins by edge and order in
       ``make g15-lef-pins``, new coordinates in the datasheet, section
       13
   * - G6
     - serious
     - The grade lets SRAM clock taps reach 110 um (section 17.7). The
       released 80 um comes from item S5, where taps up to 150 um left a
       port register 98 ps from the mean at SS against the 37 ps that the
       clocking rules allow. At 666.6 ps the output data of 1.3 leave with
       +16.1 ps, so an output register clocked more than 16.1 ps later than
       in 1.3 fails its budget, which the 37 ps rule alone does not prevent.
     - The 80 um reach is kept for any net that also clocks a port
       register, or the plan shows with 110 um that all port registers stay
       within 37 ps of the mean at SS and the port paths keep their
       slack. The clock tree stage stops on a port register beyond the
       rule, as it stops on an SRAM beyond -40 ps.
     - ``make g15-clock-report`` (spread at port registers), ``make
       g15-sram-clock-offset``, sign-off ``clocks`` and ``slack``
     - closed: the 110 um reach was dropped; the drivers of the taps are
       sized up instead, and port registers lie within 29.0 ps of the
       mean at SS (r57)
   * - G7
     - moderate
     - Section 17.3 places the SLVT swap after the setup repair of the
       placement and clock tree stages, and section 17.6 repairs hold from
       the clock tree stage on, but neither puts the swap before or after
       hold repair. An SLVT cell is faster at FF as well, so a swap after
       hold repair shortens the hold paths through the swapped cells, and
       the repair keeps only 5 ps of margin at FF.
     - Hold repair runs after the last SLVT swap of each stage, and the
       final stage reports hold at FF after the last setup change.
     - sign-off ``slack`` (hold at FF in both modes), ``make
       g15-hold-buffers``
     - closed: the swap runs before hold repair in each stage; hold at
       FF +7.7 ps in sign-off (r57)
   * - G8
     - moderate
     - Where one endpoint has a short path for hold and a long one for
       setup, a hold cell at the endpoint delays both. The write-crossbar
       path of Table 22 carries three hold cells of 106 ps and misses by
       2.4 ps, and with 74.1 ps less on every path more endpoints fall in
       this case. Setup repair after hold repair cannot take such cells
       out, and Table 26 gives counts to compare with but no bound.
     - The plan names the fix for an endpoint whose hold cells exceed its
       setup slack (hold cells on the short branch only, or a clock change
       at the capture register) and gives a bound for each class of
       Table 26. The report lists the endpoints that carry hold cells and
       fail setup at SS.
     - ``make g15-hold-buffers`` (counts by class), ``make
       g15-hold-setup`` (endpoints in conflict), sign-off ``slack``
     - open in part: the fix is named (section 17.6) and ``make
       hold-setup`` lists ends behind hold cells that miss setup at SS:
       none of 5,105 on the grade (r61), 35 within 20 ps; 6,785 hold
       buffers counted by class (r57), no bound by class set
   * - G9
     - moderate
     - Section 17.8 fixes 16 control and 33 datapath clusters, while the
       tile rule of section 15.4 (a control tile holds at least 100 flops
       of the control units) takes its count from the placement, so the
       grade's own placement can give another count. The reach bounds of
       21 and 26 um were measured on the 1.1 layout, not derived. A flop
       at the corner of a datapath tile lies 24.9 um from its centre, so a
       control-unit flop there misses 21 um, and a centre moved off the
       keep-out can miss 26 um.
     - The count of each cluster kind and both reach bounds are derived
       from the grade's placement before the spares are placed, with a
       control cluster added near any control-unit flop beyond the bound.
       Table 14 is counted again on that placement (at least 10 spare
       flops and 40 spare gates within 25 um of the flops of each control
       unit).
     - ``make g15-spares`` (stage report), ``make g15-route-check`` (reach,
       windows, ties, outputs and cell count, with self-tests)
     - closed: 16 and 33 clusters on the grade's placement with a fitted
       plan, reach 20.59 and 24.69 um (r57)
   * - G10
     - moderate
     - Section 17.5 reaches 1.3% by scaling sign-off's 2.2% by the
       estimate's ratio of 4.68 to 8.10 mV, which assumes that all of
       sign-off's drop lies in the straps that the grade changes. The
       estimate's 7.05 mV is 1.12% of 0.63 V, while sign-off's 1.97% in r37
       was 13.8 mV of 0.7 V (integration datasheet, section 4), so the
       estimate models about half of the drop. Its power is also split
       unlike sign-off's, with 56 mW of cells and 70 mW of SRAMs against
       about 35 and 84 mW (the datasheet's full load of 106.8 mW, 75.3 mW of
       it in the SRAMs, scaled to 666.6 ps). If the grade gains only the
       3.42 mV that the estimate shows, it reaches about 1.7%.
     - The plan puts the estimate and sign-off's figure on one supply and
       one split of power, gives the drop for the case in which only the
       estimate's 3.42 mV is gained, and names the next change to the grid
       (the M5 straps or the M6 pitch) for a routed drop over 2%.
     - sign-off ``ir`` (each rail), ``power`` and ``faults``
       (``vdd_m7_straps_removed``)
     - closed: sign-off drop 1.47% on VDD (r57), and the strap fault is
       caught at 8.68%
   * - G11
     - minor
     - The straps at 5.4 um take about 13% of the M7 tracks against about
       7%, and their cost is to be read from the congestion report with no
       figure that fails it. M6 and M7 are the only layers across the
       keep-out, M7 carries the north row's clock risers, and the M7 pins
       of the north edge stay where 1.3 put them, so a pin on a track that
       a new strap takes loses its straight access into the core.
     - The plan gives the pass figure (no global-route overflow on M6 and
       M7, no router violation) and checks that each M7 pin of 1.3 has a
       free track into the core between the new straps.
     - ``make g15-route-check`` (the router's check), sign-off ``routing``
       and ``frozen`` (pins)
     - closed: overflow of 23 tracks at global route is mended, no
       router violation, every pin checked by ``frozen`` pin order (r57)
   * - G12
     - serious
     - The integration datasheet says nothing of the grade. Its budgets
       (Table 3), clock insertion (Table 4), grid (M7 at 21.6 um), power
       and scan chains are those of 1.0 to 1.3. A chip that takes the grade
       as it took 1.3, by replacing the views, keeps a tree balanced for a
       mean insertion of 346.2 ps at SS, so any change in the grade's new
       tree comes off the 300 and 370 ps of the chip's port paths. The
       supply current rises from about 176 to 200 mA (section 17.5), which
       adds to the chip's own drop to the M8 pins, and the grade reads the
       ID of 1.3, so firmware cannot tell the two apart.
     - A section for the grade gives its views against 1.3, as Table 8
       gives 1.3 against 1.2: LEF pins and size, Liberty at SS and FF, the
       budgets at 666.6 ps, clock insertion and spread at SS, TT and FF,
       power by workload, supply current and static drop, the chain file
       and the shared ID.
     - ``make g15-handoff``, ``make g15-lef-pins``, ``make
       g15-clock-report``, ``make g15-power-reports``, sign-off ``rebuilt``
     - closed: the datasheet's section 13; the shared ID is the 1.3
       function's, as required
   * - G13
     - note
     - Section 16.2 argues the stability of the sample from the 740.7 ps
       bound and a spacing of 32 ``clk`` cycles (23.7 ns). At 666.6 ps the
       spacing is 21.3 ns against at most 12.7 ns from a done toggle to the
       accept edge (the 666.6 ps bound and three ``reg_clk`` periods), so
       the argument holds, but section 17 does not restate it. The clocks
       now run 6.0 ``clk`` cycles to a ``reg_clk`` cycle against 5.4, which
       bench runs at 740.7 ps do not exercise.
     - Section 17 restates the spacing and the margin at 666.6 ps, and the
       bench and the race test run with ``clk`` at 666.6 ps.
     - sign-off ``crossings``, ``constrained``, ``bench`` and ``gatesim``
       with the grade's clocks, ``make g15-race-test``
     - closed: section 17.1 restates the spacing at 666.6 ps; sign-off's
       bench runs at 666.6 ps, and the race test runs with ``clk`` at
       666.6 ps (0 of 1,584 trials broken on the grade, 128 on 1.2 at the
       same ratio); its trials run with the core clock stopped

The review also recomputed these and found them consistent: the budgets
of Table 21, each 74.1 ps below Table 10, the outline figures of Table 24
and the band of 12,754.7 to 13,187.5 um2 for routed standard cells, the
setup bound of 454 ps in Table 27 with its hold bounds unchanged, the M6
and M7 terms of Table 25, which fall to a quarter and a half, the SLVT
arithmetic of Table 23 (5,514 of 83,802 cells against 29,330 at 35%), the
largest die that the limits allow (46,440 um2, a growth of about 25%) and
the cycle counts of section 17.9 (5 and 7 cycles against 50 and 100 to
spare). The scan and clock-gating plan of section 17.8 raised no finding
beyond the runs of ``make g15-scan-shift``, ``make g15-scan-capture`` and
``make g15-targets``. The power ratios at 666.6 ps were not estimated,
because the plan gives no split of standard-cell power by workload, so they
rest on ``make g15-targets`` (G3).

6. Revision B of the grade
==========================

Revision B lays the grade out anew in the outline, pins and keep-out of
1.3 and bounds its hold cells by class (specification, section 18). It
changes the clock and hold plans, so its plan was reviewed before its
final layout against the requirements and the first draft of section 18
alone. The review recomputed the draft's arithmetic (the area band, Table
31, the bounds of Table 30, the slack decomposition) and worked each
target of revision B through the plan. The scripts, netlists and layouts
were not seen. Table 6 gives the findings, the make target or sign-off
check that shows each met, and its state after run r67. Section 18 of the
specification is the plan as revised for them. Run r68 added the output
port buffers of the specification's section 18.8 to r67's layout and
measured the figures of the table again, sign-off's included, with the
same results, but for the area by kind of B2 (Table 31), which it did not
count again.

.. list-table:: Table 6. Review findings on revision B
   :header-rows: 1
   :widths: 5 8 32 30 19 6

   * - Id
     - Severity
     - Failing case
     - Required of the plan
     - Covered by
     - State
   * - B1
     - serious
     - The draft's trial already has 2,683 functional hold cells at
       global routing against a bound of 2,415, and the grade added 7%
       after global routing. The bound rests on faster cells at the
       shorter period, which Table 29 contradicts (the bare delay grew),
       and neither change of the draft acts on the named causes, the
       drift between gated branches and repair before the tap stage.
     - Act on the named causes, derive each bound from what its cause
       leaves, and show every class within its bound.
     - ``make g15b-hold-buffers`` on the final layout, ``make
       g15b-hold-causes``
     - closed: gates sized, feeds split and the gated branches aligned
       (section 18.6); 3,324 cells, each class within its bound (r67)
   * - B2
     - serious
     - The trial's 63.45% with the grade's spares is 63.61%, over the
       band, and the area budget leaves out the larger tree of 40 ps
       leaves (about 180 um2).
     - A complete budget by kind against Table 31, tree and spares
       included, with the means of each saving.
     - Floorplan check (routed utilization), Table 31
     - closed: 63.33% by the floorplan check with the spares and the
       final stage's cells, the tree 159.2 um2 against 206.7 um2 in the
       grade (r67); the middle of the band was not reached
   * - B3
     - serious
     - Setup misses by 10.5 ps on the paths from ``out_ready`` to the
       clock gate enables of ``line_out``, and a deeper tree below each
       gate takes time from exactly those paths.
     - A layout fix that keeps the RTL, shown not to add hold cells.
     - Sign-off ``slack`` at SS on extracted wires
     - closed: sized gates drive their registers with no level below
       them; sign-off's setup at SS is +12.4 ps (r67)
   * - B4
     - serious
     - A floor of 40 ps behind the registers when hold is repaired costs
       cells on every input of such an SRAM, and a later stage can move
       an offset by 16 ps past the routed floor of -40 ps.
     - Clock the SRAMs ahead before hold repair, hold the routed offsets
       within -40 to 173 ps at FF and 454 ps at SS, and derive the SRAM
       bound from ends and cells per end.
     - ``make g15b-sram-clock-offset``, ``make g15b-hold-buffers``
     - closed: SRAMs aim 30 ps ahead, routed offsets -25.6 to 50.5 ps at
       FF and at most 121.9 ps at SS; 482 cells against 700 (r67)
   * - B5
     - moderate
     - The tree condition names no measure, and the SS skew quoted cannot
       hold the 38 ps spread of gate means at FF. Table 29's medians do
       not fit the slack formula, and the text's 12 ps of margin is wrong.
     - Name the measure, and decompose the slack end by end.
     - ``make g15b-hold-causes``
     - closed in the text: medians are stated as medians of each column
       and the threshold is taken from the median end (section 18.1); no
       limit on the spread of gate means is checked
   * - B6
     - moderate
     - A reference gap counted in one direction leaves input port hold
       uncovered, and a pick on unextracted wires can differ from
       sign-off's by more than the derived figure.
     - Cover both directions and pick on extracted wires, never below
       what the grade carried without a measured reason.
     - Sign-off ``slack`` (hold at FF) with the port budgets
     - closed: the gap is taken in both directions after the
       constraints are read again on extracted wires (0.3 ps, so 1 ps,
       r67)
   * - B7
     - moderate
     - The 100 um feed distance applies to all twenty SRAMs though one
       needs it, and a long feed adds delay and slew at the pin.
     - Show all twenty offsets and the slew at their pins.
     - ``make g15b-sram-clock-offset``, sign-off ``electrical``
     - closed: every routed offset and slew is measured at FF and SS
       (r67)
   * - B8
     - moderate
     - Power has no estimate, and a larger tree adds clock power to idle
       and full load alike.
     - Estimate power by workload at TT against the limits and 1.4's
       33.3 mW of cell power.
     - ``make g15b-targets``, ``make g15b-power-reports``
     - closed: 33.0 mW of cells at full load, idle 3.03% and half rate
       50.97% at TT (r67)
   * - B9
     - moderate
     - The plan does not say which grid revision B uses.
     - Name the grid and estimate the drop per rail.
     - Sign-off ``ir``
     - closed: the grade's grid (section 17.5); sign-off's drop is 1.25%
       on VDD and 1.33% on VSS (r67)
   * - B10
     - moderate
     - No check of the port registers against 33.3 ps of the mean at SS,
       and a delayed gate can move port groups.
     - Report the port registers' deviation at SS and FF.
     - ``make g15b-clock-report``, sign-off ``clocks``
     - closed: every port register within 30.8 ps of the mean at SS
       (r67)
   * - B11
     - moderate
     - The class check's tests do not show that cells fall in the right
       class.
     - State how a cell is classed, and fail a database over one class
       alone.
     - ``make g15b-hold-buffers``, ``make hold-bounds-selftest``
     - open in part: section 18.1 states the rule; the tests fail on a
       total and on every class, not on one class alone
   * - B12
     - minor
     - The bounds add to 4,495, so the total never binds, and the port
       bound of 30 has no reason.
     - Make the arithmetic consistent.
     - ``make g15b-hold-buffers``
     - closed: the classes add to 4,500 and ports are 1.0's 16 and a
       quarter
   * - B13
     - minor
     - The outline rests on a growth value that lands on 612 rows, so a
       resynthesis can move every pin, caught only at the abstract.
     - Hold the die, rows and keep-out to 1.3's directly.
     - ``make g15b-outline``, sign-off ``frozen``
     - closed: placed and final DEF against 1.3's die, rows, pins and
       blockages, with a self-test (r67)
