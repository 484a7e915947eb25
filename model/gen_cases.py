#!/usr/bin/env python3
"""Write the bench runs into tests/cases/ from the reference model."""

import argparse
import itertools
import math
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lane_count  # noqa: E402

lane_count.apply()

from qsic_model.axi import (  # noqa: E402
    COUNTER_ADDRESS, IDENTIFIER, STATUS, TRACK_HI_ZERO, plan_address, track_address,
)
from qsic_model.block import Block, REGION_READY_LINES, STIM_FIELDS  # noqa: E402
from qsic_model.control import (  # noqa: E402
    COUNTER_LIMIT, COUNTERS, LANES_PER_GROUP, LATENCY, NUM_LANES, NUM_SLOTS, Plan, split_tracked, make_plan,
)
from qsic_model.group import fetch_lines  # noqa: E402
from qsic_model.stimulus import Scenario, plan_word, pack_words  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESET_LINES = 16
MAX_LINES = 40000
STEP_24 = 699051

CLEAR_LINES = 200000


def switched(number):
    return LANES_PER_GROUP + number % LANES_PER_GROUP


def datapath():
    from qsic_model import correlator, lane
    return lane.Lane, correlator.acquire, list(correlator.UNIQUE_WORD)


# functions used by several runs

def start_run(name, lines, seed):
    lane_factory, acquire, unique_word = datapath()
    run = Scenario(name, lines, seed, unique_word)
    run.reset(0, RESET_LINES)
    run.reset(0, RESET_LINES, "axi_rst_n")
    run.axi_next = run.epoch + 40
    return run


def load_plans(run, plans):
    for slot, word in plans.items():
        run.write_plan(slot, word)
    return run.axi_next - run.epoch + 200


def read_counters(run, at=None, note=""):
    reads = []
    for number, name in enumerate(COUNTERS):
        reads.append((name, run.read(COUNTER_ADDRESS[name], at=at if number == 0 else None, note=note)))
    return reads


def expect_counters(reads, values):
    for name, access in reads:
        if name == "CANCELLED" and name not in values:
            continue
        if access.rdata != values.get(name, 0):
            raise AssertionError(f"{access.note}: {name} is {access.rdata}, the run expects {values.get(name, 0)}")


def stream(run, slots, first_start, count, plans, spacing=None, amplitude=160.0, **burst):
    bursts = []
    for number in range(count):
        slot = slots[number % len(slots)]
        word = plans[slot]
        start = first_start + number * (spacing if spacing else Plan(word).span)
        bursts.append(run.burst(slot, word, start, amplitude=amplitude, **burst))
    return bursts


def simulate(run):
    lane_factory, acquire, unique_word = datapath()
    run.trim(run.end())
    stim = run.finish()
    block = Block(lane_factory, acquire, keep_lane_samples=getattr(run, "keep_lane_samples", False))
    result = block.run(stim, run.accesses, run.hold, run.withdrawn)
    if result.violations:
        raise AssertionError(f"{run.name}: " + "; ".join(result.violations[:5]))
    return block, result


def write_run(run, result, directory):
    folder = os.path.join(directory, run.name)
    os.makedirs(folder, exist_ok=True)
    stim = run.stim
    widths = {"cmp_i": 3, "cmp_q": 3, "slot_id": 2, "slot_time": 3, "sym_slot": 2, "sym_data": 8}
    with open(os.path.join(folder, "stim.txt"), "w") as out:
        columns = [stim[name] for name in STIM_FIELDS]
        masks = {"cmp_i": 0xFFF, "cmp_q": 0xFFF}
        for line in range(run.lines):
            fields = []
            for name, column in zip(STIM_FIELDS, columns):
                value = int(column[line]) & masks.get(name, 0xFFFFFFFF)
                fields.append(f"{value:0{widths.get(name, 1)}x}")
            out.write(" ".join(fields) + "\n")
    free = set()
    for first, last in run.hold:
        free.update(range(first, last + 1))
    free.update(result.free)
    with open(os.path.join(folder, "expect.txt"), "w") as out:
        for line, (valid, res_i, res_q, ready) in enumerate(result.expect):
            if line in free:
                out.write("x x x x\n")
            else:
                out.write(f"{valid:x} {res_i:03x} {res_q:03x} {ready:x}\n")
    with open(os.path.join(folder, "axi.txt"), "w") as out:
        for access in sorted(run.accesses, key=lambda a: a.start):
            rdata = access.rdata if access.op else 0
            mask = access.mask if access.op else 0
            extra = ""
            if access.strobe != 0xF:
                extra += f" strb={access.strobe:x}"
            if access.group is not None:
                extra += f" one={access.group}"
            if access.ready:
                extra += f" ready={access.ready}"
            out.write(f"{access.start:x} {access.op:x} {access.address:04x} {access.wdata:08x} "
                      f"{access.resp:x} {rdata & mask:08x} {mask:08x}{extra}\n")
    with open(os.path.join(folder, "info.txt"), "w") as out:
        for key, value in run.info:
            out.write(f"{key} {value}\n")


def common_info(run, result):
    run.info[:0] = [("lines", run.lines), ("latency", LATENCY), ("seed", run.seed)]
    run.info.append(("epochs", " ".join(str(line) for line in result.epochs)))
    accepted = sum(1 for a in result.announcements if a["result"] == "accepted")
    run.info.append(("announcements", len(result.announcements)))
    run.info.append(("accepted", accepted))
    run.info.append(("played", len(result.plays)))


def residual_power(result, first, last):
    total = 0.0
    count = 0
    for valid, res_i, res_q, _ in result.expect[first:last]:
        if valid:
            i = res_i - 4096 if res_i & 0x800 else res_i
            q = res_q - 4096 if res_q & 0x800 else res_q
            total += i * i + q * q
            count += 1
    return total / max(count, 1)


def composite_power(run, first, last):
    i = run.stim["cmp_i"][first:last].astype(float)
    q = run.stim["cmp_q"][first:last].astype(float)
    return float((i * i + q * q).mean())


def cancellation_info(run, result, first, last):
    before = composite_power(run, first - LATENCY, last - LATENCY)
    after = residual_power(result, first, last)
    run.info.append(("cancellation_db", f"{10 * math.log10(max(before, 1e-9) / max(after, 1e-9)):.1f}"))


# runs

def run_carriers(name, seed, carriers, sps=4, count=16):
    run = start_run(name, MAX_LINES, seed)
    plans = {}
    for lane, freq_hz in enumerate(carriers):
        for slot in range(3 * lane, 3 * lane + 3):
            plans[slot] = plan_word(lane, 248, sps=sps, freq_hz=freq_hz, mu=3)
    span = Plan(plans[0]).span
    first = load_plans(run, plans) + 960
    for lane in range(len(carriers)):
        stream(run, list(range(3 * lane, 3 * lane + 3)), first + 128 * lane, count, plans,
               lead=int(run.rng.integers(100, 900)))
    reads = read_counters(run, at=run.line(first + count * span + LATENCY + 200), note=name)
    run.read(STATUS, at=run.line(first + 8 * 128 + count * span + LATENCY + 200))
    block, result = simulate(run)
    expect_counters(reads, {})
    steady = run.line(first + span + LATENCY + 896)
    end = run.line(first + count * span + LATENCY)
    run.info.append(("residual_per_kcycle", 1000))
    run.info.append(("steady_first_line", steady))
    run.info.append(("steady_last_line", end - 1))
    run.info.append(("lanes_active", len(carriers)))
    cancellation_info(run, result, steady, end)
    return run, result


def run_workload(seed):
    carriers = [(lane - (NUM_LANES - 1) / 2) * 19e6 for lane in range(NUM_LANES)]
    return run_carriers("workload", seed, carriers)


def run_turnaround(seed):
    run = start_run("turnaround", MAX_LINES, seed)
    run.keep_lane_samples = True
    plans = {
        1: plan_word(0, 248, sps=4, freq_hz=31e6, mu=2),
        2: plan_word(0, 248, sps=4, freq_hz=-42e6, mu=2),
        3: plan_word(switched(1), 280, sps=4, freq_hz=15e6, mu=2),
        4: plan_word(switched(1), 280, sps=4, freq_hz=-25e6, mu=2),
    }
    first = load_plans(run, plans) + 960

    # A lane's first sample can only be nonzero for a negative delay and its
    # last only for a delay above 3 samples, so the delays alternate and
    # every other boundary shows both of its edges at the ports.
    for slots, count, offset in (([1, 2], 6, 0), ([3, 4], 5, 300)):
        start = first + offset
        for number in range(count):
            slot = slots[number % 2]
            run.burst(slot, plans[slot], start, amplitude=700.0, delay=3.7 if number % 2 == 0 else -3.7)
            start += Plan(plans[slot]).span
    block, result = simulate(run)

    by_lane = {}
    for number, record in enumerate(result.plays):
        lane = record.plan.lane
        active = [line for line in range(record.first_line, record.last_line + 1)
                  if result.lane_samples[line - LATENCY][lane] != (0, 0)]
        record.active = (active[0], active[-1]) if active else (None, None)
        run.info.append((f"burst{number}_lane", lane))
        run.info.append((f"burst{number}_first_line", record.first_line))
        run.info.append((f"burst{number}_last_line", record.last_line))
        run.info.append((f"burst{number}_first_active_line", record.active[0]))
        run.info.append((f"burst{number}_last_active_line", record.active[1]))
        by_lane.setdefault(lane, []).append(record)
    largest = 0
    observable = 0
    for records in by_lane.values():
        for earlier, later in zip(records, records[1:]):
            largest = max(largest, later.first_line - earlier.last_line)
            if earlier.active[1] == earlier.last_line and later.active[0] == later.first_line:
                observable += 1
    run.info.append(("turnaround_cycles", largest))
    run.info.append(("observable_boundaries", observable))
    return run, result


