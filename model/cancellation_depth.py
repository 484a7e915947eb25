#!/usr/bin/env python3
"""Cancellation depth of the workload against carrier plans that do not overlap."""

import argparse
import cmath
import math
import statistics
import sys

from gen_cases import LATENCY, composite_power, residual_power, run_carriers
from qsic_model.control import split_tracked
from qsic_model.stimulus import CLOCK_HZ

# At 4 samples per symbol a carrier occupies 1.25 * 38.75 = 48.4 MHz, so at
# most three fit the 155 MHz of the complex composite. Four carriers that do
# not overlap need 8 samples per symbol.
PLANS = (
    ("workload, 4 x 38.75 MBd, 19 MHz apart", 4, [(lane - 1.5) * 19e6 for lane in range(4)], 16),
    ("4 x 38.75 MBd, 38.75 MHz apart", 4, [(lane - 1.5) * CLOCK_HZ / 4 for lane in range(4)], 16),
    ("3 x 38.75 MBd, 51.67 MHz apart", 4, [-CLOCK_HZ / 3, 0.0, CLOCK_HZ / 3], 16),
    ("4 x 19.375 MBd, 38.75 MHz apart", 8, [(lane - 1.5) * CLOCK_HZ / 4 for lane in range(4)], 8),
    ("1 x 38.75 MBd alone", 4, [0.0], 16),
)


def depth_db(run, result):
    info = dict(run.info)
    first = int(info["steady_first_line"])
    end = int(info["steady_last_line"]) + 1
    valid = sum(line[0] for line in result.expect[first:end])
    if end - first < 1000 or valid != end - first:
        raise ValueError(f"{valid} valid residual lines of {end - first} in the window")
    before = composite_power(run, first - LATENCY, end - LATENCY)
    after = residual_power(result, first, end)
    if not (before > 0 and after > 0):
        raise ValueError(f"power {before} before and {after} after cancellation")
    depth = 10 * math.log10(before / after)

    # the generator's own figure, rounded to 0.1 dB
    if abs(depth - float(info["cancellation_db"])) > 0.051:
        raise ValueError(f"depth {depth:.2f} dB, the generator gives {info['cancellation_db']} dB")
    return depth


def acquisition_errors(run, result):
    found = {(entry["slot"], entry["line"]): split_tracked(entry["tracked"]) for entry in result.acquisitions}
    phases = []
    dopplers = []
    for burst in run.bursts:
        tracked = found[(burst["slot"], burst["epoch"] + burst["start"])]
        gain = complex(tracked["gain_i"], tracked["gain_q"])
        phases.append(abs(math.degrees(cmath.phase(gain * cmath.exp(-1j * burst["phase"])))))
        dopplers.append(abs(tracked["doppler"] * CLOCK_HZ / 2 ** 24 - burst["doppler_hz"]))
    return statistics.median(phases), statistics.median(dopplers) / 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1, help="seed of the generator's runs (default 1)")
    options = parser.parse_args()

    # the workload run's seed, so that the first line matches its info.txt
    seed = options.seed * 1000
    print(f"{'Plan':36s} {'Depth dB':>8s} {'Phase deg':>9s} {'Doppler kHz':>11s}")
    for name, sps, carriers, count in PLANS:
        try:
            if any(abs(freq_hz) >= CLOCK_HZ / 2 for freq_hz in carriers):
                raise ValueError("a carrier lies outside the composite's band")
            run, result = run_carriers("depth", seed, carriers, sps=sps, count=count)
            depth = depth_db(run, result)
            phase, doppler = acquisition_errors(run, result)
        except Exception as error:
            print(f"cancellation_depth: {name}: {type(error).__name__}: {error}", file=sys.stderr)
            return 1
        print(f"{name:36s} {depth:8.1f} {phase:9.1f} {doppler:11.1f}", flush=True)
    print(f"seed {seed}, phase and Doppler errors of the acquisition are medians over the bursts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
