.. ------------------------------------------------------------------------------
.. skew_schedule.rst  intended and achieved SRAM clock offsets (19)
.. ------------------------------------------------------------------------------

=============================================
Skew schedule, intended and achieved (19)
=============================================

1 Schedule
==========

The schedule (``flow/skew_schedule.tsv``) clocks two groups early, the four
context banks and the eight slot banks at -50 ps and the eight payload banks
at -15 ps. The descriptor RAM aims at the mean register arrival, which is an
intent of zero. ``flow/skew.tcl`` applies the offsets after the tree is built
and balances the branches of each scheduled group. ``make schedule-report``
measures every group at SS, TT and FF on the final layout and writes
``rseq_skew_schedule.rpt`` beside the views. The figures below come from
``build/flow/final`` of run 19, built from commit 64186a6, with the parasitics
extracted in the model sessions (``runs/model_validation.rst``).

2 Offsets
=========

An offset is the mean latest rise arrival at the group's SRAM clock pins less
the mean arrival over the 15,488 registers of core_clk, with the functional
constraints and their derates. The mean register arrival is 307.3 ps at SS,
236.7 ps at TT and 199.6 ps at FF. The offsets of each group are given below,
together with the spread of the arrivals inside the group.

===========  =====  ======  ===============  ===============  ===============
Group        SRAMs  Intent  SS (spread)      TT (spread)      FF (spread)
===========  =====  ======  ===============  ===============  ===============
context      12     -50.0   -53.0 (13.6)     -40.0 (10.0)     -32.8 (8.3)
payload      8      -15.0   +2.2 (13.3)      +1.9 (13.1)      +1.4 (13.1)
descriptor   1      0.0     -6.1 (0)         -7.5 (0)         -9.1 (0)
===========  =====  ======  ===============  ===============  ===============

Every group lies within 20 ps of its intent at SS and within 150 ps at every
corner, so the report passes. At SS the context group is 3.0 ps from its
intent, the descriptor RAM 6.1 ps and the payload group 17.2 ps. The context
offset shrinks towards FF because it comes from the delay of the tree buffers
that the early tap skips, which are faster there.

The payload group is scheduled at -15 ps for the hold of its write pins at FF,
where the banks had been clocked 66 ps after the receiver registers that
launch the write data (``flow/skew_schedule.tsv`` gives the reason). It
reaches only +2.2 ps at SS, because its gate already takes its clock at the
root of the tree. That is within 20 ps of the intent, with 2.8 ps to spare.
Branch balancing in ``flow/skew.tcl`` brought the spread of the eight banks
from 41.9 ps in run 16 to about 13 ps (``runs/scan_gate_branches.rst``).

3 What the offsets bought
=========================

Each class of path was timed twice on the same layout and in the same
session: once as built, and once with every group's clock moved onto the mean
register arrival. The move scales the delay of the group's own trunk buffer
(``skew_trunk_11`` for the context banks, ``skew_delay_35`` ahead of the
descriptor trunk, ``skew_trunk_0`` for the payload banks) until the group's
offset is zero at that corner, by a factor of 3.81 at SS for the context
trunk and 0.90 for the payload trunk. Every net keeps its extracted
parasitics and every slew stays as it was, so the two timings differ only by
the group's clock arrival. The registers behind the groups' clock gates keep
theirs. The move cannot be built as it stands, since no cell has that delay,
but it is the offset's exact contribution. The worst slacks in ps are listed
below, read paths leaving a group and write paths entering it, with what the
offset bought (negative where it cost).

==============================  ======  ======  =======  =======  ======  ==========================================
Path                            Check   Corner  Built    Removed  Bought  Endpoint as built
==============================  ======  ======  =======  =======  ======  ==========================================
Context read, compare, mark     setup   SS      +17.8    -35.1    +52.9   ``u_ctx.wb_expected[0]``
Context write                   setup   SS      +53.7    +100.6   -46.8   ``u_ctx.u_ctx_bank3.u_ram/addr_in[6]``
Context read                    hold    FF      +173.7   +203.0   -29.3   ``u_ctx.wb_expected[11]``
Context write                   hold    FF      +17.6    -15.2    +32.8   ``u_ctx.u_slot_bank1.u_ram/wd_in[11]``
Payload read into the gearbox   setup   SS      +467.2   +469.4   -2.2    ``u_egress.slot_data[1][113]``
Payload write                   setup   SS      +101.8   +99.8    +2.0    ``u_buf.u_pay_bank4.u_ram/wd_in[30]``
Payload read                    hold    FF      +165.6   +164.3   +1.3    ``u_egress.slot_data[0][933]``
Payload write                   hold    FF      +12.6    +14.1    -1.5    ``u_buf.u_pay_bank4.u_ram/wd_in[6]``
Descriptor read (chase)         setup   SS      +362.6   +356.5   +6.1    ``u_qm.issue_second[4]``
Descriptor write                setup   SS      +131.9   +137.2   -5.2    ``u_qm.u_desc_ram.u_ram/ce_in``
Descriptor read                 hold    FF      +180.6   +188.5   -7.9    ``u_qm.second_attr[0][13]``
Descriptor write                hold    FF      +20.7    +11.6    +9.1    ``u_qm.u_desc_ram.u_ram/wd_in[19]``
==============================  ======  ======  =======  =======  ======  ==========================================

Only the context loop borrows time. The bank read, compare and mark reach the
write-back registers (``u_ctx.wb_expected``) with 17.8 ps to spare at SS, and
would miss by 35.1 ps without the offset, so that register stage takes
52.9 ps from the cycle before. The address and write paths into the banks
give up 46.8 ps and keep 53.7 ps, and their hold gains 32.8 ps at FF, where
it would otherwise miss by 15.2 ps. The read paths
out of the banks give up 29.3 ps of hold at FF and keep 173.7 ps.

The payload read does not borrow time. The eight banks' read data go straight
into the egress unit's output slot registers (``u_egress.slot_data``), which
take the whole cycle with 467 ps to spare, and the gearbox works from those
registers in the cycles after. The group's residual late offset costs its
write pins 1.5 ps of hold at FF, where they keep 12.6 ps.

The descriptor chase does not borrow either. Its read data land in the
second-cell registers (``u_qm.issue_second`` and ``second_attr``), and the next
read address comes from ``issue_second`` one cycle later, so the read and the
next address each have a cycle. The descriptor RAM's residual -6.1 ps bought
6.1 ps on the chase and cost 5.2 ps on the enqueue write, and at FF its
-9.1 ps gives the write 9.1 ps of hold.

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
