# Two-level tree builder

import math

from .formats import (AXIS_LEAF, BANK_ROWS, COORD_MAX, MAX_POINTS, SLOTS, TILES, UPPER_LEVELS,
                      descriptor_slot, descriptor_word, encode_row, heap_depth, node_word)

MAX_LOWER_LEVELS = 8


class BuildError(Exception):
    pass


def leaf_tile_xor(heap):
    return (heap ^ (heap >> 3)) % TILES


def leaf_tile_modulo(heap):
    return heap % TILES


MAPPINGS = {"xor": leaf_tile_xor, "modulo": leaf_tile_modulo}


def upper_depth_for(count):
    if count <= 16:
        return 3
    return max(3, min(UPPER_LEVELS, int(round(math.log2(count / 16)))))


def spreads(points):
    return [max(p[axis] for p in points) - min(p[axis] for p in points) for axis in range(3)]


def widest_axis(points):
    widths = spreads(points)
    axis = widths.index(max(widths))
    return axis, widths[axis]


def balanced_split(points, axis):
    values = sorted(p[axis] for p in points)
    best_value = None
    best_error = None
    for position in range(1, len(values)):
        if values[position] == values[position - 1]:
            continue
        error = abs(2 * position - len(values))
        if best_error is None or error < best_error:
            best_value, best_error = values[position], error
    return best_value


def median_split(heap, depth, points, upper_depth):
    if depth >= upper_depth or len(points) < 2:
        return None
    axis, width = widest_axis(points)
    if width == 0:
        return None
    return axis, balanced_split(points, axis)


class LowerNode:
    def __init__(self, points, axis=AXIS_LEAF, split=0, left=None, right=None):
        self.points = points
        self.axis = axis
        self.split = split
        self.left = left
        self.right = right

    def levels(self):
        if self.axis == AXIS_LEAF:
            return 1
        left = self.left.levels() if self.left is not None else 1
        return 1 + max(left, self.right.levels())

    def rows(self):
        if self.axis == AXIS_LEAF:
            return 1
        left = self.left.rows() if self.left is not None else 0
        return 1 + left + self.right.rows()

    def needs_empty_row(self):
        if self.axis == AXIS_LEAF:
            return False
        if self.left is None:
            return True
        return self.left.needs_empty_row() or self.right.needs_empty_row()


def build_lower(points):
    if len(points) <= SLOTS:
        return LowerNode(points)
    axis, width = widest_axis(points)

    # Chain identical points to the right, because no split separates them. The left
    # child is then the bank's shared empty row (left = None here).
    if width == 0:
        ordered = sorted(points, key=lambda p: p[3])
        return LowerNode(ordered[:SLOTS], axis, ordered[0][axis], None, build_lower(ordered[SLOTS:]))

    # Carry the points nearest the split in the node itself, fill leaves first
    ordered = sorted(points, key=lambda p: (p[axis], p[3]))
    count = len(ordered)
    carried = SLOTS if count > 3 * SLOTS else max(1, count - 2 * SLOTS)
    remaining = count - carried
    for left_count in sorted(range(1, remaining), key=lambda k: (abs(2 * k - remaining), k)):
        if ordered[left_count - 1][axis] < ordered[left_count + carried][axis]:
            break
    left = ordered[:left_count]
    right = ordered[left_count + carried:]
    split = right[0][axis]
    node_points = ordered[left_count:left_count + carried]
    return LowerNode(node_points, axis, split, build_lower(left), build_lower(right))


def pack_lower(node, rows, empty_row):
    row = len(rows)
    rows.append(None)
    if node.axis == AXIS_LEAF:
        rows[row] = encode_row(node.points)
        return row
    pack_lower(node.right, rows, empty_row)
    if node.left is None:
        left = empty_row
    else:
        left = pack_lower(node.left, rows, empty_row)
    rows[row] = encode_row(node.points, node.axis, node.split, left)
    return row


class Tree:
    """Upper tree words, bank images and the leaf table of one coarse set."""

    def __init__(self):
        self.upper_depth = 0
        self.words = [0] * 128
        self.banks = [[0] * BANK_ROWS for _ in range(TILES)]
        self.rows_used = [0] * TILES
        self.leaves = []

    def describe(self):
        depths = sorted({leaf["depth"] for leaf in self.leaves})
        lower = max((leaf["levels"] for leaf in self.leaves), default=0)
        return "upper depth %d, %d leaves at depth %s, lower levels at most %d, bank rows %s" % (
            self.upper_depth, len(self.leaves), "/".join(str(d) for d in depths), lower,
            " ".join(str(rows) for rows in self.rows_used))


