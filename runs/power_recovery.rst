.. ------------------------------------------------------------------------------
.. power_recovery.rst  register clock gating and its tree, runs 26 to 33
.. ------------------------------------------------------------------------------

=================================================
Power recovery by register clock gating, 26-33
=================================================

1 Starting point
================

The breakdown of layout run 25 (``runs/power_breakdown.rst``) put 32.35 mW
in the standard cells at the workload, at the typical corner. Flop clock pins
took 15.9 mW and the clock tree 7.3 mW. About 10,300 of the flops are storage
whose entries load in well under 1% of the cycles (the attribute store, the
egress cell slots and the release FIFO), yet took the clock in the 81% to 93%
of the cycles in which their unit's gate was on. The breakdown estimated
14.6 mW of saving from register clock gates on four groups.

2 RTL change
============

Commit 17c35b8 puts a clock gate in front of each attribute store entry
(256 gates of 20 flops), each release FIFO entry (256 of 8), each 128-bit word
of an egress slot and each slot's attributes (27) and each half of a
receiver's even beat (8 of 64). The gates hang on their unit's gated clock.
Each enable is the register's load condition with the reset, and the hold
multiplexers are gone. The bench passed all twelve runs unchanged. Synthesis
gave 45,417 cells (558 clock gates), and the standard cells' area fell from
11,558 um2 (run 25, final) to 10,400 um2 (run 26, final).

The release FIFO was gated by entry, not by row of 16 entries, which the
breakdown estimated at 0.4 mW more saving. A row gate keeps each entry's hold
multiplexer, whose enable the gate would then have to repeat.

3 Runs
======

The runs are listed below with what each changed and what it showed. Runs
26 to 29, 32 and 33 were built in the working folder from the commits named,
runs 30 and 31 in a second checkout on 4 threads. The partial sign-off runs
Q28 to Q33 (``--only slack,electrical,power``) give the power at the
workload, at the typical corner.

====  ==================================================  ==================================================
Run   Change                                              Result
====  ==================================================  ==================================================
26    Gated RTL, flow unchanged                           7,268 hold buffers, 5.34% of the cell area; the
                                                          shift round alone put in 3,742
27    Scan chains keep each register gate's flops         Hold buffers 2.02%. Context group at -33.0 ps
      together (41a6d80)                                  (FAIL, 17 ps from -50), gated registers 9.2 ps
                                                          after the others at SS. The tree builder had
                                                          sized 281 register gates up to the dual-clock
                                                          ICGs (x4DC to x8DC)
28    Dual-clock ICGs barred; the tree step's trim may    Context -50.2 ps, payload +8.9 ps. Standard
      drop its last delay cell (18a4b05)                  cells 19.18 mW (Q28). Hold -1.2 ps at FF on a
                                                          payload write pin (Q28)
29    Post-route trim of the SRAM trunks, the ECO reads   Context -49.3, payload -0.9 ps. Standard cells
      its extraction back, 30 ps of hold uncertainty on   19.17 mW, slack passes in all modes and corners,
      the payload banks' clock pins (e4bbd62)             payload write hold +10.4 ps at FF (Q29)
30    Power recovery of data cells in the ECO (not        3,065 cells resized (1,696 down, 955 in Vt, 414
      kept)                                               up), cell area -0.1%. Standard cells 19.12 mW
                                                          (Q30), 0.05 mW below run 29
31    Clock tree also takes BUFx4f and BUFx6f             Standard cells 18.85 mW, tree 4.44 mW (Q31);
                                                          insertion 326.6 ps, gated registers +7.1 ps
32    Run 31 in the working folder on 8 threads           Same final DEF figures and sign-off power as
      (626846a)                                           run 31 (Q32)
33    Pins in the order of release 1.0.1 (d072fd3)        Standard cells 18.69 mW, setup +42.1 ps, hold
                                                          +9.5 ps (Q33); insertion 333.1 ps, skew
                                                          66.4 ps, gated registers +7.9 / +4.4 ps at
                                                          SS / FF
====  ==================================================  ==================================================

4 Causes and fixes
==================

