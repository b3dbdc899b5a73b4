.. ------------------------------------------------------------------------------
.. size_window.rst  cell count against the reorder window
.. ------------------------------------------------------------------------------

==================================
Cell count against the window size
==================================

1 Counts
========

The synthesized netlist was counted at the two ends of the accepted window
range, from the same RTL (commit 2a44c2a) and the same synthesis settings.
Cells are every instance of the synthesized netlist: logic, inverters,
buffers, flops, clock gates, ties and the 21 macros. Scan, tree and repair
cells are not in it.

=======  =======  =======  ========  ============
WINDOW   Cells    Flops    Macros    Area (um2)
=======  =======  =======  ========  ============
16       63,776   15,526   21        24,898.6
8        60,883   15,438   21        24,659.5
=======  =======  =======  ========  ============

The placed design at WINDOW = 16 held 60,108 cells after the layout tool
removed the synthesis buffers, and the routed design about 67,000 with scan,
the tree and repair.

2 Diagnosis
===========

Neither size comes near the planned 50,000. Most of the excess lies in
storage that the window does not size: the attribute store (5,120 flops),
the egress cell slots (3,132 flops) and the 256-entry release FIFO (2,048
flops, with its write rotator), which replaced the four-run release queue.
A window of 8 saves 2,893 cells (4.5%).

3 Decision
==========

WINDOW stays 16. The 16-slot bitmap and the eight 128 x 64 pointer banks of
the core list are sized for it, and a window of 8 would leave half of those
banks empty for a 4.5% saving. The smaller window also halves the plane skew
that a context absorbs, and the bench's directed and model cases are written
for a window of 16. The planned size in the specification is corrected to the
measured one, about 64,000 synthesized cells. The
specification's ceiling of 100,000 cells and the size check (1.5 times that)
are met by both. Running the bench at WINDOW = 8 is not done.
