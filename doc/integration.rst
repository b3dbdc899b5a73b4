.. ==========================================================================
.. integration.rst: integration notes for the rseq block
.. ==========================================================================

=================================================
rseq Egress Cell Resequencer: Integration Notes
=================================================

1 Design
========

``rseq`` is a hard block, one per 400GbE egress port, twelve to a chip. It
takes cells from the four fabric planes and sends resequenced cells to the
packet editor. Its configuration and counters are on an APB port with a
clock of its own. The ports and protocols are specified in
``doc/interface.rst`` and the floorplan in ``doc/plan.rst``.

Two levels are offered to chips, and they behave alike. ``rseq_eco1`` has an
outline 1.3 times as tall as wide, with the fabric planes on its west edge,
the egress stream on its east edge and the APB port on its south edge.
``rseq_wide_eco1`` has an outline 1.3 times as wide as tall, with the fabric
planes on its north edge, the egress stream on its south edge and the APB
port on its west edge. Each is a functional ECO on a frozen start layout,
``rseq_eco1`` on run 40 of ``rseq`` and ``rseq_wide_eco1`` on run W17 of
``rseq_wide`` (section 17.6). Sections 2 to 12 describe the block in the
outline of ``rseq_eco1`` with the figures of run 40, and section 17 gives
what ``rseq_eco1`` changes. Section 16 describes the wide outline with the
figures of W17, and section 18 gives what ``rseq_wide_eco1`` changes.

The hand-off set in ``handoff/`` was made from the final layout of run 40
(release 1.2, core_clk at 1.25 GHz), as its manifest states. The whole sign-off
run S12 on run 40 ended in SIGNOFF PASS and recorded the figures in
``runs/signoff.csv``, and run 40 was built again from a clean checkout of the
release commit eee6f1c with the same final DEF and GDS, whose sign-off (S13)
and release run (R4) passed as well. The figures in these notes are those of
run 40 and S12 unless a section names another run. What changed for the chip
since release 1.1 is listed in section 14, and what changed from release 1.0.1
to 1.1 in section 15.

2 Hand-off set
==============

``make handoff`` builds the set from a final layout folder, which is
``build/flow/final`` unless ``HANDOFF_LAYOUT`` names a copy. The files are
listed below. The text views are kept in ``handoff/`` of the repository with a
manifest, and the others are known there by their size and sha256.

==============================  ==================================================  ==========
File                            Content                                             Kept
==============================  ==================================================  ==========
``rseq.gds``                    Layout merged with the cell layouts, the SRAMs      checksum
                                kept as their abstracts
``rseq.lef``                    Abstract: outline, pins, supply straps and          yes
                                obstructions
``rseq_func_CORNER.lib``        Timing model of the functional mode at SS, TT and   yes
                                FF
``rseq_shift_CORNER.lib``       Timing model of scan shift at SS, TT and FF         yes
``rseq_capture_CORNER.lib``     Timing model of scan capture at SS, TT and FF       yes
``rseq.v``                      Final netlist without fill, decap and tap cells     checksum
``rseq_physical.v``             Final netlist with every cell and the supplies      checksum
``rseq_CORNER.spef``            Extracted parasitics at SS, TT and FF               checksum
``rseq_func.sdc``,              Constraints of each mode as the timer read them on  yes
``rseq_shift.sdc``,             the final layout, reference pins resolved
``rseq_capture.sdc``
``rseq_skew_schedule.rpt``      Scheduled clock offsets, intended against achieved  yes
``rseq_scan_chains.txt``        Scan chains: count, lengths, joints and order       yes
``rseq_spare_cells.txt``        Spare cells: group, instance, cell and place        yes
``manifest.txt``                Size, sha256 and origin of every file above         yes
==============================  ==================================================  ==========

The set of run 12 was built twice from one copy of the layout on 3 threads,
and all 17 checksums repeated. The GDS merge writes no dates since commit
0a62398, and two merges of one layout give the same GDS. Run 19 built from a
clean checkout gave the same DEF and GDS as the working build, and the text
views that sign-off compares with ``handoff/`` (abstract, constraints, scan
chains and schedule) were equal.

``make view-checks`` compares the set with the final layout, and ``make
signoff`` runs it after the sign-off command. The checks and their results on
the set of run 40 are listed below. Each check fails on a small bad input in
``tests/cases/checks_views``, and a missing or unreadable input fails it.

======================  ===================================================  ==================================
Check                   Compares                                             Run 40
======================  ===================================================  ==================================
``check-view-lef``      Abstract size, pin names, directions, uses and       192.132 x 248.670 um, 1,178 pins
                        shapes with the final DEF                            equal
``check-view-liberty``  Pins of the nine models with the ports of            1,176 pins in each, equal
                        ``rseq.v``
``check-view-gds``      GDS top cell and box with the abstract               ``rseq``, box equal
``check-view-netlist``  Both netlists with the DEF's instances and pins      164,652 and 56,873 instances,
                                                                             equal
``check-view-outline``  Die height over width against 1.3, within 0.01       1.294
======================  ===================================================  ==================================

3 Outline and pins
==================

The die is 192.132 um wide and 248.670 um tall (47,777 um2), a rectangle 1.294
times as tall as wide. The core inside it is 187.812 x 244.350 um (1.301), and
the block's own cells and macros keep 2.16 um from its edge. The floorplan
derives the outline from the synthesized cell area (specification, section
12.6).

The 1,176 signal pins sit on the die edge as listed below. Each is 0.024 um
wide and reaches 0.084 um into the block, and neighbouring pins are at least
0.096 um apart (two tracks). Along each edge the pins keep the order of
release 1.0.1 (``flow/pin_order.tsv``), except ``eg_ready``, which stands in
the middle of the egress pins (y 113.676) so that its buffer tree to the 539
egress output flops is short. The positions of every pin are in
``rseq.lef``.

=====  =========================================================  =====  =====  =======================
Edge   Ports                                                      Pins   Layer  Span (um from the
                                                                                corner at the origin)
=====  =========================================================  =====  =====  =======================
West   ``fabP_valid``, ``fabP_head``, ``fabP_data``,              524    M4     y 64.236 to 246.636
       ``fabP_credit`` (P = 0 to 3)
East   ``eg_*``, in the band between the payload rows             532    M4     y 88.236 to 139.212
South  ``apb_*``, clocks, resets, ``scan_mode``, ``scan_en``      88     M5     x 4.236 to 85.932
North  ``scan_in``, ``scan_out``                                  32     M5     x 4.236 to 58.956
=====  =========================================================  =====  =====  =======================

Every input is budgeted for a BUFx2_ASAP7_75t_R driver and every output for a
5 fF load, and the port budgets are given in the interface specification
(section 9). Every output is driven from a flop, and no path runs from an input
to an output in one cycle.

The port budgets are absolute times and stay as they were at 889 ps, since
the chip's wires and the neighbouring blocks do not follow the block's
clock. Each input delay counts from the late arrival of the reference
register, the one nearest the mean core arrival, while the input registers
capture on their own early arrival, which takes about 50 ps more from each
input budget. The worst slacks of each interface at 800 ps in S12 are listed
below.

====================  ======  ======  ============  ============
Ports                 Input   Output  Setup at SS   Hold at FF
                      delay   delay
====================  ======  ======  ============  ============
``fabP_valid``,       400 ps  \-      +70.3 ps      +22.3 ps
``fabP_head``,
``fabP_data``
``fabP_credit``       \-      400 ps  +138.9 ps     +84.1 ps
``eg_ready``          445 ps  \-      +33.7 ps      +23.3 ps
``eg_*`` outputs      \-      355 ps  +137.3 ps     +62.0 ps
``apb_*`` inputs      5 ns    \-      +4,102 ps     +15.9 ps
``apb_*`` outputs     \-      5 ns    +4,729 ps     +68.9 ps
====================  ======  ======  ============  ============

The receivers' input registers take every beat on the ungated root and load
in every cycle, and ``eg_ready`` reaches the egress output flops through a
buffer tree and one select (specification, sections 7 and 9.1).

4 Clocks
========

The block takes three clocks, each on its own pin at the south edge. They are
listed below.

============  ==========  =========  ============================  ==========================
Clock         Period      Pin (M5)   Source                        Relation
============  ==========  =========  ============================  ==========================
core_clk      800 ps      x 69.708   Fabric PLL                    Synchronous to the fabric
                                                                   planes and the packet
                                                                   editor
pclk          10 ns       x 69.612   Chip APB clock                Asynchronous to core_clk
scan_clk      10 ns       x 69.420   Tester, through the chip      Scan shift and capture
============  ==========  =========  ============================  ==========================

