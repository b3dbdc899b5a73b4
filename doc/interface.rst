.. ==========================================================================
.. interface.rst: ports, protocols and registers of rseq
.. ==========================================================================

=================================================
rseq Egress Cell Resequencer: Interface
=================================================

1 Design
========

``rseq`` receives 128-byte cells out of order on four fabric planes, drops
duplicates, restores sequence within each of 512 source contexts, and sends
whole cells to the packet editor on a 512-bit stream. Its configuration and
counters are on an APB port with its own clock. This document states what is
seen at the ports and registers, fully enough to verify the block from them.
The implementation is described in the specification (``doc/plan.rst``).

This document describes the two levels offered to chips, ``rseq_eco1`` and
``rseq_wide_eco1``. They behave alike and differ only in their outline and
the edges of their pins (section 9). ``rseq`` and ``rseq_wide`` are the start
layouts of these two functional ECOs and are not offered.

The parameter ``WINDOW`` (8 to 16, default 16) is the reorder window of a
context. Every rule below holds for any value in that range.

2 Ports
=======

The ports of the block are listed below. Every output is driven directly from
a flop, so no path runs from an input to an output within one cycle.

==========================  ====  =====  ===========  ================================================
Port                        Dir   Width  Clock        Function
==========================  ====  =====  ===========  ================================================
``core_clk``                in    1                   Core clock, 1.25 GHz
``core_rst_n``              in    1      (async)      Core reset, active low
``pclk``                    in    1                   APB clock, 100 MHz
``presetn``                 in    1      (async)      APB reset, active low
``scan_clk``                in    1                   Scan shift clock, 100 MHz
``scan_mode``               in    1      (static)     Test mode, 0 in functional use
``scan_en``                 in    1      scan_clk     Scan shift enable
``scan_in``                 in    16     scan_clk     Scan chain inputs
``scan_out``                out   16     scan_clk     Scan chain outputs
``fabP_valid`` (P = 0..3)   in    1      core_clk     Beat valid
``fabP_head``               in    1      core_clk     Beat is a header
``fabP_data``               in    128    core_clk     Beat data
``fabP_credit``             out   1      core_clk     One credit returned (one-cycle pulse)
``eg_valid``                out   1      core_clk     Egress beat valid
``eg_data``                 out   512    core_clk     Egress beat data
``eg_sop``                  out   1      core_clk     Cell starts a packet (beat 0)
``eg_eop``                  out   1      core_clk     Cell ends a packet (beat 1)
``eg_len``                  out   7      core_clk     Valid bytes of the cell minus one
``eg_ctx``                  out   9      core_clk     Context of the cell
``eg_ready``                in    1      core_clk     Packet editor accepts the beat
``apb_psel``                in    1      pclk         APB select
``apb_penable``             in    1      pclk         APB enable
``apb_pwrite``              in    1      pclk         APB write
``apb_paddr``               in    12     pclk         APB byte address
``apb_pwdata``              in    32     pclk         APB write data
``apb_prdata``              out   32     pclk         APB read data
``apb_pready``              out   1      pclk         APB ready
``apb_pslverr``             out   1      pclk         APB error
==========================  ====  =====  ===========  ================================================

core_clk and pclk may each stop between two of their edges and start again,
without a shorter pulse. A transfer or handshake that needs the stopped domain
waits until it runs again.

3 Fabric planes
===============

3.1 Cells
---------

A cell is exactly nine beats on consecutive cycles with ``fabP_valid`` high, a
header beat (``fabP_head`` = 1) and then eight payload beats (``fabP_head`` =
0). Payload beat i is the i-th beat after the header. Between cells
``fabP_valid`` may be low for any number of cycles, and a header may follow
the last payload beat of the previous cell in the next cycle. A receiver starts
a cell only at a header beat, so payload beats outside a cell are ignored. A
sender must not break a cell, and the block's behavior after a broken cell is
not specified.

3.2 Header fields
-----------------

