.. ===========================================================================
.. specification.rst: fft_engine design specification
.. ===========================================================================

=====================================
Carsonella-FFT engine: specification
=====================================

1. Overview
===========

The ``fft_engine`` is the one-dimensional FFT engine of the particle-mesh
Ewald accelerator. It transforms batches of grid lines of length 16, 20, 24,
30, 32, 40, 48, 60 or 64 samples, forward or inverse, and is hardened as one
flat ASAP7 macro clocked at 1.35 GHz (740.7 ps). A batch streams in on the
west edge, is transformed in place between two ping-pong sets of SRAM banks,
and streams out on the east edge. A request/acknowledge register port on the
north edge, clocked at 250 MHz and asynchronous to the core clock, holds the
batch configuration and the status.

Each length is a power of two times at most one 3 and one 5. The Good-Thomas
prime-factor map joins the coprime factors, so the radix-3 and radix-5
passes carry no twiddles and the radix-2 passes carry twiddles of the
power-of-two factor only. The ports, registers and their behaviour are
specified in the Carsonella-FFT interface specification.

Table 1 gives the main figures.

.. table:: Table 1. Main figures

   ==================  =============================================
   Item                Value
   ==================  =============================================
   Core clock ``clk``  1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C
   1.5 GHz grade       ``clk`` at 1.5 GHz (666.6 ps), section 17
   Register clock      ``reg_clk``, 250 MHz, asynchronous to ``clk``
   Lengths             16, 20, 24, 30, 32, 40, 48, 60, 64
   Samples             complex, Q1.23 real and imaginary
   Constants           Q1.17 (twiddles, radix-3 and radix-5)
   Stream width        192 bits, four samples a beat, each way
   Memory              20 x ``fakeram_256x64`` in two sets of ten
   Batch capacity      2,560 samples (one set)
   Lanes (``LANES``)   2
   Pipeline latency    11 cycles, bank read address to bank write
   ==================  =============================================

2. Algorithm
============

2.1 Factorization
-----------------

A length N is written N = P x Q3 x Q5 with P = 2^a, Q3 in {1, 3} and Q5 in
{1, 5}. Table 2 lists the factors, the number of passes and the length
code that the register port uses.

.. table:: Table 2. Lengths

   ====  ==  ==  =  ==  ==  ======  =========
   Code  N   P   a  Q3  Q5  Passes  Max lines
   ====  ==  ==  =  ==  ==  ======  =========
   0     16  16  4  1   1   4       160
   1     20  4   2  1   5   3       128
   2     24  8   3  3   1   4       106
   3     30  2   1  3   5   3       84
   4     32  32  5  1   1   5       80
   5     40  8   3  1   5   4       64
   6     48  16  4  3   1   5       52
   7     60  4   2  3   5   4       42
   8     64  64  6  1   1   6       40
   ====  ==  ==  =  ==  ==  ======  =========

The maximum line count is the largest count whose samples fit one set
(2,560 words) with the even lines in half 0 (1,280 words). For 30 and 48
points an odd count at the set's limit would put 43 lines (1,290 words) or
27 lines (1,296 words) in half 0, so the limits are 84 and 52 lines. This
is a limitation of the bank organization, not of the set's size.

2.2 Index maps
--------------

Within a line the samples are held by a digit vector (n1, n2, n3) with n1 in
[0, P), n2 in [0, Q3) and n3 in [0, Q5). The storage position of a digit
vector is

    p = (n3 x Q3 + n2) x P + n1.

The input map is the Chinese remainder map. Input sample n of a line (in
stream order) is stored at

    n1 = n mod P,  n2 = n mod Q3,  n3 = n mod Q5.

The output map is the Ruritanian map. Output bin k is

    k = (k1 x N/P + k2 x N/Q3 + k3 x N/Q5) mod N,

so that k1 = k x u1 mod P, k2 = k x u3 mod Q3 and k3 = k x u5 mod Q5, where
u1, u3 and u5 are the inverses of N/P mod P, N/Q3 mod Q3 and N/Q5 mod Q5.
With these two maps the kernel separates exactly into a P-point, a
Q3-point and a Q5-point DFT with no twiddles between them.

The P-point DFT is done in place by radix-2 decimation in frequency, which
leaves bin k1 at n1 = bitrev_a(k1). Output bin k is therefore read from the
position of the digit vector (bitrev_a(k1), k2, k3). Both maps advance by
modulo counters: the input residues step by one, and the output residues by
u1, u3 and u5.

2.3 Passes
----------

Each pass transforms every line of the batch along one digit. The passes
run in this order: the a radix-2 passes, then the radix-3 pass (if Q3 = 3),
then the radix-5 pass (if Q5 = 5). Passes are numbered from 0 in this
order, and pass i takes its right shift from bits [2i+1:2i] of the SHIFT
register.

Radix-2 pass q (q = 0 to a-1) has a half span h = P / 2^(q+1). Its
butterflies take the pair of positions whose n1 differ only in bit
log2(h), with j = n1 mod h, and use the twiddle W64^t with
t = j x 32 / h, where W64^t = exp(-2 pi i t / 64). The last radix-2 pass
(h = 1) has t = 0 throughout.

A radix-3 butterfly takes the three positions that differ only in n2, and a
radix-5 butterfly the five that differ only in n3. Outputs are written back
to the positions of the inputs: output k of a butterfly goes to the
position of input k.

2.4 Inverse transform
---------------------

The inverse transform (unnormalized, with the programmed shifts as its only
scaling) runs the forward datapath with the real and imaginary parts of
every sample swapped at the input port and again at the output port. The
swap is exact, so the twiddle ROM holds forward twiddles only.

3. Arithmetic
=============

3.1 Formats
-----------

A sample has a 24-bit two's-complement real part and a 24-bit
two's-complement imaginary part, both Q1.23. In memory and on the streams a
sample is the 48-bit word {re[23:0], im[23:0]}. Constants are 18-bit
two's-complement Q1.17 values, each the nearest integer to the real
constant times 2^17.

3.2 Rounding, pass shift and saturation
---------------------------------------

Every butterfly output is first formed exactly as an integer Z in units of
2^-40 (the sample's 2^-23 times the constant's 2^-17). With s the pass's
programmed right shift (0 to 3), the output is

    y = sat( (Z + 2^(16+s)) >> (17+s) ),

where >> is an arithmetic shift, so that rounding is to nearest with ties
toward plus infinity. sat() limits y to [-2^23, 2^23 - 1] and, where it
changes the value, sets the batch's overflow flag and its flag for the
pass (section 14.2). Real and imaginary parts
are rounded and saturated separately. A butterfly of a line that does not
exist (the odd line of the last pair of an odd line count) sets no flag.

3.3 Butterflies
---------------

The radix-2 butterfly with inputs u, v and twiddle index t gives

    Z0 = (u + v) x 2^17
    Z1 = (u - v) x W       for t > 0,   Z1 = (u - v) x 2^17   for t = 0,

with W = (WR[t], WI[t]), WR[t] = round(cos(2 pi t/64) x 2^17) and
WI[t] = round(-sin(2 pi t/64) x 2^17), and the complex product
(dr WR - di WI) + i (dr WI + di WR). W64^0 = 1 does not fit Q1.17, so the
multiplier is bypassed for it, which is exactly a multiplication by 1.

The radix-3 butterfly with inputs a, b, c uses C3 = round(sin(2 pi/3) x 2^17)
= 113512:

    S  = b + c,  D = b - c
    Z0 = (a + S) x 2^17
    T  = a x 2^17 - S x 2^16
    M  = C3 x D
    Z1 = (T.re + M.im) + i (T.im - M.re)
    Z2 = (T.re - M.im) + i (T.im + M.re)

The radix-5 butterfly with inputs x0 to x4 uses C1 = round(cos(2 pi/5) x
2^17), C2 = round(cos(4 pi/5) x 2^17), S1 = round(sin(2 pi/5) x 2^17) and
S2 = round(sin(4 pi/5) x 2^17). C1 + C2 is exactly -2^16, which the RTL
may use:

    s1 = x1 + x4,  d1 = x1 - x4,  s2 = x2 + x3,  d2 = x2 - x3
    Z0 = (x0 + s1 + s2) x 2^17
    A1 = x0 x 2^17 + C1 s1 + C2 s2
    A2 = x0 x 2^17 + C2 s1 + C1 s2
    B1 = S1 d1 + S2 d2
    B2 = S2 d1 - S1 d2
    Z1 = (A1.re + B1.im) + i (A1.im - B1.re)
    Z4 = (A1.re - B1.im) + i (A1.im + B1.re)
    Z2 = (A2.re + B2.im) + i (A2.im - B2.re)
    Z3 = (A2.re - B2.im) + i (A2.im + B2.re)

A real constant times a complex value multiplies both parts. The reference
model in model/ computes exactly these integers, and the RTL is bit-exact
to it.

4. Memory organization
======================

4.1 Sets, halves and banks
--------------------------

The twenty ``fakeram_256x64`` macros form two sets (0 and 1) of ten banks.
Each set is split into two halves of five banks. A word holds one sample in
bits [47:0], and bits [63:48] are written as zero. Even lines of a batch
(0, 2, 4, ...) live in half 0 and odd lines in half 1, so line pair m (lines
2m and 2m+1) occupies the same rows of both halves. Lane k reads and writes
half k only, and the two lanes run in lockstep on the lines of one pair.

4.2 Bank map
------------

Within a half, the sample at storage position p of a line of pair m is held
in

    bank = (g_N(p) + m mod 5) mod 5
    row  = base_bank(m) + rank_N(p)

