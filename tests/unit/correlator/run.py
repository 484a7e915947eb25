#!/usr/bin/env python3
"""Correlator unit test: random bursts through the RTL, compared with the bit-exact model."""

import argparse
import cmath
import math
import os
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

from qsic_model import correlator  # noqa: E402
from qsic_model.control import NUM_LANES  # noqa: E402
import burst  # noqa: E402

RTL = ["qsic_pkg.sv", "qsic_corr_tables_pkg.sv", "qsic_corr_mixer.sv", "qsic_corr_channel.sv",
       "qsic_corr_divider.sv", "qsic_corr_vector.sv", "qsic_corr_rotate.sv", "qsic_corr_estimator.sv",
       "qsic_correlator.sv"]
STEP_4 = 4194304
STEP_24 = 699051
RESET_LINES = 8
CLOCK_HZ = 155e6
DEADLINE = 940


def step_for(sps):
    return int(math.ceil((1 << 24) / sps))


class Scenario:
    def __init__(self, lines, seed):
        self.lines = lines
        self.rng = np.random.default_rng(seed)
        self.signal = np.zeros(lines, dtype=complex)
        self.bursts = []
        self.arms = {}
        self.cancels = {}
        self.ready = np.ones(lines, dtype=int)
        self.hold = np.zeros(lines, dtype=int)

    def add_burst(self, lane, tag, start, sps, doppler_hz, arm_line=None, amplitude=None, expect=True,
                  carrier_hz=None):
        rng = self.rng
        step = step_for(sps)
        if carrier_hz is None:
            freq = int(rng.integers(-300000, 300000)) & 0xFFFFF
        else:
            freq = int(round(carrier_hz / CLOCK_HZ * (1 << 20))) & 0xFFFFF
        symbols = list(correlator.UNIQUE_WORD) + [int(s) for s in rng.integers(0, 8, 64)]
        delay = float(rng.uniform(-3.5, 3.5))
        amplitude = amplitude if amplitude is not None else float(rng.uniform(150, 300))
        gain = amplitude * cmath.exp(1j * rng.uniform(-math.pi, math.pi))
        i, q = burst.composite(self.lines, start, step, freq, symbols, delay, doppler_hz, gain, 0.0, rng)
        self.signal += np.array(i) + 1j * np.array(q)
        arm_line = arm_line if arm_line is not None else start - int(rng.integers(1, 30))
        while arm_line in self.arms:
            arm_line += 1
        self.arms[arm_line] = (lane, tag, start, step, freq)
        self.bursts.append({"lane": lane, "tag": tag, "start": start, "step": step, "freq": freq,
                            "sps": sps, "delay": delay, "doppler_hz": doppler_hz, "gain": gain,
                            "expect": expect})

    def composite(self, noise):
        total = self.signal + noise * (self.rng.standard_normal(self.lines)
                                       + 1j * self.rng.standard_normal(self.lines))
        i = np.clip(np.round(total.real), -2048, 2047).astype(int)
        q = np.clip(np.round(total.imag), -2048, 2047).astype(int)
        return [(v & 0xFFF) >> 4 for v in i], [(v & 0xFFF) >> 4 for v in q]


def build_scenario(seed):
    s = Scenario(11800, seed)
    rng = s.rng

    # every channel with one start at 24 samples per symbol, Doppler near 100 kHz
    for lane in range(NUM_LANES):
        s.add_burst(lane, lane, 1000, 24.0, float(rng.choice([-1, 1]) * rng.uniform(90e3, 100e3)),
                    arm_line=960 + lane, amplitude=120.0)

    # 4 samples per symbol and other rates, with backpressure
    for lane in range(4):
        s.add_burst(lane % NUM_LANES, 8 + lane, 2200 + 37 * lane, 4.0, float(rng.uniform(-100e3, 100e3)))
    for number, sps in enumerate((6.0, 9.5, 13.0, 17.3)):
        s.add_burst((4 + number) % NUM_LANES, 12 + number, 2600 + 11 * number, sps,
                    float(rng.uniform(-60e3, 60e3)))
    s.ready[2250:3700] = (rng.random(1450) > 0.4).astype(int)

    # cancel while correlating, a late arm, and a hold
    s.add_burst(0, 3, 4000, 8.0, 20e3, expect=False)
    s.cancels[4150] = 0x01
    s.add_burst(1, 4, 4000, 5.0, -20e3, arm_line=4003, expect=False)
    s.add_burst(2, 5, 4100, 11.0, 40e3)
    s.hold[4500:4540] = 1
    s.add_burst(3, 6, 4600, 4.0, 70e3, arm_line=4520, expect=False)
    s.add_burst(3, 7, 5800, 24.0, -99e3)
    s.add_burst(5 % NUM_LANES, 2, 5800, 4.0, 99e3)

    # cancel while the estimator holds the burst
    cancelled = 6 % NUM_LANES
    s.add_burst(cancelled, 1, 7000, 4.0, 10e3, expect=False)
    s.cancels[7000 + correlator.last_offset(STEP_4) + 12] = 1 << cancelled
    s.add_burst(cancelled, 11, 8000, 7.0, -30e3)

    # two carriers on air together, 60 MHz apart at 24 and 100 MHz apart at 4 samples per symbol
    s.add_burst(0, 14, 8800, 24.0, 20e3, carrier_hz=-30e6)
    s.add_burst(1, 15, 8800, 24.0, -20e3, carrier_hz=30e6)
    s.add_burst(3, 12, 11300, 4.0, 10e3, carrier_hz=-50e6)
    s.add_burst(2, 13, 11300, 4.0, -10e3, carrier_hz=50e6)
    return s