def run_slots(seed):
    run = start_run("slots", MAX_LINES, seed)
    # With eight lanes, lanes 4 to 7 play at 4.5 samples a symbol, so a lane
    # that took the step of a later load in its round would play at the
    # wrong rate.
    plans = {}
    for round_number in range(3):
        for lane in range(NUM_LANES):
            plans[8 * round_number + lane + 16] = plan_word(lane, 200, sps=4 if lane < 4 else 4.5,
                                                            freq_hz=run.rng.uniform(-20e6, 20e6), mu=2,
                                                            modulation=lane & 1)
    first = load_plans(run, plans) + 960
    leads = [lambda k: 900 - k, lambda k: 39 - k, lambda k: 960 - k]
    for round_number in range(3):
        start = first + 1024 * round_number
        for lane in range(NUM_LANES):
            slot = 8 * round_number + lane + 16
            run.burst(slot, plans[slot], start, lead=leads[round_number](lane))
    reads = read_counters(run, at=run.line(first + 3 * 1024 + LATENCY + 400), note="slots")
    block, result = simulate(run)
    expect_counters(reads, {})
    for burst, outcome in zip(run.bursts, result.announcements):
        if outcome["result"] != "accepted":
            raise AssertionError(f"slots: announcement of slot {burst['slot']} was {outcome['result']}")
    run.info.append(("common_start_lines", " ".join(str(run.line(first + 1024 * r)) for r in range(3))))
    cancellation_info(run, result, run.line(first + LATENCY + 64), run.line(first + 3 * 1024 + LATENCY))
    return run, result


def run_plan(seed):
    run = start_run("plan", MAX_LINES, seed)
    old = plan_word(2, 150, sps=4, freq_hz=2.0e6, mu=2)
    new = plan_word(3, 180, sps=5, freq_hz=-6.0e6, mu=4, modulation=0)
    plans = {10: old, 5: plan_word(1, 120, sps=4, freq_hz=5.5e6, mu=1), 9: plan_word(0, 120, sps=4, freq_hz=-7.5e6)}
    first = load_plans(run, plans) + 200
    run.info.append(("old_plan_slot10", f"{old:016x}"))
    run.info.append(("new_plan_slot10", f"{new:016x}"))

    # slot 10: lower word staged, announcement, upper word commits in flight
    announce_a = first + 100
    run.access(0, plan_address(10), new & 0xFFFFFFFF, at=run.line(announce_a - 100))
    burst_a = run.burst(10, old, announce_a + 500, lead=500)
    run.access(0, plan_address(10, True), new >> 32, at=run.line(announce_a + 100))
    run.read(plan_address(10), at=run.line(announce_a + 200))
    run.read(plan_address(10, True))
    start_b = burst_a["start"] + 1500
    burst_b = run.burst(10, new, start_b, lead=600)
    run.info.append(("burst_old_plan_first_line", run.line(burst_a["start"] + LATENCY)))
    run.info.append(("burst_new_plan_first_line", run.line(burst_b["start"] + LATENCY)))

    # upper word written alone keeps the lower word of its own slot
    edited = (plans[5] & 0xFFFFFFFF) | (((plans[5] >> 32) & ~(0xF << 23)) | (6 << 23)) << 32
    later = start_b + 400
    run.access(0, plan_address(9), plans[9] & 0xFFFFFFFF, at=run.line(later))
    run.access(0, plan_address(9, True), plans[9] >> 32)
    run.access(0, plan_address(5, True), edited >> 32)
    run.read(plan_address(5))
    run.read(plan_address(5, True))
    run.read(plan_address(9))
    burst_c = run.burst(5, edited, later + 900, lead=700)
    run.burst(9, plans[9], later + 1100, lead=700)

    # upper word alone with enable 0
    disabled = edited & ~(1 << 63)
    run.access(0, plan_address(5, True), disabled >> 32, at=run.line(burst_c["start"] + 2000))
    run.announce(burst_c["start"] + 2300, 5, burst_c["start"] + 2700)
    reads = read_counters(run, at=run.line(burst_c["start"] + 2500), note="plan")
    block, result = simulate(run)
    expect_counters(reads, {"DROP_DISABLED": 1})
    return run, result


def run_overbook(seed):
    run = start_run("overbook", MAX_LINES, seed)
    plans = {
        20: plan_word(1, 200, sps=4, freq_hz=1e6, mu=2),
        21: plan_word(1, 200, sps=4, freq_hz=-3e6, mu=2),
        22: plan_word(2, 150, sps=4, freq_hz=4e6, mu=2),
        23: plan_word(0, 2560, sps=4, freq_hz=-8e6, mu=2),
        24: plan_word(3, 2561, sps=4, freq_hz=8e6, mu=2),
        25: plan_word(1, 180, sps=4, freq_hz=6e6, mu=2),
        26: plan_word(switched(0), 180, sps=4, freq_hz=-6e6, mu=2),
        27: plan_word(switched(1), 180, sps=4, freq_hz=-1e6, mu=2),
    }
    first = load_plans(run, plans) + 960
    expected = {name: 0 for name in COUNTERS if name != "CANCELLED"}

    # the long burst on lane 0 runs under everything else
    run.burst(23, plans[23], first, lead=900, amplitude=120.0)

    # lane 1 overbooked at its announcement
    run.burst(20, plans[20], first + 100, lead=800)
    run.burst(21, plans[21], first + 1100, lead=700)
    expected["DROP_OVERBOOK"] += 1
    expected["DROP_SYMBOL"] += 20

    # late stream on lane 2: the last word one cycle after the window
    late = first + 2500
    late_words = pack_words(run.burst(22, plans[22], late, lead=600, send=False)["symbols"])
    run.send_words(late + 900, 22, late_words[:-1], ends=False)
    run.send_words(late + 961, 22, late_words[-1:])
    expected["DROP_SYMBOL"] += 1
    expected["DROP_LATE"] += 1

    # window edges on lanes 3 to 5
    edge = first + 4000
    symbols = run.symbols(plans[25])
    words = pack_words(symbols)
    run.burst(25, plans[25], edge, lead=500, symbols=symbols, send=False)
    run.send_words(edge + 31, 25, words[:1], [False])
    run.send_words(edge + 32, 25, words[:-1], ends=False)
    run.send_words(edge + 960, 25, words[-1:], [True])
    expected["DROP_SYMBOL"] += 1
    symbols = run.symbols(plans[26])
    words = pack_words(symbols)
    announced = run.burst(26, plans[26], edge + 200, lead=400, symbols=symbols, send=False)["announced"]
    run.send_words(announced + 1, 26, words[:1], [False])
    run.send_words(edge + 200 + 32, 26, words)
    expected["DROP_SYMBOL"] += 1
    symbols = run.symbols(plans[27])
    words = pack_words(symbols)
    run.burst(27, plans[27], edge + 400, lead=700, symbols=symbols, send=False)
    run.send_words(edge + 400 + 32, 27, words[:-1], ends=False)
    run.send_words(edge + 400 + 961, 27, words[-1:])
    expected["DROP_SYMBOL"] += 1
    expected["DROP_LATE"] += 1

    # both late bursts are counted at the load deadline, well before their launch
    late_reads = [run.read(COUNTER_ADDRESS["DROP_LATE"], at=run.line(start + 1000), note="DROP_LATE at S + 1000")
                  for start in (late, edge + 400)]

    # length 2,561 is refused, and its words find no record
    long_start = first + 6000
    run.announce(long_start - 500, 24, long_start)
    run.send_words(long_start + 32, 24, [0x12345678, 0x0ABCDEF0, 0x3FFFFFFF])
    expected["DROP_PLAN"] += 1
    expected["DROP_SYMBOL"] += 3

    # announcement window edges
    run.announce(long_start + 200, 25, long_start + 200 + 31)
    run.announce(long_start + 300, 25, long_start + 300 + 961)
    expected["DROP_WINDOW"] += 2
    reads = read_counters(run, at=run.line(long_start + 1800), note="overbook")
    block, result = simulate(run)
    expect_counters(reads, expected)
    if [access.rdata for access in late_reads] != [1, 2]:
        raise AssertionError(f"overbook: DROP_LATE reads {[access.rdata for access in late_reads]} at S + 1000")
    for outcome in result.announcements:
        run.info.append((f"announce_{outcome['line']}", f"slot {outcome['slot']} {outcome['result']}"))
    return run, result


