.. ------------------------------------------------------------------------------
.. speed_grade_start.rst  release 1.1 laid out at 800 ps, run 34
.. ------------------------------------------------------------------------------

=====================================================
Speed grade 1.25 GHz: starting point, run 34
=====================================================

1 Run
=====

Run 34 lays out the RTL and flow of release 1.1 with only the period of
core_clk changed from 889 ps to 800 ps (commit f8c7206), from synthesis
through routing and both ECO rounds. The partial sign-off run Q34
(``--only slack,electrical,power``) timed it in all three modes at SS, TT
and FF. Every figure below is from Q34 unless it names the project's checks
on the same layout.

Before the run, the slacks of run 33 with 89 ps taken from each setup figure
gave 957 failing endpoints at SS, with a worst of -46.8 ps. That estimate
keeps run 33's cells. Laid out at 800 ps, the repair after the tree met the
period by itself: it resized 16,468 instances, 11,408 of them by threshold
voltage, and the SLVT share rose from 2.6% to 12.6%. No endpoint fails in
any mode or corner.

The worst slacks by mode and corner are listed below, in ps.

========  ==========  ==========  ==========  ========  ========  ========
Mode      Setup SS    Setup TT    Setup FF    Hold SS   Hold TT   Hold FF
========  ==========  ==========  ==========  ========  ========  ========
func      +27.3       +112.1      +153.5      +29.0     +22.7     +9.0
shift     +6,130.1    +6,390.5    +6,511.4    +25.0     +22.7     +9.0
capture   +6,130.1    +6,390.5    +6,511.4    +25.0     +22.7     +9.0
========  ==========  ==========  ==========  ========  ========  ========

2 Path classes at SS
====================

The table lists every class of setup endpoints in func at SS with less than
80 ps of slack, in the classes that the 89 ps estimate named. No class has a
negative slack, so every TNS is 0. The bound is read from the worst path of
each class (cell delays at SS with derates, in ps).

==============================================  =========  ======  ================================================
Class                                           Endpoints  WNS     Bound of the worst path
                                                below +80
==============================================  =========  ======  ================================================
``eg_ready`` into ``eg_data`` and the other     538        +27.3   Fanout and the load enable. Five buffer and
egress output registers                                            inverter stages to 539 flops take 110 ps, the
                                                                   enable and its hold multiplexer with the reset
                                                                   another 85 ps. The reference pin of the port
                                                                   delay arrives 54 ps after the capturing flop
``fab*_valid`` into ``inq_data``, ``inq_head``  454        +27.6   Fanout of the load enable (100 ps) and the load
and the receiver unit gates' enables                               multiplexer (29 ps), then four hold buffers
                                                                   (128 ps) that the same D pin needs for
                                                                   ``fab*_data`` at FF, whose minimum input delay
                                                                   is 0
``wb_release_mask`` into ``timeout_count_inc``  10         +37.6   Logic depth, 19 cells (610 ps): the release
and ``slide_drop_count``                                           count and two 12-bit subtractions
Context bank read into ``wb_expected``,         114        +45.6   SRAM clock to output (240 ps with the 10%
``wb_bitmap``, ``wb_slots``, ``wb_stamp``,                         derate) and logic depth, 17 cells (486 ps).
``wb_release_mask``                                                The bank clock is 9 ps after the capturing flop
``u_qm.count`` into ``turn_mc``                 4          +52.8   Logic depth, 17 cells (582 ps), from a count
                                                                   flop of drive 1 (96 ps clock to output)
``u_buf.wr_turn`` into the payload write pins   3          +60.7   Fanout of the bank select (two stages of 57 and
                                                                   41 loads, 206 ps), and three hold buffers
                                                                   (149 ps) on the write data pin
``u_rx*.hdr_ctx`` into ``cmp_seq_slot``         2          +74.9   Logic depth, 15 cells (514 ps): context match,
                                                                   grant, sequence select and decode
``wb_release_mask``, ``wb_slots`` into          7          +75.3   Logic depth, 16 cells (571 ps)
``order_cells``
``u_rx*.drop_free_valid`` into ``u_alloc``      0          +103.4  (not below +80 ps)
==============================================  =========  ======  ================================================

The two port classes are the block's worst paths. Their budget in absolute
time is the period less the port delay, the 27 ps uncertainty, the setup
time and the 49 to 54 ps by which the port delay's reference pin (the mean
core arrival, taken late) follows the capturing flop (taken early): about
247 ps for ``eg_ready`` and 290 ps for the fabric inputs at 800 ps.

3 Context banks
===============

The context and slot banks share one clock, intended 50 ps before the mean
arrival, and the checks measured -53.8 ps. At SS the read side (bank read
into the write-back registers) has +45.6 ps and the write side (the issue
and the write-back into the bank pins) +89.6 ps. At FF the write side's hold
is +9.0 ps (``wb_slots`` into a slot bank's ``wd_in``), the block's worst
hold. An offset moves about 0.55 of its SS value at FF, so a deeper offset
that balanced the two setup sides (about -72 ps) would take about 12 ps from
that hold. The -50 ps intent keeps at least +10 ps on each side at SS, and
the read side stays inside c2.

4 Other figures
===============

The other figures of run 34 are listed beside those of run 33 at 889 ps.

=====================================  ============  ============  =======
Figure                                 Run 33        Run 34        Limit
=====================================  ============  ============  =======
Standard-cell power, workload at TT    18.69 mW      21.65 mW      24.0 mW
Power, workload at TT                  91.68 mW      99.99 mW      \-
Hold, payload write pins at FF         +21.4 ps      +22.2 ps      +5 ps
Insertion delay (checks)               333.1 ps      344.1 ps      350 ps
Skew among unscheduled flops (checks)  66.4 ps       59.7 ps       80 ps
Port registers from the mean arrival   25.3 ps       23.0 ps       40.0 ps
Gated after free registers, SS / FF    +7.9 / +4.4   +5.6 / +2.3   10 ps
Context / payload offset (checks)      -49.7 / -5.7  -53.8 / +2.5  10 ps
Hold-buffer area of cell area          1.78%         3.07%         10%
SLVT share of cells                    2.6%          12.6%         35%
Standard cells, final                  9,931.6 um2   10,088.6 um2  \-
=====================================  ============  ============  =======

Run 33's power is at 1.125 GHz and run 34's at 1.25 GHz. Run 33's figures
are from S9 and its checks. Run 34's checks are ``make -k checks`` and the
skew schedule report on its final layout.
