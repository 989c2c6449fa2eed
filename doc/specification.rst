=================================
XPIC receiver block specification
=================================

The block is the cross-polar interference canceller of a dual-polarization
microwave backhaul modem. Each polarization (H and V) carries one 14 MHz
channel of up to 256-QAM at 11.11 Msym/s. Timing recovery delivers one complex
sample per polarization every 12 cycles of the 133.33 MHz core clock. A 2x2
complex feed-forward equalizer (FFE) of four 12-tap sub-filters removes the
linear channel and the cross-polar leakage, two modulo slicers decide the
symbols, four LMS updaters adapt the FFE, and a feedback-matrix estimator
either cancels post-cursor interference (link training) or only estimates it
for the far-end Tomlinson-Harashima precoder. An error monitor measures the
mean squared error of each polarization for the modem's adaptive-modulation
controller. The block is one flat level, ``xpic``, in IHP SG13G2.

The port list, the register ring, the register map and the outcome of
colliding requests are given in the interface specification.

Data flow
=========

Sub-filter ``pq`` produces a part of output ``p`` from the samples of
polarization ``q``. The HV sub-filter, for example, feeds the H output from V
samples. Each sub-filter has its own multiply-accumulate lane and its own tap
RAM.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - job
   * - sequencer
     - ``u_seq``
     - pass schedule, tap and history addresses, bank select, sample
       acceptance, tap initialization
   * - sample line
     - ``u_smp_h``, ``u_smp_v``
     - input registers, 12-deep delay line, one sample a cycle in tap order
   * - FFE lane
     - ``u_lane_hh``, ``u_lane_hv``, ``u_lane_vh``, ``u_lane_vv``
     - tap RAM addresses and writes, tap capture, rounding, two-stage
       complex multiply, accumulator
   * - LMS updater
     - ``u_lms_hh``, ``u_lms_hv``, ``u_lms_vh``, ``u_lms_vv``
       (``u_lms_h``, ``u_lms_v`` with ``LMS_LANES`` = 2)
     - error times conjugate sample, rounding shift, saturating add,
       shadow-bank write
   * - history
     - ``u_hist_h``, ``u_hist_v``
     - history RAM addresses, one write a symbol, one read a cycle for the
       updaters, sample capture
   * - memories
     - ``tap_hh``, ``tap_hv``, ``tap_vh``, ``tap_vv``, ``hist_h``, ``hist_v``
     - the six SRAMs (see Memories)
   * - slicer
     - ``u_slc_h``, ``u_slc_v``
     - sum of two lanes, feedback subtraction, modulo or clamp, decision,
       error, soft and hard outputs
   * - feedback-matrix estimator
     - ``u_fbm``
     - 16 complex taps in use and 16 ahead, decision and error histories, a
       lane for each output with a cancellation and two update units, export
       decision
   * - coefficient exporter
     - ``u_cfx``
     - snapshot of the feedback matrix, framing, valid/ready stream
   * - error monitor
     - ``u_mon``
     - squares of both errors, window sums, results and window count
   * - registers
     - ``u_regs``, ``u_ring``
     - core registers and tap access, ring node and its crossing to the core

The error of output ``p`` updates both sub-filters that feed ``p``, with the
sample history of their input polarization. ``u_lms_hh`` and ``u_lms_vh``
therefore read the H history, and ``u_lms_hv`` and ``u_lms_vv`` the V history.

Arithmetic
==========