The block is timed with core_clk at 800 ps (1.25 GHz). A chip that runs it
at 1.125 GHz (889 ps) takes the same layout and models: hold does not depend
on the period, and setup gains 89 ps (+120.7 ps at SS in the partial
sign-off run Q889 of run 40, against +31.7 ps at 800 ps in S12).

core_clk and pclk each feed a tree of their own through a clock mux, which
passes scan_clk to both trees in scan mode. The mean arrival of core_clk at the
block's registers is 325.2 ps at SS, 247.7 ps at TT and 206.4 ps at FF (skew
schedule report of run 40), against 309.0, 234.3 and 194.6 ps in release
1.1, and the latest arrival is 337.8 ps at SS against a limit of 350 ps.
Two thirds of the registers sit behind a register clock gate (specification,
section 9.1), and their mean arrival is within 1.3 ps of the others' at SS and
1.8 ps at FF. The receivers' input registers sit on the ungated root. The port budgets count
from that mean arrival, and the timing models carry it in every arc, so the
chip balances the fabric plane senders and the packet editor against the
model. The scheduled offsets of the SRAM clocks stay inside the block and do
not show at the ports. No port runs on a divided clock. core_clk and pclk may
each be stopped as the interface specification (section 2) allows.

5 Resets and configuration
==========================

Each reset pin is asserted asynchronously and released synchronously inside
the block by a reset synchronizer, so the chip may drive it from any source.
The flops take the reset at a clock edge, so each reset must be held low
across at least one rising edge of its own clock. The two resets are
independent and may be released in either order. The start-up sequence is
given below.

====  ======================================================  ==========================================
Step  Action at the chip                                      Block
====  ======================================================  ==========================================
1     Hold ``scan_mode``, ``scan_en`` and ``scan_clk`` at 0   Functional mode
      and start core_clk and pclk with both resets low
2     Release ``presetn``                                     Register file out of reset two or three
                                                              pclk edges later, ``TIMEOUT`` and
                                                              ``WEIGHTS`` at their reset values
3     Release ``core_rst_n``, with the fabric senders'        Core writes every context (128 cycles),
      credit counters at 0                                    takes the configuration from the register
                                                              file meanwhile, and is ready at the 131st
                                                              or 132nd core_clk edge
4     Read ``STATUS`` until bit 0 is 1                        Core ready as seen on pclk, two or three
                                                              pclk edges after it is ready
5     Write ``TIMEOUT`` and ``WEIGHTS`` if the reset values   Each write completes once the core holds
      do not serve                                            the value, in fewer than 16 pclk cycles
6     Send headers as credits arrive                          64 credits to each plane in consecutive
                                                              cycles, the first 2 cycles after the core
                                                              is ready
====  ======================================================  ==========================================

A write in step 5 may also be made before the core is ready. It then
completes at once, and the core becomes ready with it if it completes while
``core_rst_n`` is low or at least 6 pclk cycles before the ready. A later
write reaches the core within 6 pclk cycles after it completes (interface
specification, section 6.3). The rules at the block's neighbours are listed
below.

* The fabric sender's credit counter for each plane must be reset to 0 with
  ``core_rst_n``. A sender that keeps its credits across a core reset can send
  headers that the block discards and counts as drops.
* A core reset lowers ``eg_valid`` at once, even between the two beats of a
  cell. The packet editor must be reset with ``core_rst_n`` or discard a cell
  that it has not received whole.
* pclk must run for the core to become ready after a core reset, because the
  configuration arrives over the APB clock domain.

A reset of either domain alone is specified in the interface specification
(section 8).

6 Crossings
===========

Every crossing between core_clk and pclk lies inside the block, so no port
carries a signal of the other domain. The configuration and counter select go
to the core as held buses, each taken under a request that passes a two-flop
synchronizer, and the counter value returns the same way under a synchronized
acknowledge (Asynchronous Clock Domain Crossings Aware Physical Implementation
of ASICs, section on data bus crossings with a synchronized qualifier). The
six synchronizers and the two reset synchronizers are inside, each with its
two flops next to each other in one row (run 40).

The chip must therefore provide only the items below.

* core_clk and pclk from any sources, with no phase relation between them.
* The APB port synchronous to pclk and every fabric and egress port
  synchronous to core_clk, with no synchronizer of its own in front of them.
* ``core_rst_n`` and ``presetn`` from any source, asynchronous to both clocks.
* ``scan_mode`` held at 0 outside test.

With the timing models no path joins the two clocks at the block, and the
chip treats them as asynchronous (section 10). Flat timing of the chip with
the block's netlist must instead keep the block's exceptions of section 11,
scoped to the block's instance. A clock group or a blanket false path between
core_clk and pclk would remove the 700 ps bound on the held buses, which keeps
their delay below the synchronizers' latency.

7 Power
=======

The block has one supply, VDD and VSS at 0.7 V typical. Its supply pins are
the straps of its M8 and M9 mesh, each 1.6 um wide at a pitch of 16.2 um
(``GRID_TOP_PITCH``), listed below. Positions are the strap centres, in um from
the corner at the origin.

======  =====  ==========  =====  ============================  ===================
Net     Layer  Direction   Count  Centres                       Extent
======  =====  ==========  =====  ============================  ===================
VDD     M9     vertical    12     x = 6.16 + 16.2 k             y 2.151 to 245.169
VSS     M9     vertical    12     x = 9.36 + 16.2 k             y 2.151 to 245.169
VDD     M8     horizontal  15     y = 6.16 + 16.2 k             x 2.16 to 188.946
VSS     M8     horizontal  15     y = 9.36 + 16.2 k             x 2.16 to 188.946
======  =====  ==========  =====  ============================  ===================

The chip grid must meet these straps. M9 is the top routing layer, so the chip
either lands its supply on the M9 straps through V9 from the pad layer, or
runs its own M9 and M8 straps on the same centres so that they continue onto
the block's. The abstract obstructs M8 and M9 everywhere else over the block,
and no chip wire may cross it.

The block's power at the workload of the testbench, at the typical corner,
is listed below. The sign-off's figure ``power_mw`` counts each SRAM twice:
once by the energy tables of the kit's SRAM models and once by the
specification's SRAM figures (section 12.8), which the sign-off adds to each
instance. The block draws its standard cells' power and the SRAMs' power, so
with the specification's figures it draws 41.8 mW at 1.25 GHz, and the chip
should budget that, or the standard cells' figure with its own SRAM figures.
Release 1.2 is timed at 1.25 GHz and release 1.1 was at 1.125 GHz, and the
power follows the clock: at 1.125 GHz the standard cells of release 1.2
would draw about 20 mW, scaling all but their 2.8 mW of leakage with the
clock (an estimate, not a sign-off run).

=====================================================  ==================  ================  =================
Figure                                                 Release 1.0.1 (S6)  Release 1.1 (S9)  Release 1.2 (S12)
=====================================================  ==================  ================  =================
core_clk                                               1.125 GHz           1.125 GHz         1.25 GHz
``power_mw`` (sign-off, SRAMs counted twice)           105.6 mW            91.7 mW           100.5 mW
SRAM model energy tables                               53.6 mW             53.3 mW           58.6 mW
SRAM figures of the specification                      19.7 mW             19.7 mW           19.7 mW
Standard cells (``power_mw`` less ``macro_power_mw``)  32.4 mW             18.7 mW           22.1 mW
Block with the specification's SRAM figures            52.1 mW             38.4 mW           41.8 mW
=====================================================  ==================  ================  =================

Twelve blocks draw 502 mW at 1.25 GHz with the specification's SRAM figures,
against 461 mW for release 1.1 at 1.125 GHz and 625 mW for release 1.0.1. The standard cells' power comes from the workload run
on the final netlist without cell delays, so glitch power is left out, and all
SRAM figures are estimates until the chip's power figures replace them.

The block's own static IR drop is at most 2% per rail (14 mV), measured from
its supply pins. Sign-off run S12 on run 40 read 1.50% on VDD and 1.53% on VSS at 100.5 mW (typical corner).
The analysis carries the same SRAM power as ``power_mw``, each SRAM counted
twice, so these drops are pessimistic. Drops at different levels add, so the
chip grid must hold the drop from the chip supply to the block's pins within
the rest of the chip's total budget.

8 Keep-outs
===========

