rtl/rseq_pkg.sv
rtl/rseq_sync.sv
rtl/rseq_reset_sync.sv
rtl/rseq_clock_gate.sv
rtl/rseq_clock_mux.sv
rtl/rseq_sram_128x64.sv
rtl/rseq_sram_256x128.sv
rtl/rseq_sram_256x32.sv
rtl/rseq_plane_rx.sv
rtl/rseq_payload_buf.sv
rtl/rseq_cell_alloc.sv
rtl/rseq_ctx_run.sv
rtl/rseq_ctx_order.sv
rtl/rseq_ctx_compare.sv
rtl/rseq_release_fifo.sv
rtl/rseq_ctx_engine.sv
rtl/rseq_queue_mgr.sv
rtl/rseq_egress.sv
rtl/rseq_regfile.sv
rtl/rseq_core_csr.sv
rtl/rseq.sv
