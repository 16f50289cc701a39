"""Testbench case generator"""

import os
import shutil

import numpy as np

from .checks import decode_frame
from .code import (FRAME_LENGTH_DEFAULT, INFO_COLUMNS, LANES, SHIFTS, bound_schedule, bound_violation, channel,
                   encode, frame_size, frame_words, payload_bytes, position_words, random_information)
from .slice import (GRID, LANE_COUNT, REGISTER_CONTROL, REGISTER_FRAME, REGISTER_LEVELS, REGISTER_TIMEOUT, SLOT_SPACING,
                    Slice, SliceConfig, first_line_words, register_write)
from .window import Window

# Highest pre-FEC error rate the code accepts, from `python3 -m model threshold`.
ACCEPTED_ERROR_RATE = 0.002

TIMEOUT = 512
TAIL = 3 * TIMEOUT + 1024
LATENCY_LIMIT = 720
HEADER_WORDS = 64
POSITION_WORDS = 62
OUT_WORDS = 56

# OTU-4 frame carried by one FEC frame
PAYLOAD_BYTES = 16320
PAYLOAD_SEED = 0x5A
PAYLOAD_ATTEMPTS = 40

# Far past the threshold, so that signs and minima of every check keep changing
HEAVY_ERROR_RATE = 0.03
SKEW_BOUND = 64
META_WORDS = 16

# First cycle of each lane in the runs that check latency. The testbench starts a case at
# cycle 0 of the core's step grid and lane l steps at grid cycle 8l, so these put the lanes
# at grid phases 15, 28, 42, 55 (virus, skews 0, 21, 43 and 64), 0, 21, 29 (frame_end, XQ
# aside), 40 (rates) and 3, 17, 45, 60 (freeze). A sweep of every phase on the RTL found
# the longest wait for a step at phase 55 in a steady frame and at 40 across frame starts.
GRID_STARTS = {
    "virus": (15, 36, 58, 79),
    "frame_end": (0, 19, 37, 53),
    "rates": (40, 48, 56, 64),
    "freeze": (3, 25, 61, 20),
}

# meta.hex fields beyond the counts
META_EVENT = 6
META_EVENT_LENGTH = 7
META_LATENCY = 8
META_CUT_LANES = 9
META_RESTART_SHIFT = 4
META_PAYLOAD_LANES = 10
META_BOUND_LANES = 11
META_SYNC_CYCLE = 12
META_SYNC_LANES = 13
META_LATENCY_LANES = 14
META_WRITES = 15

# FRAME.length change during traffic: the lengths, the first frame at the new one, and the
# lines before the load's grid cycle 0 at which the bench raises the write, or releases
# rst_reg_n for a write in the first clk_reg cycle after it
LENGTH_OLD = 12
LENGTH_NEW = 20
LENGTH_OLD_FRAMES = 2
LENGTH_NEW_FRAMES = 2
LENGTH_WRITE_LEAD = 48
LENGTH_RESET_LEAD = 56
LENGTH_RESET_CYCLES = 200
LENGTH_PAUSE = 1600
LENGTH_HEADER_LEAD = 100

# lanes whose freeze frame follows a frame beyond the bound
FREEZE_CUT_LANES = (0, 2, 3)
FREEZE_LEAD_DELAY = 7 * 64
FREEZE_LEAD_GAP = 2 * 64


# stimulus assembly

def lane_stream(rng, length, frames, error_rate, header_flips=None, alter=None, positions=None, information=None):
    """Return the words of `frames` frames of one lane.

    header_flips maps a frame number to the FAW bits to invert; alter(frame,
    decisions, reliable, word) may change the received bits of a frame in place;
    positions cuts the last frame after that many positions, with no fill;
    information maps a frame number to its information bits."""
    words = []
    for frame in range(frames):
        info = (information or {}).get(frame)
        if info is None:
            info = random_information(rng, length)
        word = encode(info)
        decisions, reliable = channel(rng, word, error_rate)
        if alter is not None:
            alter(frame, decisions, reliable, word)
        fill = None
        if positions is not None and frame == frames - 1:
            decisions = decisions[:positions]
            reliable = reliable[:positions]
            fill = 0
        flips = (header_flips or {}).get(frame, ())
        words.extend(frame_words(decisions, reliable, flips, fill=fill))
    return words


def place(words, start=0, rate="bound", idle_every=0, stop=None):
    """Return the cycle of every word from `start`.

    rate "bound" sends every word as early as the demapper bound allows, from a full
    bucket; rate "full" sends one word a cycle, with one idle cycle in every
    `idle_every`. stop = (word number, idle cycles) inserts a pause before a word,
    after which the bound starts again from a full bucket."""
    if rate == "bound":
        if stop is None:
            return list(bound_schedule(len(words), start))
        first = list(bound_schedule(stop[0], start))
        return first + list(bound_schedule(len(words) - stop[0], first[-1] + 1 + stop[1]))
    cycles = []
    cycle = start
    for number in range(len(words)):
        if stop is not None and number == stop[0]:
            cycle += stop[1]
        while idle_every and (cycle - start) % idle_every == idle_every - 1:
            cycle += 1
        cycles.append(cycle)
        cycle += 1
    return cycles


def assemble(lanes):
    """Merge per-lane (words, cycles) into per-cycle valid bits and data, with a tail."""
    last = max(cycles[-1] for _, cycles in lanes if cycles)
    count = last + 1 + TAIL
    valid = [[0] * LANE_COUNT for _ in range(count)]
    data = [0] * count
    for lane, (words, cycles) in enumerate(lanes):
        for value, cycle in zip(words, cycles):
            valid[cycle][lane] = 1
            data[cycle] |= value << (16 * lane)
    return valid, data


def require_bound(lanes, allowed=()):
    """Stop when a lane's stream breaks the demapper bound, except lanes in `allowed`."""
    for lane, (_, cycles) in enumerate(lanes):
        if lane in allowed:
            continue
        violation = bound_violation(cycles)
        if violation is not None:
            raise AssertionError(f"lane {lane} breaks the demapper bound between words {violation}")


def lane_mask(lanes):
    return sum(1 << lane for lane in lanes)


# case files

