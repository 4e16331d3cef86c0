relayout-20: both levels from the RTL of the flush-scan mend
=============================================================

The flush scan's mend under issue 25 item 1 (commit 6b3e53a, dequeue bursts on one macro pair)
changes the bank's RTL, so both levels are laid out again from it. The top's flow also changes for
the two misses of run relayout-19 (port-register skew and the VSS drop) and for the flat check's
input hold.

Bank
----

The bank was laid out by ``make bank-final`` at 8 threads in a scratch clone of commit 6b3e53a, in
58 min. Its stage stamps are those of the project's tree at commit fa48839 (the bank's sources,
constraints and flow are the same), so its work area was taken into the build folder, and
``make`` reruns none of its stages.

=======================  ===================  ===================
figure (sign-off)        relayout-19          relayout-20
=======================  ===================  ===================
cells after synthesis    24,508               24,505
setup, func SS           +28.5 ps             +38.3 ps
hold, FF                 +5.1 ps              +6.5 ps
power                    62.9 mW              62.9 mW
wire length              186,596 um           187,760 um
mutants, all / control   26 / 18 of 30 / 20   26 / 18 of 30 / 20
=======================  ===================  ===================

``signoff run signoff/qdm_bank.toml -j 5`` gives SIGNOFF PASS (29 groups), and
``signoff run signoff/qdm_bank_eco.toml -j 3`` gives SIGNOFF PASS (30 groups). The draw of this
RTL leaves survivor 30 (``late_next[5]`` stuck at 0 in the row write's copy order) to the bank's
own bench alone, whose copy-order run catches it. By the design's own bench, which a release
counts alone (the same configuration without the bank's bench, ``--only mutants``), the bank
catches 23 of 30; the survivors are 1, 13, 18, 20, 23, 25 and 30. ``make -C tests/scan
bank-final`` shifted 512 bits through each of the four chains of the final database with none
wrong.

Top flow
--------

The VSS drop of run relayout-19 ran along one row only, at y = 130.68 um, the top edge of the
grid in the middle channel, and rose linearly from both ends of a 48.6 um stretch to 11.5 mV in
the middle::

    y = 130.68 um   x = 16: 4.0 mV   x = 28: 7.8 mV   x = 41: 11.5 mV   x = 55: 6.2 mV   x = 64: 2.0 mV
    y = 130.14 um   every point 0.4 to 1.4 mV

pdngen had ended the channel's VSS straps at the VDD rail below (y = 130.16 um) along every upper
bank, beside the banks' M5 pins, so that rail had a stack to M5 only at x = 12.2 and 60.8 um. The
two tree buffers on it drew their current along the M1 and M2 rail. The floorplan now draws each
such strap on to the end of the longest strap of its net and copies that strap's last via stack
(commit fa48839, 67 straps in this run).

The flow read the port-register skew unlike sign-off in three ways. It took the latest arrival over
both corners, about a mean with the banks' clock pins, and it found port registers from the worst
path of each output only, 559 where sign-off counts 917. On relayout-19's final database it now
reads, corner by corner, what sign-off read::

    flow:      slow: 918 port registers from -27.2 to +60.2 ps about the mean of 525.6 ps, 1 over 58.8 ps
               fast: 918 port registers from -29.5 to +65.1 ps about the mean of 325.1 ps, 2 over 58.8 ps
    sign-off:  port_skew/func/SS/clk: 0.060019 ns, u_reconciler/cadj_delta[17] at 0.5858, mean 0.5258
               port_skew/func/FF/clk: 0.064983 ns, u_reconciler/cadj_delta[17] at 0.3902, mean 0.3252

The two late registers hang on leaves at +59 to +64 ps, with leaves at -21 to -28 ps 5 to 25 um
away. The swap stage now moves a port register more than 45 ps off the mean to the leaf within
30 um that brings it nearest the mean (within 40 ps), if its paths keep 10 ps of slack, and puts
delay cells at the next flop's SI where the move takes that hold below 10 ps (commit bf9bdd8).
A trial of the stage on relayout-19's trunk database, before the choice among leaves took the
slack into account, moved 9 port registers and read the port registers at -25.0 to +47.3 ps (SS)
and +60.1 ps (FF, one over) after its detailed route, which ended with no marker.

The flat check's port reference lies 11.5 ps before the mean of the top's registers at FF. The
swap stage therefore holds input paths to 15 ps of hold, by Vt steps and then a BUFx2 at the
register's data pin where setup has 50 ps to spare. On relayout-19's final database the Vt steps
took the worst input hold from 2.1 to 9.7 ps, and 40 paths then got a buffer.

Top layout
----------

``make top-swap TOP_CORES=8`` started from the top's synthesis against the new bank's views. It was
stopped once in placement, when the cause of the VSS drop was found, and started again from the
floorplan with the straps drawn on. Global route ended with no overflow (731,775 um), and the
base's detailed route ended with no marker after 52 min (19.5 GB). The parent make was then stopped, with its route left to finish, so that the stage
stamps of the later stages were taken from the changed scripts, and ``make top-swap TOP_CORES=10``
went on from the base's GDS.

The first closure round stopped in the second optimization iteration of its detailed route::

    [ERROR DRT-1231] Pin u_west/bank_seen_busy\[5\]$_SDFF_PN0_/SE does not have access point

The pin belongs to a scan-enable net (net10091) that the round had not changed. The router's own
pin access on the base's database found every pin reachable (``pin_access``: 81,606 pins, none
without an access point), so the fault comes with the incremental route, as the sign-off
command's notes on closing describe for ECO routes. The closure, repair, trunk and swap stages now catch DRT-1231, take the wires of
each net so named, route them globally again and start the detailed route over, at most three
times (commit 19eac77). The round then started over and did so once::

    [WARNING FLW-1033] u_west/bank_seen_busy\[5\]$_SDFF_PN0_/SE had no access point, net10091 is routed again

After that new start the round ended with 273 markers (96 shorts, 71 cut spacing, 58 end-of-line
keep-outs, 36 metal spacing, 12 end-of-line spacing), the same count through its last iterations,
on 235 nets, most of them in the south margin's link return. A route that ends with markers now
takes the nets that its marker report names out again, routes them globally and runs the
detailed route once more, at most twice (commit cc559dc). The first round's database was kept:
make was stopped after its extraction, the closure stage's stamp was written for the changed
script and set back to before that database by hand, and ``make top-swap TOP_CORES=14`` went on
from the second round, which runs the new script. A rebuild from an empty build folder runs the
first round with it as well, so its result will differ from this run's.

The second and third rounds ran the new script, and the second round's own detailed route
cleared the first round's markers without the new step:

=====================  ====================  ====================  ================  ==============
closure round          setup on its start    hold on its start     nets changed      markers
=====================  ====================  ====================  ================  ==============
1 (base extraction)    -3.4 ps               -15.3 ps              2,179             273
2                      +3.4 ps               -4.0 ps               417               0
3                      +10.5 ps              -0.5 ps               16                0
=====================  ====================  ====================  ================  ==============

The repair stage on the third round's extraction (setup +10.5 ps, hold +5.1 ps) fed three tree
buffers of late port-register branches from higher nets, and its detailed route ended with no
marker. The trunk stage found no trunk net over 300 ps and changed nothing. On the trunk's
extraction the port registers read -41.7 to +80.0 ps at SS (3 over) and -40.5 to +79.4 ps at FF
(1 over). In the swap stage the leaf move found no leaf for the three late registers::

    [INFO FLW-1024] u_link_return/lrsp_valid[14]$_SDFF_PN0_/CLK keeps its leaf, no move within 40 ps leaves 10 ps of slack
    [INFO FLW-1023] u_link_return/lrsp_valid[30]$_SDFF_PN0_/CLK at +73.4 and +51.0 ps keeps its leaf, none within reach comes within 40 ps
    [INFO FLW-1023] u_reconciler/cadj_delta[12]$_SDFFE_PN0P_/CLK at +71.8 and +50.3 ps keeps its leaf, none within reach comes within 40 ps

The leaves at the east end of the south margin fall into two groups about 115 ps apart: clkbuf_leaf_166
to clkbuf_leaf_177 at +70 to +87 ps at SS, and clkbuf_leaf_178 to clkbuf_leaf_190 at -29 to
-42 ps, 26 to 43 um from lrsp_valid[14]. A move of that register to the early group would take its
setup slack (44.1 ps at SS) below zero, and no leaf lies between. Eight tree
buffers then took SLVT, which brought SS to +49.5 ps but FF only to +67.9 ps. No input path was
under 15 ps of hold, so none was padded. The stage routed 72 nets with no marker, and the flow read
setup +11.3 ps and hold +5.05 ps on its own extraction.

Sign-off and checks
-------------------

``signoff run signoff/qdm_top.toml -j 8`` on the swap stage's database::

    FAIL  clocks       14 of 16 items passed, 258 s
        fail port_skew/func/TT/clk: 0.059327 ns (at most 0.0588), u_link_return/lrsp_valid[14]$_SDFF_PN0_/CLK at 0.4863, mean 0.427; 1 of 917 port registers over
        fail port_skew/func/FF/clk: 0.067763 ns (at most 0.0588), u_link_return/lrsp_valid[14]$_SDFF_PN0_/CLK at 0.4145, mean 0.3467; 1 of 917 port registers over
    PASS  ir           2 of 2 items passed, 564 s
    SIGNOFF FAIL qdm_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

The flow's reading of that register at FF (+67.9 ps) is sign-off's (+67.8 ps).

=========================  ====================  ====================
figure (sign-off)          relayout-19           relayout-20
=========================  ====================  ====================
setup, SS                  +10.6 ps              +11.3 ps
hold, FF                   +2.8 ps               +5.2 ps
static drop, VDD / VSS     1.34% / 1.64%         1.34% / 1.31%
worst port register        +65.0 ps (FF)         +67.8 ps (FF)
clock slew, TT             31.2 ps               32.0 ps
power                      520.0 mW              520.1 mW
wire length                680,190 um            678,478 um
DRC, LVS                   pass                  pass
mutants, all / control     27 / 18               26 / 19
groups passed              27                    29
=========================  ====================  ====================

``make checks`` on the same databases: the four-state reset check passes; scan shift passes on
the bank's four chains and on the top's 17 (512 bits through each, none wrong); the targets of
both levels pass (top SLVT 1.2%, bank 7.2%, banks' clocks 12.7 ps from the top's mean of
607.2 ps); flat timing passes at SS in both modes and fails at FF::

    all_hold           -5.2 ps at u_west/bank_ready_relay[2]$_DFF_P_/D            slack >= 0  FAIL
    top_to_bank_hold   11.7 ps at u_bank0/u_input.command_valid$_SDFF_PN0_/D      slack >= 0  PASS
    bank_to_top_hold   -5.2 ps at u_west/bank_ready_relay[2]$_DFF_P_/D            slack >= 0  FAIL

The input paths that failed in relayout-19 pass. The miss is now a path from a bank's output into
the top's register, which the top's own sign-off times through the bank's view and passes. At FF
the banks' registers reach their clock 25 ps before the top's (299.4 ps against 324.5 ps).

``make handoff-base`` wrote the base's hand-off views from these databases. The picture
qdm_top_route.png is of this layout. ``.ci/run`` (env -i, an empty HOME, a clean clone of commit
2cf588e, whose flow differs from the layout's only in records) passed in 32 min 48 s.

ECO revision
------------

``make eco-top TOP_CORES=10`` redid the revision on this base: 144 cells added, none moved, 284
nets changed, a detailed route with no marker, and no Vt swap needed on its extraction (setup
+11.3 ps, hold +5.2 ps in the flow). Its whole sign-off was not run for lack of time. A partial
run (``--only`` on slack, clocks, ir, electrical, sdc, constrained, exceptions, corners,
parasitics, routing, placement, grid, macros and lvs; out of the project's sign-off folder)
passed every group but clocks, which fails on the base's register::

    fail port_skew/func/FF/clk: 0.067593 ns (at most 0.0588), u_link_return/lrsp_valid[14]$_SDFF_PN0_/CLK at 0.4145, mean 0.3469; 1 of 917 port registers over
    SIGNOFF FAIL qdm_top_eco (not signed off): 13 passed; failed: clocks; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, antenna, power, drc, rebuilt, levels, goals, faults, record

``make -C checks eco-targets`` passed the port budgets, the link-write pins (140 on the north
edge's eastern half) and the bank's change (0%), and failed the top's change for want of the
revision's sign-off report on this database (it read relayout-19's); the edit itself reports
144 cells added and none moved of 34,782. ``make -C tests/scan scan-eco`` shifted 512 bits
through each of the revision's 17 top chains and the bank's four with none wrong.


Next
----

- The late branch at the east end of the south margin needs balancing in the tree stage, or a
  leaf for the link return's response registers between the two groups, so that
  lrsp_valid[14] can come within the limit without losing its setup.
- The flow's hold repair does not see the bank-to-top miss that flat timing finds at FF. The
  top's repair keeps 20 ps of extra hold uncertainty at the banks' clock pins; whether that
  reaches paths out of the banks was not checked.