The abstract obstructs the whole outline on M1 to M9 and on the threshold
voltage layers, so the chip places no cell and routes no wire over the block.
The block asks for no halo of its own. Its cells and macros keep 2.16 um from
its edge, and its pins reach the edge, so the chip's wires meet them from
outside the outline on M4 (west, east) and M5 (south, north). Inside the
block, each SRAM keeps a halo of 1.08 um, which the chip does not see.

9 Scan
======

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, with
15,558 scan flops in all. With ``scan_mode`` high the block takes scan_clk in
place of core_clk and pclk, and the reset synchronizers are bypassed, so the
reset pins act directly on the registers. The reset and crossing
synchronizers are not scanned. ``scan_en`` selects between the two scan modes
listed below.

=======  ===========  =========  ===========================================  ==========
Mode     scan_mode    scan_en    Clock gates                                  Scan flops
=======  ===========  =========  ===========================================  ==========
Shift    1            1          Forced on by their test enable               Take SI
Capture  1            0          Follow their functional enables, with the    Take D
                                 test enable low
=======  ===========  =========  ===========================================  ==========

In capture, each of the 558 clock gates (11 unit gates and 547 register
gates) passes a scan_clk pulse only while the enable that the loaded state
gives it is high, as in functional mode. A register gate's enable is its
entry's or word's load condition, so in a capture pulse most storage entries
keep their state, and an entry loads only where the loaded state writes it.
The test program must therefore model the gates. Registers of core_clk
and pclk capture on the same scan_clk edge, so the paths between the two
domains are timed as paths of one clock with their hold checks. The chains are
listed below.

========================  ======  ==========================
Chains                    Length  Output at ``scan_out``
========================  ======  ==========================
0 1 2 4 6 8 9 10 12 14    972     ``scan_in`` true
3 5 7 11 13 15            973     ``scan_in`` inverted
========================  ======  ==========================

Each scan flop passes its inverted output to the next flop, so a chain of odd
length inverts the data it shifts. The flops behind one register clock gate
follow each other in their chain. The 76 APB flops are in chain 0 (8 flops at
positions 482 to 489) and chain 4 (68 flops at positions 452 to 519), and
each chain enters and leaves them through a pair of buffers
(``scan_joint_0`` to ``scan_joint_3``). The order of every chain, as traced through the final
netlist, is in ``rseq_scan_chains.txt``.

The chip connects each ``scan_in[i]`` and ``scan_out[i]`` pin at the north
edge to its test controller, and ``scan_clk``, ``scan_mode`` and ``scan_en``
at the south edge. In both scan modes every port has 30% of the scan_clk
period for input and output delay (3 ns). Shift is timed by ``rseq_shift.sdc``
and the shift models, capture by ``rseq_capture.sdc`` and the capture models.
A full load takes 973 scan_clk cycles.

10 Timing model
===============

The block comes with a Liberty model for each mode and corner (SS, TT and
FF), written from the routed database with extracted parasitics, each in a
session of its own. The functional model times every port against core_clk or
pclk, with no arc between the asynchronous domains. The shift and capture
models time every port against scan_clk, one with ``scan_en`` high and one
with it low, and serve only their own scan mode, since the functional
constraints hold scan_clk at 0. The chip must time the interfaces against
these arcs and treat pclk and core_clk as asynchronous. Every ``scan_out`` pin
is low outside scan mode, because each chain ends on an AND with
``scan_mode``, so the functional model has no arc to the scan outputs.

Each model contains the items below.

==========================  =================================================
Item                        Content
==========================  =================================================
Inputs                      Setup and hold against the clock (setup only for
                            the resets), pin capacitance with the port's
                            wire, max_transition
Outputs                     Clock-to-output delay by load, max_capacitance,
                            max_transition
Clocks                      Earliest and latest clock tree delay to the
                            block's sinks, minimum period and pulse width
Supplies                    VDD and VSS
==========================  =================================================

The setup and hold arcs contain the block's own derates (5% on cells and
wires, 10% on the SRAMs), while the clock-to-output and clock tree delays do
not. The chip must therefore apply its own derates to the model's delays, as
to any cell, and none to its checks.

The model was checked against flat timing of the routed netlist of run 40
with its parasitics, on 24 ports that cover every interface, at every mode and
corner. The largest difference in slack was 1.09 ps in functional mode (setup
of ``eg_data[414]`` at TT), 1.61 ps in shift (setup of ``scan_out[15]`` at
SS) and 1.61 ps in capture (setup of ``scan_out[15]`` at SS), against a
tolerance of 5 ps,
and in functional mode the scan outputs had no path in either timing, as
required. In capture the test top holds the block's resets
inactive. A reset that switches beside the data slows the block's reset
gates by up to 5.3 ps, which the model does not show, so the model is the
more pessimistic of the two for hold there (``runs/capture_mode.rst``).
The flow moves every buffer that alone drives a port to within 6 um of its
pin, so the port wire that the model lumps onto the pin is short. In run 39
the scan outputs' buffers had stayed up to 79 um away, and the model missed
flat timing on ``scan_out[15]`` by 8.2 ps. The method and the comparison of
run 19, port by port, are recorded in ``runs/model_validation.rst``, with
the largest differences of runs 33, 39 and 40 in its sections 6 and 7.

The model leaves out the block's path exceptions that name a ``-through`` or
``-to`` point, which only the scan joints and the crossings inside have, and
no port arc depends on them.

The SRAM models of the kit are typical only, so every figure that depends on
an SRAM path, and the model's arcs near the SRAMs, are estimates. The port
registers are unscheduled, so the block's clock skew schedule does not show
at its ports.

11 Constraints and exceptions
=============================

The block's constraints are ``constraints/func.sdc``,
``constraints/shift.sdc`` and ``constraints/capture.sdc``, arranged by clock
and interface. The hand-off set carries each as the timer read it on the final
layout, with each port budget's reference pin resolved, in ps and fF.

Every exception of the three files is listed below with its reason and what
proves it. Rows 1 to 6 and 19 to 21 are one case analysis command each. Rows 7
to 18 are a maximum delay of 700 ps with ``-ignore_clock_latency`` and a hold
false path each, over the same paths, and the last column gives the endpoints
that each of the two covers on the layout of run 12.