def write_case(root, name, setup, valid, data, expected, meta_fields=None, model=None, payload=None, writes=None):
    directory = os.path.join(root, name)
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)
    meta = [len(valid)] + [len(words) for words in expected] + [len(setup)]
    meta += [0] * (META_WORDS - len(meta))
    for index, value in (meta_fields or {}).items():
        meta[index] = value
    if writes:
        meta[META_WRITES] = len(writes)
        with open(os.path.join(directory, "writes.hex"), "w") as handle:
            handle.writelines(f"0{line:08x}{address:04x}{value:08x}{load:08x}{frame:04x}\n"
                              for line, address, value, load, frame in writes)
    with open(os.path.join(directory, "meta.hex"), "w") as handle:
        handle.writelines(f"{value:x}\n" for value in meta)
    with open(os.path.join(directory, "setup.hex"), "w") as handle:
        handle.writelines(f"{address:04x}{value:08x}\n" for address, value in setup)
    with open(os.path.join(directory, "stimulus.hex"), "w") as handle:
        for bits, value in zip(valid, data):
            mask = sum(bit << lane for lane, bit in enumerate(bits))
            handle.write(f"{mask:x}{value:016x}\n")
    for lane, words in enumerate(expected):
        with open(os.path.join(directory, f"expect_l{lane}.hex"), "w") as handle:
            handle.writelines(f"{value:05x}\n" for value in words)
    if payload is not None:
        with open(os.path.join(directory, "payload.hex"), "w") as handle:
            handle.writelines(f"{value:02x}\n" for value in payload)
    print(f"  {name}: {len(valid)} cycles, expected words {[len(words) for words in expected]}, "
          f"{len(setup)} register writes", flush=True)
    if model is not None:
        bits = sum(len(words) for words in expected) * 8
        marks = sum(lane.marks_set for lane in model.lanes)
        changed = sum(lane.changed for lane in model.lanes)
        lost = [lane.lost for lane in model.lanes]
        print(f"    {marks / max(bits, 1):.1%} of marks set, {changed} decisions differ from the channel, "
              f"lost frames {lost}", flush=True)


def configure(setup):
    cfg = SliceConfig()
    for address, value in setup:
        cfg = register_write(cfg, address, value)
    return cfg


def run_slice(setup, valid, data, core_reset=None, changes=(), exact_timeout=False):
    model = Slice(configure(setup), exact_timeout)
    expected = model.run(valid, data, core_reset, changes)
    return model, expected


