First synthesis
===============

The full RTL was synthesized at the slow corner with LVT and SLVT cells,
registers kept by name, and flops without a scan twin barred.

======================= ========= ========= =========== ==========
CLIENTS                 Cells     Registers Area (um2)  SLVT share
======================= ========= ========= =========== ==========
16                      278,290   51,452    51,514      19.1%
12                      239,220   46,220    46,238      18.1%
======================= ========= ========= =========== ==========

The plan expected about 80,000 cells and 21,000 registers. Synthesizing the
units alone gave this split (cells):

============================ ======== ==========
Unit                         Cells    Registers
============================ ======== ==========
writer                       80,466   5,313
GMP engine                   64,996   15,861
write stage                  56,284   6,789
calendars                    17,594   4,992
output FIFO                  12,988   7,502
read path                    11,561   3,700
core registers               9,729    2,222
ingress                      2,942    1,185
============================ ======== ==========

Diagnosis
---------

The excess is structural. The writer steps every client by up to eight data
positions in one cycle, with a table lookup, a compare and an add for each of
eight steps in each of 16 clients, plus the position bounds of the reach check.
The GMP engine keeps about 9,500 flops of tables: the writer's U and Q tables
for two periods and the read side's T tables. The write stage's drain
multiplexer selects one of 64 entries of 76 bits for each of 16 banks.

The client count moves only the per-client parts: 12 clients save 14% of the
cells and leave the design at three times the plan. Sixteen clients were kept,
because requirement 1 asks for 16 and the review cases are built on 16 clients;
the figure and its cause are recorded in the specification.

Next
----

Before the outline is frozen, the writer and the engine must shrink: a
per-lane position search (eight searches a cycle instead of 16 x 8), tables
shared between the writer and the read side, and a drain by free half of the
banks rather than by every bank are the candidates. None of them was tried
in this run.
