.. ------------------------------------------------------------------------------
.. README.rst  layout runs of the resequencer
.. ------------------------------------------------------------------------------

====
Runs
====

1 Table of runs
===============

Each row is one run of the flow from the stage that changed. Timing is the
flow's own, at SS for setup and at SS and FF for hold, with placed or global
route estimates up to ``grt`` and extracted parasitics from ``route`` on. Area
is the design area that the flow reports (cells and macros). A dash marks a
figure that the run did not reach. The record named in the last column gives
the paths, the diagnosis and the fix.

====  ========  ==========  ========  ===============  ========  =====  =========  =========================
Run   Reached   Setup WNS   TNS       Hold WNS SS/FF   Overflow  DRC    Area       Record
====  ========  ==========  ========  ===============  ========  =====  =========  =========================
1     cts       -2.5 ps     \-        \-               \-        \-     \-         cts_sram_branches.rst
2     repair    +17.7 ps    0         +24.8 / +7.5 ps  \-        \-     27415 um2  cts_schedule.rst
3     grt       +31.7 ps    0         +36.2 / +13.3    171       \-     \-         grt_congestion.rst
4     grt       -11.7 ps    -19.2 ps  +38.0 / +13.3    8         \-     \-         grt_hold_padding.rst
5     route     +93.4 ps    0         -48.6 / -31.7    0         11     27388 um2  route_macro_spacing.rst
6     final     +11.7 ps    0         +17.6 / +6.3     0         0      \-         signoff_shift_mode.rst
7     final     +18.0 ps    0         +23.5 / +3.5     0         0      \-         (RTL change only)
8     final     +29.0 ps    0         +36.1 / +13.5    0         0      \-         grid_ir.rst
9     final     +19.8 ps    0         +36.1 / +13.7    0         0      27351 um2  signoff_first_run.rst
10    final     +21.3 ps    0         +34.4 / +14.2    0         0      27501 um2  signoff_ir_drop.rst
11    final     +18.1 ps    0         +33.0 / +14.1    0         0      27481 um2  eco_slew.rst
12    final     +3.8 ps     0         +37.3 / +13.3    0         0      27517 um2  this table, section 2
13    final     +6.6 ps     0         +30.8 / +7.6     0         0      27462 um2  floorplan_north_channel.rst
14    final     -1.4 ps     -1.4 ps   +32.6 / +9.5     0         0      \-         floorplan_north_channel.rst
15    final     +25.6 ps    0         +32.4 / +13.3    0         0      \-         floorplan_north_channel.rst
16    final     +17.1 ps    0         +28.9 / +14.0    0         0      \-         scan_gate_branches.rst
17    final     +14.6 ps    0         +28.3 / +13.9    0         0      \-         scan_gate_branches.rst
18    final     +15.9 ps    0         +32.1 / +14.6    0         0      27536 um2  scan_gate_branches.rst
19    final     +11.3 ps    0         +23.7 / +13.7    0         0      27548 um2  signoff_release.rst
20    final     +9.1 ps     0         +25.7 / +12.1    \-        \-     \-         spare_cells.rst
21    final     \-          \-        \-               \-        \-     \-         spare_cells.rst
22    final     +36.4 ps    0         +19.5 / +12.5    \-        \-     \-         payload_write_hold.rst
23    route     \-          \-        \-               \-        \-     \-         (stopped, superseded)
24    final     \-          \-        \-               \-        \-     \-         payload_write_hold.rst
25    final     +10.5 ps    0         +20.8 / +10.6    0         0      27708 um2  this table, section 2
26    final     +22.2 ps    0         +32.2 / +13.2    \-        \-     \-         power_recovery.rst
27    final     +22.5 ps    0         +39.0 / +10.0    \-        \-     \-         power_recovery.rst
28    final     \-          \-        \-               \-        \-     \-         power_recovery.rst
29    final     +28.0 ps    0         +30.4 / +0.2     \-        \-     \-         power_recovery.rst
30    final     +30.7 ps    0         +32.1 / +3.6     \-        \-     \-         power_recovery.rst
31    final     \-          \-        \-               \-        \-     \-         power_recovery.rst
32    final     \-          \-        \-               \-        \-     \-         power_recovery.rst
33    final     +38.1 ps    0         +29.8 / +8.1     0         0      26069 um2  this table, section 2
34    final     +25.8 ps    0         +26.5 / +4.6     0         0      26228 um2  speed_grade_start.rst
35    final     +8.1 ps     0         +26.8 / +6.5     0         0      26294 um2  speed_grade.rst
36    final     +8.1 ps     0         +23.0 / +8.3     0         0      26226 um2  speed_grade.rst
37    final     +8.2 ps     0         +18.3 / +6.6     0         0      26155 um2  speed_grade.rst
38    final     +16.1 ps    0         +15.2 / +2.5     0         0      \-         speed_grade.rst
39    final     +13.7 ps    0         +13.4 / +4.5     0         0      26342 um2  speed_grade.rst
40    final     +27.6 ps    0         +16.5 / +3.9     0         0      26359 um2  this table, section 2
====  ========  ==========  ========  ===============  ========  =====  =========  =========================

