top-route-10: repair on the top's own extraction, clock branches fed higher, repeaters on slow nets
===================================================================================================

``make top-repair`` from run top-route-9's closure database in build/orfs/top: flow/top/repair.tcl
on the closure's own extraction, then the final report and GDS. Then
``signoff run signoff/qdm_top.toml -j 8 --record`` and ``make -C checks flat-sta FLAT_RUNS=func_SS``.
A second repair on the first one's extraction (flow/top/repair_final.tcl, ``make
top-repair-final``) was tried four times; it is described below and is not part of the result.

Causes and changes
------------------

The closure rounds of top-route-9 read their SDC before the SPEF, and their SPEF left 79 nets
without parasitics (nets named after an instance). Their repair therefore saw neither the last
setup path (-38.3 ps at sign-off) nor most of the slew misses. The repair reads the extraction
first and stops if any driven net has no parasitics. That check fails on the base's own
6_final.spef, which misses 503 driven nets, and passes on the closure's.

The port-register skew came from the tree's structure. The west port registers hung below
clkbuf_3_0_0, two repeaters further from the root than the rest, and sat 54 to 72 ps after the
mean of all clock sinks at SS. One more register hung on a leaf through 141 um of M2 from
max_length10256. A tree buffer whose port registers are all late is now fed from the net one or
two levels higher, chosen on the extraction (repair_clocks.tcl). Port registers still more than
45 ps early get BUFx2 delay buffers, and u_steer slot_req_relay[3], which the tree stage had hung
on a leaf whose other sinks lie 115 um away, moved to the nearest leaf.

.. list-table::
   :header-rows: 1

   * - Port registers about the mean of all clock sinks, SS, closure extraction
     - Earliest
     - Latest
     - Over 58.8 ps
   * - top-route-9 as routed
     - -78.0 ps
     - +72.9 ps
     - 125
   * - clkbuf_3_0_0 fed from clknet_1_0_2 (34.4 ps earlier), max_length10256 from clknet_3_3_0
       (45.3 ps earlier)
     - -74.6 ps
     - +51.5 ps
     - 5
   * - and 7 delay buffers at 18 early port registers
     - -42.3 ps
     - +51.3 ps
     - 0

The incremental global route gives guides only to nets that the resizer changes after it has
started. The repair made its clock edits ahead of it, and sign-off then found the four nets of
its delay buffers open. Scratch sessions showed it: a net whose wire was destroyed, or whose pin
was disconnected and connected again by odb or by the timer's commands, got no new route
("rerouting 0 nets"), while a buffer put in by the resizer and taken out again made the route
take the net.

The second repair
-----------------

Sizing alone cannot mend a slew where the driver is already an x16 and the wire is long. The
second repair puts a BUFx12f beside the loads of such a net when they lie together, or halfway to
the worst load, wherever a load sees more than 300 ps at SS on the extraction. The banks' input
pins count too. Their views carry no transition limit, so sign-off does not judge them, but nets
into them reached 1.26 ns at SS (u_bank7 cmd_index[8]), where the bank was closed with 25 ps at
its inputs. ``make -C checks flat-sta`` now checks the slew at the banks' first cells, and it
failed on the first pass's database (1,260 ps at u_bank7/input542/A, 525 cells over 320 ps).

A first try of the second pass also put repeaters on two clock trunk nets (clknet_4_12_0 and
clknet_4_13_0, 85 um of wire to 16 and 18 leaf buffers with up to 341 ps at their inputs). That
mended the slew but made 34 leaves faster. The mean of the clock sinks fell from 545 to 527 ps
and 79 port registers went over again (63.4 ps), and re-balancing on placement estimates of the
new nets stopped the resizer (EST-0104). Clock nets get no repeater now, and those slews stay
open.

The three M6 markers over u_bank6 sit where the bank's abstract has notches and slivers of
0.05 to 1.6 um in its M6 obstruction. Obstructions of 0.3 um about the markers only moved them
by 0.75 um along the same edge. The second pass obstructs the box of the bank's M6 shapes within
1 um of each marker and routes the two nets again.

Its first try put the edits ahead of the global route, and a check of its result found 236 nets
open. The second stopped the global route (GRT-0703) on the delay buffers' open nets, the third
the resizer (EST-0104) after mixing placement estimates into the extraction. The fourth, with
the edits after the route's start, 230 repeaters, 7 delay buffers put back, 8 hold buffers and
602 nets routed again, read +10.2 ps setup and +5.5 ps hold on the extraction, took 30 minutes
in global route, and its detailed route had 18,199 markers at a tenth of its first pass and
13,701 at three tenths after 30 minutes. It was stopped there. The obstructions over the
bank's jagged M6 shapes are the first suspect, since no earlier route of this top started
above 4,922 markers.

Sign-off
--------

Whole sign-off of the repair's database, SIGNOFF FAIL (23 groups pass, 4 N/A):

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-9
     - top-route-10
   * - setup at SS
     - -38.3 ps, 1 endpoint
     - -26.1 ps, 2 endpoints (u_bank4 lrd_valid into u_lrd_merge)
   * - hold
     - pass
     - pass, +7.0 ps at FF
   * - slew over 320 ps
     - 18 pins at SS, 27 at FF, worst 565 ps
     - 7 at SS, 18 at FF, worst 565 ps
   * - port-register skew at SS
     - 70.8 ps, 120 registers over 58.8 ps
     - 51.8 ps, pass
   * - clock slew at TT
     - 65 ps
     - 35.9 ps, pass
   * - routing
     - 3 M6 markers
     - 3 M6 markers and 4 open nets
   * - LVS, parasitics
     - pass
     - the same 4 open nets
   * - IR drop, DRC, mutants
     - pass
     - pass (1.34%, sampled windows, 86.7% and 95%)

``make -C checks flat-sta FLAT_RUNS=func_SS`` on the same database: setup -23.8 ps on the same
path, hold +28.1 ps, and the new slew check at the banks' first cells fails (1,260 ps, 525 cells
over 320 ps). The other three flat runs were not run on it. ``make -C checks targets`` passed,
with the banks' clocks at 544.5 to 598.6 ps against the top registers' 579.0 ps (34.5 ps, limit
50 ps) and SLVT at 1.7% of the top's instances.

Not done: a tree whose trunk is routed on M4 and above. The tree is built on M5's resistance
(wire_rc.tcl) but its long trunk nets were routed on M2, which is the cause of both the late
branches and the trunk slew. A scratch session that set the clock's layers to M4 and above and
destroyed one trunk net's wire got no new route for it, because the incremental route takes only
nets that the resizer changed, so this was left for the next tree and route.
