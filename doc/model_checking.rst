.. ==========================================================================
.. model_checking.rst: model checking of the resequencing protocol
.. ==========================================================================

=====================================================
rseq Egress Cell Resequencer: Protocol Model Checking
=====================================================

1 Design
========

The resequencing protocol is checked with two Murphi models in ``model/``.
``rseq_messages.m`` holds the protocol at message level: cells over four
planes, credits, buffer cells, the context window and the egress queues.
``rseq_pipeline.m`` holds the context engine of the specification (section 4)
cycle by cycle, with its banks, bypass, lane rule and timeout sweep, and
compares it with an atomic model of the same operations.

Both models are translated to C by Rumur (Debian package ``rumur``, version
2025.02.02), compiled with ``cc -O2 -mcx16`` and run on two threads.
``make model`` runs the four checks below, and
``make model-broken`` runs the broken variants of section 6. Neither runs in
CI. A value of the make variable ``MODEL_LANES`` other than its default of 2
adds the sweep run under lasting traffic with that many lanes (section 3.1).
A run passes only when the checker exits with status 0 and reports no error,
so a crash or a time-out after 300 s fails. Every cover point must be hit, or
the run fails.

1.1 Message model
-----------------

A sender issues numbers for two contexts, one unicast and one multicast, and
sends each cell on any plane for which it holds a credit. Each plane is a link
that carries one cell at a time, so cells are reordered across planes and
never within one. A number can be lost, and the last multicast number can be
sent again as a copy on any plane. A header reaches the receiver with its
credit, takes a free buffer cell and is classified against its context entry
in one step, as the compare does. The payload is written later, and a dropped
cell is freed and its credit returned only then. Released cells join the
queue of their class, whose head leaves only once it is written. A leaving
cell frees its buffer cell and returns a credit to its arrival plane.

The timeout is an event that may occur at any time for a context that waits,
which stands for every possible age and sweep position. A sender that kept
stale credits over a reset is modelled as a header that arrives while the
block counts no credit outstanding for its plane, and it must be discarded.
A rule with no counterpart in the block ends arrivals for good, after which
the buffer must drain.

The sizes are listed below. They are the smallest at which four cells compete
for the buffer, both contexts wait at once and a slide can pass the whole
window.

============================  =========  ===============================
Size                          Model      Design
============================  =========  ===============================
Planes                        4          4
Buffer cells per plane        1          64
Contexts                      2          512
Sequence space                8          4096
Window                        2          8 to 16
Slots per context             2          16
Multicast copy depth          1 number   any
============================  =========  ===============================

1.2 Pipeline model
------------------

Each plane has a fabric input, an input register and a waiting header, as in
the specification (section 4.1). Five contexts are spread over two lanes,
four of them in lane 0, so that four different contexts of one lane can meet.
Each context has its entry and its two slot words in its lane's banks. One
clock step moves the pipeline by one cycle: the write-back stage writes the
lane if anything changed, the compare stage classifies on its read data or on
the bypassed state, and one header or one sweep visit is issued. A header
whose context is in compare or write-back takes the newest registered state
and reads no bank. Any other header is passed over while its lane is written.
The sweep issues only under the rule of the specification (section 4.4). A
timeout in write-back is parked and written in the first cycle in which no
lane is written and no header of its lane waits, a header of the parked
context takes the parked state, and a header write-back of that context
replaces it. The visit issued in the cycle after a timeout is cancelled in
its compare cycle.

Every issued operation is applied at once to an atomic copy of the tables,
in issue order. Its outcome (new entry, slot words, decision and release
list) is kept with the operation and compared with the pipeline's outcome in
the compare stage.

Each plane sends one header per run, with its context chosen freely and its
number chosen against the atomic model's expected number at that moment. The
arrival classes are in order, behind (a duplicate, which writes nothing),
ahead (which leaves the context waiting) and beyond the window (a slide). Two
start states are used: every word zero after initialization, and context 0
waiting for its expected number with the next one present, so that a sweep
can write lane 0 from the first cycle.

The sweep's waits are checked against the bounds of the specification
(section 4.4.1). At any time after context 0 waits, the sweep may reach its
group, contexts 0 and 1, one in each lane. From then on it visits only those
two, in either order, and must take every cycle that its rule allows. The
model counts the cycles in which the visit is held off, the cycles of the
group, and the cycles in which a parked timeout is not written. Cycles in
which the sweep waits for a timeout count for none of them, as in the
specification.

