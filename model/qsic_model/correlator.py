"""Bit-exact model of the correlator: one channel's correlation and the shared estimator.

The block-level entry point is acquire(), which returns the 63-bit tracked state
that the correlator writes for a burst. estimate_burst() gives the same result
as a dictionary of fields, and channel() and estimate() expose the two halves.
All arithmetic is on Python integers and follows the hardware step by step.
"""

import math

INDEX_MASK = (1 << 20) - 1

# unique word, 8PSK indices of the 32 QPSK symbols
UNIQUE_WORD = (3, 3, 5, 5, 1, 3, 7, 5, 3, 3, 3, 1, 1, 7, 1, 1,
               3, 7, 3, 5, 3, 1, 5, 3, 3, 7, 1, 1, 3, 5, 3, 5)
UW_SYMBOLS = 32
HALF = 16

HYPOTHESES = 9
HYPOTHESIS_MIN = -4
FIRST_CENTRE = 4

MIX_SCALE = 127
ROLLOFF = 0.25
RATE_MIN = 8
RATE_MAX = 48
FILTER_MAX = 24
FILTER_GAIN_SHIFT = 10
ACC_BITS = 14
HOLD_BITS = 13

CORDIC_ITERATIONS = 10
CORDIC_BITS = 16
ANGLE_BITS = 16
CORRECTION_ENTRIES = 64
CORRECTION_SHIFT = 12
DELAY_LIMIT = 256
SPACING_ONE_STEP = 2796203
SPACING_TWO_STEP = 1677722

# cycles from the last correlated sample at the ports to res_valid, estimator free
CHANNEL_LATENCY = 7
GRANT_WAIT = 1
ESTIMATOR_LATENCY = 25


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


# tables

def mix_cosine_table():
    """Cosine of the 32 fine phases of a quadrant, at the centre of each phase, scale 127."""
    return [int(math.floor(MIX_SCALE * math.cos((f + 0.5) * math.pi / 64) + 0.5)) for f in range(32)]


def atan_table():
    """atan(2**-i) in 2**-16 turns."""
    return [int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS) + 0.5))
            for i in range(CORDIC_ITERATIONS)]


def cordic_gain():
    gain = 1.0
    for i in range(CORDIC_ITERATIONS):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain


def half_loss(step_turns):
    """Magnitude of the mean of 16 unit phasors advancing by step/16 each."""
    angle = 2 * math.pi * step_turns
    if abs(angle) < 1e-12:
        return 1.0
    return math.sin(angle / 2) / (HALF * math.sin(angle / (2 * HALF)))


def correction_table():
    """Gain scale by |step|: folds the in-half loss, the CORDIC gains and the mixer scale.

    Entry i covers |step| from 256 i to 256 i + 255 in 2**-16 turns and is taken
    at the middle of that range.
    """
    gain = cordic_gain()
    table = []
    for i in range(CORRECTION_ENTRIES):
        turns = (i + 0.5) * 256 / (1 << ANGLE_BITS)
        scale = (1 << CORRECTION_SHIFT) / (2 * gain * gain * (MIX_SCALE / 128) * half_loss(turns))
        table.append(int(math.floor(scale + 0.5)))
    return table


def rate_thresholds():
    """Largest step of each rate code from RATE_MIN + 1 up: the code is at least n for a step
    of at most 2**26 // (2n - 1), so it is floor(2 * samples per symbol + 1/2)."""
    return [(1 << 26) // (2 * n - 1) for n in range(RATE_MIN + 1, RATE_MAX + 1)]


def rate_code(step):
    """floor(2 * samples per symbol + 1/2), limited to RATE_MIN..RATE_MAX."""
    return RATE_MIN + sum(1 for threshold in RATE_THRESHOLD if step <= threshold)


def filter_length(rate):
    """Boxcar length, floor(samples per symbol + 1/4)."""
    return rate >> 1


def filter_shift(length):
    """Right shift that brings the filter's sum back to 9 bits, ceil(log2(length)) + 1."""
    return (length - 1).bit_length() + 1


def pulse(tau):
    """Root-raised-cosine pulse, normalized to 1 at its peak."""
    beta = ROLLOFF
    if abs(tau) < 1e-9:
        return 1.0
    if abs(abs(tau) - 1 / (4 * beta)) < 1e-9:
        value = beta / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta))
                                       + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
    else:
        value = (math.sin(math.pi * tau * (1 - beta)) + 4 * beta * tau * math.cos(math.pi * tau * (1 + beta))) \
            / (math.pi * tau * (1 - (4 * beta * tau) ** 2))
    return value / (1 - beta + 4 * beta / math.pi)


