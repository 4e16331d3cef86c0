top-route-15: hold mended again after the register move
=========================================================

``make top-swap`` at 8 threads with the flow of this commit, from run top-route-14's trunk stage,
which is unchanged. Then ``signoff run signoff/qdm_top.toml -j 7 --record``,
``make -C checks flat-sta`` and ``make -C checks targets``, and the ECO revision on the new base.

Cause
-----

Sign-off of run top-route-14 read hold +0.2 ps at FF from u_link_return g_list[1] slot[5][4]
into lrsp_valid[13] SI, a scan path that is timed in both modes. The swap stage had mended hold
to +5.2 ps on the trunk stage's extraction, and then moved u_steer slot_req_relay[3] off the tree
net clknet_4_8_0_clk_regs and routed that net and clknet_leaf_72_clk_regs again, with no timing
read after the reroute. slot[5][4] is clocked from clknet_4_8_0_clk_regs through
clknet_leaf_178_clk_regs, and lrsp_valid[13] from clknet_4_9_0_clk_regs. On the new routing the launch clock arrives at 289.6
ps at FF and the capture clock at 346.7 ps, with 25.2 ps of reconvergence credit.

Change
------

flow/top/swap.tcl now writes the database after the register move and its route, extracts that
copy in a session of its own (OpenRCX, the platform's rules), reads the result at both corners
and runs the hold loop again. The loop is the one that
runs before the move, now a procedure: the cell with the most delay on the worst hold path takes
the next slower Vt with the same footprint, unless setup falls below its floor. The second pass
judges register-to-register paths only, because the flow's port delays are not sign-off's port
budgets. On run top-route-14's database the flow read -0.8 ps from enq_qid[26] into u_west
g_enq[2] entry1_data[2], where sign-off read +20.4 ps.

First attempt
-------------

The first version extracted in the swap stage's own session and then wrote its database. The
stage mended the path with one swap, as below, but the database it wrote was not the one it had
routed: ``extract_parasitics`` rewrites the wires of the database that it reads. The database
grew from 92.8 to 108.6 MB, its DEF shrank from 46.0 to 30.4 MB, and sign-off's lvs group
failed::

    FAIL  lvs          6 of 7 items passed, 437 s
            fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 13.116 124.317 um

The ECO revision's detailed route on that database counted 510,656 violations at 30% of its
first pass, against 694 at the end of that pass on run top-route-14. Both runs were stopped. The
extraction now runs in a session of its own (flow/top/closure_extract.tcl, as between the closure
rounds).

Result
------

The swap stage's log::

    [INFO FLW-1016] 0 routing violations after the detailed route
    worst slack max 13.78
    worst slack min 0.22
    [INFO FLW-1011] u_link_return/g_list[1].u_list/slot[5][4]$_DFFE_PP_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, worst hold 5.2 ps
    [INFO FLW-1012] 1 cells swapped to a slower Vt for hold
    worst slack max 13.78
    worst slack min 5.24

The stage took 35 minutes, 30 of them in the detailed route of the two clock nets.

Whole sign-off of the stage's database, with ``--record``::

    SIGNOFF PASS qdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======================================  ====================  ====================
figure (sign-off)                        top-route-14          top-route-15
=======================================  ====================  ====================
setup, func SS                           +13.8 ps              +13.8 ps
hold, func and shift FF                  +0.2 ps               +5.2 ps
hold, func SS                            +23.8 ps              +23.8 ps
output hold, FF                          +19.8 ps              +19.8 ps
IR drop VDD / VSS                        1.34% / 1.48%         1.34% / 1.48%
power, workload at TT                    518.9 mW              518.9 mW
=======================================  ====================  ====================

The worst hold path at FF is now u_steer g_order[3].g_other[7] cross_bit into
g_order[7].g_other[0] cross_bit SI, a scan path. Only hold_slack_ns changed in
runs/signoff.csv.

``make -C checks flat-sta`` on this database passes in both modes at SS and FF::

    flat timing func SS: pass    all_setup +19.2 ps, all_hold +23.8 ps, bank_input_slew 266.2 ps, 0 over
    flat timing shift SS: pass
    flat timing func FF: pass    all_hold +1.9 ps at u_west/g_enq[2].u_lane/entry1_data[2]$_DFFE_PP_/D
    flat timing shift FF: pass   all_hold +2.5 ps at the same pin
    port reference at FF: 289.8 ps, mean clock arrival 309.7 ps over 2291 top registers, 288.1 ps over 37800 bank registers

The worst flat hold is now the input port path from enq_qid[26], timed from the check's own port
reference, which the flow read at -0.8 ps and sign-off at +20.4 ps (its port budget). On run
top-route-14's first swap database the same pin read +2.4 ps. ``make -C checks targets`` passes
with the figures of run top-route-14 (SLVT top 1.4%, bank clocks 543.6 to 587.4 ps against the
top registers' mean of 551.0 ps).

ECO revision on this base
-------------------------

``make eco-top`` from the new swap database (edit and route at 8 threads), then
``signoff run signoff/qdm_top_eco.toml -j 7 --record`` and ``make -C checks eco-targets``. The
edit did as on run top-route-14: 140 port buffers and four BUFx6f wire drivers on lwr_valid[0]
to lwr_valid[3], 144 cells added and none moved, 284 nets changed. Whole sign-off::

    SIGNOFF PASS qdm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup is +15.7 ps at func SS, lwr_valid[1] +25.0 ps, and hold +5.2 ps at FF on the base's path.
Only hold_slack_ns changed in runs/signoff.csv. ``make -C checks eco-targets``::

    west_input_delay       173 ports, 0 otherwise                       -max 612 ps from clk                     PASS
    response_output_delay  89 ports, 0 otherwise                        -max 588 ps from clk                     PASS
    link_write_pins        140 pins, 0 astray                           140, north edge east of 251.532 um       PASS
    qdm_top_changed        144 added, 0 moved, 0.708%                   at most 3% of 20329                      PASS
    qdm_bank_changed       0 added, 0 moved, 0.000%                     at most 3% of 27442                      PASS
    ECO targets: pass

``make handoff-base handoff-eco`` rebuilt both revisions' views from this run's databases (exit
0). The layout pictures made by ``make top-picture`` from the base's and the revision's routed
databases are byte for byte those of run top-route-14 (runs/qdm_top_route.png,
runs/qdm_top_eco_route.png).

Release runs
------------

``signoff run signoff/qdm_top.toml --release -j 7`` with an --out of its own and
``-D bank_report=`` naming the base bank's release report (qdm_top.toml now names the bank's
report, as the revision's configuration does; run top-route-14's base release had read the bank
revision's report)::

    SIGNOFF FAIL qdm_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
        fail qdm_bank: .../release/qdm_bank/report.json says FAIL

``signoff run signoff/qdm_top_eco.toml --release -j 6`` with ``-D bank_report=`` naming the bank
revision's release report::

    SIGNOFF FAIL qdm_top_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
        fail qdm_bank: .../release/qdm_bank_eco/report.json says FAIL

Every other bar passed in both, mutants, drc and record included. The bank release runs of run
top-route-13 fail on mutants alone and were not repeated; the bank is unchanged.
