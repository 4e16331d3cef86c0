Bampton-QDM specification
=========================

Bampton-QDM stores the descriptors of 4,096 queues for one traffic-manager
pipe of a switch. Enqueue and dequeue requests enter on the west edge, are
steered by queue ID to one of eight bank partitions, and are answered on the
east edge 11 cycles later. Each bank keeps 512 descriptors in eight
two-port SRAMs protected by SECDED and updates them in a forwarding
read-modify-write pipeline that serves one operation per cycle. Errors that
the code cannot correct are reconciled against the buffer manager's cell
lists. The block is built in ASAP7 for 850 MHz, with the bank hardened once
and placed eight times.

The ports, status codes, configuration operations and the outcome of
colliding requests are given in the interface document. This document gives
the function behind them, the structure that implements it, and the
floorplan, clocks, power and test.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 60

   * - Level
     - Kind
     - Contents
   * - ``qdm_top``
     - top level
     - Port registers, steer, relays, egress registers, reconciler,
       timebase, reset synchronizers, and ``u_bank0`` to ``u_bank7``
   * - ``qdm_bank``
     - hardened partition
     - Bank pipeline, pending-head table, scrubber, profile table, notice
       logic and eight ``fakeregfile_128x64`` macros

.. list-table::
   :header-rows: 1
   :widths: 12 24 60

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.176 ns (850 MHz)
     - Everything except the timestamp counter
   * - ``ts_clk``
     - 3.2 ns (312.5 MHz)
     - Timestamp counter in ``qdm_top``, asynchronous to ``clk``

Two modes are signed off. In ``func`` both clocks run at their rates with
``scan_en`` and ``test_mode`` at 0. In ``shift`` both run at 10 ns with
``scan_en`` and ``test_mode`` at 1. Setup is checked at SS (0.63 V, 100 C)
and hold at SS and FF, with 35 ps setup and 10 ps hold uncertainty and 5%
OCV. Power is estimated at TT. The SRAM macro has a typical view only, so
its timing at SS is an estimate.

Port timing
-----------

Every port other than the clocks, resets and test controls is registered at
its pin. The port budgets in ``func`` are counted from the mean clock arrival
at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Ports
     - Input delay
     - Output delay
   * - ``enq_*``, ``deq_*`` (ready outputs included)
     - 470 ps
     - 470 ps
   * - ``lrd_rsp_*``
     - 530 ps
     -
   * - ``rsp_*``, ``lwr_*``, ``lrd_req_*``, ``cadj_*``
     -
     - 470 ps

The ECO revision tightens the west input delay to 612 ps and the
dequeue-response output delay to 588 ps, and the base is closed to those
figures as flow targets.

Descriptors
-----------

A queue ID ``qid`` selects bank ``qid[2:0]`` and index ``i = qid[11:3]``.
Index *i* is held in row ``i[6:0]`` of macro ``i[8:7]`` of each of two
groups. Group 0 (macros 0 to 3) holds codeword 0 and group 1 (macros 4 to
7) holds codeword 1, and the two are always written together.

Codewords
~~~~~~~~~

Each codeword is a systematic SECDED (64,57) word ``{p, c[5:0], d[56:0]}``.
Data bit *j* has the position code pos(*j*), the (*j*\ +1)-th integer of 3
or more that is not a power of two (3, 5, 6, 7, 9, ...). Check bit ``c[i]``
is the XOR of the data bits whose pos has bit *i* set, and ``p`` is the
parity of the other 63 bits. On a read, the syndrome *s* is ``c`` XOR the
recomputed checks and *q* the parity of all 64 bits. *s* = 0 and *q* = 0 is
clean. *q* = 1 is a single error, which is corrected (in ``p`` when *s* = 0,
in a check bit when *s* is a power of two, else in the data bit whose pos is
*s*). *s* not 0 with *q* = 0 is a double error and cannot be corrected.

.. list-table::
   :header-rows: 1
   :widths: 14 18 60

   * - Codeword
     - Bits of d
     - Field
   * - 0
     - [16:0]
     - head
   * - 0
     - [33:17]
     - tail
   * - 0
     - [51:34]
     - length
   * - 0
     - [52], [53], [54]
     - nonempty, paused, failed
   * - 0
     - [56:55]
     - pointer check bits 1 and 0
   * - 1
     - [21:0]
     - credit, two's complement, 1/1024 cell
   * - 1
     - [45:22]
     - refill time stamp
   * - 1
     - [51:46]
     - profile index
   * - 1
     - [56:52]
     - pointer check bits 6 to 2

The pointer check is a SECDED code of the same construction over the 35 bits
``{nonempty, tail, head}``, six Hamming bits and an overall parity, stored as
``{overall, h[5:0]}``. It is recomputed whenever head, tail or nonempty is
written, and it decides whether the pointers can be trusted after
codeword 0 reports a double error.

The empty descriptor has every field 0 and both codewords encoded. It is
written to every row at initialisation and by RESET_QUEUE (which keeps the
profile index and sets the time stamp to now). A dequeue that returns the
last cell also sets head and tail to 0.

Operations
~~~~~~~~~~

Operations on a queue take effect one at a time in acceptance order.

An enqueue of cell *c* on an empty queue sets head and tail to *c* and
nonempty to 1. On a queue that holds cells it issues the link write
``{addr = tail, next = c}`` on its lane and sets tail to *c*. In both cases
the length grows by one, so a length kept for reconciliation is not lost.
Enqueues are applied to paused, failed and NOPROFILE queues alike.