def run_region(seed):
    run = start_run("region", MAX_LINES, seed)
    plans = {slot: plan_word(lane, 220, sps=4, freq_hz=run.rng.uniform(-15e6, 15e6), mu=2)
             for slot, lane in ((40, switched(1)), (41, switched(1)), (42, switched(0)), (43, switched(3)),
                                (44, 0), (45, 1), (46, switched(1)), (47, switched(0)))}
    # With four lanes a group, lane 6 plays across both pulses as well, so
    # that every switched lane meets the region going off.
    wide = LANES_PER_GROUP > 2
    if wide:
        for slot in (48, 49):
            plans[slot] = plan_word(switched(2), 220, sps=4, freq_hz=run.rng.uniform(-15e6, 15e6), mu=2)
    for slot, lane in ((50, switched(1)), (51, switched(2)), (52, switched(0))):
        plans[slot] = plan_word(lane, 220, sps=4, freq_hz=run.rng.uniform(-15e6, 15e6), mu=2)
    first = load_plans(run, plans) + 960
    expected = {name: 0 for name in COUNTERS if name != "CANCELLED"}
    for slot, lane in ((44, 0), (45, 1)):
        stream(run, [slot], first + 64 * lane, 6, plans, spacing=1024)

    # pulse 1 rises while one switched lane plays and takes the words of its
    # next burst, and another waits to play a burst that is complete
    rise = first + LATENCY + 400
    run.burst(40, plans[40], first, lead=700)
    run.burst(41, plans[41], rise - 150, lead=500, words_at=rise - 100, spacing=10)
    run.burst(42, plans[42], rise - 200, lead=500)
    if wide:
        run.burst(48, plans[48], first + 100, lead=700)
    expected["DROP_REGION"] += 2
    # every word from the cycle of the rise on
    expected["DROP_SYMBOL"] += 12
    length = 300
    run.iso(run.line(rise), length)

    # announced with the region off, words across the falling edge
    run.burst(43, plans[43], rise + 200, lead=100, words_at=rise + 250, spacing=10)
    expected["DROP_REGION"] += 1
    expected["DROP_SYMBOL"] += 22
    run.read(STATUS, at=run.line(rise + 150), mask=0xF001, note="region off")

    # region_ready rises four cycles after iso_en falls: announcements in the
    # two cycles before are dropped, the one at the rise is taken
    ready_rise = rise + length + REGION_READY_LINES
    edge = [run.burst(50, plans[50], ready_rise - 2 + 40, lead=40),
            run.burst(51, plans[51], ready_rise - 1 + 40, lead=40),
            run.burst(52, plans[52], ready_rise + 600, lead=600)]
    if [burst["announced"] for burst in edge] != [ready_rise - 2, ready_rise - 1, ready_rise]:
        raise AssertionError("region: edge announcements moved")
    expected["DROP_REGION"] += 2
    expected["DROP_SYMBOL"] += 44

    # back on: a new burst, then a minimum pulse in mid-burst
    run.read(STATUS, at=run.line(rise + length + 100), mask=0xF001, note="region on")
    run.burst(46, plans[46], rise + 1000, lead=600)
    start = rise + 2000
    run.burst(47, plans[47], start, lead=700)
    if wide:
        run.burst(49, plans[49], start + 100, lead=700)
    second = start + LATENCY + 300
    run.iso(run.line(second), 8)
    reads = read_counters(run, at=run.line(max(second + 1400, first + 6 * 1024 + 600)), note="region")
    block, result = simulate(run)
    expect_counters(reads, expected)
    run.info.append(("iso_rise_lines", f"{run.line(rise)} {run.line(second)}"))
    run.info.append(("iso_fall_lines", f"{run.line(rise + length)} {run.line(second + 8)}"))
    run.info.append(("ready_rise_line", run.line(ready_rise)))
    for outcome in result.announcements:
        if outcome["slot"] in (50, 51, 52):
            run.info.append((f"announce_{outcome['line']}", f"slot {outcome['slot']} {outcome['result']}"))
    if [o["result"] for o in result.announcements if o["slot"] in (50, 51, 52)] != \
            ["DROP_REGION", "DROP_REGION", "accepted"]:
        raise AssertionError("region: edge announcements not dropped, dropped, taken")
    edge_plays = [record for record in result.plays if record.slot == 52]
    if len(edge_plays) != 1 or getattr(edge_plays[0], "cancel_line", None):
        raise AssertionError("region: slot 52 did not play in full")
    for record in result.plays:
        cut = getattr(record, "cancel_line", None)
        run.info.append((f"play_slot{record.slot}", f"lane {record.plan.lane} lines {record.first_line} "
                                                    f"{record.last_line}" + (f" cut {cut}" if cut else "")))
    return run, result


