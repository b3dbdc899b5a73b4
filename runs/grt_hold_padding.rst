.. ------------------------------------------------------------------------------
.. grt_hold_padding.rst  hold padding that broke setup at global route
.. ------------------------------------------------------------------------------

============================
Hold padding at global route
============================

1 Cause
=======

Repair on the global routes took the slow corner from +7.3 ps to -11.7 ps.
The worst path wrote payload bank 7 through an AO32x1 that drove 20 fF with
a 313 ps slew. The hold pass of that repair found 9 ends that missed hold,
yet resized 806 cells and inserted 1392 hold buffers.

2 Diagnosis
===========

With a hold margin of 8 ps, the hold pass padded every end that met hold by
less than the margin, and resized cells on setup paths to do so. Nine ends
missed hold, yet 1392 buffers went in.

3 Fix
=====

The hold pass now pads only the ends that miss the margin (the option is
kept with the tool's command line in ``tools/tools.mk``), and a setup pass
follows it, in the repair stage and at global route.

4 Result
========

Both runs start from the same repaired placement; figures are the flow's own
at global route.

=========================  ===========  ===========
Figure                     Padding all  Missed only
=========================  ===========  ===========
Setup WNS at SS            -11.7 ps     +17.5 ps
Hold WNS at SS             +38.0 ps     +28.7 ps
Hold WNS at FF             +13.3 ps     +8.3 ps
Hold buffers in the pass   1392         166
=========================  ===========  ===========
