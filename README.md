# Bampton-QDM

Queue-descriptor store for a switch traffic manager: 4,096 queues in eight hardened bank
partitions (`qdm_bank`, eight two-port SRAMs each) under `qdm_top`, in ASAP7 at 850 MHz. Four
enqueue and four dequeue lanes enter on the west edge; dequeue responses, link writes, link
reads and credit adjustments leave on the east edge. The design is **not signed off**.

![routed top with its eight banks](runs/qdm_top_route.png)

## Status

| level | furthest stage | sign-off | run |
|---|---|---|---|
| `qdm_bank` | routed, GDS | **SIGNOFF PASS** (28 groups). The release bar on mutants is unmet: the design's own bench catches 24 of 30, 26 needed | runs/bank-signoff-3, commit cf2d70c |
| `qdm_top` | routed, three closure rounds, GDS with the banks merged | SIGNOFF FAIL: 25 groups pass (hold, IR drop, DRC, LVS, equivalence, bench, gate simulation, mutants among them); setup misses by -38.3 ps on one endpoint, slew, clock slew, port-register skew and three M6 markers are open and listed | runs/top-route-9 |

RTL freeze: the RTL is frozen as of commit bb95a74 and unchanged since. After freeze an RTL
change needs a reason from a report, a review or a failing test, named in its commit.

## Targets

| target | measured | run, commit |
|---|---|---|
| 4 enqueues and 4 dequeues per cycle | 4.000 and 4.000 | bench `workload`, runs/bank-signoff-3 and runs/top-route-9 |
| dequeue latency at most 11 cycles | 11 | same runs |
| bank setup at SS, func (slack at least 0) | +29.2 ps | runs/bank-route-2, 141e5a5; signed off in runs/bank-signoff-3 |
| bank hold at FF, func and shift | +7.5 ps | same |
| bank static IR drop at most 1.0% (share of 2.5%) | 0.85% (SRAMs estimated at their Liberty and 2 mW) | runs/bank-route-2 |
| top setup at SS, func and shift | -38.3 ps on 1 of 5,800 endpoints, **missed** | runs/top-route-9 |
| top hold at FF, func and shift | pass | runs/top-route-9 |
| top static IR drop at most 1.5% | VDD 1.34%, VSS 1.30% (banks at 62.8 mW each from their own run) | runs/top-route-9 |
| top DRC and LVS | pass (DRC on sampled windows; LVS traced to cell pins) | runs/top-route-9 |
| top slew | 18 pins over 320 ps at SS (worst 565 ps), **missed** (132 and 1.10 ns in top-route-8) | runs/top-route-9 |
| top clock slew and port-register skew | 65 ps on 1 register, 70.8 ps on 120 of 874 port registers, **missed** | runs/top-route-9 |
| top global route overflow | 6 (367 in top-route-8) | runs/top-route-9 |
| SLVT at most 25% of instances | bank 7.9%, top 1.2% | `make -C checks targets` on runs/top-route-9 |
| bank about 21,000 cells | 23,558 synthesised with SHAPER_PROFILES 16 (corrected plan) | runs/bank-synth-first, c270bd9 |
| 2:1 die, channels at most 12 um | 503.06 x 251.64 um (1.999), channels 11.98 to 12.00 um | `make -C checks targets` on runs/top-route-9 |
| bank clock against the top's registers | banks at 540 to 595 ps, top registers at 580.9 ps mean (40.4 ps, limit 50) | same |
| flat timing across both levels | func SS setup -36.0 ps (the views read -38.3 ps on the same path), hold pass, **missed** | `make -C checks flat-sta` on runs/top-route-9 |
| line and branch coverage at least 90% | 100% and 99.0% | runs/bank-signoff-3 |
| mutants 26 of 30 and 14 of 20 in control | bank 26 and 20 (24 and 18 by the design's own bench, which binds at a release), top 26 and 19 | runs/bank-signoff-3, runs/top-route-9 |

Figures from a typical-only SRAM view (power, IR drop, the SRAM's own timing) are estimates.

## Open

- `qdm_top` setup: one bank-to-top path (u_bank4 `lrd_valid` into the link-read merge) misses by
  -38.3 ps after the third closure round. The banks' clocks sit up to 65 ps after the top
  registers because the buffer now placed at every bank clock pin adds delay where the tree
  reached the bank late; a delay at the register tree's root is the next step.
- The closure rounds read their constraints before the extraction, so the port budgets'
  reference register is picked on unannotated timing and the flow saw the west inputs 32 ps
  better than sign-off does.
- `qdm_top` slew: 18 pins over 320 ps at SS inside the margins (worst 565 ps).
- `qdm_top` clock tree: port-register skew (70.8 ps on 120 registers) and one register's clock
  slew (65 ps). The port registers do not have leaf clusters of their own yet.
- Three M6 markers over u_bank6 that the detailed router leaves in every pass.
- Flat timing misses on the same setup path as the views (-36.0 ps); views and flat timing now
  agree within 2.3 ps.
- The bank's release bar on mutants: 24 of 30 by the design's own bench.
- The kit's DRC deck checks the M8 and M9 width limit only above 4 um, although the rule reads
  2 um. The grid keeps every M8 and M9 strap at 2 um or less.
- The ECO revision's scripts are in progress and have not landed; no revision has been signed
  off, and the release is not tagged.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: lint, unit tests, sign-off of function, coverage and mutants at both levels, the four-state reset check, `signoff run --early` on both levels, the bank's scan chains |
| `make all` | both levels from the sources to GDS, the top through its timing closure, each stage restarting only when its inputs' content changes |
| `make handoff` | the hand-off views of each level and revision under build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode and a pin table (doc/integration.rst) |
| `make top-rc-correlation` | placement estimates against the extraction of the routed top, net by net |
| `make signoff` | `make all`, then `signoff run` at both levels and `make checks` (hours) |
| `make checks` | the project's own checks: four-state reset, scan shift through every chain, floorplan and mission targets, flat timing |
| `make model` | the Murphi models of the protocol and the bank pipeline (outside CI) |

Tools needed: the `signoff` command, which is the project's sign-off (only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenSTA, KLayout and rumur. `build/` may be a link to a
cache folder; every result is rebuilt from the committed files.

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the
review findings in doc/design_review.rst, and every run that decided something in runs/.
