bank-route-2: qdm_bank routed with buffered scan ports, SIGNOFF OPEN
====================================================================

``make bank-final`` from the tree stage on the RTL of commit bb95a74 with the flow of commit
141e5a5, 8 threads, then ``signoff run signoff/qdm_bank.toml -j 4 --record`` with the bench of
commit db11226. The picture shows the routed bank (SRAM band at the north edge, pins on the
south edge).

.. image:: qdm_bank_route.png
   :width: 320

Changes from bank-route-1: scan ports buffered after the stitch, 50 ps earliest input in the
shift SDC and the bank's shift port entry, setup repair margin 25 ps. Detailed routing went from
10,642 violations after the first pass to 1,423, 1,081, 3 and 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-route-1
     - bank-route-2
   * - Setup, func SS
     - -6.96 ps
     - +29.24 ps
   * - Setup, func FF
     - +120.9 ps
     - +126.5 ps
   * - Hold, func SS / FF
     - +20.0 / +5.5 ps
     - +18.3 / +7.5 ps
   * - Hold, shift SS / FF
     - -29.99 / -25.80 ps
     - +18.3 / +7.5 ps
   * - Placed cells
     - 27,422
     - 27,434
   * - Utilisation
     - 58.8%
     - 58.9%
   * - Wire
     - 177,549 um
     - 177,540 um
   * - Power at TT (SRAMs estimated)
     - 62.8 mW
     - 62.8 mW
   * - IR drop (limit 1.0%)
     - 0.85%
     - 0.85%
   * - Clock latency / skew at SS
     - 246 / 29 ps
     - 247 / 29 ps
   * - Router and DRC violations
     - 0 / 0
     - 0 / 0
   * - Mutants caught (bar 26 of 30)
     - 22 of 30
     - 23 of 30

The verdict is ``SIGNOFF OPEN qdm_bank (not signed off): 26 passed; open: mutants``. The
seven surviving mutants are listed in signoff/pending with their causes: two need 2^22 ticks of
bank time, one changes a pointer-check parity that only an injected error reads, and four are
reset values or redundant terms. Line coverage is 100% and branch coverage 98.5%. The SRAM has a
typical view only, so power, IR drop and the SRAM's own timing (derated by 10%) are estimates.
