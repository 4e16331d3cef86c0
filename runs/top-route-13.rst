top-route-13: trunk repeaters trimmed at the leaf outputs, at SS and FF
=======================================================================

``make top-swap`` on run top-route-12's repaired top, with the flow of this commit at 8 threads,
which ran the trunk stage again (same repeaters, same route) and the swap stage. Then
``signoff run signoff/qdm_top.toml -j 6 --record``, ``make eco-top`` and the revision's top
sign-off, ``make -C checks flat-sta``, and ``signoff run signoff/qdm_bank.toml --release``.

Cause
-----

Run top-route-12 trimmed each trunk repeater by Vt to the delay from the tree buffer's input to
the leaf inputs, at SS only. The repeaters sharpen the slew at the leaf buffers, which then run
faster, and more so at FF. The east leaves' outputs came 19 ps early at SS and 37 ps early at FF,
and hold was +1.4 ps on u_rsp_relay relay_data[7] into rsp_cell[7], launched on one of them.

Change
------

The trunk stage now records, on the repair's extraction before the repeaters, the mean delay from
the tree buffer's input to its leaf outputs at SS (late) and at FF (early)::

    [INFO FLW-1001] clknet_4_12_0_clk_regs: 18 leaf inputs, worst slew 330.9 ps, 129.1 ps from its driver's input to the leaf inputs, 197.1 ps at SS and 132.4 ps at FF to the leaf outputs
    [INFO FLW-1001] clknet_4_13_0_clk_regs: 16 leaf inputs, worst slew 340.4 ps, 134.7 ps from its driver's input to the leaf inputs, 203.6 ps at SS and 136.3 ps at FF to the leaf outputs

The swap stage tries the nine Vt pairs (RVT, LVT, SLVT) of each repeater and its tree buffer, and
keeps the pair with the smallest larger miss of the two corners::

    [INFO FLW-1008] trunk_repeater_0 takes BUFx4f_ASAP7_75t_R and clkbuf_4_12_0_clk_regs takes BUFx12_ASAP7_75t_SL, +12.5 ps at SS and -15.1 ps at FF from the leaf outputs before its repeater
    [INFO FLW-1008] trunk_repeater_1 takes BUFx4f_ASAP7_75t_R and clkbuf_4_13_0_clk_regs takes BUFx12_ASAP7_75t_R, +13.7 ps at SS and -29.3 ps at FF from the leaf outputs before its repeater

A Vt step moves a buffer's FF delay by about a third of its SS delay, so no pair brings the
leaves back at both corners. The leaves stay 15 and 29 ps early at FF. The same footprint keeps
every wire. The Vt swaps for setup (2 cells) and for hold (4 cells, down to a 5 ps target) then
ran as before::

    worst slack max 15.86
    worst slack min 5.09

Result
------

=============================  ==================  ==================
figure                         top-route-12        top-route-13
=============================  ==================  ==================
east leaves against before     -19 ps SS, -37 FF   +13 ps SS, -29 FF
setup in the flow (SS)         +11.0 ps            +15.9 ps
hold in the flow (FF)          +1.4 ps             +5.1 ps
port registers about the mean  -39.6 to +58.7 ps   -44.4 to +53.8 ps
cells swapped by Vt            4 + 4 + 4 trims     2 + 4 + 4 trims
=============================  ==================  ==================

Whole sign-off of the swap's database::

    SIGNOFF PASS qdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make eco-top`` from it added 140 cells, moved none, and routed with no marker (739, then 4, 3
and 0 in the router's passes). The revision's whole sign-off, run after its hold row was removed
from signoff/pending (a ``--only slack`` run found nothing under it), gave::

    SIGNOFF PASS qdm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with the same setup and hold as the base, and ``make -C checks eco-targets`` passed (140 added,
0 moved, 0.649%). The release runs, each with an --out of its own::

    SIGNOFF FAIL qdm_bank (not signed off): 28 passed; failed: mutants
    SIGNOFF FAIL qdm_top (not signed off): 29 passed; failed: levels

The bank's own bench catches 24 of 30 mutants (80%, 85% needed). The top's levels check fails
only because the bank's release run fails. The ECO revision's release runs::

    SIGNOFF FAIL qdm_bank_eco (not signed off): 29 passed; failed: mutants
    SIGNOFF PASS qdm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The revision's configuration reads the bank revision's report from its plain sign-off run
(build/signoff/qdm_bank_eco), which passes. With ``-D bank_report=`` naming the release run's
report, ``--only levels`` fails (``report.json says FAIL``), so the revision is not released
either.

``make -C checks flat-sta`` on this database: setup +18.1 ps at func SS; hold -4.0 ps at FF in
func and -3.2 ps in shift on the input port path into u_west/g_enq[2].u_lane/entry1_data[15];
bank input slew 1,266 ps at SS (525 over). The check now prints its port reference::

    port reference: u_steer/cmd_index[48]$_DFF_P_/CLK at 300.7 ps; mean clock arrival 328.9 ps over 2291 top registers, 298.7 ps over 37800 bank registers

Flat, the mean takes in the bank registers and puts the reference 28 ps before the top's mean,
which the top's sign-off uses, so every input's early arrival moves by as much.

Repeaters on the nets into the banks (not in the result)
--------------------------------------------------------

The banks' data pins carry no transition limit in their views, so neither the flow nor
sign-off judged the nets into them. The extraction gives 525 bank inputs over 320 ps at SS on
217 nets, up to 1.27 ns at u_bank7 cmd_index[8], whose BUFx5 (place6708) sits at the west edge
370 um from the pin with 88 fF of wire. A new stage (flow/top/inputs.tcl, ``make top-inputs``,
not part of ``make all``) set the kit's 320 ps as the design's limit and ran repair_design on
placement estimates::

    [INFO FLW-1022] estimates: 548 bank inputs over 320 ps, worst 1013.6 ps at u_bank7/cmd_index[7]
    [INFO RSZ-0038] Inserted 419 buffers in 254 nets.
    [INFO FLW-1024] 419 cells added, 669 nets changed by the bank input repair

The incremental global route of the 669 nets took 30 minutes, against seconds for the 8 trunk
nets, and gave::

    worst slack max -1563.92
    [INFO FLW-1025] global route: 262 bank inputs over 320 ps, worst 7762.0 ps at u_bank6/cmd_cell[15]

The worst path ends at u_bank6 cmd_cell[15], where the repeater wire14472 drives 224 fF of
estimated wire with 2.58 ns of wire delay, which points to a route several times the pins'
distance. The stage was stopped in its detailed route. The spine already carries the steer's
wires, and the repeaters were not given room or layers there. The plan for the next rebuild is to
put the limit on the views' data pins, so that the closure repairs these nets with the rest.
