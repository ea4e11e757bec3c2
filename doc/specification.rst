Dorado-OFM specification
========================

Dorado-OFM maps up to 16 ODUflex clients from the OTN switch into one 400G
FlexE group. Each cycle it takes up to eight 64-bit ODU words on the west edge,
keeps every client in an elastic store spread over 16 single-port 256x64 SRAM
banks, justifies each client into its FlexE calendar slots by GMP, and hands
eight 66-bit blocks a cycle to the FlexE shim on the east edge. The block is one
flat ASAP7 level, ``dorado_ofm``, clocked at 1.0 GHz by ``clk``. An APB register
file runs on its own clock, ``pclk``.

Ports, registers and the order of colliding requests are specified in the
interface description, Dorado-OFM interface. This page gives the behaviour, the
derived sizes and the structure that verification and implementation rely on.

Parameters
----------

============== ======= =====================================================
Name           Value   Meaning
============== ======= =====================================================
``CLIENTS``    16      clients; 12 to 24 are accepted
``CW``         4       client field width (5 above 16 clients)
``POOL_DEPTH`` 80      write stage entries (derived below)
``FIFO_DEPTH`` 14      output FIFO entries (derived below)
``LEAD``       24      common lead target in rounds
``REACH``      50      furthest round ahead of the read round that may be written
``LEAD_MIN``   14      nearest round ahead of the read round that may be written
============== ======= =====================================================

Calendar, rounds and positions
------------------------------

A calendar has 80 slots. Entry *s* either names a client or is unassigned.
Client *c* holds *n_c* slots. A calendar round is one pass over the 80 slots,
read as ten slot groups of eight; group *g* holds slots 8g to 8g+7, and lane
*i* of the output carries slot 8g+i.

The read side keeps an absolute round counter *r* (16 bits, wrapping) that
starts at 0 when the core leaves reset. A GMP period is 64 rounds for every
client, and period *n* covers rounds 64n to 64n+63. Period boundaries are
common to all clients.

A position is a slot *s* in a round *r*. Within period *n*, client *c* has
P = 64 n_c positions, numbered j = 1 to P in time order: round by round, and
within a round in ascending slot order. The rank of slot *s* is the number of
the client's slots below *s*, so the position of (r, s) is
j = (r - 64n) n_c + rank(s) + 1.

Frame buffer bank map
---------------------

With k = floor(s/16), position (r, s) is stored in

* bank (s + (2k+1) r) mod 16,
* row (5r + k) mod 256.

The eight slots of group *g* share k = floor(g/2), so a grant reads eight
consecutive banks starting at base = (8g + (2k+1) r) mod 16, all at one row.
Groups 2k and 2k+1 read complementary halves. Each bank holds five positions a
round, so rounds *r* to *r* + 50 occupy 255 distinct rows of every bank. A
word may therefore be written at a round from ``r_read + LEAD_MIN`` to
``r_read + REACH``, where ``r_read`` is the round of the latest grant. At a
change of round, either round may bound a word.

The rotation of each grant is carried down the read pipeline with it and sets
both the lane select and the banks the write stage may use. No read ever waits
for a bank.

With every client held at a lead of exactly 24 rounds, a word for round r+24
that arrives while round *r* is read lands on bank base + 8 mod 16, because
(2k+1) 24 = 8 mod 16 for every *k*. The common lead target is chosen for this
reason: at the target, the writes of a group fall in the half that the same
group's read leaves free.

GMP
---

For period *n*, client *c* has a data count Cn(n). Position *j* is data when
(j Cn) mod P < Cn and stuff otherwise. Position 1 is therefore never data. It
carries the client's control block, which holds Cn(n+1), whenever Cn(n) or
Cn(n+1) is not zero, and an idle block otherwise. A period holds exactly Cn
data positions. Cn is 0 for a disabled client and for a client that waits
for its start (below), and otherwise lies in [P/8, P-1].

