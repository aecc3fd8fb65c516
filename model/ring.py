"""Control ring of Moers-DMS: register map, frame coding and counter checks."""

from dataclasses import dataclass, field

# frame layout
FRAME_BYTES = 8
LATENCY = 2
ADDRESSED = 0xFF

STATUS_DONE = 0x01
STATUS_REFUSED = 0x02
STATUS_BAD = 0x04

ID_VALUE = 0x444D5301
BUFFER_WORDS = 256


@dataclass(frozen=True)
class Register:
    name: str
    addr: int
    access: str
    domain: str
    reset: int = 0
    count: int = 1
    fields: dict = field(default_factory=dict)

    def covers(self, addr):
        return self.addr <= addr < self.addr + self.count


# Access is "rw", "ro" or "wo". Domain tells where a write is performed:
# "ring" at once, "core" and "smp" through the write toggle of that domain.
# Reset values of write-only core and sample registers are the values the
# domain holds after the chip reset; the ring cannot read them back.
REGISTERS = [
    Register("ID", 0x000, "ro", "ring", ID_VALUE),
    Register("CTRL", 0x001, "rw", "ring", 0,
             fields={"smp_stop": (0, 0), "core_stop": (1, 1),
                     "smp_reset": (2, 2), "core_reset": (3, 3)}),
    Register("STATE", 0x002, "ro", "ring", 0x0000000C,
             fields={"smp_stopped": (0, 0), "core_stopped": (1, 1),
                     "smp_in_reset": (2, 2), "core_in_reset": (3, 3),
                     "core_write_pending": (4, 4),
                     "smp_write_pending": (5, 5),
                     "snapshot_pending": (6, 6),
                     "bank0_ready": (8, 8), "bank1_ready": (9, 9),
                     "read_bank": (10, 10)}),
    Register("SNAP", 0x003, "wo", "ring"),
    Register("RELEASE", 0x004, "wo", "ring"),
    Register("RING_COUNT", 0x005, "ro", "ring", 0,
             fields={"core_writes": (15, 0), "smp_writes": (31, 16)}),
    Register("RESULT", 0x010, "ro", "ring", 0,
             fields={"dwell_count": (7, 0), "cells": (11, 8),
                     "error": (12, 12), "aborted": (13, 13),
                     "overflow": (14, 14), "gain": (19, 15),
                     "bank": (20, 20)}),
    Register("EST_CYCLES", 0x011, "ro", "ring"),
    Register("ENTRY", 0x020, "ro", "ring", 0, count=16,
             fields={"valid": (31, 31), "code": (28, 24), "lag": (13, 0),
                     "magnitude": (23, 0)}),
    Register("SMP_ACCEPTED", 0x040, "ro", "ring"),
    Register("SMP_REFUSED", 0x041, "ro", "ring"),
    Register("SMP_WRITES", 0x042, "ro", "ring"),
    Register("CORE_DELIVERED", 0x043, "ro", "ring"),
    Register("CORE_FLUSHED", 0x044, "ro", "ring"),
    Register("CORE_HIGH_WATER", 0x045, "ro", "ring"),
    Register("CORE_WRITES", 0x046, "ro", "ring"),
    Register("CORE_BANKS", 0x047, "ro", "ring"),
    Register("CORE_SEARCHED", 0x048, "ro", "ring"),
    Register("SEARCH_LEN", 0x100, "wo", "core", 12800),
    Register("SUBFRAME_LEN", 0x101, "wo", "core", 12800),
    Register("CAP_OFFSET", 0x102, "wo", "core", 11744),
    Register("EST_CTRL", 0x103, "wo", "core", (8 << 4) | 4,
             fields={"passes": (2, 0), "max_cells": (7, 4)}),
    Register("PRUNE", 0x104, "wo", "core"),
    Register("DETECT", 0x105, "wo", "core"),
    Register("MID_K0", 0x106, "wo", "core"),
    Register("MID_K1", 0x107, "wo", "core"),
    Register("AGC_BLOCK", 0x180, "wo", "smp", 12800),
    Register("AGC_FIXED", 0x181, "wo", "smp", 0,
             fields={"fixed": (0, 0), "gain": (5, 1)}),
    Register("SYNC_CODE", 0x200, "wo", "core", 0, count=0x40),
    Register("MID_CODE", 0x400, "wo", "core", 0, count=0x200),
    Register("RESPONSE", 0x800, "ro", "ring", 0, count=0x100,
             fields={"i": (31, 16), "q": (15, 0)}),
]

BY_NAME = {register.name: register for register in REGISTERS}


def lookup(addr):
    """The register that holds a word address, or None if unmapped."""
    for register in REGISTERS:
        if register.covers(addr):
            return register
    return None


def get_field(register, name, word):
    high, low = register.fields[name]
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def set_field(register, name, word, value):
    high, low = register.fields[name]
    mask = ((1 << (high - low + 1)) - 1) << low
    return (word & ~mask) | ((value << low) & mask)


