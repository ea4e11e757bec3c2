Dorado-OFM integration
======================

``dorado_ofm`` is delivered as one hard block of 399.168 x 285.120 um in
ASAP7, with 16 single-port 256x64 SRAM banks inside. It runs at 1.0 GHz on
``clk`` and 100 MHz on ``pclk``. You place it as a single instance, connect
its signal pins on the west, east and south edges, and land your supply
straps on its M9 pins. The behaviour behind the pins is given in the
Dorado-OFM specification, and the ports and registers in the Dorado-OFM
interface.

Figures below come from the current routed layout. Those marked *est.* rest on
the banks' Liberty view, which the kit gives at the typical corner only, and
are estimates.

Hand-off views
--------------

The views are built from the routed design and are never committed. You build
them with ``make handoff``, which writes them to ``build/flow/handoff/``, and
you read them back with ``make check-handoff``.

======================== ================================================ ===============
File                     Contents                                         Size
======================== ================================================ ===============
``dorado_ofm.gds``       layout of the block; the banks are drawn from    672 MB
                         their abstract, since the kit has no layout
                         for them
``dorado_ofm.lef``       abstract: outline, pins, and obstructions on     9,778 lines
                         every layer from M1 to M9 over the whole
                         outline
``dorado_ofm.v``         routed netlist without taps, fill and decaps     382,230 cells
``dorado_ofm.spef``      parasitics of the routed wires, from the kit's   755 MB
                         one set of extraction rules
``dorado_ofm.sdc``       functional constraints as the block was closed   3,669 lines
                         to them, with propagated clocks
``dorado_ofm_slow.lib``  timing model at SS, 0.63 V, 100 C                3.3 MB
``dorado_ofm_fast.lib``  timing model at FF, 0.77 V, 0 C                  3.2 MB
======================== ================================================ ===============

On an earlier layout of this floorplan, ``make handoff`` took about 70 s and
4 GB after the final layout stage, and ``make check-handoff`` about 4 minutes
and 7 GB. The check reads the abstract with the technology LEF, the netlist
with the SDC and SPEF, and each timing model in a top that applies the port
budgets below. It fails if a pin lies off the outline or on the wrong edge, if
the netlist and abstract disagree, if a constraint names an object that the
netlist lacks, if a driver with a load has no parasitics, or if a model's port
slack is negative or more than 20 ps from the block's own. It then writes each
model again with no driving cell on ``clk`` and ``pclk`` and fails if any
table point that both models hold differs by more than 0.5 ps.

Outline and pins
----------------

======== ======================= ============
Outline  Width x height (um)     Area (um2)
======== ======================= ============
die      399.168 x 285.120       113,810.8
core     394.848 x 280.800       110,873.3
======== ======================= ============

The core lies 2.16 um inside the die on every side. Every signal pin is a
0.024 x 0.084 um shape at the die edge, and the north edge has no pins.

===== ===== ===== =========================================================
Edge  Layer Pins  Ports
===== ===== ===== =========================================================
west  M4    552   ``rx_valid``, ``rx_client``, ``rx_data``, from y = 106.956
                  to 247.212 um
east  M4    535   ``tx_valid``, ``tx_ready``, ``tx_block``,
                  ``tx_slot_group``, ``tx_calendar``, from y = 191.532 to
                  256.044 um
south M5    120   ``clk`` at x = 199.596 um, the die centre; ``pclk``,
                  ``rst_n``, ``presetn`` and the APB pins, most of them
                  between x = 305.004 and 335.628 um; ``scan_in[i]``
                  within 0.018 um of x = (i + 0.5) 24.948 um with
                  ``scan_out[i]`` 0.960 or 1.008 um east of it;
                  ``scan_en`` and ``scan_mode``
===== ===== ===== =========================================================

The block's signal routing stays on M1 to M7. The abstract blocks every layer
over the whole outline, so your router reaches the block only at its pins.

Supplies
--------

``VDD`` and ``VSS`` are pins on the block's supply mesh. Each strap is 1.6 um
wide, and the straps of the two nets alternate 1.6 um apart on a 21.6 um pitch.

===== ========== ============ ========================= =========================
Layer Direction  Straps each  ``VSS`` first at (um)     ``VDD`` first at (um)
===== ========== ============ ========================= =========================
M9    vertical   19           x = 3.36                  x = 6.56
M8    horizontal 13           y = 3.36                  y = 6.56
===== ========== ============ ========================= =========================

The M9 straps run from y = 2.151 to 282.969 um, and the M8 straps from
x = 2.16 to 397.008 um. Below the mesh the block has its own straps on M5 to M7
and rails on M1 and M2, and each bank has extra M5 and M7 straps of its own.
Connect your grid to the M9 pins, because the block's static drop was analysed
with its supply fed there. Each bank draws 3.5 mW at full access.

