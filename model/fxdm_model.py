#!/usr/bin/env python3
"""Reference model of the FlexE group deskew and calendar demultiplexer."""

import argparse
import random
import sys
from dataclasses import dataclass, field

# stream format
BLOCK_BITS = 66
BLOCKS_PER_CYCLE = 3
MEMBERS = 4
INSTANCES = 2 * MEMBERS
LANES = 12
SH_DATA = 0b10
SH_CONTROL = 0b01

# overhead structure
OH_PERIOD_BLOCKS = 20461
DATA_PER_PERIOD = OH_PERIOD_BLOCKS - 1
OH_PER_FRAME = 8
FRAMES_PER_MULTIFRAME = 32
FRAME_INSTANCE_BLOCKS = OH_PER_FRAME * OH_PERIOD_BLOCKS
MEMBER_PERIOD_BLOCKS = 2 * OH_PERIOD_BLOCKS
MEMBER_FRAME_BLOCKS = OH_PER_FRAME * MEMBER_PERIOD_BLOCKS
MEMBER_PERIOD_DATA = 2 * DATA_PER_PERIOD
GROUPS_PER_PERIOD = MEMBER_PERIOD_DATA // BLOCKS_PER_CYCLE
GROUPS_PER_FRAME = OH_PER_FRAME * GROUPS_PER_PERIOD
OH_TYPE = 0x4B
OH_O_CODE = 0x5
CRC_POLY = 0x1021
CRC_INIT = 0xFFFF

# alignment and schedule
DESKEW_DEPTH = 504
HALF_FRAME_CYCLES = 54562
AGE_MAX = 0xFFFF
CAL_ENTRIES = 40
CAL_SLOTS = 20
LANE_FIELD_BITS = 21
SOURCE_ZERO = 12
SCHEDULE_POSITIONS = CAL_ENTRIES * LANES
HALVES_PER_FRAME = GROUPS_PER_FRAME

MASK64 = (1 << 64) - 1
HASH_MULTIPLIER = 0x9E3779B97F4A7C15


class ModelError(Exception):
    pass


def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def payload(block):
    return block >> 2


def is_data(block):
    return block & 3 == SH_DATA


def is_frame_start(block):
    return (block & 3 == SH_CONTROL and bits(block, 2, 8) == OH_TYPE
            and bits(block, 34, 4) == OH_O_CODE)


# CRC-16 over OH blocks 1 to 3

def crc16_bits(bit_sequence, crc=CRC_INIT):
    for bit in bit_sequence:
        feedback = bit ^ (crc >> 15)
        crc = ((crc << 1) & 0xFFFF) ^ (CRC_POLY if feedback else 0)
    return crc


def oh_crc(block1, block2, block3):
    sequence = []
    for block, count in ((block1, 64), (block2, 64), (block3, 48)):
        value = payload(block)
        sequence.extend((value >> i) & 1 for i in range(count))
    return crc16_bits(sequence)


def crc_passes(block1, block2, block3):
    return oh_crc(block1, block2, block3) == bits(block3, 50, 16)


# OH blocks of one instance and frame

def oh_filler(inst, variant):
    rng = random.Random(0x0F0E + 16 * inst + variant)
    return [rng.getrandbits(BLOCK_BITS) for _ in range(OH_PER_FRAME)]


def oh_frame_blocks(inst, c, omf, cr, ca, variant):
    """The eight OH blocks of an instance, each free bit taken from a filler
    that depends on the instance and variant only, so changing one field
    changes exactly one bit of block 1 or 2."""
    filler = oh_filler(inst, variant)
    used1 = (0x3 | 0xFF << 2 | 1 << 10 | 1 << 11 | 0xF << 34)
    block1 = (filler[0] & ~used1) | SH_CONTROL | OH_TYPE << 2 | c << 10 | omf << 11 | OH_O_CODE << 34
    block2 = (filler[1] & ~0xF) | SH_DATA | cr << 2 | ca << 3
    block3 = (filler[2] & ~(0xFFFF << 50) & ~0x3) | SH_DATA
    block3 |= oh_crc(block1, block2, block3) << 50
    tail = [(word & ~0x3) | SH_DATA for word in filler[3:]]
    return [block1, block2, block3] + tail


