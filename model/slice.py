"""Slice top at the sequence level"""

from collections import deque
from dataclasses import dataclass, replace

from .code import FAW, FRAME_LENGTH_DEFAULT, INFO_COLUMNS, POSITION_WORDS, WORDS, frame_size, output_words
from .window import SLOTS, Window, WindowConfig

LANE_COUNT = 4
FAW_TOLERANCE = 3
MISSES_TO_LOSE = 3
LINE_WORDS = 4

REGISTER_CONTROL = 0x0004
REGISTER_LEVELS = 0x0008
REGISTER_FRAME = 0x000C
REGISTER_TIMEOUT = 0x0010


@dataclass(frozen=True)
class SliceConfig:
    lane_en: int = 0xF
    freeze_en: int = 1
    cg_force: int = 0
    freeze_level: int = 8
    mark_level: int = 4
    frame_len: int = FRAME_LENGTH_DEFAULT
    timeout: int = 512

    def window(self):
        return WindowConfig(self.freeze_en, self.freeze_level, self.mark_level, self.frame_len)


def register_write(cfg, address, data):
    """Return the configuration after one register write."""
    if address == REGISTER_CONTROL:
        return replace(cfg, lane_en=data & 0xF, freeze_en=(data >> 4) & 1, cg_force=(data >> 5) & 1)
    if address == REGISTER_LEVELS:
        return replace(cfg, freeze_level=data & 0xF, mark_level=(data >> 8) & 0xF)
    if address == REGISTER_FRAME:
        return replace(cfg, frame_len=max(data & 0x1FF, 4))
    if address == REGISTER_TIMEOUT:
        return replace(cfg, timeout=max(data & 0xFFF, 128))
    return cfg


def faw_match(history):
    errors = sum(bin(word ^ expected).count("1") for word, expected in zip(history, FAW))
    return errors <= FAW_TOLERANCE


@dataclass
class PositionWord:
    cycle: int
    frame: int
    position: int
    word: int
    value: int


class AmbiguousTiming(Exception):
    """An input gap lies too close to the timeout for a sequence-level model."""


class Lane:
    """Framer, distributor and window of one lane."""

    def __init__(self, cfg):
        self.cfg = cfg
        self.lost = 0
        self.frames_found = 0
        self.steps = []
        self.marks_set = 0
        self.changed = 0

    # framer

    def frame_words(self, words):
        """Yield PositionWord for every position word the framer writes."""
        length = self.cfg.frame_len
        size = frame_size(length)
        data_words = POSITION_WORDS * length
        history = deque([0, 0, 0, 0], maxlen=4)
        in_sync = False
        count = 0
        misses = 0
        frame = 0
        for cycle, value in words:
            history.append(value & 0xFF)
            if not in_sync:
                if faw_match(history):
                    in_sync = True
                    count = 4
                    misses = 0
                    frame += 1
                    self.frames_found += 1
                continue

            # check the alignment word of every later header
            if count == 3:
                if faw_match(history):
                    misses = 0
                else:
                    misses += 1
                    if misses == MISSES_TO_LOSE:
                        in_sync = False
                        continue
                frame += 1
                self.frames_found += 1
            # pass position words on and skip the fill after position T-1
            offset = count - WORDS
            if 0 <= offset < data_words:
                yield PositionWord(cycle, frame, offset // POSITION_WORDS, offset % POSITION_WORDS, value)
            count = (count + 1) % size

    # distributor

    def check_gap(self, gap):
        timeout = self.cfg.timeout
        if timeout // 2 <= gap <= 2 * timeout:
            raise AmbiguousTiming(f"gap of {gap} cycles against a timeout of {timeout}")
        return gap > timeout

    def distribute(self, words, end_cycle):
        """Build the window step list: (words or None, first_of_frame)."""
        length = self.cfg.frame_len
        steps = self.steps
        state = "idle"
        frame_end = None
        pending = []
        last_cycle = None
        open_frame = None

        # A position starts only once the deskew line that holds its word 0 is complete, and an
        # odd position's word 0 sits at word 2 of a line. A timeout drops the words of a
        # position that never started.
        def time_out():
            first_line = LINE_WORDS - (POSITION_WORDS * expected_position) % LINE_WORDS
            if len(pending) >= first_line:
                filler = pending + [0] * (POSITION_WORDS - len(pending))
                steps.append((filler, expected_position == 0))
            steps.extend([(None, False)] * SLOTS)
            self.lost = min(self.lost + 1, 255)

        expected_position = 0
        for item in self.frame_words(words):
            if state == "open" and self.check_gap(item.cycle - last_cycle - 1):
                time_out()
                state = "drop"
                pending = []

            # open a frame at its first position word
            if state != "open":
                if item.position != 0 or item.word != 0:
                    continue
                if state == "idle" and frame_end is not None and self.check_gap(item.cycle - frame_end - 1):
                    steps.extend([(None, False)] * SLOTS)
                state = "open"
                open_frame = item.frame
                expected_position = 0
                pending = []
            if item.frame != open_frame or item.position != expected_position:
                raise AssertionError("framer and distributor disagree")

            # collect one position, then hand it to the window
            pending.append(item.value)
            last_cycle = item.cycle
            if item.word == POSITION_WORDS - 1:
                steps.append((pending, expected_position == 0))
                pending = []
                expected_position += 1
                if expected_position == length:
                    steps.append((None, False))
                    state = "idle"
                    frame_end = item.cycle

        # close the stream: a timeout inside a frame, or the flush after the last frame
        if state == "open" and self.check_gap(end_cycle - last_cycle - 1):
            time_out()
        elif state == "idle" and frame_end is not None and self.check_gap(end_cycle - frame_end - 1):
            steps.extend([(None, False)] * SLOTS)
        return steps

    # window and gather

    def decode(self, words, end_cycle):
        """Return the lane's od words as (od_start << 16) | od_data.

        Every retired position up to index T-3 leaves as its 56 information words."""
        if not self.cfg.lane_en:
            return []
        self.distribute(words, end_cycle)
        window = Window()
        window_cfg = self.cfg.window()
        out = []
        for step_words, first in self.steps:
            retired = window.step(step_words, first, window_cfg)
            if retired is None or retired.index > self.cfg.frame_len - 3:
                continue
            self.marks_set += int(retired.marks[:INFO_COLUMNS].sum())
            self.changed += int((retired.decisions != retired.channel)[:INFO_COLUMNS].sum())
            for index, value in enumerate(output_words(retired.decisions, retired.marks)):
                start = 1 if index == 0 and retired.first_of_frame else 0
                out.append((start << 16) | value)
        return out


class Slice:
    """Four lanes, each with its own framer, distributor and window."""

    def __init__(self, cfg=None):
        self.cfg = cfg or SliceConfig()
        self.lanes = []

    def run(self, valid, data, core_reset=None):
        """Return per-lane od words for a stimulus of per-cycle valid bits [N][4] and
        64-bit data [N].  With core_reset = (cycle, length) only input after the
        reset counts, as after a fresh start."""
        cycles = len(valid)
        first_cycle = 0
        if core_reset is not None:
            first_cycle = core_reset[0] + core_reset[1]
        results = []
        self.lanes = []
        for lane_number in range(LANE_COUNT):
            lane_cfg = replace(self.cfg, lane_en=(self.cfg.lane_en >> lane_number) & 1)
            lane = Lane(lane_cfg)
            words = [(cycle, (data[cycle] >> (16 * lane_number)) & 0xFFFF)
                     for cycle in range(first_cycle, cycles) if valid[cycle][lane_number]]
            results.append(lane.decode(words, cycles))
            self.lanes.append(lane)
        return results
