.. ------------------------------------------------------------------------------
.. model_validation.rst  timing model of the block against flat timing
.. ------------------------------------------------------------------------------

=====================================
Timing model against flat timing (19)
=====================================

1 Model
=======

The block is handed to the chip as one Liberty cell for each mode and corner,
written from the final layout with its extracted parasitics by
``flow/handoff_timing/model.tcl``. Each mode and corner has a session of its
own, because a session that holds several corners gives every model the slow
clock-to-output delays. The functional models (``rseq_func_slow.lib``,
``_typical``, ``_fast``) come from ``constraints/func.sdc`` and the shift models
(``rseq_shift_*.lib``) from ``constraints/shift.sdc``, both without their
``set_driving_cell`` lines, which would otherwise count a port driver into
every arc. Shift mode has models of its own because its only clock is
scan_clk, which the functional constraints hold at 0. The chip times scan
shift with the shift models and everything else with the functional ones.

Each scan chain ends on an AND with ``scan_mode`` ahead of its port buffer
(``flow/scan_stitch.tcl``), so every ``scan_out`` pin is low outside scan
mode. The functional models therefore carry no arc to the 16 scan outputs.

The layout is that of run 19, built from commit 64186a6, which includes the
context engine change of review item M1 (commit b07b8eb). The models were
written from ``build/flow/final`` of that run and are the ones in
``handoff/``. Their contents are listed below.

==============================  ======================================================
Item                            In the models of run 19
==============================  ======================================================
Pins                            1,176, each port of the layout once; VDD and VSS as
                                power and ground pins
Functional arcs                 Setup and hold on 564 inputs, setup alone on the two
                                resets, clock-to-output on 569 outputs, against
                                core_clk or pclk; none on the 16 scan outputs
Shift arcs                      Setup and hold on 566 inputs, clock-to-output on all
                                585 outputs, against scan_clk
Untimed inputs                  scan_mode, scan_en, the clock held at 0 in the mode
                                and the 20 unread bits of apb_pwdata
Input pins                      0.01 to 10.8 fF (SS) with the port net's wire,
                                max_transition 304 to 320 ps
Output pins                     max_capacitance 92.16 fF, max_transition 320 ps
Clock tree, core_clk            206 / 292 ps (SS), 162 / 229 ps (TT), 139 / 197 ps
                                (FF), earliest and latest sink at zero clock slew
Clock tree, scan_clk (shift)    205 / 292 ps (SS), 161 / 229 ps (TT), 138 / 197 ps (FF)
==============================  ======================================================

The setup and hold arcs carry the block's own derates (5% on cells and wires,
10% on the SRAMs), but the clock-to-output and clock-tree arcs do not. This
was seen on run 12 by writing the slow model once more from constraints
without the derates: the setup of ``fab0_data[2]`` moved from -100.1 to
-117.2 ps, while the clock-to-output of ``eg_data[73]`` stayed at 499.4 ps.
The chip must therefore apply its derates to the model's delay arcs like any
cell's, and not to its checks. The integration notes state this.

2 Validation
============

``flow/handoff_timing/rseq_port_top.v`` places the block between launch and
capture registers on 24 ports, at least one of every interface. Each launch
register drives its port through BUFx2_ASAP7_75t_R, the driver of the port
budget. The ports were chosen for the largest setup or hold value of their
interface in the model, and for the longest port wires (``scan_in[5]``,
``fab0_data[52]``, ``eg_data[91]``). ``make model-check`` times this top twice at
each corner and mode, once with the model and once flat with the block's
final netlist and its parasitics read for the block's instance, and
``scripts/check_model.py`` compares the port paths. The test top's own nets
carry no wire in either timing, and both read the same clocks, uncertainty
and derates. The test top's registers take the clock at the block's pin, about
290 ps (SS) ahead of the block's port registers, so its negative hold slacks
only serve the comparison. On run 12 the target took about 90 s from scratch
on three threads.

