.. ------------------------------------------------------------------------------
.. power_breakdown.rst  power of layout run 25 by kind, unit and register
.. ------------------------------------------------------------------------------

==================================
Power breakdown of layout run 25
==================================

1 Source
========

Every figure below comes from the sign-off run S6 on layout run 25 (commit
3853b70, release 1.0.1), unless it names the load-share run L1. S6 gives the
power of each instance at the typical corner with the activity of the
workload run on the final netlist (``power/instances.tsv``), the activity
itself (``activity/activity.tcl``), the final netlist (``layout/final.v``)
and ``report.json``. L1 is the same workload test of the unchanged bench
(``+test=workload``, seed 1) on the RTL of commit 3853b70 in the simulator,
with ``scripts/load_shares.sv`` bound into the top. No design change was made
and sign-off was not run again.

The tables in sections 2 to 7 are printed by ``scripts/power_breakdown.py``
and copied here unchanged, except the sums of section 7.4. They were made
with the commands below.

::

    git archive 3853b70 rtl tb | tar -x -C build/power/tree_3853b70
    make load-shares LOAD_SHARES_TREE=build/power/tree_3853b70 \
        LOAD_SHARES_DIR=build/power/load_shares_3853b70
    python3 scripts/power_breakdown.py --shares build/power/load_shares_3853b70/sim.log

The SRAM figures rest on the kit's abstract SRAM models and are estimates.
The workload run has no cell delays, so glitch power is left out of every
figure.

2 Reading of power_mw
=====================

The 105.61 mW of ``power_mw`` counts each SRAM twice. The SRAM models carry
energy tables, which give 53.56 mW at the workload, and the sign-off adds the
specification's 19.7 mW (``power.macro_mw`` in ``signoff/rseq.limits.toml``,
doc/plan.rst 12.8) on top of them. The standard cells are ``power_mw`` less
``macro_power_mw``, and the block at the specification's SRAM figures is the
standard cells plus 19.7 mW. The parts of ``power_mw`` are given below.

=============================================================  ======
Part                                                               mW
=============================================================  ======
SRAM models, fakeram7_128x64 x 12                               35.70
SRAM models, fakeram7_256x32 x 1                                 2.62
SRAM models, fakeram_256x128 x 8                                15.23
SRAM figures added as power.macro_mw                            19.70
Standard cells                                                  32.35
power_mw                                                       105.61
Block at the SRAM figures (standard cells and power.macro_mw)   52.05
=============================================================  ======

The twelve blocks of the chip draw 388 mW of standard-cell power at this
workload, and 625 mW with the specification's SRAM figures.

3 Standard cells by kind
========================

The clock tree is found by tracing the clock nets from ``core_clk``,
``pclk`` and ``scan_clk`` through buffers, inverters, the two clock muxes
(one OA222 each) and the unit gates down to the clock pins of flops and
SRAMs. Every traced cell drives a clock net, and no clock net reaches a data
pin. The other kinds follow the layout tool's names. ``hold*`` are hold
buffers, ``rebuffer*``, ``load_slew*`` and ``split*`` are repair buffers and
``input*`` and ``output*`` port buffers. Cells that repair rebuilt
(``remap*``) carry logic and count as data logic. An instance that fits no
rule stops the script.

The split of a flop's internal power into its clock pin and the rest is an
estimate, because the timer reports internal power per instance. It uses
the 1,420 flops whose D and QN never toggle in the workload, which spend
their whole internal power on the clock pin. Their median energy per clock
toggle, 0.604 fJ for SDFHx1 RVT and 0.635 fJ for LVT, times each flop's own
clock toggle rate gives its clock pin power. For 12,279 flops, mostly those
that hold a 1, that product is above the flop's internal power, because the
timer weights the clock pin's state tables with independent D and QN
probabilities. Their whole internal power is then taken as clock pin power.
The 79 flops of masters without a static flop take the SDFHx1 RVT figure.

The standard cells by kind are listed below. The clock tree with the unit
gates (7.31 mW), the flops (16.81 mW) and the rest (8.23 mW) are exactly the
report's ``clock_power_mw``, ``sequential_power_mw`` and
``combinational_power_mw``, and the script stops when the first two differ
by more than 0.01 mW.

