.. ==========================================================================
.. plan.rst: specification of the egress cell resequencer
.. ==========================================================================

=============================================
rseq Egress Cell Resequencer: Specification
=============================================

1 Design
========

1.1 Function
------------

The resequencer ``rseq`` sits at one 400GbE egress port of a line-card fabric
interface chip, which carries twelve of them. It receives 128-byte cells out of
order over four fabric planes, drops duplicates (multicast copies may arrive on
several planes), restores sequence within each of 512 source contexts, and hands
whole cells to the packet editor on a 512-bit valid/ready stream. Unicast and
multicast cells are merged without head-of-line blocking.

The block is built in ASAP7 for core_clk at 1.25 GHz (800 ps), which also
serves chips that run it at 1.125 GHz (889 ps), and is hardened flat with the
top module ``rseq``. It holds 21 SRAM macros and about 46,700 synthesized
cells. The first estimate of 50,000 cells left out storage that the window does
not size (the attribute store, the egress cell slots and the 256-entry release
FIFO), which holds about 10,000 flops, and with it the design reached about
64,000 cells. The register clock gates of release 1.1 (section 9.1) took the
storage's hold multiplexers out. Synthesis at 800 ps adds about 700 cells, and
the egress output select of release 1.2 (section 7) about 600 more. A parameter
``WINDOW`` (8 to 16, default 16) sets the reorder window of a context. It sets
how much skew between the planes a context absorbs, not the throughput.

What is seen at the ports and registers, including the sequence rules, the
credit protocol and the outcome of colliding requests, is specified in the
interface specification (``doc/interface.rst``). This document describes how the
block meets it.

This specification describes the two levels offered to chips. ``rseq_eco1``
has the outline of section 11 and ``rseq_wide_eco1`` the wide outline of
section 11.1. Both are functional ECOs made from one patched copy of the RTL,
so they behave alike. ``rseq`` and ``rseq_wide`` are the start layouts of
these ECOs and are not offered.

1.2 Data flow
-------------

A cell enters as nine consecutive beats on one plane, a header beat and eight
payload beats. The plane receiver decodes the header to a context, attaches the
free cell that it holds in reserve, and presents the header to the context
engine. The engine decides within three cycles, uncontended, whether the cell is
kept. The payload is written to the buffer as it arrives, whatever the decision.

A kept cell waits in its context's window until every earlier sequence number
has arrived, has been given up by a window slide, or has timed out. Its cell
pointer then enters the release FIFO in sequence order. The queue manager takes
one pointer every second cycle into one of eight linked-list queues. The
scheduler picks a queue, the eight payload banks return the whole cell in one
read, and the egress unit sends it east as two 512-bit beats.

A dropped cell is written all the same and returns to the free list once its
last beat is in. Credits follow the buffer, so a plane can never overrun it.

2 Units and memories
====================

The design is split into the units below, one module per file. SRAMs, clock
gates, clock muxes and synchronizers are instantiated through wrappers.

=====================  =====================  ============================================================  ===============================
Unit                   Module                 Function                                                      Memories
=====================  =====================  ============================================================  ===============================
Plane receiver (x4)    ``rseq_plane_rx``      Input register, header decode, two-beat staging, credit pin   none
Cell allocator         ``rseq_cell_alloc``    Free map, written map, reservations, credit accounting        none
Payload buffer         ``rseq_payload_buf``   Time-division bank access, cycle phase and write turn          8 x fakeram_256x128
Context engine         ``rseq_ctx_engine``    Arbiter, lanes, compare, bypass, sweep, initialization        4 x fakeram7_128x64 (context),
                                                                                                            8 x fakeram7_128x64 (slot)
Compare                ``rseq_ctx_compare``   Classification, mark, run and release list                    none
Release FIFO           ``rseq_release_fifo``  256 cell pointers, up to ``WINDOW`` writes per decision       none (flip-flops)
Queue manager          ``rseq_queue_mgr``     Attribute store, descriptors, queue heads, scheduler          1 x fakeram7_256x32
Egress                 ``rseq_egress``        Cell register, un-rotation, 1024-to-512 gearbox, output FIFO  none
Register file          ``rseq_regfile``       APB slave, configuration, pclk side of the crossings          none
Core registers         ``rseq_core_csr``      Counters, configuration copy, core side of the crossings      none
=====================  =====================  ============================================================  ===============================

That is 21 macros. The kit ships no behavioral model of fakeram7_128x64, so the
project provides one in ``macros/``.

3 Contexts and lanes
====================

A context is ``{class[2:0], source[5:0]}``, where class is ``{mc, prio[1:0]}``.
Unicast contexts carry four priorities and multicast contexts four classes, so
64 sources give 512 contexts. The class is also the index of the egress queue.

Contexts are spread over four lanes by ``source[1:0]``, which is ``ctx[1:0]``.
Lane L owns context bank L and slot banks 2L and 2L+1, all addressed by
``ctx[8:2]``. Four sources of one class therefore fall in four different lanes,
and one lane can be read while another is written.

The context entry is one 64-bit word of the context bank, laid out as follows.

==================  ======  ==========================================================
Field               Bits    Meaning
==================  ======  ==========================================================
expected            11:0    Expected sequence number E
bitmap              27:12   Bit i set when number E+i is present (bits at and above
                            ``WINDOW`` stay zero)
age stamp [9:0]     37:28   Tick count when E last changed or the bitmap last filled
synced              38      A first cell has set E since the last core reset
age stamp [11:10]   40:39   Upper bits of the same tick count
(unused)            63:41   Written as zero
==================  ======  ==========================================================

The bitmap field spans bits 27:12 at ``WINDOW`` = 16 and ``[11+WINDOW:12]`` in
general. Bit 0 of the bitmap is clear after every decision, because a run that
starts at E is always released in the decision that completes it.

A slot word holds eight 8-bit cell pointers. The slot of a sequence number is
its value mod 16. Slot bank 2L holds slots 0 to 7 of every context in lane L,
and slot bank 2L+1 holds slots 8 to 15. A pointer is valid only while its
bitmap bit is set, so released slots are never cleared.

4 Context engine
================

4.1 Pipeline
------------

