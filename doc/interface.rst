============================
XPIC interface specification
============================

This document gives what is seen at the pins of ``xpic``: the ports, the
register ring, the registers and tap words, and the outcome wherever two
requests can meet on one address or resource. The function behind them is in
the block specification.

Ports
=====

Every port is registered next to its pins, except ``cfx_ready``, which drives
the load enables of the coefficient output registers directly.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - notch east, inner corner
     - core clock, 133.33 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - notch east, inner corner
     - core reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - notch east
     - one cycle high for each pair of samples
   * - ``smp_h_i``, ``smp_h_q``
     - in
     - 10 each
     - ``clk``
     - notch north
     - H sample, Q1.9
   * - ``smp_v_i``, ``smp_v_q``
     - in
     - 10 each
     - ``clk``
     - notch east
     - V sample, Q1.9
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - east
     - one cycle high for each pair of decisions
   * - ``dec_h_soft_i``, ``dec_h_soft_q``, ``dec_v_soft_i``, ``dec_v_soft_q``
     - out
     - 12 each
     - ``clk``
     - east
     - soft output, Q1.11
   * - ``dec_h_hard_i``, ``dec_h_hard_q``, ``dec_v_hard_i``, ``dec_v_hard_q``
     - out
     - 4 each
     - ``clk``
     - east
     - hard decision ``m`` (level ``(2m+1)/16``)
   * - ``cfx_valid``, ``cfx_last``
     - out
     - 1 each
     - ``clk``
     - north
     - coefficient word valid, last word of a frame
   * - ``cfx_data``
     - out
     - 32
     - ``clk``
     - north
     - coefficient word
   * - ``cfx_ready``
     - in
     - 1
     - ``clk``
     - north
     - the framer takes a word at each edge where valid and ready are high
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``ring_frame``, ``ring_in``
     - in
     - 1 each
     - ``ring_clk``
     - south
     - frame marker and serial data from the previous node
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - south
     - serial data to the next node
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - south
     - test mode (resets from the pins), scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``clk``, ``ring_clk``
     - south
     - scan chains 0 to 6 on ``clk``, 7 on ``ring_clk``

Samples
-------

``smp_valid`` qualifies both polarizations. There is no ready: a sample is
accepted only when the equalizer is enabled, initialization has ended, every
lane waits at tap 0 and at least 12 cycles have passed since the previous
accepted sample. Any other sample is dropped. A drop sets a sticky status bit,
except while the equalizer is disabled or the core is in reset.

.. list-table::
   :header-rows: 1

   * - sample arrives
     - outcome
   * - 12 or more cycles after the previous accepted one, lanes ready
     - accepted
   * - less than 12 cycles after the previous accepted one
     - dropped, ``STATUS.early``
   * - during initialization with ``CTRL.enable`` at 1, or during the 11-cycle
       run-up of the first pass after initialization or enable
     - dropped, ``STATUS.not_ready``
   * - while the equalizer is disabled (``CTRL.enable`` at 0), initialization
       included
     - dropped, no flag
   * - while ``rst_n`` is low or its release is being synchronized
     - dropped, no flag

Decisions
---------

``dec_valid`` is high for one cycle for each accepted sample, in order, with
the soft and hard outputs of both polarizations. It comes at most 19 cycles
after the sample's ``smp_valid``. The block gives it 9 cycles after: a sample
seen at edge 0 has its decision on the pins from edge 9 on.

Coefficient stream
------------------

The exporter sends a frame of 17 words every export interval: a header, then
the 16 feedback taps. A word moves at each rising edge of ``clk`` where
``cfx_valid`` and ``cfx_ready`` are both high, so with ``cfx_ready`` held high
a frame takes exactly 17 cycles. ``cfx_valid`` never falls inside a frame until
its word has moved, and ``cfx_last`` marks the last word.

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - [31:16] frame number (counts from 0 after reset and initialization),
       [15:0] index of the symbol whose error made the snapshot, low 16 bits
   * - 1 to 16
     - feedback taps HH 1 to 4, HV 1 to 4, VH 1 to 4, VV 1 to 4; I in [31:16]
       and Q in [15:0]