=======================================  ======  ===========  ============  ==========  ========  =======
Kind                                      Cells  Internal mW  Switching mW  Leakage mW  Total mW    Share
=======================================  ======  ===========  ============  ==========  ========  =======
Clock tree buffers, inverters and muxes     395        2.077         5.188       0.014     7.280   22.5 %
Unit clock gates                             11        0.021         0.010       0.000     0.031    0.1 %
Flops, clock pin (estimate)               15574       15.885         0.000       0.000    15.885   49.1 %
Flops, data and output                                 0.473         0.442       0.006     0.922    2.8 %
Data logic                                49128        1.131         2.693       0.026     3.851   11.9 %
Hold buffers                               2937        0.304         0.206       0.000     0.510    1.6 %
Repair buffers                             4817        0.409         2.965       0.016     3.390   10.5 %
Port buffers                               1125        0.105         0.376       0.001     0.482    1.5 %
Scan joints and output gates                 18        0.000         0.000       0.000     0.000    0.0 %
Spare cells                                1224        0.000         0.000       0.000     0.000    0.0 %
Tie cells                                   110        0.000         0.000       0.000     0.000    0.0 %
Fill, decap and tap                      126638        0.000         0.000       0.000     0.000    0.0 %
Standard cells                           201977       20.406        11.881       0.064    32.351  100.0 %
SRAM models                                  21       49.806         1.044       2.707    53.557
Table total                              201998       70.212        12.925       2.771    85.908
=======================================  ======  ===========  ============  ==========  ========  =======

The clock takes 72% of the standard-cell power, 15.9 mW in the flops'
clock pins and 7.3 mW in the tree. The flops' data and output power is
0.9 mW, and leakage is 0.06 mW. The clock pin energy by flop master is given
below.

========================  =====  ============  ===================  ============  ===========
Master                    Flops  Static flops  fJ per clock toggle  Clock pin mW  Internal mW
========================  =====  ============  ===================  ============  ===========
DFFASRHQNx1_ASAP7_75t_R       3             0         (SDFHx1 RVT)         0.002        0.002
DFFASRHQNx1_ASAP7_75t_SL      1             0         (SDFHx1 RVT)         0.001        0.002
DFFHQNx1_ASAP7_75t_R          8             0         (SDFHx1 RVT)         0.006        0.006
DFFHQNx2_ASAP7_75t_R          4             0         (SDFHx1 RVT)         0.000        0.000
SDFHx1_ASAP7_75t_L           48             4                0.635         0.050        0.053
SDFHx1_ASAP7_75t_R        15229          1389                0.604        15.557       15.968
SDFHx1_ASAP7_75t_SL          21             0         (SDFHx1 RVT)         0.023        0.032
SDFHx2_ASAP7_75t_L           17             1                0.635         0.020        0.021
SDFHx2_ASAP7_75t_R          188            25                0.604         0.167        0.184
SDFHx2_ASAP7_75t_SL          14             0         (SDFHx1 RVT)         0.015        0.022
SDFHx3_ASAP7_75t_L            4             0         (SDFHx1 RVT)         0.004        0.005
SDFHx3_ASAP7_75t_R           13             1                0.603         0.012        0.015
SDFHx3_ASAP7_75t_SL           1             0         (SDFHx1 RVT)         0.001        0.002
SDFHx4_ASAP7_75t_L            3             0         (SDFHx1 RVT)         0.003        0.006
SDFHx4_ASAP7_75t_R            9             0         (SDFHx1 RVT)         0.011        0.015
SDFHx4_ASAP7_75t_SL          11             0         (SDFHx1 RVT)         0.012        0.026
========================  =====  ============  ===================  ============  ===========

4 Standard cells by unit
========================

Registers, SRAMs and unit gates keep their unit in their names, and a unit
gate belongs to the unit it clocks. Synthesis and the layout tool name most
logic and buffers without a unit. Such a cell takes the unit that most of
the cells it drives belong to, following unnamed cells down to named ones,
and a cell that drives only ports takes the unit of most of its drivers. A
clock tree cell is shared out among the units of the sinks below it, and the
cells above the unit gates belong to ``top``, which also holds the reset
synchronizers, clock muxes, scan joints and spare cells. How the netlist
instances found their unit is counted below.

