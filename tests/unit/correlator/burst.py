"""Synthetic composite for the correlator tests: one RRC burst with delay, Doppler, gain and noise."""

import math

import numpy as np

ROLLOFF = 0.25
SPAN = 8
CLOCK_HZ = 155e6


def rrc(tau):
    beta = ROLLOFF
    tau = np.asarray(tau, dtype=float)
    out = np.empty_like(tau)
    for index, t in np.ndenumerate(tau):
        if abs(t) < 1e-9:
            value = 1.0 - beta + 4.0 * beta / math.pi
        elif abs(abs(t) - 1.0 / (4.0 * beta)) < 1e-9:
            value = beta / math.sqrt(2.0) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta))
                                             + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
        else:
            value = (math.sin(math.pi * t * (1 - beta)) + 4 * beta * t * math.cos(math.pi * t * (1 + beta))) \
                / (math.pi * t * (1 - (4 * beta * t) ** 2))
        out[index] = value
    return out / (1.0 - beta + 4.0 * beta / math.pi)


def composite(length, start, step, freq, symbols, delay, doppler_hz, gain, noise, rng, extra=None):
    """12-bit composite samples (I, Q lists) of a burst on the plan carrier plus Doppler.

    delay is in samples (later is positive), gain a complex amplitude in composite LSBs
    at index start, noise the rms of each of I and Q.
    """
    sps = (1 << 24) / step
    n = np.arange(length)
    m = n - start
    wave = np.zeros(length, dtype=complex)
    points = np.exp(1j * np.pi / 4 * np.asarray(symbols))
    for k, point in enumerate(points):
        centre = (4 + k) * sps + delay
        lo = max(0, int(math.floor(start + centre - 4 * sps)) - 1)
        hi = min(length, int(math.ceil(start + centre + 4 * sps)) + 2)
        if lo >= hi:
            continue
        tau = (m[lo:hi] - centre) / sps
        wave[lo:hi] += point * rrc(np.clip(tau, -4, 4)) * (np.abs(tau) <= 4)
    plan_rate = (freq if freq < (1 << 19) else freq - (1 << 20)) / (1 << 20)
    carrier = 2 * math.pi * (plan_rate + doppler_hz / CLOCK_HZ) * m
    signal = gain * wave * np.exp(1j * carrier)
    if extra is not None:
        signal += extra
    signal += noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    i = np.clip(np.round(signal.real), -2048, 2047).astype(int)
    q = np.clip(np.round(signal.imag), -2048, 2047).astype(int)
    return list(i), list(q)
