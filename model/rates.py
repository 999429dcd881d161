#!/usr/bin/env python3
"""Rate model of the deskew and repack buffers and of the client throughput."""

import argparse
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

# stream and buffer sizes
BLOCKS_PER_CYCLE = 3
WORD_BLOCKS = 6
LANES = 12
OH_PERIOD_BLOCKS = 20461
OH_PER_FRAME = 8
CAL_ENTRIES = 40

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "fxdm_pkg.sv"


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


def package_constants():
    if not PACKAGE.exists():
        return {}
    text = PACKAGE.read_text()
    return {name: int(value) for name, value in
            re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--buffer-words", type=int, default=256)
    parser.add_argument("--rd-lag", type=int, default=4)
    parser.add_argument("--period-ns", type=float, default=0.96)
    arguments = parser.parse_args()
    problems = []

    # deskew buffer
    depth = deskew_depth(arguments.buffer_words, arguments.rd_lag)
    print(f"deskew depth          {depth} cycles ({depth * arguments.period_ns:.1f} ns)")
    if depth != SPEC_DESKEW_DEPTH:
        problems.append(f"deskew depth {depth}, specification {SPEC_DESKEW_DEPTH}")
    if not SPEC_DEPTH_RANGE[0] <= depth <= SPEC_DEPTH_RANGE[1]:
        problems.append(f"deskew depth {depth} outside {SPEC_DEPTH_RANGE}")
    for skew in (depth, depth + 1, 512):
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

    # shared package
    constants = package_constants()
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
