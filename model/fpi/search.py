# Upper walk and lower search

from .formats import (AXIS_LEAF, EMPTY_ENTRY, MAX_FETCHES, STACK_DEPTH, UPPER_LEVELS,
                      decode_row, descriptor_slot, field, heap_depth)

OVERFLOW = "stack overflow"
FETCH_LIMIT = "65th fetch"
BAD_CHILD = "left child above 62"


def empty_best():
    return [EMPTY_ENTRY] * 3


def squared_distance(query, point):
    return sum((query[axis] - point[axis]) ** 2 for axis in range(3))


def merge(best, candidates):
    return sorted(list(best) + list(candidates))[:3]


def prune_bound(best):
    return best[2][0]


class LowerSearch:
    """One dispatched search of a lower subtree, as a tile context runs it."""

    def __init__(self, bank, root, query, best, stack_depth=STACK_DEPTH):
        self.bank = bank
        self.query = query
        self.best = list(best)
        self.error = None
        self.stack = []
        self.stack_depth = stack_depth
        self.fetches = 0
        self.pops = 0
        self.drops = 0
        self.ties = 0
        self.max_stack = 0
        self.rows = []
        self.bounds = []
        self.steps = []
        self.run(root)

    def fetch(self, row):
        if self.fetches == MAX_FETCHES:
            self.error = FETCH_LIMIT
            return None
        self.fetches += 1
        self.rows.append(row)
        node = decode_row(self.bank(row))
        candidates = [(squared_distance(self.query, p), p[3]) for p in node["points"]]
        self.best = merge(self.best, candidates)
        self.steps.append("leaf" if node["axis"] == AXIS_LEAF else "interior")
        return node

    def run(self, row):
        while True:
            node = self.fetch(row)
            if node is None:
                return

            # Check the row's own fields after its points are merged
            if node["axis"] != AXIS_LEAF:
                if node["left"] > 62 or row == 63:
                    self.error = BAD_CHILD
                    return
                coordinate = self.query[node["axis"]]
                split = node["split"]
                if coordinate < split:
                    near, far = node["left"], row + 1
                else:
                    near, far = row + 1, node["left"]
                if len(self.stack) == self.stack_depth:
                    self.error = OVERFLOW
                    return
                self.stack.append((far, (coordinate - split) ** 2))
                self.bounds.append((coordinate - split) ** 2)
                self.max_stack = max(self.max_stack, len(self.stack))
                row = near
                continue

            # Pop until a row is worth fetching
            row = None
            while self.stack:
                far, bound = self.stack.pop()
                self.pops += 1
                if bound == prune_bound(self.best):
                    self.ties += 1
                if bound > prune_bound(self.best):
                    self.drops += 1
                    self.steps.append("drop")
                    continue
                row = far
                break
            if row is None:
                return


class UpperTree:
    def __init__(self, word):
        self.word = word

    def node(self, heap):
        value = self.word(heap)
        return field(value, 0, 2), field(value, 2, 12)

    def is_leaf(self, heap):
        return heap_depth(heap) == UPPER_LEVELS or self.node(heap)[0] == AXIS_LEAF

    def descriptor(self, heap):
        value = self.word(64 + descriptor_slot(heap))
        return bool(value & 1), field(value, 1, 3), field(value, 4, 6)

    def descend(self, heap, query):
        while not self.is_leaf(heap):
            axis, split = self.node(heap)
            heap = 2 * heap + (0 if query[axis] < split else 1)
        return heap

    def resume(self, leaf, query, best):
        heap = leaf
        while heap > 1:
            parent = heap >> 1
            axis, split = self.node(parent)
            near = 2 * parent + (0 if query[axis] < split else 1)
            if heap == near and (query[axis] - split) ** 2 <= prune_bound(best):
                return self.descend(near ^ 1, query)
            heap = parent
        return None


class QueryResult:
    def __init__(self, tag, query):
        self.tag = tag
        self.query = query
        self.best = empty_best()
        self.error = False
        self.visits = []
        self.path = []
        self.walks = 0
        self.empty_leaves = 0


def run_query(memory, tag, query, stack_depth=STACK_DEPTH):
    """Search one query through the loaded memory image and record every dispatch."""
    upper = UpperTree(memory.tree_word)
    result = QueryResult(tag, query)
    leaf = upper.descend(1, query)
    result.walks = 1
    while leaf is not None:
        valid, tile, root = upper.descriptor(leaf)
        if valid:
            dispatched = list(result.best)
            search = LowerSearch(lambda row, tile=tile: memory.bank_row(tile, row), root, query,
                                 dispatched, stack_depth)
            result.visits.append({"leaf": leaf, "tile": tile, "root": root, "dispatched": dispatched,
                                  "search": search})
            result.best = search.best
            result.path.append(("visit", len(result.visits) - 1))
            if search.error:
                result.error = True
                return result
        else:
            result.empty_leaves += 1
            result.path.append(("empty", leaf))
        leaf = upper.resume(leaf, query, result.best)
        result.walks += 1
    return result


def brute_force(points, query):
    return merge(empty_best(), [(squared_distance(query, p), index) for index, p in enumerate(points)])
