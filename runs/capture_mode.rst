.. ------------------------------------------------------------------------------
.. capture_mode.rst  scan capture mode timed on layout run 19
.. ------------------------------------------------------------------------------

====================================
Scan capture mode on layout run 19
====================================

1 Mode
======

Stuck-at capture pulses arrive on scan_clk with ``scan_mode`` high and
``scan_en`` low. Both clock muxes then pass scan_clk, the clock gates follow
their functional enables, every scan flop takes D, and the reset
synchronizers are bypassed, so ``core_rst_n`` and ``presetn`` reach the
registers directly. ``constraints/capture.sdc`` holds these values by case
analysis, creates scan_clk at 10 ns, and gives every port 30% of the period
(3 ns), with the derates, uncertainty, driver and load of the other two
modes. It needs no path exception. The resets are data inputs on scan_clk
in this mode and keep their hold and removal checks, and the crossings
between the core and APB registers become paths of one clock.

The mode was timed on the final layout of run 19 by two partial sign-off
runs, which time every mode:

::

    signoff run signoff/rseq.toml --only slack,clocks,constrained,sdc,exceptions,electrical -j 4

C1 read ``build/flow/final`` while it still held run 19. Its functional
figures equal those of the whole sign-off run S5 on run 19 (setup +21.4,
+139.4 and +200.3 ps, hold +19.2, +19.1 and +4.6 ps at SS, TT and FF). C1
ended without a verdict during its exception audits, after slack and
electrical had passed, and by then the layout flow had replaced the final
layout. C2 ran the same checks on run 19 built again from commit cd2d1bc
into a folder of its own (final DEF sha256 0cf88b24..., equal to run 19's),
with a copy of the configuration whose ``[files]`` point there. Its slack
facts equal those of C1 line for line in all three modes and corners.

2 Result
========

Setup and hold of capture are listed below with those of shift from the
same run. No capture endpoint fails at any corner.

======  ===============  ==============  ==============  =================
Corner  Capture setup    Capture hold    Shift hold      Failing in
                                                         capture
======  ===============  ==============  ==============  =================
SS      +5,999.0 ps      +19.2 ps        +19.2 ps        0
TT      +6,306.4 ps      +19.1 ps        +19.1 ps        0
FF      +6,475.0 ps      +4.6 ps         +4.6 ps         0
======  ===============  ==============  ==============  =================

::

    C1  PASS  electrical   19 of 19 items passed, 830 s
    C1  PASS  slack        69 of 69 items passed, 833 s
    C2  PASS  electrical   19 of 19 items passed, 630 s
    C2  PASS  slack        69 of 69 items passed, 631 s
    C2  PASS  constrained  26 of 26 items passed, 2241 s
    C2  PASS  clocks       18 of 18 items passed, 2242 s
    C2  PASS  exceptions   3 of 3 items passed, 2242 s
    C2  PASS  sdc          34 of 34 items passed, 2243 s
    C2  figures: exceptions=33 excepted_endpoints=190 max_delays_ns=0.7

In capture the port registers stay within 25.5 ps of the mean arrival at FF
(limit 500 ps, 5% of the period), the clock slew at TT is at most 45.0 ps
(limit 60 ps), and every endpoint is constrained. The three case analysis
commands of the capture file bring the exceptions to 33, over the same 190
excepted endpoints.

Every capture slack equals the shift slack of the same endpoint at SS and
TT, and at FF 44 scan-in endpoints differ by less than 0.01 ps. The kit's
scan flop carries setup and hold checks on D and on SI that no ``when``
condition limits, beside those conditioned on SE, so every mode times both
pins. The clock gate's arcs from CLK do not depend on SE either. Shift mode,
and the flow's hold round in shift mode, therefore already met every check
that capture adds to the functional mode.

3 Hold paths by class
=====================

The hold endpoints of capture are grouped below by the start and end of
their worst path. A register of ``u_regfile`` or ``u_apb_reset_sync`` is on
the APB tree and every other register on the core tree.

====================  =========  ===========  ===========  ==============  =========
Class                 Endpoints  Worst at SS  Worst at FF  Under 10 ps at  Failing
                      at FF                                FF              at FF
====================  =========  ===========  ===========  ==============  =========
Into SRAM pins        1,915      +80.0 ps     +4.6 ps      19              0
Scan input (SI)       15,542     +19.2 ps     +10.3 ps     0               0
Input ports           974        +35.1 ps     +14.6 ps     0               0
Crossing APB to core  44         +116.0 ps    +16.9 ps     0               0
Inside the core       14,512     +56.0 ps     +20.2 ps     0               0
Inside APB            31         +58.1 ps     +21.0 ps     0               0
Crossing core to APB  31         +33.1 ps     +31.4 ps     0               0
Output ports          585        +130.2 ps    +44.7 ps     0               0
Clock gate enables    11         +52.5 ps     +50.5 ps     0               0
====================  =========  ===========  ===========  ==============  =========

The worst path of each class at FF is listed below.

::

    +4.6   u_rx3.pair_data[18]/QN           -> u_buf.u_pay_bank0.u_ram/wd_in[18]
    +10.3  u_qm.attr_store[175][7]/QN       -> u_rx2.even_beat[125]/SI
    +14.6  scan_in[3]                       -> u_qm.attr_store[101][11]/SI
    +16.9  u_regfile.cfg_uc_weight[0]/QN    -> u_csr.uc_weight[0]/D
    +20.2  u_alloc.credit[1]/QN             -> u_rx1.fab_credit/D
    +21.0  u_apb_reset_sync.meta/QN         -> u_apb_reset_sync.settled/D
    +31.4  u_csr.count_ack/QN               -> u_regfile.u_count_ack_sync.meta/D
    +44.7  u_regfile.apb_prdata[29]/QN      -> apb_prdata[29]
    +50.5  apb_psel                         -> u_gate_regfile.u_icg/ENA

The mean clock arrival at the registers of each tree is listed below. The
APB tree ends 9.2 ps after the core tree at SS and 24.8 ps before it at FF,
because ``flow/balance.tcl`` matches the latest arrivals, which are those of
the slow corner. At FF the APB registers therefore launch early into the
core, which sets the worst crossing at +16.9 ps.

======  ==============================  ============================
Corner  Core tree (15,488 registers)    APB tree (86 registers)
======  ==============================  ============================
SS      280.2 ps                        289.4 ps
TT      216.7 ps                        205.7 ps
FF      183.4 ps                        158.6 ps
======  ==============================  ============================

4 Conclusion
============

A capture hold round in the layout flow has nothing to repair on run 19.
The only endpoints under 10 ps at FF are 19 payload write pins, the open
item of functional mode (+4.6 ps worst), and they are the same endpoints
with the same slack in all three modes. The crossings keep at least 16.9 ps
at FF in capture. Should a repair round be added, a margin of 10 ps at FF
would touch only those 19 pins.

5 Timing models
===============

The capture models (``rseq_capture_slow.lib``, ``_typical``, ``_fast``) of run
19 were written in a folder of their own and checked on the port test top by
``make model-check``, with the functional and shift models. They time 566
inputs for setup and hold and all 585 outputs against scan_clk, as the shift
models do, and the clock tree delay of scan_clk is 205 / 292 ps at SS. The
test top clocks its port registers from scan_clk through its core_clk and
pclk pins, which are held low at the block, and holds the block's resets
inactive. With the resets left undriven, a reset of unknown timing beside
the data slowed the flat block's reset gates, and ``fab0_valid`` hold at SS
read -56.53 ps flat against -61.82 ps in the model, 5.29 ps apart. The
comparison is listed below.

=======  =====  ============  =========================================  ======
Mode     Ports  Corners       Largest difference, model against flat     Result
=======  =====  ============  =========================================  ======
func     24     SS, TT, FF    2.27 ps (setup of ``fab0_credit``, SS)     pass
shift    24     SS, TT, FF    2.47 ps (setup of ``scan_out[15]``, SS)    pass
capture  24     SS, TT, FF    2.47 ps (setup of ``scan_out[15]``, SS)    pass
=======  =====  ============  =========================================  ======

The nine models also passed ``scripts/check_views.py liberty`` against the
ports of the final netlist (1,176 pins in each).

6 Resets and crossings
======================

The reset synchronizers are bypassed in capture, so each reset reaches its
registers as a data input. The crossing check (``--only crossings``) was run
twice on run 19. C3 had a capture entry of scheme other for both resets and
passed, taking 15,585 crossings from ``core_rst_n`` and ``presetn`` on that
reason without verifying them. C4 had no such entry and passed as well,
because the capture constraints give both resets an input delay on scan_clk,
and the check then takes them as synchronous inputs that the timing covers.
The entry was therefore left out of the configuration.

::

    C3  PASS  crossings    9 of 9 items passed, 168 s
    C4  PASS  crossings    8 of 8 items passed, 165 s

7 Layout run 25
===============

Run 25 added the flow's capture round (``eco_capture``, after the functional
ECO), which found 19 hold endpoints under its margin on the flow's estimates
and inserted 14 hold buffers. The whole sign-off run S6 on run 25 passed
setup, hold and gating in capture at every corner: setup +6,029.5, +6,314.4
and +6,465.4 ps and hold +19.5, +17.8 and +10.7 ps at SS, TT and FF. The
worst capture hold paths at FF by class are listed below, grouped as in
section 3.

