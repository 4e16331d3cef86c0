# Bampton-QDM

Queue-descriptor store for a switch traffic manager: 4,096 queues in eight hardened bank
partitions (`qdm_bank`, eight two-port SRAMs each) under `qdm_top`, in ASAP7 at 850 MHz. Four
enqueue and four dequeue lanes enter on the west edge; dequeue responses, link writes, link
reads and credit adjustments leave on the east edge.

The RTL was repaired at both levels for four faults (row writes of pending-head entries on a busy
macro, slot grants under a backlog, link-read routing at long latencies, near-dequeue RETRY), with
a further mend of the row writes under dequeue bursts (commit 6b3e53a). Both levels were built
from that RTL by the committed flow from an empty build folder, in stages and with no stage
stamp set by hand (run rebuild-22). Both levels give SIGNOFF PASS, and the project's own checks
(four-state reset, scan shift, floorplan and mission targets, flat timing) pass on them.
The ECO revision, redone as a script on the new base, gives SIGNOFF PASS at both levels and
meets its own targets. The design is **not signed off** as a release: `make signoff` has not
run in one go, and the bank misses its release bar on mutants (see Open).

The RTL at this commit is newer than those layouts. Resolved pending-head entries are now
copied to their rows through a read port of their own (commit 0609383), so that a dequeue
accepted after its queue's previous answer is never RETRY for want of free entries at a
link-read latency of 4 or less; the scheduler run of the bench checks it under rated traffic
(run entries-23). The bank laid out on this RTL, with a slew margin in its repair, gives SIGNOFF
PASS (setup +36.0 ps, hold +7.4 ps), and so does its ECO revision, which is the same bank. The
top on it has been built through its swap stage, whose hold mend for scan inputs is new (commit
of this README); its sign-off and the top's ECO revision were running at this commit, so neither
is yet signed off.

![routed top with its eight banks](runs/qdm_top_route.png)

## Status

| level | furthest stage | sign-off | run |
|---|---|---|---|
| `qdm_bank` | RTL of commit 6b3e53a: routed, GDS | **SIGNOFF PASS** (29 groups) | runs/rebuild-22 |
| `qdm_top` | RTL of 6b3e53a: routed, three closure rounds, a repair on its own extraction, Vt swaps, clock ECOs and slew repeaters of the swap stage, GDS with the banks merged | **SIGNOFF PASS** (30 groups) | runs/rebuild-22, commit 298ec43 |
| `qdm_bank_eco` | the base bank, unchanged | **SIGNOFF PASS** (30 groups) on the RTL of 6b3e53a | runs/rebuild-22 |
| `qdm_top_eco` | `make eco-top` on the base of rebuild-22: link-write pins to the north edge's eastern half, 144 cells added and none moved | **SIGNOFF PASS** (31 groups), setup +6.9 ps, hold +6.0 ps | runs/rebuild-22, commit 298ec43 |
| `qdm_bank` on the RTL of 0609383 | routed, GDS, with the bank flow of bd65f5a | **SIGNOFF PASS** (29 groups), setup +36.0 ps, hold +7.4 ps; as `qdm_bank_eco`, **SIGNOFF PASS** (30 groups) | runs/entries-23 |
| `qdm_top` on the RTL of 0609383 | routed through the swap stage, GDS | first swap stage: every group but slack (hold -3.1 ps at one scan input); after the stage's new hold pass, running | runs/entries-23 |

The earlier layouts needed no ECO script or metal change outside the flow: every repair, swap and
move of the top is a flow stage that names no instance, and runs again on the new layout. The only
ECO script is the ECO revision's (eco/), which is redone on the new base.

RTL freeze: the RTL was frozen at commit bb95a74. The freeze was lifted for the four repairs and
for the row writes of resolved entries, each commit naming its item: f9b4530 and 6b3e53a (row
writes), ce33150 (slot grants), 14a0d92 and ca948ad, 9bbbed3 (link-read return), ae0c34c
(near-dequeue RETRY), 0609383 (item 1 of issue 37, a read port for the copies). The layouts of
run relayout-19 are of the RTL before 6b3e53a, those of runs relayout-20, relayout-21 and
rebuild-22 of the RTL from 6b3e53a to before 0609383. Any other RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Targets

