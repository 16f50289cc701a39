"""Slice top at the sequence level"""

from collections import deque
from dataclasses import dataclass, replace

from .code import FAW, FRAME_LENGTH_DEFAULT, INFO_COLUMNS, POSITION_WORDS, WORDS, fill_count, output_words
from .window import SLOTS, Window, WindowConfig

LANE_COUNT = 4
FAW_TOLERANCE = 3
MISSES_TO_LOSE = 3
LINE_WORDS = 4

REGISTER_CONTROL = 0x0004
REGISTER_LEVELS = 0x0008
REGISTER_FRAME = 0x000C
REGISTER_TIMEOUT = 0x0010

GRID = 64
SLOT_SPACING = 8

# Cycles from a position's first word on the demapper port to the distributor's decision at
# a grid slot, four cycles ahead of in_start, and the margin within which the model will not
# say on which side of a load a framer or distributor decision falls.
STEP_DELAY = 10
DECISION_AHEAD = 4
TIMING_MARGIN = 8
GATHER_OFFSET = 6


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


def first_line_words(position):
    """Words of a position that complete the deskew line holding its word 0: 4 for an even
    position, 2 for an odd one, whose word 0 is word 2 of a line."""
    return LINE_WORDS - (POSITION_WORDS * position) % LINE_WORDS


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


class UnspecifiedChange(Exception):
    """A configuration load lands where the interface does not specify the decoding."""


class TimedSteps(list):
    """Window step list that estimates the grid slot of each step as it is appended."""

    def __init__(self, lane):
        super().__init__()
        self.lane = lane
        self.slots = []

    def append(self, step):
        self.slots.append(self.lane.place_step(step, self[-1] if self else None))
        super().append(step)

    def extend(self, steps):
        for step in steps:
            self.append(step)


