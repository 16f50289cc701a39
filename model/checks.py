"""Model self-checks and code measurements"""

import os

import numpy as np

from .code import (COLUMNS, EDGES, FRAME_LENGTH_DEFAULT, INFO_COLUMNS, LANES, OUTPUT_WORDS, PAYLOAD_BITS,
                   PUNCTURED, PUNCTURED_COLUMN, PUNCTURED_LANES, SHIFTS, WORDS, bound_schedule, bound_violation,
                   channel, encode, fill_count, frame_size, frame_words, known_zero_mask, output_words,
                   payload_bytes, payload_mask, position_words, random_information, syndrome)
from .window import Window, WindowConfig

CURVE_RATES = (0.0001, 0.0002, 0.0005, 0.001, 0.002, 0.005, 0.01, 0.02)
CURVE_FRAME_LENGTH = FRAME_LENGTH_DEFAULT
FROZEN_SHIFTS = tuple(tuple(row[:PUNCTURED_COLUMN]) + (frozen,) for row, frozen in zip(SHIFTS, (0, 30, 26)))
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
    """Return (bits, channel errors, decoder errors) over the payload bits of enough
    frames to cover `positions` positions (known-zero fill and termination excluded)."""
    length = cfg.frame_len
    payload = payload_mask(length)
    bits = channel_errors = decoder_errors = 0
    while bits < positions * INFO_COLUMNS * LANES:
        word = encode(random_information(rng, length))
        decisions, reliable = channel(rng, word, error_rate)
        result, _ = decode_frame(word, decisions, reliable, cfg)
        bits += int(payload.sum())
        channel_errors += int((decisions != word)[payload].sum())
        decoder_errors += int((result != word)[payload].sum())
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


# lifted graph: 4-cycles and punctured members

def base_four_cycles(shifts=SHIFTS):
    """Return every closed path of length 4 in the lifted graph, found from the shifts.

    A path runs bit (p1, c1) -edge a- row p1+a -edge b- bit (p2, c2) -edge c- row p2+c
    -edge d- bit (p1, c1), with p2 - p1 = a - b = d - c and no edge taken twice in a row.
    It closes in the lifted graph when S[a][c1] - S[b][c2] + S[c][c2] - S[d][c1] is 0
    mod 64, and it then closes for every lane."""
    found = []
    for first in range(COLUMNS):
        for second in range(COLUMNS):
            for a in range(EDGES):
                for b in range(EDGES):
                    for c in range(EDGES):
                        for d in range(EDGES):
                            if a - b != d - c or d == a or c == b:
                                continue
                            if first == second and a == b:
                                continue
                            total = shifts[a][first] - shifts[b][second] + shifts[c][second] - shifts[d][first]
                            if total % LANES == 0:
                                found.append((first, second, a, b, c, d))
    return found


def member_lists(length, shifts):
    """Return {(row, check): [(position, column, lane), ...]} for a frame of `length`."""
    members = {}
    for index in range(length):
        for column in range(COLUMNS):
            for lane in range(LANES):
                for edge in range(EDGES):
                    row = index + edge
                    if row >= length:
                        continue
                    check = (lane + shifts[edge][column]) % LANES
                    members.setdefault((row, check), []).append((index, column, lane))
    return members


def lifted_four_cycles(shifts=SHIFTS, length=8):
    """Count pairs of bits that share two or more checks in the lifted graph of a frame
    of `length` positions, by enumerating the members of every check."""
    shared = {}
    for bits in member_lists(length, shifts).values():
        for number, first in enumerate(bits):
            for second in bits[number + 1:]:
                key = (first, second)
                shared[key] = shared.get(key, 0) + 1
    pairs = [key for key, count in shared.items() if count >= 2]
    return len(pairs), (pairs[0] if pairs else None)


def punctured_collisions(shifts=SHIFTS, length=8):
    """Return the checks of a frame of `length` positions that hold two or more punctured
    members, as {(row, check): members}."""
    found = {}
    for key, bits in member_lists(length, shifts).items():
        punctured = [bit for bit in bits if PUNCTURED[bit[1], bit[2]]]
        if len(punctured) > 1:
            found[key] = punctured
    return found


