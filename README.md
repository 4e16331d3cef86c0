# Bampton-QDM

Queue-descriptor store for a switch traffic manager: 4,096 queues in eight hardened bank
partitions (`qdm_bank`, eight two-port SRAMs each) under `qdm_top`, in ASAP7 at 850 MHz. Four
enqueue and four dequeue lanes enter on the west edge; dequeue responses, link writes, link
reads and credit adjustments leave on the east edge.

The RTL was repaired at both levels for four faults (row writes of pending-head entries on a busy
macro, slot grants under a backlog, link-read routing at long latencies, near-dequeue RETRY), with
a further mend of the row writes under dequeue bursts (commit 6b3e53a). The bank laid out from that
RTL gives SIGNOFF PASS in both revisions (run relayout-20). The top is being laid out again on
that bank, with flow changes for the two sign-off misses of its previous layout (run relayout-19:
port-register skew +60.0 ps at SS to +65.0 ps at FF against 58.8, and the static drop on VSS,
1.64% against 1.5%) and for the project's flat timing check, which failed there at FF on one input
port path. That layout had passed its three closure rounds and was in its repair stage when this README was
written, and has not been signed off. The design is
**not signed off** (see Open).

![routed top with its eight banks](runs/qdm_top_route.png)

## Status

| level | furthest stage | sign-off | run |
|---|---|---|---|
| `qdm_bank` | RTL of commit 6b3e53a: routed, GDS | **SIGNOFF PASS** (29 groups) | runs/relayout-20 |
| `qdm_top` | on that bank: routed, three closure rounds; repair, trunk and swap stages running | not run on this layout. The previous layout (run relayout-19, on the bank of the RTL before 6b3e53a): **SIGNOFF FAIL**, 27 groups pass; clocks (port skew) and ir (VSS drop) fail | runs/relayout-20, runs/relayout-19 |
| `qdm_bank_eco` | the base bank, unchanged | **SIGNOFF PASS** (30 groups) on the RTL of 6b3e53a | runs/relayout-20 |
| `qdm_top_eco` | not redone on the new base. On relayout-19's base: link-write pins to the north edge's eastern half, 142 cells added and none moved, routed, Vt swaps for setup | relayout-19: **SIGNOFF FAIL**, 28 groups pass; clocks (port skew) and ir (VSS drop) fail, as in that base | runs/relayout-19, commit ab275f8 |

The earlier layouts needed no ECO script or metal change outside the flow: every repair, swap and
move of the top is a flow stage that names no instance, and runs again on the new layout. The only
ECO script is the ECO revision's (eco/), which is redone on the new base.

RTL freeze: the RTL was frozen at commit bb95a74. The freeze was lifted for the four repairs
alone, each commit naming its item: f9b4530 and 6b3e53a (row writes), ce33150 (slot grants), 14a0d92
and ca948ad, 9bbbed3 (link-read return), ae0c34c (near-dequeue RETRY). The layouts of run
relayout-19 are of the RTL before 6b3e53a, those of run relayout-20 of the RTL after it. Any
other RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Targets

