#!/usr/bin/env python3
# ============================================================================
# generate.py : test cases written from the reference model
# ============================================================================

import argparse
import dataclasses
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))
import llrc_model as model
import llrc_cycles as cycles

# ============================================================================
# Stimulus settings
# ============================================================================

# LLR of one amplitude step A at nominal scale, so that the outer points
# land near 28 and noise pushes a few of them into saturation
UNIT_LLR          = {2: 20, 4: 8, 6: 4, 8: 2}
NOISE_SIGMA       = 0.3     # in units of A
SCALE_SPREAD      = 0.25    # nominal scale times 1 +- this
EXTREME_RATE      = 0.01    # REs at full-scale input or a large scale


@dataclasses.dataclass
class Case:
    name:        str
    desc:        model.Descriptor
    seed:        int
    covers:      str
    coherent:    bool = False
    unit:        float = 1.0
    erasures:    float = 0.0
    failures:    tuple = ()


CASES = [
    Case("workload",
         model.Descriptor(qm=6, base_graph=1, zc=96, ncb=6336, filler=72,
                          symbols=(1001, 1001, 1002, 1002), slots=2, transmissions=2,
                          rv=(0, 2, 3, 1), c_init=0x2A5F3C1),
         seed=101,
         covers="sustained 64QAM TBoMS, throughput figure, power activity"),
    Case("qpsk",
         model.Descriptor(qm=2, base_graph=2, zc=40, ncb=2000, filler=3,
                          symbols=(700, 701), slots=2, transmissions=1,
                          rv=(3, 0, 0, 0), c_init=0x0001234),
         seed=102,
         covers="QPSK, RV 3, filler inside one word"),
    Case("qam16",
         model.Descriptor(qm=4, base_graph=1, zc=64, ncb=2998, filler=24,
                          symbols=(410, 409), slots=1, transmissions=2,
                          rv=(1, 3, 0, 0), c_init=0x7FFFFFFF),
         seed=103,
         covers="16QAM, RV 1 and 3, limited buffer, Ncb not a multiple of 8"),
    Case("qam256",
         model.Descriptor(qm=8, base_graph=2, zc=72, ncb=3600, filler=40,
                          symbols=(300, 300, 301), slots=2, transmissions=1,
                          rv=(2, 0, 0, 0), c_init=0x0C0FFEE),
         seed=104,
         covers="256QAM, all eight rows"),
    Case("tboms8",
         model.Descriptor(qm=6, base_graph=2, zc=32, ncb=1600, filler=28,
                          symbols=(109, 108), slots=4, transmissions=2,
                          rv=(0, 2, 3, 1), c_init=0x3141592),
         seed=105,
         covers="eight slots, four per transmission, slot starts past the filler"),
    Case("repetition",
         model.Descriptor(qm=2, base_graph=2, zc=8, ncb=396, filler=8,
                          symbols=(200, 420), slots=1, transmissions=5,
                          rv=(1, 3, 0, 2), c_init=0x0000001),
         seed=106, coherent=True,
         covers="E above L, rows longer than L, RV list wrap, sums at 127"),
    Case("edges",
         model.Descriptor(qm=8, base_graph=1, zc=7, ncb=234, filler=27,
                          symbols=(111, 110, 110, 113, 109), slots=2, transmissions=2,
                          rv=(2, 3, 0, 1), c_init=0x5555555),
         seed=107, unit=0.5, erasures=0.03,
         covers="jumps at every lane, split beats, a four-word beat, one-lane last beat, erasures"),
    Case("contend",
         model.Descriptor(qm=6, base_graph=2, zc=40, ncb=2000, filler=16,
                          symbols=(108, 330, 330, 330), slots=2, transmissions=1,
                          rv=(0, 0, 0, 0), c_init=0x1D2C3B4),
         seed=109,
         covers="short first code block, readouts while the other code blocks combine"),
    Case("small",
         model.Descriptor(qm=6, base_graph=2, zc=20, ncb=1000, filler=20,
                          symbols=(108, 109, 110), slots=1, transmissions=1,
                          rv=(2, 0, 0, 0), c_init=0x00ABCDE),
         seed=108,
         covers="short one-slot block for reset, AHB, backpressure and readout tests"),
    Case("shortest",
         model.Descriptor(qm=8, base_graph=2, zc=7, ncb=model.MIN_LENGTH + 7, filler=7,
                          symbols=(model.MIN_SYMBOLS + 2, model.MIN_SYMBOLS + 4,
                                   model.MIN_SYMBOLS, model.MIN_SYMBOLS),
                          slots=1, transmissions=2,
                          rv=(3, 0, 0, 2), c_init=0x2468ACE),
         seed=110, unit=0.25,
         covers=f"shortest legal buffer and code blocks, L = {model.MIN_LENGTH}, "
                f"{model.MIN_SYMBOLS} symbols"),
    Case("dense",
         model.Descriptor(qm=8, base_graph=1, zc=23, ncb=561, filler=451,
                          symbols=(113, 110, 109, 113, 109, 108, 111, 112,
                                   110, 112, 110, 115, 112, 112, 115, 114),
                          slots=1, transmissions=2, rv=(2, 0, 3, 2), c_init=0x13579BD),
         seed=111, unit=0.25,
         covers=f"{cycles.WINDOW_WORDS} words of one row in {cycles.WINDOW_BEATS} beats, "
                f"the most that the limits allow, 16 code blocks"),
]