The fields of the header beat (``fabP_data``) are listed below. Other bits are
ignored, and the header beat itself is not delivered.

========  ========  ======================================================
Bits      Field     Meaning
========  ========  ======================================================
[8:0]     context   ``{class[2:0], source[5:0]}``
[8]       mc        1 for multicast
[7:6]     prio      Priority (unicast) or class (multicast), 3 highest
[5:0]     source    Source of the cell
[27:16]   seq       Sequence number within the context
[38:32]   len       Valid bytes of the cell minus one (0 to 127)
[40]      sop       Cell starts a packet
[41]      eop       Cell ends a packet
========  ========  ======================================================

The egress queue of a cell is its class (0 to 7). Multicast copies of one cell
carry the same context and sequence number on several planes.

3.3 Credits
-----------

A sender sends a header only while it holds a credit and spends one credit per
header. Each pulse on ``fabP_credit`` (one cycle high) returns one credit to
plane P. A credit may be used for a header that is on the pins in the cycle
after its pulse.

Once the core is ready after a core reset (section 8.1), the block returns 64
credits to each plane, at most one pulse per plane per cycle. It then returns
one credit for each cell of plane P that is freed. A kept cell is freed when it
has been read from the buffer for delivery, which can be before it has left
the egress port. A duplicate is freed when its last payload beat is written.
Credits that fall due in one cycle beyond the first are returned in later
cycles, and none is lost. The sender's credit counter must be reset with
``core_rst_n``.

Every latency in this document is counted from the rising clock edge that
samples the input to the first rising edge at which the output is valid. When
no other credit of the plane is due, the pulses come as listed below.

==============  ==============================================================
Freed cell      Credit pulse
==============  ==============================================================
Duplicate       5 or 6 cycles after its last payload beat is on the pins
Kept cell       4 cycles after its read from the buffer, which with an idle
                egress is the cycle after its beat 0 is first valid
==============  ==============================================================

The block counts the credits outstanding per plane (returned minus headers
taken), and it counts a credit as returned two cycles before its pulse is on
the pin. A header that arrives with no credit outstanding is discarded with its
eight payload beats and counts once in ``DROP_COUNT``. No plane ever holds more
than 64 credits. Cells held in a window occupy their plane's 64 cells. When a
plane's cells are all held and the numbers they wait for sit at a sender
behind such a plane, only the timeout frees them, and it gives those numbers
up. The fabric must therefore keep the skew between planes within what 64
cells per plane hold. When every kept cell has been delivered and no context
waits, each plane holds all 64 credits.

4 Sequence rules
================

4.1 Context state
-----------------

Each context has an expected number E, the next number it will deliver, and a
window of ``WINDOW`` numbers from E. After a core reset every context is
unsynced, and its first cell sets E. Sequence numbers are 12 bits and all
arithmetic on them is mod 4096.

4.2 Classification
------------------

Each header is classified against its context's state as left by the header or
sweep visit before it. With s the header's number and d = (s − E) mod 4096,
the cases are listed below.

============================  ==========================================  ===================
Case                          Action                                      Counter
============================  ==========================================  ===================
Unsynced                      E = s, then handled as d = 0                none
d < ``WINDOW``, s not held    Keep s. Release the run of consecutive      none
                              held numbers from E, and advance E past it
d < ``WINDOW``, s held        Drop                                        ``DUP_COUNT`` + 1
d ≥ 2048 (behind E)           Drop                                        ``DUP_COUNT`` + 1
``WINDOW`` ≤ d < 2048         Slide (below)                               ``DROP_COUNT`` + n
============================  ==========================================  ===================

A slide keeps s and moves the window so that s is its last number. With
shift = d − ``WINDOW`` + 1, the held numbers among E to E + shift − 1 are
released in order, E becomes E + shift, and the run of consecutive held numbers
from the new E is released (it may include s). The count n is the number of
absent numbers among E to E + shift − 1, which are given up.

