Design review
=============

The plan was reviewed before any design work against the requirements
alone, and again after the first fixes. Each finding below is a failing case
worked through the plan step by step. The protocol models (``make model``)
then checked the fixed plan cycle by cycle and added the findings numbered
M. Every failing case is a directed case of the testbench run named in the
last column, a model run, or a flow run recorded in the run records. Where
no run covers a case yet, the last column says so.

Model runs are named as in ``model/Makefile``. A model run whose name has a
suffix holds the design with one rule set back to its first form and must
fail with the error named. The figures of every model run are in the
specification, section Protocol models.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 7 40 32 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Enqueues A and B of one queue two slots apart (any command or an
       empty slot between). B reads the row before A writes it back,
       prepare merges only results three to six ahead and execute only the
       one ahead, so B overwrites A's link and the length ends one short.
     - The refill stage merges the result two ahead from the execute
       register.
     - ``hazards`` (distances 1 to 7), model ``pipeline-r1``
   * - R2
     - serious
     - Queue a, b, c. A dequeue parks {head pending, tail c, length 2}. An
       enqueue of d four slots later writes {tail d, length 3} to the
       macro, and the entry then writes its parked copy over it, losing d.
       A scrub does the same.
     - While an entry is live, every operation on the queue takes both
       codewords from it and, while the head is pending, writes its result
       into it. The row is written only from the entry's contents, by the
       next operation of the queue once the successor is in, or by a copy
       of the entry.
     - ``hazards`` at link-read latencies 1 and 4, model ``pipeline-r2``
   * - R3
     - serious
     - The scheduler asks for a queue again in the cycle the answer is on
       the pins. With the pending head checked at the read stage, a
       successor that arrives at latency 2 to 4 comes too late and every
       second dequeue is RETRY.
     - The pending head is sampled in prepare, after the response has been
       forwarded, and the RETRY is answered in execute. No RETRY occurs up
       to a link-read latency of 4 cycles.
     - ``scheduler`` at latency 4 (no RETRY) and 6 (RETRY, no change),
       models ``pipeline-r3-read`` and ``pipeline-r3-latency6``
   * - R4
     - serious
     - Cells a and b of one queue arrive on enqueue lanes 0 and 2 in one
       cycle. A round-robin grant at lane 2 links b first and the queue
       returns b before a.
     - Oldest-first grant per bank, ties in lane order (enqueue lanes 0 to
       3, then dequeue lanes 0 to 3).
     - ``hazards`` (same queue on several lanes, with and without a stall)
   * - R5
     - serious
     - With bank numbers drawn at random, all eight requests of a cycle
       fall on eight banks in 0.24% of cycles, so far fewer than eight
       requests are accepted per cycle.
     - The rated traffic is eight requests on eight banks in every cycle.
       The random-spread rate is measured and stated as such (specification,
       section Ordering and traffic).
     - ``workload`` (rated traffic), ``random`` (random spread)
   * - R6
     - serious
     - At rated traffic no bank has an idle slot and the scrubber never
       runs. A queue idle for 60 ms gets the refill of 6.3 ms after the
       24-bit time stamp wraps at 53.7 ms.
     - A bank asks for a slot when a forced scrub is due, so that it
       scrubs at least once in every 32,768 cycles. The steer gives the
       slot 2 to 4 cycles after the request. It drops all eight west
       readies for one cycle when the bank has a request granted, and two
       cycles later holds the bank's grants for one cycle, so requests
       waiting in the lanes cannot keep the slot off. A sweep takes at most
       19.7 ms.
     - ``scrub`` (untouched queues of every bank scrubbed at rated traffic,
       long-run enqueue rate, a forced scrub while two requests for the
       bank wait in every cycle)
   * - R7
     - serious
     - A configuration beat on enqueue lane 0 and a dequeue on lane 0 for
       another bank arrive together. Holding the dequeue for the answer
       slot delivers its response in cycle 12.
     - A granted beat holds ``deq_ready[0]`` low for one cycle, and its
       answer waits in the top for a free cycle on response lane 0, so
       accepted dequeues keep their latency.
     - ``config`` (every dequeue latency, and the exact cycle of every
       answer, 12 or 13 cycles after its beat, among beats at rated
       traffic)
   * - R8
     - serious
     - A double error in codeword 0. An enqueue and a dequeue one slot
       apart both read the bad row, both pause the queue, zero its length
       and send notices, so two walks run and the length doubles.
     - Only the operation that takes codeword 0 from the macro, with no
       result forwarded in prepare, refill or execute, acts on its error.
     - ``ecc`` (operations at distances 1 to 7 after an injection), model
       ``pipeline-r8``
   * - R9
     - serious
     - Two parity bits over the pointers pass 272 of the 2,016 double
       errors in codeword 0. The walk then starts at a wrong cell.
     - A 7-bit SECDED pointer check over head, tail and nonempty, 2 bits
       in codeword 0 and 5 in codeword 1.
     - ``ecc`` (double errors inside head, inside tail, split between a
       pointer and the length)
   * - R10
     - serious
     - Resetting a Gray-coded time stamp with ``ts_rst_n`` changes many
       bits at once, and a ``clk`` sample can credit one operation with up
       to 140 us of refill.
     - Only the tick crosses, through a two-flop synchronizer, and each
       bank counts its own time. The banks' time misses every tick while
       ``ts_rst_n`` is low and one or two more at its release.
     - ``resets`` (``ts_rst_n`` alone in mid-traffic, access in the first
       cycle after, refill within one tick)
   * - R11
     - serious
     - Twelve registers from the west pins to the east pins answer a
       request of cycle 0 in cycle 12.
     - No relay before the bank input register. The steer's per-bank
       command register drives the bank across the spine.
     - ``workload`` (latency pin to pin), top placement (steer paths
       across the spine)
   * - R12
     - serious
     - The spine carried about 460 wires against 437 M4 and M6 tracks in a
       12 um channel, before clock and power vias.
     - Command buses that drop off at each column, one tick wire, link
       writes and notices in the north margin, link reads and fixes in the
       south margin, spine cells in a band.
     - Closed: the merges and the reconciler are moved into the margins after
       global placement and the banks leave M6 open between their own
       wires (runs top-route-1 and top-route-2). With the east margin
       widened to 24 um, global route keeps 635 overflow after ten rounds,
       at the spine's crossings with the column channels and at the banks'
       pin edges, and detailed routing ends clean (run top-route-5). With
       a buffer at every bank output, global route keeps 453, most of it
       on M7, and detailed routing again ends clean (run top-route-6);
       367 with the buffers two rows into the channel (run top-route-8).
       With M8 in global route's range at no capacity, M7 over the banks
       takes the crossings and the overflow falls to 6 (run top-route-9).
       With clock nets held to M4 and up and the repeaters that the views'
       input limit brings, it is 22, on M4, M6 and M7, and detailed routing
       again ends clean (run top-route-14). Its congestion report lists 24
       global-route cells, each one track over: 18 vertical cells with 4
       wires on 3 tracks at x = 255.4, 258.8 and 375.1 um from y = 20 to
       43 um, and three more up to y = 53 um, all over the lower-row banks
       of the third and fourth columns and carrying notice buses
       (``bank_notice_*``) down to the reconciler in the south margin, and
       three horizontal cells with no track, at x = 224.6 and 344.3 um.
       With the reconciler in the north margin, where the channel plan puts
       notices, global route keeps 4, and the notice buses' M7 demand moves
       to the upper row (run top-grt-16, judged at global route and not
       routed). With one clock tap of that run moved beside its leaves,
       the same change keeps 25, so the 4 is no stable gain. The 22 were
       M7 wires over the banks that detailed routing placed with no marker,
       held back by a 15% capacity adjustment on M7, which carries no cell
       pin at the top. With M7 at its full capacity global route ends with
       no overflow (run top-route-18), and so does the top of the repaired
       RTL, with 713,846 um of wire and a first detailed route with no
       marker (run relayout-19)
   * - R13
     - minor
     - The eight macros take 66.9 of 100 um, leaving four pin channels of
       8.3 um with no room for hold buffers.
     - A wider partition with the macros in facing pairs. SRAM input hold
       buffers beside the row mux, not in the pin channels.
     - Bank placement (pin channels of 10.2 um between facing macro pairs).
       No global route of the bank yet.
   * - R14
     - minor
     - The kit's ``fakeregfile_128x64`` Verilog has single-port pins and ORs
       writes, so a length can never fall.
     - A two-port model of the project's own that matches the LEF and
       Liberty, used at both levels.
     - ``workload`` (every dequeue answer and link write against the
       reference model), sign-off macro pin check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 7 40 32 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A pending-head entry writes its row while enqueue A of the same
       queue is between prepare and write-back. If A writes only the entry,
       A is lost when the entry expires. If A writes the macro, enqueue B
       seven slots later still hits the entry in the tag compare and takes
       its copy without A.
     - The entry leaves the tag compare on the edge that marks it written.
       At that edge every result in flight that is still marked as parked
       in the entry loses the mark and goes to the macro. See also M5 and
       M7.
     - ``hazards`` (enqueues seven cycles apart across the successor's
       arrival and the row write), model ``pipeline-drain-entry-only``
   * - S2
     - serious
     - A scrub of a queue and a dequeue of it one slot later both refill
       from the stored time stamp, because prepare sees only results three
       or more ahead, and the credit gets the elapsed time twice. Two slots
       apart the same.
     - Each operation carries its time sample. Prepare measures elapsed
       time from the sample of the nearest operation one or two ahead on
       the same queue that refills. See also M3.
     - ``review`` (scrub or enqueue then dequeue at distances 1 and 2
       after a long idle time), model ``pipeline-elapsed``
   * - S3
     - serious
     - After a dequeue that waits for its successor, codeword 1 holds
       pointer check bits over the old head and the entry rewrites only
       codeword 0. A later double error in the length then makes the check
       fail or "correct" a sound head.
     - The entry parks both codewords, forwards both, and writes both rows
       with the pointer check recomputed.
     - Model ``pipeline-entry-word0``. The ``ecc`` case lands double
       errors in codeword 0 at the storage of the SRAM model, on the row
       write of an entry that waited, so the pointer check written with it
       decides the outcome (one pointer bit corrected, two marking the queue
       failed). INJECT_ERROR alone could not show the fault, because it
       rewrites the row with a fresh pointer check.
   * - S4
     - serious
     - While the reconciler walks a long list, uncorrectable errors in
       other queues send notices on a bus with no accept and no storage.
       A lost notice is never repeated and the queue answers PAUSED for
       ever.
     - An error pauses the queue and keeps the length. The reconciler,
       when idle, polls one bank at a time, and that bank then reads a
       paused queue, zeroes its length and sends the notice.
     - ``ecc`` (six errors during a long walk), models
       ``reconcile-push`` and ``reconcile-push-deadlock``
   * - S5
     - serious
     - A double error in codeword 1 is re-encoded as valid data with a
       wrong profile, credit or time stamp, and the queue is shaped at the
       wrong rate with nothing reported.
     - The profile index is set to 63 (lost), credit to 0 and the time
       stamp to now, and the pointer check bits are rebuilt from codeword
       0. Dequeues answer NOPROFILE until SET_QUEUE_PROFILE.
     - ``ecc`` (double errors in codeword 1), model
       ``reconcile-word1-kept``

