Integration notes
=================

Bampton-QDM is handed to chip integration as the hard block ``qdm_top``,
503.064 x 251.640 um in ASAP7, which holds eight placed copies of the hard
partition ``qdm_bank`` (107.76 x 104.76 um). The top routes signals on M1 to
M7 and carries its supply mesh on M8 and M9. The bank routes on M1 to M6. Two
revisions are handed over. The base revision is the frozen design, and the
ECO revision is a script on the routed base that moves the link-write pins
and tightens two port budgets. Function, ports and registers are given in
the specification and the interface document. The design is not signed off,
and the items still open are listed at the end.

Hand-off views
--------------

``make handoff-base`` and ``make handoff-eco`` write the views of one
revision, and ``make handoff`` writes both. Each level of each revision gets a
folder ``build/handoff/REVISION/LEVEL`` with the files below, all made from
that level's final database (``6_final.odb``) and its extraction. A view is
made again only when its database, its constraints or its script change.

.. list-table::
   :header-rows: 1
   :widths: 24 70

   * - File
     - Content and use
   * - ``LEVEL.gds``
     - Final layout, for chip assembly. The top's GDS already contains the
       banks' layout.
   * - ``LEVEL.lef``
     - Abstract for chip placement and routing: signal pins, supply pins and
       obstructions.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing models in mode ``func`` for chip timing, one corner each.
   * - ``LEVEL.v``
     - Gate netlist without fill, decap and tap cells, for chip netlists,
       gate simulation and flat timing.
   * - ``LEVEL.spef``
     - Extracted parasitics of the final database, for flat timing with the
       netlist.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of the two modes with the revision's port budgets.
   * - ``LEVEL.pins.csv``
     - Pin placement table: pin, direction, edge, layer, centre (x, y) and
       size in um, ordered clockwise from the west edge.

Timing models
~~~~~~~~~~~~~

Each Liberty file is written by ``write_timing_model`` in an OpenROAD
session of its own, with the cells' Liberty of that corner only, because with
several corners loaded every model gets the slow corner's clock-to-output.
The session reads the final database, the revision's ``func`` constraints and
the extraction, and propagates the clocks. The models therefore contain the
block's clock tree from the clock port to every register, with a source
latency of 0. The clock ports (``clk`` and ``ts_clk`` at the top, ``clk`` at
the bank) get no driving cell, so every arc starts at an ideal edge on the
port and the chip's own clock driver must be timed outside the model. With
the SDC's BUFx2 left on ``clk``, the SS model of the base top (database of run
top-route-8) had every clock-to-output arc 47 ps longer, for example 850.5
instead of 803.6 ps on ``rsp_valid[0]`` at 1.44 fF.

``write_timing_model`` gives a data input no transition limit. Each model's
data inputs therefore carry ``max_transition : 320`` at every corner, the
limit of the kit's cells behind them, added to the written file, so that the
level above buffers its nets into the block. The clock ports carry no limit
in the hand-off models. Within the project, the top's own copies of the bank's
models carry the same 320 ps on the data inputs and the bank's clock
transition at its clock pin.

The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). The top's models read the bank's model of the same corner and
revision, so paths inside the banks do not appear in them. ``scan_en`` and
``test_mode`` are held at 0, as in ``func``. There is no model of mode
``shift``.

Layout views
~~~~~~~~~~~~

The top's abstract blocks every layer from M1 to M9 over the extent of the
top's own shapes, which is the full width and y from 0 to 250.583 um. The
bank's abstract blocks M1 to M5 over the extent of its shapes (x from 1.08 to
106.65 um, y from 0 to 104.009 um), and on M6 only the bank's own shapes, so
that the top can route across the banks on M6 between the bank's supply
straps. The top was built with this bank abstract.

The SRAM ``fakeregfile_128x64`` has no layout in the kit. Its cells in both
GDS files are empty, and its LEF, Liberty and simulation model are the
kit's. The netlists instantiate it, and the top's netlist instantiates
``qdm_bank``, whose module is the bank's netlist.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

