"""Cycle-level model of the qsic top, line by line of the bench's vectors."""

from dataclasses import dataclass, field

from .axi import Registers, Unknown, SLVERR
from .control import (
    COMB_PIPE, INDEX_MASK, LANES_PER_GROUP, LATENCY, NUM_LANES, START, ContextMemory, Control, index_diff,
    is_switched,
)
from .lane import SAVE_OFFSET

STIM_FIELDS = (
    "rst_n", "axi_rst_n", "iso_en", "cmp_i", "cmp_q", "slot_start", "slot_id", "slot_time",
    "sym_valid", "sym_slot", "sym_last", "sym_data",
)

# Lines that an AXI access may take from valid to response. Outcomes and
# model state are only fixed when nothing they depend on changes inside.
AXI_SPAN = 40

# The core reset synchronizer samples rst_n into a flop that is low once
# three samples in a row were low, so the core is in reset on line k when
# rst_n was low on lines k - 5 to k - 3. It asserts five lines after rst_n
# falls and is released three lines after it rises. Lines before line 4
# depend on the flops' power-up state.
CORE_RELEASE_LINES = 3
CORE_ASSERT_LINES = 5
CORE_UNKNOWN_LINES = 4

# iso_en is registered and clears the region synchronizer, whose flop is
# set again at the third edge after the registered copy falls, four lines
# after iso_en falls.
REGION_READY_LINES = 4

# The AXI slave closes its ready outputs at the first axi_clk edge after its
# early copy of the core reset falls, three or four lines after rst_n falls.
# An access whose valid rises up to two lines after the fall can transfer
# there and meet the core reset. One that rises later waits for the release.
CORE_RESET_REACH = 2

RESP_FREE = 0xF


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


@dataclass
class Access:
    start: int
    op: int
    address: int
    wdata: int = 0
    mask: int = 0xFFFFFFFF
    resp: int = 0
    rdata: int = 0
    line: int = None
    note: str = ""
    strobe: int = 0xF
    group: int = None
    steady: bool = False
    ready: int = 0


@dataclass
class Result:
    expect: list
    accesses: list
    epochs: list
    plays: list = field(default_factory=list)
    announcements: list = field(default_factory=list)
    symbols: list = field(default_factory=list)
    saves: list = field(default_factory=list)
    acquisitions: list = field(default_factory=list)
    lane_samples: dict = field(default_factory=dict)
    violations: list = field(default_factory=list)
    free: list = field(default_factory=list)


