"""Seeded stimulus for the bench runs: synthetic bursts, announcements, symbol words, AXI."""

import math

import numpy as np

from .axi import plan_address
from .block import Access, CORE_RELEASE_LINES, STIM_FIELDS
from .control import Plan, make_plan

CLOCK_HZ = 155e6
FREQ_STEP_HZ = CLOCK_HZ / 2 ** 20
ROLL_OFF = 0.25
PULSE_SYMBOLS = 8
AXI_GAP = 40


def rrc(t, beta=ROLL_OFF):
    t = np.asarray(t, dtype=float)
    out = np.empty_like(t)
    edge = 1 / (4 * beta)
    for position, value in np.ndenumerate(t):
        if abs(value) < 1e-9:
            out[position] = 1 - beta + 4 * beta / math.pi
        elif abs(abs(value) - edge) < 1e-9:
            out[position] = beta / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta))
                                                   + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
        else:
            out[position] = ((math.sin(math.pi * value * (1 - beta))
                              + 4 * beta * value * math.cos(math.pi * value * (1 + beta)))
                             / (math.pi * value * (1 - (4 * beta * value) ** 2)))
    return out


# A lane's gain is in composite LSBs for a symbol of unit magnitude, so the
# pulse is scaled to a peak of 1.
PEAK = 1 - ROLL_OFF + 4 * ROLL_OFF / math.pi


def pack_words(symbols):
    words = []
    for first in range(0, len(symbols), 10):
        word = 0
        for k, symbol in enumerate(symbols[first:first + 10]):
            word |= (symbol & 7) << (3 * k)
        words.append(word)
    return words


