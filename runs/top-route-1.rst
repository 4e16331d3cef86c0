top-route-1: qdm_top from the clock tree to global route
========================================================

Trial runs of ``make top-cts`` and ``make top-grt-stage`` on the RTL of commit bb95a74, 6 to 8
threads, with the flow as it stood at commits a190923 to cd90440. Each attempt below failed and
decided a change. Figures are at SS with estimated wires unless stated.

Bank views without a clock tree
-------------------------------

The first tree used views written from the placed bank, whose clock was ideal. The tree builder
balanced the banks against an insertion it could not measure and inserted 303 delay buffers::

    10316.58 source latency u_bank4/clk ^
    -4067.75 target latency u_lrd_merge/relay_data[95]$_DFF_P_/CLK ^

Views are now written from the bank's routed database with its SPEF and a propagated clock (the
trial used the bank's tree-stage database).

test_mode left free in the flow
-------------------------------

With the second tree, repair chased -473 ps from ``rst_n`` to ``deq_ready[2]``. The path exists
only through the reset synchroniser's test bypass, which ``test_mode`` holds off in ``func``; the
flow SDC had left both test controls free. It now leaves only ``scan_en`` free, and the worst
output path became +246 ps.

Global route overflow
---------------------

The banks' abstract blocked every horizontal layer, so horizontal wires could use only the
channels. The first global route overflowed in 15,875 places after ten rounds, most of them over
the banks where the capacity was 0. The abstract now blocks M6 only under the bank's own M6
shapes. A trial route on that database still overflowed (47,096 in total after five rounds)::

    channel     x_um     M2     M4     M6  total
    spine      185.6    210    204    127    541
    north      185.6      1      3      2      6
    south      305.4     22     14      4     40
    upper      305.4     10      4    169    183

Global placement had put the link-write merge, the link-read merge, the link return and the
reconciler along the spine, so their buses ran there instead of in the margins, as review
finding R12 had asked. Placement regions for them failed as in run top-place (negative region
utilisation in global placement). ``margins.tcl`` moves their cells into the north and south
margins after global placement instead, each at its own x. The same trial route then gave 13,914
in total, with the rest at the north-east corner::

    channel     x_um     M2     M4     M6  total
    spine      185.6    160    131     56    347
    north      425.2    134     63     20    217
    south      305.4    163    156     66    385
    upper      305.4      8      3      3     14

Lockup latches and bank balance
-------------------------------

With the chains stitched, hold repair stopped on ``scan_lockup_lower_9/D`` at -48 ps after 5,132
buffers (RSZ-0060): the latch into a lower bank sat on the top's leaf, later than the upper
bank's last flop. Those latches now take the clock of the upper bank's pin. Each bank's pin also
gets delay buffers until its registers meet the mean arrival of the top's own (528 ps, against
526 to 545 ps for the banks after 0 to 2 buffers), and hold repair may use the kit's HB delay
cells. The next tree stage needed 1,282 hold buffers, and then showed -768 ps into
``u_timebase/phase/SI`` because ``scan_in[16]``, which shifts the ``ts_clk`` flop, was timed from
``clk``; its ports now count from ``ts_clk``.