where g_N is the bank table of length N, rank_N(p) is the number of
positions p' < p with g_N(p') = g_N(p), cnt_N(j) is the number of positions
with g_N(p) = j, and base_b(m) is the sum of cnt_N((b - m') mod 5) over the
pairs m' < m. The rotation by m spreads the uneven counts of lengths that
are not multiples of five, so that five consecutive pairs use exactly N rows
of every bank. The tables make the samples of every butterfly of every pass,
and the samples of one line that share an input or output beat, fall in
different banks. The tables and counts are given in the bank map
appendix, which model/bank_map.py writes, and
model/check_bank_map.py proves the properties for every length, pass, beat
and line count.

The same map serves both sets and all four uses (load, pass read, pass
write, unload), so a pass writes every output to the row and bank that its
input came from, in the other set.

4.3 Set use
-----------

A batch is loaded into one set, and each pass reads one set and writes the
other. After an even number of passes the result is in the load set, after
an odd number in the other. Each set carries a busy flag. A set is busy
from the first write of a load or pass until the last unload read of the
batch whose result it holds. A pass or load that writes a set starts only
when that set is not busy with another batch. The load of batch n+1 can
therefore overlap the unload of batch n, since they use different sets,
and the first pass of batch n+1 waits for the last unload read of batch n.

5. Datapath and pipeline
========================

5.1 Lanes
---------

Each lane (``fft_lane``) completes one butterfly of any radix per cycle. It
holds a radix-2 butterfly with its twiddle multiplier and twiddle ROM, a
radix-3 and a radix-5 butterfly, and the rounding and saturation stage of
every output. Its latency is 8 cycles for every radix, counted from the
cycle in which the inputs are presented to the cycle in which the outputs
are valid. Outputs that a radix does not use are zero, and the overflow
output is 1 only with a valid output.

5.2 Pass pipeline
-----------------

The latency from the clock edge at which a bank captures a read address to
the edge at which the other set's SRAM captures the write is 11 cycles for
every radix. Table 3 gives the stages.

.. table:: Table 3. Pass pipeline

   ====  ===============================================================
   Edge  Register that captures
   ====  ===============================================================
   E0    bank input register: read address and enable
   E1    SRAM: read address
   E2    bank output register: read data
   E3    lane input register: read crossbar output (set and bank)
   E10   lane output register (lane latency 8, input to output register)
   E11   bank input register of the write set: write crossbar output
   E12   SRAM: write address, data and enable
   ====  ===============================================================

The write address is the read address carried down a delay line beside the
lane. The next pass reads rows that this pass wrote, so it starts its
first read after the last write of this pass has reached the SRAM.

6. Throughput
=============

The batch time runs from the first input beat accepted to the last output
beat sent, with the input always valid and the output always ready. Table 4
gives the planning estimate and the bench's measurement for the two sizes
that the specification limits.

.. table:: Table 4. Batch time with two lanes

   ==============  =====  ====  ===============  ======  ======  ========  ========  =====
   Batch           Beats  Load  Passes           Gaps    Unload  Estimate  Measured  Limit
   ==============  =====  ====  ===============  ======  ======  ========  ========  =====
   42 lines of 60  630    630   630+630+420+252  5 x 16  630     3,272     3,250     3,300
   40 lines of 64  640    640   6 x 640          7 x 16  640     5,232     5,200     5,300
   ==============  =====  ====  ===============  ======  ======  ========  ========  =====

For a batch of L lines of N points, a pass of radix r takes
ceil(L/2) x N/r cycles. With the output free, the first output beat
follows the last input beat within the sum of the passes plus 16 cycles for
each pass and one more.

A gap of about 16 cycles between phases covers the pass pipeline (12 edges
from read address to SRAM write) and the sequencer's hand-over. The next
pass's first read comes 12 cycles after the previous pass's last read,
which is the least that the pipeline allows. The bench measures 3,250 and
5,200 cycles for the two batches. The sustained 60-point rate, with the
unload of one batch overlapped by the load of the next, is 2,615 cycles a
batch.

7. Units
========

Every unit is one module in its own file under rtl/. Table 5 lists them
with the planning estimate of their size at ``LANES = 2``. The measured
counts of the first synthesis are given in the README.

.. table:: Table 5. Units

   ==============  ===========================================================  ==========
   Module          Function                                                     Est. cells
   ==============  ===========================================================  ==========
   ``fft_engine``  top level: banks, lanes, crossbars, resets, clock gates      --
   ``line_in``     input skid register, input index map, load writes            2,500
   ``line_out``    unload reads, output index map, output FIFO and register     3,500
   ``addr_gen``    modulo counters, bank map, rows and twiddle index of passes  3,000
   ``xbar_rd``     set and bank select into the lane inputs, per lane           5,000
   ``xbar_wr``     lane outputs to the banks of the lane's half, per lane       5,000
   ``sram_bank``   ``fakeram_256x64`` with input and output registers (x20)     2,500
   ``fft_lane``    butterflies, twiddle ROM and multiplier, rounding (x2)       2 x 22,000
   ``sequencer``   batch and pass control, set selection, crossing end          1,500
   ``reg_port``    register file, request/acknowledge port, crossing end        1,500
   ``clock_gate``  test-enabled clock gate (kit cell)                           small
   ``sync_2ff``    two-flop synchronizer                                        small
   ``reset_sync``  reset synchronizer and reset pipeline                        small
   ==============  ===========================================================  ==========

8. Clocks, resets and crossings
===============================

8.1 Clocks
----------

``clk`` clocks the whole core. ``reg_clk`` clocks ``reg_port`` and the
register side of the crossings. The two clocks are asynchronous. In scan
shift mode both run at 100 MHz.

8.2 Resets
----------

``rst_n`` and ``reg_rst_n`` are active low and asserted asynchronously.
Every functional register has a synchronous reset, because ASAP7 has no scan
flop with an asynchronous one. Each ``reset_sync`` asserts its first two
flops asynchronously and releases them on the clock, and passes the result
through two more plain flops. Only the output of the fourth flop drives
synchronous resets and clock-gate overrides, so a reset both asserts and
releases on the clock edge of its domain and is timed as ordinary data.

Three reset synchronizers are used.

.. table:: Table 6. Reset synchronizers

   ==============  ===========  ==========================  =========================================
   Instance        Clock        Asserted by                 Resets
   ==============  ===========  ==========================  =========================================
   ``u_core_rst``  ``clk``      ``rst_n`` or ``reg_rst_n``  every core register and the core's ends
                                                            of the crossings
   ``u_reg_rst``   ``reg_clk``  ``reg_rst_n``               the register file
   ``u_link_rst``  ``reg_clk``  ``rst_n`` or ``reg_rst_n``  the register side of the crossings, busy,
                                                            pending and both sequence numbers
   ==============  ===========  ==========================  =========================================

A reset of either domain therefore aborts every batch in the core and
clears both ends of every crossing, so a toggle never survives on one side
only. A core reset alone keeps the register file. ``test_mode`` holds every
reset synchronizer released, so scan capture is not disturbed.

8.3 Crossings
-------------

The register side sends each start as a held request bus (length,
direction, line count, shifts and sequence number) qualified by a toggle,
which ``sync_2ff`` brings into the core. The core captures the bus when it
can accept a batch and returns the toggle as its acknowledgement. Each
finished batch returns a done event the same way: a held bus (sequence
number, overflow, the six per-pass flags of section 14.3, framing error)
qualified by a toggle. Done events come in
start order, a batch ended by a framing error included, at least 32
``clk`` cycles apart. Every crossing is a
two-flop synchronizer on a toggle, and all data that crosses is held
stable from before its toggle changes until after it has been captured.

8.4 SRAM clock
--------------

Each SRAM is clocked ahead of the bank registers that drive its inputs. The
macro needs 50 ps of hold at every corner, while a bank register reaches
the pin through its clock-to-output delay and at most an inverter. Clocked
at the registers' edge, each of the 1,160 registered SRAM inputs (address,
the 48 data bits in use, chip enable and write enable of twenty macros)
would need delay cells. An offset X moves that requirement onto the setup
slack of the same short paths, and gives the SRAM read path the same time.
Table 7 gives its bounds with the uncertainty and derates of section 12
and the layout's 5 ps hold margin. X is measured at FF from the earliest
bank register of each SRAM, and X\ :sub:`SS` at SS from the latest. The
SRAM's own figures rest on its typical-only view, so every bound is an
estimate.

.. table:: Table 7. Bounds on the SRAM clock offset

   ======================  =====  ======================================================  =====================
   Check                   Bound  Derivation                                              Value
   ======================  =====  ======================================================  =====================
   hold at SRAM inputs     lower  50 + 8 + 5 - 30 (clock to QN at FF), no inverter        X >= 33 ps
   hold at read registers  upper  218 x 0.9 (access at FF, derated) - 8 - 10 - 5          X <= 173 ps
   setup at SRAM inputs    upper  740.7 - 50 - 22 - 140 (register to pin at SS)           X\ :sub:`SS` <= 528 ps
   ======================  =====  ======================================================  =====================

OCV on the clock branches below their common point costs a few ps of the
lower bound, and hold repair covers what the offset leaves. Each SRAM's
clock pin has a buffer of its own, placed at the row's inner edge below or
above the pin, and fed from a net of its set's gated tree driven within
80 um of that point. The clock tree stage times each such net at the pin
and keeps the one whose offset comes nearest the target of 20 ps at FF.
From the gate's output only buffers are followed, so an SRAM is never
clocked behind a finer gate than its set's, and idle power is unchanged.
The stage reports the offset at FF and SS and the slew at each SRAM clock
pin and at its buffer's input, and stops if an SRAM is clocked more than
40 ps after its registers at FF. Repair leaves the tree's buffers and gates
as built.

The target is below the 33 ps of Table 7 because taps high enough in the
tree to reach it load the trunk with long branches. With a target of 40 ps
the south row reached 39 to 49 ps, but the registers behind the tapped nets
fell behind, and at SS a port register stood 43 ps from the mean arrival,
over the 37 ps that the clocking rules allow. With 20 ps the south row
reaches 2 to 22 ps (run r37). The macro's clock, control and write pins sit at its
top end, which in the north row lies 40 um up the channel from the core.
That wire takes most of the offset there (-27 to +27 ps) and gives 87 ps of
slew at SS, so the north row's SRAM inputs keep hold cells. Turning the north row
upside down would bring these pins to the core, but it moved the placement
so that LVT and RVT repair missed setup by 53 ps in the lanes, and SLVT then
took a fifth of the cells.

These figures are the tree stage's, with the clock wires estimated on M5.
On the routed layout, with the wires extracted and each corner timed in a
session of its own, every SRAM must keep X between -40 ps (the tree stage's
own stop) and 173 ps, and X\ :sub:`SS` at or below 528 ps, and ``make
sram-clock-offset`` checks both. The router carries the north row's clock
riser up the channel on M7, so that row's offset comes out 13 to 19 ps
larger, and its slew at SS 32 to 37 ps lower, than the tree stage's
estimate. Table 7a gives the routed figures of 1.2, which equal those of
1.0 and 1.1 within 0.1 ps.

.. table:: Table 7a. SRAM clock offset on the routed 1.2 layout, run r49 (ps)

   =====  ==============  ===============  ==============
   Row    X at FF         X\ :sub:`SS`     Slew at SS
   =====  ==============  ===============  ==============
   north  -11.7 to 42.2   7.1 to 103.9     50.7 to 57.8
   south  0.5 to 21.2     18.1 to 63.1     29.3 to 30.3
   =====  ==============  ===============  ==============

In shift mode every set gate is open and the same tree clocks the SRAMs,
so the hold checks at their pins are those of functional mode, and setup
has 10 ns. The SRAMs write whatever the bank registers hold while the
chains shift, so their contents are lost after a scan test.

9. Clock gating and power
=========================

Instantiated ``clock_gate`` cells sit high in the tree. Table 8 lists them.

.. table:: Table 8. Clock gates

   =========================================  ============================================
   Gate                                       Enabled by
   =========================================  ============================================
   each lane stage group                      the registered valid bit of the stage before
   each lane's radix-3 and radix-5 datapath   its own registered radix valid
   each SRAM set (macros and bank registers)  the set's registered activity
   ``line_in``, ``line_out``, ``addr_gen``    their registered activity
   =========================================  ============================================

Synthesis infers finer gates beneath them. Every gate's test enable is
``scan_en``, and every gate opens while its domain is in reset, so that
registers behind a closed gate still see the reset. Enables and radix
selects are registered one cycle ahead, with a copy for each lane. In a
64-point workload the radix-3 and radix-5 inputs are held by their gates,
so their nets stop once their pipelines drain. At idle only ``reg_port``,
the synchronizers, the sequencer state and the ungated trunk of the tree
toggle.

10. Scan
========

Every functional flop becomes an ASAP7 scan flop (SDFH) after the
floorplan, and 16 chains are stitched after global placement, balanced to
within one flop. Each chain runs through its own strip of the core, and
within a strip it takes the flops of one clock gate together, and the gates
under one RTL clock gate in turn, so that few shift paths cross between
gated branches of the tree, whose skew would call for hold cells. The scan flop has only an inverting output, so
each chain inverts between cells. The asynchronous flops of the reset
synchronizers are the only non-scan flops. A chain that crosses from
``reg_clk`` flops to ``clk`` flops does so once, through a lockup latch, and
no chain ends on a synchronizer's first stage. In shift mode both clocks
run at 100 MHz and ``scan_en`` and ``test_mode`` are 1.

A capture cycle is one cycle with ``scan_en`` at 0 and ``test_mode`` at 1
between a load and an unload of the chains, with ``clk`` and ``reg_clk``
rising together once, as in shift. Each scan flop then takes its functional
next state from the loaded state and from the primary inputs, which are
held through the cycle. The clock gates take their functional enables,
because their test enable is ``scan_en``, so a flop behind a closed gate
keeps its loaded value. ``test_mode`` holds each reset synchronizer
released whatever ``rst_n`` and ``reg_rst_n`` do. Its two asynchronous
stages are on no chain and hold 0 after two shift clocks. The two stages
behind them are scan flops, so a loaded 1 at a synchronizer's output resets
its domain in the capture cycle as a functional reset would. The lockup
latch of chain 7 is transparent while ``reg_clk`` is low and holds no state
of its own. An SRAM captures as a register does: with chip enable set it
writes the addressed word or loads its read register, and a bank's read
register takes the SRAM's read data from before the edge. A shift
overwrites the SRAMs, so a pattern that reads them must write their words
first or take the read data as unknown. Equivalence is proved with
``scan_en`` and ``test_mode`` at 0, so capture rests on the capture test
of section 15.7.

11. Floorplan
=============

11.1 Outline
------------

The outline is a rectangle whose width is 1.6 times its height, with a
1.08 um margin between die and core. It is sized so that the routed design
fills 63% of the core, within half a point, where utilization counts every
standard cell but fill and decap (scan flops, taps, tree, repair and hold
cells included) plus the macros, over the core less the keep-out. The die
area must not exceed 46,440 um2.

The flow derives the core area from the synthesized cell area A, a growth
factor g, the taps T and the twenty macros M = 20 x 16.72 x 42.0 =
14,045 um2:

    core = (A (1 + g) + T + M) / 0.63 + 625 um2 (the keep-out)

g is the routed standard-cell area (no taps, fill or decap) over A,
measured on the last routed run. It depends on the density and on the
hold cells, so a run that lands outside 62.5 to 63.5% is repeated with the
factor it measured. Table 9 gives the runs that set it.

.. table:: Table 9. Growth factor by run

   ====  ========  ===================  =============  ============  ==========
   Run   g used    Die (um)             Routed util.   g measured    Die (um2)
   ====  ========  ===================  =============  ============  ==========
   r05   0.277     273.02 x 170.64      62.76%         0.272         46,589
   r20   0.171     267.41 x 167.13      63.40%         0.192         44,692
   r22   0.192     268.70 x 167.94      62.44%         0.175         45,125
   r36   0.175     267.84 x 167.40      63.04%         0.182         44,836
   r37   0.175     267.84 x 167.40      63.26%         0.191         44,836
   ====  ========  ===================  =============  ============  ==========

r05 used separate factors for scan (11%) and for tree and repair (15%).
r37 differs from r36 in its wider M5 straps only. From r36 on the core is
265.68 x 165.24 um in a die of 267.84 x 167.40 um.

11.2 Macros
-----------

Half 1's ten banks form a row along the north core edge and half 0's along
the south edge, so each lane sits between its own banks and the middle
band. Each row is five pairs of macros whose pin edges face a shared channel
of at least 10 um (the macro with pins on its east side is mirrored, MY,
the one with pins on its west side is R0). The channels carry wires only.
The bank registers stand in a strip along the inner edge of each row, where
the read path from the SRAM pins has its slack.

11.3 Keep-out, pins and grid
----------------------------

The keep-out for the chip's process and thermal monitor is 25 x 25 um,
centred at 35% of the width from the west edge and at mid-height. It is a
placement blockage and a routing blockage on M1 to M5, so only M6 and M7
cross it. The input stream's pins spread along the west edge and the output
stream's along the east edge, on M4 and M6. Register-port, scan, clock,
reset and test pins sit on the north edge on M5 and M7. Signals route on
M1 to M7. The grid has M1 and M2 rails, M5 straps over the macros onto
their M4 supply pins, M6 straps, and M8 straps as the block's supply pins.

12. Timing budgets
==================

The clock period is 740.7 ps with 22 ps setup and 8 ps hold uncertainty and
5% OCV derates, at SS, 0.63 V, 100 C. The SRAM has a typical-only Liberty,
so its delays take a further 10% derate, and every figure that rests on it
is an estimate. Table 10 gives the budgets of the critical paths.

.. table:: Table 10. Path budgets at SS

   ==========================  =========  ===============================================
   Path                        Budget     Note
   ==========================  =========  ===============================================
   SRAM read to bank register  about 430  240 ps access with derate; register in the
                                          strip within about 45 um of the pins
   crossbars                   one cycle  registered at both ends
   input stream                about 400  300 ps outside; lands in a register at the edge
   output stream               about 330  370 ps outside; leaves a register at the edge
   register port               2,000      each way at 4 ns; logic just inside the row
   ==========================  =========  ===============================================

The modulo counters advance every cycle, so their table lookups are
registered and their outputs replicated for each bank row. SLVT is kept
under 35% of the cells by synthesizing with LVT and allowing SLVT only in
repair. Hold into the SRAM pins (50 ps) is met mostly by the clock offset
of section 8.4, and in the north row partly by hold cells.

13. RTL freeze
==============

The RTL is frozen at commit 6171dc3, after the first full pass through
routing and sign-off. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit. The outline of section 11
joins the specification's limits at this freeze.

14. Release 1.1
===============

Release 1.1 reports saturation by pass, so that software can tell which
pass needs a larger shift. It is built as an ECO on the routed database of
release 1.0, whose RTL, constraints and layout scripts stay as they are.

14.1 Changes from 1.0
---------------------

Table 11 lists every change. Ports, pins, clocks, SRAMs, budgets and the
outline are those of 1.0.

.. table:: Table 11. Release 1.1 against 1.0

   ============================  ================  =====================================
   Item                          1.0               1.1
   ============================  ================  =====================================
   ID                            0x46465401        0x46465402
   OVERFLOW_PASS (0x0018)        reads 0           W1C, bit i for pass i
   done bus                      10 bits           16 bits (six per-pass flags added)
   sequencer registers           140               168
   register port registers       162               168
   scan chain lengths            977 and 978       979 and 980
   ============================  ================  =====================================

14.2 Pass of a saturation
-------------------------

A lane flags a saturation 14 cycles after the butterfly's read address was
issued, so the flags of a pass leave the lanes after its reads have ended
and while the next pass starts. The sequencer therefore keeps the pass
number of arriving flags in a register of its own (``flag_stage``), which
takes the number of a new pass 8 cycles after that pass's start, and sets
the per-pass flag of that number beside the single overflow flag of the
batch.

Let S be the cycle of a pass's start and B its butterflies (at least 4, for
the radix-5 pass of 20 points). Its flags arrive in cycles S+15 to S+B+14.
The next pass starts at S+B+11 at the earliest, because of the gap of
section 5.2, so the last flag of a pass comes at most 3 cycles after the
next pass's start, and the first flag of the next pass 15 cycles after it.
Any switch from 3 to 14 cycles after the start is correct, whatever B is,
and the switch at 8 leaves 5 cycles on one side and 6 on the other. The
window rests on the read, lane and gap latencies of sections 5.1 and 5.2,
and a change of any of them must check it again.

