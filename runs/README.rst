Runs
====

Every run that decided something has a record in this folder. Figures are at ASAP7 SS
(0.63 V, 100 C) with 5% derates and 35 ps setup uncertainty, ideal clocks before the clock
tree, and the SRAM timed from its typical view with 10% derate (an estimate). Hold before
the clock tree is read with ideal clocks and is only indicative.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `bank-synth-first`_
     - qdm_bank
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 24,660 cells (32 profiles), 5,722 um2
   * - `bank-place`_
     - qdm_bank
     - detailed placement
     - 0.000 (worst slack +0.066)
     - 0.000
     - +0.038
     - not routed
     - not routed
     - 25,364 cells, 55.2% of 107.76 x 104.76 um
   * - `top-place`_
     - qdm_top
     - detailed placement
     - 0.000 (worst slack +0.075)
     - 0.000
     - +0.009
     - not routed
     - not routed
     - 15,630 own cells, 491.04 x 245.52 um
   * - `bank-route-1`_
     - qdm_bank
     - GDS, whole sign-off
     - -0.007 (func SS)
     - -0.080
     - -0.030 (shift SS)
     - 0
     - 0
     - 27,422 cells, 58.8%
   * - `bank-route-2`_
     - qdm_bank
     - GDS, whole sign-off (OPEN: mutants)
     - +0.029
     - 0.000
     - +0.008 (FF)
     - 0
     - 0
     - 27,434 cells, 58.9%
   * - `top-route-1`_
     - qdm_top
     - trial trees and global routes
     - see record
     - see record
     - see record
     - 47,096 to 13,914 (trial, five rounds)
     - not routed
     - 15,690 own cells placed
   * - `top-route-2`_
     - qdm_top
     - global route
     - +0.012 (tree stage, estimated wires)
     - 0.000
     - +0.010
     - 1,623 after twenty rounds
     - not routed
     - 951 hold buffers after the tree
   * - `top-route-3`_
     - qdm_top
     - global route and repair (stopped before its database)
     - -0.008 (global-route parasitics, 10 ps margin)
     - -0.016
     - +0.010
     - 635 (ten rounds), 1,534 (twenty)
     - not routed
     - 1,009 hold buffers at global route
   * - `top-route-4`_
     - qdm_top
     - GDS, whole sign-off (FAIL)
     - -0.074 (func SS)
     - see record
     - -0.027 (FF)
     - 635 (global), 0 (detailed)
     - DRC deck: M6.W.2, V6.S.1-2-3 in the grid's via stacks
     - 13,532 own cells synthesised, 503.06 x 251.64 um
   * - `top-route-5`_
     - qdm_top
     - GDS after the timing ECO, whole sign-off (OPEN)
     - -0.139 (func SS)
     - see record
     - -0.009 (FF)
     - 635 (global), 0 (detailed, also after the ECO)
     - 0 (deck, sampled windows)
     - 19,469 top instances, 503.06 x 251.64 um

   * - `top-route-6`_
     - qdm_top
     - GDS after the timing ECO, whole sign-off (FAIL: DRC)
     - pass (func SS)
     - 0.000
     - pass (FF)
     - 453 (global), 0 (detailed, also after the ECO)
     - V7.S.1-2-3, 288 markers in the grid
     - 17,226 top cells placed, 503.06 x 251.64 um

   * - `top-route-7`_
     - qdm_top
     - GDS after the two-round ECO, partial sign-off
     - -0.061 (func SS)
     - -0.265
     - +0.002
     - 337 (global), 0 (detailed, also after the ECO)
     - not run (the V7 clash of top-route-6 is in its grid)
     - VDD IR 1.16%, VSS 1.70% at the banks (before the ECO)
   * - `top-route-8`_
     - qdm_top
     - GDS after the two-round ECO, whole sign-off (OPEN: slew, clocks)
     - pass (every mode and corner)
     - 0.000
     - pass
     - 367 (global), 0 (detailed, also after both ECO rounds)
     - 0 (deck, sampled windows)
     - 17,192 top cells placed, 19,943 instances after the ECO
   * - `bank-signoff-3`_
     - qdm_bank
     - whole sign-off of bank-route-2's layout, SIGNOFF PASS
     - +0.029
     - 0.000
     - +0.0075
     - 0 (detailed)
     - 0 (deck)
     - as bank-route-2
   * - `top-route-9`_
     - qdm_top
     - GDS after three closure rounds, whole sign-off (FAIL: setup; OPEN: slew, clocks, routing)
     - -0.038
     - -0.038
     - pass
     - 6 (global), 3 M6 markers (detailed)
     - 0 (deck, sampled windows)
     - 17,244 top cells placed
   * - `top-route-10`_
     - qdm_top
     - GDS after a repair on its own extraction, whole sign-off (FAIL: 4 open nets; OPEN: setup, slew, routing)
     - -0.026
     - -0.026
     - +0.007
     - 3 M6 markers, 4 open nets (detailed)
     - 0 (deck, sampled windows)
     - 21,545 placed
   * - `top-route-11`_
     - qdm_top
     - rebuild from the sources, repair with its buffers after the route's start, one Vt swap, whole sign-off (OPEN: clock leaf slew)
     - +0.007
     - 0.000
     - +0.007
     - 0 markers, 0 open nets (detailed)
     - 0 (deck, 266 of 1,326 windows)
     - 144,201 instances with fill
   * - `top-route-12`_
     - qdm_top
     - repeaters on the two clock trunk nets, Vt trims, Vt swaps for setup and hold, whole sign-off (electrical failed only on its stale pending row)
     - +0.011
     - 0.000
     - +0.001
     - 0 markers (detailed)
     - DRC group passes
     - 2 cells added to top-route-11
   * - `top-route-13`_
     - qdm_top
     - trunk repeaters trimmed at the leaf outputs at SS and FF, Vt swaps for setup and hold, whole sign-off (SIGNOFF PASS); a bank-input repeater stage tried and left out
     - +0.016
     - 0.000
     - +0.005
     - 0 markers (detailed)
     - DRC group passes
     - as top-route-12
   * - `top-route-14`_
     - qdm_top
     - rebuilt from bank views with the 320 ps input limit and clock nets from M4; one register moved off a tree net; whole sign-off (SIGNOFF PASS) and flat timing pass
     - +0.014
     - 0.000
     - +0.000
     - 22 (global), 0 markers (detailed)
     - DRC group passes
     - 2,795 um2 of top cells (sign-off's cell_area_um2)
   * - `top-route-14`_ (ECO revision)
     - qdm_top_eco
     - ``make eco-top`` on this run's base: 140 link-write pins to the north edge, 144 cells added, none moved; whole sign-off (SIGNOFF PASS); ECO targets pass
     - +0.016
     - 0.000
     - +0.000
     - 0 markers (detailed)
     - DRC group passes
     - 2,806 um2 of top cells (sign-off's cell_area_um2)
   * - `top-route-15`_
     - qdm_top
     - swap stage of run top-route-14 again, with hold mended on the extraction after the register move (one Vt swap); whole sign-off (SIGNOFF PASS) and flat timing pass
     - +0.014
     - 0.000
     - +0.005
     - 22 (global, run top-route-14), 0 markers (detailed)
     - DRC group passes
     - 2,795 um2 of top cells (sign-off's cell_area_um2)
   * - `top-route-15`_ (ECO revision)
     - qdm_top_eco
     - ``make eco-top`` on this run's base: 144 cells added, none moved; whole sign-off (SIGNOFF PASS); ECO targets pass
     - +0.016
     - 0.000
     - +0.005
     - 0 markers (detailed)
     - DRC group passes
     - 2,806 um2 of top cells (sign-off's cell_area_um2)
   * - `top-grt-16`_
     - qdm_top
     - global route with its repair, reconciler in the north margin (scratch checkout, not taken)
     - +0.010 (after repair at global route)
     - 0.000
     - +0.010 (after 539 hold buffers)
     - 4 (global); 25 with one clock tap moved beside its leaves
     - not routed
     - not measured
   * - `rebuild-17`_
     - both
     - clean rebuild of commit b285759 from an empty build folder, stopped after the top's first route
     - as the reference
     - as the reference
     - as the reference
     - 22 (global)
     - as the reference
     - 78 result files identical to the signed-off build
   * - `top-route-18`_
     - qdm_top
     - GDS, whole sign-off (PASS), M7 at full capacity in global route (branch m7-adjust, lost; the change is fd15179)
     - +0.020
     - 0.000
     - +0.008 (FF)
     - 0 (global), 0 markers (detailed)
     - DRC group passes
     - 2,764 um2 of top cells (sign-off's cell_area_um2)
   * - `relayout-19`_
     - both
     - bank: GDS, whole sign-off (PASS); top with the two-list return: global route, stopped on
       its overflow; top with the FIFO return (commit 22b30d5): GDS through every stage, whole
       sign-off FAIL on port skew (+65.0 ps at FF) and VSS drop (1.64%); ECO revision routed
     - bank +0.029; top +0.011
     - bank 0.000; top 0.000
     - bank +0.005 (FF); top +0.003 (FF)
     - bank 0; top 45,553 and then 0 (global), 0 markers (detailed)
     - DRC groups pass
     - bank 24,508 cells after synthesis; top 17,664 (26,490 with the two-list return, 13,532 before the repairs)
   * - `relayout-20`_
     - both
     - bank (RTL of 6b3e53a): GDS, whole sign-off (PASS), ECO revision's sign-off (PASS); top:
       GDS through every stage, whole sign-off FAIL on port skew alone (+67.8 ps at FF, one
       register); VSS drop 1.31%; ECO revision routed, partial sign-off
     - bank +0.038; top +0.011
     - bank 0.000; top 0.000
     - bank +0.007 (FF); top +0.005 (FF)
     - bank 0; top 0 (global), 0 markers after every detailed route but the first closure
       round's (273, cleared by the second)
     - DRC groups pass
     - bank 24,505 cells after synthesis; top 17,664

   * - `relayout-21`_
     - qdm_top
     - swap stage again on relayout-20's trunk database: GDS, whole sign-off (PASS); the project's
       checks pass; ECO revision redone on it
     - +0.005
     - 0.000
     - +0.005 (FF)
     - 0 markers after the stage's detailed route
     - DRC groups pass
     - top 17,664 cells after synthesis, 25,216 placed
   * - `rebuild-22`_
     - both
     - clean rebuild by the committed flow with the swap stage's slew mend (commit 298ec43); both levels and the ECO revision SIGNOFF PASS, own checks pass
     - top +0.007
     - top 0.000
     - top +0.006
     - 0 (global, 731,775 um)
     - 0 after each stage's route but the first closure round's (273, cleared)
     - top 678,638 um of wire

.. _bank-synth-first: bank-synth-first.rst
.. _bank-place: bank-place.rst
.. _top-place: top-place.rst
.. _bank-route-1: bank-route-1.rst
.. _bank-route-2: bank-route-2.rst
.. _top-route-1: top-route-1.rst
.. _top-route-2: top-route-2.rst
.. _top-route-3: top-route-3.rst
.. _top-route-4: top-route-4.rst
.. _top-route-5: top-route-5.rst
.. _top-route-6: top-route-6.rst
.. _top-route-7: top-route-7.rst
.. _top-route-8: top-route-8.rst
.. _bank-signoff-3: bank-signoff-3.rst
.. _top-route-9: top-route-9.rst
.. _top-route-10: top-route-10.rst
.. _top-route-11: top-route-11.rst
.. _top-route-12: top-route-12.rst
.. _top-route-13: top-route-13.rst
.. _top-route-14: top-route-14.rst
.. _top-route-15: top-route-15.rst
.. _top-grt-16: top-grt-16.rst
.. _rebuild-17: rebuild-17.rst
.. _top-route-18: top-route-18.rst
.. _relayout-19: relayout-19.rst
.. _relayout-20: relayout-20.rst
.. _relayout-21: relayout-21.rst
.. _rebuild-22: rebuild-22.rst

The bank's figures from bank-route-1 on are sign-off's, with extracted parasitics; hold is
the worst over both modes and corners. The top's figures from top-route-4 on are sign-off's as well.