Run 5 is the first detailed route, before the ECO stage existed; runs 6 to
12 give the figures after the ECO stage. Run 7 took in an RTL change of the
egress head slot and nothing of the flow. Runs 9 to 12 were judged by whole
sign-off runs, runs 13 to 18 by slack and electrical runs, and run 19 by the
whole sign-off run S5. Run 19 took in the RTL change of review item M1
(commit b07b8eb) and was made from synthesis on. Runs 20 to 25 add the spare
cells, the capture-mode ECO round and the trimmed skew schedule, and were
judged by partial sign-off runs (Q22, Q25) and the project's checks. The
flow's figures of runs 21 and 24 were not kept, and run 23 was stopped when
run 24's change was ready. From run 20 on, the timing columns give the
functional ECO round, before the capture round. Runs 26 to 33 take in the
register clock gates of release 1.1 and were judged by partial sign-off runs
(Q28 to Q33) and the project's checks, run 33 by the whole sign-off run S9.
From run 29 on, the ECO reads its extraction back, so its timing columns are
extracted figures, where earlier runs gave global-route estimates. The
flow's figures of runs 28, 31 and 32 were not kept, and runs 30 and 31 were
built in a second checkout. Run 33's global route left 7 edges over their
adjusted capacity, each with free tracks, and routed without a violation.
Runs 34 to 36 are timed at 800 ps (core_clk at 1.25 GHz). Run 34 is
release 1.1 with only the period changed, and runs 35 and 36 try the port
register and context compare changes, each in a checkout of its own. Runs
34 and 35 were judged by partial sign-off runs (Q34, Q35), run 36 by the
flow's figures and the project's threshold-voltage and hold-buffer checks.
Runs 37 to 39 were judged by partial sign-off runs (Q37 to Q39) and run 39
also by the project's checks and the whole sign-off run S11. Run 39 was
built in a checkout of its own and again in the working folder with an equal
final DEF. Run 40 moves the scan outputs' buffers to their pins, which run
39's timing models needed, and it is the layout of release 1.2, judged by
the whole sign-off run S12. Run 38's area was not kept,
and its global route, like that of run 39, left a few edges over their
adjusted capacity with free tracks and routed without a violation.

2 Last run
==========

Run 40 is the flow of commit 5817b0a (release 1.2, core_clk at 800 ps),
built in the working folder on 8 threads. Beside what run 33 had, it has
the receivers' input registers on the ungated root, ``eg_ready`` as the last
select of the egress output flops and in the middle of its edge, more hold
uncertainty on the input registers in the ECO rounds, and every buffer that
alone drives a port next to its pin. Its stage times are given below.

===========  ======
Stage        Time
===========  ======
synth        16 s
floorplan    2 s
grid         1 s
place        13 s
cts          12 s
repair       29 s
grt          16 s
route        14 s
eco_shift    15 s
eco          28 s
eco_capture  14 s
final        4 s
===========  ======

The GDS merge, the views and the hand-off set take about four minutes more.
The figures of the whole sign-off run S12 and of the project's scripts on
run 40 are these, beside those of S9 on run 33 (release 1.1 at 889 ps), the
clock figures with the extracted parasitics of the slow corner.