The read side decides data or stuff with an accumulator per client,
A = (j Cn) mod P, taken at the client's last position read. A lane of client
*c* that is the t-th (t = 1 to 8) of that client's lanes in the group is data
when (A + t Cn) mod P < Cn, and after the group A advances by the client's
lane count. The engine keeps the table T[t] = (t Cn) mod P, t = 1 to 8, for
each client and period, so the per-client update is one add and one
conditional subtract.

The writer walks data positions instead. With q = floor(P/Cn) and
rem = P mod Cn, the m-th data position is j_m = ceil(m P / Cn) and the
error term e_m = ceil(m rem / Cn) Cn - m rem lies in [0, Cn). From the state
(j_m, e_m), the t-th next data position is

  j_{m+t} = j_m + Q[t] + (e_m < U[t] ? 1 : 0),
  e_{m+t} = e_m - U[t] + (e_m < U[t] ? Cn : 0),

with U[t] = (t rem) mod Cn and Q[t] = t q + floor(t rem / Cn), for t = 1 to 8.
A period starts at j_0 = 0, e_0 = 0. The tables T, U and Q are built for each
client when its Cn for a period is known, and are held for two periods (the
period being read and the next). T is indexed by the period's lowest bit. U
and Q are held as the newer period's and the older period's, and the newer
move to the older at each commit, because the writer steps beyond its own
period only into the newer one. Four builders take four clients each in
turn, so the tables of a period are ready 76 cycles after its count is
committed, well before the writer can first need them 14 rounds later.

Data count law
~~~~~~~~~~~~~~

The engine samples W and R at the grant of group 0 of round 64n-4, four rounds
before period *n* starts, and fixes Cn(n+1) at the first grant of period *n*,
so that the control blocks of round 64n can carry it. An enable, a disable, an
underflow or a nominal count that reaches the engine before that grant acts on
Cn(n+1). The law uses

* W, the client's words written so far (16-bit absolute count),
* R, the client's data positions read so far (16-bit absolute count),
* F = W - R, the fill in words,
* A = W - W', the words that arrived since the previous sample.

The target fill is 24 rounds of data at the current rate, F* = 3 Cn(n-1) / 8
(integer, rounded down). The law is

  Cn(n+1) = clamp(A + (F - F*) / 4, P/8, P-1)

with the division an arithmetic shift. With a constant arrival rate the fill
error e = F - F* obeys e(n+1) = e(n) - e(n-1)/4, whose two poles lie at 1/2, so
the error halves every period without overshoot.

The nominal count from the client setup replaces the law for the first two
periods after a client starts and for the first two periods after a calendar
switch, because the measured arrivals then describe another rate or another
calendar. The nominal count is clamped like the law's.

Ingress rule
~~~~~~~~~~~~

The law holds every client within a band of a few rounds around the common
lead of 24 rounds once it has settled, and within the store (``LEAD_MIN`` to
``REACH``) through start-up and calendar switches, where the nominal counts
set the rate. The pool depth below is sized for clients whose leads differ by up
to three rounds.

A client's rate lies between a quarter of its slots' capacity at the line
rate and (P-1)/P of it less the clock tolerance, since one position of each
period carries the control block. The line rate is the shim's pace, 25
transfers in 32 cycles, at which a full calendar gives 6.25 blocks per cycle.
ODU traffic is constant-rate, so a client's rate does not follow
``tx_ready``. When the shim holds ``tx_ready`` high the block reads faster
than the line, and the law fills the difference with stuff. The shim's average
pace must not change while clients run, because the law takes about two
periods to follow the change, and until then the clients drop words or
underflow. In any window of W cycles a client delivers at most its rate times
W plus one word per slot that it holds. The block does not police the rule.
A word that cannot be placed is dropped and counted in the client's drop
counter: its client is disabled or waits for its start, its position lies
beyond ``REACH``, or its position lies nearer than ``LEAD_MIN`` to the read
round. A late word does not advance the client's position, so the reader soon
meets the unwritten positions, and the underflow restarts the client.

Client start, stop and underflow
--------------------------------

