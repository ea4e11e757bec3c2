First full pass
===============

This pass took the RTL of commit e0f3175 from synthesis to GDS on 8 threads
and through the sign-off command. The flow scripts are those of the commit
that adds this record.

Congestion
----------

Global routing of commit 2a938e8 overflowed by 6,375 gcell edges, and the
router estimated 6.0% of the die above what detailed routing can fill. The
overflow lay in a column at 80 to 120 um from the west edge, along the pin
edges of banks 1, 2, 9 and 10 and above the write stage's drain logic.

The guides of that run showed about 145 wires per 10 um of height crossing
banks 1 and 2 on M6, the only horizontal layer over a bank. Most of them
were read-data nets of banks 0 and 1. The placer had put each bank's
read-capture flops next to the read path, up to 200 um from their bank
(bank 1's at x 178 to 224 um, y 183 to 230 um), and spread its write-data
flops from y 7 to 208 um, so every bank pin had a long net that crossed the
bank rows. The frame buffer captures a read next to its bank by design.

Each bank's 140 address, enable, write-data and read-capture flops and its two
clock gates now go in a 6 um strip in front of the bank's pin edge (an
inclusive region). That took 6% off the global-route wire demand and moved
the setup slack at global routing from -35.9 to +5.8 ps. The remaining
overflow sat where the drain's cells packed to the placement target, so the
target came down to 0.54, close to the 50% that the cells fill on average.
With the upper layers given 90% of their tracks, since they reach no cell
pin, 277 gcell edges were left over by one to three tracks each.

The router's routability check routes a copy of the design and judged this
global route clean (a first detailed pass with 15,711 violations, 0.1 a net
where they lie). Detailed routing was started on that judgement, against the
flow's earlier rule of no overflow at all, and the route stage now takes
overflow only where the check predicts a clean route. It converged in six
iterations to no violations in 71 s.

Trials on the placement of commit 2a938e8 and after, on 4 to 7 threads (a run
repeats exactly at 7 and 8 threads):

==================================== ========= ================ ========== ======== =========
Placement                            Density   Layer adjustment Overflow   Die over Setup at
                                               M2/M3/M4/M5-M7   (edges)    capacity GR (ps)
==================================== ========= ================ ========== ======== =========
as 2a938e8                           0.58      0.5/0.4/0.2/0.2  6,375      6.0%     -35.9
same, 200 congestion iterations      0.58      0.5/0.4/0.2/0.2  5,813      6.0%     --
same, lower adjustments              0.58      0.4/0.3/0.15/0.1 56         9.4%     +8.1
bank halos 3 um, channels at 40%     0.58      0.5/0.4/0.2/0.2  27,325     9.0%     +5.9
bank halos 6 um, channels at 40%     0.58      0.5/0.4/0.2/0.2  28,514     9.9%     -136.8
placer given the adjustments         0.58      0.5/0.4/0.2/0.2  13,226     8.9%     -133.6
same, stronger cell inflation        0.58      0.5/0.4/0.2/0.2  15,323     8.3%     -453.3
bank strips                          0.58      0.5/0.4/0.2/0.2  10,876     4.1%     +5.8
bank strips                          0.58      0.5/0.4/0.2/0.1  3,075      5.7%     +8.2
bank strips, drain cells padded      0.58      0.5/0.4/0.2/0.1  4,556      5.9%     -8.6
bank strips                          0.58      0.4/0.3/0.15/0.1 911        6.5%     +7.8
bank strips                          0.52      0.4/0.3/0.15/0.1 1,369      7.7%     +15.1
**bank strips**                      **0.54**  0.4/0.3/0.15/0.1 **277**    6.1%     +2.0
bank strips                          0.62      0.4/0.3/0.15/0.1 1,339      7.9%     +13.7
==================================== ========= ================ ========== ======== =========

Halos and low-density channels between the banks pushed the drain's logic
further into the middle of the die, where the sensor keep-out blocks M1 to
M4, and congestion rose there. Padding the 83,000 cells of the write stage's
logic by a site on each side and letting the placer inflate cells both added
wire. The write stage's flops fenced into a central box missed the clock by
645 ps at placement, since the writer sits at the west edge, and that run was
stopped.

Routing and repair
------------------

=========================== ========= ========= ========== ========= ==========
Stage                       Cells     Setup     Hold       Overflow  Router
                            (no fill) (ps)      (ps)       (edges)   violations
=========================== ========= ========= ========== ========= ==========
placement                   339,531   -105.9    --         --        --
clock tree                  370,833   +16.7     +9.9       --        --
global route                375,877   +2.0      +10.0      277       --
detailed route              375,877   -13.1     +3.5       --        0
routed-design repair        380,663   +16.1     +10.0      --        0
=========================== ========= ========= ========== ========= ==========

Setup is at the slow corner and hold at the fast one. Placement and global
routing time estimated wires; the two routed rows time the flow's own
extraction with the kit's typical rules at both corners. Placement misses by
105.9 ps on one read-path endpoint that the repairs at the clock tree close.
After detailed routing, three endpoints missed setup by up to 13.1 ps (a
write-data flop of bank 2 and two writer position flops). The repair stage
resized 67 cells in its first round, bought hold at 48 endpoints with 4,786
buffers against a 10 ps margin, and routed the changed nets again with no
violation and no antenna fault. Wire length is 4.25 m with 5.1 million vias.