BAD_CASES = [
    Case("bad_ncb",
         model.Descriptor(qm=6, base_graph=2, zc=20, ncb=1001, filler=20, symbols=(108, 109)),
         seed=0, covers="Ncb above N",
         failures=("Ncb <= N",)),
    Case("bad_filler",
         model.Descriptor(qm=6, base_graph=2, zc=20, ncb=1000, filler=153, symbols=(108, 109)),
         seed=0, covers="FS below 8",
         failures=("FS >= 8",)),
    Case("bad_tail",
         model.Descriptor(qm=6, base_graph=2, zc=20, ncb=167, filler=20, symbols=(108, 109)),
         seed=0, covers="fewer than 8 positions past the filler",
         failures=("Ncb - FE >= 8",)),
    Case("bad_store",
         model.Descriptor(qm=6, base_graph=1, zc=384, ncb=25344, filler=0, symbols=(4000, 4000)),
         seed=0, covers="code blocks larger than the store",
         failures=("CB_COUNT * ceil(Ncb/64) * 64 <= 32768",)),
    Case("bad_symbols",
         model.Descriptor(qm=6, base_graph=2, zc=20, ncb=1000, filler=20, symbols=(108, 63)),
         seed=0, covers="code block of 63 symbols",
         failures=(f"SYMBOLS(r) >= {model.MIN_SYMBOLS}",)),
    Case("bad_symbols_limit",
         model.Descriptor(qm=6, base_graph=2, zc=20, ncb=1000, filler=20,
                          symbols=(model.MIN_SYMBOLS + 1, model.MIN_SYMBOLS - 1)),
         seed=0, covers=f"code block of {model.MIN_SYMBOLS - 1} symbols, one below the limit",
         failures=(f"SYMBOLS(r) >= {model.MIN_SYMBOLS}",)),
    Case("bad_length",
         model.Descriptor(qm=6, base_graph=2, zc=20, ncb=200, filler=201 - model.MIN_LENGTH,
                          symbols=(108, 109)),
         seed=0, covers=f"Ncb - F of {model.MIN_LENGTH - 1}, one below the limit",
         failures=(f"Ncb - F >= {model.MIN_LENGTH}",)),
    # Zc = 1 leaves N at most 66, so the Ncb - F check fails as well
    Case("bad_zc",
         model.Descriptor(qm=2, base_graph=2, zc=1, ncb=50, filler=0, symbols=(108,)),
         seed=0, covers="Zc below 2",
         failures=("Zc >= 2", f"Ncb - F >= {model.MIN_LENGTH}")),
]

# ============================================================================
# Symbols
# ============================================================================


