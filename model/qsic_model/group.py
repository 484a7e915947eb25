"""Cycle model of qsic_lane_group at its own ports, one vector line at a time.

Line k of a run is sampled at rising edge k + 1, and the outputs of line k
are those after edge k. The offsets below are the interface page's rules for
the group's ports, in lines.
"""

from dataclasses import dataclass, field

from .control import LANES_PER_GROUP
from .lane import Context, Lane, span

STIM_FIELDS = (
    "rst_n", "hold", "bist_run", "ctx_valid", "ctx_lane", "ctx_data", "lane_start", "sym_wr_valid",
    "sym_wr_lane", "sym_wr_bank", "sym_wr_addr", "sym_wr_data", "fb_i", "fb_q",
)

LANES = LANES_PER_GROUP
LOAD_TO_START = 4
START_TO_SUM = 12
SUM_TO_FEEDBACK = 5
FEEDBACK_TO_SAVE = 6
HOLD_TO_CUT = 12
HOLD_TO_SAVE = 2
BANK_WORDS = 256

# March C- makes ten passes over the 256 words of every bank, one access a
# cycle, so no run can end sooner than this.
BIST_MIN = 2560
BIST_MAX = 2600
BIST_SETTLE = 3
BIST_QUIET = 9

FREE = None


class ModelError(ValueError):
    pass


@dataclass
class SaveEntry:
    """Saves that leave on consecutive lines from `line`, `count` of them, each a distinct candidate."""
    line: int
    count: int = 0
    candidates: list = field(default_factory=list)


@dataclass
class Play:
    lane: int
    start_line: int
    context: int
    symbols: list
    load_line: int
    first_sum_line: int
    last_sum_line: int
    bank: int
    cut_line: int = None


@dataclass
class GroupResult:
    sums: list
    save_valid: list
    bist_done: list
    bist_fail: list
    saves: list
    plays: list


def fetch_lines(context, start_line):
    """Lines at the group's ports on which the burst's bank reads its next word.

    Word w + 1 is read in the cycle after symbol 10 w + 9 enters the window
    of sample j, whose window is in the front end two cycles after the start
    reaches the lane, so the read meets port inputs of line start + 2 + j.
    """
    ctx = Context(context)
    lines = []
    word = 0
    j = 0
    timing = ctx.timing_start
    while 10 * (word + 1) < ctx.length:
        while ((timing + j * ctx.step) >> 24) < 10 * word + 5:
            j += 1
        lines.append(start_line + 2 + j)
        word += 1
    return lines