The three runs of this model are listed below. Four planes with every arrival
class did not finish within 300 s (9.6 million states at 253 s with three
classes), so the classes are split from the full lane burst. The third run
lets every plane send a header every nine cycles without end, which only a
model without tables can do within the time limit. There every header writes
back, which is the worst case for the sweep, and context 0 waits throughout.

===========================  ======  ========  ==========  ===========================
Run                          Planes  Contexts  Headers     Arrival classes
===========================  ======  ========  ==========  ===========================
``rseq_pipeline``            4       5         1 a plane   in order
``rseq_pipeline_classes``    3       5         1 a plane   in order, behind, ahead,
                                                           slide
``rseq_pipeline_sweep``      4       3         no limit    none (tables fixed)
===========================  ======  ========  ==========  ===========================

A fourth run, ``rseq_pipeline_sweep_lanes4``, is the third with four lanes
(section 3.1).

The second and third runs are build copies of ``rseq_pipeline.m`` with
constants changed. The second leaves out the wait bounds and the cover points
that need four planes. The third starts only with context 0 waiting, keeps
two contexts in lane 0 and one in lane 1, and must reach a held-off visit of
14 cycles, a parked wait of 11 cycles and a group open for 17 cycles.

2 Properties
============

The properties checked by each model are listed below. Errors raised inside
rules (a message that its receiver does not expect) stop the run as the
invariants do.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Property
     - Model
     - Check
   * - Cell ownership
     - messages
     - Every buffer cell is free, held by one arriving cell, or referenced
       exactly once by a slot word or a queue. A dropped cell has no
       reference, and a written cell is always kept.
   * - Credits conserved
     - messages
     - Per plane, sender credits, cells on the link and cells in use add up
       to the plane's share, and the block's outstanding count plus cells in
       use equals the share. A credited header always finds a credit and a
       free cell. A header without credit is discarded.
   * - Data
     - messages
     - Each marked slot word points at the cell sent with that context and
       number. Each released pointer holds the number at the expected
       position and a kept cell. Slot words of unmarked numbers are
       undefined.
   * - Order and no duplicate
     - messages
     - Each queue holds numbers in strictly increasing modular order, all
       behind the expected number. Each release appends a number newer than
       the queue's tail. The expected number is never present after a
       decision.
   * - Written before read
     - messages
     - A queue head leaves only once its payload is written.
   * - Drain
     - messages
     - After arrivals end, every reachable state can reach a state with all
       links idle, all cells free, all queues empty and all credits back at
       the sender (Rumur liveness). A state with no enabled rule is a
       deadlock.
   * - Atomic equivalence
     - pipeline
     - The outcome of every compare equals the atomic model's outcome for
       the same operation. Every context that is not in compare or
       write-back holds exactly the atomic model's entry and slot words, in
       the parked register if it is parked and in its banks otherwise.
   * - One access per bank
     - pipeline
     - No lane is read by an issue in a cycle in which it is written.
   * - Decision time
     - pipeline
     - Every decision is visible by c6 when no other header is held in an
       input register or waiting during its wait, and by c8 always, before
       the plane's next header. A header waiting at c8 is an error.
   * - No lost write-back
     - pipeline
     - Header write-backs have a fixed slot and no stall exists, so a lost
       or late write shows as a mismatch with the atomic model. At most one
       timeout is parked.
   * - Sweep waits
     - pipeline
     - Once the sweep has reached its group, a visit is held off for at most
       14 cycles, the group is visited within 18 cycles with two lanes and
       within 26 cycles with four, and a parked timeout waits at most 14
       cycles for its write.

3 Results
=========

The results of ``make model`` are listed below.

===========================  ===========  ============  ========  ===========
Run                          States       Rules fired   Time      Peak memory
===========================  ===========  ============  ========  ===========
``rseq_messages``            1,696,712    10,942,656    106 s     116 MB
``rseq_pipeline``            5,363,568    8,702,019     106 s     469 MB
``rseq_pipeline_classes``    5,035,778    7,906,056     83 s      399 MB
``rseq_pipeline_sweep``      3,462,905    6,608,903     54 s      304 MB
===========================  ===========  ============  ========  ===========