class Scenario:
    """One bench run, built in simulation lines (line 0 is the first clock edge)."""

    def __init__(self, name, lines, seed, unique_word):
        self.name = name
        self.lines = lines
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.unique_word = list(unique_word)
        self.stim = {name: np.zeros(lines, dtype=np.int64) for name in STIM_FIELDS}
        self.stim["rst_n"][:] = 1
        self.stim["axi_rst_n"][:] = 1
        self.signal = np.zeros(lines, dtype=complex)
        self.noise = 1.5
        self.accesses = []
        self.axi_next = 0
        self.bursts = []
        self.info = []
        self.hold = []
        self.withdrawn = []
        self.epoch = None
        self.symbol_busy = set()

    # resets and region

    def reset(self, first, length, which="rst_n"):
        self.stim[which][first:first + length] = 0
        if which == "rst_n":
            self.epoch = first + length + CORE_RELEASE_LINES

    def iso(self, first, length):
        self.stim["iso_en"][first:first + length] = 1

    def line(self, cycle):
        return self.epoch + cycle

    # AXI

    def access(self, op, address, wdata=0, at=None, mask=0xFFFFFFFF, note="", strobe=0xF, group=None,
               steady=False):
        start = self.axi_next if at is None else at
        start += start & 1
        access = Access(start, op, address, wdata, mask, note=note, strobe=strobe, group=group, steady=steady)
        self.accesses.append(access)
        self.axi_next = max(self.axi_next, start + AXI_GAP)
        return access

    def write_plan(self, slot, word, at=None):
        self.access(0, plan_address(slot), word & 0xFFFFFFFF, at=at)
        self.access(0, plan_address(slot, True), word >> 32)

    def read(self, address, at=None, mask=0xFFFFFFFF, note="", group=None, steady=False):
        return self.access(1, address, at=at, mask=mask, note=note, group=group, steady=steady)

    # traffic

    def announce(self, cycle, slot, start):
        line = self.line(cycle)
        while self.stim["slot_start"][line]:
            line += 1
        self.stim["slot_start"][line] = 1
        self.stim["slot_id"][line] = slot
        self.stim["slot_time"][line] = start & 1023
        return line - self.epoch

    def send_words(self, cycle, slot, words, last_flags=None, spacing=1, ends=True):
        if not ends:
            last_flags = [False] * len(words)
        cycles = []
        line = self.line(cycle)
        for number, word in enumerate(words):
            while line in self.symbol_busy:
                line += 1
            self.symbol_busy.add(line)
            self.stim["sym_valid"][line] = 1
            self.stim["sym_slot"][line] = slot
            self.stim["sym_data"][line] = word | (int(self.rng.integers(0, 4)) << 30)
            last = number == len(words) - 1 if last_flags is None else last_flags[number]
            self.stim["sym_last"][line] = int(last)
            cycles.append(line - self.epoch)
            line += spacing
        return cycles

    def symbols(self, plan_word, length=None):
        plan = Plan(plan_word)
        length = plan.length if length is None else length
        if plan.modulation:
            data = self.rng.integers(0, 8, max(0, length - len(self.unique_word)))
        else:
            data = 2 * self.rng.integers(0, 4, max(0, length - len(self.unique_word))) + 1
        return (self.unique_word + [int(s) for s in data])[:length]

    def add_waveform(self, plan_word, start_line, symbols, delay, doppler_hz, phase, amplitude):
        plan = Plan(plan_word)
        sps = (1 << 24) / plan.step
        span = plan.span
        first = max(0, start_line - 2 * int(sps))
        last = min(self.lines, start_line + span + 2 * int(sps))
        t = np.arange(first, last) - start_line
        wave = np.zeros(len(t), dtype=complex)
        for k, symbol in enumerate(symbols):
            centre = (4 + k) * sps + delay
            low = int(math.floor(centre - PULSE_SYMBOLS / 2 * sps)) - first + start_line
            high = int(math.ceil(centre + PULSE_SYMBOLS / 2 * sps)) - first + start_line + 1
            low = max(low, 0)
            high = min(high, len(t))
            if low >= high:
                continue
            wave[low:high] += rrc((t[low:high] - centre) / sps) * np.exp(2j * math.pi * symbol / 8)
        wave /= PEAK
        carrier_hz = plan.freq * FREQ_STEP_HZ + doppler_hz
        wave *= amplitude * np.exp(1j * (2 * math.pi * carrier_hz / CLOCK_HZ * t + phase))
        self.signal[first:last] += wave

    def burst(self, slot, plan_word, start, lead=None, words_at=None, delay=None, doppler_hz=None,
              phase=None, amplitude=160.0, symbols=None, send=True, spacing=1):
        """A burst starting at core index `start`, announced `lead` cycles ahead."""
        rng = self.rng
        lead = int(rng.integers(200, 900)) if lead is None else lead
        delay = float(rng.uniform(-3.0, 3.0)) if delay is None else delay
        doppler_hz = float(rng.uniform(-20e3, 20e3)) if doppler_hz is None else doppler_hz
        phase = float(rng.uniform(0, 2 * math.pi)) if phase is None else phase
        symbols = self.symbols(plan_word) if symbols is None else symbols
        announced = self.announce(start - lead, slot, start)
        plan = Plan(plan_word)
        if words_at is None:
            words_at = start + 32
        word_cycles = self.send_words(words_at, slot, pack_words(symbols), spacing=spacing) if send else []
        self.add_waveform(plan_word, self.line(start), symbols, delay, doppler_hz, phase, amplitude)
        burst = {"slot": slot, "plan": plan_word, "start": start, "epoch": self.epoch, "announced": announced,
                 "words": word_cycles, "delay": delay, "doppler_hz": doppler_hz, "phase": phase,
                 "amplitude": amplitude, "span": plan.span, "lane": plan.lane, "symbols": symbols}
        self.bursts.append(burst)
        return burst

    def hold_window(self, first, last):
        self.hold.append((first, last))

    def withdrawn_hold(self, first, last):
        """A BIST request withdrawn before the engines start, its short hold somewhere in first..last."""
        self.withdrawn.append((first, last))

    def end(self):
        """First line after the last activity of the run, with a short tail."""
        last = 0
        for access in self.accesses:
            last = max(last, access.start + 200)
        for burst in self.bursts:
            last = max(last, burst["epoch"] + burst["start"] + burst["span"] + 1032 + 100)
        for first, end in self.hold + self.withdrawn:
            last = max(last, end + 64)
        return last

    def trim(self, lines):
        if lines > self.lines:
            raise ValueError(f"{self.name} needs {lines} lines and has {self.lines}")
        self.lines = lines
        for name in self.stim:
            self.stim[name] = self.stim[name][:lines]
        self.signal = self.signal[:lines]

    def finish(self):
        noise = self.noise * (self.rng.standard_normal(self.lines) + 1j * self.rng.standard_normal(self.lines))
        total = self.signal + noise
        self.stim["cmp_i"][:] = np.clip(np.round(total.real), -2048, 2047).astype(np.int64)
        self.stim["cmp_q"][:] = np.clip(np.round(total.imag), -2048, 2047).astype(np.int64)
        return self.stim


def plan_word(lane, length, sps=4, freq_hz=0.0, mu=0, modulation=1, enable=1, step=None):
    step = round((1 << 24) / sps) if step is None else step
    freq = int(round(freq_hz / FREQ_STEP_HZ))
    return make_plan(freq=freq, length=length, step=step, mu=mu, lane=lane, modulation=modulation, enable=enable)

