.. ------------------------------------------------------------------------------
.. skew_schedule.rst  intended and achieved SRAM clock offsets (12)
.. ------------------------------------------------------------------------------

=============================================
Skew schedule, intended and achieved (12)
=============================================

1 Schedule
==========

The schedule (``flow/skew_schedule.tsv``) clocks one group early, the four
context banks and the eight slot banks at -50 ps. The descriptor RAM and the
payload banks aim at the mean register arrival, which is an intent of zero.
``flow/skew.tcl`` applies both after the tree is built. ``make
schedule-report`` measures every group at SS, TT and FF on the final layout
and writes ``rseq_skew_schedule.rpt`` beside the views. The figures below
come from the layout of run 12, rebuilt from commit 3023d83, with the
parasitics extracted in the model sessions (``runs/model_validation.rst``).

2 Offsets
=========

An offset is the mean latest rise arrival at the group's SRAM clock pins less
the mean arrival over the 15,440 registers of core_clk, with the functional
constraints and their derates. The mean register arrival is 296.5 ps at SS,
227.9 ps at TT and 191.6 ps at FF. The offsets of each group are given below,
together with the spread of the arrivals inside the group.

===========  =====  ======  ===============  ===============  ===============
Group        SRAMs  Intent  SS (spread)      TT (spread)      FF (spread)
===========  =====  ======  ===============  ===============  ===============
context      12     -50.0   -45.8 (11.7)     -33.0 (8.2)      -26.0 (6.6)
descriptor   1      0.0     -6.9 (0)         -8.8 (0)         -10.6 (0)
payload      8      0.0     +0.2 (20.8)      +1.3 (20.1)      +2.0 (19.8)
===========  =====  ======  ===============  ===============  ===============

Every group lies within 20 ps of its intent at SS and within 150 ps at every
corner, so the report passes. The context offset shrinks towards FF because
it comes from the delay of the tree buffers that the early tap skips, which
are faster there. The descriptor RAM, a single SRAM, ends 6.9 to 10.6 ps
early, and the arrivals of the eight payload banks spread over about 20 ps
at every corner.

3 What the offsets bought
=========================

Each class of path was timed twice on the same layout and in the same
session: once as built, and once with every group's clock moved onto the mean
register arrival. The move scales the delay of the group's own trunk buffer
(``skew_trunk_11`` for the context banks, ``skew_delay_34`` ahead of the
descriptor trunk, ``skew_trunk_0`` for the payload banks) until the group's
offset is zero at that corner, by a factor of 3.40 at SS for the context
trunk. Every net keeps its extracted parasitics and every slew stays as it
was, so the two timings differ only by the group's clock arrival. The
registers behind the groups' clock gates keep theirs. The move cannot be
built as it stands, since no cell has that delay, but it is the offset's
exact contribution. The worst slacks in ps are listed below, read paths
leaving a group and write paths entering it.

==============================  ======  ======  =======  =======  =======================================
Path                            Check   Corner  Built    Removed  Endpoint as built
==============================  ======  ======  =======  =======  =======================================
Context read, compare, mark     setup   SS      +7.7     -38.1    ``u_ctx.wb_bitmap[14]``
Context write                   setup   SS      +42.0    +82.5    ``u_ctx.u_slot_bank4.u_ram/ce_in``
Context read                    hold    FF      +175.0   +198.2   ``u_ctx.wb_stamp[8]``
Context write                   hold    FF      +11.8    -14.1    ``u_ctx.u_ctx_bank3.u_ram/wd_in[1]``
Descriptor read (chase)         setup   SS      +298.7   +291.8   ``u_qm.issue_second[5]``
Descriptor write                setup   SS      +99.7    +105.5   ``u_qm.u_desc_ram.u_ram/ce_in``
Descriptor read                 hold    FF      +174.5   +183.6   ``u_qm.second_attr[2][6]``
Descriptor write                hold    FF      +19.0    +8.4     ``u_qm.u_desc_ram.u_ram/wd_in[5]``
Payload read into the gearbox   setup   SS      +477.3   +477.5   ``u_egress.slot_data[2][118]``
Payload write                   setup   SS      +47.0    +46.7    ``u_buf.u_pay_bank5.u_ram/wd_in[45]``
Payload read                    hold    FF      +163.8   +161.9   ``u_egress.slot_data[1][682]``
Payload write                   hold    FF      +17.7    +19.8    ``u_buf.u_pay_bank1.u_ram/wd_in[38]``
==============================  ======  ======  =======  =======  =======================================

Only the context loop needs borrowed time. Its bank read, compare and mark
reach the write-back registers with 7.7 ps to spare at SS, and would miss by
38.1 ps without the offset. The offset takes 40.6 ps from the paths into the
banks, which keep 42.0 ps, and gives their hold 25.9 ps at FF, where they
would otherwise miss by 14.1 ps. The read paths out of the banks give up
23.2 ps of hold at FF and keep 175.0 ps.

The payload read does not borrow time. The eight banks' read data go straight
into the egress unit's output slot registers (``u_egress.slot_data``), which
take the whole cycle with 477 ps to spare, and the gearbox works from those
registers in the cycles after. The descriptor chase does not borrow either.
Its read data land in the second-cell registers (``u_qm.issue_second`` and
``second_cell``), and the next read address comes from ``issue_second`` one
cycle later, so the read and the next address each have a cycle. The
descriptor RAM's residual -6.9 ps bought 6.9 ps on the chase and cost 5.8 ps
on the enqueue write, and at FF its -10.6 ps gives the write 10.6 ps of
hold.

4 Notes
=======

The figures rest on the fakeram views, which are typical only and derated by
10%, so they are estimates. The slacks come from the project's own extraction
and timing, not from a sign-off run, and may differ from sign-off's by a few
ps. The report fails when a group is more than 20 ps from its intent at SS,
beyond 150 ps at any corner, without a clock arrival, or without a path on
either side. ``tests/test_handoff_timing.py`` runs it on the small cases in
``tests/cases/checks_schedule/``, with the context banks 22.5 ps from their
intent and the payload banks 160 ps late, both of which fail.

The report also gives hold at SS and TT. Setup at TT and FF, and paths
that pass between two groups, were not compared.
