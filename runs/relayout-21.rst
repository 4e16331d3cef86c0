relayout-21: the top's swap stage again, for the port register's skew and the flat hold miss
=============================================================================================

Run relayout-20 left two misses on the top, both made in its last stage's timing: the clock of
u_link_return lrsp_valid[14] at +59.3 ps (TT) and +67.8 ps (FF) from the mean of the top's
registers, against 58.8, and flat timing's hold of -5.2 ps at FF from u_bank2 ready into u_west
bank_ready_relay[2]. The bank, the top's stages up to its trunk stage and their databases are
those of relayout-20. Only the swap stage (flow/top/swap.tcl) changed, and make reran it alone.

Port register
-------------

The register hangs on clkbuf_leaf_169_clk_regs, one of ten leaves at the east end of the south
margin that share net12097, the output of the tree's wire12098 (BUFx16f). On the swap stage's
extraction of relayout-20 that net delays its leaves by 82 ps at SS and 87 ps at FF, from -47.6
to +39.6 ps about the mean at FF. Its route has 97 um of M2 and 60 um of M3 and 11 um of M4::

    net12097   loads 10   M2 96.8 um   M3 60.5 um   M4 10.8 um

The buffer comes from the tree stage, and the net has had these layers since the global-route
stage, whose guides give it 119 um of M2 and 70 um of M3, although the flow gives clock nets M4 to
M8. That stage's first route, run again in a scratch session on the tree stage's database with
the stage's own settings, already gives it 120 um of M2 and 71 um of M3, while it counts 372 clock
nets. A global route of that net alone from no wires, in a scratch run on the swap stage's
database where the other nets put no demand on the grid, gave it guides on M4 to M6 only. Why
the full route does not hold the clock layers for this net was not traced. Two other tree nets
above the leaves have more than 20 um on M2 or M3 (clknet_3_6_1_clk_regs, 48 um of M3, and
clknet_5_7_0_clk_regs, 39 um of M2); the rerun first route gives the latter 2 um of M2, so its
M2 came from a later incremental route.

Routing net12097 again in the swap stage would bring its 103 registers earlier, by about 45 ps
if the wire's resistance halves on M4 to M6 (an estimate, not a run). The
paths out of them were mended for hold against the late clock: 192 endpoints outside the group
have under 70 ps of hold from it at FF, the worst 13.3 ps. That fix belongs in the global-route
stage, ahead of every hold repair, and would take the top through every routing stage again, so
it was not made in this run.

The register's own move was blocked by its data path, not by its clock: the input path from
lrd_rsp_valid[2] ends in six hold buffers in a row (u_link_return hold13902 to hold13858), with
+19.2 ps of setup at SS and +79.5 ps of hold at FF. The swap stage's move of a late port register
to a nearby leaf now takes hold buffers out of the data pin's path where the earlier clock leaves
30 ps of hold at FF (commit 5656e24).

Bank-launched hold
------------------

Flat timing at FF read -5.2 ps from u_bank2 ready into u_west bank_ready_relay[2], where the
flow read +6.9 ps through the bank's fast view. Inside the bank, flat timing takes 183 ps from the
bank's clock pin to its output buffer and the view 196 ps. Most of that gap is the bank's own
early derate of 5%, which the view leaves out. Paths into the banks already keep 20 ps of hold uncertainty at the
banks' clock pins for the same reason, but paths out of them had only the top's 10 ps. The swap
stage now pads paths that a bank launches to 20 ps of hold in the flow's reading, with an
HB4xp67 at the receiving register's data pin where its setup has 50 ps to spare.

Swap stage
----------

``make top-swap TOP_CORES=14`` reran the swap stage alone from the trunk stage's database of
relayout-20, in 38 min with its final report and GDS::

    [INFO FLW-1035] u_link_return/lrsp_valid[14]$_SDFF_PN0_/D: u_link_return/hold13858 taken out
    [INFO FLW-1035] u_link_return/lrsp_valid[14]$_SDFF_PN0_/D: u_link_return/hold13904 taken out
    [INFO FLW-1035] u_link_return/lrsp_valid[14]$_SDFF_PN0_/D: u_link_return/hold13584 taken out
    [INFO FLW-1025] u_link_return/lrsp_valid[14]$_SDFF_PN0_/CLK moved from clknet_leaf_169_clk_regs to clknet_leaf_182_clk_regs, -37.3 and -36.2 ps estimated
    [INFO FLW-1027] u_reconciler/length[13]$_DFFE_PP_/SI: 4 delay cells for 25.4 ps of hold before the move
    [INFO FLW-1028] u_lrd_merge/relay_data[9]$_DFF_P_/D: bank_hold_0 for 5.3 ps of hold
    [INFO FLW-1028] u_west/bank_ready_relay[2]$_DFF_P_/D: bank_hold_1 for 6.9 ps of hold
    [INFO FLW-1028] u_rsp_relay/relay_data[36]$_DFF_P_/D: bank_hold_2 for 19.7 ps of hold
    [INFO FLW-1018] 7 tree buffers swapped to SLVT for late port registers
    [INFO FLW-0999] 97 nets routed again
    [INFO FLW-1016] 0 routing violations after the detailed route
    [INFO FLW-0965] slow: 918 port registers from -39.9 to +39.8 ps about the mean of 570.3 ps, 0 over 58.8 ps
    [INFO FLW-0965] fast: 918 port registers from -39.5 to +39.4 ps about the mean of 345.8 ps, 0 over 58.8 ps