ASAP7 has one set of extraction rules, so each level has one SPEF that serves
every corner. For flat timing, the top's netlist is linked with the bank's,
the top's SPEF is read and the bank's SPEF is read once for each copy
(``read_spef -path u_bankN``).

The SDC files count the port budgets from the mean clock arrival at the port
registers. They source the port-budget procedures of the installed sign-off
command (``/opt/signoff/sdc.tcl``), which must be present where the SDC is
read, and they give the reference register only once the clocks are
propagated. The times are in ps and the loads in fF.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 24 36 36

   * - Item
     - Base
     - ECO
   * - ``qdm_top`` database
     - ``build/orfs/top/results/asap7/qdm_top/swap``
     - ``build/orfs/top/results/asap7/qdm_top/eco``
   * - ``qdm_bank`` database
     - ``build/orfs/bank/results/asap7/qdm_bank/base``
     - the base's, unchanged
   * - Input delay on ``enq_*``, ``deq_*``
     - 470 ps
     - 612 ps
   * - Output delay on ``rsp_*``
     - 470 ps
     - 588 ps
   * - Link-write pins (``lwr_*``, 140)
     - east edge
     - eastern half of the north edge
   * - Constraints
     - the committed SDC files, the base top's ``func`` file with its own
       budgets (``flow/handoff/qdm_top.func.base.patch``)
     - the ECO flow's SDC files, and the bank's committed ones

The base layout was closed against the ECO revision's two budgets, which are
the tighter ones. Make variables name each database folder
(``HANDOFF_BASE_BANK``, ``HANDOFF_BASE_TOP``, ``HANDOFF_ECO_BANK``,
``HANDOFF_ECO_TOP``) and the ECO revision's SDC files
(``HANDOFF_ECO_TOP_SDC``).

The ECO revision's views are made by the same scripts from its database.
On run top-route-15's base, the revision's edit (``eco/edit.tcl``) added 144
cells and moved or resized none of the base's: a port buffer below each of
the 140 link-write pins, and for ``lwr_valid[0]`` to ``lwr_valid[3]``, whose
paths start at the core reset, a BUFx6f wire driver beside the base's port
buffer. Its sign-off (``qdm_top_eco``) reads setup +15.7 ps at SS, with
``lwr_valid[1]`` at +25.0 ps, and hold +5.2 ps at FF, as in the base.

Pin placement
-------------

Positions below are the centres of the pins along their edge, measured from
the die's south-west corner. Every signal pin is one shape on the die
boundary. Supply pins are the straps listed under Power and are not in the
pin tables.

Base top
~~~~~~~~

From the pin tables of the databases of runs top-route-8 and top-route-14,
which are the same. Pins on the west and
east edges are 0.084 x 0.024 um on M4, pins on the south edge 0.024 x
0.084 um on M5. The north edge has no pins.

West edge (y, um):

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 10 30

   * - Group
     - Direction
     - Pins
     - Layer
     - Span
   * - ``deq_qid``
     - in
     - 48
     - M4
     - 19.596 to 62.028
   * - ``deq_ready``
     - out
     - 4
     - M4
     - 21.420 to 59.916
   * - ``deq_valid``
     - in
     - 4
     - M4
     - 23.148 to 58.860
   * - ``enq_qid``
     - in
     - 48
     - M4
     - 105.516 to 185.580
   * - ``enq_cfg``
     - in
     - 1
     - M4
     - 106.476
   * - ``enq_valid``
     - in
     - 4
     - M4
     - 106.572 to 178.956
   * - ``enq_ready``
     - out
     - 4
     - M4
     - 106.764 to 176.748
   * - ``enq_cell``
     - in
     - 68
     - M4
     - 109.836 to 186.156

