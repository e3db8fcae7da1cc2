#!/usr/bin/env python3
# Reference model self-check

import random
import sys
from pathlib import Path

from fpi import casefiles, formats, packets
from fpi.builder import BuildError, build_tree
from fpi.formats import EMPTY_ENTRY, encode_row
from fpi.load import apply_stream, first_load
from fpi.search import (BAD_CHILD, FETCH_LIMIT, OVERFLOW, LowerSearch, brute_force, empty_best,
                        run_query)
from fpi.weights import ONE, reciprocal, result, weights

SEED = 20240611

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
        print("pass  %s" % name)
    else:
        failed += 1
        print("FAIL  %s %s" % (name, detail))


def random_features(rng, count):
    return [[rng.randint(-128, 127) for _ in range(formats.CHANNELS)] for _ in range(count)]


def uniform_points(rng, count, low=0, high=formats.COORD_MAX):
    return [tuple(rng.randint(low, high) for _ in range(3)) for _ in range(count)]


def lattice_points(rng, count, step):
    cells = formats.COORD_MAX // step
    return [tuple(step * rng.randint(0, cells) for _ in range(3)) for _ in range(count)]


def clustered_points(rng, count):
    centres = uniform_points(rng, 6, 400, 3700)
    points = []
    for _ in range(count):
        centre = rng.choice(centres)
        points.append(tuple(max(0, min(formats.COORD_MAX, c + int(rng.gauss(0, 60)))) for c in centre))
    return points


