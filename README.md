# Bampton-QDM

Queue-descriptor store for a switch traffic manager: 4,096 queues in eight hardened bank
partitions (`qdm_bank`, eight two-port SRAMs each) under `qdm_top`, in ASAP7 at 850 MHz. Four
enqueue and four dequeue lanes enter on the west edge; dequeue responses, link writes, link
reads and credit adjustments leave on the east edge. Both levels give SIGNOFF PASS in both revisions, but the design is
**not signed off as a release**: the bank's mutant bar and flat timing are missed (see Open).

![routed top with its eight banks](runs/qdm_top_route.png)

## Status

| level | furthest stage | sign-off | run |
|---|---|---|---|
| `qdm_bank` | routed, GDS | **SIGNOFF PASS** (28 groups), again on the bank rebuilt in run top-route-11. `signoff run --release` fails on mutants only: the design's own bench catches 24 of 30 (80%, 85% needed), run top-route-13 | runs/bank-signoff-3, commit cf2d70c; runs/top-route-11; runs/top-route-13 |
| `qdm_top` | routed, three closure rounds, a repair on its own extraction, repeaters on two clock trunk nets trimmed by Vt at SS and FF, and Vt swaps for setup and hold, GDS with the banks merged | **SIGNOFF PASS** (29 groups) on run top-route-13's database (commit e987161) | runs/top-route-13 |

RTL freeze: the RTL is frozen as of commit bb95a74 and unchanged since. After freeze an RTL
change needs a reason from a report, a review or a failing test, named in its commit.

## Targets