| target | measured | run, commit |
|---|---|---|
| 4 enqueues and 4 dequeues per cycle | 4.000 and 4.000, with every queue of a bank in one macro pair | bench `workload`, sign-off of the bank, runs/relayout-20 |
| dequeue latency at most 11 cycles | 11 | same runs |
| bank setup at SS, func (slack at least 0) | +38.3 ps | sign-off of the bank, runs/relayout-20 |
| bank hold at FF, func and shift | +6.5 ps | same |
| bank static IR drop at most 1.0% (share of 2.5%) | 0.85% (SRAMs estimated at their Liberty and 2 mW) | same |
| top setup at SS, func and shift | +10.6 ps | sign-off of runs/relayout-19, commit ded22ad |
| top hold at FF, func and shift | +2.8 ps (+11.6 ps at SS) | same |
| ECO revision: 612 ps west inputs, 588 ps responses, `lwr_*` on the north edge's eastern half, at most 3% of instances added or moved | all met: 140 pins from x = 488.1 to 501.9 um, 142 added and 0 moved (0.576% of the top, 0% of the bank); setup +10.6 ps, hold +2.8 ps | `make -C checks eco-targets` and sign-off on runs/relayout-19 (ECO revision), commit ab275f8 |
| top static IR drop at most 1.5% | **missed**: VDD 1.34%, VSS 1.64% at clkbuf_5_8_0_clk_regs, a tree buffer in the west end of the middle channel (banks at 62.9 mW each from their own run; 1.48% in run top-route-15 before the repairs) | sign-off of runs/relayout-19, commit ded22ad |
| top DRC and LVS | DRC pass on 266 of 1,326 windows; LVS traced to cell pins passes, and every detailed route ends with no marker | sign-off of runs/relayout-19, commit ded22ad |
| top slew | no pin over its limit at SS, TT or FF (electrical group), the bank views' data inputs (320 ps) among them | sign-off of runs/relayout-19, commit ded22ad |
| top clock slew at most 60 ps at TT, port registers within 58.8 ps of the mean | clock slew 31.2 ps at most. Port skew **missed**: u_reconciler cadj_delta[17] at +60.0 ps at SS, +62.7 ps at TT and +65.0 ps at FF, one or two of 917 port registers over | same |
| top global route overflow | 0, and the first detailed route ends with no marker (22 with M7 at 85% in run top-route-14) | runs/relayout-19, repaired RTL |
| SLVT at most 25% of instances | bank 6.8%, top 1.5% | `make -C checks targets` on runs/relayout-19, commit ded22ad |
| bank about 21,000 cells | 24,505 synthesised with SHAPER_PROFILES 16 (corrected plan; 23,558 before the repairs) | runs/relayout-20 |
| 2:1 die, channels at most 12 um | 503.06 x 251.64 um (1.999), channels 11.98 to 12.00 um | `make -C checks targets` on runs/relayout-19, commit ded22ad |
| bank clock against the top's registers | banks at 558.3 to 586.4 ps, top registers at 558.9 ps mean (27.5 ps, limit 50) | same |
| flat timing across both levels | passes at SS in both modes. At FF **fails** on one input port path, hold -11.2 ps (func) and -8.7 ps (shift) from enq_qid[47] into u_west g_enq[3] entry0_data[11], timed from the flat check's port reference (a bank register at 293.0 ps, against a mean of 304.5 ps over the top's registers); paths between the levels pass: top to bank hold +11.4 ps, bank to top hold +7.7 ps, slew at the banks' first cells at most 235.4 ps | `make -C checks flat-sta` on runs/relayout-19, commit ded22ad |
| scan shift through every chain of the final databases, traced first against the flow's chain report, with chain 16's ports timed from `ts_clk` in shift | bank: 4 chains of 1,188 and 1,189 flops (relayout-20); top with its banks: 17 chains (2,995 top flops traced), 512 bits through each with none wrong, in both revisions (relayout-19) | `make -C tests/scan bank-final` on the bank's 6_final.odb (relayout-20); `scan-sim` on the swap stage's 6_final.odb and `scan-eco` on the ECO revision's (relayout-19) |
| line and branch coverage at least 90% | bank 100% and 99.1% (relayout-20), top 99.5% and 98.6% (relayout-19) | sign-offs of runs/relayout-20 and relayout-19 |
| mutants 26 of 30 and 14 of 20 in control | bank 26 and 18 (23 by the design's own bench, which binds at a release; relayout-20), top 27 and 18 (relayout-19) | sign-offs of runs/relayout-20 and relayout-19 |

Figures from a typical-only SRAM view (power, IR drop, the SRAM's own timing) are estimates.

## Open

- The top of run relayout-20 has not finished its layout (its repair stage was running), so no
  sign-off, flat timing, scan shift or ECO revision has run on it. The figures for the top in
  this README are those of run relayout-19, whose bank is of the RTL before 6b3e53a.
- Run relayout-19's top failed sign-off on the port-register skew (u_reconciler cadj_delta[17]
  at +60.0 ps at SS to +65.0 ps at FF, against 58.8) and on the VSS drop (1.64% against 1.5%),
  and flat timing at FF on an input path (hold -11.2 ps from enq_qid[47], timed from the flat
  check's port reference, a bank register 11.5 ps before the mean of the top's registers). The
  causes were found and the flow changed (runs/relayout-20): the VSS rail on top of the middle
  channel had no via stack to M5 for 48.6 um (commit fa48839); the flow judged the skew over
  both corners at once, about another mean, on 559 of sign-off's 917 port registers, and now
  judges it as sign-off does and moves late port registers to a nearer leaf (commit bf9bdd8);
  input paths are held to 15 ps of hold in the swap stage. None of these is yet proven by a
  sign-off of the new layout.
- Rated traffic with no free slot, every queue of a bank in one macro pair and each bank taking
  four dequeues in a row and then four enqueues gave 33 of 8,000 dequeues RETRY at a link-read
  latency of 4 in a scratch bench, before and after that mend, all for fewer than three free
  pending-head entries: every copy is cancelled while execute writes the same macro, and there is
  no free slot for a flush. The interface's rule that such a dequeue is never RETRY at a latency
  of 4 or less is not met there. The project's bench does not run that pattern.
- Clock leaf nets still take M2 and M3 near their registers (up to 47 um on one leaf net);
  only the tree nets above the leaves keep to M4 and up.
- The top's own logic is 17,664 cells after synthesis (13,532 before the repairs, 17,342 with
  the assertion that 22b30d5 took out), within the limit of 30,000. A first mend of the link-read return, a list through the 128 pending-head
  entries, was exact at any latency but took the top to 26,490 cells and overflowed global route
  45,553 times along the south margin (run relayout-19). The return now keeps 32 reads per lane,
  and each dequeue lane's ready limits its outstanding dequeues to that, which acts only at a
  link-read latency of 19 cycles or more. A count below zero, which only a fault elsewhere could
  cause, is not guarded and would hold that lane's ready low until reset.