.. list-table::
   :header-rows: 1
   :widths: 4 6 26 28 28 8

   * - No.
     - Mode
     - Exception
     - Reason
     - Proof or test
     - Ends
   * - 1
     - func
     - ``set_case_analysis 0`` on ``scan_mode``
     - The clock muxes pass core_clk and pclk, and the reset synchronizers
       drive the resets
     - The interface specification makes ``scan_mode`` static and 0 in
       functional use, and the bench holds it there outside its scan clock
       test
     -
   * - 2
     - func
     - ``set_case_analysis 0`` on ``scan_en``
     - Every clock gate follows its enable, and the chains hold
     - The bench ties ``scan_en`` to 0
     -
   * - 3
     - func
     - ``set_case_analysis 0`` on ``scan_clk``
     - The clock muxes pass the functional clocks, so scan_clk is held low
     - With ``scan_mode`` at 0, scan_clk reaches only the unused input of
       each clock mux
     -
   * - 4
     - shift
     - ``set_case_analysis 1`` on ``scan_mode``
     - Both clock muxes pass scan_clk, and the reset synchronizers are
       bypassed
     - Scan shift simulation through all 16 chains (``make check-scan``)
     -
   * - 5
     - shift
     - ``set_case_analysis 1`` on ``scan_en``
     - Every clock gate is forced on, and every scan flop takes SI
     - As above
     -
   * - 6
     - shift
     - ``set_case_analysis 0`` on ``core_clk`` and ``pclk``
     - The muxes pass scan_clk, so the functional clocks are held low
     - As above
     -
   * - 7
     - func
     - From ``core_rst_n``
     - Asynchronous assertion into the core's reset synchronizer, to which
       only a bound applies
     - Crossing check, scheme reset; bench run ``core_reset`` (reset alone,
       in mid-traffic, first access after)
     - 3
   * - 8
     - func
     - From ``presetn``
     - Asynchronous assertion into the register file's reset synchronizer
     - Crossing check, scheme reset; bench run ``apb_reset``
     - 3
   * - 9
     - func
     - From ``u_regfile.cfg_req`` to the first stage of
       ``u_csr.u_cfg_req_sync``
     - Configuration request into its two-flop synchronizer
     - Crossing check, scheme synchroniser; flops next to each other
       (``make check-sync``)
     - 1
   * - 10
     - func
     - From ``u_regfile.count_req`` to the first stage of
       ``u_csr.u_count_req_sync``
     - Counter read request into its two-flop synchronizer
     - As above
     - 1
   * - 11
     - func
     - From the configuration bus (``u_regfile.cfg_timeout``,
       ``cfg_uc_weight``, ``cfg_mc_weight``) to the core's copy
     - Held from the request until its acknowledge returns, through either
       reset, and taken only in the first cycle of the synchronized request.
       The bound keeps the bus settled before that cycle.
     - Assertion ``a_cfg_bus_held``; crossing check, scheme qualified; bench
       run ``registers`` and the configuration writes of ``core_reset`` and
       ``apb_reset``
     - 17
   * - 12
     - func
     - From ``u_regfile.count_select`` to ``u_csr.count_value``
     - Held with the counter read request, through either reset, and read
       only under the synchronized request
     - Assertion ``a_count_select_held``; crossing check, scheme qualified;
       counter reads of every bench run against the reference model
     - 32
   * - 13
     - func
     - From ``u_csr.cfg_ack`` to the first stage of
       ``u_regfile.u_cfg_ack_sync``
     - Configuration acknowledge into its two-flop synchronizer
     - Crossing check, scheme synchroniser; flops next to each other
     - 1
   * - 14
     - func
     - From ``u_csr.cfg_valid`` to the first stage of
       ``u_regfile.u_cfg_valid_sync``
     - Configuration held flag into its two-flop synchronizer
     - As above
     - 1
   * - 15
     - func
     - From ``u_csr.core_ready`` to the first stage of
       ``u_regfile.u_ready_sync``
     - Core ready into its two-flop synchronizer
     - As above
     - 1
   * - 16
     - func
     - From ``u_csr.count_ack`` to the first stage of
       ``u_regfile.u_count_ack_sync``
     - Counter acknowledge into its two-flop synchronizer
     - As above
     - 1
   * - 17
     - func
     - From ``u_csr.count_value`` to ``u_regfile.apb_prdata``
     - Held from the copy until the request drops, through either reset, and
       read only under the synchronized acknowledge
     - Assertions ``a_count_copy_held`` and ``a_count_copy_stable``; crossing
       check, scheme qualified; counter reads against the reference model
     - 32
   * - 18
     - func
     - Through ``scan_joint_0/A`` and ``scan_joint_1/A``
     - Chain 4 passes into and out of the APB domain through one buffer at
       each joint, and data moves along a chain only in shift mode
     - Shift mode times the joints on scan_clk; scan shift simulation
     - 2
   * - 19
     - capture
     - ``set_case_analysis 1`` on ``scan_mode``
     - Both clock muxes pass scan_clk, and the reset synchronizers are
       bypassed
     - The test program holds these values through a capture pulse
       (section 9). No simulation of a capture pulse is run.
     -
   * - 20
     - capture
     - ``set_case_analysis 0`` on ``scan_en``
     - Every clock gate follows its functional enable, and every scan flop
       takes D
     - As above
     -
   * - 21
     - capture
     - ``set_case_analysis 0`` on ``core_clk`` and ``pclk``
     - The muxes pass scan_clk, so the functional clocks are held low
     - As above
     -

Rows 1 to 18 hold 30 exceptions over 95 endpoints, which the maximum delays
and the hold false paths each cover once. The sign-off command's exceptions
check on the layout of run 12 (``--only exceptions``, 38 minutes) counted the
same: ``exceptions=30 excepted_endpoints=190 max_delays_ns=0.7``, every
exception with its reason and every one matching paths. Rows 19 to 21 bring
the count to 33 exceptions over the same endpoints. The partial sign-off run
C2 on run 19 with the capture mode (``runs/capture_mode.rst``) counted
``exceptions=33 excepted_endpoints=190 max_delays_ns=0.7``, and so did the
whole sign-off runs S6 on run 25 and S9 on run 33, which read +30.9 and
+42.1 ps of setup (func, SS) and +10.7 and +9.5 ps of hold at FF in all three
modes. S12 on run 40 at 800 ps counted ``exceptions=33
excepted_endpoints=194``, four endpoints more than in release 1.1 under the
same 33 commands (which four was not traced), and read +31.7 ps of setup and
+10.4 ps of hold.

The settings below also depart from the defaults but are not exceptions.

==============================================  =====  ==========================================
Setting                                         Mode   Reason
==============================================  =====  ==========================================
``set_driving_cell BUFx2_ASAP7_75t_R``, inputs  all    Port driver of the interface
                                                       specification (section 9). The chip's
                                                       driver at each port must be no weaker.
``set_load 5`` (fF), outputs                    all    Port load of the interface specification.
                                                       The chip's load must be no larger.
``set_timing_derate`` 0.90 / 1.10, SRAM cells   all    The SRAM views are typical only.
==============================================  =====  ==========================================

In every bench run, the RTL assertions ``a_cfg_bus_held`` and
``a_count_select_held`` check on pclk that the configuration bus and the
counter select keep their values while their request is high, the loading
edge aside. ``a_count_copy_held`` checks on core_clk that the counter copy
changes only when the core takes a copy, and ``a_count_copy_stable`` checks
on pclk that the copy is stable while the request and the synchronized
acknowledge are high. The buses and the copy have no reset, and the first
three assertions are not disabled by one, so the reasons of rows 11, 12 and
17 hold through a reset of either domain. Four fault patches in
``tests/faults/`` (``eco1_*``) each break one held bus, and each fails the
bench. The sign-off crossing check does not judge data
stability, and the 700 ps bound against a synchronizer latency of at least two
core cycles (1,778 ps) keeps each bus settled before it is taken.

12 Spare cells
==============

The block carries 74 spare groups for metal-only changes after tape-out,
93.9 um2 or 1.0% of the standard-cell area at placement. The flow sizes them
from the cell area and the tiles that hold logic (90 groups in release 1.1,
102 in release 1.0.1). Each group holds the cells
below, all RVT, with its own tie cells. Every input is tied low, except the
flop's set pin, which is tied high, so that the flop is held in reset. Every
output is left open.

=============================  =====  ========================================
Cell                           Count  Use
=============================  =====  ========================================
``NAND2x1_ASAP7_75t_R``        2      Two-input NAND
``NOR2x1_ASAP7_75t_R``         2      Two-input NOR
``INVx1_ASAP7_75t_R``          1      Inverter
``INVx4_ASAP7_75t_R``          1      Strong inverter
``BUFx2_ASAP7_75t_R``          1      Buffer
``BUFx4_ASAP7_75t_R``          1      Strong buffer
``AOI22x1_ASAP7_75t_R``        1      AND-OR-invert, or a two-input mux with an inverter
``DFFASRHQNx1_ASAP7_75t_R``    1      Flop with asynchronous set and reset
``TIELOx1_ASAP7_75t_R``        1      Tie low for the group's inputs
``TIEHIx1_ASAP7_75t_R``        1      Tie high for the flop's set pin
=============================  =====  ========================================

The groups stand on a grid of 20 um tiles over the standard-cell area, one
in each tile that holds logic, and two in each tile whose registers belong
mostly to the context engine, the queue manager or the register files. They
are named ``spare_gNNN_ROLE`` (for example ``spare_g017_nand2_0``), and the
hand-off set lists every cell with its place (``rseq_spare_cells.txt``). The
list also names, for each group's flop, its clock domain (that of the nearest
scan flop) and the nearest ungated leaf net of that domain: a net of the
domain's tree that no clock gate stops, with its driver and the distance in
um. In run 40 all 74 spare flops are in core_clk. The ungated part of each
tree ends at the unit clock gates and, since release 1.2, at the receivers'
input registers, so those leaves lie 1.2 to 84.1 um from the spare flops, and
a flop put to use may need a buffer on its clock wire, timed with the
change. The leaves named for the groups' flops in run 40 are listed below,
with the groups that each serves.