A client starts when it is enabled, when a calendar switch gives it its first
slots, and after an underflow. Starting arms the client: its words are dropped
until its start period is within reach, and it then writes from position 1 of
that period.

* The start period p_s is the first period whose Cn is not yet fixed when the
  client is armed, and that has slots in the calendar that the period uses.
* Cn(p_s) and Cn(p_s+1) are the nominal count; the periods before p_s that
  are not yet fixed get Cn = 0.
* Words are accepted once the read round reaches 64 p_s - 24, and the first is
  placed at the first data position of p_s. The lead starts at the target.
* When the writer starts, its written count W is set to the value that R will
  have at the start of p_s, so that F counts only words actually written.
* Until p_s begins, the client's data positions send fill blocks, count in
  ``UNDERFLOWS[c]`` and do not arm it again.

An underflow is a data position that is read while the client's written count
does not cover it (R + t > W for the t-th data lane). The lane sends the fill
block instead of bank data, the client's underflow counter counts it, and the
client is armed again. A disabled client's positions are all idle blocks once
both its counts are 0. A client that is disabled while it runs keeps the counts
already fixed for the current and the next period, so its remaining data
positions in those periods underflow and send fill blocks, and control blocks
announce the counts as usual. An underflow of a disabled client is counted but
does not arm it; enabling it arms it.

Calendars and switching
-----------------------

Two calendars of 80 entries are held in core flops. One is active. Software
writes the inactive one and then requests a switch. For each calendar the
block builds a slot list sorted by client: for client *c*, its n_c slots in
ascending order, and for every slot its ordinal among the client's slots in its
group. A calendar's list is rebuilt after every write to it and takes under 200
cycles. A switch request while the inactive calendar's list is being built is
refused, so software reads ``STATUS`` before it requests a switch.