def shift_survey():
    """Return the (S[1][7], S[2][7]) pairs, all else as in the table, that keep the
    punctured images disjoint and the lifted graph free of 4-cycles."""
    lanes = set(PUNCTURED_LANES)
    good = []
    for first in range(LANES):
        for second in range(LANES):
            shifts = [list(row) for row in SHIFTS]
            shifts[1][PUNCTURED_COLUMN] = first
            shifts[2][PUNCTURED_COLUMN] = second
            images = [{(lane + shifts[edge][PUNCTURED_COLUMN]) % LANES for lane in lanes} for edge in range(EDGES)]
            disjoint = all(not images[one] & images[other] for one in range(EDGES) for other in range(one + 1, EDGES))
            if disjoint and not base_four_cycles(shifts):
                good.append((first, second))
    return good


# low-weight codewords at a frame end

class CosetReducer:
    """Reduce syndromes modulo the span of the punctured bits' syndromes, so that two
    patterns of sent bits compare equal when punctured bits can make up the difference."""

    def __init__(self):
        self.basis = {}
        self.dependent = []

    def reduce(self, value):
        for pivot in sorted(self.basis, reverse=True):
            if (value >> pivot) & 1:
                value ^= self.basis[pivot]
        return value

    def add(self, name, value):
        value = self.reduce(value)
        if value == 0:
            self.dependent.append(name)
        else:
            self.basis[value.bit_length() - 1] = value


def tail_bits(length, positions, terminated, shifts):
    """Return (sent, punctured) lists of (name, syndrome) for the bits of the last
    `positions` positions that can be nonzero.  A syndrome is an int over the rows from
    the first tail position to T-1.  With termination, known zeros (termination and
    fill) are left out."""
    first_row = length - positions
    known_zero = known_zero_mask(length)
    sent = []
    punctured = []
    for index in range(first_row, length):
        for column in range(COLUMNS):
            for lane in range(LANES):
                if terminated and known_zero[index, column, lane]:
                    continue
                value = 0
                for edge in range(EDGES):
                    row = index + edge
                    if row >= length:
                        continue
                    check = (lane + shifts[edge][column]) % LANES
                    value |= 1 << ((row - first_row) * LANES + check)
                name = (index, column, lane)
                (punctured if PUNCTURED[column, lane] else sent).append((name, value))
    return sent, punctured


def low_weight_codewords(length, positions, terminated, max_weight=4, shifts=SHIFTS):
    """Return the sent bits of the lowest-weight nonzero codeword among the tail bits,
    counting only sent bits (punctured bits are free), searched exhaustively up to
    `max_weight`, or None.  A codeword of punctured bits alone returns weight 0 as
    ('punctured', names)."""
    sent, punctured = tail_bits(length, positions, terminated, shifts)
    reducer = CosetReducer()
    for name, value in punctured:
        reducer.add(name, value)
    if reducer.dependent:
        return [("punctured", reducer.dependent)]
    names = [name for name, _ in sent]
    syndromes = [reducer.reduce(value) for _, value in sent]
    count = len(syndromes)

    # weight 1: a sent bit that punctured bits cancel
    for number, value in enumerate(syndromes):
        if value == 0:
            return [names[number]]

    # weight 2: two bits with one syndrome
    where = {}
    for number, value in enumerate(syndromes):
        where.setdefault(value, []).append(number)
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


def inner_low_weight(first, positions, max_weight=3, shifts=SHIFTS):
    """Return the sent bits of a codeword of weight `max_weight` or less (3 at most) made
    of the bits of `positions` positions from `first` inside a frame, punctured bits
    free, or None.  Every row the bits reach counts."""
    reducer = CosetReducer()
    names = []
    syndromes = []
    for index in range(first, first + positions):
        for column in range(COLUMNS):
            for lane in range(LANES):
                value = 0
                for edge in range(EDGES):
                    check = (lane + shifts[edge][column]) % LANES
                    value |= 1 << ((index + edge - first) * LANES + check)
                if PUNCTURED[column, lane]:
                    reducer.add((index, column, lane), value)
                else:
                    names.append((index, column, lane))
                    syndromes.append(value)
    if reducer.dependent:
        return [("punctured", reducer.dependent)]
    syndromes = [reducer.reduce(value) for value in syndromes]
    where = {}
    for number, value in enumerate(syndromes):
        if value == 0:
            return [names[number]]
        where.setdefault(value, []).append(number)
    for numbers in where.values():
        if len(numbers) > 1:
            return [names[numbers[0]], names[numbers[1]]]
    if max_weight >= 3:
        for one in range(len(syndromes)):
            for other in range(one + 1, len(syndromes)):
                for third in where.get(syndromes[one] ^ syndromes[other], ()):
                    if third != one and third != other:
                        return [names[one], names[other], names[third]]
    return None


