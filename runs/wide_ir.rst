.. ------------------------------------------------------------------------------
.. wide_ir.rst  rseq_wide static drop, insertion and last setup, runs W9 to W17
.. ------------------------------------------------------------------------------

===========================================================
rseq_wide: static drop, insertion and last setup, W9 to W17
===========================================================

1 Cause
=======

The whole sign-off run SW1 on layout W8 passed every check but one. The
static drop on VSS was 2.265% (15.9 mV, limit 2%), at ``skew_branch_12``, at
(95.688, 174.96) um, while VDD passed.

::

    FAIL  ir           1 of 2 items passed, 987 s
            fail drop/VSS: 2.265 % (at most 2), 15.9 mV at skew_branch_12 (95.688, 174.96)

``skew_branch_12`` is one of the two branch buffers of the context banks'
clock. It had been placed at the centre of its cluster of clock pins, which
is on the first row above the lane banks, where the context bank 0 and slot
bank 1 meet. The drop over the lane band was 8 to 16 mV against 2 to 5 mV
elsewhere, and the largest currents of the grid were those of the M6 to M7
vias over the banks (2.5 mA). The flow's own drop estimate of the final
layout shows the same place as its worst, so each run below was first judged
by that estimate and the project's clock check, and then by a partial
sign-off run.

2 Runs
======

=====  ==============================================  ==========  =========  =================
Run    Change                                          VSS drop    Insertion  Setup at SS
=====  ==============================================  ==========  =========  =================
W8     Layout of SW1                                   2.265%      344.7 ps   +6.8 ps
W9     M7 straps every 10.8 um, not 21.6               2.026%      \-         -44.1 ps (flow)
W10    M8 and M9 straps every 10.8 um, not 16.2        10.05 mV    \-         -70.0 ps (flow)
                                                       (flow)
W11    Clusters of SRAM clock pins within 30 um, not   6.36 mV     358.0 ps   +25.0 ps (flow)
       70 um, for every group                          (flow)
W12    30 um for the context banks alone               1.756%      354.8 ps   +13.6 ps (flow)
W13    W12, clock tree leaves of BUFx6f and up         6.30 mV     340.2 ps   -16.8 ps
                                                       (flow)
W14    W13, a fourth ECO round for setup alone         \-          341.5 ps   -0.008 ps
W15    W14, a buffer beside a gate on a failing path   1.757%      341.6 ps   +6.7 ps
       that drives more than 30 um of wire
W16    W15, no cone of logic rebuilt by the setup      \-          \-         -11.1 ps (flow)
       repairs after the tree and at global route
W17    W16, the ECO rounds aim 25 ps, not 5 ps         see 3       337.5 ps   see 3
=====  ==============================================  ==========  =========  =================

The drop of W8, W9, W12 and W15 and the setup of W8, W13, W14 and W15 are
those of sign-off runs (SW1 and partial runs with ``--only ir``, ``--only
slack`` or both); the others are the flow's figures. The flow reads about 60% of the sign-off's
drop, so its 9.92 mV for W8 stands for 2.265%.

A denser grid (W9, W10) changed the drop at the branch buffer little and put
the egress output registers' timing far out, since every change of the grid
moves the placement. Clustering the context banks' clock pins within 30 um
puts one branch buffer in each of the three channels between facing banks,
among the cells that the channels' rows feed from both sides, and the drop
fell to 1.756% (W12). The same span for the payload banks split them into
four branches, and bank 1 came 20 ps after the mean (W11).

In W12 the context group's gate took its clock from the net that also feeds
the egress gate, and the egress slot registers in the payload channels, which
sit behind both the egress gate and their word's gate, came at 354.8 ps
through a BUFx4f leaf driving 18 clock pins (42 to 46 ps). With leaves of
BUFx6f and up (W13) the insertion fell to 340.2 ps.

W13 then missed setup on three egress output registers. The select of
``eg_data[148]`` begins with an OA222x2 in the east payload channel, at
(214.6, 5.1) um, which drove 37 fF over 70 um of wire to its load next to
the pins (175 ps, 299 ps of slew), and the repair left it at its largest
size. A fourth, functional ECO round on the routed layout (W14) brought the
miss to 8 fs. W15 adds to that round one step: a gate on a path under the
setup margin whose wire reaches more than 30 um gets a BUFx12f beside it
before the repair. It placed one buffer and ended the round at +1.5 ps in
the flow's view.

W15 passed drop (1.757%), setup (+6.7 ps) and hold in a partial sign-off
run, but its netlist failed the port-cone check: the setup repair at global
route had rebuilt the ``eg_ready`` select of 33 egress output flops into the
gate before it, so that ``eg_ready`` reached them through two gates, against
the specification's last select (section 7). W16 turns off that rebuilding
in the repairs after the tree and at global route (the ECO rounds never
rebuild logic). The check passed, but the fourth round ended at -11.1 ps on
``eg_data[149]``, again a select path from a payload channel, whose last
buffer drove 29.5 fF at 165 ps of slew. The ECO rounds repair on global-route
estimates, which read these paths 10 to 30 ps faster than the extraction
that follows each round, so W17 lets them aim at 25 ps instead of 5 ps.

3 Result
========

W17 is built in ``build/wide`` as the layout of ``rseq_wide``, with the
context span, the leaves, the repair options and the fourth ECO round in
``flow/config_wide.mk``. Its sign-off run and the project's checks are in
``runs/signoff_wide.rst``. None of these settings reaches ``rseq``: its
final DEF and GDS were rebuilt after each change of the shared scripts and
equal the checksums of its hand-off manifest.
