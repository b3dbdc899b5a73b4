=====================================================
Runs of rseq_eco1: the age stamp patch on run 40
=====================================================

1 Runs
======

``rseq_eco1`` is built by ``make VARIANT=eco1`` in ``build/eco1``. Its layout
starts from rseq's final database of run 40, rebuilt by make from the
committed files. The patch stage (flow/eco_patch.tcl) adds the cells that
flow/eco_netlist.py finds between the routed netlist and the netlist
synthesized from the patched RTL, and routes only the touched nets. Six
patch runs were made. Each was judged by a partial sign-off run (Q1 to Q6,
``--only slack,electrical`` with the checks that the table names), E1 by the
whole sign-off run SE1, which was stopped once it had failed, and E4 by the
whole sign-off run SE2.

====  =====================  ===========  =======  ==============  ===========  =====  ============================
Run   Patch                  Cells added  Removed  Setup SS        Hold FF      Slew   Other checks
====  =====================  ===========  =======  ==============  ===========  =====  ============================
P1    sweep reset in c3      173          48       -86.9 ps (44)   +10.4 ps     2      frozen lists removed and
                                                                                       added cells only (Q1)
P2    reset from registers   146          19       -106.8 ps (4)   -11.7 ps     2      \-
E1    cells beside their     146          19       +14.0 ps        +3.6 ps      0      SE1: equiv, rtl and
      register, net repair                                                             parasitics fail
E2    proved cut points,     161          19       -7.4 ps (4)     +10.9 ps     0      equiv, rtl, frozen and
      escaped names                                                                    parasitics pass (Q5)
E3    routed nets buffered   225          19       -21.3 ps (4)    +11.4 ps     0      frozen and parasitics
      for far added loads                                                              pass (Q6)
E4    setup repair of the    276          19       +28.9 ps        +10.6 ps     0      frozen and parasitics
      added cells                                                                      pass (Q7); SE2
====  =====================  ===========  =======  ==============  ===========  =====  ============================

The setup column gives the worst slack in func mode at SS with the number
of failing endpoints. Cells added count the registers,
the gates and the inverters that join a complemented net. Every run routed
without a violation in the router's fifth pass or earlier.

2 P1: the sweep reset in write back
===================================

The first RTL set the sweep back to the overdue context in its write-back
cycle, with priority over the cancel of the next visit. Synthesis built the
new sweep update as one block, and the patch took its last four gates after
the routed arbitration logic, which ended at 0.873 ns. The new gates took
268 ps where the routed path had taken about 110 ps (release 1.2 left
+75.4 ps at ``sweep_done[2]`` in S14).

::

    _060777_/Y (OR2x2_ASAP7_75t_L)       0.0519   0.8725
    eco1_24/Y (OR5x1_ASAP7_75t_SL)       0.0684   0.9409
    eco1_27/Y (OR2x2_ASAP7_75t_SL)       0.0455   0.9864
    eco1_33/Y (OA332x1_ASAP7_75t_R)      0.1160   1.1024
    eco1_34/Y (OAI21x1_ASAP7_75t_R)      0.0389   1.1414
    slack (VIOLATED)                             -0.0869

Two AO32x1 gates of the entry read select drove the whole stamp compare and
missed the slew limit (0.638 ns at SS for 0.320). The frozen check passed
ports, pins, pin order, outline and the M8/V8/M9 layers, and failed only on
the 48 removed gates and the 9 added registers, which it lists.

3 P2: the reset from registers
==============================

The sweep is now set back in the first parked cycle, when no visit can
issue, from the parked entry's context and a register computed in write
back (``overdue_done``). The patch finder keeps the routed logic of an
endpoint that changes only while a shallow select is high, behind one
AO22 multiplexer, so the 11 sweep registers kept their routed paths. The
multiplexers stood at the mean of their inputs, up to 6 um from their
register, and the path gained 94 ps in the multiplexer and 158 ps in the two
routed gates that now drove its wire.

