# Cycle-approximate rate estimate

from collections import deque

from .builder import MAPPINGS
from .formats import TILES


class Timing:
    """Latencies in core clock cycles."""

    walk = 2
    link_beats = 3
    handback_request = 2
    handback_accept = 1
    link_register = 1
    descend = 3
    merge = 8
    drop = 1
    blend = 4

    # A tile raises its next request only after the last beat, so grants to one tile are six cycles apart
    handback_gap = 6


class PipelinedHandback(Timing):
    """Trial timing in which a tile with another finished context keeps its request raised."""

    handback_gap = 3


class FollowUpHandback(Timing):
    """ECO 1 link, with follow-up grants and the credit returned with beat 0.

    A tile that flags another finished context in the cycle after a grant is
    granted again 4 cycles later. The credit returns two cycles before the last
    beat lands, and an exchanged entry then leaves the pool and is dispatched ahead
    of the tile's other waiting entries. At most two exchanges are pending for a
    tile, each with an entry of its own.

    Like the release 1.1 timing, it grants any number of tiles in one cycle, keeps
    normal grants 6 cycles apart where the RTL has 7, and walks in 2 cycles. An
    exchanged entry is dispatched in the cycle its credit returns, not the next,
    and the pool always takes a record as it lands.
    """

    followup_gap = 4
    credit_lead = 2
    exchanges = 2


def leaf_tile_rotated(heap):
    """A trial mapping that folds each upper split level onto a different tile bit."""
    upper = (heap >> 3) & 7
    return (heap ^ (((upper << 1) | (upper >> 2)) & 7)) % TILES


TRIAL_MAPPINGS = dict(MAPPINGS, rotated=leaf_tile_rotated)


def query_trace(outcome, mapping):
    """Reduce a searched query to the legs that the timing model replays.

    The lower subtrees do not depend on the mapping, so a trace taken with one
    mapping is replayed with another by moving each visit to its leaf's new tile.
    """
    tile_of = TRIAL_MAPPINGS[mapping]
    legs = []
    for kind, value in outcome.path:
        if kind == "empty":
            legs.append(("empty", None, None))
            continue
        visit = outcome.visits[value]
        legs.append(("visit", tile_of(visit["leaf"]), list(visit["search"].steps)))
    return {"legs": legs, "error": outcome.error}


class Entry:
    def __init__(self, number, trace):
        self.number = number
        self.trace = trace
        self.leg = 0
        self.state = "walk"
        self.ready = 0
        self.tile = None
        self.exchange = False
        self.accepted = None


class Context:
    def __init__(self, entry, steps, start):
        self.entry = entry
        self.steps = steps
        self.position = 0
        self.ready = start
        self.finished = None


class Tile:
    def __init__(self, contexts):
        self.credits = contexts
        self.slots = [None] * contexts
        self.pointer = 0
        self.dispatch_free = 0
        self.handback_free = 0
        self.followup = None
        self.decisions = 0
        self.fetches = 0
        self.drops = 0
        self.visits = 0
        self.live_cycles = 0
        self.exchange = deque()

    def step(self, cycle, timing):
        """Issue one fetch or pop decision, round-robin over ready contexts."""
        count = len(self.slots)
        self.live_cycles += sum(context is not None for context in self.slots)
        for offset in range(count):
            number = (self.pointer + offset) % count
            context = self.slots[number]
            if context is None or context.finished is not None or context.ready > cycle:
                continue
            self.pointer = number + 1
            step = context.steps[context.position]
            context.position += 1
            self.decisions += 1
            if step == "drop":
                self.drops += 1
                context.ready = cycle + timing.drop
            else:
                self.fetches += 1
                context.ready = cycle + (timing.descend if step == "interior" else timing.merge)
            if context.position == len(context.steps):
                context.finished = cycle + (timing.drop if step == "drop" else timing.merge)
            return