A dequeue with a dequeue of its queue that was not RETRY one or two bank
slots ahead is RETRY, because that dequeue may be about to set the head
pending. Otherwise it is answered FAILED, PAUSED, NOPROFILE or EMPTY,
checked in that order, then RETRY when the head is pending or fewer than
three pending-head entries are free, both as seen in prepare, or else it
returns the head. With one cell left the queue becomes empty (LAST). With
two, head becomes tail. With three or more, the dequeue issues a link read
of the head's successor on its lane, lowers the length and parks the
descriptor in the pending-head table until the successor arrives.

A scrub reads one queue, corrects both codewords and writes them back,
applying the refill.

Configuration
~~~~~~~~~~~~~

Configuration arrives in band as single beats on enqueue lane 0, marked by
``enq_cfg``, each with a target bank, a 9-bit argument, a 4-bit opcode and
13 bits of data (the format and opcodes are in the interface document,
section Configuration). A beat is steered to its bank like a command and
travels through the bank pipeline, so it is ordered with the commands of its
queue. The steer grants a beat like any other request, oldest first. Each
granted beat holds ``deq_ready[0]`` low for one cycle, which leaves a cycle
on response lane 0 without a dequeue response. The answer waits in an
8-entry queue at the response relay and leaves in the first cycle after it
that response lane 0 has free, so it reaches the pins 12 cycles after
acceptance at the earliest. Without contention the hold keeps out the lane-0
dequeue two cycles after the beat, and the answer is on the pins 12 or 13
cycles after acceptance, 13 under full dequeue traffic. The cycle after the
beat cannot be freed instead, because ``deq_ready[0]`` for it is loaded on
the edge that accepts the beat. With a beat in every cycle at most two
answers are queued. Accepted dequeues keep their latency, and every beat
gets exactly one answer. A beat or a lane-0 dequeue that waits for its bank
or behind the earlier request of its lane can delay an answer further. The
testbench run ``config`` saw 216 answers at 12 cycles and 370 at 13 in
3,000 cycles of rated traffic.

Shaper
~~~~~~

Each bank has ``SHAPER_PROFILES`` profiles (the value is given in the
interface document, section Software-visible state) of a rate
``{exponent[11:8], mantissa[7:0]}`` and a burst ``[10:0]``, all 0 after
reset. The bank counts its own 24-bit time, one step per tick. Every
operation on a queue except RETRY, INJECT_ERROR, READ_QUEUE, READ_PROFILE,
WRITE_RATE, WRITE_BURST, an invalid opcode and a SET_QUEUE_PROFILE answered
ERROR applies the refill.

