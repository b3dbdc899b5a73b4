.. ------------------------------------------------------------------------------
.. speed_grade.rst  port registers and context compare at 800 ps, runs 35 to 40
.. ------------------------------------------------------------------------------

=====================================================
Speed grade 1.25 GHz: runs 35 to 40
=====================================================

1 Starting point
================

Run 34 (``runs/speed_grade_start.rst``) met 800 ps with the RTL of release
1.1, but only after the repair had swapped 11,408 cells' threshold voltage,
and its two worst classes were the fabric and egress port registers at
+27.6 and +27.3 ps. Both are bound by structure rather than by distance.
``fab*_valid`` reaches the load enable of 130 input flops per receiver and
the receiver's unit gate, and the hold buffers that ``fab*_data`` needs sit
on the same D pins. ``eg_ready`` reaches the load enable of the 539 egress
output flops and then their hold multiplexers and reset gates. The port
budgets are absolute, so margin on these paths is what the chip sees. The
context read side (+45.6 ps) and the queue manager (+52.8 ps) met with room.

2 RTL changes tried
===================

The changes are listed below. Each was proven equal to the units of release
1.1 (commit ef5f968) at their ports, cycle for cycle from reset, and the
unchanged bench passed all twelve runs on each.

==================  ================================================  ============================================
Unit                Change                                            Proof
==================  ================================================  ============================================
Plane receiver      ``inq_valid``, ``inq_head`` and ``inq_data`` on   ``make equiv-ports`` (the equivalence tool,
                    the ungated core root, loaded in every cycle      both clock pins on one root) and
                    without a load multiplexer. The unit gate opens   ``make equiv-gated`` (Yosys and ABC, the
                    on ``inq_valid`` instead of ``fab_valid``         unit gate as a latch, every input free
                                                                      after reset). Removing ``inq_valid`` from
                                                                      the enable fails the second at frame 3
Egress              ``eg_ready`` is the last 2:1 select in front of   ``make equiv-ports`` and
                    every flop it reaches. Both select inputs come    ``make equiv-gated``, each with a test on a
                    from flops, with the reset folded in, and are     unit that ends a cell one beat early.
                    kept nets, since synthesis otherwise made         ``make check-port-cones`` on the final
                    ``eg_ready`` a load enable again (10 cells deep)  netlist
Context engine      The compare without the 12-bit subtraction: the   Yosys SAT proof of the new compare against
                    distance classified by equality compares on       the old for every input, WINDOW 16 and 8
                    precomputed forms of the number, the four cases
                    in parallel
==================  ================================================  ============================================

3 Runs
======

The runs are listed below. Each was built from synthesis in a checkout of
its own, on 6 or 8 threads, and timed by a partial sign-off run (Q35, Q37 to
Q39, ``--only slack,electrical,power``) except run 36. Runs 39 and 40 were
built again in the working folder and timed by the whole sign-off runs S11
and S12. Slacks are the
sign-off's, in ps, and standard-cell power is at the workload at TT.

====  ====================================  =======  ======  ======  =====  =========  ============================================
Run   RTL and flow                          Setup    Hold    ``eg``  SLVT   Cells mW   What it showed
====  ====================================  =======  ======  ======  =====  =========  ============================================
34    Release 1.1 at 800 ps                 +27.3    +9.0    +27.3   12.6%  21.65      Starting point
35    Receiver and egress changes           -2.8     +9.6    -2.8    5.3%   21.87      Fabric class from +27.6 to +79.0. Hold
                                                                                       repair put two buffers on the ``eg_ready``
                                                                                       trunk, which runs from one end of the east
                                                                                       edge, and its egress paths failed
36    Context compare change alone          \-       \-      \-      12.5%  \-         The flow's setup and SLVT share as in run
                                                                                       34: the compare was not what drove the
                                                                                       threshold swaps
37    Receiver change, ``eg_ready`` in the  +14.3    +4.6    +36.9   10.9%  22.05      The pin in the middle alone gave the egress
      middle of its edge                                                               class +9.6 ps. The worst path moved to the
                                                                                       payload bank select (layout variation)
38    Receiver and egress changes,          +27.3    +1.3    +36.8   4.7%   21.83      Threshold swaps cut to 4.7%. Hold of
      ``eg_ready`` in the middle                                                       ``fab*_data`` into ``inq_data`` at FF in
                                                                                       shift mode at +1.3 ps
39    Run 38 with 15 ps more hold           +20.4    +11.3   +32.9   4.6%   22.09      ``fab*_data`` hold at FF +23.2 ps in shift
      uncertainty on the input registers'                                              mode and fabric setup +62.9 ps. The worst
      clock pins in the ECO rounds                                                     path is now the context read into
                                                                                       ``wb_expected``, with the banks at -44.9 ps
40    Run 39 with every buffer that alone   +31.7    +10.4   +33.7   5.9%   22.12      Release 1.2, timed by the whole sign-off
      drives a port next to its pin                                                    run S12. The scan output buffers come to
                                                                                       their pins, and the models match flat
                                                                                       timing again (section 4)
====  ====================================  =======  ======  ======  =====  =========  ============================================

4 Decisions
===========

The receiver and egress changes are taken into release 1.2, with
``eg_ready`` in the middle of the east edge and the ECO's hold uncertainty
on the input registers. In run 39 they take the egress class from +27.3 to
+32.9 ps, the fabric class from +27.6 to +62.9 ps and the SLVT share from
12.6% to 4.6%, for 0.44 mW more in the standard cells, most of it the 520
input flops that now take the clock in every cycle. Hold buffers are 2.96%
of the cell area (3.07% in run 34), the 15 ps on the input registers taking
800 more in the shift round. The project's checks on run 39 gave an
insertion delay of 339.7 ps, 35.4 ps of skew among unscheduled flops, port
registers within 10.3 ps of the mean arrival, the context and payload banks
at -44.9 and +2.4 ps, and the gated registers +2.1 ps (SS) and -1.2 ps (FF)
from the others.

Run 39's timing models missed flat timing by up to 8.2 ps on
``scan_out[15]`` in shift and capture, against 5 ps. The buffer that drives
each scan output had stayed beside its chain's output gate, up to 79 um from
its pin, since the flow moved only the buffers that the layout tool names as
port buffers, and the model lumps that wire onto the pin. Run 40 moves every
buffer that alone drives a port next to its pin, and its models match flat
timing within 1.61 ps (``runs/model_validation.rst``, section 7). Run 40 is
the layout of release 1.2. The whole sign-off run S12 on it ended in SIGNOFF
PASS, with setup +31.7 ps and hold +10.4 ps, the egress class at +33.7 ps
and the fabric class at +70.3 ps, 5.9% SLVT and 22.12 mW in the standard
cells.

The context compare change is left out. Run 34 met the read side at
+45.6 ps with the -50 ps intent, run 36 showed no saving in threshold swaps,
and the change made the same-context bypass loop 13 ps longer in synthesis.
The queue manager and release FIFO classes (+52.8 and +88.1 ps) and the
payload bank select (+60.7 ps in run 34) stay as they are for the same
reason. A rework of the queue manager, the release FIFO, the payload bank
select and the allocator was written and passed the bench, but it added
7.3% to the cells and only the allocator's part was proven equal, the other
proofs ending without an answer. Neither that rework nor the compare change
is kept in the repository.
