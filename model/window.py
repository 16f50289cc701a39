"""Window decoder partition"""

from dataclasses import dataclass

import numpy as np

from .code import (COLUMNS, EDGES, FRAME_LENGTH_DEFAULT, LANES, PUNCTURED, SHIFTS, known_zero_columns,
                   words_to_bits)

SLOTS = 8
NO_MEMBER = 31
MESSAGE_LIMIT = 3
MIN_SUM_OFFSET = 0
LLR_RELIABLE = 3
LLR_UNRELIABLE = 2

# check reached by each bit, and the bit reaching each check, per edge and column
CHECK_OF = np.array([[(np.arange(LANES) + SHIFTS[edge][column]) % LANES for column in range(COLUMNS)]
                     for edge in range(EDGES)])
LANE_OF = np.array([[(np.arange(LANES) - SHIFTS[edge][column]) % LANES for column in range(COLUMNS)]
                    for edge in range(EDGES)])
MEMBER_ID = np.array([[[8 * edge + column] for column in range(COLUMNS)] for edge in range(EDGES)])


@dataclass(frozen=True)
class WindowConfig:
    freeze_en: int = 1
    freeze_level: int = 8
    mark_level: int = 4
    frame_len: int = FRAME_LENGTH_DEFAULT


@dataclass
class Retired:
    first_of_frame: bool
    decisions: np.ndarray
    marks: np.ndarray
    frame: int
    index: int
    channel: np.ndarray


class RowState:
    """Compressed state of the 64 checks of one row."""

    def __init__(self):
        self.min1 = np.full(LANES, MESSAGE_LIMIT, dtype=np.int64)
        self.min2 = np.full(LANES, MESSAGE_LIMIT, dtype=np.int64)
        self.idx = np.full(LANES, NO_MEMBER, dtype=np.int64)
        self.par = np.zeros(LANES, dtype=np.int64)

    def copy(self):
        other = RowState()
        other.min1 = self.min1.copy()
        other.min2 = self.min2.copy()
        other.idx = self.idx.copy()
        other.par = self.par.copy()
        return other

    def merge(self, member, magnitude, sign):
        """Merge one member's messages, given in check order."""
        below1 = magnitude < self.min1
        below2 = ~below1 & (magnitude < self.min2)
        self.min2 = np.where(below1, self.min1, np.where(below2, magnitude, self.min2))
        self.min1 = np.where(below1, magnitude, self.min1)
        self.idx = np.where(below1, member, self.idx)
        self.par = self.par ^ sign


class Position:
    def __init__(self, frame, index, words):
        self.frame = frame
        self.index = index
        self.channel, reliable = words_to_bits(words)
        magnitude = np.where(reliable == 1, LLR_RELIABLE, LLR_UNRELIABLE)

        # force punctured bits to LLR 0 and channel decision 0, whatever the word held
        self.channel[PUNCTURED] = 0
        magnitude[PUNCTURED] = 0
        self.llr = np.where(self.channel == 1, -magnitude, magnitude).astype(np.int64)
        self.flag = np.zeros((COLUMNS, LANES), dtype=bool)
        self.signs = np.zeros((EDGES, COLUMNS, LANES), dtype=np.int64)
        self.decisions = np.zeros((COLUMNS, LANES), dtype=np.int64)
        self.marks = np.zeros((COLUMNS, LANES), dtype=np.int64)


