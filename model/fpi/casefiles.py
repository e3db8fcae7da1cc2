# Case file reader


def read_hex(path, digits):
    lines = path.read_text().split()
    if any(len(line) != digits for line in lines):
        raise ValueError("%s has a line that is not %d hex digits" % (path, digits))
    return [int(line, 16) for line in lines]


def read_top(folder):
    """Return the load beats, the (tag, query) pairs and the expected result words of a top case."""
    counts = read_hex(folder / "count.hex", 8)
    beats = [(value >> 256, value & ((1 << 256) - 1)) for value in read_hex(folder / "load.hex", 65)]
    queries = []
    for beat in read_hex(folder / "query.hex", 16):
        if beat >> 52:
            raise ValueError("%s: query beat %016x has bits above 51 set" % (folder, beat))
        queries.append(((beat >> 36) & 0xFFFF, (beat & 0xFFF, (beat >> 12) & 0xFFF, (beat >> 24) & 0xFFF)))
    expect = read_hex(folder / "expect.hex", 69)
    if counts != [len(beats), len(queries), len(expect)]:
        raise ValueError("%s: count.hex disagrees with the files" % folder)
    return beats, queries, expect


def read_tile(folder):
    """Return the bank rows, dispatched records and expected hand-back records of a tile case."""
    counts = read_hex(folder / "count.hex", 8)
    bank = read_hex(folder / "bank.hex", 64)
    dispatched = read_hex(folder / "disp.hex", 48)
    expect = read_hex(folder / "expect.hex", 48)
    if counts != [len(dispatched), len(expect)] or len(bank) != 64:
        raise ValueError("%s: count.hex or bank.hex disagrees with the files" % folder)
    return bank, dispatched, expect
