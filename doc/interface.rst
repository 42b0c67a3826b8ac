.. ===========================================================================
.. interface.rst: fft_engine ports, registers and behaviour
.. ===========================================================================

=====================================
Carsonella-FFT engine: interface
=====================================

1. Ports
========

The ``fft_engine`` has four interfaces and its clocks and resets. Table 1
lists every port. Stream ports are timed on ``clk`` and register-port ports
on ``reg_clk``. Every output leaves from a register, and every input of the
streams and the register port lands in a register.

.. table:: Table 1. Ports

   =============  ===  =====  ===========  ========================================
   Port           Dir  Width  Clock        Function
   =============  ===  =====  ===========  ========================================
   ``clk``        in   1      --           core clock, 1.35 GHz
   ``rst_n``      in   1      async        core reset, active low
   ``reg_clk``    in   1      --           register-port clock, 250 MHz
   ``reg_rst_n``  in   1      async        register-port reset, active low
   ``in_valid``   in   1      ``clk``      input beat valid
   ``in_ready``   out  1      ``clk``      input beat accepted when valid and ready
   ``in_first``   in   1      ``clk``      first beat of a batch
   ``in_data``    in   192    ``clk``      four input samples
   ``out_valid``  out  1      ``clk``      output beat valid
   ``out_ready``  in   1      ``clk``      output beat taken when valid and ready
   ``out_first``  out  1      ``clk``      first beat of a batch
   ``out_data``   out  192    ``clk``      four output samples
   ``reg_req``    in   1      ``reg_clk``  access request
   ``reg_we``     in   1      ``reg_clk``  1 for a write, 0 for a read
   ``reg_addr``   in   16     ``reg_clk``  byte address
   ``reg_wdata``  in   32     ``reg_clk``  write data
   ``reg_ack``    out  1      ``reg_clk``  access done, one cycle
   ``reg_rdata``  out  32     ``reg_clk``  read data, valid with ``reg_ack``
   ``scan_en``    in   1      --           scan shift enable, 0 in functional mode
   ``test_mode``  in   1      --           test mode, 0 in functional mode
   ``scan_in``    in   16     --           scan chain inputs
   ``scan_out``   out  16     --           scan chain outputs
   =============  ===  =====  ===========  ========================================

2. Streams
==========

2.1 Beats
---------

A beat carries four complex samples in stream order. Sample j of a beat
(j = 0 to 3) sits in ``data[48j+47:48j]``, with the real part in the upper
24 bits and the imaginary part in the lower 24 bits, each two's complement
Q1.23. Input samples are in natural order within each line, and output
samples are the bins in natural order (bin 0 first). The samples of a batch
are packed contiguously in line order, so a 30-point line can end in
mid-beat and the next line then starts in the same beat. A batch of L lines
of N points takes ceil(L x N / 4) beats each way. In the last beat of a
batch whose sample count is not a multiple of four, the unused input
samples are ignored and the unused output samples are zero.

2.2 Handshake
-------------

A beat is transferred in every ``clk`` cycle in which valid and ready are
both 1. Valid may rise and fall at any cycle, and ready may be 1 or 0
whatever valid is. Data and first are looked at only in a transfer cycle.
The engine does not wait for ``in_valid`` before it raises ``in_ready``.
Once ``out_valid`` has risen, the engine holds ``out_valid``, ``out_first``
and ``out_data`` unchanged until the beat is transferred. ``out_data`` is 0 while
``out_valid`` is 0.

2.3 Input framing
-----------------

``in_ready`` is 1 only while a started batch is being loaded or is waiting
for its first beat. A beat with ``in_first`` = 1 begins the batch. While a
batch waits for its first beat, beats without ``in_first`` are accepted and
dropped. Once the batch has begun, the next ceil(L x N / 4) - 1 beats
complete it, and ``in_ready`` falls in the cycle after the last one. A beat
with ``in_first`` = 1 that arrives while a batch is being loaded (after its
first beat) ends that batch with a framing error: the beat is accepted and
dropped, the batch is abandoned, it is reported done with FRAME_ERROR, and
nothing of it appears on the output.

After a reset of either domain, ``in_ready`` stays 0 until a start is
accepted by the core (section 4).

2.4 Output framing
------------------

``out_first`` is 1 on the first output beat of each batch and 0 on the
others. The output beats of a batch are sent in order, and the batch is
done when its last beat has been transferred. The outputs of successive
batches follow in start order.

3. Register port
================

3.1 Access
----------