No property failed. Every cover point was hit, among them a cell released
before its payload is written, a slide that passes a present cell, a slide
that passes the whole window, a slide that releases the run at the new
expected number, a timeout, a header without credit, every buffer cell in
use, four headers of lane 0 waiting at once, bypasses from compare and from
write-back, a cancelled sweep visit, a sweep that releases a run, a decision
in c8, a header that takes a parked entry, a parked entry replaced by a write
back, and under lasting traffic a visit held off for 14 cycles, a parked
timeout that waits 11 cycles and a group still open after 17 cycles. The
bounds of the visit and of the group are therefore reached exactly, and the
parked wait stays 3 cycles under its bound.

3.1 Group of four lanes
-----------------------

The block sweeps in groups of four lanes, and the specification derives the
group bound of 26 cycles for four (section 4.4.1). The run under lasting
traffic was therefore also made with four lanes, each holding one context of
the due group, and a fifth context in lane 0. Everything else is as in
``rseq_pipeline_sweep``. The run takes far longer than the 300 s limit, so it
stays out of the default and was made on four threads with the limit raised
to 40 minutes, by the command below.

::

  make build/model/rseq_pipeline_sweep_lanes4.log MODEL_LANES=4 \
       MODEL_THREADS=4 MODEL_TIMEOUT=2400

Its result is listed below.

================================  ===========  ============  ========  ===========
Run                               States       Rules fired   Time      Peak memory
================================  ===========  ============  ========  ===========
``rseq_pipeline_sweep_lanes4``    80,748,089   169,528,177   856 s     6,900 MB
================================  ===========  ============  ========  ===========

No property failed, and every cover point was hit. As with two lanes, a
visit was held off for 14 cycles and a parked timeout waited 11 cycles. The
longest group was still open after 20 cycles, so every group of four was
visited within 21 cycles, 5 under the bound. A build copy with a cover point
for each group from 21 to 25 cycles open and each parked wait from 12 to 14
cycles hit none of them. The four-lane run must therefore reach a group open
after 20 cycles, its longest.

4 Decisions
===========

The following choices were made in writing the models.

* Loss happens upstream of the credited links. A cell on a link is never
  lost, because its credit would leak and the credit loop has no recovery.
* A credit pulse reaches the sender at once. A sender may hold a credit
  unused for any time, so a pulse delay adds no behaviour.
* The fabric never holds two live numbers of one context half the sequence
  space apart. The sender issues a number only while every number still in
  the system is within half the space of it. Beyond that, the block cannot
  tell a late cell from a new one, and no rule can.
* Numbers in the message model are stored relative to the sender's next
  number, with the slot phase kept, so states that differ only by a shift of
  all numbers are one state. Sequence wrap is therefore present in every
  state, and the half-space rule is exercised by the behind and slide cases.
* The first cell of a context sets its expected number. An older number of
  the same context that arrives after it is behind and counted as a
  duplicate, as the specification states.
* The release FIFO and the class queues are one FIFO per context, which
  keeps the order of every context. Order is checked on the queues and the
  expected number, which needs no history of delivered numbers.
* The pipeline arbiter may take any eligible header. This covers round
  robin, and no header is starved, also with a header every nine cycles on
  every plane (``rseq_pipeline_sweep``).
* A sweep visit that changes nothing is left out of the pipeline model, and a
  visit that takes effect may go to any waiting context the rule allows,
  which covers the visit order and every age. Only the due group's visits
  are shown whether or not they change anything.
* The block parks the entry alone and reads the slot words of a parked
  context from its bank. A timeout changes slot words only by releasing
  them, and released slot words are undefined in the model, so the model
  parks the whole word.
* A header is uncontended when no other header is in an input register or
  waiting while it is.

5 What the models leave out
===========================

* Payload beats, the bank pair rotation, the attribute store, the descriptor
  RAM, egress beats and the queue scheduler. Priority between queues cannot
  affect the order within a context.
* Age stamps, the tick counter, TIMEOUT and the egress stall, which are
  replaced by the free timeout event.
* Counters, resets, initialization, configuration and the register port.
* In the pipeline runs with tables: more than one header per plane, and any
  context state other than the two start states and what four headers and
  the sweep reach from them. The run under lasting traffic has no tables and
  no arrival classes.
