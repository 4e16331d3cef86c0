top-route-14: bank views with input limits, clock nets from M4
===============================================================

``make top-swap`` at 8 threads with the flow of this commit, from the bank views on. The bank
(runs/bank-signoff-3, rebuilt in run top-route-11) is unchanged. Then
``signoff run signoff/qdm_top.toml -j 6 --record``, ``make -C checks flat-sta`` and
``make -C checks targets``.

Causes
------

Flat timing on run top-route-13 failed in two ways, and both were traced to the routed wires
(``make top-wire-layers``, flow/top/wire_layers.tcl, on that run's database):

- Slew at the banks' first cells, up to 1,266 ps at SS. The banks' views set no transition limit
  on their data inputs, so the top's repair left long nets into them unbuffered. u_bank7
  cmd_index[8] was driven by a BUFx5 at the west edge 370 um away, over 131 um of M2 and 213 um
  of M6, 9.0 kohm and 87 fF in the extraction. Loaded with the views of this run, the same
  database shows 525 bank pins over 320 ps.
- Hold -4.0 ps at FF on an input port path into u_west g_enq[2] entry1_data[15]. The capturing
  leaf came 129 ps after its feed at FF: the tree net clknet_4_7_0_clk_regs ran 69 um on M2 and
  57 um on M3. The flow gave clock nets M2 to M8, like the signals, so 6,151 um of the tree's
  8,930 um of wire lay on M2 and M3 (46 and 36 ohm/um in the platform's figures), where the tree
  was built on M5's 19 ohm/um.

Changes
-------

- flow/top/bank_views.tcl adds ``max_transition : 320`` (the kit's limit of the cells behind
  them) to the 159 data inputs of each bank view, at SS, TT and FF. The hand-off views
  (flow/handoff/views.tcl) carry the same limit on their data inputs.
- flow/top/route_layers.tcl gives clock nets M4 to M8 in global route and M4 to M7 in detailed
  route, the platform's lowest clock layer.
- The stage that buffered the nets into the banks after routing (flow/top/inputs.tcl, run
  top-route-13) is removed; the limit in the views replaces it.
- The swap stage ends by moving any register on a clk tree net above the leaf level to its
  nearest leaf buffer, with the two nets routed again (see the first sign-off below).

A global route with ``-resistance_aware`` on this run's tree database (a scratch run, not part
of the flow) read setup -121.0 ps and TNS -2.60 ns on global-route estimates, against -108.5 ps
and -1.97 ns without it, with the same 24 bank data inputs over 320 ps before repair. It was not
taken.

Result
------

Slew at the bank inputs on placement estimates (a scratch probe of the placed databases with
this run's views): 615 bank pins over 320 ps on run top-route-13's placement, 9 on this run's.
On both, the worst is u_bank0 clk at 6.4 ns, whose net has no tree before the clock tree stage.

=======================================  ====================  ====================
figure                                   top-route-13          top-route-14
=======================================  ====================  ====================
global route overflow                    6                     22
global route                             19.7 min              9.2 min
base extraction, setup / hold            +1.7 / -44.0 ps       -67.5 / -23.7 ps
nets changed by closure rounds 1, 2, 3   3,570, 613, 259       2,107, 126, 12
after closure round 1, setup / hold      -71.0 / -53.2 ps      +5.6 / -1.8 ps
trunk repeaters                          2                     0 (no trunk net over 300 ps)
flow setup / hold after swap             +15.9 / +5.1 ps       +13.8 / +5.2 ps
clock wire on M2 and M3                  6,151 of 8,930 um     3,451 of 8,833 um
=======================================  ====================  ====================

The leaf nets keep M2 and M3 near their registers (up to 47 um on clknet_leaf_160_clk_regs);
the tree nets above them now run on M4 to M7.

Flat timing, ``make -C checks flat-sta`` on the first swap database (before the register move)::

    flat timing func SS: pass    all_setup +19.2 ps, all_hold +23.8 ps, bank_input_slew 266.2 ps, 0 over
    flat timing shift SS: pass
    flat timing func FF: pass    all_hold +2.4 ps at u_west/g_enq[2].u_lane/entry1_data[2]
    flat timing shift FF: pass   all_hold +0.9 ps at the same register
    port reference at FF: 310.1 ps over 2291 top registers, 288.1 ps over 37800 bank registers

First sign-off, on the first swap database::

    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 60.414 ps (at most 60), u_steer/slot_req_relay[3]$_SDFF_PN0_/CLK; 1 of 2294 pins over

Every other group that had run passed (the run was stopped in drc when the swap stage was
started again). The register hung on clknet_4_8_0_clk_regs, a tree net above the leaf level, 73 um
from its buffer. The swap stage now moves it::

    [INFO FLW-1014] u_steer/slot_req_relay\[3\]$_SDFF_PN0_ moved from clknet_4_8_0_clk_regs to clknet_leaf_72_clk_regs, 15 um from its buffer
    [INFO FLW-1015] 1 registers moved from tree nets above the leaves

Whole sign-off of the swap stage's database, run again::

    SIGNOFF PASS qdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +13.8 ps at SS and hold +0.2 ps at FF (u_link_return lrsp_valid[13], in both modes), against
+13.8 and +5.2 ps in the flow before the register move and its reroute. The clocks group passes
16 of 16.

On this database, ``make -C checks flat-sta`` passes in both modes at SS and FF::

    flat timing func SS: pass    all_setup +19.2 ps, all_hold +23.8 ps, bank_input_slew 266.2 ps, 0 over
    flat timing shift SS: pass
    flat timing func FF: pass    all_hold +0.2 ps at u_link_return/lrsp_valid[13]$_SDFF_PN0_/SI
    flat timing shift FF: pass   all_hold +0.2 ps at the same pin
    port reference at FF: 309.7 ps over 2291 top registers, 287.9 ps over 19880 bank registers

``make -C checks targets`` passes (bank clocks 543.6 to 587.4 ps against the top registers' mean
of 551.0 ps, 36.5 ps against 50; SLVT bank 7.9%, top 1.4%). ``make -C tests/scan scan-sim`` on
this run's placed databases passes: 17 top chains and 4 bank chains shift 512 bits each with none
wrong. It had not compiled since the crossing repeaters of run top-route-9: the placed top names
each repeater's net after the repeater, which the closure stage renames but the scan netlist did
not.

ECO revision on this base
-------------------------

``make eco-top`` from the swap stage's database (edit at 8 threads), then
``signoff run signoff/qdm_top_eco.toml -j 8`` with the views and the top folder of this run, and
``make -C checks eco-targets``. The bank's revision is the base bank, whose sign-off
(qdm_bank_eco) is unchanged and was not run again.

The first edit added 140 port buffers and nothing else. Its own figure on placement estimates
already missed, and the edit ran no repair after the pins moved::

    [INFO FLW-0916] revision paths on placement estimates: setup slack -33.598347 ps, hold slack 0.020123 ps

Its whole sign-off failed only in the slack group::

    fail output_setup/func/SS: -0.019038 ns (at least 0), u_core_reset/second$_DFF_PN0_/QN to lwr_valid[1]; 2 of 376 endpoints miss, by 0.03776 ns in all

The path starts at the core reset, whose fan-out gates the link-write valids, and ends with the
base's port buffer output644, a BUFx2 sized for the stub to the east edge, now driving 24.6 fF
of wire to the north edge (slew 124 ps), and the new port buffer at 99 ps. A scratch probe of
the routed revision, timing each size of output644 alone, gave -22.4 ps with BUFx2 and +12.2
ps with BUFx6f at lwr_valid[1]; the other link-write pins had +369 ps or more.

The edit then sized the base's port buffers of the four lwr_valid pins, which the legaliser
moved (output644 by 0.16 um, output645 one row, flipped). Its sign-off failed in the frozen
group, since the revision's [frozen] table keeps every base cell's place::

    fail placement: 2 changes: output644 (was 500.58 153.9 R0, is 500.418 153.9 R0), output645 (was 501.606 157.41 MX, is 501.336 157.68 R0)

That run was stopped. The edit now leaves the base's cells alone: where a link-write pin misses
15 ps on placement estimates, a new buffer beside the base's port buffer takes the wire, and this
driver and then the port buffer are sized for the best setup slack::

    [INFO FLW-0917] lwr_valid[0]: driver BUFx6f_ASAP7_75t_L, port buffer BUFx6f_ASAP7_75t_L, setup slack -54.459103 to 49.980576 ps
    [INFO FLW-0917] lwr_valid[1]: driver BUFx6f_ASAP7_75t_L, port buffer BUFx6f_ASAP7_75t_L, setup slack -47.211456 to 46.975868 ps
    [INFO FLW-0917] lwr_valid[2]: driver BUFx6f_ASAP7_75t_L, port buffer BUFx6f_ASAP7_75t_L, setup slack -43.224869 to 45.248028 ps
    [INFO FLW-0917] lwr_valid[3]: driver BUFx6f_ASAP7_75t_L, port buffer BUFx6f_ASAP7_75t_L, setup slack -44.967918 to 46.015305 ps
    [INFO FLW-0916] revision paths on placement estimates: setup slack 23.30658 ps, hold slack 0.020123 ps
    [INFO FLW-0913] cells: 144 added, 0 moved, 0 resized, 0 removed of 29891

The detailed route of the 284 changed nets ended with no marker (694, then 3, 2 and 0 in the
router's passes). Whole sign-off::

    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    FAIL  record       22 of 23 items passed
        fail cell_area_um2: 2806.3, recorded as 2873.4 (within 57.5)

Every group passed except record, whose figures were those of run top-route-13's revision. Run
again with ``--record``, which wrote this revision's figures to runs/signoff.csv::

    SIGNOFF PASS qdm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup is +15.7 ps at func SS (u_bank4 to u_lwr_merge relay_data[25]), lwr_valid[1] +25.0 ps,
and hold +0.2 ps at FF, as in the base. ``make -C checks eco-targets``::

    west_input_delay       173 ports, 0 otherwise                       -max 612 ps from clk                     PASS
    response_output_delay  89 ports, 0 otherwise                        -max 588 ps from clk                     PASS
    link_write_pins        140 pins, 0 astray                           140, north edge east of 251.532 um       PASS
    qdm_top_changed        144 added, 0 moved, 0.708%                   at most 3% of 20329                      PASS
    qdm_bank_changed       0 added, 0 moved, 0.000%                     at most 3% of 27442                      PASS
    ECO targets: pass

``make handoff`` built both revisions' views from this run's databases (exit 0).

Layout picture of the revision's routed database (``make top-picture`` with
``TOP_PICTURE_DB`` naming it): qdm_top_eco_route.png. The link-write pins and their port buffers
are at the north-east corner.

Release run of the base top (``signoff run signoff/qdm_top.toml --release -j 7`` with an --out of
its own)::

    SIGNOFF FAIL qdm_top (not signed off): 29 passed; failed: levels
        fail qdm_bank: .../release/qdm_bank_eco/report.json says FAIL

Every other bar passed, mutants and drc included. The levels check read the bank revision's
release run of run top-route-13, which fails on mutants alone, as does the base bank's; the bank
is unchanged since.

Release run of the ECO revision's top (``signoff run signoff/qdm_top_eco.toml --release -j 8``
with an --out of its own and ``-D bank_report=`` naming the bank revision's release report)::

    SIGNOFF FAIL qdm_top_eco (not signed off): 30 passed; failed: levels
        fail qdm_bank: .../release/qdm_bank_eco/report.json says FAIL

Every other bar passed, record included (the figures that the ``--record`` run wrote). The bank
revision's release run was not repeated: its bank is the one of run top-route-11, unchanged.