A request in period *n* (the period of the latest grant, a grant in the
request's own cycle included) switches the sequencer, the GMP engine and the
writer together at the start of period n+2, the first boundary at least one full
period after the request, because the writer can be 50 rounds ahead. Cn(n+2)
and Cn(n+3) are the nominal counts of the new calendar. The writer places words
of period n+2 and later with the new calendar's slot list. From the request
until the switch, writes to either calendar and a second request are refused
with ``apb_slverr``, and the status shows the switch pending. A client that
loses all its slots must be stopped at the ingress before the request; its
later words are dropped and counted. The words already in its store leave in
periods n and n+1, however late in period n the request comes, and the client
is armed at the start of period n+2, its first period without slots.

The ingress rate of a resized client must change when its writer crosses into
period n+2, that is about 24 rounds (about 300 ns at the shim's pace) before
the first block of the new calendar leaves. The store's margin, 26 rounds above
the target lead and 20 below it, absorbs a change up to about 20 rounds early
or late at a doubled rate, and about 10 rounds early or 26 late at a halved
rate.

``tx_calendar`` shows the calendar with which each block was mapped.

Pipeline and latency
--------------------

The sequencer walks the active calendar one slot group per grant: group 0 to
9, then the next round. It grants in a cycle only when the output FIFO is sure
to have an entry for the grant. Counting from the grant in cycle 0:

===== ===================================================================
Cycle Stage
===== ===================================================================
0     grant: sequencer registers group, round and calendar
1     calendar lanes and client context read, accumulator update
2     data, stuff, control or fill decision; bank base and row
3     address, chip enable and write data in the bank input flops
4     bank read (SRAM output)
5     read data captured in flops next to each bank
6     transport toward the east
7     transport toward the east
8     lane select (rotation of 16 banks onto 8 lanes) and block fields
9     encoder input register
10    output FIFO write
===== ===================================================================

The core leaves reset at the second rising edge of ``clk`` at which ``rst_n``
is high, and the first grant is made in the cycle that this edge starts. Round
0, group 0 is the first grant.

The grant latency, from grant to the encoder input register, is 9 cycles for
every bank. The transport flops exist for near banks too, so no bank differs.
With the FIFO empty and ``tx_ready`` high, a block is on ``tx_block`` in cycle
11, two cycles after its encoder input register.

Output FIFO depth
~~~~~~~~~~~~~~~~~

The sequencer holds a credit count, set to ``FIFO_DEPTH`` at reset. A grant
takes one credit, and a transfer on ``tx_valid && tx_ready`` returns one, seen
by the sequencer one cycle later. A grant in cycle 0 occupies its entry from
cycle 10, leaves it at the earliest in cycle 11, and its credit is seen in
cycle 12, so 12 grants are outstanding in a steady stream at 8 blocks a cycle.
Two more entries cover the registered credit return and the register at the
FIFO output, so ``FIFO_DEPTH`` is 14. With ``tx_ready`` held high the block
then grants in every cycle.

Write path
----------

The ingress registers the eight lanes (cycle W0) and ranks each valid word
within its client and cycle (W1). A word whose client number is ``CLIENTS`` or
more is ignored. The writer (W2) holds for each client its
period, m, j_m, e_m, W and its armed state, and in one cycle advances each
client by its count of words, up to eight, with the tables above. A word whose
position would fall beyond ``REACH`` is dropped, and the client's state does not
advance for it. The next stages (W3 to W5) divide j - 1 by n_c to get the round
within the period and the rank, look the slot up in the slot list, and turn
round and slot into bank and row.

The write stage holds placed words in a pool of ``POOL_DEPTH`` entries, each
with its bank, row and data. In every cycle each bank that the read in flight
leaves free takes a pooled word for that bank, in round-robin order over the
entries, so a word waits for at most ``POOL_DEPTH`` - 1 writes of its bank. A
bank is free at least once in every two grants, so a word leaves the pool
within about 130 cycles, 13 rounds at the fastest read pace. ``LEAD_MIN`` is 14
rounds for this reason: a word is never read while it still waits.

A word that finds no free entry is dropped. The write stage reports each
dropped word with its client and its index in the client's written count, and
the writer cuts the client's written count back to the lowest dropped index
and stops the client. The engine then sees the positions from that word on as
unwritten, sends fill blocks for them and restarts the client like any
underflow. So a full pool loses words and counts them, but no stale word ever
leaves as data. The pool's peak occupancy is kept in a register.

Pool depth
~~~~~~~~~~

Words wait when their bank is being read or when several meet on one bank.
With all clients at one lead, writes follow the read half that is free, so the
pool stays nearly empty. Leads that differ within the band that the law holds
bunch the writes of one round onto a few banks. The worst case found has
16 clients of five slots at full rate whose leads differ by up to three rounds
and whose next words all fall on four banks: 80 words reach banks 0, 4, 8 and
12, 20 each, in 10 cycles, while each bank is free in at most every other
cycle.

A word spends at least two cycles in the pool. It takes an entry in the cycle
after it is placed, the bank's pick for it is registered in the next cycle, and
the entry is free again only in the cycle after its write. Each of the four
banks therefore writes at most four of its words before the last word
arrives, and 64 words wait when the last eight are placed. The pool holds
72 words at that point, and ``POOL_DEPTH`` of 80 leaves one cycle of placed
words as margin. The ``aligned`` run measures 72.

A word is dropped only in a cycle that starts with fewer free entries than
placed words, so ``POOL_PEAK`` reads at least ``POOL_DEPTH`` - 7 once the pool
has dropped a word. The ``pileup`` run lines 16 clients up on bank 0 with
leads 15 rounds apart, beyond the rule, to fill the pool on purpose.

This derivation counts a single burst. With ``tx_ready`` held high the
bursts of the aligned placement repeat every four rounds. Clients at the line
rate then leave each bank about 22% of its write cycles free, so the backlog
that the start of a placement builds drains again. The ``aligned_line`` run
(``make bench-extra``) places the clients as ``aligned`` does, at the line
rate with ``tx_ready`` held high, and measures a peak of 73.

Two runs send faster than the line rate with ``tx_ready`` held high, beyond
the rule, where no bank has a spare write cycle and a backlog never drains.
The ``busy`` run keeps single banks backlogged for hundreds of cycles with
leads of 15 to 18 rounds, so a word that waits in the pool longer than its
lead would leave as a stale block. It measures a peak of 67. The
``aligned_full`` run (``make bench-open``) sends the aligned placement at
318 words per 640 cycles and drops 10 words in the pool at a peak of 74 (see
Open items).

Reset and clock domains
-----------------------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a two-flop synchronizer in its own
domain, and every functional flop takes the synchronized reset synchronously.
In ``scan_mode`` the synchronizers are bypassed and every clock gate is
enabled.

Each reset also reaches the other domain through a reset synchronizer there.
The register handshake takes that copy through two more flops of its domain,
so that all its flops see the other reset change at the same edge, two edges
after the synchronizer output. On the APB side the synchronizer output itself
only holds back a new request, so that a core leaving a short reset is never
given an access begun before it. Both halves of the handshake return to idle
while either domain is in reset, so no request is lost or invented.

============================= ==============================================
State                         Behaviour
============================= ==============================================
core in reset                 ``tx_valid`` low, ingress words ignored, all
                              state cleared; an APB access completes with
                              ``apb_slverr``, at the times the interface
                              gives
core leaves reset             the sequencer grants from the first cycle with
                              credit; all clients disabled, both calendars
                              unassigned, calendar 0 active; the register
                              handshake takes a request only once it has
                              seen the request line low
APB domain in reset           ``apb_ready`` low, ``apb_irq`` low; the core
                              keeps mapping with its registers unchanged and
                              drops a half-finished request
both in reset                 as core in reset, with ``apb_ready`` low
============================= ==============================================

Control and registers
---------------------

The register file is an APB slave on ``pclk``. Each access to a core register
crosses to ``clk`` as one request, held stable with its address, write data
and direction, and comes back as one acknowledge with its read data and error.
Both are four-phase levels through two-flop synchronizers. The register map is
in the interface description.

Structure
---------

============================= =====================================================
Module                        Job
============================= =====================================================
``dorado_ofm``                top level: units, reset synchronizers, scan ports
``ofm_ingress``               input register, per-client counts and word ranks
``ofm_writer``                per-client write contexts, position search, reach
                              check, position to bank and row
``ofm_write_stage``           pool of placed words and drain into free banks
``ofm_frame_buffer``          16 bank wrappers with their input and read-data flops
``ofm_sram``                  wrapper of one ``fakeram_256x64``
``ofm_sequencer``             slot group walk, rounds, credits, switch timing
``ofm_gmp``                   read accumulators, data counts, law, tables, underflow
``ofm_read_path``             transport, lane select and block fields
``ofm_encoder``               encoder input register and 66-bit blocks
``ofm_output_fifo``           output FIFO and ``tx_*`` registers
``ofm_calendars``             two calendars and their slot lists
``ofm_core_regs``             core-side register decode, client setup, counters
``ofm_apb``                   APB slave and the request and acknowledge crossing
``ofm_reset_sync``            reset synchronizer with scan bypass
``ofm_sync``                  two-flop synchronizer
``ofm_clock_gate``            wrapper of the kit's integrated clock gate
============================= =====================================================

Size
----

The plan expected about 80,000 cells. The full RTL with ``CLIENTS`` at 16
synthesized to 291,422 cells at the RTL freeze, 50,050 of them registers,
and 53,452 um2 with the banks (11,236 um2). Synthesized alone, the units give:

====================== ======== ==========
Unit                   Cells    Registers
====================== ======== ==========
``ofm_write_stage``    95,038   7,756
``ofm_writer``         81,882   6,449
``ofm_gmp``            54,621   14,980
``ofm_calendars``      13,761   3,246
``ofm_output_fifo``    11,760   7,398
``ofm_read_path``      11,057   3,700
``ofm_core_regs``      9,422    2,222
``ofm_frame_buffer``   4,737    2,240
``ofm_ingress``        2,956    1,192
``ofm_encoder``        1,562    678
others                 658      186
====================== ======== ==========

The excess is structural. The write stage lets every bank drain any of the
80 pool entries, so each of the 16 banks selects one of 80 words of 72 bits,
and any free entry takes any of the eight placed words. The writer advances
every client by up to eight data positions in one cycle, with a lookup, a
compare and an add for each step of each client. A search per lane instead
of per client saved about 8,500 cells but missed the clock by 97 ps after
global routing and raised the wire demand, so it was not kept. The engine
keeps its tables for two periods on both the writer's and the read side.
``CLIENTS`` of 12 saved 14% of the cells at the first synthesis, which leaves
the design near three times the plan, so ``CLIENTS`` stays at 16, the count
that the requirements and the review cases use. The write stage's drain also
carries most of the wire demand west of the sensor keep-out.

RTL freeze
----------

The RTL is frozen as of this revision. The die outline is sized by the
floorplan for 52% utilization of the synthesized cells, with every flop at
its scan twin's size, and the 16 banks, at an aspect ratio of 1.4:1:

=============== ==================== ================
Outline         Width x height (um)  Area (um2)
=============== ==================== ================
die             399.168 x 285.120    113,810.8
core            394.848 x 280.800    110,873.3
=============== ==================== ================

A later change to the RTL needs a reason from a report, a review or a failing
test. The floorplan keeps this outline for later netlists. The size in the
Size section is such a reason: a drain with fewer wires and a new pool
derivation would change the outline, which is then derived again in the same
way.

Changes since the freeze:

============================ ===================================================
Change                       Reason
============================ ===================================================
``ofm_reset_sync``: the      The crossing check of the first routed netlist
scan bypass written as two   found the raw resets at the data inputs of 9,572
kept terms, with the same    registers past the synchronizers in ``func``.
function                     The layout's repairs had rebuilt the bypass choice
                             into the logic behind it, where case analysis on
                             ``scan_mode`` no longer cuts the raw reset. The
                             kept terms give the layout fixed gates to hold.
``ofm_sequencer``: a switch  The bench run ``switch_edge`` failed: a request in
request counts in the period the cycle of a period's first grant put the new
of the latest grant, the     calendar into service with the old calendar's
grant in its own cycle       counts (Cn 350 announced for a client with 2
included                     slots, data blocks at stuff positions).
``ofm_apb``: each domain's   The bench run ``reset_split`` failed: with the
reset reaches the register   state and the request split at the core reset's
handshake through two flops  edge, every later access waited for an
of the other clock, and the  acknowledge that never came. ``reset_core``
raw core reset only holds    failed on a first mend without the hold, which
back a new request           let a core leaving a 3 ns reset take a write begun
                             before it.
============================ ===================================================

Open items
----------

* From commit a8e3479 on, the design synthesizes to 288,877 cells, of
  which the sign-off counts 286,291 without buffers and ties. The limits
  name 100,000 and allow 1.5 times that (see Size).
* With ``tx_ready`` held high and the clients faster than the line rate,
  which the ingress rule excludes, the pool drops words. The
  ``aligned_full`` run drops 10 words at a peak of 74 of 80, and the clients
  underflow after it. No bank then has a spare write cycle, so the backlog
  that the start of a placement builds never drains, and the worst case is
  estimated at 184 to 280 entries (the record of the pool trial at full pace
  gives the derivation). The run stays listed while its failure stands.
  Within the rule, at the line rate, the ``aligned_line`` run drops no word.
* The store gives each client 51 rounds of its positions: 255 words for a
  client of five slots and 51 words for a client of one slot, against the 256
  words per client asked for at 16 clients. No bank map of 16 single-port
  banks that was examined gives every client 256 words with fixed-latency
  reads.
* The calendar switches at a GMP period boundary, which a FlexE overhead frame
  boundary (8184 rounds) meets only once in 65,472 rounds, and the block has
  no input that gives the shim's frame phase. A switch that the far end can
  follow needs a frame-phase input and a switch only where both boundaries
  meet, announced to the shim one frame ahead.