def positions_out(expected):
    return [len(words) // OUT_WORDS for words in expected]


def word_cycle(lanes, lane, number):
    return lanes[lane][1][number]


# payload of one OTU-4 frame

def payload_pattern():
    """Return the 16,320 payload bytes: a byte counter mixed with its block count and a constant."""
    index = np.arange(PAYLOAD_BYTES)
    return (((index & 0xFF) ^ ((index >> 8) * 0x1D) ^ PAYLOAD_SEED) & 0xFF).astype(np.uint8)


def payload_information(payload, length):
    """Place payload byte k into the information bits of output word k.

    Word k is position k // 56, column (k % 56) // 8, and bit b of the byte is lane
    8 * (k % 8) + b. Every other information bit is a known zero."""
    info = np.zeros((length, INFO_COLUMNS, LANES), dtype=np.uint8)
    for number, value in enumerate(payload):
        position, word = divmod(number, OUT_WORDS)
        column = word // 8
        first = 8 * (word % 8)
        for bit in range(8):
            info[position, column, first + bit] = (int(value) >> bit) & 1
    return info


def payload_channel(rng, payload, length, error_rate, cfg):
    """Return the codeword and received bits of a payload frame that the model decodes to
    the payload exactly, trying fresh channel draws at `error_rate`."""
    word = encode(payload_information(payload, length))
    for attempt in range(PAYLOAD_ATTEMPTS):
        decisions, reliable = channel(rng, word, error_rate)
        result, _ = decode_frame(word, decisions, reliable, cfg)
        if (result[:, :INFO_COLUMNS] == word[:, :INFO_COLUMNS]).all():
            return word, decisions, reliable, attempt + 1
    raise RuntimeError(f"no payload frame decoded exactly at p = {error_rate} in {PAYLOAD_ATTEMPTS} draws")


# error patterns for the frame-end case

def o1_pair(decisions, reliable, length):
    """Flip two information bits of position T-1 that share a check of row T-1, the pair
    that would be a weight-2 codeword without termination."""
    first_column, first_lane = 0, 5
    second_column = 3
    check = (first_lane + SHIFTS[0][first_column]) % LANES
    second_lane = (check - SHIFTS[0][second_column]) % LANES
    for column, lane in ((first_column, first_lane), (second_column, second_lane)):
        decisions[length - 1, column, lane] ^= 1
        reliable[length - 1, column, lane] = 1


def late_error(rng, word, error_rate, cfg, positions=20, attempts=60):
    """Find received bits for `word` with an error that the decoder still carries into a
    position's retire sweep. Prefer a bit whose decision changes in that last sweep.

    The search decodes the first `positions` positions alone, which retire the
    positions below positions - 8 exactly as the whole frame does."""
    fallback = None
    settled = positions - 8
    for _ in range(attempts):
        decisions, reliable = channel(rng, word, error_rate)
        position = int(rng.integers(0, settled - 2))
        for _ in range(int(rng.integers(1, 4))):
            column = int(rng.integers(0, INFO_COLUMNS + 1))
            lane = int(rng.integers(0, LANES))
            decisions[position, column, lane] ^= 1
        history = decode_history(decisions[:positions], reliable[:positions], cfg)
        for (index, sweeps) in history.items():
            if index >= settled:
                continue
            wrong_last = sweeps[-1] != word[index]
            changed = (sweeps[-1] != sweeps[-2]) & ~wrong_last
            if changed.any():
                return decisions, reliable, "decision corrected in the retire sweep"
            if fallback is None and wrong_last.any():
                fallback = (decisions.copy(), reliable.copy())
    if fallback is None:
        raise RuntimeError("no late error pattern found")
    return fallback[0], fallback[1], "error still present at the retire sweep"


def decode_history(decisions, reliable, cfg):
    window = Window(record=True)
    for index in range(decisions.shape[0]):
        window.step(position_words(decisions[index], reliable[index]), index == 0, cfg)
    window.step(None, False, cfg)
    window.flush(cfg)
    return {index: sweeps for (frame, index), sweeps in window.history.items()}


# scenarios

def case_virus(root, error_rate):
    rng = np.random.default_rng(101)

    # hold freezing off by CONTROL alone, with a level that would freeze every bit
    setup = [(REGISTER_CONTROL, 0x2F), (REGISTER_LEVELS, 0x400)]
    lanes = []
    for start in GRID_STARTS["virus"]:
        words = lane_stream(rng, FRAME_LENGTH_DEFAULT, 1, error_rate, positions=40)
        lanes.append((words, place(words, start)))
    require_bound(lanes)
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    assert positions_out(expected) == [40] * LANE_COUNT, positions_out(expected)
    write_case(root, "virus", setup, valid, data, expected, model=model,
               meta_fields={META_LATENCY: LATENCY_LIMIT, META_BOUND_LANES: lane_mask(range(LANE_COUNT))})


def case_rates(root, error_rate):
    rng = np.random.default_rng(102)

    # freezing off by CONTROL with a level that would freeze every bit, so a lane that ignores
    # freeze_en shows at once
    length = 12
    setup = [(REGISTER_FRAME, length), (REGISTER_CONTROL, 0x0F), (REGISTER_LEVELS, 0x400)]
    rates = (HEAVY_ERROR_RATE, HEAVY_ERROR_RATE / 3, HEAVY_ERROR_RATE, HEAVY_ERROR_RATE)
    lanes = []
    for lane, start in enumerate(GRID_STARTS["rates"]):

        # invert lane + 1 FAW bits of the second header; four bits on lane 3 are one miss
        flips = {1: tuple(range(0, 8 * (lane + 1), 8))}
        words = lane_stream(rng, length, 3, rates[lane], header_flips=flips)
        lanes.append((words, place(words, start)))
    require_bound(lanes)
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    assert positions_out(expected) == [3 * (length - 2)] * LANE_COUNT, positions_out(expected)
    write_case(root, "rates", setup, valid, data, expected, model=model,
               meta_fields={META_LATENCY: LATENCY_LIMIT, META_BOUND_LANES: lane_mask(range(LANE_COUNT))})


def case_frame_end(root, error_rate):
    """Four lanes at the default T: the payload frame alone (XI), a frame beyond the
    bound and one at it (XQ), two frames at the bound (YI), the O1 pair and a late
    error (YQ)."""
    rng = np.random.default_rng(103)
    length = FRAME_LENGTH_DEFAULT
    setup = []
    cfg = configure(setup).window()
    notes = []

    # XI: the payload frame, then silence
    payload = payload_pattern()
    _, decisions, reliable, attempts = payload_channel(rng, payload, length, error_rate, cfg)
    notes.append(f"payload frame decoded exactly at draw {attempts}")
    starts = GRID_STARTS["frame_end"]
    payload_words = frame_words(decisions, reliable)
    lanes = [(payload_words, place(payload_words, starts[0]))]

    # XQ: one frame at one word a cycle, the next at the bound right after it
    beyond = lane_stream(rng, length, 1, error_rate)
    within = lane_stream(rng, length, 1, error_rate)
    beyond_cycles = place(beyond, starts[1], rate="full")
    within_cycles = place(within, beyond_cycles[-1] + 1)
    lanes.append((beyond + within, beyond_cycles + within_cycles))

    # YI: two frames at the bound, back to back
    words = lane_stream(rng, length, 2, error_rate)
    lanes.append((words, place(words, starts[2])))

    # YQ: the O1 pair in the first frame, a late error in the second
    def alter(frame, decisions, reliable, word):
        if frame == 0:
            o1_pair(decisions, reliable, length)
        if frame == 1:
            late, late_reliable, note = late_error(rng, word, error_rate, cfg)
            decisions[:] = late
            reliable[:] = late_reliable
            notes.append(f"late error: {note}")
    words = lane_stream(rng, length, 2, error_rate, alter=alter)
    lanes.append((words, place(words, starts[3])))

    require_bound(lanes, allowed=(1,))
    violation = bound_violation(within_cycles)
    if violation is not None:
        raise AssertionError(f"XQ second frame breaks the bound between words {violation}")
    if bound_violation(beyond_cycles) is None:
        raise AssertionError("XQ first frame keeps the bound")

    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    assert positions_out(expected) == [length - 2] + [2 * (length - 2)] * 3, positions_out(expected)
    assert list(payload_bytes(expected[0][:(length - 2) * OUT_WORDS])) == payload.tolist()

    # read STATUS while the second frames stream in
    sync_cycle = within_cycles[len(within) // 2]
    write_case(root, "frame_end", setup, valid, data, expected, model=model, payload=payload,
               meta_fields={META_LATENCY: LATENCY_LIMIT, META_CUT_LANES: lane_mask((1,)),
                            META_PAYLOAD_LANES: lane_mask((0,)), META_BOUND_LANES: lane_mask((0, 2, 3)),
                            META_SYNC_CYCLE: sync_cycle, META_SYNC_LANES: lane_mask((1, 2, 3)),
                            META_LATENCY_LANES: lane_mask((0, 2, 3))})
    for note in notes:
        print(f"    {note}")


def case_skew(root, error_rate):
    rng = np.random.default_rng(104)
    length = 12
    setup = [(REGISTER_FRAME, length)]
    skews = (64, 0, 129, 300)
    lanes = []
    for lane in range(LANE_COUNT):
        words = lane_stream(rng, length, 3, error_rate)
        lanes.append((words, place(words, skews[lane])))
    require_bound(lanes)
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    assert positions_out(expected) == [3 * (length - 2)] * LANE_COUNT, positions_out(expected)
    write_case(root, "skew", setup, valid, data, expected, model=model,
               meta_fields={META_EVENT: SKEW_BOUND, META_BOUND_LANES: lane_mask(range(LANE_COUNT))})


# Lane starts against XI's one frame start in skew_gap, as whole frame times and a remainder of
# cycles. XI stays silent after its frame, so no other start has a partner within the bound, even
# where it lies 60 cycles after or 68 before a multiple of the frame time.
GAP_FRAMES = 6
GAP_STARTS = ((0, 0), (GAP_FRAMES, 60), (GAP_FRAMES + 1, -68), (GAP_FRAMES, 200))


def case_skew_gap(root, error_rate):
    rng = np.random.default_rng(114)
    length = 12
    frame_time = (length + 1) * 64
    setup = [(REGISTER_FRAME, length)]
    lanes = []
    for frames, cycles in GAP_STARTS:
        words = lane_stream(rng, length, 1, error_rate)
        lanes.append((words, place(words, frames * frame_time + cycles)))
    require_bound(lanes)
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    assert positions_out(expected) == [length - 2] * LANE_COUNT, positions_out(expected)
    write_case(root, "skew_gap", setup, valid, data, expected, model=model,
               meta_fields={META_EVENT: SKEW_BOUND, META_BOUND_LANES: lane_mask(range(LANE_COUNT))})


def case_lane_stop(root, error_rate):
    rng = np.random.default_rng(105)
    length = 12
    setup = [(REGISTER_FRAME, length)]
    stop_length = 4 * TIMEOUT

    # stop lane 1 inside word 30 of position 5 of its second frame, lane 0 inside word 10 of
    # position 2 of its second frame and lane 2 inside word 45 of position 7 of its third
    stops = {
        1: (frame_size(length) + HEADER_WORDS + 5 * POSITION_WORDS + 30, stop_length),
        0: (frame_size(length) + HEADER_WORDS + 2 * POSITION_WORDS + 10, 3 * TIMEOUT),
        2: (2 * frame_size(length) + HEADER_WORDS + 7 * POSITION_WORDS + 45, 5 * TIMEOUT),
    }
    lanes = []
    stop_cycle = None
    for lane in range(LANE_COUNT):
        words = lane_stream(rng, length, 3, error_rate)
        if lane in stops:
            cycles = place(words, stop=stops[lane])
            if lane == 1:
                stop_cycle = cycles[stops[lane][0] - 1] + 1
        else:
            cycles = place(words)
        lanes.append((words, cycles))
    require_bound(lanes)
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    full = length - 2
    assert positions_out(expected) == [full + 3 + full, full + 6 + full, 2 * full + 8, 3 * full], positions_out(expected)
    assert [lane.lost for lane in model.lanes] == [1, 1, 1, 0]
    write_case(root, "lane_stop", setup, valid, data, expected, model=model,
               meta_fields={META_EVENT: stop_cycle, META_EVENT_LENGTH: stop_length,
                            META_BOUND_LANES: lane_mask((0, 2, 3))})


def lane_stop_corner(root, name, seed, stops, error_rate):
    """Stop each lane once inside its second frame. stops maps a lane to the position whose
    word is the last one before the stop, the words of that position sent, and the stop
    length in TIMEOUT units. The lanes' stops overlap, and STATUS is read inside all of them
    once every timeout has fired."""
    rng = np.random.default_rng(seed)
    length = 12
    setup = [(REGISTER_FRAME, length)]
    lanes = []
    spans = []
    for lane in range(LANE_COUNT):
        position, sent, timeouts = stops[lane]
        number = frame_size(length) + HEADER_WORDS + position * POSITION_WORDS + sent
        words = lane_stream(rng, length, 3, error_rate)
        cycles = place(words, stop=(number, timeouts * TIMEOUT))
        lanes.append((words, cycles))
        spans.append((cycles[number - 1] + 1, cycles[number]))
    require_bound(lanes)

    # read STATUS once the last lane to stop has timed out and well before the first resumes
    sync_cycle = max(start for start, _ in spans) + TIMEOUT + 256
    if sync_cycle + 400 > min(end for _, end in spans):
        raise AssertionError(f"{name}: the lane stops leave no common span for the STATUS read")

    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)

    # Only positions whose first deskew line was complete are decoded, and of those only
    # positions 0 to T-3 leave the slice.
    full = length - 2
    stepped = []
    for lane in range(LANE_COUNT):
        position, sent, _ = stops[lane]
        stepped.append(position + 1 if sent >= first_line_words(position) else position)
    assert positions_out(expected) == [2 * full + min(count, full) for count in stepped], positions_out(expected)
    assert [lane.lost for lane in model.lanes] == [1] * LANE_COUNT
    write_case(root, name, setup, valid, data, expected, model=model,
               meta_fields={META_BOUND_LANES: lane_mask(range(LANE_COUNT)), META_SYNC_CYCLE: sync_cycle,
                            META_SYNC_LANES: lane_mask(range(LANE_COUNT))})


def case_stop_even(root, error_rate):

    # after 1, 2 and 3 words of even positions 4, 6 and 8, and after the last word of position 2
    stops = {0: (4, 1, 4), 1: (6, 2, 4), 2: (8, 3, 3), 3: (2, POSITION_WORDS, 5)}
    lane_stop_corner(root, "stop_even", 110, stops, error_rate)


def case_stop_odd(root, error_rate):

    # after 1, 2 and 3 words of odd positions 5, 3 and 7, and after the last word of position 1
    stops = {0: (5, 1, 4), 1: (3, 2, 4), 2: (7, 3, 3), 3: (1, POSITION_WORDS, 5)}
    lane_stop_corner(root, "stop_odd", 111, stops, error_rate)


def case_core_reset(root, error_rate):
    rng = np.random.default_rng(106)
    length = 12
    setup = [(REGISTER_FRAME, length)]

    # reset inside the data of the third frame, ending long before the fourth header
    reset_word = 2 * frame_size(length) + HEADER_WORDS + 17
    reset_length = 160
    lanes = []
    for lane, skew in enumerate((0, 8, 16, 24)):
        words = lane_stream(rng, length, 6, error_rate)
        lanes.append((words, place(words, skew)))
    require_bound(lanes)
    reset_cycle = word_cycle(lanes, 0, reset_word)
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data, core_reset=(reset_cycle, reset_length))
    assert positions_out(expected) == [3 * (length - 2)] * LANE_COUNT, positions_out(expected)
    assert all(words[0] >> 16 == 1 for words in expected)
    assert all(lane.frames_found == 3 for lane in model.lanes)
    write_case(root, "core_reset", setup, valid, data, expected, model=model,
               meta_fields={META_EVENT: reset_cycle, META_EVENT_LENGTH: reset_length,
                            META_BOUND_LANES: lane_mask(range(LANE_COUNT))})


