.. ------------------------------------------------------------------------------
.. signoff_timing.rst  worst endpoints of the whole sign-off run S6
.. ------------------------------------------------------------------------------

===================================
Worst endpoints of sign-off run S6
===================================

1 Source
========

The tables below were written by ``scripts/timing_excerpt.py`` from the
timing facts of the whole sign-off run S6 (``make signoff`` with
``--record`` on layout run 25, SIGNOFF PASS). Each lists the worst 20
endpoints, setup at SS and hold at FF, in each of the three modes. A path is
classed by its start and end: context loop (context and slot banks and the
compare and write-back registers), payload read and write, descriptor chase,
port, crossing by direction, clock gate enable and scan shift, or the unit
of its end for the rest.

2 Reading
=========

Setup at SS is bound by the context loop, from the bank read to the
write-back registers (+30.9 ps), with the queue manager's counters next
(+31.5 ps). In shift and capture, setup on the 10 ns scan clock is timed
only from the reset inputs, with about 6 ns to spare.

Hold at FF is the same in all three modes (+10.7 ps), because the kit's scan
flop checks hold on SI and D in every mode. The worst endpoints are scan
shift paths between neighbouring flops and the payload write pins, which
the ECO rounds now repair with more hold uncertainty at the banks' clock
pins (``payload_write_hold.rst``). The payload write pins were the worst
endpoints of S5 at +4.6 ps and are at +10.7 ps here. No crossing or clock
gate enable is among the worst 20 in capture.

3 Tables
========

The excerpt follows as the script printed it.

