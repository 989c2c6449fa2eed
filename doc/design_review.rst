=============
Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: ordinary operation, limits and mode
changes, and the budgets. Only faults that a case could show were kept. Each
one is fixed in the block and interface specifications and has a test or a
run of its own. The test names are the testbench's runs (``+test=NAME``, see
the testbench description, Runs) and the layout runs of runs/.

Checked and found to hold: the run-ahead pass at one symbol every 12 cycles,
the update delay with three to six cycles of slack after two transport stages,
a latency of about 9 to 11 cycles, the accumulator and update widths, tap
rounding and error saturation at their extremes, the SRAM read path, the pin
counts on every edge, idle power against its limit, co-polar-only power near
60% of full load, and static IR drop on the Metal1 rails.

A second reading of the plan, after sign-off, worked the resets of the ring
through the handshake and the frame and gave findings 12 and 13.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - #
     - severity
     - failing case
     - fix
     - test or run
   * - 1
     - high
     - A ring read of an FFE tap during back-to-back traffic finds port A
       reading and port B writing in every cycle. The read either never
       completes, so the handshake hangs and a later disable never arrives,
       or it steals an updater write and one tap keeps its old value.
     - While the equalizer runs, a tap read takes the word from the
       filter's own port A read of that tap, or from port B in a cycle
       without an updater write, within one pass. Shadow-bank access and tap
       writes are allowed only while disabled.
     - ``workload``: all 48 taps in use are read during the sustained
       workload, each value is checked against the model, and the decisions
       stay bit-exact.
   * - 2
     - high
     - A pass waits at tap 0 for its sample. While idle, a disable or a mode
       change never takes effect, and a sample in the first cycles after
       initialization or enable waits up to 10 cycles, a lag that never
       shrinks at 12-cycle spacing and puts the whole run at 19 to 20 cycles
       of latency.
     - The first pass after initialization and after enable runs taps 11 to
       1 before a sample is taken, and a sample in those 11 cycles is dropped
       and flagged. A disable abandons a waiting pass at once. Lane settings
       are taken at the pass start and slicer settings with the sample.
     - ``FIGURE latency_cycles`` in every run; ``startup``: a sample in the
       first cycle after initialization and after enable, a disable and mode
       changes while idle.
   * - 3
     - medium
     - A freeze, co-polar-only or step-size change at the read boundary of a
       pass cuts off the updater's last writes while the banks still swap.
       The lane then filters with new taps on some indices and two-symbol-old
       taps on the rest for the whole freeze.
     - Settings travel with each symbol. An update writes all 12 words with
       its own pass's settings, and the swap is committed only when its pass
       completes.
     - ``settings``: freeze, co-polar-only and step size toggled with
       back-to-back symbols, bit-exact, each change located by its write
       stamp.
   * - 4
     - medium
     - A tap write or read that executes during the 256-cycle tap
       initialization after a core reset: the write is overwritten, and the
       read steals an initialization cycle or misses its frame.
     - Tap accesses are refused and flagged until initialization ends.
       Registers answer at once.
     - ``resets``: a tap write and a tap read in the first cycle after
       ``rst_n`` rises.
   * - 5
     - medium
     - ``ring_rst_n`` asserted while the core samples a held write word:
       its bits clear at different moments, and the core writes a value
       nobody sent to a register nobody addressed. The same holds for the
       answer word when ``rst_n`` is asserted.
     - The held words have no reset. Only the request, the acknowledge and
       the two state machines are reset, each side holds its word until the
       other's signal falls, and after its own reset a side starts a new
       handshake only once the other's signal reads low.
     - ``resets``: each reset asserted inside the handshake window. Sign-off
       does not judge reset-domain crossings, so this test is the only
       check.
   * - 6
     - medium
     - The plan's feedback taps for symbol n held errors up to n-2, while
       the FFE rule is n-3, so the two loops followed different rules in the
       model and the RTL.
     - The feedback taps used for symbol n include the errors up to symbol
       n-3, like the FFE taps.
     - ``training``: training mode bit-exact against the model, then to
       precoding and back.
   * - 7
     - medium
     - Ring frames back to back: the read answer crosses back through two
       synchronizers and reaches the segment after the next frame has
       started shifting, so stale bits go out and the late load overwrites
       the incoming command.
     - The interface specification gives a minimum gap of 10 ``ring_clk``
       edges between frames, derived from the round trip, and an early frame
       is not executed and is flagged in the next answer.
     - ``ring``: frames at the minimum gap and back to back.
   * - 8
     - medium
     - With ``cfx_ready`` registered at its pin the exporter sees ready a
       cycle late, and every word of a frame moves twice (34 words for 17).
     - ``cfx_ready`` drives the load enables of the coefficient output
       registers directly (3.9 ns of budget), the one exception to
       registered ports.
     - ``export``: ready held high over a frame (exactly 17 words) and ready
       toggling.
   * - 9
     - medium
     - SRAM input hold at the slow corner is 1.03 ns on ``DIN`` and ``BM``
       (1.2 ns at 0.6 ns clock slew), not the 0.85 ns of the address. A flop
       next to the pin gives 0.3 to 0.4 ns, so most of about 200 data pins
       need two delay cells.
     - Each macro is clocked up to 0.5 ns ahead of its registers, and the
       rest is repaired with delay cells at the pin edge, counted in the
       area.
     - Hold at both corners with the early macro clocks, in the routed
       sign-off runs (runs/, from run 12 on).
   * - 10
     - medium
     - The H column's lane band with ``hist_h`` in the stack is about 200 by
       1054 um for two lanes, two updaters and the sample line, about 78%
       dense, above what placement can keep at the pin edges. The first
       outline also gave 51% utilization, not 53%.
     - The history RAMs move to the hub, each lane band gets about 390 um
       and is sized from the first synthesis to be at most about 60% full,
       and the outline is derived again for 53%.
     - The placement density map and the L-shaped utilization of the first
       placed run (runs/).
   * - 11
     - medium
     - About 1,540 tied macro pins become one tie cell each after the
       floorplan's tie repair, and hold repair adds about 500 cells, none of
       them in the synthesis count that sets ``LMS_LANES``.
     - The estimate counts logic cells at synthesis, ties and buffers aside,
       and each macro's constant pins share a few tie cells at its pin edge.
     - Synthesis and placed cell counts side by side in runs/.
   * - 12
     - high
     - A core reset pulse of 20 ns, between two ``ring_clk`` edges, while
       the ring's request is up and not yet acknowledged. After release the
       core waits for the request to fall, the ring waits for the
       acknowledge, and every later access is lost until a ring reset.
     - The core side leaves reset reporting itself in reset and keeps that
       state until it has seen the request low, so the ring always sees it,
       drops the request and answers with the error value. This was in the
       design before the case was raised.
     - ``resets``: 20 ns pulses before the core takes a read, after it
       takes it and after it answers, and 300 ns resets, each answered with
       the error value and followed by working accesses.
   * - 13
     - high
     - ``ring_rst_n`` alone asserted for three ``ring_clk`` cycles in the
       middle of a frame. The node misses bits and executes a displaced
       segment at the frame's end, possibly with a data bit as the write
       flag. Our node cleared its segment on reset, so the flag was never an
       old bit, but it still ran the rest of the frame as a read of a
       displaced address, or answered it as early.
     - After a ring reset the node neither shifts nor executes until it has
       seen ``ring_frame`` low, so the interrupted frame is discarded and the
       next answer reads all zeros. The interface specification states it.
     - ``resets``: ring resets after 3, 20, 34 and 37 bits of a register
       write, and one in traffic, each followed by reads showing that no
       register changed. Four of the five failed before the change.

