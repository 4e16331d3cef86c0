# Bampton-QDM

Queue-descriptor store for a switch traffic manager: 4,096 queues in eight hardened bank
partitions (`qdm_bank`, eight two-port SRAMs each) under `qdm_top`, in ASAP7 at 850 MHz. Four
enqueue and four dequeue lanes enter on the west edge; dequeue responses, link writes, link
reads and credit adjustments leave on the east edge. The design is **not signed off**.

![routed top with its eight banks](runs/qdm_top_route.png)

## Status

| level | furthest stage | sign-off | run |
|---|---|---|---|
| `qdm_bank` | routed, GDS | **SIGNOFF PASS** (28 groups), again on the bank rebuilt in run top-route-11. `signoff run --release` fails on mutants only: the design's own bench catches 24 of 30 (80%, 85% needed) | runs/bank-signoff-3, commit cf2d70c; runs/top-route-11 |
| `qdm_top` | routed, three closure rounds, a repair on its own extraction, repeaters on two clock trunk nets and Vt swaps for setup and hold, GDS with the banks merged | **SIGNOFF PASS** (30 groups) on run top-route-12's database, in a whole run after its stale pending row was removed (commit f22fde4) | runs/top-route-12 |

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
| top setup at SS, func and shift | +11.0 ps | runs/top-route-12 |
| top hold at FF, func and shift | +1.4 ps (after four Vt swaps to slower cells) | runs/top-route-12 |
| top static IR drop at most 1.5% | 1.34% (banks at 62.8 mW each from their own run); run top-route-11's IR group passed | runs/top-route-10, runs/top-route-11 |
| top DRC and LVS | DRC pass on 266 of 1,326 windows; LVS traced to cell pins passes, and the detailed route ends with no marker | runs/top-route-11 |
| top slew | no pin over 320 ps at SS, TT or FF (5, 8 and 17 clock leaf-buffer inputs up to 340.4 ps in top-route-11) | runs/top-route-12 |
| top clock slew and port-register skew | 35.9 ps (limit 60), 51.8 ps (limit 58.8); both pass again in run top-route-11 | runs/top-route-10, runs/top-route-11 |
| top global route overflow | 6 (367 in top-route-8) | runs/top-route-9 |
| SLVT at most 25% of instances | bank 7.9%, top 1.7% | `make -C checks targets` on runs/top-route-11 |
| bank about 21,000 cells | 23,558 synthesised with SHAPER_PROFILES 16 (corrected plan) | runs/bank-synth-first, c270bd9 |
| 2:1 die, channels at most 12 um | 503.06 x 251.64 um (1.999), channels 11.98 to 12.00 um | `make -C checks targets` on runs/top-route-11 |
| bank clock against the top's registers | banks at 545.9 to 601.2 ps, top registers at 580.0 ps mean (34.1 ps, limit 50) | `make -C checks targets` on runs/top-route-11 |
| flat timing across both levels | setup passes (+0.6 ps at func SS before the Vt swap); hold -3.9 ps at FF at a west lane register, slew at the banks' first cells up to 1,266 ps, **missed** | `make -C checks flat-sta` on run top-route-11's repair, before its Vt swap |
| line and branch coverage at least 90% | 100% and 99.0% | runs/bank-signoff-3 |
| mutants 26 of 30 and 14 of 20 in control | bank 26 and 20 (24 and 19 by the design's own bench, which binds at a release), top 26 and 19 | runs/bank-signoff-3, runs/top-route-10 |

Figures from a typical-only SRAM view (power, IR drop, the SRAM's own timing) are estimates.

## Open

- `qdm_top`: the clock leaf slew is mended by a repeater on each of the two trunk nets (run
  top-route-12). The repeaters make the 34 east leaves 19 ps earlier at SS and 37 ps earlier at
  FF, since the leaves run faster with a sharp input slew; the swap stage's trim matched the
  delay at the leaf inputs instead of the leaf outputs. Hold is +1.4 ps after four swaps to
  slower Vt cells, a thin margin. Flat timing was not rerun on this database.
- Flat timing reads hold -3.9 ps at FF at `u_west/g_enq[2].u_lane/entry1_data[15]`, behind the
  late leaf clkbuf_leaf_66, where sign-off's views pass. The difference was not traced.
- Nets into the banks reach 1.26 ns at SS at the banks' input pins, whose views carry no
  transition limit, so sign-off does not judge them. Flat timing now checks them and fails.
- The bank's release bar on mutants: 24 of 30 by the design's own bench, against 26. The six
  survivors were read in the RTL, and none of these readings is a proof. Survivors 14 and 20 need
  bank time at or past 2^22 ticks. The bank counts at most one tick a cycle and no port sets the
  time, so a run needs 4,194,304 cycles, or 112 to 214 s of bench time against 40 s for all runs.
  Survivor 18 changes `notice_index` only while `notice_valid` is low during initialisation, and
  the reconciler reads no notice field then. Survivors 2, 23 and 24 change state that no later
  cycle uses. The bench gained a test of a fix held in a busy bank while another bank's failing
  fix goes out, which catches control mutant 96 (19 of 20 in control).
- The kit's DRC deck checks the M8 and M9 width limit only above 4 um, although the rule reads
  2 um. The grid keeps every M8 and M9 strap at 2 um or less.
- The ECO revision (run top-route-12): the bank's revision (the base bank) passes its whole
  sign-off (SIGNOFF PASS qdm_bank_eco). `make eco-top` from run top-route-12's base added 140
  cells, moved none and routed with no marker. The top revision's whole sign-off passes 29
  groups and fails hold by 0.5 ps at FF on the same path as the base's thin hold
  (u_rsp_relay relay_data[7] into rsp_cell[7]); that item is listed in signoff/pending, and the
  run was not repeated with the row. `make -C checks eco-targets` passes (612 ps and 588 ps
  budgets, 140 link-write pins on the north edge's eastern half, 0.649% of the top's instances
  changed). `make handoff` then built both revisions' views from this base (exit 0): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and pin tables. `signoff run --release` was not run, and the release is not tagged.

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
