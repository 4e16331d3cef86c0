relayout-19: both levels again from the repaired RTL
====================================================

The repairs of the issue on row writes, slot grants, link-read routing and near-dequeue RETRY
change the bank (items 1 and 4, commits f9b4530 and ae0c34c) and the top (items 2 and 3, commits
ce33150 and ca948ad), so both levels are laid out again from the sources, with the flow of commit
fd15179 (M7 at full capacity in global route, as in run top-route-18). The run started from an
empty build folder on a new build machine, at 8 threads for each level.

Bank
----

``make bank-final`` took 46 min 31 s, and ``signoff run signoff/qdm_bank.toml -j 6`` on its
database gives SIGNOFF PASS (29 groups)::

    PASS  mutants      2 of 2 items passed, 991 s
    SIGNOFF PASS qdm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=======================  ===================  ===================
figure (sign-off)        bank-signoff-3       relayout-19
=======================  ===================  ===================
cells after synthesis    23,558               24,508
setup, func SS           +29.2 ps             +28.5 ps
hold, FF                 +7.5 ps              +5.1 ps
static IR drop           0.85%                0.85%
power                    62.8 mW              62.9 mW
wire length              177,540 um           186,596 um
mutants, all / control   26 / 20 of 30 / 20   26 / 18 of 30 / 20
=======================  ===================  ===================