===================================================  =========
Found                                                Instances
===================================================  =========
By its name                                              16963
By most of its loads                                     57569
By most of its drivers                                     828
None (counted as top)                                        0
Clock tree cells, shared out by their sinks instead        395
===================================================  =========

The standard cells by unit are listed below, in mW.

====================  =====  ==========  ==========  ======  ==========  =======  =====  ========  =======
Unit                  Cells  Clock tree  Clock gate   Flops  Data logic  Buffers  Other  Total mW    Share
====================  =====  ==========  ==========  ======  ==========  =======  =====  ========  =======
u_rx0                  2284       0.266       0.003   0.611       0.106    0.326  0.000     1.311    4.1 %
u_rx1                  2379       0.309       0.003   0.638       0.151    0.296  0.000     1.397    4.3 %
u_rx2                  2284       0.297       0.003   0.609       0.092    0.353  0.000     1.354    4.2 %
u_rx3                  2519       0.294       0.003   0.603       0.132    0.297  0.000     1.328    4.1 %
u_ctx                  7235       0.742       0.004   1.056       0.967    0.305  0.000     3.074    9.5 %
u_ctx.u_release_fifo   6994       1.009       0.000   2.435       0.042    0.013  0.000     3.498   10.8 %
u_buf                  4141       0.189       0.002   0.013       1.264    1.829  0.000     3.297   10.2 %
u_alloc                3792       0.236       0.003   0.574       0.048    0.007  0.000     0.869    2.7 %
u_qm                  26107       2.212       0.005   6.111       0.327    0.224  0.000     8.880   27.4 %
u_egress              14940       1.494       0.005   4.131       0.720    0.729  0.000     7.080   21.9 %
u_csr                   884       0.031       0.001   0.021       0.002    0.000  0.000     0.054    0.2 %
u_regfile               445       0.002       0.000   0.002       0.000    0.000  0.000     0.004    0.0 %
top                    1335       0.198       0.000   0.003       0.000    0.002  0.000     0.204    0.6 %
Standard cells        75339       7.280       0.031  16.807       3.851    4.382  0.000    32.351  100.0 %
====================  =====  ==========  ==========  ======  ==========  =======  =====  ========  =======

The queue manager and the egress take half of the standard-cell power,
nearly all of it in the clock of their storage. The logic and buffers of
``u_buf`` (3.1 mW) feed the pins of the payload banks, and 2.7 mW of it is
the switching of their wires and pins.

5 Register groups and largest consumers
=======================================

The register groups named for this study and the six next largest are
listed below. The clock duty is the mean clock toggle rate of the group's
flops over that of ``core_clk``.

==========================  =====  ========  ===========  ============  ==========
Group                       Flops  Total mW  uW per flop  Clock pin mW  Clock duty
==========================  =====  ========  ===========  ============  ==========
u_qm.attr_store              5120     5.336        1.042         5.333      81.4 %
u_egress.slot_*              3132     3.404        1.087         3.343      81.1 %
u_ctx.u_release_fifo.store   2048     2.395        1.169         2.394      93.2 %
u_rxN.pair_data              1024     1.051        1.026         0.859      62.5 %
u_rxN.inq_data                512     0.624        1.219         0.434      62.5 %
u_rxN.even_beat               512     0.490        0.957         0.430      62.5 %
u_egress.eg_data              512     0.690        1.348         0.563      81.1 %
u_qm.head_*                   200     0.214        1.068         0.210      81.4 %
u_qm.second_*                 200     0.209        1.043         0.208      81.4 %
u_ctx.wb_slots                128     0.209        1.635         0.162      93.2 %
u_ctx.hold_slots              128     0.197        1.538         0.162      93.2 %
u_ctx.order_cells             128     0.165        1.286         0.162      93.2 %
u_alloc.written_map           256     0.212        0.828         0.212      63.1 %
u_alloc.free_map              256     0.203        0.795         0.203      63.1 %
u_qm.count                     72     0.079        1.095         0.078      81.4 %
u_qm.tail_cell                 64     0.067        1.041         0.066      81.4 %
u_alloc.group_first            64     0.055        0.852         0.054      63.1 %
u_rxN.hdr_seq                  48     0.041        0.845         0.039      62.5 %
u_rxN.hdr_ctx                  36     0.036        0.990         0.031      62.5 %
u_ctx.wb_release_mask          17     0.026        1.534         0.022      93.2 %
All flops                   15574    16.807        1.079        15.885
==========================  =====  ========  ===========  ============  ==========

