.. ------------------------------------------------------------------------------
.. signoff_timing.rst  worst endpoints of the whole sign-off run S9
.. ------------------------------------------------------------------------------

===================================
Worst endpoints of sign-off run S9
===================================

1 Source
========

The tables below were written by ``scripts/timing_excerpt.py`` from the
timing facts of the whole sign-off run S9 (``make signoff`` with
``--record`` on layout run 33, release 1.1, SIGNOFF PASS). Each lists the
worst 20 endpoints, setup at SS and hold at FF, in each of the three modes. A
path is classed by its start and end: context loop (context and slot banks
and the compare and write-back registers), payload read and write,
descriptor chase, port, crossing by direction, clock gate enable and scan
shift, or the unit of its end for the rest. The tables of S6 on run 25
(release 1.0.1) are in the history of this file.

2 Reading
=========

Setup at SS is bound by the context loop, from the bank read to the
write-back registers (+42.1 ps), with the fabric inputs into the receivers'
input registers next (+44.9 ps). In shift and capture, setup on the 10 ns
scan clock is timed only from the reset inputs, with about 6 ns to spare.

Hold at FF is the same in all three modes (+9.5 ps), because the kit's scan
flop checks hold on SI and D in every mode. The worst endpoints are scan
shift paths, several of them into the gated storage's SI pins, and the fabric
inputs into the receivers' input registers (+10.4 ps). The payload write
pins, the worst endpoints of S5 at +4.6 ps, are at +21.4 ps and no longer
among the worst 20. No crossing and no enable of a unit or register clock
gate is among the worst 20 hold endpoints in capture.

3 Tables
========

The excerpt follows as the script printed it.

