top-route-18: M7 keeps all its tracks in global route
=====================================================

``make top-swap`` at 8 threads from the top's tree stage of run top-route-15, which is unchanged,
with two changes to the flow on branch m7-adjust (commits f569d1e and 9b15b5c), in a work tree
and build folder of its own. Sign-off and the ECO revision on the new base follow below as far as
they ran.

Cause
-----

The global route of run top-route-15 keeps 22 overflow (review finding R12). Its cells are one
track over, 4 wires on 3 tracks on M7 over the lower-row banks, and the detailed route puts the
same wires there with no marker. flow/top/grt_pre.tcl gave M7 a 15% capacity adjustment. At the
top M7 carries no cell pin, and the overflow cells lie over the banks, where M7 wires only pass
through, so the adjustment held back tracks that the detailed router uses. Global route itself warned::

    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 0%

Judged at global route first, on copies of the tree database at 3 threads (global route with pin
access, as the stage runs it, and no repair):

=====================  ========  ===================  ==================
M7 adjustment          overflow  by layer             wire length
=====================  ========  ===================  ==================
15% (top-route-15)     22        M4 3, M6 3, M7 16    705,330 um
5%                     6         M4 4, M7 2           707,842 um
0%                     0         none                 665,883 um
=====================  ========  ===================  ==================

Change
------

- flow/top/grt_pre.tcl sets the M7 adjustment to 0. M6 stays at 25%.
- flow/top/trunk.tcl skips its detailed route when no net changed. In run top-route-15 that route
  took 17 min and wrote a DEF identical to its input.

Result
------

==============================================  ==================  ==================
figure                                          top-route-15        top-route-18
==============================================  ==================  ==================
global route overflow                           22                  0
global route wire length                        705,330 um          665,883 um
global route stage                              9 min 14 s          3 min 48 s
setup at global route before repair, endpoints  -107.6 ps, 34       -67.8 ps, 37
setup at global route after repair              +17.0 ps            +13.8 ps
hold buffers at global route (endpoints)        97 (63)             119 (116)
first detailed route, markers left              4                   0
first detailed route, elapsed                   53 min 55 s         39 min 27 s
routed wire length                              652,276 um          625,237 um
closure round 1 on extraction, setup and hold   -67.5 ps, -23.7 ps  -23.6 ps, -13.8 ps
closure round 1 hold buffers (endpoints)        278 (261)           37 (30)
closure round 1 nets changed                    2,107               1,634
closure round 2 on extraction, setup and hold   +5.6 ps, -1.8 ps    +17.9 ps, +5.9 ps
closure rounds 2 and 3, nets changed            126 and 12          41 and 0
closure round 3 on extraction, setup and hold   +5.5 ps, +4.3 ps    +17.8 ps, +5.9 ps
repair: setup endpoints, Vt swaps, slew nets    10, 45, 14          0, 0, 80
trunk stage on extraction, setup and hold       +13.8 ps, +4.1 ps   +19.8 ps, +8.1 ps
swap: hold swaps, registers moved, swaps after  2, 1, 1             0, 1, 0
global route to the swap stage's GDS            about 5 h 10 min    3 h 24 min
==============================================  ==================  ==================

