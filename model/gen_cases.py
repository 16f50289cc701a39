"""Testbench case generator"""

import os
import shutil

import numpy as np

from .code import (FRAME_LENGTH_DEFAULT, INFO_COLUMNS, LANES, SHIFTS, WORDS, channel, encode,
                   frame_words, position_words, random_information)
from .slice import (LANE_COUNT, REGISTER_CONTROL, REGISTER_FRAME, REGISTER_LEVELS, Slice, SliceConfig,
                    register_write)
from .window import Window

# Highest pre-FEC error rate the code accepts, from `python3 -m model threshold`.
ACCEPTED_ERROR_RATE = 0.0035

TIMEOUT = 512
TAIL = 3 * TIMEOUT + 1024
LATENCY_LIMIT = 720

# Far past the threshold, so that signs and minima of every check keep changing
HEAVY_ERROR_RATE = 0.03
SKEW_BOUND = 64
META_WORDS = 16


# stimulus assembly

def lane_stream(rng, length, frames, error_rate, header_flips=None, alter=None, positions=None):
    """Return the words of `frames` frames of one lane.

    header_flips maps a frame number to the FAW bits to invert; alter(frame,
    decisions, reliable, word) may change the received bits of a frame in place;
    positions cuts the last frame after that many positions."""
    words = []
    for frame in range(frames):
        word = encode(random_information(rng, length))
        decisions, reliable = channel(rng, word, error_rate)
        if alter is not None:
            alter(frame, decisions, reliable, word)
        if positions is not None and frame == frames - 1:
            decisions = decisions[:positions]
            reliable = reliable[:positions]
        flips = (header_flips or {}).get(frame, ())
        words.extend(frame_words(decisions, reliable, flips))
    return words


def place(words, start=0, idle_every=0, stop=None):
    """Return the cycle of every word: from `start`, one word a cycle, with one idle cycle
    in every `idle_every`, and `stop` = (word number, idle cycles) inserted before a word."""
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


# case files

def write_case(root, name, setup, valid, data, expected, event=0, event_length=0, latency=0, model=None):
    directory = os.path.join(root, name)
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)
    meta = [len(valid)] + [len(words) for words in expected] + [len(setup), event, event_length, latency]
    meta += [0] * (META_WORDS - len(meta))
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


def run_slice(setup, valid, data, core_reset=None):
    model = Slice(configure(setup))
    expected = model.run(valid, data, core_reset)
    return model, expected