::

    Worst 20 setup at SS, mode func

    ==========  ==================================  =======================  ============
    Slack (ps)  Start                               End                      Class
    ==========  ==================================  =======================  ============
    +42.1       u_ctx.u_ctx_bank2.u_ram/rd_out[2]   u_ctx.wb_bitmap[11]/D    context loop
    +43.0       u_ctx.u_ctx_bank2.u_ram/rd_out[2]   u_ctx.wb_bitmap[14]/D    context loop
    +44.9       fab0_valid                          u_rx0.inq_data[11]/D     port
    +46.8       fab0_valid                          u_rx0.inq_data[26]/D     port
    +49.0       u_ctx.u_ctx_bank3.u_ram/rd_out[14]  u_ctx.wb_bitmap[2]/D     context loop
    +49.9       u_ctx.u_ctx_bank0.u_ram/rd_out[3]   u_ctx.wb_bitmap[5]/D     context loop
    +50.1       u_ctx.u_ctx_bank3.u_ram/rd_out[14]  u_ctx.wb_expected[1]/D   context loop
    +51.4       eg_ready                            u_egress.eg_data[370]/D  port
    +52.1       u_ctx.u_ctx_bank2.u_ram/rd_out[2]   u_ctx.wb_slots[109]/D    context loop
    +52.4       u_qm.count[7][5]/QN                 u_qm.turn_mc[0]/D        other (u_qm)
    +52.6       u_qm.count[7][5]/QN                 u_qm.turn_mc[2]/D        other (u_qm)
    +52.7       eg_ready                            u_egress.eg_data[382]/D  port
    +52.7       eg_ready                            u_egress.eg_data[291]/D  port
    +53.0       u_qm.count[7][5]/QN                 u_qm.turn_mc[1]/D        other (u_qm)
    +53.1       u_ctx.u_ctx_bank3.u_ram/rd_out[14]  u_ctx.wb_bitmap[1]/D     context loop
    +53.3       u_ctx.u_ctx_bank2.u_ram/rd_out[2]   u_ctx.wb_slots[104]/D    context loop
    +53.5       u_ctx.u_ctx_bank0.u_ram/rd_out[3]   u_ctx.wb_bitmap[4]/D     context loop
    +54.0       eg_ready                            u_egress.eg_data[377]/D  port
    +54.1       u_ctx.wb_release_mask[2]/QN         u_ctx.order_cells[4]/D   context loop
    +54.1       fab0_valid                          u_rx0.inq_data[79]/D     port
    ==========  ==================================  =======================  ============

    Worst 20 hold at FF, mode func

    ==========  ===========================================================  ===========================================================  =============
    Slack (ps)  Start                                                        End                                                          Class
    ==========  ===========================================================  ===========================================================  =============
    +9.5        u_csr.drop_count[20]/QN                                      u_ctx.u_release_fifo.g_column[12].g_row[3].entry_cell[0]/SI  scan shift
    +10.4       fab3_data[46]                                                u_rx3.inq_data[46]/D                                         port
    +11.0       fab3_data[112]                                               u_rx3.inq_data[112]/D                                        port
    +11.8       u_ctx.u_release_fifo.g_column[14].g_row[6].entry_cell[6]/QN  u_ctx.u_release_fifo.g_column[14].g_row[2].entry_cell[2]/SI  scan shift
    +12.6       u_qm.g_attr[141].entry_attr[5]/QN                            u_rx2.cell_len[4]/SI                                         scan shift
    +13.1       u_egress.eg_data[70]/QN                                      u_egress.eg_data[99]/SI                                      scan shift
    +13.2       u_rx3.inq_data[55]/QN                                        u_rx2.pair_data[56]/SI                                       scan shift
    +13.3       fab1_data[55]                                                u_rx1.inq_data[55]/D                                         port
    +13.4       u_rx3.inq_data[40]/QN                                        u_rx1.pair_data[168]/SI                                      scan shift
    +13.5       u_rx3.inq_data[75]/QN                                        u_rx0.pair_data[194]/SI                                      scan shift
    +13.7       u_rx1.cell_sop/QN                                            u_qm.g_attr[176].entry_attr[10]/SI                           scan shift
    +13.8       u_rx2.inq_data[122]/QN                                       u_rx3.pair_data[120]/SI                                      scan shift
    +13.8       u_qm.second_attr[0][0]/QN                                    u_qm.second_attr[5][0]/SI                                    scan shift
    +13.8       u_alloc.free_map[79]/QN                                      u_rx1.hdr_slot[1]/SI                                         scan shift
    +13.9       fab1_data[54]                                                u_rx1.inq_data[54]/D                                         port
    +13.9       u_rx3.pair_data[168]/QN                                      u_qm.g_attr[87].entry_attr[19]/SI                            scan shift
    +13.9       u_qm.g_attr[241].entry_attr[14]/QN                           u_rx3.cell_eop/SI                                            scan shift
    +13.9       u_alloc.credit[1]/QN                                         u_rx1.fab_credit/D                                           other (u_rx1)
    +13.9       u_ctx.wb_slots[80]/QN                                        u_ctx.u_slot_bank1.u_ram/wd_in[16]                           context loop
    +13.9       u_rx2.pair_data[119]/QN                                      u_rx3.pair_data[125]/SI                                      scan shift
    ==========  ===========================================================  ===========================================================  =============

    Worst 20 setup at SS, mode shift

    ==========  ==========  =======================  =====
    Slack (ps)  Start       End                      Class
    ==========  ==========  =======================  =====
    +6039.0     core_rst_n  u_qm.fetch_cell[5]/D     port
    +6039.2     core_rst_n  u_qm.fetch_cell[3]/D     port
    +6040.0     core_rst_n  u_qm.fetch_cell[0]/D     port
    +6059.7     core_rst_n  u_qm.fetch_cell[7]/D     port
    +6064.6     core_rst_n  u_qm.fetch_cell[4]/D     port
    +6067.6     core_rst_n  u_qm.fetch_cell[1]/D     port
    +6073.4     core_rst_n  u_qm.fetch_cell[6]/D     port
    +6075.7     core_rst_n  u_qm.fetch_cell[2]/D     port
    +6083.2     core_rst_n  u_ctx.wb_expected[9]/D   port
    +6085.6     core_rst_n  u_qm.issue_attr[0]/D     port
    +6085.7     core_rst_n  u_gate_csr.u_icg/ENA     port
    +6086.2     core_rst_n  u_ctx.wb_expected[8]/D   port
    +6087.2     core_rst_n  u_qm.issue_attr[8]/D     port
    +6092.1     core_rst_n  u_qm.issue_attr[16]/D    port
    +6093.2     core_rst_n  u_qm.issue_attr[2]/D     port
    +6094.3     core_rst_n  u_ctx.wb_expected[11]/D  port
    +6095.2     core_rst_n  u_ctx.order_cells[4]/D   port
    +6096.3     core_rst_n  u_qm.issue_attr[6]/D     port
    +6097.1     core_rst_n  u_qm.head_attr[2][13]/D  port
    +6097.3     core_rst_n  u_qm.head_attr[2][6]/D   port
    ==========  ==========  =======================  =====

    Worst 20 hold at FF, mode shift

    ==========  ===========================================================  ===========================================================  =============
    Slack (ps)  Start                                                        End                                                          Class
    ==========  ===========================================================  ===========================================================  =============
    +9.5        u_csr.drop_count[20]/QN                                      u_ctx.u_release_fifo.g_column[12].g_row[3].entry_cell[0]/SI  scan shift
    +10.9       fab3_data[46]                                                u_rx3.inq_data[46]/D                                         port
    +11.4       fab3_data[112]                                               u_rx3.inq_data[112]/D                                        port
    +11.8       u_ctx.u_release_fifo.g_column[14].g_row[6].entry_cell[6]/QN  u_ctx.u_release_fifo.g_column[14].g_row[2].entry_cell[2]/SI  scan shift
    +12.6       u_qm.g_attr[141].entry_attr[5]/QN                            u_rx2.cell_len[4]/SI                                         scan shift
    +13.1       u_egress.eg_data[70]/QN                                      u_egress.eg_data[99]/SI                                      scan shift
    +13.2       u_rx3.inq_data[55]/QN                                        u_rx2.pair_data[56]/SI                                       scan shift
    +13.4       u_rx3.inq_data[40]/QN                                        u_rx1.pair_data[168]/SI                                      scan shift
    +13.5       u_rx3.inq_data[75]/QN                                        u_rx0.pair_data[194]/SI                                      scan shift
    +13.7       u_rx1.cell_sop/QN                                            u_qm.g_attr[176].entry_attr[10]/SI                           scan shift
    +13.7       fab1_data[55]                                                u_rx1.inq_data[55]/D                                         port
    +13.8       u_rx2.inq_data[122]/QN                                       u_rx3.pair_data[120]/SI                                      scan shift
    +13.8       u_qm.second_attr[0][0]/QN                                    u_qm.second_attr[5][0]/SI                                    scan shift
    +13.8       u_alloc.free_map[79]/QN                                      u_rx1.hdr_slot[1]/SI                                         scan shift
    +13.9       u_rx3.pair_data[168]/QN                                      u_qm.g_attr[87].entry_attr[19]/SI                            scan shift
    +13.9       u_qm.g_attr[241].entry_attr[14]/QN                           u_rx3.cell_eop/SI                                            scan shift
    +13.9       u_alloc.credit[1]/QN                                         u_rx1.fab_credit/D                                           other (u_rx1)
    +13.9       u_ctx.wb_slots[80]/QN                                        u_ctx.u_slot_bank1.u_ram/wd_in[16]                           context loop
    +13.9       u_rx2.pair_data[119]/QN                                      u_rx3.pair_data[125]/SI                                      scan shift
    +14.0       u_ctx.order_cells[123]/QN                                    u_ctx.order_count[2]/SI                                      scan shift
    ==========  ===========================================================  ===========================================================  =============

    Worst 20 setup at SS, mode capture

    ==========  ==========  =======================  =====
    Slack (ps)  Start       End                      Class
    ==========  ==========  =======================  =====
    +6039.0     core_rst_n  u_qm.fetch_cell[5]/D     port
    +6039.2     core_rst_n  u_qm.fetch_cell[3]/D     port
    +6040.0     core_rst_n  u_qm.fetch_cell[0]/D     port
    +6059.7     core_rst_n  u_qm.fetch_cell[7]/D     port
    +6064.6     core_rst_n  u_qm.fetch_cell[4]/D     port
    +6067.6     core_rst_n  u_qm.fetch_cell[1]/D     port
    +6073.4     core_rst_n  u_qm.fetch_cell[6]/D     port
    +6075.7     core_rst_n  u_qm.fetch_cell[2]/D     port
    +6083.2     core_rst_n  u_ctx.wb_expected[9]/D   port
    +6085.6     core_rst_n  u_qm.issue_attr[0]/D     port
    +6085.7     core_rst_n  u_gate_csr.u_icg/ENA     port
    +6086.2     core_rst_n  u_ctx.wb_expected[8]/D   port
    +6087.2     core_rst_n  u_qm.issue_attr[8]/D     port
    +6092.1     core_rst_n  u_qm.issue_attr[16]/D    port
    +6093.2     core_rst_n  u_qm.issue_attr[2]/D     port
    +6094.3     core_rst_n  u_ctx.wb_expected[11]/D  port
    +6095.2     core_rst_n  u_ctx.order_cells[4]/D   port
    +6096.3     core_rst_n  u_qm.issue_attr[6]/D     port
    +6097.1     core_rst_n  u_qm.head_attr[2][13]/D  port
    +6097.3     core_rst_n  u_qm.head_attr[2][6]/D   port
    ==========  ==========  =======================  =====

    Worst 20 hold at FF, mode capture

    ==========  ===========================================================  ===========================================================  =============
    Slack (ps)  Start                                                        End                                                          Class
    ==========  ===========================================================  ===========================================================  =============
    +9.5        u_csr.drop_count[20]/QN                                      u_ctx.u_release_fifo.g_column[12].g_row[3].entry_cell[0]/SI  scan shift
    +10.9       fab3_data[46]                                                u_rx3.inq_data[46]/D                                         port
    +11.4       fab3_data[112]                                               u_rx3.inq_data[112]/D                                        port
    +11.8       u_ctx.u_release_fifo.g_column[14].g_row[6].entry_cell[6]/QN  u_ctx.u_release_fifo.g_column[14].g_row[2].entry_cell[2]/SI  scan shift
    +12.6       u_qm.g_attr[141].entry_attr[5]/QN                            u_rx2.cell_len[4]/SI                                         scan shift
    +13.1       u_egress.eg_data[70]/QN                                      u_egress.eg_data[99]/SI                                      scan shift
    +13.2       u_rx3.inq_data[55]/QN                                        u_rx2.pair_data[56]/SI                                       scan shift
    +13.4       u_rx3.inq_data[40]/QN                                        u_rx1.pair_data[168]/SI                                      scan shift
    +13.5       u_rx3.inq_data[75]/QN                                        u_rx0.pair_data[194]/SI                                      scan shift
    +13.7       u_rx1.cell_sop/QN                                            u_qm.g_attr[176].entry_attr[10]/SI                           scan shift
    +13.7       fab1_data[55]                                                u_rx1.inq_data[55]/D                                         port
    +13.8       u_rx2.inq_data[122]/QN                                       u_rx3.pair_data[120]/SI                                      scan shift
    +13.8       u_qm.second_attr[0][0]/QN                                    u_qm.second_attr[5][0]/SI                                    scan shift
    +13.8       u_alloc.free_map[79]/QN                                      u_rx1.hdr_slot[1]/SI                                         scan shift
    +13.9       u_rx3.pair_data[168]/QN                                      u_qm.g_attr[87].entry_attr[19]/SI                            scan shift
    +13.9       u_qm.g_attr[241].entry_attr[14]/QN                           u_rx3.cell_eop/SI                                            scan shift
    +13.9       u_alloc.credit[1]/QN                                         u_rx1.fab_credit/D                                           other (u_rx1)
    +13.9       u_ctx.wb_slots[80]/QN                                        u_ctx.u_slot_bank1.u_ram/wd_in[16]                           context loop
    +13.9       u_rx2.pair_data[119]/QN                                      u_rx3.pair_data[125]/SI                                      scan shift
    +14.0       u_ctx.order_cells[123]/QN                                    u_ctx.order_count[2]/SI                                      scan shift
    ==========  ===========================================================  ===========================================================  =============
