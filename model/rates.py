#!/usr/bin/env python3
"""Rate model of the deskew and repack buffers and of the client throughput."""

import argparse
import itertools
import multiprocessing
import re
import sys
from fractions import Fraction
from pathlib import Path

# figures stated in the specification
SPEC_DESKEW_DEPTH = 504
SPEC_DEPTH_RANGE = (384, 1024)
SPEC_THROUGHPUT = 12.4994
SPEC_GOAL = 12.499
SPEC_STALL_PER_FRAME = 5.3
SPEC_HALF_FRAME = 54562
SPEC_REPACK_GROUPS = 7
SPEC_QUEUE_PEAK = 21
SPEC_STOPPED_PEAK = 20
SPEC_SLOTS_LOST = 4
SPEC_FILL_PEAK = 253
SPEC_LOW_WATER = 9

# figures stated for the deep derivative, whose buffer has 512 words
DEEP_BUFFER_WORDS = 512
DEEP_DESKEW_DEPTH = 1016
DEEP_PLANNED_DEPTH = 1024
DEEP_FILL_PEAK = 509

# stream and buffer sizes
BLOCKS_PER_CYCLE = 3
WORD_BLOCKS = 6
BUFFER_WORDS = 256
LANES = 12
OH_PERIOD_BLOCKS = 20461
OH_PER_FRAME = 8
CAL_ENTRIES = 40
MEMBER_PERIOD_BLOCKS = 2 * OH_PERIOD_BLOCKS
MEMBER_FRAME_BLOCKS = OH_PER_FRAME * MEMBER_PERIOD_BLOCKS

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "fxdm_pkg.sv"
DEEP_PACKAGE = ROOT / "build" / "deep" / "rtl" / "fxdm_deep_pkg.sv"


def deskew_depth(buffer_words, rd_lag):
    """Largest skew that the earliest member's buffer holds when the group
    starts: skew plus the latest member's lag, one word of phase between the
    frame start and its word boundary, and one word being read into the
    repack buffer, all within the buffer's cycles of input."""
    cycles_per_word = WORD_BLOCKS // BLOCKS_PER_CYCLE
    buffer_cycles = buffer_words * cycles_per_word
    return buffer_cycles - rd_lag - cycles_per_word - cycles_per_word


