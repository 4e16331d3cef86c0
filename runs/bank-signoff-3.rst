bank-signoff-3: whole sign-off of the routed bank with storage upsets in the bench
=================================================================================

``signoff run signoff/qdm_bank.toml -j 5 --record`` at commit cf2d70c, on the routed bank of run
bank-route-2 (layout unchanged) and the lock copied again, which adds the outline goal
(11,150 to 11,450 um2).

The bench now injects upsets at the SRAM model's storage by instance name, on RTL and netlists
alike. The ``ecc`` run lands double errors in codeword 0 on the row write of a pending-head entry
and single errors on check bits at a row write; the bank bench's ``bank_time`` run lands one on a
row write whose time stamp has bit 22 set. Each new case was seen to fail on a spoiled copy
(parity inverted, a stuck row-write bit, a hook that never matches).

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-route-2
     - bank-signoff-3
   * - mutants, design's bench and the bank bench
     - 24 of 30, 20 of 20 in control
     - 26 of 30, 20 of 20
   * - mutants, design's bench alone (the release bar)
     - 23 of 30
     - 24 of 30
   * - die area
     - 11,289 um2
     - 11,289 um2 (goal met)

::

    PASS  mutants      2 of 2 items passed, 908 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS qdm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack +29.2 ps at SS, hold +7.5 ps at FF, as before. The release bar stays unmet: the
design's own bench catches 24 of 30. Two survivors are redundant logic (an entry's waiting bit
at reset and in its release), one is a second row write that never fires, one changes
``notice_index`` only while ``notice_valid`` is low, and two (time stamp bits 22 and up) need the
bank's time past 2^22 ticks, which the top bench cannot reach in its 40 s; the bank bench
catches them. ``signoff run --release`` was not run on the bank.
