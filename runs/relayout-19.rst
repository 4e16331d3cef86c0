relayout-19: both levels again from the repaired RTL
===================================================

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
the bank caught 24 of 30.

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

``make top-swap TOP_CORES=8`` started from the bank's views at 05:47 and had not ended when this
record was written.
