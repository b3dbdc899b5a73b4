.. ------------------------------------------------------------------------------
.. route_macro_spacing.rst  M4 spacing at the top pins of stacked banks
.. ------------------------------------------------------------------------------

======================================
M4 spacing at the top of stacked banks
======================================

1 Cause
=======

The first detailed route left 11 violations that no further round removed.
Every one was an M4 spacing fault at the pin edge of a context or slot bank
that had another bank stacked flush above it, and one at the payload bank
below the descriptor RAM.

::

    violation type: Metal Spacing
        srcs: net:_015559_ inst:u_ctx.u_slot_bank3.u_ram
        bbox = (35.0560, 84.5280) - (35.0800, 84.5760) on Layer M4

The router stopped after 17 rounds with the 11 violations unchanged.

2 Diagnosis
===========

The clock, enable and write-enable pins of fakeram7_128x64 lie within
0.53 um of its top edge. With the next bank flush above, the M4 wire that
enters the top pin comes closer to the upper bank's M4 obstruction than the
spacing rule allows.

3 Fix
=====

Stacked macros stand 0.288 um apart (six M4 tracks, ``MACRO_STACK_GAP``),
which keeps the pins on the M4 grid. The gap lies inside both halos, so no
cell can be placed in it, and the floorplan checks accept a gap inside two
halos as flush.

4 Result
========

==========================  ======  =========
Figure                      Flush   0.288 um
==========================  ======  =========
Router violations           11      0
==========================  ======  =========
