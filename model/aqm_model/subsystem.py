# ==============================================================================
# subsystem.py
# Cell-level model of admission, queues and dequeue
# ==============================================================================

from array import array
from collections import deque
from dataclasses import dataclass, field

from . import secded

VOQS = 256
SLICES = 4
BANKS = 4
BANK_WORDS = 2048
POINTERS = BANKS * BANK_WORDS
PLACEHOLDERS_PER_BANK = 64
POINTER_QUEUE_DEPTH = 8
ADMIT_BUFFER_DEPTH = 6
LOW_POINTERS = 8
PRECEDENCES = 4
MAX_PROFILES = 16
LFSR_SEED = 0xACE1
LFSR_PERIOD = 65535
WRED_SHIFT_RESET = 3
ID_VALUE = 0x41514D01

# ============================================================================
# Register addresses
# ============================================================================

REG_ID = 0x000
REG_SCRATCH = 0x004
REG_CTRL = 0x008
REG_STATUS = 0x00C
REG_COMMIT = 0x010
REG_ADMIT_COUNT = 0x014
REG_DROP_COUNT = 0x018
REG_TRIM_COUNT = 0x01C
REG_DEQ_COUNT = 0x020
REG_CORR_COUNT = 0x024
REG_FREE_COUNT = 0x028
REG_WRED_SHIFT = 0x02C
REG_ECC_INJECT = 0x030
REG_MAP = 0x100
REG_PROFILE = 0x400

COUNTER_REGISTERS = (REG_ADMIT_COUNT, REG_DROP_COUNT, REG_TRIM_COUNT,
                     REG_DEQ_COUNT, REG_CORR_COUNT, REG_FREE_COUNT)
APB_DOMAIN_REGISTERS = (REG_ID, REG_SCRATCH)


