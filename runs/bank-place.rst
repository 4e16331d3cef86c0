bank-place: qdm_bank through detailed placement
===============================================

``make bank-place``, then ``make bank-report bank-check bank-picture``, on the RTL of commit
c270bd9 with the flow of commit b3db43b, 8 threads.

The eight SRAMs stand in a band along the north edge, group 0 in the west half and group 1
in the east, as facing pairs (MY then R0) flush with the core's top edge, so every pin edge
faces a 10.2 um channel. All signal pins are on the south edge on M5 with ``clk`` at its
middle.

.. image:: qdm_bank_place.png
   :width: 320

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Partition
     - 107.76 x 104.76 um
   * - Utilisation
     - 54.4% at the floorplan, 55.2% placed
   * - Cells
     - 25,364 placed, SLVT 7.3%
   * - Setup at SS
     - worst slack +66 ps, TNS 0
   * - Hold at SS (ideal clocks)
     - +38 ps

Worst paths (``reports/asap7/qdm_bank/base/place_worst_paths.txt``)::

    inputs    66.1   4 rst_n -> u_notice.flag[451]$_SDFFE_PN0P_/D
    internal 110.6  20 u_rowmux.data_tags[12]$_DFF_P_/QN -> u_correct.correct_entry[101]$_DFF_P_/D
    internal 116.4  17 u_refill.refill_match_ahead1$_DFF_P_/QN -> u_execute.execute_descriptor[99]$_DFF_P_/D
    outputs  212.2   5 u_execute.execute_payload[2]$_DFF_P_/QN -> lwr_next[2]

The reset path is the least margin because ``rst_n`` fans out from the pin to every
synchronously reset flop through buffers; a local reset register would gain margin if the
clock tree takes it. The deepest logic is the row mux's tag compare into the correct stage.
The execute loop (forward select and the saturating credit add) has 116 ps.

``check_floorplan.tcl`` passed (utilisation, keep-outs, pin sides, macro orientation and
half, channel width, every flop a scan flop with SE on ``scan_en``, routing layers, SLVT
share). It fails four of its checks on ``tests/cases/bank_floorplan/spoiled.tcl``.
``make bank-ci`` passed in both modes and fails on each of the four cases in
``tests/cases/bank_ci``.

Not run: clock tree, routing, IR drop. Synthesis merged some equal output registers, so one
flop drives two ports (``lwr_addr[1]`` and ``notice_tail[1]``); this is left as is.
