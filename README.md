# Bampton-QDM

Queue-descriptor store for a switch traffic manager: 4,096 queues in eight hardened bank
partitions (`qdm_bank`, eight two-port SRAMs each) under `qdm_top`, in ASAP7 at 850 MHz.
Not signed off; the design is placed at both levels and not yet routed.

![placed top](runs/qdm_top_place.png)

| target | measured | run, commit |
|---|---|---|
| 4 enqueues and 4 dequeues per cycle | 4.000 and 4.000 | bench `workload`, bb95a74 |
| dequeue latency at most 11 cycles | 11 | bench `workload`, bb95a74 |
| setup WNS at placement no worse than -0.059 ns | bank +0.066, top +0.075 (worst slack) | runs/bank-place, runs/top-place, b3db43b |
| bank about 21,000 cells | 23,566 synthesised with SHAPER_PROFILES 16 | runs/bank-synth-first, c270bd9 |
| 2:1 die, 12 um channels | 491.04 x 245.52 um, 12.0 um | runs/top-place, b3db43b |

Open: bench run `config` (answer latency 13 against 12), listed in signoff/pending; the
`--early` sdc check of the bank's port budgets; clock tree, routing, GDS and a whole sign-off.

Tools needed: the `signoff` command, OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog.
Test command: `.ci/run` (runs `make ci`). `make model` runs the Murphi models outside CI.