The far end precodes with the taps as the training slicer subtracts them:
``v_p(n) = mod2(a_p(n) - sum over q and j of f_pq[j] v_q(n-j))``.

A snapshot is taken after the feedback update with the error of symbol ``n``
whenever the export interval ``N`` of that symbol is not zero and ``n + 1`` is
a multiple of ``N``. It holds the taps that symbol ``n + 3`` will use, and it
is taken at the edge 21 cycles after sample ``n`` was seen at the pins. If the
previous frame has not moved completely by then, the snapshot is skipped and
``STATUS.export_skip`` is set; the frame number counts only frames sent.

The header of a frame is valid on the pins one cycle after its snapshot, so
with ``cfx_ready`` held high the last word moves 18 cycles after the snapshot.
A snapshot counts as skipped when any word of the previous frame, its last word
included, has not moved at an edge before the one that takes the snapshot. With
``cfx_ready`` high, snapshots therefore need to be at least 19 cycles apart,
and an export interval of 1 sends every second snapshot. Initialization zeroes
the frame number in its last cycle. A snapshot of a symbol accepted before the
write of init is still sent, with the next frame number, and a frame whose
header is valid is sent whole.

Register ring
=============

The ring is a daisy chain of nodes on ``ring_clk``. Each node holds one 40-bit
segment between ``ring_in`` and ``ring_out``. At every rising edge at which
``ring_frame`` is high the segment shifts by one bit: bit 39 leaves on
``ring_out`` and ``ring_in`` enters at bit 0. The controller sends a command
most significant bit first.

.. list-table::
   :header-rows: 1

   * - bits
     - command
     - answer
   * - 39
     - write flag
     - answered (1) or not (0)
   * - 38
     - address [6]
     - refused
   * - 37
     - address [5]
     - core in reset
   * - 36
     - address [4]
     - frame was early
   * - 35 to 32
     - address [3:0]
     - zero
   * - 31 to 0
     - write data
     - read data, write stamp, or the error value

The first rising edge at which ``ring_frame`` is low after a frame executes the
segment. The node then clears bit 39 and hands the command to the core. When
the core answers, the answer is loaded into the segment and leaves in the next
frame. The answer of a read is the register or tap word. The answer of a write
is its stamp: [31:16] is the index (low 16 bits) of the first symbol whose
pass sees the new value and [15:0] that of the first symbol whose slicer sees
it. While the core is in reset the answer is ``0xDEADC0DE`` with bits 39 and 37
set, and nothing is executed.

Between two frames ``ring_frame`` must be low for at least 10 rising edges of
``ring_clk``. That covers the worst round trip: one edge to raise the request,
two core-side synchronizer stages, up to one pass for a tap read while the
equalizer runs, and two ring-side synchronizer stages for the acknowledge. A
frame that starts while the previous command is still with the core is early:
the previous answer is lost, the new command is not executed, and the next
answer has bits 38 and 36 set.

Node timing
-----------

``ring_out`` is the flip-flop of bit 39 itself. The bit that leaves at an edge
is on ``ring_out`` before that edge, so the first answer bit can be read before
the first edge of the frame.

Edges here are rising edges of ``ring_clk``. We count the edges of a gap from
the execution edge, which is edge 1. With ``clk`` at 7.5 ns and ``ring_clk`` at
50 ns, an answer is loaded at the following edge. The next frame may start at
the edge after it.

.. list-table::
   :header-rows: 1

   * - command
     - answer loaded at edge
   * - any, while the node sees the core in reset
     - 1 (the error value)
   * - answered by the core within 2 cycles of ``clk``, such as a register
     - 4
   * - answered within 12 cycles, such as a tap read while the equalizer
       idles or is disabled
     - 6
   * - answered within 20 cycles, such as a tap read in back-to-back traffic
     - 7
   * - a tap access that waits for the drain after a disable or initialization
     - 8

