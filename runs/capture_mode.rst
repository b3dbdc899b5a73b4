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

The mode was timed on the final layout of run 19 (``build/flow/final``, read
only) by the partial sign-off run C1, which times every mode:

::

    signoff run signoff/rseq.toml --only slack,clocks,constrained,sdc,exceptions,electrical -j 4

Its functional figures equal those of the whole sign-off run S5 on run 19
(setup +21.4, +139.4 and +200.3 ps, hold +19.2, +19.1 and +4.6 ps at SS, TT
and FF), which confirms the layout that it read.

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

    PASS  electrical   19 of 19 items passed, 830 s
    PASS  slack        69 of 69 items passed, 833 s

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
because its delay buffers were sized at SS (``flow/balance.tcl``). At FF the
APB registers therefore launch early into the core, which sets the worst
crossing at +16.9 ps.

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

5 Not checked
=============

C1 ended without a verdict while its exception audits ran, after slack and
electrical had passed, so the clocks, constrained, sdc and exceptions checks
of C1 gave no result. A second start of the same command read a later flow
build that had replaced the final layout of run 19 in the meantime, and was
stopped. The crossing check, which judges the capture entry for the bypassed
resets, is not part of C1.
