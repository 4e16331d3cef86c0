Interface
=========

This document gives what is seen at the ports of ``qdm_top`` and of the
partition ``qdm_bank``, and every value that software can read or write.
Function and structure are in the specification. Every port other than the
clocks, the resets and the test controls is registered at its pin, and all
of them belong to ``clk``.

Lanes are packed into vectors with lane 0 in the low bits. A field of
width *w* for lane *k* occupies bits ``[w*k + w-1 : w*k]`` (``enq_qid`` lane
2 is ``enq_qid[35:24]``). A queue ID ``qid`` selects bank ``qid[2:0]`` and
index ``qid[11:3]`` in that bank.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 20 6 6 60

   * - Edge
     - Port
     - Dir
     - Width
     - Function
   * - west
     - ``enq_valid``, ``enq_ready``
     - in, out
     - 4, 4
     - Enqueue handshake per lane
   * - west
     - ``enq_qid``
     - in
     - 48
     - Queue ID per lane (12 bits)
   * - west
     - ``enq_cell``
     - in
     - 68
     - Cell pointer per lane (17 bits)
   * - west
     - ``enq_cfg``
     - in
     - 1
     - The lane-0 beat is a configuration beat
   * - west
     - ``deq_valid``, ``deq_ready``
     - in, out
     - 4, 4
     - Dequeue-request handshake per lane
   * - west
     - ``deq_qid``
     - in
     - 48
     - Queue ID per lane
   * - east
     - ``rsp_valid``
     - out
     - 4
     - Dequeue response per dequeue lane, or a configuration answer on lane 0
   * - east
     - ``rsp_cell``
     - out
     - 68
     - Returned cell per lane (0 when no cell is returned), or the
       configuration answer data on lane 0
   * - east
     - ``rsp_status``
     - out
     - 16
     - Status per lane (4 bits, see Status codes)
   * - east
     - ``rsp_cfg``
     - out
     - 1
     - Response lane 0 carries a configuration answer
   * - east
     - ``lwr_valid``
     - out
     - 4
     - Link write per enqueue lane
   * - east
     - ``lwr_addr``, ``lwr_next``
     - out
     - 68, 68
     - Cell whose successor is written, and the successor (17 bits per lane)
   * - east
     - ``lrd_req_valid``
     - out
     - 5
     - Link read per lane, lanes 0 to 3 for dequeues, lane 4 for the
       reconciler
   * - east
     - ``lrd_req_addr``
     - out
     - 85
     - Cell whose successor is read (17 bits per lane)
   * - east
     - ``lrd_rsp_valid``
     - in
     - 5
     - Link-read response per lane
   * - east
     - ``lrd_rsp_next``
     - in
     - 85
     - Successor read (17 bits per lane)
   * - east
     - ``cadj_valid``
     - out
     - 1
     - Credit adjustment
   * - east
     - ``cadj_qid``
     - out
     - 12
     - Queue reconciled
   * - east
     - ``cadj_delta``
     - out
     - 19
     - Cells counted minus the length held, two's complement
   * - south
     - ``clk``
     - in
     - 1
     - Core clock, 1.176 ns
   * - south
     - ``ts_clk``
     - in
     - 1
     - Time-reference clock, 3.2 ns, asynchronous to ``clk``
   * - south
     - ``rst_n``, ``ts_rst_n``
     - in
     - 1, 1
     - Active-low resets of the two clock domains, asynchronous assertion
   * - south
     - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Scan shift enable, test mode (0 in functional operation)
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - Scan chains, 16 on ``clk`` and one on ``ts_clk``

Handshakes
----------

A beat is accepted on a rising edge of ``clk`` at which its ``valid`` and
``ready`` are both 1. ``valid`` must stay high with the beat unchanged until
it is accepted. ``ready`` is driven from a register, and a beat offered
while it is low waits. The cycle of acceptance is cycle 0 for every
latency below.

``enq_ready`` and ``deq_ready`` are low while ``rst_n`` or its synchronized
release is active and until every bank has finished its initialisation.
Each lane holds up to two requests and offers them to their banks in order.
Its ``ready`` for the next cycle is low when, after an edge and not counting
a beat accepted at it, the lane still holds two requests, or still holds one
while its ``ready`` was high. ``deq_ready[k]`` for the next cycle is also
low when, after an edge and not counting a beat accepted at it, dequeue lane
*k* has 32 dequeues outstanding, or 31 while its ``ready`` was high. A
dequeue is outstanding from its acceptance until two cycles after its answer
leaves on ``rsp`` lane *k* without a link read, or until three cycles after
the response to its link read is on ``lrd_rsp`` lane *k*. At rated traffic
this limit acts only at a link-read latency of 19 cycles or more (see Link
memory). ``deq_ready[0]`` is also low for one cycle after a configuration
beat is granted to its bank. Every ``enq_ready`` and
``deq_ready`` is low for one cycle, at most once for each slot request of a
bank, when the steer makes room for that slot (see Bank partition ports).