def axis_levels(bits, first):
    """TS 38.211, 5.1: odd amplitude level of one axis from its bits."""
    qm = bits.shape[1]
    magnitude = np.ones(bits.shape[0], np.int64)
    for depth, column in enumerate(reversed(range(first + 2, qm, 2))):
        magnitude = (2 << depth) - (1 - 2 * bits[:, column]) * magnitude
    return (1 - 2 * bits[:, first]) * magnitude


def slot_bits(case, rng, slot, codewords):
    desc = case.desc
    total = desc.slot_symbols
    if not case.coherent:
        return rng.integers(0, 2, size=(total, desc.qm))
    bits = np.zeros((total, desc.qm), np.int64)
    offsets = model.symbol_offsets(desc)
    for cb in range(desc.cb_count):
        positions = model.cb_positions(desc, slot, cb)
        bits[offsets[cb]:offsets[cb + 1], :] = codewords[cb][positions].T
    gold = model.scrambling_sequence(desc.c_init, total * desc.qm).reshape(total, desc.qm)
    return bits ^ gold


def make_beats(case):
    desc = case.desc
    rng = np.random.default_rng(case.seed)
    amplitude = model.AMPLITUDE[desc.qm]
    nominal = UNIT_LLR[desc.qm] * case.unit * 65536 / amplitude
    codewords = [rng.integers(0, 2, size=desc.ncb) for _ in range(desc.cb_count)]
    total = desc.slot_symbols
    beats = []
    for slot in range(desc.total_slots):
        bits = slot_bits(case, rng, slot, codewords)
        axes = []
        for first in (0, 1):
            level = axis_levels(bits, first) + rng.normal(0.0, NOISE_SIGMA, total)
            axes.append(np.clip(np.rint(level * amplitude), -32768, 32767).astype(np.int64))
        scale = np.rint(nominal * rng.uniform(1 - SCALE_SPREAD, 1 + SCALE_SPREAD, total))
        scale = scale.astype(np.int64)

        # a few REs at the ends of the input and multiplier ranges
        extreme = rng.random(total) < EXTREME_RATE
        choice = rng.integers(0, 2, total)
        scale = np.where(extreme & (choice == 0), rng.integers(2048, 4096, total), scale)
        for axis in axes:
            full = np.where(rng.random(total) < 0.5, -32768, 32767)
            axis[:] = np.where(extreme & (choice == 1), full, axis)
        scale = np.clip(scale, 0, 4095)

        erased = rng.random(total) < case.erasures
        for beat in range(desc.beats_per_slot):
            lanes = []
            mask = 0
            for lane in range(model.LANES):
                symbol = model.LANES * beat + lane
                if symbol >= total:
                    lanes.append((0, 0, 0))
                    continue
                lanes.append((axes[0][symbol], axes[1][symbol], scale[symbol]))
                if not erased[symbol]:
                    mask |= 1 << lane
            beats.append((int(beat == desc.beats_per_slot - 1), mask, lanes))
    return beats


# ============================================================================
# Coverage
# ============================================================================


def jump_lanes(desc):
    """Per row: lanes after which the filler jump and the Ncb wrap fall."""
    geo = model.geometry(desc)
    starts = model.slot_starts(desc)
    offsets = model.symbol_offsets(desc)
    filler = [set() for _ in range(desc.qm)]
    wrap = [set() for _ in range(desc.qm)]
    for slot in range(desc.total_slots):
        for cb in range(desc.cb_count):
            q = model.row_indices(desc, starts[slot][cb], cb)[:, :-1]
            lanes = (offsets[cb] + np.arange(q.shape[1])) % model.LANES
            for row in range(desc.qm):
                if desc.filler:
                    filler[row].update(lanes[q[row] == geo.filler_start - 1].tolist())
                wrap[row].update(lanes[q[row] == geo.length - 1].tolist())
    return filler, wrap


def edge_lanes(desc):
    offsets = model.symbol_offsets(desc)[1:-1]
    return sorted({offset % model.LANES for offset in offsets if offset % model.LANES})


def require(condition, message):
    if not condition:
        raise SystemExit(f"generate.py: coverage not met: {message}")


