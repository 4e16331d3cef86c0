entries-23: resolved pending-head entries copied through a read port of their own
==================================================================================

The interface's rule that a dequeue accepted in or after the cycle of its queue's previous answer
is never RETRY at a link-read latency of 4 or less was broken in three kinds of traffic: rated
traffic with every queue of a bank in one macro pair, one bank with four dequeue lanes, and one
bank with a dequeue of a long queue in every cycle. Every such RETRY came from prepare's check
that three pending-head entries are free.

Cause and fix
-------------

A resolved entry whose queue saw no further operation was written by a copy through the correct
stage's read port, which was lent only in cycles in which the data-stage operation selected no
entry, or by the flush scrub after 127 cycles. A dequeue that comes back to its queue after the
previous answer nearly always finds that queue's entry still live and selects it, so in a busy
bank the port was almost never free and entries waited for their queue's next operation.

The table now has a second read port and a copy register (commit of item 1). A copy can be
chosen in every cycle and skips entries of the refill-stage operation's queue and, unless that
operation is a dequeue, of the macro that it will write. The codewords of the row write come from
the copy register. The bench's scheduler run at a latency of 4 or less goes on with the three
patterns, and fails on any RETRY of a dequeue accepted with none of its queue's dequeues
outstanding (commit of the bench).

The figures below come from the scheduler run at latency 4, built with a probe of every bank's
busy flags that is not part of the project.

=====================================================  ==============  ==============
scheduler run, link-read latency 4                     RTL before      RTL after
=====================================================  ==============  ==============
rated traffic, 24,800 dequeues, RETRY                  144             0
each bank alone, four dequeue lanes, RETRY             288 of 2,208    0 of 1,920
one bank, with two enqueue lanes, RETRY                123 of 1,433    0 of 1,370
one bank, a dequeue in every cycle, RETRY              274 of 3,000    0 of 3,000
most entries busy in a bank                            16              12
longest wait from resolution to row write (cycles)     159             31
verdict                                                FAIL (829)      PASS
=====================================================  ==============  ==============

Rated traffic was accepted at 4.000 enqueues and 4.000 dequeues per cycle after the mend. With
seeds 1 to 10 the old RTL failed every pattern and the new one passed all of them. The twelve runs
take 19.8 s together on a loaded machine.

The buffer manager keeps each lane's responses in request order, so on rated traffic nearly
every link read comes back at exactly 4 cycles, not 98% of them. A queue's first dequeue counts
as accepted after its previous answer. The bench sees only the ports, so that the RETRY were for
free entries was read from the probe, not from the bench. No bound on the entries is proved for
every traffic; the figures are those of these runs.

Bank layout
-----------

Synthesis grew from 24,513 to 26,522 cells. ``make bank-final`` at 8 threads on the new RTL
took 61 min, and ``signoff run signoff/qdm_bank.toml -j 4`` on it passed every group but two:

- electrical: slew at SS over the limit at two pins, place3961/A at 328 ps and _30015_/A at
  326.5 ps (limit 320 ps), in both modes;
- record: cell area, cells, endpoints and wire length differ from runs/signoff.csv, which holds
  the figures of the bank before the mend.

Setup +28.6 ps, hold +2.9 ps, 63.35 mW, 204,116 um of wire, IR drop 0.85%, lines and branches
99.7% and 98.7%, mutants 26 of 30.

The bank flow's repair_design now aims 10% under the slew and capacitance limits (SLEW_MARGIN
and CAP_MARGIN of 10), and the bank was laid out again from synthesis (72 min at 8 threads, beside other runs).
Its sign-off with ``-j 8`` passed every group but the record, which still held the old bank's
figures; runs/signoff.csv now holds the new ones. On the same database, ``signoff run
signoff/qdm_bank.toml -j 6`` then gave SIGNOFF PASS (29 groups, setup +36.0 ps, hold +7.4 ps).
The ECO revision's bank is the base bank, so its rows in runs/signoff.csv were given the same
figures, and ``signoff run signoff/qdm_bank_eco.toml -j 6`` gave SIGNOFF PASS (30 groups).

The mutants of this draw, run with the bank's configuration less its extra bench (``--only
mutants``, 334 s), leave 24 of 30 caught by the design's own bench, against the release bar of
26: survivors 1, 12, 17, 20, 23 and 25; the bank's own bench adds 12 and 20 (26 of 30). In
control, 17 of 20 by the design's own bench. signoff/pending (release_mutants) and the README
say what each survivor does.

