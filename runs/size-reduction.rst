Size reduction without a change of function
===========================================

The RTL of commit 2b6a7f6 synthesized to 321,675 to 323,387 cells. Commits
4cb920a to a1586be cut it to 279,972 cells without changing what the ports
see, and commit f466b67 took one of those changes back, which leaves 291,133
cells. Each change kept the ports' behaviour: every bench
run gave the same log as before apart from its timing lines, also in the
four-state simulator and in Verilator with random start values. The units
were synthesized alone with the flow's script before and after; repeated runs
of one RTL move by 1,000 to 2,000 cells.

====================== ================= =================
Unit                   Before            After
====================== ================= =================
writer                 88,505 / 5,809    72,334 / 6,209
GMP engine             64,666 / 15,892   54,245 / 14,948
write stage            98,605 / 8,636    95,038 / 7,756
calendars              19,261 / 5,070    13,761 / 3,246
output FIFO            11,922 / 7,502    11,760 / 7,398
====================== ================= =================

Cells / registers. The other units did not change. The writer's figure
after includes the per-lane search, which was taken back (about 8,500 cells).

================================================ ==========
Change                                           Cells saved
================================================ ==========
Writer's U and Q tables in the engine without    4,300
reset (they are always built before they are
read)
Slot lists served from the registers they are    5,500
built in, with no second copy
Writer's words bounded by data counts,           1,900
floor(k Cn / 64), instead of positions
Per-lane position search, eight steps a cycle    8,500
instead of 16 x 8 (taken back)
Four table builders taking four clients in turn  6,000
Writer's tables held as newer and older          3,900
Writer's bounds held as this period's and the    3,500
following one's
Pool entries with a valid flag and a 4-bit bank  3,600
instead of a one-hot tag
Output FIFO with one sync-header bit per block   200
================================================ ==========

The per-lane search taken back
------------------------------

With the per-lane search the whole design synthesized to 279,972 cells.
Through the same flow (placement density 0.58, 8 threads) it then gave:

=================================== ============== ==============
Figure                              Per lane       Per client
=================================== ============== ==============
Synthesized cells                   279,972        291,133
Die (um)                            393 x 281      399 x 285
Setup slack, placement (ps)         -97.1          +15.7
Setup slack after the tree (ps)     +19.3          +12.5
Setup slack, global route (ps)      -97.2          +5.1
Hold slack, global route (ps)       +0.9           +10.0
Routing capacity used               58.7%          49.4%
Overflowing gcell edges             35,161         21,016
=================================== ============== ==============

The worst path starts at the writer's round parity, which with the per-lane
search reaches every lane and every client through a chain of buffers, and
ends at a client's error term. The lanes select among all 16 client contexts,
and those wires raise the routing demand by a fifth. The per-client steps
came back.

Tried and dropped
-----------------

* A drain by the free half of the banks, eight write ports each serving bank
  p or p+8, took the write stage to 74,100 cells at 80 entries. In cycles
  without a read each bank pair then drains one word instead of two, and the
  ``aligned`` run lost words. At 88 entries it passed with a peak of 81,
  which leaves less than one cycle of placed words as margin, and at 96
  entries the unit is 89,800 cells. This needs a new drain rule and a new
  pool derivation.
* A two-level free-entry count, writing pool data a cycle after the valid
  flag, and one shared subtractor for the engine's step add gave nothing.

What is left
------------

About 77,000 cells of the write stage are its two crossbars: 16 banks
selecting any of 80 entries of 72 bits, and eight placed words written into
any free entry. The engine's tables hold 9,500 flops. In the writer the
largest blocks are the bounds, the lane select, the division and the slot
lookup.