A held number is one that was kept and not yet released. The block cannot tell
a late cell from a copy of a delivered one, so both count as duplicates. A
released cell is delivered exactly once and a dropped cell never. The cells of
one context are delivered in the order of their release, which is increasing
sequence order from E.

4.3 Timeout
-----------

A tick counter advances once every 16 counted core cycles. Every core cycle
counts except those listed below, which freeze every age.

* An egress stall, with ``eg_valid`` high and ``eg_ready`` low.
* A cycle in which a plane has no credit outstanding (section 3.3) while a
  cell of that plane has been released and not yet read from the buffer, or
  while any released cell waits in the release FIFO. The plane's sender then
  waits only for cells on their way to the egress. A plane whose cells are
  all held in windows freezes the ages only while the release FIFO holds a
  cell, so the timeout is slowed and still frees them.

Each is taken one cycle late, which moves the frozen cycles by one and does
not change their number. A context's age restarts whenever its E changes and
whenever its first number is held after none was. The age is counted in
12 bits, a range of 4,096 ticks (65,536 counted cycles), and wraps at the end
of that range.

A context that holds numbers waits for E. Once its age has reached ``TIMEOUT``
ticks, the next visit of the timeout sweep gives up the numbers from E to the
first held number, sets E there and releases the run from it. The given-up
count is added to ``TIMEOUT_COUNT``. The sweep visits every context in turn
and takes only cycles that no header can use. A context is never timed out
before it has waited (``TIMEOUT`` − 1) x 16 counted cycles. With no header
traffic it is timed out within ``TIMEOUT`` x 16 counted cycles plus 512
cycles, and 3 cycles more for every other context timed out meanwhile.

No visit passes over a context whose age is ``TIMEOUT`` or more, however far
the age has gone past it. The context is timed out at that visit, or, where
the age has passed 1,023 ticks while its low ten bits are below ``TIMEOUT``,
at a second visit at most 122 cycles later, unless a header has released
numbers of it meanwhile. Under any traffic the release comes at most
3,479 + 42 x E cycles after the age has reached ``TIMEOUT``, where E is the
number of other contexts timed out meanwhile plus the number of second
visits of other contexts, at most 1,028 in all. That is at most 46,655
cycles, inside the age range of (4096 − ``TIMEOUT``) x 16 counted cycles
(57,360 at a ``TIMEOUT`` of 511), so the bound holds at every ``TIMEOUT``
and with no condition on the traffic. The derivation is in the
specification, sections 4.4.1 and 4.4.2.

A released cell is passed to its egress queue within 512 cycles, because the
release FIFO holds 256 cells and passes one every second cycle.

5 Egress stream
===============

5.1 Beats
---------

Each cell leaves as two 512-bit beats. Beat 0 carries payload beats 0 to 3 and
beat 1 payload beats 4 to 7, payload beat i at ``eg_data[128*(i%4) +: 128]``.
All 128 bytes are delivered as received, whatever the length. The other
outputs are set as listed below.

===========  =========================  =========================
Output       Beat 0                     Beat 1
===========  =========================  =========================
``eg_sop``   Header sop                 0
``eg_eop``   0                          Header eop
``eg_len``   Header len                 Header len
``eg_ctx``   Header context             Header context
===========  =========================  =========================

5.2 Transfers
-------------

A beat transfers in a cycle with ``eg_valid`` and ``eg_ready`` both high. Once
``eg_valid`` is high, it and the beat stay until the transfer. Beat 1 of a cell
is valid in the cycle after beat 0 transfers, and no beat of another cell comes
between them. ``eg_valid`` is low while the core is in reset or not ready. A
core reset is the only event that lowers ``eg_valid`` before a transfer
(section 8.1).

While cells are backlogged, a beat transfers in every cycle in which
``eg_ready`` is high, so one cell leaves every two such cycles. This holds
for any pattern of ``eg_ready``.

With ``eg_ready`` high and no other cell queued, beat 0 of a released cell
that is already written is valid 14 or 15 cycles after the header that
releases it was on the pins. A cell released by its own header takes 16 or 17
cycles, because its payload must be written first. Each further cell of one
release follows 2 cycles after the one before.

