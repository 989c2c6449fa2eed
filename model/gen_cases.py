#!/usr/bin/env python3
"""Write the testbench runs into tests/cases/, one folder each."""

import argparse
import copy
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cases import (SNAPSHOT_DELAY, ANSWERED, BANKS, CHECK_EITHER, CHECK_MASKED, CHECK_ONE_OF,
                   CHECK_TAPS, COPOLAR, CTRL, DECISION_DELAY, EARLY, EDGE_WRITE, ENABLE,
                   ERROR_VALUE, EXPORT, FB_FREEZE, FFE_FREEZE, ID, ID_VALUE, INIT, INIT_CYCLES,
                   IN_RESET, PRECODE, REFUSED, S_SAMPLE, STATUS, STEP, SYMBOLS, TAKE,
                   WRITE_EFFECT, Run, ffe_address)
from stimulus import DELAY, MAIN_TAP_WORD, EchoLink, Transmitter
from timeline import RING, SHIFTS, clk_edge, first_clk_after, first_ring_after, ring_edge
from xpic_model import ERROR_H, ERROR_V, MONITOR, SUBFILTERS, tap_word, word_tap

ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

RUNNING = 0x200
EARLY_FLAG, NOT_READY_FLAG, REFUSED_FLAG, SKIP_FLAG = 1, 2, 4, 8
CYCLES_PER_SYMBOL = 1
FIRST_FALL = 8

# marks in the sample schedule, each printed as a FIGURE
IDLE_START, IDLE_END, STREAM_START, STREAM_END = 1, 2, 3, 4

# the two power runs measure the same stream, and differ only in the co-polar-only bit
POWER_SYMBOLS = 1820
POWER_EXPORT = 64
POWER_SEED = 11
FIRST_TAP_READ = 400

# The runs that read the monitor shorten its window to 256 symbols, so that a
# few windows end in their traffic.
SHORT_WINDOW = 8
MONITOR_REGISTERS = (MONITOR, ERROR_H, ERROR_V)


def start(run):
    """Both resets from time zero, then the core's own initialization."""
    run.core_reset(0, 10)
    run.ring_reset(0, ring_edge(2) + 20)
    run.ready(1, cycle=12)
    run.next_fall = FIRST_FALL


def preload(run):
    run.write(ffe_address("hh", 5), MAIN_TAP_WORD)
    run.write(ffe_address("vv", 5), MAIN_TAP_WORD)


def setup(run, ctrl, step=0x0509, export=0, taps=True, more_taps=None, monitor=None):
    start(run)
    if taps:
        preload(run)
    for address, value in (more_taps or {}).items():
        run.write(address, value)
    run.write(STEP, step)
    if export:
        run.write(EXPORT, export)
    if monitor is not None:
        run.write(MONITOR, monitor)
    run.write(CTRL, ctrl)
    run.settle()


def check_converged(run, transmitter, first, last, allowed=0):
    """The model's decisions must equal the symbols sent, once trained."""
    if run.lanes == 2:
        # every tap is updated every second symbol, so training takes longer
        allowed += 400
    wrong = 0
    for index in range(first, last):
        result = run.results[index]
        sent = transmitter.transmitted(index - run.stream_offset)
        for p, levels in zip(("h", "v"), sent):
            for c in range(2):
                if 2 * result.hard[p][c] + 1 != levels[c]:
                    wrong += 1
    if wrong > allowed:
        raise SystemExit("%s: %d wrong decisions from symbol %d to %d; the model or "
                         "the stimulus is broken" % (run.name, wrong, first, last))
    return wrong


def plan_changes(run, first_cycle, count, changes, gap=12):
    """Place register writes so that each lands between the pass start and the sample.

    A write placed before stream sample n is seen by the slicer from sample n
    and by the lanes from pass n+1. Returns the stream index of each change.
    """
    base = run.model.symbol
    placed = []
    earliest = max(run.next_fall, run.last_fall + 50)
    for near, address, value in sorted(changes, key=lambda change: change[0]):
        n = max(near, 1)
        while True:
            assert n < count, "no aligned place for a change near %d" % near
            fall = run.aligned_fall(first_cycle + gap * (n - 1), earliest)
            if fall is not None:
                break
            n += 1
        placed.append((n, fall, address, value))
        earliest = fall + 50
    for n, fall, address, value in placed:
        run.write(address, value, fall=fall, advance=False, lane_from=base + n + 1,
                  slicer_from=base + n)
    return [item[0] for item in placed]


def stream(run, transmitter, count, changes=(), precoding=True, record_taps=False, gap=12,
           actions=None):
    """Back-to-back samples with register changes placed against them."""
    first_cycle = run.cycle + gap
    switches = plan_changes(run, first_cycle, count, changes, gap)
    if callable(precoding):
        mode = precoding
    else:
        mode = lambda index: precoding
    for index in range(count):
        if actions and index in actions:
            actions[index](run)
        sample_h, sample_v = transmitter.symbol(mode(index))
        run.sample(sample_h, sample_v, cycle=first_cycle + gap * index, record_taps=record_taps)
    return switches


def fall_for_effect(run, earliest, wanted, span=100):
    """First fall from earliest whose write takes effect at an edge that wanted() accepts."""
    for fall in range(earliest, earliest + span):
        if wanted(run.effect_cycle(fall)):
            return fall
    return None


def exact_write(run, near, address, value):
    """A write that takes effect at the edge after a sample of the stream that follows.

    Its pass and its slicer both start at the next symbol, which no other
    edge gives, so the stamp confirms the edge at which writes take effect.
    The stream is delayed by up to 11 cycles to find such a frame. Returns
    the stream index of the first symbol that sees the write.
    """
    for delay in range(12):
        first_cycle = run.cycle + delay + 12

        def after_sample(effect):
            offset = effect - 1 - first_cycle
            return offset >= 12 * near and offset % 12 == 0

        fall = fall_for_effect(run, run.next_fall, after_sample)
        if fall is not None:
            break
    else:
        raise SystemExit("%s: no frame takes effect after a sample" % run.name)
    run.cycle += delay
    index = (run.effect_cycle(fall) - 1 - first_cycle) // 12 + 1
    symbol = run.model.symbol + index
    run.write(address, value, fall=fall, advance=False, lane_from=symbol, slicer_from=symbol)
    return index


def read_either(run, address, expect, other):
    if expect == other:
        run.read(address, expect=expect)
    else:
        run.frame(address, check=CHECK_ONE_OF, status=ANSWERED, expect=expect, data_mask=other)


def tap_reads(run, first_fall, reads):
    """Chained reads of FFE taps in use; tables are filled once the samples exist."""
    planned = []
    fall = first_fall
    for address in reads:
        fall = run.frame(address, check=CHECK_TAPS, status=ANSWERED, fall=fall)
        planned.append((len(run.ring) - 1, address, fall))
        fall = run.next_fall
    return planned


def fill_tap_tables(run, planned):
    trace = dict(run.tap_trace)
    for number, (op, address, fall) in enumerate(planned):
        executed = run.exec_cycle(fall)
        following = run.ring[op + 1][1]
        answer_by = run.exec_cycle(following - 41)
        low = sum(1 for c in run.accepted_cycles if c is not None and c < executed) - 4
        high = sum(1 for c in run.accepted_cycles if c is not None and c < answer_by) + 4
        symbols = [m for m in range(low, high + 1) if m in trace]
        offset = len(run.taps)
        run.taps.append(len(symbols))
        run.taps.append(symbols[0])
        slot = address - 0x10 if address < 0x70 else 48 + address - 0x70
        for m in symbols:
            run.taps.append(trace[m][slot])
        run.ring[op][5] = offset


