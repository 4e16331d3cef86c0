top-route-3: qdm_top with a 24 um east margin
=============================================

``make top-grt-stage TOP_CORES=8`` on the RTL of commit bb95a74 with the flow of commit
97452f6 and the views of the routed bank of run bank-route-2.

Cause
-----

The overflow of run top-route-2 sat along the east margin and over the east ends of
``u_bank3`` and ``u_bank7``. The east margin held 5,629 of the top's cells (765 um2 in
2,948 um2) and 441 pins. Global placement at a density of 0.35 had spread the response relay
and the link-write merge along its whole height, so their wires ran north and south in a strip
of 12 um and spilled onto M7 over the banks, where M3 and M5 are blocked.

Fix
---

The east margin was widened to 24 um. The north and south margins grow to 15 um to keep the
outline at 2:1, and the die is 503.064 x 251.640 um (1.999 to 1). The clock and test pins
follow the central column channel, which now lies 6 um west of the die's middle. M7 keeps 85%
of its tracks in global route instead of 75%, because it carries no cell pins at the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - Global route
     - Rounds
     - Overflow (M2, M4, M6, M7)
   * - top-route-2, 12 um east margin
     - 10
     - 2,303 (91, 191, 372, 1,635)
   * - 24 um east margin
     - 10
     - 635 (49, 122, 181, 282)
   * - 24 um east margin, M6 also at 85%
     - 20
     - 1,534 (112, 140, 398, 824)

The east end no longer overflows. What is left lies where the spine meets the column channels
(horizontal) and in the first gcell rows over each bank's pin edge (vertical). There, 267 of
the 478 congested gcells have no vertical capacity and carry a single wire each. They are the
gcells of the bank's first M6 supply rows, which the abstract's full M1 to M5 blockage leaves
with M7 alone. Twenty rounds gave less overflow in the rounds' own two-dimensional count (404)
but more after layer assignment, so the flow keeps ten rounds and the platform's 25% on M6.

Repair on the global-route parasitics then ran as follows:

::

    [INFO RSZ-0034] Found 580 slew violations.
    [INFO RSZ-0038] Inserted 845 buffers in 532 nets.
    Took 993 seconds: repair_design -verbose
           0* | ... | -318.423 | ... | u_bank2/lrsp_entry[2]
        final | ... |   -8.231 | ... | u_reconciler/seen_tail\[0\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1009 hold buffers.
    Took 1399 seconds: repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100 -verbose

The flow's incremental routes after each repair had run 50 rounds without -allow_congestion in
run top-route-2 and not ended. With five rounds and congestion allowed (flow/top/grt_pre.tcl)
each took 7 to 32 seconds.

Failure
-------

The stage stopped after 56 minutes, before writing its database::

    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    estimate_parasitics -global_routing
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The antenna repair at global route can insert nothing on this platform, and with overflow left
it was followed by an estimate that found no routes. The top's global route now skips that
repair (flow/top/route.mk), and the stage writes a copy of the database after every
incremental route. Detailed routing was not reached in this run.