class Block:
    def __init__(self, lane_factory, acquire, keep_lane_samples=False):
        self.lane_factory = lane_factory
        self.acquire_function = acquire
        self.memory = ContextMemory()
        self.notes = []
        self.control = Control(self.memory, self.note)
        self.registers = Registers(self)
        self.epoch_line = None
        self.region_ready = False
        self.held = False
        self.withdrawing = False
        self.stopped = False
        self.keep_lane_samples = keep_lane_samples

    def note(self, key, first, last):
        base = self.epoch_line or 0
        self.notes.append((key, base + first, base + last))

    def new_lanes(self, lanes):
        for lane in lanes:
            self.lanes[lane] = self.lane_factory(lane)
            self.loaded[lane] = []

    def core_reset(self):
        # A correlator write or save that the reset cuts short may or may
        # not have reached the banks.
        for record in self.control.records:
            self.control.forget(record)
        self.control.reset()
        self.registers.clear_staging()
        self.lanes = [None] * NUM_LANES
        self.loaded = [None] * NUM_LANES
        self.new_lanes(range(NUM_LANES))
        self.cmp_i = []
        self.cmp_q = []
        self.residual = {}
        self.epoch_line = None
        self.region_ready = False
        self.stopped = False

    def acquire(self, record):
        tracked = self.acquire_function(self.cmp_i, self.cmp_q, record.start, record.plan.word)
        self.result.acquisitions.append(
            {"slot": record.slot, "start": record.start, "line": self.epoch_line + record.start, "tracked": tracked})
        return tracked

    def load(self, record):
        context = record.plan.word | (record.tracked << 64) | (record.bank << 127)
        symbols = []
        for word in record.words:
            symbols.extend((word >> (3 * k)) & 7 for k in range(10))
        del symbols[record.plan.length:]
        self.lanes[record.plan.lane].load(context, record.start, symbols)
        self.loaded[record.plan.lane].append(record)
        record.context = context
        record.first_line = self.epoch_line + record.start + LATENCY
        record.last_line = self.epoch_line + ((record.start + record.plan.span - 1) & INDEX_MASK) + LATENCY
        self.result.plays.append(record)

    def run(self, stim, accesses, hold=(), withdrawn=()):
        stim = {name: [int(v) for v in column] for name, column in stim.items()}
        lines = len(stim["rst_n"])
        self.result = Result([], accesses, [])
        self.core_reset()
        running = 0
        self.held = False
        self.withdrawing = False
        pending = sorted(accesses, key=lambda a: a.start)
        queue = []
        axi_low_lines = []
        core_low_lines = []
        for line in range(lines):
            self.control.new_cycle()
            rst_n = stim["rst_n"][line]
            axi_rst_n = stim["axi_rst_n"][line]
            if not axi_rst_n:
                axi_low_lines.append(line)
                self.registers.clear_staging()
            if not rst_n:
                core_low_lines.append(line)

            # The core runs on for four lines after rst_n falls. Before the
            # bench's first edge rst_n holds its value of line 0.
            core_rst_n = line >= CORE_UNKNOWN_LINES and any(
                stim["rst_n"][max(line - back, 0)] for back in range(CORE_RELEASE_LINES, CORE_ASSERT_LINES + 1))
            if line < CORE_UNKNOWN_LINES:
                self.result.free.append(line)
            if not core_rst_n:
                if running or self.epoch_line is not None or line == 0:
                    self.core_reset()
                running = 0
                self.held = False
                self.result.expect.append((0, 0, 0, 0))
            else:
                running += 1
                if running == 1:
                    self.epoch_line = line
                    self.result.epochs.append(line)
                if not self.held and any(first <= line <= last for first, last in hold):
                    self.held = True
                    self.memory.erase()
                self.withdrawing = any(first <= line <= last for first, last in withdrawn)
                if self.withdrawing and not self.stopped and self.epoch_line is not None:
                    self.stop(line, next(last for first, last in withdrawn if first <= line <= last))
                if self.stopped:
                    self.after_hold(line, stim)
                    self.result.expect.append((0, 0, 0, 0))
                elif self.held:
                    # After BIST the outputs are not specified until the core reset acts.
                    self.result.free.append(line)
                    self.result.expect.append((0, 0, 0, 0))
                else:
                    self.cycle(line, stim)

            while pending and pending[0].start <= line:
                queue.append(pending.pop(0))
            # While the core is held, status and counter accesses and those
            # that the slave answers alone are still served. Plan and
            # tracked-state accesses wait, and so does everything behind them.
            waits = self.held or self.withdrawing
            if queue and rst_n and axi_rst_n and self.epoch_line is not None and not (
                    waits and self.registers.reaches_bank(queue[0].op, queue[0].address, queue[0].strobe)):
                access = queue.pop(0)
                self.perform(access, line)

        for access in queue + pending:
            raise ValueError(f"AXI access at line {access.start} never served")
        self.check(accesses, axi_low_lines, core_low_lines)
        return self.result

    # A BIST request withdrawn before the engines start holds the core for a
    # few cycles, somewhere in the window first..last. The bursts in play stop
    # without a save and keep their started records, so their lanes stay busy
    # and their slots keep the tracked state of the acquisition. The memories
    # are not touched. Until the next core reset the model only serves the
    # registers, so a run must give the core no traffic in that stretch.
    def stop(self, first, last):
        index = (first - self.epoch_line) & INDEX_MASK
        end = (last - self.epoch_line) & INDEX_MASK
        for record in self.control.records:
            if record.state != "playing":
                raise ValueError(f"line {first}: slot {record.slot} is in flight across a withdrawn hold")
            if index_diff(index, record.start) < START + 64:
                raise ValueError(f"line {first}: slot {record.slot} starts too close to a withdrawn hold")
            save = record.start + record.plan.span - 1 + SAVE_OFFSET
            if index_diff(save, end) > 1 << 19 or index_diff(save, end) < 64:
                raise ValueError(f"line {last}: the save of slot {record.slot} is due too close to a withdrawn hold")
        self.stopped = True
        self.stopped_iso = None
        self.note(("hold",), index, end)

    def after_hold(self, line, stim):
        self.result.free.append(line)
        if stim["slot_start"][line] or stim["sym_valid"][line]:
            raise ValueError(f"line {line}: traffic after a withdrawn hold, before a core reset")
        if self.stopped_iso is None:
            self.stopped_iso = stim["iso_en"][line]
        elif stim["iso_en"][line] != self.stopped_iso:
            raise ValueError(f"line {line}: iso_en changes after a withdrawn hold, before a core reset")

    def cycle(self, line, stim):
        index = (line - self.epoch_line) & INDEX_MASK
        iso = stim["iso_en"]
        ready = not any(iso[max(line - back, 0)] for back in range(1, REGION_READY_LINES + 1)) if line >= 1 else True
        # Out of a core reset the region is ready with the core, before any
        # access can reach the registers.
        if self.region_ready != ready and index:
            self.note(("region",), index, index + 8)
        if self.region_ready and not ready:
            for record in self.control.region_off(index):
                record.cancel_line = line
            self.new_lanes(range(LANES_PER_GROUP, NUM_LANES))
        self.region_ready = ready

        self.cmp_i.append(stim["cmp_i"][line])
        self.cmp_q.append(stim["cmp_q"][line])

        if stim["slot_start"][line]:
            outcome = self.control.announce(index, stim["slot_id"][line], stim["slot_time"][line], ready)
            outcome["line"] = line
            self.result.announcements.append(outcome)
        if stim["sym_valid"][line]:
            verdict = self.control.symbol_word(index, stim["sym_slot"][line], stim["sym_last"][line],
                                               stim["sym_data"][line], region_closing=bool(iso[line]) and ready)
            self.result.symbols.append((line, stim["sym_slot"][line], verdict))
        self.control.tick(index, self.acquire, self.load)

        # sums at the group pins, clamp, subtract and feed back
        n = index - (LATENCY - COMB_PIPE)
        if n >= 0:
            total_i = 0
            total_q = 0
            samples = []
            for lane, model in enumerate(self.lanes):
                sample_i, sample_q = model.sample(n)
                samples.append((sample_i, sample_q))
                if is_switched(lane) and line >= 1 and iso[line - 1]:
                    continue
                total_i += sample_i
                total_q += sample_q
            residual = (sat(self.cmp_i[n] - total_i, 12), sat(self.cmp_q[n] - total_q, 12))
            self.residual[n] = residual
            for model in self.lanes:
                model.feedback(n, residual[0], residual[1])
            if self.keep_lane_samples:
                self.result.lane_samples[n + self.epoch_line] = samples
            for lane, model in enumerate(self.lanes):
                for start, save in model.take_saves():
                    record = next(r for r in self.loaded[lane] if r.start == start)
                    self.loaded[lane].remove(record)
                    self.control.finish(record, save, index)
                    self.result.saves.append({"slot": record.slot, "line": line, "word": save,
                                              "written": getattr(record, "saved", False)})

        out = index - LATENCY
        if out >= 0:
            residual = self.residual.pop(out)
            self.result.expect.append((1, residual[0] & 0xFFF, residual[1] & 0xFFF, 1))
        else:
            self.result.expect.append((0, 0, 0, 1))

    def perform(self, access, line):
        access.line = line
        try:
            if access.op == 0:
                access.resp = self.registers.write(access.address, access.wdata, access.strobe)
            else:
                access.resp, access.rdata = self.registers.read(access.address)
        except Unknown as error:
            if access.mask & ~error.known:
                raise ValueError(f"line {access.start}: {error}") from None
            access.resp, access.rdata = 0, error.value
        if access.resp == SLVERR:
            access.rdata = 0

    def check(self, accesses, axi_low_lines, core_low_lines):
        """Mark accesses whose outcome depends on timing the specification leaves free."""
        notes = {}
        for note_key, first, last in self.notes:
            notes.setdefault(note_key, []).append((first, last))
        axi_falls = [l for l in axi_low_lines if l - 1 not in set(axi_low_lines)]
        core_falls = [l for l in core_low_lines if l - 1 not in set(core_low_lines)]
        for access in accesses:
            window = (access.start, access.start + AXI_SPAN)
            hit_reset = any(window[0] <= l <= window[1] for l in axi_falls) or any(
                window[0] - CORE_RESET_REACH <= l <= window[1] for l in core_falls)
            if hit_reset:
                access.resp = RESP_FREE
                access.mask = 0
                continue

            # Accesses of a group are judged together by the bench. A steady
            # access meets one event of its counter in every cycle, so its
            # outcome does not depend on the cycle in which it acts.
            if access.group is not None or access.steady:
                continue
            clear = access.op == 0 and self.registers.clears(access.address, access.strobe)
            for key in self.registers.keys(access.op, access.address, access.mask):
                committing = access.address & 4
                if access.op == 0 and committing and key[0] == "plan":
                    note_key = ("plan_copy", key[1])
                    margin = 64
                elif access.op == 1 or clear:
                    note_key = key
                    margin = 0
                else:
                    continue
                for first, last in notes.get(note_key, []):
                    if first - margin <= window[1] and window[0] <= last + margin:
                        self.result.violations.append(
                            f"access at line {access.start} to {access.address:#06x} meets {note_key} at {first}..{last}")