.. list-table::
   :header-rows: 1
   :widths: 20 70

   * - Quantity
     - Rule
   * - elapsed
     - (now - base) mod 2\ :sup:`24`, where base is the time stamp, or the
       time sample of the nearest operation one or two slots ahead on the
       same queue that applies the refill
   * - refill
     - min((mantissa x elapsed) << exponent, 2\ :sup:`21` - 1)
   * - ceiling
     - ``{burst, 10'h3FF}``
   * - credit
     - clamp(credit + refill - 1024 x cells returned, -2\ :sup:`21`,
       ceiling)
   * - time stamp
     - now, sampled when the operation is in prepare

Prepare measures the elapsed time from the time stamp it merges. An
operation on the same queue two slots ahead replaces that base in refill,
and one slot ahead in execute, with its time sample from the execute
register and only when it applied the refill. A RETRY, which is decided in
execute, therefore leaves the base as it was. An EMPTY, PAUSED, FAILED or
NOPROFILE dequeue also refills the credit and moves the time stamp,
although it changes nothing else. The profile table is read in prepare and
written on the write-back edge of WRITE_RATE or WRITE_BURST, so commands
that enter the bank fewer than four slots after the write use the old
value.

Ordering and traffic
--------------------

Requests for one queue take effect in acceptance order. Within a cycle the
order is enqueue lanes 0 to 3, then dequeue lanes 0 to 3. The steer grants
each bank its oldest waiting request, ties in that lane order, so a waiting
request is never overtaken by a younger one for its bank. Every request
keeps its lane to the east pins, so responses, link writes and link reads
never compete for an output lane. A queue has at most one dequeue
outstanding, because the scheduler waits for the answer before it asks
again.

The rated traffic is four enqueues and four dequeues in every cycle with
the eight requests on eight different banks. The block accepts all of them
except when a bank asks for a slot (``slot_req``, section Scrub and bank
slots). The steer sees ``slot_req`` one cycle after the bank raises it. When
no request is granted to that bank in that cycle, the slot is given at once.
Otherwise all eight west ready outputs drop for one cycle, and two cycles
after the drop every bank still waiting for its slot gets it while its own
grants wait that one cycle. At rated traffic the drop has emptied the lanes
by then, so no accepted request waits. ``slot_grant`` reaches the bank 2 to
4 cycles after ``slot_req`` rises, the readies drop at most once for each
request, and two drops are at least three cycles apart. The steer ignores
``slot_req`` for 2 cycles after a grant.

Each slot therefore costs at most one cycle of all eight lanes. At rated
traffic a bank takes one forced scrub in 32,768 cycles, which puts both the
enqueue and the dequeue long-run rate below 4 by about 8/32,768 per cycle.
The testbench run ``scrub`` measured 3.9998 enqueues per cycle. The testbench
run ``workload`` measured 4.000 enqueues and 4.000 dequeues per cycle with
a dequeue latency of 11 cycles over its window of 4,001 cycles, which ends
before the first forced slot.

With bank numbers drawn at random, all eight requests of a cycle fall on
different banks in only 0.24% of cycles. The testbench run ``random``
measured 3.92 requests accepted per cycle under that spread.

Bank pipeline
-------------

A dequeue request on the west pins in cycle 0 is on the east pins in cycle
11. The latency is fixed and independent of the bank. The table gives the
edge at which each stage's register loads.

.. list-table::
   :header-rows: 1
   :widths: 6 12 18 64

   * - Edge
     - Stage
     - Place
     - Work
   * - 0
     - port
     - top, west margin
     - Port register with skid buffer
   * - 1
     - steer
     - top, west margin
     - Bank decode, oldest-first grant, per-bank command register, ready
   * - 2
     - bank in
     - bank, pin edge
     - Bank input register, or a scrub, notice or fix slot
   * - 3
     - read
     - bank
     - SRAM read address captured, tags of the operations ahead and of the
       pending-head table compared
   * - 4
     - data
     - bank
     - Four-macro row mux of both codewords, registered
   * - 5
     - correct
     - bank
     - SECDED check and correction of both codewords and the pointer check
   * - 6
     - prepare
     - bank
     - Merge of results three to six ahead and of the pending-head table,
       profile lookup, elapsed time, sample of the pending head and of the
       free entries
   * - 7
     - refill
     - bank
     - Rate times elapsed, merge of the result two ahead
   * - 8
     - execute
     - bank
     - Forward select of the result one ahead, 22-bit three-input
       saturating add, pointer and length update, status with RETRY, error
       action, bank output registers
   * - 9
     - relay
     - top
     - Lane merge, while the macros capture the write-back
   * - 10
     - egress
     - top, east margin
     - Output register at the pin

Forwarding
~~~~~~~~~~

Every operation on a queue writes its result back, RETRY and READ_QUEUE
included, except a SET_QUEUE_PROFILE answered ERROR, which writes nothing.
The result goes into the queue's pending-head entry when the head is still
pending as the operation enters execute, into a new entry when the
operation is a dequeue that issues a link read, and otherwise to the row.
The macros capture the write-back on edge 9, and a read on the edge that
writes the same row returns the old data. An operation therefore reads the
row before the results of the six operations ahead of it are written, and
it takes them by forwarding: results three to six ahead in prepare (the
youngest wins), the result two ahead in refill from the execute register,
and the result one ahead in execute. Only the execute stage is a one-cycle
loop. A pending-head entry of the queue ranks above the macro and below the
results three to six ahead.

Pending-head table
~~~~~~~~~~~~~~~~~~

Each bank has 16 entries. A dequeue that issues a link read parks both
codewords in an entry, with the head marked pending, and the link read
carries the entry number. While the entry is live, every operation on the
queue takes both codewords from it (or from a younger forwarded result), and
while the head is pending it writes its result into the entry, not into the
macro.

A link-read response is captured on edge *r*\ +1 and forwarded on the next
edge to the entry and to every register in prepare, refill, execute and
the result history that holds the pending mark of that queue. The head is
never inferred later from a resolved entry, because a dequeue one slot ahead
may just have set a new pending mark while the entry still holds the old
successor.

Once the successor is in, the entry's contents are written to both rows,
with the pointer check recomputed, in one of three ways:

* The next operation of the queue to reach execute writes the row with its
  own result. The entry is marked written on the edge that loads that
  operation into the execute register.
* The entry is copied through a read port of its own into a copy register,
  and written and marked written on the next edge. The copy passes over
  entries of the refill-stage operation's queue and, unless that operation
  is a dequeue, which is expected to park, of the macro that it writes. It
  is cancelled, and tried again later, when the execute register writes the
  same macro on that edge or holds an operation of the same queue.
* A scan offers one resolved entry at a time for a flush scrub, a scrub of
  its queue in a slot without a command (section Scrub and bank slots),
  which writes the row as in the first case. In the cycle the offered entry
  is taken for a flush scrub, the scan moves to the next resolved entry in
  entry order, so that consecutive free slots flush different entries. It
  also moves on when the offered entry is written in another way, and the
  offer is then withdrawn for one cycle, so that the next entry's wait
  starts from zero. When the offered entry has waited 127 cycles, the bank
  raises ``slot_req`` for it.

At most one entry is marked written per cycle, and no two writes reach one
macro in a cycle. The offered entry is written within about 135 cycles plus
the steer's grant time, and every entry within 16 such periods. The entry
leaves the tag compare on the edge that marks it written. At that edge
every result in flight that is still marked as parked in the entry loses
the mark and goes to the macro (design review, S1).

A copy needs only a cycle in which the entry's macro takes no other write,
and a dequeue that parks leaves its macro's write port free. At a link-read
latency of 4 an entry is busy for 12 cycles from its allocation when its
copy is not delayed, so a bank that receives a dequeue of a long queue in
every cycle keeps 12 entries busy and four free. In the scheduler run of
the testbench at that latency, which includes rated traffic with every
queue of a bank in one macro, no bank had more than 12 entries busy and no
resolved entry waited more than 31 cycles for its row write (run
entries-23). These figures are measured, not proved for every traffic.

Scrub and bank slots
~~~~~~~~~~~~~~~~~~~~

A bank uses every slot without a command for its own work, in the order: fix
held from the reconciler, notice when polled, forced scrub when due, flush
scrub of a resolved pending-head entry, scrub. The scrubber visits index 0,
1, 2 and onward from reset, one queue per scrub. A flush scrub neither
moves the scrubber nor counts as a scrub for the forced one. When a fix or
a notice is waiting, a forced scrub is due or the entry offered for a flush
scrub has waited 127 cycles, the bank raises ``slot_req``. The forced scrub
is requested after 32,704 cycles without a scrub, which leaves 64 cycles
for the slot and for a fix or notice that takes a slot first, so that at
least one scrub happens in every 32,768 cycles. A full sweep at one forced
scrub per 32,768 cycles takes 512 x 32,768 x 1.176 ns = 19.7 ms, inside the
53.7 ms wrap of the 24-bit time stamp at 3.2 ns per tick.

Timebase
--------

``ts_clk`` drives only the timestamp counter near the middle of the spine.
Its lowest bit toggles every 3.2 ns and crosses into ``clk`` through a
two-flop synchronizer and an edge detector. A level lasts 2.7 ``clk``
cycles, so every toggle is seen once and becomes a one-cycle ``tick``. One
register near the spine drives the tick to all eight banks, so every bank
sees it at a depth of one, and each bank counts its own 24-bit time from it.
No multi-bit value crosses the clock boundary.

ECC and reconciliation
----------------------

A single error in either codeword is corrected in the correct stage and
removed by the write-back. Corrected errors are neither counted nor
reported. A double error is acted on only by the operation that takes that
codeword from the macro with no result forwarded to it in prepare, refill or
execute, and the action is decided in execute. Forwarded data comes from a
newer write of the row, so the row is rewritten anyway. Any operation can
act on an error. A READ_QUEUE that acts answers the fields after the action.

.. list-table::
   :header-rows: 1
   :widths: 30 65

   * - Double error
     - Action of the operation that finds it
   * - Codeword 0, pointer check clean or corrected
     - Paused := 1, pointers from the pointer check, failed and length as
       read. The operation goes on (a dequeue is PAUSED).
   * - Codeword 0, pointer check uncorrectable
     - Paused := 1, failed := 1, nonempty := 0, head and tail := 0, length
       kept. The old list is dropped.
   * - Codeword 1, codeword 0 sound
     - Profile := 63, credit := 0, time stamp := now, pointer check bits 2
       to 6 rebuilt from codeword 0. Dequeues are NOPROFILE, from the
       operation that finds the error, until SET_QUEUE_PROFILE.
   * - Both codewords
     - The actions for an uncorrectable pointer check and for codeword 1
       together, because half of the pointer check is lost.

Paused queues are reconciled one at a time. Each bank keeps one flag per
queue (512) for paused queues waiting for a notice, and the index of the
queue under walk. It raises ``notice_waiting`` while a flag is set and no
fix is held. When idle, the reconciler sends a one-cycle ``notice_grant`` to
one such bank in round-robin order. The bank then takes the flagged queue of
lowest index, in a slot of its own, so notices can leave in an order other
than that in which the errors were found. It sends a notice with the head,
tail, nonempty and length that the queue held before the notice, and
``notice_bad`` (the failed bit). The length counts the cells enqueued since
the error, because an enqueue always adds one. The bank then zeroes the
length and, for a bad queue, drops that list.

The reconciler walks the list from head to the notice's tail through
link-read lane 4, one read at a time. The count is 1 at the head and grows
by one with each link read. The reconciler sends a fix with the count to
the bank and then a credit adjustment of count minus the notice's length. A
notice with nonempty 0 needs no walk and counts 0. A bad notice, or a walk
that would need a 131,073rd link read, sends a failing fix and a credit
adjustment of minus the notice's length. Enqueues during the walk add to the
zeroed length as usual, and dequeues are PAUSED.

The bank holds a fix until it has a slot. A fix adds the count to the length
and clears paused. A failing fix sets failed and clears paused and keeps
head, tail, nonempty and length, so cells enqueued during the walk stay
readable and are not dropped without a credit adjustment. When a second
double error in codeword 0 is found in the queue under walk, the walk no
longer describes the queue. The fix is then applied, the queue stays paused
and waits for a new notice, and the new walk reports the rest.

Reset
-----

``rst_n`` and ``ts_rst_n`` are active low, asserted asynchronously and
released through the synchronizers in the top, which ``test_mode``
bypasses. The banks receive the core reset as a registered synchronous
signal.

Each reset can be asserted alone. When ``rst_n`` is asserted, the
synchronized reset, which asserts asynchronously, masks the west ready
outputs and every east valid output at once. Every ``clk`` register is then
reset synchronously on the following edges and stays on its scan chain. Work
in flight is dropped without an answer, and every queue, profile and walk is
lost. After the release each bank writes all 512 rows to the empty
descriptor in 128 cycles, with its eight macros in parallel, and holds
``ready`` low until done. The west ports open when every bank has been seen
not ready and then ready, which the testbench runs see 136 cycles after the
release. Link-read responses that arrive before then are ignored, because
no link read is outstanding.

``ts_rst_n`` alone stops the timestamp ticks. The banks' time misses every
tick while it is low and one or two more at its release. Traffic continues,
so refills taken after it miss those ticks.

Protocol models
---------------

The rules of the bank pipeline and of the reconciliation were model-checked
with Rumur (``make model``, each run under five minutes). Each model carries
a reference that applies operations atomically in acceptance order, and
every rule of the design is a constant that can be set back to its first
form. The design passes. Each rule set back gives a counterexample, which
the design review lists with the testbench case that covers it, except the
refill by dequeues that change nothing (design review, M3). With the base
taken from the actual outcome of the operations ahead, the model finds no
error without that rule, so it has no run.

The pipeline model (``model/bank_pipeline.m``) runs one bank edge by edge
through the seven bank stages and the write-back, with the result history,
the macro's old-data read, the pending-head table, link-read responses at a
latency of 1 to 4 cycles, scrub slots, ticks and one injected double error.
Queue 0 takes enqueues, dequeues, scrubs and the injection. Queue 1 shares
its macro and takes scrubs, whose write-backs compete with the entry's row
write for the write port. As in the design, an operation is compared with
the pending-head entry at the read stage, and the entry leaves the tag
compare when it is written. An operation that matched it before then takes
the entry's contents in prepare, and a result that was bound for the entry
goes to the macro. Queue 0 starts with 0 to 3 cells, and four
commands are issued in any order and spacing. After every execute the result
is compared with the reference (pointers, length, credit, time stamp,
paused, returned cell), a link read must return the reference's next head, a
dequeue issued after the previous answer for its queue must not be RETRY, an
error may be acted on once, every row outside a live entry must hold a
pointer check that matches its codeword 0, and a drained bank must hold the
reference in its macros and its order in the link memory.

The message model (``model/reconcile.m``) has two banks of one queue each,
four cells, the link memory, link reads in order, the notice poll, walks,
fixes and credit adjustments. Bank operations are atomic in it. It allows
seven commands and two faults of any kind (length, untrusted pointers,
codeword 1) in any queues, a fault never under a live pending-head entry. It
checks that every dequeue returns the reference head under the queue's own
profile, that a queue outside reconciliation holds the reference length and
list, that a walk counts the list of its notice, that every dropped cell is
in a credit adjustment, and that no state stops with a queue paused
(deadlock).

The table gives ``make model`` at four threads (run relayout-19). A run that ends in a
counterexample stops at a state count that depends on the order of its threads.

.. list-table::
   :header-rows: 1
   :widths: 24 36 18 12 8

   * - Run
     - Rule set back
     - Result
     - States
     - Time
   * - ``pipeline``
     - none (design)
     - no error
     - 18,201,632
     - 138 s
   * - ``pipeline-r1``
     - no merge in refill (R1)
     - length
     - 1,499,779
     - 10 s
   * - ``pipeline-r2``
     - entry not in the tag compare (R2)
     - length
     - 13,337,471
     - 116 s
   * - ``pipeline-r3-read``
     - RETRY at the read stage (R3)
     - RETRY after an answer
     - 15,249,465
     - 116 s
   * - ``pipeline-r3-latency6``
     - link-read latency up to 6 (R3)
     - RETRY after an answer
     - 15,103,957
     - 114 s
   * - ``pipeline-r8``
     - forwarded codeword 0 acts (R8)
     - error acted on twice
     - 12,986,342
     - 94 s
   * - ``pipeline-drain-entry-only``
     - entry kept six cycles after its row write, results into the
       entry only (S1)
     - drained macro
     - 14,544,061
     - 122 s
   * - ``pipeline-elapsed``
     - elapsed from the stored stamp (S2)
     - credit
     - 821,735
     - 4 s
   * - ``pipeline-entry-word0``
     - entry holds codeword 0 only (S3)
     - pointer check
     - 11,748,506
     - 80 s
   * - ``pipeline-acts-prepare``
     - error action decided in prepare (M1)
     - error acted on twice
     - 13,963,331
     - 107 s
   * - ``pipeline-response-entry``
     - head filled from a resolved entry kept six cycles after its row
       write (M2)
     - head
     - 14,881,394
     - 104 s
   * - ``pipeline-near-dequeue``
     - no RETRY behind a dequeue (M4)
     - pending head returned
     - 920,174
     - 4 s
   * - ``pipeline-same-edge``
     - row write beside its own write-back (M5)
     - drained macro
     - 14,842,040
     - 138 s
   * - ``pipeline-forward5``
     - forwarding five ahead (M6)
     - length
     - 8,566,652
     - 56 s
   * - ``pipeline-drain2``
     - entry compared in prepare and kept two cycles after its row
       write (M7)
     - length
     - 15,076,576
     - 109 s
   * - ``pipeline-tag-prepare``
     - entry compared in prepare (M7)
     - length
     - 15,128,722
     - 111 s
   * - ``reconcile``
     - none (design)
     - no error
     - 1,308,536
     - 5 s
   * - ``reconcile-push``
     - notice pushed, length zeroed at the error (S4)
     - length
     - 1,082
     - 0 s
   * - ``reconcile-push-deadlock``
     - as above, one fault per queue (S4)
     - deadlock
     - 181,561
     - 1 s
   * - ``reconcile-word1-kept``
     - codeword 1 error re-encoded (S5)
     - wrong profile
     - 320
     - 0 s
   * - ``reconcile-fail-zeroes``
     - failing fix clears the list (M8)
     - unreported cells
     - 28,034
     - 0 s
   * - ``reconcile-length-one``
     - enqueue on empty sets length 1 (M9)
     - unreported cells
     - 3,461
     - 0 s
   * - ``reconcile-no-rewalk``
     - no second walk (M10)
     - length
     - 36,074
     - 0 s

A result other than "no error" names the check that failed. For a failing
run the states are those explored before the first counterexample, which
vary a little from run to run with thread timing. Times are on three
threads, except those of ``pipeline``, ``pipeline-r3-read``,
``pipeline-elapsed`` and ``pipeline-near-dequeue``, which are on two.

The models leave out the following. The pipeline model has one bank, one
queue with a pending head at a time, no configuration operations except the
error injection, no reconciliation slots and a pending-head table that never
fills. Length, credit and time are small (length 4, credit -2 to 3,
time modulo 3) and the rate is one credit unit per tick. A resolved entry
writes its row straight from the entry, on an edge with no write-back of
the macro or of its own queue, and an operation on a resolved entry writes
into the entry, not into the row. The pipeline model therefore has no copy
through a read port and no edge between copy and write, no flush scrub and
no slot request, and no case of an operation's own row write and a copy on
the same edge. The message model
treats each bank operation as atomic, so it relies on the pipeline model for
everything within a bank. It has no walk step limit, no link-memory faults
and no RESET_QUEUE. A length that was itself corrupted before a pointer
fault cannot give the number of cells lost, and the model accepts any credit
adjustment in that case.

Writing the models settled these points, which the sections above state.

* The error action is decided in execute, after the last forward select
  (design review M1).
* A link-read response is forwarded once, in the cycle after capture, to
  every register holding the pending mark (M2).
* Every operation except RETRY, INJECT_ERROR and the read-only or profile
  configuration operations applies the refill, whatever its status (M3).
* A dequeue with a dequeue of its queue that was not RETRY one or two slots
  ahead is RETRY, before the other checks (M4).
* The entry's row write never shares an edge with a write-back of its own
  queue (M5), and the entry ranks below the results three to six ahead in
  prepare.
* An enqueue always adds one to the length (M9). A failing fix keeps the
  list (M8). A queue with a second error during its walk is walked again
  (M10).
* An untrusted pointer check drops the list at once and marks the queue
  failed, and the notice reports the length held.
* A link read returns the value written before it was issued.

Floorplan
---------

The die is a 2:1 rectangle, long side west to east, with the eight
partitions in two rows of four and 12 um channels between rows and columns.
The margins to the die edge are 12 um on the west, 24 um on the east and
15 um on the north and south. Upper-row banks are ``u_bank0`` to
``u_bank3`` from west to east in orientation R0 with their pins on the
south edge. Lower-row banks ``u_bank4`` to ``u_bank7`` are mirrored about
the x axis (MX), so every bank's pins face the central channel, the spine.
The west margin holds the port registers and the steer, the east margin the
egress registers, the north-east corner the link-write output registers and
the south-east corner the reconciler. Clock, reset and scan pins are near
the middle of the south edge, and the north edge carries no pins in the base
revision.

Inside the bank the eight macros form a band along the north edge, away
from the pins, group 0 in the west half and group 1 in the east half. Each
macro is in R0 or MY so that its pin edge (west, M4) faces a pin channel,
and nets leave the band southward on M5 over the macros. The row mux and
SECDED decoder of each group sit under it with the SRAM input hold buffers
beside them, the execute stage, shaper and profile table in the middle, and
the ports along the south edge.

The top routes M1 to M7 and uses M7 vertically over the partitions. The
bank routes its signals on M2 to M6, and the bank's abstract blocks M1 to M5
over the whole partition but M6 only under the bank's own M6 shapes (its
supply straps and few signal wires), so the top also runs horizontal wires
on M6 over the banks. Traffic is split by function
between the spine and the two outer margins. Lower-row link writes cross the
spine and the upper bank on M7 to the north margin, and upper-row link reads
cross to the south margin the same way. Top cells in the spine are kept to a
band along its middle.