An access is requested by holding ``reg_req`` at 1 with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable. A request that is present in cycle
n is answered with ``reg_ack`` = 1 for exactly one ``reg_clk`` cycle, in
cycle n+2, with ``reg_rdata`` valid in that cycle for a read (0 for a write
and outside the acknowledge cycle). Back-to-back accesses therefore take
three cycles each. The requester holds the
request until it samples ``reg_ack`` = 1, and in the next cycle either
drops ``reg_req`` or presents the next request. An access to an address
that Table 2 does not list, or whose bits [1:0] are not 0, is acknowledged,
reads 0 and writes nothing.

3.2 Registers
-------------

Table 2 lists the registers. Reset values apply after ``reg_rst_n``; a
core reset alone leaves CONFIG and SHIFT unchanged.

.. table:: Table 2. Registers

   =======  =============  ======  ==========  ============================================
   Address  Name           Type    Reset       Contents
   =======  =============  ======  ==========  ============================================
   0x0000   ID             RO      0x46465403  block identifier and version
   0x0004   CONFIG         RW      0x00002A07  [3:0] LENGTH code, [4] INVERSE, [15:8] LINES
   0x0008   SHIFT          RW      0x00000000  [2i+1:2i] right shift of pass i, i = 0 to 5
   0x000C   CONTROL        WO      --          write 1 to bit 0 to start a batch; reads 0
   0x0010   STATUS         RO/W1C  0x00000000  see Table 3
   0x0014   DONE_COUNT     RO      0x00000000  [15:0] batches done since reset, wraps
   0x0018   OVERFLOW_PASS  W1C     0x00000000  [i] a done batch saturated in pass i, i = 0 to 5
   =======  =============  ======  ==========  ============================================

Unused bits of CONFIG and SHIFT read 0 and ignore writes. LENGTH codes
0 to 8 select 16, 20, 24, 30, 32, 40, 48, 60 and 64 points. The passes are
numbered in the order of the specification's pass sequence, and the
SHIFT fields of passes that a length does not have are ignored.

.. table:: Table 3. STATUS

   =====  =============  ====  ===============================================
   Bits   Name           Type  Meaning
   =====  =============  ====  ===============================================
   0      BUSY           RO    a started batch is not yet done
   1      PENDING        RO    the last start is not yet taken by the core
   2      CORE_IN_RESET  RO    the core side is in reset; starts are refused
   8      OVERFLOW       W1C   a done batch saturated a value
   9      FRAME_ERROR    W1C   a batch was ended by an unexpected ``in_first``
   10     ABORTED        W1C   a core reset abandoned the batches in the core
   11     START_REFUSED  W1C   a start was refused
   23:16  START_SEQ      RO    sequence number of the last accepted start
   31:24  DONE_SEQ       RO    sequence number of the last done batch
   =====  =============  ====  ===============================================

Writing 1 to a W1C bit clears it; writing 0 leaves it. A flag that is set
and cleared in the same cycle stays set.

OVERFLOW_PASS tells software which pass needs a larger shift. Bit i is set
when a done batch saturated at least one value in its pass i, numbered as
the SHIFT fields, and bits [31:6] read 0. Its bits are set in the same
``reg_clk`` cycle and by the same rules as STATUS.OVERFLOW, so at each done
event STATUS.OVERFLOW is set exactly when the batch sets at least one bit.
Both are taken from one sample of the event's per-pass flags, so the rule
holds also for an event that a core reset meets.
A value belongs to the pass that computed it, whatever cycle its flag
leaves the lanes in, and to the batch that the pass belongs to. A batch
ended by a framing error sets no bit. Each bit is a W1C flag of its own, so
a write clears the bits given as 1, and a bit that is set in the same
``reg_clk`` cycle as a write clears it stays set. The two registers are
cleared separately, so after a clear of one they may differ.

3.3 Starting a batch
--------------------

A write of 1 to CONTROL bit 0 starts a batch with the values of CONFIG and
SHIFT at that write. The start is accepted when PENDING is 0, CORE_IN_RESET
is 0, LENGTH is 0 to 8 and LINES is 1 to the length's maximum (160, 128,
106, 84, 80, 64, 52, 42, 40). An accepted start increments START_SEQ
(modulo 256), sets BUSY and PENDING in the same cycle, and sends the
configuration to the core. Any other start is refused: it sets
START_REFUSED and changes nothing else.

The core takes a start (PENDING falls) when no other batch is loading,
waiting to load, being transformed, done with its passes and waiting for
the output to become free, or ended by a framing error and waiting to send
its done event after the batch before it. It then raises ``in_ready`` for
its first beat. A start is taken, and ``in_ready`` rises, within eight
``clk`` cycles of the acknowledge of its write or of the core becoming
free, whichever is later. A waiting start is taken as the batch ahead
starts to unload, at most eight cycles before that batch raises
``out_valid``. PENDING falls within three ``reg_clk`` cycles after
``in_ready`` rises, and never before. At most two batches are in the core:
one being loaded or transformed and one being unloaded. A start can be written while a batch
is running, so that batches follow without gaps.