def positions_out(expected):
    return [len(words) // WORDS for words in expected]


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


def late_error(rng, word, length, error_rate, cfg, attempts=60):
    """Find received bits for `word` with an error that the decoder still carries into a
    position's retire sweep.  Prefer a bit whose decision changes in that last sweep."""
    fallback = None
    for _ in range(attempts):
        decisions, reliable = channel(rng, word, error_rate)
        position = int(rng.integers(0, length - 2))
        for _ in range(int(rng.integers(1, 4))):
            column = int(rng.integers(0, INFO_COLUMNS + 1))
            lane = int(rng.integers(0, LANES))
            decisions[position, column, lane] ^= 1
        history = decode_history(decisions, reliable, cfg)
        for (index, sweeps) in history.items():
            wrong_last = sweeps[-1] != word[index]
            changed = (sweeps[-1] != sweeps[-2]) & ~wrong_last
            if changed.any():
                return decisions, reliable, "decision corrected in the retire sweep"
            if fallback is None and wrong_last.any() and index <= length - 3:
                fallback = (decisions.copy(), reliable.copy())
    if fallback is None:
        raise RuntimeError("no late error pattern found")
    return fallback[0], fallback[1], "error still present at the retire sweep"


def decode_history(decisions, reliable, cfg):
    window = Window(record=True)
    length = decisions.shape[0]
    for index in range(length):
        window.step(position_words(decisions[index], reliable[index]), index == 0, cfg)
    window.step(None, False, cfg)
    window.flush(cfg)
    return {index: sweeps for (frame, index), sweeps in window.history.items()}


# scenarios

def case_virus(root, error_rate):
    rng = np.random.default_rng(101)

    # hold freezing off by CONTROL alone, with a level that would freeze every bit
    setup = [(REGISTER_CONTROL, 0x2F), (REGISTER_LEVELS, 0x400)]
    skews = (0, 21, 43, 64)
    lanes = []
    for lane in range(LANE_COUNT):
        words = lane_stream(rng, FRAME_LENGTH_DEFAULT, 1, error_rate, positions=40)
        lanes.append((words, place(words, skews[lane])))
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    assert positions_out(expected) == [40] * LANE_COUNT, positions_out(expected)
    write_case(root, "virus", setup, valid, data, expected, latency=LATENCY_LIMIT, model=model)


def case_rates(root, error_rate):
    rng = np.random.default_rng(102)

    # freezing off by CONTROL with a level that would freeze every bit, so a lane that ignores
    # freeze_en shows at once
    setup = [(REGISTER_FRAME, 12), (REGISTER_CONTROL, 0x0F), (REGISTER_LEVELS, 0x400)]
    rates = (HEAVY_ERROR_RATE, HEAVY_ERROR_RATE / 3, HEAVY_ERROR_RATE, HEAVY_ERROR_RATE)
    lanes = []
    for lane in range(LANE_COUNT):

        # invert lane + 1 FAW bits of the second header; four bits on lane 3 are one miss
        flips = {1: tuple(range(0, 8 * (lane + 1), 8))}
        words = lane_stream(rng, 12, 3, rates[lane], header_flips=flips)
        lanes.append((words, place(words)))
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    assert positions_out(expected) == [36] * LANE_COUNT, positions_out(expected)
    write_case(root, "rates", setup, valid, data, expected, model=model)


def case_frame_end(root, error_rate):
    rng = np.random.default_rng(103)
    length = 6
    setup = [(REGISTER_FRAME, length)]
    cfg = configure(setup).window()
    notes = set()
    lanes = []
    for lane in range(LANE_COUNT):
        def alter(frame, decisions, reliable, word):
            if frame == 1:
                o1_pair(decisions, reliable, length)
            if frame == 2:
                late, late_reliable, note = late_error(rng, word, length, error_rate, cfg)
                decisions[:] = late
                reliable[:] = late_reliable
                notes.add(note)
        words = lane_stream(rng, length, 4, error_rate, alter=alter)
        lanes.append((words, place(words)))
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    assert positions_out(expected) == [4 * length] * LANE_COUNT, positions_out(expected)
    write_case(root, "frame_end", setup, valid, data, expected, model=model)
    print(f"    late error: {', '.join(sorted(notes))}")


def case_skew(root, error_rate):
    rng = np.random.default_rng(104)
    setup = [(REGISTER_FRAME, 12)]
    skews = (64, 0, 129, 300)
    lanes = []
    for lane in range(LANE_COUNT):
        words = lane_stream(rng, 12, 3, error_rate)
        lanes.append((words, place(words, skews[lane])))
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    assert positions_out(expected) == [36] * LANE_COUNT, positions_out(expected)
    write_case(root, "skew", setup, valid, data, expected, event=SKEW_BOUND, model=model)


def case_lane_stop(root, error_rate):
    rng = np.random.default_rng(105)
    length = 12
    setup = [(REGISTER_FRAME, length)]
    stop_length = 4 * TIMEOUT
    frame_size = (length + 1) * WORDS

    # stop lane 1 inside word 30 of position 5 of its second frame
    stop_word = frame_size + WORDS + 5 * WORDS + 30
    lanes = []
    stop_cycle = None
    for lane in range(LANE_COUNT):
        words = lane_stream(rng, length, 3, error_rate)
        if lane == 1:
            cycles = place(words, stop=(stop_word, stop_length))
            stop_cycle = cycles[stop_word - 1] + 1
        else:
            cycles = place(words)
        lanes.append((words, cycles))
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    assert positions_out(expected) == [36, 12 + 6 + 12, 36, 36], positions_out(expected)
    assert model.lanes[1].lost == 1
    write_case(root, "lane_stop", setup, valid, data, expected, event=stop_cycle, event_length=stop_length, model=model)


def case_core_reset(root, error_rate):
    rng = np.random.default_rng(106)
    length = 12
    setup = [(REGISTER_FRAME, length)]
    frame_size = (length + 1) * WORDS

    # reset inside the data of the third frame, ending long before the fourth header
    reset_cycle = 2 * frame_size + WORDS + 17
    reset_length = 160
    lanes = []
    for lane, skew in enumerate((0, 8, 16, 24)):
        words = lane_stream(rng, length, 6, error_rate)
        lanes.append((words, place(words, skew)))
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data, core_reset=(reset_cycle, reset_length))
    assert positions_out(expected) == [3 * length] * LANE_COUNT, positions_out(expected)
    assert all(words[0] >> 16 == 1 for words in expected)
    assert all(lane.frames_found == 3 for lane in model.lanes)
    write_case(root, "core_reset", setup, valid, data, expected, event=reset_cycle, event_length=reset_length, model=model)