East edge (y, um):

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 10 30

   * - Group
     - Direction
     - Pins
     - Layer
     - Span
   * - ``lrd_rsp_valid``
     - in
     - 5
     - M4
     - 9.996 to 89.004
   * - ``lrd_rsp_next``
     - in
     - 85
     - M4
     - 88.716 to 98.316
   * - ``lrd_req_addr``
     - out
     - 85
     - M4
     - 96.876 to 108.684
   * - ``cadj_delta``
     - out
     - 19
     - M4
     - 97.356 to 108.780
   * - ``cadj_qid``
     - out
     - 12
     - M4
     - 97.452 to 106.668
   * - ``cadj_valid``
     - out
     - 1
     - M4
     - 98.028
   * - ``lrd_req_valid``
     - out
     - 5
     - M4
     - 98.700 to 107.244
   * - ``rsp_cell``
     - out
     - 68
     - M4
     - 111.948 to 141.804
   * - ``rsp_status``
     - out
     - 16
     - M4
     - 125.868 to 139.884
   * - ``rsp_cfg``
     - out
     - 1
     - M4
     - 129.036
   * - ``rsp_valid``
     - out
     - 4
     - M4
     - 138.444 to 138.732
   * - ``lwr_addr``
     - out
     - 68
     - M4
     - 142.860 to 156.204
   * - ``lwr_next``
     - out
     - 68
     - M4
     - 143.052 to 156.108
   * - ``lwr_valid``
     - out
     - 4
     - M4
     - 145.740 to 155.916

South edge (x, um):

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 10 30

   * - Group
     - Direction
     - Pins
     - Layer
     - Span
   * - ``scan_out``
     - out
     - 17
     - M5
     - 215.532 to 274.764
   * - ``scan_in``
     - in
     - 17
     - M5
     - 215.628 to 275.436
   * - ``scan_en``
     - in
     - 1
     - M5
     - 217.164
   * - ``ts_rst_n``
     - in
     - 1
     - M5
     - 239.148
   * - ``rst_n``
     - in
     - 1
     - M5
     - 239.244
   * - ``test_mode``
     - in
     - 1
     - M5
     - 239.820
   * - ``ts_clk``
     - in
     - 1
     - M5
     - 243.564
   * - ``clk``
     - in
     - 1
     - M5
     - 243.660

The bits of a group are spread over its span together with the neighbouring
groups, in the order that the pin placer chose. The pin table gives each
bit's position.

Bank
~~~~

From the pin table of the database of run bank-route-2. Every one of the 315
signal pins is on the south edge, 0.024 x 0.192 um on M5. In the lower row
(``u_bank4`` to ``u_bank7``, orientation MX) the same pins face north.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 10 24

   * - Group
     - Direction
     - Pins
     - Layer
     - Span (x, um)
   * - Commands (``cmd_*``, ``slot_grant``, ``slot_req``, ``ready``,
       ``tick``)
     - in, out
     - 35
     - M5
     - 2.364 to 14.892
   * - Notices and fixes (``notice_*``, ``fix_*``)
     - in, out
     - 95
     - M5
     - 16.332 to 47.244
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``clk``, ``scan_out``
     - in, out
     - 11
     - M5
     - 51.084 to 56.556
   * - Link-read responses (``lrsp_*``)
     - in
     - 88
     - M5
     - 60.492 to 84.780
   * - Link reads (``lrd_*``)
     - out
     - 24
     - M5
     - 85.020 to 91.452
   * - Link writes (``lwr_*``)
     - out
     - 37
     - M5
     - 92.796 to 100.668
   * - Responses (``rsp_*``)
     - out
     - 25
     - M5
     - 101.388 to 105.516

The bank's clock pin is at x = 53.868 um.

ECO revision
~~~~~~~~~~~~

The ECO revision moves the 140 link-write pins (``lwr_valid``,
``lwr_addr``, ``lwr_next``) to the eastern half of the north edge, x from
251.532 to 503.064 um, and keeps every other pin where the base has it. The
bank's pins do not change. From the pin table that ``make handoff-eco`` wrote
from the ECO database on run top-route-15's base, the link-write pins are
0.024 x 0.084 um on M5, at 0.096 um pitch or more:

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 10 30

   * - Group
     - Direction
     - Pins
     - Layer
     - Span (x, um)
   * - ``lwr_valid``
     - out
     - 4
     - M5
     - 488.076 to 498.684
   * - ``lwr_addr``
     - out
     - 68
     - M5
     - 488.172 to 500.316
   * - ``lwr_next``
     - out
     - 68
     - M5
     - 489.804 to 501.948

