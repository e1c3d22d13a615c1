# ============================================================================
# vce_model.py : bit-exact reference model of Coquimbo-VCE
# ============================================================================

import sys

SAMPLES         = 16
DECISIONS       = 65
TERMS           = 128
LINEAR_TERMS    = 50
MEMORY          = 12
DWELL_WORDS     = 2048
TERMS_PER_PASS  = 12
GROUPS          = (TERMS + TERMS_PER_PASS - 1) // TERMS_PER_PASS
ESTIMATE_WORDS  = DWELL_WORDS * GROUPS
BEATS           = TERMS // 4
COEF_MAX        = 32767
ENERGY_MIN      = 1 << 15
ENERGY_LIMIT    = 1 << 22


# ----------------------------------------------------------------------------
# Kernel terms
# ----------------------------------------------------------------------------

def _term_table():
    table = [(lag, None) for lag in range(LINEAR_TERMS)]
    for i in range(MEMORY):
        for j in range(i, MEMORY):
            table.append((i, j))
    return table


TERM_TABLE = _term_table()


def level(code):
    return 2 * code - 3


def term_value(term, levels, p):
    """Value of a term for sample p, from the 65 decision levels of a word."""
    i, j = TERM_TABLE[term]
    if j is None:
        return levels[49 + p - i]
    value = levels[49 + p - i] * levels[49 + p - j]
    if i == j:
        value -= 5
    return value


# ----------------------------------------------------------------------------
# Word format
# ----------------------------------------------------------------------------

class Word:
    """One lane word: 16 signed samples and 65 decision codes."""

    def __init__(self, samples, codes):
        assert len(samples) == SAMPLES and len(codes) == DECISIONS
        assert all(-128 <= x <= 127 for x in samples)
        assert all(0 <= c <= 3 for c in codes)
        self.samples = list(samples)
        self.codes = list(codes)

    def sample_bits(self):
        bits = 0
        for p, x in enumerate(self.samples):
            bits |= (x & 0xFF) << (8 * p)
        return bits

    def symbol_bits(self):
        bits = 0
        for s, c in enumerate(self.codes):
            bits |= c << (2 * s)
        return bits

    def bus(self):
        """The 258-bit bus value {rx_symbol, rx_sample}."""
        return (self.symbol_bits() << 128) | self.sample_bits()

    @classmethod
    def from_bus(cls, bus):
        samples = []
        for p in range(SAMPLES):
            x = (bus >> (8 * p)) & 0xFF
            samples.append(x - 256 if x & 0x80 else x)
        codes = [(bus >> (128 + 2 * s)) & 3 for s in range(DECISIONS)]
        return cls(samples, codes)

    def contributions(self):
        """Per-term correlation and energy of this word, summed over its samples."""
        levels = [level(c) for c in self.codes]
        corr = [0] * TERMS
        energy = [0] * TERMS
        for t in range(TERMS):
            c_sum = 0
            e_sum = 0
            for p in range(SAMPLES):
                w = term_value(t, levels, p)
                c_sum += self.samples[p] * w
                e_sum += w * w
            corr[t] = c_sum
            energy[t] = e_sum
        return corr, energy


# ----------------------------------------------------------------------------
# Staggered dwell
# ----------------------------------------------------------------------------

def term_window(term):
    """First and last word (from estimate start) that a term integrates."""
    group, column = divmod(term, TERMS_PER_PASS)
    first = DWELL_WORDS * group + column
    return first, first + DWELL_WORDS - 1


def estimate_span():
    """Words covered by one estimate, including the overlap with the next."""
    return max(term_window(t)[1] for t in range(TERMS)) + 1


