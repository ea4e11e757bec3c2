First placement
===============

The synthesized netlist of 278,290 cells went through the floorplan, power
grid, scan swap, global placement with timing-driven repair, chain stitching
by location and detailed placement.

=============================== ==========================
Figure                          Value
=============================== ==========================
Cells after repair              303,498
Standard-cell area              46,659 um2
Die                             393.12 x 280.80 um (1.40)
Utilization at the floorplan    51.7%
SLVT share                      6.7%
Scan chains                     15 on clk of 3,424 or 3,425 flops, 1 on pclk of 81
Worst setup slack, clk          -3.6 ps (2 endpoints, TNS -4.1 ps)
pclk, crossings, reset recovery +5,518, +572, +688 ps
Slew, capacitance, fanout       no violations
=============================== ==========================

The die follows from the cell count: at 52% it is larger than the planned
265 x 190 um by the same factor as the cells exceed the plan (see the first
synthesis record).

Worst path
----------

Both failing endpoints are in the writer's division of j - 1 by the slot
count, the step from W4 to W5::

  u_writer.w4_slots[35]/QN        82.5
  FAx1 carry chain (6 cells)     449.2
  OR2, INV, AO332               633.7
  FAx1 carry chain (5 cells)     836.2
  u_writer.w5_rank[35]/D         939.8   required 936.1   slack -3.6

Each division step is a ripple subtraction. One more pipeline stage in the
division, or a carry-lookahead subtraction, removes the miss; the division is
outside the per-client loop, so the stage only adds to the write latency.

Earlier snapshots of the RTL put the per-client loop of the writer (period to
position and error) at -98 to -227 ps; after the loop was restructured it
meets, but with little margin.

Not run
-------

Clock tree, routing, hold repair, IR drop and the full sign-off.
