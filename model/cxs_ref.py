# =============================================================================
# cxs_ref.py : DIVOT-CXS release rules reference model
# =============================================================================
"""Reference model of the DIVOT-CXS release rules.

The model takes the intake beats, completion words, register writes and core
resets in one order and tells, for every chunk, after which events it may be
released, or that it must not be released at all. It also keeps the error
flags and the counters that the register ring shows.

The model has no notion of latency. A chunk may leave once the events it
depends on have been accepted at their ports, and the scoreboard and banks
decide in the order the events are given.
"""

from dataclasses import dataclass, field

SLOTS = 256
ENTRIES = 256
COUNT_MAX = 0xFFFF

# ---------------------------------------------------------------- error bits
ERR_BAD_TYPE = 1 << 0
ERR_BAD_KEEP = 1 << 1
ERR_REARM = 1 << 2
ERR_COLL = 1 << 3
ERR_OVER = 1 << 4
ERR_GEN = 1 << 5

# ---------------------------------------------------------------- register map
REG_ID = 0x00
REG_CTRL = 0x01
REG_ARB = 0x02
REG_ERR = 0x03
REG_FULL = 0x04
REG_FREE = 0x10
REG_CNT_ARM = 0x20
REG_CNT_CHUNK = 0x21
REG_CNT_COMP = 0x22
REG_CNT_WAKE = 0x23
REG_CNT_REL0 = 0x24
REG_CNT_REL1 = 0x25
REG_CNT_BATCH = 0x26

# ---------------------------------------------------------------- descriptor types
TYPE_EMPTY = 0
TYPE_ARM = 1
TYPE_CHUNK = 2
TYPE_RESERVED = 3


# ---------------------------------------------------------------- field packing
def arm_desc(slot, gen, coll, count, filler=0):
    """Arm descriptor as a 128-bit integer."""
    word = (TYPE_ARM << 126) | (filler & ((1 << 126) - 1))
    word &= ~0xFFFF_3FFF
    word |= (slot & 0xFF) | ((gen & 1) << 8) | ((coll & 0x1F) << 9)
    word |= (count & 0xFFFF) << 16
    return word


def chunk_desc(wait, slot, gen, prio, last, fields):
    """Chunk descriptor as a 128-bit integer."""
    word = TYPE_CHUNK << 126
    word |= (wait & 1) << 125
    word |= (slot & 0xFF) << 117
    word |= (gen & 1) << 116
    word |= (prio & 3) << 114
    word |= (last & 1) << 113
    word |= fields & ((1 << 113) - 1)
    return word


def completion_word(slot, gen, coll, count, reserved=0):
    return ((slot & 0xFF) | ((gen & 1) << 8) | ((coll & 0x1F) << 9)
            | ((reserved & 3) << 14) | ((count & 0xFFFF) << 16))


def decode_desc(word):
    kind = (word >> 126) & 3
    if kind == TYPE_ARM:
        return dict(kind=kind, slot=word & 0xFF, gen=(word >> 8) & 1,
                    coll=(word >> 9) & 0x1F, count=(word >> 16) & 0xFFFF)
    if kind == TYPE_CHUNK:
        return dict(kind=kind, wait=(word >> 125) & 1,
                    slot=(word >> 117) & 0xFF, gen=(word >> 116) & 1,
                    prio=(word >> 114) & 3, last=(word >> 113) & 1,
                    payload=word & ((1 << 116) - 1))
    return dict(kind=kind)


def decode_completion(word):
    return dict(slot=word & 0xFF, gen=(word >> 8) & 1, coll=(word >> 9) & 0x1F,
                count=(word >> 16) & 0xFFFF)


# ---------------------------------------------------------------- state
@dataclass
class SlotState:
    valid: bool = False
    gen: int = 0
    armed: bool = False
    expected: int = 0
    arrived: int = 0
    early: int = 0
    coll: int = 0
    arm_event: int = None
    arrived_event: int = None
    early_event: int = None

    @property
    def done(self):
        return self.armed and self.arrived >= self.expected