All quantities are two's complement integers. The model in model/ is the
reference, and the RTL matches it bit for bit. We write ``rnd(v, s)`` for
``(v + 2**(s-1)) >> s`` with an arithmetic shift (rounding half up), and
``sat(v, b)`` for clamping ``v`` to the range of a ``b``-bit signed number.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - rule
   * - sample ``x``
     - Q1.9, 10 bits, I and Q
     - as received
   * - stored FFE or feedback tap ``w``
     - Q2.14, 16 bits
     - a RAM word or ring word holds I in [31:16] and Q in [15:0]
   * - filter tap ``wf``
     - Q2.10, 12 bits
     - ``sat(rnd(w, 4), 12)``
   * - FFE output ``y_pq``
     - LSB 2^-19, full precision
     - sum over k = 0 to 11 of ``wf_pq[k] * x_q(n-k)``, complex
   * - decision ``d``
     - LSB 2^-4, odd integer ``2m+1``, m from -8 to 7
     - level ``(2m+1)/16`` in each of I and Q
   * - feedback term ``b_p``
     - LSB 2^-19
     - sum over q and j = 1 to 4 of ``(wf(f_pq[j]) * d_q(n-j)) << 5``
   * - slicer input ``z_p``
     - LSB 2^-19, 28 bits
     - ``y_pH + y_pV - b_p`` in training, ``y_pH + y_pV`` in precoding
   * - reduced input ``r``
     - Q1.19, 20 bits
     - precoding: the low 20 bits of ``z``, sign-extended (modulo 2);
       training: ``sat(z, 20)``
   * - hard output ``m``
     - 4 bits
     - ``r >> 16``
   * - soft output
     - Q1.11, 12 bits
     - ``sat(rnd(r, 8), 12)``
   * - error ``e``
     - LSB 2^-8, 6 bits
     - ``sat(rnd((d << 15) - v, 11), 6)``, where ``v`` is ``r`` in precoding
       and ``z`` in training
   * - modulo count ``c``
     - 3 bits
     - ``sat((z - r) >> 20, 3)`` in precoding, 0 in training
   * - extended decision ``dx``
     - LSB 2^-4, 9 bits
     - ``d + 32*c``
   * - FFE update
     - 16 bits
     - ``w[k] = sat(w[k] + rnd(e_p * conj(x_q), mu), 16)``
   * - feedback update
     - 16 bits
     - ``f[j] = sat(f[j] - rnd(e_p * conj(dx_q), mu_fb), 16)``

Complex products are formed in full: ``(a + jb)(c + jd)`` has real part
``ac - bd`` and imaginary part ``ad + bc``. The products of the FFE need 23
bits, a lane's sum of 12 products 26 bits and the sum of two lanes 27 bits, so
the slicer input is kept at 28 bits. In training mode the error is taken from
the unclamped slicer input, which lets it saturate while the equalizer is far
from converged. In precoding mode the error never exceeds 16 LSB.

The update rule
===============

Symbol ``n`` is the n-th sample accepted since the last initialization. The
taps used for symbol ``n`` are ``w(n)``, and the update made while symbol ``n``
is filtered gives

``w(n+1)[k] = sat(w(n)[k] + rnd(e_p(n-2) * conj(x_q(n-2-k)), mu), 16)``

so the error of symbol ``n`` is first in the taps used for symbol ``n+3``. The
sample ``x_q(n-2-k)`` is the one that tap ``k`` multiplied when symbol ``n-2``
was filtered. The feedback taps are updated at the same time, with the
rounded step subtracted, because the slicer subtracts the feedback term:

``f(n+1)[j] = sat(f(n)[j] - rnd(e_p(n-2) * conj(dx_q(n-2-j)), mu_fb), 16)``

Errors, decisions and samples of symbols before the first one after
initialization count as zero. A frozen or stopped sub-filter keeps its taps
(``w(n+1) = w(n)``).

The block is built with ``LMS_LANES`` = 2, chosen after the first synthesis
(runs/): with four updaters it came to 42,585 logic cells and with two to
39,290, against the plan's estimate of about 32,000. With two, one updater
serves both sub-filters of an output:
sub-filter ``pq`` is updated in pass ``n`` only if ``n`` is even for the
direct sub-filters (HH, VV) and odd for the cross ones (HV, VH). In the other
passes that sub-filter keeps its taps.

Symbol schedule
===============