=======================================  ================  ================  ==============
Figure                                   Run 33 (S9)       Run 40 (S12)      Limit
=======================================  ================  ================  ==============
Period of core_clk                       889 ps            800 ps            \-
Standard-cell power, workload at TT      18.69 mW          22.12 mW          24.0 mW
Setup slack (sign-off, all corners)      +42.1 ps          +31.7 ps          0
Hold slack (sign-off, all corners)       +9.5 ps           +10.4 ps          0
Hold, payload write pins at FF           +21.4 ps          +31.7 ps          +5 ps
Slew, capacitance (sign-off)             0 over            0 over            limits
Static drop, VDD / VSS (sign-off)        1.38 / 1.42%      1.50 / 1.53%      2%
Power, workload at TT (sign-off)         91.7 mW           100.5 mW          \-
Die area (sign-off)                      47,264 um2        47,777 um2        51,000 um2
Insertion delay                          333.1 ps          337.8 ps          350 ps
Skew among unscheduled flops             66.4 ps           33.0 ps           80 ps
Port registers from the mean arrival     25.3 ps           10.1 ps           5% of the period
Gated registers after the others, SS     +7.9 ps           +1.3 ps           10 ps
Context bank offset (intended -50 ps)    -49.7 ps          -46.1 ps          within 10 ps
Payload bank offset (intended 0 ps)      -5.7 ps           -0.1 ps           within 10 ps
Hold-buffer area of cell area            1.78%             3.05%             10%
SLVT share of cells                      2.6%              5.9%              35%
Spare cell groups                        90 (114.2 um2)    74 (93.9 um2)     about 1%
Synchronizer pairs adjacent              8 of 8            8 of 8            8
Utilization, aspect (placed)             56.7%, 1.301      56.4%, 1.301      56%, 1.3
Global route overflow                    0                 0                 0
Router violations after the ECO          0                 0                 0
Mutants, all modules / control           27 / 18           27 / 18           26 / 14
=======================================  ================  ================  ==============

S9 and S12 each ended in SIGNOFF PASS with 30 checks passed and the record
written. The worst endpoints of all three modes in S12 are in
``signoff_timing.rst``, and the verdict lines of the release runs in
``signoff_release.rst``. The figures of runs 19 and 25 and of the releases
before 1.1 are kept there, in the history of this file and in the records
named in the table.

3 Runs of rseq_wide
===================

The derivative ``rseq_wide`` is built by ``make VARIANT=wide`` in
``build/wide`` from the synthesized netlist of release 1.2. Its runs are
numbered on their own, W1 to W8, with the columns of section 1 from the
functional ECO round. Each was judged by the project's clock check on its
final layout, W3 also by the partial sign-off run Q1 (``--only
slack,electrical``), and W8 by the whole sign-off run SW1. W5 stopped at
global routing, and W6 and W7 were built in folders of their own on 4
threads. The flow's areas of the runs other than W8 were not kept.

====  ========  ==========  ========  ===============  ========  =====  =========  ====================
Run   Reached   Setup WNS   TNS       Hold WNS SS/FF   Overflow  DRC    Area       Record
====  ========  ==========  ========  ===============  ========  =====  =========  ====================
W1    final     -13.6 ps    -32.9 ps  +22.2 / +10.8    0         0      \-         wide_floorplan.rst
W2    final     +22.4 ps    0         +25.7 / +9.3     0         0      \-         wide_floorplan.rst
W3    final     +6.7 ps     0         +29.7 / +11.2    0         0      \-         wide_floorplan.rst
W4    final     -24.8 ps    -24.8 ps  +28.7 / +5.2     0         0      \-         wide_floorplan.rst
W5    grt       \-          \-        \-               failed    \-     \-         wide_floorplan.rst
W6    final     +28.7 ps    0         +30.6 / +7.3     0         0      \-         wide_floorplan.rst
W7    final     +6.7 ps     0         +29.7 / +11.2    0         0      \-         wide_floorplan.rst
W8    final     +6.7 ps     0         +29.7 / +11.2    0         0      26317 um2  wide_ir.rst
W9    final     -44.1 ps    -1494 ps  +21.6 / +6.6     0         0      \-         wide_ir.rst
W10   final     -70.0 ps    -133.9    +17.6 / +7.4     0         0      \-         wide_ir.rst
W11   final     +25.0 ps    0         +20.8 / +6.0     0         0      \-         wide_ir.rst
W12   final     +13.6 ps    0         +25.9 / +4.6     0         0      \-         wide_ir.rst
W13   final     -29.4 ps    -62.1 ps  +29.1 / +5.4     0         0      \-         wide_ir.rst
W14   final     -11.5 ps    -15.0 ps  +30.1 / +5.9     0         0      \-         wide_ir.rst
W15   final     +1.5 ps     0         +29.8 / +5.7     0         0      \-         wide_ir.rst
W16   final     -11.1 ps    -11.1 ps  +27.7 / +5.7     0         0      \-         wide_ir.rst
W17   final     +14.4 ps    0         +28.2 / +2.2     0         0      \-         signoff_wide.rst
====  ========  ==========  ========  ===============  ========  =====  =========  ====================

