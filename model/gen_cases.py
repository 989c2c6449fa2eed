#!/usr/bin/env python3
"""Write the testbench runs into tests/cases/, one folder each."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cases import (ANSWERED, BANKS, CHECK_TAPS, COPOLAR, CTRL, ENABLE, EXPORT,
                   FB_FREEZE, FFE_FREEZE, ID, ID_VALUE, INIT, PRECODE, STATUS,
                   STEP, SYMBOLS, Run, ffe_address)
from stimulus import DELAY, MAIN_TAP_WORD, Transmitter
from timeline import ring_edge

ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

RUNNING = 0x200
CYCLES_PER_SYMBOL = 1


def start(run):
    """Both resets from time zero, then the core's own initialization."""
    run.core_reset(0, 10)
    run.ring_reset(0, ring_edge(2) + 20)
    run.next_fall = 5


def preload(run):
    run.write(ffe_address("hh", 5), MAIN_TAP_WORD)
    run.write(ffe_address("vv", 5), MAIN_TAP_WORD)


def check_converged(run, transmitter, first, last, allowed=0):
    """The model's decisions must equal the symbols sent, once trained."""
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
        following = planned[number + 1][2] if number + 1 < len(planned) else run.ring[op + 1][1]
        answer_by = run.exec_cycle(following - 41)
        low = sum(1 for c in run.accepted_cycles if c is not None and c < executed) - 4
        high = sum(1 for c in run.accepted_cycles if c is not None and c < answer_by) + 4
        symbols = [m for m in range(low, high + 1) if m in trace]
        offset = len(run.taps)
        run.taps.append(len(symbols))
        run.taps.append(symbols[0])
        for m in symbols:
            run.taps.append(trace[m][address - 0x10])
        run.ring[op][5] = offset


def workload():
    run = Run("workload")
    run.flags |= CYCLES_PER_SYMBOL
    start(run)
    preload(run)
    run.write(STEP, 0x050A)
    run.write(EXPORT, 64)
    run.write(CTRL, ENABLE | PRECODE)
    run.read(STATUS, expect=RUNNING)
    run.settle()

    transmitter = Transmitter(11)
    run.stream_offset = len(run.decisions)
    total = 1820
    first_read = 400
    planned = None
    for index in range(total):
        sample_h, sample_v = transmitter.symbol(precoding=True)
        run.sample(sample_h, sample_v, gap=12, record_taps=True)
        if index == first_read:
            reads = [0x10 + k for k in range(48)]
            planned = tap_reads(run, run.frame_after_cycle(run.cycle), reads)
    assert run.next_fall < run.fall_at_or_after_cycle(run.cycle), "stream ends before the reads"
    check_converged(run, transmitter, 400, total)
    run.drain()
    run.read(SYMBOLS, expect=total)
    run.read(STATUS, expect=RUNNING)
    run.finish()
    fill_tap_tables(run, planned)
    return run


RUNS = {
    "workload": workload,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=ROOT)
    args = parser.parse_args()
    for name in args.runs or RUNS:
        run = RUNS[name]()
        run.write_files(args.out)
        print("%-10s %5d decisions %4d frames %4d ring commands" %
              (name, len(run.decisions), len(run.frames), len(run.ring) - 1))


if __name__ == "__main__":
    main()