Each lane runs one pass of 12 multiply-accumulates per symbol, taps 11 down to
1 first and tap 0, the newest sample, last. The pass for symbol ``n`` starts at
the edge after sample ``n-1`` is seen at the pins, so its first 11 products use
samples that are already in the delay line, and only the last product waits
for its sample. A sample that arrives exactly 12 cycles after the previous one
finds every lane at tap 0 and goes straight into the last product. The block
therefore takes one symbol every 12 cycles with a latency of a few cycles, not
of a whole pass.

A pass that starts at edge ``P`` reads tap ``k`` on port A at edge
``P + 12 - k``, tap 11 first and tap 0 at ``P + 12``. The word goes into the
tap register at the RAM pins one edge later and its product into the first
multiply stage one edge after that. The address registers next to the RAM pins
are loaded an edge ahead of each read, and after tap 0 they already hold tap
11 of the next pass in the bank that pass will read, so that the next pass can
start on the registered acceptance alone. Tap 0 waits in the tap register until
its sample comes. A sample seen at edge ``S`` is accepted if its pass has read
tap 0 by edge ``S + 1``, that is, if ``S`` is at least ``P + 11``.

The first pass after initialization, and after the equalizer is enabled,
starts at the edge at which initialization ends or the write of
``CTRL.enable`` takes effect. It runs taps 11 to 1 before any sample can be
taken. A sample seen at that edge or in the next 10 cycles is dropped and
flagged, like one that comes less than 12 cycles after the previous accepted
sample, and the first sample that can be accepted is the one seen 11 cycles
after the pass start. A sample seen before that edge finds the equalizer
disabled and is dropped without a flag.

The cycle table below is for back-to-back symbols. Cycle 0 is the clock edge at
which ``smp_valid`` is seen high at the pin. The pass of this symbol started at
cycle -11, the edge after the previous sample.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - -11
     - pass start, lane settings taken
   * - -10 to 1
     - taps 11 to 0 read on port A, tap ``k`` at cycle ``1 - k``
   * - 0
     - sample captured in the input register next to the pins
   * - 1
     - sample moved to the lane band and accepted or dropped, slicer settings
       taken, pass of the next symbol started
   * - 2
     - sample register of the lane band loaded with the new sample, delay
       line shifted
   * - 3 to 5
     - tap-0 product: rounded tap and sample into the first multiply stage,
       second multiply stage, accumulate
   * - 6
     - lane sums and feedback term moved to the slicer
   * - 7
     - sum of two lanes and feedback subtraction
   * - 8
     - modulo or clamp, decision, error difference
   * - 9
     - soft and hard outputs in the output registers and ``dec_valid`` high at
       the pin, error and extended decision ready
   * - 11
     - error at the four updaters, after two transport stages

The sample-in to decision-out latency must stay within 19 cycles. The
testbench measures it in every run (``FIGURE latency_cycles``), together with
the sustained interval of one symbol every 12 cycles
(``FIGURE cycles_per_symbol``).

Taps sit in two banks of each tap RAM. A pass reads the active bank on port A,
and the value read is both the filter's tap and the updater's base. The updater
writes ``w(n+1)[k]`` into the other bank on port B six edges after the port A
read of tap ``k``, in the same tap order, so a tap is written before the next
pass reads it, and a read and a write never meet on one address in one cycle
(the RTL asserts this at the pins of every macro). The banks of a lane swap only
when its pass has completed with its sample and its update wrote all 12 words.
A lane that is frozen, stopped, or not updated in that pass with ``LMS_LANES``
= 2 writes nothing, so its banks do not swap. The error of
symbol ``n-2`` must reach all four updaters before the first tap of pass ``n``
leaves the RAM. It arrives at cycle -13 of symbol ``n`` with back-to-back
symbols, three cycles before the read of tap 11, after two transport stages
from the slicers.

