.. ------------------------------------------------------------------------------
.. signoff_timing.rst  worst endpoints of the whole sign-off run S5
.. ------------------------------------------------------------------------------

===================================
Worst endpoints of sign-off run S5
===================================

1 Source
========

The tables below were written by ``scripts/timing_excerpt.py`` from the
timing facts of the whole sign-off run S5 (``make signoff`` on layout run 19,
commit cd2d1bc, SIGNOFF PASS). Each lists the worst 20 endpoints, setup at
SS and hold at FF, in each mode. A path is classed by its start and end:
context loop (context and slot banks and the compare and write-back
registers), payload read and write, descriptor chase, port, crossing and
scan shift, or the unit of its end for the rest.

2 Reading
=========

Setup at SS is bound by the context loop, from the bank read to the
write-back registers (+21.4 ps), and by ``eg_ready`` into the egress
registers (+23.8 ps). No payload read or descriptor chase path is among the
worst 20; those reads land with about 470 and 300 ps to spare
(``runs/skew_schedule.rst``). In shift mode only reset paths on the slow
scan clock are timed for setup, with about 6 ns to spare.

Hold at FF is bound by the payload write pins, written from the receivers'
``pair_data`` registers (+4.6 ps worst, +6.0 ps next). The payload banks are
clocked at the register mean at FF (+1.4 ps, for an intent of -15 ps at SS)
while the receivers' registers are clocked early, and the macro's hold time
is 50 ps. This is below the +5 ps that the closure aimed for on these pins,
and stays an open item (README). Hold buffers are 1.80% of the cell area.

3 Tables
========

