# Bampton-QDM

Queue-descriptor store for a switch traffic manager: 4,096 queues in eight hardened bank
partitions (`qdm_bank`, eight two-port SRAMs each) under `qdm_top`, in ASAP7 at 850 MHz. Four
enqueue and four dequeue lanes enter on the west edge; dequeue responses, link writes, link
reads and credit adjustments leave on the east edge.

The RTL was repaired at both levels for four faults (row writes of pending-head entries on a busy
macro, slot grants under a backlog, link-read routing at long latencies, near-dequeue RETRY), and
both levels are being laid out again from it (run relayout-19). The repaired bank gives SIGNOFF
PASS, in both revisions. The repaired top has not reached sign-off yet, nor has the ECO revision
of the top on its base. The figures of the top and of its ECO revision below are those of run
top-route-15, built from the RTL before the repairs. The design is **not signed off** (see Open).

![routed top with its eight banks](runs/qdm_top_route.png)

## Status

| level | furthest stage | sign-off | run |
|---|---|---|---|
| `qdm_bank` | repaired RTL: routed, GDS | **SIGNOFF PASS** (29 groups) | runs/relayout-19 |
| `qdm_top` | repaired RTL: laid out again (run relayout-19, see its record for the stage reached). Before the repairs: routed, three closure rounds, a repair on its own extraction, Vt swaps for setup and hold, GDS with the banks merged | repaired RTL: not run. Before the repairs: **SIGNOFF PASS** (29 groups) on run top-route-15's database | runs/relayout-19; runs/top-route-15, commit 0c574a1 |
| `qdm_bank_eco` | the base bank, unchanged | **SIGNOFF PASS** (30 groups) on the repaired RTL | runs/relayout-19 |
| `qdm_top_eco` | `make eco-top` on the base: link-write pins to the north edge's eastern half | repaired RTL: not run. Before the repairs: **SIGNOFF PASS** (30 groups), 144 cells added, none moved | runs/top-route-15 (ECO revision), commit 0c574a1 |

The earlier layouts needed no ECO script or metal change outside the flow: every repair, swap and
move of the top is a flow stage that names no instance, and runs again on the new layout. The only
ECO script is the ECO revision's (eco/), which is redone on the new base.

RTL freeze: the RTL was frozen at commit bb95a74. The freeze was lifted for the four repairs
alone, each commit naming its item: f9b4530 (row writes), ce33150 (slot grants), 14a0d92 and
ca948ad, 9bbbed3 (link-read return), ae0c34c (near-dequeue RETRY). Any other RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Targets

