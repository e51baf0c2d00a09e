#!/usr/bin/env python3
# ============================================================================
# reserve_search.py : worst words per row after the almost-full flag
# ============================================================================
# Ends in FAIL when a window within the descriptor limits exceeds RESERVE + 1
# words. Seen to fail with MIN_SYMBOLS at 104, where it finds 22.

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import llrc_model as model
import llrc_cycles as cycles

# ============================================================================
# Search space
# ============================================================================

WINDOW_LANES      = cycles.WINDOW_BEATS * model.LANES
LIMIT_WORDS       = cycles.RESERVE + 1

# FS and Ncb - FE are searched below PIECE_LIMIT. Any longer piece holds an
# aligned word that no window touches, and removing it changes no window, so
# the search covers every L up to the store's limit.
PIECE_LIMIT       = 160

# F from 0 to 7 is searched as it is; F from 8 to 15 stands for every larger
# F through FE modulo 8.
FILLER_CASES      = 16
SHORTEST_LENGTH   = 96

# FE = 20 Zc for BG1 and 8 Zc for BG2
REAL_FE_RESIDUES  = (0, 4)

SYMBOL_LIMITS     = (64, 96, 103, 104, 106, 107, 108, 112)
LENGTH_LIMITS     = (96, 104, 105, 106, 107, 110)

# ============================================================================
# Words of one row
# ============================================================================


def word_ends(filler_start, filler, tail):
    """Per non-filler index q: True where the lane completes its word."""
    filler_end = filler_start + filler
    ncb = filler_end + tail
    q = np.arange(filler_start + tail)
    position = np.where(q >= filler_start, q + filler, q)
    word_last = np.minimum(position | 7, ncb - 1)
    in_filler = (word_last >= filler_start) & (word_last < filler_end)
    return position == np.where(in_filler, filler_start - 1, word_last)


