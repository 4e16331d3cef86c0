top-route-6: bank outputs buffered, lockup clock buffers, M8 and M9 within 2 um, whole sign-off
===========================================================================================

``make top-place``, ``make top-grt-stage`` and ``make top-eco`` with the flow of commit a8bf645,
on the RTL of commit bb95a74 and the views of the routed bank of run bank-route-2. Then
``signoff run signoff/qdm_top.toml -j 8 --record`` and ``make -C checks flat-sta`` on the ECO's
database. The global-route stage ran twice at once by mistake (a second make started before
the first had finished), so its log is the second run's; both read the same tree database.

Changes
-------

The causes found in run top-route-5 each got a fix:

* Every bank output gets a BUFx4 1.5 um outside its pin after global placement
  (flow/top/bank_buffers.tcl), 1,256 in all, so the bank's own driver sees only a stub.
* The lower lockup latches get one clock buffer for each group of them, beside the group
  (flow/top/cts_post.tcl), four in all.
* Repair at the tree stage and in the ECO keeps 35 ps of hold uncertainty at the banks' clock
  pins instead of 10 ps, because flat timing read hold into the banks up to 20 ps worse than
  the views.
* M8 straps are 2 um at 6 um pitch, and each bump column stands on a band of four 2 um M9
  straps at 5 um pitch. The old 3.2 um M9 straps were wider than the kit's stated 2 um limit
  (M9.W.5), which the deck checks only above 4 um. Each bump is taken as a 16 um pad, with
  feed points every 3 um along each strap under it (flow/top/bumps.tcl).

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - 17,226 top cells, worst setup slack +25.1 ps, hold +8.8 ps (estimates)
   * - clock tree
     - 1,224 hold buffers, nearly all on the bank inputs' new margin; slack +18.0 / +10.0 ps
   * - global route
     - 453 overflow after ten rounds (M7 368), setup -75.2 ps repaired to +11.6 ps
   * - detailed route
     - 0 violations after 1,043 s
   * - ECO
     - routed start -24.6 ps setup and -52.0 ps hold; 185 + 100 slew buffers, 96 hold
       buffers, 978 nets changed, detailed route clean

Sign-off
--------

SIGNOFF FAIL, with 23 groups passed. Setup and hold now pass at every mode and corner, so their pending rows were
removed. The rest:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-5
     - top-route-6
   * - setup, func SS
     - -139 ps, 7 endpoints
     - pass
   * - hold, FF
     - -8.9 ps, 6 endpoints
     - pass
   * - slew over 320 ps at SS
     - 133 pins, worst 1.37 ns
     - 228 pins, worst 593 ps (u_lrd_merge and u_reconciler in the south margin)
   * - port-register skew at SS
     - 75 ps, 2 registers
     - 151 ps, 134 registers
   * - clock slew at TT
     - 272 ps, 10 lockup latches
     - 80 ps, 1 register (u_steer slot_req_relay[3])
   * - IR drop, VDD and VSS
     - 3.49% and 3.87%
     - 2.86% and 2.82% (limit 1.5%)
   * - DRC
     - pass
     - V7.S.1-2-3, 288 markers in 266 sampled windows

The slew misses lie on nets that the ECO changed. Its second repair pass worked from
placement estimates, and the routes through the crowded south margin came out longer, so
the ECO now runs a second round on an extraction of the first round's routing.

The port-register skew comes from one tree net. CTS and its clock-net repair fed nine leaf
buffers in the south margin from a buffer in the spine (wire10221), across u_bank6, and the
leaves under it reached their registers about 150 ps after the mean::

     9   54.90   23.40   78.21  486.13 ^ wire10221/Y (BUFx16f_ASAP7_75t_SL)
    10    9.28   34.38  203.52  689.65 ^ clkbuf_leaf_180_clk_regs/Y (BUFx12_ASAP7_75t_L)

The ECO now gives such loads a buffer of their own at their centre (flow/top/clock_split.tcl),
so that the wire over the bank carries one load.

The IR drop at the banks (20 mV) is mostly inside the banks' M6 supply pins. The analysis feeds
each bank's current into the middle of each pin, and ir/VDD.current.csv shows 3.4 mA on each
pin's 3.2 um of M6 between that point and the nearest V6 cut, about 15 mV. The top's own cells
dropped at most 5 mV. The grid now puts M7 straps of both supplies 0.544 um either side of the
pins' middle (commit d4cfbc5), which needs a rebuild from the floorplan.

The DRC markers lie in the spine, where a channel stack's V7 (M5 to M8) and the bank grid's
M7 to M8 array meet at one M8 strap, now 2 um wide. The floorplan now removes such stack V7
arrays after pdngen (flow/top/pdn_post.tcl), which left no V7 cuts closer than 45 nm in the
next floorplan's grid.

Own checks
----------

Flat timing (both levels' extracted parasitics) passes hold into the banks at FF (+29.9 ps) and
hold out of them (+0.6 ps). It fails bank-to-top setup at SS by -35.3 ps on u_lrd_merge
relay_data[77], which the top's own timing through the bank's view passes, and hold at FF by
-25.4 ps on u_link_return, behind the late tree net above, with the input's budget counted
from an early register.
