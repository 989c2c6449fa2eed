"""Bit-exact symbol-level reference model of the XPIC receiver."""

from dataclasses import dataclass, field

TAPS = 12
FEEDBACK_TAPS = 4
MAIN_TAP = 5
SUBFILTERS = ("hh", "hv", "vh", "vv")
CROSS = ("hv", "vh")
TRAINING = 0
PRECODING = 1
MONITOR, ERROR_H, ERROR_V = 0x06, 0x07, 0x08


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def filter_tap(w):
    return (sat(rnd(w[0], 4), 12), sat(rnd(w[1], 4), 12))


def saturates(values, bits):
    return any(sat(value, bits) != value for value in values)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a times the conjugate of b."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def tap_word(w):
    return ((w[0] & 0xFFFF) << 16) | (w[1] & 0xFFFF)


def word_tap(word):
    return (wrap(word >> 16, 16), wrap(word, 16))


@dataclass
class LaneSettings:
    copolar: int = 0
    freeze: int = 0
    mu: int = 10


@dataclass
class SlicerSettings:
    mode: int = TRAINING
    copolar: int = 0
    freeze: int = 0
    mu: int = 10
    export: int = 0


@dataclass
class Decision:
    index: int
    soft: dict = field(default_factory=dict)
    hard: dict = field(default_factory=dict)
    error: dict = field(default_factory=dict)
    z: dict = field(default_factory=dict)
    r: dict = field(default_factory=dict)
    count: dict = field(default_factory=dict)


