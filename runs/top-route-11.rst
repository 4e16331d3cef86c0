top-route-11: rebuild from the sources, repair with its buffers after the route's start
====================================================================================

``make bank-final`` and ``make top-repair`` on an empty build folder, with the flow of this
commit, the RTL of commit bb95a74 and the top's stages at 8 threads (TOP_CORES). Then
``signoff run signoff/qdm_top.toml -j 8 --record`` on the repair's database and ``make eco-top``
beside it. The bank took 47 minutes to GDS and the top 4 hours 33 minutes from the bank's views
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

Sign-off
--------

The whole sign-off of the repair's database had not ended when this record was written.