class Window:
    """Eight-position window decoder, one step at a time.

    Rows and positions are named by (frame, index); frame numbers are local
    to this object and count the positions that came with first_of_frame."""

    def __init__(self, record=False):
        self.slots = [None] * SLOTS
        self.frame = 0
        self.next_index = None
        self.complete = {}
        self.base = {}
        self.swept = {}
        self.retired = {}
        self.record = record
        self.history = {}

    # row bookkeeping

    def members(self, row):
        return [row - edge for edge in range(EDGES) if row - edge >= 0]

    def row_valid(self, frame, row):
        swept = self.swept.get(frame, set())
        return all(member in swept for member in self.members(row))

    def has_retired_member(self, frame, row):
        retired = self.retired.get(frame, set())
        return any(member in retired for member in self.members(row))

    def start_row(self, accumulating, frame, row):
        key = (frame, row)
        if key not in accumulating:
            if self.has_retired_member(frame, row):
                accumulating[key] = self.base[key].copy()
            else:
                accumulating[key] = RowState()
        return accumulating[key]

    # one position, all eight columns

    def sweep_position(self, position, row_valid, rows_settled, accumulating, cfg):
        """Update every bit of one position from the previous sweep's rows and merge its
        new messages.  Only the merges depend on order, so they run column by column."""
        length = cfg.frame_len
        known_zero = known_zero_columns(length, position.index)[:, np.newaxis]

        # form check-to-variable messages from the previous sweep
        c2v = np.zeros((EDGES, COLUMNS, LANES), dtype=np.int64)
        for edge in range(EDGES):
            row = position.index + edge
            if row >= length or not row_valid[edge]:
                continue
            state = self.complete[(position.frame, row)]
            checks = CHECK_OF[edge]
            own = state.idx[checks] == MEMBER_ID[edge]
            magnitude = np.maximum(np.where(own, state.min2[checks], state.min1[checks]) - MIN_SUM_OFFSET, 0)
            sign = state.par[checks] ^ position.signs[edge]
            c2v[edge] = np.where(sign == 1, -magnitude, magnitude)

        # form posterior and decision
        posterior = position.llr + c2v.sum(axis=0)
        decision = np.where(posterior < 0, 1, np.where(posterior > 0, 0, position.channel))

        # apply frozen bits, old and new; a known zero decides 0 whatever its stored signs
        frozen_before = position.flag | known_zero
        stored = np.where(known_zero, 0, position.signs[0])
        decision = np.where(frozen_before, stored, decision)
        freezing = (~frozen_before & bool(cfg.freeze_en) & rows_settled
                    & (np.abs(posterior) >= cfg.freeze_level))
        frozen = frozen_before | freezing
        forced = np.where(decision == 1, -MESSAGE_LIMIT, MESSAGE_LIMIT)

        # store messages, signs, flags and marks
        extrinsic = np.clip(posterior[np.newaxis] - c2v, -MESSAGE_LIMIT, MESSAGE_LIMIT)
        v2c = np.where(frozen[np.newaxis], forced[np.newaxis], extrinsic)
        position.signs = (v2c < 0).astype(np.int64)
        position.flag = frozen & ~known_zero
        position.decisions = decision
        position.marks = (frozen | (np.abs(posterior) >= cfg.mark_level)).astype(np.int64)

        # merge into accumulating rows in column order
        for column in range(COLUMNS):
            for edge in range(EDGES):
                row = position.index + edge
                if row >= length:
                    continue
                state = self.start_row(accumulating, position.frame, row)
                lanes = LANE_OF[edge][column]
                state.merge(MEMBER_ID[edge][column, 0], np.abs(v2c[edge, column])[lanes],
                            position.signs[edge, column][lanes])

    # one step

    def step(self, words, first_of_frame, cfg):
        """Sweep the window, retire the oldest slot, and take in `words` (or nothing).

        Returns a Retired record or None for an empty oldest slot."""
        length = cfg.frame_len
        accumulating = {}
        retired = None

        for slot, position in enumerate(self.slots):
            if position is None:
                continue
            row_valid = [position.index + edge >= length or self.row_valid(position.frame, position.index + edge)
                         for edge in range(EDGES)]
            rows_settled = all(row_valid)
            self.sweep_position(position, row_valid, rows_settled, accumulating, cfg)
            if self.record:
                key = (position.frame, position.index)
                self.history.setdefault(key, []).append(position.decisions.copy())

            # retire the oldest slot: take base rows and the output
            if slot == 0:
                for row in (position.index + 1, position.index + 2):
                    if row < length:
                        self.base[(position.frame, row)] = accumulating[(position.frame, row)].copy()
                marks = position.marks.copy()
                if not rows_settled:
                    marks[:] = 0
                retired = Retired(position.index == 0, position.decisions.copy(), marks,
                                  position.frame, position.index, position.channel.copy())

        # promote rows and record the sweep
        self.complete = accumulating
        for position in self.slots:
            if position is not None:
                self.swept.setdefault(position.frame, set()).add(position.index)
        if retired is not None:
            self.retired.setdefault(retired.frame, set()).add(retired.index)
            self.base.pop((retired.frame, retired.index), None)
            self.prune(retired.frame)

        # take in the new position
        incoming = None
        if words is not None:
            if first_of_frame:
                self.frame += 1
                index = 0
            elif self.next_index is None:
                raise ValueError("position without a frame start")
            else:
                index = self.next_index
            if index >= length:
                raise ValueError(f"position index {index} beyond frame length {length}")
            incoming = Position(self.frame, index, words)
            self.next_index = index + 1
        self.slots = self.slots[1:] + [incoming]
        return retired

    def prune(self, frame):
        for old in [key for key in self.swept if key < frame - 1]:
            del self.swept[old]
            self.retired.pop(old, None)
        for key in [key for key in self.base if key[0] < frame - 1]:
            del self.base[key]

    def flush(self, cfg):
        """Run eight empty steps and return what retires."""
        out = []
        for _ in range(SLOTS):
            retired = self.step(None, False, cfg)
            if retired is not None:
                out.append(retired)
        return out