The tolerance is 5 ps, half the hold uncertainty of every port budget, so
that a model error cannot use up the margin that the chip keeps for hold. The
check also fails when a port that the layout times lacks a pin or the arc of
its kind in the model, when either timing finds no path to a port that the
mode times, or when the model names another corner. A port that the mode
holds constant must have no path in either timing. These ports are listed in
``MODEL_CONSTANT`` of ``flow/handoff_timing.mk``, which names
``scan_out[3]`` and ``scan_out[15]`` in functional mode.

3 Results
=========

``make model-check`` was run on ``build/flow/final`` of run 19 and passed at
every mode and corner. Its worst line and its closing lines are these.

::

    shift  slow     scan_out[15]     setup    9305.55   9303.08   -2.47  PASS
    shift  slow     scan_out[3]      hold      352.00    352.14    0.14  PASS
    ...
    limit: model and flat slack within 5.0 ps; every timed port has its pin and arcs
    check_model: PASS

The summary for each mode and corner is given below. In functional mode the
four paths to ``scan_out[3]`` and ``scan_out[15]`` have no path in either
timing, as the check requires, and the other 44 are timed.

=====  ======  ==========  =====  ===========  ============  ===============  =====
Mode   Corner  Port paths  Timed  Within 5 ps  Largest (ps)  Port             Check
=====  ======  ==========  =====  ===========  ============  ===============  =====
func   SS      48          44     44           2.27          fab0_credit      setup
func   TT      48          44     44           2.11          fab0_credit      setup
func   FF      48          44     44           2.26          fab0_credit      setup
shift  SS      10          10     10           2.47          scan_out[15]     setup
shift  TT      10          10     10           2.30          scan_out[15]     setup
shift  FF      10          10     10           2.34          scan_out[15]     setup
=====  ======  ==========  =====  ===========  ============  ===============  =====

The worst difference of each interface over the three corners is listed
below, as the model's slack less the flat slack. The largest of all is
2.47 ps, on the setup of ``scan_out[15]`` in shift mode at SS.

==================  =====  =====  ======  ==============  =====  =========  ==========  ==========
Interface           Mode   Ports  Corner  Port            Check  Flat (ps)  Model (ps)  Difference
==================  =====  =====  ======  ==============  =====  =========  ==========  ==========
Fabric inputs       func   7      SS      fab2_valid      setup     651.22      650.24       -0.98
Fabric credits      func   2      SS      fab0_credit     setup     255.63      253.36       -2.27
Egress outputs      func   4      SS      eg_data[414]    setup     372.12      371.01       -1.11
Egress ready        func   1      FF      eg_ready        hold      -96.49      -96.77       -0.28
APB inputs          func   3      FF      apb_psel        hold      -70.05      -70.41       -0.36
APB outputs         func   2      TT      apb_pready      setup    9618.67     9617.58       -1.09
Scan inputs         func   3      SS      scan_in[5]      setup     788.71      788.40       -0.31
Scan outputs        func   2      all     scan_out[3,15]  both          \-          \-     no path
Scan inputs         shift  3      SS      scan_in[5]      setup    9894.36     9894.05       -0.31
Scan outputs        shift  2      SS      scan_out[15]    setup    9305.55     9303.08       -2.47
==================  =====  =====  ======  ==============  =====  =========  ==========  ==========

4 Run 12
========

The check failed on run 12. Five ports (``fab3_credit``, ``fab0_data[52]``,
``fab0_data[2]``, ``scan_in[5]`` and ``scan_in[10]``) differed by 6 to 15 ps,
the model pessimistic for setup and optimistic for hold. Their port buffers
stood 37 to 123 um from their pins. The model puts the whole port net's
capacitance on its pin, where the outside driver sees it as a lumped load,
while flat timing sees the same wire behind its resistance, so the error grew
with the distance. From run 14 on, ``flow/port_buffers.tcl`` moves every port
buffer that stands more than 6 um from its pin (``PORT_BUFFER_REACH``) next to
it ahead of legalization.

The table below gives the largest difference of each of the five ports over
every mode and corner, before and after.