On its own extraction the flow read setup +8.5 ps and hold +5.0 ps.

Sign-off and checks
-------------------

``signoff run signoff/qdm_top.toml -j 8`` on the swap stage's database gives SIGNOFF PASS::

    PASS  clocks       16 of 16 items passed, 416 s
    PASS  drc          3 of 3 items passed, 2317 s
    SIGNOFF PASS qdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    port_skew/func/FF/clk: 0.039619 ns (at most 0.0588), u_reconciler/cadj_delta[18]$_SDFFE_PN0P_/CLK at 0.3063, mean 0.346
    setup/func/SS: 0.005274 ns (at least 0), lrd_rsp_valid[2] to u_link_return/lrsp_valid[14]$_SDFF_PN0_/D

=====================================  =====================  =====================
figure (top sign-off)                  relayout-20            relayout-21
=====================================  =====================  =====================
verdict                                FAIL (clocks)          PASS (30 groups)
port skew, worst of SS, TT and FF      +67.8 ps (FF)          -40.0 ps (SS)
setup, func SS                         +11.3 ps               +5.3 ps
hold, FF                               +5.2 ps                +5.2 ps
static drop, VDD and VSS               1.34% and 1.31%        1.34% and 1.31%
clock slew at TT                       32.0 ps                32.0 ps
power                                  520.1 mW               520.1 mW
wire length                            678,478 um             678,508 um
mutants, all / control                 26 of 30 / 19 of 20    26 of 30 / 19 of 20
=====================================  =====================  =====================

The worst setup path is now the moved register's own input path, at +5.3 ps. A trial of the move
on the trunk stage's database, outside the flow, read +33.6 ps there, with the shortened net's
wire left out of the extraction; the stage read +8.5 ps on its own extraction after the route.

The project's checks on the same databases all pass: ``make -C checks flat-sta`` (flat timing at
SS and FF in both modes; bank to top hold at FF +8.8 ps into u_west bank_ready_relay[1], top to
bank hold +11.7 ps, setup at SS +17.7 ps, slew at the banks' first cells at most 274.7 ps),
``make -C tests/xcheck``, ``make -C tests/scan scan-sim`` (4 bank chains and 17 top chains,
512 bits through each with none wrong, on the bank's and the swap stage's 6_final.odb), and
``make -C checks targets`` (top SLVT 1.2%, bank 7.2%, bank clocks within 11.9 ps of the top's
mean of 606.4 ps).

``make handoff-base`` wrote the base's hand-off views from these databases, and the picture
qdm_top_route.png is of this layout. ``.ci/run`` (env -i, an empty HOME, a clean clone of commit
5656e24) passed in 36 min 10 s, and on commit 4dd61ae, whose changes are records and pictures,
in 31 min 37 s.

ECO revision
------------

``make eco-top TOP_CORES=6`` redid the revision on the new base: 144 cells added, none moved, 284
nets changed, and a detailed route with no marker after its first optimization iteration (788
violations after the initial pass). The steps of ``make eco-signoff`` were then run one by one:
``signoff run signoff/qdm_bank_eco.toml -j 4`` (the bank is relayout-20's, unchanged) and
``signoff run signoff/qdm_top_eco.toml -j 10`` with the base's views and results give::

    SIGNOFF PASS qdm_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS qdm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The revision reads setup +6.6 ps at SS (the same input path into lrsp_valid[14]), hold +5.2 ps
at FF, output setup +46.2 ps at lwr_valid[2], port registers within 40.2 ps of the mean, VDD
1.34% and VSS 1.31% of drop, 520.2 mW and 693,011 um of wire, and its frozen group finds no
change to the base's logic, tree, placement, outline or pins. ``make -C checks eco-targets``
passes (west inputs 612 ps and responses 588 ps from clk, 140 link-write pins on the north
edge's eastern half, the top's change 144 added and 0 moved, 0.571% of 25,224, the bank's 0%),
and ``make -C tests/scan scan-eco`` shifted 512 bits through each of the revision's 17 top
chains and the bank's four with none wrong. ``make handoff-eco`` rewrote the revision's hand-off
views, and qdm_top_eco_route.png is of the revision.

Left as it is
-------------

Tree nets above the leaves that run on M2 and M3 (net12097 and two more, above) were not routed
again, since the hold repairs of this layout were made against their delays. The cause lies in
the global-route stage, ahead of every later repair, and was traced no further than its first
route.
