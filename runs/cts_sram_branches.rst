.. ------------------------------------------------------------------------------
.. cts_sram_branches.rst  SRAM clock branches after the tree
.. ------------------------------------------------------------------------------

=========================
SRAM clock branches (cts)
=========================

1 Cause
=======

The SRAM clock pins were taken off before the tree was built and then hung
straight on the output of their unit clock gate, with the plan's offsets as
the aims. Each gate then drove up to twelve long wires into 25 fF pins. The
first run reported the SRAMs far later than the registers, which is the
opposite of the schedule.

::

    skew: mean register arrival 347.4 ps before the SRAMs are tuned
    payload            8     -60.0     306.9   366.9    82.8
    context           12    -100.0      49.8   149.8    44.5
    u_gate_ctx.u_icg/GCLK (ICGx3_ASAP7_75t_SL)      slew 164.3 ps

A path report then showed a BUFx4 leaf at each SRAM taking 100 ps into the
25 fF clock pin, and the new branch nets estimated at the platform's signal
resistance rather than on the clock layers.

2 Fix
=====

Each SRAM group now gets a BUFx12f trunk buffer at its gate and a BUFx16f
leaf beside every clock pin. Clock nets that reach no register are routed on
M5 to M7, and the estimates follow. A group that must be earlier than its
gate allows has the gate's clock input moved up the tree through a tap
buffer, and the gate's own registers get the time back through delay
buffers. The builder also leaves the short port-to-mux nets alone, with one
BUFx12f at each clock port, which took two stages out of the root.

3 Result
========

The table gives the placed estimates before and after, for the plan's
intents on the first run and for the revised schedule after.

=======================  ==========  ==========
Figure                   First run   Fixed
=======================  ==========  ==========
Mean register arrival    347.4 ps    297.7 ps
Context offset           +49.8 ps    -40.0 ps
Payload offset           +306.9 ps   +11.0 ps
Descriptor offset        -77.4 ps    +8.1 ps
=======================  ==========  ==========

The estimate of the flow reads about 90 ps later than the extracted layout
does, so the offsets are judged on the routed layout with extracted
parasitics (``make check-offsets``).