def filter_lag(length):
    """Samples from a hypothesis's own sample to the last sample of its window."""
    return (length + 1) >> 1


def filter_weights(length):
    """A boxcar of the given length followed by the sum of two neighbouring outputs."""
    return [1] + [2] * (length - 1) + [1]


def uw_lags():
    """Aperiodic autocorrelation of each half of the unique word with the whole word."""
    word = [complex(math.cos(math.pi / 4 * i), math.sin(math.pi / 4 * i)) for i in UNIQUE_WORD]
    lags = {}
    for half in range(2):
        for lag in range(-3, 4):
            lags[(half, lag)] = sum(word[k].conjugate() * word[k + lag] for k in range(16 * half, 16 * half + 16)
                                    if 0 <= k + lag < UW_SYMBOLS)
    return lags


def filter_peak(rate, points=8):
    """Mean of the half-word correlation magnitudes of the unique word through the filter,
    over the rate code's range of samples per symbol and over window centres up to half a
    sample either side of the pulse peak, in units of one symbol."""
    weights = filter_weights(filter_length(rate))
    middle = (len(weights) - 1) / 2
    low = max(rate / 2 - 0.25, RATE_MIN / 2)
    high = min(rate / 2 + 0.25, RATE_MAX / 2)
    lags = uw_lags()
    total = 0.0
    for a in range(points):
        sps = low + (high - low) * (a + 0.5) / points
        for b in range(points):
            shift = (b + 0.5) / points - 0.5
            response = {lag: sum(w * pulse(lag + (i - middle + shift) / sps) for i, w in enumerate(weights))
                        for lag in range(-3, 4)}
            for half in range(2):
                total += abs(sum(lags[(half, lag)] * response[lag] for lag in range(-3, 4))) / 16
    return total / (2 * points * points)


def filter_gain_table():
    """Gain scale by rate code: undoes the filter's response and its normalizing shift.
    Codes outside RATE_MIN..RATE_MAX repeat the nearest end."""
    scales = {}
    for rate in range(RATE_MIN, RATE_MAX + 1):
        scale = (1 << (FILTER_GAIN_SHIFT + filter_shift(filter_length(rate)))) / filter_peak(rate)
        scales[rate] = int(math.floor(scale + 0.5))
    return [scales[max(RATE_MIN, min(RATE_MAX, rate))] for rate in range(64)]


MIX_COSINE = mix_cosine_table()
RATE_THRESHOLD = rate_thresholds()
FILTER_GAIN = filter_gain_table()
ATAN = atan_table()
CORRECTION = correction_table()


# channel

def rotate_quarter(re, im, quarter):
    """(re + j im) times (-j)**quarter."""
    quarter &= 3
    if quarter == 0:
        return re, im
    if quarter == 1:
        return im, -re
    if quarter == 2:
        return -re, -im
    return -im, re


def mix(sample_i, sample_q, phase):
    """Mix an 8-bit sample down by the 20-bit NCO phase (bits 31:12 of the 32-bit phase)."""
    point = (phase >> 13) & 127
    fine = point & 31
    cosine = MIX_COSINE[fine]
    sine = MIX_COSINE[31 - fine]
    re, im = rotate_quarter(sample_i, sample_q, point >> 5)
    mixed_i = (re * cosine + im * sine + 64) >> 7
    mixed_q = (im * cosine - re * sine + 64) >> 7
    return mixed_i, mixed_q