Outputs on the east edge have no handshake. ``rsp_valid``, ``lwr_valid``,
``lrd_req_valid`` and ``cadj_valid`` are one-cycle pulses, one transfer per
lane per cycle. ``lrd_rsp_valid`` has no ready and is never refused.

Commands
--------

An enqueue (``enq_valid[k]`` with ``enq_cfg`` 0 on lane 0) appends
``enq_cell`` to the queue. It has no answer. When the queue already holds a
cell, a link write ``{addr = old tail, next = new cell}`` leaves on
``lwr`` lane *k* 11 cycles after acceptance, later by the cycles the
request waited for its bank or behind the earlier request of its lane.

A dequeue (``deq_valid[k]``) is answered on ``rsp`` lane *k* exactly 11
cycles after acceptance when no other request for the same bank and no
earlier request of its lane was waiting. A request is answered later by the
cycles it waited for its bank or behind the earlier request of its lane,
and the answer never leaves its lane. When the queue holds three or more
cells the dequeue also issues a link read for the returned cell's successor
on ``lrd_req`` lane *k* in the same cycle as the answer.

Status codes
------------

``rsp_status`` bits [2:0] hold the code. Bit 3 is 1 when the credit is
negative after an OK or LAST dequeue, and 0 otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 12 70

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - Head cell returned in ``rsp_cell``, the queue still holds cells
   * - 1
     - LAST
     - Head cell returned, the queue is now empty
   * - 2
     - EMPTY
     - The queue held no cell
   * - 3
     - RETRY
     - A dequeue of the queue that was not RETRY is one or two bank slots
       ahead, or, as seen in the bank's prepare stage, the head is still
       waiting for its link-read response or fewer than three of the bank's
       pending-head entries are free. Nothing changed.
   * - 4
     - PAUSED
     - The queue is paused for reconciliation
   * - 5
     - FAILED
     - The queue is marked failed
   * - 6
     - NOPROFILE
     - Codeword 1 of the queue was lost, until SET_QUEUE_PROFILE
   * - 7
     - ERROR
     - Configuration answers only: bad opcode, argument or state

A dequeue with a dequeue of its queue that was not RETRY one or two bank
slots ahead is RETRY. Otherwise the checks are made in the order FAILED,
PAUSED, NOPROFILE, EMPTY, RETRY.
EMPTY, PAUSED, FAILED and NOPROFILE return no cell and change nothing but the
refill (credit and time stamp), which every dequeue that is not RETRY
applies. RETRY changes nothing at all.

Link memory
-----------

The link memory belongs to the buffer manager. The block assumes the
following of it, and its behaviour is specified only under them.

* A link read is answered on the lane that asked, between 1 and 4 cycles
  after the request is on the pins (1 means the response is on
  ``lrd_rsp`` in the next cycle), in request order on each lane, and never
  refused.
* A link read returns the value of the last link write to that address that
  left the block in an earlier cycle. A link write in a later cycle does not
  change a response.
* A response arrives only for a request. Responses that arrive while
  ``rst_n`` or the initialisation is active are ignored.

The block never issues a link write and a link read of the same address in
one cycle unless the list itself is corrupt. At a link-read latency of 5
cycles or more every function still holds, and a dequeue issued in the
cycle of the previous answer for its queue may be answered RETRY. Each
dequeue lane keeps at most 32 link reads outstanding, and above a latency of
18 cycles its ``deq_ready`` limits the dequeues to that (see Handshakes).

Credit adjustments
------------------

One ``cadj`` pulse ends every reconciliation. ``cadj_qid`` is ``{index,
bank}``. ``cadj_delta`` is the number of cells the walk counted, starting at
1 for the head, minus the length that the notice held, or minus that length
when the queue is marked failed instead. A walk fails when it would need a
131,073rd link read. Reconciliations run one at a time, and each ends in
exactly one pulse.

Configuration
-------------

A configuration beat is an enqueue-lane-0 beat with ``enq_cfg`` 1. Its
fields are taken from the lane-0 inputs.

.. list-table::
   :header-rows: 1
   :widths: 22 20 50

   * - Field
     - Bits
     - Meaning
   * - bank
     - ``enq_qid[2:0]``
     - Target bank
   * - arg
     - ``enq_qid[11:3]``
     - Queue index, or profile number in ``arg[5:0]``
   * - opcode
     - ``enq_cell[16:13]``
     - Operation
   * - data
     - ``enq_cell[12:0]``
     - Operand

