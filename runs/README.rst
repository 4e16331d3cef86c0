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

.. _bank-synth-first: bank-synth-first.rst
.. _bank-place: bank-place.rst
.. _top-place: top-place.rst

Not run yet: clock tree synthesis, global and detailed routing, extraction and a whole
``signoff run`` at either level.