* Groups of four lanes in the runs with tables. Only the run under lasting
  traffic is also made with four lanes (section 3.1). The others have two,
  so their group is two contexts.
* A second context in lanes 1 to 3 of the four-lane run. A header there
  always bypasses its lane's write, so it is never held off by it.
* The round of 512 contexts and the timeouts of other contexts before the due
  group, which the specification adds up from the bounds that the model
  checks.
* Every arrival class at four planes (section 1.2).
* Window sizes other than 2, more than one buffer cell per plane, and copies
  of older multicast numbers.

6 Counterexamples and directed cases
====================================

Each broken variant below is one edit to a build copy of a model, applied by
``make model-broken``. The variant passes only if the checker stops on the
named property. The counterexample of each became a directed case in
``tests/cases/``, written for ``WINDOW`` = 16.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Variant
     - Edit
     - Failed property
     - Case
   * - ``slide_keeps_run``
     - Slide leaves the run at the new expected number marked
     - Expected number is never present
     - ``model_slide_run.txt``
   * - ``read_unwritten``
     - Queue head leaves before its payload is written
     - Queue head is not a written cell
     - ``model_unwritten_read.txt``
   * - ``no_timeout``
     - Timeout never occurs
     - Deadlock
     - ``model_lost_tail.txt``
   * - ``no_timeout_drain``
     - As above, deadlock detection off
     - Buffer drains without arrivals
     - ``model_lost_tail.txt``
   * - ``no_half_space``
     - A number behind the expected one slides the window
     - Queues in sequence order
     - ``model_behind_copy.txt``
   * - ``sweep_not_cancelled``
     - Visit issued right after a timeout not cancelled
     - Second timeout parked
     - ``model_two_timeouts.txt``
   * - ``timeout_fixed_slot``
     - Timeout writes its lane in the fixed write-back slot
     - Decision after the plane's next header
     - ``model_sweep_cancel.txt``
   * - ``sweep_held_by_lane``
     - Sweep held off while a header of its lane is on a fabric input, in
       an input register or waiting (the rule before review item M1)
     - Due sweep visit within its wait bound
     - ``sweep_starve.json``, ``test=sweep_starve``
   * - ``park_no_bypass``
     - Header of a parked context takes the bank's entry
     - Pipeline outcome differs from the atomic model
     - ``model_park_bypass.txt``
   * - ``park_not_replaced``
     - Parked timeout kept after a write back of its context
     - Idle contexts match the atomic model
     - ``model_park_replace.txt``
   * - ``sweep_no_bypass``
     - Sweep reads the bank while its context is in compare
     - Pipeline outcome differs from the atomic model
     - ``model_sweep_bypass.txt``
   * - ``write_back_read``
     - Header reads the bank while its context is in write-back
     - Bank read and written in one cycle
     - ``model_write_back_bypass.txt``

Every variant stopped within 10 s, except ``no_timeout_drain``, which needs
the whole liveness pass (1,484,868 states, 130 s), and
``sweep_held_by_lane``, which stops after 4,560,594 states (59 s), once
lasting traffic into lane 0 has held the due visit off for 15 cycles.

A case file holds one line per item, with fields separated by spaces. Lines
that start with ``#`` are comments. Cycles count from the first cycle in which
every plane holds credit after the core is ready, and a cell's cycle is the
cycle of its header beat on the fabric input. The line kinds are listed below.

=====================================  =============================================
Line                                   Meaning
=====================================  =============================================
``window W``                           ``WINDOW`` value that the numbers assume
``cell C P X S``                       Cell on plane P in cycle C, context X (hex),
                                       sequence number S, sop and eop set,
                                       length 127, any payload
``align sweep X``                      Cycles of later cells count from the sweep
                                       visit of context X that finds it past its
                                       timeout (negative cycles come before it)
``expect deliver X S ...``             Context X leaves with exactly these numbers,
                                       in this order
``expect deliver_by C X S``            Number S of context X leaves before cycle C,
                                       so no timeout was needed
``expect dup N``                       DUP_COUNT at the end
``expect drop N``                      DROP_COUNT at the end
``expect timeout N``                   TIMEOUT_COUNT at the end
=====================================  =============================================

Every decision of a case must also come before its plane's next header, and
every payload must leave unchanged.