Every beat gets exactly one answer on response lane 0 with ``rsp_cfg`` 1,
status OK or ERROR, and the data in ``rsp_cell[16:0]`` zero-extended. Answers
come in the order of the beats and never in a cycle that carries a lane-0
dequeue response. An answer is on the pins in the first cycle that is at
least 12 cycles after its acceptance, follows the previous answer and
carries no lane-0 dequeue response. When no request waits for its bank or
behind the earlier request of its lane, this is at most 13 cycles, because
``deq_ready[0]`` is low for one cycle after the beat is granted and no
lane-0 dequeue is accepted two cycles after it. Under full dequeue traffic
it is 13 cycles. Requests that wait for their bank or behind the earlier
request of their lane can delay an answer further.

.. list-table::
   :header-rows: 1
   :widths: 5 20 50 25

   * - Op
     - Name
     - Action
     - Answer data
   * - 0
     - READ_QUEUE
     - Reads one field of queue arg (table below). ERROR when field 0 is
       read while the head waits for its link-read response. The data of
       that answer is undefined.
     - The field
   * - 1
     - SET_QUEUE_PROFILE
     - Profile index := ``data[5:0]``, credit := 0, time stamp := now.
       ERROR, with no change, when ``data[5:0]`` is ``SHAPER_PROFILES`` or
       more. Clears NOPROFILE.
     - 0
   * - 2
     - RESET_QUEUE
     - Descriptor := empty, profile index kept, time stamp := now. ERROR,
       with only the refill applied, when the queue is paused or its head
       waits for a link-read response.
     - 0
   * - 3
     - INJECT_ERROR
     - Rewrites the queue unchanged except that stored bits ``data[11:6]``
       and ``data[5:0]`` of codeword ``data[12]`` are inverted (equal
       positions invert one bit). ERROR, with no change, while the queue
       has a live pending-head entry.
     - 0
   * - 4
     - READ_PROFILE
     - ``data[0]`` 0 reads the rate, 1 the burst of profile ``arg[5:0]``.
       ERROR when the 9-bit arg is ``SHAPER_PROFILES`` or more.
     - The field
   * - 5
     - WRITE_RATE
     - Rate of profile ``arg[5:0]`` := ``data[11:0]``
     - 0
   * - 6
     - WRITE_BURST
     - Burst of profile ``arg[5:0]`` := ``data[10:0]``
     - 0
   * - 7 to 15
     -
     - ERROR, no change
     - 0

WRITE_RATE and WRITE_BURST answer ERROR, with no change, when the 9-bit arg
is ``SHAPER_PROFILES`` or more. Stored bit positions for INJECT_ERROR count in
the 64-bit word ``{p, c[5:0], d[56:0]}`` (see the specification, section
Codewords).

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - ``data[2:0]``
     - READ_QUEUE field
   * - 0
     - head
   * - 1
     - tail
   * - 2
     - length[16:0]
   * - 3
     - ``{length[17], failed, paused, nonempty, profile[5:0]}`` in [9:0]
   * - 4
     - credit[21:5]
   * - 5
     - credit[4:0]
   * - 6
     - time stamp[23:7]
   * - 7
     - time stamp[6:0]

Software-visible state
----------------------