A frame is early when ``ring_frame`` is high at an edge while the node still
waits for the acknowledge of the previous command. With a register access this
is the case for a gap of 3 edges or less. During the early frame the previous
command leaves the node with bit 39 clear, because that command was executed
but its answer is dropped. The answer of the early frame has bits 39, 38 and 36
set and every other bit zero.

The error value needs no handshake, which is why it is loaded at the execution
edge. A command whose acknowledge has not reached the node when ``rst_n`` is
asserted is answered with the error value, even if the core has already carried
it out. An error value therefore does not tell whether a command was carried
out. This holds for a reset of any length, also one that falls between two
``ring_clk`` edges. The core side comes out of reset reporting itself in reset,
and keeps doing so until it has seen the request low. The node therefore always
sees the reset, drops its request and loads the error value, and the next
command is executed as usual. A frame executed at one of the first three edges
after ``rst_n`` rises can still be answered with the error value, and the core
may have carried it out. From the fourth edge on, the core executes it.

While ``ring_rst_n`` is low the segment is cleared and ``ring_out`` is low. The
reset is released through two synchronizer stages, so the first frame after it
must not start before the fourth edge after ``ring_rst_n`` rises. A command
that is with the core when the ring reset comes is completed there, and its
answer is lost.

A frame that a ring reset interrupts is discarded. After the release the node
neither shifts nor executes until it has seen ``ring_frame`` low at a rising
edge, so the rest of the frame passes by and its falling edge executes
nothing. The segment stays cleared, and the next frame carries out an all-zero
answer (bit 39 clear, not answered). Without this rule the node would execute
a segment of stale and displaced bits, with a data bit in place of the write
flag.

Registers
=========

Registers answer at once, also during initialization. Unused addresses read
zero and ignore writes. Reserved bits read zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - description
   * - 0x00
     - ``CTRL``
     - [0] enable, [1] mode (0 training, 1 precoding), [2] co-polar-only,
       [3] FFE freeze, [4] feedback freeze, [8] init (write 1 to start,
       reads 0)
     - 0
     - a clear of enable abandons a waiting pass, and a write of init also
       stores bits 0 to 4
   * - 0x01
     - ``STEP``
     - [3:0] FFE step ``mu``, [11:8] feedback step ``mu_fb``
     - 0x0A0A
     - a written value below 4 is stored as 4
   * - 0x02
     - ``EXPORT``
     - [15:0] export interval in symbols, 0 for none
     - 0
     -
   * - 0x03
     - ``STATUS``
     - [0] early, [1] not_ready, [2] tap_refused, [3] export_skip,
       [8] initializing, [9] running
     - 0
     - bits 0 to 3 are sticky and cleared by writing 1, and a flag raised in
       the cycle of the clear stays set; bits 8 and 9 are live
   * - 0x04
     - ``SYMBOLS``
     - [31:0] symbols accepted since reset or initialization
     - 0
     - read only
   * - 0x05
     - ``BANKS``
     - [3:0] bit ``s`` is the active bank of sub-filter ``s`` (HH 0, HV 1,
       VH 2, VV 3)
     - 0
     - read only
   * - 0x06
     - ``MONITOR``
     - [3:0] window length ``k`` (``2**k`` symbols), [15:8] windows
       completed
     - 0x000C
     - A written ``k`` below 8 is stored as 8, and a write discards the
       window in progress. Bits 15:8 are read only and wrap at 256.
   * - 0x07
     - ``ERROR_H``
     - [26:0] sum of ``eI*eI + eQ*eQ`` over the last completed window, H,
       [31:27] bits 4:0 of the window count
     - 0
     - read only
   * - 0x08
     - ``ERROR_V``
     - [26:0] the same for V, [31:27] bits 4:0 of the window count
     - 0
     - read only
   * - 0x0F
     - ``ID``
     - [31:0] ``0x58504943``
     -
     - read only
   * - 0x10 to 0x3F
     - FFE taps in use
     - tap ``k`` of sub-filter ``s`` (HH 0, HV 1, VH 2, VV 3) at
       ``0x10 + 12*s + k``
     - see initialization
     - active bank
   * - 0x40 to 0x6F
     - FFE shadow taps
     - at ``0x40 + 12*s + k``
     - see initialization
     - the other bank
   * - 0x70 to 0x7F
     - feedback taps
     - tap ``j`` (1 to 4) of ``f_pq`` at ``0x70 + 4*s + j - 1``
     - 0
     - the taps in use, those of the next symbol