::

    Worst 20 setup at SS, mode func

    ==========  ==================================  ======================  ============
    Slack (ps)  Start                               End                     Class
    ==========  ==================================  ======================  ============
    +30.9       u_ctx.u_ctx_bank2.u_ram/rd_out[1]   u_ctx.wb_expected[2]/D  context loop
    +31.5       u_qm.enq_attr[13]/QN                u_qm.count[7][8]/D      other (u_qm)
    +31.7       u_ctx.u_ctx_bank2.u_ram/rd_out[1]   u_ctx.wb_bitmap[11]/D   context loop
    +33.2       u_ctx.u_ctx_bank3.u_ram/rd_out[23]  u_ctx.wb_expected[1]/D  context loop
    +36.5       u_ctx.u_ctx_bank3.u_ram/rd_out[13]  u_ctx.wb_bitmap[2]/D    context loop
    +36.9       u_ctx.u_ctx_bank0.u_ram/rd_out[2]   u_ctx.wb_bitmap[9]/D    context loop
    +38.1       u_ctx.u_ctx_bank3.u_ram/rd_out[24]  u_ctx.wb_bitmap[3]/D    context loop
    +39.7       u_ctx.u_ctx_bank1.u_ram/rd_out[1]   u_ctx.wb_bitmap[5]/D    context loop
    +40.7       u_ctx.u_ctx_bank3.u_ram/rd_out[14]  u_ctx.wb_bitmap[4]/D    context loop
    +40.9       u_ctx.u_ctx_bank3.u_ram/rd_out[23]  u_ctx.wb_bitmap[7]/D    context loop
    +42.3       u_ctx.u_ctx_bank3.u_ram/rd_out[29]  u_ctx.wb_stamp[8]/D     context loop
    +43.4       u_ctx.u_ctx_bank1.u_ram/rd_out[1]   u_ctx.wb_expected[3]/D  context loop
    +43.9       u_ctx.u_ctx_bank3.u_ram/rd_out[7]   u_ctx.wb_slots[28]/D    context loop
    +44.8       u_ctx.u_ctx_bank3.u_ram/rd_out[29]  u_ctx.wb_expected[4]/D  context loop
    +46.4       u_ctx.u_ctx_bank3.u_ram/rd_out[13]  u_ctx.wb_expected[9]/D  context loop
    +46.8       u_ctx.u_ctx_bank3.u_ram/rd_out[29]  u_ctx.wb_stamp[1]/D     context loop
    +48.5       u_ctx.u_ctx_bank3.u_ram/rd_out[29]  u_ctx.wb_stamp[7]/D     context loop
    +48.9       u_ctx.u_ctx_bank0.u_ram/rd_out[2]   u_ctx.wb_bitmap[8]/D    context loop
    +49.0       u_ctx.u_ctx_bank3.u_ram/rd_out[24]  u_ctx.wb_bitmap[13]/D   context loop
    +49.5       u_ctx.u_ctx_bank2.u_ram/rd_out[1]   u_ctx.wb_bitmap[6]/D    context loop
    ==========  ==================================  ======================  ============

    Worst 20 hold at FF, mode func

    ==========  =============================  ==================================  =============
    Slack (ps)  Start                          End                                 Class
    ==========  =============================  ==================================  =============
    +10.7       u_rx1.even_beat[16]/QN         u_rx3.fab_credit/SI                 scan shift
    +10.7       u_rx1.pair_data[224]/QN        u_buf.u_pay_bank3.u_ram/wd_in[96]   payload write
    +10.9       u_ctx.order_cells[52]/QN       u_ctx.order_cells[19]/SI            scan shift
    +11.0       u_rx2.pair_data[34]/QN         u_rx1.pair_data[34]/SI              scan shift
    +11.1       u_rx1.inq_data[21]/QN          u_rx3.cell_len[3]/SI                scan shift
    +11.3       u_rx2.pair_data[70]/QN         u_rx1.pair_data[9]/SI               scan shift
    +11.5       u_rx2.pair_data[43]/QN         u_rx1.even_beat[47]/SI              scan shift
    +11.6       u_rx2.even_beat[43]/QN         u_rx3.pair_data[43]/SI              scan shift
    +11.7       u_ctx.order_cells[82]/QN       u_ctx.order_cells[90]/SI            scan shift
    +11.8       u_rx2.pair_data[54]/QN         u_rx1.pair_data[15]/SI              scan shift
    +11.8       u_rx2.even_beat[28]/QN         u_qm.attr_store[40][18]/SI          scan shift
    +12.0       u_rx0.pair_data[62]/QN         u_buf.u_pay_bank0.u_ram/wd_in[62]   payload write
    +12.1       u_rx2.even_beat[76]/QN         u_rx0.even_beat[76]/SI              scan shift
    +12.2       u_rx2.pair_data[42]/QN         u_rx1.even_beat[42]/SI              scan shift
    +12.3       u_rx3.pair_data[200]/QN        u_rx0.pair_data[199]/SI             scan shift
    +12.3       u_egress.slot_data[1][546]/QN  u_egress.slot_data[0][533]/SI       scan shift
    +12.4       u_rx1.pair_slot[2]/QN          u_buf.u_pay_bank0.u_ram/addr_in[2]  payload write
    +12.4       fab0_data[19]                  u_rx0.inq_data[19]/D                port
    +12.4       u_rx2.pair_data[97]/QN         u_rx0.pair_data[214]/SI             scan shift
    +12.4       u_rx2.pair_data[223]/QN        u_rx0.pair_data[77]/SI              scan shift
    ==========  =============================  ==================================  =============

    Worst 20 setup at SS, mode shift

    ==========  ==========  ============================  =====
    Slack (ps)  Start       End                           Class
    ==========  ==========  ============================  =====
    +6029.5     core_rst_n  u_ctx.order_cells[0]/D        port
    +6033.3     core_rst_n  u_ctx.order_cells[5]/D        port
    +6039.0     core_rst_n  u_ctx.order_cells[4]/D        port
    +6043.5     core_rst_n  u_ctx.order_cells[3]/D        port
    +6043.6     core_rst_n  u_ctx.order_cells[1]/D        port
    +6045.4     core_rst_n  u_ctx.parked_bitmap[6]/D      port
    +6047.5     core_rst_n  u_ctx.parked_bitmap[12]/D     port
    +6047.8     core_rst_n  u_ctx.parked_bitmap[2]/D      port
    +6048.5     core_rst_n  u_ctx.order_cells[6]/D        port
    +6048.6     core_rst_n  u_ctx.parked_stamp[8]/D       port
    +6050.2     core_rst_n  u_ctx.parked_bitmap[13]/D     port
    +6050.9     core_rst_n  u_ctx.parked_bitmap[11]/D     port
    +6051.4     core_rst_n  u_ctx.parked_bitmap[5]/D      port
    +6051.5     core_rst_n  u_ctx.parked_bitmap[9]/D      port
    +6052.7     core_rst_n  u_ctx.order_cells[7]/D        port
    +6053.2     core_rst_n  u_ctx.order_cells[2]/D        port
    +6059.8     core_rst_n  u_ctx.timeout_count_inc[4]/D  port
    +6060.7     core_rst_n  u_ctx.timeout_count_inc[5]/D  port
    +6061.8     core_rst_n  u_ctx.timeout_count_inc[0]/D  port
    +6064.4     core_rst_n  u_qm.issue_second[0]/D        port
    ==========  ==========  ============================  =====

    Worst 20 hold at FF, mode shift

    ==========  =============================  ==================================  =============
    Slack (ps)  Start                          End                                 Class
    ==========  =============================  ==================================  =============
    +10.7       u_rx1.even_beat[16]/QN         u_rx3.fab_credit/SI                 scan shift
    +10.7       u_rx1.pair_data[224]/QN        u_buf.u_pay_bank3.u_ram/wd_in[96]   payload write
    +10.9       u_ctx.order_cells[52]/QN       u_ctx.order_cells[19]/SI            scan shift
    +11.0       u_rx2.pair_data[34]/QN         u_rx1.pair_data[34]/SI              scan shift
    +11.0       fab0_data[19]                  u_rx0.inq_data[19]/D                port
    +11.1       u_rx1.inq_data[21]/QN          u_rx3.cell_len[3]/SI                scan shift
    +11.3       u_rx2.pair_data[70]/QN         u_rx1.pair_data[9]/SI               scan shift
    +11.5       u_rx2.pair_data[43]/QN         u_rx1.even_beat[47]/SI              scan shift
    +11.6       u_rx2.even_beat[43]/QN         u_rx3.pair_data[43]/SI              scan shift
    +11.7       u_ctx.order_cells[82]/QN       u_ctx.order_cells[90]/SI            scan shift
    +11.8       u_rx2.pair_data[54]/QN         u_rx1.pair_data[15]/SI              scan shift
    +11.8       u_rx2.even_beat[28]/QN         u_qm.attr_store[40][18]/SI          scan shift
    +12.0       u_rx0.pair_data[62]/QN         u_buf.u_pay_bank0.u_ram/wd_in[62]   payload write
    +12.1       u_rx2.even_beat[76]/QN         u_rx0.even_beat[76]/SI              scan shift
    +12.2       u_rx2.pair_data[42]/QN         u_rx1.even_beat[42]/SI              scan shift
    +12.3       u_rx3.pair_data[200]/QN        u_rx0.pair_data[199]/SI             scan shift
    +12.3       u_egress.slot_data[1][546]/QN  u_egress.slot_data[0][533]/SI       scan shift
    +12.4       u_rx1.pair_slot[2]/QN          u_buf.u_pay_bank0.u_ram/addr_in[2]  payload write
    +12.4       u_rx2.pair_data[97]/QN         u_rx0.pair_data[214]/SI             scan shift
    +12.4       u_rx2.pair_data[223]/QN        u_rx0.pair_data[77]/SI              scan shift
    ==========  =============================  ==================================  =============

    Worst 20 setup at SS, mode capture

    ==========  ==========  ============================  =====
    Slack (ps)  Start       End                           Class
    ==========  ==========  ============================  =====
    +6029.5     core_rst_n  u_ctx.order_cells[0]/D        port
    +6033.3     core_rst_n  u_ctx.order_cells[5]/D        port
    +6039.0     core_rst_n  u_ctx.order_cells[4]/D        port
    +6043.5     core_rst_n  u_ctx.order_cells[3]/D        port
    +6043.6     core_rst_n  u_ctx.order_cells[1]/D        port
    +6045.4     core_rst_n  u_ctx.parked_bitmap[6]/D      port
    +6047.5     core_rst_n  u_ctx.parked_bitmap[12]/D     port
    +6047.8     core_rst_n  u_ctx.parked_bitmap[2]/D      port
    +6048.5     core_rst_n  u_ctx.order_cells[6]/D        port
    +6048.6     core_rst_n  u_ctx.parked_stamp[8]/D       port
    +6050.2     core_rst_n  u_ctx.parked_bitmap[13]/D     port
    +6050.9     core_rst_n  u_ctx.parked_bitmap[11]/D     port
    +6051.4     core_rst_n  u_ctx.parked_bitmap[5]/D      port
    +6051.5     core_rst_n  u_ctx.parked_bitmap[9]/D      port
    +6052.7     core_rst_n  u_ctx.order_cells[7]/D        port
    +6053.2     core_rst_n  u_ctx.order_cells[2]/D        port
    +6059.8     core_rst_n  u_ctx.timeout_count_inc[4]/D  port
    +6060.7     core_rst_n  u_ctx.timeout_count_inc[5]/D  port
    +6061.8     core_rst_n  u_ctx.timeout_count_inc[0]/D  port
    +6064.4     core_rst_n  u_qm.issue_second[0]/D        port
    ==========  ==========  ============================  =====

    Worst 20 hold at FF, mode capture

    ==========  =============================  ==================================  =============
    Slack (ps)  Start                          End                                 Class
    ==========  =============================  ==================================  =============
    +10.7       u_rx1.even_beat[16]/QN         u_rx3.fab_credit/SI                 scan shift
    +10.7       u_rx1.pair_data[224]/QN        u_buf.u_pay_bank3.u_ram/wd_in[96]   payload write
    +10.9       u_ctx.order_cells[52]/QN       u_ctx.order_cells[19]/SI            scan shift
    +11.0       u_rx2.pair_data[34]/QN         u_rx1.pair_data[34]/SI              scan shift
    +11.0       fab0_data[19]                  u_rx0.inq_data[19]/D                port
    +11.1       u_rx1.inq_data[21]/QN          u_rx3.cell_len[3]/SI                scan shift
    +11.3       u_rx2.pair_data[70]/QN         u_rx1.pair_data[9]/SI               scan shift
    +11.5       u_rx2.pair_data[43]/QN         u_rx1.even_beat[47]/SI              scan shift
    +11.6       u_rx2.even_beat[43]/QN         u_rx3.pair_data[43]/SI              scan shift
    +11.7       u_ctx.order_cells[82]/QN       u_ctx.order_cells[90]/SI            scan shift
    +11.8       u_rx2.pair_data[54]/QN         u_rx1.pair_data[15]/SI              scan shift
    +11.8       u_rx2.even_beat[28]/QN         u_qm.attr_store[40][18]/SI          scan shift
    +12.0       u_rx0.pair_data[62]/QN         u_buf.u_pay_bank0.u_ram/wd_in[62]   payload write
    +12.1       u_rx2.even_beat[76]/QN         u_rx0.even_beat[76]/SI              scan shift
    +12.2       u_rx2.pair_data[42]/QN         u_rx1.even_beat[42]/SI              scan shift
    +12.3       u_rx3.pair_data[200]/QN        u_rx0.pair_data[199]/SI             scan shift
    +12.3       u_egress.slot_data[1][546]/QN  u_egress.slot_data[0][533]/SI       scan shift
    +12.4       u_rx1.pair_slot[2]/QN          u_buf.u_pay_bank0.u_ram/addr_in[2]  payload write
    +12.4       u_rx2.pair_data[97]/QN         u_rx0.pair_data[214]/SI             scan shift
    +12.4       u_rx2.pair_data[223]/QN        u_rx0.pair_data[77]/SI              scan shift
    ==========  =============================  ==================================  =============