The engine issues at most one operation per cycle. An operation is a header
from one of the four receivers or a visit of the timeout sweep. Waiting headers
are served in round-robin order among the planes, starting after the plane
served last. The cycles of one header are listed below, counted from c0, the
cycle in which the header beat is in the receiver's input register.

=====  ==================================================================
Cycle  Action
=====  ==================================================================
c−1    Header beat on ``fabP_data`` with ``fabP_valid`` and ``fabP_head``
c0     Header in the input register, decoded by the receiver
c1     ``hdr_valid`` with the reserved cell. The arbiter issues the header
       and the lane's context bank and both slot banks are read at
       ``ctx[8:2]``.
c2     Compare and mark on the read data or the bypassed state. Decision,
       new entry, new slot words and release list are registered at the end.
c3     Decision (``dec_valid``, plane, keep) reaches the receivers. The
       lane's three banks are written if anything changed, and the release
       list enters the release FIFO.
=====  ==================================================================

A header that is not issued in c1 waits in its receiver, with ``hdr_valid``
high, until it is. A duplicate changes nothing and writes nothing back.

4.2 Compare and mark
--------------------

The compare applies the sequence rules of the interface specification
(section 4) to the entry. With d = (s − E) mod 4096 for arrival number s, it
does the following to the entry and the slot words.

* For an unsynced entry, E is loaded with s, the synced bit is set, and the
  cell is handled as d = 0.
* To mark (d < ``WINDOW``, bit d clear), bit d is set and the cell pointer is
  written to slot s mod 16. The run of set bits from bit 0 is counted, its
  pointers are taken from the slot words in sequence order, the bitmap is
  shifted down by the run length and E advances by it.
* For a duplicate (bit d set, or d ≥ 2048), the decision is drop and nothing
  is written.
* For a slide (``WINDOW`` ≤ d < 2048), the shift is d − ``WINDOW`` + 1. The cell is
  marked at bit ``WINDOW`` − 1 of the shifted bitmap. The present cells among
  the numbers passed over are released in order, E advances by the shift, and
  the run from the new E is then released as for a mark. The number of absent
  numbers passed over is reported as given up (``slide_drop_count``).

One decision releases at most ``WINDOW`` pointers, because bit 0 is clear
before it and the arriving cell is the only new one. The age stamp is loaded
with the current tick count whenever E changes and whenever the bitmap goes
from empty to non-empty.

4.3 Same-context bypass and lane rule
-------------------------------------

A bank port is single. No bank of a lane is read in a cycle in which that lane
is written, and the arbiter passes over a header whose lane is written in the
current cycle.

An operation on context X that issues while X is in compare (issued in the
previous cycle) or in write-back (issued two cycles before) reads no bank. It
takes the newest registered state of X from the pipeline instead, and it is not
held by the lane rule. Back-to-back operations on one context therefore compare
in consecutive cycles, and four copies or four consecutive numbers of one
context arriving on four planes in one cycle decide in cycles c3 to c6.

4.4 Age and timeout sweep
-------------------------

The tick counter counts the cycles that the interface specification (section
4.3) counts. One flop (``stall_seen``) takes the egress stall, a second flop
(``wait_seen``) takes ``buffer_wait`` from the allocator, and either holds the
prescaler in the next cycle. The allocator keeps, for each plane, the number of
its cells popped from the release FIFO and not yet read (``queued``, 7 bits).
It raises ``buffer_wait`` while a plane without credit has such a cell or the
release FIFO holds any pointer, since the FIFO does not keep its pointers by
plane. A plane whose cells are all held has no credit, so it freezes the ages
only while the release FIFO holds a pointer, and the timeout is slowed but
still frees them (section 12.5).

The tick counter and every copy of the age stamp are 12 bits wide, and the
age of a context is (tick − stamp) mod 4096.

The sweep runs while at least one context holds a present number. It visits
the contexts in groups of four, one in each lane at the same bank index, and
the groups in index order. It issues a visit in cycle t only if no header
issues at t, the visit's lane is not written at t, and no timeout is in
write-back or parked. Within a group it takes the lowest lane that is not yet
visited and not written, so a visit held off by its lane moves on to another
lane of the group and the skipped lane is visited later in the group. The
sweep shares the bypass with the headers. It uses only issue slots and bank
ports that no header takes, so it never delays a header.

A visited context whose bitmap is not empty and whose age has reached
``TIMEOUT`` gives up the numbers from E to its first present number. E is set
there, the run from it is released, the stamp is reloaded, and the given-up
count is reported (``timeout_count_inc``). Any other visit writes nothing.

A timeout is not written in the fixed write-back slot, which a header of its
lane may need. Its new entry is parked in a register in its write-back cycle
and written to the context bank in the first cycle in which no bank is
written and no header of its lane waits. A header of the parked context takes
the parked entry through the hold registers of the bypass and its slot words
from the bank, which a timeout does not change. A header write-back of the
same context replaces the parked entry, because it was computed from it. One
timeout is parked at a time. The sweep issues nothing while a timeout is in
write-back or parked, and the visit issued in the cycle after a timeout is
cancelled in its compare cycle and made again.

The expiry compare takes the low ten bits of the age. A sweep visit of a
waiting context that is not cancelled expires when (tick − stamp) mod 1024 is
``TIMEOUT`` or more, so the context read side, from the stamp through the age
compare and the expiry into ``wb_stamp``, carries a ten-bit subtraction only.
A second test marks the visit as overdue when the 12-bit age is 1,024 ticks or
more while the ten-bit age is below ``TIMEOUT``. It needs the borrow of the
low bits, so it drives only two registers, ``wb_overdue`` and ``wb_expire``,
the latter set by either test. An overdue visit is then handled like a
timeout. The sweep pauses, the visit issued after it is cancelled, and the
entry is parked unchanged except for its stamp, which is set to tick − 512 in
12 bits.

In the first parked cycle (``overdue_reset``) the sweep is set back to the
overdue context's group with that context's lane open, and with the lane of
the cancelled visit as well if that visit was in the same group. The lanes
left closed are computed in write-back (``overdue_done``). No visit can issue
in that cycle, and the new sweep position comes from registers, so the
header arbitration's path into the sweep registers gains no logic. The sweep
then visits the context again. Its ten-bit age reads 512 ticks plus the ticks
since the park, which is above any ``TIMEOUT`` (at most 511) for 511 ticks,
so the visit made again times the context out, unless a release by a header
has restamped it meanwhile. On every sweep compare of a waiting context,
expire or overdue is therefore set exactly when the 12-bit age is
``TIMEOUT`` or more.

