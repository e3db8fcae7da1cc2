# Load stream packets and load unit

from .formats import BANK_ROWS, FEATURE_ROWS, FEATURE_MACROS, TILES, mask, field

MARKER = 0x4650494C

NOP = 0x00
BANK = 0x01
FEATURE = 0x02
TREE = 0x03
BEGIN = 0x04
COMMIT = 0x05

TREE_BEATS = 8
TREE_WORDS = 128


def header(kind, target=0, start=0, length=0, marker=MARKER):
    return marker | (kind << 32) | (target << 40) | (start << 48) | (length << 56)


def control_packet(kind):
    return [(1, header(kind))]


def data_packet(kind, target, start, payload):
    beats = [(0, header(kind, target, start, len(payload)))]
    for position, data in enumerate(payload):
        beats.append((1 if position == len(payload) - 1 else 0, data))
    return beats


def bank_packet(tile, start, rows):
    return data_packet(BANK, tile, start, rows)


def feature_packet(macro, start, rows):
    return data_packet(FEATURE, macro, start, rows)


def tree_beat(words, beat):
    data = 0
    for slot in range(16):
        data |= (words[16 * beat + slot] & mask(16)) << (16 * slot)
    return data


def tree_packet(words, start=0, count=TREE_BEATS):
    return data_packet(TREE, 0, start, [tree_beat(words, start + beat) for beat in range(count)])


class Memory:
    """Bank rows, feature rows and tree words as the load stream leaves them."""

    def __init__(self):
        self.banks = [[None] * BANK_ROWS for _ in range(TILES)]
        self.features = [[None] * FEATURE_ROWS for _ in range(FEATURE_MACROS)]
        self.tree = [None] * TREE_WORDS

    def copy(self):
        other = Memory()
        other.banks = [list(bank) for bank in self.banks]
        other.features = [list(macro) for macro in self.features]
        other.tree = list(self.tree)
        return other

    def tree_word(self, word):
        value = self.tree[word]
        if value is None:
            raise LookupError("tree word %d read before it was loaded" % word)
        return value

    def bank_row(self, tile, row):
        value = self.banks[tile][row]
        if value is None:
            raise LookupError("tile %d bank row %d read before it was loaded" % (tile, row))
        return value

    def feature(self, index):
        value = self.features[index >> 8][index & 0xFF]
        if value is None:
            raise LookupError("feature of point %d read before it was loaded" % index)
        return value


def packet_limit(kind, start):
    if kind == BANK:
        return 1, BANK_ROWS - start
    if kind == FEATURE:
        return 1, FEATURE_ROWS - start
    if kind == TREE:
        return 1, TREE_BEATS - start
    return 0, 0


class LoadUnit:
    """Beat-level model of the load unit."""

    def __init__(self, memory=None):
        self.memory = memory if memory is not None else Memory()
        self.faults = []
        self.reset()
        self.status_error = False

    def reset(self):
        self.state = "resync"
        self.loading = False
        self.committed = False
        self.status_error = False
        self.packet = None
        self.beat_number = 0

    def fault(self, reason, tlast):
        self.faults.append((self.beat_number, reason))
        self.status_error = True
        self.loading = False
        self.packet = None
        self.state = "header" if tlast else "discard"

    def write(self, kind, target, row, data):
        if kind == BANK:
            self.memory.banks[target][row] = data
        elif kind == FEATURE:
            self.memory.features[target][row] = data
        elif kind == TREE:
            for slot in range(16):
                self.memory.tree[16 * row + slot] = field(data, 16 * slot, 16)

    def beat(self, tlast, data):
        if self.committed:
            self.committed = False
        if self.state == "resync":
            if tlast:
                self.state = "header"
        elif self.state == "discard":
            if tlast:
                self.state = "header"
        elif self.state == "header":
            self.take_header(tlast, data)
        else:
            self.take_payload(tlast, data)
        self.beat_number += 1

    def take_header(self, tlast, data):
        if field(data, 0, 32) != MARKER:
            self.fault("header without marker", tlast)
            return
        kind = field(data, 32, 8)
        target = field(data, 40, 8)
        start = field(data, 48, 8)
        length = field(data, 56, 16)
        if kind not in (NOP, BANK, FEATURE, TREE, BEGIN, COMMIT):
            self.fault("unknown packet type %02x" % kind, tlast)
            return
        lowest, highest = packet_limit(kind, start)
        if length < lowest or length > highest:
            self.fault("length %d out of range" % length, tlast)
            return
        if kind == BANK and target >= TILES or kind == FEATURE and target >= FEATURE_MACROS:
            self.fault("target %d out of range" % target, tlast)
            return
        if length > 0 and tlast:
            self.fault("tlast on a header with payload", tlast)
            return
        if length == 0 and not tlast:
            self.fault("no tlast on a packet without payload", tlast)
            return
        if length > 0:
            self.packet = {"kind": kind, "target": target, "start": start, "length": length, "received": 0}
            self.state = "payload"
            return
        if kind == BEGIN:
            self.loading = True
            self.status_error = False
        elif kind == COMMIT:
            if self.loading:
                self.loading = False
                self.committed = True
            else:
                self.fault("commit without begin", tlast)

    def take_payload(self, tlast, data):
        packet = self.packet
        position = packet["received"]
        last = position == packet["length"] - 1
        if tlast != last:
            self.fault("early tlast" if tlast else "missing tlast", tlast)
            return
        self.write(packet["kind"], packet["target"], packet["start"] + position, data)
        packet["received"] += 1
        if last:
            self.packet = None
            self.state = "header"
