top-route-12: repeaters on the two clock trunk nets, Vt trims and Vt hold swaps
==============================================================================

``make top-swap`` on run top-route-11's repaired top (the repair's database and extraction were
kept), with the flow of this commit at 8 threads, then ``signoff run signoff/qdm_top.toml -j 7
--record`` on the swap's database, and ``signoff run signoff/qdm_bank_eco.toml -j 6 --record``.

Cause
-----

The clock leaf-buffer inputs over 320 ps (up to 340.4 ps at FF in run top-route-11) all hang on
clknet_4_12_0 and clknet_4_13_0. Their drivers sit in the channel between the bank rows at x 406
to 411 um and their 34 leaf buffers in the east margin at x 482 to 499 um; the route runs about
90 um on M2, 52 um on M3 and 15 um on M4 per net (6.0 and 6.5 kOhm, 26 and 29 fF in the
extraction). A scratch session read the same extraction with the two nets' resistance halved:
the slew fell to 178 ps, but the 34 leaves came 48 ps earlier, setup fell to -36.9 ps, hold to
-34.1 ps and 105 port registers left the 58.8 ps window. The tree was balanced with the slow
trunk, so its delay has to stay. Swapping the two drivers to SLVT took 1.3 ps off the slew: the
slew is the wire's.

Change
------

A new stage (flow/top/trunk.tcl) puts a BUFx4f on each clock trunk net whose leaf inputs pass
300 ps, on its driver's row 7 um short of the sinks, with the tree's dummy load left at the
driver. The cell and place came from placement estimates whose clock resistance (0.035 kOhm/um)
was set so that the unchanged trunk read the extraction's delay (130.3 against 131.5 ps):
BUFx4f at 475 um read 135.6 ps and 172 ps of slew. The stage then routes the 8 changed nets
with the incremental global route and the detailed router::

    [INFO FLW-1003] clknet_4_12_0_clk_regs: trunk_repeater_0 BUFx4f_ASAP7_75t_L at 474.82 121.09 um before its 18 leaf inputs
    [INFO FLW-1003] clknet_4_13_0_clk_regs: trunk_repeater_1 BUFx4f_ASAP7_75t_L at 475.69 121.09 um before its 16 leaf inputs
    [INFO FLW-1005] 0 routing violations after the detailed route

The detailed route took 31 minutes (68, 6, then 0 markers). The swap stage (flow/top/swap.tcl)
now starts from this stage's extraction and

- gives each repeater and the tree buffer before it LVT or SLVT, whichever pair brings the
  delay from the tree buffer's input to the leaf inputs nearest to its value before the repeater
  (2.3 and 4.4 ps from it);
- swaps LVT cells on the worst setup path to SLVT as before (4 cells, setup -20.0 to +11.0 ps);
- then slows the cell with the most delay on the worst hold path by one Vt step (SLVT to LVT,
  LVT to RVT, same footprint), the launching register included, unless setup falls below its
  floor (4 cells, hold -13.2 to +1.4 ps).

The hold miss came from the repeaters: with a sharp input slew the leaf buffers themselves are
faster, so the 34 east leaves' outputs arrive 19 ps earlier at SS and 37 ps earlier at FF than
before (u_rsp_relay relay_data[7] into rsp_cell[7], launch on clkbuf_leaf_114 at 312.0 ps against
348.8 ps before). The trim matched the delay at the leaf inputs, where it should have matched
at the leaves' outputs and at both corners; this is listed as a weakness of the stage.

Result
------

Whole sign-off of the swap's database: SIGNOFF FAIL, 28 groups pass, among them setup +11.0 ps,
hold +1.4 ps, DRC, LVS, routing, parasitics, IR drop, clocks, levels and mutants. Electrical
passes every item, slew included; it failed only on its pending row, which found nothing left
to cover and was removed. The second whole run, ``signoff run signoff/qdm_top.toml -j 7`` with
the row removed (commit f22fde4), gave::

    SIGNOFF PASS qdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's ECO revision (the base bank) passed its whole sign-off: SIGNOFF PASS qdm_bank_eco,
29 groups, with its figures recorded. ``make eco-top`` from the new swap database added 140
cells, moved none and routed with no marker. ``signoff run signoff/qdm_top_eco.toml -j 7 --record``
on it gave SIGNOFF FAIL, 29 groups pass; slack fails hold at FF by 0.5 ps in both modes on
u_rsp_relay relay_data[7] into rsp_cell[7], the base's +1.4 ps path, moved by the revision's
route. The item is listed in signoff/pending. ``make -C checks eco-targets`` then passed::

    qdm_top_changed        140 added, 0 moved, 0.649%                   at most 3% of 21572                      PASS
    ECO targets: pass