The upper age bits and the overdue handling take the registers of the
context engine listed below, 14 in all.

========================  ====  ==================================================
Register                  Bits  Content
========================  ====  ==================================================
``tick[11:10]``           2     Upper bits of the tick counter
``wb_stamp[11:10]``       2     Upper stamp bits in write-back
``hold_stamp[11:10]``     2     Upper stamp bits of the bypass hold registers
``parked_stamp[11:10]``   2     Upper stamp bits of the parked entry
``wb_overdue``            1     The visit in write-back is overdue
``overdue_reset``         1     First parked cycle of an overdue entry, which sets
                                the sweep back
``overdue_done[3:0]``     4     Lanes of the overdue context's group that stay
                                closed after the set-back
========================  ====  ==================================================

4.4.1 Timeout bound
^^^^^^^^^^^^^^^^^^^

The waits that bound the sweep under any legal traffic are listed below. The
first two come from the pipeline model under lasting traffic on four planes,
which reaches 14 and 11 cycles (``doc/model_checking.rst``).

======================================================  ==========
Wait                                                    Cycles
======================================================  ==========
Visit held off by header issues and writes of its lane  14 at most
Parked timeout waiting for its write                    14 at most
Pause per timeout (write-back and parked cycles)        16 at most
Group of four visits without a pause                    26 at most
======================================================  ==========

The group bound follows from the first and from the spacing of headers. The
pipeline model checks it with four lanes as well, where the longest group
was visited within 21 cycles.
While two or more lanes of a group remain, every cycle without a header issue
makes a visit, because at most one lane is written in a cycle. A plane issues
at most two headers in any 13 cycles, since its headers reach c1 at least nine
cycles apart and issue by c6, so any 11 cycles hold at least three without a
header issue. The first three visits of a group therefore come within 11
cycles, and the last lane is visited within the next 15.

Let the age of context X reach ``TIMEOUT`` in cycle T, and let E be the number
of other contexts timed out between T and the visit that times out X. The
sweep may have visited X just before T. It then finishes the group in
progress, 127 further groups and X's group, 129 groups in all. A timeout
pauses the sweep for at most 16 cycles and may make the group in progress
start again, so it adds at most 26 + 16 = 42 cycles. The release list of X
enters the release FIFO three cycles after the visit. The timeout release of
X therefore comes at most

  N = 129 x 26 + 3 + 42 x E = 3,357 + 42 x E

cycles after T, which is 3,357 cycles when no other context times out in that
span. The cycles count whether or not the ages are frozen, because only the
ages stop. The age reaches ``TIMEOUT`` at most 16 x ``TIMEOUT`` counted cycles
after the stamp is loaded, and a released cell reaches its egress queue
within 512 cycles (interface specification, section 4.3).

E is limited by the visits in the span, not by the buffer. Between two
visits of X the sweep visits every other context once, except that the three
other contexts of X's group can be visited both after X in the group in
progress and before X in X's next visit. E is therefore at most
511 + 3 = 514, and N at most 3,357 + 42 x 514 = 24,945 cycles. Only those
three contexts can be timed out twice in one span, and only when it lasts
longer than (``TIMEOUT`` − 1) x 16 counted cycles.

The buffer bounds only the contexts that wait at one time. The cells that
the early visits of a pass give up drain within 512 cycles and are taken
again by contexts that are visited later in the same pass, so up to 514
timeouts can fall in one span.

This bound assumes that the first visit after T times X out. Section 4.4.2
adds the visits at which the ten-bit expiry compare cannot, and shows that
the whole bound stays within the 12-bit age range.

4.4.2 Overdue visits and the age range
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A waiting context is timed out at the first sweep visit at which its 12-bit
age is ``TIMEOUT`` or more. Where that visit finds the ten-bit age below
``TIMEOUT`` (a 12-bit age of 1,024 ticks or more), the context is timed out
at the visit made again, whose compare comes at most 122 cycles after that
of the overdue visit. The bound of section 4.4.1 is extended by the costs
listed below, with T, X and E as defined there and V the number of overdue
visits of other contexts between T and the visit that times out X.

==============================================  ===========
Part of N                                       Cycles
==============================================  ===========
Sweep round and release of X (section 4.4.1)    3,357
Overdue visit of X, to the visit made again     122 at most
Each other context timed out                    42 at most
Each overdue visit of another context           42 at most
==============================================  ===========

The 122 cycles are those that the RTL assertion ``a_overdue_revisit`` holds.
The compare of the visit made again comes within 120 cycles of the cycle
after the overdue write-back, which follows the overdue compare by one cycle.
An overdue visit of another context Y parks its entry and pauses the sweep
like a timeout, for at most 16 cycles, and the set-back to Y's group costs at
most one group of 26 cycles, 42 cycles in all. Y's own timeout then follows
at the visit made again and is counted in E, unless a release by a header has
restamped Y in between.

Every other context is visited once in the span, and the three other
contexts of X's group at most twice (section 4.4.1), so there are at most 514
such visits. Each of them is at most one overdue visit and one timeout,
either at that visit or at the visit made again after it, so E + V is at
most 2 x 514 = 1,028. The timeout release of X therefore comes at most

  N = 3,357 + 122 + 42 x (E + V) = 3,479 + 42 x (E + V)

cycles after T, and at most 3,479 + 42 x 1,028 = 46,655 cycles. X is overdue
only when its first visit after T comes at least (1024 − ``TIMEOUT``) x 16
counted cycles after T, 8,208 cycles at a ``TIMEOUT`` of 511, so with no other
context timed out or overdue the bound of 3,357 cycles of section 4.4.1
stands.

The bound holds while N stays below the rest of the 12-bit age range,
(4096 − ``TIMEOUT``) x 16 counted cycles, because the first visit after T
then finds a 12-bit age between ``TIMEOUT`` and 4095. The range and its
margin over the worst N of 46,655 cycles are listed below for some values
of ``TIMEOUT``.