def midway(run, edge_of):
    """First free fall whose edge comes 2 to 4 cycles after a sample of the traffic.

    The traffic is the back-to-back stream whose last sample so far is at
    run.cycle, and the edge is then 5 to 7 cycles from every decision.
    """
    fall = run.frame_after_cycle(run.cycle)
    while (edge_of(fall) - run.cycle) % 12 not in (2, 3, 4):
        fall += 1
    return fall


def take_edge(run):
    return lambda fall: run.exec_cycle(fall) + TAKE


def monitor_reads(run, addresses=MONITOR_REGISTERS):
    for address in addresses:
        run.read_monitor(address, fall=midway(run, take_edge(run)))


def monitor_write(run, value, last=None):
    """MONITOR written midway between two decisions of the traffic.

    The sample at run.cycle is that of symbol last, by default the last one
    made. Returns the symbol that starts the new window, the one whose sample
    is the last seen before the write takes effect.
    """
    if last is None:
        last = run.model.symbol - 1
    fall = midway(run, run.effect_cycle)
    seen = last + 1 + (run.effect_cycle(fall) - run.cycle) // 12
    run.write(MONITOR, value, fall=fall, advance=False, lane_from=seen + 1, slicer_from=seen)
    return seen - 1


def frame_at(run, symbol, offsets, edge_of):
    """Free fall whose edge lands at one of the offsets from the decision of a symbol to come.

    The traffic to come is delayed by up to 11 cycles to find one.
    """
    for delay in range(12):
        decision = run.cycle + delay + 12 * (symbol - run.model.symbol + 1) + DECISION_DELAY
        fall = run.next_fall
        while edge_of(fall) < decision + min(offsets):
            fall += 1
        if edge_of(fall) - decision in offsets:
            run.cycle += delay
            return fall
    raise SystemExit("%s: no frame lands at the decision of symbol %d" % (run.name, symbol))


def window_after(run, fall, early, late, before=4, following=None):
    """Samples in every cycle around a write that starts the equalizer.

    The first sample is taken between early and late cycles after the
    write's execute edge (a range under 12 cycles), so the number accepted
    is fixed whatever the exact cycle.
    """
    executed = run.exec_cycle(fall)
    assert late - early < 12
    last = executed + late + 24
    return executed - before, last - (executed - before) + 1, 3


def power_stream(run, transmitter):
    """The back-to-back stream that power is measured over, between two marks.

    The marks are one whole number of symbol periods apart, from the edge at
    which the first sample is driven to the one at which the next would be.
    Every FFE tap in use is read over the ring during the stream.
    """
    state = {}

    def start_reads(run):
        reads = [0x10 + k for k in range(48)]
        state["planned"] = tap_reads(run, run.frame_after_cycle(run.cycle), reads)

    run.mark(STREAM_START, cycle=run.cycle + 11)
    stream(run, transmitter, POWER_SYMBOLS, record_taps=True,
           actions={260: monitor_reads, FIRST_TAP_READ: start_reads})
    assert run.next_fall < run.fall_at_or_after_cycle(run.cycle), "stream ends before the reads"
    run.mark(STREAM_END, cycle=run.cycle + 11)
    return state["planned"]


def workload():
    run = Run("workload")
    run.flags |= CYCLES_PER_SYMBOL
    setup(run, ENABLE | PRECODE, export=POWER_EXPORT, monitor=SHORT_WINDOW)
    run.read(STATUS, expect=RUNNING)
    run.settle()

    transmitter = Transmitter(POWER_SEED)
    run.stream_offset = len(run.decisions)
    planned = power_stream(run, transmitter)
    check_converged(run, transmitter, FIRST_TAP_READ, POWER_SYMBOLS)
    run.drain()
    run.read(SYMBOLS, expect=POWER_SYMBOLS)
    run.read(STATUS, expect=RUNNING)
    monitor_reads(run)
    run.finish()
    fill_tap_tables(run, planned)
    return run


def idle():
    run = Run("idle")
    setup(run, ENABLE | PRECODE)
    transmitter = Transmitter(21)
    run.stream_offset = len(run.decisions)

    # a monitor window that the quiet stretch cuts in two
    state = {}

    def short_window(run):
        state["start"] = monitor_write(run, SHORT_WINDOW)

    stream(run, transmitter, 400, actions={190: short_window})
    run.drain()
    run.mark(IDLE_START)
    run.quiet(4000)
    run.mark(IDLE_END)
    ended = state["start"] + (1 << SHORT_WINDOW) - 1
    assert 0 < ended + 3 - 400 < 80, "the window does not end in the second stream"
    stream(run, transmitter, 100,
           actions={ended + 3 - 400: lambda run: monitor_reads(run, (ERROR_H,))})
    check_converged(run, transmitter, 400, 500)
    run.drain()

    # every FFE tap in use, read on port B while each lane waits for its sample
    for address in range(0x10, 0x40):
        run.read(address, expect=run.model.read_tap(address))
    run.read(SYMBOLS, expect=500)
    run.read(STATUS, expect=RUNNING)
    monitor_reads(run)
    run.finish()
    return run


def copolar():
    run = Run("copolar")

    # nonzero cross taps for the stopped lanes to keep
    rng = random.Random(33)
    cross = {ffe_address(name, k): rng.randrange(1 << 32) for name in ("hv", "vh")
             for k in range(12)}
    setup(run, ENABLE | PRECODE | COPOLAR, export=POWER_EXPORT, more_taps=cross,
          monitor=SHORT_WINDOW)
    run.read(STATUS, expect=RUNNING)
    run.settle()

    transmitter = Transmitter(POWER_SEED)
    run.stream_offset = len(run.decisions)
    planned = power_stream(run, transmitter)

    # Read these cross taps in traffic that goes on after the measured stream,
    # so that both power runs make the same ring accesses inside their window.
    tail = 150
    state = {}

    def cross_reads(run):
        state["first"] = run.frame_after_cycle(run.cycle)
        for address in (ffe_address("hv", 0), ffe_address("hv", 11), ffe_address("vh", 0),
                        ffe_address("vh", 6)):
            run.read(address, expect=run.model.read_tap(address),
                     fall=run.frame_after_cycle(run.cycle))

    end_mark = run.cycle + 11
    stream(run, transmitter, tail, record_taps=True, actions={1: cross_reads})
    assert state["first"] >= run.fall_at_or_after_cycle(end_mark + 1), "cross read in the window"
    assert run.next_fall < run.fall_at_or_after_cycle(run.cycle), "tail ends before the reads"
    run.drain()

    # every tap in use while enabled and idle: direct lanes waiting, cross lanes stopped
    for address in range(0x10, 0x40):
        run.read(address, expect=run.model.read_tap(address))
    run.read(SYMBOLS, expect=POWER_SYMBOLS + tail)
    run.read(STATUS, expect=RUNNING)
    run.write(CTRL, PRECODE | COPOLAR)
    run.read(BANKS, expect=run.model.bank_word())
    monitor_reads(run)
    run.finish()
    fill_tap_tables(run, planned)
    return run


