.. ------------------------------------------------------------------------------
.. model_validation.rst  timing model of the block against flat timing
.. ------------------------------------------------------------------------------

=====================================
Timing model against flat timing (12)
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

The layout is that of run 12, rebuilt from commit 3023d83 (setup +3.8 ps,
hold +37.3 / +13.3 ps at SS / FF, 27,517 um2, the same figures as run 12) and
copied before the model sessions. The contents of the models are listed
below.

==============================  ======================================================
Item                            In the models of run 12
==============================  ======================================================
Pins                            1,176, each port of the layout once; VDD and VSS as
                                power and ground pins
Functional arcs                 Setup and hold on 564 inputs, setup alone on the two
                                resets, clock-to-output on all 585 outputs, against
                                core_clk or pclk
Shift arcs                      Setup and hold on 566 inputs, clock-to-output on all
                                585 outputs, against scan_clk
Untimed inputs                  scan_mode, scan_en, the clock held at 0 in the mode
                                and the 20 unread bits of apb_pwdata
Input pins                      0.01 to 16.1 fF with the port net's wire,
                                max_transition 300 to 320 ps
Output pins                     max_capacitance 92.16 fF, max_transition 320 ps
Clock tree, core_clk            204 / 286 ps (SS), 161 / 219 ps (TT), 139 / 188 ps
                                (FF), earliest and latest sink at zero clock slew
Clock tree, scan_clk (shift)    202 / 286 ps (SS), 160 / 219 ps (TT), 133 / 188 ps (FF)
==============================  ======================================================

The setup and hold arcs carry the block's own derates (5% on cells and wires,
10% on the SRAMs), but the clock-to-output and clock-tree arcs do not. This
was seen by writing the slow model once more from constraints without the
derates: the setup of ``fab0_data[2]`` moved from -100.1 to -117.2 ps, while
the clock-to-output of ``eg_data[73]`` stayed at 499.4 ps. The chip must
therefore apply its derates to the model's delay arcs like any cell's, and
not to its checks. The integration notes state this.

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
only serve the comparison. From scratch the target takes about 90 s on three
threads.

The tolerance is 5 ps, half the hold uncertainty of every port budget, so
that a model error cannot use up the margin that the chip keeps for hold. The check also
fails when a port that the layout times lacks a pin or the arc of its kind in
the model, when either timing finds no path, or when the model names another
corner.

3 Results
=========

The model agrees within 5 ps on 38 of the 48 functional port paths at each
corner, and on 6 of the 10 shift paths. The summary is given below.

=====  ======  ==========  ===========  ===============  ===============
Mode   Corner  Port paths  Within 5 ps  Largest (ps)     Port
=====  ======  ==========  ===========  ===============  ===============
func   SS      48          38           14.6             fab3_credit
func   TT      48          38           12.7             fab3_credit
func   FF      48          38           12.7             fab3_credit
shift  SS      10          6            7.9              scan_in[10]
shift  TT      10          6            7.6              scan_in[10]
shift  FF      10          6            7.3              scan_in[10]
=====  ======  ==========  ===========  ===============  ===============

``make model-check`` therefore fails on this layout. Every difference is
listed below, the model's slack less the flat slack.

