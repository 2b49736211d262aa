"""Reference model of the occlusion classifier at its ports."""

# Geometry
BLOCK_W = 32
BLOCK_H = 16
WINDOW_W = BLOCK_W + 2
WINDOW_H = BLOCK_H + 2
ROW_WORDS = (WINDOW_W + 2) // 3
WINDOW_WORDS = WINDOW_H * ROW_WORDS
BLOCK_PIXELS = BLOCK_W * BLOCK_H
LANES = 4
FIELDS = 4
PAIRS = 3
BEAT_WORDS = 8

# Field and tile layout
BLOCKS_PER_ROW = 1920 // BLOCK_W
BLOCK_ROWS = 34
TILE_W = 64
TILE_H = 32
TILES_PER_ROW = 30
LIST_ENTRIES = 510

# Schedule in core_clk cycles
BLOCK_PERIOD = 16 * BLOCK_W + 2 * ROW_WORDS + 3
START_TO_LABEL = 2 * ROW_WORDS + 11
BEAT_TO_START = 3
LIST_TO_START = 3

# Classes and registers
VISIBLE, COVERED, UNCOVERED, UNMATCHED = 0, 1, 2, 3
THRESHOLD_DEFAULT = 1024
ERROR_MAX = (1 << 14) - 1


def pixel(words, row, column):
    """Pixel of a window stored as its words, row 0 first and word 0 first."""
    word = words[row * ROW_WORDS + column // 3]
    return (word >> (10 * (column % 3))) & 0x3FF


def window_sad(first, second, x, y):
    """3x3 sum of absolute differences around output pixel (x, y) of a block."""
    total = 0
    for row in range(y, y + 3):
        for column in range(x, x + 3):
            total += abs(pixel(first, row, column) - pixel(second, row, column))
    return total


def lane_errors(windows, x, y):
    """Errors of one lane for pairs (n-1, n), (n, n+1) and (n+1, n+2); windows are indexed by field role."""
    return [window_sad(windows[pair], windows[pair + 1], x, y) for pair in range(PAIRS)]


def unpack_entry(entry):
    """Four candidates of a list entry as (valid, x, y), x and y as raw two's-complement fields."""
    candidates = []
    for lane in range(LANES):
        vector = (entry >> (16 * lane)) & 0xFFFF
        candidates.append(((vector >> 14) & 1, vector & 0xFF, (vector >> 8) & 0x3F))
    return candidates


def field_number_of_entry(entry):
    return (((entry >> 31) & 1) << 1) | ((entry >> 15) & 1)


def classify(errors, entry, thresholds):
    """Label word from the errors of all lanes (errors[lane][pair]), the block's entry and thresholds."""
    candidates = unpack_entry(entry)
    good = []
    winner = []
    for pair in range(PAIRS):
        lowest = None
        lane_of_lowest = 0
        for lane in range(LANES):
            if not candidates[lane][0]:
                continue
            if lowest is None or errors[lane][pair] < lowest:
                lowest = errors[lane][pair]
                lane_of_lowest = lane
        good.append(lowest is not None and lowest <= thresholds[pair])
        winner.append(lane_of_lowest)

    if good[0] and good[1]:
        label_class, lane = VISIBLE, winner[1]
    elif good[0]:
        label_class, lane = COVERED, winner[0]
    elif good[1] and good[2]:
        label_class, lane = UNCOVERED, winner[1]
    else:
        label_class, lane = UNMATCHED, None

    if lane is None:
        x, y = 0, 0
    else:
        x, y = candidates[lane][1], candidates[lane][2]
    return (label_class << 14) | (x << 6) | y


def block_labels(block, entry, thresholds):
    """All labels of a block in output order; block[lane][field] is a window as words."""
    labels = []
    for y in range(BLOCK_H):
        for x in range(BLOCK_W):
            errors = [lane_errors(block[lane], x, y) for lane in range(LANES)]
            labels.append(classify(errors, entry, thresholds))
    return labels


def block_position(index):
    """(bx, by) of the index-th block of a field, counted from the field's first block."""
    return index % BLOCKS_PER_ROW, (index // BLOCKS_PER_ROW) % BLOCK_ROWS


def tile(bx, by):
    """List entry of a block: the tile that holds its top-left pixel."""
    return (by // 2) * TILES_PER_ROW + (bx * BLOCK_W) // TILE_W


def normal_order():
    """(lane, field, index) of every word of a block in the normal beat order, beat by beat."""
    for index in range(WINDOW_WORDS):
        for half in range(2):
            yield [(word // 2, 2 * half + word % 2, index) for word in range(BEAT_WORDS)]


def block_start(complete_cycle, previous_start=None, list_cycle=None):
    """Earliest start of a block whose completing beat was accepted in complete_cycle.

    This is the exact start when no word of that beat waits. previous_start is the previous block's start,
    and list_cycle the cycle of the 510th entry of the list, for the first block of a field.
    """
    start = complete_cycle + BEAT_TO_START
    if previous_start is not None:
        start = max(start, previous_start + BLOCK_PERIOD)
    if list_cycle is not None:
        start = max(start, list_cycle + LIST_TO_START)
    return start


def label_cycles(start):
    """Cycles in which label_valid is high for a block started in cycle start."""
    first = start + START_TO_LABEL
    return range(first, first + BLOCK_PIXELS)


def first_label_after_beat(complete_cycle):
    return complete_cycle + BEAT_TO_START + START_TO_LABEL


def pixel_latency(word):
    """Cycles from the read of streamed row word k to the labels of the pixels it completes."""
    if word == 0:
        return [9]
    pixels = [p for p in range(3 * word - 2, 3 * word + 1) if p < BLOCK_W]
    return [9 + position for position in range(len(pixels))]