def case_reg_reset(root, error_rate):
    rng = np.random.default_rng(107)
    length = 12
    setup = [(REGISTER_FRAME, length), (REGISTER_LEVELS, 0x0608)]
    frame_size = (length + 1) * WORDS
    reset_cycle = 2 * frame_size + 3 * WORDS + 17
    reset_length = 200
    lanes = []
    for lane, skew in enumerate((0, 8, 16, 24)):
        words = lane_stream(rng, length, 6, error_rate)
        lanes.append((words, place(words, skew)))
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    assert positions_out(expected) == [6 * length] * LANE_COUNT, positions_out(expected)
    write_case(root, "reg_reset", setup, valid, data, expected, event=reset_cycle, event_length=reset_length, model=model)


def case_freeze(root, error_rate):
    rng = np.random.default_rng(108)
    setup = [(REGISTER_CONTROL, 0x1F), (REGISTER_FRAME, 12), (REGISTER_LEVELS, 0x0506)]
    lanes = []
    for lane in range(LANE_COUNT):
        words = lane_stream(rng, 12, 3, error_rate)
        lanes.append((words, place(words)))
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    assert positions_out(expected) == [36] * LANE_COUNT, positions_out(expected)
    write_case(root, "freeze", setup, valid, data, expected, model=model)


def case_reduced_rate(root, error_rate):
    rng = np.random.default_rng(109)
    setup = [(REGISTER_FRAME, 12)]
    lanes = []
    for lane in range(LANE_COUNT):
        words = lane_stream(rng, 12, 3, error_rate)
        lanes.append((words, place(words, idle_every=8)))
    valid, data = assemble(lanes)
    model, expected = run_slice(setup, valid, data)
    assert positions_out(expected) == [36] * LANE_COUNT, positions_out(expected)
    write_case(root, "reduced_rate", setup, valid, data, expected, model=model)


SCENARIOS = {
    "virus": case_virus,
    "rates": case_rates,
    "frame_end": case_frame_end,
    "skew": case_skew,
    "lane_stop": case_lane_stop,
    "core_reset": case_core_reset,
    "reg_reset": case_reg_reset,
    "freeze": case_freeze,
    "reduced_rate": case_reduced_rate,
}


def generate(root, only=None, error_rate=ACCEPTED_ERROR_RATE):
    names = only or list(SCENARIOS)
    print(f"writing {len(names)} cases to {root} at pre-FEC error rate {error_rate}")
    os.makedirs(root, exist_ok=True)
    for name in names:
        SCENARIOS[name](root, error_rate)
    print(f"{len(names)} cases written")
    return 0
