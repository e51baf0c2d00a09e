#!/usr/bin/env python3
# ============================================================================
# llrc_cycles.py : cycle model of the input path and crossbar
# ============================================================================
# Returns 1 on a window above RESERVE or an overflow. Seen to fail on a case of
# 104-symbol code blocks at L = 110, whose window holds 22 words.

import argparse
import collections
import dataclasses
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import llrc_model as model

# ============================================================================
# Pipeline constants
# ============================================================================

ACCEPT_TO_STREAM  = 10   # beat accepted in cycle n, st_ in cycle n + 10
STREAM_TO_FIFO    = 4    # st_ in cycle n, words visible at rq_ by n + 4
FIFO_WRITES       = 2    # FIFO write ports
GRANT_TO_REMOVAL  = 3    # grant decided in cycle d, entry gone from rq_ in d + 3
VISIBLE_ENTRIES   = 3    # entries presented on rq_valid and rq_tile

# ============================================================================
# Reserve
# ============================================================================

WINDOW_BEATS      = ACCEPT_TO_STREAM + STREAM_TO_FIFO

# Words of one row from the beats in flight that RESERVE covers, the bound below
# at 2 f + w = 8. reserve_search.py finds no window above it within the
# descriptor limits (SYMBOLS >= 108, L >= 106).
WINDOW_WORDS      = 21

# The flag is registered from the FIFO count plus the engine's words, so the
# count is at most THRESHOLD - 1 when the flag is last seen clear.
RESERVE           = WINDOW_WORDS - 1


def window_bound(filler_breaks, wraps):
    """Words of one row from a window with f filler jumps or segment ends and w Ncb wraps.

    Each piece between breaks starts at an in-word offset of at most 7 (0
    after a wrap) and ends its last word early at a break, which gives
    floor((8 B + 7 + 14 f + 7 w) / 8) for a window of B beats.
    """
    lanes = model.LANES * WINDOW_BEATS
    return (lanes + 7 + 14 * filler_breaks + 7 * wraps) // model.LANES


# ============================================================================
# Beats and words
# ============================================================================


@dataclasses.dataclass
class InternalBeat:
    source:   int
    cb:       int
    lanes:    list
    last:     bool
    words:    list


