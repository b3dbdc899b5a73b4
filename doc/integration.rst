.. ==========================================================================
.. integration.rst: integration notes for the rseq block
.. ==========================================================================

=================================================
rseq Egress Cell Resequencer: Integration Notes
=================================================

1 Design
========

``rseq`` is a hard block, one per 400GbE egress port, twelve to a chip. It
takes cells from the four fabric planes at its west edge and sends resequenced
cells to the packet editor at its east edge. It is delivered as GDS, LEF, a
Liberty timing model, a netlist, SPEF and SDC. Its ports and protocols are
specified in ``doc/interface.rst`` and its floorplan in ``doc/plan.rst``.

2 Clocks
========

The block takes three clocks, each on its own pin. They are listed below.

============  ==========  ============================  ==========================
Clock         Period      Source                        Relation
============  ==========  ============================  ==========================
core_clk      889 ps      Fabric PLL                    Synchronous to the fabric
                                                        planes and the packet
                                                        editor
pclk          10 ns       Chip APB clock                Asynchronous to core_clk
scan_clk      10 ns       Tester, through the chip      Used in scan shift only
============  ==========  ============================  ==========================

The core tree inside the block is rooted at the core_clk pin on the south edge
and has an insertion delay of at most 350 ps at SS. The chip must balance the
fabric plane senders and the packet editor against that figure, which the
Liberty model gives for each port. No port runs on a divided clock.

3 Resets
========

Each reset pin is asserted asynchronously and released synchronously inside
the block, so the chip may drive them from any source. The two resets are
independent and may be released in either order.

* ``core_rst_n`` resets the core. The block issues no credit until its context
  memories are initialized and it has received its configuration, about
  128 core cycles plus one configuration transfer on pclk after the release.
  The configuration in the register file is kept.
* ``presetn`` resets the register file. The configuration returns to its reset
  values, and traffic continues.

The following rules at the block's neighbours are required for correct
operation.

* The fabric sender's credit counter for each plane must be reset to 0 with
  ``core_rst_n``. A sender that keeps its credits across a core reset can send
  headers that the block discards and counts as drops.
* A core reset lowers ``eg_valid`` at once, even between the two beats of a
  cell. The packet editor must be reset with ``core_rst_n`` or discard a cell
  that it has not received whole.
* pclk must run for the core to become ready after a core reset, because the
  configuration arrives over the APB clock domain.

4 Pins
======

The pins are placed by edge as listed below. The counts are derived in the
specification (section 11).

=====  ===================================================  =====  ======
Edge   Ports                                                Pins   Layer
=====  ===================================================  =====  ======
West   ``fabP_valid``, ``fabP_head``, ``fabP_data``,        524    M4
       ``fabP_credit`` (P = 0 to 3)
East   ``eg_*``, within the band between the payload rows   532    M4
South  ``apb_*``, clocks, resets, ``scan_mode``,            88     M5
       ``scan_en``, west of the payload banks
North  ``scan_in``, ``scan_out``, west of the payload       32     M5
       banks
=====  ===================================================  =====  ======

Every input is budgeted for a BUFx2_ASAP7_75t_R driver and every output for a
5 fF load. The port timing budgets are given in the interface specification
(section 9). Every output is driven from a flop, and no path runs from an input
to an output in one cycle.

5 Scan
======

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted
by scan_clk with ``scan_mode`` and ``scan_en`` high. ``scan_mode`` is static
and must be 0 in functional use. In scan mode the block takes scan_clk in
place of core_clk and pclk, and its reset pins act directly. The reset and
crossing synchronizers are not scanned. Chain lengths and order come with the
netlist.

6 Power
=======

The block has one supply, VDD and VSS at 0.7 V typical. Its supply pins are
the M9 straps of its grid, over an M8 mesh of the same pitch
(``GRID_TOP_PITCH`` in the flow settings). The chip grid connects onto them
from above, and no chip signal may cross the block on M8 or M9. Signals inside
the block use M1 to M7.

The block's own static IR drop is at most 2% per rail (14 mV), measured from
its supply pins. Drops at different levels add, so the chip grid must hold the
drop from the chip supply to the block's pins within the rest of the chip's
total budget. The SRAM powers used for the analysis, 19.7 mW in all, are
derived in the specification (section 12.8), and the logic power comes from
the workload run on the final netlist. Both are estimates until the chip's
power figures replace them.

7 Timing model
==============

The block comes with a Liberty model for each mode and corner (SS, TT and
FF), written from the routed database with extracted parasitics, each in a
session of its own. The functional model times every port against core_clk or
pclk, with no arc between the asynchronous domains. The shift model times
every port against scan_clk and serves scan shift only, since the functional
constraints hold scan_clk at 0. The chip must time the interfaces against
these arcs and treat pclk and core_clk as asynchronous.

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

The model places each port's wire capacitance on the pin, so where a port's
buffer sits far from its pin the model sees the port later than flat timing
does. On the ports checked this made the model up to 15 ps pessimistic for
setup and up to 12 ps optimistic for hold, and the chip must keep that
much hold margin at the block's ports.

The SRAM models of the kit are typical only, so every figure that depends on
an SRAM path, and the model's arcs near the SRAMs, are estimates. The port
registers are unscheduled, so the block's clock skew schedule does not show
at its ports.
