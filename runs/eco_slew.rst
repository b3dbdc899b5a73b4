.. ------------------------------------------------------------------------------
.. eco_slew.rst  a detoured net over the slew limit after the ECO
.. ------------------------------------------------------------------------------

========================================
A detoured net over the slew limit (eco)
========================================

1 Cause
=======

The third whole sign-off run (run 11) passed the static drop (1.57% on VDD,
1.63% on VSS), DRC, LVS and slack, and failed electrical on one pin in both
modes.

::

    fail slew/func/SS: 1 pins over; worst rebuffer8278/A 0.3439 ns (at most 0.32)

2 Diagnosis
===========

rebuffer8278 is fed by an INVx1 at (77.8, 251.6) um, next to the north
edge. Its net runs down to y = 202 um and back up to (114, 251) um around
the crowded top of the west payload bank, some 150 um of wire for a 36 um
distance. The flow's own extraction kept it under the limit, and the ECO
did not look at it: its repairs ran on placement estimates, since the
extracted parasitics are not kept once the incremental global route
starts, and a placement estimate does not see a detour.

3 Fix
=====

The ECO estimates from the global routes' guides before it repairs, and
keeps 15% of each slew limit and 10% of each capacitance limit in hand.

4 Result
========

The ECO then found 8 slew violations and buffered 4 nets.

======================================  ================  ================
Figure (flow, extracted)                Run 11            Run 12
======================================  ================  ================
Setup WNS at SS                         +18.1 ps          +3.8 ps
Hold WNS at SS / FF                     +33.0 / +14.1 ps  +37.3 / +13.3 ps
Nets routed again by the ECO            1593              9535
Router violations                       0                 0
======================================  ================  ================

The whole sign-off run on run 12 still failed electrical, now on four pins
(worst rebuffer12633/A at 486 ps, a pair of INVx1 from (87.6, 252.7) to
(114.3, 253.5) um). Their net again runs down to y = 218 um and back, and
the rerouting of 9535 nets made more such detours than it mended. The cause
is the top edge above the west payload bank, where M6 is the only
horizontal layer and the M6 straps now take 12% of it. This stays open. The
fixes in view are a horizontal channel of a few rows between the north
payload row and the top edge, or sizing the drivers of nets whose routed
length far exceeds their span in a second ECO round on extracted
parasitics.