def training():
    run = Run("training")
    setup(run, ENABLE, step=0x0809)
    transmitter = Transmitter(41)
    run.stream_offset = len(run.decisions)
    total = 1700
    first_cycle = run.cycle + 12

    # Monitor frames are placed against the samples to come and ahead of the
    # mode switches, whose frames must follow them in the ring schedule.
    def in_traffic(index, frames):
        run.cycle = first_cycle + 12 * (index - 1)
        frames(run, index - 1)
        run.cycle = first_cycle - 12

    state = {}

    def short_window(run, last):
        state["start"] = monitor_write(run, SHORT_WINDOW, last)

    def reads(run, last):
        monitor_reads(run)

    in_traffic(20, short_window)
    in_traffic(state["start"] + 2 * (1 << SHORT_WINDOW) + 3, reads)
    switches = plan_changes(run, first_cycle, total,
                            [(900, CTRL, ENABLE | PRECODE), (1350, CTRL, ENABLE)])
    to_precoding, to_training = switches
    in_traffic(state["start"] + 6 * (1 << SHORT_WINDOW) + 3, reads)

    def precoding(index):
        return to_precoding - DELAY <= index < to_training - DELAY

    for index in range(total):
        sample_h, sample_v = transmitter.symbol(precoding(index))
        run.sample(sample_h, sample_v, cycle=first_cycle + 12 * index)
    check_converged(run, transmitter, 700, to_precoding)
    check_converged(run, transmitter, to_precoding + 250, to_training, allowed=40)
    check_converged(run, transmitter, to_training + 300, total, allowed=40)
    run.drain()
    run.read(SYMBOLS, expect=total)
    run.read(CTRL, expect=ENABLE)
    run.settle()

    # training with uneven gaps, and a disable in the middle: the feedback
    # term and the taps must wait unchanged for a late sample
    rng = random.Random(43)
    gaps = (12, 12, 13, 14, 17, 23, 36, 61)
    for index in range(300):
        if index == 150:
            # the channel leaves taps 3 and 4 of the feedback near zero, so set them
            run.drain()
            run.write(CTRL, 0)
            for name in range(4):
                for j in (3, 4):
                    run.write(0x70 + 4 * name + j - 1, rng.choice((0x00C0FF40, 0xFF2000E0,
                                                                   0x01000100)))
            run.write(CTRL, ENABLE)
            run.settle()
        run.sample(*transmitter.symbol(False), gap=rng.choice(gaps))
    check_converged(run, transmitter, total + 20, total + 300, allowed=40)
    run.drain()
    run.read(SYMBOLS, expect=total + 300)
    monitor_reads(run)
    run.finish()
    return run


def settings():
    run = Run("settings")
    setup(run, ENABLE | PRECODE, export=16)
    transmitter = Transmitter(51)
    base = ENABLE | PRECODE
    changes = [
        (100, CTRL, base | FFE_FREEZE),
        (140, CTRL, base),
        (180, CTRL, base | FB_FREEZE),
        (220, CTRL, base),
        (260, STEP, 0x040C),
        (300, STEP, 0x0F04),
        (340, STEP, 0x050A),
        (380, CTRL, base | COPOLAR),
        (420, CTRL, base),
        (460, CTRL, base | COPOLAR | FFE_FREEZE | FB_FREEZE),
        (500, STEP, 0x0606),
        (540, CTRL, base),
        (580, CTRL, ENABLE),
        (620, CTRL, ENABLE | COPOLAR),
        (660, CTRL, ENABLE | FFE_FREEZE),
        (700, CTRL, base | COPOLAR),
        (740, CTRL, base),
        (780, STEP, 0x050A),
    ]
    stream(run, transmitter, 840, changes=changes)
    run.drain()
    run.read(CTRL, expect=base)
    run.read(STEP, expect=0x050A)
    run.read(STATUS, expect=RUNNING)
    run.write(CTRL, PRECODE)
    run.read(BANKS, expect=run.model.bank_word())
    run.finish()
    return run


def startup():
    run = Run("startup")
    setup(run, PRECODE)
    transmitter = Transmitter(61)
    sample = transmitter.symbol(True)

    # first cycle after enable
    fall = run.write(CTRL, ENABLE | PRECODE, advance=False)
    first, length, count = window_after(run, fall, 10, 20)
    run.window(*sample, first, length, count)
    stream(run, transmitter, 40)
    run.drain()
    run.read(STATUS, expect=RUNNING | EARLY_FLAG | NOT_READY_FLAG)
    run.write(STATUS, 0xF)
    run.read(STATUS, expect=RUNNING)

    # disable and mode change while idle, samples while disabled
    run.write(CTRL, PRECODE)
    for _ in range(3):
        run.sample(*transmitter.symbol(True), gap=12, accepted=False)
    run.write(CTRL, 0)
    run.read(STATUS, expect=0)
    run.read(SYMBOLS, expect=count + 40)

    fall = run.write(CTRL, ENABLE, advance=False)
    first, length, count = window_after(run, fall, 10, 20)
    run.window(*transmitter.symbol(False), first, length, count)
    stream(run, transmitter, 40, precoding=False)
    run.drain()
    run.read(STATUS, expect=RUNNING | EARLY_FLAG | NOT_READY_FLAG)
    run.write(STATUS, 0xF)

    # mode and freeze written while the equalizer idles between symbols
    run.write(CTRL, ENABLE | PRECODE | FFE_FREEZE)
    stream(run, transmitter, 30)
    run.drain()
    run.write(CTRL, ENABLE | PRECODE)
    stream(run, transmitter, 30)

    # early samples: 1, 6 and 11 cycles after an accepted one
    for _ in range(4):
        run.sample(*transmitter.symbol(True), gap=12)
        accepted = run.cycle
        for offset in (1, 6, 11):
            run.sample(*transmitter.symbol(True), cycle=accepted + offset, accepted=False)
        run.cycle = accepted
    stream(run, transmitter, 20)
    run.drain()
    run.read(STATUS, expect=RUNNING | EARLY_FLAG)
    run.write(STATUS, 0xF)

    # first cycle after an initialization with the equalizer left enabled
    fall = run.write(CTRL, INIT | ENABLE | PRECODE, advance=False)
    executed = run.exec_cycle(fall)
    first = executed + 200
    last = executed + 273 + 24
    run.window(*transmitter.symbol(True), first, last - first + 1, 3)
    stream(run, transmitter, 30)
    run.drain()
    run.read(SYMBOLS, expect=33)
    run.read(STATUS, expect=RUNNING | EARLY_FLAG | NOT_READY_FLAG)
    run.settle()

    # A flag raised at the edge at which a clear takes effect stays set, and one
    # raised an edge earlier is cleared. The first clear lands at the edge after
    # a sample, which its stamp confirms, and so pins the edge of the second.
    count = 120
    base = run.model.symbol
    index = exact_write(run, 10, STATUS, 0xF)
    first_cycle = run.cycle + 12
    cleared = first_cycle + 12 * (index - 1) - 1
    run.read(STATUS, expect=RUNNING, fall=run.next_fall)

    def between_samples(effect):
        offset = effect - 1 - first_cycle
        return offset > 12 * (index + 1) and offset % 12 != 0

    fall = fall_for_effect(run, run.next_fall, between_samples)
    assert fall is not None
    kept = run.effect_cycle(fall) - 1
    before = (kept - first_cycle) // 12 + 1
    assert before < count
    run.write(STATUS, 0xF, fall=fall, advance=False, lane_from=base + before + 1,
              slicer_from=base + before)

    def early_at(cycle):
        return lambda run: run.sample(*transmitter.symbol(True), cycle=cycle, accepted=False)

    stream(run, transmitter, count, actions={index - 1: early_at(cleared), before: early_at(kept)})
    run.drain()
    run.read(STATUS, expect=RUNNING | EARLY_FLAG)
    run.read(SYMBOLS, expect=33 + count)
    run.finish()
    return run


