top-route-4: first routed top and its first whole sign-off
==========================================================

``make top-grt-stage top-route top-final TOP_CORES=8`` (route and final with 14 threads) on the
RTL of commit bb95a74 with the flow of commit 050f59a and the views of the routed bank of run
bank-route-2, then ``signoff run signoff/qdm_top.toml -j 10 --record`` with the configuration
of that commit.

Layout
------

Global route kept 635 overflow after ten rounds, as in run top-route-3. The repairs on its
parasitics then took 15 minutes instead of 40::

    [INFO RSZ-0034] Found 580 slew violations.
           final | ... |  -36.167 | ... | u_reconciler/seen_tail\[3\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 167 hold buffers.
    Took 16 seconds: global_route -end_incremental ...

Detailed routing ended clean after 14 minutes, and neither global nor detailed routing found an
antenna violation::

    Completing 100% with 0 violations.
    [INFO DRT-0267] cpu time = 02:45:21, elapsed time = 00:14:14, memory = 12239.01 (MB), peak = 16216.16 (MB)
    [INFO ANT-0002] Found 0 net violations.

The final stage merged the bank's GDS into the top's (90 MB). The layout picture is
runs/qdm_top_route.png.

Sign-off
--------

SIGNOFF FAIL, 20 groups passed. The failed groups and their first lines:

.. list-table::
   :header-rows: 1

   * - Group
     - Finding
     - Cause and action
   * - slack
     - setup -74 ps at SS (15 of 5,800 endpoints, u_bank4 to u_lrd_merge), hold -27 ps at FF
       (22 endpoints, top scan paths into u_west)
     - The repair ran on global-route parasitics. flow/top/eco.tcl repairs on the extracted
       ones.
   * - electrical
     - 502 pins over the 320 ps slew limit at SS, worst 465 ps in u_lrd_merge
     - Long top wires driven by small cells, same ECO.
   * - clocks
     - port-register skew 86 ps against 58.8 ps (38 of 874 registers, u_steer), clock slew
       254 ps at TT on scan_lockup_lower_3 (11 pins)
     - Open. The lockups hang on the banks' clock-pin nets, which are long at the top.
   * - drc
     - 989 of M6.W.2 and 49,893 of V6.S.1-2-3 in 266 sampled windows
     - The via stacks from the channel's M5 straps to M8 had M6 pads 1.15 um tall and V6 cuts
       34 nm apart. flow/top/pdn.tcl now gives them a cut pitch of 78 nm and six rows.
   * - ir
     - no bump point lay on its net's M9 strap
     - pdngen puts the VSS straps first (x = 6.8 + 40i um). The bump map and the plan now
       follow the straps.
   * - crossings
     - the tick synchronizer and the two reset synchronizers were not listed
     - Listed in signoff/qdm_top.toml with their reasons.
   * - equiv, rtl
     - 32 bank scan inputs differ from the RTL through the lockup latches
     - The banks' scan inputs are held at 0 in the comparison, since the banks ignore them
       while scan_en is low.

With the configuration changes, ``--only equiv,rtl,crossings`` passed (build/signoff/top_logic).
``levels`` stays OPEN while the bank's own run is OPEN on its mutants. The run's figures
are in runs/signoff.csv (setup -0.074 ns, hold -0.027 ns, 657,629 um of wire, 517 mW with
each bank at its own 62.8 mW).

Flat timing on this database (``make -C checks flat-sta``) read func SS setup -137.3 ps on the
same bank-to-merge path and FF hold -27.5 ps, 63 ps worse in setup than the top's own timing
through the bank's view.