def check_coverage(case, beats):
    desc = case.desc
    geo = model.geometry(desc)
    if case.name == "workload":
        require(desc.qm == 6 and desc.slots == 2 and desc.transmissions == 2,
                "workload must be 64QAM over 2 slots x 2 transmissions")
        require(all(desc.qm * count < geo.length for count in desc.symbols),
                "workload code blocks must have E below L")
        require(desc.cb_count >= 3 and desc.filler > 0, "workload needs several code blocks and filler")
    if case.name == "contend":
        offsets = model.symbol_offsets(desc)
        require(desc.total_slots >= 2 and desc.slot_symbols - offsets[1] >= 8 * 120,
                "contend needs 120 beats of later code blocks after code block 0 of the last slot")
    if case.name == "tboms8":
        require(desc.total_slots == 8 and desc.slots == 4 and desc.filler > 0,
                "tboms8 must have 4 slots x 2 transmissions with filler")
    if case.name == "repetition":
        require(any(desc.qm * count > geo.length for count in desc.symbols), "no E above L")
        require(any(count > geo.length for count in desc.symbols), "no row longer than L")
        require(desc.transmissions > 4, "RV list does not wrap")
    if case.name == "edges":
        filler, wrap = jump_lanes(desc)
        require(any(len(lanes) == 8 for lanes in filler), "filler jump not at every lane in one row")
        require(any(len(lanes) == 8 for lanes in wrap), "Ncb wrap not at every lane in one row")
        require(len(edge_lanes(desc)) >= 3, "fewer than three lanes of code-block edges")
        require(desc.slot_symbols % model.LANES != 0, "no short last beat")
        histogram = cycles.words_per_beat(desc, beats)
        require(max(histogram) >= 4, "no beat completes four words")
    if case.name == "shortest":
        require(geo.length == model.MIN_LENGTH and min(desc.symbols) == model.MIN_SYMBOLS,
                "shortest must sit at the shortest legal L and SYMBOLS")
    if case.name == "dense":
        require(cycles.worst_window(desc, beats) == cycles.WINDOW_WORDS,
                "dense must reach exactly the words per row that RESERVE covers")
        require(desc.cb_count == 16, "dense must fill every code-block slot of the descriptors")


# ============================================================================
# Files
# ============================================================================


def write_case(directory, case):
    desc = case.desc
    failures = model.check_descriptor(desc)
    require(not failures, f"{case.name}: {', '.join(failures)}")
    beats = make_beats(case)
    check_coverage(case, beats)
    os.makedirs(directory, exist_ok=True)
    registers = model.encode_registers(desc)
    model.write_hex(os.path.join(directory, "meta.hex"), model.meta_words(desc, beats), 8)
    model.write_hex(os.path.join(directory, "regs.hex"),
                    [value for pair in registers for value in pair], 8)
    model.write_hex(os.path.join(directory, "beats.hex"),
                    [model.pack_beat(*beat) for beat in beats], 91)
    low, high = model.expected_lines(desc, beats)
    model.write_hex(os.path.join(directory, "expect_lo.hex"), low, 96)
    model.write_hex(os.path.join(directory, "expect_hi.hex"), high, 96)
    return summary(case, beats, low, high)