::

    _063768_/Y (OA331x1_ASAP7_75t_R)     0.0955   1.0010
    _063769_/Y (INVx1_ASAP7_75t_L)       0.0626   1.0636
    eco1_102/Y (AO22x1_ASAP7_75t_R)      0.0940   1.1577
    slack (VIOLATED)                             -0.1068

The added flop ``overdue_done[3]`` took the place of ``sweep_done[0]`` in
chain 2 after the hold buffers of the shift hop to ``u_rx0.inq_data[0]``, so
that hop lost its padding and missed hold by 11.7 ps at FF.

4 E1: cells beside their register
=================================

Three fixes went into E1. A cell that drives a register's data pin is placed
beside that register. The added nets are repaired for slew and load with
every routed cell held (two gates were resized). An added flop goes in its
chain ahead of the hold buffers of the hop that it splits. E1 met timing
without the layout's own timing rounds, which would resize and move routed
cells, so the patch stage is the last stage of the level.

The worst setup path is now the context read side of release 1.2, bank 3's
stamp through the age compare into ``wb_stamp[2]``, at +14.0 ps where S12 had
+31.7 ps. The patch's stamp-bit selects load the compare's select nets: the
AO21x2 ahead of the stamp selects drives 10 pins (8.9 fF).

5 E2: proved cut points
=======================

SE1 failed equivalence and the RTL check on ``wb_stamp[10]`` and
``wb_stamp[11]``. The patch finder had matched two nets of the new netlist
to routed nets that agreed on all 4,096 random values but not on every
input. It now proves each cut point and each multiplexed endpoint by SAT on
the two cones (Yosys's ``sat``) and finds the patch again with the disproved
ones barred: 2 of 106 claims failed in the first attempt and all 116 were
proved in the second. SE1 also found 35 nets without parasitics, the nets of
the added registers, whose names the DEF read as bus bits. They are now
stored with escaped brackets like the routed registers. The routed cells
stay held through the repair of the added nets, which had moved a routed
AO222 by three sites.

E2 passed equivalence, the RTL check, frozen and parasitics, and missed setup
on the context read side by 7.4 ps. Three added cells took an input from the
INVx2 ahead of the stamp selects, up to 50 um away, which raised its load
from 5.7 to 13.3 fF.

::

    _060684_/Y (INVx2_ASAP7_75t_SL)   13.3129   0.0600   0.0348   0.9273
    _060685_/Y (AO21x2_ASAP7_75t_SL)   8.8092   0.0452   0.0513   0.9786
    slack (VIOLATED)                                              -0.0074

6 E3 and E4: buffers for far loads and a setup repair
=====================================================

A routed net that the patch loads more than 5 um from its driver now gets a
buffer beside the driver for the added loads (``ECO_ISOLATE_DISTANCE``), so
that its own paths keep their wire. E3 buffered 65 routed nets with BUFx2
and brought the context read side back, but missed setup by 21.3 ps from the
core reset into ``parked_stamp[10]``, through one of those buffers with 13
loads (117 ps) and an added AND2 with 16 loads (142 ps).

::

    eco1_isolate_1312903/Y (BUFx2_ASAP7_75t_R)  21.2574  0.1723  0.1169  0.8043
    eco1_22/Y (AND2x2_ASAP7_75t_R)              20.7080  0.1641  0.1424  0.9467
    eco1_36/Y (AO332x1_ASAP7_75t_R)              3.4911  0.0668  0.1180  1.0646
    slack (VIOLATED)                                                    -0.0213

E4 takes BUFx4 for those buffers (56 routed nets) and repairs setup on the
added cells alone, every routed cell held, aiming at 20 ps on placement
estimates (25 endpoints repaired with 50 buffers). The stage then extracts
its routed result and reads +17.8 ps of setup at SS, above the 5 ps aim of
its extraction round, which therefore changed nothing. The partial run Q7
passed slack with +28.9 ps of setup and +10.6 ps of hold, electrical,
parasitics and frozen. The context read side (bank 3 into ``wb_stamp[2]``)
is back to +31.8 ps, the figure of release 1.2, and the worst path is now
the context bank's release mask into the release order, +28.9 ps.
