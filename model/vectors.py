"""Partition-level test vectors"""

import os

import numpy as np

from .code import POSITION_WORDS, channel, encode, position_words, random_information
from .window import SLOTS, Window, WindowConfig

FRAME_ERROR_RATES = (0.0, 0.005, 0.02, 0.05)


def build_steps(rng, steps, length):
    """Return a list of (words or None, first_of_frame) covering about `steps` steps.

    Frames follow each other with one empty step between them.  The third frame
    is cut in the middle of a position, completed with filler words and
    followed by eight empty steps, as after a lane stop.  Eight empty steps
    close the sequence."""
    sequence = []
    frame_number = 0
    while len(sequence) < steps or frame_number < 4:
        error_rate = FRAME_ERROR_RATES[frame_number % len(FRAME_ERROR_RATES)]
        word = encode(random_information(rng, length))
        decisions, reliable = channel(rng, word, error_rate)

        # cut the third frame inside position length // 2
        if frame_number == 2:
            cut_position = length // 2
            cut_word = int(rng.integers(1, POSITION_WORDS))
            for index in range(cut_position + 1):
                words = position_words(decisions[index], reliable[index])
                if index == cut_position:
                    words = words[:cut_word] + [0] * (POSITION_WORDS - cut_word)
                sequence.append((words, index == 0))
            sequence.extend([(None, False)] * SLOTS)
        else:
            for index in range(length):
                sequence.append((position_words(decisions[index], reliable[index]), index == 0))
            sequence.append((None, False))
        frame_number += 1
    sequence.extend([(None, False)] * SLOTS)
    return sequence


def write_window_vectors(directory, seed, steps, cfg):
    rng = np.random.default_rng(seed)
    sequence = build_steps(rng, steps, cfg.frame_len)
    window = Window()
    os.makedirs(directory, exist_ok=True)
    retired_count = 0
    with open(os.path.join(directory, "window_cfg.hex"), "w") as handle:
        for value in (cfg.freeze_en, cfg.freeze_level, cfg.mark_level, cfg.frame_len):
            handle.write(f"{value:x}\n")
    with open(os.path.join(directory, "window_steps.hex"), "w") as steps_file, \
            open(os.path.join(directory, "window_words.hex"), "w") as words_file, \
            open(os.path.join(directory, "window_out.hex"), "w") as out_file:
        for words, first in sequence:
            if words is None:
                steps_file.write("0\n")
            else:
                steps_file.write("3\n" if first else "1\n")
                for value in words:
                    words_file.write(f"{value:04x}\n")
            retired = window.step(words, first, cfg)
            if retired is None:
                continue
            retired_count += 1
            out_file.write(f"{int(retired.first_of_frame)}\n")
            for column in range(8):
                out_file.write(f"{pack(retired.marks[column]):016x}{pack(retired.decisions[column]):016x}\n")
    return len(sequence), retired_count


def pack(bits):
    value = 0
    for lane, bit in enumerate(bits):
        value |= int(bit) << lane
    return value


DEFAULT_SETS = (
    ("freeze_off", 11, WindowConfig(freeze_en=0, freeze_level=8, mark_level=4, frame_len=12)),
    ("freeze_on", 12, WindowConfig(freeze_en=1, freeze_level=3, mark_level=3, frame_len=12)),
    ("reset_levels", 13, WindowConfig(freeze_en=1, freeze_level=8, mark_level=4, frame_len=12)),
)


def write_default_sets(root, steps=60):
    for name, seed, cfg in DEFAULT_SETS:
        count, retired = write_window_vectors(os.path.join(root, name), seed, steps, cfg)
        print(f"window vectors {name}: {count} steps, {retired} positions retired")