The batch of a flag follows the rule of 1.0. Flags up to the move of the
batch to the back slot set the front slot's flags, the flag in the cycle
of the move is taken with them, and flags after it set the back slot's. The
next batch cannot start a pass until 5 cycles after the move, and its
first flag comes 15 cycles after that, after the last drained flag.
STATUS.OVERFLOW and the OR of the per-pass bits are set by the same events,
so they are equal for every batch.

14.3 Done crossing
------------------

The six per-pass flags join the held done bus of section 8.3. They change
with the done toggle and hold until the next done event, at least 32
``clk`` cycles later, and the register side captures them on the
synchronized toggle as it does the overflow flag. No synchronizer is added.

14.4 ECO
--------

The change is synthesized from the patched RTL with the 1.0 script. Each
register input, clock-gate enable, macro input and output port of that
netlist is compared with the same pin of the routed 1.0 netlist by
simulation on random words, drawn at several densities of ones so that
address decoders are exercised too. Inputs that differ, and those of new
registers, are rebuilt: a net whose words the routed netlist already
carries is taken from there, and the rest of the cone is copied. Random
words seldom reach one register address with a read in flight, so the
inputs of the units that the patches change, and every net taken over from
the routed netlist, are also proved equal with an SMT solver. Gates that
then drive nothing are swept. Equivalence of the finished layout with the
patched RTL proves the rest.

The stages run on the routed 1.0 database, each saving its own: the cones
(12_cones), placement of the new cells with every start cell locked
(13_place), scan stitching (14_scan), repair (15_repair), incremental
routing (16_route) and fill (17_fill), then the GDS. Repair may size new
cells and add buffers only on nets that the ECO changed, on the nets of
registers whose clock nets took new flops, and on the scan input of chain
1, where one delay cell lifts the hold slack of 1.0's worst path.

New flops join the chain of a slot near them, one whose neighbours are of
their clock. Chains that are then longer than their share of the total
give new ``clk`` flops to the shorter chains, and a link longer than 20 um
gets a buffer at each end, so that the long scan wire hangs on neither
flop's functional net. The 16 chains stay within one flop of each other.

14.5 Size estimate
------------------

The bounds on the ECO's size come from the synthesis of the change: 34 new
flops and 131 new cells in the sequencer and register port. The estimate
counts the cones at that size, one buffer at each end of a link for at
most 14 flops moved to distant chains, about one repair or hold buffer
for each new flop, and the delay cell of chain 1. Each new cell has about
three nets, one of them shared with a neighbour. Table 12 gives the bounds.

.. table:: Table 12. ECO size

   ===============  ========  ===============================================
   Figure           Bound     Derivation
   ===============  ========  ===============================================
   cells_added      300       165 + 28 link buffers + 34 repair + 1, rounded up
   cells_moved      0         start cells are locked in every step
   nets_rerouted    700       about 2.3 nets a new cell
   ===============  ========  ===============================================

15. Release 1.2
===============

Release 1.2 adds spare cells to the routed 1.1 layout, so that a later fix
can be made in the metal layers alone, and adds a scan capture test. Its
function, ports, pins, clocks, budgets and outline are those of 1.1, and
its netlist is the 1.1 netlist with the spare and tie cells added.

15.1 Spare mix
--------------

Spares sit in clusters of two kinds. A control cluster holds what a fix of
control logic needs: inverters and buffers, NAND2 and NOR2 gates, AOI22
and OAI22 gates, an XOR2 and scan flops. ASAP7 has no multiplexer cell, so
an AO22 with one inverter serves as MUX2. A datapath cluster holds one of
each gate and no flop. Table 13 gives both mixes.

.. table:: Table 13. Cells of a cluster

   =====================  =======  ========  ==========================================
   Cell                   Control  Datapath  Use in a fix
   =====================  =======  ========  ==========================================
   ``INVx2``              2        1         inversion, MUX2 select
   ``BUFx2``              1        0         buffering a longer new wire
   ``NAND2x1``            2        1         AND and OR terms
   ``NOR2x1``             2        1         AND and OR terms
   ``AOI22x1``            1        1         two-term decode
   ``OAI22x1``            1        1         two-term decode
   ``AO22x1``             1        1         MUX2 with one inverter
   ``XOR2x2``             1        1         counter bit, compare
   ``SDFHx1``             3        0         new state bit
   ``TIELOx1``            6        2         tie of the inputs
   Area (um2)             2.479    0.904
   =====================  =======  ========  ==========================================

The spare flops are the design's own scan flop (``SDFHx1``), so that a fix
can add a state bit that scan still covers. They are placed off the
chains, since a spare on a chain would shift and lengthen it for no
function. Each spare flop is clocked from the leaf net of the clock tree
that clocks its nearest scan flop, so that it is timed like its
neighbours, adds 0.49 fF of pin to that net, and takes the clock of the unit
beside it. A flop with its clock pin tied would be an unclocked register,
which the timing checks refuse. Its data, scan data and scan enable pins
are tied low, so it holds 0 in every mode. A fix that uses it frees those
inputs and joins the chain as section 15.6 describes; where the fix needs
the other clock, the clock pin is moved by metal to a leaf net of that
clock.

Every spare input but the flops' clock pins is tied low through
``TIELOx1`` cells, so no input floats. The gates of a cluster share one tie
cell in groups of four, in the order of Table 13, and each flop has a tie
cell of its own, so that a flop can be freed without touching a gate.
Signals are routed on M2 and above, so each input reaches its tie net
through a V1 via on its own M1 pin. Removing that via and its M2 stub frees exactly that input.
Every spare output is left unconnected. Spares, tie cells and tie nets
carry the prefix ``spare_`` and are named by cluster: ``spare_k03_nand2_1``
is the second NAND2 of cluster k03, ``spare_k03_tie0`` its first tie cell
and ``spare_k03_lo0`` that tie's net.

15.2 Count
----------

The count is set by the size of fix that one control unit must absorb.
The control part of the 1.1 change in the sequencer is the largest: 10
flops (the delay counter, the started pass and the flagged pass) whose
input cones hold 62 gates in the 1.1 synthesis, about two thirds of them
new. A fix in the metal layers reaches spares within about 25 um of the
unit's flops, where one more wire of M2 to M4 adds a few picoseconds. The
plan therefore asks for at least 10 spare flops and 40 spare gates within
25 um of the flops of every control unit. Table 14 gives what the plan
provides.

.. table:: Table 14. Spares within 25 um of each control unit

   ===============  =====  ========  ===========  ===========
   Unit             Flops  Clusters  Spare flops  Spare gates
   ===============  =====  ========  ===========  ===========
   ``sequencer``    168    36        36           300
   ``reg_port``     168    8         12           72
   ``addr_gen``     1323   39        42           329
   ``line_in``      1385   29        33           247
   ``line_out``     2457   49        48           407
   ===============  =====  ========  ===========  ===========

The register port is the tightest, because it lies along the north edge.
Two flops in a control cluster would have left it eight.

15.3 Area
---------

The routed utilization must stay within 62.5 to 63.5% (section 11.1). The
1.1 layout holds 27,403.7 um2 of cells and macros over the 43,276.0 um2 of
the core less the keep-out, which is 63.32%, so 76.5 um2 are left below
63.5%. The plan takes 69.5 um2 (16 control clusters at 2.479 um2 and 33
datapath clusters at 0.904 um2), which brings the utilization to 63.48%.

15.4 Placement
--------------

The band of rows between the SRAM rows, 265.68 x 77.22 um, is divided into
11 columns and 3 rows of tiles of 24.15 x 25.74 um. A tile that holds at
least 100 flops of the control units (``sequencer``, ``reg_port``,
``addr_gen``, ``line_in`` and ``line_out``) is a control tile: it gets a
control cluster a quarter tile left of its centre and a datapath cluster a
quarter tile right of it. Every other tile gets one datapath cluster at its
centre. That gives 16 control and 33 datapath clusters. A centre whose
window would come within 1 um of the keep-out is moved to the nearest free
point, so no cluster lies in the keep-out, and none lies under an SRAM row
blockage. Each cluster's cells lie inside a window of 10.8 x 4.32 um (200
sites by 16 rows) around its centre.

The plan is generated from the 1.1 layout (``spare_plan.py``). Measured
from each flop's origin to the nearest centre as a Manhattan distance, the
nominal centres lie within 19.2 um of every flop of the control units and
within 24.7 um of every flop at all. Legalization moves a cluster's
centroid by up to about 1 um, so the bounds are 21 um and 26 um. The
floorplan check measures both reaches on the layout, from the centroid of
each cluster's placed cells, and checks the window, the ties, the open
outputs and the cell count of every cluster. Only fill that lies wholly
inside a window is lifted, so the spares find free sites inside their
windows alone.

15.5 ECO
--------

The stages run on the routed 1.1 database, each saving its own: fill and
decap are lifted from every window (18_clear), the spares and ties are
placed with every start cell locked and the lifted fill is put back where
the spares left it free (19_spares), each spare flop is joined to the clock leaf net of its
nearest scan flop, the tie nets and those clock nets are routed
incrementally (20_route), and the gaps are filled with plain fill before the GDS is
written (21_fill). Spares, ties and tie nets are marked do-not-touch, so
that a later repair neither sizes nor buffers them. Table 15 gives the
bounds on the ECO's size.

.. table:: Table 15. Size of the spare ECO

   ===============  =====  ====================================================
   Figure           Bound  Derivation
   ===============  =====  ====================================================
   cells_added      617    455 spares and 162 tie cells, exactly as planned
   cells_moved      0      start cells are locked
   nets_rerouted    330    162 tie nets, at most 48 clock leaf nets that take a
                           spare flop, and about one neighbouring net in two
                           that the router moves to reach the new pins
   ===============  =====  ====================================================

15.6 Metal-only change
----------------------

A later release that uses the spares changes only the signal wires and
their vias: M2 to M7 and V1 to V6. Cells, their places, fill, taps, M1
shapes, the M8 and M9 supply straps and the pins stay as in 1.2. A spare
is found by its name: ``spare_*`` in the database or in timing, narrowed
by kind (``spare_k*_nand2*``) or by cluster. The cluster centres are
listed in the plan, so the spares nearest a given flop are those of the
nearest centre. A spare is free while every input is on its tie net.

A spare gate is used by removing the V1 via over each input that the fix
needs, together with its M2 stub, and routing the new nets to those pins
and to the output. Inputs that the fix leaves unused stay tied.

A spare flop is used by freeing its three tied inputs. Its clock pin
already sits on the leaf net of its nearest scan flop, and is moved only
where the fix needs another leaf; the clock report and sign-off then
confirm the skew at the ports. Its scan enable joins the nearest
``scan_en`` buffer net. It joins a chain between two
neighbours of the same clock: the next flop's scan input is cut from the
previous flop's output and taken from the spare's, and the spare's scan
input from the previous flop. The chain grows by one flop and one
inversion, so the chain file, the scan protocol of the integration notes
and the balance (within one flop) are checked again.

Table 16, generated by ``spare_clocks.py`` from the final netlist of the
1.2 layout, gives the clock net of each spare flop and the gates above it.