5.3 Order
---------

Cells of one context leave in sequence order (section 4.2). Between queues the
scheduler picks one cell at a time from the eligible queues. A queue is
eligible when its head cell has been fully written. Queues are ordered by
strict priority, level 3 first, where level p holds the unicast queue p and the
multicast queue 4 + p.

Within a level, the two queues share turns by weighted round robin. The level
keeps a turn holder (unicast after a core reset) and a count of the cells sent
in the current turn. At each pick from the level:

1. The holder sends a cell if it is eligible, and otherwise the other queue
   does. A sender that is not the holder takes the turn with a count of zero.
2. The count increases by one. When it reaches the sender's weight or more,
   the turn passes to the other queue with a count of zero.

With both queues backlogged this gives up to ``UC_WEIGHT`` unicast cells, then
up to ``MC_WEIGHT`` multicast cells, and so on. An empty or unwritten queue
passes its turn. The state of a level is kept while higher levels send. The
order between queues depends on when each head became eligible, and it is
exact only while the queues involved are backlogged.

The scheduler picks up to three cells ahead of the egress port, cells whose
beat 0 has not yet transferred. A cell of a higher level that becomes eligible
after they were picked leaves behind them, and behind beat 1 of a cell that
has begun to leave.

6 Registers
===========

6.1 Map
-------

The registers are 32-bit words on APB3 (pclk) at 12-bit byte addresses, as
listed below. Unused bits read 0 and are ignored on writes.

=======  =================  ======  ============  ===============================================
Addr     Name               Access  Reset         Fields
=======  =================  ======  ============  ===============================================
0x000    ``ID``             RO      0x52534551    Block identifier
0x004    ``STATUS``         RO      0x00000000    [0] core_ready, synchronized to pclk
0x008    ``TIMEOUT``        RW      0x00000040    [8:0] reorder timeout in ticks of 16 cycles
0x00C    ``WEIGHTS``        RW      0x00000101    [3:0] ``UC_WEIGHT``, [11:8] ``MC_WEIGHT``
0x010    ``DROP_COUNT``     RO      0x00000000    Headers without credit, numbers given up by
                                                  window slides
0x014    ``DUP_COUNT``      RO      0x00000000    Cells dropped as duplicates
0x018    ``TIMEOUT_COUNT``  RO      0x00000000    Numbers given up by the timeout
=======  =================  ======  ============  ===============================================

A write to ``TIMEOUT`` stores ``pwdata[8:0]``, or 40 when that value is below
40. A write to ``WEIGHTS`` stores each 4-bit field, or 1 for a field written as
0. Reads return the stored values.

The counters are 32 bits in the core clock domain and wrap. They are cleared by
a core reset only, never by a read or by ``presetn``. ``ID``, ``STATUS``,
``TIMEOUT`` and ``WEIGHTS`` are held in the register file.

6.2 Responses
-------------

An access completes with ``PSLVERR`` = 1 and ``PRDATA`` = 0 in the cases below,
and then nothing changes.

==========================================  =========================================
Access                                      Note
==========================================  =========================================
Any address not in the map                  Includes addresses with ``paddr[1:0]``
                                            not zero and 0x01C to 0xFFC
Write to ``ID``, ``STATUS`` or a counter
Counter read while the core is not ready    As seen by the register file (``STATUS``)
==========================================  =========================================

Every other access completes with ``PSLVERR`` = 0. A write returns
``PRDATA`` = 0.

6.3 Wait states
---------------

The accesses that the register file answers alone complete after exactly one
wait state, with ``PREADY`` high in the second cycle of the access phase. They
are every error response, reads of ``ID``, ``STATUS``, ``TIMEOUT`` and
``WEIGHTS``, and writes while the core is not ready. The accesses below wait
for the core.

* A counter read completes once the core has copied the counter and the
  acknowledge has returned. It first waits for the previous counter handshake
  to return to idle.
