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
====  ========  ==========  ========  ===============  ========  =====  =========  =========================

Run 5 is the first detailed route, before the ECO stage existed; runs 6 to
12 give the figures after the ECO stage. Run 7 took in an RTL change of the
egress head slot and nothing of the flow. Runs 9 to 12 were
judged by whole sign-off runs.

2 Last run
==========

Run 12 has the clustered SRAM branches, the APB tree balanced to the core
tree, hold repair in shift mode, an ECO on the global routes' guides with an
ECO hold margin of 15 ps, M5 and M6 straps every 5.4 um with M8 and M9 every
16.2 um, FAx1 barred and the scan joints' nets renamed. Before the ECO stage
its routed layout read +96.7 ps of setup and -40.2 / -35.1 ps of hold at
SS / FF. Its stage times on 8 threads are given below.

=========  ======
Stage      Time
=========  ======
synth      29 s
floorplan  5 s
grid       2 s
place      23 s
cts        20 s
repair     55 s
grt        37 s
route      40 s
eco        101 s
final      12 s
=========  ======

The GDS merge takes about two minutes more, the views about a minute and a
whole sign-off run about 50 minutes. The figures of the whole sign-off run
and of the project's scripts on run 12 are these, the clock figures with
the extracted parasitics of the slow corner.

=======================================  ================  ==============
Figure                                   Run 12            Limit
=======================================  ================  ==============
Setup slack (sign-off, all corners)      +16.1 ps          0
Hold slack (sign-off, all corners)       +8.8 ps           0
Static drop, VDD / VSS (sign-off)        1.55 / 1.62%      2%
Slew over the limit (sign-off, SS)       4 pins, 486 ps    320 ps
Insertion delay                          312.2 ps          350 ps
Skew among unscheduled flops             45.4 ps           80 ps
Port registers from the mean arrival     12.6 ps           44.45 ps
Context bank offset (intended -50 ps)    -45.6 ps          within 20 ps
Hold-buffer area of cell area            1.36%             10%
SLVT share of cells                      1.8%              35%
Synchronizer pairs adjacent              7 of 8            8
Global route overflow                    0                 0
Router violations after the ECO          0                 0
=======================================  ================  ==============

The sign-off run passed slack, clocks, DRC, LVS, routing, drop, power,
equivalence and crossings, and failed electrical (four pins over the slew
limit, on nets that detour around the top of the west payload bank, see
``eco_slew.rst``) and mutants, which is a matter of the testbench. The
reset synchronizer of the APB domain ended two rows apart after legalizing,
so the synchronizer check fails on that pair.
