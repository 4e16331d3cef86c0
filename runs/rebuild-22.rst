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
the driving cell. The stages' databases of this rebuild were read at SS with each stage's own
SPEF. Both nets stay well under the limit through the three closure rounds and become slow in
the repair stage:

=====================================  ==================  ===================  ==========
net, load pin                          stage               wire                 slew (SS)
=====================================  ==================  ===================  ==========
net9700, place9700/A                   closure, round 3    142.7 um, M4 104.5   211 ps
net9700, place9700/A                   repair and trunk    403.4 um, M7 213.3   804 ps
bank_notice_length[41], _1935_/B2      closure, round 3    124.0 um, M7 112.4   51 ps
bank_notice_length[41], _1935_/B2      repair and trunk    367.6 um, M2 124.0   704 ps
=====================================  ==================  ===================  ==========

The repair stage's second repair_design put new buffers on the sites of place9700 and of the
BUFx8 that drives bank_notice_length[41], detailed placement moved both cells by less than a
micron, and the stage therefore took both nets out and routed them again. Its incremental
global route sent them round the banks on M7 and back along the spine on M2, three times their
length before. Every slew check of the repair stage runs before that route, on the closure's
extraction, and the trunk stage reads only clock nets, so nothing read the new slew. Both
drivers keep their masters (BUFx3 and BUFx8, LVT) in every stage; neither net is driven by a
bank pin. Why the global router chose those detours was not traced, because the incremental
route prints no congestion and keeps no grid.

The swap stage, the last one, now reads the slew at every input pin (commit 298ec43):

- on the trunk's extraction, before its route, a net with loads over 290 ps at SS gets a
  BUFx12f halfway from its driver to the middle of those loads;
- on the extraction of its own route, the same again, with a new route and extraction, at most
  twice; nets still over 320 ps are named in a warning (FLW-1040);
- a Vt step for hold that would take a load of the cell over 290 ps is not made (FLW-1036).

The repair stage itself was left as it is, since a change there reruns every later stage.

Rebuild
-------

``make bank-final`` at its committed 8 threads, ``make top-trunk TOP_CORES=14`` and ``make
top-swap TOP_CORES=8`` ran from an empty build folder, with no stage stamp set by hand.

===========================================  =================  ==========================
stage                                        ended              note
===========================================  =================  ==========================
bank, synthesis to GDS                       07:18 (63 min)     8 threads
top, synthesis to global route               07:44 (26 min)     731,775 um, as relayout-20
top, base detailed route                     08:41 (57 min)     no marker
top, closure, repair and trunk               13:37              6 h 19 min from synthesis
top, swap stage                              15:57 (52 min)     8 threads
===========================================  =================  ==========================

The swap stage's log::

    [INFO FLW-1038] bank_notice_length\[41\]: 704 ps at u_reconciler/_1935_/B2, u_reconciler/swap_slew_repeater14652
    [INFO FLW-1038] u_lrd_merge/u_select/net9700: 804 ps at u_lrd_merge/u_select/place9700/A, u_lrd_merge/u_select/swap_slew_repeater14653
    [INFO FLW-1039] 0 nets with a load over 290.0 ps on this stage's extraction

Sign-off
--------

``signoff run signoff/qdm_bank.toml -j 4`` on the rebuilt bank, with the bench of commit
1caeb5b: SIGNOFF PASS (29 groups), setup +38.3 ps, hold +6.5 ps, 62.87 mW, 187,760 um, as
relayout-20.

``signoff run signoff/qdm_top.toml -j 6`` on the swap stage's database failed only because the
pending row for the slew had nothing left under it; ``--only electrical`` with the row removed
passes (13 of 13 items). Every other group passed, drc and mutants included. The report's
three further electrical items were not seen here, since this rebuild's electrical group had
no miss but the stale row; which items they were is not known.

==========================  =====================  =====================
figure                      relayout-21            rebuild-22
==========================  =====================  =====================
verdict                     PASS (30 groups)       FAIL on the stale row
setup, func SS              +5.3 ps                +7.4 ps
hold                        +5.2 ps                +6.0 ps
pins over the slew limit    0                      0
power                       520.1 mW               520.07 mW
wire length                 678,508 um             678,638 um
==========================  =====================  =====================

Own checks and ECO revision
---------------------------

``make checks`` on the rebuilt levels passed in 33 min: four-state reset, scan shift through the
bank's 4 and the top's 17 chains with no bit wrong, the floorplan and mission targets (SLVT 7.2%
at the bank and 1.2% at the top, banks within 12.6 ps of the top registers' mean clock of
608.2 ps), and flat timing at SS and FF in both modes (setup +18.9 ps at SS, bank to top hold
+8.5 ps and top to bank hold +14.3 ps at FF, slew at the banks' first cells at most 270.8 ps).

``make eco-signoff`` redid the ECO revision as a script on this base: the bank's revision gives
SIGNOFF PASS (30 groups) and the top's SIGNOFF PASS (31 groups), setup +6.9 ps, hold +6.0 ps.
Its targets pass: 173 west inputs at 612 ps, 89 response outputs at 588 ps, the 140 link-write
pins on the north edge east of 251.532 um, 144 top cells added and none moved (0.570% of
25,271), none in the bank. The shift through the revision's 17 chains and the bank's 4 gave
no bit wrong.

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
cannot see them. Both sign-offs above ran their mutants again with this bench: 26 of 30 at the
bank (18 of 20 in control) and 26 of 30 at the top (20 of 20).