======  ======  ==============  =====  =========  ==========  ==========  ======
Mode    Corner  Port            Check  Flat (ps)  Model (ps)  Difference  Result
======  ======  ==============  =====  =========  ==========  ==========  ======
func    SS      apb_paddr[7]    hold      -38.92      -39.14       -0.22  PASS
func    SS      apb_paddr[7]    setup    9473.01     9473.10        0.09  PASS
func    SS      apb_prdata[12]  hold      391.37      391.52        0.15  PASS
func    SS      apb_prdata[12]  setup    9463.08     9462.14       -0.94  PASS
func    SS      apb_pready      hold      384.40      384.54        0.14  PASS
func    SS      apb_pready      setup    9476.51     9475.57       -0.94  PASS
func    SS      apb_psel        hold      -82.62      -82.78       -0.16  PASS
func    SS      apb_psel        setup    9547.34     9547.35        0.01  PASS
func    SS      apb_pwdata[0]   hold      -86.10      -86.29       -0.19  PASS
func    SS      apb_pwdata[0]   setup    9914.90     9914.96        0.06  PASS
func    SS      eg_data[414]    hold      342.46      342.74        0.28  PASS
func    SS      eg_data[414]    setup     397.29      396.27       -1.02  PASS
func    SS      eg_data[73]     hold      406.66      409.82        3.16  PASS
func    SS      eg_data[73]     setup     309.04      304.61       -4.43  PASS
func    SS      eg_data[91]     hold      398.63      401.61        2.98  PASS
func    SS      eg_data[91]     setup     317.67      313.44       -4.23  PASS
func    SS      eg_ready        hold      -80.77      -79.57        1.20  PASS
func    SS      eg_ready        setup     640.25      638.19       -2.06  PASS
func    SS      eg_valid        hold      399.75      400.08        0.33  PASS
func    SS      eg_valid        setup     326.69      325.60       -1.09  PASS
func    SS      fab0_credit     hold      395.52      396.49        0.97  PASS
func    SS      fab0_credit     setup     343.88      342.09       -1.79  PASS
func    SS      fab0_data[2]    hold      -93.72      -86.32        7.40  FAIL
func    SS      fab0_data[2]    setup     820.07      812.12       -7.95  FAIL
func    SS      fab0_data[52]   hold       11.44       21.37        9.93  FAIL
func    SS      fab0_data[52]   setup     695.56      684.53      -11.03  FAIL
func    SS      fab0_valid      hold      -70.18      -68.89        1.29  PASS
func    SS      fab0_valid      setup     603.26      601.41       -1.85  PASS
func    SS      fab1_data[89]   hold       72.75       73.06        0.31  PASS
func    SS      fab1_data[89]   setup     634.13      633.61       -0.52  PASS
func    SS      fab2_data[119]  hold       30.37       30.40        0.03  PASS
func    SS      fab2_data[119]  setup     626.94      626.72       -0.22  PASS
func    SS      fab2_head       hold      -66.30      -64.99        1.31  PASS
func    SS      fab2_head       setup     668.34      666.56       -1.78  PASS
func    SS      fab2_valid      hold      -48.63      -48.71       -0.08  PASS
func    SS      fab2_valid      setup     599.94      599.75       -0.19  PASS
func    SS      fab3_credit     hold      357.69      368.78       11.09  FAIL
func    SS      fab3_credit     setup     381.50      366.93      -14.57  FAIL
func    SS      scan_in[10]     hold      -95.71      -88.25        7.46  FAIL
func    SS      scan_in[10]     setup     826.37      818.37       -8.00  FAIL
func    SS      scan_in[15]     hold       27.53       31.45        3.92  PASS
func    SS      scan_in[15]     setup     659.24      655.17       -4.07  PASS
func    SS      scan_in[5]      hold       17.35       23.98        6.63  FAIL
func    SS      scan_in[5]      setup     686.63      679.65       -6.98  FAIL
func    SS      scan_out[15]    hold      520.56      523.79        3.23  PASS
func    SS      scan_out[15]    setup     206.90      202.24       -4.66  PASS
func    SS      scan_out[3]     hold      339.36      339.63        0.27  PASS
func    SS      scan_out[3]     setup     405.29      404.18       -1.11  PASS
func    TT      apb_paddr[7]    hold      -42.48      -42.70       -0.22  PASS
func    TT      apb_paddr[7]    setup    9655.99     9656.08        0.09  PASS
func    TT      apb_prdata[12]  hold      268.86      269.22        0.36  PASS
func    TT      apb_prdata[12]  setup    9621.54     9620.80       -0.74  PASS
func    TT      apb_pready      hold      263.14      263.48        0.34  PASS
func    TT      apb_pready      setup    9629.89     9629.13       -0.76  PASS
func    TT      apb_psel        hold      -65.65      -65.82       -0.17  PASS
func    TT      apb_psel        setup    9699.51     9699.54        0.03  PASS
func    TT      apb_pwdata[0]   hold      -77.75      -77.95       -0.20  PASS
func    TT      apb_pwdata[0]   setup    9949.42     9949.49        0.07  PASS
func    TT      eg_data[414]    hold      251.98      252.38        0.40  PASS
func    TT      eg_data[414]    setup     525.14      524.37       -0.77  PASS
func    TT      eg_data[73]     hold      293.68      296.80        3.12  PASS
func    TT      eg_data[73]     setup     468.77      464.34       -4.43  PASS
func    TT      eg_data[91]     hold      287.42      290.42        3.00  PASS
func    TT      eg_data[91]     setup     475.54      471.75       -3.79  PASS
func    TT      eg_ready        hold      -84.94      -83.69        1.25  PASS
func    TT      eg_ready        setup     733.59      731.93       -1.66  PASS
func    TT      eg_valid        hold      290.13      290.59        0.46  PASS
func    TT      eg_valid        setup     479.77      478.67       -1.10  PASS
func    TT      fab0_credit     hold      296.70      297.82        1.12  PASS
func    TT      fab0_credit     setup     478.15      476.35       -1.80  PASS
func    TT      fab0_data[2]    hold      -95.56      -88.07        7.49  FAIL
func    TT      fab0_data[2]    setup     858.80      851.13       -7.67  FAIL
func    TT      fab0_data[52]   hold      -29.75      -19.71       10.04  FAIL
func    TT      fab0_data[52]   setup     783.58      772.78      -10.80  FAIL
func    TT      fab0_valid      hold      -77.23      -75.90        1.33  PASS
func    TT      fab0_valid      setup     707.36      705.59       -1.77  PASS
func    TT      fab1_data[89]   hold        8.54        8.86        0.32  PASS
func    TT      fab1_data[89]   setup     741.32      740.83       -0.49  PASS
func    TT      fab2_data[119]  hold      -11.88      -11.84        0.04  PASS
func    TT      fab2_data[119]  setup     737.46      737.27       -0.19  PASS
func    TT      fab2_head       hold      -82.13      -80.78        1.35  PASS
func    TT      fab2_head       setup     761.75      759.94       -1.81  PASS
func    TT      fab2_valid      hold      -61.45      -61.53       -0.08  PASS
func    TT      fab2_valid      setup     701.31      701.17       -0.14  PASS
func    TT      fab3_credit     hold      269.29      281.25       11.96  FAIL
func    TT      fab3_credit     setup     502.44      489.73      -12.71  FAIL
func    TT      scan_in[10]     hold      -94.67      -87.21        7.46  FAIL
func    TT      scan_in[10]     setup     860.04      852.35       -7.69  FAIL
func    TT      scan_in[15]     hold       -7.22       -3.29        3.93  PASS
func    TT      scan_in[15]     setup     751.74      747.87       -3.87  PASS
func    TT      scan_in[5]      hold      -26.29      -19.49        6.80  FAIL
func    TT      scan_in[5]      setup     777.93      771.25       -6.68  FAIL
func    TT      scan_out[15]    hold      366.65      369.72        3.07  PASS
func    TT      scan_out[15]    setup     394.69      390.34       -4.35  PASS
func    TT      scan_out[3]     hold      251.44      251.83        0.39  PASS
func    TT      scan_out[3]     setup     521.83      520.98       -0.85  PASS
func    FF      apb_paddr[7]    hold      -42.67      -42.92       -0.25  PASS
func    FF      apb_paddr[7]    setup    9757.11     9757.22        0.11  PASS
func    FF      apb_prdata[12]  hold      197.38      197.75        0.37  PASS
func    FF      apb_prdata[12]  setup    9709.79     9709.13       -0.66  PASS
func    FF      apb_pready      hold      192.56      192.91        0.35  PASS
func    FF      apb_pready      setup    9715.57     9714.93       -0.64  PASS
func    FF      apb_psel        hold      -59.22      -59.41       -0.19  PASS
func    FF      apb_psel        setup    9785.94     9786.00        0.06  PASS
func    FF      apb_pwdata[0]   hold      -69.66      -69.88       -0.22  PASS
func    FF      apb_pwdata[0]   setup    9966.03     9966.13        0.10  PASS
func    FF      eg_data[414]    hold      199.96      200.39        0.43  PASS
func    FF      eg_data[414]    setup     593.74      593.01       -0.73  PASS
func    FF      eg_data[73]     hold      229.38      232.70        3.32  PASS
func    FF      eg_data[73]     setup     557.16      553.19       -3.97  PASS
func    FF      eg_data[91]     hold      224.62      227.82        3.20  PASS
func    FF      eg_data[91]     setup     562.90      559.32       -3.58  PASS
func    FF      eg_ready        hold      -88.46      -87.13        1.33  PASS
func    FF      eg_ready        setup     771.78      770.09       -1.69  PASS
func    FF      eg_valid        hold      225.74      226.23        0.49  PASS
func    FF      eg_valid        setup     562.68      561.88       -0.80  PASS
func    FF      fab0_credit     hold      238.37      239.30        0.93  PASS
func    FF      fab0_credit     setup     551.88      550.10       -1.78  PASS
func    FF      fab0_data[2]    hold     -100.14      -92.96        7.18  FAIL
func    FF      fab0_data[2]    setup     880.84      873.39       -7.45  FAIL
func    FF      fab0_data[52]   hold      -56.18      -46.99        9.19  FAIL
func    FF      fab0_data[52]   setup     831.81      822.00       -9.81  FAIL
func    FF      fab0_valid      hold      -83.69      -82.31        1.38  PASS
func    FF      fab0_valid      setup     761.81      759.99       -1.82  PASS
func    FF      fab1_data[89]   hold      -29.70      -29.42        0.28  PASS
func    FF      fab1_data[89]   setup     803.31      802.88       -0.43  PASS
func    FF      fab2_data[119]  hold      -39.18      -39.18        0.00  PASS
func    FF      fab2_data[119]  setup     798.50      798.34       -0.16  PASS
func    FF      fab2_head       hold      -92.45      -91.20        1.25  PASS
func    FF      fab2_head       setup     810.22      808.56       -1.66  PASS
func    FF      fab2_valid      hold      -68.92      -68.99       -0.07  PASS
func    FF      fab2_valid      setup     759.32      759.18       -0.14  PASS
func    FF      fab3_credit     hold      220.02      231.99       11.97  FAIL
func    FF      fab3_credit     setup     570.38      557.70      -12.68  FAIL
func    FF      scan_in[10]     hold      -97.77      -90.58        7.19  FAIL
func    FF      scan_in[10]     setup     883.99      876.57       -7.42  FAIL
func    FF      scan_in[15]     hold      -34.45      -30.77        3.68  PASS
func    FF      scan_in[15]     setup     808.52      804.81       -3.71  PASS
func    FF      scan_in[5]      hold      -57.33      -50.96        6.37  FAIL
func    FF      scan_in[5]      setup     833.63      827.29       -6.34  FAIL
func    FF      scan_out[15]    hold      280.08      283.60        3.52  PASS
func    FF      scan_out[15]    setup     501.04      497.08       -3.96  PASS
func    FF      scan_out[3]     hold      201.65      202.06        0.41  PASS
func    FF      scan_out[3]     setup     586.18      585.47       -0.71  PASS
shift   SS      scan_in[10]     hold      -89.67      -82.32        7.35  FAIL
shift   SS      scan_in[10]     setup    9931.88     9923.95       -7.93  FAIL
shift   SS      scan_in[15]     hold       33.57       37.39        3.82  PASS
shift   SS      scan_in[15]     setup    9764.75     9760.75       -4.00  PASS
shift   SS      scan_in[5]      hold       23.39       29.91        6.52  FAIL
shift   SS      scan_in[5]      setup    9792.13     9785.23       -6.90  FAIL
shift   SS      scan_out[15]    hold      515.06      518.28        3.22  PASS
shift   SS      scan_out[15]    setup    9323.93     9319.36       -4.57  PASS
shift   SS      scan_out[3]     hold      333.86      334.12        0.26  PASS
shift   SS      scan_out[3]     setup    9522.33     9521.29       -1.04  PASS
shift   TT      scan_in[10]     hold      -90.38      -83.04        7.34  FAIL
shift   TT      scan_in[10]     setup    9966.73     9959.13       -7.60  FAIL
shift   TT      scan_in[15]     hold       -2.93        0.88        3.81  PASS
shift   TT      scan_in[15]     setup    9858.44     9854.65       -3.79  PASS
shift   TT      scan_in[5]      hold      -22.00      -15.31        6.69  FAIL
shift   TT      scan_in[5]      setup    9884.62     9878.04       -6.58  FAIL
shift   TT      scan_out[15]    hold      362.35      365.60        3.25  PASS
shift   TT      scan_out[15]    setup    9509.98     9505.50       -4.48  PASS
shift   TT      scan_out[3]     hold      247.14      247.59        0.45  PASS
shift   TT      scan_out[3]     setup    9637.11     9636.16       -0.95  PASS
shift   FF      scan_in[10]     hold      -94.35      -87.28        7.07  FAIL
shift   FF      scan_in[10]     setup    9991.46     9984.13       -7.33  FAIL
shift   FF      scan_in[15]     hold      -31.03      -27.47        3.56  PASS
shift   FF      scan_in[15]     setup    9915.99     9912.37       -3.62  PASS
shift   FF      scan_in[5]      hold      -53.91      -47.65        6.26  FAIL
shift   FF      scan_in[5]      setup    9941.10     9934.85       -6.25  FAIL
shift   FF      scan_out[15]    hold      276.55      280.23        3.68  PASS
shift   FF      scan_out[15]    setup    9615.46     9611.30       -4.16  PASS
shift   FF      scan_out[3]     hold      198.12      198.61        0.49  PASS
shift   FF      scan_out[3]     setup    9700.60     9699.61       -0.99  PASS
======  ======  ==============  =====  =========  ==========  ==========  ======

