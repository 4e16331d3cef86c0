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

Not run on this database: ``make eco-signoff`` (the ECO revision; ``make eco-top`` was started
and not finished in this session), ``make handoff``, and the release runs.