def map_address(voq):
    return REG_MAP + 4 * (voq // 8)


def profile_address(profile, precedence, offset):
    return REG_PROFILE + 0x40 * profile + 0x10 * precedence + offset


# ============================================================================
# Pointers and descriptors
# ============================================================================

def bank_of(pointer):
    return pointer >> 11 & 3


def placeholder(voq):
    return (voq & 3) << 11 | voq >> 2


_LFSR_VALUES = None


def lfsr_step(value):
    bit = (value ^ value >> 2 ^ value >> 3 ^ value >> 5) & 1
    return value >> 1 | bit << 15


def _lfsr_table():
    table = [LFSR_SEED]
    for _ in range(LFSR_PERIOD - 1):
        table.append(lfsr_step(table[-1]))
    return table


def lfsr_after(steps):
    """The LFSR value `steps` cycles after a core reset."""
    global _LFSR_VALUES
    if _LFSR_VALUES is None:
        _LFSR_VALUES = _lfsr_table()
    return _LFSR_VALUES[steps % LFSR_PERIOD]


@dataclass
class Descriptor:
    linked: bool = False
    next: int = 0
    eop: bool = False
    trim: bool = False
    nbytes: int = 0
    slice: int = 0

    def word(self):
        return (int(self.linked) << 31 | (self.slice & 3) << 24 | (self.nbytes & 0xFF) << 16
                | int(self.trim) << 15 | int(self.eop) << 14 | (self.next & 0x1FFF))

    @classmethod
    def from_word(cls, word):
        return cls(bool(word >> 31 & 1), word & 0x1FFF, bool(word >> 14 & 1),
                   bool(word >> 15 & 1), word >> 16 & 0xFF, word >> 24 & 3)


UNLINKED_CODEWORD = secded.encode(Descriptor().word())


@dataclass
class Profile:
    min_th: int = 0
    max_th: int = 0
    slope: int = 0
    tail_limit: int = 0


@dataclass
class Config:
    voq_map: list = field(default_factory=lambda: [0] * VOQS)
    profiles: list = field(default_factory=lambda: [[Profile() for _ in range(PRECEDENCES)]
                                                    for _ in range(MAX_PROFILES)])
    wred_shift: int = WRED_SHIFT_RESET

    def copy(self):
        return Config(list(self.voq_map),
                      [[Profile(**vars(entry)) for entry in row] for row in self.profiles],
                      self.wred_shift)


@dataclass
class PacketState:
    open: bool = False
    linked: bool = False
    refused: bool = False


@dataclass
class Reply:
    admit: bool
    addr: int = 0
    reason: str = ""
    marker: bool = False
    marker_addr: int = 0


@dataclass
class Response:
    kind: str
    ptr: int = 0
    nbytes: int = 0
    slice: int = 0
    eop: bool = False
    trim: bool = False


class ModelError(Exception):
    pass


# ============================================================================
# Subsystem
# ============================================================================

class AqmModel:
    """Aeolian-AQM at cell level: cells in the order they enter A1."""

    def __init__(self, drop_profiles=9, reserve_at_init=True):
        if not 4 <= drop_profiles <= 12:
            raise ValueError("DROP_PROFILES is accepted from 4 to 12")
        self.drop_profiles = drop_profiles
        self.reserve_at_init = reserve_at_init
        self.scratch = 0
        self.core_reset()

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def core_reset(self):
        self.core_ready = True
        self.traffic_enable = False
        self.shadow = Config()
        self.active = Config()
        self.ecc_inject = 0
        self.uncorrectable_seen = False
        self.first_frozen_voq = 0
        self.counts = dict.fromkeys(("admit", "drop", "trim", "deq", "corr"), 0)
        self.lfsr = LFSR_SEED
        self.random_decisions = 0

        self.tail = [placeholder(voq) for voq in range(VOQS)]
        self.head = list(self.tail)
        self.enq_count = [0] * VOQS
        self.deq_count = [0] * VOQS
        self.average = [0] * VOQS
        self.average_updates = [[] for _ in range(VOQS)]
        self.frozen = [False] * VOQS
        self.last_request = {}

        self.memory = array("Q", [UNLINKED_CODEWORD]) * POINTERS
        self.free_lists = [array("H", [bank << 11 | index
                                       for index in reversed(range(PLACEHOLDERS_PER_BANK,
                                                                   BANK_WORDS))])
                           for bank in range(BANKS)]
        self.pointer_queue = deque()
        self.admit_buffer = deque()
        self.refill_count = 0
        self.refill_enabled = True
        self.reserve = [None] * SLICES
        self.packet = [PacketState() for _ in range(SLICES)]
        self.fabric = set()

        self._refill()
        if self.reserve_at_init:
            for slice_index in range(SLICES):
                self.idle_slot(slice_index)

    def apb_reset(self):
        self.scratch = 0

    # ------------------------------------------------------------------
    # Pointer supply
    # ------------------------------------------------------------------

    def free_count(self):
        return (sum(len(entries) for entries in self.free_lists) + len(self.pointer_queue)
                + len(self.admit_buffer) + sum(entry is not None for entry in self.reserve))

    def _bank_pointer(self):
        for _ in range(BANKS):
            bank = (self.refill_count // 4 + self.refill_count) % BANKS
            self.refill_count += 1
            if self.free_lists[bank]:
                return self.free_lists[bank].pop()
        return None

    def _fill_pointer_queue(self):
        while len(self.pointer_queue) < POINTER_QUEUE_DEPTH:
            pointer = self._bank_pointer()
            if pointer is None:
                return
            self.pointer_queue.append(pointer)

    def _refill(self):
        if not self.refill_enabled:
            return
        self._fill_pointer_queue()
        while len(self.admit_buffer) < ADMIT_BUFFER_DEPTH and self.pointer_queue:
            self.admit_buffer.append(self.pointer_queue.popleft())
        self._fill_pointer_queue()

    def _return_pointer(self, pointer):
        if len(self.pointer_queue) < POINTER_QUEUE_DEPTH:
            self.pointer_queue.append(pointer)
        else:
            self.free_lists[bank_of(pointer)].append(pointer)

    def _unused_pointer(self, slice_index, pointer):
        if pointer is None:
            return
        if self.reserve[slice_index] is None:
            self.reserve[slice_index] = pointer
        else:
            self._return_pointer(pointer)

    def idle_slot(self, slice_index):
        """A slot with no request: it only tops up an empty reserve."""
        self._refill()
        if self.reserve[slice_index] is None and self.admit_buffer:
            self.reserve[slice_index] = self.admit_buffer.popleft()

    # ------------------------------------------------------------------
    # Descriptors
    # ------------------------------------------------------------------

    def _write_descriptor(self, pointer, descriptor, link=False):
        codeword = secded.encode(descriptor.word())
        if link and self.ecc_inject:
            codeword ^= 3 if self.ecc_inject & 2 else 1
            self.ecc_inject = 0
        self.memory[pointer] = codeword

    def read_descriptor(self, pointer):
        data, corrected, uncorrectable = secded.decode(self.memory[pointer])
        return Descriptor.from_word(data), corrected, uncorrectable

    # ------------------------------------------------------------------
    # WRED
    # ------------------------------------------------------------------

    def occupancy(self, voq):
        return (self.enq_count[voq] - self.deq_count[voq]) & 0xFFFF

    def _decision_average(self, voq, cycle):
        if cycle is None:
            return self.average[voq]
        value = self.average[voq]
        for update_cycle, before in reversed(self.average_updates[voq]):
            if update_cycle > cycle - 4:
                value = before
        return value

    def _update_average(self, voq, occupancy, cycle):
        before = self.average[voq]
        difference = occupancy - before
        self.average[voq] = (before + (difference >> self.active.wred_shift)) & 0xFFFF
        if cycle is not None:
            updates = self.average_updates[voq]
            updates.append((cycle, before))
            del updates[:-8]

    def wred_refuses(self, profile, average, lfsr):
        if average < profile.min_th:
            return False
        if average >= profile.max_th:
            return True
        limit = min(0xFFFF, (average - profile.min_th) * profile.slope)
        # The LFSR is never 0, so a limit of 0 or 1 passes whatever its value.
        if limit > 1:
            self.random_decisions += 1
        return lfsr < limit

    # ------------------------------------------------------------------
    # Admission
    # ------------------------------------------------------------------

    def request(self, slice_index, voq, dp, first, last, nbytes, cycle=None, lfsr=None):
        """One cell request of a slice; returns the reply."""
        if lfsr is None:
            lfsr = self.lfsr if cycle is None else lfsr_after(cycle)
            self.lfsr = lfsr_step(self.lfsr)

        self._refill()
        slot = self.admit_buffer.popleft() if self.admit_buffer else None
        state = self.packet[slice_index]

        if not first and state.refused:
            self.counts["drop"] += 1
            self._unused_pointer(slice_index, slot)
            if last:
                state.open = False
            return Reply(False, reason="packet")

        if first:
            state.open = True
            state.linked = False
            state.refused = False
        elif not state.open:
            raise ModelError("slice %d sent a middle cell outside a packet" % slice_index)

        profile_index = self.active.voq_map[voq]
        occupancy = self.occupancy(voq)
        average = None
        if first:
            average = self._decision_average(voq, cycle)
            self._update_average(voq, occupancy, cycle)

        reason = ""
        if profile_index >= self.drop_profiles:
            reason = "map"
        elif self.frozen[voq]:
            reason = "frozen"
        elif slot is None:
            reason = "pointer"
        elif self.free_count() <= LOW_POINTERS:
            reason = "low"
        elif first and self.reserve[slice_index] is None:
            reason = "reserve"
        else:
            profile = self.active.profiles[profile_index][dp]
            if first and self.wred_refuses(profile, average, lfsr):
                reason = "wred"
            elif occupancy >= profile.tail_limit:
                reason = "tail"

        if not reason:
            addr = self.tail[voq]
            self._write_descriptor(addr, Descriptor(True, slot, last, False, nbytes, slice_index),
                                   link=True)
            self.tail[voq] = slot
            self.enq_count[voq] = (self.enq_count[voq] + 1) & 0xFFFF
            self.counts["admit"] += 1
            state.linked = True
            if last:
                state.open = False
            return Reply(True, addr)

        self.counts["drop"] += 1
        reply = Reply(False, reason=reason)
        if state.linked:
            if slot is None:
                slot = self.reserve[slice_index]
                self.reserve[slice_index] = None
                if slot is None:
                    raise ModelError("no pointer for the end-marker of slice %d" % slice_index)
            addr = self.tail[voq]
            self._write_descriptor(addr, Descriptor(True, slot, True, True, 0, slice_index),
                                   link=True)
            self.tail[voq] = slot
            self.enq_count[voq] = (self.enq_count[voq] + 1) & 0xFFFF
            self.counts["trim"] += 1
            reply.marker = True
            reply.marker_addr = addr
        else:
            self._unused_pointer(slice_index, slot)
        state.refused = not last
        if last:
            state.open = False
        return reply

    def send_packet(self, slice_index, voq, dp, length, cycle=None):
        """All cells of one packet back to back; returns the replies."""
        from .cells import cell_count, PAYLOAD_BYTES
        count = cell_count(length)
        replies = []
        for index in range(count):
            nbytes = min(PAYLOAD_BYTES, length - PAYLOAD_BYTES * index)
            replies.append(self.request(slice_index, voq, dp, index == 0, index == count - 1,
                                        nbytes, None if cycle is None else cycle + 4 * index))
        return replies

    # ------------------------------------------------------------------
    # Dequeue and release
    # ------------------------------------------------------------------

    def dequeue(self, voq, cycle=None):
        if cycle is not None:
            previous = self.last_request.get(voq)
            self.last_request[voq] = cycle
            if previous is not None and 0 < cycle - previous < 4:
                return Response("error")
        if self.frozen[voq]:
            return Response("error")

        pointer = self.head[voq]
        descriptor, corrected, uncorrectable = self.read_descriptor(pointer)
        if uncorrectable:
            self.frozen[voq] = True
            if not self.uncorrectable_seen:
                self.uncorrectable_seen = True
                self.first_frozen_voq = voq
            return Response("error")
        if corrected:
            self.counts["corr"] += 1
        if not descriptor.linked:
            return Response("empty", ptr=pointer)

        self.head[voq] = descriptor.next
        self.deq_count[voq] = (self.deq_count[voq] + 1) & 0xFFFF
        self.counts["deq"] += 1
        self.fabric.add(pointer)
        kind = "marker" if descriptor.trim else "data"
        return Response(kind, pointer, descriptor.nbytes, descriptor.slice,
                        descriptor.eop, descriptor.trim)

    def release(self, pointer):
        if pointer not in self.fabric:
            raise ModelError("pointer 0x%04x released but not held by the fabric" % pointer)
        self.fabric.remove(pointer)
        self._write_descriptor(pointer, Descriptor())
        self._return_pointer(pointer)

    # ------------------------------------------------------------------
    # Ownership
    # ------------------------------------------------------------------

    def owners(self):
        """Map every pointer to the one place that holds it."""
        owner = {}

        def claim(pointer, place):
            if pointer in owner:
                raise ModelError("pointer 0x%04x held by %s and %s" % (pointer, owner[pointer], place))
            owner[pointer] = place

        for bank, entries in enumerate(self.free_lists):
            for pointer in entries:
                claim(pointer, "free list %d" % bank)
        for pointer in self.pointer_queue:
            claim(pointer, "pointer queue")
        for pointer in self.admit_buffer:
            claim(pointer, "admit buffer")
        for slice_index, pointer in enumerate(self.reserve):
            if pointer is not None:
                claim(pointer, "reserve %d" % slice_index)
        for pointer in self.fabric:
            claim(pointer, "fabric")
        for voq in range(VOQS):
            pointer = self.head[voq]
            steps = 0
            while pointer != self.tail[voq]:
                claim(pointer, "voq %d" % voq)
                descriptor, _, uncorrectable = self.read_descriptor(pointer)
                if uncorrectable:
                    break
                pointer = descriptor.next
                steps += 1
                if steps > POINTERS:
                    raise ModelError("voq %d does not end at its tail" % voq)
            claim(self.tail[voq], "placeholder %d" % voq)
        return owner

    def queue_depth(self, voq):
        return self.occupancy(voq)

    # ------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------

    def _status(self):
        return 1 | int(self.uncorrectable_seen) << 1 | self.first_frozen_voq << 8

    def _profile_field(self, addr):
        offset = addr - REG_PROFILE
        profile, rest = divmod(offset, 0x40)
        precedence, part = divmod(rest, 0x10)
        if profile >= self.drop_profiles or part not in (0, 4, 8):
            return None
        return profile, precedence, part

    def apb_read(self, addr):
        """Return (data, pslverr)."""
        if addr & 3:
            return 0, True
        if addr == REG_ID:
            return ID_VALUE, False
        if addr == REG_SCRATCH:
            return self.scratch, False
        if not self._core_address(addr):
            return 0, True
        if not self.core_ready:
            return 0, True
        if addr == REG_CTRL:
            return int(self.traffic_enable), False
        if addr == REG_STATUS:
            return self._status(), False
        if addr == REG_COMMIT:
            return 0, False
        if addr in COUNTER_REGISTERS:
            if addr == REG_FREE_COUNT:
                return self.free_count(), False
            name = {REG_ADMIT_COUNT: "admit", REG_DROP_COUNT: "drop", REG_TRIM_COUNT: "trim",
                    REG_DEQ_COUNT: "deq", REG_CORR_COUNT: "corr"}[addr]
            return self.counts[name] & 0xFFFFFFFF, False
        if addr == REG_WRED_SHIFT:
            return self.shadow.wred_shift, False
        if addr == REG_ECC_INJECT:
            return self.ecc_inject, False
        if REG_MAP <= addr < REG_MAP + 0x80:
            first = (addr - REG_MAP) // 4 * 8
            return sum(self.shadow.voq_map[first + i] << 4 * i for i in range(8)), False
        profile, precedence, part = self._profile_field(addr)
        entry = self.shadow.profiles[profile][precedence]
        if part == 0:
            return entry.min_th | entry.max_th << 16, False
        if part == 4:
            return entry.slope, False
        return entry.tail_limit, False

    def _core_address(self, addr):
        if addr in (REG_CTRL, REG_STATUS, REG_COMMIT, REG_WRED_SHIFT, REG_ECC_INJECT):
            return True
        if addr in COUNTER_REGISTERS:
            return True
        if REG_MAP <= addr < REG_MAP + 0x80:
            return True
        if REG_PROFILE <= addr < REG_PROFILE + 0x40 * MAX_PROFILES:
            return self._profile_field(addr) is not None
        return False

    def apb_write(self, addr, data):
        """Return pslverr."""
        data &= 0xFFFFFFFF
        if addr & 3:
            return True
        if addr == REG_SCRATCH:
            self.scratch = data
            return False
        if addr == REG_ID or not self._core_address(addr):
            return True
        if not self.core_ready:
            return True
        if addr in COUNTER_REGISTERS or addr == REG_STATUS:
            return True
        if addr == REG_CTRL:
            self.traffic_enable = bool(data & 1)
        elif addr == REG_COMMIT:
            if data & 1:
                self.active = self.shadow.copy()
        elif addr == REG_WRED_SHIFT:
            self.shadow.wred_shift = data & 7
        elif addr == REG_ECC_INJECT:
            self.ecc_inject = data & 3
        elif REG_MAP <= addr < REG_MAP + 0x80:
            first = (addr - REG_MAP) // 4 * 8
            for i in range(8):
                self.shadow.voq_map[first + i] = data >> 4 * i & 0xF
        else:
            profile, precedence, part = self._profile_field(addr)
            entry = self.shadow.profiles[profile][precedence]
            if part == 0:
                entry.min_th = data & 0xFFFF
                entry.max_th = data >> 16
            elif part == 4:
                entry.slope = data & 0xFF
            else:
                entry.tail_limit = data & 0xFFFF
        return False