* A write to ``TIMEOUT`` or ``WEIGHTS`` while the core is ready completes once
  the core has taken the whole configuration.

A write while the core is not ready completes at once. Its value is sent
after any earlier value that is still being sent, and the core takes it
within 6 pclk cycles after the write completes, or within 7 pclk cycles after
``core_rst_n`` rises if the write completed while ``core_rst_n`` was low. A
write that completes while ``core_rst_n`` is low, or 6 or more pclk cycles
before the core becomes ready (section 8.1), is therefore in use when the core
becomes ready. After a later write the core can become ready with the previous
value and take the written one afterwards.

While both clocks run, an access waits fewer than 16 pclk cycles. A testbench
must accept any number of wait states up to that bound.

7 Requests that meet
====================

The outcome is fixed, or the order is stated to be free, wherever two requests
meet on one context, queue, address or register. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Headers of one context on two or more planes in one cycle, or on the
       pins up to four cycles apart
     - They are classified one after the other, in an order that the ports do
       not show. Waiting headers issue in round-robin order among the planes,
       and a header can wait five cycles for its issue, so it can be
       classified after one that reached the pins up to four cycles later.
       Each outcome of section 4.2 for either order is correct. Two copies of
       one number give one kept cell and ``DUP_COUNT`` + 1, and which plane's
       copy is kept is free. Numbers s and t with s behind t by more than the
       window can give either a slide by t that then drops s as behind E, or
       s kept and then released by the slide. For an unsynced context the
       first header classified sets E, so a lower number classified second is
       dropped as a duplicate.
   * - A header and a sweep visit on one context
     - No visit of a lane issues while a header of that lane waits in its
       receiver, so such a header is classified before the visit. A header
       on the fabric pins or in an input register may be classified before or
       after it. For a header of the number that the timeout gives up, either
       it is kept and its run released (no timeout), or the visit gives it up
       first and the header is dropped as a duplicate. Both are correct.
   * - Two releases into one queue, or a release and a dequeue on one queue
     - Cells of a queue leave in the order of their release. A release into a
       queue whose last cell is being dequeued makes the new cell the head.
   * - A released cell and its own first payload write
     - The cell keeps the attributes of its header (context, len, sop, eop).
   * - Write to ``TIMEOUT`` against the sweep
     - Sweep visits after the core takes the value use it, and the write
       completes after that. A visit during the write uses either value.
   * - Write to ``WEIGHTS`` against the scheduler
     - Picks after the core takes the value use it. A turn whose count is
       already at or above the new weight passes after its next cell, as in
       section 5.3.
   * - Counter read against increments
     - The value read includes the counts of every header that was on the
       fabric pins 16 or more core cycles before the access started, and no
       count made after the access completed. The order against counts in
       flight, and against sweep visits during the access, is free.
   * - Two credits due to one plane in one cycle
     - Both are returned, one per cycle.
   * - A header without credit on the pins in the cycle of the pulse that
       returns its plane's only credit, or in either of the two cycles before
       it
     - Either that header or the plane's next header is discarded as a header
       without credit and counted, and which one is free. A sender that keeps
       the protocol never sends it.

8 Resets
========

Each reset is asserted asynchronously and released synchronously within its
own domain, two or three clock edges after the pin rises. Each reset must be
held low across at least one rising edge of its clock. No port accepts a
transfer while the logic behind it is in reset.

8.1 Core reset alone
--------------------

``core_rst_n`` low resets the core from the next core_clk edge. Every cell in
the block is lost, the counters and the credits outstanding are cleared, and
the scheduler's turns return to unicast. ``eg_valid`` goes low, even between
the two beats of a cell, so the packet editor must discard a cell that it has
not received whole. ``fabP_credit`` stays low and the fabric inputs are
ignored, so a header neither takes a cell nor counts as a drop. The register
file keeps its configuration, and its reads and writes continue.