Scan order. Chains stitched by location alone ran from one entry's flops to
the next entry's at almost every step, and in shift mode each such step is a
path between two gated branches whose clocks differ by a few picoseconds at
FF. The stitch now takes the flops of each clock net of at most 128 sinks as
one block, placed in the walk at its centre (``SCAN_CLUSTER_MAX``). A shift
path between gated branches then comes once for each gate.

Gate size. The tree builder sizes clock gates to balance its levels, and it
chose the dual-clock ICGs, whose clock pin loads the tree with 6 fF against
2.2 fF for ICGx1 to ICGx5. A gate in front of 20 flops (9.8 fF of clock pins)
would then cost most of what it saves. The layout bars them
(``LAYOUT_DONT_USE``), and the builder kept 315 gates at ICGx2, 130 at ICGx3
and 45 at ICGx4.

Schedule. The gated storage made the tree about 15 ps deeper, and the context
group's tap at the root left it 16 ps early, so the tree step put in a delay
cell, which overshot by 11 ps. The trim may now drop that cell. On the routed
layout the payload group still landed +8.8 ps from its intent, and the write
hold at FF followed it. The ECO's functional round now reads its extraction
back, chooses each group's trunk buffer again from the extracted routes
(``flow/skew_trim.tcl``), and routes the swapped cells with its repairs. The
trim took the payload trunk from BUFx12f SLVT to RVT and dropped its delay
cell, which brought the group to -0.9 ps.

Write hold. Sign-off timed the payload banks' clock 15 ps later at FF than the
flow's own extraction did (228.8 against 213.7 ps at ``u_pay_bank0``), on the
long branch wire. The hold uncertainty on the banks' clock pins in the ECO
rounds went from 22 to 30 ps.

Data cells. The ECO's power recovery (``repair_timing -recover_power``,
keeping 30 ps of setup) resized 3,065 cells and saved 0.05 mW, because the
data logic draws 3.9 mW, most of it switching on wires and pins that a
smaller cell does not change, and SLVT cells are 2.8% of the cells. It was
left out. The breakdown had bounded a Vt swap outside the clock tree at
0.18 mW.

Leaf buffers. In run 29 the tree's 327 BUFx8 SLVT leaves drew 2.2 mW, most
driving a few dozen clock pins over a few microns. With BUFx4f and BUFx6f in
the tree builder's list, 221 and 131 of them took the leaves, and the tree
drew 4.44 mW against 4.82 mW (run 31).

Pins. The pin placer chose new places and a new order along each edge for
the smaller die. The pins now keep the order of release 1.0.1 on each edge,
taking the places that the placer chose (``flow/pin_order.tsv``), so the
chip's connections to the block keep their order.

5 Clock tree behind the gates
=============================

The register gates take their clock from their unit's tree like any flop, so
the builder balances each gate with its subtree's latency against the unit's
other registers. The mean arrivals (skew schedule report, extracted
parasitics) are listed below.

======  ======================  ======================  ======================
Corner  Run 29: gated, others   Run 33: gated, others   Difference, 29 / 33
======  ======================  ======================  ======================
SS      319.8, 313.2 ps         311.4, 303.4 ps         +6.5 / +7.9 ps
TT      243.3, 240.4 ps         236.0, 230.4 ps         +2.8 / +5.6 ps
FF      202.7, 201.8 ps         196.0, 191.5 ps         +0.9 / +4.4 ps
======  ======================  ======================  ======================

At run 29, 418 register gates drive their 8 or 20 flops with no buffer, and
the rest drive one to four leaf buffers. In Q29 the 547 register gates took
0.29 mW and the tree's 553 buffers 4.47 mW, so the whole tree drew 4.81 mW
against 7.31 mW in S6.

The gates stand beside their flops, where the placer put them with their
enables and loads. The table below gives, for run 33, each group's flops per
gate, how many gates drive their flops with no buffer, and the mean and
largest Manhattan distance from a gate to its flops.

=================================  =====  ==========  =========  ===========  ===========
Gate group                         Gates  Flops each  No buffer  Mean (um)    Largest (um)
=================================  =====  ==========  =========  ===========  ===========
Release FIFO entries               256    8           256        1.5          4.6
Attribute store entries            256    20          231        6.8          31.3
Egress slot attributes             3      20          3          3.3          6.6
Egress slot words                  24     128         0          16.6         93.8
Receiver even beat halves          8      64          0          25.2         75.2
=================================  =====  ==========  =========  ===========  ===========

