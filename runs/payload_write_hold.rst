.. ------------------------------------------------------------------------------
.. payload_write_hold.rst  payload write hold and the skew schedule, runs 20 to 25
.. ------------------------------------------------------------------------------

=================================================
Payload write hold and the skew schedule, 20-25
=================================================

1 Starting point
================

In the sign-off run S5 on layout run 19 the worst hold at FF was +4.6 ps, on
the write pins of the payload banks, below the +5 ps aimed for there. The
payload group was scheduled at -15 ps but reached +2.2 ps at SS, 17.2 ps from
its intent, and its offset had drifted between runs.

2 Diagnosis
===========

The worst path, timed at FF with the sign-off run's parasitics and with the
flow's own extraction of the same layout, differs in one stage only: the
branch buffer that drives the far row of payload banks from the trunk at the
bank gate.

::

    sign-off parasitics                      flow extraction
    169.2 ^ u_rx3.pair_data[18]/CLK          167.8 ^ u_rx3.pair_data[18]/CLK
    266.4 v u_buf.u_pay_bank0.u_ram/wd_in    267.0 v u_buf.u_pay_bank0.u_ram/wd_in
     46.7   skew_branch_6/Y (BUFx12f)         40.5   skew_branch_6/Y (BUFx12f)
    216.7 ^ u_buf.u_pay_bank0.u_ram/clk      208.9 ^ u_buf.u_pay_bank0.u_ram/clk
      5.3   slack (MET)                       13.6   slack (MET)

The flow's extraction with the platform's via resistances set on the cut
layers gave the same 40.5 ps, so the vias are not the cause. The long branch
wire is slower in sign-off's extraction, and the ECO's hold repair, which
works on global-route estimates with a 15 ps margin, left these pins 8 to
10 ps short of what it aimed for.

The -15 ps intent did not come from the paths either. The bank gate already
took its clock near the root, and the candidates for its tap lie about 16 ps
apart, so the group could only land where a tap put it.

3 Fixes
=======

- Schedule. The payload group has no offset (``flow/skew_schedule.tsv``).
  The write hold is made by delay on the write data, which keeps about
  100 ps of setup at SS. An earlier clock for the banks would have to come
  from the tree, which could not build it.
- ECO. The functional and capture rounds set 22 ps of hold uncertainty on
  the banks' clock pins, the clock's 10 ps and 12 ps for the slower branch,
  so that the repair leaves the write pins above +5 ps as sign-off reads
  them (``ECO_WRITE_HOLD_PINS``, ``ECO_WRITE_HOLD_UNCERTAINTY``).
- Tree. A gate that must move up the tree now takes the latest net that
  leaves its group no later than the tolerance. Then a trim tries each trunk
  buffer of ``SKEW_TRIM_TRUNKS``, with or without one delay cell of
  ``SKEW_TRIM_BUFFERS`` ahead of it, and keeps whatever brings the group
  closest to its aim. The tap and delay cells move a group in steps of about
  15 ps, and the trim closes the rest to about 1 ps at the tree.
- Checks. The project's offset check and the schedule report now hold each
  group to 10 ps of its intent at SS, half the specification's 20 ps.

4 Runs
======

Run 22 took in the schedule and the ECO change. The group was tapped one
level higher and landed 6.9 ps early at the tree and -10.1 ps at SS after
routing, so the offset check failed by 0.1 ps. Run 24 added one delay cell,
which overshot to +8.0 ps at SS. Run 25 added the trim: +0.7 ps at the tree
and +6.1 ps at SS after routing, with the context group at -50.3 ps.

The figures are from the partial sign-off runs Q22 and Q25 (``--only
slack,electrical,clocks,...``, 6 jobs) and from ``make -k checks`` on the
same layouts.

==================================  ========  ========  ========  ========
Figure                              Run 19    Run 22    Run 24    Run 25
==================================  ========  ========  ========  ========
Payload write hold at FF            +4.6 ps   +18.7 ps  \-        +10.7 ps
Worst hold at FF, func              +4.6 ps   +7.5 ps   \-        +10.7 ps
Worst setup at SS, func             +21.4 ps  +53.5 ps  \-        +30.9 ps
Payload intent                      -15 ps    0         0         0
Payload offset at SS                +2.3 ps   -10.1 ps  +8.0 ps   +6.1 ps
Context offset at SS (intent -50)   -53.0     -49.5     -49.0     -50.3
Hold buffers of cell area           1.80%     1.85%     2.09%     2.01%
SLVT share                          2.9%      4.8%      2.7%      5.1%
==================================  ========  ========  ========  ========

Each offset drifts by a few picoseconds between the tree's estimate and the
routed layout (-3.2 ps in run 22, +5.4 ps in run 25), which the 10 ps bound
leaves room for.

5 Not checked
=============

The drift between the tree and the routed layout is not corrected after
routing. A trunk swap on the routed database would need the changed nets
routed again.