def check_points(points):
    if len(points) > MAX_POINTS:
        raise BuildError("%d coarse points, at most %d fit the index" % (len(points), MAX_POINTS))
    for point in points:
        if any(c < 0 or c > COORD_MAX for c in point):
            raise BuildError("coordinate out of range in %s" % (point,))


def build_upper(points, split_rule, upper_depth):
    tree = Tree()
    tree.upper_depth = upper_depth
    tagged = [(x, y, z, index) for index, (x, y, z) in enumerate(points)]
    pending = [(1, tagged)]
    leaves = []
    while pending:
        heap, members = pending.pop()
        depth = heap_depth(heap)
        decision = None if depth >= UPPER_LEVELS else split_rule(heap, depth, members, upper_depth)
        if decision is None:
            if depth < UPPER_LEVELS:
                tree.words[heap] = node_word(AXIS_LEAF, 0)
            leaves.append((heap, members))
            continue
        axis, split = decision
        tree.words[heap] = node_word(axis, split)
        pending.append((2 * heap + 1, [p for p in members if p[axis] >= split]))
        pending.append((2 * heap, [p for p in members if p[axis] < split]))
    return tree, sorted(leaves)


def pack_banks(tree, leaves, mapping):
    per_tile = [[] for _ in range(TILES)]
    for heap, members in leaves:
        node = build_lower(members) if members else None
        tile = mapping(heap)
        levels = node.levels() if node else 0
        if levels > MAX_LOWER_LEVELS:
            raise BuildError("leaf %d holds %d points in %d levels, more than %d" % (
                heap, len(members), levels, MAX_LOWER_LEVELS))
        leaf = {"heap": heap, "depth": heap_depth(heap), "tile": tile, "points": len(members),
                "levels": levels, "root": None, "node": node}
        tree.leaves.append(leaf)
        if node:
            per_tile[tile].append(leaf)

    for tile, owned in enumerate(per_tile):
        rows = []
        empty_row = None
        if any(leaf["node"].needs_empty_row() for leaf in owned):
            empty_row = 0
            rows.append(encode_row([]))
        needed = len(rows) + sum(leaf["node"].rows() for leaf in owned)
        if needed > BANK_ROWS:
            raise BuildError("tile %d needs %d bank rows for leaves %s, the bank has %d" % (
                tile, needed, " ".join(str(leaf["heap"]) for leaf in owned), BANK_ROWS))

        # Put a one-row subtree last in a full bank, because the last row would
        # otherwise be a left child in row 63, which the tile rejects.
        if needed == BANK_ROWS and owned and owned[-1]["node"].rows() > 1:
            single = [leaf for leaf in owned if leaf["node"].rows() == 1]
            if not single:
                raise BuildError("tile %d fills all 64 rows and its last row would be a left child" % tile)
            owned.remove(single[0])
            owned.append(single[0])

        for leaf in owned:
            leaf["root"] = pack_lower(leaf["node"], rows, empty_row)
        tree.rows_used[tile] = len(rows)
        tree.banks[tile][:len(rows)] = rows

    for leaf in tree.leaves:
        slot = descriptor_slot(leaf["heap"])
        valid = leaf["root"] is not None
        tree.words[64 + slot] = descriptor_word(valid, leaf["tile"], leaf["root"] or 0)
    return tree


def build_tree(points, upper_depth=None, mapping="modulo", split_rule=None):
    """Build the upper tree and pack the lower subtrees into the eight banks.

    Without a fixed upper depth a set that does not fit is split one level deeper
    until it fits or the upper tree has six levels.
    """
    check_points(points)
    rule = split_rule or median_split
    tile_of = MAPPINGS[mapping] if isinstance(mapping, str) else mapping
    depth = upper_depth if upper_depth is not None else upper_depth_for(len(points))
    while True:
        tree, leaves = build_upper(points, rule, depth)
        try:
            return pack_banks(tree, leaves, tile_of)
        except BuildError as error:
            if upper_depth is not None or depth >= UPPER_LEVELS:
                raise BuildError("coarse set of %d points does not fit at upper depth %d: %s" % (
                    len(points), depth, error)) from None
            depth += 1
