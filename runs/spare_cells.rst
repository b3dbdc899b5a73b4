.. ------------------------------------------------------------------------------
.. spare_cells.rst  spare cells for metal-only changes, runs 20 to 22
.. ------------------------------------------------------------------------------

==================================
Spare cells, runs 20 to 22
==================================

1 Aim
=====

The chip carries twelve copies of the block, so a fix found after tape-out
must be possible in metal only. About 1% of the standard-cell area is given
to spare gates, spread over the standard-cell area and denser where the
control logic sits, outside scan, repair and the ECO rounds.

2 Design
========

``flow/spare_cells.tcl`` runs in the placement stage right after the scan
chains are stitched, so no spare flop joins a chain. A group holds two
NAND2x1, two NOR2x1, INVx1, INVx4, BUFx2, BUFx4, AOI22x1 and one
DFFASRHQNx1, with its own TIELO and TIEHI (1.27 um2). Inputs are tied low,
the flop's set pin high, so the flop is held in reset, and outputs are open.
The gates, tie cells and tie nets are marked dont_touch. The flops are not,
because the tree builder stops on an untouchable flop.

The groups stand at the centres of square tiles that hold at least 40 cells
and lie off the macros and blockages, one to a tile, and two to a tile whose
registers belong mostly to ``u_ctx``, ``u_qm``, ``u_regfile`` or ``u_csr``.
Synthesis keeps the module only in register names, so the registers decide.
The pitch starts at 60 um and shrinks in 1 um steps until the groups reach
1% of the cell area.

3 Runs
======

Run 20 stopped in placement:

::

    Warning: There are 98 unclocked register/latch pins.
      spare_g000_flop/CLK
    Error: check_setup is not clean

The control share had been counted over all cells, and most logic cells have
no module in their name, so no tile counted as control logic (98 groups, 0 in
control logic). The placement check now accepts exactly the spare flops as
unclocked, and tiles are judged by their registers.

Run 21 placed 102 groups, but the sign-off command could not read its final
netlist:

::

    ERROR: Cannot add cell `\spare_g000_tie_high' because a signal with the
    same name was already created

The tie nets had the names of their tie cells. They are now
``spare_gNNN_low`` and ``spare_gNNN_high``, and run 22 passed structure and
equivalence (partial sign-off run Q22), the placed netlist's equivalence
proof, the four-state simulation of the final netlist and the scan shift
simulation of all 16 chains.

4 Result
========

The figures below are from the placement log of run 25, which places the
same groups as run 22.

=====================================  ==================
Figure                                 Run 25
=====================================  ==================
Groups                                 102
Groups in control tiles                74 (37 tiles)
Tile pitch                             20.0 um
Spare area                             129.4 um2
Share of the cell area at placement    1.22% of 10,581 um2
Scan chains with a spare flop          0
=====================================  ==================

The final picture (doc/layout.png) rings every group in cyan. The hand-off
set lists each cell with its place (``rseq_spare_cells.txt``), and the
integration notes (section 12) describe their use.

5 Not checked
=============

No metal-only change was tried on a spare group. The spare flops are not
timed, since their clock pins are tied.