def simulate(traces, contexts=8, pool_entries=24, timing=Timing, limit=2_000_000):
    """Replay the traces through walkers, pool, links and tile contexts, one cycle at a time."""
    tiles = [Tile(contexts) for _ in range(TILES)]
    pool = []
    reserved = 0
    landings = []
    credits = []
    releases = []
    pending = deque(range(len(traces)))
    results = []
    stats = {"new_walks": 0, "resume_walks": 0, "pool_sum": 0, "pool_full": 0, "pool_max": 0}
    blend_free = 0
    cycle = 0
    followup_gap = getattr(timing, "followup_gap", None)
    credit_lead = getattr(timing, "credit_lead", 0)
    exchanges = getattr(timing, "exchanges", None)

    def advance(entry, now):
        legs = entry.trace["legs"]
        if entry.leg >= len(legs):
            entry.state, entry.ready = "complete", now
        elif legs[entry.leg][0] == "empty":
            entry.leg += 1
            entry.state, entry.ready = "resume", now
        else:
            entry.state, entry.ready, entry.tile = "dispatch", now, legs[entry.leg][1]

    while len(results) < len(traces):
        if cycle > limit:
            raise RuntimeError("rate model made no progress by cycle %d" % cycle)

        # Free pool entries whose dispatch has sent its last beat
        reserved -= releases.count(cycle)

        # Return credits and release exchanged entries
        for credit in [item for item in credits if item[0] == cycle]:
            credits.remove(credit)
            _, tile_number, swap = credit
            tile = tiles[tile_number]
            tile.credits += 1
            if swap is not None:
                pool.remove(swap)
                reserved += 1
                tile.exchange.append(swap)

        # Land hand-backs whose last beat arrives now
        for landing in [item for item in landings if item[0] == cycle]:
            landings.remove(landing)
            _, entry = landing
            reserved -= 1
            pool.append(entry)
            entry.leg += 1
            if entry.trace["error"] and entry.leg == len(entry.trace["legs"]):
                entry.state, entry.ready = "complete", cycle
            else:
                entry.state, entry.ready = "resume", cycle

        for tile in tiles:
            tile.step(cycle, timing)

        # Grant hand-backs: free entries first, then exchanges with a full pool
        free = pool_entries - len(pool) - reserved
        for tile_number, tile in enumerate(tiles):
            if tile.handback_free > cycle and tile.followup != cycle:
                continue
            done = [(context.finished, slot) for slot, context in enumerate(tile.slots)
                    if context is not None and context.finished is not None
                    and context.finished + timing.handback_request <= cycle]
            if not done:
                continue
            swap = None
            if free <= 0:
                waiting = [e for e in pool if e.state == "dispatch" and e.tile == tile_number and not e.exchange]
                if not waiting:
                    continue
                if exchanges is not None:
                    outstanding = len(tile.exchange) + sum(e.exchange and e.tile == tile_number for e in pool)
                    if outstanding >= exchanges:
                        continue
                swap = min(waiting, key=lambda e: (e.ready, e.number))
                swap.exchange = True
            else:
                free -= 1
                reserved += 1
            slot = min(done)[1]
            entry = tile.slots[slot].entry
            tile.slots[slot] = None
            landing = cycle + timing.handback_accept + timing.link_beats + timing.link_register
            tile.handback_free = cycle + timing.handback_gap
            landings.append((landing, entry))
            credits.append((landing - credit_lead, tile_number, swap))

            # Flag a further finished context for a follow-up grant
            tile.followup = None
            if followup_gap is not None:
                flagged = any(context is not None and context.finished is not None
                              and context.finished + timing.handback_request <= cycle + 1
                              for context in tile.slots)
                if flagged:
                    tile.followup = cycle + followup_gap

        # Dispatch exchanged entries first, then the oldest entry waiting for the tile
        for tile_number, tile in enumerate(tiles):
            if tile.dispatch_free > cycle or tile.credits == 0:
                continue
            if tile.exchange:
                entry = tile.exchange.popleft()
                entry.exchange = False
            else:
                waiting = [e for e in pool if e.state == "dispatch" and e.tile == tile_number
                           and e.ready <= cycle and not e.exchange]
                if not waiting:
                    continue
                entry = min(waiting, key=lambda e: (e.ready, e.number))
                pool.remove(entry)
                reserved += 1
                releases.append(cycle + timing.link_beats)
            tile.credits -= 1
            tile.dispatch_free = cycle + timing.link_beats
            tile.visits += 1
            slot = tile.slots.index(None)
            steps = entry.trace["legs"][entry.leg][2]
            tile.slots[slot] = Context(entry, steps, cycle + timing.link_beats + timing.link_register)

        # Resume walker: one walk a cycle
        resumable = [e for e in pool if e.state == "resume" and e.ready <= cycle]
        if resumable:
            entry = min(resumable, key=lambda e: (e.ready, e.number))
            stats["resume_walks"] += 1
            advance(entry, cycle + timing.walk)

        # New-query walker takes a query while the pool has room
        free = pool_entries - len(pool) - reserved
        if pending and free > 0:
            entry = Entry(pending.popleft(), None)
            entry.trace = traces[entry.number]
            entry.accepted = cycle
            pool.append(entry)
            stats["new_walks"] += 1
            advance(entry, cycle + timing.walk)

        # Blend takes one completed query every four cycles
        if blend_free <= cycle:
            complete = [e for e in pool if e.state == "complete" and e.ready <= cycle]
            if complete:
                entry = min(complete, key=lambda e: (e.ready, e.number))
                pool.remove(entry)
                results.append((cycle, entry.number, cycle - entry.accepted))
                blend_free = cycle + timing.blend

        occupied = len(pool) + reserved
        stats["pool_sum"] += occupied
        stats["pool_max"] = max(stats["pool_max"], occupied)
        stats["pool_full"] += occupied >= pool_entries
        cycle += 1

    return summarize(traces, tiles, results, stats, cycle, contexts)


