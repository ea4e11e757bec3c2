Second layout
=============

The RTL changed in two places after the first full pass, each for a failing
bench run (the specification, RTL freeze): the sequencer now counts a
calendar switch request in the period of the latest grant, and each domain's
reset reaches the register handshake through two flops of the other clock.
The block was laid out again from synthesis to GDS with the die outline, the
floorplan and the pins of the first pass, on 8 threads, and signed off group
by group. The flow scripts and RTL are those of commit 9e2610e.

Switch request at a period's first grant
----------------------------------------

The engine fixes the next period's count, calendar and loss flag from
decisions loaded in the cycle before the commit at the period's first grant.
The sequencer took the switch period from the round in stage 1, so a request
that reached it in the cycle of that first grant was counted in the old
period. The engine's decision had been loaded without the request, and the
new calendar went into service with the old calendar's counts. The bench run
``switch_edge`` (``make bench-extra``) places one request on that grant by
stretching one ``pclk`` phase, and six more on the cycles from three before
to three after it. On the old sequencer it fails::

    [5800] switch request with grant 5760 (round 576 group 0), 0 from the first grant of period 9, expected at period 11
    BENCH FAIL: cycle 6411 round 640: calendar 0, expected 1
    BENCH FAIL: round 640 slot 7: client 9 stuff position 4 (Cn 150) carries data(c9,#971)

With the same sequencer and the bench expecting the switch at period 10,
the model's count checks fire instead ("announced Cn 350 outside [P/8, P-1]
for 2 slots"). The six neighbouring requests alone pass on the old
sequencer. A request now counts in the period of the grant made in its own
cycle, and ``switch_edge`` passes. The run times the request through probes
bound into the RTL, so it does not run on the netlists.

Core reset during an APB access
-------------------------------

The APB side's state, request, ready, error and read-data flops each took
the core reset, asserted asynchronously, as a next-state input. The run
``reset_split`` starts an ID read, drops ``rst_n`` 0.1 ns before a ``pclk``
edge, and sets the request flop back to 1 at the edge where the state
machine leaves REQUEST for the reset, the outcome of a split between the
two flops. On the old slave the next reads never complete::

    BENCH FAIL: APB access to 000 did not complete
    BENCH FAIL: read 1 after the core reset: completed 0, apb_slverr 0, data 00000000
    APB side in state 2 with request 1, core side armed 0

A first mend took the core reset through two ``pclk`` flops for the whole
state machine. ``reset_core`` then failed: a core leaving a 3 ns reset had
armed before the APB side saw the reset, and took the write that was in
HOLD when ``rst_n`` fell (``CLIENT_SETUP[10]`` read 80000037). In the kept
mend the raw reset holds back a new request until the two-flop copy ends
the access, and the request is cleared in IDLE and while held back. An
access in flight now ends with ``apb_slverr`` at the third ``pclk`` edge
after ``rst_n`` falls, or normally at the first or second edge if the core
had already acknowledged it, and ``reset_core`` checks both exactly. The
deposit exercises only the split of state against request. The splits of
ready against error and of the core side against ``apb_down`` are excluded
by construction, since those flops take one synchronized copy, and no run
forces them.

Synthesis and layout
--------------------

The synthesis recipe also fails now when no leakage price keeps SLVT within
32% of the cells, and removes the previous netlist first. Synthesis gave
289,209 cells with 15.3% SLVT at the first price.

=========================== ========= ========= ========== ========= ==========
Stage                       Cells     Setup     Hold       Overflow  Router
                            (no fill) (ps)      (ps)       (edges)   violations
=========================== ========= ========= ========== ========= ==========
placement                   342,934   -2.7      --         --        --
clock tree                  370,299   +7.2      +10.0      --        --
global route                377,518   +1.0      +10.0      729       --
detailed route              --        +6.1      +4.5       --        0
routed-design repair        382,214   +17.8     +10.2      --        0
=========================== ========= ========= ========== ========= ==========

Setup is at the slow corner and hold at the fast one, on the flow's
extraction, and both rest on the banks' typical-only timing view, so they
are estimates. Global routing left 729 gcell edges over by 766 tracks,
against 744 over by 755 in the first pass; 502 of the 543 congested spots
in its report lie between x = 60 and 160 um, over the write stage's drain.
The router's routability check predicted a clean route. The repair stage resized 1,589 cells and
added 4,694 hold buffers and 2 slew buffers. The floorplan, scan, threshold (SLVT 13.7%) and
keep-out wire checks pass on the routed design, and the scan shift flushes
all 16 chains of the routed netlist.

Sign-off
--------

The command (version 1.6d) ran group by group on this layout, each group in
a memory group of its own with an output folder for it, at most four groups
at a time.

Logic and layout (``--only size,equiv,structure,crossings,placement,macros,grid``,
``build/signoff-logic``, 16 minutes, at most 14 GB)::

    OPEN  size         1 of 2 items passed, 87 s
    PASS  structure    7 of 7 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 289 s
    PASS  placement    4 of 4 items passed, 576 s
    PASS  crossings    6 of 6 items passed, 813 s
    PASS  grid         7 of 7 items passed, 941 s
    PASS  macros       7 of 7 items passed, 951 s
    figures: synth_cells=2.8919e+05 die_area_um2=1.1381e+05 core_area_um2=1.1087e+05 cell_area_um2=53797

The crossing check reads the new reason of the reset entry, and passes with
the two new synchronizers of the register handshake.

LVS (``--only lvs``, ``build/signoff-lvs``, 11 minutes, at most 20 GB)::

    PASS  lvs          7 of 7 items passed, 632 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

No net of 387,413 is open, there is no short and all 1,209 ports carry
their label. LVS and DRC run together in one group of 22 GB ran out of
memory in the GDS reader and were run apart.

Constraint items on the routed netlist (``signoff run --early
build/flow/9_final.def``, ``build/signoff-early-final``, 37 minutes), with
ideal clocks and no parasitics, as that mode always runs::

    PASS  placement    2 of 2 items passed, 153 s
    PASS  exceptions   3 of 3 items passed, 2209 s
    PASS  constrained  19 of 19 items passed, 2210 s
    PASS  sdc          21 of 21 items passed, 2211 s

Gate simulation (``--only gatesim -j 3``, ``build/signoff-gatesim``, 35
minutes, at most 16 GB) ran the bench's twelve runs on the synthesized and
the routed netlist, each from three random starts and from all ones::

    PASS  gatesim      24 of 24 items passed, 2100 s

A first start with ``-j 6`` in a 14 GB group lost the routed netlist's
model build to the memory limit and was run again.

Timing (``--only slack,parasitics,corners,electrical -j 4``,
``build/signoff-timing``, 2.0 hours, at most 16 GB)::

    PASS  electrical   13 of 13 items passed, 7078 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 7092 s
    PASS  slack        42 of 42 items passed, 7097 s
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 7097 s
    figures: period_ns=1 setup_slack_ns=0.027766 hold_slack_ns=0.009849

===================== ============ =========== ===================================================
Mode, corner          Setup (ps)   Hold (ps)   Worst path
===================== ============ =========== ===================================================
``func``, slow        +27.8        +22.8       setup: APB address holding register to the read-data return register
``func``, typical     +194.1       +16.2       setup: ``rst_n`` to the core's reset synchronizer
``func``, fast        +236.2       +9.8        hold: bank 5's write data to a read-capture scan input
``shift``, slow       +593.7       +22.8       setup: APB address holding register to the read-data return register
``shift``, typical    +884.1       +16.2       setup: ``presetn`` to ``apb_irq``
``shift``, fast       +912.4       +9.8
===================== ============ =========== ===================================================

The figures are read from the check's ``sta.tsv`` and its setup and hold
reports in ``build/signoff-timing/timing``. The sessions ran one after
another, each mode and corner in about 20 minutes. The worst setup path
moved from the writer's period count in the first pass to the register bus,
whose crossing from ``pclk`` is bounded by its own maximum delay. All
figures rest on the banks' typical-only view and are estimates.

DRC (``--only drc -j 2``, ``build/signoff-drc``, 74 minutes, at most 14 GB)::

    PASS  drc          3 of 3 items passed, 4420 s
            note: the deck ran on 232 of the die's 1160 windows; --seed draws others
            note: 123650 markers lie in 16 rules that stock blocks break too, and are not judged

Four more draws were run on this layout in a later session, two at a time,
side by side with the clocks run, each in a 15 GB memory group
(``--only drc -j 2 --seed N`` for N from 2 to 5, ``build/signoff-drc-seedN``,
83 to 87 minutes each)::

    seed 2: PASS  drc          3 of 3 items passed, 5001 s
            note: 120054 markers lie in 14 rules that stock blocks break too, and are not judged
    seed 3: PASS  drc          3 of 3 items passed, 4948 s
            note: 120791 markers lie in 14 rules that stock blocks break too, and are not judged
    seed 4: PASS  drc          3 of 3 items passed, 5230 s
            note: 116721 markers lie in 16 rules that stock blocks break too, and are not judged
    seed 5: PASS  drc          3 of 3 items passed, 5136 s
            note: 125791 markers lie in 14 rules that stock blocks break too, and are not judged

Each draw is 232 of the die's 1,160 windows. The five draws may overlap, and
the windows outside them were not run.

Routing (``--only routing -j 4``, ``build/signoff-routing``, 45 minutes, at
most 23 GB)::

    PASS  routing      6 of 6 items passed, 2681 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: wire_length_um=4.2605e+06

No signal net of 387,411 is open, with no short and no rule violation. A
first start lost one tile's rules session to the machine's memory, when a
run of the port clock check was started beside it, and was run again alone
with the power group.

Clocks and constraints (``--only clocks,sdc,constrained,exceptions -j 8``,
``build/signoff-clocks``, 4.8 hours in a 40 GB memory group, at most 18.3 GB
with page cache, in a later session beside the DRC draws). The command
timed the six mode and corner pairs one at a time, about 20 minutes each,
then audited ``func`` (83 minutes) and ``shift`` (74 minutes) one after the
other on one core::

    PASS  exceptions   3 of 3 items passed, 17197 s
    PASS  clocks       16 of 16 items passed, 17198 s
            note: nothing fails under the pending row dorado_ofm:clocks in signoff 1.6d: remove the row if its fault is mended
    PASS  constrained  19 of 19 items passed, 17198 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 17199 s

At the slow corner the 1,143 ``clk`` port registers lie within 23.9 ps of
their mean of 346.6 ps (at most 50), and the 78 ``pclk`` ones within 1.0 ps.
The clock pin slew is 28.5 ps at the typical corner (at most 60), over
50,054 pins. The ``dorado_ofm:clocks`` open item was removed. The earlier
estimate of about 7 hours came from a ``func`` audit of 2.4 hours on a
layout of the first pass; on this layout it took 83 minutes.

``make check-port-clocks``, the project's own check, was run too, one corner
after another in a 13 GB memory group. It also counts the banks' clock pins
in its slew and lists the output FIFO's clock gate::

    Check: port clocks of build/flow/9_final.def at corner SS
      ok    clk: 1144 port registers, mean 319.3 ps, farthest 25.2 ps from it (u_frame_buffer.g_bank[1].read_word[0]$_DFF_P_/SI), at most 30
      ok    pclk: 80 port registers, mean 50.9 ps, farthest 0.7 ps from it (u_apb.read_data[21]$_SDFF_PP0_ (launch)), at most 30
      info  clk: clock gate u_output_fifo.u_output_gate.u_cell/ENA on a port path, clock latency 199.4 ps
    Check: port clocks of build/flow/9_final.def at corner TT
      ok    clk: 1144 port registers, mean 240.2 ps, farthest 22.5 ps from it (u_frame_buffer.g_bank[1].read_word[0]$_DFF_P_/SI), at most 30
      info  clk: clock gate u_output_fifo.u_output_gate.u_cell/ENA on a port path, clock latency 150.2 ps
      ok    clock pin slew: worst 44.1 ps of 50086 pins (u_frame_buffer.u_bank_14.u_ram/clk), at most 60 at the typical corner

At the fast corner the farthest ``clk`` port register is 20.1 ps from the
mean. The output FIFO's clock gate is 90.0 ps ahead of the mean at the
typical corner and is listed, not judged.

Power and drop (``--only power,ir -j 4``, ``build/signoff-power``, 73
minutes, at most 20 GB)::

    PASS  power        4 of 4 items passed, 3431 s
            note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 4368 s
            note: static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 19 pin shapes on M9
    figures: power_mw=178.09

Power is 178.1 mW at the typical corner on the workload run (macros 101.3,
clock 17.2, leakage 3.2 mW). The drop is 2.24% on VDD (15.7 mV, at a hold
buffer at (7.8, 238.4) um by the west edge) and 1.61% on VSS (11.3 mV),
against 3%. Both rest on the banks' Liberty and are estimates.

Function checks and CI
----------------------

``make ci`` passed on a clean checkout of commit 55c56c2 with an empty HOME
in 16.6 minutes, with the power group and the port clock check still
running beside its first minutes::

    PASS  bench        16 of 16 items passed, 71 s
    PASS  coverage     7 of 7 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 357 s
    RESET STATES PASS
    Bench: test=aligned_line pass in 0.8 s
    Bench: test=switch_edge pass in 1.2 s
    Bench: test=reset_split pass in 0.1 s

On commit 50cf4a0, which changes only documents, ``make ci`` passed on a
clean checkout with an empty HOME in 20.7 minutes, with a one-minute layout
session beside its start; its early sign-off took 17.5 minutes of it. On
commit 6627674, which removes the clocks item from the open items, it passed
in 16.4 minutes with the machine to itself.

Mutants are caught 26 of 30, and 17 of 20 in control. The check's proof of
the survivors ran out of memory beside the other runs and was not made, as
it notes. Line coverage is 99.6% and branch coverage 99.8%. The twelve runs
never reach the APB side's core-reset branch in REQUEST (``ofm_apb.v``
lines 119 to 122): in ``reset_core`` the access in flight is held in HOLD
or acknowledged first. Only ``reset_split``, outside the twelve, takes that
branch.

