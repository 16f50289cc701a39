"""Model self-checks and code measurements"""

import numpy as np

from .code import (COLUMNS, EDGES, INFO_COLUMNS, LANES, SHIFTS, channel, encode, position_words,
                   random_information, syndrome)
from .window import Window, WindowConfig

CURVE_RATES = (0.0001, 0.0002, 0.0005, 0.001, 0.002, 0.005, 0.01, 0.02)
CURVE_FRAME_LENGTH = 286
BER_LIMIT = 1e-4


def decode_frame(word, decisions, reliable, cfg):
    """Decode one frame alone and return its decisions and marks [T][8][64]."""
    window = Window()
    length = word.shape[0]
    retired = []
    for index in range(length):
        out = window.step(position_words(decisions[index], reliable[index]), index == 0, cfg)
        if out is not None:
            retired.append(out)
    out = window.step(None, False, cfg)
    if out is not None:
        retired.append(out)
    retired.extend(window.flush(cfg))
    result = np.zeros_like(word)
    marks = np.zeros_like(word)
    for out in retired:
        result[out.index] = out.decisions
        marks[out.index] = out.marks
    return result, marks


def error_counts(rng, error_rate, positions, cfg):
    """Return (bits, channel errors, decoder errors) over the information bits of
    positions 0..T-3 of enough frames to cover `positions` positions."""
    length = cfg.frame_len
    bits = channel_errors = decoder_errors = 0
    while bits < positions * INFO_COLUMNS * LANES:
        word = encode(random_information(rng, length))
        decisions, reliable = channel(rng, word, error_rate)
        result, _ = decode_frame(word, decisions, reliable, cfg)
        carried = slice(0, length - 2)
        bits += (length - 2) * INFO_COLUMNS * LANES
        channel_errors += int((decisions[carried, :INFO_COLUMNS] != word[carried, :INFO_COLUMNS]).sum())
        decoder_errors += int((result[carried, :INFO_COLUMNS] != word[carried, :INFO_COLUMNS]).sum())
    return bits, channel_errors, decoder_errors


def threshold_curve(positions, seed, rates=None):
    """Print pre-FEC against post-decoder bit error rate, freezing on and off."""
    rates = rates or CURVE_RATES
    configs = (("reset levels", WindowConfig(frame_len=CURVE_FRAME_LENGTH)),
               ("freezing off", WindowConfig(freeze_en=0, frame_len=CURVE_FRAME_LENGTH)))
    print(f"frame length {CURVE_FRAME_LENGTH}, at least {positions} positions per point, seed {seed}")
    print(f"{'p':>9} {'config':>13} {'bits':>8} {'channel BER':>12} {'decoder BER':>12}")
    highest = {}
    for error_rate in rates:
        for name, cfg in configs:
            rng = np.random.default_rng([seed, int(error_rate * 1e6)])
            bits, before, after = error_counts(rng, error_rate, positions, cfg)
            print(f"{100 * error_rate:8.4f}% {name:>13} {bits:8d} {before / bits:12.2e} {after / bits:12.2e}", flush=True)
            if after / bits < BER_LIMIT and highest.get(name, -1) < error_rate:
                highest[name] = error_rate
    for name, _ in configs:
        print(f"highest p with decoder BER below {BER_LIMIT:g} ({name}): {highest.get(name, 'none')}")
    return highest


# low-weight codewords at a frame end

def tail_columns(length, positions, terminated):
    """Return (bit names, syndromes) of the bits of the last `positions` positions
    that can be nonzero, with each syndrome packed into an int over rows below T."""
    first_row = length - positions
    names = []
    syndromes = []
    for index in range(length - positions, length):
        for column in range(COLUMNS):
            if terminated and index >= length - 2 and column < INFO_COLUMNS:
                continue
            for lane in range(LANES):
                value = 0
                for edge in range(EDGES):
                    row = index + edge
                    if row >= length:
                        continue
                    check = (lane + SHIFTS[edge][column]) % LANES
                    value |= 1 << ((row - first_row) * LANES + check)
                names.append((index, column, lane))
                syndromes.append(value)
    return names, syndromes


def low_weight_codewords(length, positions, terminated, max_weight=4):
    """Return the lowest-weight nonzero pattern with zero syndrome among the tail bits,
    searched exhaustively up to `max_weight`, or None."""
    names, syndromes = tail_columns(length, positions, terminated)
    count = len(syndromes)
    where = {}
    for number, value in enumerate(syndromes):
        where.setdefault(value, []).append(number)

    # weight 2: two bits with one syndrome
    for value, numbers in where.items():
        if len(numbers) > 1:
            return [names[numbers[0]], names[numbers[1]]]

    # weight 3 and 4 from the sums of pairs
    pairs = {}
    for first in range(count):
        for second in range(first + 1, count):
            value = syndromes[first] ^ syndromes[second]
            if max_weight >= 3:
                for third in where.get(value, ()):
                    if third != first and third != second:
                        return [names[first], names[second], names[third]]
            if max_weight >= 4:
                other = pairs.get(value)
                if other is not None and first not in other and second not in other:
                    return [names[first], names[second], names[other[0]], names[other[1]]]
                pairs.setdefault(value, (first, second))
    return None


