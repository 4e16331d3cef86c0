# Bampton-QDM

Queue-descriptor store for a switch traffic manager: 4,096 queues in eight hardened bank
partitions (`qdm_bank`, eight two-port SRAMs each) under `qdm_top`, in ASAP7 at 850 MHz. Four
enqueue and four dequeue lanes enter on the west edge; dequeue responses, link writes, link
reads and credit adjustments leave on the east edge. The design is **not signed off**.

![routed top with its eight banks](runs/qdm_top_route.png)

## Status

| level | furthest stage | sign-off | run |
|---|---|---|---|
| `qdm_bank` | routed, GDS | SIGNOFF OPEN: 26 groups pass, the mutant bar (24 of 30 caught, 26 needed) is open and listed | runs/bank-route-2, commit db11226; mutants at commit 233e337 |
| `qdm_top` | routed, two-round timing ECO, GDS with the banks merged | SIGNOFF OPEN: 26 groups pass (setup, hold, IR drop, DRC, LVS, equivalence, bench, mutants among them); slew, clock slew and port-register skew miss and are listed | runs/top-route-8, commit 4143b4e |

RTL freeze: the RTL is frozen as of commit bb95a74 and unchanged since. After freeze an RTL
change needs a reason from a report, a review or a failing test, named in its commit.

## Targets

| target | measured | run, commit |
|---|---|---|
| 4 enqueues and 4 dequeues per cycle | 4.000 and 4.000 | bench `workload`, bank sign-off of runs/bank-route-2, db11226 |
| dequeue latency at most 11 cycles | 11 | same run |
| bank setup at SS, func (slack at least 0) | +29.2 ps | runs/bank-route-2, 141e5a5 |
| bank hold at FF, func and shift | +7.5 ps | runs/bank-route-2, 141e5a5 |
| bank static IR drop at most 1.0% (share of 2.5%) | 0.85% (SRAMs estimated at their Liberty and 2 mW) | runs/bank-route-2, 141e5a5 |
| top setup and hold at SS, TT and FF, func and shift (slack at least 0) | pass | runs/top-route-8 |
| top static IR drop at most 1.5% | VDD 1.34%, VSS 1.39% (banks at 62.8 mW each from their own run) | runs/top-route-8 |
| top DRC and LVS | pass (DRC on 266 sampled windows; LVS traced to cell pins) | runs/top-route-8 |
| top slew, clock slew and port-register skew | 132 pins over 320 ps (worst 1.10 ns), 97 ps clock slew on 1 register, 71.7 ps skew on 28 port registers, **missed** | runs/top-route-8 |
| SLVT at most 25% of instances | bank 7.9%, top 2.2% | `make -C checks targets` on runs/top-route-8 |
| bank about 21,000 cells | 23,558 synthesised with SHAPER_PROFILES 16 (corrected plan) | runs/bank-synth-first, c270bd9 |
| 2:1 die, channels at most 12 um | 503.06 x 251.64 um (1.999), channels 11.98 to 12.00 um | `make -C checks targets` on runs/top-route-8 |
| bank clock against the top's registers | banks at 482 to 508 ps, top registers at 494 ps mean (13.6 ps) | `make -C checks targets` on runs/top-route-8 |
| flat timing across both levels | func SS setup -28.9 ps, FF hold -2.0 ps, **missed** | `make -C checks flat-sta` on runs/top-route-8 |
| line and branch coverage at least 90% | 100% and 99.0% (bank: the top's bench and the bank's own) | `signoff run signoff/qdm_bank.toml --only design,bench,coverage,mutants`, 233e337 |
| mutants 26 of 30 and 14 of 20 in control | bank 24 and 20 (23 and 18 by the design's own bench, which binds at a release), top 26 and 19 | same run; top sign-off of runs/top-route-8 |

Figures from a typical-only SRAM view (power, IR drop, the SRAM's own timing) are estimates.

## Open

- `qdm_top` slew: 132 pins over 320 ps at SS, on nets that run from the spine over a bank to a
  margin with no repeater on the way (worst 1.10 ns). Each ECO round's routing comes out about
  65 ps and some hundred slew misses worse than the placement estimates it repaired on. The
  next step is a repeater in the column channel for each such net, placed before the ECO.
- `qdm_top` clock tree: port-register skew (71.7 ps on 28 registers) and the clock slew of one
  register that hangs on a fourth-level tree net.
- Flat timing across both levels misses by -28.9 ps (setup, bank to top) and -2.0 ps (hold)
  where the top's timing through the banks' views passes (signoff/pending, key flat_timing).
- The bank's mutant bar: 24 of 30 caught with the bank's own bench, 23 by the design's bench
  alone, which binds at a release; the six survivors are explained in signoff/pending.
- Global route of the top keeps 367 overflow, nearly all on M7; detailed routing ends clean.
  Review finding R12 stays open for that reason.
- The kit's DRC deck checks the M8 and M9 width limit only above 4 um, although the rule reads
  2 um. The grid keeps every M8 and M9 strap at 2 um or less.
- The ECO revision has not been started.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: lint, unit tests, sign-off of function, coverage and mutants at both levels, the four-state reset check, `signoff run --early` on both levels, the bank's scan chains |
| `make all` | both levels from the sources to GDS, the top through its timing ECO, each stage restarting only when its inputs' content changes |
| `make signoff` | `make all`, then `signoff run` at both levels and `make checks` (hours) |
| `make checks` | the project's own checks: four-state reset, scan shift through every chain, floorplan and mission targets, flat timing |
| `make model` | the Murphi models of the protocol and the bank pipeline (outside CI) |

Tools needed: the `signoff` command, which is the project's sign-off (only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenSTA, KLayout and rumur. `build/` may be a link to a
cache folder; every result is rebuilt from the committed files.

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the
review findings in doc/design_review.rst, and every run that decided something in runs/.