====================  =========  ===========  ===================================================
Class                 Endpoints  Worst at FF  Worst path
====================  =========  ===========  ===================================================
Scan input (SI)       15,542     +10.7 ps     ``u_rx1.even_beat[16]`` to ``u_rx3.fab_credit/SI``
Into SRAM pins        1,915      +10.7 ps     ``u_rx1.pair_data[224]`` to ``u_pay_bank3 wd_in[96]``
Ports                 1,549      +11.0 ps     ``fab0_data[19]`` to ``u_rx0.inq_data[19]/D``
Inside the core       14,530     +14.3 ps     ``u_ctx.timeout_count_inc[4]`` to ``u_csr``
Crossing APB to core  39         +18.6 ps     ``u_regfile.cfg_mc_weight[1]`` to ``u_csr.mc_weight[1]``
Inside APB            30         +19.9 ps     ``u_apb_reset_sync.meta`` to ``settled``
Crossing core to APB  29         +37.6 ps     ``u_csr.count_value[24]`` to ``u_regfile.apb_prdata[24]``
Clock gate enables    11         +46.5 ps     ``apb_psel`` to ``u_gate_regfile.u_icg/ENA``
====================  =========  ===========  ===================================================

The mean clock arrival at the registers of each tree in capture is listed
below, from the same run.

======  ==============================  ============================
Corner  Core tree (15,488 registers)    APB tree (86 registers)
======  ==============================  ============================
SS      274.7 ps                        289.3 ps
TT      213.0 ps                        205.2 ps
FF      180.7 ps                        157.9 ps
======  ==============================  ============================

The APB tree is again 22.8 ps early at FF, and the worst crossing from APB
to core keeps +18.6 ps.

8 Not checked
=============

The clocks, constrained, sdc and exceptions checks of C1 gave no result, and
C2 stands in for them. No simulation of a capture pulse was run, so the case
analysis of the capture file rests on the values that the test program holds.
The layout flow's own capture round was judged only by S6 (section 7).