# data blocks carry their own identity

def data_identity(member, inst, frame, period, index):
    return member << 35 | inst << 34 | (frame & 0xFFFF) << 18 | period << 15 | index


def data_block(member, inst, frame, period, index):
    identity = data_identity(member, inst, frame, period, index)
    check = ((identity * HASH_MULTIPLIER) & MASK64) >> 37
    return ((identity << 27 | check) << 2) | SH_DATA


def decode_data_block(block):
    """Fields of a data block, or None when the check field disagrees."""
    if not is_data(block):
        return None
    identity = payload(block) >> 27
    fields = (bits(identity, 35, 2), bits(identity, 34, 1), bits(identity, 18, 16),
              bits(identity, 15, 3), bits(identity, 0, 15))
    return fields if data_block(*fields) == block else None


def frame_data_block(member, frame, position):
    """Data block at a position counted over one member's data of an OH frame."""
    period, rest = divmod(position, MEMBER_PERIOD_DATA)
    return data_block(member, rest & 1, frame, period, rest >> 1)


# what the far end sends, frame by frame

@dataclass
class FramePlan:
    c: list = field(default_factory=lambda: [0] * INSTANCES)
    cr: list = field(default_factory=lambda: [0] * INSTANCES)
    ca: list = field(default_factory=lambda: [0] * INSTANCES)
    crc_bad: set = field(default_factory=set)
    c_flip: set = field(default_factory=set)
    omf_flip: set = field(default_factory=set)
    bad_oh: set = field(default_factory=set)


def omf_of(frame):
    return 1 if frame % FRAMES_PER_MULTIFRAME >= FRAMES_PER_MULTIFRAME // 2 else 0


def instance_oh_blocks(instance, frame, plan):
    inst = instance & 1
    omf = omf_of(frame) ^ (1 if instance in plan.omf_flip else 0)
    blocks = oh_frame_blocks(inst, plan.c[instance], omf, plan.cr[instance],
                             plan.ca[instance], frame % 4)
    if instance in plan.c_flip:
        blocks[0] ^= 1 << 10
    if instance in plan.crc_bad:
        blocks[2] ^= 1 << 50
    for number in range(1, OH_PER_FRAME + 1):
        if (instance, number) in plan.bad_oh:
            blocks[number - 1] &= ~0x3
    return blocks


class MemberStream:
    """Blocks of one member by absolute position: frame f, OH period,
    position in the period (A OH block, B OH block, then data A, B, A...)."""

    def __init__(self, member, plan_of_frame):
        self.member = member
        self.plan_of_frame = plan_of_frame
        self.cache = {}

    def block(self, position):
        frame, rest = divmod(position, MEMBER_FRAME_BLOCKS)
        period, offset = divmod(rest, MEMBER_PERIOD_BLOCKS)
        if offset < 2:
            instance = 2 * self.member + offset
            key = (frame, instance)
            if key not in self.cache:
                self.cache[key] = instance_oh_blocks(instance, frame, self.plan_of_frame(frame))
            return self.cache[key][period]
        return data_block(self.member, offset & 1, frame, period, (offset - 2) >> 1)

    def oh_positions(self, first, last):
        """OH block positions in [first, last)."""
        start = first - first % MEMBER_PERIOD_BLOCKS
        for base in range(start, last, MEMBER_PERIOD_BLOCKS):
            for offset in (0, 1):
                if first <= base + offset < last:
                    yield base + offset


def cycle_of_position(start_position, start_cycle, gaps, position):
    """Port cycle of a block, with gaps given as (valid cycles sent before
    the gap, gap length)."""
    valid_cycles = (position - start_position) // BLOCKS_PER_CYCLE
    cycle = start_cycle + valid_cycles
    for sent_before, length in gaps:
        if valid_cycles >= sent_before:
            cycle += length
    return cycle


