top-route-7: bank M7 straps at the supply pins' middle, two-round ECO
=====================================================================

``make top-grt-stage`` and ``make top-final`` with the grid of commit d4cfbc5, then
``make top-eco`` with the ECO of commit f880f4b, on the RTL of commit bb95a74 and the views of
run bank-route-2. Before the ECO, ``signoff run signoff/qdm_top.toml -D
layout=build/orfs/top/results/asap7/qdm_top/base --only power,ir`` judged the flow's own
result. The V7 clash of run top-route-6 is still in this grid, so no whole sign-off was run on
it; run top-route-8 carries the fix.

Layout
------

Global route kept 337 overflow after ten rounds (M7 258), and repair ended at +10.1 ps setup
and +10.0 ps hold. Detailed routing ended with 0 violations after 1,491 s.

The ECO now runs in two rounds. The first starts from the flow's extraction and found the
routed top at -71.1 ps setup and -16.4 ps hold, with 533 slew misses. It split no tree net
(this tree has none that crosses a bank), inserted 47 hold buffers and changed 994 nets. An
extraction of its routing then showed what its last pass, on placement estimates, had missed::

    worst slack max -73.59
    [INFO RSZ-0034] Found 331 slew violations.

The second round repaired those on the extraction (26 setup endpoints to +6.4 ps, 45 slew
buffers, 8 hold buffers, 195 nets changed), and its detailed route ended with 0 violations.

``signoff run signoff/qdm_top.toml --only slack,clocks,electrical,routing`` on the ECO's
database:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-6
     - top-route-7
   * - setup, func SS
     - pass
     - -60.5 ps on 8 endpoints (u_bank0 notice_valid into u_reconciler seen_tail)
   * - hold
     - pass
     - pass (+1.7 ps)
   * - slew over 320 ps at SS
     - 228 pins
     - 181 pins, worst 532 ps
   * - port-register skew at SS
     - 151 ps, 134 registers
     - 107 ps, 31 registers (u_steer slot_req_relay[3] early)
   * - clock slew at TT
     - 80 ps, 1 register
     - pass
   * - routing
     - pass
     - pass

The slew misses and the setup miss lie on nets that run over a bank from the spine to the
south margin. Repair cannot put a repeater over a bank, and on placement estimates it left
weak drivers at the spine end, such as a BUFx2 wire buffer driving four loads 115 um away
across u_bank7 (532 ps). The ECO now makes every buffer or inverter that drives such a net an
x8 (flow/top/cross_drivers.tcl), 934 of them on this database. The late-register cluster of
run top-route-6 did not recur, and this tree had no net for the split to act on. The early
register (slot_req_relay[3]) hangs on a net of the tree's fourth level, beside the leaf
buffers it feeds.

IR drop
-------

The analysis of the flow's result before the ECO:

.. list-table::
   :header-rows: 1

   * - Supply
     - top-route-6
     - top-route-7
   * - VDD
     - 2.86%, 20 mV at the banks
     - 1.16%, 8.1 mV at the banks (pass)
   * - VSS
     - 2.82%, 19.7 mV at the banks
     - 2.83%, 19.8 mV on the bank output buffers under u_bank0; 11.9 mV (1.70%) at the banks

The straps at the pins' middle removed the 15 mV in the banks' own M6 pins, and each of
those segments now carries 3.8 mA over 0.544 um. VSS stays high for two reasons. The bump
map put two rows and two columns of VSS bumps over each bank and three of VDD, so the map now
moves 7.5 um east and 6.3 um north, where both supplies get three of each (doc/plan.rst,
Power grid). And the VSS rail of the row at the halo's edge, where the bank output buffers
stood 1.5 um from the bank, has no via to M5 for 45 um, so those buffers' current dropped
19.8 mV along it. The buffers now stand 2.5 um from the bank. Both changes went into run
top-route-8.