class Lane:
    """Framer, distributor and window of one lane."""

    def __init__(self, cfg, number=0, changes=(), exact_timeout=False):
        self.cfg = cfg
        self.exact_timeout = exact_timeout
        self.open_word = None
        self.lost = 0
        self.frames_found = 0
        self.steps = TimedSteps(self)
        self.marks_set = 0
        self.changed = 0
        self.number = number
        self.changes = sorted(changes, key=lambda change: change[0])
        self.word_cycle = None
        self.previous_word_cycle = None
        self.position_cycle = None
        self.frame_lengths = []

    # configuration changes

    def config_at(self, cycle):
        """Return the live configuration in `cycle`. A load at grid cycle L acts from L + 1."""
        cfg = self.cfg
        for load, new in self.changes:
            if cycle > load:
                cfg = new
        return cfg

    def decide_last(self, position, cycle):
        """Return whether `position` ends the frame, read at `cycle` as the RTL reads it."""
        early = position + 1 >= self.config_at(cycle - TIMING_MARGIN).frame_len
        late = position + 1 >= self.config_at(cycle + TIMING_MARGIN).frame_len
        if early != late:
            raise AmbiguousTiming(f"lane {self.number}: end of position {position} at cycle {cycle} "
                                  f"lies within {TIMING_MARGIN} cycles of a FRAME load")
        return late

    def next_slot(self, earliest):
        """Return the first in_start cycle of this lane whose decision is at or after `earliest`."""
        phase = SLOT_SPACING * self.number
        cycle = earliest + DECISION_AHEAD
        return cycle + (phase - cycle) % GRID

    def place_step(self, step, previous):
        words, _ = step
        last_slot = self.steps.slots[-1] if self.steps.slots else None
        earliest = -GRID if last_slot is None else last_slot + GRID - DECISION_AHEAD
        if words is not None:
            earliest = max(earliest, self.position_cycle + STEP_DELAY)
        else:
            gap = self.word_cycle - self.previous_word_cycle - 1 if self.previous_word_cycle is not None else 0
            if previous is not None and previous[0] is None or gap > self.cfg.timeout:
                last = self.previous_word_cycle if gap > self.cfg.timeout else self.word_cycle
                earliest = max(earliest, last + self.config_at(last).timeout + STEP_DELAY)
        return self.next_slot(earliest)

    # framer

    def frame_words(self, words):
        """Yield PositionWord for every position word the framer writes.

        The end of each position and the fill read the live frame length, as the RTL does."""
        history = deque([0, 0, 0, 0], maxlen=4)
        in_sync = False
        part = "header"
        word = 0
        position = 0
        fill_words = 0
        misses = 0
        frame = 0
        for cycle, value in words:

            # return to HUNT when the distributor ends the open frame at a timeout
            if in_sync and self.open_word is not None and self.check_gap(cycle - self.open_word - 1):
                in_sync = False
                history.extend([0] * 4)
                self.open_word = None

            history.append(value & 0xFF)
            if not in_sync:
                if faw_match(history):
                    in_sync = True
                    part = "header"
                    word = 4
                    misses = 0
                    frame += 1
                    self.frames_found += 1
                continue

            # check the alignment word of every later header
            if part == "header" and word == 3:
                if faw_match(history):
                    misses = 0
                else:
                    misses += 1
                    if misses == MISSES_TO_LOSE:
                        in_sync = False
                        continue
                frame += 1
                self.frames_found += 1

            # pass position words on
            if part == "position":
                if word == 0:
                    self.position_cycle = cycle
                self.previous_word_cycle = self.word_cycle
                self.word_cycle = cycle
                yield PositionWord(cycle, frame, position, word, value)

            # step from the header to the positions, the fill and back
            word += 1
            if part == "header" and word == WORDS:
                part = "position"
                word = 0
                position = 0
            elif part == "position" and word == POSITION_WORDS:
                word = 0
                if not self.decide_last(position, cycle):
                    position += 1
                else:
                    self.frame_lengths.append(position + 1)
                    fill_words = fill_count(position + 1)
                    part = "fill" if fill_words else "header"
            elif part == "fill" and word == fill_words:
                part = "header"
                word = 0

    # distributor

    def check_gap(self, gap):
        timeout = self.cfg.timeout
        if self.exact_timeout:
            return gap > timeout
        if timeout // 2 <= gap <= 2 * timeout:
            raise AmbiguousTiming(f"gap of {gap} cycles against a timeout of {timeout}")
        return gap > timeout

    def distribute(self, words, end_cycle):
        """Build the window step list: (words or None, first_of_frame)."""
        steps = self.steps
        state = "idle"
        frame_end = None
        pending = []
        last_cycle = None
        open_frame = None

        # A position starts only once the deskew line that holds its word 0 is complete. A
        # timeout drops the words of a position that never started.
        def time_out():
            if len(pending) >= first_line_words(expected_position):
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
                self.open_word = None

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
            self.open_word = last_cycle
            if item.word == POSITION_WORDS - 1:
                steps.append((pending, expected_position == 0))
                pending = []
                expected_position += 1
                if self.decide_last(expected_position - 1, self.steps.slots[-1] - DECISION_AHEAD):
                    steps.append((None, False))
                    state = "idle"
                    frame_end = item.cycle
                    self.open_word = None

        # close the stream: a timeout inside a frame, or the flush after the last frame
        if state == "open" and self.check_gap(end_cycle - last_cycle - 1):
            time_out()
        elif state == "idle" and frame_end is not None and self.check_gap(end_cycle - frame_end - 1):
            steps.extend([(None, False)] * SLOTS)
        return steps

    # window and gather

    def decode(self, words, end_cycle):
        """Return the lane's od words as (od_start << 16) | od_data.

        Every retired position up to index T-3 leaves as its 56 information words. Each step
        takes the window's configuration at its in_start cycle and the gather's at its retire
        burst."""
        if not self.cfg.lane_en:
            return []
        self.distribute(words, end_cycle)
        if self.changes:
            self.check_changes()
        window = Window()
        out = []
        for (step_words, first), slot in zip(self.steps, self.steps.slots):
            retired = window.step(step_words, first, self.config_at(slot).window())
            if retired is None or retired.index > self.config_at(slot + GATHER_OFFSET).frame_len - 3:
                continue
            self.marks_set += int(retired.marks[:INFO_COLUMNS].sum())
            self.changed += int((retired.decisions != retired.channel)[:INFO_COLUMNS].sum())
            for index, value in enumerate(output_words(retired.decisions, retired.marks)):
                start = 1 if index == 0 and retired.first_of_frame else 0
                out.append((start << 16) | value)
        return out

    def check_changes(self):
        """Refuse a load that lands while the window holds a position whose rows, fill or
        output depend on the length, from a frame of another length, or while the lane
        steps such a position in.

        Such a position is swept against rows of the next frame or its termination is
        lost, and the interface leaves its decisions open. Every step within one grid
        slot of a load must be safe on both sides, since its slot is an estimate."""
        positions = []
        frame = 0
        index = -1
        for step_words, first in self.steps:
            if step_words is None:
                positions.append(None)
                continue
            if first:
                frame += 1
                index = 0
            else:
                index += 1
            positions.append((frame, index))
        lengths = {}
        for entry in positions:
            if entry is not None:
                lengths[entry[0]] = max(lengths.get(entry[0], 0), entry[1] + 1)
        for number, slot in enumerate(self.steps.slots):
            swept = [entry for entry in positions[max(0, number - SLOTS):number] if entry is not None]
            incoming = positions[number]
            for cycle in (slot - GRID, slot, slot + GRID):
                length = self.config_at(cycle).frame_len
                for frame, index in swept:
                    if lengths[frame] != length and index > min(lengths[frame], length) - 3:
                        raise UnspecifiedChange(
                            f"lane {self.number}: step {number} at cycle {slot} sweeps position {index} of a frame "
                            f"of {lengths[frame]} positions with the window at length {length}")
                if incoming is not None and lengths[incoming[0]] != length and \
                        incoming[1] > min(lengths[incoming[0]], length) - 2:
                    raise UnspecifiedChange(
                        f"lane {self.number}: step {number} at cycle {slot} takes in position {incoming[1]} of a "
                        f"frame of {lengths[incoming[0]]} positions with the length at {length}")


