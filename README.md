# Bampton-QDM

Queue-descriptor store for a switch traffic manager: 4,096 queues in eight hardened bank
partitions (`qdm_bank`, eight two-port SRAMs each) under `qdm_top`, in ASAP7 at 850 MHz. Four
enqueue and four dequeue lanes enter on the west edge; dequeue responses, link writes, link
reads and credit adjustments leave on the east edge. The design is **not signed off**.

![routed top with its eight banks](runs/qdm_top_route.png)

## Status

| level | furthest stage | sign-off | run |
|---|---|---|---|
| `qdm_bank` | routed, GDS | SIGNOFF OPEN: 26 groups pass, the mutant bar (23 of 30 caught, 26 needed) is open and listed | runs/bank-route-2, commit db11226 |
| `qdm_top` | routed, timing ECO, GDS with the banks merged | SIGNOFF OPEN: 24 groups pass (DRC, LVS, equivalence, bench, mutants among them); setup, hold, slew, clocks and IR drop miss and are listed | runs/top-route-5, commit d7bd7cc |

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
| top setup at SS (slack at least 0) | -139 ps on 7 endpoints, **missed** | runs/top-route-5, d7bd7cc |
| top hold at FF | -8.9 ps on 6 endpoints, **missed** | runs/top-route-5, d7bd7cc |
| top static IR drop at most 1.5% | VDD 3.49%, VSS 3.87%, **missed** | runs/top-route-5, d7bd7cc |
| top DRC and LVS | pass (DRC on 266 sampled windows; LVS traced to cell pins) | runs/top-route-5, d7bd7cc |
| SLVT at most 25% of instances | bank 7.9%, top 3.6% | `make -C checks targets` on runs/top-route-5, d7bd7cc |
| bank about 21,000 cells | 23,558 synthesised with SHAPER_PROFILES 16 (corrected plan) | runs/bank-synth-first, c270bd9 |
| 2:1 die, channels at most 12 um | 503.06 x 251.64 um (1.999), channels 11.98 to 12.00 um | `make -C checks targets` on runs/top-route-5, d7bd7cc |
| bank clock against the top's registers | banks at 476 to 517 ps, top registers at 496 ps mean (21 ps) | `make -C checks targets` on runs/top-route-5, d7bd7cc |
| flat timing across both levels | func SS setup -185.2 ps, FF hold -28.2 ps, **missed** | `make -C checks flat-sta` on runs/top-route-5, d7bd7cc |
| line and branch coverage at least 90% | 100% and 98.5% (bank bench) | runs/bank-route-2 |
| mutants 26 of 30 and 14 of 20 in control | bank 23 and 18, top 26 and 19 | bank sign-off; `make signoff-function` |

Figures from a typical-only SRAM view (power, IR drop, the SRAM's own timing) are estimates.

## Open

- `qdm_top` misses setup (-139 ps) where bank outputs drive long top wires without a buffer at
  the pin, hold (-8.9 ps), slew (133 pins), port-register skew (2 registers), the lockup
  latches' clock slew and its IR drop share (3.5 to 3.9% against 1.5%); see runs/top-route-5
  and signoff/pending. The next pass buffers every bank output at its pin, gives the lockups a
  clock buffer of their own and widens the M8 and M9 mesh.
- Global route of the top still ends with 635 overflow, about 270 of it in gcells at the banks'
  pin edges that the abstract leaves with M7 alone; detailed routing ends clean. Review finding
  R12 stays open for that reason.
- The bank's mutant bar (signoff/pending): seven survivors that no short bench reaches.
- Flat timing across both levels fails (signoff/pending, key flat_timing).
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