Sizes and margins
-----------------

The partition is sized from the first synthesis of the bank (run
bank-synth-first) and the kit's pitches. The channel figures are the plan's
estimates, because the top has not been globally routed.

Partition
~~~~~~~~~

The plan counted about 21,000 cells for a bank. The first synthesis gave
more for every accepted profile count (24,660 cells at 32 profiles, 23,566
at 16 and 26,214 at 48), so the bank is built with the fewest profiles and
about 23,600 cells after synthesis. It also holds eight macros of 8.36 x
33.6 um (280.9 um\ :sup:`2` each, 2,247 um\ :sup:`2` together). The die's
2:1 outline makes a partition 3 um less tall than wide (below), so the bank
is 107.76 x 104.76 um at 54.4% starting utilisation. The macro band is 8 x
8.36 = 66.9 um wide, which leaves four pin channels of 10.2 um between
facing macro pairs.

The placed bank (run bank-place) holds 25,364 cells at 55.2% utilisation.
Its worst setup slack at SS is +66 ps with a TNS of 0, and hold is +38 ps
with ideal clocks.

Die
~~~

The partition was sized for 12 um margins on every side. Four partitions of
width *W* with three channels and two margins then give a die width of
4\ *W* + 60 um, and two rows of height *H* with one channel and two margins
give 2\ *H* + 36 um. A 2:1 die needs 2\ *H* + 36 = 2\ *W* + 30, so
*H* = *W* - 3.

