rebuild-22: both levels from an empty build folder, with slew mended in the swap stage
=======================================================================================

A clean ``make signoff`` of commit 54e4475 failed at the top's sign-off on two machines, on
items that the pending list did not hold::

    qdm_top:electrical:slew/func/SS: 2 pins over; worst u_lrd_merge/u_select/place9700/A 0.8044 ns (at most 0.32), u_reconciler/_1935_/B2 0.7039 ns (at most 0.32)
    qdm_top:electrical:slew/func/TT: 2 pins over; worst u_lrd_merge/u_select/place9700/A 0.7553 ns (at most 0.32), u_reconciler/_1935_/B2 0.6858 ns (at most 0.32)
    qdm_top:electrical:slew/func/FF: 2 pins over; worst u_lrd_merge/u_select/place9700/A 0.7297 ns (at most 0.32), u_reconciler/_1935_/B2 0.6765 ns (at most 0.32)
    qdm_top:electrical: 3 more items fail

The build that relayout-21 signed off kept relayout-20's first closure round, whose stage stamp
was set back by hand, so a clean build routes that round and every later stage differently.

Cause and fix
-------------

The slew hardly changes from SS to FF (0.80 to 0.73 ns), so it comes from the wire and not from
the driving cell. The closure rounds and the repair stage mend slew on their start's extraction,
but the repair, trunk and swap stages route nets again after that, and the swap stage then
changed cells to slower Vt for hold without reading slew at all. Which stage gave the two nets
their slew was not traced, because the database of the failing build was not available here.

The swap stage, the last one, now reads the slew at every input pin (commit of this record):

- on the trunk's extraction, before its route, a net with loads over 290 ps at SS gets a
  BUFx12f halfway from its driver to the middle of those loads;
- on the extraction of its own route, the same again, with a new route and extraction, at most
  twice; nets still over 320 ps are named in a warning (FLW-1040);
- a Vt step for hold that would take a load of the cell over 290 ps is not made (FLW-1036).

A net that a port drives is named and left as it is (FLW-1037). The repair stage's own repeater
loop skips nets that a bank drives and loads whose names need escaping; it was left as it is,
because a change there reruns every later stage.

A trial of the new stage on the base's final database, at one thread and with its detailed
routes left out, ran through both rounds without an error: 97 repeaters before the route on
that unrepaired database, and two more incremental rounds of three nets each.

Rebuild
-------

``make bank-final`` at its committed 8 threads and ``make top-trunk TOP_CORES=14`` ran from an
empty build folder on commit 54e4475's flow (the swap stage is not part of those targets).

===========================================  =================  ==========================
stage                                        ended              note
===========================================  =================  ==========================
bank, synthesis to GDS                       07:18 (63 min)     8 threads
top, synthesis to global route               07:44 (26 min)     731,775 um, as relayout-20
top, base detailed route                     08:41 (57 min)     no marker
top, first closure round                     after 10:53        DRT-1231 once, then 273 markers
===========================================  =================  ==========================

The top's global route gave the same wire length as relayout-20's at 8 threads, and the first
closure round met the same DRT-1231 on net10091 and ended its first route with the same 273
markers, which its marker step routes again. At 14 threads the base's detailed route took 57
min, against 52 at 8.

``signoff run signoff/qdm_bank.toml -j 4`` on the rebuilt bank, with the bench of commit
1caeb5b: SIGNOFF PASS (29 groups), setup +38.3 ps, hold +6.5 ps, 62.87 mW, 187,760 um, as
relayout-20.

Not run
-------

At this record's commit the rebuild had not reached the top's swap stage, so neither the new
stage nor the top's sign-off, the own checks or the ECO revision have run on it. The pending
row ``qdm_top:electrical:slew/*`` stands until they have.

Bench
-----

The same report named a fault that passed every run: the synchronous reset of ``busy[entry]``
in qdm_bank_pending taken out. With registers starting at zero, it shows only when a core reset
comes while an entry is busy, and that entry then never frees. The ``resets`` run now fills the
16 entries of bank 0 with dequeues in consecutive slots at a link-read latency of 24, resets the
core, and repeats the burst, whose last dequeue finds exactly three free entries and must not be
RETRY (commit 1caeb5b). With the fault::

    NOTE [R10 core reset with every pending-head entry live] 16 dequeues of bank 0 in consecutive slots, 16 RETRY, link-read latency 24
    BENCH FAIL (161 mismatches)

Without it the run passes, and a scratch bench gave one RETRY for each entry busy at the reset
(1, 2, 13 and 16). The twelve runs together still take about 18 s. Only bank 0 and lane 0 are
driven, and the busy entries at the reset are inferred from the specification, since the bench
cannot see them. Sign-off design, bench and coverage pass at the top, design and bench at the
bank; the mutant groups were not run again.
