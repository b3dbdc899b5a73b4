.. ------------------------------------------------------------------------------
.. cts_schedule.rst  skew schedule revised from the post-tree paths
.. ------------------------------------------------------------------------------

======================================
Skew schedule from the post-tree paths
======================================

1 Cause
=======

The plan's intents were -100 ps for the context and slot banks, -80 ps for
the descriptor RAM and -60 ps for the payload banks. After the tree, the
worst slack of the paths out of each group (read data) and into it (address
and write data) was reported at SS, with the hold slack into each group at
both corners.

::

    GROUP context 12:    from/max  72.1  to/max  79.1  from/min 129.9  to/min  -1.8
    GROUP descriptor 1:  from/max 432.9  to/max  41.0  from/min 117.9  to/min  38.1
    GROUP payload 8:     from/max 448.5  to/max  96.1  from/min 132.7  to/min -14.4

These were taken with the context banks at -46 ps, the descriptor RAM at
-78 ps and the payload banks at -13 ps.

2 Diagnosis
===========

Only the context loop needs an early clock. With the context banks on the
register latency, the bank read to compare to write-back register path keeps
about 25 ps, while the paths into the banks keep about 125 ps. The descriptor
RAM and the payload banks have over 340 ps on their read paths, and an early
clock there only takes time from the enqueue writes (41 ps left) and costs
hold margin at FF beside them.

3 Fix
=====

``flow/skew_schedule.tsv`` keeps one group, the context and slot banks, at
-50 ps. The descriptor RAM and the payload banks aim at the mean register
arrival and are not scheduled.

4 Result
========

The routed layout of the first pass, with extracted parasitics, gave the
figures below (``scripts/check_clock_tree.py`` and
``scripts/check_offsets.py``).

=======================================  ==========  ==========
Figure                                   Measured    Limit
=======================================  ==========  ==========
Context offset (intended -50 ps)         -46.4 ps    within 20
Insertion delay                          312.4 ps    350
Skew among unscheduled flops             21.1 ps     80
Port registers from the mean arrival     8.9 ps      44.45
=======================================  ==========  ==========