The east margin is 24 um wide. It holds the egress registers of every east
bus and 410 of the pins, and at 12 um global route overflowed along it and
over the east ends of ``u_bank3`` and ``u_bank7`` (run top-route-2). With
12 um on the west the die is 4\ *W* + 72 um wide, and the north and south
margins grow to *W* - *H* + 12 = 15 um to keep the outline at 2:1. Rounded
up to whole sites and rows, the die is 503.064 x 251.640 um (1.999 to 1).

The top's own logic is 13,516 cells after synthesis and 15,630 placed (run
top-place). The placed top has a worst setup slack of +75 ps at SS with a
TNS of 0, and hold is +9 ps with ideal clocks.

Channels
~~~~~~~~

A 12 um channel holds 250 M4 tracks (48 nm pitch), 187 M6 tracks (64 nm)
and 333 M2 tracks (36 nm). M2 is shared with cell access and is not counted,
which leaves 437 tracks for long horizontal wires.

.. list-table::
   :header-rows: 1
   :widths: 14 58 14 12

   * - Channel
     - Wires at the busiest gap
     - Wires
     - Use
   * - spine
     - Command buses of the six banks east of column 0 (6 x 32), merged
       dequeue responses (4 x 22 + 1), tick, ready and slot requests (16)
     - 298
     - 68%
   * - north margin
     - Merged link writes (4 x 35), notices (67), notice grants (8)
     - 215
     - 49%
   * - south margin
     - Merged link reads (4 x 18), link-read responses to the banks (68
       shared successors, 16 entry numbers, 32 valids), fixes (33)
     - 221
     - 51%

