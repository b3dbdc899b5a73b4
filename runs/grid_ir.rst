.. ------------------------------------------------------------------------------
.. grid_ir.rst  static drop beside the context bank columns
.. ------------------------------------------------------------------------------

===========================================
Static drop beside the context bank columns
===========================================

1 Cause
=======

The final stage estimates the static drop of each rail with the SRAM powers
of the specification (1.5 mW per 256x128, 0.6 mW per 128x64, 0.5 mW for the
256x32) and the cells at the default activity of the slow corner. The first
grid (M5 straps every 10.8 um, M8 and M9 every 32.4 um) read 3.5% on both
rails, against the specification's 2%.

::

    Worstcase voltage: 6.08e-01 V
    Worstcase IR drop: 2.19e-02 V        (VDD)
    Worstcase IR drop: 2.26e-02 V        (VSS)
    worst pins: skew_leaf_13, _104369_ at x 36.9 um, y 83.4 and 105.6 um

2 Diagnosis
===========

The worst pins lie in the channel between the two columns of context and
slot banks, where twelve 0.6 mW banks draw through the same straps as the
channel's cells. The grid was rebuilt on the routed layout with one pitch
changed at a time, and the drop read again (VDD, VSS):

=================================  =========  =========
Grid                               VDD (mV)   VSS (mV)
=================================  =========  =========
First grid                         21.9       22.6
M8 and M9 every 16.2 um            19.5       19.9
M7 every 10.8 um as well           18.9       19.1
SRAM M5 straps every 2.16 um       21.8       22.6
M5 every 5.4 um                    11.7       12.5
M5 every 3.6 um                    11.4       11.1
M5 every 5.4 um, M8/M9 16.2 um     9.4        9.8
=================================  =========  =========

The thin M5 straps of the core grid carry most of the drop; the straps over
the SRAMs do not.

3 Fix
=====

``GRID_M5_PITCH`` is 5.4 um and ``GRID_TOP_PITCH`` is 16.2 um. The M5 straps
then take about 7% of the M5 tracks.

4 Result
========

The estimate falls from 3.5% to about 1.5% of 0.63 V on each rail. The
sign-off figure is taken at the typical corner with the workload's
activity, and is reported by the whole sign-off run.