The largest consumers among the register groups and each unit's clock tree,
data logic and buffers are given below.

===================================  =====  ======
Consumer                                mW   Share
===================================  =====  ======
flops of u_qm.attr_store             5.336  16.5 %
flops of u_egress.slot_*             3.404  10.5 %
flops of u_ctx.u_release_fifo.store  2.395   7.4 %
clock tree of u_qm                   2.212   6.8 %
buffers of u_buf                     1.829   5.7 %
clock tree of u_egress               1.494   4.6 %
data logic of u_buf                  1.264   3.9 %
flops of u_rxN.pair_data             1.051   3.2 %
clock tree of u_ctx.u_release_fifo   1.009   3.1 %
data logic of u_ctx                  0.967   3.0 %
clock tree of u_ctx                  0.742   2.3 %
buffers of u_egress                  0.729   2.3 %
===================================  =====  ======

The three storage arrays alone take 11.1 mW, a third of the standard cells,
and they are most of the sinks of the queue manager, egress and context
engine trees, which draw another 5.5 mW. Yet an entry loads in well under 1%
of the cycles (section 6).

6 Workload duty and load shares
===============================

``scripts/load_shares.sv`` is bound into ``rseq`` and counts, on every
rising edge of the core clock root, which unit gate enables are high and
which register entries load. A register loads in a reset cycle too, since a
gated register's enable must include the reset. The APB gate is counted on
the APB clock root. Run L1 reproduced the bench figures of the sign-off's
workload run (1,862 cells accepted, 1,647 delivered, end at cycle 7,164,
BENCH PASS). The kit's behavioral models of the 256x128 and 256x32 SRAMs OR
a write into the old word, so the bench fails with them on reused cells. L1
uses ``macros/fakeram_256x128.sv`` and ``macros/fakeram7_256x32.sv``, which
store the word as given and keep the kit's read timing.

The enable duty of each unit gate is listed below, beside the toggle rate of
its gated clock net in S6's activity over that of its clock port. The two
agree within 0.01 points for the core gates and 0.08 points for the APB
gate, whose duty rests on 41 enabled cycles.

==============  ======  =======  =======  ===================  ===================
Gate            Cycles  Enabled     Duty  Gated clock toggles  Difference (points)
==============  ======  =======  =======  ===================  ===================
u_gate_rx0        7164     4409  61.54 %              61.56 %                +0.01
u_gate_rx1        7164     4690  65.47 %              65.48 %                +0.01
u_gate_rx2        7164     4376  61.08 %              61.10 %                +0.01
u_gate_rx3        7164     4430  61.84 %              61.85 %                +0.01
u_gate_ctx        7164     6678  93.22 %              93.23 %                +0.01
u_gate_buf        7164     3938  54.97 %              54.98 %                +0.01
u_gate_alloc      7164     4523  63.14 %              63.15 %                +0.01
u_gate_qm         7164     5830  81.38 %              81.39 %                +0.01
u_gate_egress     7164     5810  81.10 %              81.11 %                +0.01
u_gate_csr        7164      450   6.28 %               6.30 %                +0.01
u_gate_regfile     638       41   6.43 %               6.51 %                +0.08
==============  ======  =======  =======  ===================  ===================

The load shares of the register groups in run L1 are given below. An entry
is a gateable part: an attribute store entry of 20 flops, an egress slot of
1,044 flops, a release FIFO entry of 8 flops or a row of 16 entries, a plane
of a receiver register, a queue of the head and second registers, a bit of
the allocator maps (the share of cycles in which it changes). The
``wb_slots``, ``hold_slots`` and ``order_cells`` registers load as one.