def resets():
    run = Run("resets")
    setup(run, ENABLE | PRECODE, export=8)
    transmitter = Transmitter(71)
    stream(run, transmitter, 100)

    def core_reset_in_traffic(access, value, later=0, **check):
        last = run.cycle
        fall_time = clk_edge(last + 20) + 7
        rise_cycle = last + 60
        rise_time = clk_edge(rise_cycle) + 7
        edge = first_ring_after(rise_time) + later
        if not check:
            check = dict(check=CHECK_EITHER, status=ANSWERED | REFUSED, status_mask=0xF0,
                         data_mask=0)
        run.frame(access, value, fall=edge - 40, **check)
        # samples go on through the reset and the initialization, and are dropped
        for index in range(1, 22):
            sample_cycle = last + 12 * (index + 1)
            run.stim.append([S_SAMPLE, sample_cycle, 0x12345, 0x54321, 0])
        run.core_reset(fall_time, rise_cycle)
        run.cycle = last + 12 * 22
        run.settle()
        run.read(ffe_address("hh", 5), expect=0x40000000)
        run.write(STEP, 0x050A)
        run.write(EXPORT, 8)
        run.write(CTRL, ENABLE | PRECODE)
        run.settle()

    core_reset_in_traffic(0x80 | ffe_address("hh", 5), 0x12345678)
    stream(run, transmitter, 60)
    core_reset_in_traffic(ffe_address("hh", 5), 0)
    stream(run, transmitter, 60)
    # from the fourth edge after the release the core answers, here during its initialization
    core_reset_in_traffic(STATUS, 0, later=4, check=1, status=ANSWERED, expect=0x100)
    stream(run, transmitter, 30)
    core_reset_in_traffic(0x80 | ffe_address("vv", 5), 0x1234, later=5, check=1,
                          status=ANSWERED | REFUSED)
    run.read(STATUS, expect=REFUSED_FLAG, mask=REFUSED_FLAG)
    stream(run, transmitter, 30)
    run.drain()
    run.read(STATUS, expect=RUNNING, mask=~REFUSED_FLAG & 0xFFFFFFFF)

    # core reset inside the handshake of a read, early and late
    for delay in (2, 6):
        fall = run.frame(ID, check=CHECK_EITHER, status=ANSWERED, expect=ID_VALUE)
        executed_time = ring_edge(fall + 40)
        reset_cycle = first_clk_after(executed_time) + delay
        run.core_reset(clk_edge(reset_cycle) - 5, reset_cycle + 30)
        run.cycle = reset_cycle + 30
        run.settle()
        run.read(ID, expect=ID_VALUE)
        run.read(STATUS, expect=0)
    run.write(STEP, 0x050A)
    run.write(CTRL, ENABLE | PRECODE)
    run.settle()

    # ring reset alone in traffic, then an access in its first cycle
    state = {}

    def ring_reset_alone(run):
        # this frame brings back the last answer before the reset clears the node
        run.frame(ID)
        edge = max(first_ring_after(clk_edge(run.cycle)) + 2, run.next_fall)
        run.ring_reset(ring_edge(edge) + 20, ring_edge(edge + 3) + 20)
        run.read(ID, expect=ID_VALUE, fall=edge + 7)
        run.read(ID, expect=ID_VALUE)

    def ring_reset_in_read(run):
        for late in (10, 60):
            fall = run.frame(SYMBOLS)
            executed_time = ring_edge(fall + 40)
            run.ring_reset(executed_time + late, executed_time + late + 2 * 200)
            run.read(ID, expect=ID_VALUE, fall=fall + 40 + 6, gap=6)

    stream(run, transmitter, 300, actions={20: ring_reset_alone, 100: ring_reset_in_read})
    run.drain()

    # ring reset inside the handshake of a write, with the equalizer stopped
    run.write(CTRL, PRECODE)
    for late in (10, 60):
        before = run.regs[EXPORT]
        fall = run.write(EXPORT, 0xA5, effect=False, check=False)
        executed_time = ring_edge(fall + 40)
        run.ring_reset(executed_time + late, executed_time + late + 2 * 200)
        run.frame(EXPORT, fall=fall + 40 + 6, gap=6, check=CHECK_ONE_OF, status=ANSWERED,
                  expect=before, data_mask=0xA5)
        run.write(EXPORT, 8)
    run.read(EXPORT, expect=8)
    run.write(CTRL, ENABLE | PRECODE)
    run.settle()
    stream(run, transmitter, 50)
    run.drain()

    # test mode: both resets straight from the pins
    run.cycle += 20
    run.test_mode(1)
    run.cycle += 10
    first = run.frame(ID, check=CHECK_EITHER, status=ANSWERED, expect=ID_VALUE)
    executed = run.exec_cycle(first)
    run.core_reset(clk_edge(executed - 30) + 7, executed + 40)
    second = run.frame(ID, fall=first + 50)
    run.ring_reset(ring_edge(second + 40) + 20, ring_edge(second + 42) + 20)
    run.read(ID, expect=ID_VALUE, fall=second + 44, gap=4)

    # With the synchronizer bypassed the core leaves reset at the first edge
    # after rst_n rises, and initialization is over 256 edges later. A status
    # read taken one edge after that finds it over, which a synchronized
    # release, two edges later, would not.
    fall = run.next_fall + 12
    effect = run.effect_cycle(fall)
    release = effect - 1 - INIT_CYCLES
    run.core_reset(clk_edge(release - 60) + 7, release - 1)
    run.read(STATUS, expect=0, fall=fall)
    run.cycle = max(run.cycle, effect + 5)
    run.test_mode(0)
    run.settle()
    run.read(CTRL, expect=0)
    run.write(STEP, 0x0509)
    run.write(CTRL, ENABLE | PRECODE)
    run.settle()

    # the step change confirms the edge at which writes take effect
    exact_write(run, 5, STEP, 0x050A)
    stream(run, transmitter, 60)
    run.drain()
    run.read(SYMBOLS, expect=60)

    core_pulses(run)
    interrupted_frames(run, transmitter)
    run.finish()
    return run


def core_pulses(run):
    """Core resets inside the handshake of a register read and of a tap read.

    The short pulses lie between two ring_clk edges, so the node can learn of
    them only from the core side's state. Each is placed after the execute
    edge: before the core takes the command, after it takes it, or after it
    hands the answer back but before the acknowledge reaches the node. Every
    one must end with the error value and leave the next access working.
    """
    tap = ffe_address("hh", 5)
    cases = ((ID, "requested", 20), (ID, "taken", 20), (ID, "answered", 20),
             (ID, "answered", 300), (tap, "requested", 20), (tap, "taken", 20),
             (tap, "taken", 300))
    for address, where, length in cases:
        fall = run.frame_after_cycle(run.cycle)
        while True:
            executed = ring_edge(fall + SHIFTS)
            taken = run.exec_cycle(fall) + WRITE_EFFECT - 1
            start = {"requested": executed + 8,
                     "taken": clk_edge(taken) + 5,
                     "answered": clk_edge(taken + 1) + 5}[where]
            # a 20 ns pulse must end 2 ns before the next ring_clk edge
            if start + 4 * 20 <= executed + RING - 8:
                break
            fall += 1
        run.frame(address, fall=fall, check=CHECK_MASKED, status=ANSWERED | IN_RESET,
                  expect=ERROR_VALUE)
        run.core_reset(start, rise_time=start + 4 * length)
        run.read(ID, expect=ID_VALUE)
        run.settle()
        run.read(tap, expect=0x40000000)
        run.read(STATUS, expect=0)


# Data of the interrupted writes: bits 31 to 24 are a write of CTRL, and bit 0
# lands on init when that write is read a byte late.
STRAY_DATA = 0x80000101