def entry_address(index, part):
    """ENTRY_i_A (part 0) or ENTRY_i_B (part 1), i = 0 for the strongest."""
    return 0x020 + 2 * index + part


def response_address(bank, slot, tap):
    return 0x800 | (bank << 7) | (slot << 4) | tap


def response_word(i_value, q_value):
    return ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)


def split_response(word):
    def signed16(value):
        return value - 0x10000 if value & 0x8000 else value
    return signed16(word >> 16), signed16(word & 0xFFFF)


# frame coding

def encode_frame(hops, write, addr, data=0):
    """Eight bytes as the host sends them; byte 0 goes with the frame strobe."""
    if not 0 <= hops <= 0xFF:
        raise ValueError("hop count out of range")
    if not 0 <= addr < 1 << 14:
        raise ValueError("address out of range")
    return [hops,
            (0x80 if write else 0) | (addr >> 8),
            addr & 0xFF,
            (data >> 24) & 0xFF,
            (data >> 16) & 0xFF,
            (data >> 8) & 0xFF,
            data & 0xFF,
            0]


def decode_frame(frame):
    if len(frame) != FRAME_BYTES:
        raise ValueError("a frame has eight bytes")
    return {
        "hops": frame[0],
        "write": bool(frame[1] & 0x80),
        "reserved": bool(frame[1] & 0x40),
        "addr": ((frame[1] & 0x3F) << 8) | frame[2],
        "data": (frame[3] << 24) | (frame[4] << 16) | (frame[5] << 8)
        | frame[6],
        "status": frame[7],
    }


def classify(write, addr, reserved=False):
    """Target of a request: "bad", or the domain that serves it."""
    register = lookup(addr)
    if reserved or register is None:
        return "bad"
    if write and register.access == "ro":
        return "bad"
    if not write and register.access == "wo":
        return "bad"
    if register.name == "RESPONSE":
        return "response"
    return register.domain


def forward(frame, data=0, status=0):
    """Frame as a node sends it on, given its own answer if addressed.

    data is the read word and status the node's status bits; both are
    ignored unless byte 0 addresses this node.
    """
    out = list(frame)
    addressed = frame[0] == 0
    out[0] = ADDRESSED if addressed else (frame[0] - 1) & 0xFF
    if addressed:
        if not frame[1] & 0x80:
            out[3:7] = [(data >> 24) & 0xFF, (data >> 16) & 0xFF,
                        (data >> 8) & 0xFF, data & 0xFF]
        out[7] = frame[7] | status
    return out


@dataclass
class DomainState:
    """What the ring knows of one stoppable domain."""
    stop: bool = False
    reset: bool = False
    stopped: bool = False
    in_reset: bool = False
    write_pending: bool = False

    def available(self):
        return not (self.stop or self.reset or self.stopped
                    or self.in_reset)


@dataclass
class RingState:
    ctrl: int = 0
    core: DomainState = field(default_factory=DomainState)
    smp: DomainState = field(default_factory=DomainState)
    snapshot_core: bool = False
    snapshot_smp: bool = False
    bank_ready: list = field(default_factory=lambda: [False, False])
    read_bank: int = 0
    core_count: int = 0
    smp_count: int = 0

    @property
    def snapshot_pending(self):
        return self.snapshot_core or self.snapshot_smp

    def state_word(self):
        return (int(self.smp.stopped)
                | int(self.core.stopped) << 1
                | int(self.smp.in_reset) << 2
                | int(self.core.in_reset) << 3
                | int(self.core.write_pending) << 4
                | int(self.smp.write_pending) << 5
                | int(self.snapshot_pending) << 6
                | int(self.bank_ready[0]) << 8
                | int(self.bank_ready[1]) << 9
                | self.read_bank << 10)

    def hand_over(self, bank):
        """The core completes a response bank."""
        if not any(self.bank_ready):
            self.read_bank = bank
        self.bank_ready[bank] = True

    def write_status(self, addr, data):
        """Status of an addressed write, updating the state it changes."""
        target = classify(True, addr)
        if target == "bad":
            return STATUS_BAD
        if target in ("core", "smp"):
            domain = getattr(self, target)
            if not domain.available() or domain.write_pending:
                return STATUS_REFUSED
            domain.write_pending = True
            if target == "core":
                self.core_count = (self.core_count + 1) & 0xFFFF
            else:
                self.smp_count = (self.smp_count + 1) & 0xFFFF
            return STATUS_DONE
        if addr == BY_NAME["CTRL"].addr:
            self.ctrl = data & 0xF
            return STATUS_DONE
        if addr == BY_NAME["SNAP"].addr:
            if (self.snapshot_pending or not self.core.available()
                    or not self.smp.available()):
                return STATUS_REFUSED
            self.snapshot_core = True
            self.snapshot_smp = True
            return STATUS_DONE
        if addr == BY_NAME["RELEASE"].addr:
            if not self.core.available():
                return STATUS_REFUSED
            if self.bank_ready[self.read_bank]:
                self.bank_ready[self.read_bank] = False
                self.read_bank ^= 1
            return STATUS_DONE
        return STATUS_BAD

    def read_status(self, addr):
        """Status of an addressed read: done, refused or bad."""
        target = classify(False, addr)
        if target == "bad":
            return STATUS_BAD
        if target == "response" and not self.bank_ready[(addr >> 7) & 1]:
            return STATUS_REFUSED
        return STATUS_DONE

    def assert_reset(self, name):
        """The ring asserts the soft reset of "core" or "smp".

        Ready banks stay with the ring, since the core keeps its own record of
        the banks that the ring holds.
        """
        domain = getattr(self, name)
        domain.write_pending = False
        domain.in_reset = True
        setattr(self, "snapshot_" + name, False)


