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

.. table:: Table 1. Review findings

   ===  ========  ==========================================  =====================================================================================  ============================================================================
   Id   Severity  Failing case                                Fix                                                                                    Covered by
   ===  ========  ==========================================  =====================================================================================  ============================================================================
   R1   serious   A register behind a clock gate that closed  Every clock gate opens while its domain is                                             bench ``resets`` from a random start
                  before reset never sees the synchronous     in reset; the minimum reset length covers                                              state; gate-level runs from random and
                  reset, so ``out_valid`` can stay 1 or X.    the enables and two open edges.                                                        all-ones starts; four-state reset
                                                                                                                                                     simulation (scripts/xcheck)
   R2   serious   The configuration toggle's two ends are     Each reset clears both ends of every                                                   bench ``resets`` (each reset alone,
                  reset apart, so after a core reset alone    crossing; after either reset the core                                                  then a new batch checked bit for bit)
                                                              the core runs a stale or default length.                                               holds no configuration and takes it again
                                                                                                                                                     with the next start.
   R3   serious   BUSY returns through two synchronizers, so  BUSY is set by the start write in the                                                  bench ``regport`` (status read in the
                  a status read just after a start shows the  register domain and cleared by a done                                                  cycle after a start's acknowledge)
                                                              previous batch as done.                                                                event whose sequence number matches.
   R4   serious   Without framing, a core reset at beat 300   ``in_first`` and ``out_first`` mark the                                                bench ``resets`` (core reset mid-load,
                  offsets every later batch silently.         first beat; after a reset beats are                                                    and ``in_first`` mid-batch)
                                                                                                                                                     dropped until ``in_first``; an unexpected
                                                                                                                                                     ``in_first`` is a framing error.
   R5   serious   With an odd line count the second lane      ``addr_gen`` gives each lane a line-valid                                              bench ``odd`` (41 of 60, 39 of 64) and
                  transforms a missing line and can set the   bit that suppresses its writes and flags.                                              ``saturation`` (overflow flag checked)
                                                                                                                                                     overflow flag for a clean batch.
   R6   serious   Twiddle +j does not fit Q1.17 and wraps to  The inverse swaps real and imaginary parts                                             model self-test against a floating-point
                                                              -j in a rounded ROM, and a model built from at the input and output ports; only W64^0  FFT in both directions; bench
                  the same ROM hides it.                      is bypassed.                                                                           ``lengths`` (every inverse length)
   R7   serious   A short batch's first pass writes the set   Each set has a busy flag; a pass or load                                               bench ``odd`` (long batch then short
                  that a long batch is still unloading.       that writes a set waits until its last                                                 one, with ``out_ready`` stalls)
                                                                                                                                                     unload read; configuration travels with
                                                                                                                                                     the batch.
   R8   minor     85 lines of 30 or 53 of 48 overfill half 0  Maximum line counts of 84 and 52, stated                                               bank map check (every line count) and
                  although the batch fits a set.              as a limitation; starts above are refused.                                             bench ``regport`` (refused starts)
   R9   serious   Bank registers and hold buffers do not fit  Channels of at least 10 um carry wires                                                 floorplan check (channels, macro
                  in 6 um pin channels.                       only; bank registers stand in a strip at                                               orientation) and placement run
                                                                                                                                                     each row's inner edge.
   R10  serious   A core sized at 63% from synthesized area   Utilization is defined on the routed                                                   floorplan derivation in the flow and the
                  reaches 70 to 77% after scan, tree and      design; the trial core allows for the                                                  utilization check at placement
                                                              repair.                                                                                growth.
   R11  minor     The SRAM's Liberty gives about 3.8 mW per   The grid is sized for the power that the                                               power grid derivation; sign-off drop
                  clocked SRAM, more than the 3 mW that the   sign-off reports; the configuration adds                                               check
                                                              requirement states.                                                                    power only where an SRAM draws less.
   R12  minor     About 17,000 to 20,000 cells come after     The layout count and the sign-off run's                                                placement run record
                                                              synthesis, which bears on sign-off memory.                                             memory are recorded at the first placement.
   R13  serious   The reset synchronizer's output falls       Each reset synchronizer passes its output                                              static timing of the reset pipeline
                                                              asynchronously into synchronous-reset logic through two plain flops; only the fourth   (the reset is timed as data); bench
                  and clock-gate enables, so a reset near a   flop drives synchronous resets and gate                                                ``resets`` (reset in every cycle of a
                  clock edge can split the state or put runt  overrides.                                                                             transfer)
                                                                                                                                                     pulses on gated clocks.
   R14  serious   After a register reset alone the remaining  A register reset also aborts every batch                                               bench ``resets`` (register reset alone
                                                              beats of the old batch are taken as the                                                in the core, and the input then drops beats during a load, then a new batch)
                                                              next batch's data.                                                                     until ``in_first``.
   R15  serious   A core reset alone loses the batch, so its  The register side sees the core reset: it                                              bench ``resets`` (core reset alone, and
                  done event never comes and BUSY stays set;  clears BUSY, PENDING and the sequence                                                  a start written during it)
                                                              a start written during the reset is lost.                                              numbers, sets ABORTED and refuses starts
                                                                                                                                                     until the reset ends.
   ===  ========  ==========================================  =====================================================================================  ============================================================================