Clocks
------

``clk`` and ``pclk`` are asynchronous to each other, and ``clk`` must run at
least twice as fast as ``pclk`` (Dorado-OFM interface, APB access). Each clock
has 30 ps of setup and 8 ps of hold uncertainty, and the block's cells and wires
carry a derate of 5% early and late (10% on the banks).

======== ======== ============================ ================================ ================
Clock    Period   Mean arrival at the          Tree in the model, min to max,   Model's minimum
                  registers, slow / fast (ps)  slow / fast (ps)                 period, slow /
                                                                                fast (ps)
======== ======== ============================ ================================ ================
``clk``  1000 ps  341.1 / 205.0                285.6 to 372.2 / 176.6 to 233.7  982.2 / 610.6
``pclk`` 10000 ps 55.9 / 33.1                  41.4 to 48.7 / 26.1 to 29.4      554.0 / 311.4
======== ======== ============================ ================================ ================

The clock tree is built inside the block from each clock pin, and the models
hold it inside their arcs, counted from the pin. The tree figures above are
read at 0 ps transition on the clock pin and grow with the transition. The
arcs count no driving cell at the clock pins: they start at the transition
that your clock tree gives the pin. Time the models with propagated clocks,
because with ideal clocks the port slacks move by about the clock latency. The
models' setup and hold checks already carry the block's derates, and their
clock-to-output delays do not. Derate the model's
delays (``set_timing_derate -cell_delay``) as you derate your own cells, and
leave its checks as they are. The pin loads are 11.4 fF on ``clk`` and 4.1 fF
on ``pclk`` at the slow corner. Note that the models' ``area`` is the area of
the cells (64,804 um2). The outline is in the abstract.

The register crossing between the clocks is bounded inside the block. Paths
from ``pclk`` to ``clk`` are bounded by 2000 ps and paths from ``clk`` to
``pclk`` by 10000 ps, both without the clock latency and without a hold
check.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a two-flop synchronizer in its
own domain, so ``clk`` must run while ``rst_n`` is low and ``pclk`` while
``presetn`` is low. The block bounds each reset from its pin to the
synchronizer flops by 1000 ps and checks no hold, with 795.9 ps of slack at
the slow corner. The models give that bound as setup arcs from both resets to
``clk`` and ``pclk``. The outputs of each domain and the behaviour of the
other domain during a reset are given in the Dorado-OFM interface, Resets.

Port budgets
------------

A budget is the time that your logic outside the block may use in a cycle.
It counts from the mean arrival of the clock at the block's registers, given
above, not from the clock pin. The SDC names the register nearest that mean as
the reference of each port delay. The block was closed with every input driven
by ``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF, and with a
minimum budget of 0 ps at every port.

======================== ====== =========== ============== ==============
Ports                    Clock  Budget (ps) Setup slack,   Hold slack,
                                            slow (ps)      fast (ps)
======================== ====== =========== ============== ==============
``rx_*`` inputs          clk    500         92.0           15.3
``tx_ready``             clk    400         189.9          22.3
``tx_*`` outputs         clk    400         125.8          30.5
``apb_*`` inputs         pclk   4000        5529.3         12.6
``apb_*`` outputs        pclk   4000        5769.7         47.0
``scan_in``              clk    400         292.1          12.0
``scan_out``             clk    400         241.3          40.3
======================== ====== =========== ============== ==============

Chain 15 of ``scan_in`` and ``scan_out`` holds the ``pclk`` registers and has
a budget of 4000 ps on ``pclk``.

The slacks are the block's own, on its routed wires. Read in a top with these
budgets, the timing models gave every group but the scan ports positive
slack within 20 ps of the table. The largest differences were pessimistic,
12.6 ps of setup at the ``tx`` outputs at the slow corner. Where the models
came out optimistic, it was by at most 2.5 ps, in the setup at the ``rx``
inputs at the slow corner.

The views are of the functional mode, with ``scan_mode`` and ``scan_en`` held
at 0, in which the chain ends are timed like the shim's pins. In scan shift
both are held at 1, both clocks run at 10 ns, and every scan port has a
budget of 4000 ps.

Frame buffer banks
------------------

The banks stand in two rows of eight along the south and north core edges.
Each ``fakeram_256x64`` is 16.72 x 42.0 um, with all its signal pins on M4 on
one edge. A bank in MY has its pins on the east, a bank in R0 on the west, so
each pair faces across a channel of 65.272 um, and the pairs abut back to
back. The banks' clock pins hang at leaf depth on the register tree of
``clk``.

