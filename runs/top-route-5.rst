top-route-5: rebuilt top with the grid's via stacks mended, timing ECO, whole sign-off
=====================================================================================

``make top-final TOP_CORES=8``, then ``make top-eco TOP_CORES=14``, on the RTL of commit bb95a74
with the flow of commit d7bd7cc and the views of the routed bank of run bank-route-2. Then
``signoff run signoff/qdm_top.toml -j 12 --record``, ``make -C checks targets`` and
``make -C checks flat-sta`` on the ECO's database.

Layout
------

The top was rebuilt from its floorplan because the grid's M5-to-M8 via stacks changed
(78 nm cut pitch, six rows). Global route again kept 635 overflow, and detailed routing ended
clean in 17 minutes. The ECO (flow/top/eco.tcl) then ran on the routed database with its
extracted parasitics::

    worst slack max -54.34
    worst slack min -10.85
    [INFO RSZ-0034] Found 638 slew violations.
    [INFO RSZ-0038] Inserted 520 buffers in 593 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 149 hold buffers.
    [INFO RSZ-0034] Found 109 slew violations.       (second pass, placement estimates)
    [INFO RSZ-0038] Inserted 129 buffers in 100 nets.
    [INFO FLW-0990] 1811 nets changed by the ECO

Detailed routing of the changed nets ended with 0 violations after 13 minutes. A first ECO,
on the database of run top-route-4, had repaired with the extraction alone. Its new nets then
carried no parasitics, and it left 274 slew misses of up to 1.1 ns, so the second pass was
added.

Sign-off
--------

SIGNOFF FAIL before the rows below were listed, with 24 groups passed. DRC now passes in the
266 sampled windows (1,188 s). The rest:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-4
     - top-route-5
   * - setup, func SS
     - -74 ps, 15 endpoints
     - -139 ps, 7 endpoints (u_bank7 notice_tail to u_reconciler)
   * - hold, FF
     - -27.5 ps, 22 endpoints
     - -8.9 ps, 6 endpoints
   * - slew over 320 ps at SS
     - 502 pins
     - 133 pins, worst 1.37 ns
   * - port-register skew at SS
     - 86 ps, 38 registers
     - 75 ps, 2 registers
   * - clock slew at TT
     - 254 ps, 11 pins
     - 272 ps, 10 lockup latches
   * - IR drop, VDD and VSS
     - not run (bump points off the straps)
     - 3.49% and 3.87% (limit 1.5%)
   * - DRC
     - M6.W.2, V6.S.1-2-3
     - pass

The worst setup path shows the cause of most of the slew and setup misses. The bank's output
pin drives its long top wire by itself, and repair put its buffer at the far end::

     1   86.5856    0.3928    0.4507    0.7205 v u_bank7/notice_tail[8] (qdm_bank)
     1   24.4158    0.1604    0.6283    1.3487 v u_reconciler/wire11662/Y (BUFx2_ASAP7_75t_SL)

The fix that follows is a buffer at every bank output pin, placed by the top's flow before
repair, as the top's own ports already have. The lockup latches' clock slew comes from the
nets that feed the banks' clock pins along the spine, and wants a buffer of their own. The IR
drop lies at the banks' M6 pins, under a mesh fed at one point per bump while the die draws
about 4 W/mm2, and needs a denser or wider M8 and M9. None of these was run in this pass.

The misses are listed in signoff/pending. The whole run started again with them
(``signoff run signoff/qdm_top.toml -j 14 --record``) ended SIGNOFF OPEN, with 24 groups passed
and ir, slack, clocks, electrical and levels open. Its figures are in runs/signoff.csv.

Own checks
----------

``make -C checks targets`` passed on the ECO's database: 503.064 x 251.640 um (1.999),
channels 11.976 to 12.000 um, SLVT 3.6% of the top's instances, banks' clock arrivals 475.6 to
517.3 ps against the top registers' mean of 496.2 ps (skew 21.2 ps, limit 50 ps).

Flat timing (both levels' extracted parasitics) failed: func SS setup -185.2 ps on the same
bank-to-reconciler path, and hold -6.5 ps at SS and -28.2 ps at FF from the top into u_bank0 and
u_bank4 command inputs, which the top's own timing through the bank's view does not show.