When a batch is done (its last output beat sent, or ended by a framing
error) the core returns its sequence number. DONE_SEQ takes it,
DONE_COUNT increments, OVERFLOW, the OVERFLOW_PASS bits or FRAME_ERROR are
set if the batch reported them, and BUSY falls if the number equals START_SEQ. A status read
right after a start therefore never shows the previous batch as done.

Writes to CONFIG and SHIFT while a batch runs take effect at the next
start.

Done events return in start order, a batch ended by a framing error
included. The core sends a done event within three ``clk`` cycles of the
batch's last output beat or its framing beat, or 33 cycles after the event
before it if that is later. The register side takes it (DONE_SEQ,
DONE_COUNT, the flags and BUSY) within four ``reg_clk`` cycles, so it
never misses an event.

4. Resets
=========

4.1 Minimum length
------------------

Each reset must be held low for at least 24 ns (six ``reg_clk`` cycles).
This covers the two asynchronous and two plain flops of the reset
synchronizers in the slower domain, the synchronization of each reset into
the other domain, the clock-gate enables and at least two open clock edges
of every gated register. A reset may be asserted at any time, in any
state, and in either domain alone or both together.

4.2 Core reset alone
--------------------

A core reset (``rst_n`` low) aborts every batch in the core, clears the
core's pipelines, its configuration and the core ends of the crossings.
``in_ready`` and ``out_valid`` fall within four ``clk`` cycles of ``rst_n``
falling and stay 0 until the reset has ended and a new start is taken. The
register side sees the reset within four ``reg_clk`` cycles: it clears
BUSY, PENDING, START_SEQ and DONE_SEQ, sets ABORTED, and sets CORE_IN_RESET
until the reset has ended. CONFIG, SHIFT, DONE_COUNT, OVERFLOW_PASS and the
sticky flags other than ABORTED keep their values, and the register port keeps
answering. ABORTED stays set while CORE_IN_RESET is 1, so a clear takes
effect only after that. CORE_IN_RESET falls at the fourth ``reg_clk`` edge
after the reset has ended, or the fifth where the release meets an edge. A
start written while CORE_IN_RESET is 1 is refused. ABORTED is also set at
power-up when ``rst_n`` is released more than three ``reg_clk`` cycles
after ``reg_rst_n``, since the core is then in reset alone for a while. For
a shorter gap it may be set or not.

4.3 Register reset alone
------------------------

A register reset (``reg_rst_n`` low) returns every register to its reset
value, holds ``reg_ack`` at 0, and ignores requests until it has ended. It
also aborts every batch in the core exactly as a core reset does, so no
beat of an abandoned batch is taken as part of a later one: after the
reset the core drops input beats until one carries ``in_first`` for a newly
started batch. ABORTED is not set by a register reset.

4.4 After a reset
-----------------

After ``reg_rst_n`` rises, ``reg_ack`` stays 0 until the sixth
``reg_clk`` edge, or the seventh where the release meets an edge. A
request presented earlier is acknowledged at that edge, and later ones in
cycle n+2. No port accepts a transfer while the logic behind it is in reset:
``in_ready`` and ``reg_ack`` are 0 and ``out_valid`` is 0.

5. Collisions
=============

Table 4 gives the outcome wherever requests can meet.

.. table:: Table 4. Outcomes of colliding requests

   =======================================  =================================================
   Case                                     Outcome
   =======================================  =================================================
   start while PENDING is 1                 refused, START_REFUSED set
   start while BUSY is 1, PENDING 0         accepted; the core takes it when it can
   start while CORE_IN_RESET is 1           refused, START_REFUSED set
   write to CONFIG or SHIFT during a batch  stored; used by the next start
   W1C write as the same flag is set        the flag stays set
   ``in_first`` while loading               framing error, section 2.3
   ``in_first`` while waiting for a batch   ``in_ready`` is 0, so no transfer takes place
   ``in_valid`` low, ``out_ready`` low      loading or unloading stalls; both may stall at
                                            once, and nothing is lost or reordered
   long batch followed by a short one       the short batch's first pass waits until the long
                                            batch's result set is read out
   reset during a crossing transfer         both ends are cleared; the transfer is lost and
                                            the register side reports ABORTED (core reset).
                                            A core reset loses every done event that the
                                            register side has not taken when it sees the
                                            reset (section 4.2), and no other
   core reset as a done event is taken      the event is lost as in the row above, or counted
                                            with each OVERFLOW_PASS bit as the batch set it
                                            or cleared and OVERFLOW set exactly when one of
                                            them is; FRAME_ERROR and each DONE_SEQ bit are
                                            taken one ``reg_clk`` cycle later than the
                                            overflow flags, each before or after the clear
   =======================================  =================================================
