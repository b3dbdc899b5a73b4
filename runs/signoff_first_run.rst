.. ------------------------------------------------------------------------------
.. signoff_first_run.rst  first whole sign-off run of the routed block
.. ------------------------------------------------------------------------------

========================
First whole sign-off run
========================

1 Result
========

The first whole sign-off run took run 9 of the table. Slack (45 of 45
items, both modes, all three corners), electrical, routing, LVS, placement,
grid and macros passed. Two faults of the layout failed or stopped the rest.

::

    ERROR rtl        yosys exited with 1: final.v: ERROR: Cannot add cell `\scan_joint_0' because a
                     signal with the same name was already created
    FAIL  parasitics 2 of 70471 loaded nets have no or partial parasitics: scan_joint_0, scan_joint_1
    FAIL  drc        rule/V1.S.2: 102 of 'Min. corner-to-corner spacing between two V1 instances,
                     both with a 5 nm M2 end-cap : 23nm' at (48.74, 78.74) ... stock blocks have none

The netlist fault also stopped structure, crossings, equiv, power, ir and
one gate-level simulation.

2 Diagnosis
===========

The scan stitching gave each joint buffer between the clock domains a
net of the same name as the buffer. A database takes that, but a Verilog
netlist cannot hold a cell and a wire of one name.

Every V1.S.2 marker that was looked up lies on an FAx1 full adder. Its M1
pins stand so close that two vias of the router onto neighbouring pins come
within 23 nm corner to corner.

3 Fix
=====

- The joint's output net is named ``scan_joint_N_out``.
- FAx1 is barred in synthesis and in repair (``SYNTH_DONT_USE`` and
  ``LAYOUT_DONT_USE``), so adders are built from other gates.

4 Result
========

The table of runs gives the figures of the run after the fix.