def run_tables(ends):
    """Most words of a run of n lanes, open at its end and closed by a segment end.

    ``ends`` holds one geometry per row, shape (geometries, L). A run may
    start at any index and wraps at L; a closed run adds the flush of its
    partial word when its last lane does not complete one.
    """
    count, length = ends.shape
    repeats = -(-(length + WINDOW_LANES) // length)
    extended = np.tile(ends, (1, repeats))[:, :length + WINDOW_LANES].astype(np.int16)
    cumulative = np.zeros((count, length + WINDOW_LANES + 1), np.int16)
    cumulative[:, 1:] = np.cumsum(extended, axis=1)

    lanes = np.arange(WINDOW_LANES + 1)[:, None]
    starts = np.arange(length)[None, :]
    sums = cumulative[:, lanes + starts] - cumulative[:, None, :length]
    open_runs = sums.max(axis=2)

    last = extended[:, np.maximum(lanes + starts - 1, 0)]
    closed_runs = (sums + 1 - last).max(axis=2)
    closed_runs[:, 0] = -WINDOW_LANES
    return open_runs, closed_runs


def window_words(open_runs, closed_runs):
    """Most words in one window, without a whole segment and with one of n lanes.

    A window holds the tail of one segment, at most one whole segment (two
    need at least 2 x 56 lanes) and the head of the next. Every segment
    starts at an index of its own, so the pieces are maximized apart.
    """
    single = open_runs[:, WINDOW_LANES]
    one_end = (closed_runs + open_runs[:, ::-1]).max(axis=1)

    tail = np.arange(WINDOW_LANES + 1)[:, None]
    whole = np.arange(WINDOW_LANES + 1)[None, :]
    valid = (tail >= 1) & (whole >= 1) & (tail + whole <= WINDOW_LANES)
    rest = np.where(valid, WINDOW_LANES - tail - whole, 0)
    total = closed_runs[:, tail] + closed_runs[:, whole] + open_runs[:, rest]
    total = np.where(valid[None], total, -WINDOW_LANES)
    by_segment = total.max(axis=1)

    # most words with every whole segment at least n lanes long
    at_least = np.maximum.accumulate(by_segment[:, ::-1], axis=1)[:, ::-1]
    return np.maximum(np.maximum(single, one_end)[:, None], at_least)


# ============================================================================
# Search
# ============================================================================


def search(residues=None):
    """Worst words per (L, SYMBOLS limit), array (PIECE_LIMIT * 2, WINDOW_LANES + 1)."""
    worst = np.zeros((2 * PIECE_LIMIT, WINDOW_LANES + 1), np.int16)
    witness = {}
    fillers = list(range(FILLER_CASES))
    for filler_start in range(8, PIECE_LIMIT):
        for tail in range(max(8, SHORTEST_LENGTH - filler_start), PIECE_LIMIT):
            chosen = [filler for filler in fillers
                      if residues is None or (filler_start + filler) % 8 in residues]
            if not chosen:
                continue
            ends = np.array([word_ends(filler_start, filler, tail) for filler in chosen])
            words = window_words(*run_tables(ends))
            length = filler_start + tail
            best = words.max(axis=0)
            improved = best > worst[length]
            worst[length] = np.maximum(worst[length], best)
            for symbols in np.nonzero(improved)[0]:
                row = int(np.argmax(words[:, symbols]))
                witness[(length, int(symbols))] = (filler_start, chosen[row], tail)
    return worst, witness


# No whole segment fits a window of its own length, so longer SYMBOLS limits read that column
def limit_column(symbols):
    return min(symbols, WINDOW_LANES)


def worst_over(worst, symbols, shortest, longest=2 * PIECE_LIMIT - 1):
    return int(worst[shortest:longest + 1, limit_column(symbols)].max())


# ============================================================================
# Witness pieces
# ============================================================================


def describe(filler_start, filler, tail, symbols):
    """Pieces of one worst window for a geometry, as text."""
    ends = word_ends(filler_start, filler, tail)[None, :]
    open_runs, closed_runs = (table[0] for table in run_tables(ends))
    best = (int(open_runs[WINDOW_LANES]), f"{WINDOW_LANES} lanes of one segment")
    for first in range(1, WINDOW_LANES + 1):
        words = int(closed_runs[first] + open_runs[WINDOW_LANES - first])
        if words > best[0]:
            best = (words, f"{first} lanes to a segment end, {WINDOW_LANES - first} after it")
        for whole in range(symbols, WINDOW_LANES - first + 1):
            rest = WINDOW_LANES - first - whole
            words = int(closed_runs[first] + closed_runs[whole] + open_runs[rest])
            if words > best[0]:
                best = (words, f"{first} lanes to a segment end, a segment of {whole}, "
                               f"{rest} after it")
    filler_end = filler_start + filler
    return (f"FS = {filler_start}, F = {filler}, FE mod 8 = {filler_end % 8}, "
            f"Ncb - FE = {tail}: {best[0]} words, {best[1]}")


# ============================================================================
# Cross-check with the cycle model
# ============================================================================


def row_words(desc):
    """Words per row and source beat from word_ends, array (qm, beats)."""
    geo = model.geometry(desc)
    ends = word_ends(geo.filler_start, desc.filler, desc.ncb - geo.filler_end)
    starts = model.slot_starts(desc)
    offsets = model.symbol_offsets(desc)
    total = desc.slot_symbols
    words = np.zeros((desc.qm, desc.total_slots * desc.beats_per_slot), np.int64)
    for slot in range(desc.total_slots):
        per_symbol = np.zeros((desc.qm, desc.beats_per_slot * model.LANES), np.int64)
        for cb in range(desc.cb_count):
            q = model.row_indices(desc, starts[slot][cb], cb)
            done = ends[q].astype(np.int64)
            done[:, -1] = 1
            per_symbol[:, offsets[cb]:offsets[cb + 1]] = done
        per_beat = per_symbol[:, :total + (-total) % model.LANES]
        per_beat = per_beat.reshape(desc.qm, -1, model.LANES).sum(axis=2)
        words[:, slot * desc.beats_per_slot:(slot + 1) * desc.beats_per_slot] = per_beat
    return words


def worst_row_window(desc):
    words = row_words(desc)
    kernel = np.ones(cycles.WINDOW_BEATS, np.int64)
    return int(max(np.convolve(row, kernel, "valid").max() if row.size >= cycles.WINDOW_BEATS
                   else row.sum() for row in words))


def cross_check(descriptors):
    """row_words against the cycle model's own word formation."""
    problems = []
    for desc in descriptors:
        beats = [(0, 0xFF, [(0, 0, 0)] * model.LANES)] * (desc.total_slots * desc.beats_per_slot)
        expected = np.zeros((desc.qm, len(beats)), np.int64)
        for item in cycles.internal_beats(desc, beats):
            for row, completed in enumerate(item.words):
                expected[row, item.source] += len(completed)
        if not np.array_equal(expected, row_words(desc)):
            problems.append(f"words per beat differ from the cycle model for {desc}")
        elif worst_row_window(desc) != cycles.worst_window(desc, beats):
            problems.append(f"worst window differs from the cycle model for {desc}")
    return problems


def check_descriptors():
    cases = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                         "tests", "cases")
    result = []
    for name in ("edges", "tboms8", "small", "contend", "shortest", "dense"):
        desc, _, _, _, _ = model.read_case(os.path.join(cases, name))
        result.append(desc)
    return result


