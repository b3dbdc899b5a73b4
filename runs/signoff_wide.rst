.. ------------------------------------------------------------------------------
.. signoff_wide.rst  whole sign-off runs of rseq_wide, SW1 and SW2
.. ------------------------------------------------------------------------------

===============================
rseq_wide: sign-off SW1 and SW2
===============================

1 Runs
======

Both runs are ``make VARIANT=wide signoff SIGNOFF_FLAGS=--record`` in the
working folder on 8 jobs, which runs ``signoff run signoff/rseq_wide.toml``
and then the project's checks, the view checks and the comparison of the
final layout with ``handoff/rseq_wide/manifest.txt``. SW1 ran on layout W8
(flow of commit d0226d2), SW2 on layout W17 (flow of commit 94ff748, hand-off
set of commit 4bd8730). The verdict lines follow.

::

    SW1  FAIL  ir           1 of 2 items passed, 987 s
                 fail drop/VSS: 2.265 % (at most 2), 15.9 mV at skew_branch_12 (95.688, 174.96)
    SW1  SIGNOFF FAIL rseq_wide (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, levels, record

    SW2  PASS  ir           2 of 2 items passed, 1117 s
    SW2  PASS  slack        69 of 69 items passed, 450 s
    SW2  PASS  mutants      2 of 2 items passed, 1917 s
    SW2  N/A   record       15 figures were written to runs/signoff.csv, not compared
    SW2  SIGNOFF PASS rseq_wide: 30 passed; not applicable: frozen, antenna, levels, record

SW2's own checks, view checks and manifest comparison passed (94 lines of
PASS, none of FAIL), and its sign-off command took 36 minutes. The cause of
SW1's miss and the runs that mended it are in ``runs/wide_ir.rst``.

2 Figures of SW2
================

The main figures of SW2 are listed below, beside those of ``rseq``'s record
(S12 on run 40).

==========================================  ==================  ==================
Figure                                      rseq_wide (SW2)     rseq (S12)
==========================================  ==================  ==================
Setup slack, func, SS / TT / FF             +30.3 / +107.4 /    +31.7 / +122.2 /
                                            +141.9 ps           +165.6 ps
Hold slack, func, SS / TT / FF              +32.8 / +22.1 /     +16.0 / +17.6 /
                                            +12.0 ps            +10.4 ps
Setup slack, shift and capture, SS          +5,877 ps           +6,097 ps
Standard-cell power at the workload, TT     22.84 mW            22.12 mW
``power_mw`` (SRAMs counted twice)          101.33 mW           100.46 mW
Static drop, VDD / VSS                      1.76 / 1.74%        1.50 / 1.53%
Cell area                                   10,194 um2          10,219 um2
Die area                                    47,763 um2          47,777 um2
Utilization (sign-off)                      57.3%               \-
Wire length                                 811 mm              731 mm
Mutants, all / control                      27 of 30, 18 of 20  27 of 30, 18 of 20
Exceptions, endpoints                       33, 190             33, 194
==========================================  ==================  ==================

3 Worst endpoints of SW2
========================

The worst setup endpoints at SS and hold endpoints at FF in the functional
mode, as ``scripts/timing_excerpt.py`` lists them from SW2's reports.

.. code-block:: text

    Worst 8 setup at SS, mode func

    ==========  ========================  =======================  ================
    Slack (ps)  Start                     End                      Class
    ==========  ========================  =======================  ================
    +30.3       u_egress.read_slot[0]/QN  u_egress.eg_data[499]/D  other (u_egress)
    +32.6       eg_ready                  u_egress.eg_data[323]/D  port
    +34.1       eg_ready                  u_egress.eg_data[13]/D   port
    +34.1       eg_ready                  u_egress.eg_data[332]/D  port
    +34.3       eg_ready                  u_egress.eg_data[15]/D   port
    +34.5       eg_ready                  u_egress.eg_data[38]/D   port
    +34.8       eg_ready                  u_egress.eg_data[18]/D   port
    +34.9       eg_ready                  u_egress.eg_data[107]/D  port
    ==========  ========================  =======================  ================

    Worst 8 hold at FF, mode func

    ==========  ===========================================================  ============================================================  ==========
    Slack (ps)  Start                                                        End                                                           Class
    ==========  ===========================================================  ============================================================  ==========
    +12.0       u_egress.eg_data[485]/QN                                     u_egress.eg_data[149]/SI                                      scan shift
    +12.5       u_qm.g_attr[84].entry_attr[8]/QN                             u_qm.g_attr[132].entry_attr[7]/SI                             scan shift
    +12.8       u_rx3.hdr_seq[7]/QN                                          u_rx2.hdr_seq[9]/SI                                           scan shift
    +12.9       u_rx1.inq_data[4]/QN                                         u_rx2.hdr_ctx[4]/SI                                           scan shift
    +13.5       u_qm.g_attr[20].entry_attr[0]/QN                             u_qm.g_attr[4].entry_attr[6]/SI                               scan shift
    +13.7       u_rx1.inq_data[5]/QN                                         u_rx1.pair_data[136]/SI                                       scan shift
    +13.8       u_rx3.cell_len[4]/QN                                         u_rx1.pair_data[160]/SI                                       scan shift
    +13.8       u_ctx.u_release_fifo.g_column[14].g_row[0].entry_cell[4]/QN  u_ctx.u_release_fifo.g_column[13].g_row[15].entry_cell[7]/SI  scan shift
    ==========  ===========================================================  ============================================================  ==========

The worst setup path is the egress select from the read slot registers to
the output registers, whose sources stand in the payload channels at both
edges, then ``eg_ready`` into the output registers. Every worst hold
endpoint is a scan shift path, made by the hold repair of the shift-mode ECO
round.