class Slice:
    """Four lanes, each with its own framer, distributor and window.

    exact_timeout ends a frame at every gap of more than TIMEOUT cycles and refuses
    none, as the specification states the timer."""

    def __init__(self, cfg=None, exact_timeout=False):
        self.cfg = cfg or SliceConfig()
        self.exact_timeout = exact_timeout
        self.lanes = []

    def run(self, valid, data, core_reset=None, changes=()):
        """Return per-lane od words for a stimulus of per-cycle valid bits [N][4] and
        64-bit data [N].  With core_reset = (cycle, length) only input after the
        reset counts, as after a fresh start. changes lists (cycle, SliceConfig) for
        loads of the live copy, each at a grid cycle 0 counted from cycle 0."""
        cycles = len(valid)
        first_cycle = 0
        if core_reset is not None:
            first_cycle = core_reset[0] + core_reset[1]
        results = []
        self.lanes = []
        for lane_number in range(LANE_COUNT):
            lane_cfg = replace(self.cfg, lane_en=(self.cfg.lane_en >> lane_number) & 1)
            lane_changes = [(cycle, replace(cfg, lane_en=(cfg.lane_en >> lane_number) & 1)) for cycle, cfg in changes]
            lane = Lane(lane_cfg, lane_number, lane_changes, self.exact_timeout)
            words = [(cycle, (data[cycle] >> (16 * lane_number)) & 0xFFFF)
                     for cycle in range(first_cycle, cycles) if valid[cycle][lane_number]]
            results.append(lane.decode(words, cycles))
            self.lanes.append(lane)
        return results