def case_reg_reset(root, error_rate):
    rng = np.random.default_rng(107)
    length = 12
    setup = [(REGISTER_FRAME, length), (REGISTER_LEVELS, 0x0608)]
    reset_word = 2 * frame_size(length) + HEADER_WORDS + 2 * POSITION_WORDS + 17
    reset_length = 200
    lanes = []
    for lane, skew in enumerate((0, 8, 16, 24)):
        words = lane_stream(rng, length, 6, error_rate)
        lanes.append((words, place(words, skew)))
    require_bound(lanes)
    reset_cycle = word_cycle(lanes, 0, reset_word)
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    assert positions_out(expected) == [6 * (length - 2)] * LANE_COUNT, positions_out(expected)
    write_case(root, "reg_reset", setup, valid, data, expected, model=model,
               meta_fields={META_EVENT: reset_cycle, META_EVENT_LENGTH: reset_length,
                            META_BOUND_LANES: lane_mask(range(LANE_COUNT))})


def case_freeze(root, error_rate):
    """Freezing at freeze_level 0, where every bit freezes at its first settled sweep and
    the punctured bits freeze with their forced channel decision, at a T other than the
    default so that the fill of positions 291 to T-3 is checked too."""
    rng = np.random.default_rng(108)
    length = 300
    setup = [(REGISTER_CONTROL, 0x1F), (REGISTER_FRAME, length), (REGISTER_LEVELS, 0x0500)]
    lanes = []
    for lane, start in enumerate(GRID_STARTS["freeze"]):
        words = lane_stream(rng, length, 1, error_rate)
        lead = lane_stream(rng, length, 1, error_rate)
        second = start + FREEZE_LEAD_DELAY + frame_size(length) + FREEZE_LEAD_GAP

        # Lead with a frame at one word a cycle on the cut lanes, which the full buffer cuts.
        # The head reaches the cut long before the frame's last word, and the next frame start
        # follows that word within TIMEOUT/2 cycles, so a head that missed the cut meets the
        # moved frame start before a timeout can end the frame. The other lanes send the lead
        # frame and the freeze frame back to back at the bound. Every freeze frame starts a
        # whole number of steps after the lane's cycle above, so it keeps the lane's grid phase
        # and latency, and the lanes keep their skews.
        if lane in FREEZE_CUT_LANES:
            lead_cycles = place(lead, start + FREEZE_LEAD_DELAY, rate="full")
            if bound_violation(lead_cycles) is None:
                raise AssertionError(f"freeze lane {lane}: the lead frame keeps the bound")
            if second - lead_cycles[-1] >= TIMEOUT // 2:
                raise AssertionError(f"freeze lane {lane}: the gap after the lead frame reaches TIMEOUT/2")
            lanes.append((lead + words, lead_cycles + place(words, second)))
        else:
            first = second - place(lead + words)[len(lead)]
            assert first >= 0, first
            lanes.append((lead + words, place(lead + words, first)))
        if lanes[-1][1][len(lead)] != second or bound_violation(lanes[-1][1][len(lead):]) is not None:
            raise AssertionError(f"freeze lane {lane}: the freeze frame is not at the bound from cycle {second}")
    require_bound(lanes, allowed=FREEZE_CUT_LANES)
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    assert positions_out(expected) == [2 * (length - 2)] * LANE_COUNT, positions_out(expected)
    whole = [lane for lane in range(LANE_COUNT) if lane not in FREEZE_CUT_LANES]
    write_case(root, "freeze", setup, valid, data, expected, model=model,
               meta_fields={META_LATENCY: LATENCY_LIMIT, META_BOUND_LANES: lane_mask(whole),
                            META_CUT_LANES: lane_mask(FREEZE_CUT_LANES)})


