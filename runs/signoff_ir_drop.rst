.. ------------------------------------------------------------------------------
.. signoff_ir_drop.rst  sign-off drop at the slot banks and the M6 straps
.. ------------------------------------------------------------------------------

===============================
Sign-off drop at the slot banks
===============================

1 Cause
=======

The second whole sign-off run (run 10) passed slack, DRC, LVS, routing,
power and clocks, and failed the static drop on both rails.

::

    fail drop/VDD: 2.1431 % (at most 2), 15 mV at u_ctx.u_slot_bank5.u_ram (61.8, 138.624)
    fail drop/VSS: 2.32 % (at most 2), 16.2 mV at u_ctx.u_slot_bank5.u_ram (61.8, 138.24)
    Total power      : 1.06e-01 W        (typical corner, workload activity)

2 Diagnosis
===========

The worst point is the clock-edge corner of a slot bank in the east lane
column, the same node where the flow's own estimate is worst among the
macro pins. The flow's estimate (56 mW at SS, default activity) read
10.3 mV there, so sign-off reads about 1.46 times the estimate. The
estimate was taken again on the routed layout with one strap pitch changed
at a time (VDD, VSS):

====================================  =========  =========
Grid (M5, M6, M7, M8/M9 pitch, um)    VDD (mV)   VSS (mV)
====================================  =========  =========
5.4, 10.8, 21.6, 16.2 (run 10)        10.3       10.9
5.4, 10.8, 21.6, 10.8                 9.8        10.8
5.4, 10.8, 10.8, 16.2                 8.9        9.2
5.4, 5.4, 21.6, 16.2                  6.6        6.8
5.4, 5.4, 10.8, 10.8                  5.1        5.5
====================================  =========  =========

The M6 straps, which feed the SRAM straps on M5, carry most of what is left.

3 Fix
=====

``GRID_M6_PITCH`` is 5.4 um. The M6 straps then take about 12% of the M6
tracks. Global routing still ends without overflow.

An ECO hold margin of 25 ps was tried as well, to cover the payload banks'
1.6 ps of hold slack at FF in the same run. It asked for 7795 hold buffers
at 8413 ends and stopped at the buffer limit, so the margin stays at 15 ps.

4 Result
========

The estimate fell from 10.3 / 10.9 mV to 6.2 / 6.8 mV (run 11), which
projects to about 1.3% / 1.4% at sign-off. The table of runs gives the
sign-off figure.
