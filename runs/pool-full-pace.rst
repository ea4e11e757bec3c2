Pool at full pace
=================

With ``tx_ready`` held high and the aligned placement at 318 words per
period, the ``aligned_full`` run (``make bench-open``) drops 10 words in the
write stage's pool at a peak of 74 of 80, and the clients underflow after
it. This trial on the RTL of commit a21bd0b looked for the cause and for the
smallest change that holds the run. It was run with the bench and synthesis
alone. No layout, equivalence or sign-off was run, and the RTL in the
repository is unchanged.

Cause
-----

At full pace a grant comes in every cycle, so each bank is read in five of
the ten cycles of a round and is free for writes in the other five. Each bank
also holds five positions a round, so at 318 words per 640-cycle period a
bank has two spare write cycles a period. The aligned placement puts all 80
words of a round on one class of banks: rounds 0 mod 4 on banks 0, 4, 8 and
12 (20 words each), rounds 2 mod 4 on banks 2, 6, 10 and 14, and odd rounds
on the eight odd banks. Only two banks of a class of four are free in any
cycle while six to eight words a cycle arrive for it.

A temporary monitor in the bench build (not kept in the project) followed
the pool around the first drop. The first word is placed in cycle 8791 and
the pool holds 74 entries in cycle 8831, where seven words arrive with six
entries free. Before that, banks 0, 4, 8 and 12 had left 19 or 20 of their
23 or 24 free cycles unused, because no word for them was waiting yet. That
start-up idle time builds the backlog, and since every free bank cycle is
used afterwards, the backlog never drains. In a build with 160 entries the
pool settles at 108 to 113 words through the nominal periods.

Derivation
----------

With no spare write cycles the total backlog stays at the level that the
start built. It is bounded by the sum over the slots of their lead above the
lowest lead, plus the need at a common lead (about 40 entries in a model of
the drain). For the aligned placement the first term is 20 x (0 + 1 + 2 + 3)
= 120, and the RTL needs 121 entries, held and placed. Within the rule's
band of three rounds the first term reaches 240, so the bound is about 280;
a random search over slot leads in the model found placements that need 184.
These two figures come from an idealized model and a search that is not
exhaustive, and their placements were not run on the RTL.

No pick order lowers the occupancy, because the drain already writes in
every free bank cycle. Queues per bank would need about 24 entries each, 384
in all. Eight write lanes over the free half of the banks would halve the
drain's selects, but replayed on the bench's traces they need 88 entries in
``aligned`` and 97 in ``pace``, at the shim's pace. Write slack has to come
from the rate rule: the ``peak`` run's clients at the FlexE line rate (25/32
of full pace) leave each bank about 22% spare write cycles, while
``aligned_full`` runs its clients above the line rate, which the ingress rule
allows because it states rates against the slots at the read pace.

Trial
-----

``POOL_DEPTH`` was raised from 80 to 128, the next multiple of 16 above the
121 entries that the run needs, in ``rtl/dorado_ofm.v`` and in the bench's
copy of the constant in ``tb/ofm_model.sv`` (``git apply
runs/pool-full-pace.patch``). No check of the bench was changed.

========================== ============ ========= ============ =========
Run                        Depth 80     Peak      Depth 128    Peak
========================== ============ ========= ============ =========
workload                   pass         41        pass         41
peak                       pass         68        pass         68
switch                     pass         31        pass         31
reach                      pass         37        pass         37
aligned                    pass         72        pass         72
pileup                     pass         76        fail         93
busy                       pass         67        pass         67
stop                       pass         27        pass         27
pace, seed 1               pass         22        pass         22
reset_core                 pass         25        pass         25
reset_apb                  pass         27        pass         27
regs                       pass         24        pass         24
aligned_full               fail         74        fail         121
========================== ============ ========= ============ =========

At 128 entries ``aligned_full`` drops no word in the pool through the
nominal periods, with a peak of 113 there. It still fails in its last phase,
beyond the rule, where four clients send bursts of 200 words that take all
eight ingress lanes for 25 cycles each. The other clients already use 7.95
of the eight lanes at full pace, lose about 2.5 rounds of lead per burst,
fall to ``LEAD_MIN`` and underflow. That phase cannot pass at full pace with
any pool depth. ``pileup`` fails at 128 because its 16 clients on bank 0
fill only 93 entries, so the pool never drops a word and the run's
full-pool checks fail; it is sized for 80 entries.

Synthesis of the whole design (``make synth``):

=================== ============ ============ ====================
Figure              Depth 80     Depth 128    Change
=================== ============ ============ ====================
cells               288,877      346,134      +57,257 (+19.8%)
registers           50,050       54,514       +4,464
cell area (um2)     53,136.5     61,602.8     +8,466.3
estimated slack     +33 ps       +20 ps       -13 ps
=================== ============ ============ ====================

The write stage costs about 1,190 cells an entry, most of it in the 16
selects of 72 bits. At 128 entries the round-robin drain bounds a word's
wait at about 254 cycles, longer than the 14 rounds that ``LEAD_MIN`` is
derived from, so a deeper pool would also need a new ``LEAD_MIN`` or a limit
per bank.

Result
------

The change was not kept. A pool deep enough for the worst case at full
pace would take two to three times the entries, and the design is already
past its size limit. The item stays open, and closing it needs a decision in
the specification on the rate rule at full pace (clients bounded by the line
rate, which gives the banks spare write cycles). Not tried: that rate rule,
writing a word in the cycle it enters the pool (5 to 9 entries saved in the
model), a limit per bank, and benches sized for a new depth.

Rate rule at the line rate
--------------------------

ODU traffic is constant-rate, and a client's rate is fixed by the network
at its slots' share of the FlexE line, which the shim carries at 25
transfers in 32 cycles (6.25 blocks a cycle for a full calendar). A shim
that holds ``tx_ready`` high takes blocks faster than the line, and the
block then stuffs the difference. The specification's ingress rule now sets
each client's rate against its slots at the line rate, so the rate no longer
follows ``tx_ready``. ``aligned_full`` (318 words per 640 cycles, 7.95 words
a cycle) and ``busy`` (315 words per 640 cycles) send above the line rate and
lie beyond the rule.

The new ``aligned_line`` run (``make bench-extra``, commit 83e4524) places
the 16 clients as ``aligned`` does, with ``tx_ready`` held high and the
clients at 319 words per period at the line rate (249.2 words per 640
cycles). Nominal counts follow the read pace, 249 words per period. It was
run on the RTL of the repository, which is unchanged:

=============== ============ ============ =============
Run             Pool peak    Pool drops   Result
=============== ============ ============ =============
aligned         72 of 80     0            pass
aligned_line    73 of 80     0            pass
aligned_full    74 of 80     10           fail (listed)
=============== ============ ============ =============

The run ends after the law takes over, where the leads close up, and its
final checks count every word. A first version that kept the bursts beyond
the rule failed. At full pace the four 200-word bursts hold the other
clients' words back for more rounds than their lead. Six clients fell to
``LEAD_MIN``, lost 358 to 368 late words each at the writer and restarted,
which the block does beyond the rule, while the burst phase asks that
clients restart after pool drops alone. The same bench task with clients
above the line rate is ``aligned_full``, which fails on its pool drops, so
the run's checks are seen to fail.

``pool_full_pace`` stays listed with the ``aligned_full`` figure, since that
run still fails. Not run: ``aligned_line`` on the synthesized or routed
netlist, other seeds, and the random search of placements at the line rate.

