# Bampton-QDM

Queue-descriptor store for a switch traffic manager: 4,096 queues in eight hardened bank
partitions (`qdm_bank`, eight two-port SRAMs each) under `qdm_top`, in ASAP7 at 850 MHz. Four
enqueue and four dequeue lanes enter on the west edge; dequeue responses, link writes, link
reads and credit adjustments leave on the east edge.

The RTL was repaired at both levels for four faults (row writes of pending-head entries on a busy
macro, slot grants under a backlog, link-read routing at long latencies, near-dequeue RETRY), with
a further mend of the row writes under dequeue bursts (commit 6b3e53a), and resolved pending-head
entries are now copied to their rows through a read port of their own (commit 0609383), so that
a dequeue accepted after its queue's previous answer is never RETRY for want of free entries at
a link-read latency of 4 or less; the scheduler run of the bench checks it under rated traffic.
Both levels were built from the RTL of 0609383 by the committed flow from an empty build folder,
in stages and with no stage stamp set by hand (run entries-23). Both levels give SIGNOFF PASS,
and the project's own checks (four-state reset, scan shift, floorplan and mission targets, flat
timing) pass on them. The ECO revision, redone as a script on the new base, gives SIGNOFF PASS at
both levels and meets its own targets. The design is **not signed off** as a release: `make
signoff` has not run in one go, and the bank misses its release bar on mutants (see Open).

![routed top with its eight banks](runs/qdm_top_route.png)

## Status

| level | furthest stage | sign-off | run |
|---|---|---|---|
| `qdm_bank` | RTL of commit 0609383: routed, GDS, with the bank flow of bd65f5a | **SIGNOFF PASS** (29 groups) | runs/entries-23 |
| `qdm_top` | RTL of 0609383: routed, three closure rounds, a repair on its own extraction, Vt swaps, clock ECOs, slew repeaters and scan-input hold cells of the swap stage, GDS with the banks merged | **SIGNOFF PASS** (30 groups) | runs/entries-23, commit 643bcca |
| `qdm_bank_eco` | the base bank, unchanged | **SIGNOFF PASS** (30 groups) | runs/entries-23 |
| `qdm_top_eco` | `make eco-top` on the base of entries-23: link-write pins to the north edge's eastern half | **SIGNOFF PASS** (31 groups), setup +5.5 ps, hold +5.3 ps | runs/entries-23, commit 643bcca |

The earlier layouts needed no ECO script or metal change outside the flow: every repair, swap and
move of the top is a flow stage that names no instance, and runs again on the new layout. The only
ECO script is the ECO revision's (eco/), which is redone on the new base.

RTL freeze: the RTL was frozen at commit bb95a74. The freeze was lifted for the four repairs and
for the row writes of resolved entries, each commit naming its item: f9b4530 and 6b3e53a (row
writes), ce33150 (slot grants), 14a0d92 and ca948ad, 9bbbed3 (link-read return), ae0c34c
(near-dequeue RETRY), 0609383 (item 1 of issue 37, a read port for the copies). The layouts of
run relayout-19 are of the RTL before 6b3e53a, those of runs relayout-20, relayout-21 and
rebuild-22 of the RTL from 6b3e53a to before 0609383, and those of run entries-23 of the RTL of
0609383. Any other RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Targets

