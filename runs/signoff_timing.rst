.. ------------------------------------------------------------------------------
.. signoff_timing.rst  worst endpoints of the whole sign-off run S12
.. ------------------------------------------------------------------------------

====================================
Worst endpoints of sign-off run S12
====================================

1 Source
========

The tables below were written by ``scripts/timing_excerpt.py`` from the
timing facts of the whole sign-off run S12 (``make signoff`` with
``--record`` on layout run 40, release 1.2, core_clk at 800 ps, SIGNOFF
PASS). Each lists the worst 20 endpoints, setup at SS and hold at FF, in
each of the three modes. A path is classed by its start and end: context
loop (context and slot banks and the compare and write-back registers),
payload read and write, descriptor chase, port, crossing by direction, clock
gate enable and scan shift, or the unit of its end for the rest. The tables
of S9 on run 33 (release 1.1) and S6 on run 25 (release 1.0.1) are in the
history of this file.

2 Reading
=========

Setup at SS is bound by the context loop, from the bank read to the
write-back registers (+31.7 ps), with ``eg_ready`` into the egress output
registers next (+33.7 ps). The fabric inputs, second in release 1.1, are no
longer among the worst 20 (+70.3 ps), since their input registers load
without a load multiplexer. In shift and capture, setup on the 10 ns scan
clock is timed only from the reset inputs, with about 6 ns to spare.

Hold at FF is the same in all three modes (+10.4 ps), because the kit's scan
flop checks hold on SI and D in every mode. The worst endpoints are the
write-back registers into the slot banks' write pins, whose clock runs 46 ps
early, and scan shift paths. The payload write pins are at +31.7 ps and the
fabric inputs at +21.7 ps, neither among the worst 20.

3 Tables
========

The excerpt follows as the script printed it.