No bank is dedicated to a client. By the bank map in the Dorado-OFM
specification, Frame buffer bank map, position (r, s) lies in bank
(s + (2k+1) r) mod 16 at row (5r + k) mod 256, with k = floor(s/16). Each
bank therefore holds five positions a round, one from each stripe of 16 slots,
and over successive rounds every bank holds words of every client. The table
gives the slots that each bank holds in round 0. A grant of slot group g reads
the eight banks from (8g + (2k+1) r) mod 16 on, all at one row.

Every bank has the same latency. A grant in cycle 0 puts the address in the
bank input flops in cycle 3, reads the bank in cycle 4, and captures the data
in flops next to the bank in cycle 5. The data reaches the encoder input
register in cycle 9 and ``tx_block`` in cycle 11 when the output FIFO is empty
and ``tx_ready`` is high (the specification, Pipeline and latency). The
testbench measures 9 cycles from grant to encoder input in every run, with no
spread between banks. On the write side, a word registered at the ingress in
cycle W0 is placed in W6, after the writer's stages W2 to W5. It waits in the
write pool at least in W7 and W8, and it is in its bank's input flops in W9 at
the earliest. The bank takes it at the edge that ends W9. A word waits for at
most 79 writes of its bank, which is within about 130 cycles (the
specification, Write path).

================================== ================ ====== ============== ======== ============== =========== ===========
Instance                           Lower-left       Orient Slots in       Grant to ``clk``        Read slack, Hold slack,
                                   corner (um)             round 0        encoder  arrival,       slow (ps,   fast (ps,
                                                                          input    slow (ps)      est.)       est.)
                                                                          (cycles)
================================== ================ ====== ============== ======== ============== =========== ===========
``u_frame_buffer.u_bank_0.u_ram``  2.160, 2.160     MY     0 16 32 48 64  9        293.6 to 334.6 717.8       14.0
``u_frame_buffer.u_bank_1.u_ram``  84.152, 2.160    R0     1 17 33 49 65  9        362.3 to 412.2 655.9       17.0
``u_frame_buffer.u_bank_2.u_ram``  100.872, 2.160   MY     2 18 34 50 66  9        311.5 to 354.1 718.5       13.7
``u_frame_buffer.u_bank_3.u_ram``  182.864, 2.160   R0     3 19 35 51 67  9        358.0 to 408.3 665.9       16.0
``u_frame_buffer.u_bank_4.u_ram``  199.584, 2.160   MY     4 20 36 52 68  9        345.4 to 394.9 655.2       16.6
``u_frame_buffer.u_bank_5.u_ram``  281.576, 2.160   R0     5 21 37 53 69  9        331.9 to 380.7 676.2       15.8
``u_frame_buffer.u_bank_6.u_ram``  298.296, 2.160   MY     6 22 38 54 70  9        332.9 to 382.4 673.9       15.6
``u_frame_buffer.u_bank_7.u_ram``  380.288, 2.160   R0     7 23 39 55 71  9        330.9 to 380.4 667.2       15.1
``u_frame_buffer.u_bank_8.u_ram``  2.160, 240.960   MY     8 24 40 56 72  9        341.0 to 391.1 667.3       15.4
``u_frame_buffer.u_bank_9.u_ram``  84.152, 240.960  R0     9 25 41 57 73  9        340.6 to 390.3 667.0       18.3
``u_frame_buffer.u_bank_10.u_ram`` 100.872, 240.960 MY     10 26 42 58 74 9        298.8 to 340.5 718.0       18.6
``u_frame_buffer.u_bank_11.u_ram`` 182.864, 240.960 R0     11 27 43 59 75 9        344.8 to 393.6 674.7       14.9
``u_frame_buffer.u_bank_12.u_ram`` 199.584, 240.960 MY     12 28 44 60 76 9        340.3 to 390.3 661.8       19.0
``u_frame_buffer.u_bank_13.u_ram`` 281.576, 240.960 R0     13 29 45 61 77 9        342.8 to 392.7 637.3       15.3
``u_frame_buffer.u_bank_14.u_ram`` 298.296, 240.960 MY     14 30 46 62 78 9        334.6 to 388.3 664.6       15.5
``u_frame_buffer.u_bank_15.u_ram`` 380.288, 240.960 R0     15 31 47 63 79 9        332.7 to 386.3 671.6       15.1
================================== ================ ====== ============== ======== ============== =========== ===========

The ``clk`` arrival runs from the early to the late arrival at the bank's
clock pin. The read slack is that of the path from the bank's clock through
its read data to the flops next to it, with the bank's 218 ps typical
clock-to-output delay under a 10% derate (*est.*). The hold slack is the least
at any of the bank's inputs, against its 50 ps typical hold time (*est.*).
``make handoff`` prints these figures for both corners.