def min_weight_report(length=12, positions=3):
    print(f"low-weight search over the last {positions} positions of a frame of {length}, weights 2 to 4")
    failures = 0
    for terminated in (True, False):
        label = "terminated" if terminated else "unterminated (bad input)"
        found = low_weight_codewords(length, positions, terminated)
        if found is None:
            print(f"  {label}: no codeword of weight 4 or less")
        else:
            print(f"  {label}: codeword of weight {len(found)}: {found}")
        if terminated != (found is None):
            failures += 1
    print(f"min-weight check {'failed' if failures else 'passed'}")
    return 1 if failures else 0


# self-test

class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def check(self, name, condition, detail=""):
        status = "pass" if condition else "FAIL"
        print(f"{status}  {name}{(': ' + detail) if detail else ''}", flush=True)
        if condition:
            self.passed += 1
        else:
            self.failed.append(name)


def cut_frame_marks(rng, length, cut, cfg):
    """Decode a frame whose positions from `cut` on never arrive, then flush."""
    word = encode(random_information(rng, length))
    window = Window()
    retired = []
    for index in range(cut):
        out = window.step(position_words(word[index], np.ones_like(word[index])), index == 0, cfg)
        if out is not None:
            retired.append(out)
    retired.extend(window.flush(cfg))
    return {out.index: out.marks for out in retired}


def framer_trace(header_flips):
    """Run one lane of three back-to-back frames of four positions through the slice
    model and return the number of positions that come out."""
    from .slice import Slice, SliceConfig
    rng = np.random.default_rng(5)
    words = []
    for frame in range(3):
        word = encode(random_information(rng, 4))
        words.extend(frame_words_of(word, header_flips.get(frame, ())))
    count = len(words) + 4096
    valid = [[1 if cycle < len(words) else 0, 0, 0, 0] for cycle in range(count)]
    data = [words[cycle] if cycle < len(words) else 0 for cycle in range(count)]
    out = Slice(SliceConfig(frame_len=4)).run(valid, data)
    return len(out[0]) // 64


def frame_words_of(word, flips):
    from .code import frame_words
    return frame_words(word, np.ones_like(word), flips)


def selftest():
    tally = Tally()
    rng = np.random.default_rng(2024)

    # check the encoder against every row
    for length in (4, 12, 286):
        word = encode(random_information(rng, length))
        tally.check(f"encoder, T = {length}, every row satisfied", not syndrome(word).any())
    word = encode(random_information(rng, 12))
    word[5, 3, 17] ^= 1
    tally.check("syndrome check sees a flipped bit (bad input)", syndrome(word).any())

    # decode error-free frames
    for length, freeze_en in ((12, 0), (12, 1), (286, 0)):
        cfg = WindowConfig(freeze_en=freeze_en, frame_len=length)
        word = encode(random_information(rng, length))
        decisions, reliable = channel(rng, word, 0.0)
        result, marks = decode_frame(word, decisions, reliable, cfg)
        tally.check(f"error-free frame, T = {length}, freeze_en = {freeze_en}, decisions equal the codeword",
                    np.array_equal(result, word))
        tally.check(f"error-free frame, T = {length}, freeze_en = {freeze_en}, every mark 1",
                    bool(marks.all()), f"{int(marks.sum())} of {marks.size} marks set")

    # known zeros ignore what arrives
    length = 12
    cfg = WindowConfig(freeze_en=0, frame_len=length)
    word = encode(random_information(rng, length))
    decisions, reliable = channel(rng, word, 0.0)
    decisions[length - 2:, :INFO_COLUMNS] ^= 1
    result, marks = decode_frame(word, decisions, reliable, cfg)
    tally.check("known zeros decide 0 with mark 1 whatever is received",
                not result[length - 2:, :INFO_COLUMNS].any() and bool(marks[length - 2:, :INFO_COLUMNS].all()))

    # freeze level 0 freezes every bit once its rows are valid
    cfg = WindowConfig(freeze_en=1, freeze_level=0, mark_level=15, frame_len=length)
    decisions, reliable = channel(rng, word, 0.0)
    result, marks = decode_frame(word, decisions, reliable, cfg)
    tally.check("freeze level 0 marks every bit", bool(marks.all()) and np.array_equal(result, word))

    # row rule on a frame cut after position 6
    cfg = WindowConfig(freeze_en=0, frame_len=length)
    marks = cut_frame_marks(rng, length, 7, cfg)
    tally.check("cut frame: positions 5 and 6 marked 0 by the row rule",
                not marks[5].any() and not marks[6].any())
    tally.check("cut frame: position 4 keeps its marks", bool(marks[4].any()))

    # decoding gain at a low error rate
    cfg = WindowConfig(frame_len=CURVE_FRAME_LENGTH)
    bits, before, after = error_counts(np.random.default_rng(9), 0.002, 284, cfg)
    tally.check("decoder corrects at p = 0.2%", after * 4 <= before,
                f"{before} channel errors, {after} after decoding in {bits} bits")

    # frame-end termination
    tally.check("no codeword of weight 4 or less in a terminated frame end",
                low_weight_codewords(12, 3, True) is None)
    tally.check("weight-2 codeword found without termination (bad input)",
                low_weight_codewords(12, 3, False) is not None)

    # framer tolerance and flywheel
    tally.check("framer: three FAW bit errors still match", framer_trace({1: (0, 9, 18)}) == 12)
    tally.check("framer: one missed FAW keeps the frame", framer_trace({1: (0, 9, 18, 27)}) == 12)
    tally.check("framer: first FAW with four errors is not found", framer_trace({0: (0, 9, 18, 27)}) == 8)

    print(f"{tally.passed} passed, {len(tally.failed)} failed")
    for name in tally.failed:
        print(f"  failed: {name}")
    return 1 if tally.failed else 0