.. table:: Table 16. Clocks of the spare flops

   ===================  ======================================================  =========================================================  ==========================
   Spare flop           Clock net                                               Clock gate                                                 Gate above
   ===================  ======================================================  =========================================================  ==========================
   ``spare_k00_sdf_0``  ``clknet_0_u_line_in__00897_``                          ``u_line_in.clockgate$_94``                                ``u_line_in_gate.u_cell``
   ``spare_k00_sdf_1``  ``clknet_0_u_line_in__00897_``                          ``u_line_in.clockgate$_94``                                ``u_line_in_gate.u_cell``
   ``spare_k00_sdf_2``  ``clknet_0_u_line_in__00897_``                          ``u_line_in.clockgate$_94``                                ``u_line_in_gate.u_cell``
   ``spare_k08_sdf_0``  ``clknet_0_g_set_1__g_half_0__g_bank_3__u_bank__126_``  ``g_set[1].g_half[0].g_bank[3].u_bank.clockgate$_3``       ``g_set[1].u_gate.u_cell``
   ``spare_k08_sdf_1``  ``clknet_0_u_line_out__02287_``                         ``u_line_out.clockgate$_128``                              ``u_line_out_gate.u_cell``
   ``spare_k08_sdf_2``  ``clknet_0_g_set_1__g_half_0__g_bank_3__u_bank__130_``  ``g_set[1].g_half[0].g_bank[3].u_bank.clockgate$_7``       ``g_set[1].u_gate.u_cell``
   ``spare_k10_sdf_0``  ``clknet_0_u_line_out__02438_``                         ``u_line_out.clockgate$_279``                              ``u_line_out_gate.u_cell``
   ``spare_k10_sdf_1``  ``clknet_0_u_line_out__02438_``                         ``u_line_out.clockgate$_279``                              ``u_line_out_gate.u_cell``
   ``spare_k10_sdf_2``  ``clknet_0_u_line_out__02438_``                         ``u_line_out.clockgate$_279``                              ``u_line_out_gate.u_cell``
   ``spare_k12_sdf_0``  ``clknet_leaf_63__2808_``                               ``u_line_out_gate.u_cell``                                 none
   ``spare_k12_sdf_1``  ``clknet_0_u_line_out__02421_``                         ``u_line_out.clockgate$_262``                              ``u_line_out_gate.u_cell``
   ``spare_k12_sdf_2``  ``clknet_leaf_63__2808_``                               ``u_line_out_gate.u_cell``                                 none
   ``spare_k14_sdf_0``  ``clknet_0_u_line_out__02199_``                         ``u_line_out.clockgate$_40``                               ``u_line_out_gate.u_cell``
   ``spare_k14_sdf_1``  ``clknet_leaf_10_g_lane_1__u_lane__0898_``              ``g_lane[1].u_lane.radix_gates[3].u_radix2_gate.u_cell``   none
   ``spare_k14_sdf_2``  ``clknet_leaf_10_g_lane_1__u_lane__0898_``              ``g_lane[1].u_lane.radix_gates[3].u_radix2_gate.u_cell``   none
   ``spare_k16_sdf_0``  ``clknet_leaf_1_g_lane_0__u_lane__0898_``               ``g_lane[0].u_lane.radix_gates[3].u_radix2_gate.u_cell``   none
   ``spare_k16_sdf_1``  ``clknet_0_u_line_in__00906_``                          ``u_line_in.clockgate$_103``                               ``u_line_in_gate.u_cell``
   ``spare_k16_sdf_2``  ``clknet_0_u_line_in__00907_``                          ``u_line_in.clockgate$_104``                               ``u_line_in_gate.u_cell``
   ``spare_k18_sdf_0``  ``clknet_leaf_2_g_lane_0__u_lane__0892_``               ``g_lane[0].u_lane.radix_gates[5].u_radix2_gate.u_cell``   none
   ``spare_k18_sdf_1``  ``clknet_leaf_2_g_lane_0__u_lane__0892_``               ``g_lane[0].u_lane.radix_gates[5].u_radix2_gate.u_cell``   none
   ``spare_k18_sdf_2``  ``clknet_leaf_2_g_lane_0__u_lane__0892_``               ``g_lane[0].u_lane.radix_gates[5].u_radix2_gate.u_cell``   none
   ``spare_k20_sdf_0``  ``clknet_leaf_2_g_lane_0__u_lane__0890_``               ``g_lane[0].u_lane.shared_gates[6].u_shared_gate.u_cell``  none
   ``spare_k20_sdf_1``  ``clknet_leaf_2_g_lane_0__u_lane__0890_``               ``g_lane[0].u_lane.shared_gates[6].u_shared_gate.u_cell``  none
   ``spare_k20_sdf_2``  ``clknet_leaf_3_g_lane_0__u_lane__0891_``               ``g_lane[0].u_lane.radix_gates[5].u_radix5_gate.u_cell``   none
   ``spare_k23_sdf_0``  ``clknet_leaf_7_g_lane_0__u_lane__0891_``               ``g_lane[0].u_lane.radix_gates[5].u_radix5_gate.u_cell``   none
   ``spare_k23_sdf_1``  ``clknet_leaf_5_g_lane_0__u_lane__0896_``               ``g_lane[0].u_lane.radix_gates[4].u_radix3_gate.u_cell``   none
   ``spare_k23_sdf_2``  ``clknet_leaf_5_g_lane_0__u_lane__0896_``               ``g_lane[0].u_lane.radix_gates[4].u_radix3_gate.u_cell``   none
   ``spare_k28_sdf_0``  ``clknet_leaf_3_g_lane_1__u_lane__0904_``               ``g_lane[1].u_lane.radix_gates[1].u_radix2_gate.u_cell``   none
   ``spare_k28_sdf_1``  ``clknet_leaf_5_g_lane_1__u_lane__0900_``               ``g_lane[1].u_lane.radix_gates[2].u_radix5_gate.u_cell``   none
   ``spare_k28_sdf_2``  ``clknet_leaf_3_g_lane_1__u_lane__0904_``               ``g_lane[1].u_lane.radix_gates[1].u_radix2_gate.u_cell``   none
   ``spare_k32_sdf_0``  ``clknet_0_u_line_in__00919_``                          ``u_line_in.clockgate$_116``                               ``u_line_in_gate.u_cell``
   ``spare_k32_sdf_1``  ``clknet_0_u_line_in__00919_``                          ``u_line_in.clockgate$_116``                               ``u_line_in_gate.u_cell``
   ``spare_k32_sdf_2``  ``clknet_0_u_line_in__00961_``                          ``u_line_in.clockgate$_158``                               ``u_line_in_gate.u_cell``
   ``spare_k34_sdf_0``  ``clknet_0_u_line_out__02495_``                         ``u_line_out.clockgate$_336``                              ``u_line_out_gate.u_cell``
   ``spare_k34_sdf_1``  ``clknet_0_u_sequencer__0065_``                         ``u_sequencer.clockgate$_2``                               none
   ``spare_k34_sdf_2``  ``clknet_0_u_line_out__02494_``                         ``u_line_out.clockgate$_335``                              ``u_line_out_gate.u_cell``
   ``spare_k36_sdf_0``  ``clknet_leaf_31__2808_``                               ``u_line_out_gate.u_cell``                                 none
   ``spare_k36_sdf_1``  ``clknet_0_u_addr_gen__01046_``                         ``u_addr_gen.clockgate$_62``                               ``u_addr_gen_gate.u_cell``
   ``spare_k36_sdf_2``  ``clknet_leaf_4_u_sequencer__0067_``                    ``u_sequencer.clockgate$_4``                               none
   ``spare_k38_sdf_0``  ``clknet_0_u_line_out__02496_``                         ``u_line_out.clockgate$_337``                              ``u_line_out_gate.u_cell``
   ``spare_k38_sdf_1``  ``clknet_0_u_line_out__02496_``                         ``u_line_out.clockgate$_337``                              ``u_line_out_gate.u_cell``
   ``spare_k38_sdf_2``  ``clknet_0_u_addr_gen__01028_``                         ``u_addr_gen.clockgate$_44``                               ``u_addr_gen_gate.u_cell``
   ``spare_k40_sdf_0``  ``clknet_0_u_addr_gen__01023_``                         ``u_addr_gen.clockgate$_39``                               ``u_addr_gen_gate.u_cell``
   ``spare_k40_sdf_1``  ``u_line_out._02452_``                                  ``u_line_out.clockgate$_293``                              ``u_line_out_gate.u_cell``
   ``spare_k40_sdf_2``  ``clknet_leaf_58__2808_``                               ``u_line_out_gate.u_cell``                                 none
   ``spare_k42_sdf_0``  ``u_addr_gen._00991_``                                  ``u_addr_gen.clockgate$_7``                                ``u_addr_gen_gate.u_cell``
   ``spare_k42_sdf_1``  ``clknet_0_u_line_in__00811_``                          ``u_line_in.clockgate$_8``                                 ``u_line_in_gate.u_cell``
   ``spare_k42_sdf_2``  ``u_addr_gen._00991_``                                  ``u_addr_gen.clockgate$_7``                                ``u_addr_gen_gate.u_cell``
   ===================  ======================================================  =========================================================  ==========================

All 48 spare flops are on 34 leaf nets of ``clk``, and every one is
behind a clock gate, so none runs free and none is on the ``reg_clk``
tree. Of these, 27 are behind a gate that synthesis inferred below the
instantiated gate of ``line_in``, ``line_out``, ``addr_gen`` or an SRAM
set. The other 21 are behind a single gate, which is a lane gate, the
``line_out`` gate or one of the two gates that synthesis inferred in the
sequencer. A state bit added on a spare flop is clocked only while its
gates are open. Note that five spare flops (in clusters k20, k23 and k28)
are behind radix-3 and radix-5 gates, which stay closed through a
64-point workload. A fix that needs a clock in every cycle, or the
register port clock, moves the clock pin to a leaf net of the ungated
trunk or of ``reg_clk``.

The [frozen] table of a metal-only release starts from the 1.2 final
DEF and keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
``placement`` and ``base_layers``, which holds every cell and fill cell in
its place. Its ``logic`` and ``clock_tree`` items list the spares used
under ``except``, and its goals bound the nets rerouted.

15.7 Scan capture test
----------------------

``make scan-capture`` runs the capture of section 10 on the final netlist
of a released layout against the RTL of that release. Each pattern loads a
random state into the 16 chains, through chain 7's lockup latch, with
random values on every input, and gives each SRAM array and read register
the same random contents in the netlist and in the RTL after the last
shift edge. After one capture cycle the chains are unloaded, and every bit
is compared with the RTL's next state from the same state and inputs. The
RTL gets that state by deposit, each register bit by name from the
synthesis register record, so the netlist is never its own reference. The
output ports are compared before the capture edge, and the SRAM words and
read registers after it. The first of the 16 patterns holds ``rst_n`` and
``reg_rst_n`` asserted, to show that ``test_mode`` masks them.

Because the SRAM contents and read registers are set alike on both sides,
the flops behind the SRAMs are compared too. Not compared are the cells
that hold no loaded state: the six asynchronous reset synchronizer stages
(0 in test mode, so a wrong value would show at the next stage), the
lockup latch, the clock-gate latches and, in 1.2, the spare flops, and the
15 RTL register bits that synthesis removed because nothing reads them,
which the RTL run leaves unknown. The test fails on a chain file with two
flops swapped and on a netlist with one scan flop's data input tied low
(``make scan-capture-selftest``).

16. Release 1.3
===============

Release 1.3 closes review item V2 of the design review (Table 3) and moves
the ID to 0x46465403. Both changes are made in the metal layers of the
routed 1.2 layout, with spare cells of section 15: no cell is added,
removed, moved or resized. Ports, pins, clocks, budgets and outline are
those of 1.2, and the function is that of 1.1 apart from the capture of the
done event's flags and the ID.

16.1 The done-event race of 1.2
-------------------------------

In 1.2 the register port takes each bit of the done bus with a flop of its
own. Table 17 gives the capture of the flags at gate level. Every set term
is ANDed with ``done_accept`` (net ``u_reg_port._0335_``), which is high for
the one ``reg_clk`` cycle after the synchronized done toggle changes, so
the flags of an event are taken at the edge that ends that cycle, the
accept edge.

.. table:: Table 17. Capture of the done flags in 1.2

   ==========================  ============================================  ==============================
   Bus bit (core flop)         Path on the register side                     Capture flop
   ==========================  ============================================  ==============================
   ``done_overflow``           QN net ``_0691_``, pin C2 of OA332            ``status_flags[0]`` (OVERFLOW)
                               ``u_reg_port._0688_``, NOR2 ``_0689_``
   ``done_pass_overflow[i]``   QN, inverter ``eco1_cell_2``, 10, 15, 20,     ``overflow_pass[i]``
                               25, 30, pin A2 of AO33 ``eco1_cell_1``, 9,
                               14, 19, 24, 29
   ``done_frame_error``        set term of ``status_flags[1]``               ``status_flags[1]`` (FRAME_ERROR)
   ``done_seq[7:0]``           DONE_SEQ and the BUSY compare                 ``done_sequence``, ``busy``
   ==========================  ============================================  ==============================

A core reset alone clears these bus flops with ``done_toggle``. The core's
reset synchronizer asserts at once, ``core_rst`` follows at the second
``clk`` edge and the sequencer clears the bus at the third, 1.5 to 2.2 ns
after ``rst_n`` falls. The register side sees the reset as ``link_rst``
two ``reg_clk`` edges after ``rst_n`` falls, 4 to 8 ns later, and only then
stops taking events. An event whose accept edge falls in between is taken
while the bus clears. The clear reaches each capture flop over its own
path: at the slow corner the cleared ``done_overflow`` arrives at its D pin
154 ps after the core's clock edge, and the six pass bits arrive at 191 to
205 ps (``done_bus_arrival.tcl`` on the 1.2 layout). An accept edge inside
that window takes OVERFLOW as cleared and one or more pass bits as set, so
STATUS.OVERFLOW and OVERFLOW_PASS disagree for that event. Within the
14 ps spread of the pass bits, an edge takes some pass bits and not others
as well.

16.2 The fix
------------