def interrupted_frames(run, transmitter):
    """Ring resets of three cycles inside a write frame, released before it ends.

    The frame before each one reads ID, whose answer (bit 39 set) is in the
    segment when the write frame starts. Executed as a command it would write
    CTRL with init and enable, and the write itself would set CTRL or EXPORT,
    so a node that executed old or displaced bits changes a register that the
    reads afterwards check. The answer of the ID read is checked up to the
    reset, and the next frame must carry out all zeros.
    """
    preload(run)
    run.write(STEP, 0x050A)
    run.write(EXPORT, 8)
    run.write(CTRL, ENABLE | PRECODE)
    run.settle()
    stream(run, transmitter, 40)
    run.drain()
    run.write(CTRL, PRECODE)

    def interrupted(address, shifted):
        kept = ((1 << shifted) - 1) << (40 - shifted)
        run.frame(ID, check=CHECK_MASKED, status=ANSWERED, expect=ID_VALUE,
                  status_mask=kept >> 32, data_mask=kept & 0xFFFFFFFF)
        fall = run.frame(0x80 | address, STRAY_DATA, check=CHECK_MASKED, status=0, expect=0)
        # asserted 5 ns after the rising edge that shifts the given bit
        run.ring_reset(ring_edge(fall + shifted - 1) + 20, ring_edge(fall + shifted + 2) + 20)
        run.read(ID, expect=ID_VALUE)

    # equalizer stopped: early, middle and late in the frame
    unchanged = ((CTRL, PRECODE), (STEP, 0x050A), (EXPORT, 8), (STATUS, 0), (SYMBOLS, 40))
    for address, shifted in ((CTRL, 3), (EXPORT, 20), (CTRL, 34), (EXPORT, 37)):
        interrupted(address, shifted)
        for register, value in unchanged:
            run.read(register, expect=value)

    # in traffic, which must go on undisturbed
    run.write(CTRL, ENABLE | PRECODE)
    run.settle()
    stream(run, transmitter, 120, actions={10: lambda run: interrupted(CTRL, 12)})
    run.drain()
    for register, value in ((CTRL, ENABLE | PRECODE), (EXPORT, 8), (STATUS, RUNNING),
                            (SYMBOLS, 160)):
        run.read(register, expect=value)


def ring():
    run = Run("ring")
    start(run)
    fall = run.next_fall

    def at_min_gap():
        return run.next_fall

    # defaults
    for address, value in ((ID, ID_VALUE), (CTRL, 0), (STEP, 0x0A0A), (EXPORT, 0), (STATUS, 0),
                           (SYMBOLS, 0), (BANKS, 0), (MONITOR, 0x000C), (0x0A, 0), (0x0E, 0),
                           (ffe_address("hh", 5), 0x40000000), (ffe_address("vv", 5), 0x40000000),
                           (ffe_address("hv", 5), 0), (0x10, 0), (0x45, 0x40000000),
                           (0x69, 0x40000000), (0x4B, 0), (0x70, 0), (0x7F, 0)):
        run.read(address, expect=value, fall=at_min_gap())

    # register writes, stored values and reserved bits
    for address, value, stored in ((CTRL, 0xFFFFFEFE, 0x1E), (CTRL, 0, 0),
                                   (STEP, 0xFFFFFFFF, 0x0F0F), (STEP, 0x0302, 0x0404),
                                   (STEP, 0x0B07, 0x0B07), (STEP, 0x050A, 0x050A),
                                   (EXPORT, 0xFFFFFFFF, 0xFFFF), (EXPORT, 0, 0),
                                   (STATUS, 0xFFFFFFFF, 0), (SYMBOLS, 0x1234, 0),
                                   (BANKS, 0xF, 0), (ID, 0, ID_VALUE), (0x07, 0xFFFFFFFF, 0),
                                   (0x0D, 0xFFFFFFFF, 0)):
        run.write(address, value, fall=at_min_gap(), advance=False)
        run.read(address, expect=stored, fall=at_min_gap())

    # tap writes and reads while disabled: FFE in use, shadow and feedback
    words = {
        ffe_address("hh", 5): MAIN_TAP_WORD,
        ffe_address("vv", 5): MAIN_TAP_WORD,
        ffe_address("hh", 0): 0x00100FF0,
        ffe_address("hv", 11): 0xFFE00020,
        ffe_address("vh", 3): 0x0030FFD0,
        ffe_address("vv", 7): 0xFFF0FFF0,
        0x40: 0x7FFF8000,
        0x6F: 0x12345678,
        0x70: 0x01000080,
        0x77: 0xFF00FF80,
        0x7F: 0x00400040,
    }
    for address, value in words.items():
        run.write(address, value, fall=at_min_gap(), advance=False)
        run.read(address, expect=value, fall=at_min_gap())

    # back-to-back frames: the second is early, not executed, and flagged
    lost = dict(check=1, status=0, status_mask=ANSWERED, data_mask=0)
    flagged = dict(check=1, status=ANSWERED | REFUSED | EARLY, expect=0)
    run.frame(0x80 | EXPORT, 0x10, fall=at_min_gap(), **lost)
    run.frame(0x80 | EXPORT, 0x77, fall=run.last_fall + 41, gap=1, **flagged)
    run.read(EXPORT, expect=0x10, fall=at_min_gap())
    run.frame(ID, fall=at_min_gap(), **lost)
    run.frame(ID, fall=run.last_fall + 41, gap=1, **flagged)
    run.regs[EXPORT] = 0x10

    # a register answer is back in time for a frame 4 edges after execution, not 3
    run.read(ID, expect=ID_VALUE, fall=at_min_gap())
    run.read(STEP, expect=0x050A, fall=run.last_fall + 44, gap=4)
    run.frame(ID, fall=at_min_gap(), **lost)
    run.frame(ID, fall=run.last_fall + 43, gap=3, **flagged)
    run.write(EXPORT, 16, fall=at_min_gap())
    run.read(EXPORT, expect=16)

    # traffic: tap writes and shadow reads are refused, taps in use are readable
    run.write(CTRL, ENABLE | PRECODE)
    run.settle()
    transmitter = Transmitter(81)
    state = {}

    def accesses(run):
        run.frame(0x80 | ffe_address("hh", 2), 0x11111111, check=1, status=ANSWERED | REFUSED)
        run.frame(0x80 | 0x72, 0x22222222, check=1, status=ANSWERED | REFUSED)
        run.frame(0x45, check=1, status=ANSWERED | REFUSED, data_mask=0)
        run.read(STATUS, expect=RUNNING | REFUSED_FLAG)
        run.write(STATUS, REFUSED_FLAG, advance=False, check=False)
        state["planned"] = tap_reads(run, run.next_fall, [ffe_address("hh", 5),
                                                          ffe_address("vh", 3), 0x70, 0x77,
                                                          0x7B])
        run.read(STATUS, expect=RUNNING)

    stream(run, transmitter, 400, record_taps=True, actions={60: accesses})
    run.drain()
    run.write(CTRL, PRECODE)
    for address in (ffe_address("hh", 5), ffe_address("hh", 2), ffe_address("vh", 3), 0x70, 0x7F):
        run.read(address, expect=run.model.read_tap(address))
    run.read(BANKS, expect=run.model.bank_word())
    run.read(SYMBOLS, expect=400)

    # shadow taps: the waiting pass had written its whole update before the disable
    for address in range(0x40, 0x70):
        run.read(address, expect=run.model.read_tap(address))

    # every feedback tap written and read back after traffic, then traffic again
    rng = random.Random(83)
    for address in range(0x70, 0x80):
        run.write(address, rng.choice((0x00400040, 0xFFC00040, 0x0100FF00, 0xFF80FF80)) ^
                  (address << 20))
    for address in range(0x70, 0x80):
        run.read(address, expect=run.model.read_tap(address))
    run.write(CTRL, ENABLE | PRECODE)
    run.settle()

    # a disable inside a pass: a step change pins the edge at which writes take
    # effect, and the disable then lands 3 to 10 edges after the pass start
    count = 100
    exact_write(run, 20, STEP, 0x060A)
    pass_start = run.cycle + 12 * count + 1
    fall = fall_for_effect(run, run.next_fall, lambda effect: 3 <= effect - pass_start <= 10)
    assert fall is not None
    stream(run, transmitter, count)
    taps_read = run.effect_cycle(fall) - pass_start
    lane = run.lane_settings()
    other = copy.deepcopy(run.model)
    other.abandon(lane, taps_read)
    run.write(CTRL, PRECODE, fall=fall, written=taps_read - 1)
    run.settle()

    # the tap read at the edge of the disable may or may not be written
    for address in range(0x40, 0x70):
        read_either(run, address, run.model.read_tap(address), other.read_tap(address))
    run.read(BANKS, expect=run.model.bank_word())
    run.read(SYMBOLS, expect=count + 400)

    # a frozen run-up and frozen traffic leave the abandoned words alone
    run.write(CTRL, ENABLE | PRECODE | FFE_FREEZE)
    run.settle()
    stream(run, transmitter, 20)
    run.drain()
    run.write(CTRL, PRECODE)
    for address in range(0x40, 0x70):
        read_either(run, address, run.model.read_tap(address), other.read_tap(address))
    run.read(BANKS, expect=run.model.bank_word())
    run.finish()
    fill_tap_tables(run, state["planned"])
    return run