============================================  ========  ======  =================================================
Ungated leaf net                              Domain    Groups  Spare groups (``spare_gNNN``)
============================================  ========  ======  =================================================
``clknet_leaf_3_u_core_clock_mux_clk_out``    core_clk  12      061-062, 064-073
``clknet_leaf_6_u_core_clock_mux_clk_out``    core_clk  1       037
``clknet_leaf_10_u_core_clock_mux_clk_out``   core_clk  1       034
``clknet_leaf_12_u_core_clock_mux_clk_out``   core_clk  1       036
``clknet_leaf_13_u_core_clock_mux_clk_out``   core_clk  7       039, 041, 056-060
``clknet_leaf_14_u_core_clock_mux_clk_out``   core_clk  4       010-011, 019, 038
``clknet_leaf_16_u_core_clock_mux_clk_out``   core_clk  2       020, 040
``clknet_leaf_17_u_core_clock_mux_clk_out``   core_clk  1       042
``clknet_leaf_19_u_core_clock_mux_clk_out``   core_clk  15      000-001, 004-007, 013-016, 023-026, 046
``clknet_leaf_20_u_core_clock_mux_clk_out``   core_clk  14      002-003, 008-009, 017-018, 027-030, 047-050
``clknet_leaf_21_u_core_clock_mux_clk_out``   core_clk  3       031-033
``clknet_leaf_28_u_core_clock_mux_clk_out``   core_clk  2       035, 044
``clknet_leaf_29_u_core_clock_mux_clk_out``   core_clk  7       045, 051-055, 063
``clknet_leaf_32_u_core_clock_mux_clk_out``   core_clk  1       021
``clknet_leaf_45_u_core_clock_mux_clk_out``   core_clk  1       043
``clknet_leaf_46_u_core_clock_mux_clk_out``   core_clk  1       012
``clknet_leaf_49_u_core_clock_mux_clk_out``   core_clk  1       022
============================================  ========  ======  =================================================

Each leaf net is driven by the buffer of the same name with ``clkbuf``
in place of ``clknet``. They
were added after the scan chains were stitched, so none is in a chain. The
gates and tie cells are marked dont_touch, so that repair, the ECO rounds
and the final fill leave them where they are. The flops are not, because the
tree builder stops on an untouchable flop. Their clock pins are tied low, so
no tree reaches them and no constraint times them.

A metal-only change uses a group near the logic that it mends. The inputs
that the change needs are cut from the tie net and joined to the new
drivers, the outputs are joined to their loads, and unused inputs stay
tied. A spare flop takes its clock from the ungated leaf net that the list
names for it, and its reset pin is moved from the tie-low net to the domain's
reset. A net behind a unit or register clock gate must not be used, since
the gate stops the clock whenever its unit or entry is idle. A leaf named
``skew_tap_*`` carries a scheduled offset and should be avoided, although no
spare flop is given one in run 40. The
change is then routed again on the changed nets only and timed in every mode
and corner like the block.

13 Open items
=============

The items below stand open for the chip. The block's own open items are kept
in ``signoff/pending``.

* Hold at FF in ``rseq_eco1`` is +9.7 ps in functional mode, on a scan input
  (``u_rx2.pair_data[22]`` into ``u_alloc.group_first[0][2][2]``), with the
  write-back registers into the slot banks' write pins at +12.8 ps, and +6.1
  ps in shift and capture, from the counter select into the counter copy,
  which the scan modes time as paths of one clock (section 9). These are the
  figures of SE4 on run E7, and that margin is what is left for a chip-level
  derate on the block's own paths. In ``rseq_wide_eco1`` hold at FF is +9.7 ps
  in every mode in SWE1 on run WE3, on a scan input (``u_rx3.drop_free_valid``
  into ``u_alloc.outstanding[1][0]``).
* Setup at SS in ``rseq_eco1`` is +32.5 ps at 800 ps in SE4, on ``eg_ready``
  into the egress output register ``eg_data[497]``, with the context read into
  the write-back registers at +39.3 ps. In ``rseq_wide_eco1`` it is +30.3 ps
  in SWE1, on the egress read select into ``eg_data[499]``, with ``eg_ready``
  into ``eg_data[323]`` at +31.2 ps. The ``eg_ready`` budget counts from the
  reference register's late arrival, so a packet editor that launches
  ``eg_ready`` later than 445 ps after the block's mean clock arrival eats
  into that margin.
* The die of ``rseq_eco1`` is 1.294 times as tall as wide and that of
  ``rseq_wide_eco1`` 1.292 times as wide as tall, within 0.01 of the
  specification's 1.3, because the 2.16 um core margin is the same on every
  side.

14 Changes from release 1.1
===========================

Release 1.2 is the same block timed at 1.25 GHz (800 ps). Its function,
ports, protocols and cycle counts are those of release 1.1. The receivers'
input registers and the egress output registers are built differently
(specification, sections 7 and 9.1), and the place and route is new, so the
chip must place and time it again. A chip at 1.125 GHz takes release 1.2 as
it is, with the same hold and 89 ps more setup. The changes are listed below.

==========================  ======================================  ======================================
Item                        Release 1.1 (run 33)                    Release 1.2 (run 40)
==========================  ======================================  ======================================
core_clk                    1.125 GHz (889 ps)                      1.25 GHz (800 ps), also at 889 ps
Die                         191.106 x 247.320 um (47,264 um2)       192.132 x 248.670 um (47,777 um2)
West pins (524, M4)         y 83.532 to 244.428                     y 64.236 to 246.636
East pins (532, M4)         y 88.236 to 139.212                     y 88.236 to 139.212, ``eg_ready``
                            (``eg_ready`` at y 88.428)              at y 113.676 in the middle
South pins (88, M5)         x 4.236 to 87.660                       x 4.236 to 85.932
North pins (32, M5)         x 4.236 to 87.660                       x 4.236 to 58.956
Clock pins (M5)             core_clk, pclk, scan_clk at x 74.124,   at x 69.708, 69.612, 69.420
                            74.028, 73.932
Mean core_clk arrival       309.0 / 234.3 / 194.6 ps                325.2 / 247.7 / 206.4 ps
at SS / TT / FF
Standard cells at the       18.7 mW at 1.125 GHz                    22.1 mW at 1.25 GHz
workload, TT
Scan                        15,558 flops, chains of 972 and 973,    15,558 flops, chains of 972 and 973,
                            APB flops in chain 4                    APB flops in chains 0 and 4
Spare groups                90                                      74
==========================  ======================================  ======================================

Each edge keeps its pins and their order, except ``eg_ready``, which moved
to the middle of the egress pins. The models' arcs move with the new
placement, the clock arrival and the port registers' new structure. The
changes of the functional models at SS and FF are listed below, as the
range over each interface's pins of the arc at the smallest transition and
load (``scripts/model_arc_diff.py`` on the models of release 1.1 and of run
40). A positive change is a later clock-to-output or a larger setup or hold
requirement.

=====================  ================  ===================  ===================
Interface              Arc               Change at SS (ps)    Change at FF (ps)
=====================  ================  ===================  ===================
``fabP_data``          setup             -67.8 to -38.7       -45.1 to -21.3
``fabP_data``          hold              -25.0 to +22.4       -10.9 to +9.4
``fabP_valid``         setup / hold      -152.1 to -109.6 /   -104.2 to -78.0 /
                                         -55.7 to +13.2       -12.1 to +27.4
``fabP_head``          setup / hold      -29.1 to +12.2 /     -10.1 to -0.2 /
                                         -27.6 to +14.7       -6.5 to +9.9
``fabP_credit``        clock-to-output   -19.5 to +42.7       -5.7 to +28.1
``eg_ready``           setup / hold      -94.0 to -84.1 /     -58.8 to -54.7 /
                                         +3.8 to +23.0        +14.3 to +16.9
``eg_*`` outputs       clock-to-output   -25.6 to +65.5       +3.8 to +37.7
``apb_*`` inputs       setup / hold      -37.3 to +76.7 /     -13.0 to +34.5 /
                                         -16.9 to +23.0       -7.3 to +9.8
``apb_*`` outputs      clock-to-output   +15.1 to +25.4       +7.3 to +11.0
core_clk tree          earliest, latest  +4.6 to +18.6        +8.0 to +19.7
pclk tree              earliest, latest  -2.6 to -2.2         -1.4 to -1.1
=====================  ================  ===================  ===================

The setup requirements of ``fabP_valid`` and ``eg_ready`` fall by 55 to
152 ps, since neither reaches a load enable any longer. The shift and
capture models change in the same way, and every model was checked again
against flat timing (section 10).

15 Changes from release 1.0.1 to 1.1
====================================

Release 1.1 adds register clock gates to the storage that loads rarely
(specification, section 9.1) and gives the chip a smaller block of the same
function, pins and protocols. The chip must place and time it again. The
changes are listed below.

==========================  ======================================  ======================================
Item                        Release 1.0.1 (run 25)                  Release 1.1 (run 33)
==========================  ======================================  ======================================
Die                         197.856 x 255.960 um (50,643 um2)       191.106 x 247.320 um (47,264 um2)
West pins (524, M4)         y 38.796 to 253.932                     y 83.532 to 244.428
East pins (532, M4)         y 94.572 to 145.548                     y 88.236 to 139.212
South pins (88, M5)         x 4.236 to 94.284                       x 4.236 to 87.660
North pins (32, M5)         x 4.236 to 94.284                       x 4.236 to 87.660
Clock pins (M5)             core_clk, pclk, scan_clk at x 78.732,   at x 74.124, 74.028, 73.932
                            78.636, 78.540