- The bank's release bar on mutants: 23 of 30 by the design's own bench, against 26 (draw of the
  bank of run relayout-20, the RTL of 6b3e53a; 26 of 30 with the bank's own bench, which a
  release does not count). The survivors are 1, 13, 18, 20, 23, 25 and 30. Each was read in
  the RTL, and none of these readings is a proof. Survivor 20 needs bank time at or past 2^22
  ticks. The bank counts at most one tick a cycle and no port sets the time, so a run needs
  4,194,304 cycles, against about 16,400 cycles a second of the top bench and 40 s for all runs;
  the bank's own bench catches it. Survivor 1 changes the reset value of the pending-head
  entries' waiting flags, which every allocation sets before they are read. Survivor 23 frees an
  entry that still waits for its link read, but an entry's waiting flag and its pending head are
  set by one allocation and cleared by one arrival, with no retire between. Survivor 25 lets the
  row write's copy choose an entry again in the cycle after it was chosen; the entry is then no
  longer visible and no write follows. Survivor 30 clears one bit of the copy-order mask, which
  the bank bench's copy-order run catches with 14 entries waiting for their link reads.
  Survivor 13 holds bit 44 of the second codeword at 0 in pending-head row writes into macro 5.
  The read corrects one wrong bit silently and rewrites the row, so it shows only with a second
  wrong bit in that codeword. Survivor 18 sets index bit 4 of the row-select stage's operation
  register while reset is held. That operation is not live, and the read stage compares its
  index only under its live flag (the other readers of that index were not read). No run can
  be added, because the bench already has twelve, the most that sign-off allows.
- The kit's DRC deck checks the M8 and M9 width limit only above 4 um, although the rule reads
  2 um. The grid keeps every M8 and M9 strap at 2 um or less.
- Release: `signoff run --release` failed at `qdm_bank` on the mutants bar alone and at `qdm_top`
  on levels alone before the repairs (runs top-route-13 and top-route-15). The bank's design
  bench catches 23 of 30 on the RTL of 6b3e53a, so its release run will fail on that bar. **The design is
  not signed off as a release.**
- `make signoff` from an empty build/ has not run in one go. Every stage of the results above was
  run by make from committed scripts, stage after stage, over several sessions. The top alone took
  5 h 50 min from synthesis to the end of its swap stage in run top-route-14, seven detailed
  routes of 17 to 54 min among it, since each routing round on the whole top visits every
  region even when few nets changed. A clean clone of commit b285759 with an empty build/ ran
  `make signoff` as far as the top's first detailed route and its GDS (run rebuild-17, stopped by
  hand): all 78 result files it wrote, the bank from synthesis to GDS, its views and the top to
  that route, are identical to the signed-off build. The later stages were not rerun that way.
- The ECO revision's first edit on run top-route-14's base missed output setup by 19.0 ps at
  lwr_valid[1]: the base's BUFx2 port buffer drove the new wire to the north edge. The edit now
  adds a sized wire driver beside it on the four lwr_valid pins (runs/top-route-14).

## Releases

Tag v1.0 is commit 6edf278, on run top-route-13's base and its ECO revision. Tag v1.0.1 is commit
f000ed1, on run top-route-14's base and its ECO revision. Tag v1.0.2 is the commit of this README,
on run top-route-15's base and its ECO revision. None is signed off as a release, for the misses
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
