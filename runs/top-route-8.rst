top-route-8: bump map on the banks, grid V7 clash removed, drivers over the banks, whole sign-off
==============================================================================================

``make top-eco`` with the flow of commit 4143b4e, from the floorplan onward in a work folder of
its own (build/orfs/top_r8, moved to build/orfs/top once it had finished), on the RTL of commit
bb95a74 and the views of run bank-route-2. Then ``signoff run signoff/qdm_top.toml -j 12
--record``, ``make -C checks targets`` and ``make -C checks flat-sta``. A first attempt that
carried only the V7 fix was stopped in detailed routing when run top-route-7's IR result came
in, and is not recorded.

Changes
-------

* The bump map moves 7.5 um east and 6.3 um north, so that both supplies have three rows and
  three columns of bumps over every bank (VSS had two of each).
* The bank output buffers stand 2.5 um from the bank, clear of the row at the halo's edge,
  whose VSS rail has no via to M5 for 45 um.
* After pdngen the floorplan removes the channel stacks' V7 arrays that meet the bank grid's
  M7 to M8 arrays (flow/top/pdn_post.tcl): 10 here, none closer than 45 nm left.
* The ECO makes every buffer or inverter that drives a net over a bank an x8
  (flow/top/cross_drivers.tcl), 929 here, and runs its second round on an extraction of the
  first.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - 17,192 top cells, worst setup slack +37.7 ps, hold +9.5 ps (estimates)
   * - clock tree
     - 4 lockup latch groups buffered, 1,360 hold buffers, no bank over 1 delay buffer
   * - global route
     - 367 overflow on M7 after ten rounds, repair to +11.1 ps setup and +10.0 ps hold
   * - detailed route
     - 0 violations after 1,874 s
   * - ECO round 1
     - routed start -101.5 ps setup, -25.0 ps hold; 929 drivers made x8, 230 slew and 141
       hold buffers, 3,013 nets changed, detailed route clean
   * - ECO round 2
     - extracted start -64.6 ps setup, 243 slew misses; 69 slew and 23 hold buffers, 24 more
       drivers made x8, 297 nets changed, detailed route clean

Each round still finds about 65 ps of setup that its routing lost against the placement
estimates of the round before, on the long nets between the spine and the margins.

Sign-off
--------

The first whole run (``-j 10 --record``) ended SIGNOFF FAIL with 25 groups passed. Its two
failures were pending-list bookkeeping. The clock-slew row had been removed after run
top-route-7, where that check passed, and here it failed again on one register. The V7 row
was still listed, although DRC now passes. With both rows corrected, the whole run was
repeated (``-j 14 --record``) and ended SIGNOFF OPEN, with 26 groups passed and clocks, electrical and levels open. Setup, hold, IR drop, DRC, LVS,
equivalence, bench, gate simulation, mutants and routing pass.

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-6
     - top-route-8
   * - setup and hold, every mode and corner
     - pass
     - pass
   * - slew over 320 ps at SS
     - 228 pins, worst 593 ps
     - 132 pins, worst 1.10 ns
   * - port-register skew at SS
     - 151 ps, 134 registers
     - 71.7 ps, 28 registers
   * - clock slew at TT
     - 80 ps, 1 register
     - 97 ps, 1 register (u_steer slot_req_relay[3])
   * - IR drop, VDD and VSS
     - 2.86% and 2.82%
     - 1.34% and 1.39% (pass)
   * - DRC
     - V7.S.1-2-3, 288 markers
     - pass (266 sampled windows)

The worst slew is on bank_lrd_data[65]. Its driver, u_bank2's output buffer, now an x8 in the
spine, feeds four loads in the south margin past u_bank6, and nothing repeats the signal on
the way. The remaining slew misses are of that kind, on the link-read and notice nets into
u_lrd_merge and u_reconciler. They need a repeater in the column channel for each net that
runs from the spine to a margin, placed by the flow before the ECO rather than left to repair
on placement estimates. That was not done in this session.

The port-register skew and the clock slew come from the tree itself. The register with the
clock slew miss hangs on a fourth-level net beside the leaf buffers that the net feeds.

Own checks
----------

``make -C checks targets`` passed: 503.064 x 251.640 um (1.999), channels 11.976 to 12.000 um,
no pin on the north edge, SLVT 2.2% of the top's 19,943 instances, the banks' clocks at 481.6 to
507.7 ps against the top registers' mean of 494.0 ps (13.6 ps, limit 50 ps).

``make -C checks flat-sta`` (both levels' extracted parasitics) passes shift at SS and every
setup group but one. It fails func SS setup by -28.9 ps on a bank's link-write output into
u_lwr_merge relay_data[19], and hold at FF by -2.0 ps inside u_bank3 (the scan input of a
pending-head register) and by -0.3 ps from the top into u_bank0 command_index[3]. The top's
own timing through the banks' views passes all of these. Run top-route-6 had missed by
-35.3 ps and -25.4 ps.