==============  =======================  ============  ============
Port            Pin to buffer, run 12    Run 12 (ps)   Run 19 (ps)
==============  =======================  ============  ============
fab3_credit     122.7 um                 14.57         1.92
fab0_data[52]   77.3 um                  11.03         0.28
fab0_data[2]    72.2 um                  7.95          0.32
scan_in[5]      66.8 um                  6.98          0.31
scan_in[10]     36.9 um                  8.00          0.17
Every port      \-                       14.57         2.47
==============  =======================  ============  ============

5 Checks of the check
=====================

Two bad inputs were run through the same script on the real models of run
12. The slow functional model given as the fast one failed on its library
name, its 0.63 V and 100 C, and on all 48 port paths (up to 240 ps apart). The
slow model with the hold arc of ``fab2_data[119]`` removed failed on the
missing arc and on the hold path that the model run no longer found. The
small cases in ``tests/cases/checks_model/`` repeat both, with a slack 9 ps
apart, a path without slack and a port given as constant that the case
times, in ``tests/test_handoff_timing.py``.

Not checked: ports outside the 24 of the test top (their arcs are checked for
presence only), output loads other than one register input, and the recovery
and removal of the resets, which the model leaves out (reset inputs get a
setup arc only). A port that is named as constant but appears in neither
timing table is not reported. The pin to buffer distances of run 19 were not
measured again. Every flat session warns that 55 loads on 29 nets of the
parasitics are not joined to their drivers by resistors, and these nets were
not traced.

6 Release 1.1 (run 33)
======================

The models of run 33, the layout of release 1.1 with the register clock
gates and the smaller die, were checked in the same way with ``make
model-check`` on the build of S10, the clean checkout of commit ef5f968, in
all three modes and at SS, TT and FF. Every timed port had its pin and arcs,
and the largest differences in slack are listed below.

=======  ==================  ==========================  ==========
Mode     Largest difference  Port and check              Corner
=======  ==================  ==========================  ==========
func     1.15 ps             ``apb_prdata[12]``, setup   TT
shift    2.17 ps             ``scan_out[15]``, setup     SS
capture  2.17 ps             ``scan_out[15]``, setup     SS
=======  ==================  ==========================  ==========

Against run 25 (3.63, 2.48 and 4.28 ps) the capture model comes closest to
flat timing. The port-by-port report is ``build/flow/views/model/check_model.rpt``
of that build, which is not kept.


7 Release 1.2 (runs 39 and 40)
==============================

The models of run 39, the first layout of release 1.2 at 800 ps, failed
``make model-check`` in shift and capture on one port. ``scan_out[15]``
differed from flat timing by 6.3 to 8.2 ps at every corner, against 5 ps,
while every other port stayed within 1.4 ps. Flat timing showed the cause:
the buffer that drives each scan output, the one that drove its tie in the
synthesized netlist, had stayed beside the chain's output gate, up to 79 um
from its pin, because the flow moved only the buffers that the layout tool
names as port buffers. The model lumps that wire onto the pin as 11.3 fF of
pin capacitance and gives the arc a delay by load, where flat timing sees a
distributed wire behind a weak buffer. The arc came out 7 ps slow.

Run 40 moves every buffer that alone drives a port next to its pin
(``flow/port_buffers.tcl``, commit 5817b0a). Its models were checked on the
working build and again on the build of S13, the clean checkout of the
release commit eee6f1c, in all three modes and at SS, TT and FF, with the
same figures. Every timed port had
its pin and arcs, and the largest differences in slack are listed below.

=======  ==================  ==========================  ==========
Mode     Largest difference  Port and check              Corner
=======  ==================  ==========================  ==========
func     1.09 ps             ``eg_data[414]``, setup     TT
shift    1.61 ps             ``scan_out[15]``, setup     SS
capture  1.61 ps             ``scan_out[15]``, setup     SS
=======  ==================  ==========================  ==========

Each model was written in a session of its own for its mode and corner, so
the fast models carry no slow clock-to-output delay.
