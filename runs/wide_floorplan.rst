.. ------------------------------------------------------------------------------
.. wide_floorplan.rst  rseq_wide floorplan, clock pins and egress, runs W1 to W8
.. ------------------------------------------------------------------------------

==============================================
rseq_wide: floorplan and clock pins, W1 to W8
==============================================

1 Runs
======

The derivative lays out the synthesized netlist of release 1.2 (the same
file, byte for byte) in the outline and arrangement of the specification,
section 11.1: receivers under the fabric pins, the lane banks in two rows of
six under them, the queue manager band, and the payload banks in two groups
of four along the south edge with the egress unit between them. Every run
goes from the floorplan to the final layout with ``make VARIANT=wide``. The
clock figures are those of ``scripts/check_clock_tree.py`` on each final
layout with extracted parasitics at SS, and the slacks are the flow's own
after the functional ECO round (SS setup, SS and FF hold), unless a partial
sign-off run is named.

====  ==========================================  =========  ======  =========  ====================
Run   Change                                      Insertion  Skew    Port regs  Flow WNS, hold SS/FF
====  ==========================================  =========  ======  =========  ====================
W1    Clock pins in the middle of the west edge   368.2 ps   43.7    14.5       -13.6, \- ps
W2    Both clock muxes fixed beside the pins      362.5 ps   47.2    16.6       +22.4, +25.7 / +9.3
W3    Clock pins in the middle of the north edge  344.7 ps   27.6    15.2       +6.7, +29.7 / +11.2
W4    W3, egress output registers in a region     372.9 ps   56.4    17.5       -24.8, +28.7 / +5.2
W5    W4, selects and slot registers held too     \-         \-      \-         global route failed
W6    W4 with selects, tree slew limit 55 ps      369.2 ps   46.4    21.1       +28.7, +30.6 / +7.3
W7    W3 again, 4 threads                         344.7 ps   27.6    15.2       +6.7, +29.7 / +11.2
W8    W3 settings in build/wide                   344.7 ps   27.6    15.2       +6.7, +29.7 / +11.2
====  ==========================================  =========  ======  =========  ====================

The limits are 350 ps of insertion and 80 ps of skew at SS, and 40 ps for the
port registers from the mean arrival.

2 Clock pins and muxes, W1 to W3
================================

W1 put the three clock pins in the middle of the APB group on the west edge,
level with the middle of the core. The placer took both clock muxes 188 um
away to (96.0, 189.8) um, next to the fabric pins: the 524 input registers of
the receivers sit on the ungated core root, and their pull on the mux's
output outweighed the clock pins. The tree started there, 35 ps later than
it would at the pins (its shortest latency was 61.9 ps against 26.6 ps in
W2), and its insertion reached 368.2 ps. The worst flow path, the attribute
store's read into ``enq_attr``, lost 63 ps to the difference between launch
and capture clocks.

W2 fixes each mux's output gate in the row next to the clock pins before
global placement (``flow/clock_mux_place.tcl``, set by ``CLOCK_MUX_REACH``).
The tree then starts at the pins, but the context banks, whose group is
scheduled 50 ps ahead of the registers, span 157 um under the north strip,
120 to 200 um from the west edge. Tapped from the root net, the group still
came 76.3 ps late: the tap's wire to the group's gate and the gate took
90.7 ps, and a 60 ps balance buffer evened the two branches of the group. The
latest sink was a slot bank at 362.5 ps.

W3 moves the clock pins, with ``scan_mode``, to the middle of the north edge,
between planes 1 and 2 and 16 um above the middle of the lane rows. The
muxes stay fixed beside them. The insertion falls to 344.7 ps, the skew to
27.6 ps, and the context group meets its aim within 1 ps before the ECO.

===========================  ==========  ==========  ==========
Figure                       W1          W2          W3
===========================  ==========  ==========  ==========
Core mux output from pins    188.3 um    1.2 um      2.4 um
Shortest tree latency (CTS)  61.9 ps     26.6 ps     26.9 ps
Mean register arrival        347.5 ps    331.6 ps    336.9 ps
Context group from its aim   +0.3 ps     +76.3 ps    -0.8 ps
Insertion                    368.2 ps    362.5 ps    344.7 ps
===========================  ==========  ==========  ==========

3 Egress output registers, W4 to W6
===================================

The partial sign-off run Q1 (``--only slack,electrical``) on W3 passed. Its
worst class at SS was ``eg_ready`` into the egress output registers, at
+6.8 ps with 530 endpoints below +80 ps, against +33.7 ps in ``rseq``. The
531 output registers spread over 123 x 88 um, from 69.7 to 192.7 um across
and up to 90 um above the south edge, where their select inputs come from
the slot registers in the payload channels. The tree of ``eg_ready`` to them
carried four hold buffers at its root, two from the repair after the tree
and two from the shift-mode ECO round, 74 ps at SS.

W4 held the output registers in a region 12 um deep along the 51 um of
egress pins. They stayed there (102.7 to 144.4 um across), but the insertion
rose to 372.9 ps on the egress slot registers, which sit under the egress
gate in the payload channels at both edges, and one select left behind its
register drove 17 fF at 187 ps of slew (-24.8 ps). W5 held the selects with
their registers and put the slot registers between the payload groups as
well: global routing failed, with 6,876 nets to cross into the 47 x 86 um
gap over 4,300 tracks. W6 kept the W4 region with the selects and tightened
the tree's slew limit to 55 ps. Its slacks improved (+28.7 ps), but the
insertion stayed at 369.2 ps.

No region was kept: each one moved the egress gate and lengthened its
branch past the insertion limit. The W3 arrangement stands. In W17, whose ECO
rounds aim at 25 ps of setup (``runs/wide_ir.rst``), ``eg_ready`` into the
egress output registers has +32.6 ps at SS, against +33.7 ps in ``rseq``.

4 Run W8
========

W8 is W3's arrangement built in ``build/wide`` with the committed settings
at 8 threads. W7 had shown that W3's layout repeats exactly at 4 threads.
The whole sign-off run SW1 on W8 passed every check but static drop on VSS
(2.265%). The runs that mended it, W9 to W17, are in ``runs/wide_ir.rst``,
and W17 is the layout of ``rseq_wide``.
