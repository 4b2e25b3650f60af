#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : testbench stimulus and expected results generator
# =============================================================================
"""Write the event and chunk files that the testbench reads with $readmemh.

Usage: python3 model/gen_cases.py [OUTPUT_DIR [DESIGN_JSON]]   (default tests/cases)

The bank count is the design description's CXS_BANKS define, else the
default of the top level.
"""

import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cxs_ref as ref  # noqa: E402

# ---------------------------------------------------------------- event record
# Bit positions of one event line (352 bits, 88 hex digits).
DATA_LSB = 0
KEEP_LSB = 256
AFTER_LSB = 288
DELAY_LSB = 304
KIND_LSB = 320
SUB_LSB = 324
LAST_BIT = 328
FROM_START_BIT = 329
NO_WAIT_BIT = 330
PARAM_LSB = 336
EVENT_DIGITS = 88

NONE = 0xFFFF

# Chunks that the testbench's table holds (its MAX_CHUNKS)
CHUNK_TABLE = 1 << 14

EV_END = 0
EV_BEAT = 1
EV_COMP = 2
EV_RING = 3
EV_DRAIN = 4
EV_IDLE = 5
EV_CORE_RESET = 6
EV_RING_RESET = 7
EV_LANE_MODE = 8
EV_WINDOW = 9
EV_INPUT_MODE = 10
EV_QUIET = 11
EV_FAIR = 12
EV_CONFIG = 13
EV_RELEASED = 14

BEAT_BLOCKED = 1
BEAT_DEADLINE = 2
BEAT_DEFERRED = 4

RESET_TRAFFIC = 1
RESET_DIRECT = 2

RING_WRITE = 0
RING_CHECK = 1
RING_RAW = 2
RING_PENDING = 3
RING_RACE = 4
RING_COUNT = 5

ACCEPT_MUST = 0
ACCEPT_NEVER = 1
ACCEPT_EITHER = 2

SOURCE_GIVEN = 0
SOURCE_LANE0 = 1
SOURCE_LANE1 = 2

OP_WRITE = 0
OP_READ = 1
OP_FETCH = 2
OP_RESERVED = 3

LANE_READY = 0
LANE_PATTERN = 1
LANE_RANDOM = 2
LANE_STOPPED = 3

# ---------------------------------------------------------------- chunk record
# need_desc [15:0], need_comp [31:16], never [32], bound [33], latency [34],
# same-bank group [35] with its number [39:36].
FLAG_BOUND = 1 << 33
FLAG_LATENCY = 1 << 34
FLAG_GROUP = 1 << 35
GROUP_LSB = 36

FULL_KEEP = 0xFFFF
INTAKE_BEATS = 3


def design_banks(design=None):
    """Bank count of the design that the testbench builds.

    The released block takes the default of the top level's CXS_BANKS
    define; a derivative's design description sets it under "defines".
    """
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if design:
        with open(design) as handle:
            defines = json.load(handle).get("defines") or {}
        if "CXS_BANKS" in defines:
            return int(defines["CXS_BANKS"])
    top = os.path.join(root, "rtl", "divot_cxs.sv")
    with open(top) as handle:
        match = re.search(r"`define\s+CXS_BANKS\s+(\d+)", handle.read())
    if not match:
        raise SystemExit(f"no default CXS_BANKS define in {top}")
    return int(match.group(1))


BANKS = design_banks()