class Accumulator:
    """Accumulates valid words into estimates of one lane.

    Words are counted from the first valid word after the enable.
    Estimate e starts at word ESTIMATE_WORDS * e, and term t of it
    integrates the words of term_window(t) from there.
    """

    def __init__(self):
        self.contrib = []
        self.finished = []

    def add(self, word):
        self.add_contribution(word.contributions())

    def add_contribution(self, contribution):
        self.contrib.append(contribution)
        count = len(self.contrib)
        while count >= len(self.finished) * ESTIMATE_WORDS + estimate_span():
            self.finished.append(self._estimate(len(self.finished)))

    def _estimate(self, index):
        base = index * ESTIMATE_WORDS
        corr = [0] * TERMS
        energy = [0] * TERMS
        for t in range(TERMS):
            first, last = term_window(t)
            for n in range(base + first, base + last + 1):
                corr[t] += self.contrib[n][0][t]
                energy[t] += self.contrib[n][1][t]
        return corr, energy


def periodic_estimate(pattern):
    """Estimate of a cyclic pattern whose period divides the dwell.

    Every window of DWELL_WORDS consecutive words then covers each pattern
    word equally often, whatever its alignment.
    """
    period = len(pattern)
    assert DWELL_WORDS % period == 0
    repeat = DWELL_WORDS // period
    corr = [0] * TERMS
    energy = [0] * TERMS
    for word in pattern:
        c, e = word.contributions()
        for t in range(TERMS):
            corr[t] += c[t]
            energy[t] += e[t]
    return [repeat * c for c in corr], [repeat * e for e in energy]


# ----------------------------------------------------------------------------
# Bank swap and drop
# ----------------------------------------------------------------------------

class BankControl:
    """Accumulation and readout banks of one partition."""

    def __init__(self):
        self.readout_held = False
        self.done = 0
        self.dropped = 0

    def end_of_estimate(self, release=False):
        """Returns 'done' or 'dropped'. A release at the same edge counts."""
        if release:
            self.readout_held = False
        if self.readout_held:
            self.dropped += 1
            return "dropped"
        self.readout_held = True
        self.done += 1
        return "done"

    def release(self):
        assert self.readout_held
        self.readout_held = False


class DropCount:
    """DROP_COUNT of one lane. A read returns the word held before its edge
    and clears it, and a drop on the same edge is added to the cleared
    count. The count saturates at 0xFFFF, and a drop that it cannot count
    sets DROP_LOST (bit 16) until the next read."""

    LIMIT = 0xFFFF
    LOST  = 1 << 16

    def __init__(self):
        self.count = 0
        self.lost = False

    def word(self):
        return (self.LOST if self.lost else 0) | self.count

    def edge(self, drop=False, read=False):
        value = self.word()
        if read:
            self.count = 1 if drop else 0
            self.lost = False
        elif drop:
            if self.count == self.LIMIT:
                self.lost = True
            self.count = min(self.count + 1, self.LIMIT)
        return value


def readout_order():
    """Term order of the 128 reads of one estimate."""
    return list(range(TERMS))


class LaneFlow:
    """Estimates of one lane through the partition banks, the readout and
    the two coefficient regions of its stream, at the level of whole sets.

    A finished estimate is read once its lane has a free region, and the
    readout releases the partition bank after the last read. A set waits
    in its region until the stream has sent the previous one.
    """

    def __init__(self):
        self.banks = BankControl()
        self.pending = False
        self.waiting_set = False
        self.sending = False
        self.sets_started = 0

    def end_of_estimate(self):
        outcome = self.banks.end_of_estimate()
        if outcome == "done":
            self.pending = True
            self._read()
        return outcome

    def end_of_set(self):
        assert self.sending
        self.sending = False
        if self.waiting_set:
            self.waiting_set = False
            self._start_set()
        self._read()

    def _read(self):
        if not self.pending or self.waiting_set:
            return
        self.pending = False
        self.banks.release()
        if self.sending:
            self.waiting_set = True
        else:
            self._start_set()

    def _start_set(self):
        self.sending = True
        self.sets_started += 1


# ----------------------------------------------------------------------------
# Normalizer
# ----------------------------------------------------------------------------