==============================  =======  ====================  ===================  ==============
Group                           Entries  Mean share per entry  Share with any load  Unit gate duty
==============================  =======  ====================  ===================  ==============
u_qm.attr_store                     256                0.56 %              25.24 %          81.4 %
u_egress.slot                         3                8.12 %              23.45 %          81.1 %
u_ctx.u_release_fifo.store          256                0.55 %              16.88 %          93.2 %
u_ctx.u_release_fifo.store_row       16                1.51 %              16.88 %          93.2 %
u_rxN.inq_data                        4               58.94 %              64.00 %          62.5 %
u_rxN.even_beat                       4               26.45 %              60.68 %          62.5 %
u_rxN.pair_data                       4               26.45 %              60.68 %          62.5 %
u_egress.eg_data                      1               46.44 %              46.44 %          81.1 %
u_qm.head                             8                3.87 %              27.76 %          81.4 %
u_qm.second                           8                2.80 %              18.15 %          81.4 %
u_ctx.wb_slots                        1               84.10 %              84.10 %          93.2 %
u_ctx.hold_slots                      1               84.10 %              84.10 %          93.2 %
u_ctx.order_cells                     1               84.10 %              84.10 %          93.2 %
u_alloc.written_map                 256                0.63 %              28.11 %          63.1 %
u_alloc.free_map                    256                0.66 %              39.78 %          63.1 %
==============================  =======  ====================  ===================  ==============

An attribute store entry and a release FIFO entry load in 0.56% of the
cycles, about one cycle in 180, while their unit gates pass 81% and 93% of
the clock edges.

7 Savings before any change
===========================

7.1 Register clock gating
-------------------------

A register gate passes the clock to its flops only in the cycles in which
they load. The estimate for each option takes four parts, all from S6 and L1.

- Flop saving. The group's clock pin power now, times one less the ratio of
  the mean load share to the unit gate's duty.
- Tree saving. The leaf buffers of a unit's tree (those that drive sinks)
  scale with their sinks, and the levels above them are kept. The leaf
  power per sink of the unit's tree, listed below, times the flops' clock
  edges that go away less the new gates' clock pins. The new gated nets are
  charged at the load share.
- Gate cost. Each gate's CLK pin toggles with the unit clock. The clock gate
  wrapper instantiates ICGx2 RVT, and ``u_gate_buf`` is the one unit gate
  that stayed at that cell, so its internal energy per clock toggle
  (0.597 fJ) and its leakage are taken as they are, without scaling.
- Hold multiplexers, in section 7.2.

The leaf power per sink of each unit's tree is given below.

==============  =====  =======  ===============  ================
Gate            Sinks  Tree mW  Leaf buffers mW  Leaf nW per sink
==============  =====  =======  ===============  ================
u_gate_alloc      689    0.236            0.214             310.1
u_gate_buf          8    0.148            0.108           13529.3
u_gate_csr        176    0.008            0.006              36.8
u_gate_ctx       2791    1.751            1.537             550.8
u_gate_egress    3672    1.494            1.372             373.5
u_gate_qm        5812    2.212            2.031             349.4
u_gate_regfile     76    0.001            0.001               8.2
u_gate_rx0        588    0.266            0.221             376.0
u_gate_rx1        588    0.309            0.257             436.6
u_gate_rx2        588    0.297            0.237             402.9
u_gate_rx3        588    0.294            0.234             398.2
==============  =====  =======  ===============  ================

The unit gates that the table holds are listed below. All but
``u_gate_buf`` were resized during layout to drive their trees.

==============  ====================  ===================  ========
Gate                            Cell  fJ per clock toggle  Total mW
==============  ====================  ===================  ========
u_gate_rx0        ICGx5_ASAP7_75t_SL                0.954    0.0031
u_gate_rx1        ICGx3_ASAP7_75t_SL                0.765    0.0027
u_gate_rx2        ICGx3_ASAP7_75t_SL                0.742    0.0026
u_gate_rx3        ICGx3_ASAP7_75t_SL                0.748    0.0027
u_gate_ctx        ICGx4_ASAP7_75t_SL                1.232    0.0044
u_gate_buf         ICGx2_ASAP7_75t_R                0.597    0.0018
u_gate_alloc      ICGx5_ASAP7_75t_SL                1.050    0.0033
u_gate_qm         ICGx5_ASAP7_75t_SL                1.462    0.0051
u_gate_egress     ICGx4_ASAP7_75t_SL                1.385    0.0048
u_gate_csr         ICGx3_ASAP7_75t_L                0.279    0.0007
u_gate_regfile  ICGx8DC_ASAP7_75t_SL                0.651    0.0003
==============  ====================  ===================  ========