def case_reduced_rate(root, error_rate):
    rng = np.random.default_rng(109)
    length = 12

    # freeze at level 12, so that the outputs change when bit 2 of the level is lost
    setup = [(REGISTER_FRAME, length), (REGISTER_LEVELS, 0x0A0C)]
    lanes = []
    for lane in range(LANE_COUNT):
        words = lane_stream(rng, length, 3, error_rate)
        lanes.append((words, place(words, rate="full", idle_every=8)))
    require_bound(lanes)
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    assert positions_out(expected) == [3 * (length - 2)] * LANE_COUNT, positions_out(expected)
    write_case(root, "reduced_rate", setup, valid, data, expected, model=model)


def length_frames(rng, error_rate, lengths=(LENGTH_OLD, LENGTH_NEW)):
    """Return one lane's frames at the old length, then at the new one."""
    return (lane_stream(rng, lengths[0], LENGTH_OLD_FRAMES, error_rate),
            lane_stream(rng, lengths[1], LENGTH_NEW_FRAMES, error_rate))


def first_new_step(model, lane):
    """Return the step index and grid slot of the lane's first position at the new length."""
    found = 0
    for number, ((words, first), slot) in enumerate(zip(model.lanes[lane].steps, model.lanes[lane].steps.slots)):
        if first:
            found += 1
            if found == LENGTH_OLD_FRAMES + 1:
                return number, slot
    raise AssertionError(f"lane {lane}: no frame at the new length")