The east edge keeps the base's other groups at the same places, and the
span from y = 142.860 to 156.204 um that the link writes left is empty.

Port timing
-----------

Every port other than the clocks, resets and test controls is registered at
its pin. In ``func`` the budgets below are counted from the mean ``clk``
arrival at the port registers, with a minimum delay of 0 on every port. The
SDC drives every input with a BUFx2_ASAP7_75t_L and loads every output with
4 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Base in
     - Base out
     - ECO in
     - ECO out
   * - ``enq_*``, ``deq_*`` (ready outputs included)
     - 470 ps
     - 470 ps
     - 612 ps
     - 470 ps
   * - ``lrd_rsp_*``
     - 530 ps
     -
     - 530 ps
     -
   * - ``rsp_*``
     -
     - 470 ps
     -
     - 588 ps
   * - ``lwr_*``, ``lrd_req_*``, ``cadj_*``
     -
     - 470 ps
     -
     - 470 ps
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 235 ps
     - 235 ps
     - 235 ps
     - 235 ps
   * - ``scan_in[16]``, ``scan_out[16]`` (from ``ts_clk``)
     - 640 ps
     - 640 ps
     - 640 ps
     - 640 ps

In ``shift`` every port has 20% of the 10 ns period on each side.

The bank's ports meet top registers across the spine. Its constraints give
every port 700 ps in ``func``, with 50 ps of earliest input arrival, and 20%
of the period in ``shift``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 60

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.176 ns (850 MHz)
     - Every register except the timestamp counter, the banks included
   * - ``ts_clk``
     - 3.2 ns (312.5 MHz)
     - Timestamp counter and the first synchronizer stage, asynchronous to
       ``clk``

Both clocks enter on the south edge under the central column channel. The
top's own tree reaches its registers at a mean of 551.0 ps at SS after the
``clk`` port, and the banks' registers at 543.6 to 587.4 ps (run
top-route-15, ``make -C checks targets``). The timing models contain these
delays, so the chip's tree needs no allowance for them beyond the model's
arcs. In ``shift`` both clocks run at 10 ns.

Only the timestamp tick crosses between the clocks. The lowest bit of the
timestamp counter enters ``clk`` through a two-flop synchronizer and an edge
detector. A level lasts 2.7 ``clk`` cycles, so every tick is seen once, and
the path is bounded at one ``clk`` period with no hold check.

``rst_n`` (``clk``) and ``ts_rst_n`` (``ts_clk``) are active low, asserted
asynchronously and released through the two-flop synchronizers
``u_core_reset`` and ``u_ts_reset``. ``test_mode`` bypasses both. The banks
get the core reset from the top as a registered synchronous signal, so the
bank's ``rst_n`` is a synchronous input. In ``func`` each reset is bounded
at the top's pins by one period of its clock, ignoring clock latency, and has
no hold check. Either reset may be asserted alone. The behaviour at and after
each reset is given in the interface document, section Reset.

Scan
----

Full scan covers every flip-flop except those of the reset synchronizers.
The scan flops are SDFH cells, each of which inverts, so a chain of odd length
returns its data inverted.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Use
   * - ``func``
     - 0
     - 0
     - 1.176 and 3.2 ns
     - Operation
   * - ``shift``
     - 1
     - 1
     - 10 ns (100 MHz)
     - Chain shift, reset synchronizers bypassed