In training mode the slicer of symbol ``n`` subtracts the feedback taps times
the decisions of ``n-1`` to ``n-4``. Decision ``n-1`` is ready at cycle -3 of
symbol ``n``, and the feedback term is ready at cycle 2, so it is waiting when
the slicer takes it at cycle 6.

Feedback taps
=============

The estimator keeps the 16 feedback taps twice, in flops. The taps in use are
those of the next symbol: once sample ``n`` is accepted they are ``f(n+1)``.
Each acceptance starts a sweep over the 16 taps, eight cycles long in each of
two lanes (one for each output), that applies the update with the error of
symbol ``n-2`` and sums the feedback term of symbol ``n+1`` from the new taps.
Its last term takes decision ``n``, which comes out of the slicer during the
sweep. These are the taps that the register ring reads and writes, so that a
ring access between two symbols sees the taps the next symbol uses, and a
write while the equalizer is disabled sets them for the first symbol after
enable.

The taps ahead are three symbols ahead of the symbol just decided: after the
decision of symbol ``n`` they are ``f(n+3)``. Each decision starts a second
sweep that applies its own error to them, and the export snapshot of symbol
``n`` is taken from them when that sweep ends, at cycle 21 of symbol ``n``.
Because the ring may change the taps in use while the equalizer is disabled,
the run-up pass at every enable rebuilds the taps ahead from the taps in use
and the two errors still to be applied, and sums the feedback term of the
first symbol from the taps in use.

Settings and mode changes
=========================

Settings travel with each symbol through the pipeline. A pass runs ahead of
its sample, so the lane settings (co-polar-only, FFE freeze, FFE step size) are
taken when the pass starts, and the slicer settings (mode, co-polar-only,
feedback freeze, feedback step size, export interval) when the sample is
accepted. The update of a pass writes all 12 words with that pass's settings,
and the feedback update with the error of symbol ``n`` uses the slicer
settings of symbol ``n``.

A register write takes effect at one clock edge, when the register changes. A
sample seen at that edge or later sees the new value in its slicer, and a pass
that starts at that edge or later sees it in its lanes. A sample seen at the
edge before still sees the old value, and its own pass has started earlier
still. As a result a lane setting written while the block idles between two
symbols applies from the second symbol after the gap, because the pass of the
first one has already started. A setting written while the equalizer is
disabled applies from the first symbol after enable. Every register write over
the ring answers with the indices of the first symbols that see it (see the
interface specification), so a testbench can tell exactly where a change took
effect.

A disable, or a new initialization, abandons a waiting pass. Its shadow writes
are then never swapped in, and the pass runs again after enable with the
settings in force then. A disable therefore reaches the lanes for the symbol
whose pass it abandoned, and its own write stamp says so. Symbols accepted
before a disable are completed and give their decisions and updates. Every
tap access that waits for the disable starts 24 cycles after it, when nothing
that the last sample started is still at work.

In co-polar-only mode the HV and VH lanes stop together with their updaters
and RAMs, their banks stop swapping, and their sums count as zero. The cross
terms of the feedback matrix stop too: they are neither subtracted nor
updated. A symbol's cross sums follow the co-polar-only setting of its pass, and
its cross feedback terms that of its slicer.

In precoding mode the estimator correlates the error with past extended
decisions and does not subtract its estimate. In training mode the modulo
count is zero, so the extended decision equals the decision.

Error monitor
=============

The monitor (``u_mon``) sums the squared error of each polarization over a
window of symbols. For every counted symbol it adds ``eI*eI + eQ*eQ`` of the
6-bit error ``e`` of each slicer (the error that the updaters use, LSB 2^-8)
to a sum for H and one for V. One symbol adds at most 2,048, and at most 512
in precoding mode.

A symbol is counted when its decision leaves the slicers (``dec_valid``) while
the equalizer runs (``STATUS.running`` reads 1). A window is ``2**k`` counted
symbols, with ``k`` from 8 to 15 in ``MONITOR``. After reset ``k`` is 12, a
window of 4,096 symbols or 0.37 ms at 11.11 Msym/s, and the shortest window of
256 symbols lasts 23 us. At the last symbol of a window both sums, that symbol
included, are copied to ``ERROR_H`` and ``ERROR_V``, the window count in
``MONITOR`` steps by one (modulo 256), and the next window starts empty with
the next counted symbol.

