"""Bit-exact model of one lane datapath (qsic_lane).

A lane plays one burst at a time from its symbol list. The caller asks for
the lane's sample of every index in increasing order with sample(n) and
hands back the residual of the same index with feedback(n, e_i, e_q). The
gain of sample n includes the updates from the residuals of indices up to
n - LMS_DELAY of the same burst, so feedback(n) must be given before
sample(n + LMS_DELAY) is asked for. Indices are taken modulo 2**20.

A burst starts with load(context, start, symbols), where context is the
128-bit lane context, start the index S of its first sample and symbols the
burst's N symbol indices in order. A burst may be loaded while the previous
one still plays, as long as its start is not earlier than the previous
one's end. take_saves() returns (start, save_word) once the residual of the
burst's last index has been handed back. In the RTL that save is presented
in cycle S + span - 1 + SAVE_OFFSET. stop(n) models a core hold: the burst in
play gives 0 from index n on and makes no save.
"""

from .rrc_table import COEFFS
from .sincos_table import COSINE, SINE

INDEX_MASK = (1 << 20) - 1

# cycle offsets of the RTL, in the block's time base
SAMPLE_OFFSET = 1026
LANE_INTERNAL = 9
LMS_DELAY = 14
SAVE_OFFSET = 1038

GAIN_FRACTION = 9
GAIN_LIMIT = 1 << (12 + GAIN_FRACTION - 1)
DIAGONAL = 181
SAMPLE_LIMIT = 1 << 13


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def span(length, step):
    """Samples played for a burst of length symbols, ceil((N + 8) * 2**24 / step)."""
    return -(-((length + 8) << 24) // step)


def carrier(phase):
    """Cosine and sine of a 32-bit carrier phase, amplitude 1023."""
    index = phase >> 22
    quadrant = index >> 8
    entry = index & 255
    cosine = COSINE[entry]
    sine = SINE[entry]
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def interpolate(window, phase):
    """Unit-gain pulse sum of the eight window symbols, I and Q at 512 per unit."""
    axis_i = 0
    axis_q = 0
    diagonal_i = 0
    diagonal_q = 0
    for tap, symbol in enumerate(window):
        if symbol is None:
            continue
        coeff = COEFFS[phase][tap]
        if symbol == 0:
            axis_i += coeff
        elif symbol == 4:
            axis_i -= coeff
        elif symbol == 2:
            axis_q += coeff
        elif symbol == 6:
            axis_q -= coeff
        else:
            diagonal_i += coeff if symbol in (1, 7) else -coeff
            diagonal_q += coeff if symbol in (1, 3) else -coeff
    sample_i = axis_i + ((DIAGONAL * diagonal_i + 128) >> 8)
    sample_q = axis_q + ((DIAGONAL * diagonal_q + 128) >> 8)
    return sample_i, sample_q


class Context:
    """Fields of a 128-bit lane context."""

    def __init__(self, word):
        self.word = word
        self.freq = signed(word, 20)
        self.length = (word >> 20) & 0xFFF
        self.step = (word >> 32) & 0x7FFFFF
        self.mu = (word >> 55) & 0xF
        self.modulation = (word >> 62) & 1
        self.gain_i = signed(word >> 64, 12)
        self.gain_q = signed(word >> 76, 12)
        self.doppler = signed(word >> 88, 16)
        self.phase = (word >> 104) & 0xFFF
        self.delay = signed(word >> 116, 10)
        self.bank = (word >> 127) & 1

    @property
    def increment(self):
        return ((self.freq << 12) + (self.doppler << 8)) & 0xFFFFFFFF

    @property
    def timing_start(self):
        """Timing accumulator at sample 0, in 2**-24 symbol, rounded to the nearest phase."""
        return ((((1 << 17) - (4 << 24)) << 6) - self.delay * self.step) >> 6


class Burst:
    """One burst from its start to its save."""

    def __init__(self, context, start, symbols):
        self.context = Context(context)
        self.start = start & INDEX_MASK
        self.span = span(self.context.length, self.context.step)
        force = 1 if self.context.modulation == 0 else 0
        self.symbols = [(symbol & 7) | force for symbol in symbols[:self.context.length]]
        self.references = {}
        self.gain_i = self.context.gain_i << GAIN_FRACTION
        self.gain_q = self.context.gain_q << GAIN_FRACTION
        self.history = {}
        self.updates = 0
        self.played = self.span
        self.saves = True

    def offset(self, n):
        return (n - self.start) & INDEX_MASK

    def covers(self, n):
        return self.offset(n) < self.played

    def symbol(self, k):
        if 0 <= k < len(self.symbols):
            return self.symbols[k]
        return None

    def reference(self, j):
        """Unit-gain reference r(j) of sample j: interpolated, then rotated."""
        ctx = self.context
        timing = ctx.timing_start + j * ctx.step
        position = timing >> 24
        phase = (timing >> 18) & 63
        window = [self.symbol(position - 3 + tap) for tap in range(8)]
        sample_i, sample_q = interpolate(window, phase)
        carrier_phase = ((ctx.phase << 20) + j * ctx.increment) & 0xFFFFFFFF
        cosine, sine = carrier(carrier_phase)
        rotated_i = (sample_i * cosine - sample_q * sine + 512) >> 10
        rotated_q = (sample_i * sine + sample_q * cosine + 512) >> 10
        return rotated_i, rotated_q

    def gain(self, j):
        """Gain of sample j: the context's for the first LMS_DELAY samples, then the tracked one."""
        if j < LMS_DELAY:
            return self.context.gain_i, self.context.gain_q
        assert self.updates >= j - LMS_DELAY + 1, "feedback missing for the LMS update"
        return self.history[j - LMS_DELAY]

    def sample(self, j):
        reference = self.reference(j)
        self.references[j] = reference
        gain_i, gain_q = self.gain(j)
        product_i = gain_i * reference[0] - gain_q * reference[1]
        product_q = gain_i * reference[1] + gain_q * reference[0]
        sample_i = (product_i + 256) >> 9
        sample_q = (product_q + 256) >> 9
        assert -SAMPLE_LIMIT <= sample_i < SAMPLE_LIMIT and -SAMPLE_LIMIT <= sample_q < SAMPLE_LIMIT
        return sample_i, sample_q

    def update(self, j, error_i, error_q):
        """LMS update from the residual of sample j."""
        reference = self.references.pop(j, None)
        if reference is None:
            reference = self.reference(j)
        mu = self.context.mu
        if mu:
            ref_i = (reference[0] + 32) >> 6
            ref_q = (reference[1] + 32) >> 6
            product_i = error_i * ref_i + error_q * ref_q
            product_q = error_q * ref_i - error_i * ref_q
            shift = mu - 1
            rounding = (1 << shift) >> 1
            self.gain_i += (product_i + rounding) >> shift
            self.gain_q += (product_q + rounding) >> shift
            self.gain_i = max(-GAIN_LIMIT, min(GAIN_LIMIT - 1, self.gain_i))
            self.gain_q = max(-GAIN_LIMIT, min(GAIN_LIMIT - 1, self.gain_q))
        self.history[j] = (self.gain_i >> GAIN_FRACTION, self.gain_q >> GAIN_FRACTION)
        self.history.pop(j - 2 * LMS_DELAY, None)
        self.updates = j + 1

    def save_word(self):
        ctx = self.context
        final_phase = ((ctx.phase << 20) + self.span * ctx.increment) & 0xFFFFFFFF
        word = (self.gain_i >> GAIN_FRACTION) & 0xFFF
        word |= ((self.gain_q >> GAIN_FRACTION) & 0xFFF) << 12
        word |= (ctx.doppler & 0xFFFF) << 24
        word |= (final_phase >> 20) << 40
        word |= (ctx.delay & 0x3FF) << 52
        word |= 1 << 62
        return word


class Lane:
    """One lane: bursts in order, samples, residual feedback and saves."""

    def __init__(self, number=0):
        self.number = number
        self.bursts = []
        self.saves = []

    def load(self, context, start, symbols):
        """Load and start a burst whose first sample has index start."""
        self.bursts.append(Burst(context, start, list(symbols)))

    def playing(self, n):
        for burst in self.bursts:
            if burst.covers(n):
                return burst
        return None

    def sample(self, n):
        """Lane sample (i, q) of index n, 14-bit signed, 0 outside every burst."""
        burst = self.playing(n & INDEX_MASK)
        if burst is None:
            return 0, 0
        return burst.sample(burst.offset(n))

    def feedback(self, n, error_i, error_q):
        """Residual e(n) as fed back to the lane, 12-bit signed."""
        burst = self.playing(n & INDEX_MASK)
        if burst is None:
            return
        j = burst.offset(n)
        burst.update(j, error_i, error_q)
        if j == burst.played - 1:
            if burst.saves:
                self.saves.append((burst.start, burst.save_word()))
            self.bursts.remove(burst)

    def stop(self, n):
        """Core hold: the burst in play stops before index n, without a save."""
        burst = self.playing(n & INDEX_MASK)
        if burst is not None:
            burst.played = burst.offset(n)
            burst.saves = False
            if burst.played == 0:
                self.bursts.remove(burst)

    def take_saves(self):
        saves = self.saves
        self.saves = []
        return saves