The equalizer runs while ``CTRL.enable`` is 1 and initialization has ended:
from the edge at which a write of enable takes effect, or at which
initialization ends with enable already set, until the edge at which a write
of 0 takes effect. A register write takes effect at the edge after the one at
which the core takes the command from the ring node, and its answer is handed
back to the node at that same edge.

The stamp of a write counts the symbols accepted since the last reset or
initialization. Let ``N`` be the number of accepted samples that were seen at
the pins before the edge at which the write takes effect. Then [15:0] is
``N``. [31:16] is ``N + 1`` if the
equalizer runs and the pass of symbol ``N`` has already started (it waits for
its sample or runs ahead of it), and ``N`` otherwise, which covers a write
while disabled, a write at the edge at which a sample's pass starts, and a
write that clears enable, since it abandons that pass. Both halves of the
stamp of a write of init are 0. A refused tap access is answered with bits 39
and 38 set and 0 in bits 31 to 0.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - filter read (port A) and updater write (port B) of one tap RAM
     - never on one address in one cycle: the write trails the read of the
       same tap in the other bank
   * - ring read of a tap in use while the equalizer runs
     - answered within one pass from the filter's own port A read of that tap,
       or from port B in a cycle with no updater write, at most 16 cycles
       after the core takes the command; never delays or drops an update. The
       value is that of a symbol between the execution of the frame and its
       answer
   * - ring read of a feedback tap while the equalizer runs
     - answered at once with the taps in use at that edge
   * - ring write of any tap, or read of a shadow tap, while the equalizer runs
     - refused, ``STATUS.tap_refused``
   * - ring read or write of a tap while disabled
     - carried out once the pipeline has drained, 24 cycles after the edge at
       which the disable takes effect, or at which initialization ends with
       enable at 0, an FFE tap on port B and a feedback tap in its flops;
       answered at most 5 cycles later
   * - any tap access during initialization
     - refused, ``STATUS.tap_refused``
   * - register access during initialization
     - carried out at once
   * - ring frame while the core is in reset
     - answered with ``0xDEADC0DE``, bits 39 and 37 set, not executed
   * - ``rst_n`` asserted while the core holds a ring command
     - the command is executed whole or not at all; the answer is the error
       value if the reset comes before the core has answered
   * - ``ring_rst_n`` asserted while the core holds a ring command
     - the core completes or drops the command whole; its answer is lost
   * - ``ring_rst_n`` asserted while a frame shifts
     - the frame is discarded, not executed; the next answer is all zeros
   * - ring frame while the previous command is still with the core
     - early: not executed, bits 38 and 36 of the next answer set
   * - write of ``CTRL`` (enable at 0 or init at 1) or of ``MONITOR``
       taking effect at one of the two edges after a window's last decision
     - The window either completes or is discarded, since the order is free.
       Every later read shows the same outcome.
   * - read of ``MONITOR``, ``ERROR_H`` or ``ERROR_V`` as a window ends
     - The register as it was before the window end or after it, never a mix
       of the two, since the order is free. Bits 31:27 of the sum registers
       tell whether two reads come from one window.
   * - snapshot while a frame waits on ``cfx_ready``
     - snapshot skipped, ``STATUS.export_skip``
   * - sample during reset, initialization or run-up, or early
     - dropped, flagged as in the table of samples
   * - write of ``CTRL`` in the same cycle as a sample
     - a sample seen at the edge before the write takes effect sees the old
       value, one seen at that edge the new one; the write's stamp says which
       symbols see the new one
