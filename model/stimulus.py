"""Transmitter and channel that feed the test vectors."""

import math
import random

# 2x2 channel, taps at symbol delays 0 (pre-cursor), 1 (main) and 2 to 3
CHANNEL = {
    "hh": [(0.02, -0.01), (0.97, 0.03), (0.05, 0.02), (-0.02, 0.01)],
    "hv": [(0.0, 0.0), (0.04, -0.02), (0.01, 0.01), (0.0, 0.0)],
    "vh": [(0.0, 0.01), (-0.03, 0.02), (0.0, -0.01), (0.0, 0.0)],
    "vv": [(-0.01, 0.02), (0.96, -0.04), (-0.04, 0.03), (0.02, 0.0)],
}

# Back-off in front of the quantizer, so that neither signal clips at Q1.9.
# The benches preload the main FFE taps with its inverse.
GAIN = 0.8
MAIN_TAP_WORD = 0x50000000

# one symbol of the channel, and the FFE's main tap at index 5
DELAY = 6

NOISE = 0.002


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cdiv(a, b):
    norm = b[0] * b[0] + b[1] * b[1]
    return ((a[0] * b[0] + a[1] * b[1]) / norm, (a[1] * b[0] - a[0] * b[1]) / norm)


def modulo(value):
    return ((value + 1.0) % 2.0) - 1.0


def quantize(value):
    return max(-512, min(511, int(math.floor(value * 512 + 0.5))))


# Tomlinson-Harashima matrix: the post-cursors relative to each main tap
PRECODER = {
    name: [cdiv(CHANNEL[name][1 + j], CHANNEL[name[0] * 2][1]) for j in (1, 2)]
    for name in CHANNEL
}


class Transmitter:
    """Random 256-QAM symbols, optionally precoded, through the channel."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.sent = {"h": [], "v": []}
        self.line = {"h": [], "v": []}

    def symbol(self, precoding):
        levels = {}
        for p in ("h", "v"):
            levels[p] = (2 * self.random.randrange(16) - 15, 2 * self.random.randrange(16) - 15)
            self.sent[p].append(levels[p])
        for p in ("h", "v"):
            value = [levels[p][0] / 16, levels[p][1] / 16]
            if precoding:
                for q in ("h", "v"):
                    for j in (1, 2):
                        if len(self.line[q]) >= j:
                            product = cmul(PRECODER[p + q][j - 1], self.line[q][-j])
                            value[0] -= product[0]
                            value[1] -= product[1]
                value = [modulo(value[0]), modulo(value[1])]
            self.line[p].append(tuple(value))
        samples = {}
        for p in ("h", "v"):
            value = [self.random.gauss(0, NOISE), self.random.gauss(0, NOISE)]
            for q in ("h", "v"):
                history = self.line[q]
                for delay, tap in enumerate(CHANNEL[p + q]):
                    if len(history) > delay:
                        product = cmul(tap, history[-1 - delay])
                        value[0] += GAIN * product[0]
                        value[1] += GAIN * product[1]
            samples[p] = (quantize(value[0]), quantize(value[1]))
        return samples["h"], samples["v"]

    def transmitted(self, index):
        """Levels sent DELAY symbols before the decision of this index."""
        source = index - DELAY
        if source < 0:
            return None
        return self.sent["h"][source], self.sent["v"][source]


class EchoLink:
    """Each polarization through a channel of its own with one post-cursor, no cross-talk.

    The sample is gain * (v(n) + echo * v(n-1)) plus noise, where v is the
    symbol sent: the level itself, or with far-end taps the Tomlinson-Harashima
    precoder's output mod2(a(n) - sum over q and j of f_pq[j] * v_q(n-j)).
    Levels are (2m+1)/16 for the given number of m in I and in Q.
    """

    def __init__(self, seed, levels, gain=1.0, echo=0.08):
        self.random = random.Random(seed)
        self.levels = levels
        self.gain = gain
        self.echo = echo
        self.line = {"h": [], "v": []}

    def symbol(self, taps=None):
        """One sample pair; taps maps each sub-filter to its four feedback taps, or is None."""
        sent = {}
        for p in ("h", "v"):
            value = [(2 * self.random.randrange(self.levels) - self.levels + 1) / 16 for _ in range(2)]
            if taps is not None:
                for q in ("h", "v"):
                    for j, tap in enumerate(taps[p + q], start=1):
                        if len(self.line[q]) >= j:
                            product = cmul(tap, self.line[q][-j])
                            value[0] -= product[0]
                            value[1] -= product[1]
                value = [modulo(value[0]), modulo(value[1])]
            sent[p] = tuple(value)
        samples = {}
        for p in ("h", "v"):
            self.line[p].append(sent[p])
            value = [self.random.gauss(0, NOISE), self.random.gauss(0, NOISE)]
            for c in range(2):
                value[c] += self.gain * sent[p][c]
                if len(self.line[p]) > 1:
                    value[c] += self.gain * self.echo * self.line[p][-2][c]
            samples[p] = (quantize(value[0]), quantize(value[1]))
        return samples["h"], samples["v"]