Six sample flops hold the per-pass bits of the bus. While no event is
taken (``done_accept`` low) each loads its bus bit at every ``reg_clk``
edge, and in the cycle that takes an event it holds. At the accept edge
OVERFLOW_PASS[i] is set from sample bit i and STATUS.OVERFLOW from the OR
of the six sample bits, both ANDed with ``done_accept`` as before. Every
overflow flag of one event, STATUS.OVERFLOW and the six OVERFLOW_PASS
bits, is therefore taken from one sampling of the bus, at the edge before
the accept edge, and OVERFLOW is formed from the sampled bits after the
flops. Whatever mix of bits from before and after a clear the
sample holds, OVERFLOW is set exactly when at least one pass bit is, so the
rule of the interface holds for every event. An OR of the bus bits ahead of
the capture flops would not do: its output and the direct bits would reach
their flops at different times, and the race would stay between them.

The bus changes together with the done toggle and holds for at least 32
``clk`` cycles (23.7 ns). The toggle reaches ``done_synced`` one
``reg_clk`` edge after the first synchronizer stage took it, so at the
edge before the accept edge the bus has been stable for at least one
``reg_clk`` period less the 740.7 ps bound on the crossing, and the sample
holds the event's values. At other edges a sample flop may take a bit as
it changes, at an event or at a clear, and go metastable. Its output then
reaches the flags only through ``done_accept``, which is low in those
cycles, and the flop samples again one period (4 ns) later. A clear can
also land exactly at the sample edge. The sample then has one period less
the path to the flags (under 0.8 ns at SS) to settle, about 3.2 ns, before
the accept edge takes it, against the two edges of a synchronizer.

Every path from the bus to a sample flop is a ``clk`` to ``reg_clk`` path,
so the 740.7 ps bound of the constraints covers it as it covered the
capture flops of 1.2: at SS the bus bits reach the sample flops' D pins 159
to 177 ps after the core's edge. The hold of the sample edge, where the
rise of ``done_accept`` must not reach the multiplexer before the flop has
taken the bus, is an ordinary ``reg_clk`` hold path with 41 ps or more at
FF in the final stage of the layout.

DONE_SEQ, DONE_COUNT, BUSY and FRAME_ERROR are taken at the accept edge as
in 1.2, one edge after the overflow flags' sample. No rule of the
interface ties them to the overflow flags, and their window is that of
1.2. All flags of an event are still set in the same ``reg_clk`` cycle
as DONE_COUNT, so a status read never shows BUSY low without the event's
flags. With a clear at the accept edge, FRAME_ERROR and each DONE_SEQ bit
may be taken before or after it, as in 1.2, and ``link_rst`` clears
DONE_SEQ and BUSY a few cycles later. ``done_overflow`` stays on the
core's bus, since its flop cannot be removed in metal, and nothing on the
register side reads it.

The sample bits are held inverted, because a spare flop has only the
inverted output (QN). Its D pin takes an inverting multiplexer, so QN
carries the sample bit in true polarity to the flags. AOI22 and OAI22 both
serve, as ``~(a & s | ~a & d)`` and ``~((a | d) & (~a | s))`` with ``a``
the accept, ``s`` the sample and ``d`` the bus bit. The accept comes
through a spare buffer in each of clusters k36 and k38, and its inverse
from the existing inverter ``u_reg_port._0687_`` (net ``_0388_``). The OR
of the samples reaches pin C2 of ``u_reg_port._0688_`` inverted, as the
bus bit's QN did: three NOR2 gates, a NAND2, an inverter and a last NOR2
give ``eco3_none``, high when no sample bit is set.

The ID differs from 1.2 in bit 0 alone. The read data register's bit 0
takes the read term of address 0x0000 through a spare inverter and a
spare NAND2 whose other input is the net that the old inverter
``eco1_cell_35`` took, so the NAND2 gives that inverter's output ORed with
the ID read at pin C of ``eco1_cell_34``, the AO221 whose output is the
register's D pin. The read term (net ``u_reg_port._0342_``) is the AND of
an access, no write, no register reset and address 0x0000, the same
qualifiers as every other term of that gate, so neither a write to 0x0000
nor a read in a reset cycle sets the bit. The old inverter is left driving
nothing.

16.3 Spares used
----------------

The fix takes 22 spares from clusters k36 and k38, the control clusters
nearest the register port, and k37, the datapath cluster between them.
Cluster k36 alone holds too few multiplexing gates and flops, so the rest
come from k38 and k37. Table 18 gives each spare with its output net, its
loads and the distance to the farthest load. The table was generated by
``fix_wires.py`` from the plan and the routed 1.3 layout (run r52). Every
input of a used spare is taken, so none stays on its tie.

.. table:: Table 18. Spares used by the fix

   ======================  ==================  =====  =========  ==========
   Spare                   Output net          Loads   Reach um   Routed um
   ======================  ==================  =====  =========  ==========
   ``spare_k36_aoi22_0``   eco3_sample_d_0         1        4.3         4.6
   ``spare_k36_buf_0``     eco3_accept_k36         4       13.3        17.8
   ``spare_k36_inv_1``     eco3_id_read_n          1        1.5         1.5
   ``spare_k36_nand2_0``   eco3_any_03             1        0.6         0.8
   ``spare_k36_nand2_1``   eco3_rdata0_c           1       12.6        12.5
   ``spare_k36_nor2_0``    eco3_none_01            1        1.2         0.8
   ``spare_k36_nor2_1``    eco3_none               1       16.4        16.5
   ``spare_k36_oai22_0``   eco3_sample_d_1         1        7.5         7.5
   ``spare_k36_sdf_0``     eco3_sample_0           4       15.9        19.2
   ``spare_k36_sdf_1``     eco3_sample_1           4       16.6        19.8
   ``spare_k36_sdf_2``     eco3_sample_2           4       17.4        39.2
   ``spare_k37_aoi22_0``   eco3_sample_d_2         1       16.0        19.0
   ``spare_k37_nor2_0``    eco3_none_23            1       13.4        15.4
   ``spare_k37_oai22_0``   eco3_sample_d_3         1       11.3        11.2
   ``spare_k38_aoi22_0``   eco3_sample_d_4         1        1.5         1.2
   ``spare_k38_buf_0``     eco3_accept_k38         2        0.8         0.7
   ``spare_k38_inv_0``     eco3_any_45             1       23.2        26.4
   ``spare_k38_nor2_0``    eco3_none_45            1        1.9         2.2
   ``spare_k38_oai22_0``   eco3_sample_d_5         1        2.1         1.8
   ``spare_k38_sdf_0``     eco3_sample_5           4       32.9        41.7
   ``spare_k38_sdf_1``     eco3_sample_4           4       32.7        45.5
   ``spare_k38_sdf_2``     eco3_sample_3           4       32.1        50.5
   ======================  ==================  =====  =========  ==========

Each sample flop's clock pin leaves the leaf net of its nearest scan flop,
where 1.2 put it, for the ``reg_clk`` leaf net of the flop after it in
chain 7. That leaf is free running, with no clock gate on it, and the
choice leaves the shift path out of the sample flop without skew. The k36
flops take ``clknet_leaf_7_reg_clk``, and the k38 flops
``clknet_leaf_14_reg_clk`` (two) and ``clknet_leaf_13_reg_clk`` (one).
Each flop's scan enable takes the scan enable net of its next flop.

16.4 Scan chains
----------------

The reg_clk flops are all in chain 7, so the six sample flops join chain 7
as section 15.6 describes, each between two reg_clk neighbours whose next
flop is on a free-running leaf. Chain 7 then holds 986 flops. Six runs of
clk flops pass the surplus down chains 7 to 13, one run from each chain to
the next. A run leaves its chain by three scan connections: the flop after
the run takes the output of the flop before it, the run's first flop takes
the output of the first flop of a neighbouring pair in the next chain, and
the second flop of that pair takes the run's last output. The chains end
with 11 of 980 flops and 5 of 979. Each chain inverts once per flop, so
chains 7 to 13, which now hold 980 flops, invert an even number of times,
and the chain file gives the count for the scan patterns. Table 19 gives the inserts and the moves, from
the plan (``fix_plan.py``). Links between flops on different clock nets count
15 um longer in the search, so that the moves keep the shift paths' hold.

.. table:: Table 19. Scan changes of the fix

   ======  ========  =====  =======================================================================  =================
   Change  Chains    Flops  Cells                                                                    Longest link (um)
   ======  ========  =====  =======================================================================  =================
   insert  7         1      ``spare_k36_sdf_0`` after ``u_reg_port.status_flags[2]``                 13.4
   insert  7         1      ``spare_k36_sdf_1`` after ``u_reg_port.cfg_shift[7]``                    8.6
   insert  7         1      ``spare_k36_sdf_2`` after ``u_reg_port.reg_ack``                         13.2
   insert  7         1      ``spare_k38_sdf_2`` after ``u_reg_port.request_data[9]``                 19.2
   insert  7         1      ``spare_k38_sdf_1`` after ``u_reg_port.reg_rdata[28]``                   17.7
   insert  7         1      ``spare_k38_sdf_0`` after ``u_reg_port.reg_rdata[10]``                   20.8
   move    7 to 8    6      ``g_lane[0].u_lane.u_bfly_r3.d_im[15]`` to ``d_im[9]``                   5.4
   move    8 to 9    5      ``g_lane[1].u_lane.y[0][22]`` to ``y[0][7]``                             1.8
   move    9 to 10   4      ``g_lane[1].u_lane.u_bfly_r5.center_im_q3[16]`` to ``center_im_q3[17]``  3.8
   move    10 to 11  3      ``g_lane[1].u_lane.u_bfly_r5.center_im_q4[4]`` to ``q_im[2]``            2.7
   move    11 to 12  2      ``g_lane[1].u_lane.u_bfly_r5.x2_q[43]`` to ``x4_q[47]``                  2.8
   move    12 to 13  1      ``g_lane[1].u_lane.rounding[4].component[1].u_round_sat.rounded_q[20]``  2.0
   ======  ========  =====  =======================================================================  =================

16.5 ECO
--------

``fix_plan.py`` writes the plan, ``eco/eco3/fix.tcl``, from the 1.2 DEF
and chain file: the pin edits of the logic, the clock and scan pins of the
sample flops and the scan moves. The stages run on the routed 1.2
database, each saving its own: the pin edits (22_edit), incremental
routing of every net that an edit touched, tie nets included (23_route),
and the checks with the final DEF, netlist and GDS (24_final). Freeing a
spare input removes it from its tie net, whose wiring is destroyed and
routed again without that pin's V1 via and M2 stub. No cell moves, so no
fill is placed again. A hold or slew repair may use only spare buffers and
inverters. Table 20 gives the bounds on the ECO's size.

.. table:: Table 20. Size of the 1.3 ECO

   ===============  =====  ====================================================
   Figure           Bound  Derivation
   ===============  =====  ====================================================
   cells_added      0      metal-only change
   cells_removed    0      metal-only change
   cells_resized    0      metal-only change
   cells_moved      0      metal-only change
   nets_rerouted    110    83 nets that the edits touch (22 new nets, 14 tie
                           nets, 8 clock leaf nets, 3 scan enable nets, 12
                           logic nets that gain or lose a pin and 24 scan
                           nets) times 1.25, the ratio of rerouted to touched
                           nets in the 1.2 ECO (244 for 196), 104, rounded
                           up to the next ten
   ===============  =====  ====================================================

16.6 Verification of the fix
----------------------------

The RTL bench checks the interface's rule at every done event of every
run. The race itself needs gate delays, so a gate-level test runs on the
final netlists of 1.2 and 1.3 (``make race-test``). At each ``reg_clk``
edge around a done event it sets each bus bit that a core reset clears to
its value before or after the clear, in every combination of the seven
overflow bits, with a batch value that set them, and clears the rest of the
bus from the next edge on. It then reads STATUS and OVERFLOW_PASS through
the register port and checks the rule. It must fail on 1.2, which is its
self-test, and pass on 1.3.

The sample flops keep their spare names in the layout. Sign-off's
equivalence checks match them to the RTL register ``pass_sample_n``
unaided. The project's equivalence check pairs registers through the
names of the synthesis stages, so its copy of the netlist names each
sample flop as its register, from the plan's list (``fix_registers``). The
core's ``done_overflow`` flop, which synthesis of the 1.3 RTL removes, and
the old inverter ``eco1_cell_35`` stay in the layout with no observable
output; the checks take them as unread.

The scan capture test of section 15.7 runs on 1.3 as well. It compares
each sample flop as its bit of ``pass_sample_n``, through the plan's list
of sample flops and the 1.3 synthesis register record, and the three core
flops whose registers 1.3's synthesis removes (``front_overflow``,
``back_overflow`` and ``done_overflow``) through the 1.1 record, since they
are still on the chains and in the RTL. The 42 unused spare flops are not
compared. A copy of the plan with two sample flops swapped must fail it.

17. 1.5 GHz grade
=================

The 1.5 GHz grade is the function of release 1.3, ID 0x46465403 included,
laid out anew and closed with ``clk`` at 1.5 GHz (666.6 ps) at SS, 0.63 V,
100 C. Its RTL is that of 1.3, made from the 1.1 sources by the patches of
release 1.3 and synthesized for the grade's period. The layout runs the
released stage scripts with the few settings that the grade changes, and
the spares of section 15 are placed by a stage of the flow. Every other
target of this specification holds as it stands, among them ``reg_clk`` at
250 MHz, the uncertainties, the port budgets, the outline rules, the 2%
limit on static drop and the 35% limit on SLVT. The grade's constraints
give the new period to ``clk``, to the bound on the crossings between
``clk`` and ``reg_clk`` and to the bound on the reset inputs, and take
everything else from the released constraints.

17.1 Timing budgets
-------------------

Table 21 gives the budgets of Table 10 at 666.6 ps. A path inside the core
loses the 74.1 ps by which the period shrinks, so each of its budgets is
that of Table 10 less 74.1 ps. The register port runs on ``reg_clk`` and
keeps its budget. The bounds on the crossings and on the reset inputs
equal the core period, as in the released constraints.