def last_valid_position(desc, geo, position):
    word_last = min(8 * (position // 8) + 7, desc.ncb - 1)
    if geo.filler_start <= word_last < geo.filler_end:
        return geo.filler_start - 1
    return word_last


def internal_beats(desc, beats):
    """Split external beats at code-block edges and find each row's completed words.

    A word completes when its last non-filler lane below Ncb is filled, and the
    partial word is flushed after the last beat of a segment.
    """
    geo = model.geometry(desc)
    starts = model.slot_starts(desc)
    offsets = model.symbol_offsets(desc)
    total = desc.slot_symbols
    result = []
    for index in range(len(beats)):
        slot, beat = divmod(index, desc.beats_per_slot)
        if slot >= desc.total_slots:
            break
        segments = collections.OrderedDict()
        for lane in range(model.LANES):
            symbol = model.LANES * beat + lane
            if symbol >= total:
                break
            cb = next(r for r in range(desc.cb_count) if symbol < offsets[r + 1])
            segments.setdefault(cb, []).append(lane)
        for cb, lanes in segments.items():
            last = model.LANES * beat + lanes[-1] == offsets[cb + 1] - 1
            result.append(InternalBeat(index, cb, lanes, last, []))

    # rows advance one lane at a time with one partial word each
    for row in range(desc.qm):
        current = None
        for item in result:
            slot = item.source // desc.beats_per_slot
            beat = item.source % desc.beats_per_slot
            count = desc.symbols[item.cb]
            start = starts[slot][item.cb]
            completed = []
            for lane in item.lanes:
                column = model.LANES * beat + lane - offsets[item.cb]
                q = (start + row * count + column) % geo.length
                position = q + desc.filler if q >= geo.filler_start else q
                word = item.cb * desc.words_per_cb + position // 8
                if current is not None and word != current:
                    raise AssertionError(f"row {row} left word {current} before its last lane")
                current = word
                if position == last_valid_position(desc, geo, position):
                    completed.append(current)
                    current = None
            if item.last and current is not None:
                completed.append(current)
                current = None
            item.words.append(completed)
    return result


# ============================================================================
# Cycle loop
# ============================================================================


@dataclasses.dataclass
class Result:
    depth:            int
    threshold:        int
    llrs:             int
    first_accept:     int
    last_accept:      int
    stall_cycles:     int
    split_cycles:     int
    full_cycles:      int
    max_occupancy:    int
    max_held:         int
    late_words:       int
    drained_cycle:    int

    @property
    def input_cycles(self):
        return self.last_accept - self.first_accept + 1

    @property
    def llrs_per_100_cycles(self):
        return 100 * self.llrs // self.input_cycles


def simulate(desc, beats, depth, reserve, holds=(), limit=1_000_000):
    threshold = depth - reserve
    if threshold < 1:
        raise ValueError(f"DEPTH {depth} cannot hold RESERVE {reserve}")
    items = internal_beats(desc, beats)
    by_source = collections.defaultdict(list)
    for item in items:
        by_source[item.source].append(item)

    tiles = model.TILES
    pending = [collections.deque() for _ in range(tiles)]
    queue = [[] for _ in range(tiles)]
    granted = [0] * tiles
    grant_cycles = [collections.deque() for _ in range(tiles)]
    removed = [0] * tiles
    pointer = [0] * tiles
    stream = {}

    next_beat = 0
    ready = True
    accepted = []
    splits = 0
    full_cycles = 0
    max_occupancy = 0
    max_held = 0
    late_words = 0
    cycle = 0
    while True:
        # input register
        split = False
        if ready and next_beat < len(beats):
            parts = by_source[next_beat]
            for offset, item in enumerate(parts):
                stream.setdefault(cycle + ACCEPT_TO_STREAM + offset, []).append(item)
            split = len(parts) > 1
            splits += split
            accepted.append(cycle)
            next_beat += 1

        # stream engines
        for item in stream.pop(cycle, []):
            for row, words in enumerate(item.words):
                for word in words:
                    pending[row].append((cycle + STREAM_TO_FIFO - 1, int(model.word_tile(word))))

        # FIFO writes
        for tile in range(tiles):
            written = 0
            while pending[tile] and pending[tile][0][0] <= cycle and written < FIFO_WRITES:
                due, destination = pending[tile].popleft()
                late_words += due < cycle
                queue[tile].append((cycle + 1, destination))
                written += 1
            max_held = max(max_held, sum(1 for due, _ in pending[tile] if due <= cycle))

        # entries leave rq_ three cycles after their grant
        for tile in range(tiles):
            while grant_cycles[tile] and grant_cycles[tile][0] <= cycle - GRANT_TO_REMOVAL:
                grant_cycles[tile].popleft()
                removed[tile] += 1

        # arbiters, idle during a readout hold
        holding = any(start <= cycle < start + length for start, length in holds)
        requests = collections.defaultdict(list)
        for tile in range(tiles):
            index = granted[tile]
            if holding or index >= len(queue[tile]) or queue[tile][index][0] > cycle:
                continue
            if index - removed[tile] >= VISIBLE_ENTRIES:
                raise AssertionError(f"tile {tile}: grant beyond the visible entries")
            requests[queue[tile][index][1]].append(tile)
        for destination, sources in requests.items():
            chosen = min(sources, key=lambda source: (source - pointer[destination]) % tiles)
            pointer[destination] = (chosen + 1) % tiles
            granted[chosen] += 1
            grant_cycles[chosen].append(cycle)

        # almost-full flags, registered from the count of this cycle
        any_full = False
        for tile in range(tiles):
            visible = sum(1 for _ in _visible(queue[tile], removed[tile], cycle))
            max_occupancy = max(max_occupancy, visible)
            if visible >= threshold:
                any_full = True
        full_cycles += any_full and next_beat < len(beats)

        ready = next_beat < len(beats) and not any_full and not split
        cycle += 1
        drained = (next_beat == len(beats) and not stream
                   and all(not p for p in pending)
                   and all(granted[t] == len(queue[t]) for t in range(tiles)))
        if drained or cycle > limit:
            break

    llrs = model.offered_llrs(desc, beats)
    first, last = accepted[0], accepted[-1]
    return Result(depth, threshold, llrs, first, last,
                  last - first + 1 - len(accepted), splits, full_cycles,
                  max_occupancy, max_held, late_words, cycle)


def _visible(entries, removed, cycle):
    for index in range(removed, len(entries)):
        if entries[index][0] > cycle:
            break
        yield entries[index]


# ============================================================================
# Worst window of words per row
# ============================================================================


def worst_window(desc, beats):
    """Most words one row completes from the beats of one round trip.

    The beats accepted in the fourteen cycles up to the flag's own cycle reach
    the FIFO after the flag, split halves included.
    """
    span = WINDOW_BEATS
    per_source = collections.defaultdict(lambda: [0] * desc.qm)
    for item in internal_beats(desc, beats):
        for row, words in enumerate(item.words):
            per_source[item.source][row] += len(words)
    counts = [per_source[source] for source in sorted(per_source)]
    worst = 0
    for row in range(desc.qm):
        column = [words[row] for words in counts]
        for first in range(max(1, len(column) - span + 1)):
            worst = max(worst, sum(column[first:first + span]))
    return worst


def words_per_beat(desc, beats):
    histogram = collections.Counter()
    for item in internal_beats(desc, beats):
        for words in item.words:
            histogram[len(words)] += 1
    return dict(sorted(histogram.items()))


# ============================================================================
# Command line
# ============================================================================


def parse_hold(text):
    start, length = text.split(":")
    return int(start), int(length)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cycle model of the input path and crossbar.")
    parser.add_argument("case", help="case directory (regs.hex, beats.hex)")
    parser.add_argument("--depth", type=int, action="append",
                        help="FIFO depth (repeatable; default 16, 24 and 32)")
    parser.add_argument("--reserve", type=int, default=None,
                        help="almost-full reserve (default: derived from the window bound)")
    parser.add_argument("--hold", type=parse_hold, action="append", default=[],
                        metavar="CYCLE:LENGTH", help="cycles without grants, as for a readout")
    parser.add_argument("--scan-hold", type=parse_hold, default=None, metavar="LENGTH:STEP",
                        help="one grant hold of LENGTH cycles started every STEP cycles in turn")
    args = parser.parse_args(argv)

    try:
        desc, beats, meta, _, _ = model.read_case(args.case)
    except (OSError, ValueError, KeyError) as error:
        print(f"error: cannot read {args.case}: {error}")
        return 1
    failures = model.check_descriptor(desc)
    if failures:
        print(f"error: {args.case} holds an invalid descriptor ({', '.join(failures)})")
        return 1

    reserve = RESERVE if args.reserve is None else args.reserve
    depths = args.depth or [16, 24, 32]
    window = worst_window(desc, beats)
    print(f"case {args.case}: Qm {desc.qm}, {desc.cb_count} code blocks, "
          f"{desc.total_slots} slots, {len(beats)} beats, {meta[7]} LLRs offered")
    print(f"words completed per row and internal beat: {words_per_beat(desc, beats)}")
    print(f"most words of one row from the beats of one round trip: {window} "
          f"(the reserve covers {WINDOW_WORDS})")
    status = 0
    if window > WINDOW_WORDS:
        print("error: the window exceeds the words that RESERVE covers")
        status = 1
    print("reserve terms:")
    print(f"  {'words of one row in the window':34} {WINDOW_WORDS:3}")
    print(f"  {'count below the threshold':34} {-1:3}")
    print(f"  {'RESERVE':34} {RESERVE:3}")
    if args.reserve is not None:
        print(f"  {'RESERVE used':34} {reserve:3}")
    if args.hold:
        print(f"grant holds: {', '.join(f'{start}:{length}' for start, length in args.hold)}")
    print()
    print(f"{'DEPTH':>5} {'threshold':>9} {'LLRs/100':>8} {'cycles':>7} {'stalls':>6} "
          f"{'splits':>6} {'full':>5} {'max occ':>7} {'held':>4} {'late':>4}")
    for depth in depths:
        if depth - reserve < 1:
            print(f"{depth:5} {depth - reserve:9}  not feasible: the reserve fills the FIFO")
            continue
        result = simulate(desc, beats, depth, reserve, args.hold)
        flag = ""
        if result.max_occupancy > depth:
            flag = "  OVERFLOW"
            status = 1
        print(f"{depth:5} {result.threshold:9} {result.llrs_per_100_cycles:8} "
              f"{result.input_cycles:7} {result.stall_cycles:6} {result.split_cycles:6} "
              f"{result.full_cycles:5} {result.max_occupancy:7} {result.max_held:4} "
              f"{result.late_words:4}{flag}")
        if args.scan_hold:
            length, step = args.scan_hold
            worst, worst_start = 0, 0
            for start in range(0, result.drained_cycle, step):
                held = simulate(desc, beats, depth, reserve, args.hold + [(start, length)])
                if held.max_occupancy > worst:
                    worst, worst_start = held.max_occupancy, start
            flag = ""
            if worst > depth:
                flag = "  OVERFLOW"
                status = 1
            print(f"{'':5} hold of {length} cycles every {step} cycles: most entries {worst} "
                  f"(hold from cycle {worst_start}){flag}")
    return status


if __name__ == "__main__":
    sys.exit(main())
