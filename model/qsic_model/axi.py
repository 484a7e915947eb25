"""Register map and plan staging of the AXI4-Lite slave."""

from .control import COUNTERS, NUM_SLOTS, LANES_PER_GROUP, NUM_LANES

OKAY = 0
SLVERR = 2

IDENTIFIER = 0x0000
IDENTIFIER_VALUE = 0x51534943
STATUS = 0x0004
COUNTER_BASE = 0x0010
PLAN_BASE = 0x1000
TRACK_BASE = 0x2000

COUNTER_ADDRESS = {name: COUNTER_BASE + 4 * number for number, name in enumerate(COUNTERS)}


def plan_address(slot, upper=False):
    return PLAN_BASE + 8 * slot + (4 if upper else 0)


def track_address(slot, upper=False):
    return TRACK_BASE + 8 * slot + (4 if upper else 0)


# Context bit 127 holds no field and reads 0, whatever the bank holds.
TRACK_HI_ZERO = 0x80000000


class Unknown(Exception):
    """A read whose value the specification does not fix, except in the bits of `known`."""

    def __init__(self, message, value=0, known=0):
        super().__init__(message)
        self.value = value
        self.known = known


class Registers:
    """Register map, plan staging and counter clear of the AXI slave."""

    def __init__(self, block):
        self.block = block
        self.clear_staging()

    def clear_staging(self):
        self.staged_slot = 0
        self.staged_word = 0
        self.staged_valid = False

    def decode(self, address):
        if address & 3:
            return None
        if address == IDENTIFIER:
            return ("identifier",)
        if address == STATUS:
            return ("status",)
        for name, counter_address in COUNTER_ADDRESS.items():
            if address == counter_address:
                return ("counter", name)
        for base, kind in ((PLAN_BASE, "plan"), (TRACK_BASE, "tracked")):
            offset = address - base
            if 0 <= offset < 8 * NUM_SLOTS:
                return (kind, offset // 8, (offset >> 2) & 1)
        return None

    def status(self):
        control = self.block.control
        busy = control.busy_lanes()
        if not self.block.region_ready:
            busy &= (1 << LANES_PER_GROUP) - 1
        held = self.block.held or self.block.withdrawing
        return int(self.block.region_ready) | (int(held) << 1) | (busy << 8)

    def read(self, address):
        target = self.decode(address)
        if target is None:
            return SLVERR, 0
        kind = target[0]
        memory = self.block.memory
        if kind == "identifier":
            return OKAY, IDENTIFIER_VALUE
        if kind == "status":
            return OKAY, self.status()
        if kind == "counter":
            return OKAY, self.block.control.shown(target[1]) & 0xFFFFFFFF
        slot, upper = target[1], target[2]
        bank = upper if kind == "plan" else 2 + upper
        value = memory.words[bank][slot]
        if value is None:
            known = TRACK_HI_ZERO if bank == 3 else 0
            raise Unknown(f"read of {kind} word {upper} of slot {slot}, which holds no known value", 0, known)
        if bank == 3:
            value &= ~TRACK_HI_ZERO
        return OKAY, value

    def clears(self, address, strobe=0xF):
        """A write that clears a counter."""
        target = self.decode(address)
        return strobe == 0xF and target is not None and target[0] == "counter"

    def reaches_bank(self, op, address, strobe=0xF):
        """An access that the context bank arbiter serves, which waits while the core is held."""
        target = self.decode(address)
        if target is None or target[0] not in ("plan", "tracked"):
            return False
        if op == 1:
            return True
        return target[0] == "plan" and target[2] == 1 and strobe == 0xF

    def write(self, address, data, strobe=0xF):
        target = self.decode(address)
        if target is None or strobe != 0xF:
            return SLVERR
        if target[0] == "counter":
            self.block.control.clear(target[1])
            return OKAY
        if target[0] != "plan":
            return SLVERR
        slot, upper = target[1], target[2]
        memory = self.block.memory
        if not upper:
            self.staged_slot = slot
            self.staged_word = data & 0xFFFFFFFF
            self.staged_valid = True
            return OKAY
        if self.staged_valid and self.staged_slot == slot:
            memory.words[0][slot] = self.staged_word
            self.staged_valid = False
        memory.words[1][slot] = data & 0xFFFFFFFF
        return OKAY

    def keys(self, op, address, mask=0xFFFFFFFF):
        """Model state that the access reads or writes, for the timing check."""
        target = self.decode(address)
        if target is None:
            return []
        kind = target[0]
        if kind == "identifier":
            return []
        if kind == "status":
            keys = [("region",)] if mask & 1 else []
            keys += [("hold",)] if mask & 2 else []
            return keys + [("busy", lane) for lane in range(NUM_LANES) if mask >> (8 + lane) & 1]
        if kind == "counter":
            return [("counter", target[1])]
        if kind == "plan":
            return [("plan", target[1])]
        return [("tracked", target[1])]