def describe(found, max_weight=4):
    if found is None:
        return f"no codeword of weight {max_weight} or less"
    if found[0][0] == "punctured":
        return f"codeword of punctured bits alone: {found[0][1]}"
    return f"codeword of weight {len(found)}: {found}"


def min_weight_report():
    """Search the frame ends and the inside of a frame, then the bad inputs.  A run
    expected clean fails the command when it finds a codeword."""
    print("low-weight search in sent bits, punctured bits free, known zeros left out", flush=True)
    runs = (
        (f"T = {FRAME_LENGTH_DEFAULT}, last 5 positions", lambda: low_weight_codewords(FRAME_LENGTH_DEFAULT, 5, True), True, 4),
        ("T = 294, last 5 positions", lambda: low_weight_codewords(294, 5, True), None, 4),
        ("T = 12, last 3 positions", lambda: low_weight_codewords(12, 3, True), True, 4),
        ("inside a frame, positions 100 to 102", lambda: inner_low_weight(100, 3), True, 3),
        (f"T = {FRAME_LENGTH_DEFAULT}, frozen shifts 30 and 26, last 5 positions",
         lambda: low_weight_codewords(FRAME_LENGTH_DEFAULT, 5, True, shifts=FROZEN_SHIFTS), None, 4),
        ("inside a frame, frozen shifts 30 and 26, positions 100 to 102",
         lambda: inner_low_weight(100, 3, shifts=FROZEN_SHIFTS), None, 3),
        ("T = 12, last 3 positions, unterminated (bad input)", lambda: low_weight_codewords(12, 3, False), False, 4),
    )
    failures = 0
    for label, search, expect_clean, max_weight in runs:
        found = search()
        print(f"  {label}: {describe(found, max_weight)}", flush=True)
        if expect_clean is not None and expect_clean != (found is None):
            failures += 1
            print(f"    unexpected result")
    print(f"min-weight check {'failed' if failures else 'passed'} ({failures} unexpected)")
    return 1 if failures else 0


def cycle_report():
    """Print the 4-cycle and punctured-member searches on the table and the frozen shifts."""
    failures = 0
    for label, shifts, expect_clean in (("table", SHIFTS, True), ("frozen shifts 30 and 26", FROZEN_SHIFTS, None)):
        cycles = base_four_cycles(shifts)
        lifted, example = lifted_four_cycles(shifts)
        collisions = punctured_collisions(shifts)
        print(f"  {label}: {len(cycles)} closing 4-paths from the shifts, {lifted} bit pairs sharing two checks "
              f"in a lifted frame of 8 (example {example}), {len(collisions)} checks with two punctured members")
        if (len(cycles) == 0) != (lifted == 0):
            failures += 1
        if expect_clean and (cycles or lifted or collisions):
            failures += 1
    good = shift_survey()
    print(f"  {len(good)} of 4096 pairs (S[1][7], S[2][7]) keep the punctured images disjoint and no 4-cycle; "
          f"(21, 43) {'is' if (21, 43) in good else 'is not'} one of them", flush=True)

    # count the pairs without a codeword of 3 sent bits inside a frame
    clean = []
    for first, second in good:
        shifts = [list(row) for row in SHIFTS]
        shifts[1][PUNCTURED_COLUMN], shifts[2][PUNCTURED_COLUMN] = first, second
        if inner_low_weight(100, 3, shifts=shifts) is None:
            clean.append((first, second))
    print(f"  {len(clean)} of these {len(good)} pairs have no codeword of 3 or fewer sent bits in positions "
          f"100 to 102{': ' + str(clean) if clean else ''}")
    print(f"cycle check {'failed' if failures else 'passed'}")
    return 1 if failures else 0


