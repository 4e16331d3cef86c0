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
closure/round1.odb at 09:54). The second round changed 55 nets and was routing when this record
was last written (09:57).
