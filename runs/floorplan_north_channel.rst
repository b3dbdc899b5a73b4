.. ------------------------------------------------------------------------------
.. floorplan_north_channel.rst  routing channel above the north payload row
.. ------------------------------------------------------------------------------

==============================================
Routing channel above the north payload row
==============================================

1 Cause
=======

Runs 11 and 12 failed sign-off electrical on nets that run along the north
edge across the west payload bank. In run 12 four pins of one repair chain
were over the slew limit (worst 486 ps against 320 ps at SS). The layout of
run 12, rebuilt from commit 3023d83 as run 12a, gave the same figures in a
slack and electrical run (``q0``).

::

    fail slew/func/SS: 4 pins over; worst rebuffer12633/A 0.4856 ns (at most 0.32)

2 Diagnosis
===========

The drivers and loads of these nets are payload write muxes (AO32, OAI22) at
y = 246 to 253 um, west of bank 0 and in the channel between banks 0 and 1,
whose pins face each other there. Nothing else sits at that stretch of the
edge: the north scan pins end at x = 94.3 um, west of the payload row, and
there are no tie cells or chain joints among them. The bank was flush with
the core's north edge, so over it only M6 runs east to west, and the 2.16 um
core margin above it held the few M2 and M4 tracks that reach the cells at
the top of the row. The global route's congestion report of run 12a flagged
horizontal overflow in that margin at the bank's west and east edges
(capacity 19 to 28, usage 21 to 31 in at least seven cells), and the router
took the overflow down the bank and back.

3 Fix
=====

The north payload row moves down by 4.32 um (``PAYLOAD_NORTH_CHANNEL``). The
rows of the new strip end at its west side, so it gets no taps or end caps,
and a placement blockage keeps cells out: the strip holds wires only. The
outline is unchanged (56%, 1.3:1). The same run placed the synchronizer
pairs on a legal placement and fixed them (run 13), moved the port buffers
next to their pins (run 14, 894 of 1,144 buffers had stood more than 6 um
away, up to 88 um), scheduled the payload banks at -15 ps (run 14), and split
the ECO into a shift-mode hold round and a functional round (run 15).

4 Result
========

The table gives the flow's figures and the slack and electrical runs on each
final layout.

==================================  ===========  ===========  ===========  ===========
Figure                              Run 12a      Run 13       Run 14       Run 15
==================================  ===========  ===========  ===========  ===========
Congested cells at global route     7 or more    1            4            4
Setup WNS at global route (flow)    -9.5 ps      +30.4 ps     +31.2 ps     +31.2 ps
Setup WNS after the ECO (flow)      +3.8 ps      +6.6 ps      -1.4 ps      +25.6 ps
Slew over the limit (sign-off)      4 pins       0            0            0
Setup slack (sign-off)              +16.1 ps     +19.4 ps     +21.6 ps     +38.5 ps
Hold slack (sign-off)               +8.8 ps      -9.5 ps      -1.6 ps      +8.2 ps
Synchronizer pairs adjacent         7 of 8       8 of 8       8 of 8       8 of 8
==================================  ===========  ===========  ===========  ===========

Run 13 missed hold at FF on 26 payload write pins (worst -9.5 ps, from
``u_rx3.pair_data`` into ``u_pay_bank1``). The banks were clocked 66 ps after
the receiver registers that launch the write data, against a macro hold time
of 50 ps. The schedule's payload group at -15 ps mended it in run 14, which
then missed hold by 1.6 ps on one scan path in shift mode, a mode that the
ECO did not repair. Run 15 adds the shift-mode hold round, and its slack and
electrical run (``q3``) passed both checks in both modes at SS, TT and FF.
These layouts are of the RTL before the change of review item M1.