class ByIndex:
    """Samples of the run looked up by composite index, for an index that starts at base."""

    def __init__(self, samples, base):
        self.samples = samples
        self.base = base

    def __getitem__(self, index):
        return self.samples[(index - self.base) & correlator.INDEX_MASK]


def write_stim(s, i8, q8, path, base):
    with open(path, "w") as handle:
        for line in range(s.lines):
            rst = 0 if line < RESET_LINES else 1
            arm = s.arms.get(line)
            fields = [rst, s.hold[line], i8[line], q8[line], (line + base) & correlator.INDEX_MASK]
            if arm and rst:
                fields += [1, arm[0], arm[1], (arm[2] + base) & correlator.INDEX_MASK, arm[3], arm[4]]
            else:
                fields += [0, 0, 0, 0, 0, 0]
            fields += [s.cancels.get(line, 0), s.ready[line]]
            handle.write(" ".join(f"{v:x}" for v in fields) + "\n")


def verilate_command():
    if not os.environ.get("VERILATE"):
        sys.exit("VERILATE is not set: run the test through make")
    return os.environ["VERILATE"].split()


def simulate(build, stim_dir):
    binary = os.path.join(build, "obj", "Vtb_qsic_correlator")
    sources = [os.path.join(ROOT, "rtl", name) for name in RTL] + [os.path.join(HERE, "tb_qsic_correlator.sv")]
    command = verilate_command() + ["--binary", "--timing", "-j", "2", "-Wno-fatal", "--top-module", "tb_qsic_correlator",
               "-Mdir", os.path.join(build, "obj")] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    subprocess.run([binary], check=True, cwd=stim_dir, stdout=subprocess.DEVNULL)
    results = []
    finished = False
    with open(os.path.join(stim_dir, "results.txt")) as handle:
        for text in handle:
            words = text.split()
            if words[0] == "result":
                results.append((int(words[1]), int(words[2]), int(words[3]), int(words[4], 16)))
            elif words[0] == "end":
                finished = True
    if not finished:
        raise RuntimeError("simulation did not reach the end of stim.txt")
    return results


def check(s, i8, q8, results, base):
    failures = []
    expected = {}
    for b in s.bursts:
        if b["expect"]:
            start = (b["start"] + base) & correlator.INDEX_MASK
            fields = correlator.estimate_burst(ByIndex(i8, base), ByIndex(q8, base), start, b["step"], b["freq"])
            expected[(b["lane"], b["tag"])] = (b, fields)
    seen = set()
    latencies = []
    for line, lane, tag, word in results:
        key = (lane, tag)
        if key not in expected:
            failures.append(f"unexpected result lane {lane} tag {tag} at line {line}")
            continue
        if key in seen:
            failures.append(f"second result for lane {lane} tag {tag}")
        seen.add(key)
        b, fields = expected[key]
        if word != fields["word"]:
            failures.append(f"lane {lane} tag {tag}: RTL {word:016x} model {fields['word']:016x}")
        latency = line - b["start"]
        latencies.append((b["sps"], lane, tag, latency))
        if latency > DEADLINE and s.ready[b["start"]:line].all() and not s.hold[b["start"]:line].any():
            failures.append(f"lane {lane} tag {tag}: result at S + {latency}, after S + {DEADLINE}")
    for key in expected:
        if key not in seen:
            failures.append(f"no result for lane {key[0]} tag {key[1]}")
    return failures, latencies


ACCURACY_CASES = (
    (24.0, (90e3, 100e3), 0.0),
    (4.0, (90e3, 100e3), 0.0),
    (24.0, (0.0, 10e3), 0.0),
    (4.0, (0.0, 10e3), 0.0),
    (24.0, (0.0, 10e3), 60e6),
    (4.0, (0.0, 10e3), 100e6),
)