# ============================================================================
# Realizable descriptors
# ============================================================================


def real_geometry(filler_start, filler, tail):
    """Base graph, Zc and F of a real code block with the same word ends, or None."""
    for zc in range(2, 385):
        for base_graph, lifting, full in ((1, 20, 66), (2, 8, 50)):
            filler_end = lifting * zc
            if filler < 8 and filler_end != filler_start + filler:
                continue
            if filler >= 8 and ((filler_end - filler_start - filler) % 8
                                or filler_end < filler_start + 8):
                continue
            if filler_end + tail <= full * zc:
                return base_graph, zc, filler_end - filler_start
    return None


def realize(geometry, smallest, tries, rng):
    """Random descriptors on one geometry with SYMBOLS from smallest; the worst found."""
    found = real_geometry(*geometry)
    if found is None:
        return 0, None
    base_graph, zc, filler = found
    filler_start, _, tail = geometry
    ncb = filler_start + filler + tail
    best = (0, None)
    for _ in range(tries):
        cb_count = int(rng.integers(2, 17))
        symbols = tuple(int(value) for value in rng.integers(smallest, smallest + 12, cb_count))
        desc = model.Descriptor(qm=8, base_graph=base_graph, zc=zc, ncb=ncb, filler=filler,
                                symbols=symbols, slots=int(rng.integers(1, 5)),
                                transmissions=int(rng.integers(1, 5)),
                                rv=tuple(int(value) for value in rng.integers(0, 4, 4)))
        words = worst_row_window(desc)
        if words > best[0]:
            best = (words, desc)
    if best[1] is not None:
        beats = [(0, 0xFF, [(0, 0, 0)] * model.LANES)] * (best[1].total_slots
                                                           * best[1].beats_per_slot)
        best = (cycles.worst_window(best[1], beats), best[1])
    return best


# ============================================================================
# Report
# ============================================================================


def print_limits(worst, title):
    print(title)
    print(f"  {'SYMBOLS >=':10}" + "".join(f"{f'L >= {shortest}':>10}"
                                           for shortest in LENGTH_LIMITS))
    for symbols in SYMBOL_LIMITS:
        print(f"  {symbols:10}" + "".join(f"{worst_over(worst, symbols, shortest):10}"
                                          for shortest in LENGTH_LIMITS))
    print()


