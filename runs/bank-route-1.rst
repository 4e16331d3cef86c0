bank-route-1: qdm_bank to GDS and its first whole sign-off
==========================================================

``make bank-final`` on the RTL of commit bb95a74 with the flow of commit 1d13c7a (scan stitch
before the tree, SRAM clock buffers, both corners from the tree on), 8 threads, then
``signoff run signoff/qdm_bank.toml -j 6``.

Clock tree
----------

The first tree hung all sixteen SRAM clock pins on the leaf net nearest each pin. One leaf took
ten of them, and a second pin landed on a gated net of the pending-head table::

    462.28 source latency u_storage.g_macro[0].u_sram.u_macro/rclk ^
   -234.88 target latency u_rowmux.data_word0[3]$_DFF_P_/CLK ^

The SRAM pins are now held off the net while the tree is built. Afterwards each SRAM gets a
buffer of the leaf size in its pin channel, fed from the net above the nearest leaf buffer of the
ungated register tree, so the SRAMs sit at register depth. The worst setup skew is then 196 ps
between a flop and a pending-table clock gate, whose gating check repair met.

Routing
-------

Global route used 25.3% of the M2 to M6 resources with no overflow. Detailed routing went from
10,501 violations after the first pass to 1,511, 1,154, 39 and 0. The flow added 2,999 hold
buffers after the tree (most on scan links, each SI fed by the flop before it) and 173 more after
global route.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, placement, grid, size, structure, design, equiv, lvs, parasitics, corners, macros,
       crossings, routing, exceptions, constrained, clocks, sdc, bench, rtl, coverage, drc,
       gatesim, power, ir
     - pass
   * - electrical
     - fail: ``scan_in[3]`` and ``scan_out[0..3]`` meet logic with no buffer
   * - slack
     - fail: setup func SS -6.96 ps (``rst_n`` to ``u_notice.flag[482]``, 18 endpoints); hold
       shift SS -29.99 ps, TT -27.66 ps, FF -25.80 ps (118 to 151 inputs)
   * - mutants
     - fail: 22 of 30 caught (73.3%, at least 85%); control logic 14 of 20 (70%) passes
   * - record
     - error: no row in runs/signoff.csv yet

Figures from ``report.json``: 27,422 placed cells, utilisation 58.8%, 177,549 um of wire,
power 62.8 mW at TT (53.7 mW of it in the SRAMs, from their Liberty and 2 mW each), IR drop
0.85% (5.9 mV, limit 1.0%), clock latency 246 ps and skew 29 ps at SS, port skew 18 ps, line
coverage 100% and branch coverage 98.5%, setup at FF +121 ps, hold in func +20.0 ps (SS) and
+5.5 ps (FF). The SRAM has a typical view only, so power and IR drop are estimates.

Causes and fixes (commit 141e5a5): the scan stitch joins ``scan_in`` and ``scan_out`` after the
floorplan's ``buffer_ports``, so those ports now get their own buffer after the stitch. The shift
SDC gave the bank's inputs an earliest arrival of 0 where func gives 50 ps, although the same top
registers drive them in both modes, and the flow repairs hold in func only; shift now takes
50 ps, as the bank's port entry for shift says. The setup repair margin rose from 10 to 25 ps
for the 7 ps that routing took from ``rst_n``. The mutant survivors are open.