def length_case(root, name, setup, lanes, load, write_line, meta_fields=None, reset=None,
                lengths=(LENGTH_OLD, LENGTH_NEW)):
    """Write a FRAME.length case whose load lands at grid cycle 0 `load`, and check the
    frame counts that the interface gives for a load inside the hand-over."""
    require_bound(lanes)
    if load % GRID != 0:
        raise AssertionError(f"load at cycle {load} is not a grid cycle 0")
    valid, data = assemble(lanes)
    old, new = lengths
    after = register_write(SliceConfig() if reset else configure(setup), REGISTER_FRAME, new)
    model, expected = run_slice(setup, valid, data, changes=[(load, after)])
    full = LENGTH_OLD_FRAMES * (old - 2) + LENGTH_NEW_FRAMES * (new - 2)
    assert positions_out(expected) == [full] * LANE_COUNT, positions_out(expected)
    assert all(lane.lost == 0 for lane in model.lanes)
    framed = [old] * LENGTH_OLD_FRAMES + [new] * LENGTH_NEW_FRAMES
    for lane in model.lanes:
        assert lane.frame_lengths == framed, lane.frame_lengths
    writes = [(write_line, REGISTER_FRAME, new, load, LENGTH_OLD_FRAMES)]

    # read STATUS four steps after the load: every lane still in frame sync
    fields = {META_SYNC_CYCLE: load + 4 * GRID, META_SYNC_LANES: lane_mask(range(LANE_COUNT))}
    fields.update(meta_fields or {})
    write_case(root, name, setup, valid, data, expected, model=model, writes=writes, meta_fields=fields)
    return model