With M7 at its full capacity the notice buses take straighter routes over the banks, the routed
wire length falls by 4%, and the first detailed route ends clean in three quarters of the time.
The closure rounds have less to mend. The third round changed no net and still ran a detailed
route of the whole top (closure.tcl has no skip like the trunk stage's). The trunk stage added no
repeater and, with the new skip, wrote a DEF identical to the repair stage's in under two
minutes. The swap stage moved u_steer slot_req_relay[3] off a tree net, as in run top-route-15,
routed it with no marker and read hold +8.1 ps on the extraction of that route, so no Vt swap
was needed.

The first ``make eco-top`` ran the trunk stage again. Content stamps are taken when make reads
its makefiles, and trunk.tcl had been edited after ``make top-swap`` started, so the second make
found the stamp changed. The rerun wrote a DEF and netlist identical to the repair stage's, as
the first run had, and was stopped in its final report. ``make -t top-swap`` then marked the
swap stage's results as current, and the ECO revision and sign-off were started again.

Sign-off
--------

``signoff run signoff/qdm_top.toml -j 7 --record`` in the work tree, against the bank's sign-off
report of run top-route-11 (the bank is unchanged)::

    PASS  ir           2 of 2 items passed, 454 s
    PASS  mutants      2 of 2 items passed, 1336 s
    PASS  drc          3 of 3 items passed, 1785 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS qdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================  ==========================  ==========================
figure (sign-off)         top-route-15                top-route-18
========================  ==========================  ==========================
setup, func SS            +13.8 ps                    +19.8 ps
hold, FF                  +5.2 ps                     +8.0 ps
IR drop VDD, VSS          1.34%, 1.48%                1.34%, 1.30%
power                     518.9 mW                    518.4 mW
top cell area             2,795.2 um2                 2,763.6 um2
wire length, on M7        653,971 um, 117,845 um      625,814 um, 130,997 um
========================  ==========================  ==========================

The worst setup path runs from u_bank4 lrd_lane[0] into u_lrd_merge relay_data[58], and the
worst hold path from u_steer slot_wait[7] into cmd_op[15] SI at FF.

Checks on this base
-------------------

``make -C checks targets`` passes (top SLVT 1.3%, channels 11.976 to 12.000 um, bank clocks 536.5
to 572.9 ps against the top registers' mean of 537.0 ps, 35.9 ps apart). ``make handoff`` rebuilt
every view. ``make -C checks flat-sta`` passes at SS (setup +25.4 ps, hold +20.1 ps) and fails at
FF in both modes by 0.5 ps on one path from a bank into the top::

    all_hold           -0.5 ps at u_reconciler/waiting_relay[5]$_SDFF_PN0_/D      slack >= 0  FAIL
    bank_to_top_hold   -0.5 ps at u_reconciler/waiting_relay[5]$_SDFF_PN0_/D      slack >= 0  FAIL

The path starts at u_bank5 u_input.notice_waiting. The same path on the top's database with the
bank's FF view, in a session of the flow's own loading, reads +12.6 ps:

==========================================  ============  ==============
path at FF                                  flat          through view
==========================================  ============  ==============
top clock to u_bank5/clk                    141.6 ps      141.8 ps
u_bank5/clk to its notice_waiting pin       174.7 ps      181.4 ps
arrival at the reconciler register          386.2 ps      392.4 ps
capture clock at the reconciler register    370.7 ps      363.9 ps
slack                                       -0.5 ps       +12.6 ps
==========================================  ============  ==============

Two things differ by about 7 ps each. The view's clock-to-output arc is slower than the bank's
flat netlist, at clock transitions of 17.0 and 18.6 ps, and the top's register tree is slower in
the flat check than in the flow's session, although both read the same FF library files and the
same SPEF of the top. A scratch rerun of flow/top/bank_views.tcl on the routed bank narrowed the
first. The FF view's arc from clk to notice_waiting is 190.0 ps rising and 190.8 ps falling at
1.44 fF, before the top's 5% early derate, which gives the 181.4 ps above. The flat bank gives
about 183.9 ps before derate. The view is written with the clock port at the 27 ps that a BUFx2
would give, and at the 17 ps that the top's tree delivers the arc is 1.8 ps faster. Removing the
bank constraints' derates from that session left the arc unchanged. About 5 ps of the first
difference, and all of the second, were not traced. The
capture register hangs on the tree repair buffers wire10823 and wire10822 under
clkbuf_4_3_0_clk_regs, at 363.9 ps the latest of the reconciler's notice registers. The swap
stage's second hold loop judges register-to-register paths only, so it did not see this one. Not
traced further in this run.

Because flat timing fails, the flow change stays on branch m7-adjust and main keeps the flow of
run top-route-15.

ECO revision
------------

``make eco-top`` on this base (33.5 min), then ``signoff run signoff/qdm_top_eco.toml -j 7
--record`` and ``make -C checks eco-targets``::

    SIGNOFF PASS qdm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    qdm_top_changed        144 added, 0 moved, 0.719%                   at most 3% of 20018                      PASS
    ECO targets: pass

Setup +19.8 ps (lwr_valid[1] output setup +58.1 ps), hold +8.0 ps, IR drop 1.34% on VDD and 1.30%
on VSS. The figures of both sign-off runs and the layout pictures of the new base and its
revision were committed on branch m7-adjust (afb5fd0), with the flow change.

Branch m7-adjust did not survive the replacement of the build machine, so its commits are gone.
The two flow changes were made again on main in commit fd15179, with the skip extended to the
closure stage, for the relayout of issue 25's repairs (run relayout-19). The figures above stand
as this run's record.
