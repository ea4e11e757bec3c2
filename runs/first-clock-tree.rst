First clock tree and global route
=================================

These runs took the RTL of commit 2b6a7f6 (write pool of 80 entries, the
GMP's table set chosen by a branch) through synthesis, placement, the clock
tree and global routing, with the flow scripts of commit 1cb3025, on 8
threads. Detailed routing was not started, because global routing still
overflows.

========================================= ============== ============== ==============
Figure                                    Placement      Clock tree     Global route
========================================= ============== ============== ==============
Cells                                     373,461        413,897        421,076
Standard-cell area (um2)                  54,524         58,002         58,811
SLVT share                                3.4%           11.6%          13.5%
Worst setup slack, slow corner (ps)       -17.8          +16.2          -15.5
Total negative setup slack (ps)           -768.6         0              -15.6
Worst hold slack, fast corner (ps)        --             +10.0          +10.0
Global-route overflow (gcell edges)       --             --             8,530
========================================= ============== ============== ==============

Placement is timed with ideal clocks, the later stages with the propagated
tree. Hold is repaired to a 10 ps margin at the fast corner.

Clock tree
----------

The tree is built on M5 wires from a BUFx12f root with BUFx4f to BUFx12f
buffers, 1,357 leaf buffers on ``clk``. The banks are taken off the clock net
before the tree is built. Each bank then gets a BUFx4f at its clock pin, fed
from the branch net of the leaf buffer nearest to the pin, so that it is
clocked at leaf depth. A first trial hung each bank directly on the nearest
leaf net; bank 9 was then 84 um from its leaf and clocked at 504 ps against
187 ps for its own write register. A second trial used the leaf of the bank's
write clock gate, which the placer had put 90 to 137 um from the pins, and
was worse (582 ps). With the buffer, the latest bank clock arrives at 416 ps
and the earliest register at 191 ps. The spread comes from the gated
branches, which the tree builder does not balance against the free ones; the
worst setup pair is ``u_gmp.build_set`` (424 ps) into a table clock gate
(190 ps).

Global route
------------

With a placement density of 0.65, global routing overflowed on 13,724 gcell
edges, 3.0% of the die above capacity, mostly on M2. Density 0.58 cut this to
8,530 (2.6% of the die)::

  M2   48.23%   4,034
  M3   56.53%     721
  M4   52.76%   1,511
  M5   43.03%     141
  M6   52.78%   2,062
  M7   42.89%      61

Binning the overflow over the die shows two places. One is a column 85 to
103 um from the west edge over the whole height, which the placement fills
with the write stage's drain and pick multiplexers (OA332, OA222 and AO221
cells): every bank's drain selects one of 80 entries of 72 bits, and the
wires of all entries meet there. The other is the writer's search logic,
west of it. Cell counts per bin are even across the die, so the overflow
comes from wire demand, not from packing, and further spreading will not
remove it. The cause is the write stage's all-entries-to-every-bank drain,
which a drain organised by bank group or by the free half of the banks would
cut; that change and the writer's reduction are the next RTL work.

Setup after global routing misses by 15.5 ps on one endpoint, the row select
of a bank address (``u_frame_buffer.bank_address``).

Run times: clock tree 127 s, global route 94 s.

Not run
-------

Detailed routing, fill, GDS, extraction and the full sign-off.