# self-test

PENDING = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "signoff", "pending")


def pending_keys():
    """Keys of the open items in signoff/pending."""
    keys = set()
    if os.path.isfile(PENDING):
        with open(PENDING) as stream:
            for line in stream:
                if line.strip() and not line.lstrip().startswith("#"):
                    keys.add(line.split()[0])
    return keys


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = []
        self.listed = []
        self.pending = pending_keys()

    def check(self, name, condition, detail="", listed=None):
        """Judge one check. A check named by a key of signoff/pending is a listed miss
        while it fails, and fails once it passes, so that its row is removed."""
        if listed and listed in self.pending:
            status = "listed" if not condition else "FAIL"
            if condition:
                detail = f"passes, but stays open as {listed} in signoff/pending"
        else:
            status = "pass" if condition else "FAIL"
        print(f"{status}  {name}{(': ' + detail) if detail else ''}", flush=True)
        if status == "pass":
            self.passed += 1
        elif status == "listed":
            self.listed.append(f"{name} ({listed})")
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


def lane_run(streams, length, end_gap=4096):
    """Run lane 0 of the slice model on `streams`, a list of (words, cycles), and return
    the od words and the lane."""
    from .slice import Slice, SliceConfig
    words = [value for stream, _ in streams for value in stream]
    cycles = [cycle for _, stream_cycles in streams for cycle in stream_cycles]
    count = cycles[-1] + 1 + end_gap
    valid = [[0, 0, 0, 0] for _ in range(count)]
    data = [0] * count
    for value, cycle in zip(words, cycles):
        valid[cycle][0] = 1
        data[cycle] = value
    model = Slice(SliceConfig(lane_en=1, frame_len=length))
    out = model.run(valid, data)
    return out[0], model.lanes[0]


def framer_trace(header_flips):
    """Run one lane of three back-to-back frames of four positions through the slice
    model and return the number of positions that come out."""
    rng = np.random.default_rng(5)
    words = []
    for frame in range(3):
        word = encode(random_information(rng, 4))
        words.extend(frame_words(word, np.ones_like(word), header_flips.get(frame, ())))
    out, _ = lane_run([(words, list(range(len(words))))], 4)
    return len(out) // OUTPUT_WORDS