@dataclass
class Chunk:
    """One posted chunk and what its release depends on.

    need_desc is the last intake event that must be accepted first (its own
    beat or the arm of its use). need_comp is the last completion event that
    counted towards its use, or None. never is set while no wakeup has
    enabled the chunk.
    """
    ident: int
    event: int
    payload: int
    wait: int
    slot: int
    gen: int
    need_desc: int = None
    need_comp: int = None
    never: bool = True
    flags: int = 0


@dataclass
class Wakeup:
    slot: int
    gen: int
    arm_event: int
    comp_event: int
    event: int


class ReleaseModel:
    """Scoreboard, bank readiness and register state of one DIVOT-CXS."""

    def __init__(self, banks=8, node_id=0):
        self.banks = banks
        self.node_id = node_id
        self.chunks = []
        self.wakeups = []
        self.warnings = []
        self.reset_core()

    # ------------------------------------------------------------ reset
    def reset_core(self):
        self.slots = [SlotState() for _ in range(SLOTS)]
        self.last_gen = [0] * SLOTS
        self.seen = [False] * SLOTS
        self.waiting = {}
        self.last_wakeup = {}
        self.err = 0
        self.ctrl = 0x0003
        self.arb = 0x0001
        self.count = dict(arm=0, chunk=0, comp=0, wake=0, batch=0)
        for chunk in self.chunks:
            if chunk.never:
                chunk.flags |= 1
        self.resident = []

    # ------------------------------------------------------------ registers
    def read_register(self, addr):
        """Value of a register when every event so far has been processed."""
        if addr == REG_ID:
            return ((self.banks & 0xF) << 12) | ((self.node_id & 0xF) << 8) | 0x01
        if addr == REG_CTRL:
            return self.ctrl
        if addr == REG_ARB:
            return self.arb
        if addr == REG_ERR:
            return self.err
        if addr == REG_FULL or REG_FREE <= addr < REG_FREE + 16:
            held = self.held_chunks()
            if held == 0:
                full, free = 0, ENTRIES
            elif held == self.banks * ENTRIES:
                full, free = (1 << self.banks) - 1, 0
            else:
                raise ValueError("free counts depend on bank allocation")
            if addr == REG_FULL:
                return full
            return free if addr - REG_FREE < self.banks else 0
        counters = {REG_CNT_ARM: "arm", REG_CNT_CHUNK: "chunk",
                    REG_CNT_COMP: "comp", REG_CNT_WAKE: "wake",
                    REG_CNT_BATCH: "batch"}
        if addr in counters:
            return self.count[counters[addr]] & 0xFFFF
        if addr in (REG_CNT_REL0, REG_CNT_REL1):
            raise ValueError("lane counters depend on arbitration")
        return 0

    def write_register(self, addr, data):
        if addr == REG_CTRL:
            self.ctrl = data & 0x3
        elif addr == REG_ARB:
            self.arb = data & 0x1
        elif addr == REG_ERR:
            self.err &= ~data & 0x3F

    def held_chunks(self):
        """Chunks accepted since the last core reset and not yet enabled."""
        return sum(1 for chunk in self.resident if chunk.never)

    # ------------------------------------------------------------ intake
    def beat(self, data, keep, last, event):
        """One accepted intake beat, descriptor 0 first."""
        self.count["batch"] += 1 if last else 0
        for half in range(2):
            word = (data >> (128 * half)) & ((1 << 128) - 1)
            half_keep = (keep >> (16 * half)) & 0xFFFF
            if half_keep == 0:
                continue
            if half_keep != 0xFFFF:
                self.err |= ERR_BAD_KEEP
                continue
            fields = decode_desc(word)
            if fields["kind"] == TYPE_EMPTY:
                continue
            if fields["kind"] == TYPE_RESERVED:
                self.err |= ERR_BAD_TYPE
                continue
            if fields["kind"] == TYPE_ARM:
                self.count["arm"] += 1
                self.arm(fields["slot"], fields["gen"], fields["coll"],
                         fields["count"], event)
                continue
            self.count["chunk"] += 1
            self.chunk(word, fields, event)

    def chunk(self, word, fields, event):
        chunk = Chunk(ident=word & 0xFFFFF, event=event,
                      payload=fields["payload"], wait=fields["wait"],
                      slot=fields["slot"], gen=fields["gen"])
        self.chunks.append(chunk)
        self.resident.append(chunk)
        if not chunk.wait:
            self.enable(chunk, event, None)
            return
        slot = chunk.slot
        if self.seen[slot] and self.last_gen[slot] == chunk.gen:
            wakeup = self.last_wakeup[(slot, chunk.gen)]
            self.enable(chunk, max(event, wakeup.arm_event), wakeup.comp_event)
            return
        self.waiting.setdefault((slot, chunk.gen), []).append(chunk)

    def enable(self, chunk, need_desc, need_comp):
        chunk.never = False
        chunk.need_desc = need_desc
        chunk.need_comp = need_comp

    # ------------------------------------------------------------ scoreboard
    def arm(self, slot, gen, coll, count, event):
        state = self.slots[slot]
        if state.valid and state.armed and not state.done:
            self.err |= ERR_REARM
            return
        if state.valid and gen == state.gen:
            self.err |= ERR_GEN
            return
        arrived = state.early if state.valid else 0
        arrived_event = state.early_event if state.valid else None
        state.valid = True
        state.gen = gen
        state.armed = True
        state.expected = count
        state.coll = coll
        state.arrived = arrived
        state.arrived_event = arrived_event
        state.early = 0
        state.early_event = None
        state.arm_event = event
        if state.arrived >= state.expected:
            if state.arrived > state.expected:
                self.err |= ERR_OVER
            self.wakeup(slot, gen, state.arm_event, state.arrived_event, event)

    def completion(self, word, event):
        """One completion word accepted at either port."""
        self.count["comp"] += 1
        fields = decode_completion(word)
        slot, gen, coll, count = (fields["slot"], fields["gen"],
                                  fields["coll"], fields["count"])
        state = self.slots[slot]
        if not state.valid:
            state.valid = True
            state.gen = gen ^ 1
            state.armed = False
            state.arrived = 0
            state.arrived_event = None
            state.early = min(count, COUNT_MAX)
            state.early_event = event
            return
        if gen != state.gen:
            state.early, saturated = self.add(state.early, count)
            state.early_event = event
            if saturated:
                self.err |= ERR_OVER
            return
        if not state.armed or state.done:
            self.err |= ERR_OVER
            return
        if coll != state.coll:
            self.err |= ERR_COLL
            return
        state.arrived, saturated = self.add(state.arrived, count)
        state.arrived_event = event
        if saturated or state.arrived > state.expected:
            self.err |= ERR_OVER
        if state.arrived >= state.expected:
            self.wakeup(slot, gen, state.arm_event, event, event)

    @staticmethod
    def add(value, count):
        total = value + count
        if total > COUNT_MAX:
            return COUNT_MAX, True
        return total, False

    # ------------------------------------------------------------ banks
    def wakeup(self, slot, gen, arm_event, comp_event, event):
        self.count["wake"] += 1
        wakeup = Wakeup(slot, gen, arm_event, comp_event, event)
        self.wakeups.append(wakeup)
        self.last_wakeup[(slot, gen)] = wakeup
        self.last_gen[slot] = gen
        self.seen[slot] = True
        for chunk in self.waiting.pop((slot, gen), []):
            self.enable(chunk, max(chunk.event, arm_event), comp_event)

    # ------------------------------------------------------------ queries
    def releasable(self, accepted):
        """Chunks that may have left once the events in `accepted` are in."""
        result = []
        for chunk in self.chunks:
            if chunk.never or chunk.flags & 1:
                continue
            if chunk.need_desc not in accepted:
                continue
            if chunk.need_comp is not None and chunk.need_comp not in accepted:
                continue
            result.append(chunk.ident)
        return result

    def held(self):
        """Chunks that must not be released yet."""
        return [chunk.ident for chunk in self.chunks
                if chunk.never and not chunk.flags & 1]