def fill_at_start(skew, rd_lag):
    """Words held by the earliest member when the group starts, rounded up."""
    cycles = skew + rd_lag + 2 * (WORD_BLOCKS // BLOCKS_PER_CYCLE)
    return -(-cycles // (WORD_BLOCKS // BLOCKS_PER_CYCLE))


def frame_figures():
    member_frame = OH_PER_FRAME * 2 * OH_PERIOD_BLOCKS
    data_blocks = member_frame - 2 * OH_PER_FRAME
    groups = data_blocks // BLOCKS_PER_CYCLE
    cycles = Fraction(member_frame, BLOCKS_PER_CYCLE)
    return member_frame, groups, cycles


def repack_groups():
    """Repack queue in groups of three: a word arriving on top of two
    leftover blocks, two groups held back for the frame boundary, and one
    more word for a member far behind its writer."""
    blocks = WORD_BLOCKS + (BLOCKS_PER_CYCLE - 1) + 2 * BLOCKS_PER_CYCLE + WORD_BLOCKS
    return -(-blocks // BLOCKS_PER_CYCLE)


def repack_capacity(rd_lag, periods=1, largest=30):
    """Smallest repack buffer, in blocks, at which the latest member's reader
    keeps pace with its input over whole OH periods. One word (six blocks
    with OH tags) is read per read slot on odd cycles and enters the buffer
    two cycles later; rd_ready must cover an advance that may already be on
    its way, so it needs six blocks in hand."""
    period_blocks = 2 * OH_PERIOD_BLOCKS
    total_blocks = periods * period_blocks
    cycles = total_blocks // BLOCKS_PER_CYCLE
    words = total_blocks // WORD_BLOCKS
    is_oh = [((i % period_blocks) < 2) for i in range(total_blocks)]
    lag_words = rd_lag // (WORD_BLOCKS // BLOCKS_PER_CYCLE)
    for capacity in range(WORD_BLOCKS, largest + 1):
        written = [None] * words
        next_write = 0
        next_read = 0
        arriving = []
        held = 0
        pending_advance = False
        ready = False
        delivered = 0
        for cycle in range(cycles + 64):
            complete = min(((cycle + 1) * BLOCKS_PER_CYCLE) // WORD_BLOCKS, words)
            if cycle % 2 == 0 and next_write < complete:
                written[next_write] = cycle
                next_write += 1
            if pending_advance:
                held -= BLOCKS_PER_CYCLE
                delivered += 1
            landed = [count for due, count in arriving if due == cycle]
            arriving = [(due, count) for due, count in arriving if due != cycle]
            held += sum(landed)
            in_flight = sum(count for _, count in arriving)
            readable = (next_read + lag_words < next_write
                        and written[next_read + lag_words] < cycle)
            if cycle % 2 == 1 and readable and held + in_flight + WORD_BLOCKS <= capacity:
                first = next_read * WORD_BLOCKS
                data = sum(1 for i in range(first, first + WORD_BLOCKS) if not is_oh[i])
                arriving.append((cycle + 2, data))
                next_read += 1
            pending_advance = ready
            committed = BLOCKS_PER_CYCLE if pending_advance else 0
            ready = held - committed >= BLOCKS_PER_CYCLE
        readable_blocks = (words - lag_words) * WORD_BLOCKS
        readable_data = readable_blocks - sum(is_oh[:readable_blocks])
        if delivered >= readable_data // BLOCKS_PER_CYCLE - 1:
            return capacity
    return None


# Repack queue, cycle by cycle. A member runs from the classifier's output
# through the packer, the pointers and the reader's counts (no data), with
# every instance in Lock from the first frame start, and the top's group
# advance is the AND of the readers' rd_ready, registered.

TAG_WORDS = 8
LAG_WORDS = 3
COUNT_MASK = 31
UNKNOWN = (False, 0, False, 0)
NOTHING = (True, 0, False, 0)
FRAME_RANKS = (0, 2, 4)
FAR_SKEW = 16
READY_BLOCKS = 3 * BLOCKS_PER_CYCLE


def is_oh(position):
    return position >= 0 and position % MEMBER_PERIOD_BLOCKS < 2


def is_frame_start(position):
    return position >= 0 and position % MEMBER_FRAME_BLOCKS == 0


def trimmed(stored, trim):
    """Counts of the first word read after a record: only the frame's first
    data block and those behind it are kept."""
    _, count, frame, rank = stored
    if trim:
        count = (count - rank) & 7 if frame else 0
        rank = 0
    return (True, count, frame, rank)


class QueueMember:
    """One member's packer, pointers and reader counts. Positions count
    blocks from a frame start, words from the first valid cycle, and a
    word's counts are (known, kept blocks, frame flag, frame rank)."""

    def __init__(self, first_block, first_cycle, slots, buffer_words=BUFFER_WORDS):
        self.first_block = first_block
        self.first_cycle = first_cycle
        self.slots = slots
        self.buffer_words = buffer_words
        self.metas = {}

        # packer
        self.second_half = False
        self.pending = False
        self.word_count = 0
        self.record_number = 0
        self.record_new = False
        self.frame_start = False

        # pointers
        self.start_request = False
        self.start_seen = False
        self.reading = False
        self.delivering = False
        self.reload_wait = False
        self.record_valid = False
        self.unread = 0
        self.write_number = 0
        self.read_trim = False
        self.read_address = 0

        # reader
        self.copy = [None] * TAG_WORDS
        self.next_stored = UNKNOWN
        self.next_known = False
        self.next_trim = False
        self.present_valid = False
        self.output_valid = False
        self.present_meta = UNKNOWN
        self.output_meta = UNKNOWN
        self.present_trim = False
        self.output_trim = False
        self.present_address = 0
        self.output_address = 0
        self.landed_valid = False
        self.landed_plan = UNKNOWN
        self.landed_fits = False
        self.count = 0
        self.rd_ready = False
        self.offer = False
        self.offered = False

        # figures
        self.slots_lost = 0
        self.fill_peak = 0

    def word_meta(self, number):
        meta = self.metas.get(number)
        if meta is not None:
            return meta
        first = self.first_block + WORD_BLOCKS * number
        frame_open = number > 0 and (is_frame_start(first - 1)
                                     or (is_frame_start(first - 2) and is_oh(first - 1)))
        kept = 0
        frame = False
        rank = 0
        for position in range(first, first + WORD_BLOCKS):
            dropped = is_oh(position)
            if frame_open and not dropped and not frame:
                frame = True
                rank = kept
            kept += 0 if dropped else 1
            frame_open = is_frame_start(position) or (frame_open and dropped)
        meta = (True, kept, frame, rank)
        self.metas[number] = meta
        return meta

    def position(self, cycle):
        return self.first_block + BLOCKS_PER_CYCLE * (cycle - self.first_cycle)

    def state(self, cycle):
        """Everything but the absolute word numbers."""
        return (cycle % 2, self.second_half, self.pending, self.word_count - self.write_number,
                self.record_new, self.frame_start, self.start_request, self.start_seen, self.reading,
                self.delivering, self.reload_wait, self.record_valid, self.unread,
                self.write_number - self.read_address, self.read_trim, self.next_stored, self.next_known,
                self.next_trim, self.present_valid, self.output_valid, self.present_meta, self.output_meta,
                self.present_trim, self.output_trim, self.write_number - self.present_address,
                self.write_number - self.output_address, self.landed_valid, self.landed_plan,
                self.landed_fits, self.count, self.rd_ready, self.offer, self.offered,
                len(set(self.copy)))

    def skip(self, cycles):
        words = cycles // 2
        self.word_count += words
        self.write_number += words
        self.read_address += words
        self.present_address += words
        self.output_address += words

    def quiet_until(self, cycle, margin):
        """Last cycle before an OH block enters or is read, less a margin."""
        low = self.first_block + WORD_BLOCKS * min(self.read_address, self.write_number) - 2 * WORD_BLOCKS
        next_oh = max(0, -(-low // MEMBER_PERIOD_BLOCKS) * MEMBER_PERIOD_BLOCKS)
        if is_oh(low) or is_oh(low + 1):
            return cycle
        return cycle + (next_oh - self.position(cycle)) // BLOCKS_PER_CYCLE - margin

    def step(self, cycle, rd_advance, rd_start):
        write_slot = cycle % 2 == 0

        # classifier output and packer
        cls_valid = cycle >= self.first_cycle
        frame_found = cls_valid and any(is_frame_start(self.position(cycle) + lane)
                                        for lane in range(BLOCKS_PER_CYCLE))
        complete = cls_valid and self.second_half
        word_present = write_slot and (self.pending or complete)

        # pointers
        full = self.delivering and self.unread == self.buffer_words
        commit = word_present and not full
        start = self.start_request and not self.start_seen
        start_valid = self.reading and not self.reload_wait
        deliver_next = self.start_request and (self.delivering or (start and start_valid))
        stop = self.delivering and not deliver_next
        record_valid_next = self.record_valid or self.record_new
        reload_request = (self.record_new and not deliver_next) or stop
        reload = (reload_request or self.reload_wait) and not write_slot
        # Word numbers have one bit more than the addresses, so -1 stays apart.
        distance = (self.write_number - self.record_number) % (2 * self.buffer_words)
        reload_unread = 0 if distance == 2 * self.buffer_words - 1 else distance
        lag_met = self.unread >= LAG_WORDS - 1 if commit else self.unread >= LAG_WORDS
        words_kept = self.unread < self.buffer_words if commit else self.unread <= self.buffer_words
        slot_open = (write_slot and self.reading and not reload_request and not self.reload_wait
                     and lag_met and words_kept)

        # reader plan
        append = self.landed_valid and self.landed_fits
        advance = rd_advance and self.offered
        if self.output_valid:
            incoming_appended = self.output_meta
        elif self.present_valid:
            incoming_appended = self.present_meta
        else:
            incoming_appended = NOTHING
        if append:
            incoming = incoming_appended
            base = self.count + self.landed_plan[1]
            lands = self.output_valid
        else:
            incoming = self.landed_plan if (not self.output_valid and self.landed_valid) else incoming_appended
            base = self.count
            lands = self.output_valid or self.landed_valid
        known = (base + (incoming[1] if incoming[0] else 0)) & COUNT_MASK
        room = (base + (incoming[1] if incoming[0] else WORD_BLOCKS)) & COUNT_MASK
        gone = BLOCKS_PER_CYCLE if advance else 0
        count_next = (base - gone) & COUNT_MASK
        ready = known >= gone + 2 * BLOCKS_PER_CYCLE if self.offer else known >= gone + BLOCKS_PER_CYCLE
        fits = room <= self.slots + gone
        request = not lands or fits

        read_issue = slot_open and request
        if slot_open and not request and self.delivering:
            self.slots_lost += 1
        if reload:
            unread_next = reload_unread
            reading_next = record_valid_next and reload_unread <= self.buffer_words
        else:
            unread_next = self.unread + (1 if commit else 0) - (1 if read_issue else 0)
            reading_next = self.reading and words_kept
        flush = reload or not reading_next

        # reader registers
        next_meta = (self.next_known,) + trimmed(self.next_stored, self.next_trim)[1:]
        entry = self.copy[self.read_address % TAG_WORDS]
        self.next_stored = entry if entry is not None else UNKNOWN
        self.next_known = self.unread <= TAG_WORDS and not read_issue and not flush
        self.next_trim = self.read_trim
        if self.output_valid:
            self.landed_plan = trimmed(self.word_meta(self.output_address), self.output_trim)
        landed_next = self.output_valid or (self.landed_valid and not append)
        self.output_meta = self.present_meta
        self.output_trim = self.present_trim
        self.output_address = self.present_address
        self.present_meta = next_meta
        self.present_trim = self.read_trim
        self.present_address = self.read_address
        if flush:
            self.output_valid = False
            self.present_valid = False
            self.count = 0
            self.landed_valid = False
            self.landed_fits = False
        else:
            self.output_valid = self.present_valid
            self.present_valid = read_issue
            self.count = count_next
            self.landed_valid = landed_next
            self.landed_fits = fits
        if deliver_next:
            self.offered = self.offer
            self.rd_ready = ready
            self.offer = ready
        else:
            self.rd_ready = False
            self.offer = False
            self.offered = False
        if commit:
            self.copy[self.write_number % TAG_WORDS] = self.word_meta(self.write_number)

        # pointer registers
        self.start_seen = self.start_request
        self.start_request = rd_start
        self.reading = reading_next
        self.delivering = deliver_next
        self.reload_wait = (reload_request or self.reload_wait) and write_slot
        self.record_valid = record_valid_next
        self.unread = unread_next
        if deliver_next:
            self.fill_peak = max(self.fill_peak, unread_next)
        if word_present:
            self.write_number += 1
        if reload:
            self.read_trim = True
            self.read_address = self.record_number
        elif read_issue:
            self.read_trim = False
            self.read_address += 1

        # packer registers
        if frame_found:
            self.record_number = self.word_count
        self.record_new = frame_found
        self.frame_start = frame_found
        self.pending = complete and not write_slot
        if complete:
            self.word_count += 1
        if cls_valid:
            self.second_half = not self.second_half


def repack_case(skew, rank, latest_rank, phase, others=(), slots=SPEC_REPACK_GROUPS * BLOCKS_PER_CYCLE,
                periods=3, lead_words=5, depth=SPEC_DESKEW_DEPTH, buffer_words=BUFFER_WORDS):
    """A member that leads the latest member by skew cycles, and other
    members given as (rank, lead). A rank is the place of a member's frame
    start in its word (block 0, 2 or 4), and phase moves every member by a
    cycle against the write slots. The group starts at the latest frame
    start and runs for the given OH periods."""
    members = []
    # Every member's stream must begin before its frame start, so a larger
    # buffer moves the start later, by a whole number of write slots.
    latest_start = 600 + 2 * (buffer_words - BUFFER_WORDS) + phase
    for member_rank, lead in ((rank, skew), (latest_rank, 0)) + tuple(others):
        lead_blocks = WORD_BLOCKS * lead_words + member_rank
        first_cycle = latest_start - lead - lead_blocks // BLOCKS_PER_CYCLE
        members.append(QueueMember(-lead_blocks, first_cycle, slots, buffer_words))
    studied = members[0]

    # top: frame start capture, ages, rd_start and the group advance
    captured = [False] * len(members)
    ages = [0xFFFF] * len(members)
    rd_start = False
    grp_advance = False

    start_cycle = None
    end_cycle = None
    first_advance = None
    stopped_peak = 0
    peak = 0
    peak_cycle = None
    lost_before = 0
    withheld = 0
    pauses = 0
    low = COUNT_MASK
    history = {}
    cycle = 0
    while end_cycle is None or cycle < end_cycle:
        ready_all = all(member.rd_ready for member in members)
        frame_starts = [member.frame_start for member in members]
        for member in members:
            member.step(cycle, grp_advance, rd_start)

        aligned = any(captured) and all(flag or age <= depth for flag, age in zip(captured, ages))
        grp_advance_next = rd_start and ready_all
        if aligned and not rd_start:
            rd_start = True
            start_cycle = cycle
            end_cycle = cycle + periods * (MEMBER_PERIOD_BLOCKS // BLOCKS_PER_CYCLE + 1) + 200
        ages = [1 if flag else min(age + 1, 0xFFFF) for flag, age in zip(captured, ages)]
        captured = frame_starts
        grp_advance = grp_advance_next

        # figures of the studied member
        if grp_advance and first_advance is None:
            first_advance = cycle - start_cycle
            lost_before = studied.slots_lost
        if studied.delivering:
            if studied.count > peak:
                peak = studied.count
                peak_cycle = cycle - start_cycle
            if first_advance is not None and not studied.rd_ready:
                withheld += 1
            if first_advance is not None and not grp_advance:
                pauses += 1
            if first_advance is not None and cycle > start_cycle + first_advance + 24:
                low = min(low, studied.count + (studied.landed_plan[1] if studied.landed_valid else 0))
        else:
            stopped_peak = max(stopped_peak, studied.count)
        cycle += 1

        # Between OH pairs the state repeats every two cycles, so such a
        # stretch is skipped, by whole tag copies to keep its indices.
        if start_cycle is not None and cycle > start_cycle + 100:
            state = (grp_advance, tuple(member.state(cycle) for member in members))
            if history.get(cycle % 2) == state:
                quiet = min(member.quiet_until(cycle, 40) for member in members)
                jump = (quiet - cycle) // (2 * TAG_WORDS) * (2 * TAG_WORDS)
                if jump > 0:
                    for member in members:
                        member.skip(jump)
                    cycle += jump
                    history.clear()
                    continue
            history[cycle % 2] = state

    return {"peak": peak, "peak_cycle": peak_cycle, "stopped_peak": stopped_peak,
            "first_advance": first_advance, "slots_lost": studied.slots_lost,
            "lost_running": studied.slots_lost - lost_before, "withheld": withheld, "pauses": pauses, "low": low,
            "fill_peak": studied.fill_peak, "overflow": studied.fill_peak >= buffer_words}


def repack_sweep_case(arguments):
    case, others, slots, periods, depth, buffer_words = arguments
    return case, repack_case(*case, others=others, slots=slots, periods=periods, depth=depth,
                             buffer_words=buffer_words)


def repack_sweep(slots, depth=SPEC_DESKEW_DEPTH, periods=3, jobs=4, buffer_words=BUFFER_WORDS):
    """Every skew from 0 to the deskew depth, every pair of frame ranks and
    both write phases."""
    cases = [(case, (), slots, periods, depth, buffer_words) for case in
             itertools.product(range(depth + 1), FRAME_RANKS, FRAME_RANKS, (0, 1))]
    with multiprocessing.Pool(jobs) as pool:
        return pool.map(repack_sweep_case, cases, chunksize=64)


def repack_sweep_pairs(slots, depth=SPEC_DESKEW_DEPTH, periods=3, jobs=4, buffer_words=BUFFER_WORDS):
    """A far member against two late members, 0 to 2 cycles apart."""
    cases = [((skew, rank, latest_rank, phase), ((second_rank, second_lead),), slots, periods, depth,
              buffer_words)
             for skew, rank, latest_rank, second_rank, second_lead, phase in
             itertools.product((FAR_SKEW, 300, depth - 1, depth), FRAME_RANKS, FRAME_RANKS, FRAME_RANKS,
                               (0, 1, 2), (0, 1))]
    with multiprocessing.Pool(jobs) as pool:
        return pool.map(repack_sweep_case, cases, chunksize=8)


def package_constants(package=PACKAGE):
    if not package.exists():
        return {}
    text = package.read_text()
    return {name: int(value) for name, value in
            re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}


def describe(case, result=None):
    skew, rank, latest_rank, phase = case
    text = f"skew {skew}, ranks {rank} and {latest_rank}, phase {phase}"
    if result is not None:
        text += f", {result['peak_cycle']} cycles after the start"
    return text


def report_sweep(arguments):
    depth, buffer_words, fill_stated = ((DEEP_DESKEW_DEPTH, DEEP_BUFFER_WORDS, DEEP_FILL_PEAK) if arguments.deep
                                        else (SPEC_DESKEW_DEPTH, BUFFER_WORDS, SPEC_FILL_PEAK))
    results = repack_sweep(arguments.slots, depth=depth, periods=arguments.periods, jobs=arguments.jobs,
                           buffer_words=buffer_words)
    deepest = max(case[0] for case, _ in results)
    peak = max(result["peak"] for _, result in results)
    at_peak = [(case, result) for case, result in results if result["peak"] == peak]
    stopped = max(result["stopped_peak"] for _, result in results)
    lost = max(result["slots_lost"] for _, result in results)
    lost_running = max(result["lost_running"] for _, result in results)
    starts = sorted({result["first_advance"] for _, result in results})
    withheld = [case for case, result in results if case[0] >= 2 and result["withheld"]]
    fill, fill_case = max((result["fill_peak"], case) for case, result in results if case[0] == deepest)
    low, low_case = min((result["low"], case) for case, result in results if case[0] >= FAR_SKEW)

    print(f"repack sweep          {len(results)} cases: skews 0 to {deepest}, frame ranks 0, 2 and 4 in "
          f"both members, both write phases, {arguments.periods} OH periods, {arguments.slots} slots")
    print(f"queue high-water      {peak} blocks in {len(at_peak)} cases, first at {describe(*at_peak[0])}, "
          f"last at {describe(*at_peak[-1])}")
    print(f"stopped queue         {stopped} blocks at most")
    print(f"first advance         {starts[0]} to {starts[-1]} cycles after rd_start")
    print(f"read slots lost       {lost} at most while delivering, {lost_running} after the first advance")
    print(f"far queue low-water   {low} blocks with the landed word at skews of {FAR_SKEW} or more "
          f"({describe(low_case)}), rd_ready needs {READY_BLOCKS}")
    print(f"rd_ready withheld     in {len(withheld)} cases at skews of 2 or more"
          + (f", first at {describe(withheld[0])}" if withheld else ""))
    print(f"deskew fill at {deepest}    {fill} words at most ({describe(fill_case)})")

    pairs = repack_sweep_pairs(arguments.slots, depth=depth, periods=arguments.periods, jobs=arguments.jobs,
                               buffer_words=buffer_words)
    pair_peak = max(result["peak"] for _, result in pairs)
    pair_lost = max(result["slots_lost"] for _, result in pairs)
    pair_fill = max(result["fill_peak"] for case, result in pairs if case[0] == deepest)
    pair_withheld = sum(1 for _, result in pairs if result["withheld"])
    print(f"two late members      {len(pairs)} cases: queue {pair_peak} blocks, {pair_lost} read slots lost, "
          f"fill {pair_fill} words at {deepest}, rd_ready withheld in {pair_withheld} cases")

    problems = []
    if (pair_peak, pair_lost, pair_fill) != (peak, lost, fill):
        problems.append("two late members change the figures of one")
    if arguments.slots == SPEC_REPACK_GROUPS * BLOCKS_PER_CYCLE:
        for name, value, stated in (("queue high-water", peak, SPEC_QUEUE_PEAK),
                                    ("stopped queue", stopped, SPEC_STOPPED_PEAK),
                                    ("read slots lost", lost, SPEC_SLOTS_LOST),
                                    ("far queue low-water", low, SPEC_LOW_WATER),
                                    ("deskew fill", fill, fill_stated)):
            if value != stated:
                problems.append(f"{name} {value}, specification {stated}")
    if peak > arguments.slots:
        problems.append(f"the queue holds {peak} blocks in {arguments.slots} slots")
    if withheld or pair_withheld:
        problems.append("a member away from the latest withholds rd_ready, so the group pauses for it")
    if fill >= buffer_words:
        problems.append(f"the deskew buffer runs full at a skew of {deepest}")
    for text in problems:
        print(f"disagrees: {text}")
    return 1 if problems else 0


# The bench's errors run at a skew of 504: member 2 is the latest, and each
# member's lead and frame rank are as they fall at the frame that aligns. The
# bench reads high-water marks of 252, 153, 2 and 78 words.
ERRORS_RUN = ((504, 2), (305, 2), (0, 2), (154, 0))
ERRORS_RUN_FILLS = (252, 153, 2, 78)


def errors_run(member, slots=SPEC_REPACK_GROUPS * BLOCKS_PER_CYCLE):
    skew, rank = ERRORS_RUN[member]
    others = tuple((other_rank, other_skew) for index, (other_skew, other_rank) in enumerate(ERRORS_RUN)
                   if index != member and other_skew)
    return repack_case(skew, rank, 2, 0, others=others, slots=slots, periods=8)


def repack_checks(deep=False):
    """The cycle model against what the bench has shown, or for the deep
    derivative against its stated figures at its own depth."""
    failures = []
    if deep:
        worst = repack_case(DEEP_DESKEW_DEPTH, 4, 0, 0, depth=DEEP_DESKEW_DEPTH, buffer_words=DEEP_BUFFER_WORDS)
        if worst["peak"] != SPEC_QUEUE_PEAK:
            failures.append(f"deep worst case: the queue peaks at {worst['peak']} blocks")
        if worst["fill_peak"] != DEEP_FILL_PEAK or worst["overflow"]:
            failures.append(f"deep worst case: the buffer fills to {worst['fill_peak']} words, "
                            f"specification {DEEP_FILL_PEAK}")
        return failures
    for member, fill in enumerate(ERRORS_RUN_FILLS):
        result = errors_run(member)
        if result["fill_peak"] != fill or result["overflow"]:
            failures.append(f"errors run: member {member} fills to {result['fill_peak']} words, "
                            f"the bench reads {fill}")
    if not errors_run(0, slots=5 * BLOCKS_PER_CYCLE)["overflow"]:
        failures.append("errors run with five groups: no overflow, the bench overflowed")
    worst = repack_case(SPEC_DESKEW_DEPTH, 4, 0, 0)
    if worst["peak"] != SPEC_QUEUE_PEAK:
        failures.append(f"worst case: the queue peaks at {worst['peak']} blocks")
    return failures

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--deep", action="store_true",
                        help="the deep derivative: 512 words, its depth and its package from build/deep/rtl")
    parser.add_argument("--buffer-words", type=int, default=None)
    parser.add_argument("--rd-lag", type=int, default=4)
    parser.add_argument("--period-ns", type=float, default=0.96)
    parser.add_argument("--repack-sweep", action="store_true",
                        help="sweep the repack queue over every skew, frame rank and write phase")
    parser.add_argument("--case", type=int, nargs=4, metavar=("SKEW", "RANK", "LATEST_RANK", "PHASE"),
                        help="one case of the sweep")
    parser.add_argument("--check", action="store_true", help="run the cycle model's own checks")
    parser.add_argument("--slots", type=int, default=SPEC_REPACK_GROUPS * BLOCKS_PER_CYCLE)
    parser.add_argument("--periods", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.buffer_words is None:
        arguments.buffer_words = DEEP_BUFFER_WORDS if arguments.deep else BUFFER_WORDS
    if arguments.case:
        depth = DEEP_DESKEW_DEPTH if arguments.deep else SPEC_DESKEW_DEPTH
        result = repack_case(*arguments.case, slots=arguments.slots, periods=arguments.periods, depth=depth,
                             buffer_words=arguments.buffer_words)
        print(" ".join(f"{name} {value}" for name, value in result.items()))
        return 0
    if arguments.repack_sweep:
        return report_sweep(arguments)
    if arguments.check:
        failures = repack_checks(arguments.deep)
        for text in failures:
            print(f"model check failed: {text}")
        print("model checks passed" if not failures else f"{len(failures)} model checks failed")
        return 1 if failures else 0
    problems = []

    # deskew buffer
    stated, planned = (DEEP_DESKEW_DEPTH, DEEP_PLANNED_DEPTH) if arguments.deep else (SPEC_DESKEW_DEPTH, 512)
    depth = deskew_depth(arguments.buffer_words, arguments.rd_lag)
    print(f"deskew depth          {depth} cycles ({depth * arguments.period_ns:.1f} ns)")
    if depth != stated:
        problems.append(f"deskew depth {depth}, specification {stated}")
    if not SPEC_DEPTH_RANGE[0] <= depth <= SPEC_DEPTH_RANGE[1]:
        problems.append(f"deskew depth {depth} outside {SPEC_DEPTH_RANGE}")
    for skew in (depth, depth + 1, planned):
        words = fill_at_start(skew, arguments.rd_lag)
        verdict = "fits" if words <= arguments.buffer_words else "overflows"
        print(f"fill at skew {skew:4d}     {words} words, {verdict}")
    if fill_at_start(depth, arguments.rd_lag) > arguments.buffer_words:
        problems.append("the deskew depth overflows the buffer")
    if fill_at_start(depth + 1, arguments.rd_lag) <= arguments.buffer_words:
        problems.append("one cycle more than the deskew depth still fits")

    # frame, stall and throughput
    member_frame, groups, cycles = frame_figures()
    half = int(cycles / 2)
    stall = float(cycles - groups)
    clock_ghz = 1.0 / arguments.period_ns
    throughput = LANES * clock_ghz * groups / float(cycles)
    print(f"OH frame              {member_frame} blocks, {groups} groups, {float(cycles):.2f} cycles")
    print(f"half OH frame         {half} cycles")
    print(f"reader stall          {stall:.2f} cycles per OH frame")
    print(f"client throughput     {throughput:.4f} G blocks/s")
    if groups % CAL_ENTRIES or (groups // OH_PER_FRAME) % CAL_ENTRIES:
        problems.append("the schedule loses its phase across OH removal")
    if half != SPEC_HALF_FRAME:
        problems.append(f"half frame {half}, specification {SPEC_HALF_FRAME}")
    if round(stall, 1) != SPEC_STALL_PER_FRAME:
        problems.append(f"stall {stall:.2f}, specification about {SPEC_STALL_PER_FRAME}")
    if abs(throughput - SPEC_THROUGHPUT) > 0.00005:
        problems.append(f"throughput {throughput:.5f}, specification {SPEC_THROUGHPUT}")
    if throughput < SPEC_GOAL:
        problems.append(f"throughput below the goal of {SPEC_GOAL}")

    # repack queue
    groups_held = repack_groups()
    capacity = repack_capacity(arguments.rd_lag)
    print(f"repack queue          {groups_held} groups ({BLOCKS_PER_CYCLE * groups_held} blocks), "
          f"{capacity} blocks keep pace")
    if groups_held != SPEC_REPACK_GROUPS:
        problems.append(f"repack queue {groups_held} groups, specification {SPEC_REPACK_GROUPS}")
    if capacity is None or capacity > BLOCKS_PER_CYCLE * groups_held:
        problems.append("the repack queue does not keep pace with the input")

    # shared package, and the derivative's own, which must be built
    constants = package_constants()
    if arguments.deep:
        if not DEEP_PACKAGE.exists():
            problems.append(f"no {DEEP_PACKAGE.relative_to(ROOT)}, made by make deep-rtl")
        constants.update(package_constants(DEEP_PACKAGE))
    for name, value in (("DESKEW_DEPTH", depth), ("RD_LAG", arguments.rd_lag),
                        ("BUFFER_WORDS", arguments.buffer_words),
                        ("HALF_FRAME_CYCLES", half)):
        if name in constants and constants[name] != value:
            problems.append(f"package {name} is {constants[name]}, model {value}")

    for text in problems:
        print(f"disagrees: {text}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