===========  ==============  ==============
``TIMEOUT``  Age range       Margin
===========  ==============  ==============
40           64,896 cycles   18,241 cycles
64           64,512 cycles   17,857 cycles
128          63,488 cycles   16,833 cycles
256          61,440 cycles   14,785 cycles
384          59,392 cycles   12,737 cycles
511          57,360 cycles   10,705 cycles
===========  ==============  ==============

The range is smallest at the largest ``TIMEOUT``, 57,360 cycles at 511, and the
worst N stays 10,705 cycles inside it, so the bound holds for every ``TIMEOUT``
and under any traffic. At 511 the range would hold E + V up to the integer part
of (57,360 − 3,480) / 42, which is 1,282. The visit made again finds the
ten-bit age at 512 ticks or more for 511 ticks after the park, far longer than
its 122 cycles. A context is still never timed out before its age has reached
``TIMEOUT``, since the visit made again follows a visit that found the 12-bit
age at 1,024 ticks or more. An 11-bit stamp would give at most (2048 − 40) x 16
= 32,128 cycles, below the worst N.

``make VARIANT=eco1 eco-proof`` proves on ``rseq_ctx_compare`` that expire or
overdue equals a 12-bit age of ``TIMEOUT`` or more, and that a stamp of
tick − 512 expires and is not overdue up to 511 ticks later, for every
stamp, tick and ``TIMEOUT`` from 40 to 511. ``make VARIANT=eco1
eco-proof-test`` shows the proof failing on a compare that takes the upper
stamp bits without the borrow of the lower ones. In the engine, the
assertions ``a_age_rule``, ``a_overdue_parked`` and ``a_overdue_revisit``
check the same rules in every bench run. The forced-wrap bench
(``make VARIANT=eco1 eco-wrap``) holds the sweep off, or writes a stamp back,
until the 12-bit age has passed one age range, and compares the release with
3,357 + 122 cycles plus the egress time of the context's own cell. With the
sweep held, the context is released 199 cycles after the hold. On the RTL
without the 12-bit stamp the same run misses the bound.

4.5 Initialization
------------------

After a core reset the engine writes zero to every index of every lane's three
banks, all lanes in parallel, which takes 128 cycles. Every context then starts
unsynced. The first cell of a context sets its expected number, because the
sources' sequence numbers do not restart with this block. ``init_done`` rises
at the end, and the core becomes ready in the next cycle once it also holds a
configuration (section 8), which the register file sends during the
initialization.

4.6 Release FIFO
----------------

The release FIFO holds 256 8-bit cell pointers in flip-flops. It accepts a
decision's whole release list, up to ``WINDOW`` pointers, in one cycle and
pops one pointer in every odd cycle to the queue manager. Every pointer in it
is a buffered cell, and the buffer holds 256 cells, so it can never overflow.
No release is ever refused or deferred to the sweep.

5 Payload buffer and allocator
==============================

5.1 Bank schedule
-----------------

A core-wide phase bit toggles every cycle from reset. Even cycles (phase 0)
read and odd cycles (phase 1) write. A 2-bit write-turn count k advances every
write cycle.

In a write cycle, plane p owns bank pair (p + k) mod 4, where bank pair q is
banks 2q (even beat) and 2q+1 (odd beat). A receiver writes one staged beat
pair in each write cycle while it holds one. The first pair of a cell lands in
pair r, and pair j of the cell in pair (r + j) mod 4. The rotation r is kept
with the cell's attributes. Each bank is addressed by the cell pointer.

In a read cycle all eight banks read one cell address, and the 1,024 bits
appear in the next cycle with bank b at ``[128b +: 128]``. The egress unit
undoes the rotation.

5.2 Cell life
-------------

The allocator keeps a 256-bit free map and a 256-bit written map. Each plane
draws its cells from its own quarter of the buffer (pointer bits 7:6 equal the
plane), so the four receivers are refilled side by side. Each receiver holds
one reserved free cell, and the header takes it, so a cell address exists
before the first pair is written.

A cell's written bit is cleared when the cell is reserved. The receiver latches
its cell's decision, which always arrives before the fourth pair is written
(section 12.3). At the fourth pair a kept cell sets its written bit and a
dropped cell is freed at once. Only a cell whose written bit is set can be read
or freed after its decision, and the scheduler considers a queue only if its
head cell is written. A delivered cell is freed after its read.

5.3 Credits
-----------

Each plane owns 64 of the 256 cells. The allocator counts the credits
outstanding per plane (returned minus headers taken) and returns one credit,
as a one-cycle pulse on ``fabP_credit``, for every freed cell that arrived on
plane P. After the core becomes ready it returns 64 credits to each plane. At
most one pulse leaves per plane per cycle, and credits due beyond that are
returned in later cycles. A credit counts as outstanding from the cycle in
which it is granted, two cycles before its pulse leaves through the credit
register and the receiver's output flop. A header that arrives with no credit
outstanding is discarded with its eight payload beats and counted once in
``DROP_COUNT``.

A plane's 64 credits match its quarter of the buffer, so a free cell exists
in that quarter whenever the plane holds a credit. A credit leaves only while
the plane's receiver holds a reserved cell, because the header that the credit
allows can arrive sooner than a refill after the free that produced it.

6 Queue manager
===============

Eight queues, one per class, are linked lists in the descriptor RAM. A cell's
attributes are written to a 256-entry attribute store of flip-flops at the
cell's first pair, when its rotation is known. The attributes, most significant
first, are listed below.

=========  =====  ==================================
Attribute  Bits   Source
=========  =====  ==================================
source     6      ``ctx[5:0]`` of the header
class      3      ``ctx[8:6]`` of the header
length     7      Header length field
sop        1      Header start-of-packet bit
eop        1      Header end-of-packet bit
rotation   2      Bank pair of the first write
plane      2      Arrival plane
=========  =====  ==================================

The queue manager pops a pointer from the release FIFO in an odd cycle, reads
the cell's attributes in the even cycle after and enqueues the cell in the odd
cycle after that. Enqueuing cell X behind tail T writes descriptor[T] =
{next = X, attributes of X except class}, 27 of the 32 bits. An empty queue
takes X as its head directly, with its attributes in the head register. A
cell's first pair, and with it its attributes, is written in c3 or c4, before
the earliest attribute read in c5.