def accuracy(seed, count):
    """Acquired against true values for single bursts and for a burst with a second carrier on air,
    from the model (bit-exact with the RTL)."""
    rng = np.random.default_rng(seed)
    rows = []
    for sps, doppler_range, spacing_hz in ACCURACY_CASES:
        step = step_for(sps)
        stats = {"delay": [], "doppler": [], "gain": [], "phase": [], "uncorrected": []}
        for _ in range(count):
            s = Scenario(1300, int(rng.integers(1 << 30)))
            carrier_hz = float(rng.uniform(-CLOCK_HZ / 2, CLOCK_HZ / 2))
            s.add_burst(0, 0, 100, sps, float(rng.choice([-1, 1]) * rng.uniform(*doppler_range)),
                        carrier_hz=carrier_hz)
            if spacing_hz:
                other_hz = (carrier_hz + spacing_hz + CLOCK_HZ / 2) % CLOCK_HZ - CLOCK_HZ / 2
                s.add_burst(1, 1, 100 + int(rng.integers(0, 40)), sps, 0.0, carrier_hz=other_hz)
            i8, q8 = s.composite(8.0)
            b = s.bursts[0]
            sums = correlator.channel(i8, q8, b["start"], step, b["freq"])
            r = correlator.estimate(sums, step)
            gain = complex(r["gain_i"], r["gain_q"])
            stats["delay"].append(r["delay"] / 64 - b["delay"])
            stats["doppler"].append(r["doppler"] * 155e6 / (1 << 24) - b["doppler_hz"])
            stats["gain"].append(abs(gain) / abs(b["gain"]))
            stats["phase"].append(math.degrees(cmath.phase(gain / b["gain"])))
            peak = r["peak"] - correlator.HYPOTHESIS_MIN
            total = complex(*sums["total"][peak]) * correlator.FILTER_GAIN[sums["rate"]] \
                / (1 << correlator.FILTER_GAIN_SHIFT)
            stats["uncorrected"].append(abs(total) / (2 * 127 / 128) / abs(b["gain"]))
        rows.append((sps, doppler_range, spacing_hz, stats))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "corr"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--base", type=lambda text: int(text, 0), default=(1 << 20) - 4000,
                        help="composite index of the first line; the default wraps the index mid-run")
    parser.add_argument("--bad-input", action="store_true",
                        help="corrupt one composite sample after the model has run, to show a failure")
    parser.add_argument("--accuracy", type=int, default=40, help="bursts a case in the accuracy table")
    args = parser.parse_args()
    # the simulation runs in the case folder, so the build folder is taken as a full path
    args.build = os.path.abspath(args.build)

    stim_dir = os.path.join(args.build, "case")
    os.makedirs(stim_dir, exist_ok=True)
    s = build_scenario(args.seed)
    i8, q8 = s.composite(10.0)
    stim_i8 = list(i8)
    if args.bad_input:
        first = s.bursts[0]
        centre = first["start"] + 4 * 24 + 10 * 24
        stim_i8[centre] = (stim_i8[centre] + 0x40) & 0xFF
    write_stim(s, stim_i8, q8, os.path.join(stim_dir, "stim.txt"), args.base)
    results = simulate(args.build, stim_dir)
    failures, latencies = check(s, i8, q8, results, args.base)

    print(f"{len(results)} results, {sum(b['expect'] for b in s.bursts)} expected")
    for sps, lane, tag, latency in sorted(latencies):
        print(f"  sps {sps:5.2f} lane {lane} tag {tag:2d}: result at S + {latency}")
    if args.accuracy:
        print("acquired minus true, noise 8 LSB rms, amplitude 150 to 300 LSB")
        for sps, doppler_range, spacing_hz, stats in accuracy(args.seed + 100, args.accuracy):
            gain = np.array(stats["gain"])
            carriers = f"second carrier {spacing_hz / 1e6:.0f} MHz away" if spacing_hz else "single"
            print(f"  sps {sps:4.1f} Doppler {doppler_range[0] / 1e3:.0f}-{doppler_range[1] / 1e3:.0f} kHz, {carriers}: "
                  f"delay rms {np.sqrt(np.mean(np.square(stats['delay']))):.3f} max {np.max(np.abs(stats['delay'])):.3f} "
                  f"sample, Doppler rms {np.sqrt(np.mean(np.square(stats['doppler']))):.0f} Hz, "
                  f"|gain| ratio {gain.mean():.3f} ({gain.min():.3f} to {gain.max():.3f}), "
                  f"phase rms {np.sqrt(np.mean(np.square(stats['phase']))):.2f} deg, "
                  f"uncorrected |gain| ratio {np.mean(stats['uncorrected']):.3f}")
    if failures:
        for text in failures:
            print("FAIL " + text)
        print(f"FAIL {len(failures)} mismatches")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