The options are estimated below, in mW per block. The egress has nine gates
per slot, one for each 128-bit word and one for the slot's 20 attribute
bits.

================================================================  =====  =====  ==========  =========  =============  ===========  ===========  =========  ==========  ======
Option                                                            Flops  Gates  Load share  Unit duty  Clock pin now  Flop saving  Tree saving  Gate cost  Hold muxes  Net mW
================================================================  =====  =====  ==========  =========  =============  ===========  ===========  =========  ==========  ======
u_qm.attr_store, one gate per entry                                5120    256      0.56 %     81.4 %          5.333        5.296        1.687      0.279       0.002   6.705
u_egress.slot_*, one gate per word and one per slot's attributes   3132     27      8.12 %     81.1 %          3.343        3.008        1.043      0.029       0.056   4.077
u_ctx.u_release_fifo.store, one gate per entry                     2048    256      0.55 %     93.2 %          2.394        2.380        0.980      0.320       0.001   3.041
u_ctx.u_release_fifo.store, one gate per row of 16 entries         2048     16      1.51 %     93.2 %          2.394        2.355        1.101      0.020       0.000   3.436
u_rxN.even_beat, one gate per plane                                 512      4     26.45 %     62.5 %          0.430        0.248        0.117      0.003       0.024   0.386
================================================================  =====  =====  ==========  =========  =============  ===========  ===========  =========  ==========  ======

For the release FIFO, one gate per row saves 0.40 mW more than one gate per
entry, because 256 small gates cost 0.32 mW on a clock that runs 93% of the
time, while a row opens for 1.51% of the cycles. With row gates an entry of
the row that is not written must still hold its value, so its hold
multiplexer stays.

7.2 Hold multiplexers
---------------------

A register with an enable holds its value through a multiplexer in front of
D that takes the flop's own output back (AO32, OAI22 or AO22 after
synthesis). A register gate makes it unneeded. The script counts a cell as
such a multiplexer when it feeds only that D pin and takes the flop's QN or
its inverted copy back. These cells draw little, 0.002 mW for the 5,120 of
the attribute store and 0.083 mW for every option of section 7.1 together,
because their output rarely toggles. The shared data and enable nets that
they load stay with the gates.

7.3 SLVT and sizing
-------------------

The swap of an SLVT cell to LVT or RVT of the same master is estimated from
the table itself, by the median internal energy per output toggle and the
median leakage of each master in each Vt, over the masters found in both.
RVT has 0.69 times the internal energy of SLVT and 0.011 times its leakage,
LVT 0.76 and 0.100. The savings are upper bounds, because no path was timed
with the slower cells.

=======================================  =====  ===========  ==========  =============  =============
Kind                                     Cells  Internal mW  Leakage mW  Saving as LVT  Saving as RVT
=======================================  =====  ===========  ==========  =============  =============
Clock tree buffers, inverters and muxes    385        2.074       0.014          0.310          0.563
Unit clock gates                             9        0.019       0.000          0.005          0.006
Data logic                                2175        0.148       0.018          0.053          0.070
Hold buffers                                18        0.003       0.000          0.001          0.001
Repair buffers                            1177        0.162       0.015          0.051          0.071
Port buffers                                30        0.003       0.001          0.001          0.002
Flops                                       48        0.083       0.002          0.022          0.028
All SLVT cells                            3842        2.492       0.049          0.443          0.741
=======================================  =====  ===========  ==========  =============  =============

The ratios were taken over the masters counted below.

===  ==================  ==============  =================  =============
Vt   Masters (internal)  Internal ratio  Masters (leakage)  Leakage ratio
===  ==================  ==============  =================  =============
LVT                  66            0.76                 74          0.100
RVT                  67            0.69                 75          0.011
===  ==================  ==============  =================  =============

Three quarters of the saving is in the clock tree, whose SLVT buffers hold
the insertion delay under 350 ps and the skew schedule, so the tree would
have to be rebuilt and the schedule met again. Outside the tree at most
0.18 mW can be had as RVT. Leakage at the typical corner is 0.06 mW for all
standard cells, so Vt gives little power here. Sizing down data logic was
not estimated. It could reach at most the internal power of the data logic
and repair buffers (1.54 mW), since most of their power is the switching of
wires.