Detailed routing took 71 s on 8 threads and peaked at 7.9 GB; the repair
stage took about 3 minutes.

Scan chain ends
---------------

The sign-off's crossing check found scan chain 7 of this layout ending on the
first stage of the APB request synchronizer, so that ``scan_out[7]`` read an
unsynchronized crossing. The stitch looked for first stages through buffers
only, and the synchronizer's input passes its synchronous reset gate. The
stitch and the floorplan check now follow the data cone through logic of any
kind. On this layout the check fails on chains 7, 8 and 15 (the request
synchronizer's first stage, and two flops that take qualified data from the
other clock).

Rebuilt with that stitch (the flow of commit 0cef10b), the chains end on the
request synchronizer's second stage, an engine register and an APB address
flop. The rebuild placed a little differently: global routing left 887 gcell
edges over capacity, the routability check again predicted a clean route,
detailed routing closed with no violation in 50 s, and the repair stage
reached +18.4 ps setup and +10.2 ps hold with 3,776 hold buffers. The
floorplan check and the keep-out wire check pass on it. The sign-off command
has not been run on this layout.

Reset bypass and port buffers
-----------------------------

The crossing check of the first routed netlist (below) found the raw resets
at the data inputs of 9,572 registers past the synchronizers in ``func``.
A trace in the static timing analyzer on that netlist, with ``scan_mode``
held at 0 and the synchronizer flops' clear-to-output arcs disabled, found
9,514 register data inputs behind ``rst_n`` and 41 behind ``presetn``; on the
synthesized netlist it found none. The layout's repairs had rebuilt the
synchronizers' scan bypass choice into the logic behind it (an ``OA222``
with the consensus term, and ``rst_n`` read by gates past the choice), where
case analysis no longer cuts the raw reset. The bypass is now written as two
kept terms with the same function (commit a8e3479), and the setup stage
holds their six gates with dont_touch. The same trace finds no register data
input on the rebuilt placement or the routed netlist.

The placement now buffers every port after the chain stitch (commit
1ada278); the resets and the two ports that case analysis holds get their
buffers by hand, and the step stops if a port still meets logic directly.
The floorplan keeps the outline of the RTL freeze; the new netlist alone
would have given 396.144 x 282.960 um, and fills the frozen core to 51.4%.

The rebuild on the flow of commit 63f57eb, 8 threads:

=========================== ========= ========= ========== ========= ==========
Stage                       Cells     Setup     Hold       Overflow  Router
                            (no fill) (ps)      (ps)       (edges)   violations
=========================== ========= ========= ========== ========= ==========
placement                   339,022   +4.8      --         --        --
clock tree                  368,844   +2.7      +8.0       --        --
global route                379,348   +4.9      +10.0      779       --
detailed route              --        -15.1     +5.7       --        0
routed-design repair        384,229   +16.3     +10.2      --        0
=========================== ========= ========= ========== ========= ==========

Global routing left 779 gcell edges over by 786 tracks, and the routability
check again predicted a clean route. Detailed routing closed with no
violation in 45 s; the repair stage added 4,881 hold buffers. The router
notes four spacing markers on M4 among cells, fill and blockages that it
does not count as violations. The floorplan, keep-out wire and scan shift
checks pass on the routed netlist.

Sign-off
--------

The sign-off command was run group by group with its own output folder for
each, since a whole run at this size does not fit in the build machine's
48 GB: each timing corner alone took 8 to 13 GB and about 20 minutes on one
core, and the checks that read the routed netlist into their own process
needed more than 26 GB. The timing and logic groups judged the layout of
commit c6a1a86 after the routed-design repair, and the layout group judged
the rebuild with the chain-end fix.

Timing (``--only timing``, 2 hours):

===================== ============ =========== =================================================
Mode, corner          Setup (ps)   Hold (ps)   Worst setup path
===================== ============ =========== =================================================
``func``, slow        +19.8        +23.7       writer error term to position register, client 5
``func``, typical     +228.0       +17.1
``func``, fast        +276.9       +9.4        hold: bank 6 write data to read capture
``shift``, slow       +592.5       +23.7
``shift``, typical    +855.1       +17.1
``shift``, fast       +889.9       +9.4
===================== ============ =========== =================================================

The next worst setup paths run from the write stage's picks to bank 5's write
data (+21.1 ps) and from the engine's tables to the writer (+22.5 ps). Report
lines::

    PASS  sdc          21 of 21 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row dorado_ofm:slack: remove the row
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 46 ports meet logic with no buffer or pad between: apb_addr[0], ...

Every slack item passed; the one failure is the open item that said timing
missed, which has been removed. The placement does not buffer the ports.

Logic (``--only logic``)::

    OPEN  size         1 of 2 items passed
            fail cells: 2.8886e+05 cells (at most 1.5e+05), buffers and ties aside
    PASS  equiv        6 of 6 items passed
    FAIL  crossings    4 of 6 items passed
            fail reset/rst_n: presetn to u_apb.read_data[0]: stage 1 of 2 (u_apb.read_data[0]) must
                 feed one flip-flop of its own clock and nothing else, ... and 9318 more
            fail synchroniser/u_apb.request$*: ... first_stage ... feeds scan_out[7], ...second_stage
    FAIL  structure    5 of 6 items passed
            fail unread_input: 5 unread inputs not listed: apb_wdata[26], ... apb_wdata[30]
    ERROR rtl          read_verilog: yosys exited with -9