The first sign-off of this bank failed its record group only, on the figures that the repairs
move (cells, area, wire length and the workload's window), and passed once runs/signoff.csv
carried them. Its mutants group passed with the two bench tests of commit c0b7dc7; without them
the bank caught 24 of 30. Sign-off ran again on the final RTL of commit 22b30d5 (the bench holds
the top's RTL) and gives SIGNOFF PASS (29 groups) with the same figures. The ECO revision's bank,
the same bank, gives SIGNOFF PASS (30 groups) on that RTL.

``make -C tests/scan bank-final`` traced the four chains of the final database against the flow's
chain report and shifted 512 bits through each with none wrong (1,188 and 1,189 flops, 22 s).

Top placement
-------------

The link-read return of item 3 keeps a successor for each of the 128 {bank, entry} pairs, and the
top grows from 13,532 to 26,490 cells after synthesis (3,167.7 um2, 3,283 flops). Placements of the top against the CI
bank (placed, ideal clocks, SS) in a scratch clone judged each step before the full run:

===================================================  ===========  ====================
top placement                                        worst slack  worst path
===================================================  ===========  ====================
one list per lane                                    -176.4 ps    link return lookup
two lists per lane, lookup in two halves             -237.4 ps    reconciler
same, reconciler in the north margin                 -425.3 ps    reconciler
same, reconciler under u_bank7 (commit b7ccfaa)      -6.2 ps      west port ready
===================================================  ===========  ====================

With one list per lane the lookup loop fanned its select out along the south margin and back
through a 128-to-1 mux in one cycle. Two lists per lane, taken in turn, give each list two cycles
for its lookup, split by a register. The reconciler, spread over the margin's width beside the
larger return, then missed on its select among the eight banks' notice buses, and compressed
under u_bank7 it meets. A compact placement of the return itself into the south-east corner did
not legalise (DPL-0036).

Top layout
----------

``make top-swap TOP_CORES=8`` ran from the bank's views (picture of the placed top:
relayout-19_top_place.png). With the bank's routed views the placed top read -147.2 ps, on a west
port's ready path through the steer's arbitration (-6.2 ps against the CI bank). The tree stage's
repair left one endpoint failing, u_link_return lrsp_valid[5] at -51.9 ps (an lrd_rsp input path
to a register that global placement put far along the south margin). Global route then ended
with congestion::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1063343        399417           37.56%             6 /  0 / 5990
    M4             1018524        302209           29.67%             6 /  0 / 5875
    M6             1109823        340551           30.69%             7 /  1 / 31697
    M7             2641009        360380           13.65%             1 /  6 / 1664
    Total          7550859       1812045           24.00%            22 / 18 / 45553
    [INFO GRT-0018] Total wirelength: 1159788 um

against no overflow and 665,883 um in run top-route-18. The overflow is horizontal, along the
south margin, where the link return's 15,000 cells lie in a strip 13 um tall and 500 um long and
its successor table's trees run along it. The run was stopped there. The die's area is a locked
goal (126,000 to 127,000 um2), so no margin can grow for the return.

Gate-level simulation
---------------------

``signoff run signoff/qdm_bank_eco.toml -j 5`` on the repaired bank, with the FIFO return of
commit 9bbbed3 in the top's RTL, failed its gatesim group on all 24 runs::

    FAIL  gatesim      0 of 24 items passed, 611 s
        fail synth/test=workload: fails from seed3, ones: %Error: qdm_link_return.sv:77: Assertion
        failed in qdm_tb.dut.u_link_return.g_list[0]: link-read list of lane 0 overflows

The return's overflow assertion read a depth counter that, from a random or all-ones start, read
full at the first edge, before the core reset's synchroniser had released. The counter fed
nothing else, and the synthesised top holds no trace of it, so commit 22b30d5 takes both out; the
unit test keeps its own check (with 8 places it fails on misrouted answers).

Next
----

The link-read return goes back to a FIFO per lane, of 32 places, and the west ports limit the
dequeues outstanding on each lane to what that FIFO holds, so that every response still reaches
its entry at any latency. At the normal latency no ready drops for it, and the top returns to
about its former size (commit 9bbbed3: 17,342 cells after synthesis). The reconciler keeps its
former place along the south margin (commit 2a16edc). ``make top-swap TOP_CORES=8`` started
again from the top's synthesis at 06:41.

==================================  ====================  ====================
top, from synthesis                 two lists per lane    FIFO and lane limit
==================================  ====================  ====================
cells after synthesis               26,490                17,342
cells placed                        not kept              21,489
placed worst slack (ideal clocks)   -147.2 ps             -73.5 ps
after the tree stage's repair       -51.9 ps              +9.3 ps, hold +10.0
global route overflow               45,553                0
global route wire length            1,159,788 um          713,846 um
after global route's repair         not reached           +10.1 ps, hold +10.0
==================================  ====================  ====================

The placed worst path of the second run is an input, lrd_rsp_valid[3] into its lane FIFO's read
pointer, which the tree stage's repair mended. Global route ended with no overflow on any layer,
and the first detailed route ended with no marker after 42 min 45 s (19.1 GB at its peak); the
stage's final report reads setup +17.5 ps and hold -10.0 ps, which the closure rounds that
follow repair. Review finding R12 is closed on this route. The first closure round mended hold
to +5.1 ps with 144 buffers and changed 1,835 nets.

That run was stopped in the first closure round's detailed route, because commit 22b30d5 (below)
changed the top's RTL. Without the assertion's counter ABC maps the top differently (45,859 lines
of the netlist differ, for the same logic), so a database of the earlier RTL would not be rebuilt
from the committed files. ``make top-swap TOP_CORES=8`` started again from synthesis at 08:04:
17,664 cells after synthesis, placed worst slack -21.3 ps, +11.1 ps after the tree stage's
repair, and a global route with no overflow (733,454 um) at +11.3 ps and hold +10.0 ps after its
repair. The first detailed route ended with no marker after 47 min 26 s (19.2 GB). On its
extraction the first closure round read setup -29.8 ps and hold -6.5 ps, mended them to +7.0 ps
(u_lrd_merge relay_data[31]) and +5.2 ps, and its detailed route ended with no marker (database
closure/round1.odb at 09:54).

The session stopped in the second round's detailed route, and ``make top-swap TOP_CORES=8`` went
on from round 1 in the next session (the cache had survived): the second round (setup +0.2 ps,
hold +1.7 ps on its extraction, 55 nets changed) and the third (+5.5 ps and +5.1 ps, 2 nets
changed) each routed with no marker.

Repair and swap stages
----------------------

The repair stage stopped in its detailed route::

    [ERROR DRT-0222] Pin clkbuf_3_3_0_clk_regs/Y is not visited by any guide
    [ERROR DRT-0222] Pin clkbuf_5_17_0_clk_regs/Y is not visited by any guide

Its move of late port-register branches up the tree had taken clkbuf_3_3_1_clk_regs and
wire12095 off nets whose only loads they were, which left two nets with a driver alone. Commit
bcea70e removes such a buffer, and each buffer above it left without a load. The stage then
routed 757 changed nets with no marker, and the trunk and swap stages followed (10 hold swaps,
setup +10.9 ps and hold +5.2 ps in the flow).

Sign-off of that database (``signoff run signoff/qdm_top.toml -j 6``) failed on three items::

    fail port_skew/func/SS/clk: 0.069786 ns (at most 0.0588), u_reconciler/cadj_delta[17]$_SDFFE_PN0P_/CLK at 0.6187, mean 0.5489; 3 of 917 port registers over
    fail slew/func/TT: 70.785 ps (at most 60), u_west/answer_seen[0]$_SDFF_PN0_/CLK; 1 of 3031 pins over
    fail drop/VSS: 1.5427 % (at most 1.5), 10.8 mV at clkbuf_5_8_0_clk_regs (40.932, 130.68)
    SIGNOFF FAIL qdm_top (not signed off): 27 passed; failed: ir, clocks, record

(record failed only on figures that runs/signoff.csv still held from run top-route-15). The
repair stage had estimated the port registers at -31.0 to +48.4 ps about the flow's mean before
routing; on the trunk's extraction they read -37.8 to +66.1 ps, 6 over, and no stage after the
repair looked at them. u_west answer_seen[0], the lane count's finish register, lies 107 um from
its leaf buffer with no leaf nearer (75.8 ps of clock slew at SS in the flow; no other register
passed 40 ps). The drop peaks along one channel row at y = 130.68 um, from x = 40.4 to 46.3 um,
where clkbuf_5_8_0_clk_regs and clkbuf_5_9_0_clk_regs stand 5.4 um apart on the same rails.

Commit b7bcd07 gives the swap stage, which works on the trunk's extraction, three more steps:
tree buffers from the leaf up take their SLVT twins (same footprint) for each port register more
than 45 ps late, until it is within 25 ps of the mean; a register whose clock pin slews over
50 ps at SS gets a BUFx12 halfway from its leaf buffer; and the second of two tree buffers in one
row within 8 um moves two rows up. The nets of every instance added or moved are routed again,
and setup and hold are mended on the new extraction. A retap of the late branches, tried first in
a dry run, left +73.7 ps, because no higher net lies within reach of the reconciler's leaves. On
this run the stage swapped 27 tree buffers (port registers -31.9 to +46.4 ps about the flow's
mean, none over), buffered answer_seen[0], moved 23 tree buffers off shared rails, and routed
119 nets again.

Sign-off of the top
-------------------

``signoff run signoff/qdm_top.toml -j 7 --record`` on the swap stage's new database::

    FAIL  clocks       13 of 16 items passed, 340 s
        fail port_skew/func/SS/clk: 0.060019 ns (at most 0.0588), u_reconciler/cadj_delta[17]$_SDFFE_PN0P_/CLK at 0.5858, mean 0.5258; 1 of 917 port registers over
        fail port_skew/func/TT/clk: 0.062669 ns (at most 0.0588), ... 2 of 917 port registers over
        fail port_skew/func/FF/clk: 0.064983 ns (at most 0.0588), u_reconciler/cadj_delta[17]$_SDFFE_PN0P_/CLK at 0.3902, mean 0.3252; 2 of 917 port registers over
    FAIL  ir           1 of 2 items passed, 604 s
        fail drop/VSS: 1.6394 % (at most 1.5), 11.5 mV at clkbuf_5_8_0_clk_regs (40.932, 130.68)
    PASS  mutants      2 of 2 items passed, 1720 s
    PASS  drc          3 of 3 items passed, 2356 s
    SIGNOFF FAIL qdm_top (not signed off): 27 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ====================  ==========================  ==========================
figure (sign-off)          top-route-15          relayout-19, first swap     relayout-19, clock ECOs
=========================  ====================  ==========================  ==========================
cells after synthesis      13,532                17,664                      17,664
setup, func SS             +13.8 ps              not kept                    +10.6 ps
hold, FF                   +5.2 ps               not kept                    +2.8 ps
port skew, worst corner    within 58.8 ps        +69.8 ps (SS)               +65.0 ps (FF)
clock slew at TT           under 60 ps           70.8 ps                     31.2 ps
VSS drop                   1.48%                 1.54%                       1.64%
power                      518.9 mW              not kept                    520.0 mW
wire length                653,971 um            not kept                    680,190 um
=========================  ====================  ==========================  ==========================

The far register's buffer mended the clock slew. The SLVT swaps took the reconciler's port
register from +69.8 to +60.0 ps at SS but only from +68.0 to +65.0 ps at FF, where a Vt step
moves a buffer's delay by about a third as much. The flow read the same database at +48.4 ps
at most: it takes the latest arrival over its two corners about a mean that includes the banks'
clock pins, and sign-off takes each corner about the mean of the top's registers. Of the 23
buffers that the rail rule moved, legalisation put clkbuf_5_9_0_clk_regs back in its row, and
clkbuf_5_8_0_clk_regs took an SLVT cell for skew, so the drop there rose to 1.64%. The record
group wrote the new figures to runs/signoff.csv.

The project's checks on this database (``make checks``): the four-state reset check passes, both
levels' targets pass (top SLVT 1.5%, bank clocks 558.3 to 586.4 ps against the top registers'
558.9 ps), and the scan shift passes on the final databases, 17 chains of the top with its banks
and 4 of the bank, 512 bits each with none wrong. Flat timing passes at SS and fails at FF::

    all_hold           -11.2 ps at u_west/g_enq[3].u_lane/entry0_data[11]$_DFFE_PP_/D slack >= 0  FAIL
    top_to_bank_hold   11.4 ps at u_bank0/u_input.command_lane[1]$_DFF_P_/D       slack >= 0  PASS
    bank_to_top_hold   7.7 ps at u_west/bank_ready_relay[6]$_DFF_P_/D             slack >= 0  PASS