Dequeue reads descriptor[head] in an even cycle together with the eight payload
banks, and the next head loads one cycle later. A queue is therefore chased at
most every second cycle, which is the read rate. An enqueue onto a queue whose
only cell is being dequeued in the cycle before makes the new cell the head,
so no descriptor of a departed cell is written.

In each odd cycle the scheduler picks the highest-priority eligible queue,
with weighted round robin between the unicast and the multicast queue of a
level as the interface specification (section 5.3) states. The read follows in
the even cycle after. A queue is eligible when its head cell is written, and a
pick is made only while the egress output FIFO (three cells) has room for
every cell in flight (``room``), so the scheduler picks at most three cells
ahead of the egress port. A slot that the egress returns in the pick's own
cycle (``room_return``) counts as room, so that a beat leaves in every cycle
with ``eg_ready`` high while cells are backlogged. Counted from the next
cycle, the slot would come one cycle too late for the pick that refills it
after an ``eg_ready`` stall of odd length.

7 Egress
========

The read data of a cell enter the cell register one cycle after the read,
together with the head attributes. The egress unit rotates the four bank pairs
back into beat order and places the cell in an output FIFO of three whole
cells.
The gearbox sends each cell as two 512-bit beats, payload beats 0 to 3 and then
4 to 7. All stream outputs are driven from flops.

A beat stays on the outputs until it transfers, so every bit of the output
register depends on ``eg_ready`` in the cycle before, and a registered ready
cannot hold that rule. Because ``eg_ready`` arrives late in the cycle, it is
the last select in front of every flop that it reaches, which are listed
below. Each of these flops has two next values, one for ``eg_ready`` = 1 and
one for ``eg_ready`` = 0, made from flops alone with the synchronous reset
folded into both. The next values are kept nets in the RTL, because synthesis
otherwise turns ``eg_ready`` back into a load enable ahead of the fanout to the
data flops. The path from the pin is then a buffer tree and one AND-OR cell.

=================  =====  =======================================
Register           Flops  Next value while held
=================  =====  =======================================
``eg_valid``       1      1
``eg_data``        512    Own value
``eg_sop``         1      Own value
``eg_eop``         1      Own value
``eg_len``         7      Own value
``eg_ctx``         9      Own value
``beat``           1      Own value
``read_slot``      2      Own value
``used``           3      Own value plus an arriving cell
``room_return``    1      0
=================  =====  =======================================

The age tick of the context engine (section 4.4) also follows the stall. It
takes ``eg_valid`` and the inverted ``eg_ready`` into its flop through one
gate. ``buffer_wait`` has a flop of its own (section 4.4), so that it adds
no gate to that path.

8 Control, crossings and resets
===============================

8.1 Configuration crossing
--------------------------

The register file runs on pclk and holds the configuration (``TIMEOUT`` and
``WEIGHTS``). It sends the whole configuration to the core as one held bus with
a four-phase request and acknowledge, each through a two-flop synchronizer
(Clock Domain Crossing Verification in Transistor-level Design, section II.B).
The bus is held stable from before the request until the acknowledge returns,
so only the single-bit qualifier is synchronized (Asynchronous Clock Domain
Crossings Aware Physical Implementation of ASICs, section on data bus crossings
with a synchronized qualifier). The bus has no reset and loads only when a send
starts, so it stays held through an APB reset as well, while the core may still
take it under a request that it synchronized before that reset. The
configuration is sent after every write, after presetn is released, and
whenever the core reports that it holds no configuration, which it does after a
core reset. Sending the whole configuration after either reset makes the core's
copy independent of the qualifier's state before the reset.

8.2 Counter reads
-----------------

The drop, duplicate and timeout counters are 32 bits in core_clk. A counter
read sends a request to the core by the same four-phase scheme. The core copies
the counter into a held register and acknowledges, and the register file
samples the held register once the acknowledge is synchronized.

Neither the copy (``count_value``) nor the counter select has a reset. The copy
changes only when the core takes one, and the select only when a read starts.
The core takes a copy only for a request that it has seen low since its own
reset (``count_armed``), and raises the acknowledge only together with a copy.
Its request synchronizer is reset to a high request, so only a low request that
has passed the synchronizer after the reset arms the next copy. A copy that the
register file may still sample, under an acknowledge that it caught before a
core reset, therefore stays whole, and a read whose acknowledge it had not
caught ends with ``PSLVERR`` = 1 (interface specification, section 8.1).

8.3 Physical rules of the crossings
-----------------------------------

Every held bus and every other crossing path is constrained with a maximum
delay of 700 ps, which keeps the route short and direct. The two flops of each
synchronizer are placed next to each other, to leave the first flop the whole
period to resolve (Asynchronous Clock Domain Crossings Aware Physical
Implementation of ASICs, section on the placement of multi-flop synchronizers).
The synchronizers are ``rseq_sync`` instances and stay out of the scan chains.

8.4 Resets
----------

Each reset is asserted asynchronously and released synchronously by an
``rseq_reset_sync`` in its own domain, which is bypassed in scan mode. Every
other flop has a synchronous active-low reset, because no ASAP7 scan flop has
an asynchronous one, except the held buses and the counter copy, which have
none (sections 8.1 and 8.2). The reset of each domain alone is specified in the
interface specification (section 8).

9 Clocks and modes
==================

The block has three clocks, listed below.

============  ==========  ===========================================
Clock         Period      Source
============  ==========  ===========================================
core_clk      800 ps      Fabric PLL outside the block
pclk          10 ns       APB clock, asynchronous to core_clk
scan_clk      10 ns       Own pin, scan shift only
============  ==========  ===========================================

In mode ``func``, scan_mode and scan_en are 0. In mode ``shift``, both are 1.
An ``rseq_clock_mux`` ahead of each domain's tree then selects scan_clk, every
``rseq_clock_gate`` is forced on through its test enable, and each reset
synchronizer passes its raw pin. In mode ``capture``, scan_mode is 1 and
scan_en is 0, so every gate follows its functional enable. Each mode has its own constraints, arranged by
clock and interface. Uncertainty is 27 ps for setup and 10 ps for hold on every
clock. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5%
on-chip variation.

