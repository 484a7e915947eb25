#!/usr/bin/env python3
"""Random bursts through qsic_lane in the simulator, every cycle compared with the lane model."""

import argparse
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from qsic_model import lane as lane_model  # noqa: E402

RTL_FILES = [
    "qsic_pkg.sv", "qsic_sram_256x32.sv", "qsic_clk_gate.sv", "qsic_rrc_table.sv", "qsic_sincos_table.sv",
    "qsic_lane_context.sv", "qsic_symbol_fetch.sv", "qsic_carrier_nco.sv", "qsic_rrc_interp.sv",
    "qsic_carrier_rotate.sv", "qsic_complex_gain.sv", "qsic_lms.sv", "qsic_lane.sv",
]
SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v"]
CELL_MODELS = ["sg13g2_stdcell.v", "sg13g2_udp.v"]

RESET_LINES = 4
SAMPLE_OFFSET = lane_model.SAMPLE_OFFSET
FEEDBACK_OFFSET = 1034
STEP_MIN = 699051
STEP_MAX = 1 << 22


def sat(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def context_word(rng, length, step, bank):
    word = rng.randrange(1 << 20)
    if rng.random() < 0.3:
        word = rng.randrange(-2000, 2000) & 0xFFFFF
    word |= length << 20
    word |= step << 32
    word |= rng.choice([0, 0, 1, 2, 3, 5, 8, 11, 15]) << 55
    word |= rng.randrange(8) << 59
    word |= rng.randrange(2) << 62
    word |= 1 << 63
    gain_i = rng.randrange(-2048, 2048)
    gain_q = rng.randrange(-2048, 2048)
    if rng.random() < 0.5:
        gain_i //= 8
        gain_q //= 8
    word |= (gain_i & 0xFFF) << 64
    word |= (gain_q & 0xFFF) << 76
    word |= (rng.randrange(-2000, 2000) & 0xFFFF) << 88
    word |= rng.randrange(4096) << 104
    word |= rng.choice([rng.randrange(1024), rng.randrange(1024), 0x200, 0x1FF]) << 116
    word |= 1 << 126
    word |= bank << 127
    return word


def plan_bursts(rng, count):
    """Bursts on one lane, at least 1,024 samples apart, some back to back."""
    bursts = []
    start = 200
    bank = 0
    for number in range(count):
        if rng.random() < 0.3:
            step = STEP_MAX
            length = rng.randrange(250, 600)
        else:
            step = rng.choice([STEP_MIN, STEP_MAX, rng.randrange(STEP_MIN, STEP_MAX + 1)])
            length = rng.choice([1, 2, 3, rng.randrange(1, 80)])
        ctx = context_word(rng, length, step, bank)
        symbols = [rng.randrange(8) for _ in range(length)]
        span = lane_model.span(length, step)
        bursts.append({"ctx": ctx, "start": start, "symbols": symbols, "span": span, "bank": bank})
        if span >= 1024 and rng.random() < 0.7:
            start += span
        else:
            start += max(span, 1024) + rng.randrange(0, 300)
        bank ^= 1
    return bursts


def build_stimulus(rng, bursts):
    end = bursts[-1]["start"] + bursts[-1]["span"] + SAMPLE_OFFSET + 80
    lines = end
    stim = [dict(rst_n=1, hold=0, ctx_valid=0, ctx_data=0, start=0, sym_wr_valid=0, sym_wr_bank=0,
                 sym_wr_addr=0, sym_wr_data=0, fb_i=0, fb_q=0, save_ack=0) for _ in range(lines)]
    for line in range(RESET_LINES):
        stim[line]["rst_n"] = 0

    # symbol words, written while the other bank plays
    for number, burst in enumerate(bursts):
        start_cycle = burst["start"] + SAMPLE_OFFSET - lane_model.LANE_INTERNAL
        load_cycle = start_cycle - rng.randrange(4, 60)
        burst["start_cycle"] = start_cycle
        burst["load_cycle"] = load_cycle
        if number == 0:
            first_write = RESET_LINES + 2
        else:
            first_write = bursts[number - 1]["start_cycle"] + 2
        words = []
        for index in range(0, len(burst["symbols"]), 10):
            word = 0
            for slot, symbol in enumerate(burst["symbols"][index:index + 10]):
                word |= symbol << (3 * slot)
            word |= rng.randrange(4) << 30
            words.append(word)
        cycle = first_write
        for address, word in enumerate(words):
            cycle += rng.randrange(1, 4)
            assert cycle < load_cycle
            stim[cycle].update(sym_wr_valid=1, sym_wr_bank=burst["bank"], sym_wr_addr=address, sym_wr_data=word)
        stim[load_cycle].update(ctx_valid=1, ctx_data=burst["ctx"])
        stim[start_cycle]["start"] = 1

    # core holds in the middle of some long bursts, clear of the symbol writes and loads
    for burst in bursts[:-1]:
        burst["hold"] = None
        if burst["span"] > 700 and rng.random() < 0.3:
            first = burst["start_cycle"] + rng.randrange(250, burst["span"] - 350)
            for cycle in range(first, first + rng.randrange(1, 40)):
                stim[cycle]["hold"] = 1
            burst["hold"] = first - (SAMPLE_OFFSET - lane_model.LANE_INTERNAL)

    # model with a composite built from the same bursts at another gain
    model = lane_model.Lane()
    truth = lane_model.Lane()
    for burst in bursts:
        model.load(burst["ctx"], burst["start"], burst["symbols"])
        ctx = burst["ctx"] & ~(0xF << 55)
        gain_i = lane_model.signed(ctx >> 64, 12)
        gain_q = lane_model.signed(ctx >> 76, 12)
        true_i = sat(gain_i + rng.randrange(-40, 41), 12)
        true_q = sat(gain_q + rng.randrange(-40, 41), 12)
        ctx &= ~(0xFFFFFF << 64)
        ctx |= ((true_i & 0xFFF) << 64) | ((true_q & 0xFFF) << 76)
        truth.load(ctx, burst["start"], burst["symbols"])
        burst["noisy"] = rng.random() < 0.2

    expect = [(0, 0, 0, 0) for _ in range(lines)]
    saves = []
    noisy_until = {}
    for burst in bursts:
        if burst["noisy"]:
            noisy_until[burst["start"]] = burst["start"] + burst["span"]
    stops = {b["hold"]: b for b in bursts if b.get("hold") is not None}
    for n in range(-SAMPLE_OFFSET, lines - SAMPLE_OFFSET):
        if n in stops:
            model.stop(n)
            noisy_until.pop(stops[n]["start"], None)
        sample = model.sample(n) if n >= 0 else (0, 0)
        reference = truth.sample(n) if n >= 0 else (0, 0)
        noisy = any(first <= n < last for first, last in noisy_until.items())
        if noisy:
            error = (rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
        else:
            error = (sat(reference[0] - sample[0] + rng.randrange(-3, 4), 12),
                     sat(reference[1] - sample[1] + rng.randrange(-3, 4), 12))
        if n >= 0:
            model.feedback(n, error[0], error[1])
            truth.feedback(n, 0, 0)
        cycle = n + SAMPLE_OFFSET
        if cycle >= 0:
            expect[cycle] = (sample[0], sample[1], 0, 0)
        fb_cycle = n + FEEDBACK_OFFSET
        if 0 <= fb_cycle < lines:
            stim[fb_cycle].update(fb_i=error[0], fb_q=error[1])
        for start, word in model.take_saves():
            burst = next(b for b in bursts if b["start"] == start)
            assert burst.get("hold") is None
            saves.append((start + burst["span"] - 1 + lane_model.SAVE_OFFSET, word))
        truth.take_saves()

    # saves, held until a random acknowledge
    save_valid = [0] * lines
    save_word = [0] * lines
    for cycle, word in saves:
        ack = cycle + rng.randrange(0, 6)
        stim[ack]["save_ack"] = 1
        for held in range(cycle, ack + 1):
            save_valid[held] = 1
            save_word[held] = word
    expect = [(e[0], e[1], save_valid[c], save_word[c]) for c, e in enumerate(expect)]
    for cycle in range(RESET_LINES + 1):
        expect[cycle] = None
    return stim, expect, len(saves)


def write_stimulus(stim, path):
    with open(path, "w") as handle:
        for s in stim:
            handle.write(f"{s['rst_n']:x} {s['hold']:x} {s['ctx_valid']:x} {s['ctx_data']:032x} {s['start']:x} "
                         f"{s['sym_wr_valid']:x} {s['sym_wr_bank']:x} {s['sym_wr_addr']:02x} "
                         f"{s['sym_wr_data']:08x} {s['fb_i'] & 0xFFF:03x} {s['fb_q'] & 0xFFF:03x} "
                         f"{s['save_ack']:x}\n")


def build(work):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("PDK_ROOT is not set")
    sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    sources = [os.path.join(ROOT, "rtl", name) for name in RTL_FILES]
    sources += [os.path.join(sram, name) for name in SRAM_MODELS]
    sources += [os.path.join(cells, name) for name in CELL_MODELS]
    sources.append(os.path.join(HERE, "tb_lane.sv"))
    for source in sources:
        if not os.path.exists(source):
            sys.exit(f"missing source {source}")
    if not os.environ.get("VERILATE"):
        sys.exit("VERILATE is not set: run the test through make")
    command = os.environ["VERILATE"].split() + ["--binary", "--timing", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "--top-module", "tb_lane", "-j", "2", "--Mdir", os.path.join(work, "obj"),
               "-o", "tb_lane"] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit("build failed")
    return os.path.join(work, "obj", "tb_lane")


def compare(expect, out_path):
    with open(out_path) as handle:
        got = [line.split() for line in handle]
    if len(got) != len(expect):
        return [f"{len(got)} output lines for {len(expect)} stimulus lines"]
    errors = []
    for cycle, (want, fields) in enumerate(zip(expect, got)):
        if want is None:
            continue
        if len(fields) != 4 or any("x" in f.lower() or "z" in f.lower() for f in fields):
            errors.append(f"cycle {cycle}: unreadable output {fields}")
            continue
        sample_i = lane_model.signed(int(fields[0], 16), 14)
        sample_q = lane_model.signed(int(fields[1], 16), 14)
        valid = int(fields[2], 16)
        word = int(fields[3], 16)
        if (sample_i, sample_q) != (want[0], want[1]):
            errors.append(f"cycle {cycle} (index {cycle - SAMPLE_OFFSET}): sample {sample_i},{sample_q}"
                          f" expected {want[0]},{want[1]}")
        if valid != want[2]:
            errors.append(f"cycle {cycle}: save_valid {valid} expected {want[2]}")
        elif valid and word != want[3]:
            errors.append(f"cycle {cycle}: save_data {word:016x} expected {want[3]:016x}")
    return errors


def run_seed(seed, bursts_count, work, binary, corrupt):
    rng = random.Random(seed)
    bursts = plan_bursts(rng, bursts_count)
    stim, expect, save_count = build_stimulus(rng, bursts)
    if corrupt:
        cycle = bursts[len(bursts) // 2]["start"] + SAMPLE_OFFSET + 40
        want = expect[cycle]
        expect[cycle] = (want[0] + 1, want[1], want[2], want[3])

    stim_path = os.path.join(work, f"stim_{seed}.txt")
    out_path = os.path.join(work, f"out_{seed}.txt")
    write_stimulus(stim, stim_path)
    if os.path.exists(out_path):
        os.remove(out_path)
    result = subprocess.run([binary, f"+stim={stim_path}", f"+out={out_path}"], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(out_path):
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        print(f"seed {seed}: simulation failed")
        return False

    errors = compare(expect, out_path)
    samples = sum(b["span"] for b in bursts)
    back_to_back = sum(1 for a, b in zip(bursts, bursts[1:]) if b["start"] == a["start"] + a["span"])
    holds = sum(1 for b in bursts if b.get("hold") is not None)
    print(f"seed {seed}: {len(bursts)} bursts ({back_to_back} back to back, {holds} held), {samples} burst samples, "
          f"{save_count} saves, {len(expect)} cycles, {len(errors)} mismatches")
    for error in errors[:10]:
        print("  " + error)
    return not errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1, help="first seed")
    parser.add_argument("--runs", type=int, default=4, help="number of seeds")
    parser.add_argument("--bursts", type=int, default=16)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "lane", "unit"))
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected sample, to show that a mismatch fails the run")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    binary = build(args.work)
    passed = all([run_seed(seed, args.bursts, args.work, binary, args.corrupt)
                  for seed in range(args.seed, args.seed + args.runs)])
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
