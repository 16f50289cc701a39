"""Spatially coupled code, encoder and channel"""

import numpy as np

LANES = 64
COLUMNS = 8
INFO_COLUMNS = 7
EDGES = 3
WORDS = 64
FRAME_LENGTH_DEFAULT = 286

SHIFTS = (
    (26, 63, 28, 57, 42, 57, 54, 0),
    (24, 31, 11, 22, 43, 11, 40, 30),
    (47, 33, 25, 2, 52, 49, 52, 26),
)

FAW = (0xF6, 0xF6, 0x28, 0x28)


def row_contribution(bits, edge, column):
    """Parity that column `column` of one position adds to the checks of row i + edge."""
    return np.roll(bits, SHIFTS[edge][column])


def encode(info):
    """Return the codeword [T][8][64] for information bits [T][7][64].

    The information bits of the last two positions must be zero (termination)."""
    length = info.shape[0]
    if info[length - 2:].any():
        raise ValueError("information bits of positions T-2 and T-1 must be zero")
    word = np.zeros((length, COLUMNS, LANES), dtype=np.uint8)
    word[:, :INFO_COLUMNS] = info
    for index in range(length):

        # solve parity from row index alone, since S[0][7] = 0
        parity = np.zeros(LANES, dtype=np.uint8)
        for edge in range(EDGES):
            position = index - edge
            if position < 0:
                continue
            for column in range(COLUMNS):
                if edge == 0 and column == COLUMNS - 1:
                    continue
                parity ^= row_contribution(word[position, column], edge, column)
        word[index, COLUMNS - 1] = parity
    return word


def syndrome(word):
    """Return the syndrome [T][64] of rows 0..T-1 of a frame's bits [T][8][64]."""
    length = word.shape[0]
    result = np.zeros((length, LANES), dtype=np.uint8)
    for row in range(length):
        for edge in range(EDGES):
            position = row - edge
            if position < 0:
                continue
            for column in range(COLUMNS):
                result[row] ^= row_contribution(word[position, column], edge, column)
    return result


def random_information(rng, length):
    """Draw random information bits for a frame, never all zero."""
    info = rng.integers(0, 2, size=(length, INFO_COLUMNS, LANES), dtype=np.uint8)
    info[length - 2:] = 0
    if not info.any():
        info[0, 0, 0] = 1
    return info


def channel(rng, word, error_rate):
    """Return received decisions and reliability bits for codeword bits.

    A bit is unreliable (reliability bit 0) with probability 1/4 and then in
    error with probability 3p; a reliable bit is in error with probability p/3."""
    shape = word.shape
    reliable = (rng.random(shape) >= 0.25).astype(np.uint8)
    threshold = np.where(reliable == 1, error_rate / 3.0, 3.0 * error_rate)
    errors = (rng.random(shape) < threshold).astype(np.uint8)
    return word ^ errors, reliable


def position_words(decisions, reliable):
    """Pack one position's bits [8][64] into its 64 stream words."""
    words = []
    for word_index in range(WORDS):
        column = word_index // 8
        first = 8 * (word_index % 8)
        low = 0
        high = 0
        for bit in range(8):
            low |= int(decisions[column, first + bit]) << bit
            high |= int(reliable[column, first + bit]) << bit
        words.append(low | (high << 8))
    return words


def words_to_bits(words):
    """Unpack 64 stream words into decisions and reliability bits [8][64]."""
    decisions = np.zeros((COLUMNS, LANES), dtype=np.uint8)
    reliable = np.zeros((COLUMNS, LANES), dtype=np.uint8)
    for word_index, value in enumerate(words):
        column = word_index // 8
        first = 8 * (word_index % 8)
        for bit in range(8):
            decisions[column, first + bit] = (value >> bit) & 1
            reliable[column, first + bit] = (value >> (8 + bit)) & 1
    return decisions, reliable


def output_words(decisions, marks):
    """Pack a retired position's decisions and marks [8][64] into 64 od words."""
    return position_words(decisions, marks)


def header_words(flipped_bits=()):
    """Return a frame header of 64 words; `flipped_bits` lists FAW bits (0..31) to invert."""
    words = [0] * WORDS
    for index, value in enumerate(FAW):
        words[index] = value
    for bit in flipped_bits:
        words[bit // 8] ^= 1 << (bit % 8)
    return words


def frame_words(decisions, reliable, flipped_bits=()):
    """Return the stream words of one frame: header, then T positions."""
    words = header_words(flipped_bits)
    for index in range(decisions.shape[0]):
        words.extend(position_words(decisions[index], reliable[index]))
    return words