The mean squared error of the last window is ``ERROR_p[26:0] / 2**k`` in units
of 2^-16. For example, if every symbol of a 4,096-symbol window has an error of
3 LSB in both I and Q, each symbol adds 18, the register reads 73,728 and the
mean is 18 units (2.7e-4). A window of 2^15 symbols whose errors are all -32
in I and Q sums to exactly 2^26, so the results have 27 bits. The accumulators
need only 26, because a result is loaded with the accumulator plus the
window's last square, and the accumulator itself holds at most
``(2**15 - 1) * 2048``.

Bits 31 to 27 of both sum registers repeat the low five bits of the window
count. A ring read of both sums takes two frames, and software can tell from
these bits whether the two answers come from one window. On a long ring it
should also choose ``k`` large enough that a window outlasts the two frames.

Monitor pipeline
----------------

Each counted decision passes two register stages, at the two edges after the
edge at which it leaves the slicers. The first edge registers the two squares
(12 bits each) and their valid. The second adds the squares to the 26-bit
accumulators and steps the 15-bit window position. At the window's last symbol
it loads the results and the count instead and empties the accumulators. The
squaring stage keeps the squarers out of the accumulators' carry chains, which
would otherwise start at the slicers' error registers.

Every register group of the monitor has a clock gate of its own.

.. list-table::
   :header-rows: 1

   * - register group
     - flops
     - gate open for
   * - squares and their valid
     - 25
     - a counted decision, or a valid square (to clear its valid)
   * - accumulators and window position
     - 67
     - a valid square, or a clear while the window holds symbols
   * - results and window count
     - 62
     - a window end without a clear
   * - ``k``
     - 3
     - a write of ``MONITOR``

That makes 157 flops behind four gates. ``k`` is kept as ``k - 8`` in three
bits with the top bit inverted, so that its reset value of 12 is all zeros like
that of every other register on a gated clock. Once no sample has been accepted
for 12 cycles and no register is written, the monitor holds its state and its
gates stay closed, and only the gates' own clock pins toggle. The monitor runs
in the ``clk`` domain under the core reset, and its flops are on the scan
chains like all others.

The register block raises a clear for a write of ``MONITOR`` and for a write of
``CTRL`` with enable at 0 or with init at 1. A clear empties the window and
drops the squaring stage's valid, and it wins over an add and a window end at
the same edge.

.. list-table::
   :header-rows: 1

   * - event
     - monitor
   * - core reset
     - The window is empty and the registers take their reset values
       (interface specification, Registers), so the sums read 0 until the
       first window ends.
   * - write of ``CTRL`` with enable at 0 or with init at 1
     - The window in progress is discarded, and so is a decision that has
       left the slicers but has not been added yet. The sums and the count are
       kept. No decision counts until the equalizer runs again, so the next
       window starts with the first decision after enable is set again or
       after initialization.
   * - write of ``MONITOR``
     - ``k`` takes the written value and the window in progress is discarded
       as above. The next window starts with the first decision that leaves
       the slicers at or after the edge at which the write takes effect, and
       it has the new length.
   * - one of these writes taking effect at one of the two edges after a
       window's last decision leaves the slicers
     - The write wins. The window is discarded and the count does not step.
       From the ring the order of the two is free (interface specification,
       Where requests meet).
   * - read of ``MONITOR``, ``ERROR_H`` or ``ERROR_V`` at the edge at which
       a window ends
     - the values from before that edge
   * - ``ring_rst_n``
     - no effect, because the monitor is in the core's domain
   * - FFE freeze, feedback freeze, mode, co-polar-only
     - no effect, because both slicers decide in every mode and their errors
       count