::

    Worst 20 setup at SS, mode func
    
    ==========  ==================================  =========================  =============
    Slack (ps)  Start                               End                        Class
    ==========  ==================================  =========================  =============
    +21.4       u_ctx.u_ctx_bank3.u_ram/rd_out[10]  u_ctx.wb_bitmap[11]/D      context loop
    +22.3       u_ctx.u_ctx_bank3.u_ram/rd_out[3]   u_ctx.wb_expected[2]/D     context loop
    +22.9       u_ctx.u_ctx_bank1.u_ram/rd_out[1]   u_ctx.wb_expected[0]/D     context loop
    +23.8       eg_ready                            u_egress.used[2]/D         port
    +23.8       u_ctx.u_ctx_bank1.u_ram/rd_out[1]   u_ctx.wb_bitmap[8]/D       context loop
    +26.2       eg_ready                            u_egress.eg_data[111]/D    port
    +27.1       u_ctx.u_ctx_bank1.u_ram/rd_out[1]   u_ctx.wb_bitmap[10]/D      context loop
    +27.3       eg_ready                            u_egress.eg_data[44]/D     port
    +27.5       u_ctx.u_ctx_bank1.u_ram/rd_out[1]   u_ctx.wb_expected[3]/D     context loop
    +29.1       u_qm.enq_attr[12]/QN                u_qm.count[6][8]/D         other (u_qm)
    +29.7       u_ctx.u_ctx_bank3.u_ram/rd_out[3]   u_ctx.wb_bitmap[7]/D       context loop
    +29.9       u_ctx.u_ctx_bank1.u_ram/rd_out[38]  u_ctx.wb_bitmap[2]/D       context loop
    +31.1       u_ctx.u_ctx_bank3.u_ram/rd_out[29]  u_ctx.wb_bitmap[13]/D      context loop
    +31.8       eg_ready                            u_egress.eg_data[299]/D    port
    +33.5       u_csr.timeout_increment[0]/QN       u_csr.timeout_count[31]/D  other (u_csr)
    +33.5       eg_ready                            u_egress.eg_data[76]/D     port
    +33.7       u_ctx.u_ctx_bank3.u_ram/rd_out[29]  u_ctx.wb_stamp[1]/D        context loop
    +33.9       eg_ready                            u_egress.eg_data[24]/D     port
    +34.2       u_ctx.u_ctx_bank3.u_ram/rd_out[3]   u_ctx.wb_bitmap[9]/D       context loop
    +34.4       u_csr.timeout_increment[0]/QN       u_csr.timeout_count[30]/D  other (u_csr)
    ==========  ==================================  =========================  =============
    
    Worst 20 hold at FF, mode func
    
    ==========  =======================  ==================================  =============
    Slack (ps)  Start                    End                                 Class
    ==========  =======================  ==================================  =============
    +4.6        u_rx3.pair_data[18]/QN   u_buf.u_pay_bank0.u_ram/wd_in[18]   payload write
    +6.0        u_rx0.pair_data[7]/QN    u_buf.u_pay_bank0.u_ram/wd_in[7]    payload write
    +6.7        u_rx2.pair_data[52]/QN   u_buf.u_pay_bank0.u_ram/wd_in[52]   payload write
    +7.1        u_rx0.pair_data[81]/QN   u_buf.u_pay_bank2.u_ram/wd_in[81]   payload write
    +7.8        u_rx1.pair_data[212]/QN  u_buf.u_pay_bank3.u_ram/wd_in[84]   payload write
    +7.9        u_rx3.pair_data[31]/QN   u_buf.u_pay_bank0.u_ram/wd_in[31]   payload write
    +8.1        u_rx0.pair_data[32]/QN   u_buf.u_pay_bank0.u_ram/wd_in[32]   payload write
    +8.5        u_rx0.pair_data[17]/QN   u_buf.u_pay_bank0.u_ram/wd_in[17]   payload write
    +8.5        u_rx3.pair_data[211]/QN  u_buf.u_pay_bank1.u_ram/wd_in[83]   payload write
    +8.6        u_rx3.pair_data[249]/QN  u_buf.u_pay_bank3.u_ram/wd_in[121]  payload write
    +8.8        u_rx1.pair_data[230]/QN  u_buf.u_pay_bank1.u_ram/wd_in[102]  payload write
    +8.8        u_rx3.pair_data[35]/QN   u_buf.u_pay_bank0.u_ram/wd_in[35]   payload write
    +8.9        u_rx1.pair_data[86]/QN   u_buf.u_pay_bank2.u_ram/wd_in[86]   payload write
    +9.3        u_rx2.pair_data[51]/QN   u_buf.u_pay_bank0.u_ram/wd_in[51]   payload write
    +9.4        u_rx2.pair_data[137]/QN  u_buf.u_pay_bank1.u_ram/wd_in[9]    payload write
    +9.5        u_rx3.pair_data[145]/QN  u_buf.u_pay_bank1.u_ram/wd_in[17]   payload write
    +9.7        u_rx2.pair_data[78]/QN   u_buf.u_pay_bank0.u_ram/wd_in[78]   payload write
    +9.8        u_rx3.pair_data[114]/QN  u_buf.u_pay_bank0.u_ram/wd_in[114]  payload write
    +10.0       u_rx3.pair_data[155]/QN  u_buf.u_pay_bank1.u_ram/wd_in[27]   payload write
    +10.1       u_rx3.pair_data[232]/QN  u_buf.u_pay_bank1.u_ram/wd_in[104]  payload write
    ==========  =======================  ==================================  =============
    
    Worst 20 setup at SS, mode shift
    
    ==========  ==========  ======================  =====
    Slack (ps)  Start       End                     Class
    ==========  ==========  ======================  =====
    +5999.0     core_rst_n  u_qm.fetch_cell[2]/D    port
    +6008.1     core_rst_n  u_qm.fetch_cell[4]/D    port
    +6009.7     core_rst_n  u_qm.fetch_cell[5]/D    port
    +6032.0     core_rst_n  u_qm.fetch_cell[7]/D    port
    +6037.9     core_rst_n  u_qm.fetch_cell[1]/D    port
    +6037.9     core_rst_n  u_ctx.order_cells[5]/D  port
    +6040.6     core_rst_n  u_ctx.order_cells[1]/D  port
    +6041.0     core_rst_n  u_qm.fetch_cell[6]/D    port
    +6041.7     core_rst_n  u_ctx.order_cells[0]/D  port
    +6045.0     core_rst_n  u_qm.fetch_cell[3]/D    port
    +6047.8     core_rst_n  u_ctx.order_cells[2]/D  port
    +6051.1     core_rst_n  u_ctx.order_cells[4]/D  port
    +6051.7     core_rst_n  u_ctx.order_cells[3]/D  port
    +6053.3     core_rst_n  u_ctx.order_cells[7]/D  port
    +6073.2     core_rst_n  u_gate_buf.u_icg/ENA    port
    +6076.3     core_rst_n  u_ctx.order_cells[6]/D  port
    +6076.8     core_rst_n  u_qm.issue_attr[4]/D    port
    +6079.0     core_rst_n  u_qm.fetch_cell[0]/D    port
    +6080.4     core_rst_n  u_qm.issue_attr[2]/D    port
    +6080.8     core_rst_n  u_qm.issue_attr[6]/D    port
    ==========  ==========  ======================  =====
    
    Worst 20 hold at FF, mode shift
    
    ==========  =======================  ==================================  =============
    Slack (ps)  Start                    End                                 Class
    ==========  =======================  ==================================  =============
    +4.6        u_rx3.pair_data[18]/QN   u_buf.u_pay_bank0.u_ram/wd_in[18]   payload write
    +6.0        u_rx0.pair_data[7]/QN    u_buf.u_pay_bank0.u_ram/wd_in[7]    payload write
    +6.7        u_rx2.pair_data[52]/QN   u_buf.u_pay_bank0.u_ram/wd_in[52]   payload write
    +7.1        u_rx0.pair_data[81]/QN   u_buf.u_pay_bank2.u_ram/wd_in[81]   payload write
    +7.8        u_rx1.pair_data[212]/QN  u_buf.u_pay_bank3.u_ram/wd_in[84]   payload write
    +7.9        u_rx3.pair_data[31]/QN   u_buf.u_pay_bank0.u_ram/wd_in[31]   payload write
    +8.1        u_rx0.pair_data[32]/QN   u_buf.u_pay_bank0.u_ram/wd_in[32]   payload write
    +8.5        u_rx0.pair_data[17]/QN   u_buf.u_pay_bank0.u_ram/wd_in[17]   payload write
    +8.5        u_rx3.pair_data[211]/QN  u_buf.u_pay_bank1.u_ram/wd_in[83]   payload write
    +8.6        u_rx3.pair_data[249]/QN  u_buf.u_pay_bank3.u_ram/wd_in[121]  payload write
    +8.8        u_rx1.pair_data[230]/QN  u_buf.u_pay_bank1.u_ram/wd_in[102]  payload write
    +8.8        u_rx3.pair_data[35]/QN   u_buf.u_pay_bank0.u_ram/wd_in[35]   payload write
    +8.9        u_rx1.pair_data[86]/QN   u_buf.u_pay_bank2.u_ram/wd_in[86]   payload write
    +9.3        u_rx2.pair_data[51]/QN   u_buf.u_pay_bank0.u_ram/wd_in[51]   payload write
    +9.4        u_rx2.pair_data[137]/QN  u_buf.u_pay_bank1.u_ram/wd_in[9]    payload write
    +9.5        u_rx3.pair_data[145]/QN  u_buf.u_pay_bank1.u_ram/wd_in[17]   payload write
    +9.7        u_rx2.pair_data[78]/QN   u_buf.u_pay_bank0.u_ram/wd_in[78]   payload write
    +9.8        u_rx3.pair_data[114]/QN  u_buf.u_pay_bank0.u_ram/wd_in[114]  payload write
    +10.0       u_rx3.pair_data[155]/QN  u_buf.u_pay_bank1.u_ram/wd_in[27]   payload write
    +10.1       u_rx3.pair_data[232]/QN  u_buf.u_pay_bank1.u_ram/wd_in[104]  payload write
    ==========  =======================  ==================================  =============
    