def export():
    run = Run("export")
    setup(run, ENABLE | PRECODE, export=4)
    transmitter = Transmitter(91)
    first_cycle = run.cycle + 12
    low_from, low_to = 500, 600

    def random_ready(run):
        run.ready(2, seed=0x5EED)

    def low_ready(run):
        run.ready(0)

    def high_ready(run):
        run.ready(1)

    stream(run, transmitter, 900, changes=[(200, EXPORT, 16), (640, EXPORT, 2), (700, EXPORT, 5),
                                           (760, EXPORT, 1), (800, EXPORT, 3)],
           actions={220: random_ready, 400: high_ready, low_from: low_ready, low_to: high_ready})

    # hold the last word of one frame, and then its header, until the next snapshot
    snapshots = [entry for entry in run.frames if entry[1] >= 850]
    for entry, held_word in zip((snapshots[0], snapshots[3]), (16, 0)):
        taken = run.accepted_cycles[entry[4]] + SNAPSHOT_DELAY
        run.ready(0, cycle=taken + 1 + held_word)
        run.ready(1, cycle=taken + 40)
    run.drain()
    run.read(STATUS, expect=RUNNING | SKIP_FLAG)
    run.finish()
    return run


def extremes():
    run = Run("extremes")
    start(run)
    rng = random.Random(101)
    full = (-512, -511, 511, 510, -256, 255)

    def full_scale():
        return tuple(rng.choice(full) for _ in range(2)), tuple(rng.choice(full) for _ in range(2))

    def any_level():
        return (tuple(rng.randrange(-512, 512) for _ in range(2)),
                tuple(rng.randrange(-512, 512) for _ in range(2)))

    def load(words):
        for address, value in words.items():
            run.write(address, value)

    # large taps everywhere, precoding, slowest steps: modulo counts saturate
    big = {}
    for name in ("hh", "hv", "vh", "vv"):
        for k in range(12):
            big[ffe_address(name, k)] = rng.choice((0x7FFF, 0x8000, 0x7FF8, 0x8008)) << 16 | \
                rng.choice((0x7FFF, 0x8000, 0x7FF7))
    load(big)
    run.write(STEP, 0x040F)
    run.write(EXPORT, 4)
    run.write(CTRL, ENABLE | PRECODE)
    run.settle()
    for index in range(160):
        run.sample(*(full_scale() if index % 2 else any_level()), gap=12)
    run.drain()

    # exact slicer edges with frozen unit taps
    run.write(CTRL, PRECODE)
    run.read(BANKS, expect=run.model.bank_word())
    unit = {ffe_address(name, k): 0 for name in ("hh", "hv", "vh", "vv") for k in range(12)}
    unit[ffe_address("hh", 5)] = 0x40000000
    unit[ffe_address("vv", 5)] = 0x40000000
    unit[ffe_address("hv", 5)] = 0x00400040
    unit[ffe_address("vh", 5)] = 0x00400040
    load(unit)
    run.write(CTRL, ENABLE | PRECODE | FFE_FREEZE | FB_FREEZE)
    run.settle()
    edges = [(511, 224), (-512, 0), (511, 256), (511, 255), (-512, -1), (-512, -256), (0, 0),
             (-1, 0), (1, -1), (63, 32), (64, -32), (-64, 31), (255, 0), (256, 0), (-256, 0),
             (-257, 1), (383, 100), (384, -100), (447, 20), (448, -20)]
    for h_i, v_i in edges:
        for h_q, v_q in edges[:6]:
            run.sample((h_i, h_q), (v_i, v_q), gap=12)
    for _ in range(5):
        run.sample((0, 0), (0, 0), gap=12)
    run.drain()

    # training from large taps with the fastest steps: errors, taps and feedback saturate
    run.write(CTRL, 0)
    run.read(BANKS, expect=run.model.bank_word())
    load(big)
    load({0x70 + j: rng.choice((0x7F007F00, 0x80FF80FF, 0x7FF08010)) for j in range(16)})
    run.write(STEP, 0x0404)
    run.write(CTRL, ENABLE)
    run.settle()
    for _ in range(200):
        run.sample(*full_scale(), gap=12)
    run.drain()
    run.read(STEP, expect=0x0404)
    run.write(CTRL, 0)
    run.read(BANKS, expect=run.model.bank_word())
    for address in (0x70, 0x75, 0x7A, 0x7F, ffe_address("hv", 0), ffe_address("vv", 11)):
        run.read(address, expect=run.model.read_tap(address))
    run.finish()
    check_extremes(run)
    return run


def check_extremes(run):
    """The extremes run must reach every saturation and modulo edge."""
    seen = set()
    for result in run.results:
        for p in ("h", "v"):
            for c in range(2):
                soft, error, count, r = (result.soft[p][c], result.error[p][c],
                                         result.count[p][c], result.r[p][c])
                seen.add(("soft", soft)) if soft in (2047, -2048) else None
                seen.add(("error", error)) if error in (31, -32) else None
                seen.add(("count", count))
                seen.add(("r", r)) if r in (-(1 << 19), (1 << 19) - 1) else None
    wanted = {("soft", 2047), ("soft", -2048), ("error", 31), ("error", -32),
              ("r", -(1 << 19)), ("r", (1 << 19) - 1)}
    wanted |= {("count", count) for count in range(-4, 4)}
    for kind in ("ffe", "feedback", "filter"):
        if not run.saturated[kind]:
            seen.discard(None)
            wanted.add(("saturated", kind))
    missing = wanted - seen
    if missing:
        raise SystemExit("extremes run misses %s" % sorted(missing))


