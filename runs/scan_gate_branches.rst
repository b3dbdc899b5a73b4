.. ------------------------------------------------------------------------------
.. scan_gate_branches.rst  scan output gate and payload branch balance
.. ------------------------------------------------------------------------------

==========================================
Scan output gate and payload branch balance
==========================================

1 Cause
=======

The four-state check of the final netlist of run 15 failed. After reset, in
functional mode, ``scan_out[15]`` was unknown in 525 samples:

::

    unknown core output at 271728: ... scan_out x101111111111111
    unknown control outputs (netlist)      525        0  FAIL

The schedule report of run 16 then put the payload banks at +10.4 ps against
an intent of -15 ps at SS, with 41.9 ps between the earliest and the latest
bank, while ``check_offsets.py`` had read -7.3 ps on run 15.

2 Diagnosis
===========

The chains are stitched by location, and a new placement ended chain 15 on a
data flop without reset. Its value reached the port in functional mode,
where the RTL ties the scan outputs low. Run 12 had passed by chance.

The payload banks hang on one gate with a trunk and one branch buffer for
each cluster of banks, and the two clusters lie in the two payload rows,
170 um apart. Nothing balanced the branches, so the north row was clocked
about 20 ps after the south row at the tree stage and more after routing.

3 Fix
=====

Each chain now ends on an AND with scan mode ahead of the port's buffer
(run 16, with the buffer kept in run 18 after sign-off's port-buffer check
refused a gate on the port). The shift simulation follows a chain through
that gate only when its other input comes from ``scan_mode``. The tree
builder puts delay buffers at the input of an early branch of a scheduled
group, one at a time while each brings it closer to the latest branch
(run 17).

4 Result
========

The table gives the own checks and the slack and electrical runs.

=======================================  ===========  ===========  ===========
Figure                                   Run 16       Run 17       Run 18
=======================================  ===========  ===========  ===========
Unknown control outputs (netlist)        0            \-           0
Scan flush, 16 chains                    0            \-           0
Payload offset at SS (report)            +10.4 ps     -3.1 ps      \-
Payload spread at SS (report)            41.9 ps      14.0 ps      \-
Branch spread of the payload group       29.4 ps      13.3 ps      \-
Port buffers (sign-off electrical)       \-           16 missing   pass
Setup slack (sign-off)                   \-           +34.2 ps     +34.8 ps
Hold slack (sign-off)                    \-           +3.7 ps      +10.6 ps
=======================================  ===========  ===========  ===========

The payload group reaches -3 ps for its intent of -15 ps, within the 20 ps
that the specification allows, because its gate already takes its clock at
the root of the tree. The thinnest hold at FF in run 18 is on the input
ports (``fab0_data[118]`` into ``u_rx0.inq_data``) now that the port buffers
stand at the pins, and the payload write pins keep +8.9 ps.
