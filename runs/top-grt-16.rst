top-grt-16: reconciler in the north margin, judged at global route
====================================================================

``make top-grt`` at 7 threads in a scratch checkout of commit db3fd50 with one change, from
synthesis to global route with its repair, against the bank of run top-route-11. Not routed, and
not part of the flow.

Cause
-----

The global route of run top-route-14 keeps 22 overflow, all of it one track over in single
global-route cells (review finding R12). Its guides (``route.guide``) show where the notice buses
run. Across a horizontal cut through the lower-row banks, 454 nets cross the four bank columns on
M7, 273 of them ``bank_notice_*``; across a cut through the upper row, 67 nets and no notice. The
margin stage (flow/top/margins.tcl) puts the reconciler in the south margin with the link-read
merge and the link return, so every bank's notice bus runs down over the lower row, the upper
banks' across the spine as well. The channel plan puts notices in the north margin.

Change
------

flow/top/margins.tcl moves u_reconciler into the north margin with u_lwr_merge, and leaves
u_lrd_merge and u_link_return in the south margin::

    [INFO FLW-0972] 1805 instances of u_lwr_merge u_reconciler moved into the margin
    [INFO FLW-0972] 2514 instances of u_lrd_merge u_link_return moved into the margin

Result
------

================================================  ====================  ====================
figure (global route stage)                       top-route-14          top-grt-16
================================================  ====================  ====================
overflow (M4 / M6 / M7)                           22 (3 / 3 / 16)       4 (0 / 1 / 3)
M7 nets across the lower row, cut at y = 40 um    454 (273 notice)      142 (0 notice)
M7 nets across the upper row, cut at y = 210 um   67 (0 notice)         469 (289 notice)
setup before repair, endpoints                    -107.6 ps, 34         -20.8 ps, 4
setup after repair                                +17.0 ps              +10.3 ps
hold before repair, endpoints                     -59.2 ps, 63          -35.2 ps, 349
hold buffers inserted                             97                    539
wire length                                       705,330 um            701,724 um
================================================  ====================  ====================

The notice buses' M7 demand moves from the lower row to the upper one, and the four cells still
over are again one track over, three with notice nets on M7 at x = 139.7, 259.9 and 378.5 um, and
one horizontal cell with no track at x = 224.6 um. The columns use about a tenth of their M7 tracks
on either side, so the overflow is local.

Hold at global route
--------------------

The stage's hold loop took 539 buffers against 97. A trace repeated the stage's steps on copies
of both tree databases, at 4 threads in a scratch folder, and gave the stage's counts (63 and 349
endpoints into the hold loop, 101 and 539 buffers; the base's four extra buffers were not
explained). The rise is already there after the first global route: 58 and 348 endpoints under
the 10 ps margin at FF, and repair_design, the incremental route and the setup repair each move
the count by one at most. An earlier probe that read 157 and 186 had left out the stage's pin
access, and with it added reads 348.

Two clock effects hold 296 of the 349 endpoints:

==============================================================  =========  ============================
group (FF, global-route estimates)                              endpoints  capture clock, routed against estimate
==============================================================  =========  ============================
registers under ``clkbuf_4_11__f_clk_regs``                     128        419.2 against 373.2 ps
output ports, timed from the port reference register            168        reference 314.8 against 304.1 ps
==============================================================  =========  ============================

With the reconciler in the north margin the register region is taller (CTS-0026 height 178.2
against 144.1), and the level-4 tap for the east margin's leaves lands in the channel between
u_bank6 and u_bank7 at (369.3, 92.6) um. Its 12 east-margin leaves sit beyond u_bank7. CTS and its
hold repair timed that net as a straight wire over the bank (57.0 ps), and global route takes it
round the bank (99.6 ps, with 361 ps slew at one leaf)::

    13   59.24   11.07   18.70  259.75 ^ clkbuf_4_11__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
                361.23  120.08  379.83 ^ clkbuf_leaf_164_clk_regs/A (BUFx12_ASAP7_75t_L)

The output ports' hold budgets hang on one register that the tree stage picks by its mean
arrival. In this run it sits under a south-margin net with a branch across u_bank6 and arrives
10.7 ps later once routed, so the 147 ports that the tree stage's repair left between 10 and 15 ps
fall under the margin together. The loop did not stall on ``u_reconciler/cursor[1]`` SI. It took
that endpoint from -30.6 to -10.0 ps with two BUFx2 on its first visit and worked through about
470 buffers of endpoints between 0 and 10 ps, which the TNS column does not show, before the next
pass mended it. The stage can use only BUFx2 for hold, because the flow's global-route script
applies the don't-use list again after the tree stage released the HB cells. That triples the
buffer count in both runs and does not explain the rise.

With that one tap moved beside its leaves before the tree stage's repair, the stage reached its
hold loop with 75 endpoints and inserted 92 buffers. The same run's global route ended with 25
overflow (M7 23, M6 2), on ``bank_notice_*`` nets over the western parts of u_bank2 and u_bank3,
in the band where this run's own 4 lay.

=====================================  ============  ============  ===========================
figure (global route stage)            top-route-14  top-grt-16    top-grt-16, tap moved
=====================================  ============  ============  ===========================
overflow                               22            4             25
hold endpoints into the loop           63            349           75
hold buffers                           97            539           92
=====================================  ============  ============  ===========================

What was measured and what was inferred: every count, arrival and buffer figure above comes
from the trace's runs. That the taller region put the tap in the channel, that the loop visits
each endpoint once a pass, and that a general tree rule would do as well as the one moved buffer
are readings of those runs, not traced. Not run: a tree rule for every tap whose leaves lie
beyond a bank, a tree repair on routed clock parasitics, and any detailed route or sign-off of
these databases.

The change was not taken. The overflow of 4 moved to 25 when one clock buffer moved, so it is no
stable gain over the base's 22, and R12 stays open. A tree net drawn straight over a bank is a
hazard of its own. The base's tree has none, because its east-margin taps sit on the spine
(``clkbuf_4_12_0``, ``clkbuf_4_13_0``). The flow's guard (flow/top/clock_split.tcl) runs only in
the first closure round, after the detailed route, and looks only for loads above or below a
bank from their driver, so it would not have seen this tap, whose leaves lie east of u_bank7.