9.1 Clock gates
---------------

Each unit has a clock gate on the core or APB root, which stops the unit's
clock while the unit is idle. The receivers' input registers (``inq_valid``,
``inq_head`` and ``inq_data``, 130 flops per plane) are the exception. They
sit on the core root and load in every cycle, without a load multiplexer, so
that the fabric inputs reach nothing but these flops within their input delay.
A receiver's gate opens on ``inq_valid``, which is set in the cycle after a
beat arrives. The first edge that uses the registered beat is therefore
passed, also by a receiver that was idle until its header arrived. The cost is
the clock power of the 520 input flops in idle cycles.

The storage that loads rarely has a second level
of gates behind its unit's gate, one for each entry or word, as listed below.
A register behind such a gate has no hold multiplexer. It loads in every cycle
in which its gate passes the clock, and the gate's enable is the register's
load condition, with the synchronous reset included so that reset clears the
register.

========================  ===============================  =====  ==========  ===========================================
Unit                      Register                         Gates  Flops each  Enable
========================  ===============================  =====  ==========  ===========================================
Queue manager             ``attr_store``, one entry        256    20          The entry's plane writes the entry's cell
Egress                    ``slot_data``, one 128-bit word  24     128         The slot is written
Egress                    Slot attributes                  3      20          The slot is written
Release FIFO              ``store``, one entry             256    8           The entry's column writes the entry's row
Plane receiver (x4)       ``even_beat``, one half          8      64          A kept even payload beat is registered
========================  ===============================  =====  ==========  ===========================================

A gate costs about as much clock power as a few flop clock pins, so registers
that load in most cycles keep their unit's clock. The port registers, the
receivers' ``pair_data`` registers, which launch into the payload banks' write
pins, the synchronizers and the spare cells stay off the second level, so that
the chip times the ports against the unit clocks' arrival. The receivers' input
registers are on the core root, and ``eg_data`` and every other egress output
register are on the egress unit's clock.

The tree builder balances the gated branches against the unit branches. The
mean arrival of the gated registers is held within 10 ps of that of the other
core registers at SS and at FF, since the skew schedule, the APB balance and
the port registers are all measured from the mean over every core register.

10 Test
=======

The design has full scan with 16 chains of about equal length, stitched by
location after placement, with ``scan_in[15:0]`` and ``scan_out[15:0]`` at the
north edge. Only the synchronizers and the reset synchronizers are unscanned. A
scan shift simulation flushes every chain. With an estimated 16,000 scan flops
a chain is about 1,000 flops long. The flops behind one register clock gate
take consecutive places in their chain. Shift paths between two gated branches
then come once for each gate, and each needs hold buffers.

11 Floorplan and power grid
===========================

Data flows from west to east. The plane receivers form a strip along the west
edge next to their pins. The four lanes (12 banks of 16.7 x 21.6 um) stand in
two columns facing a shared channel, west of centre and close to the receivers.
Each lane stacks its slot bank 2L, context bank L and slot bank 2L+1. The
payload banks (16.7 x 84 um) form two rows of four in the east half, flush with
the east edge. A row of two facing pairs is 99.2 um wide, wider than half of
the core (187.8 um), so each bank's centre stands east of the centre line and
the west pair reaches a few microns past it. The south row is flush with the
south edge. The north row stands 4.32 um below the north edge, and that strip
holds wires only (no rows, a placement blockage). Over a bank only M6 runs east
to west, and the write data that cross the north row next to the edge need the
M2 and M4 tracks of the strip. Within a row, bank 2q is mirrored so that its
pins face those of bank 2q+1 across a shared channel.

The band between the two payload rows holds the descriptor RAM at its west end,
next to the queue manager and its attribute store, and the egress unit at its
east end, next to the egress pins. Releases arrive from the lanes on the west
side of the band, and the read address fans out from it to both rows. The
register file sits at the south next to the APB pins.

The interfaces are placed on the edges listed below.

=====  ===============================================  ====
Edge   Ports                                            Pins
=====  ===============================================  ====
West   ``fabP_*`` (P = 0 to 3)                          524
East   ``eg_*``                                         532
South  ``apb_*``, clocks, resets, ``scan_mode``,        88
       ``scan_en``
North  ``scan_in``, ``scan_out``                        32
=====  ===============================================  ====

Edge pins use M4 on the west and east edges and M5 on the north and south
edges. The egress pins stay within the band between the payload rows, with
``eg_ready`` in the middle of them, so that its buffer tree to the 539 egress
output flops is short. The south and north pins stay west of the payload
banks. At 524 pins on a 235 um
edge the pitch is about 0.45 um, nine times the M4 pitch. All SRAM pins are on
M4. Macros sit flush with the core edge, leave a channel wide enough for
taps, or (the north payload row) leave a strip of wires only.

Signals route on M1 to M7. M8 and M9 carry power from the top and hold the
block's supply pins. The grid has M1 and M2 rails, M5 to M7 straps and an M8
and M9 mesh, with M5 straps over each SRAM's M4 supply rails.

11.1 Wide outline
-----------------

The wide outline places the same design in a rectangle 1.3 times as wide as
tall, for a chip that places its blocks side by side in one row, with the
fabric interface above the row and the packet editors below it. It is the
layout of ``rseq_wide``, which ``rseq_wide_eco1`` keeps with its pins and
clock tree. Data flows from north to south. The macros keep their
orientations (N and FN), the rows stay horizontal and the SRAM pins stay on
M4, so the floorplan is drawn again rather than turned. Its settings are
``flow/config_wide.mk`` over those of ``flow/config.mk``, and ``make
VARIANT=wide`` builds it. The targets below are the wide outline's own,
beside the locked limits, which both outlines share.

=====================  ===========================================================
Item                   Target
=====================  ===========================================================
Outline                1.3 times as wide as tall, 56% utilization, die under 51,000 um2
Fabric planes          North edge, plane 0 to plane 3 from west to east, each
                       plane's pins together
Egress stream          South edge, as close as the pin pitch allows, ``eg_ready``
                       in the middle of the egress pins
APB and resets         West edge, with ``scan_en``
Scan data              East edge (``scan_in``, ``scan_out``)
Clock pins             ``core_clk``, ``pclk`` and ``scan_clk`` together with both
                       clock muxes and ``scan_mode``