.. table:: Table 21. Path budgets at SS (ps)

   ==========================  =========  =========  ================================================
   Path                        1.35 GHz   1.5 GHz    Note
   ==========================  =========  =========  ================================================
   SRAM read to bank register  about 430  about 355  240 ps access with derate
   crossbars                   740.7      666.6      registered at both ends
   input stream                about 400  about 325  300 ps outside, lands in a register at the edge
   output stream               about 330  about 255  370 ps outside, leaves a register at the edge
   register port               2,000      2,000      ``reg_clk`` unchanged
   ``clk`` and ``reg_clk``     740.7      666.6      maximum delay each way, clock latency ignored
   reset inputs                740.7      666.6      maximum delay from ``rst_n`` and ``reg_rst_n``
   ==========================  =========  =========  ================================================

The done event of section 16.2 rests on the crossing bound and on the
spacing of events, and both hold at 666.6 ps. The done bus holds for at
least 32 ``clk`` cycles, 21.3 ns, against at most 12.7 ns from a done
toggle to the accept edge (the 666.6 ps bound and three ``reg_clk``
periods), so the sample at the edge before the accept edge takes the
event's values with 8.7 ns to spare, after a stable bus of at least one
``reg_clk`` period less 666.6 ps (3.3 ns). A sample flop that goes
metastable at another edge has one ``reg_clk`` period less the path to the
flags to settle, as in 1.3, since ``reg_clk`` is unchanged. The clocks now
run 6.0 ``clk`` cycles to a ``reg_clk`` cycle against 5.4. The grade's
sign-off runs the RTL and gate-level benches with ``clk`` at 666.6 ps, and
the race test of section 16.6 runs on the grade's final netlist with
``clk`` at 666.6 ps (``make g15-race-test``). The race test's trials move
the done bus with the core clock stopped, so the clock ratio enters them
only through the reset and start-up that come before; its run on 1.2 at
the same ratio breaks the rule in 128 of 1,584 trials, as at 740 ps.

17.2 The 1.3 layout at 666.6 ps
-------------------------------

The routed 1.3 layout shows which paths the shorter period reaches. It was
timed with the parasitics that 1.3's sign-off extracts from it, the SS
libraries and the grade's functional constraints, with propagated clocks:
the 1.3 layout timed at 666.6 ps (make grade-paths). With the released
constraints (make grade-paths GRADE_PATHS_SDC=constraints/func.sdc) the
same script gives +17.8 ps as the worst setup slack, against +19.4 ps from
sign-off in r53, and every class but the register port has exactly 74.1 ps
more than at 666.6 ps. Table 22 gives the worst setup slack of each class
at both periods and the endpoints that fail at 666.6 ps.

.. table:: Table 22. Worst setup slack by path class, 1.3 layout at SS (ps)

   ==================  ===================================================  ========  ========  =======
   Class               Endpoints                                            740.7 ps  666.6 ps  Failing
   ==================  ===================================================  ========  ========  =======
   rounding            rounding registers and the lane output register      +19.3     -54.8     35
   radix-3 multiplier  products ``m`` and sums ``z1``, ``z2``               +19.6     -54.5     118
   radix-5 multiplier  products ``q``, ``k1`` to ``k3`` and sums ``z1`` to  +17.8     -56.3     484
                       ``z4``
   radix-2 multiplier  partial and final twiddle products                   +25.4     -48.7     186
   read crossbar       lane input registers                                 +116.0    +41.9     0
   write crossbar      bank write data, from lane outputs and selects       +71.7     -2.4      1
   bank rows           row registers of ``line_in``, ``line_out`` and       +42.7     -31.4     86
                       ``addr_gen``
   sequencer           ``sequencer`` registers                              +48.8     -25.3     7
   SRAM read           bank output registers, through the SRAM              +335.7    +261.6    0
   SRAM inputs         address, data and enable pins of the SRAMs           +271.0    +196.9    0
   input stream        from ``in_*``, to ``in_ready``                       +106.8    +32.7     0
   output stream       to ``out_*``, from ``out_ready``                     +66.6     -7.5      24
   register port       from and to ``reg_*``                                +1,651.9  +1,651.9  0
   crossing            ``clk`` to ``reg_clk``                               +357.5    +283.4    0
   crossing            ``reg_clk`` to ``clk``                               +572.8    +498.7    0
   reset inputs        from ``rst_n`` and ``reg_rst_n``                     +296.7    +222.6    0
   other               failing endpoints that no class above takes          none      -47.3     82
   total               failing endpoints, each counted once                 none      -56.3     1,023
   ==================  ===================================================  ========  ========  =======

The lane arithmetic misses by 49 to 56 ps: the radix-5 products (-56.3 ps
at ``q_im``), the rounding adders (-54.8 ps), the radix-3 sums (-54.5 ps)
and the partial products of the twiddle multiplier (-48.7 ps), 823
endpoints in all. The row registers of the load, pass and unload addresses
miss by up to 31.4 ps (``u_line_in.write_row``), and the sequencer's
started-pass register (``started_stage``) by 25.3 ps. At the output stream,
``out_ready`` reaches 24 clock-gate enables of ``line_out`` 7.5 ps late,
while the output data leave with +16.1 ps. One write-crossbar path misses
by 2.4 ps, and it carries three hold cells of 106 ps in all. The read
crossbars, the SRAM reads, the input stream, the register port, both
crossings and the reset inputs meet 666.6 ps as they were laid out for
740.7 ps.

The last class holds the 82 failing endpoints that no class takes, so the
table and Table 23 count the same 1,023, and no endpoint falls in two
classes. At 740.7 ps nothing fails, so it is empty there. By unit they are
34 inner registers of the radix-5 butterfly (worst -47.3 ps at
``center_re_q3``), 7 each of the radix-2 and radix-3 butterflies (inputs
of the multipliers and sums), 15 clock-gate enables of ``line_out`` that
``out_ready`` does not drive, 9 registers of ``addr_gen``, 7 of ``line_in``
and 3 bank write-data registers whose paths start at neither a lane output
nor a select. The script lists them by unit and fails when the classes,
the last class and the unit table disagree on the count; its self-test
runs the unit table with 100 paths a group and must fail on the count.

These are paths of a layout that was repaired for 740.7 ps, so they show
where the grade needs repair, SLVT or better placement, and not what its
own layout will reach. The grade's synthesis at 666.6 ps estimates a miss
of 2.7 ps before layout, on the radix-3 product (``d_re`` to ``m_re``). The
grade's first placement, before the clock tree and with no SLVT, has
+13.2 ps of worst setup slack at SS with OCV and uncertainty, at 62.03%
utilization in the outline of 1.3.

17.3 Threshold voltage
----------------------

The grade keeps the released plan. Synthesis maps to LVT alone. Placement
and the clock tree stage repair setup with SLVT barred, and only then do
the cells of the failing paths take SLVT, path by path from the worst,
before LVT repair runs again. A repair with SLVT free sizes every cell
together and turned a fifth of the cells to SLVT for a 53 ps miss in the
lanes (section 8.4), so SLVT stays confined to failing paths. The grade
lets the swap take up to 4,000 failing paths a path group, against 1,000 in
the released flow, because more paths fail at the shorter period.

Table 23 estimates where SLVT goes from the 1.3 layout timed at 666.6 ps
(make grade-paths). It counts, by unit, the failing endpoints and the cells
on their worst paths that the swap would take, which are the LVT and RVT
logic cells that have an SLVT twin. Flops, latches and clock gates are not
swapped. A repair or ECO cell counts with the unit of the path's endpoint.

.. table:: Table 23. Cells on failing paths at 666.6 ps by unit, 1.3 layout

   ===================  =================  =============
   Unit                 Failing endpoints  Cells to SLVT
   ===================  =================  =============
   radix-5 butterfly    518                2,057
   radix-2 butterfly    193                1,033
   radix-3 butterfly    125                684
   rounding             35                 282
   ``line_out``         78                 247
   ``addr_gen``         41                 166
   ``line_in``          22                 145
   ``sram_bank``        4                  24
   ``sequencer``        7                  23
   total                1,023              4,661
   ===================  =================  =============

The three butterflies take 81% of the count. With the 853 SLVT cells that
the 1.3 layout already holds, 5,514 of its 83,802 standard cells (6.58%)
would be SLVT, under a fifth of the 35% limit (29,330 cells). The figure
rests on a layout built for 740.7 ps, where every failing path still
waits for LVT repair, so it is an estimate and not a bound.

17.4 Outline
------------

The grade keeps the outline of 1.3, 267.84 x 167.40 um, with its pins,
keep-out and supply pins, as long as its cells, taps, SRAMs and spares fit
that outline within the utilization band of section 11.1. The grade then
takes the place of 1.3 in the chip's floorplan unchanged. Table 24 gives
the derivation of section 11.1 with the grade's synthesized area, as the
grade's floorplan stage computes it.

.. table:: Table 24. Outline of the grade

   ======================  ==================  ========================================
   Figure                  Value               Note
   ======================  ==================  ========================================
   synthesized cells A     11,114.1 um2        11,044.8 um2 in 1.0
   routed cells A (1 + g)  13,003.5 um2        g = 0.170
   taps and endcaps T      178.5 um2           6,120 cells
   macros M                14,044.8 um2        20 x 16.72 x 42.0 um
   core needed             43,841.1 um2        at 63%, keep-out added
   core                    265.68 x 165.24 um  612 rows (43,901.0 um2), as in 1.3
   die                     267.84 x 167.40 um  44,836 um2, as in 1.3
   ======================  ==================  ========================================

The core less the keep-out is 43,276.0 um2, so the band of 62.5 to 63.5%
holds 27,047.5 to 27,480.3 um2 of cells, taps, macros and spares. Without
the macros, the taps and the 69.5 um2 of spares (section 15.3), 12,754.7 to
13,187.5 um2 remain for the routed standard cells, which is a growth g of
14.8% to 18.7% over the grade's synthesized area. At g = 0.170 the routed
grade fills 63.07%.

The releases measured g between 0.175 and 0.191 (Table 9), and the shorter
period adds repair cells, so the band may not hold. Where the grade's
routed trial measures a growth outside 14.8 to 18.7%, the outline becomes
the smallest 1.6:1 outline that holds the routed design at 63% by the
formula of section 11.1. The pins keep their edges, order and layers, and
the keep-out its place at 35% of the width and mid-height. The die must
stay within 46,440 um2, which holds 28,266 um2 of cells, taps and SRAMs at
63%, so a growth of about 25% is the most the grade can take.

The routed trials did not fit the released outline. In it the grade's
repair and hold cells took the routed design to 63.92% with the spares, a
growth of 20.9%. The growth falls with the density, so the outline was
sized in steps, and Table 24a gives the routed runs (records r55 and r56).
The grade's outline has 615 rows, the one between a run over the band and
a run under it. The runs marked * were routed without their spares, whose
69.5 um2 are added to its figure.

.. table:: Table 24a. Routed utilization by outline

   ======  =====  =================  ===========  ==========  =============
   Run     Rows   Die (um)           g used       Util.       g measured
   ======  =====  =================  ===========  ==========  =============
   r55     612    267.84 x 167.40    0.170        63.92% *    0.209
   r56a    617    270.00 x 168.75    0.209        62.23% *    0.183
   r56b    614    268.70 x 167.94    0.183        63.52%      0.210
   r56c    615    269.14 x 168.21    0.190        63.24%      0.207
   ======  =====  =================  ===========  ==========  =============

The grade's die is therefore 269.136 x 168.210 um (45,271 um2), 1.296 um
wider and 0.810 um taller than that of 1.3, with a core of 266.976 x
166.050 um. Every pin keeps its edge, layer and order along its edge, the
pins spread over the longer edges as in section 11.3, and the keep-out
stays at 35% of the width and mid-height, now centred at (94.198,
84.105) um. The chip must take the new outline, pin places and keep-out
place (the integration datasheet, section 13).

17.5 Power grid
---------------

The sign-off workload runs at the period of the constraints, so at
666.6 ps the cells and the SRAMs draw about 11% more power than in 1.3. On
the grid of 1.3 the drop of 1.95% (r53) would then reach about 2.2%, over
the 2% limit. The grade therefore halves the pitch of the M7 straps from
21.6 to 10.8 um, so that a strap lies every 5.4 um with VDD and VSS
alternating. The rest of the grid is that of section 11.3 and of the
integration datasheet, section 4: M1 and M2 rails, M5 straps over the macros' M4
supply pins, M6 straps at 10.8 um and the M8 supply pins.

The power grid stage estimates the static drop of each level with the
load spread evenly and each strap fed by the level above. A strap at pitch
P of width w and sheet resistance rho, fed at a span L, drops

    V = j x P x (rho / w) x L^2 / 8,

where j is the current density. An M6 strap is fed by the M7 straps, so
its drop goes with the square of the M7 pitch, and halving that pitch
quarters it. An M7 strap is fed by the M8 pins at an unchanged 10.8 um and
serves half the width it served, so its drop halves. The estimate takes
0.00433 mW for each um2 of routed cells against 0.0039 mW in the released
flow (56 against 51 mW) and 3.5 mW for each SRAM against 3.0 mW. Table 25
gives the estimate of the released grid at the released power, of the
released grid at the grade's power, and of the grade's grid. The first and
last columns are the power grid stage's estimates on the released
floorplan and on the grade's. In the middle column the rails and M5 are
the grade's own, since the grade leaves them alone, and M6 and M7 are the
released figures scaled by the total current (200.5 against 175.6 mA).

.. table:: Table 25. Static drop estimate by grid level (mV)

   ==============  ===================  ====================  ================
   Level           Released grid,       Released grid,        Grade's grid,
                   released power       grade's power         grade's power
   ==============  ===================  ====================  ================
   rails           0.30                 0.34                  0.34
   M5              2.44                 2.84                  2.84
   M6              3.37                 3.85                  0.96
   M7              0.94                 1.07                  0.54
   total           7.05 (1.12%)         8.10 (1.29%)          4.68 (0.74%)
   ==============  ===================  ====================  ================