def run_doppler(seed):
    run = start_run("doppler", MAX_LINES, seed)
    dopplers = (99e3, -98e3, 96e3, -100e3, 100e3, -95e3, 97e3, -99e3)
    plans = {50 + lane: plan_word(lane, 72, step=STEP_24, freq_hz=run.rng.uniform(-10e6, 10e6), mu=2)
             for lane in range(NUM_LANES)}
    first = load_plans(run, plans) + 960
    span = Plan(plans[50]).span
    bursts = []
    for lane in range(NUM_LANES):
        start = first + (lane % 4) * 220 + (lane // 4) * 2400
        bursts.append(run.burst(50 + lane, plans[50 + lane], start, lead=800 - 50 * (lane % 4),
                                doppler_hz=dopplers[lane], amplitude=float(run.rng.uniform(300, 500)),
                                delay=float(run.rng.uniform(-3.5, 3.5))))
    for group in range(2):
        at = run.line(first + 2400 * group + 3 * 220 + 1000)
        for lane in range(4 * group, min(4 * group + 4, NUM_LANES)):
            run.read(track_address(50 + lane), at=at, note="acquired")
            run.read(track_address(50 + lane, True))
            at = None
    reads = read_counters(run, at=run.line(first + 2400 + 660 + span + LATENCY + 200), note="doppler")
    block, result = simulate(run)
    expect_counters(reads, {})
    acquired = {a["slot"]: split_tracked(a["tracked"]) for a in result.acquisitions}
    for burst in bursts:
        slot = burst["slot"]
        found = acquired[slot]
        true_i = burst["amplitude"] * math.cos(burst["phase"])
        true_q = burst["amplitude"] * math.sin(burst["phase"])
        run.info.append((f"slot{slot}_true_gain", f"{true_i:.1f} {true_q:.1f}"))
        run.info.append((f"slot{slot}_acquired_gain", f"{found['gain_i']} {found['gain_q']}"))
        run.info.append((f"slot{slot}_gain_ratio", f"{math.hypot(found['gain_i'], found['gain_q']) / burst['amplitude']:.3f}"))
        run.info.append((f"slot{slot}_true_doppler_hz", f"{burst['doppler_hz']:.0f}"))
        run.info.append((f"slot{slot}_acquired_doppler_hz", f"{found['doppler'] * 155e6 / 2 ** 24:.0f}"))
        run.info.append((f"slot{slot}_true_delay", f"{burst['delay']:.3f}"))
        run.info.append((f"slot{slot}_acquired_delay", f"{found['delay'] / 64:.3f}"))
    run.info.append(("burst_span", span))
    return run, result


def run_axi(seed):
    run = start_run("axi", CLEAR_LINES, seed)
    expected = {name: 0 for name in COUNTERS if name != "CANCELLED"}
    run.read(IDENTIFIER)
    run.read(STATUS)
    read_counters(run)

    # TRACK_HI of every slot before anything has written it. The bench's
    # memories start with bit 31 set in every word here, and it must read 0.
    for slot in range(NUM_SLOTS):
        run.read(track_address(slot, True), mask=TRACK_HI_ZERO, note=f"TRACK_HI of slot {slot}, never written")
    run.info.append(("memory_start_bit", 31))

    for address in (IDENTIFIER, STATUS, COUNTER_ADDRESS["CANCELLED"], COUNTER_ADDRESS["DROP_SYMBOL"],
                    track_address(3), track_address(3, True)):
        run.access(0, address, 0x5A5A5A5A)
    for address in (0x0008, 0x000C, 0x0030, 0x0100, 0x0FFC, 0x1002, 0x1801, 0x3000, 0x8000, 0xFFFC):
        run.read(address)
        run.access(0, address, 0xFFFFFFFF)

    # plan layout with every field at its limits
    layouts = {
        100: make_plan(freq=-(1 << 19), length=4095, step=(1 << 23) - 1, mu=15, lane=7, modulation=1, enable=1),
        101: make_plan(freq=(1 << 19) - 1, length=1, step=0, mu=0, lane=0, modulation=0, enable=0),
        102: 0x5555555555555555,
        103: 0xAAAAAAAAAAAAAAAA,
        104: (1 << 64) - 1,
        105: 0,
    }
    for slot, word in layouts.items():
        run.write_plan(slot, word)
    for slot in layouts:
        run.read(plan_address(slot))
        run.read(plan_address(slot, True))

    # every row address bit of the plan banks, each slot with its own words
    walk = [0] + [1 << bit for bit in range(8)]
    for slot in walk:
        run.write_plan(slot, (0x3C00_0000_0000_0000 | (slot << 40) | (slot << 8) | 0x11) ^ (slot << 52))
    for slot in walk:
        run.read(plan_address(slot))
        run.read(plan_address(slot, True))

    # staged lower word is not visible until its upper word
    run.access(0, plan_address(102), 0x01234567)
    run.read(plan_address(102))
    run.access(0, plan_address(102, True), 0x89ABCDEF)
    run.read(plan_address(102))

    # upper word written alone, another slot staged last
    run.write_plan(5, make_plan(freq=1000, length=100, step=1 << 22, lane=1))
    run.write_plan(9, make_plan(freq=-2000, length=200, step=1 << 22, lane=2))
    run.access(0, plan_address(5, True), make_plan(length=100, step=1 << 22, lane=1, mu=9) >> 32)
    run.read(plan_address(5))
    run.read(plan_address(5, True))
    run.access(0, plan_address(9), 0x00C00123)
    run.access(0, plan_address(5, True), make_plan(length=100, step=1 << 22, lane=1, mu=7) >> 32)
    run.read(plan_address(5))
    run.read(plan_address(9))

    # tracked state after acquisition and after the lane save
    plans = {110 + lane: plan_word(lane, 150, sps=4, freq_hz=run.rng.uniform(-15e6, 15e6), mu=5)
             for lane in range(NUM_LANES)}
    first = load_plans(run, plans) + 960
    for lane in range(NUM_LANES):
        run.burst(110 + lane, plans[110 + lane], first + 60 * lane, lead=700)
    at = run.line(first + 940 + 7 * 60 + 40)
    for lane in range(NUM_LANES):
        run.read(track_address(110 + lane), at=at if lane == 0 else None)
        run.read(track_address(110 + lane, True))
    at = run.line(first + Plan(plans[110]).span + LATENCY + 7 * 60 + 200)
    for lane in range(NUM_LANES):
        run.read(track_address(110 + lane), at=at if lane == 0 else None)
        run.read(track_address(110 + lane, True))
    reads = read_counters(run)
    run.read(STATUS)
    clears = counter_clear_tests(run)
    block, result = simulate(run)
    expect_counters(reads, expected)
    clears.check(result)
    return run, result


# counter clear, tested in the axi run

SATURATE_WORDS = COUNTER_LIMIT + 5
MEET_WORDS = 400
SWEEP_OFFSETS = range(-4, 41)
SWEEP_STEP = 48
NO_RECORD_SLOT = 171
WINDOW_SLOT = 170

CLEAR_PLANS = {
    160: plan_word(0, 100, enable=0),
    161: make_plan(length=0, step=1 << 22, lane=1),
    162: plan_word(switched(0), 100),
    163: plan_word(1, 100),
    164: plan_word(1, 120),
    165: plan_word(0, 150, freq_hz=4e6, mu=2),
    166: plan_word(0, 1200, freq_hz=-6e6, mu=2),
}


class ClearTests:
    """Counter values that the clear tests expect, checked against the model."""

    def __init__(self, run, cancelled):
        self.run = run
        self.values = dict.fromkeys(COUNTERS, 0)
        self.values["CANCELLED"] = cancelled
        self.reads = []
        self.pairs = []
        self.writes = []

    def add(self, counts):
        for name, count in counts.items():
            self.values[name] = min(self.values[name] + count, COUNTER_LIMIT)

    def read(self, name, at=None, note="", steady=False):
        access = self.run.read(COUNTER_ADDRESS[name], at=at, note=note, steady=steady)
        self.reads.append((access, name, self.values[name]))
        return access

    def read_all(self, at=None, note="", skip=()):
        for number, name in enumerate(name for name in COUNTERS if name not in skip):
            self.read(name, at=at if number == 0 else None, note=note)

    def clear(self, name, at=None, note="", steady=False):
        access = self.run.access(0, COUNTER_ADDRESS[name], 0xFFFFFFFF, at=at, note=note, steady=steady)
        self.values[name] = 0
        self.writes.append((access, 0))
        return access

    def check(self, result):
        for access, name, value in self.reads:
            if access.resp != 0 or access.rdata != value:
                raise AssertionError(f"{access.note}: {name} at line {access.start} reads {access.rdata} "
                                     f"with response {access.resp}, the run expects {value}")
        for access, response in self.writes:
            if access.resp != response:
                raise AssertionError(f"{access.note}: write at line {access.start} gets response {access.resp}, "
                                     f"the run expects {response}")
        for seen, kept in self.pairs:
            if {seen.rdata, kept.rdata} != {0, 1} or seen.resp or kept.resp:
                raise AssertionError(f"sweep at line {seen.start}: the model reads {seen.rdata} "
                                     f"and keeps {kept.rdata}")
            seen.rdata = 0
            kept.rdata = 0


def quiet_words(run, cycle, words, spacing=1):
    """Words for a slot with no record that leave the run's random numbers as they were."""
    # The composite noise is drawn after every word, so words drawn from
    # the run's generator would change the expected values of the whole run.
    state = run.rng.bit_generator.state
    cycles = run.send_words(cycle, NO_RECORD_SLOT, words, spacing=spacing)
    run.rng.bit_generator.state = state
    return cycles


def counter_events(run, first, counts, long_burst=False):
    """Events of every counter from core index `first`, and the index by which all have been counted."""
    # lane 1: bursts that never get their words, and announcements that
    # start inside the spacing of the first of them
    for number in range(counts["DROP_LATE"]):
        run.announce(first + 100 + 1100 * number, 163, first + 900 + 1100 * number)
    for number in range(counts["DROP_OVERBOOK"]):
        run.announce(first + 300 + 20 * number, 164, first + 1000 + 20 * number)
    for number in range(counts["DROP_WINDOW"]):
        run.announce(first + 400 + 10 * number, WINDOW_SLOT, first + 410 + 10 * number)
    for number in range(counts["DROP_DISABLED"]):
        run.announce(first + 500 + 10 * number, 160, first + 1000 + 10 * number)
    for number in range(counts["DROP_PLAN"]):
        run.announce(first + 600 + 10 * number, 161, first + 1100 + 10 * number)
    # The switched lanes hold no burst here, so the region going off
    # cancels nothing and only the announcements are counted.
    if counts["DROP_REGION"]:
        run.iso(run.line(first + 700), 40)
        for number in range(counts["DROP_REGION"]):
            run.announce(first + 710 + 4 * number, 162, first + 1200 + 4 * number)
    run.send_words(first + 800, NO_RECORD_SLOT, [0x2AAAAAAA] * counts["DROP_SYMBOL"], spacing=3)

    # lane 0: played bursts, the last one long enough to run under a round
    for number in range(counts["CANCELLED"]):
        slot = 166 if long_burst and number == counts["CANCELLED"] - 1 else 165
        run.burst(slot, CLEAR_PLANS[slot], first + 900 + 1100 * number, lead=700)
    return first + 2000 + 1100 * (max(counts["DROP_LATE"], counts["CANCELLED"]) - 1)


def clear_round(tests, order, note):
    for name in order:
        clear = tests.clear(name, note=f"{note}: clear {name}")
        tests.read(name, at=clear.start + 2, note=f"{note}: next access after the clear of {name}")
        tests.read_all(note=f"{note}: after the clear of {name}")


def same_cycle_sweep(tests, first, name, event, group):
    """A read and a clear at each offset from one event: exactly one of them holds it."""
    run = tests.run
    address = COUNTER_ADDRESS[name]
    line = run.line(first)
    line += line & 1
    for offset in SWEEP_OFFSETS:
        tests.clear(name, at=line, note=f"sweep {name}: clear before offset {offset}")
        seen = run.read(address, at=line + SWEEP_STEP, group=group)
        event(line + SWEEP_STEP + offset - run.epoch)
        run.access(0, address, 0xFFFFFFFF, at=line + 2 * SWEEP_STEP, group=group)
        event(line + 2 * SWEEP_STEP + offset - run.epoch)
        kept = run.read(address, at=line + 3 * SWEEP_STEP, group=group)
        tests.pairs.append((seen, kept))
        group += 1
        line += 4 * SWEEP_STEP
    tests.clear(name, at=line, note=f"sweep {name}: clear after the last offset")
    return line + SWEEP_STEP - run.epoch, group


def counter_clear_tests(run):
    tests = ClearTests(run, cancelled=len(run.bursts))
    for slot, word in CLEAR_PLANS.items():
        run.write_plan(slot, word)

    # every counter cleared in traffic, in address order and then in reverse,
    # with a long burst playing under each round
    first = run.axi_next - run.epoch + 100
    counts = {"CANCELLED": 2, "DROP_WINDOW": 3, "DROP_DISABLED": 2, "DROP_PLAN": 4, "DROP_REGION": 3,
              "DROP_OVERBOOK": 2, "DROP_LATE": 1, "DROP_SYMBOL": 5}
    end = counter_events(run, first, counts, long_burst=True)
    tests.add(counts)
    tests.read_all(at=run.line(end), note="before the first round")
    clear_round(tests, COUNTERS, "first round")

    first = run.axi_next - run.epoch + 100
    counts = {"CANCELLED": 1, "DROP_WINDOW": 2, "DROP_DISABLED": 3, "DROP_PLAN": 1, "DROP_REGION": 2,
              "DROP_OVERBOOK": 4, "DROP_LATE": 2, "DROP_SYMBOL": 3}
    end = counter_events(run, first, counts, long_burst=True)
    tests.add(counts)
    tests.read_all(at=run.line(end), note="events after the first round")
    clear_round(tests, COUNTERS[::-1], "second round")

    # a clear meeting an event of its counter, swept over the access
    first = run.axi_next - run.epoch + 100
    first, group = same_cycle_sweep(
        tests, first, "DROP_SYMBOL", lambda cycle: run.send_words(cycle, NO_RECORD_SLOT, [0x15555555]), 0)
    run.axi_next = run.line(first)

    # DROP_SYMBOL run into its limit, with the sweep of DROP_WINDOW under it
    # and writes that must change nothing near its end, where a clear would
    # leave it well below the limit
    first += 200
    counts = {"CANCELLED": 1, "DROP_WINDOW": 1, "DROP_DISABLED": 1, "DROP_PLAN": 2, "DROP_REGION": 1,
              "DROP_OVERBOOK": 1, "DROP_LATE": 1, "DROP_SYMBOL": 0}
    end = counter_events(run, first, counts)
    tests.add(counts)
    stream = end + 100
    run.send_words(stream, NO_RECORD_SLOT, [0x3FFFFFFF] * SATURATE_WORDS)
    stream_end = stream + SATURATE_WORDS
    tests.add({"DROP_SYMBOL": SATURATE_WORDS})
    tests.read_all(at=run.line(stream + 200), note="limit: others", skip=("DROP_SYMBOL",))
    first, group = same_cycle_sweep(
        tests, run.axi_next - run.epoch + 100, "DROP_WINDOW",
        lambda cycle: run.announce(cycle, WINDOW_SLOT, cycle + 10), group)
    if first > stream_end - 3000:
        raise AssertionError("axi: the sweep of DROP_WINDOW runs past its stretch of the stream")

    run.axi_next = run.line(stream_end - 2600)
    for number, name in enumerate(COUNTERS):
        run.access(0, COUNTER_ADDRESS[name], 0xFFFFFFFF, strobe=(0x0, 0x1, 0x3, 0x7, 0xE, 0xC, 0x8, 0xB)[number])
    for address in (IDENTIFIER, STATUS):
        run.access(0, address, 0xFFFFFFFF)
    for address in (0x0001, 0x0006, 0x0011, 0x0012, 0x0013, 0x0015, 0x002D, 0x002E, 0x002F):
        run.access(0, address, 0xFFFFFFFF)
    for address in (0x0012, 0x002D):
        run.read(address)
    for address in (0x0008, 0x000C, 0x0030, 0x0034, 0x003C, 0x0050, 0x0090, 0x0110, 0x0210, 0x0410, 0x0810,
                    0x3010, 0x402C, 0x8010, 0x802C, 0xFFEC):
        run.access(0, address, 0xFFFFFFFF)
    run.read(IDENTIFIER)
    run.read(STATUS)
    tests.read_all(note="limit: after writes that change nothing", skip=("DROP_SYMBOL",))
    if run.axi_next > run.line(stream_end - 40):
        raise AssertionError("axi: the writes run past the end of the stream")

    tests.read_all(at=run.line(stream_end + 100), note="limit reached")
    run.send_words(stream_end + 300, NO_RECORD_SLOT, [0x3FFFFFFF] * 5)
    tests.add({"DROP_SYMBOL": 5})
    tests.read("DROP_SYMBOL", at=run.line(stream_end + 400), note="limit held")
    clear = tests.clear("DROP_SYMBOL", note="clear at the limit")
    tests.read("DROP_SYMBOL", at=clear.start + 2, note="next access after the clear at the limit")
    tests.read_all(note="after the clear at the limit")
    more = run.axi_next - run.epoch + 100
    run.send_words(more, NO_RECORD_SLOT, [0x3FFFFFFF] * 3)
    tests.add({"DROP_SYMBOL": 3})
    tests.read_all(at=run.line(more + 100), note="counting again after the limit")

    # DROP_SYMBOL at its limit again, cleared while its stream of one word a
    # cycle still runs. Every cycle then holds exactly one event, so a read
    # SWEEP_STEP lines after the clear returns SWEEP_STEP whichever cycle
    # the two accesses act in, and SWEEP_STEP - 1 if the clear lost the
    # event of its own cycle.
    second = run.axi_next - run.epoch + 100
    words = SATURATE_WORDS + MEET_WORDS
    cycles = quiet_words(run, second, [0x3FFFFFFF] * words)
    tests.add({"DROP_SYMBOL": words})
    meet = run.line(second + SATURATE_WORDS + MEET_WORDS // 2)
    meet += meet & 1
    tests.read("DROP_SYMBOL", at=meet - SWEEP_STEP, note="limit in a stream: before the clear", steady=True)
    tests.clear("DROP_SYMBOL", at=meet, note="limit in a stream: clear", steady=True)
    tests.add({"DROP_SYMBOL": SWEEP_STEP})
    tests.read("DROP_SYMBOL", at=meet + SWEEP_STEP, note="limit in a stream: after the clear", steady=True)
    covered = set(range(meet - 2 * SWEEP_STEP, meet + 2 * SWEEP_STEP + 64))
    if not covered <= {run.epoch + cycle for cycle in cycles} or cycles[-1] - cycles[0] != words - 1:
        raise AssertionError("axi: the stream at the limit does not run one word a cycle around its clear")
    stream_end = run.epoch + cycles[-1] + 1
    clear = tests.clear("DROP_SYMBOL", at=stream_end + 100, note="limit in a stream: clear after it")
    tests.read("DROP_SYMBOL", at=clear.start + 2, note="limit in a stream: next access after the clear")
    tests.read_all(note="limit in a stream: after it")
    run.info.append(("limit_stream_clear_line", meet))

    # AXI reset: a clear cut by it on a counter at 0, and one in the first cycle after it
    tests.clear("DROP_PLAN", note="clear before axi_rst_n")
    axi_reset = run.axi_next + 200
    axi_reset += axi_reset & 1
    run.access(0, COUNTER_ADDRESS["DROP_PLAN"], 0xFFFFFFFF, at=axi_reset - 4, note="clear cut by axi_rst_n")
    run.reset(axi_reset, RESET_LINES, "axi_rst_n")
    tests.clear("DROP_DISABLED", at=axi_reset + RESET_LINES, note="first cycle after axi_rst_n")
    tests.read_all(note="after axi_rst_n")
    run.info.append(("clear_axi_reset_lines", f"{axi_reset} {axi_reset + RESET_LINES - 1}"))

    # core reset: a clear cut by it, one raised during it and one in its first cycle after
    core_reset = run.axi_next + 200
    core_reset += core_reset & 1
    run.access(0, COUNTER_ADDRESS["DROP_WINDOW"], 0xFFFFFFFF, at=core_reset - 6, note="clear cut by rst_n")
    run.reset(core_reset, RESET_LINES)
    tests.values = dict.fromkeys(COUNTERS, 0)
    tests.clear("DROP_OVERBOOK", at=core_reset + 6, note="during rst_n")
    tests.clear("DROP_SYMBOL", at=core_reset + RESET_LINES, note="first cycle after rst_n")
    tests.read("DROP_SYMBOL", at=core_reset + RESET_LINES + 2, note="next access after rst_n")
    run.send_words(300, NO_RECORD_SLOT, [0x3FFFFFFF] * 4)
    for number in range(2):
        run.announce(400 + 10 * number, WINDOW_SLOT, 410 + 10 * number)
    tests.add({"DROP_SYMBOL": 4, "DROP_WINDOW": 2})
    tests.read_all(at=run.line(600), note="counting after rst_n")
    run.info.append(("clear_core_reset_lines", f"{core_reset} {core_reset + RESET_LINES - 1}"))
    run.info.append(("sweep_groups", group))
    return tests


# the region off in mid-run of BIST, from bist_first_line
BIST_REGION_OFF = 900
BIST_REGION_LINES = 19


def run_bist(seed):
    """The BIST run, with as many withdrawn requests in traffic as it takes
    for their holds to meet a word read of every lane.

    A lane's acquisition sets its timing to within a sample or so, and one
    lane's burst moves another's acquisition, so the lanes' word reads do not
    line up. After a run, each request takes the edge of word reads that,
    with those of the other requests, meets every lane; while no choice does,
    the run is made again with one more request.
    """
    for count in range(1, MAX_WITHDRAWN + 1):
        run, result, (reads, held, requests) = bist_attempt(seed, count)
        targets = cover_lanes(requests, result)
        if targets is not None:
            break
    else:
        raise AssertionError(f"bist: {MAX_WITHDRAWN} withdrawn requests met no word read of some lane")
    expect_counters(reads, {})
    held.check(result)
    if not all(access.rdata & 0x2 for access in held.held):
        raise AssertionError("bist: a STATUS read in the hold does not see the hold")
    for request in requests:
        request.check(result)
    run.info.append(("withdrawn_lines", " ".join(f"{request.hold} {request.hold + WITHDRAWN_LINES - 1}" for request in requests)))
    run.info.append(("withdrawn_fetch_lines", " ".join(str(line) for line, _, _ in targets)))
    run.info.append(("withdrawn_fetch_lanes", " ".join(str(lanes) for _, lanes, _ in targets)))
    run.info.append(("withdrawn_early_reads", " ".join(str(reads) for _, _, reads in targets)))
    run.info.append(("withdrawn_reset_lines", " ".join(f"{first} {last}" for request in requests
                                                      for first, last in [request.reset_lines])))
    return run, result


def bist_attempt(seed, withdrawn):
    run = start_run("bist", BIST_LINES, seed)
    plans = {120: plan_word(0, 200, sps=4, freq_hz=3e6, mu=3),
             121: plan_word(switched(0), 200, sps=4, freq_hz=-5e6, mu=3)}
    first = load_plans(run, plans) + 960
    stream(run, [120], first, 3, plans, spacing=1100)
    stream(run, [121], first + 300, 3, plans, spacing=1100)
    quiet = run.line(first + 300 + 2 * 1100 + Plan(plans[121]).span + LATENCY + 64)
    window = 6000
    run.hold_window(quiet, quiet + window - 1)
    run.info.append(("bist_first_line", quiet))
    run.info.append(("bist_last_line", quiet + window - 1))

    # The region goes off in mid-run and its engine starts again when it is back.
    region_off = quiet + BIST_REGION_OFF
    run.iso(region_off, BIST_REGION_LINES)
    run.info.append(("bist_region_off_lines", f"{region_off} {region_off + BIST_REGION_LINES - 1}"))
    held = bist_counter_tests(run, quiet)
    run.reset(quiet + window, RESET_LINES)
    run.axi_next = run.epoch + 2
    first = load_plans(run, plans) + 960
    stream(run, [120], first, 2, plans, spacing=1100)
    stream(run, [121], first + 300, 2, plans, spacing=1100)
    reads = read_counters(run, at=run.line(first + 300 + 1100 + 2000), note="bist")
    requests = [WithdrawnRequest(run)]
    for number in range(1, withdrawn):
        requests.append(FurtherRequest(run, number))
    block, result = simulate(run)
    return run, result, (reads, held, requests)


def cover_lanes(requests, result):
    """A fetch edge for each request, so that together they meet every lane.

    An edge of a request is a line inside its window (16 to 56 lines in, as
    the bench places the request 4.5 cycles ahead of it) at which some lanes
    read a word and read one a word period earlier too, which the bench
    counts. Gives (line, lane mask, reads a word period earlier) for each
    request, preferring more lanes met and then earlier lines, or None.
    """
    options = []
    for request in requests:
        edges = request.fetch_edges(result)
        found = {}
        for line in range(request.hold + 16, request.hold + 57):
            lanes = sum(1 << lane for lane, lines in edges.items() if line in lines and line - WORD_CYCLES in lines)
            early = sum(1 for lines in edges.values() if line - WORD_CYCLES in lines)
            if lanes and lanes not in found:
                found[lanes] = (line, lanes, early)
        options.append(sorted(found.values(), key=lambda option: (-bin(option[1]).count("1"), option[0])))
    every = (1 << NUM_LANES) - 1
    best = None
    for choice in itertools.product(*options):
        covered = 0
        for _, lanes, _ in choice:
            covered |= lanes
        if covered == every:
            score = sum(bin(lanes).count("1") for _, lanes, _ in choice)
            if best is None or score > best[0]:
                best = (score, list(choice))
    return None if best is None else best[1]


# BIST requests withdrawn in traffic

# Clock cycles of a word of ten symbols at 4 samples a symbol.
WORD_CYCLES = 40
# A word read that fetch_lines() gives on line f of a burst whose first
# residual is on line first_line meets its memory at the rising clk edge that
# opens line first_line + FETCH_EDGE + f. The offset is the one at which the
# RTL's memories took the word reads in a simulation of this run, and the
# bench counts the reads a word period ahead of each request's edge.
FETCH_EDGE = -15
# withdrawn requests at most, and lines of the run
MAX_WITHDRAWN = 6
# Lines of a request's window, which the bench does not compare: its fetch
# edge is 16 to 56 lines in, and the TAP's cut and reset end some 30 lines
# after the edge.
WITHDRAWN_LINES = 96
BIST_LINES = 64000
# slots of the bursts of the second and later requests
FURTHER_SLOT = 200


def reset_after_hold(run, line):
    """A core reset from the even line at or after `line`, and a STATUS read after it."""
    core_reset = line + (line & 1)
    run.reset(core_reset, RESET_LINES)
    run.axi_next = run.epoch + 2
    idle = run.read(STATUS, at=run.line(300), mask=0xFF03, note="lanes idle after rst_n")
    return idle, (core_reset, core_reset + RESET_LINES - 1)


class WithdrawnRequest:
    """Traffic on every lane across a withdrawn request, and the reads after it."""

    def __init__(self, run):
        self.run = run
        self.plans = {}
        for lane in range(NUM_LANES):
            for slot in (150 + lane, 160 + lane):
                self.plans[slot] = plan_word(lane, 248, sps=4, freq_hz=run.rng.uniform(-15e6, 15e6), mu=3)
        first = load_plans(run, self.plans) + 960

        # Two bursts a lane. The first ones save, so every lane's save
        # register holds a word, and the second ones are in play at the hold.
        # The lanes' starts are kept within 560 cycles, so that at eight lanes
        # too every first burst has saved and every second one plays at the hold.
        before = len(run.bursts)
        traffic(run, self.plans, {lane: [150 + lane, 160 + lane] for lane in range(NUM_LANES)}, first, 2,
                stagger=min(150, 560 // (NUM_LANES - 1)))
        self.saving = [150 + lane for lane in range(NUM_LANES)]
        self.stopped = [160 + lane for lane in range(NUM_LANES)]
        self.started = sum(1 for burst in run.bursts[:before] if burst["epoch"] == run.epoch) + 2 * NUM_LANES

        # The bench requests BIST 11 to 51 lines into the window and cuts the
        # request with trst_n 3.3 cycles later, before the engines start.
        # Every second burst has started by then and its save is still some
        # 300 cycles away, so the hold stops all of them.
        hold = run.line(first + 2800)
        run.withdrawn_hold(hold, hold + WITHDRAWN_LINES - 1)
        self.hold = hold

        # tracked state, status, counters and a plan word after the hold
        self.tracked = {}
        for number, slot in enumerate(self.stopped):
            at = hold + 300 if number == 0 else None
            self.tracked[slot] = (run.read(track_address(slot), at=at, note=f"slot {slot} after the hold"),
                                  run.read(track_address(slot, True)))
        self.status = run.read(STATUS, mask=0xFF03, note="lanes busy after the hold")
        self.counters = read_counters(run, note="after the hold")
        self.plan = run.read(plan_address(self.stopped[0], True), note="plan after the hold")

        # The core reset ends what the hold left open, and frees the lanes.
        self.idle, self.reset_lines = reset_after_hold(run, run.line(first + 4000))
        for slot in self.stopped:
            run.info.append((f"stopped_slot{slot}", f"lane {Plan(self.plans[slot]).lane}"))

    def fetch_edges(self, result):
        """Lines whose rising clk edge takes a word read of a stopped burst, by lane."""
        edges = {}
        for record in result.plays:
            if record.slot in self.stopped:
                edges[record.plan.lane] = {record.first_line + FETCH_EDGE + line
                                           for line in fetch_lines(record.context, 0)}
        return edges

    def check(self, result):
        expect_counters(self.counters, {"CANCELLED": self.started})
        acquired = {acquisition["slot"]: acquisition["tracked"] for acquisition in result.acquisitions}
        saved = {save["slot"] for save in result.saves}
        for slot, (low, high) in self.tracked.items():
            if slot in saved:
                raise AssertionError(f"bist: slot {slot} saved although the withdrawn hold stopped it")
            if low.rdata | (high.rdata << 32) != acquired[slot]:
                raise AssertionError(f"bist: slot {slot} reads {high.rdata:08x}{low.rdata:08x} after the "
                                     f"withdrawn hold, not its acquisition")
        if not saved >= set(self.saving):
            raise AssertionError(f"bist: only slots {sorted(saved)} saved, every first burst should have")
        busy = (1 << NUM_LANES) - 1
        if self.status.rdata != 1 | busy << 8 or self.idle.rdata != 1:
            raise AssertionError(f"bist: STATUS reads {self.status.rdata:#x} after the withdrawn hold and "
                                 f"{self.idle.rdata:#x} after rst_n")
        if self.plan.rdata != self.plans[self.stopped[0]] >> 32:
            raise AssertionError("bist: the plan read after the withdrawn hold does not return the plan")


class FurtherRequest:
    """One more burst a lane, stopped by a withdrawn request, then a core reset."""

    def __init__(self, run, number):
        self.run = run
        self.plans = {}
        for lane in range(NUM_LANES):
            slot = FURTHER_SLOT + NUM_LANES * (number - 1) + lane
            self.plans[slot] = plan_word(lane, 248, sps=4, freq_hz=run.rng.uniform(-15e6, 15e6), mu=3)
        first = load_plans(run, self.plans) + 960
        traffic(run, self.plans, {Plan(word).lane: [slot] for slot, word in self.plans.items()}, first, 1,
                stagger=min(150, 560 // (NUM_LANES - 1)))
        self.stopped = list(self.plans)

        # Every burst has started and none has ended 1,700 cycles after the
        # first start, as with the second bursts of the first request.
        self.hold = run.line(first + 1700)
        run.withdrawn_hold(self.hold, self.hold + WITHDRAWN_LINES - 1)
        self.status = run.read(STATUS, at=self.hold + 300, mask=0xFF03, note="lanes busy after the hold")
        self.idle, self.reset_lines = reset_after_hold(run, run.line(first + 2900))

    fetch_edges = WithdrawnRequest.fetch_edges

    def check(self, result):
        busy = (1 << NUM_LANES) - 1
        if self.status.rdata != 1 | busy << 8 or self.idle.rdata != 1:
            raise AssertionError(f"bist: STATUS reads {self.status.rdata:#x} after a further withdrawn hold and "
                                 f"{self.idle.rdata:#x} after rst_n")


# counter accesses while the core is held for BIST

HELD_FIRST = 200


def bist_counter_tests(run, quiet):
    """Counter events before the hold, then reads, a clear and a wrong strobe inside it."""
    tests = ClearTests(run, cancelled=len(run.bursts))
    before = quiet - run.epoch - 600
    counts = {"DROP_SYMBOL": 5, "DROP_WINDOW": 3}
    quiet_words(run, before, [0x2AAAAAAA] * counts["DROP_SYMBOL"], spacing=3)
    for number in range(counts["DROP_WINDOW"]):
        run.announce(before + 100 + 10 * number, WINDOW_SLOT, before + 110 + 10 * number)
    tests.add(counts)

    # The bench raises the BIST request up to 40 lines before the model's
    # hold and BIST takes about 2,600 lines, so these accesses start 200
    # lines into the hold and end well before BIST is done.
    first = run.read(STATUS, at=quiet + HELD_FIRST, mask=0x2, note="hold: held bit")
    tests.read("DROP_SYMBOL", note="hold: before the clear")
    clear = tests.clear("DROP_SYMBOL", note="hold: clear")
    tests.read("DROP_SYMBOL", at=clear.start + 2, note="hold: next access after the clear")
    strobe = run.access(0, COUNTER_ADDRESS["DROP_WINDOW"], 0xFFFFFFFF, strobe=0x3, note="hold: strobe 0x3")
    tests.read("DROP_WINDOW", note="hold: after the write with strobe 0x3")
    tests.read_all(note="hold: every counter")
    last = run.read(STATUS, mask=0x2, note="hold: still held")
    if last.start > quiet + 1500:
        raise AssertionError("bist: the accesses in the hold run too close to the end of BIST")
    tests.writes.append((strobe, 2))
    tests.held = [first, last]
    return tests


def run_window(seed):
    run = start_run("window", MAX_LINES, seed)
    plans = {7: plan_word(0, 240, sps=4, freq_hz=2.5e6, mu=4)}
    for slot in (60, 61, 62, 67):
        plans[slot] = plan_word(1, 256, sps=4, freq_hz=run.rng.uniform(-15e6, 15e6), mu=2)
    for number in range(4):
        plans[63 + number] = plan_word(2, 248, sps=4, freq_hz=run.rng.uniform(-15e6, 15e6), mu=2)
    starts = ((3, 3000, -4.3), (0, 3550, -4.3), (3, 4100, -1.2), (1, 4400, -4.3),
              (0, 4650, -1.2), (2, 4950, -4.3), (1, 5500, -1.2), (2, 6050, -1.2))
    # Lanes 4 to 7 take the same bursts 80 samples later on another carrier.
    # Under that overlap a delay of -4.3 samples was acquired short of the
    # limit, so theirs is -5.
    starts += tuple((lane + 4, offset + 80, -5.0 if delay < -4 else delay) for lane, offset, delay in starts
                    if lane + 4 < NUM_LANES)
    start_slots = (list(range(90, 98)) + list(range(80, 88)))[:len(starts)]
    for slot, (lane, _, _) in zip(start_slots, starts):
        plans[slot] = plan_word(lane, 120, sps=4, freq_hz=-20e6 if lane < 4 else 25e6, mu=0)
    plans[98] = plan_word(3, 120, sps=4, freq_hz=7e6, mu=3, modulation=0)
    plans[99] = plan_word(1, 600, sps=4, freq_hz=-9e6, mu=3, modulation=0)
    first = load_plans(run, plans) + 960

    # slot 7 repeated 1,100 samples later, the first burst's words sent after
    # the second burst's announcement
    run.burst(7, plans[7], first, lead=900, words_at=first + 300)
    run.burst(7, plans[7], first + 1100, lead=900)
    span = Plan(plans[7]).span
    run.read(track_address(7), at=run.line(first + 1100 + 940 + 300), note="second acquisition")
    run.read(track_address(7, True))
    run.read(track_address(7), at=run.line(first + 1100 + span + LATENCY + 200), note="second save")
    run.read(track_address(7, True))

    # 1,056-sample bursts at 1,024 spacing: the second is dropped at its load
    # and the third at its announcement, since the first still ends less than
    # 1,024 samples before it in the bank that it would take
    for number, slot in enumerate((60, 61, 62, 67)):
        run.burst(slot, plans[slot], first + 200 + 1024 * number, lead=800)

    # 1,024-sample bursts back to back
    stream(run, [63, 64, 65, 66], first + 400, 4, plans)

    # Bursts whose first word is not the unique word, two on each lane. The
    # rest of the unique word is kept, so the acquired delay follows the
    # burst's. At -1.2 samples symbol 0 of the first word starts in the pulse
    # window, and at -4.3 samples, which the correlator gives as its limit of
    # -4, symbols 0 and 1 do. The lane plays what it was given.
    # The copies on lanes 4 to 7 send their last word in the last cycle of
    # the window, which tests its end on the records of the switched lanes.
    for slot, (lane, offset, delay) in zip(start_slots, starts):
        symbols = [int(value) for value in run.rng.integers(0, 8, 120)]
        symbols[10:32] = run.unique_word[10:]
        start = first + offset
        copy = lane >= 4
        run.burst(slot, plans[slot], start, lead=700, delay=delay, symbols=symbols, send=not copy)
        if copy:
            words = pack_words(symbols)
            run.send_words(start + 32, slot, words[:-1], ends=False)
            if run.send_words(start + 960, slot, words[-1:]) != [start + 960]:
                raise AssertionError(f"window: the last word of slot {slot} misses the last cycle of its window")

    # QPSK bursts above full scale, whose tracked gain I runs into its upper
    # and lower limit, the second long enough to count symbols past 512
    run.burst(98, plans[98], first + 6600, lead=700, amplitude=2600.0, phase=0.0, delay=0.3)
    run.burst(99, plans[99], first + 7200, lead=700, amplitude=2600.0, phase=math.pi, delay=-0.4)
    reads = read_counters(run, at=run.line(first + 5 * 1024 + LATENCY + 600), note="window")
    block, result = simulate(run)
    expect_counters(reads, {"DROP_OVERBOOK": 2, "DROP_SYMBOL": 26})

    # first symbol to enter the pulse window after the start, from the acquired delay
    from qsic_model.lane import Context
    acquired = {a["slot"]: a["tracked"] for a in result.acquisitions}
    reached = set()
    for slot, (lane, _, _) in zip(start_slots, starts):
        context = Context(plans[slot] | (acquired[slot] << 64))
        symbol = (context.timing_start >> 24) + 5
        reached.add((lane, symbol))
        run.info.append((f"start_symbol_slot{slot}", f"lane {lane} symbol {symbol} delay {context.delay}"))
    missing = {(lane, symbol) for lane in range(NUM_LANES) for symbol in (1, 2)} - reached
    if missing:
        raise AssertionError(f"window: no burst for these lanes and start symbols: {sorted(missing)}")
    for save in result.saves:
        run.info.append((f"save_line{save['line']}", f"slot {save['slot']} written {int(save['written'])}"))
    for record in result.plays:
        run.info.append((f"play_slot{record.slot}", f"lane {record.plan.lane} lines {record.first_line} {record.last_line}"))
    return run, result


def traffic(run, plans, slots_by_lane, first, count, spacing=1100, stagger=150):
    for number, (lane, slots) in enumerate(sorted(slots_by_lane.items())):
        stream(run, slots, first + stagger * number, count, plans, spacing=spacing)


def run_resets(seed):
    run = start_run("resets", MAX_LINES, seed)
    plans = {70: plan_word(0, 200, sps=4, freq_hz=1e6, mu=3), 71: plan_word(1, 200, sps=4, freq_hz=-4e6, mu=3),
             72: plan_word(switched(0), 200, sps=4, freq_hz=7e6, mu=3),
             73: plan_word(2, 150, sps=4, freq_hz=-9e6, mu=3)}
    lanes = {0: [70], 1: [71], switched(0): [72]}
    first = load_plans(run, plans) + 960
    traffic(run, plans, lanes, first, 3)
    replacement = plan_word(2, 160, sps=4, freq_hz=-8e6, mu=1)

    # AXI reset alone: the staged lower word is lost, the core runs on
    axi_reset = run.line(first + 2000)
    axi_reset += axi_reset & 1
    run.access(0, plan_address(73), replacement & 0xFFFFFFFF, at=axi_reset - 100)
    run.reset(axi_reset, 16, "axi_rst_n")
    run.access(0, plan_address(73, True), replacement >> 32, at=axi_reset + 16, note="first cycle after axi_rst_n")
    run.read(plan_address(73))
    run.read(plan_address(73, True))
    kept = (plans[73] & 0xFFFFFFFF) | ((replacement >> 32) << 32)
    run.info.append(("axi_reset_lines", f"{axi_reset} {axi_reset + 15}"))

    # TAP reset alone, driven by the bench inside this window
    tap_window = run.line(first + 2600)
    run.info.append(("trst_window_lines", f"{tap_window} {tap_window + 400}"))

    # a drop to count, then the core reset in mid-traffic
    run.announce(first + 3000, 73, first + 3000 + 10)
    before = read_counters(run, at=run.line(first + 3100), note="before rst_n")
    core_reset = run.line(first + 3500)
    core_reset += core_reset & 1
    run.read(plan_address(70, True), at=core_reset + 4, note="during rst_n")
    run.reset(core_reset, 16)
    run.axi_next = core_reset + 16
    run.read(plan_address(70), at=core_reset + 16, note="first cycle after rst_n")
    run.info.append(("core_reset_lines", f"{core_reset} {core_reset + 15}"))
    run.info.append(("core_release_cycle0_line", run.epoch))
    run.stim["slot_start"][run.epoch - 2: run.epoch] = 1
    run.stim["slot_id"][run.epoch - 2: run.epoch] = 70
    run.stim["slot_time"][run.epoch - 2: run.epoch] = 500

    # first cycle after release takes an announcement and the next a word
    plans[73] = kept
    run.burst(73, kept, 600, lead=600, words_at=632)
    after = read_counters(run, at=run.line(100), note="after rst_n")
    traffic(run, plans, lanes, 1800, 4)
    block, result = simulate(run)
    expect_counters(before, {"DROP_WINDOW": 1})
    expect_counters(after, {})
    return run, result


# The response of the access is up well before axi_rst_n falls, and the
# bench holds its ready low past the fall.
RESPONSE_DROP_LINES = 30
RESPONSE_HELD_LINES = 64


def run_reset_min(seed):
    run = Scenario("reset_min", MAX_LINES, seed, datapath()[2])
    run.reset(0, 8)
    run.reset(0, 8, "axi_rst_n")
    run.axi_next = run.epoch + 2
    plans = {80: plan_word(0, 120, sps=4, freq_hz=2e6, mu=2),
             81: plan_word(switched(1), 120, sps=4, freq_hz=-3e6, mu=2)}
    first = load_plans(run, plans) + 960
    traffic(run, plans, {0: [80], switched(1): [81]}, first, 2)

    # minimum lengths alone and together in mid-traffic
    line = run.line(first + 1200)
    line += line & 1
    run.reset(line, 8, "axi_rst_n")
    run.read(plan_address(80), at=line + 8)
    line += 200
    run.reset(line, 8)
    run.read(plan_address(80, True), at=line + 8)
    line += 200
    run.reset(line, 8)
    run.reset(line, 8, "axi_rst_n")
    run.read(plan_address(81), at=line + 8)
    run.info.append(("minimum_reset_lines", f"{line - 400} {line - 200} {line}"))

    # each reset in each cycle of a transfer, and in the two cycles before
    # its valid rises, where the AXI slave can still take it
    line += 100
    trials = []
    for which in ("rst_n", "axi_rst_n"):
        for offset in range(-2, 12):
            op = offset & 1
            if op:
                run.read(plan_address(81, True), at=line)
            else:
                run.access(0, plan_address(80, True), plans[80] >> 32, at=line)
            run.reset(line + offset, 8, which)
            run.read(plan_address(80), at=line + 32)
            trials.append(f"{which}:{line}{offset:+d}")
            line += 96
    run.info.append(("transfer_trials", " ".join(trials)))

    # An access whose valid rises just after the last axi_clk edge before the
    # core reset asserts waits for the release and is served as usual. rst_n
    # falls four lines ahead for a reset that asserts between axi_clk edges,
    # and three lines ahead for one that asserts at an edge.
    trials = []
    for offset in (4, 3):
        slot = 86 - offset
        word = make_plan(freq=offset * 1000 - 3000, length=100 + offset, step=1 << 22, lane=offset - 3, mu=offset)
        for kind in ("status", "counter", "plan", "lower"):
            run.reset(line - offset, 8)
            if kind == "status":
                run.read(STATUS, at=line, note="STATUS after the core reset")
            elif kind == "counter":
                run.access(0, COUNTER_ADDRESS["DROP_LATE"], 0xFFFFFFFF, at=line, note="clear after the core reset")
            elif kind == "plan":
                run.access(0, plan_address(slot), word & 0xFFFFFFFF, at=line, note="lower plan word after the core reset")
                run.access(0, plan_address(slot, True), word >> 32)
                run.read(plan_address(slot))
                run.read(plan_address(slot, True))
            else:
                run.read(plan_address(80), at=line, note="lower plan word read after the core reset")
            trials.append(f"{kind}:{line}-{offset}")
            line += 200
    run.info.append(("core_wait_trials", " ".join(trials)))

    # axi_rst_n while a response is up and its ready held low
    trials = []
    for op in (1, 0):
        if op:
            access = run.read(STATUS, at=line, note="read response dropped by axi_rst_n")
        else:
            access = run.access(0, COUNTER_ADDRESS["DROP_PLAN"], 0xFFFFFFFF, at=line,
                                note="write response dropped by axi_rst_n")
        access.ready = RESPONSE_HELD_LINES
        run.reset(line + RESPONSE_DROP_LINES, 8, "axi_rst_n")
        run.read(plan_address(80), at=line + 64)
        trials.append(f"{'read' if op else 'write'}:{line}+{RESPONSE_DROP_LINES}")
        line += 200
    run.info.append(("response_drop_trials", " ".join(trials)))

    # announcements lead their bursts by up to 900 cycles
    first = max(line + 100 - run.epoch, 1000)
    traffic(run, plans, {0: [80], switched(1): [81]}, first, 4)
    reads = read_counters(run, at=run.line(first + 3 * 1100 + 2000), note="reset_min")
    block, result = simulate(run)
    expect_counters(reads, {})
    return run, result


def run_isolation(seed):
    run = start_run("isolation", MAX_LINES, seed)
    run.iso(0, MAX_LINES)
    plans = {140: plan_word(0, 200, sps=4, freq_hz=4e6, mu=3), 141: plan_word(1, 200, sps=4, freq_hz=-6e6, mu=3),
             142: plan_word(switched(0), 200, sps=4, freq_hz=9e6, mu=3),
             143: plan_word(switched(1), 200, sps=4, freq_hz=-11e6, mu=3)}
    first = load_plans(run, plans) + 960

    # the region stays off from power-up, so every burst of a switched lane
    # is dropped at its announcement and its words find no record
    traffic(run, plans, {0: [140], 1: [141], switched(0): [142], switched(1): [143]}, first, 3)
    run.read(STATUS, at=run.line(first + 1500), mask=0xFC03, note="region off")
    reads = read_counters(run, at=run.line(first + 3 * 1100 + 2000), note="isolation")
    block, result = simulate(run)
    expect_counters(reads, {"DROP_REGION": 6, "DROP_SYMBOL": 6 * 20})
    if any(record.plan.lane >= LANES_PER_GROUP for record in result.plays):
        raise AssertionError("isolation: a switched lane played")
    run.info.append(("iso_lines", f"0 {run.lines - 1}"))
    for record in result.plays:
        run.info.append((f"play_slot{record.slot}", f"lane {record.plan.lane} lines {record.first_line} "
                                                    f"{record.last_line}"))
    return run, result


RUNS = ("workload", "turnaround", "resets", "reset_min", "slots", "plan", "overbook", "region", "doppler",
        "axi", "bist", "window", "isolation")


def generate(name, seed, directory):
    began = time.time()
    try:
        run, result = globals()["run_" + name](seed)
    except (AssertionError, ValueError) as error:
        raise RuntimeError(f"run {name}: {error}") from None
    common_info(run, result)
    write_run(run, result, directory)
    return name, run.lines, len(run.accesses), len(result.plays), time.time() - began


def main():
    parser = argparse.ArgumentParser(description=__doc__, parents=[lane_count.OPTION])
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    options = parser.parse_args()
    seeds = {name: options.seed * 1000 + number for number, name in enumerate(RUNS)}
    with ProcessPoolExecutor(options.jobs) as pool:
        jobs = [pool.submit(generate, name, seeds[name], options.out) for name in options.runs]
        for job in jobs:
            name, lines, accesses, plays, seconds = job.result()
            print(f"{name:12s} {lines:6d} lines {accesses:4d} accesses {plays:4d} bursts played  {seconds:5.1f} s")


if __name__ == "__main__":
    main()
