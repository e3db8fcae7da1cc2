#!/usr/bin/env python3
# Rate estimate on the generated streams

import argparse
import csv
import sys
import time
from pathlib import Path

from fpi import casefiles
from fpi.load import apply_stream
from fpi.rate import FollowUpHandback, PipelinedHandback, Timing, query_trace, simulate, window_balance
from fpi.search import run_query

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "top"

LINKS = {Timing: "release_1_1", PipelinedHandback: "pipelined", FollowUpHandback: "eco1"}

# Raster streams and the case whose coarse set they search
RASTER_SETS = {"raster": "uniform", "raster_sustained": "sustained"}

COLUMNS = ["stream", "mapping", "contexts", "pool", "handback_gap", "link", "queries", "visits", "walks", "cycles_per_result",
           "steady", "new_walker", "resume_walker", "pool_mean", "pool_max", "pool_full", "slots_per_visit",
           "drops_per_visit", "tile_visits_min", "tile_visits_max", "port_busy_min", "port_busy_max",
           "live_contexts_mean", "window_balance", "latency"]


def raster_queries(name):
    """Lines along x at eight positions, the order of a raster scan.

    The uniform set's lines cross its cube. The sustained set is a ground plane at z of about 400, so its lines run
    over that plane and cover its extent in x and y.
    """
    queries = []
    for line in range(8):
        if name == "raster":
            y, z, xs = 520 + 430 * line, 3600 - 390 * line, range(0, 4096, 16)
        else:
            y, z, xs = 1000 + 280 * line, 400, range(512, 512 + 12 * 256, 12)
        queries += [(x, y, z) for x in xs]
    return list(enumerate(queries))


def stream_outcomes(name):
    """Search every query of a stream once; a raster stream runs on the coarse set of its case."""
    beats, queries, _ = casefiles.read_top(CASES / RASTER_SETS.get(name, name))
    if name in RASTER_SETS:
        queries = raster_queries(name)
    unit = apply_stream(beats)
    return [run_query(unit.memory, tag, query) for tag, query in queries]


def run(name, traces, mapping, contexts, pool, balance, timing=Timing):
    started = time.time()
    figures = simulate(traces, contexts=contexts, pool_entries=pool, timing=timing)
    row = {
        "stream": name, "mapping": mapping, "contexts": contexts, "pool": pool,
        "handback_gap": timing.handback_gap,
        "link": LINKS[timing],
        "queries": figures["queries"],
        "visits": "%.2f" % figures["visits_per_query"],
        "walks": "%.2f" % figures["walks_per_query"],
        "cycles_per_result": "%.2f" % figures["cycles_per_result"],
        "steady": "%.2f" % figures["steady_cycles_per_result"],
        "new_walker": "%.2f" % figures["new_walker"],
        "resume_walker": "%.2f" % figures["resume_walker"],
        "pool_mean": "%.1f" % figures["pool_mean"],
        "pool_max": figures["pool_max"],
        "pool_full": "%.2f" % figures["pool_full"],
        "slots_per_visit": "%.2f" % figures["slots_per_visit"],
        "drops_per_visit": "%.2f" % figures["drops_per_visit"],
        "tile_visits_min": "%.3f" % min(figures["tile_visits_per_result"]),
        "tile_visits_max": "%.3f" % max(figures["tile_visits_per_result"]),
        "port_busy_min": "%.2f" % min(figures["port_busy"]),
        "port_busy_max": "%.2f" % max(figures["port_busy"]),
        "live_contexts_mean": "%.1f" % (sum(figures["live_contexts"]) / len(figures["live_contexts"])),
        "window_balance": "%.2f" % balance,
        "latency": "%.0f" % figures["latency"],
    }
    print("%-16s %-7s ctx %2d pool %2d %-11s gap %d  %s cycles/result (steady %s)  visits %s walks %s  walkers %s/%s  "
          "pool mean %s max %s full %s  slots/visit %s  port %s-%s  live %s  balance %s  [%.0f s]" % (
              name, mapping, contexts, pool, row["link"], timing.handback_gap, row["cycles_per_result"], row["steady"], row["visits"],
              row["walks"], row["new_walker"], row["resume_walker"], row["pool_mean"], row["pool_max"],
              row["pool_full"], row["slots_per_visit"], row["port_busy_min"], row["port_busy_max"],
              row["live_contexts_mean"], row["window_balance"], time.time() - started), flush=True)
    return row


def main():
    parser = argparse.ArgumentParser(description="Estimate cycles per result on the generated query streams.")
    parser.add_argument("--csv", type=Path, help="write the figures to this file")
    options = parser.parse_args()
    rows = []

    print("searching the streams", flush=True)
    traces = {}
    for name in ("sustained", "raster", "raster_sustained", "n256", "n64", "uniform", "virus"):
        print("  %s" % name, flush=True)
        outcomes = stream_outcomes(name)
        for mapping in ("xor", "modulo", "rotated"):
            traces[name, mapping] = [query_trace(outcome, mapping) for outcome in outcomes]
    balance = {key: window_balance(value) for key, value in traces.items()}

    # Size the pool and the contexts on the sustained stream
    for contexts in (6, 8, 10):
        for pool in (12, 16, 20, 24, 32, 48):
            rows.append(run("sustained", traces["sustained", "modulo"], "modulo", contexts, pool,
                            balance["sustained", "modulo"]))

    # Compare the leaf-to-tile mappings
    for name in ("sustained", "raster", "n256", "n64"):
        for mapping in ("xor", "modulo", "rotated"):
            for contexts in (6, 8, 10):
                if name == "sustained" and mapping == "modulo":
                    continue
                if name in ("n256", "n64") and contexts != 8:
                    continue
                rows.append(run(name, traces[name, mapping], mapping, contexts, 24, balance[name, mapping]))

    # Check the random-order and power-virus streams
    for contexts in (6, 8, 10):
        rows.append(run("uniform", traces["uniform", "modulo"], "modulo", contexts, 24, balance["uniform", "modulo"]))
    rows.append(run("virus", traces["virus", "modulo"], "modulo", 8, 24, balance["virus", "modulo"]))

    # Try back-to-back hand-backs on the streams that bunch on few tiles
    for name in ("sustained", "raster", "n256", "n64"):
        for contexts in (6, 8, 10):
            rows.append(run(name, traces[name, "modulo"], "modulo", contexts, 24, balance[name, "modulo"],
                            PipelinedHandback))

    # Compare release 1.1 with the follow-up grant of ECO 1
    for name in ("sustained", "n64", "raster_sustained", "raster"):
        for timing in (Timing, FollowUpHandback):
            rows.append(run(name, traces[name, "modulo"], "modulo", 8, 24, balance[name, "modulo"], timing))

    if options.csv:
        with options.csv.open("w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
        print("wrote %s" % options.csv)
    return 0


if __name__ == "__main__":
    sys.exit(main())