Supply straps               M8: 16 of each net                      M8: 15 of each net, M9 shorter
Mean core_clk arrival       300.4 / 232.0 / 196.0 ps                309.0 / 234.3 / 194.6 ps
at SS / TT / FF
Scan                        15,510 flops, chains of 969 and 970     15,558 flops, chains of 972 and 973
Spare groups                102                                     90
==========================  ======================================  ======================================

Each edge keeps its pins and their order, so only the places along the edges
move. The models' arcs move with the new placement and clock arrival. The
changes of the functional models at SS and FF are listed below, as the range
over each interface's pins of the arc at the smallest transition and load
(``scripts/model_arc_diff.py`` on the models of release 1.0.1 and of run 33).
A positive change is a later clock-to-output or a larger setup or hold
requirement.

=====================  ================  ===================  ===================
Interface              Arc               Change at SS (ps)    Change at FF (ps)
=====================  ================  ===================  ===================
``fabP_data``          setup             -60.2 to +5.6        -38.1 to -3.4
``fabP_data``          hold              -16.1 to +31.6       -14.0 to +5.1
``fabP_valid``         setup / hold      -31.6 to +14.9 /     -10.5 to +13.0 /
                                         -55.0 to +24.2       -34.7 to +7.2
``fabP_head``          setup / hold      -63.0 to +28.4 /     -28.2 to +10.3 /
                                         -16.8 to +56.5       -5.3 to +29.6
``fabP_credit``        clock-to-output   -82.9 to +26.2       -58.4 to +16.0
``eg_ready``           setup / hold      +11.2 to +16.3 /     +2.9 to +9.7 /
                                         -22.1 to -17.7       -17.4 to -15.6
``eg_*`` outputs       clock-to-output   -81.0 to -14.7       -41.1 to -17.8
``apb_*`` inputs       setup / hold      -51.9 to +102.2 /    -21.5 to +47.0 /
                                         -20.2 to +21.8       -13.8 to +11.8
``apb_*`` outputs      clock-to-output   -10.3 to +6.3        -2.8 to +3.7
core_clk tree          earliest, latest  +9.5 to +19.4        -9.8 to +5.0
pclk tree              earliest, latest  +6.6 to +19.3        +4.0 to +12.2
=====================  ================  ===================  ===================

The shift and capture models change in the same way, and every model was
checked again against flat timing (section 10).

16 Wide outline
===============

The wide outline is 1.3 times as wide as tall, for a chip that places its
blocks side by side in one row, with the fabric interface above the row and
the packet editors below it. It is the outline of ``rseq_wide``, the start
layout of ``rseq_wide_eco1``, which keeps its pins and clock tree
(section 18). The function, ports, protocols, constraints and port budgets
are those of the tall outline at 800 ps, and only the outline, the pins and
the layout differ (specification, section 11.1). The figures of this section
are those of layout run W17 and of its whole sign-off run SW2
(``signoff/rseq_wide.toml``), unless a line names another. ``make
VARIANT=wide handoff`` builds the hand-off set of W17 from
``build/wide/flow/final``, and ``handoff/rseq_wide/`` keeps its text views
and manifest. The files keep the cell name ``rseq``.

16.1 Outline and pins
---------------------

The die is 248.454 um wide and 192.240 um tall (47,763 um2), and the core is
244.134 x 187.920 um. Every pin sits on a track of its layer as listed below,
0.024 um wide and 0.084 um deep as in section 3.

=====  ===========================================================  =====  =====  ==========================
Edge   Ports                                                        Pins   Layer  Span (um from the corner
                                                                                  at the origin)
=====  ===========================================================  =====  =====  ==========================
North  ``fab0_*``                                                   131    M5     x 23.292 to 42.012
North  ``fab1_*``                                                   131    M5     x 84.348 to 103.068
North  ``scan_mode``, ``core_clk``, ``pclk``, ``scan_clk``           4      M5     x 123.996 to 124.428
North  ``fab2_*``                                                   131    M5     x 145.356 to 164.076
North  ``fab3_*``                                                   131    M5     x 206.412 to 225.132
South  ``eg_*``, ``eg_ready`` at x 124.236 (267th of 532)           532    M5     x 98.700 to 149.676
West   ``apb_*``, ``presetn``, ``core_rst_n``, ``scan_en``          84     M4     y 90.108 to 102.060
East   ``scan_in``, ``scan_out``                                    32     M4     y 93.852 to 98.316
=====  ===========================================================  =====  =====  ==========================

Within a plane the order is ``data[0]`` to ``data[63]``, ``valid``,
``head``, ``credit`` and ``data[64]`` to ``data[127]``, 0.144 um apart. The
egress pins are 0.096 um apart in the order ``eg_data[0]`` to
``eg_data[255]``, ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_len``,
``eg_ready``, ``eg_ctx`` and ``eg_data[256]`` to ``eg_data[511]``. The clock
pins stand in the middle of the north edge, not on the west edge with the
APB pins, because the tree from the west edge missed the 350 ps insertion
target (``runs/wide_floorplan.rst``). pclk therefore enters at the middle of
the north edge, away from the APB pins on the west edge. The register file
stands at about (165, 136) um, where the core's counters are, so the APB
paths cross the block, which their 5 ns budgets absorb.

16.2 Clocks and port timing
---------------------------

The core tree's insertion is 337.5 ps at SS, with 41.7 ps of skew among the
unscheduled flops and the port registers within 19.4 ps of the mean
arrival. The mean core_clk arrival is 319.8, 237.6 and 193.8 ps at SS, TT
and FF, 5.4, 10.1 and 12.6 ps earlier than that of run 40 (section 4),
which the chip's tree balances in the same way. The context banks stand at
-49.3 ps and the payload banks at -3.7 ps (skew schedule report). The worst
slacks of each interface in SW2 are listed below.

====================  ======  ======  ============  ============
Ports                 Input   Output  Setup at SS   Hold at FF
                      delay   delay
====================  ======  ======  ============  ============
``fabP_valid``,       400 ps  \-      +80.4 ps      +15.8 ps
``fabP_head``,
``fabP_data``
``fabP_credit``       \-      400 ps  +78.7 ps      +77.4 ps
``eg_ready``          445 ps  \-      +32.6 ps      +25.2 ps
``eg_*`` outputs      \-      355 ps  +47.4 ps      +69.5 ps
``apb_*`` inputs      5 ns    \-      +3,874 ps     \-
``apb_*`` outputs     \-      5 ns    +4,437 ps     +126.8 ps
====================  ======  ======  ============  ============

The hold entry of the APB inputs is not listed, because the worst hold path
of every register that they reach starts at its scan input. As in the tall
outline, a packet editor that launches ``eg_ready`` later than 445 ps after the
block's mean clock arrival eats into its margin.

The functional models' arcs differ from those of run 40 as listed below,
as the range over each interface's pins of the arc at the smallest
transition and load (``scripts/model_arc_diff.py`` on the models of run 40
and of W17). A positive change is a later clock-to-output or a larger setup
or hold requirement. The APB arcs grow with the distance from the west edge
to the register file.

=====================  ================  ===================  ===================
Interface              Arc               Change at SS (ps)    Change at FF (ps)
=====================  ================  ===================  ===================
``fabP_data``          setup / hold      -18.9 to +0.5 /      +7.0 to +62.2 /
                                         -9.3 to +53.0        -21.2 to +14.1
``fabP_valid``         setup / hold      -44.0 to +18.7 /     +0.3 to +9.8 /
                                         -15.0 to +39.1       -14.7 to -5.8
``fabP_head``          setup / hold      -39.7 to -14.6 /     -5.9 to +9.3 /
                                         +14.3 to +34.4       -17.7 to -0.7
``fabP_credit``        clock-to-output   -41.9 to +53.2       -31.1 to +7.8
``eg_ready``           setup / hold      +6.3 to +9.0 /       +34.0 to +38.5 /
                                         +1.4 to +5.2         -18.1 to -14.5
``eg_*`` outputs       clock-to-output   -21.1 to +66.8       -1.9 to +38.1
``apb_*`` inputs       setup / hold      +182.5 to +280.6 /   +88.1 to +132.2 /
                                         -240.9 to -58.8      -110.1 to -35.8
