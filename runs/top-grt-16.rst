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
on either side, so the overflow is local. The hold misses at global route took 539 buffers. The
worst endpoints during that repair were scan inputs in u_reconciler, u_rsp_relay and
u_lrd_merge. A scratch probe of both tree databases, routed globally as the stage does but
without its repairs, put 186 endpoints under the repair's 10 ps hold margin at FF, against 157
in run top-route-14 (36 and 29 under 0 ps). The rise to 349 came with the stage's slew and setup
repairs, and was not traced further.

The change was not taken: a run of the top from placement to sign-off takes longer than this
session had left, and the hold buffers are unexplained. R12 stays open.