::

    Worst 20 setup at SS, mode func

    ==========  ==================================  ===========================  =============
    Slack (ps)  Start                               End                          Class
    ==========  ==================================  ===========================  =============
    +31.7       u_ctx.u_ctx_bank3.u_ram/rd_out[30]  u_ctx.wb_stamp[2]/D          context loop
    +32.1       u_ctx.u_ctx_bank3.u_ram/rd_out[30]  u_ctx.wb_stamp[4]/D          context loop
    +32.8       u_ctx.u_ctx_bank3.u_ram/rd_out[30]  u_ctx.wb_stamp[7]/D          context loop
    +33.7       eg_ready                            u_egress.eg_data[497]/D      port
    +34.6       u_csr.drop_count[0]/QN              u_csr.drop_count[29]/D       other (u_csr)
    +35.1       u_ctx.u_ctx_bank3.u_ram/rd_out[30]  u_ctx.wb_stamp[6]/D          context loop
    +35.4       u_ctx.u_ctx_bank3.u_ram/rd_out[30]  u_ctx.wb_stamp[5]/D          context loop
    +35.6       u_ctx.u_ctx_bank0.u_ram/rd_out[0]   u_ctx.wb_slots[106]/D        context loop
    +35.9       u_ctx.u_ctx_bank3.u_ram/rd_out[30]  u_ctx.wb_stamp[9]/D          context loop
    +35.9       u_ctx.u_ctx_bank3.u_ram/rd_out[30]  u_ctx.wb_stamp[3]/D          context loop
    +36.1       u_ctx.u_ctx_bank0.u_ram/rd_out[7]   u_ctx.wb_release_mask[4]/D   context loop
    +37.0       eg_ready                            u_egress.eg_data[296]/D      port
    +37.8       u_ctx.u_ctx_bank0.u_ram/rd_out[0]   u_ctx.wb_slots[2]/D          context loop
    +38.0       eg_ready                            u_egress.eg_data[121]/D      port
    +38.0       eg_ready                            u_egress.eg_data[343]/D      port
    +38.2       eg_ready                            u_egress.eg_data[301]/D      port
    +38.7       u_ctx.u_ctx_bank3.u_ram/rd_out[30]  u_ctx.wb_release_mask[10]/D  context loop
    +39.3       u_ctx.u_ctx_bank0.u_ram/rd_out[0]   u_ctx.wb_slots[94]/D         context loop
    +39.5       u_ctx.u_ctx_bank0.u_ram/rd_out[0]   u_ctx.wb_slots[43]/D         context loop
    +39.5       eg_ready                            u_egress.eg_data[191]/D      port
    ==========  ==================================  ===========================  =============

    Worst 20 hold at FF, mode func

    ==========  ==================================  ==================================  ================
    Slack (ps)  Start                               End                                 Class
    ==========  ==================================  ==================================  ================
    +10.4       u_ctx.wb_slots[74]/QN               u_ctx.u_slot_bank1.u_ram/wd_in[10]  context loop
    +11.2       u_ctx.wb_slots[101]/QN              u_ctx.u_slot_bank1.u_ram/wd_in[37]  context loop
    +11.4       u_qm.g_attr[241].entry_attr[1]/QN   u_rx2.pair_data[142]/SI             scan shift
    +11.6       u_ctx.wb_slots[32]/QN               u_ctx.u_slot_bank6.u_ram/wd_in[32]  context loop
    +11.6       u_ctx.wb_slots[101]/QN              u_ctx.u_slot_bank5.u_ram/wd_in[37]  context loop
    +11.7       u_ctx.wb_slots[70]/QN               u_ctx.u_slot_bank1.u_ram/wd_in[6]   context loop
    +11.7       u_ctx.wb_slots[74]/QN               u_ctx.u_slot_bank5.u_ram/wd_in[10]  context loop
    +11.9       u_ctx.wb_slots[120]/QN              u_ctx.u_slot_bank1.u_ram/wd_in[56]  context loop
    +11.9       u_ctx.wb_slots[76]/QN               u_ctx.u_slot_bank1.u_ram/wd_in[12]  context loop
    +11.9       u_qm.g_attr[144].entry_attr[15]/QN  u_rx0.g_even[0].half_beat[13]/SI    scan shift
    +12.3       u_qm.enq_attr[2]/QN                 u_qm.u_desc_ram.u_ram/wd_in[10]     descriptor chase
    +12.3       u_rx2.pair_data[22]/QN              u_alloc.group_first[0][2][2]/SI     scan shift
    +12.5       u_rx3.pair_data[138]/QN             u_rx0.pair_data[141]/SI             scan shift
    +12.6       u_ctx.wb_slots[70]/QN               u_ctx.u_slot_bank5.u_ram/wd_in[6]   context loop
    +12.8       u_ctx.wb_slots[40]/QN               u_ctx.u_slot_bank6.u_ram/wd_in[40]  context loop
    +12.8       u_rx2.pair_data[91]/QN              u_rx0.pair_data[92]/SI              scan shift
    +12.9       u_egress.eg_data[120]/QN            u_alloc.cand_valid[2]/SI            scan shift
    +13.0       u_qm.g_attr[28].entry_attr[9]/QN    u_rx0.pair_data[12]/SI              scan shift
    +13.0       u_ctx.slide_drop_count[10]/QN       u_csr.drop_increment[10]/D          other (u_csr)
    +13.1       u_rx2.pair_data[77]/QN              u_rx0.pair_data[79]/SI              scan shift
    ==========  ==================================  ==================================  ================

    Worst 20 setup at SS, mode shift

    ==========  =============  ==========================  =====
    Slack (ps)  Start          End                         Class
    ==========  =============  ==========================  =====
    +6096.5     core_rst_n     u_qm.fetch_cell[1]/D        port
    +6097.1     apb_paddr[11]  u_regfile.apb_prdata[10]/D  port
    +6100.7     core_rst_n     u_qm.fetch_cell[2]/D        port
    +6101.2     core_rst_n     u_gate_alloc.u_icg/ENA      port
    +6104.9     core_rst_n     u_qm.fetch_cell[4]/D        port
    +6105.6     core_rst_n     u_qm.fetch_cell[6]/D        port
    +6107.1     core_rst_n     u_qm.fetch_cell[7]/D        port
    +6107.5     core_rst_n     u_csr.timeout[1]/D          port
    +6109.4     core_rst_n     u_csr.timeout[5]/D          port
    +6110.3     core_rst_n     u_csr.timeout[7]/D          port
    +6110.4     core_rst_n     u_qm.fetch_cell[5]/D        port
    +6110.7     core_rst_n     u_qm.fetch_cell[3]/D        port
    +6111.6     core_rst_n     u_csr.timeout[8]/D          port
    +6112.0     core_rst_n     u_qm.fetch_cell[0]/D        port
    +6112.2     core_rst_n     u_gate_qm.u_icg/ENA         port
    +6114.7     core_rst_n     u_csr.timeout[0]/D          port
    +6115.4     core_rst_n     u_ctx.order_cells[3]/D      port
    +6117.8     core_rst_n     u_ctx.order_cells[4]/D      port
    +6119.4     apb_paddr[11]  u_regfile.apb_prdata[30]/D  port
    +6120.1     core_rst_n     u_alloc.cand_index[0][2]/D  port
    ==========  =============  ==========================  =====

    Worst 20 hold at FF, mode shift

    ==========  ==================================  ==================================  ================
    Slack (ps)  Start                               End                                 Class
    ==========  ==================================  ==================================  ================
    +10.4       u_ctx.wb_slots[74]/QN               u_ctx.u_slot_bank1.u_ram/wd_in[10]  context loop
    +11.2       u_ctx.wb_slots[101]/QN              u_ctx.u_slot_bank1.u_ram/wd_in[37]  context loop
    +11.4       u_qm.g_attr[241].entry_attr[1]/QN   u_rx2.pair_data[142]/SI             scan shift
    +11.6       u_ctx.wb_slots[32]/QN               u_ctx.u_slot_bank6.u_ram/wd_in[32]  context loop
    +11.6       u_ctx.wb_slots[101]/QN              u_ctx.u_slot_bank5.u_ram/wd_in[37]  context loop
    +11.7       u_ctx.wb_slots[70]/QN               u_ctx.u_slot_bank1.u_ram/wd_in[6]   context loop
    +11.7       u_ctx.wb_slots[74]/QN               u_ctx.u_slot_bank5.u_ram/wd_in[10]  context loop
    +11.9       u_ctx.wb_slots[120]/QN              u_ctx.u_slot_bank1.u_ram/wd_in[56]  context loop
    +11.9       u_ctx.wb_slots[76]/QN               u_ctx.u_slot_bank1.u_ram/wd_in[12]  context loop
    +11.9       u_qm.g_attr[144].entry_attr[15]/QN  u_rx0.g_even[0].half_beat[13]/SI    scan shift
    +12.3       u_qm.enq_attr[2]/QN                 u_qm.u_desc_ram.u_ram/wd_in[10]     descriptor chase
    +12.3       u_rx2.pair_data[22]/QN              u_alloc.group_first[0][2][2]/SI     scan shift
    +12.5       u_rx3.pair_data[138]/QN             u_rx0.pair_data[141]/SI             scan shift
    +12.6       u_ctx.wb_slots[70]/QN               u_ctx.u_slot_bank5.u_ram/wd_in[6]   context loop
    +12.8       u_ctx.wb_slots[40]/QN               u_ctx.u_slot_bank6.u_ram/wd_in[40]  context loop
    +12.8       u_rx2.pair_data[91]/QN              u_rx0.pair_data[92]/SI              scan shift
    +12.9       u_egress.eg_data[120]/QN            u_alloc.cand_valid[2]/SI            scan shift
    +13.0       u_qm.g_attr[28].entry_attr[9]/QN    u_rx0.pair_data[12]/SI              scan shift
    +13.0       u_ctx.slide_drop_count[10]/QN       u_csr.drop_increment[10]/D          other (u_csr)
    +13.1       u_rx2.pair_data[77]/QN              u_rx0.pair_data[79]/SI              scan shift
    ==========  ==================================  ==================================  ================

    Worst 20 setup at SS, mode capture

    ==========  =============  ==========================  =====
    Slack (ps)  Start          End                         Class
    ==========  =============  ==========================  =====
    +6096.5     core_rst_n     u_qm.fetch_cell[1]/D        port
    +6097.1     apb_paddr[11]  u_regfile.apb_prdata[10]/D  port
    +6100.7     core_rst_n     u_qm.fetch_cell[2]/D        port
    +6101.2     core_rst_n     u_gate_alloc.u_icg/ENA      port
    +6104.9     core_rst_n     u_qm.fetch_cell[4]/D        port
    +6105.6     core_rst_n     u_qm.fetch_cell[6]/D        port
    +6107.1     core_rst_n     u_qm.fetch_cell[7]/D        port
    +6107.5     core_rst_n     u_csr.timeout[1]/D          port
    +6109.4     core_rst_n     u_csr.timeout[5]/D          port
    +6110.3     core_rst_n     u_csr.timeout[7]/D          port
    +6110.4     core_rst_n     u_qm.fetch_cell[5]/D        port
    +6110.7     core_rst_n     u_qm.fetch_cell[3]/D        port
    +6111.6     core_rst_n     u_csr.timeout[8]/D          port
    +6112.0     core_rst_n     u_qm.fetch_cell[0]/D        port
    +6112.2     core_rst_n     u_gate_qm.u_icg/ENA         port
    +6114.7     core_rst_n     u_csr.timeout[0]/D          port
    +6115.4     core_rst_n     u_ctx.order_cells[3]/D      port
    +6117.8     core_rst_n     u_ctx.order_cells[4]/D      port
    +6119.4     apb_paddr[11]  u_regfile.apb_prdata[30]/D  port
    +6120.1     core_rst_n     u_alloc.cand_index[0][2]/D  port
    ==========  =============  ==========================  =====

    Worst 20 hold at FF, mode capture

    ==========  ==================================  ==================================  ================
    Slack (ps)  Start                               End                                 Class
    ==========  ==================================  ==================================  ================
    +10.4       u_ctx.wb_slots[74]/QN               u_ctx.u_slot_bank1.u_ram/wd_in[10]  context loop
    +11.2       u_ctx.wb_slots[101]/QN              u_ctx.u_slot_bank1.u_ram/wd_in[37]  context loop
    +11.4       u_qm.g_attr[241].entry_attr[1]/QN   u_rx2.pair_data[142]/SI             scan shift
    +11.6       u_ctx.wb_slots[32]/QN               u_ctx.u_slot_bank6.u_ram/wd_in[32]  context loop
    +11.6       u_ctx.wb_slots[101]/QN              u_ctx.u_slot_bank5.u_ram/wd_in[37]  context loop
    +11.7       u_ctx.wb_slots[70]/QN               u_ctx.u_slot_bank1.u_ram/wd_in[6]   context loop
    +11.7       u_ctx.wb_slots[74]/QN               u_ctx.u_slot_bank5.u_ram/wd_in[10]  context loop
    +11.9       u_ctx.wb_slots[120]/QN              u_ctx.u_slot_bank1.u_ram/wd_in[56]  context loop
    +11.9       u_ctx.wb_slots[76]/QN               u_ctx.u_slot_bank1.u_ram/wd_in[12]  context loop
    +11.9       u_qm.g_attr[144].entry_attr[15]/QN  u_rx0.g_even[0].half_beat[13]/SI    scan shift
    +12.3       u_qm.enq_attr[2]/QN                 u_qm.u_desc_ram.u_ram/wd_in[10]     descriptor chase
    +12.3       u_rx2.pair_data[22]/QN              u_alloc.group_first[0][2][2]/SI     scan shift
    +12.5       u_rx3.pair_data[138]/QN             u_rx0.pair_data[141]/SI             scan shift
    +12.6       u_ctx.wb_slots[70]/QN               u_ctx.u_slot_bank5.u_ram/wd_in[6]   context loop
    +12.8       u_ctx.wb_slots[40]/QN               u_ctx.u_slot_bank6.u_ram/wd_in[40]  context loop
    +12.8       u_rx2.pair_data[91]/QN              u_rx0.pair_data[92]/SI              scan shift
    +12.9       u_egress.eg_data[120]/QN            u_alloc.cand_valid[2]/SI            scan shift
    +13.0       u_qm.g_attr[28].entry_attr[9]/QN    u_rx0.pair_data[12]/SI              scan shift
    +13.0       u_ctx.slide_drop_count[10]/QN       u_csr.drop_increment[10]/D          other (u_csr)
    +13.1       u_rx2.pair_data[77]/QN              u_rx0.pair_data[79]/SI              scan shift
    ==========  ==================================  ==================================  ================