# OH removal

def remove_oh(stream, frame, count):
    """The first data blocks of a member's OH frame, taken from the stream
    with its OH blocks dropped."""
    blocks = []
    position = frame * MEMBER_FRAME_BLOCKS
    while len(blocks) < count:
        if position % MEMBER_PERIOD_BLOCKS >= 2:
            blocks.append(stream.block(position))
        position += 1
    return blocks


def member_groups(stream, frame, first_group, count):
    """Groups of three data blocks as a reader delivers them from an OH frame."""
    start = frame * MEMBER_FRAME_BLOCKS
    groups = []
    for group in range(first_group, first_group + count):
        position = BLOCKS_PER_CYCLE * group
        period, rest = divmod(position, MEMBER_PERIOD_DATA)
        first = start + period * MEMBER_PERIOD_BLOCKS + 2 + rest
        groups.append([stream.block(first + place) for place in range(BLOCKS_PER_CYCLE)])
    return groups


# lock machine of one instance

HUNT, VERIFY, LOCK = "hunt", "verify", "lock"


class InstanceLock:
    def __init__(self):
        self.state = HUNT
        self.frame_origin = None
        self.bad_count = 0
        self.mf_lock = False
        self.mf_frame = 0
        self.mf_miss = 0
        self.last_omf = None
        self.c = 0
        self.cr = 0
        self.ca = 0
        self.oh = [0] * OH_PER_FRAME
        self.events = []

    def expected_number(self, index):
        """OH block number (1 to 8) expected at an instance block index, or 0."""
        if self.state == HUNT:
            return 0
        offset = (index - self.frame_origin) % FRAME_INSTANCE_BLOCKS
        if offset % OH_PERIOD_BLOCKS:
            return 0
        return offset // OH_PERIOD_BLOCKS + 1

    def observe(self, index, block, cycle):
        """One instance block at an expected OH position, or any block in Hunt."""
        if self.state == HUNT:
            if is_frame_start(block):
                self.frame_origin = index
                self.state = VERIFY
                self.verify_start = index
                self.take_block1(block, cycle, entering=False)
            return
        number = self.expected_number(index)
        if number == 0:
            return
        good = is_frame_start(block) if number == 1 else is_data(block)
        if self.state == VERIFY:
            if not good:
                self.state = HUNT
                self.events.append((cycle, "hunt"))
                return
            if number == 1:
                entering = index - self.verify_start >= FRAME_INSTANCE_BLOCKS
                if entering:
                    self.state = LOCK
                    self.bad_count = 0
                    self.events.append((cycle, "lock"))
                self.take_block1(block, cycle, entering)
            else:
                self.take_other(number, block, cycle)
            return
        if good:
            if number == 1:
                self.bad_count = 0
                self.take_block1(block, cycle, entering=False)
            else:
                self.take_other(number, block, cycle)
            return
        self.bad_count += 1
        if number == 1:
            self.mf_check(None, cycle)
        if self.bad_count == 2:
            self.state = HUNT
            self.events.append((cycle, "lock_loss"))
            if self.mf_lock:
                self.mf_lock = False
                self.events.append((cycle, "mf_loss"))

    def take_block1(self, block, cycle, entering):
        omf = bits(block, 11, 1)
        c = bits(block, 10, 1)
        if c != self.c:
            self.events.append((cycle, "c", c))
        self.c = c
        self.oh[0] = block
        if self.state == LOCK:
            self.mf_check(omf, cycle)
        self.last_omf = omf

    def mf_check(self, omf, cycle):
        if self.mf_lock:
            self.mf_frame = (self.mf_frame + 1) % FRAMES_PER_MULTIFRAME
            predicted = 1 if self.mf_frame >= FRAMES_PER_MULTIFRAME // 2 else 0
            if omf == predicted:
                self.mf_miss = 0
            else:
                self.mf_miss += 1
                if self.mf_miss == 2:
                    self.mf_lock = False
                    self.events.append((cycle, "mf_loss"))
        elif omf is not None and self.last_omf is not None and omf != self.last_omf:
            self.mf_lock = True
            self.mf_miss = 0
            self.mf_frame = 0 if omf == 0 else FRAMES_PER_MULTIFRAME // 2
            self.events.append((cycle, "mf_lock"))

    def take_other(self, number, block, cycle):
        self.oh[number - 1] = block
        if number != 3:
            return
        if crc_passes(*self.oh[:3]):
            self.cr = bits(self.oh[1], 2, 1)
            self.ca = bits(self.oh[1], 3, 1)
            self.events.append((cycle, "cr", self.cr, self.ca))
        elif self.state == LOCK:
            self.events.append((cycle, "crc_error"))


