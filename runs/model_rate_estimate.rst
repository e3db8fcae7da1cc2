Model rate estimate
===================

The rate estimate replays the reference model's searches through a cycle model of the
top: the new-query and resume walkers, the query pool with per-tile credits and the
exchange rule, the three-beat dispatch and hand-back links, and each tile's contexts
with one fetch or pop decision a cycle. It sizes the pool and checks the contexts and
the leaf-to-tile mapping before the RTL measures them. You rerun it from the
repository root with::

    python3 model/rate_estimate.py --csv runs/model_rate_estimate.csv

It takes about 80 s on one core. Every figure below is in
``runs/model_rate_estimate.csv``, one line per trial. These are estimates of a model,
not measurements of the RTL.

Timing assumed
--------------

================================================  ==========================================
step                                              cycles
================================================  ==========================================
walk, new or resume                               2, each walker one walk a cycle
dispatch record                                   3 beats, context starts 1 cycle later
hand-back, finished context to top                2 (tile request flop, top input flop)
hand-back grant to record in the pool             5 (accept, 3 beats, input register)
hand-back grants to one tile                      6 apart, because the tile raises its next
                                                  request only after the last beat
interior row, fetch to next fetch                 3
leaf row, fetch to pop decision                   8 (2 fetch, 6 lanes and merge)
dropped pop                                       1
blend                                             4 a result
================================================  ==========================================

A pop that is not dropped issues its fetch in the same decision slot. Queries are
offered every cycle and results are never held back.

Sustained stream
----------------

The sustained case holds 2,766 queries of one LiDAR sweep, in the order the sensor
delivers them, on 1,024 coarse points taken from the same sweep by farthest-point
sampling. At 8 contexts and 24 pool entries the estimate is 4.21 cycles a result
(4.22 between the 10th and 90th percentile of results), against the specification's
5.0.

=========================  =============  =============================
figure                     value          note
=========================  =============  =============================
visits a query             2.06
walks a query              3.06
new-query walker busy      24%
resume walker busy         49%
pool occupancy, mean       23.6           full 70% of cycles
visits per tile a result   0.16 to 0.33
slots a visit              4.08           of which 0.96 dropped pops
decision port busy         21% to 30%
live contexts, mean        2.3 of 8
query latency, mean        182 cycles
=========================  =============  =============================

The stream needs fewer visits than the plan's 3.2 to 3.8, because the queries lie on
the surfaces from which the coarse points were sampled. Uniform random queries on a
uniform set give 3.84 visits (the ``uniform`` case) and run at the blend floor
(4.02 cycles in steady state).

Pool and contexts
-----------------

Cycles a result on the sustained stream:

=========  =====  =====  =====  =====  =====  =====  ======
contexts   12     16     20     24     32     48     target
=========  =====  =====  =====  =====  =====  =====  ======
6          4.56   4.41   4.36   4.32   4.24   4.13   6.67
8          4.41   4.31   4.23   4.21   4.15   4.07   5.00
10         4.39   4.27   4.23   4.21   4.12   4.07   4.00
=========  =====  =====  =====  =====  =====  =====  ======

``POOL_ENTRIES`` = 24 is confirmed: it meets the target at 8 contexts with 0.79 cycles
to spare, and 16 entries would still meet it. The pool is full most of the time only
because completed queries wait in it for the blend, which limits the rate near 4.
Contexts matter little on this stream, because the tiles are lightly loaded. Note that
the target scaled to 10 contexts (4.0 cycles) cannot be met, because the blend floor
alone is 4 cycles and the estimate gives 4.21.

Leaf-to-tile mapping
--------------------

The builder gives the leaf at heap index h to tile h mod 8, as the reference gives
leaf h to search unit h mod the unit count (Tigris (MICRO 2019), section Hardware
Architecture). A folded mapping, (h XOR (h >> 3)) mod 8, was proposed so that a sweep
along one axis would reach all eight tiles. The table gives cycles a result for both at 8 contexts
and 24 entries, and for a trial mapping that rotates h >> 3 by one bit before the XOR. The
raster stream runs 2,048 queries in eight lines along x, 16 apart, on the ``uniform``
case's coarse set. Balance is the busiest tile's share of visits in windows of 64
queries against an even share (1.0 is even).

=========  =======  =======  =======  =======  ===========  =======
stream     XOR      balance  h mod 8  balance  rotated XOR  balance
=========  =======  =======  =======  =======  ===========  =======
sustained  4.35     2.68     4.21     2.53     4.36         2.79
raster     8.85     2.89     7.39     2.49     8.19         2.79
n256       4.55     3.21     4.51     3.21     5.36         3.73
n64        6.20     3.33     6.19     3.33     6.20         3.33
=========  =======  =======  =======  =======  ===========  =======

The XOR mapping gains nothing over h mod 8 on any of these streams, so the builder
keeps h mod 8. A line along x
crosses only four leaves of a 64-leaf tree, and every mapping put those four on three
or four tiles. Consecutive queries that stay in one leaf always go to one tile, so the
bunching comes from the query order and not from the mapping. The raster order misses
the target by far whatever the mapping.

Hand-back spacing
-----------------

With hand-back grants to one tile six cycles apart, a tile completes at most one visit
in six cycles. Streams whose consecutive queries share few tiles are limited by this.
The trial below lets a tile with another finished context keep its request raised, so
grants can come three cycles apart.

=========  =======================  =======================
stream     6 cycles apart (8 ctx)   3 cycles apart (8 ctx)
=========  =======================  =======================
sustained  4.21                     4.02
raster     7.39                     6.27
n256       4.51                     4.21
n64        6.19                     4.19
=========  =======================  =======================

The ``n64`` stream (64 coarse points, scan order) misses the target with the link
protocol as specified and meets it with back-to-back hand-backs.

Power-virus stream
------------------

The ``virus`` case sends 768 queries, each of which searches one subtree of 31 rows in
full, with no pop dropped, and spreads them evenly over the eight tiles. A query then
costs 31 fetches, close to the 32 that eight tiles fetch in the 4 cycles of one blend.
The estimate gives 4.25 cycles a result in steady state, with the decision port of
every tile busy in 86% of cycles and 6.6 of 8 contexts live on average. On this stream
the model is pessimistic: over the RTL run's window, the monitor beside the top bench
measures a fetch in 94% to 95% of each tile's cycles, 7.66 of 8 contexts live and the
weight unit busy in 98.8% of the cycles (``runs/virus_load.rst``). The difference was not traced.

The earlier case searched two subtrees of 31 rows for each query. It kept the decision
port busy in 95% of cycles with 7.4 contexts live, but gave a result only every 7.8
cycles, so the blend was busy about half the time.

What the estimate leaves out
----------------------------

- Query ingress and result egress, their backpressure and the weight unit's pipeline
  beyond its 4-cycle floor. A completed query holds its pool entry until the blend
  takes it, which a small queue in front of the weight unit would avoid.
- Read ports of the pool: any number of tiles can be dispatched in one cycle, the
  oldest waiting entry first.
- The exchange is simplified: the swapped entry leaves the pool when the hand-back
  lands and is then dispatched ahead of other entries.
- The scheduler's exact arbitration and any stall between a fetch and the lanes other
  than the fixed latencies above.
- Loads, resets and error exits. Loads never overlap queries, and error exits are too
  rare in the streams to change the rate.