A command bus is valid, operation (2), lane (2), index (9), cell (17) and
slot grant, 32 wires. Each lane of the link writes, dequeue responses and
link reads is driven by one bank in a cycle, so the lanes are merged at
every column and the merged buses do not grow toward the east.

A trial global route of the top's tree-stage database (run top-route-1)
counted the nets that cross a cut at the middle of each bank column, on M2,
M4 and M6. With the merges and the reconciler moved into the margins, the
spine carried 261 to 347 nets, the north margin 74 to 217, the south margin
153 to 385, and M6 over a bank row at most 21. The overflow that remained
lay at the east end of the spine and in the east margin, where the
link-write and response buses meet their egress registers and pins.

Every bank output drives a buffer in the spine 2.5 um from its pin, so the
bank's own driver sees only a stub. A net that runs over a bank row between
the spine and a margin is a planned crossing. After global placement each
crossing gets an x8 buffer at the row's edge on its driver's side, or its
existing buffer there is made x8, and a repeater at the far edge where its
loads spread more than 12 um. No cell can stand over a bank, so the
crossing runs unbuffered and straight over the bank on M7.

Global route takes M8 into its layer range with no capacity. With M7 as its
top layer it gave M7 over the banks almost no capacity and sent the
crossings down the column channels on M3, where they reached 1.10 ns of
slew (run top-route-8). In global route the column channels keep only M7
for vertical wires, and the strips along each bank's sides that its
abstract leaves open are obstructed on M3 and M5. The detailed router keeps
M2 to M7.