An egress word's flops spread along the band between the payload rows, next
to the gearbox that reads them, and a receiver's even beat spreads along the
west strip beside its input register, so those gates drive two to five leaf
buffers each. The clock wires keep to M5
to M7 as in release 1.0.1 (``CLOCK_ROUTING_LAYERS``), estimated on M5 in the
tree step. The APB tree was balanced to 325.2 ps against 319.3 ps for the core
registers in the tree step of run 33, with 7 delay buffers.

Hold repair put no buffer on a D pin of the gated storage. Of the 2,399 hold
buffers of run 29, 241 sit in shift paths into the gated storage's SI pins
(0.002 mW in Q29, since they switch only with the stored data), and all
2,399 drew 0.38 mW. The hold buffers are 1.97% of the cell area (2.01% in
run 25).

6 Result
========

The whole sign-off run S9 on run 33 (``make signoff SIGNOFF_FLAGS=--record``)
gave the figures below beside S6 on run 25. The standard cells are
``power_mw`` less ``macro_power_mw``.

========================================  ================  ================
Figure                                    Run 25 (S6)       Run 33 (S9)
========================================  ================  ================
Standard cells at the workload, TT        32.35 mW          18.69 mW
Of which flop clock pins (estimate)       15.89 mW          4.97 mW
Of which clock tree buffers               7.28 mW           3.99 mW
Of which clock gates                      0.03 mW           0.36 mW
Block with the specification's SRAMs      52.05 mW          38.39 mW
``power_mw`` (SRAMs counted twice)        105.61 mW         91.68 mW
Setup, func, SS                           +30.9 ps          +42.1 ps
Hold, all modes, FF                       +10.7 ps          +9.5 ps
Payload write pins, hold at FF            +10.7 ps          +21.4 ps
Insertion delay, SS                       313.1 ps          333.1 ps
Skew among unscheduled flops              29.7 ps           66.4 ps
Port registers from the mean arrival      12.9 ps           25.3 ps
Context / payload offset, SS              -50.3 / +6.1 ps   -49.7 / -5.7 ps
Hold-buffer area                          2.01%             1.78%
SLVT share                                5.1%              2.6%
Die area                                  50,643 um2        47,264 um2
Synthesized cells                         64,638            45,396
========================================  ================  ================

The standard cells fell by 13.67 mW (42%), against the 24.0 mW target. The
flop clock pins gave 10.9 mW of it and the clock tree 3.3 mW, while the
register gates cost 0.32 mW and the flops' data and output power rose by
0.6 mW. By unit, the queue manager fell from 8.88 to 2.36 mW, the egress from
7.08 to 3.52 mW and the release FIFO from 3.50 to 0.70 mW. The breakdown's
estimate of 14.6 mW assumed the tree's leaf buffers would go with the gated
sinks. The standard cells by unit are listed below, as printed by ``python3
scripts/power_breakdown.py --run build/signoff/rseq --compare
runs/power_run25.tsv`` (the same figures in Q33 and S9).

====================  ===========  ===========  =========
Unit                  Run 25, mW   Run 33, mW   Change mW
====================  ===========  ===========  =========
u_rx0                 1.311        1.133        -0.178
u_rx1                 1.397        1.200        -0.197
u_rx2                 1.354        1.118        -0.236
u_rx3                 1.328        1.134        -0.195
u_ctx                 3.074        3.105        +0.031
u_ctx.u_release_fifo  3.498        0.698        -2.800
u_buf                 3.297        3.376        +0.079
u_alloc               0.869        0.837        -0.031
u_qm                  8.880        2.364        -6.515
u_egress              7.080        3.519        -3.561
u_csr                 0.054        0.042        -0.013
u_regfile             0.004        0.005        +0.002
top                   0.204        0.154        -0.050
Standard cells        32.351       18.685       -13.665
====================  ===========  ===========  =========


Not checked: the flop clock-pin split is an estimate, the activity has no
glitches, and the SRAM powers are those of the abstract models.