``apb_*`` outputs      clock-to-output   +120.1 to +301.7     +63.4 to +138.8
core_clk tree          earliest, latest  -25.2 to -0.9        -25.9 to -10.5
pclk tree              earliest, latest  -15.5 to +0.1        +0.6 to +5.0
=====================  ================  ===================  ===================

Every model of the set was checked against flat timing, within 1.11 ps in
func, 1.06 ps in shift and 2.04 ps in capture (limit 5 ps).

16.3 Power and scan
-------------------

The power grid is that of section 7, with the supply pins on the M9 straps
(positions in ``rseq.lef``). The standard cells draw 22.84 mW at the workload
and the typical corner at 1.25 GHz, against 22.12 mW in run 40, and the block
42.54 mW with the specification's SRAM figures (19.7 mW). The static drop is
1.76% on VDD and 1.74% on VSS, with the supplies on the M9 pins. The scan
chains have the count and lengths of run 40, 16 chains of 972 and 973 flops,
with their ports on the east edge, ``scan_en`` on the west edge and
``scan_mode`` beside the clock pins, and ``rseq_scan_chains.txt`` of the set
lists their order, which the placement decides. There are 98 spare cell groups
(``rseq_spare_cells.txt``), 1.22% of the final cell area.

17 Functional ECO rseq_eco1
===========================

``rseq_eco1`` is the routed layout of run 40 with a functional change
placed into it as an ECO. The RTL change is ``eco/rtl.patch``
(the 12-bit age stamp of the specification, section 4.4) with
``eco/fixes.patch`` on top, which ``make VARIANT=eco1`` applies to a copy of
the tree. The patch stage (``flow/eco_patch.tcl``) places the added cells in
free sites of run 40, removes the gates that the change replaces and routes
only the nets that it touches, and the ECO rounds of the flow then run on
the patched layout. Its behaviour is that of the interface specification,
and its ports, protocols, constraints and port budgets are those of run 40
at 800 ps. ``make VARIANT=eco1 handoff`` builds its hand-off set from
``build/eco1/flow/final``, and ``handoff/rseq_eco1/`` keeps its text views
and manifest. The files keep the cell name ``rseq``. Its sign-off
configuration is ``signoff/rseq_eco1.toml``, with the limits of ``rseq`` and
a ``[frozen]`` table that holds the layout to run 40. Its layout is run E7,
and the figures of sections 17.2 to 17.5 are those of E7 and its sign-off
run SE4.

17.1 Timeout bound
------------------

The timeout bound is listed below (specification, sections 4.4.1 and
4.4.2, and interface specification, section 4.3). E counts the other
contexts timed out meanwhile and the second visits of other contexts whose
age had passed 1,023 ticks.

=============================================  ===================================
Figure                                         Value
=============================================  ===================================
Age stamp                                      12 bits, 4,096 ticks (65,536
                                               counted cycles)
Release after the age reaches ``TIMEOUT``      3,479 + 42 x E cycles, E at most
                                               1,028
Worst release                                  46,655 cycles, inside the 57,360
                                               cycles of the age range at
                                               ``TIMEOUT`` 511
Release with no other context timed out        3,357 cycles
Condition on the traffic                       None
=============================================  ===================================

The bound holds under any traffic and at every ``TIMEOUT``, also when a
plane fails in mid-traffic and many contexts time out at about the same
time. A context whose age has passed 1,023 ticks when the sweep reaches it
is timed out at that visit or at a second visit at most 122 cycles later.
The forced-wrap bench (``make VARIANT=eco1 eco-wrap``) holds the sweep off
until the age has passed one range, and the context is released 199 cycles
after the hold ends.

17.2 What changes for the chip
------------------------------

Nothing changes at the pins. The age stamp is internal to the context engine,
which gains 14 registers (specification, section 4.4) and the logic of the
second age test. ``eco/fixes.patch`` adds 30 registers, the allocator's
per-plane counts, ``count_armed`` and ``wait_seen``, and changes the
allocator, the context engine's tick, the queue manager, the register file
and the core registers (specification, sections 4.4, 6, 8.1 and 8.2). The
added cells are placed next to the cells that they connect to. What the chip
sees is listed below against run 40, with the part of the sign-off's frozen
check that holds it to run 40's final DEF.

==============================  ========================================  ==========================
Item                            ``rseq_eco1``                             Held by
==============================  ========================================  ==========================
Ports                           Those of run 40, 1,176 signal pins        ``ports``
Pin shapes, layers and order    Those of run 40 (section 3), in the       ``pins``, ``pin_order``
                                abstract as in ``rseq.lef``
Die and core                    192.132 x 248.670 um, core                ``outline``
                                187.812 x 244.350 um
Supply straps, M8 and M9        Those of run 40 (section 7)               ``layers``
Cells of run 40                 In their places, except the removed       ``placement``
                                gates
Clock tree                      That of run 40, with each added           ``clock_tree``
                                register on its sibling's leaf
                                (section 17.5)
Spare cells                     Those of run 40, none used                ``placement``
==============================  ========================================  ==========================

The added registers and the removed gates are the exceptions that the
frozen check allows, each by name. The sign-off run SE4 counted 1,660 cells
added, 393 removed, none resized or moved and 4,007 nets routed again, and the
abstract ``handoff/rseq_eco1/rseq.lef`` equals ``handoff/rseq.lef`` byte for
byte. The chip places the block by that abstract, times it with the
models of its own set and loads its scan chains (section 17.5).

17.3 Timing models
------------------

The added logic sits between registers, and no port path passes through
it, but the patch reroutes 2,902 nets and buffers 751 routed nets for far
loads, so arcs move where those nets pass. The changes of the functional
models at SS and FF are listed below, as the range over each interface's
pins of the arc at the smallest transition and load
(``scripts/model_arc_diff.py`` on the models of run 40 and of
run E7). A positive change is a later clock-to-output or a larger
setup or hold requirement.

=====================  ================  ===================  ===================
Interface              Arc               Change at SS (ps)    Change at FF (ps)
=====================  ================  ===================  ===================
``fabP_data``          setup / hold      -10.8 to +1.4        -0.5 to +13.2
``fabP_valid``         setup / hold      -10.3 to +13.5       -0.6 to +2.6
``fabP_head``          setup / hold      -2.1 to +2.0         -1.0 to +1.0
``fabP_credit``        clock-to-output   +0.3 to +1.0         +0.1 to +0.5
``eg_ready``           setup / hold      -0.4 to +6.8         -1.2 to +0.4
``eg_*`` outputs       clock-to-output   +0.5                 +0.4
``apb_*`` inputs       setup / hold      -1.0 to +21.8        -0.5 to +10.0
``apb_*`` outputs      clock-to-output   +0.1 to +0.5         +0.1
core_clk tree          earliest, latest  +0.3 to +8.6         -0.2 to +0.7
pclk tree              earliest, latest  +0.1 to +0.2         +0.1
=====================  ================  ===================  ===================

The largest changes are in the hold of ``fab1_valid`` (+13.5 ps at SS), the
setup of ``fab1_data`` at FF (+13.2 ps) and the hold of ``apb_paddr``
(+21.8 ps at SS, against the 5 ns APB budget).

Every model of the set was checked against flat timing, within
1.1, 1.6 and 1.6 ps in func, shift and capture (limit 5 ps, ``make VARIANT=eco1
model-check`` on run E7).

17.4 Power
----------

The power grid and the supply pins are those of run 40. The 44 added
registers, the patch's logic and its buffers add to the standard cells'
power. The figures at the workload of the testbench and the typical corner
are listed below.

=====================================================  =================  =====================
Figure                                                 Run 40 (S12)       ``rseq_eco1`` (SE4)
=====================================================  =================  =====================
``power_mw`` (sign-off, SRAMs counted twice)           100.5 mW           101.1 mW
Standard cells (``power_mw`` less ``macro_power_mw``)  22.1 mW            22.6 mW
Block with the specification's SRAM figures            41.8 mW            42.3 mW
Static drop, VDD / VSS                                 1.50 / 1.53%       1.50 / 1.53%
=====================================================  =================  =====================

17.5 Scan
---------

Every added register is a scan flop, so the block has 15,602 scan flops,
44 more than run 40, in the same 16 chains. Each added register takes the
clock and scan enable of its sibling and stands after it in its chain. The
sibling is the register of the same bus with the next lower index, and for
the registers without one it is named in the flow's settings, so that
``wb_overdue`` follows ``wb_expire``, ``overdue_reset`` follows
``sweep_index[0]``, ``overdue_done[0]`` follows ``sweep_done[0]``,
``count_armed`` follows ``count_ack``, ``wait_seen`` follows
``stall_seen``, and bit i of each plane's count ``queued`` follows bit i of
that plane's ``outstanding``. They join chains 2, 4, 5, 9 and 14, whose
lengths change, and the other chains keep those of run 40, as listed
below.

