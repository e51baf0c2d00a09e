#!/usr/bin/env python3
# ============================================================================
# test_model.py : reference model against a slow second formulation
# ============================================================================

import itertools
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import llrc_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TS 38.212, Table 5.4.2.1-2: k0 numerators per base graph and RV
K0_NUMERATOR = {1: (0, 17, 33, 56), 2: (0, 13, 25, 43)}

# TS 38.211, 5.2.1: first bits of c(n) for c_init 162, from the ltePRBS
# example of the MathWorks LTE Toolbox documentation
GOLD_162 = (1, 0, 1, 1)

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL " + message)


# ============================================================================
# Second formulation
# ============================================================================


def spec_buffer(desc):
    """d[0..Ncb-1] as labels (the index) or None for filler, TS 38.212 5.4.2.1."""
    lifting = 22 if desc.base_graph == 1 else 10
    k = lifting * desc.zc
    k_prime = k - desc.filler
    codeword = list(range((68 if desc.base_graph == 1 else 52) * desc.zc))
    for index in range(k_prime, k):
        codeword[index] = None
    buffer = []
    for index in range(desc.ncb):
        value = codeword[index + 2 * desc.zc]
        buffer.append(None if value is None else index)
    return buffer


def spec_k0(desc, rv):
    n = (66 if desc.base_graph == 1 else 50) * desc.zc
    return (K0_NUMERATOR[desc.base_graph][rv] * desc.ncb // n) * desc.zc


def spec_bit_selection(buffer, k0, length):
    selected = []
    j = 0
    while len(selected) < length:
        value = buffer[(k0 + j) % len(buffer)]
        if value is not None:
            selected.append(value)
        j += 1
    return selected


def spec_slot_positions(desc):
    """Per slot: circular-buffer position of every slot bit, code blocks concatenated."""
    buffer = spec_buffer(desc)
    slots = []
    for transmission in range(desc.transmissions):
        k0 = spec_k0(desc, desc.rv[transmission % 4])
        per_cb = []
        for count in desc.symbols:
            length = desc.qm * count
            per_cb.append(spec_bit_selection(buffer, k0, desc.slots * length))
        for slot in range(desc.slots):
            bits = []
            for cb, count in enumerate(desc.symbols):
                length = desc.qm * count
                e = per_cb[cb][slot * length:(slot + 1) * length]
                f = [None] * length
                for j in range(length // desc.qm):
                    for i in range(desc.qm):
                        f[i + j * desc.qm] = e[i * (length // desc.qm) + j]
                bits.extend((cb, position) for position in f)
            slots.append(bits)
    return slots


def spec_gold(c_init, length):
    x1 = 1
    x2 = c_init
    out = []
    for n in range(1600 + length):
        if n >= 1600:
            out.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return out


def spec_llr(y, k, qm, scale):
    amplitude = model.AMPLITUDE[qm]
    if k == 0:
        metric = y
    else:
        level = amplitude << (qm // 2 - 1)
        remaining = abs(y)
        for _ in range(k):
            metric = level - remaining
            remaining = abs(remaining - level)
            level >>= 1
    value = (metric * scale + 32768) // 65536
    return max(-31, min(31, value))


def spec_readout(desc, beats):
    """Bounds per readout lane from per-position contribution lists."""
    slots_bits = spec_slot_positions(desc)
    contributions = [[[] for _ in range(desc.ncb)] for _ in desc.symbols]
    total = desc.slot_symbols
    beat_index = 0
    for slot in range(desc.total_slots):
        gold = spec_gold(desc.c_init, total * desc.qm)
        for symbol in range(total):
            last, mask, lanes = beats[beat_index + symbol // 8]
            if not (mask >> (symbol % 8)) & 1:
                continue
            i, q, scale = lanes[symbol % 8]
            for bit in range(desc.qm):
                axis = i if bit % 2 == 0 else q
                llr = spec_llr(axis, bit // 2, desc.qm, scale)
                if gold[symbol * desc.qm + bit]:
                    llr = -llr
                cb, position = slots_bits[slot][symbol * desc.qm + bit]
                contributions[cb][position].append(llr)
        beat_index += -(-total // 8)
    filler_end = (22 if desc.base_graph == 1 else 10) * desc.zc - 2 * desc.zc
    filler_start = filler_end - desc.filler
    lines_low, lines_high = [], []
    for cb in range(desc.cb_count):
        for beat in range(desc.beats_per_cb):
            low, high = [], []
            for lane in range(64):
                position = 64 * beat + lane
                if position >= desc.ncb:
                    bounds = (0, 0)
                elif filler_start <= position < filler_end:
                    bounds = (31, 31)
                else:
                    values = contributions[cb][position]
                    positive = sum(v for v in values if v > 0)
                    negative = sum(v for v in values if v < 0)
                    if positive <= 127 and negative >= -127:
                        bounds = (positive + negative,) * 2
                    else:
                        bounds = (max(-127, negative), min(127, positive))
                    bounds = tuple(max(-31, min(31, v)) for v in bounds)
                low.append(bounds[0])
                high.append(bounds[1])
            lines_low.append(model.pack_readout(low))
            lines_high.append(model.pack_readout(high))
    return lines_low, lines_high


# ============================================================================
# Random descriptors and beats
# ============================================================================


def random_descriptor(rng):
    while True:
        base_graph = rng.choice((1, 2))
        zc = rng.choice((4, 6, 8, 12, 15, 20, 26, 32))
        n = (66 if base_graph == 1 else 50) * zc
        k = (22 if base_graph == 1 else 10) * zc
        filler = rng.choice((0, rng.randrange(1, 8), rng.randrange(0, k - 2 * zc - 8)))
        ncb = rng.randrange(k - 2 * zc + 8, n + 1)
        qm = rng.choice(model.BITS_PER_SYMBOL)
        length = ncb - filler
        cb_count = rng.randrange(1, 4)
        symbols = tuple(max(model.MIN_SYMBOLS, rng.randrange(length // (2 * qm), 2 * length // qm + 2))
                        for _ in range(cb_count))
        desc = model.Descriptor(qm=qm, base_graph=base_graph, zc=zc, ncb=ncb, filler=filler,
                                symbols=symbols, slots=rng.randrange(1, 4),
                                transmissions=rng.randrange(1, 6),
                                rv=tuple(rng.randrange(4) for _ in range(4)),
                                c_init=rng.randrange(1 << 31))
        if not model.check_descriptor(desc) and desc.total_slots * desc.slot_symbols <= 4000:
            return desc


def random_beats(desc, rng):
    beats = []
    for _ in range(desc.total_slots):
        total = desc.slot_symbols
        for beat in range(desc.beats_per_slot):
            lanes = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768),
                      rng.randrange(4096) if rng.random() < 0.1 else rng.randrange(40, 400))
                     for _ in range(8)]
            valid = min(8, total - 8 * beat)
            mask = 0
            for lane in range(valid):
                if rng.random() > 0.05:
                    mask |= 1 << lane
            beats.append((int(beat == desc.beats_per_slot - 1), mask, lanes))
    return beats


# ============================================================================
# Checks
# ============================================================================


def check_positions(desc, label):
    spec = spec_slot_positions(desc)
    starts = model.slot_starts(desc)
    offsets = model.symbol_offsets(desc)
    for slot in range(desc.total_slots):
        for cb in range(desc.cb_count):
            positions = model.cb_positions(desc, slot, cb, starts)
            for column in range(desc.symbols[cb]):
                for row in range(desc.qm):
                    bit = (offsets[cb] + column) * desc.qm + row
                    if spec[slot][bit] != (cb, int(positions[row, column])):
                        expect(False, f"{label}: slot {slot} cb {cb} row {row} column {column}: "
                                      f"model {positions[row, column]}, spec {spec[slot][bit]}")
                        return


def check_readout(desc, rng, label):
    beats = random_beats(desc, rng)
    model_low, model_high = model.expected_lines(desc, beats)
    spec_low, spec_high = spec_readout(desc, beats)
    expect(model_low == spec_low, f"{label}: lower readout bounds differ")
    expect(model_high == spec_high, f"{label}: upper readout bounds differ")


def check_gold():
    expect(tuple(model.scrambling_sequence(162, 4)) == GOLD_162, "Gold sequence for c_init 162")
    for c_init in (0, 1, 0x12345678, (1 << 31) - 1):
        expect(list(model.scrambling_sequence(c_init, 3000)) == spec_gold(c_init, 3000),
               f"Gold sequence for c_init {c_init:#x}")


def modulate(bits, qm):
    """TS 38.211 5.1 point in units of the amplitude A, as (I, Q)."""
    def axis(first):
        magnitude = 1
        for depth, bit in enumerate(reversed(bits[first + 2::2])):
            magnitude = (2 << depth) - (1 - 2 * bit) * magnitude
        return (1 - 2 * bits[first]) * magnitude
    return axis(0), axis(1)


def check_demapper_signs():
    for qm in model.BITS_PER_SYMBOL:
        amplitude = model.AMPLITUDE[qm]
        for pattern in range(1 << qm):
            bits = [(pattern >> b) & 1 for b in range(qm)]
            level_i, level_q = modulate(bits, qm)
            llrs = model.demap([level_i * amplitude], [level_q * amplitude], [64], qm)[0]
            signs = [0 if llr > 0 else 1 for llr in llrs]
            if signs != bits or 0 in llrs:
                expect(False, f"demapper sign, Qm {qm}, bits {bits}, LLRs {list(llrs)}")
                return


def check_constellation():
    # 16QAM levels per TS 38.211: b0 sign, b2 selects 1 or 3
    expect(modulate([0, 0, 0, 0], 4) == (1, 1), "16QAM point 0000")
    expect(modulate([0, 0, 1, 0], 4) == (3, 1), "16QAM point 0010")
    expect(modulate([1, 1, 1, 1], 4) == (-3, -3), "16QAM point 1111")
    expect(modulate([0, 0, 0, 0, 0, 0], 6) == (3, 3), "64QAM point 000000")
    expect(modulate([0, 0, 1, 0, 1, 0], 6) == (7, 3), "64QAM point 001010")
    expect(modulate([0, 0, 0, 0, 0, 0, 0, 0], 8) == (5, 5), "256QAM point 00000000")


def check_saturation(rng):
    for trial in range(300):
        values = [rng.choice((rng.randrange(-31, 32), 31, -31)) for _ in range(rng.randrange(1, 7))]
        results = set()
        for order in itertools.permutations(values):
            total = 0
            for value in order:
                total = max(-127, min(127, total + value))
            results.add(total)
        positive = sum(v for v in values if v > 0)
        negative = sum(v for v in values if v < 0)
        for rule in ("specified", "tight"):
            low, high = model.sum_bounds(positive, negative, rule)
            if not low <= min(results) <= max(results) <= high:
                expect(False, f"{rule} bounds [{low}, {high}] miss {sorted(results)} of {values}")
                return
        low, high = model.sum_bounds(positive, negative, "tight")
        if (low, high) != (min(results), max(results)):
            expect(False, f"tight bounds [{low}, {high}] differ from {sorted(results)} of {values}")
            return


def check_store_map():
    words = np.arange(model.STORE_WORDS)
    pairs = set(zip(model.word_tile(words).tolist(), model.word_local(words).tolist()))
    expect(len(pairs) == model.STORE_WORDS, "word-to-tile map is not a bijection")
    for base in range(0, model.STORE_WORDS, 8):
        expect(len(set(model.word_tile(words[base:base + 8]).tolist())) == 8,
               f"aligned group at word {base} repeats a tile")
    for first in range(model.STORE_WORDS - 7):
        if len(set(model.word_tile(words[first:first + 7]).tolist())) != 7:
            expect(False, f"seven consecutive words from {first} repeat a tile")
            break


def check_cases():
    directory = os.path.join(ROOT, "tests", "cases")
    names = sorted(name for name in os.listdir(directory)
                   if os.path.isfile(os.path.join(directory, name, "meta.hex")))
    expect(len(names) > 0, f"no case directories under {directory}")
    for name in names:
        problems, summary = model.check_case(os.path.join(directory, name))
        for problem in problems:
            expect(False, f"case {name}: {problem}")
        expect(name.startswith("bad_") == summary.startswith("invalid"),
               f"case {name}: validity does not match its name ({summary})")


def main():
    rng = random.Random(20240611)
    check_gold()
    check_constellation()
    check_demapper_signs()
    check_saturation(rng)
    check_store_map()
    for index in range(12):
        desc = random_descriptor(rng)
        label = (f"descriptor {index} (Qm {desc.qm} BG{desc.base_graph} Zc {desc.zc} "
                 f"Ncb {desc.ncb} F {desc.filler} symbols {list(desc.symbols)} "
                 f"{desc.slots}x{desc.transmissions} RV {list(desc.rv)})")
        check_positions(desc, label)
        check_readout(desc, rng, label)
        print(f"done {label}")
    check_cases()
    if failures:
        print(f"MODEL TEST FAIL: {len(failures)} check(s) failed")
        return 1
    print("MODEL TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
