Dorado-OFM design review
========================

Each row below is a fault that was shown by working a concrete case through
the plan of ``dorado_ofm`` (R1 to R16 in the first plan, S1 to S4 in the plan
with the rotating bank map), with its severity, the fix now in the
specification or the reason there is none, and the bench run or record that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 16 7 28 30 15

   * - No.
     - Finding
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - The store cannot give each of 16 clients 256 words.
     - serious
     - In the first plan slot *s* always used bank *s* mod 16, with 51 rounds
       of rows. A one-slot client kept only 51 words in one bank, and a
       calendar that gives client *c* the slots *c*, *c*\ +16, *c*\ +32,
       *c*\ +48 and *c*\ +64 put all 255 words of each client into one bank.
     - Partly fixed. Every slot now rotates over all 16 banks, so every
       client's store is striped across all banks and is 51 rounds deep. That
       is 255 words for a client of five slots and 51 words for a client of
       one slot. A second map with per-client row queues in every bank was
       tried and failed (R12, R13). No map found gives every client 256 words
       with fixed-latency reads, so the shortfall is an open item.
     - ``reach``, open
   * - R2
     - An ingress burst of one client overflows the write queue of one bank.
     - serious
     - Two one-slot clients on slots 3 and 19, both in bank 3 under the first
       plan, send eight words each in cycles *t* and *t*\ +1. All 16 words go
       to bank 3, at most two of them are written in those cycles, and 14
       compete for eight queue entries.
     - The bank map spreads a client's consecutive positions over the banks.
       The ingress rule allows a burst of at most one word per slot above the
       client's rate. The write stage is one pool for all banks, and its depth
       (``POOL_DEPTH``) is derived in the specification from the rule and the
       lead band.
     - ``aligned``
   * - R3
     - A burst of a low-rate client runs past the store.
     - serious
     - A 1.25G client in one 5G slot has one data position every four rounds.
       Two bursts of eight words need 64 rounds of positions, beyond the 51
       rounds that the store holds.
     - The ingress rule limits the burst to one word per slot, which is four
       rounds for this client. From the lead target of 24 rounds (``LEAD``)
       such a burst stays inside the reach of 50 rounds (``REACH``).
     - ``reach``
   * - R4
     - The pending calendar can be written after the writer has used it.
     - serious
     - A switch is requested in round 0 for the boundary at round 64. In round
       30 software moves slot 5 from client 3 to client 7 and the write is
       accepted, so words of client 3 already placed in slot 5 leave as words
       of client 7.
     - From the request until the switch, writes to either calendar and a
       second request are refused with ``apb_slverr``, and ``STATUS`` bit 1
       shows the switch pending. A calendar's slot list is rebuilt in under
       200 cycles after each write to it, and a request is refused while the
       inactive calendar's list is being built.
     - ``switch``
   * - R5
     - An added client never starts, or sends stale rows.
     - serious
     - A client that gains its first slot has no fill at the start of the
       period, so its Cn is 0 and its words are dropped. A non-zero Cn would
       instead send rows that were never written for it and still hold other
       clients' old words.
     - The counts of the first two periods after a start are the client's
       nominal count from ``CLIENT_SETUP``. The client is armed, and its words
       are dropped until its start period lies within the target lead. Its
       first word is then placed at the first data position of that period.
     - ``switch``
   * - R6
     - A reset of one domain alone loses or invents a register request.
     - serious
     - With a level handshake, a request to the core is never acknowledged
       while ``rst_n`` is low, so ``apb_ready`` stays low and the bus hangs.
       With a toggle handshake, ``presetn`` returns the request flop to 0 and
       the core sees a new request.
     - Each reset also reaches the other domain through a synchronizer, and
       both halves of the four-phase handshake return to idle while either
       domain is in reset. While the core is in reset, an access completes at
       once with ``apb_slverr``.
     - ``reset_core``, ``reset_apb``
   * - R7
     - The control block sits on a data position.
     - serious
     - With positions counted from 0, position 0 has (j Cn) mod P = 0 < Cn
       and is a data position. The control block overwrites it, and every
       client loses one word each period.
     - Positions are numbered 1 to P and Cn is at most P-1, so position 1 is
       never data and carries the control block.
     - every bench run, whose scoreboard checks each period's first position
       and its data count against the control block
   * - R8
     - The read half follows a free-running toggle.
     - minor
     - At the shim's pace groups 4 and 5 can be granted in cycles *t* and
       *t*\ +2. Both reads then fall on the same cycle parity, and a select
       that toggles every cycle reads the wrong half.
     - The rotation of each grant travels down the read pipeline with it and
       sets both the lane select and the banks that the write stage may use.
     - ``pace``
   * - R9
     - The keep-out halo was left open on M1 to M4.
     - minor
     - Rails and M3 or M4 wires could cross the 4 um halo around the
       20 x 20 um sensor keep-out.
     - Placement and M1 to M4, power included, are blocked over the whole
       28 x 28 um square.
     - the floorplan check
   * - R10
     - The output FIFO rule undercounts the credit loop.
     - minor
     - A grant in cycle 0 reaches the encoder input in cycle 9, is written
       into the FIFO in cycle 10 and leaves in cycle 11, and the sequencer sees
       the free entry in cycle 12. Twelve grants are outstanding, so one more
       register in the loop keeps the output below 8 blocks a cycle with
       ``tx_ready`` high.
     - ``FIFO_DEPTH`` is the counted loop plus two, 14 entries.
     - ``peak``
   * - R11
     - The outline, the central band and the cell budget disagreed.
     - minor
     - Taken as the die, 265 x 190 um leaves about 12,400 um2 for standard
       cells at 52% utilization, less than the cell estimate.
     - The outline is the die, sized from the first synthesized netlist.
     - the first synthesis and floorplan record in runs/
   * - R12
     - Per-client row queues fill early (second map, not kept).
     - serious
     - A 1.25G client in one slot (Cn = P/4) has a data position every four
       rounds and its bank steps by 4 or 12. Its words fall into four banks of
       16 rows each, and the 65th word finds its queue full.
     - The per-client queues were dropped. Every position has its own bank and
       row, so no client's share of a bank can fill before the reach.
     - ``reach``
   * - R13
     - Different client leads pile writes onto one bank.
     - serious
     - 16 five-slot clients whose positions in one round all fall on bank 0
       run at 99% down to 63% of capacity with equal fills in words. Their
       leads in rounds then cancel the 10-cycle stagger of the reads, about 63
       words reach bank 0 within ten cycles, and the pool peaks near 160 words.
     - The GMP law holds every client at one common lead in rounds (``LEAD``),
       so the writes follow the read pattern. The same case then peaks near 20
       words.
     - ``aligned``
   * - R14
     - A client at the full capacity of its slots gains a word every period.
     - minor
     - The first rule allowed a rate equal to capacity, P words a period, while
       Cn is at most P-1, so the fill rises by one word a period until words
       are dropped.
     - The ingress rate is at most (P-1)/P of the slots' capacity less the
       clock tolerance.
     - ``reach``
   * - R15
     - A short core reset during an APB access applies a write that is
       reported as failed.
     - minor
     - The core's synchronized reset ends about 20 ns before the APB side's
       copy of it. The core performs the pending write, and the APB side then
       completes the same access with ``apb_slverr``.
     - After its reset the core takes a request only once it has seen the
       request line low.
     - ``reset_core``
   * - R16
     - The stated outline did not give 52% utilization.
     - minor
     - 14,000 um2 of cells and 11,236 um2 of banks in 270 x 193 um give 48.4%.
     - A die of about 265 x 190 um with a core of about 261 x 186 um, set from
       the first synthesis.
     - the first synthesis and floorplan record in runs/
   * - S1
     - A client stopped before a calendar switch sends other clients' old
       words as its data.
     - serious
     - The client is stopped at the ingress, and the switch that removes its
       slots comes 64 to 128 rounds later. The store holds only about 24
       rounds of its words, but its count for the current period is already
       fixed, so its later data positions would be read from rows last written
       for other clients.
     - A data position whose word was not written (R + t > W) sends the fill
       block instead of bank data and is counted in ``UNDERFLOWS[c]``. The
       client is armed again and restarts at the target lead in a later
       period. A client that loses its slots is armed only at the start of
       its first period without slots; arming it a period earlier lost up to
       22 stored words when the request came late in a period.
     - ``stop``, which stops the client and requests the switch in round 44
       of a period
   * - S2
     - A client resized with the calendar overflows its store before its
       count follows.
     - serious
     - A client goes from 5 slots at 24G to 10 slots at 48G. The counts of the
       first periods after the switch are derived from the old rate, so its
       words leave at about half the rate at which they now arrive, and the
       store overflows.
     - Cn(n+2) and Cn(n+3) are the nominal counts of the new calendar, and
       ``CLIENT_SETUP`` holds one for each calendar. The specification states
       that the ingress rate must change as the writer crosses into the switch
       period, about 24 rounds before the first block of the new calendar
       leaves. The store's margin absorbs a change up to about 20 rounds early
       or late.
     - ``switch``
   * - S3
     - A write pool of 48 words overflows when client leads differ by only
       three rounds.
     - serious
     - 16 five-slot clients near full rate, with leads up to three rounds
       apart, have their next words on banks 0, 4, 8 and 12. 80 words reach
       these four banks within 10 to 13 cycles, each bank is free in at most
       half of those cycles, and up to 60 words wait.
     - The law holds the leads within the specification's band. A word
       stays at least two cycles in the pool, so 72 words are held when the
       last of the 80 arrives, and ``POOL_DEPTH`` is 80. A depth of 64 dropped
       9 words in this case. ``POOL_PEAK`` keeps the highest occupancy.
     - ``aligned``, which reports the measured peak (72) against the depth,
       and ``pileup``, which fills the pool beyond the rule
   * - S4
     - The calendar switches at a GMP period boundary that the FlexE far end
       cannot follow.
     - serious
     - FlexE changes calendars at an overhead frame boundary, every
       8 x 1023 = 8184 rounds, which is not a multiple of the 64-round period.
       The block has no input for the frame phase, and ``tx_calendar`` changes
       only with the first block of the new calendar, too late to announce
       the switch.
     - Not fixed. The suggested fix is a frame-phase input from the shim, a
       switch only where a frame boundary and a period boundary coincide, and
       a signal that tells the shim of the pending switch one frame ahead.
     - open

Open items
----------

R1 stays open. Every client's store is 51 rounds deep, which is 255 words for
a client of five slots and 51 words for a client of one slot, against 256
words for each of 16 clients. The target needs all 4,096 rows of the 16 banks,
while each round takes five rows of every bank, so 51 rounds fill 255 of the
256 rows.

S4 is open and needs a change at the shim interface. Because 8184 and 64
have a greatest common divisor of 8, a frame boundary and a period boundary
meet at most once every 65,472 rounds (about 0.84 ms at the shim's pace), and
never unless the frame phase lies on a multiple of eight rounds from the period
grid. The suggested fix therefore also needs the round count aligned to the
frame phase, and a switch can wait up to 65,472 rounds after its request.