7.4 Summary
-----------

The options that save most are summed below, with the release FIFO gated by
rows. All figures are estimates from run 25 and have not been built.

=====================================  ==========  ==========
Figure                                 Per block   Chip (x12)
=====================================  ==========  ==========
Register gating, attribute store       6.71 mW     80.5 mW
Register gating, egress slots          4.08 mW     48.9 mW
Register gating, release FIFO rows     3.44 mW     41.2 mW
Register gating, even beats            0.39 mW     4.6 mW
Saving                                 14.60 mW    175.2 mW
Standard cells now                     32.35 mW    388.2 mW
Standard cells after                   17.75 mW    213.0 mW
Block at the SRAM figures, after       37.45 mW    449.4 mW
=====================================  ==========  ==========

The hold multiplexers are included in these figures. The SLVT swap outside
the clock tree (0.18 mW at most) is not.

8 Registers that stay ungated
=============================

The registers below keep their unit clock.

- Port registers. ``u_rxN.inq_data`` takes the fabric planes at the west
  edge and ``u_egress.eg_data`` drives the egress stream at the east edge.
  Their port budgets and the skew at port registers are signed off against
  the unit tree's arrival, and a register gate would add its own delay and
  spread there. The same holds for every other register at a port (the
  credits, ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_len``, ``eg_ctx`` and
  the APB outputs). Their load shares (59% and 46%) also leave less to gain.
- ``u_rxN.pair_data``. It launches the write data into the payload banks,
  whose write hold run 25 closes by delay on the data against the present
  clock arrival (runs/payload_write_hold.rst). A gate would move the launch
  by its delay, and the write hold would have to be closed again.
- Synchronizers. Their flops must sample every edge of their clock so that
  the settling time and latency of each crossing stay as specified, and
  they are placed adjacent. They are 16 flops.
- Spare cells. Their clock pins are tied, and they draw no dynamic power.

``u_ctx.wb_slots``, ``hold_slots`` and ``order_cells`` load in 84% of the
cycles, so a gate cannot pay for itself. The queue heads and second cells
(3.9% and 2.8%, 0.42 mW of clock pin power) and the allocator maps (0.6% per
bit, 0.41 mW) are the next candidates, and were not estimated here.

9 Checks of the script
======================

``scripts/power_breakdown.py`` stops with exit 1 and a message on a missing
input, an unparsed row or line, a row whose total is not the sum of its
parts, an instance that fits no kind or unit, a power table and netlist with
different instances, a load-share log without BENCH PASS or with missing
counts, and totals that differ by more than 0.01 mW from each other or from
``report.json``. It was run once on bad copies of S6's inputs, with the
results below.

::

    head -c 8000000 instances.tsv (cut within a row)
    power_breakdown: build/power/bad/cut/power/instances.tsv:138165: unparsed
      row '_077703_\tINVx1_ASAP7_75t_R\t1.4137008008'
    head -n 150000 instances.tsv
    power_breakdown: 51999 instances differ between the power table and the
      netlist, such as _090079_
    L1's log without its BENCH PASS line
    power_breakdown: build/power/bad/nopass.log: the bench did not pass

``tests/test_power_breakdown.py`` builds a small design with one flop of
every group and checks the kinds, the clock pin split and the units, and
that the script fails on a cut row, a missing instance, an unknown instance
name, a report that disagrees, a failed bench and a missing file. For a
layout with register clock gates it also stops on a gate outside the five
gated groups, a register gate that no unit gate clocks, and a load-share log
whose gates differ from the netlist's, which its tests show as well. The
breakdown of release 1.1 beside this one is in ``power_recovery.rst``.

10 Not run or not checked
=========================

- No design change was made or built. The savings of section 7 are
  estimates from run 25's power table. The tree after gating was not built,
  and the leaf scaling of section 7.1 stands in for it.
- The clock pin split of the flops is an estimate (section 3).
- Duty and load shares come from the RTL in run L1, not from the netlist.
  The unit gate duties agree with S6's gated clock nets (section 6), and the
  register loads were not compared with the netlist.
- No path was timed for the SLVT swap, and sizing was not estimated.
- The SRAM figures rest on abstract models, and glitch power is left out.