``aligned_full`` (``make bench-open``) still fails on this RTL. Its default
error limit stops it at the first underflows. Run with ``+max_errors=100000``
it reports a pool peak of 74 of 80 and 10 pool drops, the figure of the open
item. The same first underflows come with the bench of commit 455fd63 on
this RTL and with this bench on the RTL of commit 455fd63.

RTL against the routed netlist (``--only rtl -j 8``, ``build/signoff-rtl``,
34 minutes, at most 42 GB with page cache, alone on the machine)::

    PASS  rtl          7 of 7 items passed, 2046 s
            note: compared only with scan_en = 0
            note: not a full proof: 7 of 151931 compare points rest on 20000 random cycles (u_write_stage.occupancy[0], u_write_stage.occupancy[1], u_write_stage.occupancy[2] and 4 more)

All 569 outputs, 50,047 of 50,054 registers' next states, every clock,
edge and reset, and all 1,200 bank inputs are proved equal to the RTL. The
seven bits of the write stage's occupancy count show no difference in 64
random runs of 20,000 cycles.

Hand-off models and the clock pins' drive
-----------------------------------------

The block's constraints drive every input through a BUFx4, ``clk`` and
``pclk`` too, and the hand-off models are written under them. A model that
counted that buffer into its arcs would move the top's clock-to-output and
hold figures by its delay, about 25 ps. ``make check-handoff`` now writes each
corner's model again, in a session of its own, with the same constraints but
no driving cell on the two clock pins, and compares it with the hand-off
model table by table at the index points that both hold
(``scripts/compare_models.py``). On this layout (4.4 minutes for the whole
check)::

    Check: driving cell on 620 of 622 inputs
    Check: slow model without a drive on clk and pclk written to build/flow/check_handoff_undriven_slow.lib
    Models: 2404 arcs, 232331 common table points, largest difference 0.09 (tx_block[373] from clk rising_edge rise_transition at 46.08, 0.0: 285.53 and 285.62)
    Check: driving cell on 620 of 622 inputs
    Check: fast model without a drive on clk and pclk written to build/flow/check_handoff_undriven_fast.lib
    Models: 2404 arcs, 227164 common table points, largest difference 0.00 (none)

The models therefore count no drive on the clock pins. The fast hand-off
session, which read the SPEF as this one does, agrees exactly; the slow one
extracted the parasitics itself before reading the SPEF, the likely source of
its 0.09 ps, which was not traced further. The comparison fails on the slow hand-off model against a
copy of the undriven one with 25 ps added to one value of ``tx_valid``'s
rising arc, and on the slow model against the fast one.

Not run on this layout: DRC in the windows outside the five draws, and a
whole ``signoff run`` in one session, which does not fit in the machine's
memory.