def write_bad_case(directory, case):
    desc = case.desc
    failures = model.check_descriptor(desc)
    require(sorted(failures) == sorted(case.failures),
            f"{case.name} should fail {list(case.failures)}, fails {failures}")
    os.makedirs(directory, exist_ok=True)
    registers = model.encode_registers(desc)
    meta = [len(registers), 0, 0, desc.beats_per_cb, 0, desc.qm // 2 - 1, desc.ncb, 0]
    model.write_hex(os.path.join(directory, "meta.hex"), meta, 8)
    model.write_hex(os.path.join(directory, "regs.hex"),
                    [value for pair in registers for value in pair], 8)
    for name in ("beats.hex", "expect_lo.hex", "expect_hi.hex"):
        model.write_hex(os.path.join(directory, name), [], 8)
    return {"name": case.name, "desc": desc, "beats": 0, "covers": case.covers,
            "failure": ", ".join(failures)}


def summary(case, beats, low, high):
    desc = case.desc
    state, _ = model.receive(desc, beats)
    saturated = 0
    demapped = 0
    for slot in model.split_slots(desc, beats)[0]:
        llrs = model.demap(slot.i, slot.q, slot.scale, desc.qm)[slot.written]
        saturated += int(np.sum(np.abs(llrs) == model.LLR_LIMIT))
        demapped += llrs.size
    inexact = int(np.sum((state.positive > model.SUM_LIMIT) | (state.negative < -model.SUM_LIMIT)))
    low_values = np.array([model.unpack_readout(line) for line in low])
    high_values = np.array([model.unpack_readout(line) for line in high])
    return {"name": case.name, "desc": desc, "beats": len(beats), "covers": case.covers,
            "llrs": model.offered_llrs(desc, beats),
            "saturated": saturated / max(1, demapped),
            "inexact": inexact,
            "open_lanes": int(np.sum(low_values != high_values)),
            "most_contributions": int(state.count.max())}


def write_readme(path, rows):
    header = ("Case", "Qm", "BG", "Zc", "Ncb", "F", "CBs", "Slots", "Beats", "Covers")
    table = []
    for row in rows:
        desc = row["desc"]
        table.append((row["name"], str(desc.qm), str(desc.base_graph), str(desc.zc), str(desc.ncb),
                      str(desc.filler), str(desc.cb_count),
                      str(desc.total_slots) if row["beats"] else "0",
                      str(row["beats"]), row["covers"]))
    widths = [max(len(header[column]), *(len(line[column]) for line in table))
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    with open(path, "w") as handle:
        handle.write(".. generated by tests/cases/generate.py\n\n")
        handle.write("Test cases\n==========\n\n")
        handle.write(
            "Each directory holds one block for the top-level testbench, written by "
            "tests/cases/generate.py from the reference model with fixed seeds. "
            "The equalized symbols are noisy constellation points of TS 38.211, 5.1, "
            "whose scale puts most LLRs well inside -31..31 and saturates a few. "
            "The expected readout gives a lower and an upper bound per LLR, equal "
            "wherever no order of the contributions can reach the 8-bit limit. "
            "Cases whose names start with bad\\_ hold an invalid descriptor and must "
            "end in the ERROR event alone. Their meta.hex gives zero beats, code "
            "blocks and slots, and their beats and expected files hold only the "
            "header line.\n\n"
            f"The descriptor checks ask for at least {model.MIN_SYMBOLS} symbols in every "
            f"code block and Ncb - F of at least {model.MIN_LENGTH}, because within "
            f"these limits one row completes at most {cycles.WINDOW_WORDS} words from "
            f"the beats in flight after the almost-full flag, exactly what RESERVE "
            f"covers. Every code block must therefore carry at least "
            f"{model.MIN_SYMBOLS} Qm bits in each slot. The shortest case sits at both "
            f"limits, dense reaches the {cycles.WINDOW_WORDS} words, and "
            f"bad\\_symbols\\_limit and bad\\_length are one below them. "
            "The cases are listed below.\n\n")
        handle.write(rule + "\n" + line(header) + "\n" + rule + "\n")
        for cells in table:
            handle.write(line(cells) + "\n")
        handle.write(rule + "\n")


# ============================================================================
# Main
# ============================================================================


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--output", default=HERE, help="folder for the case directories")
    args = parser.parse_args(argv)

    rows = []
    for case in CASES:
        row = write_case(os.path.join(args.output, case.name), case)
        rows.append(row)
        print(f"{case.name:17} {row['beats']:5} beats {row['llrs']:7} LLRs  "
              f"demapper saturated {100 * row['saturated']:4.1f}%  "
              f"contributions up to {row['most_contributions']:3}  "
              f"inexact positions {row['inexact']:4}  open readout lanes {row['open_lanes']:4}")
    for case in BAD_CASES:
        row = write_bad_case(os.path.join(args.output, case.name), case)
        rows.append(row)
        print(f"{case.name:17}     0 beats  fails {row['failure']}")
    write_readme(os.path.join(args.output, "README.rst"), rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