4 Diagnosis
===========

Every miss has the same sign: the model is pessimistic for setup and
optimistic for hold by about the same amount, 6 to 15 ps, which means a late
arrival at the port. The model puts the whole port net's capacitance on its
pin, so the outside driver sees that wire as a lumped load, while the net's
own delay is already inside the arc. Flat timing sees the same wire behind
its resistance. The error grows with the distance between the pin and the
port buffer, as the table below shows for the slow corner.

==============  ====================  ===================
Port            Pin to buffer (um)    Difference (ps)
==============  ====================  ===================
fab2_valid      2.2                   0.2
apb_paddr[7]    2.2                   0.2
eg_data[414]    5.3                   1.0
fab2_data[119]  10.5                  0.2
fab0_credit     23.4                  1.8
eg_data[73]     40.0                  4.4
scan_in[10]     36.9                  8.0
scan_in[5]      66.8                  7.0
fab0_data[2]    72.2                  8.0
fab0_data[52]   77.3                  11.0
fab3_credit     122.7                 14.6
==============  ====================  ===================

91 input ports carry more than 6 fF and 39 outputs more than 4 fF, so the
five ports of the test are not the only ones. The cure lies in the layout:
every tested port whose buffer sits within 25 um of its pin agreed within
2 ps. Until the port buffers are moved, the chip must allow for the model's
hold optimism at the block's ports, 12 ps at most on the ports tested.

5 Checks of the check
=====================

Two bad inputs were run through the same script on the real models. The
slow functional model given as the fast one failed on its library name, its
0.63 V and 100 C, and on all 48 port paths (up to 240 ps apart). The slow
model with the hold arc of ``fab2_data[119]`` removed failed on the missing
arc and on the hold path that the model run no longer found. The small cases
in ``tests/cases/checks_model/`` repeat both, with a slack 9 ps apart and a
path without slack, in ``tests/test_handoff_timing.py``.

Not checked: ports outside the 24 of the test top (their arcs are checked for
presence only), output loads other than one register input, and the recovery
and removal of the resets, which the model leaves out (reset inputs get a
setup arc only).