The top has 17 chains, ``scan_in[k]`` to ``scan_out[k]``. Chain *k* of 0 to
15 runs on ``clk``. It passes a share of the top's flops, then a lockup latch
(DLLx1) into chain *k* mod 4 of the upper bank ``u_bank[k/4]``, then a second
one into the same chain of the lower bank ``u_bank[k/4 + 4]``, whose scan
output drives ``scan_out[k]``. Chain 16 runs on ``ts_clk`` and holds the
timestamp flop alone. The lengths are from the scan reports of runs
bank-route-2 (bank chains of 1,179, 1,179, 1,179 and 1,180 flops) and
top-route-8.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Chains
     - Top flops
     - Bank flops
     - Length
   * - 0 to 2, 5, 6, 8 to 10, 12 to 14
     - 141
     - 2,358
     - 2,499
   * - 3, 7, 11, 15
     - 141
     - 2,360
     - 2,501
   * - 4
     - 142
     - 2,358
     - 2,500
   * - 16
     - 1
     - 0
     - 1

The bank alone has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``,
with ``scan_en`` as its clock-gate test enable.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V (TT) and 0.63 V (SS).
In the top's LEF the supply pins are its M9 straps, bands of four 2 um straps
at 5 um pitch under each bump column, VSS centred at x = 15.9 + 40\ *i* um
and VDD 20 um east of it. M8 carries 2 um straps at 6 um pitch. The bank's
supply pins are its M6 straps, which the top joins through M7 straps.

The grid is designed for the chip's bumps at a 40 um pitch, VSS at (15.9 +
40\ *i*, 16.3 + 40\ *j*) um and VDD at (35.9 + 40\ *i*, 36.3 + 40\ *j*) um
from the die's south-west corner, 78 VSS and 72 VDD sites. The block must be
placed with its origin on this grid, because every bank lies under three rows
and three columns of bumps of each supply only there. Each bump is taken as a
16 um pad that feeds every M9 strap under it. ``signoff/qdm_top.power.toml``,
written by ``flow/top/bumps.tcl``, lists the points 3 um apart along those
straps that the drop analysis uses as sources.

Power at TT is 62.8 mW for a bank (run bank-route-2) and 518.9 mW for the
top (sign-off of run top-route-15), of which 502.5 mW is the eight banks at
62.8 mW each.

The static IR budget is 2.5% of the supply per rail, shared out between the
levels because their drops add. Drops are counted from the bump pads, so the
drop in the package and bumps is outside them.

.. list-table::
   :header-rows: 1
   :widths: 14 24 40 22

   * - Level
     - Limit (share)
     - Measured
     - Run
   * - ``qdm_bank``
     - 1.0% (7.0 mV)
     - 0.85%
     - bank-route-2
   * - ``qdm_top``
     - 1.5% (10.5 mV)
     - VDD 1.34% (9.37 mV), VSS 1.48% (10.39 mV, at a clock buffer of the
       top's tree), each bank at its own 62.8 mW
     - top-route-15
   * - Both
     - 2.5%
     - 2.33% at most (sum)
     - bank-route-2 and top-route-15

Estimates from the SRAM model
-----------------------------

The SRAM has a typical view only. The following rest on it and are estimates:

* the SRAM's own timing at SS and FF, taken from the typical view with a 10%
  derate, and so the bank's internal setup and hold slack (+29.2 ps at SS and
  +7.5 ps at FF, run bank-route-2)
* the clock load of the SRAMs in the bank's tree at SS and FF, which enters
  the bank's clock insertion delays and so its models
* the power of every bank and of the top, with each SRAM taken at 2 mW
* every IR drop figure above

The bank's ports are registered, so no arc of the bank's or the top's timing
models passes through an SRAM.

Open items at hand-off
----------------------

The hand-off views under build/handoff were built by ``make handoff-base`` and
``make handoff-eco`` from the databases of run top-route-15 and its ECO revision,
and the bank of run top-route-11. Both levels of both revisions give SIGNOFF PASS
in their plain sign-off runs, with top hold at +5.2 ps at FF, and flat timing
across the base's levels passes, with hold at +1.9 ps at FF on an input port
path. The design is not signed off as a release: the
bank's release bar on mutants is unmet (24 of 30 caught by the design's own
bench, 26 needed), so the bank's release runs fail and the top's fail on their
levels check. The top's global route keeps 22 overflow, which its detailed
route clears.