Software sees the descriptors through READ_QUEUE and the profile table
through READ_PROFILE. There are no other registers.

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 50

   * - Field
     - Bits
     - Reset
     - Meaning
   * - head, tail
     - 17, 17
     - 0, 0
     - First and last cell, both 0 when the queue is empty
   * - length
     - 18
     - 0
     - Cells held, unsigned
   * - nonempty
     - 1
     - 0
     - The queue holds a cell
   * - paused
     - 1
     - 0
     - Waiting for reconciliation
   * - failed
     - 1
     - 0
     - Reconciliation failed, cleared only by RESET_QUEUE
   * - profile
     - 6
     - 0
     - Shaper profile, 63 when codeword 1 was lost
   * - credit
     - 22
     - 0
     - Two's complement, in 1/1024 cell
   * - time stamp
     - 24
     - 0
     - Bank time of the last refill, in ticks
   * - rate
     - 12
     - 0
     - Per profile: ``{exponent[11:8], mantissa[7:0]}``, credit units per
       tick = mantissa << exponent
   * - burst
     - 11
     - 0
     - Per profile: credit ceiling ``{burst, 10'h3FF}``

``SHAPER_PROFILES`` profiles exist in every bank (16 unless the bank is
built otherwise, 16 to 48). A profile index at or above it reads rate and
burst 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 60

   * - Requests
     - Outcome
   * - Several requests for one queue in one cycle
     - They take effect in the order enqueue lanes 0 to 3, then dequeue
       lanes 0 to 3. A configuration beat counts as enqueue lane 0.
   * - Requests of one bank in one cycle, or waiting
     - One enters the bank per cycle, the oldest first, ties in the lane
       order above. A request is never overtaken by a younger one for its
       bank. While the bank's oldest request waits behind the earlier
       request of its lane, no request enters that bank.
   * - Enqueue and dequeue of an empty queue in one cycle
     - The enqueue comes first, and the dequeue returns its cell with LAST.
   * - Two dequeues of one queue one or two bank slots apart
     - The second is RETRY unless the first was RETRY, whatever the state
       of the queue. The scheduler keeps one dequeue per queue outstanding,
       so this arises only from a scheduler that does not.
   * - Dequeue while the head waits for its link read
     - RETRY. At a link-read latency of 4 cycles or less, a dequeue accepted
       in or after the cycle of the previous answer for its queue is never
       RETRY.
   * - Dequeue of a paused, failed or NOPROFILE queue
     - PAUSED, FAILED or NOPROFILE, checked in the order FAILED, PAUSED,
       NOPROFILE.
   * - Enqueue to a paused, failed or NOPROFILE queue
     - Applied as usual. The length counts the cell.
   * - WRITE_RATE or WRITE_BURST and commands of that bank
     - A command that enters the bank fewer than four slots after the
       write uses the old value, a later one the new value. Without
       contention these are the commands accepted in the four cycles after
       the beat.
   * - SET_QUEUE_PROFILE and commands of that queue
     - A command one or two bank slots behind refills with the old
       profile's rate and burst over the ticks since the set, then carries
       the new profile.
   * - RESET_QUEUE and commands of that queue
     - Acceptance order. Cells held at the reset are dropped without a link
       write or credit adjustment, so software reads the length first.
   * - READ_QUEUE and commands of that queue
     - Acceptance order. The answer shows every earlier command.
   * - INJECT_ERROR and commands of that queue
     - The next command that takes the row from the macro finds the error.
       Commands within six bank slots after the injection take the clean
       value by forwarding. A row write by one of them, or by the
       pending-head entry that a dequeue among them parks, removes the
       error.
   * - Link-read lanes 0 to 3 and lane 4
     - Independent. Lane 4 reads only cells of a paused queue, which no
       dequeue reads.
   * - Reconciliation and commands of the queue
     - Enqueues are applied. Dequeues are PAUSED from the operation that
       finds the error until the fix is applied in the bank.

Reset
-----

Either reset can be asserted alone. ``rst_n`` resets every ``clk`` register
of the block. From its assertion every east valid output is low and every
ready output low. Requests, link writes, link reads and walks in flight at
the assertion are dropped without an answer, and so is every queue. After
its release every bank writes all 512 descriptors to the empty state in 128
cycles, the profile tables are 0, and the ready outputs rise together when
every bank has been seen not ready and then ready.

``ts_rst_n`` alone stops the timestamp ticks. The banks' time misses every
tick while it is low and one or two more at its release. Traffic continues,
so refills after it are short by the ticks missed.

A request may be presented in the first cycle after either reset ends. After
``rst_n`` it is accepted when ``ready`` rises, after ``ts_rst_n`` at once.
With ``test_mode`` 1 the reset synchronizers are bypassed.

Scan
----

In scan shift (``scan_en`` and ``test_mode`` 1) ``scan_in[k]`` to
``scan_out[k]`` form chain *k*. Chains 0 to 15 run on ``clk`` and chain 16
on ``ts_clk``. Lengths are set by the flow and listed in the scan
report. Every flip-flop except those of the reset synchronizers is on a
chain.

Bank partition ports
--------------------

``qdm_bank`` captures every input in a register at its edge and drives
every output from a register. Edges are counted from the west port register
(edge 0).

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous active-low reset, registered in the top
   * - ``scan_en``
     - in
     - 1
     - Clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - Four scan chains (``scan_out`` 0 in the RTL, stitched by the flow)
   * - ``tick``
     - in
     - 1
     - One-cycle pulse per timestamp tick, from one register for all banks
   * - ``cmd_valid``
     - in
     - 1
     - A command uses this slot
   * - ``cmd_op``
     - in
     - 2
     - 0 enqueue, 1 dequeue, 2 configuration, 3 ignored
   * - ``cmd_lane``
     - in
     - 2
     - Lane of the request, which carries its results
   * - ``cmd_index``
     - in
     - 9
     - Queue index (configuration: arg)
   * - ``cmd_cell``
     - in
     - 17
     - Cell pointer (configuration: ``{opcode, data}``)
   * - ``slot_grant``
     - in
     - 1
     - This empty slot was left for the bank's slot request
   * - ``lrsp_valid``
     - in
     - 4
     - Per dequeue lane, a link-read response for this bank
   * - ``lrsp_entry``
     - in
     - 16
     - Per lane, the pending-head entry that asked (4 bits)
   * - ``lrsp_next``
     - in
     - 68
     - Per lane, the successor (17 bits), shared by all banks
   * - ``notice_grant``
     - in
     - 1
     - One-cycle pulse, the reconciler polls this bank
   * - ``fix_valid``
     - in
     - 1
     - One-cycle fix from the reconciler
   * - ``fix_index``, ``fix_count``
     - in
     - 9, 18
     - Queue, cells counted
   * - ``fix_fail``
     - in
     - 1
     - Mark the queue failed instead
   * - ``ready``
     - out
     - 1
     - Initialisation done
   * - ``slot_req``
     - out
     - 1
     - The bank wants an empty slot
   * - ``rsp_valid``, ``rsp_lane``, ``rsp_cfg``
     - out
     - 1, 2, 1
     - Dequeue answer or configuration answer
   * - ``rsp_cell``, ``rsp_status``
     - out
     - 17, 4
     - As on the top-level pins
   * - ``lwr_valid``, ``lwr_lane``
     - out
     - 1, 2
     - Link write
   * - ``lwr_addr``, ``lwr_next``
     - out
     - 17, 17
     - Link write address and successor
   * - ``lrd_valid``, ``lrd_lane``, ``lrd_entry``
     - out
     - 1, 2, 4
     - Link read for a dequeue and its pending-head entry
   * - ``lrd_addr``
     - out
     - 17
     - Cell whose successor is read
   * - ``notice_waiting``
     - out
     - 1
     - Paused queues wait for a notice and no fix is held
   * - ``notice_valid``
     - out
     - 1
     - Notice pulse
   * - ``notice_index``, ``notice_head``, ``notice_tail``
     - out
     - 9, 17, 17
     - Queue, and the list to walk as the queue held it before the notice
   * - ``notice_length``
     - out
     - 18
     - Length held before the notice zeroed it
   * - ``notice_nonempty``, ``notice_bad``
     - out
     - 1, 1
     - The list is not empty, and the pointers cannot be trusted

The top's steer loads a per-bank command register on edge 1 and the bank
captures it on edge 2, at most one command per bank per cycle. Commands
that arrive during the bank's initialisation are dropped without an answer,
which cannot happen behind the top because its ports are not ready then.
The bank's
output registers load on edge 8, the top's relay on edge 9 and the east
egress registers on edge 10, so a request on the west pins in cycle 0 is
answered on the east pins in cycle 11.

A link-read response in the top's ``lrd_rsp`` port register on edge *r* is
captured by the bank on edge *r*\ +1 and reaches the prepare stage of an
operation whose prepare register loads on edge *r*\ +2. The top keeps, per
dequeue lane, the ``{bank, entry}`` of every outstanding link read in a list
of 32 in request order and routes each response by it. The lane's dequeue
limit keeps the list from overflowing at any latency. A response that
arrives with nothing outstanding is dropped.

``slot_req`` is a level, high while the bank holds a fix, owes a polled
notice or has a forced scrub due, and when the resolved pending-head entry
offered for a flush scrub has waited 127 cycles since it was offered (see
the specification, sections Pending-head table and Scrub and bank slots).
The steer answers it with an empty command slot and asserts ``slot_grant``
with that slot, 2 to 4 cycles after ``slot_req`` rises. When no request is
granted to the bank in the cycle in which the steer sees ``slot_req``, the
slot follows at once. Otherwise every west ready output drops for one
cycle, and two cycles later the bank's grants wait one cycle for the slot.
At rated traffic the lanes then hold no request, so no accepted request
waits. The readies drop at most once for each request, and two drops are at
least three cycles apart. The steer ignores ``slot_req`` for 2 cycles after
a grant. The bank may also use every slot with ``cmd_valid`` 0 for its own
work.

When idle, the reconciler raises ``notice_grant`` for one cycle to one bank
whose ``notice_waiting`` is high, in round-robin order. That bank sends one
``notice_valid`` pulse, for its flagged queue of lowest index, from a slot
of its own and the reconciler takes no other notice until that walk has sent
its fix. ``fix_valid`` is a one-cycle pulse that the bank holds until it
gets a slot, and ``notice_waiting`` stays low while a fix is held.