def run_member(stream, start_position, start_cycle, gaps, end_position, locks):
    """Feed the two lock machines of a member. Data blocks never look like a
    frame start, so only OH positions need to be shown to them. Returns the
    member frame starts as (port cycle, frame)."""
    frame_starts = []
    for position in stream.oh_positions(start_position, end_position):
        inst = position % MEMBER_PERIOD_BLOCKS
        index = (position - start_position) // 2
        block = stream.block(position)
        cycle = cycle_of_position(start_position, start_cycle, gaps, position)
        machine = locks[inst]
        machine.observe(index, block, cycle)
        if inst == 0 and machine.state == LOCK and machine.expected_number(index) == 1 \
                and is_frame_start(block):
            frame_starts.append((cycle, position // MEMBER_FRAME_BLOCKS))
    return frame_starts


# group alignment

def align(frame_starts, lock_cycle, enable_cycle=0):
    """Alignment events from the members' frame starts (port cycles).
    Ages are cycles since each member's last frame start; a member whose
    frame start arrives now has age 0."""
    arrivals = sorted((cycle, member, frame) for member in range(MEMBERS)
                      for cycle, frame in frame_starts[member])
    last = [None] * MEMBERS
    events = []
    aligned = False
    index = 0
    while index < len(arrivals):
        cycle = arrivals[index][0]
        frames = {}
        while index < len(arrivals) and arrivals[index][0] == cycle:
            _, member, frame = arrivals[index]
            last[member] = cycle
            frames[member] = frame
            index += 1
        ages = [AGE_MAX if t is None else min(cycle - t, AGE_MAX) for t in last]
        if cycle < max(lock_cycle, enable_cycle):
            continue
        if all(age <= DESKEW_DEPTH for age in ages):
            if not aligned:
                events.append((cycle, "start", max(frames.values())))
            aligned = True
        elif all(age < HALF_FRAME_CYCLES for age in ages):
            events.append((cycle, "skew_alarm"))
            aligned = False
    return events


# calendar order

def calendar_slot(position):
    """Instance (0 to 7) and slot (0 to 19) of a calendar position: slot s of
    instance 0 comes first, then slot s of instances 1 to 7, then slot s + 1."""
    return position % INSTANCES, (position // INSTANCES) % CAL_SLOTS


def calendar_position(member, inst, period, index):
    """Calendar position, counted from the first data of an OH frame, of the
    data block with this identity."""
    return INSTANCES * (period * DATA_PER_PERIOD + index) + 2 * member + inst


def position_identity(position):
    """(member, inst, period, index) of the data block at a calendar position."""
    instance = position % INSTANCES
    period, index = divmod(position // INSTANCES, DATA_PER_PERIOD)
    return instance >> 1, instance & 1, period, index


def position_block(frame, position):
    member, inst, period, index = position_identity(position)
    return data_block(member, inst, frame, period, index)


def block_position(block):
    """Frame and calendar position of one of our data blocks, or None."""
    fields = decode_data_block(block)
    if fields is None:
        return None
    member, inst, frame, period, index = fields
    return frame, calendar_position(member, inst, period, index)


# schedule tables

def lane_field(entry, lane):
    value = bits(entry, LANE_FIELD_BITS * lane, LANE_FIELD_BITS)
    return bits(value, 20, 1), bits(value, 16, 4), bits(value, 0, 16)


def make_entry(lanes, spare=0):
    entry = spare << 252
    for lane, (valid, source, client) in enumerate(lanes):
        entry |= (valid << 20 | source << 16 | client) << (LANE_FIELD_BITS * lane)
    return entry


def slot_of(entry_number, source):
    """Instance and slot that a source of an entry carries: source i of entry
    e is calendar position 12e + i of the 480-position schedule period."""
    return calendar_slot(LANES * entry_number + source)


def ascending_lanes(lanes):
    """The same lanes with each client's real sources sorted over the lanes
    that the client holds, so that the rate adapter, which takes lane 0
    first, sees every client's blocks in calendar order."""
    lanes = list(lanes)
    places = {}
    for lane, (valid, source, client) in enumerate(lanes):
        if valid and source < SOURCE_ZERO:
            places.setdefault(client, []).append(lane)
    for client, held in places.items():
        sources = sorted(lanes[lane][1] for lane in held)
        for lane, source in zip(held, sources):
            lanes[lane] = (1, source, client)
    return lanes


def keeps_calendar_order(table):
    """Entries whose lanes give some client its real sources out of order
    (or one source twice), as (entry, client)."""
    faults = []
    for number, entry in enumerate(table):
        last = {}
        for lane in range(LANES):
            valid, source, client = lane_field(entry, lane)
            if not valid or source >= SOURCE_ZERO:
                continue
            if client in last and last[client] >= source:
                faults.append((number, client))
            last[client] = source
    return faults


def full_table(seed, client_base, shared=()):
    """Every lane of every entry valid, each entry a permutation of the twelve
    sources on ascending lanes per client. Clients hold groups of slots
    (instance, slot); each tuple of slots in shared is one client of its own."""
    rng = random.Random(seed)
    client_of = {}
    client = 0
    for slots in shared:
        for slot in slots:
            client_of[slot] = client_base + client
        client += 1
    free = [(k, s) for k in range(INSTANCES) for s in range(CAL_SLOTS) if (k, s) not in client_of]
    rng.shuffle(free)
    while free:
        size = min(len(free), rng.choice((1, 2, 4, 5, 10, 20)))
        for slot in free[:size]:
            client_of[slot] = client_base + client
        free = free[size:]
        client += 1
    table = []
    for number in range(CAL_ENTRIES):
        sources = list(range(LANES))
        rng.shuffle(sources)
        lanes = [(1, source, client_of[slot_of(number, source)]) for source in sources]
        table.append(make_entry(ascending_lanes(lanes)))
    return table


def sparse_table(seed, client_base):
    """Invalid lanes, repeated sources and sources 12 to 15 (a block of
    zeros), with at least one valid lane of a real source in each entry. A
    client never gets one source twice, and its sources ascend over its lanes."""
    rng = random.Random(seed)
    table = []
    for number in range(CAL_ENTRIES):
        lanes = []
        for lane in range(LANES):
            source = rng.randrange(16)
            valid = rng.random() < 0.6
            lanes.append((int(valid), source, client_base + rng.randrange(1 << 12)))
        if not any(valid and source < SOURCE_ZERO for valid, source, _ in lanes):
            lane = rng.randrange(LANES)
            lanes[lane] = (1, rng.randrange(SOURCE_ZERO), lanes[lane][2])
        taken = set()
        for lane, (valid, source, client) in enumerate(lanes):
            while valid and source < SOURCE_ZERO and (client, source) in taken:
                client = client_base + rng.randrange(1 << 12)
            taken.add((client, source))
            lanes[lane] = (valid, source, client)
        table.append(make_entry(ascending_lanes(lanes), rng.getrandbits(4)))
    return table


def expected_half(table, frame, half, block_of=position_block):
    """Client lanes of one output half, counted from the first half of an OH
    frame: (valid, client, data). Half h reads entry h mod 40 and carries
    calendar positions 12h to 12h + 11; sources 12 to 15 give a block of zeros."""
    entry = table[half % CAL_ENTRIES]
    lanes = []
    for lane in range(LANES):
        valid, source, client = lane_field(entry, lane)
        data = 0
        if source < SOURCE_ZERO:
            data = block_of(frame, LANES * half + source)
        lanes.append((valid, client, data))
    return lanes


def client_order_faults(halves):
    """Blocks that reach a client out of calendar order, from the block
    identities alone: halves in bus order, lanes of one half in lane order."""
    last = {}
    faults = []
    for number, lanes in enumerate(halves):
        for lane, (valid, client, data) in enumerate(lanes):
            place = block_position(data) if valid else None
            if place is None:
                continue
            if client in last and last[client] >= place:
                faults.append((number, lane, client))
            last[client] = place
    return faults


def pair_groups(stream, frame, pair):
    """The even and odd group of a pair of one member, as its reader delivers them."""
    return member_groups(stream, frame, 2 * pair, 2)


# calendar controller, at the level of frames and fields

class CalendarController:
    def __init__(self):
        self.armed = False
        self.target = 0
        self.mux_ca = 0
        self.cal_next = 0
        self.cal_active = 0
        self.reference_c = None
        self.unexpected = 0

    def start(self, c):
        self.cal_next = c
        self.reference_c = c

    def arm(self, value):
        self.armed = bool(value)
        if self.armed:
            self.target = 1 - self.cal_active

    def cr_received(self, cr):
        if self.armed and cr == self.target:
            self.mux_ca = self.target

    def c_received(self, c):
        if self.reference_c is not None and c != self.reference_c:
            if self.armed and self.mux_ca == self.target and c == self.target:
                self.cal_next = self.target
                self.armed = False
            else:
                self.unexpected += 1
        self.reference_c = c

    def frame_advance(self):
        self.cal_active = self.cal_next


# end-to-end check of the model on its own streams

def scenario(skews, start_frame=15, lead_blocks=30, frames=3, plan_of_frame=None):
    """Lock and align four members whose streams start at the same position
    and are delayed by the given cycles."""
    plan_of_frame = plan_of_frame or (lambda frame: FramePlan())
    start_position = start_frame * MEMBER_FRAME_BLOCKS - lead_blocks
    end_position = (start_frame + frames) * MEMBER_FRAME_BLOCKS + 3
    starts = []
    lock_cycle = 0
    locks_all = []
    for member in range(MEMBERS):
        locks = [InstanceLock(), InstanceLock()]
        stream = MemberStream(member, plan_of_frame)
        starts.append(run_member(stream, start_position, skews[member], [], end_position, locks))
        locks_all.extend(locks)
        for machine in locks:
            lock_events = [cycle for cycle, kind, *_ in machine.events if kind == "lock"]
            if not lock_events:
                raise ModelError("an instance never locked")
            lock_cycle = max(lock_cycle, lock_events[0])
    return starts, lock_cycle, locks_all


def self_check():
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    # LFSR against the published CRC-16/CCITT-FALSE check value
    message = b"123456789"
    sequence = [(byte >> (7 - i)) & 1 for byte in message for i in range(8)]
    expect(crc16_bits(sequence) == 0x29B1, "CRC-16 check value")

    # OH fields and single-bit sensitivity of the CRC
    blocks = oh_frame_blocks(0, 1, 0, 1, 0, 2)
    expect(is_frame_start(blocks[0]), "OH block 1 pattern")
    expect(bits(blocks[0], 10, 1) == 1 and bits(blocks[1], 2, 1) == 1, "C and CR fields")
    expect(crc_passes(*blocks[:3]), "CRC of a clean frame")
    expect(not crc_passes(blocks[0] ^ 1 << 10, *blocks[1:3]), "CRC sees a flipped C")
    expect(all(is_data(block) for block in blocks[1:]), "OH blocks 2 to 8 are data blocks")

    # data identity round trip
    block = data_block(3, 1, 17, 7, DATA_PER_PERIOD - 1)
    expect(decode_data_block(block) == (3, 1, 17, 7, DATA_PER_PERIOD - 1), "data identity")
    expect(decode_data_block(block ^ 1 << 40) is None, "data check field")

    # OH removal across the first OH period boundary of a frame
    stream = MemberStream(2, lambda frame: FramePlan())
    kept = remove_oh(stream, 16, MEMBER_PERIOD_DATA + 30)
    expect(kept == [frame_data_block(2, 16, q) for q in range(len(kept))], "OH removal")
    groups = member_groups(stream, 16, GROUPS_PER_PERIOD - 2, 4)
    expect(sum(groups, []) == kept[3 * (GROUPS_PER_PERIOD - 2):3 * (GROUPS_PER_PERIOD + 2)],
           "groups across an OH pair")

    # group sizes
    expect(MEMBER_FRAME_BLOCKS - 2 * OH_PER_FRAME == 3 * GROUPS_PER_FRAME, "groups per frame")
    expect(GROUPS_PER_PERIOD % CAL_ENTRIES == 0, "schedule phase across OH removal")

    # every source block of an entry maps onto one slot of each instance per round
    seen = {}
    for number in range(CAL_ENTRIES):
        for source in range(LANES):
            slot = slot_of(number, source)
            seen[slot] = seen.get(slot, 0) + 1
    expect(len(seen) == 160 and set(seen.values()) == {3}, "160 slots, three rounds per period")

    # lock one OH frame after the first frame start, and the multiframe edge
    starts, lock_cycle, locks = scenario([0, 100, 300, 504])
    first = 15 * MEMBER_FRAME_BLOCKS
    offset = (first - (15 * MEMBER_FRAME_BLOCKS - 30)) // BLOCKS_PER_CYCLE
    expect(lock_cycle == 504 + offset + MEMBER_FRAME_BLOCKS // 3 + 0, "lock after one OH frame")
    expect(all(any(kind == "mf_lock" for _, kind, *_ in m.events) for m in locks),
           "multiframe lock at the OMF edge")
    events = align(starts, lock_cycle)
    expect(events and events[0][1] == "start" and events[0][2] == 16, "alignment at a skew of 504")

    starts, lock_cycle, _ = scenario([0, 100, 300, 505])
    events = align(starts, lock_cycle)
    expect(events and all(kind == "skew_alarm" for _, kind, *_ in events), "skew alarm at 505")

    # CRC error and unexpected C in Lock
    def flipped(frame):
        plan = FramePlan()
        if frame == 17:
            plan.c_flip.add(0)
        return plan

    _, _, locks = scenario([0, 0, 0, 0], plan_of_frame=flipped)
    kinds = [kind for _, kind, *_ in locks[0].events]
    expect(kinds.count("crc_error") == 1 and kinds.count("c") == 2, "C flip gives one CRC error")

    # only OH block 1 clears the count of bad OH blocks
    def spread_errors(frame):
        plan = FramePlan()
        if frame == 17:
            plan.bad_oh = {(6, 3), (6, 7), (7, 3)}
        return plan

    _, _, locks = scenario([0, 0, 0, 0], plan_of_frame=spread_errors)
    expect([kind for _, kind, *_ in locks[6].events].count("lock_loss") == 1, "second bad OH block in a frame")
    expect([kind for _, kind, *_ in locks[7].events].count("lock_loss") == 0, "single bad OH block")

    # calendar order: the 24 blocks of a pair over the four members
    streams = [MemberStream(member, lambda frame: FramePlan()) for member in range(MEMBERS)]
    last_pair = GROUPS_PER_FRAME // 2 - 1
    for pair in (0, 1, 6, 7, 19, 20, GROUPS_PER_PERIOD // 2 - 1, GROUPS_PER_PERIOD // 2, last_pair):
        base = 24 * pair
        slot = 3 * pair % CAL_SLOTS
        positions = []
        crossing = []
        for member, stream in enumerate(streams):
            even, odd = pair_groups(stream, 16, pair)
            found = [block_position(block) for block in even + odd]
            positions += [position for _, position in found]
            slots = [calendar_slot(position) for _, position in found]
            expect(slots[:3] == [(2 * member, slot), (2 * member + 1, slot), (2 * member, (slot + 1) % 20)],
                   f"even group of member {member} in pair {pair}")
            for place, (_, position) in enumerate(found):
                first_half = position < base + LANES
                if first_half == (place >= BLOCKS_PER_CYCLE):
                    crossing.append((member, place))
        expect(sorted(positions) == list(range(base, base + 24)), f"pair {pair} holds positions 24j to 24j + 23")
        expect(sorted(crossing) == [(0, 3), (1, 3), (2, 2), (3, 2)],
               f"halves of pair {pair} need B(s+1) of members 0 and 1 and A(s+1) of members 2 and 3")
    expect(GROUPS_PER_PERIOD % 2 == 0 and (INSTANCES * DATA_PER_PERIOD) % SCHEDULE_POSITIONS == 0,
           "pairs and schedule periods fit an OH period")

    # client bus: full tables carry every data block once per schedule period
    shared = (((1, 1), (2, 1)),)
    table = full_table(1, 0x100, shared)
    delivered = set()
    halves = [expected_half(table, 16, half) for half in range(CAL_ENTRIES)]
    for lanes in halves:
        delivered.update(data for _, _, data in lanes)
    expect(len(delivered) == 480, "a full table delivers all 480 blocks")
    expect(client_order_faults(halves) == [], "full table keeps every client in calendar order")
    sparse = sparse_table(4, 0x400)
    expect(keeps_calendar_order(table) == [] and keeps_calendar_order(sparse) == [], "ascending lanes per client")
    expect(client_order_faults([expected_half(sparse, 16, half) for half in range(2 * CAL_ENTRIES)]) == [],
           "sparse table keeps every client in calendar order")

    # the shared client takes B slot 1 of member 0 ahead of A slot 1 of member 1
    held = [(lane, data) for lane, (_, client, data) in enumerate(halves[0]) if client == 0x100]
    identities = [decode_data_block(data) for _, data in held]
    expect([(member, inst, index) for member, inst, _, _, index in identities] == [(0, 1, 1), (1, 0, 1)],
           "shared client order within the first half")

    # both order checks see a client whose two lanes are swapped
    swapped = list(table)
    lanes = [lane_field(swapped[0], lane) for lane in range(LANES)]
    if len(held) == 2:
        first, second = held[0][0], held[1][0]
        lanes[first], lanes[second] = lanes[second], lanes[first]
    swapped[0] = make_entry(lanes)
    expect(keeps_calendar_order(swapped) == [(0, 0x100)], "table order check on swapped lanes")
    expect(client_order_faults([expected_half(swapped, 16, half) for half in range(2)]) != [],
           "bus order check on swapped lanes")

    # calendar switch sequence
    controller = CalendarController()
    controller.start(0)
    controller.frame_advance()
    controller.c_received(1)
    expect(controller.unexpected == 1 and controller.cal_next == 0, "unexpected C change")
    controller.c_received(0)
    controller.arm(1)
    controller.cr_received(1)
    controller.c_received(1)
    expect(controller.cal_next == 1 and not controller.armed and controller.unexpected == 2,
           "armed and acknowledged switch")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if not arguments.check:
        parser.print_help()
        return 0
    failures = self_check()
    for text in failures:
        print(f"model check failed: {text}")
    print("model checks passed" if not failures else f"{len(failures)} model checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