class Case:
    """Ordered events of one testbench run, with the model run alongside."""

    def __init__(self, name, seed=1):
        self.name = name
        self.rng = random.Random(seed)
        self.model = ref.ReleaseModel(banks=BANKS)
        self.events = []
        self.chunk_flags = {}
        self.next_chunk = 0
        self.last_comp = None
        self.add(EV_CONFIG, param=BANKS)

    # ------------------------------------------------------------ raw events
    def add(self, kind, sub=0, data=0, keep=0, last=0, after=None, delay=0,
            param=0, from_start=0, no_wait=0):
        """Append one event. A delay without `after` counts from the
        acceptance of the event before it."""
        assert len(self.events) < NONE, "event index overflow"
        assert 0 <= delay < 1 << 16 and 0 <= param < 1 << 16
        if after is None and delay > 0:
            after = len(self.events) - 1
        word = (data & ((1 << 256) - 1)) << DATA_LSB
        word |= (keep & 0xFFFFFFFF) << KEEP_LSB
        word |= (NONE if after is None else after) << AFTER_LSB
        word |= delay << DELAY_LSB
        word |= kind << KIND_LSB
        word |= sub << SUB_LSB
        word |= (last & 1) << LAST_BIT
        word |= param << PARAM_LSB
        word |= (from_start & 1) << FROM_START_BIT
        word |= (no_wait & 1) << NO_WAIT_BIT
        self.events.append(word)
        return len(self.events) - 1

    # ------------------------------------------------------------ descriptors
    def chunk(self, wait=0, slot=0, gen=0, prio=None, last=None, flags=0, group=None):
        """A new chunk descriptor carrying a unique identity in [19:0]. Chunks
        of one group must all leave from one bank."""
        if group is not None:
            flags |= FLAG_GROUP | group << GROUP_LSB
        ident = self.next_chunk
        self.next_chunk += 1
        assert ident < CHUNK_TABLE, "chunk table overflow"
        if prio is None:
            prio = self.rng.randrange(4)
        if last is None:
            last = self.rng.randrange(2)
        fields = (self.rng.getrandbits(93) << 20) | ident
        self.chunk_flags[ident] = flags
        return ref.chunk_desc(wait, slot, gen, prio, last, fields)

    def arm(self, slot, gen, coll, count):
        return ref.arm_desc(slot, gen, coll, count, self.rng.getrandbits(96) << 32)

    def beat(self, first=None, second=None, last=0, after=None, delay=0,
             keep=None, blocked=0, deadline=0, deferred=False):
        """One intake beat; a missing descriptor is sent with tkeep low. A
        blocked beat must wait that many cycles, one with a deadline must be
        taken within that many, and a deferred beat is sent by the ring race
        that names it and is left to the caller to give to the model."""
        data = 0
        if keep is None:
            keep = (FULL_KEEP if first is not None else 0)
            keep |= (FULL_KEEP << 16) if second is not None else 0
        if first is not None:
            data |= first
        else:
            data |= self.rng.getrandbits(128)
        if second is not None:
            data |= second << 128
        else:
            data |= self.rng.getrandbits(128) << 128
        sub = BEAT_BLOCKED if blocked else 0
        sub |= BEAT_DEADLINE if deadline else 0
        sub |= BEAT_DEFERRED if deferred else 0
        index = self.add(EV_BEAT, sub=sub, data=data, keep=keep, last=last,
                         after=after, delay=delay, param=blocked or deadline)
        if not deferred:
            self.model.beat(data, keep, last, index)
        return index

    def post(self, words, after=None, delay=0, last_every=0):
        """Descriptors two per beat, in order. Returns the last beat."""
        index = None
        for position in range(0, len(words), 2):
            pair = words[position:position + 2]
            last = 1 if last_every and (position // 2) % last_every == last_every - 1 else 0
            index = self.beat(pair[0], pair[1] if len(pair) > 1 else None,
                              last=last, after=after, delay=delay)
            after, delay = None, 0
        return index

    # ------------------------------------------------------------ completions
    def comp(self, port, slot, gen, coll, count, after=None, delay=0, sync=0,
             reserved=0):
        # The block merges a pair taken in one cycle as port 0 then port 1,
        # so a pair for one slot in the other order is kept apart.
        if self.last_comp == (1, slot) and port == 0:
            sync = 1
        word = ref.completion_word(slot, gen, coll, count, reserved)
        index = self.add(EV_COMP, sub=port | (sync << 1), data=word,
                         after=after, delay=delay)
        self.last_comp = (port, slot)
        self.model.completion(word, index)
        return index

    # ------------------------------------------------------------ ring
    def ring(self, sub, op=OP_READ, node=0, addr=0, data=0, mask=0xFFFF,
             accept=ACCEPT_MUST, source=SOURCE_GIVEN, after=None, delay=0,
             no_wait=0, beat=0, offset=0):
        word = (data & 0xFFFF) | ((mask & 0xFFFF) << 16) | ((addr & 0xFF) << 32)
        word |= (op & 3) << 40 | (node & 0xF) << 42 | (accept & 3) << 46
        word |= (source & 0xF) << 48
        word |= (beat & 0xFFFF) << 64 | (offset & 0xFF) << 80
        return self.add(EV_RING, sub=sub, data=word, after=after, delay=delay,
                        no_wait=no_wait)

    def reg_write(self, addr, data, after=None, delay=0):
        index = self.ring(RING_WRITE, op=OP_WRITE, addr=addr, data=data,
                          after=after, delay=delay)
        self.model.write_register(addr, data)
        return index

    def reg_check(self, addr, expect=None, mask=0xFFFF, source=SOURCE_GIVEN):
        if addr == ref.REG_CNT_REL0 and expect is None:
            source = SOURCE_LANE0
        if addr == ref.REG_CNT_REL1 and expect is None:
            source = SOURCE_LANE1
        if expect is None and source == SOURCE_GIVEN:
            expect = self.model.read_register(addr)
        return self.ring(RING_CHECK, addr=addr, data=expect or 0, mask=mask,
                         source=source)

    def raw(self, op, addr=0, data=0, node=0, accept=ACCEPT_MUST, mask=0,
            after=None, delay=0, no_wait=0):
        index = self.ring(RING_RAW, op=op, node=node, addr=addr, data=data,
                          mask=mask, accept=accept, after=after, delay=delay,
                          no_wait=no_wait)
        if op == OP_WRITE and node == self.model.node_id and accept == ACCEPT_MUST:
            self.model.write_register(addr, data)
        return index

    def flag_race(self, bits, words, keep, offset):
        """A write of 1 to ERR bits whose access edge meets the intake flag of
        a beat `offset` cycles later; a negative offset sets the flag first."""
        data = words[0] | words[1] << 128
        beat = self.beat(words[0], words[1], keep=keep, deferred=True)
        self.ring(RING_RACE, op=OP_WRITE, addr=ref.REG_ERR, data=bits, beat=beat,
                  offset=offset)
        if offset < 0:
            self.model.beat(data, keep, 0, beat)
            self.model.write_register(ref.REG_ERR, bits)
        else:
            self.model.write_register(ref.REG_ERR, bits)
            self.model.beat(data, keep, 0, beat)

    def counter_read(self, addr, after=None, delay=0):
        """A read of a counter that counts in every cycle around it."""
        return self.ring(RING_COUNT, op=OP_READ, addr=addr, after=after, delay=delay)

    def check_every_register(self):
        for addr in ([ref.REG_ID, ref.REG_CTRL, ref.REG_ARB, ref.REG_ERR, ref.REG_FULL]
                     + [ref.REG_FREE + bank for bank in range(16)]
                     + list(range(ref.REG_CNT_ARM, ref.REG_CNT_BATCH + 1))
                     + [0x05, 0x0F, 0x1F, 0x27, 0x30, 0x80, 0xFF]):
            self.reg_check(addr)

    def check_counters(self, lanes=True):
        for addr in (ref.REG_ERR, ref.REG_CNT_ARM, ref.REG_CNT_CHUNK,
                     ref.REG_CNT_COMP, ref.REG_CNT_WAKE, ref.REG_CNT_BATCH):
            self.reg_check(addr)
        if lanes:
            self.reg_check(ref.REG_CNT_REL0, source=SOURCE_LANE0)
            self.reg_check(ref.REG_CNT_REL1, source=SOURCE_LANE1)

    def check_free(self):
        self.reg_check(ref.REG_FULL)
        for bank in range(self.model.banks):
            self.reg_check(ref.REG_FREE + bank)

    # ------------------------------------------------------------ control
    def drain(self, timeout=20000, after=None, delay=0):
        return self.add(EV_DRAIN, param=timeout, after=after, delay=delay)

    def idle(self, cycles, after=None, delay=0):
        return self.add(EV_IDLE, param=cycles, after=after, delay=delay)

    def core_reset(self, hold=8, after=None, delay=0, from_start=0, traffic=0,
                   direct=0):
        """A core reset; a direct one is a pulse of rst_n in test mode, low
        across `hold` - 1 edges of clk."""
        sub = (RESET_TRAFFIC if traffic else 0) | (RESET_DIRECT if direct else 0)
        index = self.add(EV_CORE_RESET, sub=sub, param=hold, after=after,
                         delay=delay, from_start=from_start)
        self.model.reset_core()
        return index

    def ring_reset(self, hold=5, after=None, delay=0, from_start=0):
        return self.add(EV_RING_RESET, param=hold, after=after, delay=delay,
                        from_start=from_start)

    def lane_mode(self, mode, percent=50, lanes=3):
        return self.add(EV_LANE_MODE, sub=mode, data=lanes, param=percent)

    def window(self, end, after=None, delay=0):
        return self.add(EV_WINDOW, sub=1 if end else 0, after=after, delay=delay)

    def input_mode(self, comp, percent):
        return self.add(EV_INPUT_MODE, sub=1 if comp else 0, param=percent)

    def released(self, first, count):
        """Waits until one of `count` chunks from `first` on has been sent."""
        return self.add(EV_RELEASED, data=count, param=first)

    def quiet(self, cycles):
        return self.add(EV_QUIET, param=cycles)

    def fair(self, releases, even=False):
        return self.add(EV_FAIR, sub=1 if even else 0, param=releases)

    # ------------------------------------------------------------ output
    def write(self, directory):
        self.add(EV_END)
        stem = os.path.join(directory, self.name)
        banner = ("// " + "=" * 77 + "\n"
                  f"// {self.name}.%s.hex : generated by model/gen_cases.py, do not edit\n"
                  "// " + "=" * 77 + "\n")
        with open(stem + ".events.hex", "w") as handle:
            handle.write(banner % "events")
            for word in self.events:
                handle.write(f"{word:0{EVENT_DIGITS}x}\n")
        by_ident = {chunk.ident: chunk for chunk in self.model.chunks}
        with open(stem + ".chunks.hex", "w") as handle:
            handle.write(banner % "chunks")
            for ident in range(self.next_chunk):
                handle.write(f"{self.chunk_record(by_ident.get(ident), ident):016x}\n")
        for message in self.model.warnings:
            print(f"{self.name}: {message}")

    def chunk_record(self, chunk, ident):
        flags = self.chunk_flags.get(ident, 0)
        if chunk is None or chunk.never or chunk.flags & 1:
            return flags | 1 << 32 | NONE << 16 | NONE
        need_comp = NONE if chunk.need_comp is None else chunk.need_comp
        return flags | need_comp << 16 | chunk.need_desc


# =============================================================================
# Runs
# =============================================================================

def run_workload(name="workload", arbitration=None, seed=11):
    """Backlog in about half the banks drained at the egress rate.

    With arbitration given, ARB is written first: the same run under plain
    round-robin (0). The seed orders each feed's words, which decides how the
    releasing banks meet at the crossbar.
    """
    case = Case(name, seed=seed)
    if arbitration is not None:
        case.reg_write(ref.REG_ARB, arbitration)
        case.reg_check(ref.REG_ARB)
    case.lane_mode(LANE_READY)

    # fill every bank, four banks on slot 1 and the rest on slot 2
    case.beat(case.arm(1, 0, 1, 2), case.arm(2, 0, 2, 2))
    words = [case.chunk(1, 1 if index % BANKS < 4 else 2, 0)
             for index in range(BANKS * ref.ENTRIES)]
    fill_end = case.post(words, last_every=16)

    # wake slot 1 and keep the intake fed while its chunks leave
    case.comp(0, 1, 0, 1, 1, after=fill_end, delay=40)
    wake = case.comp(1, 1, 0, 1, 1)
    case.window(False, after=wake, delay=60)
    feeds = []
    for group in range(48):
        slot = 10 + group
        case.beat(case.arm(slot, 1, group & 31, 3), case.chunk(0))
        words = [case.chunk(1, slot, 1) for _ in range(10)]
        words += [case.chunk(0) for _ in range(10)]
        case.rng.shuffle(words)
        feeds.append((slot, group & 31, case.post(words, last_every=4)))
        if len(feeds) > 2:
            slot, coll, beat = feeds.pop(0)
            case.comp(group & 1, slot, 1, coll, 2, after=beat, delay=4)
            case.comp((group + 1) & 1, slot, 1, coll, 1)
    for slot, coll, beat in feeds:
        case.comp(0, slot, 1, coll, 2, after=beat, delay=4)
        case.comp(1, slot, 1, coll, 1)
    case.window(True, after=wake, delay=460)
    case.drain()

    # release the parked half
    case.comp(0, 2, 0, 2, 2)
    case.drain()
    case.check_counters()
    case.check_free()
    return case


def run_latency():
    """Single chunks woken one at a time, over both memory phases."""
    case = Case("latency", seed=12)
    case.lane_mode(LANE_READY)
    for trial in range(16):
        slot = 20 + trial
        port = trial & 1
        beat = case.beat(case.arm(slot, 0, trial, 1),
                         case.chunk(1, slot, 0, flags=FLAG_LATENCY | FLAG_BOUND))
        case.comp(port, slot, 0, trial, 1, after=beat, delay=40 + trial)
        case.drain()
        case.idle(8 + (trial % 3))

    # every bank works briefly and falls idle again just before the wakeup,
    # at eight offsets, so that both memory phases meet it
    for trial in range(8):
        slot = 40 + trial
        beat = case.beat(case.arm(slot, 0, trial, 1),
                         case.chunk(1, slot, 0, flags=FLAG_LATENCY | FLAG_BOUND))
        anchor = case.idle(40, after=beat)
        case.post([case.chunk(0) for _ in range(16)], after=anchor, delay=1)
        case.comp(trial & 1, slot, 0, trial, 1, after=anchor, delay=24 + trial)
        case.drain()
        case.idle(10)

    # a stack of its own in every bank while every bank takes a waiting append
    # every third cycle through the wakeup, at six phases of the appends
    for phase in range(6):
        park = 50 + phase
        case.beat(case.arm(park, 0, 30, 1), None)
        slots = [60 + BANKS * phase + bank for bank in range(BANKS)]
        for number, slot in enumerate(slots):
            case.beat(case.arm(slot, 0, number, 1),
                      case.chunk(1, slot, 0, flags=FLAG_BOUND))
        anchor = case.idle(30)
        case.post([case.chunk(1, park, 0) for _ in range(32 * BANKS)], after=anchor, delay=1)
        for number, slot in enumerate(slots):
            case.comp(number & 1, slot, 0, number, 1, after=anchor,
                      delay=12 + 11 * number + phase)
        case.comp(0, park, 0, 30, 1, delay=30)
        case.drain()
        case.idle(10)
    case.check_counters()
    return case


def run_reuse():
    """Generations, early counts and slot reuse."""
    case = Case("reuse", seed=13)
    case.lane_mode(LANE_READY)
    coll = 5

    # one beat {arm, waiting chunk} after a previous use was done
    slot = 30
    first = case.beat(case.arm(slot, 0, coll, 1), case.chunk(1, slot, 0))
    done = case.comp(0, slot, 0, coll, 1, after=first, delay=10)
    rearm = case.beat(case.arm(slot, 1, coll, 2), case.chunk(1, slot, 1),
                      after=done, delay=20)
    case.idle(40)
    case.comp(1, slot, 1, coll, 1)
    case.idle(30)
    case.comp(0, slot, 1, coll, 1)
    case.drain()

    # old-use chunk in the beat just before the re-arm, and in the same beat
    slot = 31
    first = case.beat(case.arm(slot, 0, coll, 2), case.chunk(1, slot, 0))
    done = case.comp(0, slot, 0, coll, 2, after=first, delay=10)
    case.beat(case.chunk(1, slot, 0), case.chunk(1, slot, 0), after=done, delay=20)
    case.beat(case.chunk(1, slot, 0), case.arm(slot, 1, coll, 1))
    case.beat(case.chunk(1, slot, 1), case.chunk(1, slot, 1))
    case.idle(60)
    done = case.comp(1, slot, 1, coll, 1)
    case.drain()

    # early arrivals reach the count before the arm
    slot = 32
    case.beat(case.arm(slot, 0, coll, 1), None)
    done = case.comp(0, slot, 0, coll, 1)
    case.comp(1, slot, 1, coll, 2, after=done, delay=20)
    case.comp(0, slot, 1, coll, 1)
    case.beat(case.arm(slot, 1, coll, 3), case.chunk(1, slot, 1), delay=20)
    case.drain()

    # re-arm with equal and with different counts, partial early count
    slot = 33
    case.beat(case.arm(slot, 0, coll, 4), case.chunk(1, slot, 0))
    done = case.comp(0, slot, 0, coll, 4, delay=20)
    case.beat(case.arm(slot, 1, coll, 4), case.chunk(1, slot, 1), after=done, delay=20)
    case.idle(20)
    case.comp(1, slot, 1, coll, 2)
    case.idle(30)
    done = case.comp(0, slot, 1, coll, 2)
    case.comp(1, slot, 0, coll, 1, after=done, delay=20)
    case.beat(case.arm(slot, 0, coll, 6), case.chunk(1, slot, 0), delay=20)
    case.idle(30)
    case.comp(0, slot, 0, coll, 3)
    case.idle(30)
    case.comp(1, slot, 0, coll, 2)
    case.drain()

    # duplicate completion after done is an over-count
    case.comp(0, slot, 0, coll, 1)
    case.idle(30)
    case.reg_check(ref.REG_ERR)
    case.reg_write(ref.REG_ERR, ref.ERR_OVER)
    case.reg_check(ref.REG_ERR)

    # completion to a slot that was never valid, then its arm
    slot = 34
    case.comp(1, slot, 1, coll, 2)
    case.idle(20)
    case.beat(case.arm(slot, 1, coll, 2), case.chunk(1, slot, 1))
    case.beat(case.chunk(1, slot, 1), None)
    slot = 35
    case.comp(0, slot, 0, coll, 1)
    case.idle(20)
    case.beat(case.arm(slot, 0, coll, 3), case.chunk(1, slot, 0))
    case.idle(30)
    case.comp(1, slot, 0, coll, 2)
    case.drain()

    # arm done at once next to a completion that finishes a slot in the
    # other register file, at several offsets
    for offset in range(8):
        early_slot = 40 + 2 * offset
        other_slot = 57 + 2 * offset
        case.beat(case.arm(other_slot, 0, coll, 1), case.chunk(1, other_slot, 0))
        case.comp(0, early_slot, 1, coll, 1)
        anchor = case.idle(30)
        pending = [(offset, "beat"), (4, "comp")]
        pending.sort()
        for delay, what in pending:
            if what == "beat":
                case.beat(case.arm(early_slot, 1, coll, 1),
                          case.chunk(1, early_slot, 1), after=anchor, delay=delay)
            else:
                case.comp(1, other_slot, 0, coll, 1, after=anchor, delay=delay)
        case.drain()

    # both ports finish one slot in one cycle
    for trial in range(4):
        slot = 80 + trial
        beat = case.beat(case.arm(slot, 0, coll, 2),
                         case.chunk(1, slot, 0, flags=FLAG_BOUND))
        case.comp(0, slot, 0, coll, 1, after=beat, delay=30 + trial)
        case.comp(1, slot, 0, coll, 1)
        case.drain()

    # woken stack not yet taken by a stalled walker when the next use of the
    # same generation arrives; the new chunk must wait for its own use
    for trial in range(3):
        slot = 90 + trial
        case.lane_mode(LANE_STOPPED)
        case.post([case.chunk(0) for _ in range(48)])
        words = [case.arm(slot, 0, coll, 1)]
        words += [case.chunk(1, slot, 0) for _ in range(15)]
        last = case.post(words)
        case.comp(1, slot, 1, coll, 1, after=last, delay=10)
        done = case.comp(0, slot, 0, coll, 1, delay=10 + 4 * trial)
        case.beat(case.arm(slot, 1, coll, 1), None, after=done, delay=20)
        case.beat(case.arm(slot, 0, coll, 2), case.chunk(1, slot, 0), delay=24)
        case.post([case.chunk(1, slot, 0) for _ in range(8)])
        case.idle(60)
        case.lane_mode(LANE_READY)
        case.idle(200)
        case.comp(0, slot, 0, coll, 2)
        case.drain()

    # the same with a stack of another slot taken first in every bank, so that
    # the woken stack is still marked when the next use of its generation
    # brings a chunk, in both generations and both halves of the slot space
    for trial, (slot, gen) in enumerate(((129, 1), (130, 0), (161, 1), (162, 0))):
        blocker = 136 + trial
        case.lane_mode(LANE_STOPPED)
        case.post([case.chunk(0) for _ in range(12 * BANKS)])
        words = [case.arm(blocker, 0, coll, 1)]
        words += [case.chunk(1, blocker, 0) for _ in range(4 * BANKS)]
        words += [case.arm(slot, gen, coll, 1)]
        words += [case.chunk(1, slot, gen) for _ in range(4 * BANKS)]
        last = case.post(words)
        case.comp(0, blocker, 0, coll, 1, after=last, delay=20)
        done = case.comp(1, slot, gen, coll, 1, delay=10)
        case.beat(case.arm(slot, gen ^ 1, coll, 1), None, after=done, delay=20)
        case.comp(0, slot, gen ^ 1, coll, 1, delay=20)
        case.beat(case.arm(slot, gen, coll, 1), None, delay=20)
        case.post([case.chunk(1, slot, gen) for _ in range(2 * BANKS)])
        case.idle(60)
        case.lane_mode(LANE_READY)
        case.idle(300)
        case.comp(1, slot, gen, coll, 1)
        case.drain()

    # a chunk held in the entry register of every bank behind a woken stack
    # while its own use and then the next use finish, with the walker stalled
    # throughout; each re-arm follows a CNT_WAKE read that shows the wakeup
    for trial, (slot, gen) in enumerate(((133, 1), (134, 0))):
        blocker = 140 + trial
        case.lane_mode(LANE_STOPPED)
        case.post([case.chunk(0) for _ in range(12 * BANKS)])
        words = [case.arm(blocker, 0, coll, 1)]
        words += [case.chunk(1, blocker, 0) for _ in range(4 * BANKS)]
        words += [case.arm(slot, gen, coll, 1)]
        words += [case.chunk(1, slot, gen) for _ in range(4 * BANKS)]
        last = case.post(words)
        case.comp(0, blocker, 0, coll, 1, after=last, delay=20)
        case.comp(1, slot, gen, coll, 1, delay=10)
        case.idle(20)
        case.reg_check(ref.REG_CNT_WAKE)
        case.beat(case.arm(slot, gen ^ 1, coll, 1), None)
        case.comp(0, slot, gen ^ 1, coll, 1, delay=20)
        case.idle(20)
        case.reg_check(ref.REG_CNT_WAKE)
        case.beat(case.arm(slot, gen, coll, 1), None)
        case.post([case.chunk(1, slot, gen) for _ in range(BANKS)])
        case.idle(40)
        case.comp(1, slot, gen, coll, 1)
        case.idle(20)
        case.reg_check(ref.REG_CNT_WAKE)
        case.beat(case.arm(slot, gen ^ 1, coll, 1), None)
        case.comp(0, slot, gen ^ 1, coll, 1, delay=20)
        case.idle(60)
        case.lane_mode(LANE_READY)
        case.drain()

    # re-arm in the cycle after the first command of the finished use, with a
    # chunk of the new use in the same beat, on a slot used twice before
    for trial in range(3):
        slot = 100 + trial
        beat = case.beat(case.arm(slot, 0, coll, 1), case.chunk(1, slot, 0))
        case.comp(0, slot, 0, coll, 1, after=beat, delay=10)
        case.drain()
        case.beat(case.arm(slot, 1, coll, 2), None)
        first = case.next_chunk
        case.post([case.chunk(1, slot, 1) for _ in range(BANKS)])
        case.comp(1, slot, 1, coll, 1, delay=10)
        case.comp(trial & 1, slot, 1, coll, 1, delay=5 + trial)
        case.released(first, BANKS)
        case.beat(case.arm(slot, 0, coll, 1), case.chunk(1, slot, 0), deadline=1)
        case.idle(40)
        case.comp(1, slot, 0, coll, 1)
        case.drain()

    # arm held behind chunks still on their way into the banks
    slot = 120
    first = case.beat(case.arm(slot, 0, coll, 1), None)
    done = case.comp(0, slot, 0, coll, 1, after=first, delay=10)
    case.comp(1, slot, 1, coll, 1, after=done, delay=16)
    words = [case.chunk(1, slot, 0) for _ in range(63)] + [case.arm(slot, 1, coll, 1)]
    words += [case.chunk(1, slot, 1) for _ in range(4)]
    case.post(words, delay=20)
    case.drain()

    case.idle(20)
    case.check_counters()
    return case


def full_stop(case, cycles):
    """Beats offered to full banks. The intake may keep a few beats of its
    own, so the fourth must be held for the given number of cycles."""
    for _ in range(INTAKE_BEATS):
        case.beat(case.chunk(0), case.chunk(0))
    case.beat(case.chunk(0), case.chunk(0), blocked=cycles)
    case.idle(cycles + 20)


def run_capacity():
    """Every bank filled to 256, drained, refilled while releasing."""
    case = Case("capacity", seed=14)
    case.lane_mode(LANE_READY)

    # every free entry in one bank: with releases stopped, every sixth chunk
    # of a full fill is ready, and the round-robin allocation of the fresh
    # banks puts all of them in one bank, which alone empties once releases
    # resume
    park = 0
    case.beat(case.arm(park, 1, 9, 1), None)
    case.reg_write(ref.REG_CTRL, 0x0001)
    words = [case.chunk(0, group=1) if index % BANKS == BANKS - 1
             else case.chunk(1, park, 1) for index in range(BANKS * ref.ENTRIES)]
    last = case.post(words)
    case.idle(40, after=last)
    case.reg_write(ref.REG_CTRL, 0x0003)
    case.drain()

    # beats of two chunks go to that bank one chunk after the other, while the
    # chunks of the other banks wait on a completion that follows the beats
    for _ in range(4):
        beat = case.beat(case.chunk(0, group=1), case.chunk(0, group=1), deadline=40)
    case.comp(0, park, 1, 9, 1, after=beat, delay=10)
    case.drain()
    case.check_free()

    # every entry of every bank on one slot
    case.beat(case.arm(0, 0, 7, 1), None)
    last = case.post([case.chunk(1, 0, 0) for _ in range(BANKS * ref.ENTRIES)])
    case.idle(40, after=last)
    case.check_free()
    full_stop(case, 120)

    # wake it and refill with one chunk on each of 256 slots
    case.comp(0, 0, 0, 7, 1)
    words = [case.arm(0, 1, 8, 8)] + [case.arm(slot, 0, 8, 8) for slot in range(1, 256)]
    case.post(words, after=None, delay=40)
    words = []
    for index in range(BANKS * ref.ENTRIES):
        slot = index // BANKS
        words.append(case.chunk(1, slot, 1 if slot == 0 else 0))
    last = case.post(words)
    case.idle(60, after=last)
    case.drain()
    case.check_free()
    full_stop(case, 60)

    # finish every slot, split over both ports
    gens = [1] + [0] * 255
    finish_all(case, gens)
    case.check_free()

    # every slot in every bank: ready on arrival, then a stack of the other
    # generation, then ready on arrival again
    every_slot(case, gens)
    case.idle(40)
    case.post([case.arm(slot, gens[slot] ^ 1, 8, 8) for slot in range(256)])
    gens = [gen ^ 1 for gen in gens]
    every_slot(case, gens)
    case.idle(60)
    finish_all(case, gens)
    every_slot(case, gens)
    case.drain()

    # a stack of every slot and generation in every bank, each woken only
    # after the whole fill has entered the banks: twice, or as often as the
    # testbench's chunk table still holds a whole fill (once at eight banks)
    case.stack_fills = 0
    for _ in range(2):
        if case.next_chunk + BANKS * ref.ENTRIES > CHUNK_TABLE:
            break
        case.stack_fills += 1
        gens = stack_fill(case, gens)
        finish_all(case, gens)
    case.check_free()
    case.check_counters()
    return case


def stack_both_generations(case):
    """A stack of each slot and generation in every bank, each fill woken
    only after it has entered the banks. The slots start from a core reset."""
    case.core_reset()
    case.idle(20)
    gens = [1] * 256
    for _ in range(2):
        gens = stack_fill(case, gens)
        case.check_free()
        finish_all(case, gens)
    case.check_free()
    case.check_counters()


def stack_fill(case, gens):
    """The next use of every slot armed and stacked in every bank, left to
    settle. Returns the new generations."""
    case.post([case.arm(slot, gens[slot] ^ 1, 8, 8) for slot in range(256)])
    gens = [gen ^ 1 for gen in gens]
    last = every_slot(case, gens)
    case.idle(60, after=last)
    return gens


def every_slot(case, gens):
    """One chunk per slot per bank, consecutive chunks per slot so that the
    round-robin allocation spreads each slot over the banks."""
    words = [case.chunk(1, index // BANKS, gens[index // BANKS])
             for index in range(BANKS * ref.ENTRIES)]
    return case.post(words)


def finish_all(case, gens):
    for slot in range(256):
        case.comp(slot & 1, slot, gens[slot], 8, 5)
        case.comp((slot + 1) & 1, slot, gens[slot], 8, 3)
    case.drain()


def run_collide(stack_fills=2):
    """Append and wakeup of one slot meeting in a bank."""
    case = Case("collide", seed=15)
    case.lane_mode(LANE_READY)
    coll = 9

    # late chunk at offsets around the wakeup, with a stack in every bank
    for offset in range(-6, 9):
        slot = 100 + offset
        words = [case.arm(slot, 0, coll, 1)]
        words += [case.chunk(1, slot, 0) for _ in range(16)]
        case.post(words)
        anchor = case.idle(40)
        pending = sorted([(8, "comp"), (8 + offset, "beat")],
                         key=lambda item: (item[0], item[1] == "comp"))
        for delay, what in pending:
            if what == "comp":
                case.comp(offset & 1, slot, 0, coll, 1, after=anchor, delay=delay)
            else:
                case.beat(case.chunk(1, slot, 0), None, after=anchor, delay=delay)
        case.drain()

    # two completions for one slot in one cycle, count not yet reached
    slot = 130
    case.beat(case.arm(slot, 0, coll, 3), case.chunk(1, slot, 0))
    case.comp(0, slot, 0, coll, 1, delay=20)
    case.comp(1, slot, 0, coll, 1)
    case.idle(40)
    case.comp(0, slot, 0, coll, 1)
    case.drain()

    # consecutive cycles to one slot and to one register file
    slot = 132
    case.beat(case.arm(slot, 0, coll, 5), case.chunk(1, slot, 0))
    case.beat(case.arm(slot + 2, 0, coll, 2), case.chunk(1, slot + 2, 0))
    case.comp(0, slot, 0, coll, 1, delay=20)
    case.comp(0, slot, 0, coll, 1, sync=1)
    case.comp(1, slot, 0, coll, 1, sync=1)
    case.comp(0, slot + 2, 0, coll, 1, sync=1)
    case.comp(1, slot, 0, coll, 1)
    case.comp(0, slot + 2, 0, coll, 1, sync=1)
    case.idle(40)
    case.comp(1, slot, 0, coll, 1)
    case.drain()

    # a single word and a same-cycle pair in consecutive cycles, both orders
    for trial in range(3):
        slot = 170 + 2 * trial
        case.beat(case.arm(slot, 0, coll, 8), case.chunk(1, slot, 0))
        pairs = [[(1, 3)], [(0, 1), (1, 1)]] if trial == 0 else \
                [[(0, 1), (1, 1)], [(1, 3)]] if trial == 1 else \
                [[(0, 2), (1, 1)], [(0, 1), (1, 1)]]
        first = True
        for group in pairs:
            for position, (port, count) in enumerate(group):
                sync = 1 if position == 0 and not first else 0
                case.comp(port, slot, 0, coll, count, sync=sync,
                          delay=20 if first and position == 0 else 0)
            first = False
        case.idle(30)
        case.reg_check(ref.REG_ERR)
        remaining = 8 - sum(count for group in pairs for _, count in group)
        case.comp(0, slot, 0, coll, remaining)
        case.drain()
        case.idle(20)
        case.reg_check(ref.REG_ERR)

    # the same around a second slot of the same register file
    first_slot, second_slot, odd_slot = 180, 182, 185
    case.beat(case.arm(first_slot, 1, 4, 2), case.chunk(1, first_slot, 1))
    case.beat(case.arm(second_slot, 0, 5, 5), case.chunk(1, second_slot, 0))
    case.beat(case.arm(odd_slot, 1, 6, 1), case.chunk(1, odd_slot, 1))
    case.comp(0, first_slot, 1, 4, 1, delay=20)
    case.comp(1, odd_slot, 1, 6, 1)
    case.comp(0, first_slot, 1, 4, 0, delay=1)
    case.comp(1, first_slot, 1, 4, 1)
    case.comp(1, second_slot, 0, 5, 3, sync=1)
    case.comp(0, second_slot, 0, 5, 1, sync=1)
    case.comp(1, second_slot, 0, 5, 1)
    case.drain()
    case.idle(20)
    case.reg_check(ref.REG_ERR)

    # a same-cycle pair while an arm of the same register file goes in
    for offset in range(-4, 8):
        slot = 190 + 2 * (offset + 4)
        armed = 220 + 2 * (offset + 4)
        case.beat(case.arm(slot, 0, coll, 2), case.chunk(1, slot, 0))
        case.comp(0, slot, 0, coll, 1, delay=20)
        anchor = case.idle(20)
        pending = sorted([(8, "pair"), (8 + offset, "arm")])
        for delay, what in pending:
            if what == "arm":
                case.beat(case.arm(armed, 0, coll, 1), case.chunk(1, armed, 0),
                          after=anchor, delay=delay)
            else:
                case.comp(0, slot, 0, coll, 0, after=anchor, delay=delay)
                case.comp(1, slot, 0, coll, 1)
        case.comp(1, armed, 0, coll, 1, delay=10)
        case.drain()
        case.idle(20)
        case.reg_check(ref.REG_ERR)
        case.reg_write(ref.REG_ERR, 0x3F)

    # a burst of arms meets a stream of completions on the same register file
    armed = list(range(0, 64, 2))
    idle_slots = list(range(64, 94, 2))
    words = []
    for slot in armed:
        words += [case.arm(slot, 1, coll, 1), case.chunk(1, slot, 1)]
    for number in range(160):
        case.comp(number & 1, idle_slots[number % len(idle_slots)], 0, coll, 1)
    case.post(words)
    for slot in armed:
        case.comp(slot & 2 and 1, slot, 1, coll, 1)
    case.drain()
    case.idle(20)
    case.reg_check(ref.REG_ERR)

    # both ports, same register file, different slots, every cycle
    slots = [140 + 2 * index for index in range(8)]
    for slot in slots:
        case.beat(case.arm(slot, 1, coll, 4), case.chunk(1, slot, 1))
    case.idle(30)
    for repeat in range(4):
        for index, slot in enumerate(slots):
            case.comp(index & 1, slot, 1, coll, 1)
    case.drain()

    # stacks of both generations in one bank
    slot = 160
    case.beat(case.arm(slot, 0, coll, 1), None)
    case.post([case.chunk(1, slot, 0) for _ in range(24)])
    done = case.comp(0, slot, 0, coll, 1, delay=30)
    case.comp(1, slot, 1, coll, 1, after=done, delay=8)
    case.beat(case.arm(slot, 1, coll, 1), case.chunk(1, slot, 1), after=done, delay=10)
    case.post([case.chunk(1, slot, 1) for _ in range(8)])
    case.drain()
    case.check_counters()

    # where the capacity case holds only one fill of stacks (eight banks),
    # stacks of both generations follow here, after a core reset
    if stack_fills < 2:
        stack_both_generations(case)
    return case


def run_backpressure():
    """Lane patterns and random tready with steady traffic."""
    case = Case("backpressure", seed=16)
    coll = 11
    slot = 0

    def traffic(steps, width):
        nonlocal slot
        previous = None
        for step in range(steps):
            this = 170 + slot % 60
            slot += 1
            gen = (slot // 60) & 1
            words = [case.arm(this, gen, coll, 2)]
            if previous is None:
                words += [case.chunk(0) for _ in range(width)]
            else:
                words += [case.chunk(1, previous[0], previous[1]) for _ in range(width)]
            last = case.post(words)
            if previous is not None:
                case.comp(step & 1, previous[0], previous[1], coll, 1, after=last, delay=3)
                case.comp((step + 1) & 1, previous[0], previous[1], coll, 1)
            previous = (this, gen)
        case.comp(0, previous[0], previous[1], coll, 2)

    case.lane_mode(LANE_PATTERN)
    traffic(20, 30)
    case.drain()
    case.lane_mode(LANE_RANDOM, percent=50)
    traffic(20, 30)
    case.drain()
    case.lane_mode(LANE_RANDOM, percent=80, lanes=1)
    traffic(10, 20)
    case.lane_mode(LANE_STOPPED)
    case.idle(60)
    case.lane_mode(LANE_RANDOM, percent=20)
    case.drain()
    case.lane_mode(LANE_READY)
    case.check_counters()
    return case


def run_reset():
    """Each reset alone, in mid-traffic, and an access right after it."""
    case = Case("reset", seed=17)
    case.lane_mode(LANE_READY)
    coll = 12

    def traffic(base, steps, width):
        """Chained steps whose completions go out without waiting."""
        previous = None
        for step in range(steps):
            slot = base + step
            words = [case.arm(slot, 0, coll, 2)]
            if previous is None:
                words += [case.chunk(0) for _ in range(width)]
            else:
                words += [case.chunk(1, previous, 0) for _ in range(width)]
            case.post(words)
            if previous is not None:
                case.comp(0, previous, 0, coll, 1)
                case.comp(1, previous, 0, coll, 1)
            previous = slot
        return previous

    def background(count):
        """Early completions to slots that are never armed."""
        index = None
        for number in range(count):
            index = case.comp(number & 1, 240 + number % 16, 0, coll, 1)
            if number == count // 4:
                anchor = index
        return anchor

    def first_access(base):
        case.beat(case.chunk(0), case.arm(base, 0, coll, 2))
        case.comp(0, base, 0, coll, 1)
        case.comp(1, base, 0, coll, 1)
        case.beat(case.chunk(1, base, 0), case.chunk(0))

    # core reset with traffic on every port
    case.lane_mode(LANE_RANDOM, percent=70)
    traffic(0, 20, 24)
    anchor = background(400)
    case.core_reset(hold=6, after=anchor, delay=0, traffic=1)
    first_access(60)
    case.drain()
    case.lane_mode(LANE_READY)
    case.idle(20)
    case.check_counters()

    # core reset while the lanes hold commands
    case.lane_mode(LANE_STOPPED)
    traffic(64, 6, 30)
    anchor = background(200)
    case.core_reset(hold=4, after=anchor, traffic=1)
    case.lane_mode(LANE_READY)
    first_access(61)
    case.drain()
    case.idle(20)
    case.check_counters()

    # ring reset during an access, at several points, core traffic running
    for delay in (1, 6, 12, 20):
        last = traffic(72, 4, 16)
        write = case.raw(OP_WRITE, addr=ref.REG_ARB, data=1, accept=ACCEPT_EITHER,
                         no_wait=1)
        case.ring_reset(hold=5, after=write, delay=delay, from_start=1)
        case.raw(OP_READ, addr=ref.REG_ID)
        case.comp(0, last, 0, coll, 2)
        case.drain()
        case.reg_check(ref.REG_ID)
        case.reg_check(ref.REG_ARB)
        case.check_counters()
        case.core_reset(hold=4)

    # ring write while the core is in reset is refused and never replayed
    case.core_reset(hold=60)
    case.raw(OP_WRITE, addr=ref.REG_CTRL, data=0, accept=ACCEPT_NEVER, delay=16)
    case.idle(60)
    case.reg_check(ref.REG_CTRL)

    # core reset at points through a pending write and a pending read
    for delay in range(0, 40, 3):
        write = case.raw(OP_WRITE, addr=ref.REG_CTRL, data=0, accept=ACCEPT_EITHER,
                         no_wait=1)
        case.core_reset(hold=6, after=write, delay=delay, from_start=1)
        case.idle(40)
        case.reg_check(ref.REG_CTRL)
    for delay in range(0, 40, 4):
        read = case.raw(OP_READ, addr=ref.REG_ID, accept=ACCEPT_EITHER, no_wait=1)
        case.core_reset(hold=6, after=read, delay=delay, from_start=1)
        case.idle(40)
        case.raw(OP_FETCH, accept=ACCEPT_EITHER, mask=0xFFFF,
                 data=case.model.read_register(ref.REG_ID))
        case.reg_check(ref.REG_ID)

    # a pulse of rst_n across one clk edge in test mode, with every release
    # queue full behind stopped lanes
    case.lane_mode(LANE_STOPPED)
    case.post([case.chunk(0) for _ in range(8 * BANKS)])
    case.idle(40)
    case.core_reset(hold=2, direct=1)
    case.lane_mode(LANE_READY)
    case.post([case.chunk(0) for _ in range(4 * BANKS)])
    first_access(63)
    case.drain()
    case.idle(20)
    case.check_counters()

    # both domains work after all of it
    first_access(62)
    case.drain()
    case.idle(20)
    case.check_counters()
    case.check_free()
    return case


def run_ring():
    """Every register after each reset, every writable field, each request
    kind, the refusals and the races of a register with its events."""
    case = Case("ring", seed=18)
    case.lane_mode(LANE_READY)
    coll = 2

    # a ring reset leaves no read to fetch
    case.ring_reset(hold=5)
    case.raw(OP_FETCH, accept=ACCEPT_NEVER)

    # reset values
    case.check_every_register()

    # every writable field, with the bits beside it set and clear
    for value in (0xFFFC, 0x0001, 0xFFFE, 0x0002, 0xFFFF, 0x0000, 0x0003):
        case.reg_write(ref.REG_CTRL, value)
        case.reg_check(ref.REG_CTRL)
    for value in (0x0000, 0xFFFF, 0xFFFE, 0x0001):
        case.reg_write(ref.REG_ARB, value)
        case.reg_check(ref.REG_ARB)
    for addr in (ref.REG_ID, ref.REG_FULL, ref.REG_FREE, ref.REG_CNT_ARM, 0x05, 0xFF):
        case.reg_write(addr, 0x5A5A)
        case.reg_check(addr)

    # every error flag from its cause, then cleared one bit at a time
    slot = 20
    case.beat(3 << 126, None)
    case.beat(case.chunk(0), None, keep=0x0000_00FF)
    case.beat(case.arm(slot, 0, coll, 2), case.arm(slot, 1, coll, 1))
    case.comp(0, slot, 0, coll + 1, 1, delay=20)
    case.comp(1, slot, 0, coll, 2, delay=10)
    case.comp(0, slot, 0, coll, 1, delay=10)
    case.beat(case.arm(slot, 0, coll, 1), None, delay=10)
    case.idle(40)
    case.reg_check(ref.REG_ERR)
    assert case.model.err == 0x3F, hex(case.model.err)
    for bits in [0x0000, 0xFFC0] + [1 << bit for bit in range(6)]:
        case.reg_write(ref.REG_ERR, bits)
        case.reg_check(ref.REG_ERR)

    # every register after a core reset, from values away from reset
    case.beat(case.arm(21, 0, coll, 1), 3 << 126, last=1)
    case.post([case.chunk(1, 21, 0) for _ in range(3 * BANKS)])
    case.comp(1, 22, 0, coll, 1)
    case.idle(20)
    case.reg_write(ref.REG_CTRL, 0x0002)
    case.reg_write(ref.REG_ARB, 0x0000)
    case.reg_check(ref.REG_CTRL)
    case.reg_check(ref.REG_ARB)
    case.check_counters()
    case.core_reset(hold=8)
    case.idle(40)
    case.check_every_register()

    # a ring reset leaves every core register as it was
    case.reg_write(ref.REG_ARB, 0x0000)
    case.beat(3 << 126, None, last=1)
    case.comp(0, 23, 0, coll, 1)
    case.idle(20)
    case.ring_reset(hold=5)
    case.raw(OP_FETCH, accept=ACCEPT_NEVER)
    case.check_every_register()
    case.reg_write(ref.REG_ARB, 0x0001)
    case.reg_write(ref.REG_ERR, 0x003F)

    # refusals
    case.raw(OP_RESERVED, addr=ref.REG_CTRL, accept=ACCEPT_NEVER)
    case.ring(RING_PENDING, op=OP_WRITE, addr=ref.REG_ARB, data=1)
    case.idle(40)
    case.ring(RING_PENDING, op=OP_READ, addr=ref.REG_ID)
    case.idle(40)
    case.raw(OP_FETCH, accept=ACCEPT_MUST, mask=0xFFFF,
             data=case.model.read_register(ref.REG_ID))

    # frames for other nodes pass unchanged
    for node in (1, 5, 15):
        for op in range(4):
            case.raw(op, node=node, addr=0x20 + node, data=0xA5C3 ^ node, accept=ACCEPT_NEVER)

    # intake enable holds the stream
    case.reg_write(ref.REG_CTRL, 0x0002)
    case.idle(10)
    case.beat(case.chunk(0), case.chunk(0), blocked=80)
    case.idle(100)
    case.reg_write(ref.REG_CTRL, 0x0003)
    case.drain()

    # release enable stops the grants
    case.reg_write(ref.REG_CTRL, 0x0001)
    case.idle(20)
    case.post([case.chunk(0) for _ in range(20)])
    case.quiet(100)
    case.reg_write(ref.REG_CTRL, 0x0003)
    case.drain()

    # every bank holds work and one lane is stopped, so round-robin must
    # reach every bank within a few rounds, with and without priority
    for arb, prio in ((0, 1), (1, 0), (1, 1), (1, 2), (1, 3)):
        case.reg_write(ref.REG_ARB, arb)
        case.reg_write(ref.REG_CTRL, 0x0001)
        case.idle(20)
        last = case.post([case.chunk(0, prio=prio) for _ in range(64)])
        case.idle(40, after=last)
        case.lane_mode(LANE_STOPPED, lanes=2)
        case.fair(24)
        case.reg_write(ref.REG_CTRL, 0x0003)
        case.idle(60)
        case.lane_mode(LANE_READY)
        case.drain()

    # both lanes open, so that every grant leaves in the cycle order of the
    # crossbar and no bank may run two grants ahead of another
    for arb, prio in ((0, 2), (1, 0), (1, 1), (1, 2), (1, 3)):
        case.reg_write(ref.REG_ARB, arb)
        case.reg_write(ref.REG_CTRL, 0x0001)
        case.idle(20)
        last = case.post([case.chunk(0, prio=prio) for _ in range(16 * BANKS)])
        case.idle(40, after=last)
        case.fair(8 * BANKS, even=True)
        case.reg_write(ref.REG_CTRL, 0x0003)
        case.drain()
    case.reg_check(ref.REG_ARB)

    # a write of 1 to BAD_TYPE whose access edge comes before, with and after
    # the edge that raises the flag; from the same edge on the flag stays set
    for offset in (-2, -1, 0, 1, 2):
        case.idle(20)
        case.flag_race(ref.ERR_BAD_TYPE, [3 << 126, 0], 0x0000_FFFF, offset)
        case.idle(20)
        case.reg_check(ref.REG_ERR)
        case.reg_write(ref.REG_ERR, 0x003F)

    # CNT_COMP read while both completion ports take a word in every cycle
    stream = None
    for number in range(600):
        index = case.comp(number & 1, 100 + number % 8, 0, coll, 1)
        stream = index if stream is None else stream
    for delay in (20, 120, 220):
        case.counter_read(ref.REG_CNT_COMP, after=stream, delay=delay)

    # batch and event counters
    case.beat(case.arm(4, 1, 2, 2), case.chunk(1, 4, 1), last=1)
    case.beat(None, None, last=1)
    case.comp(1, 4, 1, 2, 1)
    case.comp(0, 4, 1, 2, 1)
    case.drain()
    case.idle(20)
    case.check_counters()
    case.check_free()
    return case


def run_errors():
    """Each error flag from its cause, and its write-one clear."""
    case = Case("errors", seed=19)
    case.lane_mode(LANE_READY)
    coll = 3

    def settle_and_check(bits):
        case.idle(40)
        case.reg_check(ref.REG_ERR)
        assert case.model.err & bits == bits, (hex(case.model.err), bits)
        case.reg_write(ref.REG_ERR, bits)
        case.reg_check(ref.REG_ERR)

    # reserved type in either position, the other still taken
    case.beat((3 << 126) | case.rng.getrandbits(126), case.chunk(0))
    settle_and_check(ref.ERR_BAD_TYPE)
    case.beat(case.chunk(0), 3 << 126)
    case.beat(case.chunk(0), (3 << 126) | case.rng.getrandbits(106) << 20)
    settle_and_check(ref.ERR_BAD_TYPE)

    # partial keep, descriptor 0 still taken
    case.beat(case.chunk(0), case.chunk(0), keep=0x00FF_FFFF)
    case.beat(case.chunk(0), case.chunk(0), keep=0xFFFF_0001)
    case.beat(0, case.chunk(0), keep=0xFFFF_FFFF)
    settle_and_check(ref.ERR_BAD_KEEP)

    # re-arm before done is dropped
    slot = 5
    case.beat(case.arm(slot, 0, coll, 2), case.chunk(1, slot, 0))
    case.beat(case.arm(slot, 1, coll, 1), case.chunk(1, slot, 0))
    case.idle(20)
    case.comp(0, slot, 0, coll, 1)
    case.idle(30)
    case.comp(1, slot, 0, coll, 1)
    case.drain()
    settle_and_check(ref.ERR_REARM)

    # wrong collective is dropped
    slot = 6
    case.beat(case.arm(slot, 0, coll, 1), case.chunk(1, slot, 0))
    case.comp(0, slot, 0, coll + 1, 1, delay=20)
    case.idle(40)
    case.comp(1, slot, 0, coll, 1, reserved=3)
    case.drain()
    settle_and_check(ref.ERR_COLL)

    # over-counts: duplicate, past expected, early past expected at the arm
    slot = 7
    case.beat(case.arm(slot, 0, coll, 1), case.chunk(1, slot, 0))
    case.comp(0, slot, 0, coll, 1, delay=20)
    case.comp(0, slot, 0, coll, 1, delay=20)
    case.drain()
    settle_and_check(ref.ERR_OVER)
    slot = 8
    case.beat(case.arm(slot, 0, coll, 2), case.chunk(1, slot, 0))
    case.comp(1, slot, 0, coll, 3, delay=20)
    case.drain()
    settle_and_check(ref.ERR_OVER)
    slot = 9
    case.comp(0, slot, 1, coll, 4)
    case.beat(case.arm(slot, 1, coll, 3), case.chunk(1, slot, 1), delay=20)
    case.drain()
    settle_and_check(ref.ERR_OVER)

    # saturation of the early and of the arrived count
    slot = 10
    case.beat(case.arm(slot, 0, coll, 1), None)
    done = case.comp(0, slot, 0, coll, 1, delay=10)
    case.comp(1, slot, 1, coll, 0xFFF0, after=done, delay=20)
    case.idle(20)
    case.reg_check(ref.REG_ERR)
    case.comp(1, slot, 1, coll, 0x0020)
    settle_and_check(ref.ERR_OVER)
    case.beat(case.arm(slot, 1, coll, 0xFFFF), case.chunk(1, slot, 1))
    case.drain()
    settle_and_check(0)
    slot = 11
    case.beat(case.arm(slot, 0, coll, 0xFFFF), case.chunk(1, slot, 0))
    case.comp(0, slot, 0, coll, 0xFFF0, delay=20)
    case.idle(20)
    case.comp(1, slot, 0, coll, 0x0100)
    case.drain()
    settle_and_check(ref.ERR_OVER)

    # a same-cycle pair whose sum passes the count limit, then the same as
    # early counts of the next use
    slot = 15
    case.beat(case.arm(slot, 0, coll, 0xFFFF), case.chunk(1, slot, 0))
    case.comp(0, slot, 0, coll, 0x8000, delay=20)
    case.comp(1, slot, 0, coll, 0x8000)
    case.drain()
    settle_and_check(ref.ERR_OVER)
    case.comp(0, slot, 1, coll, 0xC000, delay=10)
    case.comp(1, slot, 1, coll, 0xC000)
    settle_and_check(ref.ERR_OVER)
    case.beat(case.arm(slot, 1, coll, 0xFFFF), case.chunk(1, slot, 1), delay=10)
    case.drain()
    settle_and_check(0)

    # generation not toggled, and arm against the generation of early counts
    slot = 12
    case.beat(case.arm(slot, 0, coll, 1), case.chunk(1, slot, 0))
    done = case.comp(0, slot, 0, coll, 1, delay=20)
    case.beat(case.arm(slot, 0, coll, 1), case.chunk(1, slot, 0), after=done, delay=20)
    case.drain()
    settle_and_check(ref.ERR_GEN)
    slot = 13
    case.comp(1, slot, 0, coll, 1)
    case.beat(case.arm(slot, 1, coll, 1), None, delay=20)
    settle_and_check(ref.ERR_GEN)

    # completions two uses ahead of the arms: dropped while the use two before
    # is done, and added to it while it is not
    slot = 16
    case.beat(case.arm(slot, 0, coll, 1), case.chunk(1, slot, 0))
    case.comp(0, slot, 0, coll, 1, delay=20)
    case.drain()
    case.comp(1, slot, 0, coll, 1, delay=10)
    settle_and_check(ref.ERR_OVER)
    case.beat(case.arm(slot, 1, coll, 1), case.chunk(1, slot, 1))
    case.comp(0, slot, 1, coll, 1, delay=20)
    case.drain()
    case.beat(case.arm(slot, 0, coll, 1), case.chunk(1, slot, 0), delay=10)
    case.idle(40)
    case.comp(1, slot, 0, coll, 1)
    case.drain()
    settle_and_check(0)
    slot = 17
    case.beat(case.arm(slot, 0, coll, 2), case.chunk(1, slot, 0))
    case.comp(0, slot, 0, coll, 1, delay=20)
    case.idle(20)
    case.comp(1, slot, 0, coll, 1)
    case.drain()
    settle_and_check(0)

    # on a slot not valid since reset, a completion of use 1 before the first
    # arm makes that arm a generation error and use 0's completion an over-count
    slot = 18
    case.comp(1, slot, 1, coll, 1)
    case.beat(case.arm(slot, 0, coll, 1), case.chunk(1, slot, 0), delay=20)
    settle_and_check(ref.ERR_GEN)
    case.comp(0, slot, 0, coll, 1)
    settle_and_check(ref.ERR_OVER)
    case.beat(case.arm(slot, 1, coll, 1), case.chunk(1, slot, 1), delay=10)
    case.drain()
    settle_and_check(0)

    # several flags at once, cleared one at a time
    case.beat((3 << 126), case.chunk(0), keep=0xFFFF_FFFF)
    case.beat(case.chunk(0), None, keep=0x0000_F0F0)
    slot = 14
    case.beat(case.arm(slot, 0, coll, 1), case.chunk(1, slot, 0))
    case.comp(0, slot, 0, coll + 2, 1, delay=20)
    case.comp(1, slot, 0, coll, 1, delay=10)
    case.drain()
    case.idle(40)
    case.reg_check(ref.REG_ERR)
    for bit in (ref.ERR_COLL, 0, ref.ERR_BAD_TYPE, ref.ERR_BAD_KEEP):
        case.reg_write(ref.REG_ERR, bit)
        case.reg_check(ref.REG_ERR)
    case.check_counters()
    return case


def run_random(name, seed, lane, percent, desc_gap, comp_gap):
    """Several collectives stepping at once over a small slot pool."""
    case = Case(name, seed=seed)
    rng = case.rng
    case.lane_mode(lane, percent=percent)
    case.input_mode(False, desc_gap)
    case.input_mode(True, comp_gap)

    collectives = 6
    steps = 14
    pool = list(range(200, 224))
    rng.shuffle(pool)
    slot_gen = {}
    slot_free_after = {}

    # per collective: the current use it waits on
    waiting_on = [None] * collectives
    pending_comps = []
    for step in range(steps + 1):
        items = []
        for coll in range(collectives):
            if step < steps:
                slot = pool.pop(0)
                gen = slot_gen.get(slot, rng.randrange(2)) ^ 1
                slot_gen[slot] = gen
                expected = rng.randrange(1, 7)
                arm = case.arm(slot, gen, coll, expected)
                chunks = []
                for _ in range(rng.randrange(1, 20)):
                    if waiting_on[coll] is None:
                        chunks.append(case.chunk(0))
                    else:
                        previous = waiting_on[coll]
                        chunks.append(case.chunk(1, previous[0], previous[1]))
                items.append((coll, slot, arm, chunks))
            if waiting_on[coll] is not None:
                pending_comps.append(waiting_on[coll])
            waiting_on[coll] = [slot, gen, coll, expected, None] if step < steps else None

        # reused slots wait for the last completion of their previous use
        stream = []
        for coll, slot, arm, chunks in items:
            stream.append((coll, slot, [arm] + chunks))
        rng.shuffle(stream)
        for coll, slot, words in stream:
            after = slot_free_after.get(slot)
            position = 0
            while position < len(words):
                take = rng.choice((1, 2, 2, 2))
                pair = words[position:position + take]
                position += take
                first, second = pair[0], pair[1] if len(pair) > 1 else None
                if take == 1 and rng.random() < 0.3:
                    first, second = None, first
                last = 1 if rng.random() < 0.1 else 0
                if after is not None:
                    beat = case.beat(first, second, last=last, after=after, delay=24)
                    after = None
                else:
                    beat = case.beat(first, second, last=last)
                if waiting_on[coll][4] is None:
                    waiting_on[coll][4] = beat
            if rng.random() < 0.05:
                case.beat(ref.TYPE_EMPTY, None, last=1)

        # completions of the uses that the chunks above wait on
        # a use's completions go out only once its arm is in, so that they
        # never run two uses ahead of the scoreboard
        for slot, gen, coll, expected, arm_beat in pending_comps:
            parts = []
            left = expected
            while left > 0:
                part = rng.randrange(1, left + 1)
                parts.append(part)
                left -= part
            # an empty word goes first and alone, so that no order of taking
            # a pair can put it behind the word that finishes the use
            if rng.random() < 0.2:
                parts.insert(0, 0)
            first_port = rng.randrange(2)
            index = case.comp(first_port, slot, gen, coll, parts[0],
                              after=arm_beat, delay=16)
            for position, part in enumerate(parts[1:]):
                port = rng.randrange(2)
                # The completion queues keep order only within a port, so
                # words taken at the ports in different cycles can still reach
                # the scoreboard in either order, or meet as a pair that is
                # added port 0 first. The last word therefore goes on the port
                # of the empty word, at every bank count.
                if parts[0] == 0 and position == len(parts) - 2:
                    port = first_port
                index = case.comp(port, slot, gen, coll, part,
                                  sync=1 if position == 0 and parts[0] == 0 else 0,
                                  delay=rng.choice((0, 0, 0, 1, 3)))
            slot_free_after[slot] = index
            pool.append(slot)
        pending_comps = []
    case.drain()
    case.lane_mode(LANE_READY)
    case.idle(20)
    case.check_counters()
    case.check_free()
    return case


def main():
    global BANKS
    directory = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    if len(sys.argv) > 2:
        BANKS = design_banks(sys.argv[2])
    print(f"{BANKS} banks")
    os.makedirs(directory, exist_ok=True)

    # workload cases only, at case seeds 1 to N, for the release-rate sweep
    if len(sys.argv) > 3:
        for seed in range(1, int(sys.argv[3]) + 1):
            for name, arbitration in (("workload", None), ("workload_rr", 0)):
                run_workload(f"{name}_s{seed}", arbitration, seed).write(directory)
        print(f"workload and workload_rr at case seeds 1 to {sys.argv[3]}")
        return
    capacity = run_capacity()
    cases = [run_workload(), run_latency(), run_reuse(), capacity,
             run_collide(capacity.stack_fills), run_backpressure(), run_reset(), run_ring(),
             run_errors(),
             run_random("random1", 101, LANE_RANDOM, 70, 10, 20),
             run_random("random2", 102, LANE_PATTERN, 0, 40, 0),
             run_random("random3", 103, LANE_RANDOM, 35, 0, 50),
             run_workload("workload_rr", arbitration=0)]
    for case in cases:
        if case.name != "errors" and case.model.err:
            raise SystemExit(f"{case.name}: unexpected error flags {case.model.err:#x}")
        case.write(directory)
        released = sum(1 for chunk in case.model.chunks if not chunk.never)
        print(f"{case.name:14s} {len(case.events):6d} events "
              f"{case.next_chunk:6d} chunks {released:6d} released")


if __name__ == "__main__":
    main()
