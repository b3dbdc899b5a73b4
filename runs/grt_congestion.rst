.. ------------------------------------------------------------------------------
.. grt_congestion.rst  overflow at the top of the west payload bank
.. ------------------------------------------------------------------------------

============================================
Overflow at the top of the west payload bank
============================================

1 Cause
=======

The first global route used the platform's adjustment of 0.25 on every
layer and ended with 150 congested gcells, almost all in a box about 30 um
wide at the top edge, over and beside the west payload bank of the north
row (x 90 to 120 um, y 230 to 255 um).

::

    congestion_repaired.rpt: 150 gcells, overflow sum 171
      39 gcells at (90, 240)   27 at (110, 250)   23 at (90, 250)   22 at (110, 240)

2 Diagnosis
===========

The payload banks block M1 to M4, so M6 is the only horizontal layer over
them. The scan chains of the east columns end at the north pins, which lie
west of the payload banks, and they cross the top of the west bank on M6
together with the write data. The adjustment of 0.25 took a quarter of M6
away where it is the only way across.

3 Fix
=====

The adjustment stays 0.25 on M2 to M5 and is 0.10 on M6 and M7
(``GRT_LAYER_ADJUSTMENT``).

4 Result
========

The same placement routed globally as below.

======================  ===========  ===========
Figure                  0.25 on all  0.10 on M6+
======================  ===========  ===========
Congested gcells        150          8
Overflow (tracks)       171          8
======================  ===========  ===========

The 8 tracks left exceed only the adjusted capacity, and the router reports
free tracks on every such edge, so the route has no overflow.