class Group:
    def __init__(self, residual):
        """residual(line, sums) gives (fb_i, fb_q) for the sum of `line`, sums being each lane's sample."""
        self.residual = residual

    def reset(self):
        if getattr(self, "entry", None) is not None:
            self.close_entry()
        self.lanes = [Lane(number) for number in range(LANES)]
        self.pending = [None] * LANES
        self.waiting = []
        self.entry = None
        self.playing = [[] for _ in range(LANES)]
        self.bist_start = None
        self.bist_stop = None

    def run(self, stim):
        lines = len(stim["rst_n"])
        self.stim = stim
        self.banks = [[[None] * BANK_WORDS for _ in range(2)] for _ in range(LANES)]
        self.reset()
        result = GroupResult([FREE] * lines, [FREE] * lines, [FREE] * lines, [FREE] * lines, [], [])
        self.result = result
        hold = stim["hold"]
        seen_reset = False

        for line in range(lines):
            if not stim["rst_n"][line]:
                self.reset()
                seen_reset = True
                for column in (result.sums, result.save_valid, result.bist_done, result.bist_fail):
                    column[line] = (0, 0) if column is result.sums else 0
                continue
            if not seen_reset:
                continue

            # inputs of the previous line take effect now, through the input register
            if line >= 1 and stim["rst_n"][line - 1]:
                self.inputs(line - 1, hold)

            # lane samples, sum and feedback
            samples = [lane.sample(line) for lane in self.lanes]
            total = (sum(s[0] for s in samples), sum(s[1] for s in samples))
            result.sums[line] = total
            fb_line = line + SUM_TO_FEEDBACK
            if fb_line < lines:
                fb_i, fb_q = self.residual(line, samples)
                stim["fb_i"][fb_line] = fb_i
                stim["fb_q"][fb_line] = fb_q
                for number, lane in enumerate(self.lanes):
                    lane.feedback(line, fb_i, fb_q)
                    for _, word in lane.take_saves():
                        self.waiting.append((fb_line + FEEDBACK_TO_SAVE, number, word))

            self.arbitrate(line, hold)
            self.bist(line)

        self.close_entry()
        return result

    def inputs(self, line, hold):
        stim = self.stim
        held = bool(hold[line])
        if stim["bist_run"][line] and not all(hold[max(line - BIST_QUIET, 0):line + 1]):
            raise ModelError(f"line {line}: bist_run without hold for {BIST_QUIET} lines before it")
        if stim["sym_wr_valid"][line] and not held:
            lane = stim["sym_wr_lane"][line]
            bank = stim["sym_wr_bank"][line]
            address = stim["sym_wr_addr"][line]
            data = stim["sym_wr_data"][line]
            self.check_write(line, lane, bank, address, data)
            self.banks[lane][bank][address] = data
        if held:
            if stim["lane_start"][line]:
                raise ModelError(f"line {line}: lane_start while hold is high")
            self.pending = [None] * LANES
            if line == 0 or not hold[line - 1]:
                self.cut(line)
            return
        if stim["ctx_valid"][line]:
            lane = stim["ctx_lane"][line]
            context = stim["ctx_data"][line]
            bank = context >> 127
            self.pending[lane] = (context, line, list(self.banks[lane][bank]))
        for lane in range(LANES):
            if not (stim["lane_start"][line] >> lane) & 1 or self.pending[lane] is None:
                continue
            context, load_line, words = self.pending[lane]
            self.pending[lane] = None
            if line - load_line < LOAD_TO_START:
                raise ModelError(f"line {line}: lane {lane} starts {line - load_line} lines after its load")
            self.start(lane, line, load_line, context, words)

    def check_write(self, line, lane, bank, address, data):
        """A burst reads its bank from the load on, so writes there may only repeat what it holds."""
        if self.banks[lane][bank][address] == data:
            return
        for play in self.playing[lane]:
            end = play.last_sum_line if play.cut_line is None else play.cut_line
            if play.bank == bank and line <= end:
                raise ModelError(f"line {line}: write to bank {bank} row {address} of lane {lane}, "
                                 f"which plays from line {play.start_line}")
        pending = self.pending[lane]
        if pending is not None and pending[0] >> 127 == bank:
            raise ModelError(f"line {line}: write to bank {bank} row {address} of lane {lane} after its load")

    def start(self, lane, line, load_line, context, words):
        ctx = Context(context)
        count = -(-ctx.length // 10)
        if any(word is None for word in words[:count]):
            raise ModelError(f"line {line}: lane {lane} starts from rows of bank {ctx.bank} that were never written")
        symbols = []
        for word in words[:count]:
            symbols.extend((word >> (3 * k)) & 7 for k in range(10))
        del symbols[ctx.length:]
        first = line + START_TO_SUM
        for play in self.playing[lane]:
            if play.cut_line is None and first <= play.last_sum_line:
                raise ModelError(f"line {line}: lane {lane} starts before the burst of line {play.start_line} ends")
        self.lanes[lane].load(context, first, symbols)
        last = first + span(ctx.length, ctx.step) - 1
        play = Play(lane, line, context, symbols, load_line, first, last, ctx.bank)
        self.playing[lane].append(play)
        self.result.plays.append(play)

    def play_of(self, lane, start):
        return next(p for p in self.playing[lane] if p.first_sum_line == start)

    def cut(self, line):
        """Hold rises on `line`: every burst is cut and every save not yet presented is lost."""
        cut = line + HOLD_TO_CUT
        for lane, model in enumerate(self.lanes):
            for burst in model.bursts:
                if burst.covers(cut):
                    self.play_of(lane, burst.start).cut_line = cut
                else:
                    # front end done, save still to come: fixed only if the
                    # hold masks it where it would be presented
                    self.require_hold(line, burst.start + burst.played - 1 + SUM_TO_FEEDBACK + FEEDBACK_TO_SAVE)
                burst.saves = False
            model.stop(cut)
        for item in self.waiting:
            if item[0] >= line + HOLD_TO_SAVE:
                self.require_hold(line, item[0])

    def require_hold(self, line, save_line):
        if not all(self.stim["hold"][k] for k in range(line, save_line - HOLD_TO_SAVE + 1)):
            raise ModelError(f"line {line}: hold falls before line {save_line - HOLD_TO_SAVE}, where it would "
                             f"mask a save that the lane has not presented")

    def arbitrate(self, line, hold):
        ready = [item for item in self.waiting if item[0] <= line]
        held = line >= HOLD_TO_SAVE and hold[line - HOLD_TO_SAVE]
        if held or not ready:
            for item in ready:
                self.waiting.remove(item)
            self.result.save_valid[line] = 0
            self.close_entry()
            return

        # one save a line; when several wait, which one leaves first is free
        self.result.save_valid[line] = 1
        if self.entry is None:
            self.entry = SaveEntry(line)
        for item in ready:
            if (item[1], item[2]) not in self.entry.candidates:
                self.entry.candidates.append((item[1], item[2]))
        self.entry.count += 1
        self.waiting.remove(ready[0])
        if len(ready) == 1:
            self.close_entry()

    def close_entry(self):
        if self.entry is not None and self.entry.count:
            self.result.saves.append(self.entry)
        self.entry = None

    def bist(self, line):
        run = self.stim["bist_run"]
        done = self.result.bist_done
        fail = self.result.bist_fail
        # run seen on the port at line - 1 reaches the engine on this line
        active = line >= 1 and run[line - 1]
        if active and self.bist_start is None:
            self.bist_start = line
            self.banks = [[[None] * BANK_WORDS for _ in range(2)] for _ in range(LANES)]
        if not active and self.bist_start is not None:
            self.bist_start = None
            self.bist_stop = line
        if self.bist_start is not None:
            elapsed = line - self.bist_start
            if elapsed < BIST_SETTLE:
                done[line] = FREE
                fail[line] = FREE
            elif elapsed < BIST_MIN:
                done[line] = 0
                fail[line] = FREE
            elif elapsed < BIST_MAX:
                done[line] = FREE
                fail[line] = FREE
            else:
                done[line] = 1
                fail[line] = 0
            return
        if self.bist_stop is not None and line - self.bist_stop < BIST_SETTLE:
            done[line] = FREE
            fail[line] = FREE
            return
        done[line] = 0
        fail[line] = 0