# dwell port

class DwellPort:
    """Outputs of the dwell port, one core_clk edge at a time.

    A start is judged by dwell_busy in its own pin cycle. dwell_busy rises two
    cycles after that cycle, so a start in the next cycle is ignored.
    dwell_cells and dwell_error are cleared as dwell_busy rises, take the
    outcome with dwell_done and hold it until the next accepted start.
    """

    def __init__(self):
        self.busy = True
        self.done = False
        self.cells = 0
        self.error = False
        self._start = False
        self._start_busy = True
        self._running = False

    def edge(self, start=False, ready=True, outcome=None):
        """One rising edge; True if a start is accepted at it.

        start is dwell_start in the cycle before the edge, ready tells that
        the core logic runs and is out of reset, and outcome is the pair
        (cells, error) when the sequencer ends the running dwell at this edge.
        """
        accept = self._start and not self._start_busy and not self._running
        finish = outcome is not None and self._running
        self._start_busy = self.busy
        self._start = start
        self.done = finish
        self.busy = not ready or ((self._running or accept) and not finish)
        if finish:
            self._running = False
            self.cells, self.error = outcome
        elif accept:
            self._running = True
            self.cells = 0
            self.error = False
        return accept


# crossing counters

COUNTER_MASK = 0xFFFFFFFF


def check_counters(snapshot, samples_taken=None, quiescent=False,
                   smp_writes_accepted=None, core_writes_accepted=None,
                   discarded_smp=0, discarded_core=0):
    """Violations of the crossing invariants in one snapshot, as text.

    snapshot maps the counter names (SMP_ACCEPTED and so on) to the values
    read after a SNAP. samples_taken is the number of valid samples that the
    sample domain took while running, as the bench counts them. quiescent
    means no valid sample since before the SNAP, both domains running, and
    the core given long enough to drain the buffer. The accepted write
    counts are those of
    RING_COUNT, and discarded ones were pending at a soft reset.
    """
    errors = []
    accepted = snapshot["SMP_ACCEPTED"]
    refused = snapshot["SMP_REFUSED"]
    delivered = snapshot["CORE_DELIVERED"]
    flushed = snapshot["CORE_FLUSHED"]
    high_water = snapshot["CORE_HIGH_WATER"]

    gone = (delivered + flushed) & COUNTER_MASK
    occupancy = (accepted - gone) & COUNTER_MASK
    if quiescent:
        if occupancy != 0:
            errors.append(f"{occupancy} words left in a drained buffer")
    elif occupancy > BUFFER_WORDS:
        errors.append(f"occupancy {occupancy} is over {BUFFER_WORDS}")
    if high_water > BUFFER_WORDS:
        errors.append(f"high water {high_water} is over {BUFFER_WORDS}")
    if samples_taken is not None:
        if (accepted + refused) & COUNTER_MASK != samples_taken:
            errors.append(f"{accepted} accepted and {refused} refused "
                          f"against {samples_taken} samples taken")
    if smp_writes_accepted is not None:
        performed = (snapshot["SMP_WRITES"] + discarded_smp) & 0xFFFF
        if performed != smp_writes_accepted & 0xFFFF:
            errors.append("sample-domain writes performed and accepted "
                          "differ")
    if core_writes_accepted is not None:
        performed = (snapshot["CORE_WRITES"] + discarded_core) & 0xFFFF
        if performed != core_writes_accepted & 0xFFFF:
            errors.append("core-domain writes performed and accepted "
                          "differ")
    return errors


def check_progress(before, after):
    """Counters never step back between two snapshots without a chip reset.

    CORE_HIGH_WATER is left out, since every flush clears it.
    """
    errors = []
    for name in ("SMP_ACCEPTED", "SMP_REFUSED", "SMP_WRITES",
                 "CORE_DELIVERED", "CORE_FLUSHED", "CORE_WRITES",
                 "CORE_BANKS", "CORE_SEARCHED"):
        step = (after[name] - before[name]) & COUNTER_MASK
        if step > 1 << 31:
            errors.append(f"{name} stepped back")
    return errors


if __name__ == "__main__":
    frame = encode_frame(0, False, 0x000)
    reply = forward(frame, ID_VALUE, STATUS_DONE)
    print(" ".join(f"{byte:02X}" for byte in reply))