Layers                 Signals on M1 to M7, M8 and M9 power from the top
=====================  ===========================================================

At the core area of section 11 the core is 244.134 um wide and 187.920 um tall,
in a die of 248.454 x 192.240 um (47,763 um2). The strips from north to south
add up to the core height as listed below.

========================  ==========  ====================================================
Strip, north to south     Height      Contents
========================  ==========  ====================================================
Receivers                 16.22 um    The four plane receivers under their pins
Lane banks                43.49 um    Twelve banks in two rows of six, with the
                                      descriptor RAM at their east end
Queue manager band        44.21 um    Queue manager, attribute store, release FIFO,
                                      allocator
Payload banks             84.00 um    Two groups of four, flush with the south edge,
                                      with the egress unit between them
========================  ==========  ====================================================

Each lane row is three mirrored pairs facing 16.2 um channels, 148.92 um, and
the descriptor RAM (8.36 x 42 um) stands back to back with the last bank, so
the rows and the RAM are 157.28 um wide and centred on the core. Row 0, the
north row, holds lanes 0 and 1, and each lane's slot bank 2L, context bank L
and slot bank 2L+1 stand side by side, so that a lane's banks face the
channels that its logic fills. Each payload group is two facing pairs, back to
back, 99.28 um wide, the west group flush with the west edge and the east
group with the east edge. The 45.57 um between them holds the egress unit,
whose slot registers the placer keeps in the payload channels next to the
banks' read pins. Holding them, or the output registers, between the groups
lengthened the egress clock branch past the insertion target or overflowed
global routing (``runs/wide_floorplan.rst``). Write data cross the queue manager band on M5 and M7 over the lane banks
and the band, and read data leave the payload channels towards the egress unit
on M6 over the banks.

The pins are placed by rule, every one on a track of its layer (M5 on the
north and south edges, M4 on the west and east edges), as listed below.

=====  ===========================================================  ====  =====================
Edge   Ports                                                        Pins  Pitch and span
=====  ===========================================================  ====  =====================
North  ``fabP_*`` (P = 0 to 3, west to east), each plane centred     524   0.144 um, 18.72 um
       on its quarter of the edge                                              a plane
North  ``scan_mode``, ``core_clk``, ``pclk``, ``scan_clk`` at the    4     0.144 um
       middle, between planes 1 and 2
South  ``eg_*``, centred on the egress unit, ``eg_ready`` 267th      532   0.096 um, 50.98 um
       of 532
West   ``apb_*``, ``presetn``, ``core_rst_n``, ``scan_en``           84    0.144 um
East   ``scan_in``, ``scan_out``                                     32    0.144 um
=====  ===========================================================  ====  =====================

The clock pins were placed on the west edge first, in the middle of the APB
group. The tree from there reached 362.5 ps of insertion at SS, over the
350 ps target, and the context banks could not be brought to their offset, so
the clock pins moved to the middle of the north edge, above the lane rows
(``runs/wide_floorplan.rst``). Both clock muxes are fixed next to the clock
pins before placement, since the receivers' input registers on the ungated
root would pull the core clock mux towards the fabric pins.

The schedule keeps the intents of section 12.7 (context -50 ps, payload 0 ps),
since the sign-off's timer gives the context banks +34.4 ps on the read side
and +69.0 ps on the write side with them, and the payload write hold at FF
+26.3 ps. The context banks take one clock branch in each of the three channels
between facing banks: with one branch for 70 um of clock pins, as in the tall
outline, a branch buffer stood on the first row above the banks and VSS dropped
2.27% there. The tree's leaves are BUFx6f and up, which keeps the egress slot
registers in the payload channels within the 350 ps insertion target
(``runs/wide_ir.rst``).

12 Sizes and margins
====================

12.1 Clock from the line rate
-----------------------------

400 Gb/s times the fabric speedup of 1.28 is 512 Gb/s. Four 128-bit planes
that spend one beat in nine on the header carry 4 x 128 x 8/9 x f, which is
512 Gb/s at f = 1.125 GHz (889 ps). The egress side reads one 1,024-bit cell
every second cycle, 576 Gb/s, which is 12.5% above the arrival rate.

The block is timed at 1.25 GHz (800 ps), one speed grade faster. There the
planes carry up to 569 Gb/s of arrivals, a fabric speedup of up to 1.42, and
the egress side sends 640 Gb/s. Every cycle count of this specification
stays the same at either clock. The port budgets of the interface
specification are absolute times, since the chip's wires and the neighbouring
blocks do not follow the block's clock.

12.2 Bank bandwidth
-------------------

The payload banks alternate between reads and writes by cycle parity. The
budget per two cycles is given below.

=========  ===============================  =============================
Access     Capacity                         Demand
=========  ===============================  =============================
Write      8 beats (4 planes x 1 pair)      4 x 8/9 x 2 = 7.1 beats
Read       1 cell                           4/9 x 2 = 0.89 cell
=========  ===============================  =============================

A receiver completes a beat pair every second cycle and writes it in the next
write cycle, so its staging holds at most two pairs. The descriptor RAM takes
one enqueue write in each odd cycle and one dequeue read in each even cycle.

12.3 Decision latency
---------------------

Uncontended, the decision is registered at the end of c2 and visible in c3,
three cycles after c0, against six allowed. The worst case is four headers of
four different contexts in one lane in one cycle. They issue in c1 and c2, then
wait while the lane is written in c3 and c4 (the first two write-backs), and
issue in c5 and c6. The last decision is visible in c8. The plane's next header
is in its input register in c9 at the earliest, so every decision reaches its
receiver before that plane's next header, and before the cell's fourth pair is
written (c9 or later). Four headers of one context decide in c3 to c6 through
the bypass, and the sweep never delays a header (section 4.4).

12.4 Storage
------------

The storage of the design is summarized below.

===================  =============  ================================================
Store                Size           Note
===================  =============  ================================================
Context entry        128 x 64 x 4   41 bits used at ``WINDOW`` = 16
Slot words           128 x 64 x 8   8 pointers of 8 bits per word
Payload              256 x 128 x 8  One 128-byte cell per address
Attribute store      256 x 22       Flip-flops, 5,632 bits
Descriptor           256 x 32       27 bits used (next 8, attributes 19)
Release FIFO         256 x 8        Flip-flops, 2,048 bits
Free and written     2 x 256        Flip-flops
===================  =============  ================================================