| target | measured | run, commit |
|---|---|---|
| 4 enqueues and 4 dequeues per cycle | 4.000 and 4.000, with every queue of a bank in one macro pair | bench `workload`, sign-off of the bank, runs/rebuild-22 |
| dequeue latency at most 11 cycles | 11 | same runs |
| bank setup at SS, func (slack at least 0) | +38.3 ps | sign-off of the bank, runs/rebuild-22 |
| bank hold at FF, func and shift | +6.5 ps | same |
| bank static IR drop at most 1.0% (share of 2.5%) | 0.85% (SRAMs estimated at their Liberty and 2 mW) | same |
| top setup at SS, func and shift | +7.4 ps | sign-off of runs/rebuild-22, commit 298ec43 |
| top hold at FF, func and shift | +6.0 ps (+27.2 ps at SS) | same |
| ECO revision: 612 ps west inputs, 588 ps responses, `lwr_*` on the north edge's eastern half, at most 3% of instances added or moved | budgets met, 140 link-write pins on the north edge's eastern half, top 144 added and 0 moved (0.570% of 25,271), bank 0% | `make -C checks eco-targets` on runs/rebuild-22, commit 298ec43 |
| top static IR drop at most 1.5% | 1.34% at most (banks at 62.9 mW each from their own run); 1.64% on VSS in relayout-19, before the channel straps reached the edge rail | sign-off of runs/rebuild-22, commit 298ec43 |
| top DRC and LVS | DRC passes (258 rules, on 266 of 1,326 windows); LVS traced to cell pins passes; every detailed route ends with no marker but the first closure round's (273, cleared by its marker step and the second round) | same |
| top slew | no pin over its limit at SS, TT or FF (electrical group), the bank views' data inputs (320 ps) among them; the swap stage leaves no load over 290 ps on its own extraction | same |
| top clock slew at most 60 ps at TT, port registers within 58.8 ps of the mean | clock slew 31.9 ps at most; port registers within 41.1 ps of the mean | same |
| top global route overflow | 0 (731,775 um), and the base's detailed route ends with no marker | runs/rebuild-22, as relayout-20 |
| SLVT at most 25% of instances | bank 7.2%, top 1.2% | `make -C checks targets` on runs/rebuild-22, commit 298ec43 |
| bank about 21,000 cells | 24,505 synthesised with SHAPER_PROFILES 16 (corrected plan; 23,558 before the repairs) | runs/relayout-20 |
| 2:1 die, channels at most 12 um | 503.06 x 251.64 um (1.999), channels 11.98 to 12.00 um | same |
| bank clock against the top's registers | banks within 12.6 ps of the top registers' mean of 608.2 ps (limit 50) | `make -C checks targets` on runs/rebuild-22 |
| flat timing across both levels | passes at SS and FF in both modes: setup +18.9 ps at SS, bank to top hold +8.5 ps and top to bank hold +14.3 ps at FF, slew at the banks' first cells at most 270.8 ps | `make -C checks flat-sta` on runs/rebuild-22, commit 298ec43 |
| scan shift through every chain of the final databases, traced first against the flow's chain report, with chain 16's ports timed from `ts_clk` in shift | bank: 4 chains of 1,188 and 1,189 flops; top with its banks: 17 chains, 512 bits through each with none wrong, in both revisions | `make -C tests/scan scan-sim` on the bank's and the swap stage's 6_final.odb and `scan-eco` on the ECO revision's (rebuild-22) |
| line and branch coverage at least 90% | bank 100% and 99.1%, top 99.5% and 98.6% | sign-offs of runs/rebuild-22 |
| mutants 26 of 30 and 14 of 20 in control | bank 26 and 18 (23 by the design's own bench, which binds at a release), top 26 and 20 | sign-offs of runs/rebuild-22 |

Figures from a typical-only SRAM view (power, IR drop, the SRAM's own timing) are estimates.

## Open

- Some clock tree nets above the leaves run on M2 and M3, although the flow gives clock nets M4
  to M8. net12097, from the tree's wire12098 to ten leaves at the east end of the south margin,
  has had 97 um of M2 and 60 um of M3 since the global-route stage and delays its leaves 87 ps at
  FF; a global route of that net alone, from no wires, gave it M4 to M6 (run relayout-21). Two
  more tree nets above the leaves have 39 and 48 um on M2 or M3, and leaf nets up to 75 um of
  M2. That stage's first route already gives net12097 those layers, and why it does not hold
  the clock layers there was not traced. The hold repairs of this layout were made against those
  delays, so the nets were left as they are; a fix in the global-route stage takes the top
  through every routing stage again.
- The top's own logic is 17,664 cells after synthesis (13,532 before the repairs, 17,342 with
  the assertion that 22b30d5 took out), within the limit of 30,000. A first mend of the link-read return, a list through the 128 pending-head
  entries, was exact at any latency but took the top to 26,490 cells and overflowed global route
  45,553 times along the south margin (run relayout-19). The return now keeps 32 reads per lane,
  and each dequeue lane's ready limits its outstanding dequeues to that, which acts only at a
  link-read latency of 19 cycles or more. A count below zero, which only a fault elsewhere could
  cause, is not guarded and would hold that lane's ready low until reset.
- The bank's release bar on mutants: 24 of 30 by the design's own bench, against 26 (draw of the
  bank of run entries-23, the RTL of 0609383; 26 of 30 with the bank's own bench, which a release
  does not count). The survivors are 1, 12, 17, 20, 23 and 25. Each was read in the RTL, and none
  of these readings is a proof. Survivor 20 needs bank time at or past 2^22 ticks. The bank counts
  at most one tick a cycle and no port sets the time, so a run needs 4,194,304 cycles, against
  about 16,400 cycles a second of the top bench and 40 s for all runs; the bank's own bench
  catches it. Survivor 1 changes the reset value of the pending-head entries' waiting flags,
  which every allocation sets before they are read. Survivor 23 frees an entry that still waits
  for its link read, but an entry's waiting flag and its pending head are set by one allocation
  and cleared by one arrival, with no retire between. Survivor 25 lets the copy choose the entry
  already in the copy register; that entry is then chosen twice, and its second write is
  dropped because the entry has left the table, so no port shows it. Survivor 12 holds bit 44 of
  the second codeword at 0 in pending-head row writes into macro 5. The read corrects one wrong
  bit silently and rewrites the row, so it shows only with a second wrong bit in that codeword.
  Survivor 17 sets index bit 4 of the data stage's operation register while reset is held. That
  operation is not live: the read stage compares its index only under its live flag, and the
  correct stage, which copies it, is itself held at zero while reset is held. No run can be
  added, because the bench already has twelve, the most that sign-off allows.
- The kit's DRC deck checks the M8 and M9 width limit only above 4 um, although the rule reads
  2 um. The grid keeps every M8 and M9 strap at 2 um or less.
- Release: `signoff run --release` failed at `qdm_bank` on the mutants bar alone and at `qdm_top`
  on levels alone before the repairs (runs top-route-13 and top-route-15). The bank's design
  bench catches 24 of 30 on the RTL of 0609383 (23 on that of 6b3e53a), so its release run will
  fail on that bar. **The design is not signed off as a release.**
- The repair stage's legalisation can move a cell by under a micron, and the stage then routes
  its nets again, which in run rebuild-22 sent two nets round the banks at three times their
  length (0.80 and 0.70 ns of slew at SS). The swap stage now finds and mends such nets on its
  own extraction; why the incremental global route chose those detours was not traced.
- `make signoff` from an empty build/ has not run in one go. Run rebuild-22 built both levels
  from an empty build folder with the committed flow and no stage stamp set by hand, but in
  stages: `make bank-final` (63 min), `make top-trunk` (6 h 19 min at 14 threads), `make top-swap`
  (52 min), the two sign-offs, `make checks` and `make eco-signoff`. Each routing round on the
  whole top visits every region even when few nets changed, so the top's base route and its
  closure rounds take most of that time.
- The ECO revision's first edit on run top-route-14's base missed output setup by 19.0 ps at
  lwr_valid[1]: the base's BUFx2 port buffer drove the new wire to the north edge. The edit now
  adds a sized wire driver beside it on the four lwr_valid pins (runs/top-route-14).

## Releases

Tag v1.0 is commit 6edf278, on run top-route-13's base and its ECO revision. Tag v1.0.1 is commit
f000ed1, on run top-route-14's base and its ECO revision. Tag v1.0.2 is commit 93da594,
on run top-route-15's base and its ECO revision. Tag v1.0.3 is commit 54e4475, on run
relayout-21's base and its ECO revision. Tag v1.0.4 is the commit of this README, on run
rebuild-22's base and its ECO revision. None is signed off as a release, for the misses
under Open.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: lint, unit tests, sign-off of function, coverage and mutants at both levels, the four-state reset check, `signoff run --early` on both levels, the bank's scan chains |
| `make all` | both levels from the sources to GDS, the top through its timing closure and repair, each stage restarting only when its inputs' content changes |
| `make eco-top` | the ECO revision from the routed base: link-write pins to the north edge, the revision's constraints, one detailed route, Vt swaps for setup on its extraction |
| `make handoff` | the hand-off views of each level and revision under build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and a pin table (doc/integration.rst) |
| `make top-rc-correlation` | placement estimates against the extraction of the routed top, net by net |
| `make top-wire-layers` | routed wire length by layer of the top's clock nets and of the nets into the banks, with the longest on M2 and M3 |
| `make signoff` | `make all`, then `signoff run` at both levels, `make checks`, and the ECO revision with its sign-off and targets (`make eco-signoff`) (hours) |
| `make checks` | the project's own checks: four-state reset, scan shift through every chain, floorplan and mission targets, flat timing |
| `make model` | the Murphi models of the protocol and the bank pipeline (outside CI) |

Tools needed: the `signoff` command, which is the project's sign-off (only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenSTA, KLayout and rumur. `build/` may be a link to a
cache folder; every result is rebuilt from the committed files.

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the
review findings in doc/design_review.rst, and every run that decided something in runs/.
