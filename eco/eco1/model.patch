diff --git a/model/fpi/rate.py b/model/fpi/rate.py
index 397a5bc..c23d7df 100644
--- a/model/fpi/rate.py
+++ b/model/fpi/rate.py
@@ -29,6 +29,26 @@ class PipelinedHandback(Timing):
     handback_gap = 3
 
 
+class FollowUpHandback(Timing):
+    """ECO 1 link, with follow-up grants and the credit returned with beat 0.
+
+    A tile that flags another finished context in the cycle after a grant is
+    granted again 4 cycles later. The credit returns two cycles before the last
+    beat lands, and an exchanged entry then leaves the pool and is dispatched ahead
+    of the tile's other waiting entries. At most two exchanges are pending for a
+    tile, each with an entry of its own.
+
+    Like the release 1.1 timing, it grants any number of tiles in one cycle, keeps
+    normal grants 6 cycles apart where the RTL has 7, and walks in 2 cycles. An
+    exchanged entry is dispatched in the cycle its credit returns, not the next,
+    and the pool always takes a record as it lands.
+    """
+
+    followup_gap = 4
+    credit_lead = 2
+    exchanges = 2
+
+
 def leaf_tile_rotated(heap):
     """A trial mapping that folds each upper split level onto a different tile bit."""
     upper = (heap >> 3) & 7
@@ -83,6 +103,7 @@ class Tile:
         self.pointer = 0
         self.dispatch_free = 0
         self.handback_free = 0
+        self.followup = None
         self.decisions = 0
         self.fetches = 0
         self.drops = 0