The estimate is not sign-off's figure, which is 1.95% on the grid whose
estimate is 1.12%. Scaled by the estimate's ratio of 4.68 to 8.10 mV, the
2.2% that the grid of 1.3 would reach becomes about 1.3% on the grade's
grid. Sign-off measures the grade's figure, and that figure is an estimate
as long as it rests on the SRAM's typical view.

The M7 straps are 0.544 um wide, and with the wide-metal spacing each one
covers about eleven of the 64 nm M7 tracks. At a strap every 5.4 um they
take about 13% of the M7 tracks, against about 7% in the released grid. The
cost to signal routing is checked at global route, from the grade's
congestion report.

17.6 Hold
---------

Hold is planned as for the released engine (sections 8.4 and 12). A hold
check compares a launch and a capture at the same clock edge, so the period
does not enter it. The 8 ps uncertainty, the 5% OCV, the 5 ps margin of
repair at FF, repair from the clock tree on with delay cells in LVT and RVT
only, the SRAM clock offset for the SRAM inputs and scan chains that take
the flops of one clock gate together all stay as they are. Table 26 gives
the hold buffers by class in 1.0 and in 1.1 to 1.3, against which the
grade's final stage is counted by class (make hold-buffers).

.. table:: Table 26. Hold buffers by class

   =============  =========  =================
   Class          1.0 (r37)  1.1 to 1.3 (r45)
   =============  =========  =================
   scan shift     1,016      1,092
   SRAM inputs    623        625
   functional     1,932      1,940
   ports          16         17
   total          3,587      3,674
   =============  =========  =================

The shorter period bears on hold where one endpoint has a short path for
hold and a long one for setup. A hold buffer there takes setup time that
the long path no longer has, as on the write-crossbar path of Table 22,
which misses by 2.4 ps with three hold cells on it. The flow repairs setup
again after hold repair, as the released flow does, and the grade's counts
are compared with 1.0's by class.

Where an end's hold cells would take more than its setup slack, the fix is
to move the cells onto the short branch, ahead of the gate where the short
and long paths meet, or to clock the capture register later; setup repair
after hold repair cannot take them out. ``make hold-setup`` finds such
ends: it times every end of a hold cell chain for setup at SS on the
layout's extracted wires and fails on any end below the required slack (0
ps), and its self-test asks 1 ns of every end. On the grade's final layout
(run r61) the 6,785 hold cells end at 5,105 pins, 810 behind scan-shift
cells, 979 SRAM inputs, 3,296 functional ends and 20 ports. None misses
setup; 35 functional ends keep less than 20 ps, the closest a rounding
register with +2.0 ps behind one hold cell, and every scan, SRAM and port
end keeps more than 199 ps. No bound on the count of each class is set.

17.7 SRAM clock offset
----------------------

Table 27 gives the bounds of Table 7 at 666.6 ps. The two hold bounds
compare edges at the same clock edge and stay as they are. Only the setup
bound at the SRAM inputs uses the period, and it falls by 74 ps.

.. table:: Table 27. Bounds on the SRAM clock offset at 666.6 ps

   ======================  =====  ===================================================  ======================  ======================
   Check                   Bound  Derivation                                           Value                   At 740.7 ps
   ======================  =====  ===================================================  ======================  ======================
   hold at SRAM inputs     lower  50 + 8 + 5 - 30 (clock to QN at FF), no inverter     X >= 33 ps              X >= 33 ps
   hold at read registers  upper  218 x 0.9 (access at FF, derated) - 8 - 10 - 5       X <= 173 ps             X <= 173 ps
   setup at SRAM inputs    upper  666.6 - 50 - 22 - 140 (register to pin at SS)        X\ :sub:`SS` <= 454 ps  X\ :sub:`SS` <= 528 ps
   ======================  =====  ===================================================  ======================  ======================

The routed layout of 1.2 reaches at most 103.9 ps at SS (Table 7a), far
below the new bound, and the SRAM inputs of 1.3 keep +196.9 ps at 666.6 ps
(Table 22). The SRAM read gains the offset, and with +261.6 ps at 666.6 ps
it sets no bound of its own. On the routed grade the check of section 8.4
holds X between -40 and 173 ps at FF and X\ :sub:`SS` at or below 454 ps.

The clock tree stage keeps its target of 20 ps at FF and the feed distance
of 80 um. Each SRAM's clock buffer hangs a branch of up to 80 um on a net
of its set's tree, and where a small tree buffer drives that net the
branch slows every register below it. In the grade's first routed trials a
BUFx4 that fed two north-row SRAMs took 92 ps at SS and put the bank
registers below it 38 to 40 ps behind the mean arrival, past the 33.3 ps
that the clocking rules allow at 666.6 ps. A stage of the grade's own
therefore sizes the driver of every tapped net up to BUFx12 right after the
tree, which brought those registers to within 16 to 29 ps of the mean. As
that stage also moves the SRAMs' offsets, the tree stage stops at -60 ps
instead of -40 ps, and the routed layout is held to -40 ps.

17.8 Spares and scan
--------------------

The grade carries the spare plan of section 15 as 1.2 laid it. It holds 16
control and 33 datapath clusters with the cells of Table 13, 455 spares and
162 tie cells (69.5 um2), each cluster inside its window of 10.8 x 4.32 um.
Every input is tied low through the tie cell of its group of four gates,
or of its own for a flop, every output is left open, and spares, ties and
tie nets are kept from repair. The clusters follow the tiles of section
15.4 on the grade's own placement. The released rule makes a control tile
of every tile with 100 control flops or more, which on the grade's
placement gives 15 control clusters and a control reach of 24 um. The
grade's plan therefore lowers that threshold until 16 tiles qualify (82
flops), and then moves the nominal centres a row or a column at a time
towards the control flop farthest from any cluster, as long as the window
stays clear and neither reach grows. This takes the control reach of the
nominal centres from 23.9 to 19.9 um, and the plan's bounds to 21 and
26 um. The reach bounds are those of 1.2,
21 um from every flop of the control units and 26 um from every flop, and
the floorplan check measures them on the routed layout together with the
windows, ties and outputs. In the grade a stage of the flow places the
spares after the clock tree and before global routing, so they are routed
with the design and no fill has to be lifted. Each spare flop is clocked
from the leaf net of its nearest scan flop and stays off the chains.

The scan plan of section 10 holds. Every functional flop is a scan flop,
the 16 chains are stitched after global placement and balanced to within
one flop, and chain 7 starts on the ``reg_clk`` flops and crosses to
``clk`` once, through its lockup latch. Every clock gate takes
``scan_en`` as its test enable, the inferred gates from the stitching
step. The six flops that sample the done bus in 1.3 (section 16.2) are
ordinary registers of the grade's RTL and are stitched with the rest, so
the moves of Table 19 do not apply. Shift runs both clocks at 100 MHz
with the released shift constraints, and the scan shift simulation runs
through every chain of the grade's final netlist.

17.9 RTL changes
----------------

The grade's RTL is that of 1.3, and no change is planned, because the
grade's first placement meets 666.6 ps (section 17.2) without SLVT. The
RTL changes only where placed paths show that synthesis, threshold voltage
and placement cannot reach the clock. Such a change is a patch in the
grade's folder, applied to a copy of the 1.3 sources as the releases'
patches are, and its reason names the failing paths and the report that
shows them. A retimed path keeps:

- the behaviour at the ports and registers that the interface
  specification gives;
- the bound of 14 cycles from a butterfly's read address to its
  write-back, which the pass pipeline meets with 12 (Table 3), and the
  flag window of section 14.2, which rests on the read, lane and gap
  latencies and is checked again when any of them changes;
- the cycle counts of Table 4 within their limits. A stage added to a
  lane adds at most one cycle to each gap between phases, which is 5
  cycles for 42 lines of 60 (50 to spare) and 7 for 40 lines of 64 (100
  to spare).

17.10 Results
-------------

The grade's final layout (runs r57 and r58, commit 2837516) meets every
target of this specification at 666.6 ps, and the release run r60 from a
clean checkout of fcc5a76, which rebuilt the same layout, gave SIGNOFF
PASS at the release bars. Table 28 gives its main figures beside those of
1.3.

.. table:: Table 28. The grade against 1.3

   ===============================  ==================  ==================
   Figure                           grade (r57, r58)    1.3 (r53)
   ===============================  ==================  ==================
   setup slack at SS                +9.5 ps at 666.6    +19.4 ps at 740.7
   hold slack at FF                 +7.7 ps             +7.2 ps
   static IR drop, VDD              1.47%               1.95%
   SLVT share                       0.98%               1.02%
   flops behind clock gates         98.80%              98.76%
   idle, half rate (cells, TT)      2.92%, 50.93%       3.19%, 51.11%
   full load at TT                  116.6 mW            106.9 mW
   die                              45,271 um2          44,836 um2
   routed utilization               63.25%              63.49%
   hold buffers                     6,785               3,674
   ===============================  ==================  ==================

SLVT stayed far below the estimate of Table 23, because the grade's own
placement and repair met most paths in LVT. The final ECO stage times hold
inside ``reg_clk`` with 10 ps more uncertainty than the constraints give,
because sign-off takes the port delays of ``reg_clk`` from another
reference register, which the layout's timing reached 10 ps later at FF
(run r57). The hold buffers grew with the SRAM-input and functional
classes, and no bound by class was set; none of them stands on an end
that misses setup at SS (section 17.6).

18. Revision B of the grade
===========================

Revision B is the grade of section 17 laid out anew in exactly the die,
core, rows, pins and keep-out of 1.3 (267.84 x 167.40 um, 612 rows), so
that the chip takes it in the slot of 1.3 unchanged. Its function, ID and
RTL are those of 1.3, its constraints are the grade's, with ``clk`` at
666.6 ps, and every other target of the grade holds. Release 1.4 stays as
it is. The grade left the outline of 1.3 because its routed cells filled it
to 63.92% (Table 24a), and hold cells made much of that growth: 6,785 in
the grade's final layout against 3,587 in 1.0. A hold check compares a
launch and a capture at one clock edge, so the period does not enter it,
and the growth has its causes in the layout.

18.1 Causes of the hold cells
-----------------------------

Every far end of a hold cell chain was timed for hold at FF, one corner
loaded, on the extracted final layouts (``make hold-causes-grade``, run
r66). A chain that ends at a gate input is timed through it to its
register. For the worst hold path to each end the report gives the clock
arrival at the launch and capture registers, the clock gate above each,
the hold time, the uncertainty less the common path credit (CRPR), and the
data delay from the launch clock pin with and without the hold cells on
the path. The slack without the cells is

    slack_bare = bare delay - (capture - launch) - hold time - (uncertainty - CRPR),

and an end needs its cells when that slack is under the 5 ps repair
margin. Table 29 gives the median of each column by class, so a row's
medians need not add up to its median slack. Need counts the ends under
the margin without their cells.

.. table:: Table 29. Ends behind hold cells at FF (ps, medians of each column)

   ===========  ==========  =====  ============  ==========  =========  ===========  ==========  =====
   Layout       Class       Ends   Capture late  Bare delay  Hold time  Unc. - CRPR  Slack bare  Need
   ===========  ==========  =====  ============  ==========  =========  ===========  ==========  =====
   1.0 (r37)    scan shift  893    28.4          33.2        5.8        -5.5         +6.9        313
   1.0 (r37)    SRAM        519    10.4          54.2        50.0       -10.5        +4.0        284
   1.0 (r37)    functional  1,879  28.4          38.8        5.9        -4.9         +10.5       499
   1.0 (r37)    ports       16     22.5          18.8        4.0        +8.0         -15.8       16
   grade (r57)  scan shift  810    28.1          34.1        7.2        -6.2         +6.4        319
   grade (r57)  SRAM        979    18.2          54.0        50.0       -7.3         -1.3        664
   grade (r57)  functional  3,296  33.9          44.1        6.7        +0.9         +8.4        1,309
   grade (r57)  ports       20     24.6          51.5        0.0        +2.5         +23.9       0
   ===========  ==========  =====  ============  ==========  =========  ===========  ==========  =====

Functional paths (1,932 to 3,977 cells). Every functional end behind hold
cells lies between registers behind different clock gates, in both
layouts. Most are short register paths, a clock-to-output and a short wire.
At the median grade end, 44 ps of bare delay less 6.7 ps of hold time,
less 0.9 ps of uncertainty after the credit, less the 5 ps margin, leaves
about 31 ps, so such a path needs a cell once its capture clock arrives
more than about 30 ps after its launch clock. The 5% OCV alone makes
about 18 ps of lateness at a latency near 190 ps, before the common path
credit. The ends grew from 1,879 to
3,296 and their median lateness from 28.4 to 33.9 ps. Three things in the
grade's tree did it.

- The inferred clock gates are the smallest cell, which cannot drive their
  registers at the tree's slew. In 1.0 the tree put a BUFx12 behind 973 of
  them. On the grade's placement it eased the leaf slew to 65 ps and put a
  buffer behind only 378, so the registers behind the other gates saw slow
  edges, and the arrivals spread wider: the mean arrival at FF behind each
  gate spans 160 to 198 ps, against 180 to 205 ps in 1.0.
- The bank registers sit behind a set gate and a gate of their own, and
  the SRAM taps load the set gate's tree, each with a branch of up to the
  feed distance. In a trial of run r66 a tapped net drove 49 to 53 fF and
  took up to 46 ps at FF where the buffers of the ``line_in`` tree took 16
  to 25 ps, so the bank registers came behind the ``line_in`` registers
  that write them. That pair grew from 536 to
  1,026 ends, at a median lateness of 40.7 ps against 35.5 ps.
- Hold was repaired at the tree stage before the grade's own stage sized
  the SRAM tap drivers up and moved the arrivals again: 1,925 functional
  cells went in there, against 752 in 1.0.