def case_frame_length(root, error_rate):
    """Back-to-back frames at the bound that change from T = 12 to 20 at a frame boundary,
    with the load in the middle of the first frame at T = 20 on every lane."""
    rng = np.random.default_rng(110)
    setup = [(REGISTER_FRAME, LENGTH_OLD)]
    lanes = []
    for skew in (0, 8, 16, 24):
        old, new = length_frames(rng, error_rate)
        words = old + new
        lanes.append((words, place(words, skew)))

    # load in the step period of position 9 of lane 0's first new frame
    position_nine = len(lanes[0][0]) - LENGTH_NEW_FRAMES * frame_size(LENGTH_NEW) + HEADER_WORDS + 9 * POSITION_WORDS
    load = -(-(lanes[0][1][position_nine] + 16) // GRID) * GRID
    model = length_case(root, "frame_length", setup, lanes, load, load - LENGTH_WRITE_LEAD)
    for lane in range(LANE_COUNT):
        step, slot = first_new_step(model, lane)
        slots = model.lanes[lane].steps.slots
        inside = sum(1 for number in range(step, len(slots)) if slots[number] <= load)
        print(f"    lane {lane}: load after position {inside - 1} of the first frame at T = {LENGTH_NEW}")
        assert 7 <= inside <= LENGTH_OLD - 1, inside


def gapped_lanes(rng, error_rate, skews, load, shift=0):
    """Old frames from cycle skew, then the new frames with their header LENGTH_HEADER_LEAD
    cycles before grid cycle 0 `load`, plus the lane's skew and `shift`."""
    lanes = []
    for skew in skews:
        old, new = length_frames(rng, error_rate)
        old_cycles = place(old, skew)
        new_cycles = place(new, load - LENGTH_HEADER_LEAD + skew + shift)
        if old_cycles[-1] + LENGTH_PAUSE > new_cycles[0]:
            raise AssertionError("the pause before the new frames is too short")
        lanes.append((old + new, old_cycles + new_cycles))
    return lanes


def gapped_load(skews):
    """Return the first grid cycle 0 that leaves a pause of LENGTH_PAUSE after the old frames."""
    end = max(skews) + LENGTH_OLD_FRAMES * frame_size(LENGTH_OLD) + 512
    return -(-(end + LENGTH_PAUSE + LENGTH_HEADER_LEAD) // GRID) * GRID


def case_frame_length_start(root, error_rate):
    """Old frames, a pause that flushes every window, then frames at T = 20 whose first
    position lane 0 steps at the load's own grid cycle 0."""
    rng = np.random.default_rng(111)
    setup = [(REGISTER_FRAME, LENGTH_OLD)]
    skews = (0, 8, 16, 24)
    load = gapped_load(skews)
    lanes = gapped_lanes(rng, error_rate, skews, load)
    model = length_case(root, "frame_length_start", setup, lanes, load, load - LENGTH_WRITE_LEAD)
    slots = [first_new_step(model, lane)[1] for lane in range(LANE_COUNT)]
    print(f"    first steps at T = {LENGTH_NEW} at cycles {slots}, load at {load}")
    assert slots[0] == load, slots


def case_frame_length_skew(root, error_rate):
    """As frame_length_start with lanes 2 and 3 late beyond the skew bound, and the load
    between the frame starts of lanes 1 and 2."""
    rng = np.random.default_rng(112)
    setup = [(REGISTER_FRAME, LENGTH_OLD)]
    skews = (0, 20, 220, 280)
    load = gapped_load(skews) + 2 * GRID
    lanes = gapped_lanes(rng, error_rate, skews, load, shift=-2 * GRID)
    model = length_case(root, "frame_length_skew", setup, lanes, load, load - LENGTH_WRITE_LEAD,
                        meta_fields={META_EVENT: SKEW_BOUND})
    slots = [first_new_step(model, lane)[1] for lane in range(LANE_COUNT)]
    print(f"    first steps at T = {LENGTH_NEW} at cycles {slots}, load at {load}")
    assert slots[1] < load < slots[2], slots


def case_frame_length_reset(root, error_rate):
    """frame_length from T = 20 to 12, with LEVELS = 0x0608 and rst_reg_n low shortly
    before the load. The FRAME write in the first clk_reg cycle after the reset loads the
    reset values of the other fields with it, so mark_level falls back to 4."""
    rng = np.random.default_rng(113)
    lengths = (LENGTH_NEW, LENGTH_OLD)
    setup = [(REGISTER_FRAME, lengths[0]), (REGISTER_LEVELS, 0x0608)]
    lanes = []
    for skew in (0, 8, 16, 24):
        old, new = length_frames(rng, error_rate, lengths)
        words = old + new
        lanes.append((words, place(words, skew)))
    position_nine = len(lanes[0][0]) - LENGTH_NEW_FRAMES * frame_size(lengths[1]) + HEADER_WORDS + 9 * POSITION_WORDS
    load = -(-(lanes[0][1][position_nine] + 16) // GRID) * GRID
    release = load - LENGTH_RESET_LEAD
    length_case(root, "frame_length_reset", setup, lanes, load, release, reset=True, lengths=lengths,
                meta_fields={META_EVENT: release - LENGTH_RESET_CYCLES, META_EVENT_LENGTH: LENGTH_RESET_CYCLES,
                             META_BOUND_LANES: lane_mask(range(LANE_COUNT))})


# Frame flow across frame boundaries and around the timeout. A lane's first cycle sets its
# grid phase as in GRID_STARTS. Sweeps of every phase with frames back to back at T = 31
# gave the longest latencies at phases 63 and 55 and next to 0, so back_to_back puts lanes 2
# and 3 at 63, lane 1 at 0 and lane 0 at 55.
FLOW_TIMEOUT = 300
FLOW_STARTS = {
    "back_to_back": (55, 8, 79, 87),
    "reduced_pair": (0, 16, 32, 48),
    "short_pause": (0, 16, 32, 48),
    "stop_restart": (0, 16, 32, 48),
    "stop_timeout": (0, 16, 32, 48),
}


def flow_lanes(rng, length, frames, error_rate, starts, **placing):
    lanes = []
    for start in starts:
        words = lane_stream(rng, length, frames, error_rate)
        lanes.append((words, place(words, start, **placing)))
    return lanes


def case_back_to_back(root, error_rate):
    """Three frames back to back at the bound at T = 31, whose 62 fill words and the next
    header take two grid slots to arrive. The first frame starts with the bucket's burst,
    so the boundary after the second frame is the one in steady flow."""
    rng = np.random.default_rng(115)
    length = 31
    setup = [(REGISTER_FRAME, length), (REGISTER_TIMEOUT, FLOW_TIMEOUT)]
    lanes = flow_lanes(rng, length, 3, error_rate, FLOW_STARTS["back_to_back"])
    require_bound(lanes)
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    assert positions_out(expected) == [3 * (length - 2)] * LANE_COUNT, positions_out(expected)
    write_case(root, "back_to_back", setup, valid, data, expected, model=model,
               meta_fields={META_LATENCY: LATENCY_LIMIT, META_BOUND_LANES: lane_mask(range(LANE_COUNT))})


def case_reduced_pair(root, error_rate):
    """Two frames back to back at T = 24 with one idle cycle in every three."""
    rng = np.random.default_rng(116)
    length = 24
    setup = [(REGISTER_FRAME, length)]
    lanes = flow_lanes(rng, length, 2, error_rate, FLOW_STARTS["reduced_pair"], rate="full", idle_every=3)
    require_bound(lanes)
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    assert positions_out(expected) == [2 * (length - 2)] * LANE_COUNT, positions_out(expected)
    write_case(root, "reduced_pair", setup, valid, data, expected, model=model)


# idle cycles after the first frame on each lane of short_pause
PAUSES = (241, 260, 280, 298)


def case_short_pause(root, error_rate):
    """One frame at the bound, a pause a little shorter than TIMEOUT, then two frames at the
    bound from a full bucket. The first position word after the pause comes more than
    TIMEOUT cycles after the last one before it, and the model decides that gap by the
    timeout rule. The flush that it adds changes no decision."""
    rng = np.random.default_rng(117)
    length = 12
    setup = [(REGISTER_FRAME, length), (REGISTER_TIMEOUT, FLOW_TIMEOUT)]
    lanes = []
    for start, pause in zip(FLOW_STARTS["short_pause"], PAUSES):
        words = lane_stream(rng, length, 3, error_rate)
        lanes.append((words, place(words, start, stop=(frame_size(length), pause))))
    require_bound(lanes)
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data, exact_timeout=True)
    assert positions_out(expected) == [3 * (length - 2)] * LANE_COUNT, positions_out(expected)
    assert all(lane.lost == 0 for lane in model.lanes)
    write_case(root, "short_pause", setup, valid, data, expected, model=model,
               meta_fields={META_LATENCY: LATENCY_LIMIT, META_BOUND_LANES: lane_mask(range(LANE_COUNT))})


# stops of TIMEOUT + 64 cycles and more, after which a new frame never fills the buffer
STOP_TIMEOUT = 200
RESTART_LEADS = (64, 74, 84, 94)


def case_stop_restart(root, error_rate):
    """Each lane stops after word 29 of position 5 and, once the timeout has ended that
    frame, sends two new frames at the bound instead of the rest."""
    rng = np.random.default_rng(118)
    length = 12
    setup = [(REGISTER_FRAME, length), (REGISTER_TIMEOUT, STOP_TIMEOUT)]
    sent = HEADER_WORDS + 5 * POSITION_WORDS + 30
    lanes = []
    for start, lead in zip(FLOW_STARTS["stop_restart"], RESTART_LEADS):
        stopped = lane_stream(rng, length, 1, error_rate)[:sent]
        words = stopped + lane_stream(rng, length, 2, error_rate)
        lanes.append((words, place(words, start, stop=(sent, STOP_TIMEOUT + lead))))
    require_bound(lanes)
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data, exact_timeout=True)
    assert positions_out(expected) == [6 + 2 * (length - 2)] * LANE_COUNT, positions_out(expected)
    assert [lane.lost for lane in model.lanes] == [1] * LANE_COUNT
    write_case(root, "stop_restart", setup, valid, data, expected, model=model,
               meta_fields={META_BOUND_LANES: lane_mask(range(LANE_COUNT))})


# per lane of stop_timeout: the position and its words sent before the stall, and the
# stall's idle cycles beyond TIMEOUT
TIMEOUT_STOPS = ((3, 10, 1), (3, 33, 1), (0, 4, 2), (0, 4, 2))


def case_stop_timeout(root, error_rate):
    """Each lane stalls once in its first frame for one or two cycles more than TIMEOUT,
    then sends the rest of that frame and one more frame."""
    rng = np.random.default_rng(119)
    length = 8
    setup = [(REGISTER_FRAME, length), (REGISTER_TIMEOUT, STOP_TIMEOUT)]
    lanes = []
    for start, (position, sent, extra) in zip(FLOW_STARTS["stop_timeout"], TIMEOUT_STOPS):
        words = lane_stream(rng, length, 2, error_rate)
        number = HEADER_WORDS + position * POSITION_WORDS + sent
        lanes.append((words, place(words, start, stop=(number, STOP_TIMEOUT + extra))))
    require_bound(lanes)
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data, exact_timeout=True)
    stepped = [position + 1 if sent >= first_line_words(position) else position
               for position, sent, _ in TIMEOUT_STOPS]
    assert positions_out(expected) == [count + length - 2 for count in stepped], positions_out(expected)
    assert [lane.lost for lane in model.lanes] == [1] * LANE_COUNT
    write_case(root, "stop_timeout", setup, valid, data, expected, model=model,
               meta_fields={META_BOUND_LANES: lane_mask(range(LANE_COUNT))})