class XpicModel:
    def __init__(self, lms_lanes=4):
        assert lms_lanes in (2, 4)
        self.lms_lanes = lms_lanes
        self.initialize()

    # initialization
    def initialize(self):
        self.symbol = 0
        # two banks of each tap RAM, and the active one
        self.ram = {}
        for name in SUBFILTERS:
            taps = [(0, 0)] * TAPS
            if name in ("hh", "vv"):
                taps[MAIN_TAP] = (0x4000, 0)
            self.ram[name] = [list(taps), list(taps)]
        self.banks = {name: 0 for name in SUBFILTERS}
        self.f = {name: [(0, 0)] * FEEDBACK_TAPS for name in SUBFILTERS}
        self.x = {"h": [(0, 0)] * TAPS, "v": [(0, 0)] * TAPS}
        self.d = {"h": [(0, 0)] * FEEDBACK_TAPS, "v": [(0, 0)] * FEEDBACK_TAPS}
        self.dx = {"h": [(0, 0)] * FEEDBACK_TAPS, "v": [(0, 0)] * FEEDBACK_TAPS}
        self.errors = {"h": [(0, 0)] * 2, "v": [(0, 0)] * 2}
        self.x_at_error = {"h": [[(0, 0)] * TAPS] * 2, "v": [[(0, 0)] * TAPS] * 2}
        # feedback updates not yet applied: (symbol, errors, extended decisions, settings)
        self.pending = []
        self.saturated = {"ffe": 0, "feedback": 0, "filter": 0}

    # banks
    def active(self, name):
        return self.ram[name][self.banks[name]]

    def shadow(self, name):
        return self.ram[name][self.banks[name] ^ 1]

    # tap access while the equalizer is disabled
    def write_tap(self, address, word):
        value = word_tap(word)
        if 0x10 <= address < 0x40:
            name = SUBFILTERS[(address - 0x10) // TAPS]
            self.active(name)[(address - 0x10) % TAPS] = value
        elif 0x40 <= address < 0x70:
            name = SUBFILTERS[(address - 0x40) // TAPS]
            self.shadow(name)[(address - 0x40) % TAPS] = value
        elif 0x70 <= address < 0x80:
            name = SUBFILTERS[(address - 0x70) // FEEDBACK_TAPS]
            taps = list(self.f[name])
            taps[(address - 0x70) % FEEDBACK_TAPS] = value
            self.f[name] = taps
        else:
            raise ValueError("not a tap address: 0x%02x" % address)

    def read_tap(self, address):
        if 0x10 <= address < 0x40:
            name = SUBFILTERS[(address - 0x10) // TAPS]
            return tap_word(self.active(name)[(address - 0x10) % TAPS])
        if 0x40 <= address < 0x70:
            name = SUBFILTERS[(address - 0x40) // TAPS]
            return tap_word(self.shadow(name)[(address - 0x40) % TAPS])
        if 0x70 <= address < 0x80:
            name = SUBFILTERS[(address - 0x70) // FEEDBACK_TAPS]
            return tap_word(self.f[name][(address - 0x70) % FEEDBACK_TAPS])
        raise ValueError("not a tap address: 0x%02x" % address)

    def taps_in_use(self):
        """FFE taps (0x10 to 0x3F), then feedback taps (0x70 to 0x7F), of the next symbol."""
        return ([tap_word(self.active(name)[k]) for name in SUBFILTERS for k in range(TAPS)]
                + [tap_word(self.f[name][j]) for name in SUBFILTERS for j in range(FEEDBACK_TAPS)])

    def bank_word(self):
        return sum(self.banks[name] << bit for bit, name in enumerate(SUBFILTERS))

    # FFE update of the pass of symbol n
    def _updates(self, name, lane, n):
        if lane.freeze or (lane.copolar and name in CROSS):
            return False
        return self.lms_lanes == 4 or (n % 2 == 0) == (name in ("hh", "vv"))

    def _ffe_update(self, name, lane, count=True):
        p, q = name[0], name[1]
        error = self.errors[p][1]
        history = self.x_at_error[q][1]
        old = self.active(name)
        new = []
        for k in range(TAPS):
            product = cmul_conj(error, history[k])
            if count and saturates([old[k][c] + rnd(product[c], lane.mu) for c in range(2)], 16):
                self.saturated["ffe"] += 1
            new.append((sat(old[k][0] + rnd(product[0], lane.mu), 16),
                        sat(old[k][1] + rnd(product[1], lane.mu), 16)))
        return new

    def abandon(self, lane, written=TAPS):
        """Pass of the next symbol stopped by a disable after reading taps 11 down to 12 - written.

        The update of every word read is still written to the other bank,
        and the banks do not swap.
        """
        for name in SUBFILTERS:
            if self._updates(name, lane, self.symbol):
                new = self._ffe_update(name, lane, count=False)
                for k in range(TAPS - written, TAPS):
                    self.shadow(name)[k] = new[k]

    # feedback update with the error of one symbol
    def _feedback_update(self, taps, entry):
        _, errors, extended, settings = entry
        if settings.freeze:
            return taps
        updated = {}
        for name in SUBFILTERS:
            p, q = name[0], name[1]
            if settings.copolar and name in CROSS:
                updated[name] = taps[name]
                continue
            new = []
            for j in range(FEEDBACK_TAPS):
                product = cmul_conj(errors[p], extended[q][j])
                old = taps[name][j]
                if saturates([old[c] - rnd(product[c], settings.mu) for c in range(2)], 16):
                    self.saturated["feedback"] += 1
                new.append((sat(old[0] - rnd(product[0], settings.mu), 16),
                            sat(old[1] - rnd(product[1], settings.mu), 16)))
            updated[name] = new
        return updated

    def feedback_ahead(self):
        """Feedback taps once every pending update is applied."""
        taps = dict(self.f)
        for entry in self.pending:
            taps = self._feedback_update(taps, entry)
        return taps

    # one accepted symbol
    def step(self, sample_h, sample_v, lane, slicer):
        n = self.symbol
        for pol, sample in (("h", sample_h), ("v", sample_v)):
            assert -512 <= sample[0] < 512 and -512 <= sample[1] < 512
            self.x[pol] = [tuple(sample)] + self.x[pol][:-1]

        # filter
        y = {}
        for name in SUBFILTERS:
            q = name[1]
            if lane.copolar and name in CROSS:
                y[name] = (0, 0)
                continue
            acc_i = acc_q = 0
            taps = self.active(name)
            for k in range(TAPS):
                if saturates([rnd(part, 4) for part in taps[k]], 12):
                    self.saturated["filter"] += 1
                product = cmul(filter_tap(taps[k]), self.x[q][k])
                acc_i += product[0]
                acc_q += product[1]
            y[name] = (acc_i, acc_q)

        # slicers
        result = Decision(index=n)
        new_d = {}
        new_dx = {}
        new_e = {}
        for p in ("h", "v"):
            z = [y[p + "h"][c] + y[p + "v"][c] for c in range(2)]
            if slicer.mode == TRAINING:
                for q in ("h", "v"):
                    name = p + q
                    if slicer.copolar and name in CROSS:
                        continue
                    for j in range(FEEDBACK_TAPS):
                        product = cmul(filter_tap(self.f[name][j]), self.d[q][j])
                        z[0] -= product[0] << 5
                        z[1] -= product[1] << 5
            decision = []
            hard = []
            soft = []
            error = []
            reduced = []
            count = []
            for c in range(2):
                assert -(1 << 27) <= z[c] < (1 << 27), "slicer input beyond 28 bits"
                if slicer.mode == PRECODING:
                    r = wrap(z[c], 20)
                    v = r
                    modulo = sat((z[c] - r) >> 20, 3)
                else:
                    r = sat(z[c], 20)
                    v = z[c]
                    modulo = 0
                m = r >> 16
                d = 2 * m + 1
                hard.append(m)
                decision.append(d)
                soft.append(sat(rnd(r, 8), 12))
                error.append(sat(rnd((d << 15) - v, 11), 6))
                reduced.append(r)
                count.append(modulo)
            new_d[p] = tuple(decision)
            new_dx[p] = (decision[0] + 32 * count[0], decision[1] + 32 * count[1])
            new_e[p] = tuple(error)
            result.soft[p] = tuple(soft)
            result.hard[p] = tuple(hard)
            result.error[p] = tuple(error)
            result.z[p] = tuple(z)
            result.r[p] = tuple(reduced)
            result.count[p] = tuple(count)

        # FFE update with the error of symbol n-2, written to the other bank
        for name in SUBFILTERS:
            if self._updates(name, lane, n):
                self.shadow(name)[:] = self._ffe_update(name, lane)
                self.banks[name] ^= 1

        # feedback update with the error of symbol n-2, then queue symbol n
        if self.pending and self.pending[0][0] == n - 2:
            self.f = self._feedback_update(self.f, self.pending.pop(0))
        extended_history = {q: list(self.dx[q]) for q in ("h", "v")}
        self.pending.append((n, new_e, extended_history, slicer))

        snapshot = None
        if slicer.export and (n + 1) % slicer.export == 0:
            taps = self.feedback_ahead()
            words = [tap_word(taps[name][j]) for name in SUBFILTERS for j in range(FEEDBACK_TAPS)]
            snapshot = (n, words)

        # histories
        for p in ("h", "v"):
            self.errors[p] = [new_e[p]] + self.errors[p][:-1]
            self.x_at_error[p] = [list(self.x[p])] + self.x_at_error[p][:-1]
            self.d[p] = [new_d[p]] + self.d[p][:-1]
            self.dx[p] = [new_dx[p]] + self.dx[p][:-1]
        self.symbol += 1
        return result, snapshot


class Monitor:
    """Error monitor: sums of eI*eI + eQ*eQ of each polarization over windows of 2**k symbols."""

    def __init__(self):
        self.k = 12
        self.windows = 0
        self.sums = {"h": 0, "v": 0}
        self.discard()

    def discard(self):
        self.counted = 0
        self.partial = {"h": 0, "v": 0}

    def write(self, value):
        self.k = max(8, value & 0xF)
        self.discard()

    def add(self, error):
        """Count one symbol; True if it ends a window."""
        for p in ("h", "v"):
            self.partial[p] += error[p][0] ** 2 + error[p][1] ** 2
        self.counted += 1
        if self.counted < 1 << self.k:
            return False
        self.sums = dict(self.partial)
        self.windows = (self.windows + 1) & 0xFF
        self.discard()
        return True

    def register(self, address):
        if address == MONITOR:
            return (self.windows << 8) | self.k
        return ((self.windows & 0x1F) << 27) | self.sums["h" if address == ERROR_H else "v"]