Initialization and resets
=========================

After the core reset, and from the edge at which a write of the ``init`` bit
takes effect, the sequencer writes every word of the four tap RAMs and the two
history RAMs through port B, one address an edge, while ``STATUS.initializing``
reads 1 for 256 cycles. The HH and VV main taps (index 5) are 1.0
(``0x4000`` in I) in every bank, every other word is zero, and the active bank
is bank 0. The symbol counter is cleared at once, and the feedback taps, the
delay lines and the decision and error histories in the last cycle of
initialization. No sample is taken until initialization ends, and tap accesses
over the ring are refused until then. Samples accepted before the write still
give their decisions, but their updates are dropped.

A write of ``init`` stores the other bits of ``CTRL`` as well. If it leaves
``CTRL.enable`` at 1, the equalizer runs again when initialization ends, with
the run-up of a first pass.

The two clock domains have a reset each, asserted asynchronously and released
through a synchronizer in their own domain. With ``test_mode`` high the
synchronizers are bypassed, so that a tester holds the resets from the pins.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - effect
   * - ``rst_n``
     - core (``clk``)
     - registers to defaults, every pass abandoned, outputs idle, tap
       initialization after release; ring accesses answer with the fixed error
       value while it lasts, and so does an access pending when it comes,
       however short the reset
   * - ``ring_rst_n``
     - ring (``ring_clk``)
     - ring node cleared, ``ring_out`` low, frames ignored while it lasts and
       a frame that it interrupts discarded; the core keeps running, and an
       access already handed to the core is completed or dropped whole

Neither reset disturbs the other domain. The words held across the crossing
have no reset, so a reset of either side in mid-handshake can never make the
core execute a command that was not sent.

Clocks, gating and test
=======================

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
   * - ``clk``
     - 7.5 ns
     - 40 ns
   * - ``ring_clk``
     - 50 ns, asynchronous to ``clk``
     - 40 ns

Every register bank sits behind a clock gate (``xpic_clock_gate``, around
``sg13g2_slgcp_1`` with its test enable on ``scan_en``). Lane, updater,
history, estimator and exporter gates close when their unit has no pass, and
the monitor's when no decision is on its way into its sums, so with
``smp_valid`` low only the clock trunk up to the gates toggles. At least
90% of the flops are behind gates. The SRAM clocks are gated by their port
enables in the same way.

Scan ports stand in the RTL with their outputs tied low, and the chains are
stitched after placement: chains 0 to 6 on ``clk`` and chain 7 on
``ring_clk``. No chain mixes clocks or ends on a synchronizer's first stage.

Memories
========

.. list-table::
   :header-rows: 1

   * - instance
     - port A
     - port B
   * - ``tap_hh``, ``tap_hv``, ``tap_vh``, ``tap_vv``
     - filter read, one a cycle
     - updater write, one a cycle; initialization and ring access
   * - ``hist_h``, ``hist_v``
     - updater read, one a cycle
     - one sample write a symbol; clearing

Every macro is an RM_IHPSG13_2P_256x32_c2_bm_bist behind the wrapper
``xpic_sram_2p``, which ties the BIST inputs low and ``A_DLY`` and ``B_DLY``
high. The six wrappers are instantiated in ``xpic`` itself, so the macros are
``tap_hh.u_macro`` to ``hist_v.u_macro``, and the lanes and history units
drive their ports. Bank ``b`` of a tap RAM holds tap ``k`` at address
``16*b + k``. A history RAM holds the sample of symbol ``n`` at address
``n mod 16``, I in [25:16] and Q in [9:0].

The macro's clock-to-output is 5.3 ns at the slow corner, so its read data
goes into a register at the pin edge with no logic in between. Tap rounding
goes into the first multiply stage. The inputs need up to 1.03 ns of hold at
the slow corner on ``DIN`` and ``BM``, which is met by clocking each macro up to
0.5 ns ahead of its registers and by delay cells at the pin edge.
