top-place: qdm_top with eight bank views through detailed placement
===================================================================

``make bank-views top-place`` on the RTL of commit c270bd9 with the flow of commit b3db43b,
8 threads. The bank views were written from the placed bank (run bank-place), one corner a
session, from an SDC without a driving cell on the clock.

The die is 491.04 x 245.52 um (2:1). The banks stand in two rows of four on 12 um channels
with 12 um margins, the upper row in R0 and the lower row in MX, so every bank's pins face
the spine. Port registers and steer fill the west margin, egress registers the east margin,
and the spine's cells a 6 um band along its middle. No pin is on the north edge.

.. image:: qdm_top_place.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst slack at SS (ps)
   * - top's own logic (west lanes through the grant to the ready registers)
     - +75.3
   * - from input ports (``lrd_rsp_valid[0]`` to the link-return lists)
     - +110.2
   * - to output ports (``enq_ready[2]``)
     - +154.3
   * - out of the banks (``u_bank0`` to the response relay)
     - +194.5
   * - into the banks (bank reset)
     - +357.6
   * - steer across the spine (``cmd_cell`` into ``u_bank7``)
     - +599.7
   * - tick crossing from ``ts_clk`` (bound 1176 ps)
     - +1066.0

TNS is 0 and hold at SS with ideal clocks is +9 ps. The top's own logic placed at 15,630
cells (13,516 synthesised), all LVT; 2,258 flops were swapped to scan flops and only the
reset synchronisers' four flops stay off the chains.

What failed: placement regions that fence the reconciler into the south-east corner and
the link-write registers into the north-east corner made global placement diverge
(GPL-0304), so this run has no regions and those registers sit in the margins and the
spine. Not run: global route (so the per-channel usage of review finding R12 is open),
clock tree, routing, ``signoff run --early`` on this database.
