# Field layouts

TILES = 8
BANK_ROWS = 64
SLOTS = 5
CHANNELS = 32
FEATURE_MACROS = 4
FEATURE_ROWS = 256
MAX_POINTS = 1024
COORD_MAX = 4095
STACK_DEPTH = 8
MAX_FETCHES = 64
UPPER_LEVELS = 6
AXIS_LEAF = 3

EMPTY_DISTANCE = (1 << 26) - 1
EMPTY_INDEX = (1 << 10) - 1
EMPTY_ENTRY = (EMPTY_DISTANCE, EMPTY_INDEX)


def mask(width):
    return (1 << width) - 1


def field(value, lsb, width):
    return (value >> lsb) & mask(width)


# bank rows

def encode_row(points, axis=AXIS_LEAF, split=0, left=0, count=None):
    if count is None:
        count = len(points)
    if len(points) > SLOTS:
        raise ValueError("a bank row holds at most five points")
    row = 0
    for slot, (x, y, z, index) in enumerate(points):
        word = x | (y << 12) | (z << 24) | (index << 36)
        row |= word << (46 * slot)
    row |= (count & 7) << 230
    row |= (axis & 3) << 233
    row |= (split & mask(12)) << 235
    row |= (left & mask(6)) << 247
    return row


def decode_row(row):
    count = field(row, 230, 3)
    points = []
    for slot in range(min(count, SLOTS)):
        word = field(row, 46 * slot, 46)
        points.append((field(word, 0, 12), field(word, 12, 12), field(word, 24, 12), field(word, 36, 10)))
    return {
        "points": points,
        "count": count,
        "axis": field(row, 233, 2),
        "split": field(row, 235, 12),
        "left": field(row, 247, 6),
    }


# upper tree words

def node_word(axis, split):
    return (axis & 3) | ((split & mask(12)) << 2)


def descriptor_word(valid, tile, root):
    return (1 if valid else 0) | ((tile & 7) << 1) | ((root & mask(6)) << 4)


def heap_depth(heap):
    return heap.bit_length() - 1


def descriptor_slot(heap):
    depth = heap_depth(heap)
    return heap * (1 << (UPPER_LEVELS - depth)) - 64


# query records on the tile links

def encode_record(tag, query, root, leaf, best, error=False):
    x, y, z = query
    record = tag | (x << 16) | (y << 28) | (z << 40) | (root << 52) | (leaf << 58)
    for position, (distance, index) in enumerate(best):
        record |= ((distance << 10) | index) << (65 + 36 * position)
    if error:
        record |= 1 << 173
    return record


def decode_record(record):
    best = []
    for position in range(3):
        entry = field(record, 65 + 36 * position, 36)
        best.append((entry >> 10, entry & mask(10)))
    return {
        "tag": field(record, 0, 16),
        "query": (field(record, 16, 12), field(record, 28, 12), field(record, 40, 12)),
        "root": field(record, 52, 6),
        "leaf": field(record, 58, 7),
        "best": best,
        "error": bool(field(record, 173, 1)),
    }


# query and result beats

def query_beat(tag, query):
    x, y, z = query
    return x | (y << 12) | (z << 24) | (tag << 36)


def feature_row(channels):
    row = 0
    for channel, value in enumerate(channels):
        row |= (value & 0xFF) << (8 * channel)
    return row


def feature_channels(row):
    values = []
    for channel in range(CHANNELS):
        byte = field(row, 8 * channel, 8)
        values.append(byte - 256 if byte >= 128 else byte)
    return values