def smallest_symbols(worst, shortest):
    for symbols in range(WINDOW_LANES + 1):
        if worst_over(worst, symbols, shortest) <= LIMIT_WORDS:
            return symbols
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description="Worst words per row in the window after the "
                                                 "almost-full flag, over every buffer geometry.")
    parser.add_argument("--tries", type=int, default=2000,
                        help="random descriptors tried on each witness geometry (0 skips)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--beats", type=int, default=cycles.WINDOW_BEATS,
                        help="beats in the window (default: the cycle model's round trip)")
    args = parser.parse_args(argv)
    started = time.time()

    global WINDOW_LANES
    WINDOW_LANES = args.beats * model.LANES

    # word formation and bound
    problems = cross_check(check_descriptors())
    for problem in problems:
        print(f"error: {problem}")
    if problems:
        return 1
    print(f"word formation agrees with llrc_cycles.py on {len(check_descriptors())} cases")
    if args.beats == cycles.WINDOW_BEATS:
        exact = all((cycles.window_bound(breaks, wraps) <= LIMIT_WORDS) == (2 * breaks + wraps <= 8)
                    for breaks in range(9) for wraps in range(17))
        print(f"bound floor((119 + 14 f + 7 w) / 8) <= {LIMIT_WORDS} exactly when 2 f + w <= 8: "
              f"{'yes' if exact else 'no'}")
    print(f"window {WINDOW_LANES} lanes, limit {LIMIT_WORDS} words (RESERVE {cycles.RESERVE} + 1), "
          f"FS and Ncb - FE from 8 to {PIECE_LIMIT - 1}, L from {SHORTEST_LENGTH}")
    print()

    # every geometry, then the real FE residues
    worst, _ = search()
    real, witness = search(REAL_FE_RESIDUES)
    print_limits(worst, "worst words per row, every FE modulo 8")
    print_limits(real, f"worst words per row, FE modulo 8 in {REAL_FE_RESIDUES} (real code blocks)")

    print(f"worst words per row by L at SYMBOLS >= {model.MIN_SYMBOLS}, real code blocks")
    for shortest in range(SHORTEST_LENGTH, 2 * PIECE_LIMIT, 16):
        values = real[shortest:shortest + 16, limit_column(model.MIN_SYMBOLS)]
        print(f"  L {shortest:3} to {shortest + len(values) - 1:3}: "
              + " ".join(f"{int(value):2}" for value in values))
    print()

    print(f"smallest SYMBOLS limit that holds {LIMIT_WORDS} words, real code blocks")
    for shortest in LENGTH_LIMITS:
        print(f"  L >= {shortest}: SYMBOLS >= {smallest_symbols(real, shortest)}")
    print()

    # witnesses, then descriptors that reach them
    rng = np.random.default_rng(args.seed)
    status = 0
    print("worst windows, real code blocks")
    targets = ((model.MIN_LENGTH, model.MIN_SYMBOLS), (model.MIN_LENGTH - 1, model.MIN_SYMBOLS),
               (model.MIN_LENGTH, model.MIN_SYMBOLS - 1))
    for shortest, symbols in targets:
        lengths = range(shortest, 2 * PIECE_LIMIT) if shortest == model.MIN_LENGTH else [shortest]
        length = max(lengths, key=lambda value: real[value, limit_column(symbols)])
        geometry = witness[(length, limit_column(symbols))]
        print(f"  L = {length}, SYMBOLS >= {symbols}: {describe(*geometry, symbols)}")
        # the cycle model's worst window spans its own round trip
        if args.tries and args.beats == cycles.WINDOW_BEATS:
            words, desc = realize(geometry, symbols, args.tries, rng)
            if desc is None:
                print("    no code block has this geometry")
            else:
                print(f"    llrc_cycles.worst_window finds {words} words on {desc}")
    print()

    covered = worst_over(real, model.MIN_SYMBOLS, model.MIN_LENGTH)
    if covered > LIMIT_WORDS:
        print(f"FAIL: up to {covered} words per row at SYMBOLS >= {model.MIN_SYMBOLS} and "
              f"L >= {model.MIN_LENGTH}, above the {LIMIT_WORDS} that RESERVE "
              f"{cycles.RESERVE} covers")
        status = 1
    else:
        print(f"PASS: at most {covered} words per row at SYMBOLS >= {model.MIN_SYMBOLS} and "
              f"L >= {model.MIN_LENGTH}")
    print(f"search time {time.time() - started:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