Each routing stage after the base route takes the nets that it changes out
and routes them again, and such a net can detour where the placement
estimates showed nothing. The last stage therefore reads the slew at every
input pin on the extraction of its own route. A net with loads over 290 ps
at SS, against the kit's limit of 320 ps, gets a BUFx12f halfway from its
driver to the middle of those loads and is routed again, at most twice. A Vt
step for hold that would take a load over 290 ps is not made.

Power
~~~~~

The static IR budget of 2.5% of the supply per rail is split 1.0% inside a
bank and 1.5% in the top, because the drops of the two levels add. At the TT
supply of 0.7 V these are 7.0 mV and 10.5 mV on each of VDD and VSS. Each
SRAM is taken at 2 mW, 16 mW per bank and 128 mW for the die.

Latency
~~~~~~~

The 11-cycle bound is met exactly by the eleven registers from the west
port register (edge 0) to the egress register (edge 10), with no spare
stage. A request that waits for its bank or behind the earlier request of
its lane is later by the cycles it waits.
The bank's output registers and the relay are kept apart because the relay
must reach the east margin from any column.

Steer to bank
~~~~~~~~~~~~~

The steer's per-bank command register in the west margin drives the bank
input register of ``u_bank3`` or ``u_bank7`` across the spine, about 12 + 3
x 120 + 54 = 426 um of wire plus the distance into the pin. The cycle of
1,176 ps, less 35 ps of uncertainty, 5% OCV on the path (about 50 ps) and
about 100 ps of clock-to-output and setup of the two registers, leaves about
990 ps for the buffered wire. The plan estimated about 540 ps at SS for 400
um of buffered M4 and M6 wire. The placed top (run top-place) has +600 ps of
slack on the steer paths into ``u_bank7``.

Clocks
------

``clk`` enters at the middle of the south edge and runs north in the
central column channel to the spine. The top tree branches along the spine
and into the margins, and reaches each bank's clock pin at the middle of its
pin edge. ``ts_clk`` reaches only the timestamp counter and the first
synchronizer stage. Clock gates are the kit's ICG behind
``qdm_clock_gate``, with the test enable tied to ``scan_en``. Every
profile-table entry has its own clock gate. Clock wires are estimated on M5
(19 ohm/um) during placement and repair.

