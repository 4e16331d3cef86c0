top-route-11: rebuild from the sources, repair with its buffers after the route's start
====================================================================================

``make bank-final`` and ``make top-repair`` on an empty build folder, with the flow of this
commit, the RTL of commit bb95a74 and the top's stages at 8 threads (TOP_CORES). Then a first
``signoff run signoff/qdm_top.toml -j 8 --record`` on the repair's database, ``make -C checks
flat-sta`` on it, a Vt swap stage (``make top-swap``) and the whole sign-off again on the swap's
database. The bank took 47 minutes to GDS and the top 4 hours 33 minutes from the bank's views
to the repair's GDS, of which the base route to GDS took 78 minutes, the three closure rounds
2 hours 20 minutes and the repair 55 minutes.

The rebuild repeated run top-route-10 up to the repair. The base and all three closure rounds
ended with the same three M6 markers over u_bank6, and the repair read the same start::

    worst slack max -38.28
    [INFO FLW-0965] port registers from -78.0 to +72.9 ps about the sinks' mean of 582.1 ps, 125 over 58.8 ps

Causes and changes
------------------

The delay buffers at early port registers now follow the start of the incremental global route,
since that route gives guides only to nets that the resizer makes after it starts. Four of their
nets were open in top-route-10. Here the same 7 buffers went in after the start, and no net was
left without a wire after the detailed route (the stage now warns of any).

Setup repair is followed by a pass of sizing alone at a 15 ps margin. After the repair the
timer read +15.1 ps setup and +5.2 ps hold, on the extraction for unchanged nets and placement
estimates for new ones.

repair_design reads wire loads in this stage (EST-0027) and does not see the slew that the
extraction gives. A cell load over 290 ps on the extraction now gets a BUFx12f halfway from its
driver. Clock nets and the banks' pins are left out. There were 21, among them net13791 with
565 ps at place7418/A.

The three M6 markers sat where the guides of two nets stepped between M7 columns on M6, in
gcells over u_bank6 where the bank's M6 obstruction leaves only notches and slivers down to
0.048 um. A scratch session on the base route widened the two nets' M6 and M7 guides over the
bank to 1.2 um beyond their M7 columns, destroyed their wires and ran the detailed router
alone on 4 threads. It started from 37 markers in its first pass and ended with none after
81 minutes. The repair now does the same for every net that the closure's last route left
with a marker against a bank, and its detailed route ended with none::

    [INFO FLW-0989] bank_notice_tail\[46\]: M6 and M7 guides over u_bank6 widened to 264.42 15.39 271.38 120.84
    [INFO FLW-0989] bank_notice_nonempty\[6\]: M6 and M7 guides over u_bank6 widened to 339.66 14.25 345.48 121.98
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Repair
     - top-route-10
     - top-route-11
   * - delay buffers
     - 7, ahead of the route's start
     - 7, after it
   * - repeaters on slow cell loads
     - none
     - 21
   * - nets routed again
     - not recorded
     - 575 changed, and the 2 marked nets
   * - detailed route
     - 3 M6 markers
     - 0 markers, 49 minutes on 8 threads
   * - nets without a wire
     - 4
     - 0

Vt swap
-------

The first sign-off, on the repair's database, passed routing, LVS and parasitics, and failed
only on the pending rows of the open nets and the M6 markers, which nothing failed under any
more. Setup missed by 1.7 ps on the same path as before, through six LVT cells, and the flow's
own extraction read the same. A last stage (flow/top/swap.tcl) gives the LVT cell with the most
delay on the worst path its SLVT twin, which has the same footprint and pins, until setup reads
5 ps or hold would fall. One cell was enough::

    worst slack max -1.69
    [INFO FLW-0992] u_lrd_merge/u_select/_0825_: AO32x1_ASAP7_75t_L to AO32x1_ASAP7_75t_SL, worst setup 7.5 ps
    worst slack max 7.47
    worst slack min 7.44

Sign-off
--------

Whole sign-off of the swap's database, SIGNOFF FAIL: 26 groups pass, electrical is open on the
listed slew, and two groups fail on bookkeeping. Slack failed only because the pending row of
the setup miss was still in force and nothing failed under it (the row is removed). Levels
failed because no sign-off run of the bank had judged the bank's GDS of this rebuild. The bank's
whole sign-off, ``signoff run signoff/qdm_bank.toml -j 7 --record``, then passed (SIGNOFF PASS,
28 groups), and a third run of the top's was started beside it. The third run read SIGNOFF FAIL
with 27 groups passing, electrical open on the same slew, and levels failing again, most
likely because the check is made when a run begins and the bank's run was still going then. ``signoff run
signoff/qdm_top.toml --only lock,levels --out build/signoff_levels/qdm_top`` after the bank's run
passed levels. The only class left at the top is the clock leaf-buffer slew.

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-10
     - top-route-11
   * - setup at SS
     - -26.1 ps, 2 endpoints
     - +7.5 ps
   * - hold at FF
     - +7.0 ps
     - +7.4 ps
   * - slew over 320 ps
     - 7 pins at SS, 18 at FF, worst 565 ps
     - 5 at SS, 17 at FF, all clock leaf-buffer inputs, worst 340.4 ps
   * - clocks (clock slew, port-register skew)
     - pass
     - pass
   * - routing
     - 3 M6 markers, 4 open nets
     - pass
   * - LVS, parasitics
     - the same 4 open nets
     - pass
   * - DRC (266 of 1,326 windows), IR drop, mutants
     - pass
     - pass

``make -C checks flat-sta`` on the repair's database, before the swap, read setup +0.6 ps at func
SS, where the views read -1.7 ps. Slew at the banks' first cells still fails in every run (1,266
ps at SS at u_bank7/input542/A, 525 cells over 320 ps). Hold fails at FF by 3.9 ps in func and 2.4
ps in shift at u_west/g_enq[2].u_lane/entry1_data[15], an input path of the top, where sign-off's
worst hold over all endpoints is +7.4 ps. The launch there is referred to u_steer's registers on
clkbuf_leaf_36 and the capture comes from clkbuf_leaf_66, whose leaf takes 129 ps. Why sign-off's
port budgets pass it was not traced.

``make eco-top`` ran once on the repair's database, before the swap stage existed: 140 cells
added, 0 moved, and its detailed route ended with no marker after 50 minutes. Its run from the
swap's database was stopped to free the cores for the sign-off runs, and no revision was signed
off.

Not done: the clock trunk on M4 and above, which the remaining slew needs.