def duplicated_points(rng, count):
    base = uniform_points(rng, count // 4)
    points = []
    while len(points) < count:
        point = rng.choice(base)
        points += [point] * rng.randint(1, 9)
    return points[:count]


def loaded_memory(points, features, **options):
    tree = build_tree(points, **options)
    unit = apply_stream(first_load(tree, features))
    return tree, unit


# search against brute force

def check_scene(name, rng, points, queries, **options):
    features = random_features(rng, max(len(points), 1))
    tree, unit = loaded_memory(points, features, **options)
    loaded = unit.committed and all(unit.memory.banks[t] == tree.banks[t] for t in range(formats.TILES))
    check("%s load stream writes the built banks and commits" % name, loaded)
    mismatches = []
    errors = 0
    visits = 0
    for tag, query in enumerate(queries):
        outcome = run_query(unit.memory, tag, query)
        visits += len(outcome.visits)
        errors += outcome.error
        expected = brute_force(points, query)
        if outcome.best != expected:
            mismatches.append((query, outcome.best, expected))
    detail = "first mismatch query %s got %s expected %s" % mismatches[0] if mismatches else ""
    check("%s best three of %d queries match brute force (%s, %.2f visits a query)" % (
        name, len(queries), tree.describe(), visits / max(len(queries), 1)),
        not mismatches and errors == 0, detail)


def search_checks(rng):
    for count in (1, 2, 3, 5, 6, 11, 17, 64, 100, 256, 700, 1024):
        points = uniform_points(rng, count)
        queries = uniform_points(rng, 150) + [points[rng.randrange(count)] for _ in range(20)]
        check_scene("uniform n=%d" % count, rng, points, queries)
    points = lattice_points(rng, 600, 256)
    check_scene("lattice ties", rng, points, lattice_points(rng, 300, 128))
    points = lattice_points(rng, 1024, 512)
    check_scene("dense lattice ties", rng, points, lattice_points(rng, 300, 256))
    points = clustered_points(rng, 1024)
    check_scene("clustered", rng, points, clustered_points(rng, 200) + uniform_points(rng, 50))
    points = duplicated_points(rng, 400)
    check_scene("duplicates", rng, points, uniform_points(rng, 100) + points[:60])
    points = uniform_points(rng, 1024)
    check_scene("xor mapping", rng, points, uniform_points(rng, 100), mapping="xor")
    check_scene("upper depth 3 on 256", rng, uniform_points(rng, 256), uniform_points(rng, 100),
                upper_depth=3)


# empty coarse set

def empty_checks(rng):
    tree, unit = loaded_memory([], [])
    outcome = run_query(unit.memory, 0, (100, 200, 300))
    data, error = result(outcome.best, outcome.error, unit.memory.feature)
    check("empty set gives no neighbour, zero data and the error bit",
          outcome.best == empty_best() and error and data == [0] * formats.CHANNELS
          and outcome.visits == [] and outcome.empty_leaves == 1)


# builder limits

def builder_checks(rng):
    try:
        build_tree([(7, 7, 7)] * 400)
        check("builder rejects 400 identical points", False, "no error raised")
    except BuildError as error:
        check("builder rejects 400 identical points (%s)" % error, True)
    try:
        build_tree(uniform_points(rng, 1025))
        check("builder rejects 1025 points", False, "no error raised")
    except BuildError:
        check("builder rejects 1025 points", True)
    tree = build_tree(uniform_points(rng, 256), upper_depth=4)
    shallow = all(leaf["depth"] == 4 for leaf in tree.leaves)
    axis_three = all(tree.words[leaf["heap"]] & 3 == 3 for leaf in tree.leaves)
    check("256 points give axis-3 leaves at depth 4", shallow and axis_three)
    tree = build_tree(uniform_points(rng, 1024))
    tiles = [leaf["tile"] for leaf in tree.leaves]
    check("1024 points give 64 leaves, eight a tile",
          len(tiles) == 64 and all(tiles.count(t) == 8 for t in range(8)))


# weights

def weight_checks(rng):
    worst = 0
    bad = []
    for _ in range(20000):
        count = rng.randint(1, 3)
        scale = rng.choice([1, 10, 1000, 1 << 20, 50307075])
        distances = sorted(rng.randint(0, scale) for _ in range(count))
        best = sorted((d, rng.randint(0, 1023)) for d in distances) + [EMPTY_ENTRY] * (3 - count)
        weight = weights(best)
        if sum(weight) != ONE or min(weight) < 0 or any(weight[i] for i in range(count, 3)):
            bad.append((best, weight))
        exact = [1 / max(d, 1) for d in distances]
        for i in range(count):
            worst = max(worst, abs(weight[i] / ONE - exact[i] / sum(exact)))
    check("weights sum to 65536, stay positive and leave empty entries zero", not bad,
          "first bad %s" % (bad[:1],))
    check("weights within 2^-12 of exact inverse-square weights (worst %.2e)" % worst, worst < 2 ** -12)
    check("single neighbour gets 65536",
          weights([(12345, 3), EMPTY_ENTRY, EMPTY_ENTRY]) == [ONE, 0, 0]
          and weights([(0, 3), EMPTY_ENTRY, EMPTY_ENTRY]) == [ONE, 0, 0])
    check("equal distances share the weight",
          weights([(500, 1), (500, 2), (500, 3)]) == [21846, 21845, 21845])
    ranges = all((1 << 15) <= reciprocal(v)[0] <= (1 << 16) for v in
                 [1, 2, 3, 32767, 32768, 32769, 65535, 65536, (1 << 26) - 1] + [rng.randint(1, (1 << 26) - 1)
                                                                               for _ in range(2000)])
    check("reciprocal quotient lies in [2^15, 2^16]", ranges)
    features = {1: [100] * 32, 2: [-128] * 32, 3: [127] * 32}
    feature = lambda index: formats.feature_row(features[index])
    data, error = result([(50, 1), EMPTY_ENTRY, EMPTY_ENTRY], False, feature)
    check("one neighbour returns its features", data == [100] * 32 and not error)
    data, _ = result([(9, 2), (9, 2), (9, 2)], False, feature)
    check("equal features blend to themselves at the negative limit", data == [-128] * 32)
    data, _ = result([(4, 3), (8, 3), (70, 3)], False, feature)
    check("equal features blend to themselves at the positive limit", data == [127] * 32)


# error exits

def chain_bank(interior_levels):
    """Interior rows 0.. on axis x split 1000, near child on the right, far leaf rows after."""
    rows = [0] * 64
    leaf_base = interior_levels + 1
    for level in range(interior_levels):
        rows[level] = encode_row([(level, 0, 0, level)], 0, 1000, leaf_base + level)
        rows[leaf_base + level] = encode_row([(900, 0, 0, 100 + level)])
    rows[interior_levels] = encode_row([(2000, 0, 0, 99)])
    return rows


def error_checks():
    query = (1500, 0, 0)
    deep = LowerSearch(lambda r, b=chain_bank(8): b[r], 0, query, empty_best())
    check("eight pushes fill the stack without overflow",
          deep.error is None and deep.max_stack == 8 and deep.fetches == 17)
    over = LowerSearch(lambda r, b=chain_bank(9): b[r], 0, query, empty_best())
    check("a ninth push overflows", over.error == OVERFLOW and over.fetches == 9)

    rows = [0] * 64
    rows[5] = encode_row([(1000, 5, 5, 7)], 0, 1500, 5)
    rows[6] = encode_row([(1600, 5, 5, 8)])
    loop = LowerSearch(lambda r: rows[r], 5, query, empty_best())
    check("a self loop at bound zero ends at the 65th fetch", loop.error == FETCH_LIMIT and loop.fetches == 64)
    pruned = LowerSearch(lambda r: rows[r], 5, (1900, 5, 5), empty_best())
    check("the same loop ends normally once its bound is pruned", pruned.error is None)

    rows = [0] * 64
    rows[0] = encode_row([], 0, 1000, 7)
    for level in range(1, 6):
        rows[level] = encode_row([], 2, 0, level + 1)
    rows[6] = encode_row([(1200, 0, 0, 9)])
    rows[7] = encode_row([(700, 0, 0, 10)])
    dropped = LowerSearch(lambda r: rows[r], 0, (1101, 0, 0), empty_best())
    kept = LowerSearch(lambda r: rows[r], 0, (1100, 0, 0), empty_best())
    check("a 64th fetch followed by a dropped pop ends normally",
          dropped.error is None and dropped.fetches == 64 and dropped.drops == 1)
    check("a pop at the threshold after 64 fetches is the 65th fetch",
          kept.error == FETCH_LIMIT and kept.fetches == 64 and kept.ties == 1)

    rows = [0] * 64
    rows[63] = encode_row([(1, 2, 3, 4)], 1, 100, 10)
    rows[10] = encode_row([(1, 2, 3, 5)])
    top_row = LowerSearch(lambda r: rows[r], 63, query, empty_best())
    check("an interior row 63 is an error after its points are merged",
          top_row.error == BAD_CHILD and top_row.best[0][1] == 4)
    rows[20] = encode_row([], 1, 100, 63)
    bad_left = LowerSearch(lambda r: rows[r], 20, query, empty_best())
    check("a left child 63 is an error", bad_left.error == BAD_CHILD and bad_left.fetches == 1)


# packets and the load unit

def load_unit_checks(rng):
    tree = build_tree(uniform_points(rng, 64))
    features = random_features(rng, 64)
    good = first_load(tree, features)
    unit = apply_stream(good[1:])
    reasons = [reason for _, reason in unit.faults]
    check("resync swallows the first packet after reset", not unit.committed and reasons == ["commit without begin"])

    unit = apply_stream(good)
    check("a NOP first then a full load commits without faults", unit.committed and not unit.faults)

    stray = packets.bank_packet(0, 0, [encode_row([(1, 1, 1, 1)])] * 2)
    stray[0] = (0, stray[0][1] ^ 1)
    unit = apply_stream(good + stray)
    check("a header without marker is dropped to its tlast",
          unit.memory.banks[0] == tree.banks[0] and unit.faults and not unit.committed)

    early = packets.bank_packet(1, 0, [1, 2, 3])
    early[2] = (1, early[2][1])
    unit = apply_stream(good + early)
    reasons = [reason for _, reason in unit.faults]
    check("an early tlast writes the beats before it, not its own, and takes the next beat as a header",
          unit.memory.banks[1][0] == 1 and unit.memory.banks[1][1] == tree.banks[1][1]
          and reasons == ["early tlast", "header without marker"])

    missing = packets.bank_packet(2, 0, [7, 8])
    missing[2] = (0, missing[2][1])
    swallowed = packets.bank_packet(2, 5, [9])
    unit = apply_stream(good + missing + swallowed)
    check("a missing tlast leaves its beat unwritten and drops the next packet",
          unit.memory.banks[2][0] == 7 and unit.memory.banks[2][1] == tree.banks[2][1]
          and unit.memory.banks[2][5] == tree.banks[2][5])

    wide = packets.bank_packet(8, 0, [5]) + packets.feature_packet(4, 0, [6]) + packets.bank_packet(0x81, 1, [7])
    unit = apply_stream(good + wide)
    reasons = [reason for _, reason in unit.faults]
    check("a bank or feature target out of range is a header fault that writes nothing",
          unit.memory.banks == tree.banks and unit.memory.features[0][0] != 6 and unit.status_error
          and reasons == ["target 8 out of range", "target 4 out of range", "target 129 out of range"])

    unit = apply_stream(good + packets.control_packet(packets.COMMIT))
    check("a commit without begin is a fault", not unit.committed and unit.status_error)

    unit = apply_stream(good + [(1, packets.header(0x09))] + packets.control_packet(packets.BEGIN)
                        + packets.control_packet(packets.COMMIT))
    check("a begin clears the error and a commit follows", unit.committed and not unit.status_error)

    record = formats.encode_record(0xBEEF, (1, 2, 4095), 63, 127, [(5, 6), (7, 8), EMPTY_ENTRY], True)
    decoded = formats.decode_record(record)
    check("query record fields round trip", decoded["tag"] == 0xBEEF and decoded["query"] == (1, 2, 4095)
          and decoded["root"] == 63 and decoded["leaf"] == 127 and decoded["error"]
          and decoded["best"] == [(5, 6), (7, 8), EMPTY_ENTRY] and record < 1 << 174)


# committed cases

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def top_case_agrees(folder):
    beats, queries, expect = casefiles.read_top(folder)
    unit = apply_stream(beats)
    for (tag, query), wanted in zip(queries, expect):
        outcome = run_query(unit.memory, tag, query)
        data, error = result(outcome.best, outcome.error, unit.memory.feature)
        if (int(error) << 272) | (tag << 256) | formats.feature_row(data) != wanted:
            return False, "tag %d differs" % tag
    return True, "%d queries" % len(queries)


def tile_case_agrees(folder):
    bank, dispatched, expect = casefiles.read_tile(folder)
    for record, wanted in zip(dispatched, expect):
        fields = formats.decode_record(record)
        search = LowerSearch(lambda row: bank[row], fields["root"], fields["query"], fields["best"])
        value = formats.encode_record(fields["tag"], fields["query"], 0, fields["leaf"], search.best,
                                      search.error is not None)
        if value != wanted:
            return False, "tag %d differs" % fields["tag"]
    return True, "%d records" % len(dispatched)


def case_checks():
    folders = sorted(CASES.glob("top/*/")) + sorted(CASES.glob("tile/*/"))
    check("committed cases found", len(folders) > 0, "none under %s" % CASES)
    for folder in folders:
        agrees = top_case_agrees if folder.parent.name == "top" else tile_case_agrees
        try:
            same, detail = agrees(folder)
        except (OSError, ValueError, LookupError) as error:
            same, detail = False, str(error)
        check("case %s/%s agrees with the model (%s)" % (folder.parent.name, folder.name, detail), same,
              detail)


def main():
    rng = random.Random(SEED)
    print("model self-check, seed %d" % SEED)
    search_checks(rng)
    empty_checks(rng)
    builder_checks(rng)
    weight_checks(rng)
    error_checks()
    load_unit_checks(rng)
    case_checks()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
