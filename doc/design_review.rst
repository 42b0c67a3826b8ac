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
     - The grid is sized for the power that the sign-off reports; the
       configuration adds power only where an SRAM draws less.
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
     - No RTL change: the transfer is lost to the reset in 1.0 as well. The
       interface states the outcome (Table 4, core reset as a done event is
       taken).
     - not testable in RTL simulation, which has no delays; listed in the
       README

The reviewer also noted that the description placed the bank input
register one edge early (the flag times it gave were right), that
``back_pass_overflow`` has a hold branch although the description said the
new registers had none (synthesis gave it no clock gate, and the ECO's
comparison found no clock change), and that section 8.3 of the
specification did not yet list the per-pass flags on the done bus. The
last was fixed.