Model findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 7 40 32 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - serious
     - After an injected double error, enqueues one slot apart both take
       codeword 0 from the macro in prepare, so both act on the error if
       the decision is made in prepare. The second takes the first's
       result in execute.
     - The error action is decided in execute, after the last forward
       select.
     - ``ecc`` (back-to-back operations after a double error), model
       ``pipeline-acts-prepare``
   * - M2
     - serious
     - A successor has arrived and its entry is draining. A dequeue of the
       queue issues a new link read, and an enqueue one slot behind takes
       its forwarded result with the head pending. Filling a pending head
       from a resolved entry gives the enqueue the old successor.
     - A link-read response is forwarded once, in the cycle after it is
       captured, to the entry and to every register that holds the pending
       mark, and never inferred from the entry's state later.
     - ``hazards`` (dequeue, enqueue one slot behind, after a drained
       entry), model ``pipeline-response-entry`` with the entry kept six
       cycles after its row write as first planned. With the entry leaving
       at its row write the model finds no counterexample to this rule.
   * - M3
     - serious
     - A dequeue of an empty queue and an enqueue of it one slot later. In
       prepare the enqueue cannot know that the dequeue will be EMPTY and
       change nothing, so it measures elapsed time from the dequeue's
       sample and loses the refill since the stored time stamp.
     - Every operation except RETRY, INJECT_ERROR and the read-only or
       profile configuration operations refills the credit and writes the
       time stamp, whatever its status. The refill and execute stages take
       the base from whether the operations one and two ahead refilled.
     - ``review`` (EMPTY or PAUSED dequeue, then an enqueue one and two
       slots later)
   * - M4
     - serious
     - Two dequeues of a queue of three cells one or two slots apart. The
       second passes prepare before the first sets its head pending and
       then returns the pending mark as a cell.
     - A dequeue is answered RETRY when a dequeue of the same queue that
       was not RETRY is one or two slots ahead of it, before the FAILED,
       PAUSED, NOPROFILE and EMPTY checks.
     - ``hazards`` (dequeue pairs 1 to 30 cycles apart), ``ecc`` (RETRY
       one or two slots behind a dequeue, ahead of NOPROFILE, EMPTY and
       PAUSED, and after a SET_QUEUE_PROFILE or an enqueue between), model
       ``pipeline-near-dequeue``
   * - M5
     - serious
     - A resolved entry writes its row in the same cycle as the write-back
       of an operation on its own queue, which goes only into the entry.
       The row gets the old copy, and the operation is lost when the entry
       leaves the tag compare.
     - The entry's copy is written only in a cycle in which the write-back
       stage writes no row of that macro pair and holds no operation on the
       entry's own queue, else it is tried again. An operation of the queue
       that reaches execute once the successor is in writes the row itself.
     - ``hazards`` (enqueues around the row write), model
       ``pipeline-same-edge``
   * - M6
     - serious
     - The macro returns the old data when a row is read on the edge that
       writes it, so an operation six slots behind reads the row before the
       result it needs. Forwarding only five ahead loses that result.
     - Prepare merges results three to six ahead.
     - ``hazards`` (operation pairs 1 to 7 slots apart), model
       ``pipeline-forward5``
   * - M7
     - serious
     - An entry that leaves the tag compare two cycles after its row write
       lets an operation that read the row before the write take the stale
       macro data in prepare.
     - Operations are compared with the entry at the read stage, and the
       entry leaves the tag compare on the edge that marks it written. An
       operation that matched it before then takes its contents, and every
       result in flight still marked as parked in it goes to the macro
       (S1).
     - ``hazards`` (enqueue pairs 1 to 37 cycles after a dequeue), models
       ``pipeline`` (this rule), ``pipeline-drain2`` and
       ``pipeline-tag-prepare`` (entry compared in prepare)
   * - M8
     - serious
     - A pointer error makes the walk impossible, or a walk passes its step
       limit, and enqueues reach the queue between the notice and the
       failing fix. Clearing the list and length at the fix drops those
       cells with no credit adjustment.
     - A failing fix sets failed and clears paused, and keeps head, tail,
       nonempty and length. The cells stay readable with READ_QUEUE.
     - ``reconcile`` (an enqueue in every cycle across the notice and the
       failing fix of a lost list, the cells kept after the notice read
       back), model ``reconcile-fail-zeroes``
   * - M9
     - serious
     - A pointer error on a queue empties its list and keeps its length
       for the notice. An enqueue that then sets the length to one loses
       the count of the dropped cells, and the credit adjustment misses
       them.
     - An enqueue always adds one to the length, also on an empty queue.
     - ``reconcile`` (five enqueues between a pointer error and its notice
       while another walk holds the reconciler), model
       ``reconcile-length-one``
   * - M10
     - serious
     - A second length error in a queue whose walk is running. The fix adds
       the walk's count to a corrupt length and unpauses the queue.
     - An error found in a queue under walk leaves it paused after its fix
       and waiting for a new notice, so it is walked again.
     - ``reconcile`` (enqueues and a second length error in a queue of 100
       cells during its walk, dequeues PAUSED until the second walk
       starts), model ``reconcile-no-rewalk``