| target | measured | run, commit |
|---|---|---|
| 4 enqueues and 4 dequeues per cycle | 4.000 and 4.000, with every queue of a bank in one macro pair | bench `workload` and `scheduler`, sign-off of the bank, runs/entries-23 |
| dequeue latency at most 11 cycles | 11 | same runs |
| no RETRY for want of pending-head entries at a link-read latency of 4 or less | 0 in rated traffic, one bank alone and a dequeue in every cycle (829 on the RTL before 0609383) | bench `scheduler`, runs/entries-23 |
| bank setup at SS, func (slack at least 0) | +36.0 ps | sign-off of the bank, runs/entries-23 |
| bank hold at FF, func and shift | +7.4 ps | same |
| bank static IR drop at most 1.0% (share of 2.5%) | 0.89% (SRAMs estimated at their Liberty and 2 mW) | same |
| top setup at SS, func and shift | +15.0 ps | sign-off of runs/entries-23, commit 643bcca |
| top hold at FF, func and shift | +5.3 ps (+18.8 ps at SS) | same |
| ECO revision: 612 ps west inputs, 588 ps responses, `lwr_*` on the north edge's eastern half, at most 3% of instances added or moved | budgets met, 140 link-write pins on the north edge's eastern half, top 144 added and 0 moved (0.586% of 24,575), bank 0% | `make -C checks eco-targets` on runs/entries-23, commit 643bcca |
| top static IR drop at most 1.5% | 1.35% at most (banks at 63.4 mW each from their own run) | sign-off of runs/entries-23, commit 643bcca |
| top DRC and LVS | DRC passes (258 rules, on 266 of 1,326 windows); LVS traced to cell pins passes; the marker reports of the base route, the last closure round, the repair and swap stages and the ECO route are empty | same |
| top slew | no pin over its limit at SS, TT or FF (electrical group), the bank views' data inputs (320 ps) among them; the swap stage leaves no load over 290 ps on its own extraction | same |
| top clock slew at most 60 ps at TT, port registers within 58.8 ps of the mean | clock slew 37.2 ps at most; port registers within 42.4 ps of the mean | same |
| top global route overflow | 0 (729,602 um), and the base's detailed route ends with no marker | runs/entries-23 |
| SLVT at most 25% of instances | bank 9.5%, top 1.3% | `make -C checks targets` on runs/entries-23, commit 643bcca |
| bank about 21,000 cells | 26,514 synthesised with SHAPER_PROFILES 16 (24,505 before 0609383, 23,558 before the repairs) | runs/entries-23 |
| 2:1 die, channels at most 12 um | 503.06 x 251.64 um (1.999), channels 11.98 to 12.00 um | `make -C checks targets` on runs/entries-23 |
| bank clock against the top's registers | banks within 19.8 ps of the top registers' mean of 583.3 ps (limit 50) | same |
| flat timing across both levels | passes at SS and FF in both modes: setup +20.8 ps at SS, hold +1.7 ps at FF (u_west, inside the top), bank to top hold +19.1 ps and top to bank hold +10.5 ps at FF, slew at the banks' first cells at most 253.9 ps | `make -C checks flat-sta` on runs/entries-23, commit 643bcca |
| scan shift through every chain of the final databases, traced first against the flow's chain report, with chain 16's ports timed from `ts_clk` in shift | bank: 4 chains of 1,215 and 1,216 flops; top with its banks: 17 chains, 512 bits through each with none wrong, in both revisions | `make -C tests/scan scan-sim` on the bank's and the swap stage's 6_final.odb and `scan-eco` on the ECO revision's (entries-23) |
| line and branch coverage at least 90% | bank 99.7% and 98.7%, top 99.3% and 98.3% | sign-offs of runs/entries-23 |
| mutants 26 of 30 and 14 of 20 in control | bank 26 and 18 (24 by the design's own bench, which binds at a release), top 26 and 19 | same |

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
- `make signoff` from an empty build/ has not run in one go. Run entries-23 built both levels
  from an empty build folder with the committed flow and no stage stamp set by hand, but in
  stages: `make bank-final` (72 min beside other runs), `make top-trunk` at 8 threads (synthesis
  to the base route in 1 h 13 min; stopped by the end of a session in the first closure round and
  run again from there, 3 h 5 min), `make top-swap` (85 min beside other runs), the two
  sign-offs, `make checks`, `make eco-top`, and the steps of `make eco-signoff` one by one (its
  bank sign-off had already passed). Each routing round on the whole top visits every region
  even when few nets changed, so the top's routes take most of that time.
- The swap stage's move of a port register to another leaf estimates the shift of its clock but
  not the clock reconvergence credit that the register loses with the registers of its old
  branch (39.0 ps on a scan hop in run entries-23). Scan inputs so hit now take delay cells; a
  functional hold path so hit is left to the stage's Vt steps, which warn (FLW-1009) when no
  cell is left to slow. The move's estimate itself was not changed.
- The ECO revision's first edit on run top-route-14's base missed output setup by 19.0 ps at
  lwr_valid[1]: the base's BUFx2 port buffer drove the new wire to the north edge. The edit now
  adds a sized wire driver beside it on the four lwr_valid pins (runs/top-route-14).

## Releases

Tag v1.0 is commit 6edf278, on run top-route-13's base and its ECO revision. Tag v1.0.1 is commit
f000ed1, on run top-route-14's base and its ECO revision. Tag v1.0.2 is commit 93da594,
on run top-route-15's base and its ECO revision. Tag v1.0.3 is commit 54e4475, on run
relayout-21's base and its ECO revision. Tag v1.0.4 is commit c5a7130, on run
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