The failing path starts at enq_qid[47], and its input delay counts from the flat check's port
reference, u_bank7 history2_descriptor[84] at 293.0 ps, against a mean of 304.5 ps over the
top's registers; sign-off's own budget for the port passes. In run top-route-15 the same kind of
path read +1.9 ps.

ECO revision
------------

``make eco-top`` on this base: the edit put the 140 link-write pins on the north edge from 488.1
to 501.9 um, added 140 port buffers and wire drivers on lwr_valid[0] and lwr_valid[3] (142 cells
added, none moved, 282 nets changed), and its detailed route ended with no marker. The bank's
sign-off of the revision (``signoff run signoff/qdm_bank_eco.toml -j 8``, on the bench of commit
cce4d06) gives SIGNOFF PASS (30 groups). ``make -C tests/scan scan-eco`` traced the revision's 17
chains against the base's chain report and shifted 512 bits through each with none wrong
(pictures: qdm_top_route.png, qdm_top_eco_route.png).

The top's sign-off of the revision (``signoff run signoff/qdm_top_eco.toml -j 8``) failed, beside
the base's port skew and VSS drop, on output setup::

    fail output_setup/func/SS: -0.01262 ns (at least 0), u_core_reset/second$_DFF_PN0_/QN to lwr_valid[3]; 1 of 376 endpoints miss, by 0.01262 ns in all