@@ -120,12 +141,16 @@ def simulate(traces, contexts=8, pool_entries=24, timing=Timing, limit=2_000_000
     pool = []
     reserved = 0
     landings = []
+    credits = []
     releases = []
     pending = deque(range(len(traces)))
     results = []
     stats = {"new_walks": 0, "resume_walks": 0, "pool_sum": 0, "pool_full": 0, "pool_max": 0}
     blend_free = 0
     cycle = 0
+    followup_gap = getattr(timing, "followup_gap", None)
+    credit_lead = getattr(timing, "credit_lead", 0)
+    exchanges = getattr(timing, "exchanges", None)
 
     def advance(entry, now):
         legs = entry.trace["legs"]
@@ -144,23 +169,28 @@ def simulate(traces, contexts=8, pool_entries=24, timing=Timing, limit=2_000_000
         # Free pool entries whose dispatch has sent its last beat
         reserved -= releases.count(cycle)
 
+        # Return credits and release exchanged entries
+        for credit in [item for item in credits if item[0] == cycle]:
+            credits.remove(credit)
+            _, tile_number, swap = credit
+            tile = tiles[tile_number]
+            tile.credits += 1
+            if swap is not None:
+                pool.remove(swap)
+                reserved += 1
+                tile.exchange.append(swap)
+
         # Land hand-backs whose last beat arrives now
         for landing in [item for item in landings if item[0] == cycle]:
             landings.remove(landing)
-            _, entry, tile_number, swap = landing
-            tile = tiles[tile_number]
-            tile.credits += 1
-            if swap is None:
-                reserved -= 1
+            _, entry = landing
+            reserved -= 1
             pool.append(entry)
             entry.leg += 1
             if entry.trace["error"] and entry.leg == len(entry.trace["legs"]):
                 entry.state, entry.ready = "complete", cycle
             else:
                 entry.state, entry.ready = "resume", cycle
-            if swap is not None:
-                pool.remove(swap)
-                tile.exchange.append(swap)
 
         for tile in tiles:
             tile.step(cycle, timing)
@@ -168,7 +198,7 @@ def simulate(traces, contexts=8, pool_entries=24, timing=Timing, limit=2_000_000
         # Grant hand-backs: free entries first, then exchanges with a full pool
         free = pool_entries - len(pool) - reserved
         for tile_number, tile in enumerate(tiles):
-            if tile.handback_free > cycle:
+            if tile.handback_free > cycle and tile.followup != cycle:
                 continue
             done = [(context.finished, slot) for slot, context in enumerate(tile.slots)
                     if context is not None and context.finished is not None
@@ -180,6 +210,10 @@ def simulate(traces, contexts=8, pool_entries=24, timing=Timing, limit=2_000_000
                 waiting = [e for e in pool if e.state == "dispatch" and e.tile == tile_number and not e.exchange]
                 if not waiting:
                     continue
+                if exchanges is not None:
+                    outstanding = len(tile.exchange) + sum(e.exchange and e.tile == tile_number for e in pool)
+                    if outstanding >= exchanges:
+                        continue
                 swap = min(waiting, key=lambda e: (e.ready, e.number))
                 swap.exchange = True
             else:
@@ -190,7 +224,17 @@ def simulate(traces, contexts=8, pool_entries=24, timing=Timing, limit=2_000_000
             tile.slots[slot] = None
             landing = cycle + timing.handback_accept + timing.link_beats + timing.link_register
             tile.handback_free = cycle + timing.handback_gap
-            landings.append((landing, entry, tile_number, swap))
+            landings.append((landing, entry))
+            credits.append((landing - credit_lead, tile_number, swap))
+
+            # Flag a further finished context for a follow-up grant
+            tile.followup = None
+            if followup_gap is not None:
+                flagged = any(context is not None and context.finished is not None
+                              and context.finished + timing.handback_request <= cycle + 1
+                              for context in tile.slots)
+                if flagged:
+                    tile.followup = cycle + followup_gap
 
         # Dispatch exchanged entries first, then the oldest entry waiting for the tile
         for tile_number, tile in enumerate(tiles):
diff --git a/model/rate_estimate.py b/model/rate_estimate.py
index b825a75..2044f28 100644
--- a/model/rate_estimate.py
+++ b/model/rate_estimate.py
@@ -9,32 +9,44 @@ from pathlib import Path
 
 from fpi import casefiles
 from fpi.load import apply_stream
-from fpi.rate import PipelinedHandback, Timing, query_trace, simulate, window_balance
+from fpi.rate import FollowUpHandback, PipelinedHandback, Timing, query_trace, simulate, window_balance
 from fpi.search import run_query
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases" / "top"
 
-COLUMNS = ["stream", "mapping", "contexts", "pool", "handback_gap", "queries", "visits", "walks", "cycles_per_result",
+LINKS = {Timing: "release_1_1", PipelinedHandback: "pipelined", FollowUpHandback: "eco1"}
+
+# Raster streams and the case whose coarse set they search
+RASTER_SETS = {"raster": "uniform", "raster_sustained": "sustained"}
+
+COLUMNS = ["stream", "mapping", "contexts", "pool", "handback_gap", "link", "queries", "visits", "walks", "cycles_per_result",
            "steady", "new_walker", "resume_walker", "pool_mean", "pool_max", "pool_full", "slots_per_visit",
            "drops_per_visit", "tile_visits_min", "tile_visits_max", "port_busy_min", "port_busy_max",
            "live_contexts_mean", "window_balance", "latency"]
 
 
-def raster_queries():
-    """Lines along x at eight (y, z) positions, the order of a raster scan."""
+def raster_queries(name):
+    """Lines along x at eight positions, the order of a raster scan.
+
+    The uniform set's lines cross its cube. The sustained set is a ground plane at z of about 400, so its lines run
+    over that plane and cover its extent in x and y.
+    """
     queries = []
     for line in range(8):
-        y, z = 520 + 430 * line, 3600 - 390 * line
-        queries += [(x, y, z) for x in range(0, 4096, 16)]
+        if name == "raster":
+            y, z, xs = 520 + 430 * line, 3600 - 390 * line, range(0, 4096, 16)
+        else:
+            y, z, xs = 1000 + 280 * line, 400, range(512, 512 + 12 * 256, 12)
+        queries += [(x, y, z) for x in xs]
     return list(enumerate(queries))
 
 
 def stream_outcomes(name):
-    """Search every query of a stream once; the raster stream runs on the uniform case's set."""
-    beats, queries, _ = casefiles.read_top(CASES / ("uniform" if name == "raster" else name))
-    if name == "raster":
-        queries = raster_queries()
+    """Search every query of a stream once; a raster stream runs on the coarse set of its case."""
+    beats, queries, _ = casefiles.read_top(CASES / RASTER_SETS.get(name, name))
+    if name in RASTER_SETS:
+        queries = raster_queries(name)
     unit = apply_stream(beats)
     return [run_query(unit.memory, tag, query) for tag, query in queries]
 
@@ -45,6 +57,7 @@ def run(name, traces, mapping, contexts, pool, balance, timing=Timing):
     row = {
         "stream": name, "mapping": mapping, "contexts": contexts, "pool": pool,
         "handback_gap": timing.handback_gap,
+        "link": LINKS[timing],
         "queries": figures["queries"],
         "visits": "%.2f" % figures["visits_per_query"],
         "walks": "%.2f" % figures["walks_per_query"],
@@ -65,9 +78,9 @@ def run(name, traces, mapping, contexts, pool, balance, timing=Timing):
         "window_balance": "%.2f" % balance,
         "latency": "%.0f" % figures["latency"],
     }
-    print("%-10s %-7s ctx %2d pool %2d gap %d  %s cycles/result (steady %s)  visits %s walks %s  walkers %s/%s  "
+    print("%-16s %-7s ctx %2d pool %2d %-11s gap %d  %s cycles/result (steady %s)  visits %s walks %s  walkers %s/%s  "
           "pool mean %s max %s full %s  slots/visit %s  port %s-%s  live %s  balance %s  [%.0f s]" % (
-              name, mapping, contexts, pool, timing.handback_gap, row["cycles_per_result"], row["steady"], row["visits"],
+              name, mapping, contexts, pool, row["link"], timing.handback_gap, row["cycles_per_result"], row["steady"], row["visits"],
               row["walks"], row["new_walker"], row["resume_walker"], row["pool_mean"], row["pool_max"],
               row["pool_full"], row["slots_per_visit"], row["port_busy_min"], row["port_busy_max"],
               row["live_contexts_mean"], row["window_balance"], time.time() - started), flush=True)
@@ -82,7 +95,8 @@ def main():
 
     print("searching the streams", flush=True)
     traces = {}
-    for name in ("sustained", "raster", "n256", "n64", "uniform", "virus"):
+    for name in ("sustained", "raster", "raster_sustained", "n256", "n64", "uniform", "virus"):
+        print("  %s" % name, flush=True)
         outcomes = stream_outcomes(name)
         for mapping in ("xor", "modulo", "rotated"):
             traces[name, mapping] = [query_trace(outcome, mapping) for outcome in outcomes]
@@ -115,6 +129,11 @@ def main():
             rows.append(run(name, traces[name, "modulo"], "modulo", contexts, 24, balance[name, "modulo"],
                             PipelinedHandback))
 
+    # Compare release 1.1 with the follow-up grant of ECO 1
+    for name in ("sustained", "n64", "raster_sustained", "raster"):
+        for timing in (Timing, FollowUpHandback):
+            rows.append(run(name, traces[name, "modulo"], "modulo", 8, 24, balance[name, "modulo"], timing))
+
     if options.csv:
         with options.csv.open("w", newline="") as handle:
             writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