def summarize(traces, tiles, results, stats, cycles, contexts):
    count = len(traces)
    times = sorted(time for time, _, _ in results)
    low, high = times[count // 10], times[(9 * count) // 10]
    steady = (high - low) / max((9 * count) // 10 - count // 10, 1)
    visits = sum(tile.visits for tile in tiles)
    return {
        "queries": count,
        "cycles": cycles,
        "cycles_per_result": cycles / count,
        "steady_cycles_per_result": steady,
        "visits_per_query": visits / count,
        "walks_per_query": (stats["new_walks"] + stats["resume_walks"]) / count,
        "new_walker": stats["new_walks"] / cycles,
        "resume_walker": stats["resume_walks"] / cycles,
        "pool_mean": stats["pool_sum"] / cycles,
        "pool_max": stats["pool_max"],
        "pool_full": stats["pool_full"] / cycles,
        "latency": sum(latency for _, _, latency in results) / count,
        "tile_visits_per_result": [tile.visits / count for tile in tiles],
        "slots_per_visit": sum(tile.decisions for tile in tiles) / max(visits, 1),
        "drops_per_visit": sum(tile.drops for tile in tiles) / max(visits, 1),
        "port_busy": [tile.decisions / cycles for tile in tiles],
        "live_contexts": [tile.live_cycles / cycles for tile in tiles],
        "contexts": contexts,
    }


def window_balance(traces, window=64):
    """Mean over windows of consecutive queries of the busiest tile's visits against the mean."""
    ratios = []
    for first in range(0, len(traces) - window + 1, window):
        counts = [0] * TILES
        for trace in traces[first:first + window]:
            for kind, tile, _ in trace["legs"]:
                if kind == "visit":
                    counts[tile] += 1
        total = sum(counts)
        if total:
            ratios.append(max(counts) * TILES / total)
    return sum(ratios) / max(len(ratios), 1)