The path runs from the core reset's second flop through its buffers, the AND gate of
lwr_valid[3], the BUFx2 port buffer of the base and the edit's BUFx6f wire driver and port buffer
to the north edge; the edit had read it at +49.3 ps on placement estimates. That run was stopped
before its drc and mutants groups. Commit ab275f8 adds a stage after the revision's detailed
route that extracts it in a session of its own and swaps cells on the worst path to SLVT. It read
-12.3 ps and swapped three cells (place7747, eco_port_buffer_lwr_valid_3, u_core_reset _5_):
setup +10.6 ps, the base's path. The routed database was renamed to the new stage's input by
hand rather than routed again.

Sign-off of the revision on that database (``signoff run signoff/qdm_top_eco.toml -j 10
--record``)::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed, 971 s
    PASS  drc          3 of 3 items passed, 1524 s
    SIGNOFF FAIL qdm_top_eco (not signed off): 28 passed; failed: ir, clocks; not applicable: antenna, rebuilt, faults, record

Setup is +10.6 ps and hold +2.8 ps; the clocks and ir items are the base's (port skew +64.9 ps at
FF, VSS drop 1.64%). ``make -C checks eco-targets``::

    west_input_delay       173 ports, 0 otherwise                       -max 612 ps from clk                     PASS
    response_output_delay  89 ports, 0 otherwise                        -max 588 ps from clk                     PASS
    link_write_pins        140 pins, 0 astray                           140, north edge east of 251.532 um       PASS
    qdm_top_changed        142 added, 0 moved, 0.576%                   at most 3% of 24671                      PASS
    qdm_bank_changed       0 added, 0 moved, 0.000%                     at most 3% of 28600                      PASS
    ECO targets: pass

``make handoff`` rebuilt both revisions' views from this run's databases (exit 0).

Not run on these databases: the release runs (``--release``), and ``make signoff`` in one go.

Next
----

The row-write mend of commit 6b3e53a (dequeue bursts on one macro pair) changes the bank, so both
levels are to be laid out again from it. A bank relaid from it in a scratch clone met timing
(setup +38.3 ps, hold +6.5 ps, 24,505 cells after synthesis) and passed every sign-off group but
mutants (25 of 30); with the bank bench's copy-order test of the same commit, the mutants group
passes (26 of 30, ``--only`` run). The top's swap stage needs its port-skew measure corner by
corner about sign-off's mean, a move of the late port registers that gains at FF, and a rail rule
that places the moved buffer itself.