def coefficient(corr, energy):
    """Q8.8 coefficient: floor((floor(512 C / E) + 1) / 2), saturated."""
    assert ENERGY_MIN <= energy < ENERGY_LIMIT, energy
    q = (512 * corr) // energy
    coef = (q + 1) // 2
    coef = min(coef, COEF_MAX)
    assert -32768 <= coef <= COEF_MAX
    return coef


def coefficients(corr, energy):
    return [coefficient(c, e) for c, e in zip(corr, energy)]


def accumulator_word(corr, energy):
    """The 64-bit readout word: C in 63:24, E in 23:0."""
    return ((corr & ((1 << 40) - 1)) << 24) | (energy & ((1 << 24) - 1))


# ----------------------------------------------------------------------------
# Coefficient set
# ----------------------------------------------------------------------------

def pack_set(coefs):
    """32 beats of 64 bits, term 4b+i in bits 16i+15:16i of beat b."""
    beats = []
    for b in range(BEATS):
        data = 0
        for i in range(4):
            data |= (coefs[4 * b + i] & 0xFFFF) << (16 * i)
        beats.append(data)
    return beats


def frame_set(beats):
    """(first, last, data) of every beat of one set."""
    return [(b == 0, b == BEATS - 1, d) for b, d in enumerate(beats)]


def expected_beats(pattern):
    corr, energy = periodic_estimate(pattern)
    return pack_set(coefficients(corr, energy))


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

def self_check():
    assert len(TERM_TABLE) == TERMS
    assert TERM_TABLE[50] == (0, 0) and TERM_TABLE[51] == (0, 1)
    assert TERM_TABLE[127] == (11, 11)
    assert term_window(0) == (0, 2047)
    last_group = GROUPS - 1
    last_column = TERMS - 1 - last_group * TERMS_PER_PASS
    assert term_window(127) == (2048 * last_group + last_column, 2048 * last_group + last_column + 2047)
    assert estimate_span() == 2048 * last_group + 127 - last_group * TERMS_PER_PASS + 2047 + 1
    if TERMS_PER_PASS == 12:
        assert (GROUPS, ESTIMATE_WORDS, estimate_span()) == (11, 22528, 22535)

    assert coefficient(1024, 524288) == 1
    assert coefficient(-1024, 524288) == 0
    assert coefficient(-3072, 524288) == -1
    assert coefficient(3072, 524288) == 2
    assert coefficient(128 * 32768, 32768) == COEF_MAX
    assert coefficient(-128 * 32768, 32768) == -32768

    banks = BankControl()
    assert banks.end_of_estimate() == "done"
    assert banks.end_of_estimate() == "dropped"
    assert banks.end_of_estimate(release=True) == "done"

    counter = DropCount()
    counter.edge(drop=True)
    assert counter.edge(read=True) == 1 and counter.count == 0
    counter.edge(drop=True)
    assert counter.edge(drop=True, read=True) == 1 and counter.count == 1
    counter.count = DropCount.LIMIT
    counter.edge(drop=True, read=True)
    assert counter.word() == 1
    counter.count = DropCount.LIMIT - 1
    counter.edge(drop=True)
    assert counter.word() == DropCount.LIMIT
    counter.edge(drop=True)
    assert counter.word() == DropCount.LOST | DropCount.LIMIT
    counter.edge(drop=True)
    assert counter.edge(read=True) == DropCount.LOST | DropCount.LIMIT and counter.word() == 0
    counter.count = DropCount.LIMIT
    counter.edge(drop=True)
    assert counter.edge(drop=True, read=True) == DropCount.LOST | DropCount.LIMIT and counter.word() == 1

    # A stream that never takes its first set: the fourth estimate drops
    flow = LaneFlow()
    outcomes = [flow.end_of_estimate() for _ in range(4)]
    assert outcomes == ["done", "done", "done", "dropped"]
    assert flow.sets_started == 1 and flow.banks.dropped == 1
    flow.end_of_set()
    flow.end_of_set()
    assert flow.sets_started == 3
    print("vce_model self-check passed")


if __name__ == "__main__":
    self_check()
    sys.exit(0)