Each bank builds its own tree. The SRAM clock pins are held off the clock net
while the tree is built, because the tree builder would otherwise give the
macros a tree of their own. Each SRAM then gets a buffer of the leaf size in
its pin channel, fed from the net above the nearest leaf buffer of the
ungated register tree, so that the SRAM is clocked at the depth of the
registers around it.

The top balances the banks against its own registers. After the tree is
built, each bank's clock pin gets a buffer beside it, and further delay
buffers until the pin's arrival plus the insertion delay in the bank's
timing view (the midpoint of its minimum and maximum clock tree paths)
reaches the mean arrival of the top's ``clk`` registers. The first buffer
keeps the pin's clock transition near the 57 ps at SS that the bank is
closed under, which its timing view cannot represent. Banks fed straight
from a trunk net saw 220 ps, and flat timing read them up to 38 ps worse than
the views (run top-route-8). The view gives that transition as the clock
pin's limit.

The banks' timing views are written one corner a session from the routed
bank, without the driving cells of the bank's constraints but with the
transitions that those cells give at the bank's pins. The tree's buffers are held in place through the repair that
follows, so that hold buffers do not push them out of the channels.

Each group of lower lockup latches gets a clock buffer of its own beside it,
because the tree nets that reach the banks' delay buffers run 100 um along
the spine. A tree net whose buffer loads lie across a bank from their driver
gets, in the timing closure stage, a buffer at the centre of those loads, so
that the wire over the bank carries one load. Repair keeps 20 ps of hold
uncertainty at the banks' clock pins, against 10 ps elsewhere, because the
views cannot carry the bank's own derates, about 5% of its 170 ps clock
insertion at FF. For the same reason the last repair of the routed top holds
paths that a bank launches to 20 ps, with a delay cell at the receiving
register's data pin where its setup has 50 ps to spare, and the top's data
input paths to 15 ps.

No register hangs on a tree net above the leaves. The flow moves any that
the tree builder put there to the nearest leaf of that net, and reports the
arrivals of each interface's port registers against their common mean.

Port registers are judged as sign-off judges them, in each corner on its own,
at the middle of the early and late clock arrival, about the mean over the
top's own ``clk`` registers and latches. On the routed top, a port register
more than 45 ps from that mean in either corner moves to the leaf net within
30 um that brings it nearest the mean, if that is within 40 ps and its paths
keep 10 ps of slack after the shift. Hold buffers ahead of its data pin that an earlier
clock no longer needs are taken out for that, as long as 30 ps of hold stays
at FF. Hold into the next flop's scan input is
mended by delay cells at that input.

Power grid
----------

Each bank has M1 and M2 rails, M5 straps over the logic and the SRAM band,
and M6 straps that are its supply pins. The top has an M8 and M9 mesh over
the whole die, joined to the banks' M6 pins through M7 straps (0.544 um at
10.8 um pitch over each bank), and rails in the channels joined to M8 by via
stacks. In the channels, M5 straps at 5.4 um pitch join every M1 and M2 rail
of their net. Straps that the grid generator ends one rail short of the
grid's edge beside the banks' M5 pins are drawn on to that edge rail. M8 carries 2 um straps at 6 um pitch, alternating VDD and VSS. M9
carries a band of four 2 um straps at 5 um pitch under each bump column, VSS
centred at x = 15.9 + 40\ *i* um and VDD 20 um east of it. No M8 or M9 strap
is wider than the kit's 2 um limit.

The mesh is fed at the chip's bump sites, VSS at (15.9 + 40\ *i*, 16.3 +
40\ *j*) um and VDD at (35.9 + 40\ *i*, 36.3 + 40\ *j*) um, 78 and 72 sites.
The die sits on the chip's bump grid so that every bank lies under three rows
and three columns of bumps of each supply. With the grid 7.5 um further west
and 6.3 um further south, VSS had only two of each over a bank, and its drop
there was half as large again as that of VDD (run top-route-7). Each bump is
taken as a 16 um pad that feeds every M9 strap under it, so the top's sign-off
configuration lists, for each bump, points 3 um apart along each of its
straps inside the core as the supply's sources.

The analysis feeds a bank's current into the middle of each of its M6 supply
pins, so a VDD and a VSS M7 strap stand 0.544 um either side of that point,
and a second pair 1.632 um out.

Scan
----

Full scan covers every flip-flop except those of the reset synchronizers.
Each bank has four chains (``scan_in[3:0]``, ``scan_out[3:0]``). The top forms
16 ``clk`` chains, each of two bank chains and a share of its own flip-flops,
with lockup latches where a chain leaves a partition, and one ``ts_clk``
chain. No chain ends on the first stage of a synchronizer. Shift runs at
100 MHz.

The flow stitches the chains by placement at the start of the clock-tree
stage. A bank's four chains each take a strip of equal flop count and snake
north and back, so both ends lie near the scan pins. In the top, each
chain's share of the top's flops is walked nearest first, then passes a
lockup latch (``DLLx1``, open while the clock is low) into the upper bank's
chain and a second one into the lower bank's chain. The first latch is on
the top's tree. The second is clocked from the upper bank's clock pin, ahead
of that bank's own tree, so that it closes before the upper chain's last
flop changes. Every scan port has its own buffer.

ECO revision
------------

The ECO revision moves the 140 link-write signals to the eastern half of the
north edge and applies the tighter port budgets given under Port timing,
with at most 3% of the instances of each level added or moved. The
link-write lanes already run in the north margin to their output registers
in the north-east corner, so both pin positions are reached with at most two
buffers a net.
