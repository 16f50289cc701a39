"""Spatially coupled code, encoder and channel"""

import numpy as np

LANES = 64
COLUMNS = 8
INFO_COLUMNS = 7
EDGES = 3
WORDS = 64
POSITION_WORDS = 62
OUTPUT_WORDS = 56
FRAME_LENGTH_DEFAULT = 295
PAYLOAD_BITS = 130_560

# column 7, lanes 48 to 63: stream words 62 and 63, never transmitted
PUNCTURED_COLUMN = COLUMNS - 1
PUNCTURED_LANES = range(48, LANES)

SHIFTS = (
    (26, 63, 28, 57, 42, 57, 54, 0),
    (24, 31, 11, 22, 43, 11, 40, 21),
    (47, 33, 25, 2, 52, 49, 52, 43),
)

FAW = (0xF6, 0xF6, 0x28, 0x28)


def punctured_mask():
    """Return [8][64] booleans, true for the punctured bits of a position."""
    mask = np.zeros((COLUMNS, LANES), dtype=bool)
    mask[PUNCTURED_COLUMN, PUNCTURED_LANES.start:] = True
    return mask


PUNCTURED = punctured_mask()


def fill_count(length):
    """Fill words after position T-1, so that a frame's data is whole 64-word blocks."""
    return (2 * length) % WORDS


def frame_size(length):
    """Words of a whole frame: header, T positions and the fill."""
    return WORDS + POSITION_WORDS * length + fill_count(length)


def known_zero_columns(length, index):
    """Return [8] booleans, true for the columns of position `index` that are known zeros.

    An information bit is fill when 448 p + 64 c + lane reaches the payload size, and the
    information bits of positions T-2 and T-1 terminate the frame.  The payload size is a
    multiple of 64, so the rule never splits a column."""
    columns = np.zeros(COLUMNS, dtype=bool)
    for column in range(INFO_COLUMNS):
        first_bit = INFO_COLUMNS * LANES * index + LANES * column
        columns[column] = index >= length - 2 or first_bit >= PAYLOAD_BITS
    return columns


def known_zero_mask(length):
    """Return [T][8][64] booleans, true for every known-zero bit of a frame."""
    mask = np.zeros((length, COLUMNS, LANES), dtype=bool)
    for index in range(length):
        mask[index] = known_zero_columns(length, index)[:, np.newaxis]
    return mask


def payload_mask(length):
    """Return [T][8][64] booleans, true for every information bit that carries payload."""
    mask = ~known_zero_mask(length)
    mask[:, INFO_COLUMNS:] = False
    return mask


def row_contribution(bits, edge, column, shifts=SHIFTS):
    """Parity that column `column` of one position adds to the checks of row i + edge."""
    return np.roll(bits, shifts[edge][column])


def encode(info):
    """Return the codeword [T][8][64] for information bits [T][7][64].

    Every known-zero bit (termination and fill) must be zero.  The punctured bits
    are ordinary parity bits of the codeword."""
    length = info.shape[0]
    if (info & known_zero_mask(length)[:, :INFO_COLUMNS]).any():
        raise ValueError("known-zero information bits (termination or fill) must be zero")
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


def syndrome(word, shifts=SHIFTS):
    """Return the syndrome [T][64] of rows 0..T-1 of a frame's bits [T][8][64]."""
    length = word.shape[0]
    result = np.zeros((length, LANES), dtype=np.uint8)
    for row in range(length):
        for edge in range(EDGES):
            position = row - edge
            if position < 0:
                continue
            for column in range(COLUMNS):
                result[row] ^= row_contribution(word[position, column], edge, column, shifts)
    return result


def random_information(rng, length):
    """Draw random information bits for a frame, with every known-zero bit zero."""
    info = rng.integers(0, 2, size=(length, INFO_COLUMNS, LANES), dtype=np.uint8)
    info[known_zero_mask(length)[:, :INFO_COLUMNS]] = 0
    if not info.any():
        info[0, 0, 0] = 1
    return info


def channel(rng, word, error_rate):
    """Return received decisions and reliability bits for codeword bits.

    A bit is unreliable (reliability bit 0) with probability 1/4 and then in
    error with probability 3p; a reliable bit is in error with probability p/3.
    Punctured bits are never sent and come back as decision 0, reliability 0."""
    shape = word.shape
    reliable = (rng.random(shape) >= 0.25).astype(np.uint8)
    threshold = np.where(reliable == 1, error_rate / 3.0, 3.0 * error_rate)
    errors = (rng.random(shape) < threshold).astype(np.uint8)
    decisions = word ^ errors
    decisions[..., PUNCTURED] = 0
    reliable[..., PUNCTURED] = 0
    return decisions, reliable