# restart_at_once: frame A stops after the 15th word of position 11 (its 761st word), the lane
# pauses for TIMEOUT + 2 cycles and then sends the new frames B and C, each from a full
# bucket. Every round starts after an idle span from RESTART_IDLES.
RESTART_LENGTH = 12
RESTART_TIMEOUT = 173
RESTART_SENT = HEADER_WORDS + 11 * POSITION_WORDS + 15
RESTART_PAUSE = RESTART_TIMEOUT + 2
RESTART_IDLES = range(1473, 1537)
RESTART_ROUNDS = 16
RESTART_SEARCH_NODES = 200000


def restart_plan(rng, duration):
    """Share the idle spans among lanes and rounds so that the frame A starts take every
    phase against their own lane's grid slot once. `duration` is the span from the first
    word of A to the cycle after the last word of C. Returns [lane][round] idle spans."""
    plan = [[0] * RESTART_ROUNDS for _ in range(LANE_COUNT)]
    used_idles = set()
    used_phases = set()
    nodes = 0

    # place rounds in order, lane by lane, backing out of dead ends
    def place_round(number, start):
        nonlocal nodes
        nodes += 1
        if nodes > RESTART_SEARCH_NODES:
            return False
        if number == LANE_COUNT * RESTART_ROUNDS:
            return True
        lane, round_number = divmod(number, RESTART_ROUNDS)
        base = 0 if round_number == 0 else start + duration
        for idle in rng.permutation(list(RESTART_IDLES)):
            idle = int(idle)
            phase = (base + idle - SLOT_SPACING * lane) % GRID
            if idle in used_idles or phase in used_phases:
                continue
            used_idles.add(idle)
            used_phases.add(phase)
            plan[lane][round_number] = idle
            if place_round(number + 1, base + idle):
                return True
            used_idles.discard(idle)
            used_phases.discard(phase)
        return False

    # retry with fresh orders when a search runs too long
    for _ in range(20):
        nodes = 0
        used_idles.clear()
        used_phases.clear()
        if place_round(0, 0):
            return plan
    raise RuntimeError("no share of the idle spans covers every grid phase")


def case_restart_at_once(root, error_rate):
    """Rounds of a frame A that a timeout ends, followed at once by two new frames B and C
    at the bound. B may fill the deskew buffer during the flush of A, and the interface then
    lets it be dropped or cut, so the testbench takes B as it comes and holds C exact."""
    rng = np.random.default_rng(120)
    length = RESTART_LENGTH
    setup = [(REGISTER_FRAME, length), (REGISTER_TIMEOUT, RESTART_TIMEOUT)]
    round_words = RESTART_SENT + 2 * frame_size(length)
    duration = place([0] * round_words, stop=(RESTART_SENT, RESTART_PAUSE))[-1] + 1
    plan = restart_plan(np.random.default_rng(121), duration)

    # build each lane's rounds, every one after its idle span
    lanes = []
    for lane in range(LANE_COUNT):
        words = []
        cycles = []
        start = 0
        for idle in plan[lane]:
            stopped = lane_stream(rng, length, 1, error_rate)[:RESTART_SENT]
            restart = stopped + lane_stream(rng, length, 2, error_rate)
            start += idle
            placed = place(restart, start, stop=(RESTART_SENT, RESTART_PAUSE))
            assert placed[-1] + 1 - start == duration
            words.extend(restart)
            cycles.extend(placed)
            start = placed[-1] + 1
        lanes.append((words, cycles))
    require_bound(lanes)

    # decode with the exact timeout; B leaves whole in the model
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data, exact_timeout=True)
    assert positions_out(expected) == [3 * RESTART_ROUNDS * (length - 2)] * LANE_COUNT, positions_out(expected)
    assert [lane.lost for lane in model.lanes] == [RESTART_ROUNDS] * LANE_COUNT

    # check that the A starts take every phase against their lane's slot once
    phases = [[int(start - SLOT_SPACING * lane) % GRID
               for start in np.cumsum(plan[lane]) + duration * np.arange(RESTART_ROUNDS)]
              for lane in range(LANE_COUNT)]
    assert sorted(sum(phases, [])) == list(range(GRID)), phases
    write_case(root, "restart_at_once", setup, valid, data, expected, model=model,
               meta_fields={META_CUT_LANES: lane_mask(range(LANE_COUNT)) << META_RESTART_SHIFT,
                            META_BOUND_LANES: lane_mask(range(LANE_COUNT))})
    for lane in range(LANE_COUNT):
        print(f"    lane {lane}: idle spans {plan[lane]}, A at grid phases {phases[lane]}")


SCENARIOS = {
    "virus": case_virus,
    "rates": case_rates,
    "frame_end": case_frame_end,
    "skew": case_skew,
    "skew_gap": case_skew_gap,
    "lane_stop": case_lane_stop,
    "stop_even": case_stop_even,
    "stop_odd": case_stop_odd,
    "core_reset": case_core_reset,
    "reg_reset": case_reg_reset,
    "freeze": case_freeze,
    "reduced_rate": case_reduced_rate,
    "frame_length": case_frame_length,
    "frame_length_start": case_frame_length_start,
    "frame_length_skew": case_frame_length_skew,
    "frame_length_reset": case_frame_length_reset,
    "back_to_back": case_back_to_back,
    "reduced_pair": case_reduced_pair,
    "short_pause": case_short_pause,
    "stop_restart": case_stop_restart,
    "stop_timeout": case_stop_timeout,
    "restart_at_once": case_restart_at_once,
}


def generate(root, only=None, error_rate=ACCEPTED_ERROR_RATE):
    names = only or list(SCENARIOS)
    print(f"writing {len(names)} cases to {root} at pre-FEC error rate {error_rate}")
    os.makedirs(root, exist_ok=True)
    for name in names:
        SCENARIOS[name](root, error_rate)
    print(f"{len(names)} cases written")
    return 0
