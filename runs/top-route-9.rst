top-route-9: crossings on M7, bank clock pins buffered, views with pin transitions
=================================================================================

``make top-closure`` with the flow of commits 4b53e18 to the closure's third round, from the
bank views onward in build/orfs/top, on the RTL of commit bb95a74 and the routed bank of run
bank-route-2. Then ``signoff run signoff/qdm_top.toml -j 10 --record``, ``make -C checks
targets`` and ``make -C checks flat-sta``. The first closure stopped in round 1 on a deprecated
option of the detailed router, and the first sign-off of round 2's database failed on nets that
shared their buffer's name; both were fixed and are recorded below.

Causes and changes
------------------

Global route gave M7 over the banks almost no capacity while M7 was its top layer. In run
top-route-8 it used 1.6% of M7's tracks and routed the nets between the spine and the margins
down the column channels on M3, up to 113 um of M3 and 30 um of detour each, which is where the
1.10 ns slew and the 65 ps lost in each ECO round came from. A single such net, routed alone,
still took the channel; with M8 in the router's range at no capacity it went straight over the
bank on M7, and M7's resources rose by 16%. Global route now runs that way
(flow/top/route_layers.tcl), the channels keep only M7 for vertical wires, the strips along
the banks' sides are obstructed on M3 and M5, and the detailed router keeps M2 to M7.

Every net that crosses a bank row is found after global placement (flow/top/crossings.tcl):
1,077 here, 957 drivers made x8, 44 edge buffers and 35 far repeaters.

Flat timing had read banks 0, 3, 4 and 7 up to 38 ps worse in setup and 30 ps worse in hold
than the views, because the tree fed their clock pins straight from a trunk net with 220 ps of
transition, which a view cannot carry. Every bank now gets a buffer beside its clock pin, the
views carry the transitions of the bank's own constraints (clock 57 ps at SS) with the clock's
as the pin's limit, and the extra hold margin at the banks' pins drops from 25 to 10 ps. The
first buffer also added delay where the tree reached a bank late, so banks 0, 3, 4 and 7 sit
27 to 65 ps after the top registers' mean.

The closure reads its constraints before the extraction, so the port budgets' reference
register is picked on unannotated timing. Round 3 therefore saw the west inputs 32 ps better
than sign-off did. That is not fixed yet.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - 17,244 top cells, all LVT
   * - clock tree
     - a buffer at each bank pin, 1,285 hold buffers
   * - global route
     - overflow 6 (top-route-8: 367), M7 used 10.0% (1.6%), 568 hold buffers
   * - detailed route
     - 3 markers after 40 minutes, the same three in every later route
   * - closure round 1
     - routed start +1.7 ps setup, -44.0 ps hold; 933 hold buffers, 3,570 nets changed
   * - closure round 2
     - extracted start -71.0 ps setup, -53.2 ps hold; 103 hold buffers, 613 nets changed
   * - closure round 3
     - extracted start +9.2 ps setup, -2.1 ps hold; 9 hold buffers, 259 nets changed; 79
       nets renamed apart from their buffers

Placement estimates against the extraction of the routed top, net by net
(``make top-rc-correlation``), median of estimate over extraction with the 10th and 90th
percentiles:

.. list-table::
   :header-rows: 1

   * - Span of the net's pins
     - Slew, top-route-8
     - Slew, top-route-9
     - Delay, top-route-8
     - Delay, top-route-9
   * - 40 to 100 um
     - 0.89 (0.74 to 1.11)
     - 0.90 (0.75 to 1.11)
     - 0.83 (0.62 to 1.19)
     - 0.83 (0.63 to 1.21)
   * - 100 to 200 um
     - 0.86 (0.43 to 1.22)
     - 0.97 (0.65 to 1.72)
     - 0.85 (0.40 to 1.35)
     - 1.00 (0.61 to 1.84)
   * - 200 to 400 um
     - 1.08 (0.84 to 1.34)
     - 1.10 (0.85 to 1.60)
     - 1.09 (0.82 to 1.34)
     - 1.13 (0.81 to 1.59)

With the crossings on M7 the platform's layer RC is no longer optimistic for the long nets, so
it stays as it is. The placement estimate of the routed base reads -29.8 ps setup where the
extraction reads +1.7 ps.

Sign-off
--------

The first whole run, on round 2's database, ended SIGNOFF FAIL with parasitics, netlist and
gate simulation failing on the crossing nets named after their buffers. On round 3's database
with the names fixed:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-8
     - top-route-9
   * - setup at SS
     - pass
     - -38.3 ps, 1 endpoint (u_bank4 lrd_valid into u_lrd_merge)
   * - hold at FF
     - pass
     - pass
   * - slew over 320 ps at SS
     - 132 pins, worst 1.10 ns
     - 18 pins, worst 565 ps
   * - port-register skew at SS
     - 71.7 ps, 28 registers
     - 70.8 ps, 120 registers
   * - clock slew at TT
     - 97 ps
     - 65 ps
   * - routing
     - pass
     - 3 M6 markers over u_bank6
   * - global route overflow
     - 367
     - 6

The port-register skew grew. The tree builder's leaves spread the west port registers from
-50 to +60 ps about the port registers' mean (estimate after the tree), and moving port
registers between leaves, tried on run top-route-8's tree database, did not narrow it. Hanging
port registers on leaves of their own beside the existing ones came out 50 to 180 ps late
there, because the tree's 18 nets above the leaves drive about 12 leaves each.

Own checks
----------

``make -C checks targets`` passed, with the banks' clocks at 540 to 595 ps against the top
registers' 580.9 ps (40.4 ps, limit 50 ps). ``make -C checks flat-sta`` fails only func SS
setup by -36.0 ps on the same path that the views read at -38.3 ps; hold passes at FF in both
modes (+5.2 ps), and every path across the bank boundary passes. In top-route-8 flat timing
missed by -28.9 ps where the views passed.

Not done: the closure's constraint order, a leaf design for the port registers, a reroute of
the three M6 markers, and a delay at the register tree's root so that the late banks need no
extra delay (a scratch tree run placed the banks within 18 ps of the mean that way, but it was
not taken into this run).