W8 was judged by the whole sign-off run SW1, which failed static drop
alone, and W9 to W17 by the project's clock check and partial sign-off runs
(``runs/wide_ir.rst``). From W14 on, the timing columns give the fourth, setup
round of the ECO. W9 to W13 were built in folders of their own, W14 and W15
in one, and W16 and W17 in ``build/wide``. W17 is the layout of
``rseq_wide``, judged by the whole sign-off run SW2. Their global routes left 2 to 74
edges over their adjusted capacity (67 in W17), each with free tracks, and
every run that reached the final layout routed without a violation.

4 Runs of rseq_eco1
===================

The functional ECO ``rseq_eco1`` is built by ``make VARIANT=eco1`` in
``build/eco1`` on rseq's final layout of run 40. Its patch runs are P1, P2
and E1 to E4 of the age stamp, each from rseq's final database, judged by
partial sign-off runs and, for E1 and E4, by whole runs
(``runs/eco1_patch.rst``), and E5 to E7 of the repair with the age stamp,
after the trial T1 of the whole flow on the repaired RTL
(``runs/eco1_fixes.rst``).

====  ===========  ===========  =======  ==============  ===========  ============================
Run   Sign-off     Cells added  Removed  Setup SS        Hold FF      Result
====  ===========  ===========  =======  ==============  ===========  ============================
P1    Q1           173          48       -86.9 ps        +10.4 ps     sweep path 4 gates longer
P2    Q2           146          19       -106.8 ps       -11.7 ps     multiplexers far from their
                                                                      registers
E1    Q3, SE1      146          19       +14.0 ps        +3.6 ps      two false cut points
                                                                      (equivalence), bare names
E2    Q5           161          19       -7.4 ps         +10.9 ps     far loads on the stamp
                                                                      select net
E3    Q6           225          19       -21.3 ps        +11.4 ps     reset into the parked stamp
E4    Q7, SE2      276          19       +28.9 ps        +10.6 ps     layout of release 1.4
T1    checks       \-           \-       +20.2 ps        +4.7 ps      whole flow on the repaired
                                         (flow)          (flow)       RTL: new outline and pins,
                                                                      context offset -7.1 ps
E5    port cones   1,554        363      +10.1 ps        \-           ``eg_ready`` 3 cells deep
                                         (extraction)                 into the tick's flop
E6    SE3          1,541        370      +25.6 ps        \-           rare endpoints missed:
                                         (extraction)                 rtl, equiv, gatesim fail
E7    SE4          1,660        393      +32.5 ps        +9.7 ps      layout of ``rseq_eco1``
                                                                      (release 1.5)
====  ===========  ===========  =======  ==============  ===========  ============================

Every patch run routed its touched nets without a violation. The cells added
count the added registers, gates, inverters and buffers.

5 Runs of rseq_wide_eco1
========================

The same ECO on rseq_wide's final layout W17 is built by ``make
VARIANT=wide_eco1`` in ``build/wide_eco1``, from the same patch in every run
(``runs/wide_eco1.rst``). Setup and hold are those of the sign-off's slack
check, or the patch stage's extraction where marked.

====  ===========  ===========  =======  ==============  ===========  ============================
Run   Sign-off     Cells added  Removed  Setup SS        Hold FF      Result
====  ===========  ===========  =======  ==============  ===========  ============================
WE1   QW1          1,448        381      +12.3 ps        +9.7 ps      repair buffered the trunk
                                                                      of ``eg_ready``'s tree
WE2   \-           \-           381      -29.6 ps        \-           every routed net held:
                                         (extraction)                 the patch's paths starve
WE3   QW3, SWE1    1,423        381      +30.3 ps        +9.7 ps      ``eg_ready``'s tree held;
                                                                      layout of ``rseq_wide_eco1``
WE4   \-           1,366        381      -4.7 ps         \-           every functional port's
                                         (extraction)                 tree held
WE5   \-           1,382        381      -5.7 ps         \-           fabric inputs' and
                                         (extraction)                 ``eg_ready``'s trees held
====  ===========  ===========  =======  ==============  ===========  ============================