def centres(step):
    """Nominal centre offsets c_k (from the start) and timing residues T_k of the 32 symbols."""
    result = []
    for k in range(UW_SYMBOLS):
        boundary = (FIRST_CENTRE + k) << 24
        offset = -(-boundary // step)
        result.append((offset, offset * step - boundary))
    return result


def last_offset(step):
    """Offset from the start of the last sample that the channel correlates."""
    return centres(step)[-1][0] + (HYPOTHESES - 1 + HYPOTHESIS_MIN) + filter_lag(filter_length(rate_code(step)))


def channel(sample_i8, sample_q8, start, step, freq):
    """Correlate one burst. sample_i8/q8 are indexed by sample index (8-bit signed values).

    Each hypothesis takes the pre-filter output whose window (N + 1 samples, weights
    1, 2, ..., 2, 1) ends (N + 1) // 2 samples after its own sample. Returns the first-half
    sums A[h], the full sums S[h] (h = -4..4 as list positions 0..8), the timing residue
    sum and the rate code.
    """
    freq &= INDEX_MASK
    rate = rate_code(step)
    length = filter_length(rate)
    shift = filter_shift(length)
    lag = filter_lag(length)
    plan = centres(step)

    # boxcar and two-sample sum of the mixed samples from the start on
    mixed = []
    for m in range(last_offset(step) + 1):
        n = (start + m) & INDEX_MASK
        mixed.append(mix(signed(sample_i8[n], 8), signed(sample_q8[n], 8), (freq * m) & INDEX_MASK))
    box = []
    sum_i = 0
    sum_q = 0
    for m, (mixed_i, mixed_q) in enumerate(mixed):
        sum_i += mixed_i
        sum_q += mixed_q
        if m >= length:
            sum_i -= mixed[m - length][0]
            sum_q -= mixed[m - length][1]
        box.append((sum_i, sum_q))
    pair = [(box[m][0] + (box[m - 1][0] if m else 0), box[m][1] + (box[m - 1][1] if m else 0))
            for m in range(len(box))]
    filtered = [((a + (1 << (shift - 1))) >> shift, (b + (1 << (shift - 1))) >> shift) for a, b in pair]

    first = [[0, 0] for _ in range(HYPOTHESES)]
    total = [[0, 0] for _ in range(HYPOTHESES)]
    residue_sum = 0
    for k, (offset, residue) in enumerate(plan):
        residue_sum += residue >> 8
        quarter = (UNIQUE_WORD[k] - 1) >> 1
        for position in range(HYPOTHESES):
            m = offset + position + HYPOTHESIS_MIN + lag
            term = rotate_quarter(filtered[m][0], filtered[m][1], quarter)
            if k == HALF:
                first[position] = list(total[position])
            if k == 0:
                total[position] = list(term)
            else:
                total[position] = [total[position][0] + term[0], total[position][1] + term[1]]
    for position in range(HYPOTHESES):
        assert all(-(1 << (HOLD_BITS - 1)) <= v < (1 << (HOLD_BITS - 1)) for v in first[position])
        assert all(-(1 << (ACC_BITS - 1)) <= v < (1 << (ACC_BITS - 1)) for v in total[position])
    return {"first": first, "total": total, "residue_sum": residue_sum, "rate": rate}


# estimator

def divide(numerator, denominator, bits):
    """Restoring division with a quotient of the given width; the quotient must fit."""
    remainder = numerator
    quotient = 0
    for i in range(bits - 1, -1, -1):
        trial = remainder - (denominator << i)
        if trial >= 0:
            remainder = trial
            quotient |= 1 << i
    return quotient


def vector(x, y):
    """CORDIC vectoring: angle in 2**-16 turns and the scaled magnitude of (x, y)."""
    x <<= 2
    y <<= 2
    angle = 0
    if x < 0:
        if y >= 0:
            x, y, angle = y, -x, 1 << 14
        else:
            x, y, angle = -y, x, -(1 << 14)
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
    assert 0 <= x < (1 << (CORDIC_BITS - 1))
    return signed(angle, ANGLE_BITS), x


def rotate(magnitude, angle):
    """CORDIC rotation of (magnitude, 0) by angle (2**-16 turns)."""
    quarter = ((angle + (1 << 13)) >> 14) & 3
    angle = signed(angle - (quarter << 14), ANGLE_BITS)
    x, y = [(magnitude, 0), (0, magnitude), (-magnitude, 0), (0, -magnitude)][quarter]
    for i in range(CORDIC_ITERATIONS):
        if angle >= 0:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
        else:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
    assert -(1 << (CORDIC_BITS - 1)) <= x < (1 << (CORDIC_BITS - 1))
    assert -(1 << (CORDIC_BITS - 1)) <= y < (1 << (CORDIC_BITS - 1))
    return x, y


def interpolation_spacing(step):
    """Hypotheses between the three points of the parabola: 1 below 6 samples per symbol,
    2 below 10 and 4 from 10 up."""
    if step >= SPACING_ONE_STEP:
        return 1
    if step >= SPACING_TWO_STEP:
        return 2
    return 4


def estimate(sums, step):
    """Delay, Doppler and complex gain from one channel's sums."""
    total = sums["total"]
    first = sums["first"]
    rate = sums["rate"]
    half = filter_length(rate) & 1
    metric = [abs(re) + abs(im) for re, im in total]
    peak = max(range(HYPOTHESES), key=lambda h: (metric[h], -h))

    # fractional delay from the parabola through three hypotheses d apart
    spacing = interpolation_spacing(step)
    centre = max(spacing, min(HYPOTHESES - 1 - spacing, peak))
    left, middle, right = metric[centre - spacing], metric[centre], metric[centre + spacing]
    spread = 2 * middle - left - right
    rise = abs(right - left)
    if rise == 0:
        quotient = 0
    elif spread <= 0 or rise >= 2 * spread:
        quotient = 64
    else:
        quotient = divide(64 * rise + spread, 2 * spread, 7)
    fraction = spacing * (quotient if right >= left else -quotient)

    # sub-sample offset of the nominal centres
    scaled_step = step >> 8
    offset = divide(4 * sums["residue_sum"] + scaled_step, 2 * scaled_step, 7)
    hypothesis = peak + HYPOTHESIS_MIN
    delay = max(-DELAY_LIMIT, min(DELAY_LIMIT, 64 * (centre + HYPOTHESIS_MIN) + fraction + offset + 32 * half))

    # Doppler from the phase step between the halves
    a = first[peak]
    b = [total[peak][0] - a[0], total[peak][1] - a[1]]
    angle_a, magnitude_a = vector(a[0], a[1])
    angle_b, magnitude_b = vector(b[0], b[1])
    half_step = signed(angle_b - angle_a, ANGLE_BITS)
    doppler = saturate((half_step * (step >> 7) + (1 << 12)) >> 13, 16)

    # gain at the start index
    index = min(abs(half_step) >> 8, CORRECTION_ENTRIES - 1)
    magnitude = ((magnitude_a + magnitude_b) * CORRECTION[index] + (1 << (CORRECTION_SHIFT - 1))) >> CORRECTION_SHIFT
    magnitude = (magnitude * FILTER_GAIN[rate] + (1 << (FILTER_GAIN_SHIFT - 1))) >> FILTER_GAIN_SHIFT
    magnitude = min(magnitude, (1 << 14) - 1)
    phase = angle_a - (1 << 13) - ((23 * half_step) >> 5) - ((doppler * (2 * hypothesis + half)) >> 9)
    x, y = rotate(magnitude, signed(phase, ANGLE_BITS))
    gain_i = saturate((x + 2) >> 2, 12)
    gain_q = saturate((y + 2) >> 2, 12)
    return {"gain_i": gain_i, "gain_q": gain_q, "doppler": doppler, "delay": delay,
            "peak": hypothesis, "half_step": half_step}


def pack(fields):
    """Tracked-state bits 62:0 (context bits 126:64)."""
    word = fields["gain_i"] & 0xFFF
    word |= (fields["gain_q"] & 0xFFF) << 12
    word |= (fields["doppler"] & 0xFFFF) << 24
    word |= (fields["delay"] & 0x3FF) << 52
    word |= 1 << 62
    return word


def estimate_burst(sample_i8, sample_q8, start, step, freq):
    """Whole-block result for one burst, as fields and the packed 63-bit word."""
    fields = estimate(channel(sample_i8, sample_q8, start, step, freq), step)
    fields["word"] = pack(fields)
    return fields


def acquire(cmp_i, cmp_q, start, plan):
    """Tracked state for a burst from the 12-bit composite and its 64-bit carrier plan word."""

    class EightBit:
        def __init__(self, samples):
            self.samples = samples

        def __getitem__(self, n):
            return (self.samples[n] & 0xFFF) >> 4

    freq = plan & INDEX_MASK
    step = (plan >> 32) & 0x7FFFFF
    return estimate_burst(EightBit(cmp_i), EightBit(cmp_q), start, step, freq)["word"]


def result_offset(step):
    """Latest offset from S of the cycle in which res_valid rises, with the estimator free."""
    return last_offset(step) + CHANNEL_LATENCY + GRANT_WAIT + ESTIMATOR_LATENCY