def monitor():
    run = Run("monitor")
    window = 1 << SHORT_WINDOW
    start(run)
    preload(run)
    run.write(STEP, 0x0509)

    # defaults, then k as stored: 8 at least, with the count read only
    for address in MONITOR_REGISTERS:
        run.read_monitor(address)
    for value in (0x3, 0xFFFFFFFF, 0xAB78):
        run.write(MONITOR, value)
        run.read_monitor(MONITOR)
    run.write(CTRL, ENABLE | PRECODE)
    run.settle()
    transmitter = Transmitter(111)
    state = {}

    def ahead(symbol):
        return symbol - run.model.symbol

    def restart(k):
        def action(run):
            state["start"] = monitor_write(run, k)
            monitor_reads(run, (MONITOR, ERROR_H))
        return action

    # a window ends, then MONITOR is written in the middle of the next one
    stream(run, transmitter, 450, actions={window + 3: monitor_reads, 320: restart(0x9)})

    # a read as the window of 512 symbols ends may find it ended or not
    end = state["start"] + 2 * window - 1
    stream(run, transmitter, ahead(end - 40))
    run.read_monitor(MONITOR, fall=frame_at(run, end, (1, 2), take_edge(run)), edge=True)
    stream(run, transmitter, ahead(end + 60),
           actions={ahead(end + 3): lambda run: monitor_reads(run, (ERROR_H, ERROR_V))})

    # Once a stamp has pinned the edge at which writes take effect, MONITOR
    # written two edges after a window's last decision leaves must discard
    # the window and leave the count.
    exact_write(run, 5, STEP, 0x0509)
    end += 2 * window
    stream(run, transmitter, ahead(end - 40))
    fall = frame_at(run, end, EDGE_WRITE[1:], run.effect_cycle)
    stream(run, transmitter, ahead(end + 1))
    run.write(MONITOR, 0x9, fall=fall, advance=False, edge="wins")

    # FFE freeze, feedback freeze and co-polar-only change nothing that is counted
    base = ENABLE | PRECODE
    stream(run, transmitter, 150, changes=[(10, CTRL, base | FFE_FREEZE | FB_FREEZE | COPOLAR)],
           actions={40: restart(0x78)})

    # MONITOR written an edge after a window's last decision leaves: the window
    # ends or is discarded, and the write drops the decision's square on its way
    end = state["start"] + window - 1
    stream(run, transmitter, ahead(end - 40))
    fall = frame_at(run, end, EDGE_WRITE[:1], run.effect_cycle)
    stream(run, transmitter, ahead(end + 1))
    run.write(MONITOR, SHORT_WINDOW, fall=fall, advance=False, edge="either")
    stream(run, transmitter, window + 30, changes=[(40, CTRL, base)],
           actions={3: monitor_reads,
                    window + 3: lambda run: monitor_reads(run, (MONITOR, ERROR_H))})
    reset_in_window(run, MONITOR)

    # training
    preload(run)
    run.write(STEP, 0x0809)
    run.write(MONITOR, SHORT_WINDOW)
    run.write(CTRL, ENABLE)
    run.settle()
    transmitter = Transmitter(113)
    stream(run, transmitter, window + 40, precoding=False, actions={window + 3: monitor_reads})

    # enable cleared two edges after a window's last decision leaves
    end = 2 * window - 1
    stream(run, transmitter, ahead(end - 40), precoding=False)
    fall = frame_at(run, end, EDGE_WRITE[1:], run.effect_cycle)
    stream(run, transmitter, ahead(end + 1), precoding=False)
    # The abandoned pass leaves part of its update in the shadow bank, which the
    # run-up after the next enable writes over.
    taps_read = run.effect_cycle(fall) - run.pass_start
    run.write(CTRL, 0, fall=fall, edge="either", written=taps_read - 1)
    monitor_reads(run)

    # a disable in traffic: the decision still under way is not counted
    run.write(CTRL, ENABLE)
    run.settle()
    first = run.model.symbol
    stream(run, transmitter, window + 40, precoding=False, actions={window + 3: monitor_reads})
    last = first + window + 150
    stream(run, transmitter, ahead(last - 40), precoding=False)
    fall = frame_at(run, last, (-7, -6, -5), run.effect_cycle)
    stream(run, transmitter, ahead(last + 1), precoding=False)
    run.write(CTRL, 0, fall=fall, written=run.effect_cycle(fall) - run.pass_start - 1)
    run.write(CTRL, ENABLE)
    run.settle()
    stream(run, transmitter, window + 40, precoding=False, actions={window + 3: monitor_reads})

    # an initialization in traffic with enable left set drops it as well
    last = run.model.symbol + 90
    stream(run, transmitter, ahead(last - 40), precoding=False)
    fall = frame_at(run, last, (-7, -6, -5), run.effect_cycle)
    stream(run, transmitter, ahead(last + 1), precoding=False)
    run.write(CTRL, INIT | ENABLE, fall=fall)
    run.settle()
    run.read_monitor(MONITOR)
    stream(run, transmitter, window + 40, precoding=False, actions={window + 3: monitor_reads})
    reset_in_window(run, ERROR_H)

    # initialization started an edge after a window's last decision leaves
    preload(run)
    run.write(STEP, 0x0509)
    run.write(MONITOR, SHORT_WINDOW)
    run.write(CTRL, base)
    run.settle()
    transmitter = Transmitter(115)
    end = window - 1
    stream(run, transmitter, ahead(end - 40))
    fall = frame_at(run, end, EDGE_WRITE[:1], run.effect_cycle)
    stream(run, transmitter, ahead(end + 1))
    run.write(CTRL, INIT | base, fall=fall, edge="either")
    run.settle()
    monitor_reads(run)

    # A ring reset in the middle of a window leaves the monitor alone, and so
    # does a refused tap write whose address ends in the same four bits as
    # MONITOR.
    def ring_reset(run):
        run.frame(ID)
        edge = max(first_ring_after(clk_edge(run.cycle)) + 2, run.next_fall)
        run.ring_reset(ring_edge(edge) + 20, ring_edge(edge + 3) + 20)
        run.read(ID, expect=ID_VALUE, fall=edge + 7)

    def refused(run):
        run.frame(0x80 | 0x56, 0xD, check=CHECK_MASKED, status=ANSWERED | REFUSED)
        run.read_monitor(MONITOR, fall=midway(run, take_edge(run)))
        run.read(STATUS, expect=REFUSED_FLAG, mask=REFUSED_FLAG)
        run.write(STATUS, REFUSED_FLAG, advance=False, check=False)

    stream(run, transmitter, window + 40,
           actions={60: ring_reset, 140: refused, window + 3: monitor_reads})
    reset_in_window(run, ERROR_V)

    # The first window after the reset has the default 4,096 symbols, and the
    # taps and samples of the next one make every error -32, so that its sums
    # reach 2**26. Both lanes are frozen to keep the errors fixed.
    rng = random.Random(117)
    frozen = FFE_FREEZE | FB_FREEZE
    preload(run)
    run.write(CTRL, base | frozen)
    run.settle()
    steady_stream(run, rng, 4096 + 100, actions={4096 + 3: monitor_reads})
    run.drain()
    run.write(CTRL, 0)
    for name in ("hh", "vv"):
        run.write(ffe_address(name, 5), 0x7FFF0000)
    run.write(CTRL, ENABLE | frozen)
    run.settle()
    full = ((511, 511), (511, 511))
    steady_stream(run, rng, 20, sample=full)
    steady_stream(run, rng, 1 << 15, sample=full,
                  actions={0: lambda run: state.update(start=monitor_write(run, 0xF))})
    end = state["start"] + (1 << 15) - 1
    steady_stream(run, rng, ahead(end + 100), sample=full,
                  actions={ahead(end + 3): monitor_reads})

    # the window count wraps: two windows so far, then 254 of 256 symbols
    steady_stream(run, rng, 20, actions={0: lambda run: state.update(
        start=monitor_write(run, SHORT_WINDOW))})
    wrapped = state["start"] + 254 * window - 1
    steady_stream(run, rng, ahead(wrapped + 100),
                  actions={ahead(wrapped - window + 3):
                               lambda run: monitor_reads(run, (MONITOR, ERROR_H)),
                           ahead(wrapped + 3): lambda run: monitor_reads(run, (MONITOR, ERROR_V))})
    run.drain()
    run.read(STATUS, expect=RUNNING | EARLY_FLAG)
    run.finish()
    return run