After the release the core writes every context (128 cycles) and becomes
ready at the 131st or 132nd core_clk edge after ``core_rst_n`` rises, provided
that it holds a configuration by then. The register file sends one within 4
pclk cycles after ``core_rst_n`` falls, and the core takes it 3 core_clk edges
after that or after leaving reset, whichever is later. While pclk runs at
100 MHz and ``presetn`` is high, the configuration is therefore in place before
the initialization ends. Until the core is ready the fabric inputs stay
ignored. The first of the 64 credits per plane is valid at the 134th or
135th core_clk edge after ``core_rst_n`` rises, and the others follow in
consecutive cycles. The register file sees the core ready two or three pclk
edges after it becomes ready. Until then ``STATUS`` reads 0 and every counter
read answers with ``PSLVERR`` = 1.

A counter read that has not yet returned ``PREADY`` when ``core_rst_n`` is
asserted completes with ``PSLVERR`` = 0 and the whole copy taken before the
reset if the register file had already seen the core's acknowledge, and
otherwise with ``PSLVERR`` = 1 once the core's readiness falls through the
register file's synchronizer. It never returns a value taken after the reset.
A read whose ``PREADY`` is already high completes at the next pclk edge with
the ``PRDATA`` loaded before the reset. A write to ``TIMEOUT`` or ``WEIGHTS``
in progress completes, and the core receives the value before it is ready
(section 6.3).

8.2 APB reset alone
-------------------

``presetn`` low resets the register file. ``PREADY`` is low from the second
pclk edge after ``presetn`` falls. A transfer whose ``PREADY`` is already high
completes at the first, and any other transfer in progress is abandoned.
``TIMEOUT`` and ``WEIGHTS`` return to their reset values. After the release
the register file sends them to the core, which uses its previous values until
then. Traffic, credits and the counters are not affected.

8.3 First access after each reset
---------------------------------

The first accesses after a reset ends see the outcomes listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Reset
     - Access in the first cycle after
     - Outcome
   * - ``core_rst_n``
     - Header on a fabric plane
     - Ignored, not counted (the core is not ready and no credit is out)
   * - ``core_rst_n``
     - Counter read
     - ``PSLVERR`` = 1, ``PRDATA`` = 0
   * - ``core_rst_n``
     - Read of ``STATUS``
     - 0 until the register file sees the core ready (section 8.1)
   * - ``core_rst_n``
     - Write to ``TIMEOUT`` or ``WEIGHTS``
     - Completes at once, and the core becomes ready with the new value
       (section 6.3)
   * - ``core_rst_n``
     - ``eg_ready`` high
     - No effect, ``eg_valid`` stays low
   * - ``presetn``
     - Any APB access
     - Waits until the register file leaves reset, then completes as in
       section 6. A read of ``TIMEOUT`` returns 64. Until the core's readiness
       has passed the register file's synchronizer, two pclk edges after the
       register file leaves reset, ``STATUS`` reads 0 and a counter read
       answers ``PSLVERR`` = 1.
   * - ``presetn``
     - Write to ``TIMEOUT`` or ``WEIGHTS``
     - The core ends with the written value, not the reset value
   * - ``presetn``
     - Header on a fabric plane
     - Handled as usual

9 Port timing
=============

The ports are constrained against their clocks as listed below, with the edge
that holds them in each outline. Every input is driven by a
BUFx2_ASAP7_75t_R, and every output carries 5 fF.

===================  ==========  =============  ==================  ===============  ===============
Ports                Clock       Edge in        Edge in             Input delay      Output delay
                                 ``rseq_eco1``  ``rseq_wide_eco1``
===================  ==========  =============  ==================  ===============  ===============
``fabP_*``           core_clk    West           North               400 ps           400 ps
``eg_ready``         core_clk    East           South               445 ps
``eg_*`` outputs     core_clk    East           South                                355 ps
``apb_*``            pclk        South          West                5 ns             5 ns
``scan_in``          scan_clk    North          East                30% of period
``scan_out``         scan_clk    North          East                                 30% of period
===================  ==========  =============  ==================  ===============  ===============