12.5 Minimum timeout
--------------------

The timeout must never give up a number whose cell waits at a sender only
for buffer space that cells on their way to the egress hold. With the egress
stalled the buffer fills, the credits run out and the senders stop, so a
missing number may sit in a sender behind a full buffer. The ages are frozen
during the stall and during every cycle in which a plane without credit has
cells released and not yet read (section 4.4), so no part of that wait
counts, whatever the egress does. The smallest timeout is 40 ticks of 16
cycles, 640 counted cycles, which is also above the 512 cycles in which the
buffer drains 256 cells at one cell per two cycles with ``eg_ready`` high. A
write below 40 stores 40.

Cells held in windows are not on their way to the egress, and a plane whose
64 cells are all held waits for nothing that drains. Only the timeout frees
them, by giving the missing numbers up, which is why the fabric must keep its
skew within what 64 cells per plane hold (interface specification, section
3.3).

12.6 Outline
------------

The outline is a rectangle 1.3 times as tall as wide at 56% utilization,
counting cells and macros. The macros take 15,921 um2 (12 x 361.2 um2,
8 x 1,404.5 um2 and 351.1 um2). The standard cells are estimated at about
8,000 um2 before synthesis (about 16,000 flops, almost half of them in the
attribute store and the release FIFO). The core area is then about
(8,000 + 15,900) / 0.56 = 42,700 um2, which gives a core about 181 um wide and
235 um tall. This outline is an estimate and is replaced by the figure from
the synthesized cell area.

The payload rows carry the west-to-east data on M6, the only horizontal layer
free over the macros. At each column boundary of a row the write buses of the
banks further east and the read buses of the banks further west cross, 4 x 128
wires in all, on the 1,312 M6 tracks of an 84 um row (39%). Addresses, enables
and the other units' signals bring the use to at most about 60%.

12.7 Clock tree and skew schedule
---------------------------------

The core tree has one root at the south edge, an insertion delay of at most
350 ps at SS, and at most 80 ps of skew among unscheduled flops. Port registers
are unscheduled. Offsets are scheduled only where a timing report shows the
need, each within 150 ps and held within 20 ps of intent at SS. The schedule
of the layout is listed below (``flow/skew_schedule.tsv`` holds it with the
reasons). The first estimate planned -100, -80 and -60 ps for the context,
descriptor and payload groups. After the tree, the descriptor read lands in a
register with about 300 ps to spare and the payload read in the egress slot
registers with about 480 ps, so neither borrows time, and the payload banks
run early only for the hold of their write pins.

===========================  ===========  ==============================================
Group                        Intent (ps)  Reason
===========================  ===========  ==============================================
Context and slot banks (12)  -50          Read, compare and write back in one cycle
Payload banks (8)            0            No offset. The write hold at FF is made by
                                          delay on the write data
Descriptor RAM               0            Next head registered one cycle later
===========================  ===========  ==============================================

The SRAM access time is 218 ps in the typical-only macro models, so the figures
here are estimates. At SS with 27 ps uncertainty and a 10% SRAM derate, about
530 ps remain at 800 ps after the context read data for compare, mark and
bypass, and about 580 ps with the -50 ps offset. An
early SRAM clock moves its read data earlier and gives its inputs hold margin
against the 50 ps SRAM hold, while the paths into the SRAM lose the same amount
of setup time. Every offset costs hold margin at FF on the paths beside it.

12.8 Power and IR drop
----------------------

Static IR drop is at most 2% per rail, 14 mV at the 0.7 V typical supply,
measured from the block's supply pins on M9. The SRAM powers for the
analysis are listed below.

==================  =====  ========  ========
Macro               Count  Each      Total
==================  =====  ========  ========
fakeram_256x128     8      1.5 mW    12.0 mW
fakeram7_128x64     12     0.6 mW    7.2 mW
fakeram7_256x32     1      0.5 mW    0.5 mW
==================  =====  ========  ========

These figures are this specification's SRAM power, 19.7 mW in all, about
28 mA per rail at 0.7 V. The sign-off's power figure at the workload adds them
to the energy tables of the SRAM models (about 53.6 mW at the workload), so it
counts each SRAM twice. The block's power is the standard cells' power at the
workload plus 19.7 mW. The standard cells are held to at most 24.0 mW at the
typical corner. The static drop analysis carries the same SRAM power as the
power figure, so its drops are pessimistic.

13 Verification
===============

The reference model (``model/rseq_ref.py``) predicts, for a sequence of
arrivals, which cells are delivered in which order per context, the counters
and the credits per plane. Its directed cases are in ``tests/cases/`` and run
with pytest. The resequencing protocol is also model-checked at the message
level (``model/rseq_messages.m``).

The RTL carries assertions that every bench run checks, listed below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Assertion
     - Unit
   * - Decision within 6 cycles of c0 when no other header contends, and
       before the plane's next header in every case
     - Context engine
   * - An operation on the context issued in the cycle before compares in
       the next cycle (bypass)
     - Context engine
   * - No cell read or freed while unwritten
     - Allocator, queue manager
   * - No bank read in a lane that is written in the same cycle
     - Context engine
   * - No payload write in an even cycle and no read in an odd one
     - Payload buffer
   * - Release FIFO never overflows
     - Release FIFO
   * - A sweep visit held off at most 14 cycles, a group of four visits
       within 26 cycles without a pause, and a parked timeout written within
       15 cycles of being parked
     - Context engine
   * - No plane holds more than 64 cells
     - Allocator
   * - The held configuration bus and the counter select keep their values
       while their request is high, the load edge aside, through either
       reset
     - Register file
   * - The counter copy changes only when the core takes a copy, through a
       core reset as well
     - Core registers
   * - The counter copy is stable while the request and the synchronized
       acknowledge are high
     - Register file
   * - A plane's count of released cells not yet read is above zero at each
       read of its cells and never above 64
     - Allocator

The findings of the design review and the runs that cover them are listed in
``doc/design_review.rst``.