def steady_stream(run, rng, count, actions=None, sample=None):
    """Back-to-back symbols in steady pieces, each of one random sample.

    An action runs before the symbol of its index, as in stream().
    """
    actions = actions or {}
    done = 0
    while done < count:
        if done in actions:
            actions[done](run)
        following = min([index for index in actions if index > done] + [count])
        piece = min(rng.randrange(8, 97), following - done)
        if sample is None:
            pair = tuple(tuple(rng.randrange(-512, 512) for _ in range(2)) for _ in range(2))
        else:
            pair = sample
        run.steady(*pair, piece)
        done += piece


def reset_in_window(run, first_read):
    """Core reset in the middle of a window, after the traffic.

    The first read executes at the fourth ring edge after rst_n rises, the
    first at which the core answers, and the other two registers follow.
    """
    rise_cycle = run.cycle + 60
    while True:
        edge = first_ring_after(clk_edge(rise_cycle) + 7) + 3
        if edge - SHIFTS >= run.next_fall:
            break
        rise_cycle += 1
    run.read_monitor(first_read, fall=edge - SHIFTS)
    run.core_reset(clk_edge(rise_cycle - 40) + 7, rise_cycle)
    run.settle()
    for address in MONITOR_REGISTERS:
        if address != first_read:
            run.read_monitor(address)


# The feedback run: one post-cursor of 0.08 on each polarization, the FFE frozen
# at a flat response, and the monitor read over a window of 1,024 symbols with
# the feedback frozen and again after it has adapted.
ECHO = 0.08
ECHO_WORD = round(ECHO * (1 << 14))
FEEDBACK_WINDOW = 10
FROZEN_SYMBOLS = 2600
ADAPT_SYMBOLS = 4000
# The adapted error must fall below this fraction of the frozen one, and tap 1
# of HH and VV must come within this share of the post-cursor.
ERROR_FRACTION = 0.1
TAP_TOLERANCE = 0.1
# A frame every 16 symbols, and the far end precodes sample n with the last
# frame that has left the exporter when the sample is driven: the snapshot of
# symbol n - 4 or earlier, whose last word moves 39 cycles after its sample.
EXPORT_INTERVAL = 16
FAR_END_LAG = 4


def frame_taps(words):
    """Feedback taps of a frame's words 1 to 16, as fractions."""
    return {name: [tuple(part / (1 << 14) for part in word_tap(words[4 * index + j]))
                   for j in range(4)]
            for index, name in enumerate(SUBFILTERS)}


def feedback():
    run = Run("feedback")
    reads = {}

    def error_reads(phase):
        first = len(run.ring)
        monitor_reads(run)
        reads[phase] = [op for op in range(first, len(run.ring)) if run.ring[op][2] in (ERROR_H, ERROR_V)]

    def phase(name, link, ctrl, precoding):
        for index in range(FROZEN_SYMBOLS + ADAPT_SYMBOLS):
            if index == FROZEN_SYMBOLS:
                run.drain()
                error_reads(name + " frozen")
                run.write(CTRL, ctrl)
            taps = None
            if precoding:
                sent = [entry for entry in run.frames
                        if entry[2] == run.segment and entry[1] <= run.model.symbol - FAR_END_LAG]
                taps = frame_taps(sent[-1][3]) if sent else frame_taps([0] * 16)
                used.extend(sent[-1:])
            run.sample(*link.symbol(taps))
        run.drain()
        error_reads(name + " adapted")
        run.write(CTRL, ctrl & ~ENABLE)
        run.settle()
        for index, subfilter in enumerate(SUBFILTERS):
            for j in range(4):
                run.read(0x70 + 4 * index + j, expect=tap_word(run.model.f[subfilter][j]))
        return {subfilter: run.model.f[subfilter][0] for subfilter in ("hh", "vv")}

    # training: the FFE at its identity after initialization, levels (2m+1)/16
    # for m from -4 to 3
    used = []
    setup(run, ENABLE | FFE_FREEZE | FB_FREEZE, step=0x0404, taps=False, monitor=FEEDBACK_WINDOW)
    tap_one = {"training": phase("training", EchoLink(71, 8), ENABLE | FFE_FREEZE, False)}

    # precoding, after a new initialization: the same levels, and the far end
    # precodes with the taps that the exporter sends
    run.write(CTRL, INIT | FFE_FREEZE)
    run.settle()
    run.write(EXPORT, EXPORT_INTERVAL)
    run.write(CTRL, ENABLE | PRECODE | FFE_FREEZE | FB_FREEZE)
    run.settle()
    tap_one["precoding"] = phase("precoding", EchoLink(73, 8), ENABLE | PRECODE | FFE_FREEZE, True)
    run.finish()

    if any(entry[0] & 3 for entry in used):
        raise SystemExit("feedback: the far end used a frame that was skipped or never sent")
    for mode in ("training", "precoding"):
        frozen = [run.ring[op][5] & ((1 << 27) - 1) for op in reads[mode + " frozen"]]
        adapted = [run.ring[op][5] & ((1 << 27) - 1) for op in reads[mode + " adapted"]]
        print("feedback: %s, mean squared error H and V (LSB^2): frozen %.2f %.2f, adapted %.2f %.2f; "
              "tap 1 of HH %s, of VV %s (post-cursor %d)"
              % ((mode,) + tuple(value / (1 << FEEDBACK_WINDOW) for value in frozen + adapted)
                 + (tap_one[mode]["hh"], tap_one[mode]["vv"], ECHO_WORD)))
        for pol, before, after in zip("HV", frozen, adapted):
            if not after < ERROR_FRACTION * before:
                raise SystemExit("feedback: %s error of %s does not fall below %g of %d: %d"
                                 % (mode, pol, ERROR_FRACTION, before, after))
        for subfilter, tap in tap_one[mode].items():
            if abs(tap[0] - ECHO_WORD) > TAP_TOLERANCE * ECHO_WORD or abs(tap[1]) > TAP_TOLERANCE * ECHO_WORD:
                raise SystemExit("feedback: %s tap 1 of %s is %s, not near (%d, 0)"
                                 % (mode, subfilter.upper(), tap, ECHO_WORD))
    return run


RUNS = {
    "workload": workload,
    "idle": idle,
    "copolar": copolar,
    "training": training,
    "settings": settings,
    "startup": startup,
    "resets": resets,
    "ring": ring,
    "export": export,
    "extremes": extremes,
    "monitor": monitor,
    "feedback": feedback,
}


def rtl_lanes():
    """LMS_LANES as the top level sets it, so that the vectors follow the RTL."""
    top = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "xpic.sv")
    match = re.search(r"parameter\s+int\s+LMS_LANES\s*=\s*(\d+)", open(top).read())
    if not match:
        raise SystemExit("LMS_LANES not found in " + top)
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=ROOT)
    parser.add_argument("--lanes", type=int, choices=(2, 4),
                        help="LMS_LANES of the design (default: the RTL's)")
    args = parser.parse_args()
    Run.default_lanes = args.lanes or rtl_lanes()
    for name in args.runs or RUNS:
        run = RUNS[name]()
        run.write_files(args.out)
        print("%-10s %5d decisions %4d frames %4d ring commands" %
              (name, len(run.decisions), len(run.frames), len(run.ring) - 1))


if __name__ == "__main__":
    main()