| target | measured | run, commit |
|---|---|---|
| 4 enqueues and 4 dequeues per cycle | 4.000 and 4.000, with every queue of a bank in one macro pair | bench `workload`, sign-off of the repaired bank, runs/relayout-19 |
| dequeue latency at most 11 cycles | 11 | same runs |
| bank setup at SS, func (slack at least 0) | +28.5 ps | sign-off of the repaired bank, runs/relayout-19 |
| bank hold at FF, func and shift | +5.1 ps | same |
| bank static IR drop at most 1.0% (share of 2.5%) | 0.85% (SRAMs estimated at their Liberty and 2 mW) | same |
| top setup at SS, func and shift | +13.8 ps | runs/top-route-15, commit 0c574a1 |
| top hold at FF, func and shift | +5.2 ps (after three Vt swaps to slower cells, one of them on the extraction after the register move; +0.2 ps without it in run top-route-14) | runs/top-route-15, commit 0c574a1 |
| ECO revision: 612 ps west inputs, 588 ps responses, `lwr_*` on the north edge's eastern half, at most 3% of instances added or moved | all met: 140 pins from x = 488.1 to 501.9 um, 144 added and 0 moved (0.708% of the top, 0% of the bank); setup +15.7 ps, hold +5.2 ps | `make -C checks eco-targets` and sign-off on runs/top-route-15 (ECO revision), commit 0c574a1 |
| top static IR drop at most 1.5% | VDD 1.34%, VSS 1.48% at clkbuf_3_6_0_clk_regs (banks at 62.8 mW each from their own run) | sign-off of runs/top-route-15, commit 0c574a1 |
| top DRC and LVS | DRC pass on 266 of 1,326 windows; LVS traced to cell pins passes, and the detailed route ends with no marker | runs/top-route-11 (record 6dfe1a8) |
| top slew | no pin over its limit at SS, TT or FF, the bank views' data inputs (320 ps) now among them; the least margin is u_bank7 clk, 37.8 ps against its 57 ps at SS | sign-off of runs/top-route-15, commit 0c574a1 |
| top clock slew and port-register skew | the clocks group passes (16 of 16) after one register moved off a tree net (60.4 ps at TT before, limit 60); port registers -36.2 to +49.4 ps about the sinks' mean in the flow (limit 58.8) | runs/top-route-14, commit 3ecaeea |
| top global route overflow | 0, and the first detailed route ends with no marker (22 with M7 at 85% in run top-route-14) | runs/relayout-19, repaired RTL |
| SLVT at most 25% of instances | bank 7.9%, top 1.4% | `make -C checks targets` on runs/top-route-15, commit 0c574a1 |
| bank about 21,000 cells | 24,508 synthesised with SHAPER_PROFILES 16 (corrected plan; 23,558 before the repairs) | runs/relayout-19 |
| 2:1 die, channels at most 12 um | 503.06 x 251.64 um (1.999), channels 11.98 to 12.00 um | `make -C checks targets` on runs/top-route-15, commit 0c574a1 |
| bank clock against the top's registers | banks at 543.6 to 587.4 ps, top registers at 551.0 ps mean (36.5 ps, limit 50) | `make -C checks targets` on runs/top-route-15, commit 0c574a1 |
| flat timing across both levels | passes at SS and FF in both modes: setup +19.2 ps at func SS, hold +1.9 ps at FF (an input port path), slew at the banks' first cells at most 266.2 ps (1,266 ps on top-route-13) | `make -C checks flat-sta` on runs/top-route-15, commit 0c574a1 |
| scan shift through every chain of the final databases, traced first against the flow's chain report, with chain 16's ports timed from `ts_clk` in shift | bank: 4 chains of 1,188 and 1,189 flops traced against the chain report and shifted 512 bits each with none wrong; the top's and the ECO revision's final databases not yet run | `make -C tests/scan bank-final` on the repaired bank's 6_final.odb (run relayout-19); `scan-sim` adds the swap stage's 6_final.odb, `scan-eco` the ECO revision's |
| line and branch coverage at least 90% | bank 100% and 99.1% | sign-off of the repaired bank, runs/relayout-19 |
| mutants 26 of 30 and 14 of 20 in control | bank 26 and 18 (24 by the design's own bench, which binds at a release), top 27 and 18 | sign-off of the repaired bank, runs/relayout-19; top from `make ci` on a clean clone of 5f652f0 |

Figures from a typical-only SRAM view (power, IR drop, the SRAM's own timing) are estimates.

## Open

- Flat timing reads hold +1.9 ps at FF on an input port path (enq_qid[26] into u_west g_enq[2]
  entry1_data[2]), timed from the flat check's own port reference, where sign-off's port budget
  gives +20.4 ps (run top-route-15).
- Clock leaf nets still take M2 and M3 near their registers (up to 47 um on one leaf net);
  only the tree nets above the leaves keep to M4 and up. With clock nets from M4, no trunk net
  went over 300 ps, so the trunk stage added no repeater in run top-route-14.
- The repaired top is not signed off: run relayout-19 lays it out from the repaired RTL, and its
  sign-off, the project's checks on it (targets, flat timing, the scan shift of the final
  databases) and the ECO revision on its base follow. Until then the top's figures above are run
  top-route-15's, on the RTL before the repairs.
- The top's own logic is 17,664 cells after synthesis (13,532 before the repairs, 17,342 with
  the assertion that 22b30d5 took out), within the limit of 30,000. A first mend of the link-read return, a list through the 128 pending-head
  entries, was exact at any latency but took the top to 26,490 cells and overflowed global route
  45,553 times along the south margin (run relayout-19). The return now keeps 32 reads per lane,
  and each dequeue lane's ready limits its outstanding dequeues to that, which acts only at a
  link-read latency of 19 cycles or more. A count below zero, which only a fault elsewhere could
  cause, is not guarded and would hold that lane's ready low until reset.
- The bank's release bar on mutants: 24 of 30 by the design's own bench, against 26 (draw of the
  repaired bank, run relayout-19). The six survivors were read in the RTL, and none of these
  readings is a proof. Survivors 13 and 20 need bank time at or past 2^22 ticks. The bank counts
  at most one tick a cycle and no port sets the time, so a run needs 4,194,304 cycles, against
  about 16,400 cycles a second of the top bench and 40 s for all runs; the bank's own bench
  catches both. Survivor 18 changes `notice_index` only while `notice_valid` is low during
  initialisation, and the reconciler reads no notice field then. Survivor 1 changes the reset
  value of the pending-head entries' waiting flags, which every allocation sets before they are
  read. Survivor 23 frees an entry that still waits for its link read, but an entry's waiting flag
  and its pending head are set by one allocation and cleared by one arrival, with no retire
  between (a scratch probe saw no such state in the twelve runs). Survivor 25 lets the row write's
  copy choose an entry again in the cycle after it was chosen; the entry is then no longer
  visible and no write follows. No run can be added, because the bench already has twelve, the
  most that sign-off allows.
- Flat timing of the top before the repairs with M7 at full capacity (run top-route-18) failed at
  FF by 0.5 ps on one path from u_bank5 notice_waiting into the reconciler, which the top through
  the bank's view read at +12.6 ps: the view's clock-to-output arc is about 7 ps slower than the
  flat bank, partly from the 27 ps clock transition it assumes. Flat timing of the relayout is
  not yet run.
- The kit's DRC deck checks the M8 and M9 width limit only above 4 um, although the rule reads
  2 um. The grid keeps every M8 and M9 strap at 2 um or less.
- Release: `signoff run --release` failed at `qdm_bank` on the mutants bar alone and at `qdm_top`
  on levels alone before the repairs (runs top-route-13 and top-route-15). The repaired bank's
  design bench still catches 24 of 30, so its release run will fail on that bar. **The design is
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
| `make eco-top` | the ECO revision from the routed base: link-write pins to the north edge, the revision's constraints, one detailed route |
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