def payload_of(info):
    """Return the payload bytes of a frame's information bits, bit b of byte k being
    information bit 8k + b in the order 448 p + 64 c + lane."""
    return np.packbits(info.reshape(-1), bitorder="little").tobytes()[:PAYLOAD_BITS // 8]


def selftest():
    tally = Tally()
    rng = np.random.default_rng(2024)
    default = FRAME_LENGTH_DEFAULT

    # check the encoder against every row
    for length in (4, 12, default):
        word = encode(random_information(rng, length))
        tally.check(f"encoder, T = {length}, every row satisfied", not syndrome(word).any())
    word = encode(random_information(rng, 12))
    word[5, 3, 17] ^= 1
    tally.check("syndrome check sees a flipped bit (bad input)", syndrome(word).any())

    # known-zero fill and termination
    zero = known_zero_mask(default)
    fill = zero.copy()
    fill[default - 2:] = False
    tally.check(f"T = {default}: 704 fill bits in columns 3 to 6 of position 291 and all of 292",
                int(fill.sum()) == 704 and bool(fill[291, 3:7].all()) and bool(fill[292, :7].all())
                and int(zero.sum()) == 704 + 2 * 448, f"{int(fill.sum())} fill bits")
    tally.check("T = 294: fill is columns 3 to 6 of position 291", int(known_zero_mask(294)[:292].sum()) == 256)
    tally.check("T = 12: no fill", int(known_zero_mask(12).sum()) == 2 * 448)
    info = random_information(rng, default)
    tally.check("random information leaves every known-zero bit 0", not info[zero[:, :INFO_COLUMNS]].any())
    info[291, 5, 9] = 1
    try:
        encode(info)
        rejected = False
    except ValueError:
        rejected = True
    tally.check("encoder rejects a nonzero fill bit (bad input)", rejected)

    # frame sizes
    tally.check(f"T = {default}: 14 fill words, frame of 18,368 words",
                fill_count(default) == 14 and frame_size(default) == 18_368)
    tally.check("frame data is whole 64-word blocks for every T from 4 to 511",
                all((frame_size(length) - WORDS) % WORDS == 0 for length in range(4, 512)))

    # decode error-free frames; only columns 0 to 6 of positions 0 to T-3 are sent
    for length, freeze_en in ((12, 0), (12, 1), (default, 0)):
        cfg = WindowConfig(freeze_en=freeze_en, frame_len=length)
        word = encode(random_information(rng, length))
        decisions, reliable = channel(rng, word, 0.0)
        result, marks = decode_frame(word, decisions, reliable, cfg)
        sent = marks[:length - 2, :INFO_COLUMNS]
        tally.check(f"error-free frame, T = {length}, freeze_en = {freeze_en}, decisions equal the codeword",
                    np.array_equal(result, word), "punctured bits included")
        tally.check(f"error-free frame, T = {length}, freeze_en = {freeze_en}, every sent mark 1",
                    bool(sent.all()), f"{int(sent.sum())} of {sent.size} marks set")

    # punctured words are ignored whatever the channel SRAM holds
    length = 12
    cfg = WindowConfig(freeze_en=1, frame_len=length)
    word = encode(random_information(rng, length))
    decisions, reliable = channel(rng, word, 0.01)
    plain = Window()
    noisy = Window()
    same = True
    for index in range(length + 1 + 8):
        words = None
        garbage = None
        if index < length:
            words = position_words(decisions[index], reliable[index])
            garbage = words + [int(value) for value in rng.integers(0, 1 << 16, 2)]
        first = plain.step(words, index == 0, cfg)
        second = noisy.step(garbage, index == 0, cfg)
        if first is not None:
            same &= np.array_equal(first.decisions, second.decisions) and np.array_equal(first.marks, second.marks)
    tally.check("punctured words 62 and 63 never change a decision or mark", same)

    # known zeros ignore what arrives
    for length, rows in ((12, slice(10, 12)), (default, slice(291, 295))):
        cfg = WindowConfig(freeze_en=0, frame_len=length)
        word = encode(random_information(rng, length))
        decisions, reliable = channel(rng, word, 0.0)
        zero = known_zero_mask(length)
        decisions[zero] ^= 1
        result, marks = decode_frame(word, decisions, reliable, cfg)
        tally.check(f"T = {length}: known zeros decide 0 with mark 1 whatever is received",
                    not result[zero].any() and bool(marks[zero].all()))

    # freeze level 0 freezes every bit once its rows are valid
    length = 12
    word = encode(random_information(rng, length))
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

    # lifted graph
    table_paths = base_four_cycles(SHIFTS)
    table_pairs, _ = lifted_four_cycles(SHIFTS)
    tally.check("no 4-cycle in the lifted graph, from the shifts and by enumeration",
                not table_paths and table_pairs == 0)
    bad = [list(row) for row in SHIFTS]
    bad[1][PUNCTURED_COLUMN], bad[2][PUNCTURED_COLUMN] = 30, 32
    bad_pairs, example = lifted_four_cycles(bad)
    tally.check("4-cycles found with S[1][7] = 30, S[2][7] = 32 (bad input)",
                bool(base_four_cycles(bad)) and bad_pairs > 0, f"{bad_pairs} bit pairs, e.g. {example}")
    frozen_pairs, _ = lifted_four_cycles(FROZEN_SHIFTS)
    tally.check("no 4-cycle with the frozen shifts 30 and 26 either", frozen_pairs == 0)
    tally.check("no check holds two punctured members", not punctured_collisions(SHIFTS))
    collisions = punctured_collisions(FROZEN_SHIFTS)
    tally.check("checks with two punctured members found with the frozen shifts 30 and 26 (bad input)",
                bool(collisions), f"{len(collisions)} checks in a frame of 8")

    # low-weight codewords, counting sent bits only
    tally.check(f"no codeword of weight 4 or less in the last 5 positions at T = {default}",
                low_weight_codewords(default, 5, True) is None)
    found = low_weight_codewords(12, 3, True)
    tally.check("no codeword of weight 4 or less in a terminated frame end (T = 12)", found is None,
                describe(found), listed="short_frame_end")
    found = low_weight_codewords(12, 3, False)
    tally.check("codeword found without termination (bad input)", found is not None, describe(found))
    found = inner_low_weight(100, 3)
    tally.check("no codeword of weight 3 or less inside a frame (positions 100 to 102)", found is None,
                describe(found, 3), listed="sent_distance")

    # slice: one frame at the demapper bound, then silence
    length = default
    info = random_information(rng, length)
    word = encode(info)
    decisions, reliable = channel(rng, word, 0.0)
    words = frame_words(decisions, reliable)
    cycles = bound_schedule(len(words))
    tally.check("frame of 18,368 words at the bound ends in cycle 18,943",
                cycles[-1] == 18_943 and bound_violation(cycles) is None)
    out, lane = lane_run([(words, cycles)], length)
    starts = [number for number, value in enumerate(out) if value >> 16]
    tally.check(f"one frame at T = {length}: 16,408 od words, od_start on word 0 only",
                len(out) == 16_408 and starts == [0], f"{len(out)} words, starts {starts[:4]}")
    tally.check("payload byte k is the decision byte of od word k",
                payload_bytes(out) == payload_of(info[:, :INFO_COLUMNS]) and
                not any(value & 0xFF for value in out[PAYLOAD_BITS // 8:]))

    # slice: fill words skipped between frames
    length = 12
    streams = []
    expected = []
    for frame in range(3):
        word = encode(random_information(rng, length))
        decisions, reliable = channel(rng, word, 0.0)
        words = frame_words(decisions, reliable)
        start = streams[-1][1][-1] + 1 if streams else 0
        streams.append((words, list(range(start, start + len(words)))))
        for index in range(length - 2):
            expected.extend(output_words(word[index], np.ones_like(word[index])))
    out, lane = lane_run(streams, length)
    tally.check("T = 12: three frames with 24 fill words each, 3 x 10 positions out, no loss",
                len(out) == 3 * 10 * OUTPUT_WORDS and lane.lost == 0 and
                [value & 0xFF for value in out] == [value & 0xFF for value in expected])

    # slice: lane stops near a position start, where a position starts with the deskew line of its word 0
    word = encode(random_information(rng, length))
    words = frame_words(word, np.ones_like(word))
    steps = []
    for sent in (3 * 62, 4 * 62, 4 * 62 + 1, 4 * 62 + 3, 4 * 62 + 4, 5 * 62 + 1, 5 * 62 + 2):
        stream = words[:WORDS + sent]
        _, lane = lane_run([(stream, list(range(len(stream))))], length)
        steps.append((sum(step is not None for step, _ in lane.steps), lane.lost))
    tally.check("lane stop after 186, 248, 249, 251, 252, 311 and 312 position words: 3, 4, 4, 4, 5, 5 and 6 "
                "position steps, one lost frame each",
                steps == [(3, 1), (4, 1), (4, 1), (4, 1), (5, 1), (5, 1), (6, 1)], f"steps and LOST {steps}")

    # demapper bound
    cycles = bound_schedule(2000)
    tally.check("bound stream: 512 words back to back, then 62 in every 64 cycles",
                cycles[511] == 511 and cycles[512] == 513 and cycles[512 + 62 * 10] - cycles[512] == 640
                and bound_violation(cycles) is None)
    over = bound_schedule(2000, burst=17)
    tally.check("one word over the bound is found (bad input)", bound_violation(over) is not None,
                f"window of words {bound_violation(over)}")

    # framer tolerance and flywheel
    tally.check("framer: three FAW bit errors still match", framer_trace({1: (0, 9, 18)}) == 6)
    tally.check("framer: one missed FAW keeps the frame", framer_trace({1: (0, 9, 18, 27)}) == 6)
    tally.check("framer: first FAW with four errors is not found", framer_trace({0: (0, 9, 18, 27)}) == 4)

    print(f"{tally.passed} passed, {len(tally.failed)} failed, {len(tally.listed)} listed misses")
    for name in tally.failed:
        print(f"  failed: {name}")
    for name in tally.listed:
        print(f"  listed miss: {name}")
    return 1 if tally.failed else 0