=================================  ==============  ==============  ==============
qdm_bank                           relayout-20     first layout    second layout
=================================  ==============  ==============  ==============
cells after synthesis              24,505          26,514          26,514
pins over the slew limit (SS)      0               2 (328 ps)      0
setup, func SS                     +38.3 ps        +28.6 ps        +36.0 ps
hold                               +6.5 ps         +2.9 ps         +7.4 ps
power                              62.87 mW        63.35 mW        63.39 mW
wire length                        187,760 um      204,116 um      203,913 um
IR drop                            0.85%           0.85%           0.89%
mutants (design's own bench)       26 (23)         26              26 (24)
=================================  ==============  ==============  ==============

The first column is run rebuild-22's bank, which gave the same figures as relayout-20. A new
survivor clears the check that keeps the copy from choosing the entry already in the copy
register; that entry is then chosen twice and its second write is dropped, since the entry has
left the table, so no port shows it.

Top layout
----------

The top on the new bank was built by the committed flow from an empty top folder, in stages:
``make top-trunk TOP_CORES=8`` (synthesis to the base route from 19:14, stopped by the end of
a session in the first closure round and run again from there, the finished stages kept by
their content stamps: the closure rounds, repair and trunk stages took 3 h 5 min), then ``make
top-swap TOP_CORES=8``. Global route 729,602 um, no overflow; the base detailed route ended
with an empty marker report.

The first swap stage left hold at -3.1 ps on its own extraction, and ``signoff run
signoff/qdm_top.toml -j 8`` on it failed only in the slack group::

    fail hold/func/FF: -0.003087 ns (at least 0), u_link_return/lrsp_valid[27]$_SDFF_PN0_/QN to u_reconciler/seen_head[2]$_DFF_P_/SI; 1 of 7271 endpoints miss
    fail hold/shift/FF: -0.003087 ns (at least 0), same path

``make checks`` on it failed only flat timing at FF in func on the same path (-3.1 ps); every
other check passed. The stage had moved lrsp_valid[27] to another leaf to bring it within 45 ps
of the port registers' mean. Read on the trunk's and the swap stage's databases at FF with their
own extraction, the launching clock came 21.8 ps earlier after the move (356.4 to 334.6 ps), and
the clock reconvergence credit of the scan hop into seen_head[2] fell from 51.7 to 12.7 ps, as
the two flops no longer share a deep branch: +47.7 ps of hold before, -3.1 ps after, with the
launching flop already taken to RVT. The move's estimate counts the shift of the clock but not
the credit lost, and the Vt steps after the route found no cell left to slow.

The swap stage now takes scan inputs under 5 ps of hold on its own extraction, after its Vt
steps, to 10 ps with delay cells at the flop's SI, which touch no functional path, and routes
again (the same pass as its slew repeaters). ``make top-swap TOP_CORES=8`` with this pass ran the
stage again from the trunk (85 min beside other runs). Its first route ended as before at
-3.1 ps; the pass gave one delay cell each to u_reconciler seen_head[2] SI (-3.1 ps) and
u_link_return g_list[1] slot[26][5] SI (+0.3 ps) and routed 10 nets again; on the extraction of
that route, after seven more Vt steps, setup +15.0 ps, hold +5.3 ps, no scan input under 5 ps and
no net with a load over 290 ps.

``.ci/run`` on a clean clone of commit 3da52b1, with an empty HOME and 6 cores, passed in 31 min
36 s, the function, coverage and mutant groups of both levels and the early sign-offs among it.

Sign-off and checks of the top
------------------------------

``signoff run signoff/qdm_top.toml -j 6`` on the second swap stage: SIGNOFF PASS, 30 groups,
with runs/signoff.csv still holding the top of rebuild-22, within the record's 2%. ``make
checks``: every check passes.

============================================  ==================  ==================
qdm_top                                       rebuild-22          entries-23
============================================  ==================  ==================
setup, func SS                                +7.4 ps             +15.0 ps
hold, FF (func and shift)                     +6.0 ps             +5.3 ps
hold, SS                                      +27.2 ps            +18.8 ps
static IR drop                                1.34%               1.35%
clock slew at TT / port registers off mean    31.9 / 41.1 ps      37.2 / 42.4 ps
power                                         520.1 mW            524.1 mW
wire length                                   678,638 um          677,580 um
mutants (control)                             26 (20)             26 (19)
flat timing: setup SS                         +18.9 ps            +20.8 ps
flat timing: bank to top / top to bank hold   +8.5 / +14.3 ps     +19.1 / +10.5 ps
banks off the top registers' clock mean       12.6 ps             19.8 ps
SLVT share, bank / top                        7.2% / 1.2%         9.5% / 1.3%
============================================  ==================  ==================

The flat check's worst hold at FF, +1.7 ps (not read on rebuild-22), is inside the top (u_west g_deq[3] entry0_data[8]);
sign-off's own hold at FF is +5.3 ps. The scan shift ran through the bank's 4 chains (1,215 and
1,216 flops) and the top's 17 with its banks, 512 bits each with none wrong.

ECO revision
------------

``make eco-top TOP_CORES=8`` on the new base, then the steps of ``make eco-signoff``:
``signoff run signoff/qdm_top_eco.toml -j 8`` SIGNOFF PASS (31 groups, setup +5.5 ps, hold
+5.3 ps); ``make -C checks eco-targets`` pass (budgets met, 140 link-write pins on the north
edge's eastern half, top 144 added and 0 moved, 0.586% of 24,575, bank 0%); ``scan-eco`` 17
chains, none wrong. The bank revision passed earlier (see Bank layout).