def pack_words(decisions, reliable, count):
    """Pack the first `count` words of a position's bits [8][64], 8 lanes a word."""
    words = []
    for word_index in range(count):
        column = word_index // 8
        first = 8 * (word_index % 8)
        low = 0
        high = 0
        for bit in range(8):
            low |= int(decisions[column, first + bit]) << bit
            high |= int(reliable[column, first + bit]) << bit
        words.append(low | (high << 8))
    return words


def position_words(decisions, reliable):
    """Pack one position's bits [8][64] into its 62 stream words."""
    return pack_words(decisions, reliable, POSITION_WORDS)


def words_to_bits(words):
    """Unpack a position's stream words into decisions and reliability bits [8][64].

    Bits of words that are absent (the punctured words 62 and 63) are 0."""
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
    """Pack a retired position's decisions and marks [8][64] into its 56 od words."""
    return pack_words(decisions, marks, OUTPUT_WORDS)


def header_words(flipped_bits=()):
    """Return a frame header of 64 words; `flipped_bits` lists FAW bits (0..31) to invert."""
    words = [0] * WORDS
    for index, value in enumerate(FAW):
        words[index] = value
    for bit in flipped_bits:
        words[bit // 8] ^= 1 << (bit % 8)
    return words


def frame_words(decisions, reliable, flipped_bits=(), fill=None):
    """Return the stream words of one frame: header, positions, then `fill` zero words.

    The fill defaults to that of a whole frame of decisions.shape[0] positions.
    Pass fill=0 for a frame cut short."""
    length = decisions.shape[0]
    words = header_words(flipped_bits)
    for index in range(length):
        words.extend(position_words(decisions[index], reliable[index]))
    words.extend([0] * (fill_count(length) if fill is None else fill))
    return words


def payload_bytes(words):
    """Return the payload bytes carried by a frame's od words: byte k is the decision
    byte of word k, for k below 16,320."""
    return bytes(value & 0xFF for value in words[:PAYLOAD_BITS // 8])


# demapper bound: at most floor(62 n / 64) + 16 words in any n cycles

BOUND_RATE = (62, 64)
BOUND_BURST = 16


def bound_violation(cycles, burst=BOUND_BURST):
    """Return (first, last) word numbers of the first window that holds more words than
    the bound allows, or None when the schedule keeps it.  `cycles` lists the cycle of
    every word in order.

    Words i..j fit when j - i + 1 <= floor(62 (c_j - c_i + 1) / 64) + burst, which is
    64 j - 62 c_j <= 64 i - 62 c_i + 64 burst - 2, so one pass with the running minimum
    of 64 i - 62 c_i finds a window that breaks it."""
    rate, period = BOUND_RATE
    limit = period * burst - (period - rate)
    lowest = None
    lowest_number = None
    for number, cycle in enumerate(cycles):
        level = period * number - rate * cycle
        if lowest is None or level < lowest:
            lowest = level
            lowest_number = number
        if level - lowest > limit:
            return lowest_number, number
    return None


def bound_schedule(count, start=0, burst=BOUND_BURST, rate=BOUND_RATE):
    """Return the cycle of each of `count` words sent as early as the bound allows
    from `start` after an idle line: 32 * burst words back to back (the bucket spent),
    then 62 words in every 64 cycles.

    A larger `burst` or `rate` (words, cycles) gives a stream beyond the bound.  Note
    that burst=17 breaks the bound by one word only, far from filling the deskew
    buffer, while rate=(63, 64) gains about a word a step on it and fills it within
    two frames."""
    rate, period = rate
    limit = period * burst - (period - rate)
    cycles = []
    lowest = None
    cycle = start - 1
    for number in range(count):

        # take the earliest cycle that keeps every window ending here within the bound
        cycle += 1
        if lowest is not None:
            needed = period * number - lowest - limit
            cycle = max(cycle, -(-needed // rate))
        cycles.append(cycle)
        level = period * number - rate * cycle
        lowest = level if lowest is None else min(lowest, level)
    return cycles