The unread inputs are write-data bits that no register stores; listed with
that reason, structure passed 7 of 7 in a second run. The ``rtl`` check ran out
of memory twice, at 14 and at 26 GB, and has no verdict. The reset crossing
is explained in the specification's open items.

Layout (``--only layout``, on the rebuild with the chain-end fix)::

    N/A   antenna      the kit has no antenna rules
    ERROR power        0 of 1 items passed
            error run: make had not finished after 60 minutes; see activity/compile.log
    ERROR ir           0 of 1 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed

Power and drop need the workload's activity from a gate-level build of the
routed netlist, which did not finish in the check's 60 minutes. The routing
check had run 30 minutes on one core at 13 GB when the session ended and has
no verdict.

Not run to a verdict: the timing group's clock check, whose audit of the
first corner had run 30 minutes when the group was stopped to free memory
for CI; gate simulation of the bench on the synthesized and routed netlists;
DRC and LVS of the GDS; and the project checks of a whole run.

Sign-off of the rebuild
-----------------------

The sign-off command judged the rebuild on the flow of commit 63f57eb group
by group, each with its own output folder under ``build/`` and 4 cores
(``-j 4``), under a memory cap of 22 to 30 GB for each run; two runs at a
time at most.

Timing (``--only timing``, ``build/signoff-timing``, 4.3 hours, 13 to
17.5 GB). Worst slack by mode and corner, from the check's own tables:

===================== ============ =========== ===================================================
Mode, corner          Setup (ps)   Hold (ps)   Worst path
===================== ============ =========== ===================================================
``func``, slow        +25.6        +21.6       setup: client 5's period to its error term (writer)
``func``, typical     +191.4       +13.9       setup: ``rx_client[1]`` to the ingress register
``func``, fast        +242.6       +9.7        hold: bank 13's read capture to a write-data scan input
``shift``, slow       +596.6       +21.6       setup: APB address to the read-data register
``shift``, typical    +885.4       +13.9
``shift``, fast       +913.5       +9.7
===================== ============ =========== ===================================================

Hold is worst at scan inputs of bank 13's write-data flops in both modes.
Output setup and hold at ``tx_block`` have +169.0 and +90.8 ps at the slow
corner. Report lines::

    PASS  slack        42 of 42 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    FAIL  electrical   13 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row
                 dorado_ofm:electrical:port_buffers: remove the row

The port-buffer item passes; its open item has been removed. The group was
stopped before its clocks, sdc, constrained and exceptions items reported.

Logic (``--only logic``, ``build/signoff-logic``)::

    OPEN  size         1 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed

Layout (``build/signoff-macros``, ``build/signoff-route``)::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  macros       7 of 7 items passed
    PASS  grid         7 of 7 items passed

