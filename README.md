# Bampton-QDM

Queue-descriptor store for a switch traffic manager: 4,096 queues in eight hardened bank
partitions (`qdm_bank`, eight two-port SRAMs each) under `qdm_top`, in ASAP7 at 850 MHz. Four
enqueue and four dequeue lanes enter on the west edge; dequeue responses, link writes, link
reads and credit adjustments leave on the east edge. The design is **not signed off**.

![routed bank](runs/qdm_bank_route.png)

## Status

| level | furthest stage | sign-off | run |
|---|---|---|---|
| `qdm_bank` | routed, GDS | SIGNOFF OPEN: 26 groups pass, the mutant bar (23 of 30 caught, 26 needed) is open and listed | runs/bank-route-2, commit db11226 |
| `qdm_top` | global route with 2,303 overflow allowed; detailed routing started, not finished | not run whole | runs/top-route-1, runs/top-route-2 |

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
| SLVT at most 25% of instances | bank 7.9%, top 0.7% (tree stage) | `make -C checks targets`, 15c42a1 |
| bank about 21,000 cells | 23,558 synthesised with SHAPER_PROFILES 16 (corrected plan) | runs/bank-synth-first, c270bd9 |
| 2:1 die, channels at most 12 um | 491.08 x 245.70 um (1.999), channels 11.98 to 12.00 um | `make -C checks targets`, 15c42a1 |
| bank clock against the top's registers | banks at 512 to 538 ps, top registers at 536 ps mean | `make -C checks targets` on the top's tree stage, 15c42a1 |
| line and branch coverage at least 90% | 100% and 98.5% (bank bench) | runs/bank-route-2 |
| mutants 26 of 30 and 14 of 20 in control | bank 23 and 18, top 26 and 19 | bank sign-off; `make signoff-function` |

Figures from a typical-only SRAM view (power, IR drop, the SRAM's own timing) are estimates.

## Open

- `qdm_top` has not been routed in detail nor signed off whole. Its global route kept 1,623
  overflow at the east end of the spine after twenty rounds, and is now left with its overflow
  for detailed routing to take, against the plan's rule (runs/top-route-2). Review finding R12
  stays open.
- The bank's mutant bar (signoff/pending): seven survivors that no short bench reaches.
- Flat timing across both levels ran only on the routed bank with the top's tree stage, with
  estimated parasitics for the top (`make -C checks flat-sta`).
- The ECO revision has not been started.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: lint, unit tests, sign-off of function, coverage and mutants at both levels, the four-state reset check, `signoff run --early` on both levels, the bank's scan chains |
| `make all` | both levels from the sources to GDS, each stage restarting only when its inputs' content changes |
| `make signoff` | `make all`, then `signoff run` at both levels and `make checks` (hours) |
| `make checks` | the project's own checks: four-state reset, scan shift through every chain, floorplan and mission targets, flat timing |
| `make model` | the Murphi models of the protocol and the bank pipeline (outside CI) |

Tools needed: the `signoff` command, which is the project's sign-off (only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenSTA, KLayout and rumur. `build/` may be a link to a
cache folder; every result is rebuilt from the committed files.

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the
review findings in doc/design_review.rst, and every run that decided something in runs/.