==============================  ===========  ==========================
Chains                          Length       Output at ``scan_out``
==============================  ===========  ==========================
0 1 6 8 10 12                   972          ``scan_in`` true
3 7 11 13 15                    973          ``scan_in`` inverted
4 5                             974          ``scan_in`` true
14                              979          ``scan_in`` inverted
2                               985          ``scan_in`` inverted
9                               993          ``scan_in`` inverted
==============================  ===========  ==========================

A chain of odd length inverts the data that it shifts (section 9), so the
polarity at ``scan_out`` follows the new lengths. The order of every chain,
as traced through the final netlist, is in
``handoff/rseq_eco1/rseq_scan_chains.txt``. The test program must be made
again for the new chains and logic, and a full load takes as many scan_clk
cycles as the longest chain.

17.6 Which level to take
------------------------

The two levels offered have the same behaviour, ports, protocols and port
budgets at 800 ps, and differ in the outline and the pins. A chip takes the
one that fits its floorplan, as listed below.

====================  ==========================================  ================  ===========================  =======
Level                 Take it for                                 Start layout      Hand-off set                 Section
====================  ==========================================  ================  ===========================  =======
``rseq_eco1``         Blocks 1.3 times as tall as wide, fabric    ``rseq``,         ``handoff/rseq_eco1/``       17
                      west and egress east                        run 40
``rseq_wide_eco1``    Blocks side by side in one row, fabric      ``rseq_wide``,    ``handoff/rseq_wide_eco1/``  18
                      north and egress south                      run W17
====================  ==========================================  ================  ===========================  =======

``rseq`` and ``rseq_wide`` are not offered. They stay buildable as the
start layouts of the two ECOs, and their hand-off sets in ``handoff/`` and
``handoff/rseq_wide/`` are the views of those start layouts. The sign-off
of ``rseq_eco1`` passed in run SE4 on layout run E7, and that of
``rseq_wide_eco1`` passed in run SWE1 on layout run WE3. Each level
takes the place of its start layout with the same pins and outline, but
with its own timing models, power and scan chains.

18 rseq_wide_eco1
=================

``rseq_wide_eco1`` is the routed layout of W17 with the ECO of section 17,
made from the same patched copy of the RTL. ``make VARIANT=wide_eco1``
builds it with the settings ``flow/config_wide_eco1.mk``, whose patch stage
places the added cells in free sites of W17 and routes only the nets that
they touch. Its behaviour is that of ``rseq_eco1`` (sections 17.1 and
17.2), and its ports, pins, outline and clock tree are those of W17
(section 16). ``make VARIANT=wide_eco1 handoff`` builds its hand-off set
from ``build/wide_eco1/flow/final``, and ``handoff/rseq_wide_eco1/`` keeps
its text views and manifest. The files keep the cell name ``rseq``. Its
sign-off configuration is ``signoff/rseq_wide_eco1.toml``, with the limits
of ``rseq`` and a ``[frozen]`` table that holds the layout to W17. Its
layout is run WE3, and the figures of this section are those of WE3 and its
sign-off run SWE1.

18.1 What changes for the chip
------------------------------

Nothing changes at the pins. The context engine, the allocator, the queue
manager, the register file and the core registers change as in section
17.2, with the same 44 registers. What the chip sees is listed below against
W17, with the part of the sign-off's frozen check that holds it to W17's
final DEF.

==============================  ========================================  ==========================
Item                            ``rseq_wide_eco1``                        Held by
==============================  ========================================  ==========================
Ports                           Those of W17, 1,176 signal pins           ``ports``
Pin shapes, layers and order    Those of W17 (section 16.1), in the       ``pins``, ``pin_order``
                                abstract as in the ``rseq.lef`` of
                                ``handoff/rseq_wide/``
Die and core                    248.454 x 192.240 um, core                ``outline``
                                244.134 x 187.920 um
Supply straps, M8 and M9        Those of W17 (section 16.3)               ``layers``
Cells of W17                    In their places, except the removed       ``placement``
                                gates
Clock tree                      That of W17, with each added register     ``clock_tree``
                                on its sibling's leaf
Spare cells                     Those of W17, none used                   ``placement``
==============================  ========================================  ==========================

The added registers and the removed gates are the exceptions that the
frozen check allows, each by name. The sign-off run counted
1,423 cells added, 381 removed,
0 resized, 0 moved and
3,756 nets routed again. The abstract
``handoff/rseq_wide_eco1/rseq.lef`` equals, byte for byte,
``handoff/rseq_wide/rseq.lef``. The chip places the block by that abstract,
times it with the models of its own set and loads its scan chains
(section 18.4).

18.2 Timing models
------------------

The changes of the functional models at SS and FF against those of W17 are
listed below, as the range over each interface's pins of the arc at the
smallest transition and load (``scripts/model_arc_diff.py`` on the models
of W17 and of WE3). A positive change is a later clock-to-output or a
larger setup or hold requirement.

=====================  ================  ===================  ===================
Interface              Arc               Change at SS (ps)    Change at FF (ps)
=====================  ================  ===================  ===================
``fabP_data``          setup / hold      -3.9 to +33.5        -5.1 to +0.2
``fabP_valid``         setup / hold      -17.4 to +19.7       -10.3 to +11.6
``fabP_head``          setup / hold      -6.5 to +7.1         -3.3 to +3.8
``fabP_credit``        clock-to-output   -31.4 to +2.3        -14.6 to +1.3
``eg_ready``           setup / hold      -0.2 to +0.2         -0.2 to +0.2
``eg_*`` outputs       clock-to-output   +0.2 to +0.5         +0.2
``apb_*`` inputs       setup / hold      -6.0 to +8.3         -2.6 to +4.7
``apb_*`` outputs      clock-to-output   +0.7 to +0.9         +0.3
core_clk tree          earliest, latest  +0.2 to +2.0         +0.2 to +1.4
pclk tree              earliest, latest  +0.1 to +0.3         0.0
=====================  ================  ===================  ===================

The largest changes come from buffers that the patch stage's setup repair
put on 19 data nets and the valid of plane 3 and on the output of
``fab0_credit``: the setup of ``fab3_data[12]`` grows from -18.5 to
+15.0 ps and that of ``fab3_valid`` by 19.7 ps at SS, and ``fab0_credit``
comes 31.4 ps earlier. The tree of ``eg_ready`` is held through that repair,
so its arcs stay within 0.2 ps.

Every model of the set was checked against flat timing, within
1.1, 1.1 and 1.2 ps in func, shift and capture (limit 5 ps, ``make
VARIANT=wide_eco1 model-check`` on run WE3).

18.3 Power
----------

The power grid and the supply pins are those of W17. The figures at the
workload of the testbench and the typical corner are listed below.

=====================================================  =================  ==========================
Figure                                                 W17 (SW2)          ``rseq_wide_eco1``
                                                                          (SWE1)
=====================================================  =================  ==========================
``power_mw`` (sign-off, SRAMs counted twice)           101.3 mW           101.9 mW
Standard cells (``power_mw`` less ``macro_power_mw``)  22.8 mW            23.2 mW
Block with the specification's SRAM figures            42.5 mW            42.9 mW
Static drop, VDD / VSS                                 1.76 / 1.74%       1.76 / 1.74%
=====================================================  =================  ==========================

18.4 Scan
---------

The 44 added registers are scan flops, so the block has 15,602 scan flops,
44 more than W17, in the same 16 chains. Each takes the clock, scan enable
and chain place of its sibling, as in section 17.5. The chain lengths and
the polarity at ``scan_out`` are listed below.

==============================  ===========  ==========================
Chains                          Length       Output at ``scan_out``
==============================  ===========  ==========================
0 1 2 4 6 8 9 12                972          ``scan_in`` true
3 5 13 14 15                    973          ``scan_in`` inverted
7 10                            979          ``scan_in`` inverted
11                              1,003        ``scan_in`` inverted
==============================  ===========  ==========================

The added registers join chains 7, 10, 11 and 14, and chains 10 and 14
change their polarity.

The chains of W17 are stitched by its own placement, so their order, and
the chain that each added register joins, are not those of ``rseq_eco1``,
and a test program of ``rseq_eco1`` does not apply. The order of every
chain, as traced through the final netlist, is in
``handoff/rseq_wide_eco1/rseq_scan_chains.txt``. A full load takes as many
scan_clk cycles as the longest chain.
