Global route after the size reduction
=====================================

These runs took the RTL after the size reduction (runs/size-reduction.rst)
through placement at density 0.58, the clock tree and global routing, on 8
threads unless noted.

================================= ========== ========== ========== ==========
Run                               Cells at   Setup at   Overflow   Die above
                                  global     global     (gcell     detailed
                                  route      route (ps) edges)     capacity
================================= ========== ========== ========== ==========
per-lane search, a1586be          382,655    -97.2      35,161     10.2%
per-client steps, f466b67         370,671    +5.1       21,016     5.2%
same, lower layer adjustments     370,592    +28.9      138        8.7%
lost-slot fix, e0f3175, 2a938e8   384,565    -35.9      6,375      6.0%
================================= ========== ========== ========== ==========

The last column is the router's own estimate of the share of the die where
the wires that global routing placed exceed what detailed routing can fill.
Hold slack at the fast corner was +10.0 ps in every run but the first
(+0.9 ps).

Between f466b67 and e0f3175 only the GMP's arming of a client that loses
its slots changed, a few gates, yet the overflow moved from 21,016 to
6,375 and the setup slack from +5.1 to -35.9 ps. The global router's first
pass now finishes with its congestion allowed, so that its report can be
read, and its later iterations then settle differently. Both figures say
the same thing: a few percent of the die are over capacity.

Layer adjustments
-----------------

The flow gives the global router 50% of M2, 60% of M3 and 80% of M4 to M7.
With 75%, 80% and 90% (the third row) the overflow fell to 138 gcell edges
and the setup slack rose to +28.9 ps, but the share of the die over the
detailed router's capacity rose from 5.2% to 8.7%. The lower adjustments
only move the excess from the global router's count into the detailed
router's, so the flow keeps 0.5, 0.4 and 0.2.

Where the excess is
-------------------

The tightest areas lie at 84 to 116 um from the west edge, at the north and
south bank rows, in the column where the write stage's drain multiplexers
sit (first-clock-tree.rst). Detailed routing was not started: the route
stage refuses a global route that overflows, and on 2a938e8 it stopped on
6,375 gcell edges.