Error monitor
=============

The error monitor came in release 1.2 as a functional ECO on release 1.1's
layout. Since release 2.0 it is part of the sources, and the block is built
afresh from the RTL (XPIC release notes). Its plan was reviewed in the
same way before its code was written, from the requirements and the plan
alone. The review worked the window arithmetic, every collision of a
write or a read with a window end, the two-cycle pipeline against a clear,
reset and initialization, clock gating in idle, scan, the cell estimate and
the order of the ECO's steps.

Findings 14, 15, 18, 23 and 24 were tested by the ECO stage, which the
repository no longer has. Their tests lived in release 1.2.1 (commit
fed9932), and the last column names what covers each finding in the fresh
build, or says that nothing does. No layout of release 2.0 has been built and
signed off yet, so the layout checks named there have not yet been seen on
it. The other findings keep their tests.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - #
     - severity
     - failing case
     - fix
     - test or run
   * - 14
     - high
     - The ring answer register counts as changed, so copying its whole input
       cone rebuilds the entire read multiplexer (about 25 inputs a bit) and
       leaves the old one dead: hundreds of cells added and removed for three
       new addresses.
     - The comparison stops every copy at nets that already exist in the
       layout, and first tries one OR, AND or multiplexer gate that turns a
       changed register's old input into its new one, copying only what that
       gate needs.
     - The test lived in release 1.2.1 (commit fed9932): the comparison's bad
       and good cases (``make test-eco-compare``) and the cells added and
       removed in run 20. Nothing covers the finding any more, because the
       comparison is gone. The fresh build synthesizes the read multiplexer
       with the three addresses from the RTL, and every monitor read of the
       testbench checks its answers, on the RTL and, in sign-off's
       ``gatesim``, on the netlists.
   * - 15
     - medium
     - Clock gates are not registers, so a copy of register data cones alone
       never creates the monitor's gates or their enable logic.
     - The comparison treats clock gates as registers, with their enable and
       test inputs and their clock source compared.
     - The test lived in release 1.2.1 (commit fed9932): the
       ``new_register_gate`` case of the comparison, and sign-off's ``equiv``
       and ``clocks`` on run 20. The fresh build synthesizes the four gates
       from the RTL (``make synth``). ``make gated-flops`` counts the gated
       flops of that synthesis, ``xpic_quiet_tb`` watches every gate in idle
       (``make unit``), and ``make signoff`` runs ``equiv`` and ``clocks`` on
       the fresh layout.
   * - 16
     - medium
     - A counted decision one edge before a ``MONITOR`` write or a disable has
       its square in flight; it is added to the new window, which then ends
       one symbol early.
     - A clear discards every decision not yet added: it drops the squaring
       stage's valid and wins over the add and the window end at the same
       edge. The specification states it.
     - ``monitor`` run: writes of ``MONITOR`` and ``CTRL`` at each edge around
       a decision, in mid-window and at a window's last decision.
   * - 17
     - medium
     - A sample accepted three cycles before a write of ``init`` with enable
       kept decides during initialization and would start the next window.
     - Decisions count only while the equalizer runs (``STATUS.running``), so
       none made during initialization counts.
     - ``monitor`` run: initialization in traffic with enable kept.
   * - 18
     - medium
     - The squarers load the slicers' error nets, which fan out to the four
       updaters; locked start cells are never repaired, so the update loop's
       paths could lose slack.
     - New loads join the nearest net of the error registers' buffer trees
       with room under the fanout limit, and the paths are timed after the
       ECO.
     - Run 20, made by the ECO stage (last in release 1.2.1, commit fed9932):
       sign-off's slack check over every path, whose worst setup path was the
       monitor's own accumulator. The fresh build fixes only the macros, the
       ties and the clock trunk, so the flow's own buffering and repair treat
       the error nets with their new loads like any other net. ``make signoff``
       runs the slack check and ``make path-classes`` on the fresh layout.
   * - 19
     - medium
     - No run reaches the widest sum (2^26 at ``k`` = 15 with saturated
       errors) or the wrap of the window count.
     - The results load the accumulator plus the last square, so the 26-bit
       accumulator never overflows. The specification states it.
     - ``monitor`` run: a window of 2^15 symbols whose sums reach exactly
       2^26, and the count read as 0xFF and then 0x00.
   * - 20
     - medium
     - Disable and enable again in mid-window, FFE freeze, a ring reset alone
       and an access in the first cycle after each reset have no test.
     - Added to the window-edge run.
     - ``monitor`` run.
   * - 21
     - low
     - "``smp_valid`` low: gates closed" fails in ordinary traffic, where
       ``smp_valid`` is low 11 cycles of 12 while the monitor works.
     - Idle is defined as no accepted sample for 12 cycles and no register
       write; the gates' own clock pins still toggle.
     - ``idle`` run and ``make power-ratios``; ``make gated-flops``.
   * - 22
     - low
     - On a ring of four nodes the four reads of count, sums and count again
       outlast a window of 256 symbols, so software never sees two equal
       counts.
     - Bits 31 to 27 of both sum registers repeat the low five bits of the
       window count, so each sum names its window.
     - ``monitor`` run; every sum read checks bits 31 to 27.
   * - 23
     - low
     - The squaring stage adds 25 flops to the request's "about 140".
     - Kept: without it the accumulator path read about 5 ns in synthesis and
       would pass the error registers' arrival straight into a 26-bit carry
       chain. The ECO's estimate was taken from the synthesis with the
       monitor.
     - Run 20, made by the ECO stage (last in release 1.2.1, commit fed9932):
       the synthesis with the monitor and the layout's flops, cells and
       accumulator slack. The flop count now follows from the RTL (157, block
       specification, Monitor pipeline). ``make synth`` and sign-off's ``size``
       give the cells of the fresh build, and sign-off's ``slack`` and ``make
       path-classes`` the accumulator path's slack.
   * - 24
     - low
     - Hanging a gate at a leaf with its registers' arrival makes its flops
       late by the gate and buffer delays.
     - The ECO script tries the nearest hub nets and keeps the one that puts
       the new flops' clock pins nearest the mean arrival of the registers
       around the monitor.
     - Run 20, made by the ECO stage (last in release 1.2.1, commit fed9932):
       the ECO log's arrivals, and ``make clock-report``. In the fresh build
       the tree builder grows the tree through the monitor's gates to their
       flops and balances the gated branches against each other, as for every
       other gate. ``make clock-report`` and sign-off's ``clocks`` cover it on
       the fresh layout.