| target | measured | run, commit |
|---|---|---|
| 4 enqueues and 4 dequeues per cycle | 4.000 and 4.000 | bench `workload`, runs/bank-signoff-3 and runs/top-route-10 |
| dequeue latency at most 11 cycles | 11 | same runs |
| bank setup at SS, func (slack at least 0) | +29.2 ps | runs/bank-route-2, 141e5a5; signed off in runs/bank-signoff-3 |
| bank hold at FF, func and shift | +7.5 ps | same |
| bank static IR drop at most 1.0% (share of 2.5%) | 0.85% (SRAMs estimated at their Liberty and 2 mW) | runs/bank-route-2 |
| top setup at SS, func and shift | +15.9 ps | runs/top-route-13, e987161 |
| top hold at FF, func and shift | +5.1 ps (after four Vt swaps to slower cells) | runs/top-route-13, e987161 |
| top static IR drop at most 1.5% | 1.34% (banks at 62.8 mW each from their own run); run top-route-11's IR group passed | runs/top-route-10, runs/top-route-11 |
| top DRC and LVS | DRC pass on 266 of 1,326 windows; LVS traced to cell pins passes, and the detailed route ends with no marker | runs/top-route-11 |
| top slew | no pin over 320 ps at SS, TT or FF (5, 8 and 17 clock leaf-buffer inputs up to 340.4 ps in top-route-11) | runs/top-route-12 |
| top clock slew and port-register skew | 35.9 ps (limit 60), 51.8 ps (limit 58.8); both pass again in run top-route-11 | runs/top-route-10, runs/top-route-11 |
| top global route overflow | 6 (367 in top-route-8) | runs/top-route-9 |
| SLVT at most 25% of instances | bank 7.9%, top 1.7% | `make -C checks targets` on runs/top-route-13 |
| bank about 21,000 cells | 23,558 synthesised with SHAPER_PROFILES 16 (corrected plan) | runs/bank-synth-first, c270bd9 |
| 2:1 die, channels at most 12 um | 503.06 x 251.64 um (1.999), channels 11.98 to 12.00 um | `make -C checks targets` on runs/top-route-13 |
| bank clock against the top's registers | banks at 545.9 to 601.2 ps, top registers at 582.1 ps mean (36.2 ps, limit 50) | `make -C checks targets` on runs/top-route-13 |
| flat timing across both levels | setup passes (+18.1 ps at func SS); hold -4.0 ps at FF on an input port path into a west lane register, slew at the banks' first cells up to 1,266 ps, **missed** | `make -C checks flat-sta` on run top-route-13 |
| line and branch coverage at least 90% | 100% and 99.0% | runs/bank-signoff-3 |
| mutants 26 of 30 and 14 of 20 in control | bank 26 and 20 (24 and 19 by the design's own bench, which binds at a release), top 26 and 19 | runs/bank-signoff-3, runs/top-route-10 |

Figures from a typical-only SRAM view (power, IR drop, the SRAM's own timing) are estimates.

## Open

- `qdm_top`: the repeaters on the two clock trunk nets (run top-route-12) sharpen the slew at
  the 34 east leaf buffers, which then run faster. The swap stage now trims each repeater and its
  tree buffer by Vt to the leaf outputs at SS and FF (run top-route-13). A Vt step moves the FF
  delay by about a third of the SS one, so the east leaves stay 15 and 29 ps early at FF and
  come 13 ps late at SS. Hold is +5.1 ps.
- Flat timing reads hold -4.0 ps at FF on the input port path into
  `u_west/g_enq[2].u_lane/entry1_data[15]`, where sign-off passes. Port budgets count from the
  register nearest the mean clock arrival. Flat, that mean takes in the 37,800 bank registers
  (298.7 ps at FF against 328.9 ps over the 2,291 top registers), so the port reference comes
  28 ps early (run top-route-13).
- Nets into the banks reach 1.27 ns at SS at the banks' input pins (525 pins on 217 nets), whose
  views carry no transition limit, so neither the top's repair nor sign-off judges them. Flat
  timing checks them and fails. A repeater stage on these nets (`make top-inputs`) gave a
  global route with detours and -1.56 ns of setup on its estimates, and is not part of the
  result (run top-route-13). The views should carry the limit at the next rebuild of the top.
- The bank's release bar on mutants: 24 of 30 by the design's own bench, against 26. The six
  survivors were read in the RTL, and none of these readings is a proof. Survivors 14 and 20 need
  bank time at or past 2^22 ticks. The bank counts at most one tick a cycle and no port sets the
  time, so a run needs 4,194,304 cycles, or 112 to 214 s of bench time against 40 s for all runs.
  Survivor 18 changes `notice_index` only while `notice_valid` is low during initialisation, and
  the reconciler reads no notice field then. Survivors 2, 23 and 24 change state that no later
  cycle uses. The bench gained a test of a fix held in a busy bank while another bank's failing
  fix goes out, which catches control mutant 96 (19 of 20 in control). No run can be added,
  because the bench already has twelve, the most that sign-off allows. The `ecc` run already injects a
  double error in codeword 0 after a pending-head row write and single errors just after a row
  write, at the SRAM model's storage; the second catches survivor 14 only with the time stamp's
  high bits set, so after 2^22 ticks. The top bench runs about 16,400 cycles a second, so that
  needs about 256 s, against the 13 to 14 s that the mutant runs allow. A scratch probe of the
  pending-head tables (not committed) saw the state that survivor 23 needs in none of the twelve
  runs, and the state of survivor 24 11,815 times with no write following. The bank's release run
  in run top-route-13 fails on this bar alone (80%, 85% needed).
- The kit's DRC deck checks the M8 and M9 width limit only above 4 um, although the rule reads
  2 um. The grid keeps every M8 and M9 strap at 2 um or less.
- The ECO revision (run top-route-13): the bank's revision (the base bank) passes its whole
  sign-off (SIGNOFF PASS qdm_bank_eco, run top-route-12). `make eco-top` from run
  top-route-13's base added 140 cells, moved none and routed with no marker. The top revision's
  whole sign-off gives SIGNOFF PASS qdm_top_eco (30 groups, setup +15.9 ps, hold +5.1 ps).
  `make -C checks eco-targets` passes (612 ps and 588 ps budgets, 140 link-write pins on the
  north edge's eastern half, 0.649% of the top's instances changed). `make handoff` then built
  both revisions' views from these databases (exit 0).
- Release: `signoff run --release` fails at `qdm_bank` on the mutants bar alone, and at
  `qdm_top` on levels alone, because the bank's release run fails; every other bar of the top
  passes (run top-route-13). In the ECO revision, `qdm_bank_eco` fails on mutants alone.
  `qdm_top_eco` gives SIGNOFF PASS (31 groups), but its levels check reads the bank revision's
  plain sign-off run. Pointed at the bank revision's release run (`-D bank_report=...
  --only levels`), levels fails. **The design is not signed off as a release.**

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: lint, unit tests, sign-off of function, coverage and mutants at both levels, the four-state reset check, `signoff run --early` on both levels, the bank's scan chains |
| `make all` | both levels from the sources to GDS, the top through its timing closure and repair, each stage restarting only when its inputs' content changes |
| `make eco-top` | the ECO revision from the routed base: link-write pins to the north edge, the revision's constraints, one detailed route |
| `make handoff` | the hand-off views of each level and revision under build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and a pin table (doc/integration.rst) |
| `make top-rc-correlation` | placement estimates against the extraction of the routed top, net by net |
| `make signoff` | `make all`, then `signoff run` at both levels, `make checks`, and the ECO revision with its sign-off and targets (`make eco-signoff`) (hours) |
| `make checks` | the project's own checks: four-state reset, scan shift through every chain, floorplan and mission targets, flat timing |
| `make model` | the Murphi models of the protocol and the bank pipeline (outside CI) |

Tools needed: the `signoff` command, which is the project's sign-off (only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenSTA, KLayout and rumur. `build/` may be a link to a
cache folder; every result is rebuilt from the committed files.

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the
review findings in doc/design_review.rst, and every run that decided something in runs/.