The bare delay did not shorten (38.8 to 44.1 ps), so faster cells at the
shorter period are not a cause.

SRAM inputs (623 to 1,830 cells, 519 to 979 ends). The SRAMs were clocked
later against their bank registers, by 18.2 ps at the median end against
10.4 ps, and 1.87 cells stand on each end against 1.20. The hold time of
the SRAM inputs is 50 ps. At the median end, 54 ps of bare delay less the
hold time, plus 7.3 ps of credit, less the 5 ps margin, leaves about 6 ps,
so an SRAM whose clock trails its register's by more than that costs a
cell on that input. 1,708 of the 1,830 cells went in at the tree stage,
where the grade's offset floor of -60 ps let SRAMs stand up to 46.5 ps
behind their registers (1.0: 27.3 ps), because the tap stage after it was
to bring the north row 13 to 19 ps back. The grade's shallower leaves also
put more taps on lower tree levels within the 80 um feed distance: at the
tree stage the south row's offsets came to -12.3 to 11.4 ps, against 2.1
to 21.1 ps in 1.0. The cells stayed when the tap stage moved the offsets
to -28.4 to 25.8 ps.

Scan shift (1,016 to 958 cells) and ports (16 to 20). Shift paths are the
shortest of all (34 ps) and see the same skew between gated branches, and
the chains keep the flops of one gate together in both layouts, so the
class stayed within 6%. The 20 port cells of the grade sit on
``reg_rdata`` outputs and one scan output, against ``in_data`` in 1.0. They
went in at global routing and keep 21 to 32 ps without their cells at
sign-off's extraction: the layout's constraints take the ``reg_clk`` port
reference from another register than sign-off does (section 18.5). The
chains from the ``in_*`` ports start at the port buffers and count as
functional in every layout (192 ends).

18.2 Bounds by class
--------------------

Revision B keeps every hold rule of section 12 and of the grade: 8 ps of
uncertainty, 5% OCV, the 5 ps repair margin at FF and delay cells in LVT
and RVT only. The total is at most 4,500 cells, 1.0's count and a quarter.
Each class bound follows from what its cause leaves once the plan of
section 18.6 removes the rest. Table 30 gives the bounds, which ``make
g15b-hold-buffers`` checks on the final layout. Its self-test bounds every
class at one cell, and sign-off plants the grade's routed database in
revision B's place, which must fail it.

- Scan shift: only the chain links between gates see the skew between
  gated branches. The layouts have 649 to 893 of them, and the 34 ps shift
  path needs about one cell at a little over that skew, so 900.
- SRAM inputs: the plan clocks each SRAM ahead of its bank registers, so
  an input needs a cell only where its register is early in its bank. The
  trials gave 0.5 to 0.7 cells per input over the 979 inputs, so 700.
- Ports: with the port reference taken as sign-off takes it, no
  ``reg_clk`` port path needs a cell, and 1.0's 16 and a quarter give 20.
- Functional: the rest of the total, 2,880. Its ends lie between gated
  branches whose skew the plan cannot take below the OCV's share, and the
  whole flows of run r67 left 2,090 to 3,119 cells here, so this class
  carries the layout's variation from run to run.

.. table:: Table 30. Hold cells of revision B by class

   ===========  =========  ===========  =====
   Class        1.0 (r37)  Grade (r57)  Bound
   ===========  =========  ===========  =====
   scan shift   1,016      958          900
   SRAM inputs  623        1,830        700
   functional   1,932      3,977        2,880
   ports        16         20           20
   total        3,587      6,785        4,500
   ===========  =========  ===========  =====

18.3 Area in the outline of 1.3
-------------------------------

The core of 1.3 less the keep-out is 43,276.0 um2, so the band of 62.5 to
63.5% holds 27,047.5 to 27,480.3 um2 of cells, taps, macros and spares.
The grade's final layout holds 27,646.1 um2, which is 63.88% of that core,
so at least 165.8 um2 must come out, and 382.2 um2 to reach the middle of
the band. Table 31 gives the grade's final layout by kind, as counted on
its database, beside revision B's (run r67).

.. table:: Table 31. Area by kind (um2)

   ======================  ==========  ==========  =======
   Kind                    Grade       Rev. B      Change
   ======================  ==========  ==========  =======
   SRAMs                   14,044.8    14,044.8    0
   logic from synthesis    6,162.6     6,217.3     +54.7
   flops                   5,719.7     5,719.7     0
   setup repair buffers    522.3       527.8       +5.5
   rebuilt logic           96.1        46.5        -49.6
   hold cells              447.2       208.8       -238.4
   clock gates             297.2       328.9       +31.7
   clock tree              206.7       159.2       -47.5
   spares and ties         69.5        69.5        0
   taps                    63.2        62.9        -0.3
   port buffers            16.8        16.1        -0.7
   total                   27,646.1    27,401.5    -244.6
   ======================  ==========  ==========  =======

The hold cells (3,461 fewer) and the clock tree pay for the fit and for
the 1,089 gates one size up. The logic row holds the cells that repair
sized up, and the SRAM feeds and gate delays of section 18.6. The logic,
flops, SRAMs, spares and taps stay as synthesis and the plans make them,
and the repair buffers and rebuilt logic of setup repair moved with each
whole flow of run r67 by up to 210 um2, which took one flow to 63.70%.
Revision B's total is 63.32% of the core, 78.8 um2 under the band's top.
The six output port buffers of section 18.8 (run r68) add 0.6 um2, and the
floorplan check gives 63.33% before and after them.

18.4 Pins and outline
---------------------

The floorplan of revision B is that of 1.3. With the grade's synthesized
area, a growth of 0.170 gives the 612 rows of 1.3 (Table 24), and the
floorplan stage then places the die, the core, the SRAM rows, the keep-out
and every pin exactly as for 1.3, since all follow from the row count and
the released settings. A synthesis that moved the row count would move
them all, so ``make g15b-outline`` compares the placed and the final DEF
with 1.3's final DEF (die, every row, every pin's layer, shape, place and
direction, and every blockage, the keep-out's included) and fails on any
difference, and its self-test moves a row. Sign-off's frozen table keeps
the ports, the pins, their order and the outline of 1.3, and ``make
g15b-lef-pins`` compares the abstract with 1.3's, size and pin shapes
included.

18.5 Port reference of ``reg_clk``
----------------------------------

The register port's delays count from the clock arrival at one register
of ``reg_clk``, the one nearest the mean arrival at every corner that the
timing session holds. The layout's repair stages hold SS and FF together
and pick the register before the wires are extracted, while sign-off picks
it at FF alone on extracted wires. A later reference makes input hold
easier and output hold harder, an earlier one the reverse, so the two
picks differ in both directions by the gap between their FF arrivals. The
grade's final stage covered the gap by a measured 10 ps more hold
uncertainty inside ``reg_clk`` (run r57). Revision B's final stage derives
it on its own layout: once the wires are extracted it reads the
constraints again, so that the layout's pick rests on the extracted wires,
finds the register that sign-off takes at FF, and adds the FF arrival gap
between the two, rounded up to 1 ps, to the 8 ps of hold uncertainty
inside ``reg_clk``. On run r67 the two registers lie 0.3 ps apart at FF,
so 1 ps is added.

18.6 Layout
-----------

Revision B runs the grade's stages with a settings file of its own over the
grade's, one stage of its own and two scripts in the tree stage, each aimed
at a cause of section 18.1. The trials of runs r66 and r67 judged each
change at the tree stage and after global routing, on hold cells by class,
setup slack and utilization, and the whole flows of run r67 on the final
layout.

- Clock gates sized before the tree. The inferred gates that drive up to
  16 registers take ICGx3 in place of ICGx1 (1,089 gates), so that each
  drives its registers at the tree's slew. The tree then needs 816 buffers
  instead of about 1,700 on this placement, with a level less below each
  gate. ICGx2 and ICGx4 left 459 and 635 more hold cells at global routing
  than ICGx3, and ICGx4 takes 16 um2 more.
- SRAM feeds split off the tree. Once the tree stage has tapped each SRAM
  on a net of its set's tree, a copy of that net's driver, on the same
  input and in the same place, takes the SRAM branches over, so the
  tapped net keeps its own loads and the bank registers below it are not
  slowed.
- Gated branches aligned. After the feeds, each clock gate of the RTL in
  turn, the set gates first, then the lane gates, ``addr_gen`` and
  ``line_out``, takes the clock that brings the mean arrival of its
  registers at FF nearest the mean of all registers of ``clk``: its own net
  when it is within 5 ps, or else another net of the ungated tree within
  60 um, or a BUFx4, BUFx8 or BUFx12 between its own net and its clock
  pin. The ``line_in`` gate, last, aims at the mean of the bank registers
  that it writes. On run r67 the set gates moved up the tree, from 247.8
  and 244.1 ps to 217.4 and 224.6 ps against a mean of about 221 ps, which
  also keeps every port register of the banks within the 33.3 ps that the
  clocking rules allow at SS.
- SRAM taps. Each SRAM may be fed from a net within 100 um instead of 80
  um, since in the outline of 1.3 no net of its set's tree lies within 80
  um of the north-row SRAMs of bank 0. The tree stage aims at 30 ps ahead
  of the bank registers instead of 20 ps, since the feeds no longer load
  the tree, and stops only below -50 ps, because its placement estimate
  puts those two SRAMs about 15 ps further behind than the routed layout
  does. The routed check holds -40 ps.
- Spares. The grade's fit of the spare plan left a control reach of 20.3
  to 21.0 um on this placement, over the bound of 21 um once the plan's
  1 um allowance is added and rounded up. A further fit moves one of the
  four clusters nearest the flop that sets the reach, by up to 12 grid
  steps at a time, while the reach over all flops stays within its bound,
  and brings the control reach to 19.3 um. The clusters keep their kinds,
  counts, windows and ties.

Leaf slews of 40 and 50 ps, a skew limit of 15 ps, a tree of smaller
buffers, hold repair left out of the tree stage, SRAM taps aimed at 35 and
40 ps, larger trunk buffers in the set trees and ICGx4 from synthesis were
tried and not kept (runs r66 and r67). Hold cells on the short branch of a
shared end and chains ordered by clock leaf were not tried, because the
classes came within their bounds without them.

18.7 Results
------------

Revision B's layout of run r68, which is r67's with the port buffers of
section 18.8, fits the outline of 1.3 at 63.33% by the floorplan check,
and its whole sign-off run gave SIGNOFF PASS, with +12.4 ps of setup at
SS, +2.7 ps of hold at FF and 1.25% and 1.33% of static drop, as r67's
did. It holds 3,324 hold cells (752 scan shift, 482 SRAM inputs, 2,090
functional, no port), each class within its bound, against 6,785 in the
grade. Table 32 gives the ends of r67's final layout, whose hold cells
r68's keeps, as Table 29 gives 1.0's and the grade's.

.. table:: Table 32. Ends behind hold cells at FF, revision B (ps, medians of each column)

   ===========  =====  ============  ==========  =========  ===========  ==========  ====
   Class        Ends   Capture late  Bare delay  Hold time  Unc. - CRPR  Slack bare  Need
   ===========  =====  ============  ==========  =========  ===========  ==========  ====
   scan shift   665    30.4          33.6        5.9        -8.8         +7.5        206
   SRAM         385    14.4          57.0        50.0       -10.7        +6.6        168
   functional   1,735  30.0          40.4        5.2        -0.2         +12.1       316
   ===========  =====  ============  ==========  =========  ===========  ==========  ====

The SRAM ends fell from 979 to 385, and the functional ends from 3,296 to
1,735. The ``line_in`` to bank pair keeps 598 ends at a median lateness of
31.3 ps, the ``in_*`` port paths into ``line_in`` carry 475 cells on their
193 ends, and the lane stages keep their pairs at 28 to 30 ps, which is
mostly the OCV's share. ``make g15b-hold-setup`` finds every end behind
hold cells above its setup slack at SS, the closest a rounding register at
+13.1 ps.

18.8 Output ports
-----------------

An output port whose net also feeds cells inside the block lets the load
that the chip puts on the port slow those cells' inputs, so paths inside
the block move with a load that the views cannot name. The views' input
arcs are written with each output at the largest load of its tables, and
the readback's flat timing takes the constraints' 10 fF. In r67's layout
``out_ready`` reached the enables of the ``line_out`` clock gates through
an OR2 whose other input came, through a NAND2, from the net of
``out_valid``, which fed that NAND2 as well as the port. At 92.16 fF on
``out_valid``, the largest load of its tables, the NAND2's input slew
rises from 122 ps to about 600 ps and the OR2's output slew with it, so
the views gave the setup of ``out_ready`` 0.59 ps (SS) and 0.24 ps (FF)
more pessimistic than flat timing, over the readback's 0.10 ps (run r68).

Revision B's flow therefore ends its routing with a stage of its own,
``g15b/flow/port_buffers.tcl`` (10_ports). Each output port whose net has
loads inside gets a BUFx4 at its pin that drives the port alone; the port
keeps its net's name, the net is kept from repair, and the changed nets
are routed anew, every other wire staying as it is. The stage fails where
a port still shares its net. In run r68 it buffered ``in_ready``,
``out_valid`` and ``scan_out`` 1, 3, 12 and 15 (0.6 um2), and the readback
gives 0.00 ps on ``out_ready`` at both corners. The buffer puts the clock
to output of ``in_ready`` 29.7 ps later at SS and 13.9 ps later at FF,
which the views hold.

Releases 1.0 to 1.4 are not changed. In 1.0 to 1.3 ``in_ready`` and
``scan_out`` 0, 13 and 14, and in 1.4 ``in_ready``, share their net with
cells inside; their readbacks pass within 0.10 ps at the constraints'
load, and a chip that loads those ports otherwise moves paths inside them
that their views do not follow.

Appendix A. Bank map tables
===========================

.. include:: bank_map.rst
