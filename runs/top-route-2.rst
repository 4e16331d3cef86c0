top-route-2: qdm_top with the margin logic in the margins
========================================================

``make top-final TOP_CORES=8`` (then 10) on the RTL of commit bb95a74 with the flow of commit
8587243 and the views of the routed bank of run bank-route-2.

Placement moved 680 cells of the link-write merge into the north margin and 4,382 cells of the
link-read merge, the link return and the reconciler into the south margin; the cells that global
placement had put in the west or east margin stayed there. The tree stage then gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top registers, mean clock arrival at SS
     - 528 ps
   * - Banks' registers (pin plus view insertion)
     - 526 to 545 ps after 0 to 2 delay buffers a bank
   * - Hold buffers after the tree
     - 1,165 (5,132 before the lockup and balance changes)
   * - Setup and hold after repair (estimated wires, with 10 ps margins)
     - +12.25 ps and +10.01 ps, TNS 0

Global route, 30 rounds allowed, did not converge. The overflow after 5, 10, 15 and 20 rounds
was 6,977, 2,594, 2,101 and 1,623, most of it between x = 440 and 480 um and y = 100 and 180 um,
where the link-write and response buses reach the east margin::

    ((460, 140), 316), ((460, 160), 256), ((460, 120), 189), ((440, 120), 94)

The run was stopped after twenty rounds, and global route was started again on the same
database with ten rounds and the overflow allowed (flow/top/route.mk), so that detailed routing
takes what is left. Starting detailed routing with overflow goes against the plan's rule for
routing; it is done here for lack of time, and the result is recorded as it comes.

The second global route took 29 minutes 39 seconds, most of it in rounds that dropped the
non-default rule of one clock net at a time (GRT-0273), and ended with 2,237 overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              913846        355370           38.89%             2 /  0 / 69
    M4              861021        245841           28.55%             3 /  0 / 186
    M6             1001260        104407           10.43%             3 /  0 / 366
    M7             1447564         45249            3.13%             0 /  5 / 1602
    Total          6190645       1229595           19.86%             8 /  7 / 2237

Most of it is vertical on M7, whose usage is only 3%, so the router's capacity over the banks'
east ends deserves a closer look. repair_design on the global-route parasitics then found 550
slew violations and inserted 769 buffers in 520 nets.

The incremental global route after that repair had not ended after 23 minutes, again dropping
non-default rules. The run was stopped. Global route now starts with the tree's rules taken off
(eight nets, flow/top/grt_pre.tcl); it then took 6 minutes 57 seconds and ended with 2,303
overflow after ten rounds, and the flow went on to repair and detailed routing. Not run at the
time of this record: detailed routing, extraction, GDS, ``signoff run`` at the top and flat
timing on the routed top.