Routing (``--only routing``, ``build/signoff-routing``, 104 minutes, at
most 23.8 GB)::

    FAIL  routing      6 of 7 items passed, 6231 s
            pass opens: 0 of 389436 signal nets open
            pass rules: 0 violations
            pass shorts: 0 shorts
            fail pending/*: nothing fails under the pending row dorado_ofm:routing: remove the row

Every rule, open and short item passes; the failure is the open item that
said the check had no verdict, which has been removed. Wire length is
4.22 m with 4.84 million vias.

The first attempt at this check, stopped in the previous session, had been
read from its strip reports: 701 markers on the first grid of windows,
mostly end-of-line keep-outs along a few vertical lines. The complete run
lists 333 on its second grid, and no marker of one grid lies within 0.2 um
of a marker of the other. The lines where they gather move with the grid,
which points to the edges of the windows rather than to the wires; the
check's rules item counts none of them.

Decks (``--only drc,lvs``, ``build/signoff-decks``, 91 minutes, at most
26 GB)::

    PASS  lvs          7 of 7 items passed, 1469 s
            pass opens: 0 of 389438 nets open
            pass shorts: 0 shorts
            pass ports: 0 of 1209 ports lack their label on their pin
            note: traced to their pins, and not checked inside: fakeram_256x64
    FAIL  drc          3 of 4 items passed, 5473 s
            fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm'
                 at (84.20, 244.48) in dorado_ofm, ... and 39 more; stock blocks have none
            note: the deck ran on 232 of the die's 1160 windows; --seed draws others
            note: 123635 markers lie in 14 rules that stock blocks break too, and are not judged

The 42 markers are the two edges of 21 gaps of 24 nm at the pin edges of
banks 2, 6 and 9 (x = 84.18, 117.56 and 314.98 um). Each lies between a bank
signal pin and an M4 supply strap of the same bank: the kit's
``fakeram_256x64`` abstract draws its signal pins 24 nm wide at the edge and
its straps from 48 nm in, and 35 of its 139 signal pins share a track with a
strap. The GDS keeps the banks as their abstracts, so each of the 16 banks
has 35 such gaps; no routed wire is part of any marker. The fix lies in the
bank's abstract (a run-time copy with the straps held 40 nm from the pins,
or the memory's own layout) and a rebuild.

Power and drop (``--only power,ir``, ``build/signoff-power``, 113
minutes, at most 26 GB)::

    FAIL  power        4 of 5 items passed, 5221 s
            pass annotated: 100 % (at least 95), of 1633133 pins
            pass total: 177 mW on the run test=workload, mode func, corner TT
            fail pending/*: nothing fails under the pending row dorado_ofm:power: remove the row
    OPEN  ir           0 of 2 items passed, 6804 s
            fail drop/VDD: 4.6117 % (at most 3), 32.3 mV at u_frame_buffer.u_bank_12.u_ram
            fail drop/VSS: 4.3289 % (at most 3), 30.3 mV at u_frame_buffer.u_bank_12.u_ram
    figures: power_mw=177.02 clock_power_mw=16.866 macro_power_mw=101.32 leakage_power_mw=3.2603

Power passes; its open item has been removed. The drop fails at the north
bank row, with the supplies fed over their 19 pin shapes on M9.

The timing group's clocks, sdc, constrained and exceptions items were run
again (``build/signoff-clocks``): the timing at each corner took 35 to 40
minutes on one core, and the constraint audit of ``func`` at the slow corner
had run over an hour when the session ended; the first attempt's audit took
2.4 hours. They have no verdict.

Bank abstract and bank straps
-----------------------------

Two faults of the sign-off of the rebuild lay at the banks, and both were
mended in the flow of commit 6ede600, which was then rebuilt from synthesis
on 8 threads.

The DRC markers lay inside the kit's bank abstract, where 35 of each bank's
M4 supply straps end 24 nm from a signal pin in the same track. The layout,
the GDS merge and the sign-off's ``[[macro]]`` entry now read a copy of the
abstract that ``scripts/bank_abstract.py`` writes into ``build/flow/``, with
those 35 strap ends pulled back to 40 nm from the pin. The script checks
every supply shape against every signal pin after the edit, and it was seen
to stop on a copy in which one strap was drawn over a pin. The kit's file is
not changed.

The static drop was worst at the banks' supply pins. Each bank draws 6.3 mW
in the workload run on 702 um2, about ten times the cells' density, and the
core's M5 straps at 10.8 um crossed each bank's M4 supply pins only once or
twice. The banks now have their own grid of six VDD/VSS pairs of M5 straps at
2.7 um, kept 0.9 um or more from the pin edge in either orientation, joined
to the M4 pins below and the core's M6 straps above.

The grids were compared with the layout tool's own drop analysis on the
clock-tree database of the new build (``make drop``, with ``DROP_GRID`` set
to a file of grid commands). It loads each bank with the 6.33 mW of the
sign-off's workload run and the cells at the analyzer's default activity
(217 mW in all), so its figures rank grids and do not replace the
sign-off's:

=============================================== ============ ============
Grid                                            VDD drop     VSS drop
=============================================== ============ ============
commit 8256ec1 (core straps only)               11.71%       12.09%
same, M8 and M9 at 10.8 um                      10.85%       10.51%
bank M5 straps at 2.7 um (this flow)            4.10%        4.22%
bank M5 straps at 1.35 um                       3.41%        3.35%
this flow, M8 and M9 at 10.8 um                 3.32%        3.03%
this flow, M7 at 10.8 um over the whole core    2.51%        2.66%
this flow, three M7 pairs over each bank        2.30%        2.31%
=============================================== ============ ============

The last three rows were run after the sign-off's drop check (below) had
read 3.64% on this flow; they are not in the layout.

The rebuild on the flow of commit 6ede600, 8 threads:

=========================== ========= ========= ========== ========= ==========
Stage                       Cells     Setup     Hold       Overflow  Router
                            (no fill) (ps)      (ps)       (edges)   violations
=========================== ========= ========= ========== ========= ==========
placement                   337,775   -2.0      --         --        --
clock tree                  367,545   +29.3     +9.9       --        --
global route                374,377   +17.0     +10.0      739       --
detailed route              --        +16.7     +5.8       --        0
routed-design repair        379,142   +16.7     +10.4      --        0
=========================== ========= ========= ========== ========= ==========

Placement missed by 2.0 ps at one writer endpoint, which the clock tree's
repair closed. Global routing left 739 gcell edges over by 755 tracks, 40
fewer than before, and detailed routing converged to no violation in 55 s.
The repair stage resized 1,427 cells and added 4,765 hold buffers. Wire
length is 4.17 m with 4.74 million vias. The floorplan and keep-out wire
checks pass on the routed design (SLVT 13.8%), the scan shift flushes all 16
chains of the routed netlist, the placed netlist is proved equal to the RTL,
and the reset-state check passes.

The sign-off command judged this layout group by group with 4 cores a run
(``-j 4``) and at most two large runs at a time.

Timing (``--only slack,parasitics,corners,electrical``,
``build/signoff-timing``, 2.3 hours, at most 18 GB):

===================== ============ =========== ===================================================
Mode, corner          Setup (ps)   Hold (ps)   Worst path
===================== ============ =========== ===================================================
``func``, slow        +30.8        +29.3       setup: client 11's reach to its error term (writer)
``func``, typical     +174.4       +16.4       setup: ``rx_client[18]`` to the ingress register
``func``, fast        +228.9       +10.0       hold: bank 14's read capture to a write-data scan input
``shift``, slow       +657.0       +29.3       setup: APB address to the read-data register
``shift``, typical    +1,046.3     +16.4
``shift``, fast       +1,256.9     +10.0
===================== ============ =========== ===================================================

Output setup and hold at ``tx_block`` have +169.2 and +89.8 ps at the slow
corner. Report lines::

    FAIL  electrical   7 of 13 items passed, 8380 s
            fail slew/func/SS: 21 pins over; worst u_write_stage.g_entry[17].u_gate.u_cell/SE 0.4507 ns (at most 0.32), ...
    PASS  parasitics   3 of 3 items passed, 8403 s
    PASS  slack        42 of 42 items passed, 8409 s
    PASS  corners      11 of 11 items passed, 8410 s

Slack, capacitance and port buffers pass. Slew fails at the test-enable pins
of 17 to 21 of the write stage's 80 clock gates at each corner, in both
modes. They hang on one net of the ``scan_mode`` port's buffer chain
(``port_buffer1200``, then ``rebuffer2295`` to ``rebuffer2297``), which
case analysis holds in both modes. The flow repairs such held nets at the
clock tree and at global routing, but the routed-design repair stage
repairs hold alone, and the routed wire of this net is longer than the
estimate. The flow's own timing of the routed database, extracted as the
repair stage extracts it, reports no slew miss with the case analysis in
place and 0.473 ns at the same pin with the case analysis on ``scan_mode``
and ``scan_en`` taken off, so the held net is simply not seen by that stage.
The previous layout passed this item, which is listed as
``dorado_ofm:electrical``. From commit c0a9b63 the repair stage lifts the
case analysis on the two ports for one ``repair_design``, which found the
one slew miss, resized one buffer and added one. With the case analysis
lifted, the flow's own timing of that routed database then reports no slew
miss, and setup (+16.7 ps), hold (+10.4 ps), the routed-design checks and the
scan shift are unchanged. The sign-off has not been run on that layout.

Logic and layout (``--only size,equiv,structure,crossings,placement,macros,grid``,
``build/signoff-logic``, 20 minutes, at most 12 GB)::

    OPEN  size         1 of 2 items passed, 96 s
    PASS  structure    7 of 7 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 342 s
    PASS  grid         7 of 7 items passed, 882 s
    PASS  placement    4 of 4 items passed, 907 s
    PASS  macros       7 of 7 items passed, 1134 s
    PASS  crossings    6 of 6 items passed, 1152 s

Power and drop (``--only power,ir``, ``build/signoff-power``, 79 minutes,
at most 26 GB)::

    PASS  power        4 of 4 items passed, 3528 s
    OPEN  ir           0 of 2 items passed, 4740 s
            fail drop/VDD: 3.635 % (at most 3), 25.4 mV at u_frame_buffer.u_bank_12.u_ram (207.941, 262.128)
            fail drop/VSS: 3.2587 % (at most 3), 22.8 mV at u_frame_buffer.u_bank_12.u_ram (207.941, 261.744)
    figures: power_mw=176.16

Power is 176.2 mW at the typical corner (macros 101.3, clock 16.4, leakage
3.2 mW). The bank straps took the drop from 4.61% to 3.64% on VDD and from
4.33% to 3.26% on VSS, still over 3%. The check's segment currents
(``ir/VDD.current.csv``) show where the rest lies: the largest currents run
on M8 and down the core's M7 straps next to the north bank row, 5.6 mA in
the M8 strap at (199.6, 266.6) um and 3.7 mA down the M7 strap at x =
198.7 um, 0.8 um west of bank 12, and from there along M6 into the bank
(1.6 mA a segment) from the M7 straps on either side. The M7 pitch of 21.6
um leaves the banks, 16.72 um wide, with one M7 strap or none. The own trial
with three M7 pairs over each bank gave 2.3% against 4.1% for this flow
(table above), and is the next change.

Decks (``--only drc,lvs``, ``build/signoff-decks``, 50 minutes, at most
25 GB)::

    PASS  lvs          7 of 7 items passed, 769 s
            pass opens: 0 of 384312 nets open
    FAIL  drc          3 of 4 items passed, 2988 s
            fail pending/*: nothing fails under the pending row dorado_ofm:drc: remove the row
            note: the deck ran on 232 of the die's 1160 windows; --seed draws others
            note: 124663 markers lie in 13 rules that stock blocks break too, and are not judged

The deck finds no judged marker in its 232 windows, so the DRC open item has
been removed. Other windows (``--seed``) have not been run.

Routing (``--only routing``, ``build/signoff-routing``, 50 minutes, at
most 23 GB)::

    PASS  routing      6 of 6 items passed, 2988 s
            pass opens: 0 of 384310 signal nets open
            pass rules: 0 violations
            pass shorts: 0 shorts
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Wire length is 4.17 m with 4.74 million vias.

The early sign-off of the placed design (``make early``, 15 minutes) passes
its placement, sdc, constrained and exceptions items, and ``make ci`` passed
on a clean checkout of commit 695b9b1 with an empty HOME in 30 minutes. A run of the sdc,
constrained and exceptions items on the routed layout
(``build/signoff-sdc``) was still timing its corners one at a time after 98
minutes and was stopped at the end of the session, so those items and the
clocks item have no verdict on this layout. Gate simulation and the ``rtl``
check were not run.


Bank M7 straps
--------------

Commit 190778b gives each bank three VDD/VSS pairs of M7 straps at 5.4 um
(0.544 um wide, 0.64 um apart), joined to the core's M6 straps below with
vias at a 78 nm cut pitch and to the M8 mesh above. They end 1.5 um and
2.7 um from the bank's edges. The routed-design repair of commit c0a9b63,
which repairs the nets that case analysis holds, is in the same layout. The
block was rebuilt from the power grid on 8 threads (9 minutes to GDS).

The own drop trial (``make drop``) on the clock-tree database of this build,
with the analyzer's default activity and 6.33 mW a bank:

=============================================== ============ ============
Grid                                            VDD drop     VSS drop
=============================================== ============ ============
bank M5 straps at 2.7 um (commit 6ede600)       4.10%        4.22%
same, M8 and M9 at 10.8 um                      3.32%        3.03%
same, M7 at 10.8 um over the whole core         2.75%        2.66%
three M7 pairs over each bank (this flow)       3.07%        2.64%
this flow, M7 at 10.8 um over the whole core    2.75%        2.46%
this flow, M6 at 5.4 um over the whole core     2.77%        2.48%
this flow, M5 at 5.4 um over the whole core     1.97%        2.11%
=============================================== ============ ============

The first two rows repeat the figures of the earlier trial. The rows with
M7 at 10.8 um and with three M7 pairs per bank do not: the earlier trial
gave 2.51% and 2.30% on VDD for them, and the cause of the difference was
not found. With the bank straps the banks' own pins read about 2% in the
trial, and the worst point moved to a cluster of clock buffers in the
channel beside bank 14. The trial loads the cells at about 117 mW, against
75 mW in the sign-off's workload run, so it weighs the cells more than the
sign-off does. Denser core M5 straps would lower the trial further but take
M5 tracks over the write stage's drain, where global routing already
overflows, and were not put in the layout.

=========================== ========= ========= ========== ========= ==========
Stage                       Cells     Setup     Hold       Overflow  Router
                            (no fill) (ps)      (ps)       (edges)   violations
=========================== ========= ========= ========== ========= ==========
placement                   333,882   -28.3     --         --        --
clock tree                  369,737   +24.4     +10.0      --        --
global route                376,309   +22.7     +10.0      744       --
detailed route              --        +33.9     +8.2       --        0
routed-design repair        380,947   +34.0     +10.1      --        0
=========================== ========= ========= ========== ========= ==========

Placement missed by 28.3 ps at 195 endpoints in the writer, the write
stage and the GMP, 26 ps worse than the previous build; the clock tree's
repair closed them. Global routing left 744 gcell edges over by 755 tracks;
of the 564 congested spots in its report, all but three lie between x = 60
and 160 um, over the write stage's drain. Detailed routing converged to no
violation. The repair
stage resized 1,768 cells and added 4,638 hold buffers. Its repair of the
held nets found nothing to mend on this layout. Wire length is 4.21 m with
4.81 million vias. The floorplan and keep-out wire checks pass on the
routed design (SLVT 14.1% of 380,947 cells), and the scan shift flushes all
16 chains of the routed netlist.

Sign-off of this layout, group by group, 4 cores a run, at most two large
runs at a time, each in a memory group of its own whose peak (page cache
included) is given. Timing (``--only slack,parasitics,corners,electrical,clocks``,
``build/signoff-timing``, 18.2 GB)::

    FAIL  electrical   13 of 14 items passed, 8450 s
            fail pending/*: nothing fails under the pending row dorado_ofm:electrical: remove the row
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 8478 s
    PASS  slack        42 of 42 items passed, 8486 s
    PASS  corners      11 of 11 items passed, 8486 s

===================== ============ =========== ===================================================
Mode, corner          Setup (ps)   Hold (ps)   Worst path
===================== ============ =========== ===================================================
``func``, slow        +41.7        +27.7       setup: client 12's period count to its error term (writer)
``func``, typical     +196.4       +16.9       setup: ``rx_client[19]`` to the ingress register
``func``, fast        +237.4       +9.4        hold: bank 2's write data to a read-capture scan input
``shift``, slow       +680.9       +27.7       setup: APB address to the read-data register
``shift``, typical    +885.4       +16.9       setup: ``presetn`` to ``apb_irq``
``shift``, fast       +913.5       +9.4
===================== ============ =========== ===================================================

The worst paths are read from the check's setup and hold reports in
``build/signoff-timing/timing``. Slew now passes at every mode and corner,
so the ``dorado_ofm:electrical`` open item was removed. The clocks item of
the same run was still in the check's single-core audit of ``func`` at the
slow corner when the other items had ended, as in the earlier runs; the
run was stopped at 158 minutes, so clocks has no verdict on this layout.

Power and drop (``--only power,ir``, ``build/signoff-power``, 73 minutes,
27 GB, the group's limit)::

    PASS  power        4 of 4 items passed, 3273 s
    FAIL  ir           2 of 3 items passed, 4373 s
            fail pending/*: nothing fails under the pending row dorado_ofm:ir: remove the row
    figures: power_mw=175.97

The drop items read 2.21% on VDD (15.4 mV, at the clock leaf buffer
``clkbuf_leaf_93_clk`` at (4.7, 237.3) um by the west edge) and 1.76% on
VSS (12.3 mV, at a cell at (26.1, 282.4) um), against 3%, fed over the 19
M9 pin shapes of each supply. The banks are no longer the worst points, and
the ``dorado_ofm:ir`` open item was removed. Power is 176.0 mW at the
typical corner (macros 101.3, clock 16.0, leakage 3.3 mW).

Decks (``--only drc,lvs``, ``build/signoff-decks``, 54 minutes,
26.5 GB)::

    PASS  lvs          7 of 7 items passed, 864 s
            pass opens: 0 of 386184 nets open
    PASS  drc          3 of 3 items passed, 3236 s
            note: the deck ran on 232 of the die's 1160 windows; --seed draws others
            note: 132319 markers lie in 13 rules that stock blocks break too, and are not judged

A second draw of windows (``--only drc --seed 2``, ``build/signoff-drc2``,
49 minutes)::

    PASS  drc          3 of 3 items passed, 2963 s
            note: the deck ran on 232 of the die's 1160 windows; --seed draws others
            note: 128525 markers lie in 15 rules that stock blocks break too, and are not judged

The new M6 to M7 and M7 to M8 vias over the banks raise no judged marker in
the windows of either draw. The two draws may share windows, and the other
windows were not run.

Logic and layout (``--only size,equiv,structure,crossings,placement,macros,grid``,
``build/signoff-logic``, 20 minutes, 12.2 GB)::

    OPEN  size         1 of 2 items passed, 91 s
    PASS  structure    7 of 7 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 324 s
    PASS  placement    4 of 4 items passed, 397 s
    PASS  grid         7 of 7 items passed, 593 s
    PASS  macros       7 of 7 items passed, 1175 s
    PASS  crossings    6 of 6 items passed, 1198 s
    figures: synth_cells=2.8886e+05 die_area_um2=1.1381e+05 core_area_um2=1.1087e+05 cell_area_um2=53985

Routing (``--only routing``, ``build/signoff-routing``, 61 minutes, 23.7
GB)::

    PASS  routing      6 of 6 items passed, 3643 s
            pass opens: 0 of 386182 signal nets open
            pass rules: 0 violations
            pass shorts: 0 shorts
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: wire_length_um=4.2134e+06

From commit ff6b351, ``make ci`` runs its function checks (lock, design,
bench, coverage, mutants and the reset states) beside the flow through
placement, the scan shift, equivalence, the early sign-off and the
floorplan check. On a clean checkout of that commit with an empty HOME and
no other run on the machine it passed in 22 minutes, at most 38 GB (page
cache included): the function half took 13 minutes and the early sign-off
15. Its placement of this flow misses by 28.3 ps before the clock tree, as
above.

The ``rtl`` check alone (``--only rtl``, ``build/signoff-rtl``, 37 minutes,
35 GB resident in a 44 GB memory group) then compared the routed netlist
with the RTL::

    FAIL  rtl          7 of 8 items passed, 2109 s
            fail pending/*: nothing fails under the pending row dorado_ofm:rtl: remove the row
            note: compared only with scan_en = 0
            note: not a full proof: 7 of 151919 compare points rest on 20000 random cycles (u_write_stage.occupancy[0], ...)

All 569 outputs, 50,043 of 50,050 registers' next states, every register's
clock, edge and reset, and all 1,200 bank inputs are proved equal to the
RTL; the seven bits of the write stage's occupancy count were left
undecided by the proof and show no difference in 64 random runs of 20,000
cycles. The earlier attempt had been stopped at 26 GB. The
``dorado_ofm:rtl`` open item was removed.

Gate simulation (``--only gatesim``, ``build/signoff-gatesim``, 24 minutes,
8 cores, at most 16 GB with page cache, the group's limit) ran the bench's
twelve runs on the synthesized netlist and on the routed netlist of this
layout, each from three random starts and from all ones::

    PASS  gatesim      24 of 24 items passed, 1458 s
            pass synth/test=workload: passes from seed1, seed2, seed3, ones
            pass final/test=workload: passes from seed1, seed2, seed3, ones
            pass final/test=aligned: passes from seed1, seed2, seed3, ones
            pass final/test=reset_core: passes from seed1, seed2, seed3, ones

The lines above are four of the 24; every other run passes in the same way.
The ``aligned_full`` run is not among the bench's twelve runs and was not
simulated on the netlists.

Constraint items and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run of the timing group's clocks, sdc, constrained and exceptions items on
this layout (``build/signoff-clocks``) timed the six mode and corner pairs
one at a time, about 21 minutes each, and then started the constraint audit
of ``func`` at the slow corner on one core, with the audit of ``shift``
waiting behind it. That run had ``-j 4`` in a 24 GB memory group. A second
start with ``-j 8`` in a 44 GB group also timed its first pair alone. With
the audit of ``func`` alone taking 2.4 hours on an earlier layout, a run
needs about 7 hours, longer than a run can last on the build machine, so
both were stopped and the clocks item has no verdict. It is listed as
``dorado_ofm:clocks`` with a reason that starts with ``tool:``.

A third start with version 1.6d of the command (``--only clocks -j 8``, 40 GB
memory group, no other run) extracted the three corners in 6 minutes and
again timed the first pair (``func`` at the typical corner) alone, in 21.1
minutes, with the next pair starting only after it. That run was stopped as
well.

The sdc, constrained and exceptions items were judged on the routed netlist
by the early sign-off of the routed DEF (``signoff run --early
build/flow/9_final.def``, ``build/signoff-early-final``, 26 minutes), with
ideal clocks and no parasitics, as that mode always runs::

    PASS  placement    2 of 2 items passed, 134 s
    PASS  exceptions   3 of 3 items passed, 1587 s
    PASS  constrained  19 of 19 items passed, 1588 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 1588 s

The whole run would judge these items once more with propagated clocks and
the extracted wires; that was not done.

In place of the clocks item, ``make check-port-clocks`` extracts the routed
DEF in the layout tool and, at each corner, reads the clock latency of the
registers that the port paths of ``func`` capture into or launch from (the
launching register of each output's worst path), and holds each clock's
latencies within 30 ps of their mean. It lists clock gates on port paths
with their latency and does not judge them. It also holds the slew at every
register and bank clock pin to 60 ps at the typical corner. On this layout:

========= ============== =============== ============ ================
Corner    clk mean (ps)  clk farthest    pclk spread  Clock pin slew
========= ============== =============== ============ ================
slow      306.5          20.0            0.4          66.2 (not judged)
typical   233.1          12.4            0.5          44.5
fast      192.7          7.8             0.5          33.1 (not judged)
========= ============== =============== ============ ================

There are 1,144 ``clk`` and 80 ``pclk`` port registers. The one clock gate on
a port path, the output FIFO's gate behind ``tx_ready``, has its clock at
148.6 ps at the typical corner, 84.5 ps ahead of the registers' mean. The
check does not judge it, but if the sign-off counts clock gates among the
port registers, its clocks item would fail on this gate. The timing of the
gate itself has room for the early clock. In the sign-off's timing run
(``build/signoff-timing``, ``func``), the gating check at its enable from
``tx_ready`` has 208 ps of setup slack at the slow corner and 229 ps of hold
slack there; at the fast corner hold has 135 ps, on a path from the FIFO's
own ``tx_valid`` register. With one ingress
register moved onto the ``clk`` port's own net in a copy of the DEF, the
check fails by 226.0 ps at that register. This check is the project's
reading of the item, and it does not replace the sign-off's judgment.

A third draw of DRC windows (``--only drc --seed 3``,
``build/signoff-drc3``, 41 minutes) also passes::

    PASS  drc          3 of 3 items passed, 2438 s
            note: the deck ran on 232 of the die's 1160 windows; --seed draws others
            note: 129989 markers lie in 13 rules that stock blocks break too, and are not judged

A fourth draw (``--only drc --seed 4``, ``build/signoff-drc4``, 32 minutes)
passes as well::

    PASS  drc          3 of 3 items passed, 1893 s
            note: the deck ran on 232 of the die's 1160 windows; --seed draws others
            note: 124201 markers lie in 16 rules that stock blocks break too, and are not judged

Gate simulation was run again with the bench of commit b2e6ce0, whose
aligned runs mark every client before the burst phase
(``build/signoff-gatesim2``, 29 minutes)::

    PASS  gatesim      24 of 24 items passed, 1716 s

From commit 3c9699c, ``make ci`` runs the scan shift, the floorplan check
and then equivalence beside the early sign-off, instead of before and after
it. On clean checkouts with an empty HOME:

============ ================================================ ==========
Commit       Machine                                          make ci
============ ================================================ ==========
ff6b351      no other run                                     22 min
75d0a68      beside a one-core sign-off run, equivalence      20.5 min
             before the early sign-off
a7a94b1      beside a one-core sign-off run                   18.0 min
bd39134      no other run, 40 GB memory group filled          21.4 min
============ ================================================ ==========

Commit a7a94b1 was amended into 3c9699c, which differs from it only in a
comment of the Makefile. In the last run the early sign-off took 18 minutes
after placement, against 15 in the runs before, and the mutants 505 s
against 390 to 415; the cause of the spread was not found. A first attempt
that started equivalence together with the early sign-off, in a 20 GB
memory group on a machine shared with a sign-off run and another job, ended
with no answer from the checker after 16 minutes. The checker reported that
it had left out its hint ladder for lack of time, memory or disk. CI stays
over the 20 minutes aimed at, and ``ci_time`` stays open.

CI length
~~~~~~~~~

The log of the run on bd39134 shows the setup stage run again by the two
makes that start after placement, with ``mv: cannot stat`` messages from the
stage stamps. Both makes checked the same stamps through one shared scratch
file, so one read the other's half-written hash. A test of the old rule with
two makes side by side on a small Makefile gave four errors and a false
change in five rounds, and none with a scratch file for each make (commit
1cac90d). From commit 6a62596 the function checks and the checks of the
placed design run at a lower priority than synthesis, placement and the
early sign-off. On clean checkouts with an empty HOME and no other run:

============ ============ ================ ============== ==========
Commit       Early starts Timing sessions  Audit          make ci
============ ============ ================ ============== ==========
bd39134      3.2 min      7.3 min          10.3 min       21.4 min
6a62596      2.8 min      6.4 min          10.6 min       20.3 min
b2e6ce0      3.0 min      6.6 min          9.8 min        19.8 min
635b2ca      2.7 min      5.4 min          9.5 min        18.0 min
============ ============ ================ ============== ==========

Commit b2e6ce0 adds the extra bench run, whose model build takes 12 to 13
minutes on about one core beside the rest. Commit 635b2ca changes only
documents after b2e6ce0, so its run shows the spread between runs of the
same build. The early sign-off of the placed
design of 6a62596, run again with nothing else on the machine, took 5.5
minutes for its six timing sessions side by side and 10.5 minutes for the
audit of the two modes, which each run on one core. A session of the
layout tool read the same Liberty, database and constraints in 11 seconds,
so the time goes to the timing and to the command's own collection of facts,
which scale with the design. CI therefore cannot go much below 19 minutes at
this size, and with runs on both sides of the 20 minutes aimed at,
``ci_time`` stays open.
