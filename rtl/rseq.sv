// ============================================================================
// rseq.sv              Egress cell resequencer, top level
// ============================================================================

module rseq
  import rseq_pkg::*;
#(
  parameter int WINDOW = WINDOW_DEFAULT
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         fab0_valid,
  input  logic         fab0_head,
  input  logic [127:0] fab0_data,
  output logic         fab0_credit,
  input  logic         fab1_valid,
  input  logic         fab1_head,
  input  logic [127:0] fab1_data,
  output logic         fab1_credit,
  input  logic         fab2_valid,
  input  logic         fab2_head,
  input  logic [127:0] fab2_data,
  output logic         fab2_credit,
  input  logic         fab3_valid,
  input  logic         fab3_head,
  input  logic [127:0] fab3_data,
  output logic         fab3_credit,

  output logic         eg_valid,
  output logic [511:0] eg_data,
  output logic         eg_sop,
  output logic         eg_eop,
  output logic [6:0]   eg_len,
  output logic [8:0]   eg_ctx,
  input  logic         eg_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam int OUT_CELLS = 3;

  // ---------------------------------------------------------------------------
  // Clock roots and resets
  // ---------------------------------------------------------------------------

  logic core_root;
  logic apb_root;
  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  rseq_clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_root)
  );

  rseq_clock_mux u_apb_clock_mux (
    .clk_func (pclk),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (apb_root)
  );

  rseq_reset_sync u_core_reset_sync (
    .clk       (core_root),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  rseq_reset_sync u_apb_reset_sync (
    .clk       (apb_root),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  // Scan chains are stitched after placement, so the RTL leaves them open.
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Unit clock gates
  // ---------------------------------------------------------------------------

  logic [3:0] rx_clk;
  logic [3:0] rx_clk_en;
  logic       ctx_clk;
  logic       ctx_clk_en;
  logic       buf_clk;
  logic       buf_clk_en;
  logic       alloc_clk;
  logic       alloc_clk_en;
  logic       qm_clk;
  logic       qm_clk_en;
  logic       egress_clk;
  logic       egress_clk_en;
  logic       regfile_clk;
  logic       regfile_clk_en;
  logic       csr_clk;
  logic       csr_clk_en;

  rseq_clock_gate u_gate_rx0 (
    .clk         (core_root),
    .enable      (rx_clk_en[0]),
    .test_enable (scan_en),
    .gated_clk   (rx_clk[0])
  );

  rseq_clock_gate u_gate_rx1 (
    .clk         (core_root),
    .enable      (rx_clk_en[1]),
    .test_enable (scan_en),
    .gated_clk   (rx_clk[1])
  );

  rseq_clock_gate u_gate_rx2 (
    .clk         (core_root),
    .enable      (rx_clk_en[2]),
    .test_enable (scan_en),
    .gated_clk   (rx_clk[2])
  );

  rseq_clock_gate u_gate_rx3 (
    .clk         (core_root),
    .enable      (rx_clk_en[3]),
    .test_enable (scan_en),
    .gated_clk   (rx_clk[3])
  );

  rseq_clock_gate u_gate_ctx (
    .clk         (core_root),
    .enable      (ctx_clk_en),
    .test_enable (scan_en),
    .gated_clk   (ctx_clk)
  );

  rseq_clock_gate u_gate_buf (
    .clk         (core_root),
    .enable      (buf_clk_en),
    .test_enable (scan_en),
    .gated_clk   (buf_clk)
  );

  rseq_clock_gate u_gate_alloc (
    .clk         (core_root),
    .enable      (alloc_clk_en),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  rseq_clock_gate u_gate_qm (
    .clk         (core_root),
    .enable      (qm_clk_en),
    .test_enable (scan_en),
    .gated_clk   (qm_clk)
  );

  rseq_clock_gate u_gate_egress (
    .clk         (core_root),
    .enable      (egress_clk_en),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  rseq_clock_gate u_gate_regfile (
    .clk         (apb_root),
    .enable      (regfile_clk_en),
    .test_enable (scan_en),
    .gated_clk   (regfile_clk)
  );

  rseq_clock_gate u_gate_csr (
    .clk         (core_root),
    .enable      (csr_clk_en),
    .test_enable (scan_en),
    .gated_clk   (csr_clk)
  );

  // ---------------------------------------------------------------------------
  // Core-wide signals
  // ---------------------------------------------------------------------------

  logic       core_ready;
  logic       init_done;
  logic       phase;
  logic [1:0] wr_turn;
  logic       egress_stall;

  assign egress_stall = eg_valid & !eg_ready;

  // ---------------------------------------------------------------------------
  // Plane receivers
  // ---------------------------------------------------------------------------

  logic [3:0]            hdr_valid;
  logic [4*CTX_W-1:0]    hdr_ctx;
  logic [4*SEQ_W-1:0]    hdr_seq;
  logic [4*CELL_W-1:0]   hdr_cell;
  logic [3:0]            hdr_issue;
  logic                  dec_valid;
  logic [1:0]            dec_plane;
  logic                  dec_keep;
  logic [3:0]            wr_valid;
  logic [4*CELL_W-1:0]   wr_cell;
  logic [1023:0]         wr_data;
  logic [3:0]            attr_valid;
  logic [4*CELL_W-1:0]   attr_cell;
  logic [4*ATTR_W-1:0]   attr_data;
  logic [3:0]            written_valid;
  logic [4*CELL_W-1:0]   written_cell;
  logic [3:0]            drop_free_valid;
  logic [4*CELL_W-1:0]   drop_free_cell;
  logic [3:0]            need_cell;
  logic [3:0]            fill_valid;
  logic [4*CELL_W-1:0]   fill_cell;
  logic [3:0]            has_credit;
  logic [3:0]            hdr_take;
  logic [3:0]            credit;
  logic [3:0]            nocredit_drop;

  rseq_plane_rx #(
    .PLANE (0)
  ) u_rx0 (
    .free_clk        (core_root),
    .clk             (rx_clk[0]),
    .rst_n           (core_rst_sync_n),
    .test_enable     (scan_en),
    .core_ready      (core_ready),
    .clk_en          (rx_clk_en[0]),
    .fab_valid       (fab0_valid),
    .fab_head        (fab0_head),
    .fab_data        (fab0_data),
    .fab_credit      (fab0_credit),
    .hdr_valid       (hdr_valid[0]),
    .hdr_ctx         (hdr_ctx[0*CTX_W +: CTX_W]),
    .hdr_seq         (hdr_seq[0*SEQ_W +: SEQ_W]),
    .hdr_cell        (hdr_cell[0*CELL_W +: CELL_W]),
    .hdr_issue       (hdr_issue[0]),
    .dec_valid       (dec_valid),
    .dec_plane       (dec_plane),
    .dec_keep        (dec_keep),
    .phase           (phase),
    .wr_turn         (wr_turn),
    .wr_valid        (wr_valid[0]),
    .wr_cell         (wr_cell[0*CELL_W +: CELL_W]),
    .wr_data         (wr_data[0*256 +: 256]),
    .attr_valid      (attr_valid[0]),
    .attr_cell       (attr_cell[0*CELL_W +: CELL_W]),
    .attr_data       (attr_data[0*ATTR_W +: ATTR_W]),
    .written_valid   (written_valid[0]),
    .written_cell    (written_cell[0*CELL_W +: CELL_W]),
    .drop_free_valid (drop_free_valid[0]),
    .drop_free_cell  (drop_free_cell[0*CELL_W +: CELL_W]),
    .need_cell       (need_cell[0]),
    .fill_valid      (fill_valid[0]),
    .fill_cell       (fill_cell[0*CELL_W +: CELL_W]),
    .has_credit      (has_credit[0]),
    .hdr_take        (hdr_take[0]),
    .credit          (credit[0]),
    .nocredit_drop   (nocredit_drop[0])
  );

  rseq_plane_rx #(
    .PLANE (1)
  ) u_rx1 (
    .free_clk        (core_root),
    .clk             (rx_clk[1]),
    .rst_n           (core_rst_sync_n),
    .test_enable     (scan_en),
    .core_ready      (core_ready),
    .clk_en          (rx_clk_en[1]),
    .fab_valid       (fab1_valid),
    .fab_head        (fab1_head),
    .fab_data        (fab1_data),
    .fab_credit      (fab1_credit),
    .hdr_valid       (hdr_valid[1]),
    .hdr_ctx         (hdr_ctx[1*CTX_W +: CTX_W]),
    .hdr_seq         (hdr_seq[1*SEQ_W +: SEQ_W]),
    .hdr_cell        (hdr_cell[1*CELL_W +: CELL_W]),
    .hdr_issue       (hdr_issue[1]),
    .dec_valid       (dec_valid),
    .dec_plane       (dec_plane),
    .dec_keep        (dec_keep),
    .phase           (phase),
    .wr_turn         (wr_turn),
    .wr_valid        (wr_valid[1]),
    .wr_cell         (wr_cell[1*CELL_W +: CELL_W]),
    .wr_data         (wr_data[1*256 +: 256]),
    .attr_valid      (attr_valid[1]),
    .attr_cell       (attr_cell[1*CELL_W +: CELL_W]),
    .attr_data       (attr_data[1*ATTR_W +: ATTR_W]),
    .written_valid   (written_valid[1]),
    .written_cell    (written_cell[1*CELL_W +: CELL_W]),
    .drop_free_valid (drop_free_valid[1]),
    .drop_free_cell  (drop_free_cell[1*CELL_W +: CELL_W]),
    .need_cell       (need_cell[1]),
    .fill_valid      (fill_valid[1]),
    .fill_cell       (fill_cell[1*CELL_W +: CELL_W]),
    .has_credit      (has_credit[1]),
    .hdr_take        (hdr_take[1]),
    .credit          (credit[1]),
    .nocredit_drop   (nocredit_drop[1])
  );

  rseq_plane_rx #(
    .PLANE (2)
  ) u_rx2 (
    .free_clk        (core_root),
    .clk             (rx_clk[2]),
    .rst_n           (core_rst_sync_n),
    .test_enable     (scan_en),
    .core_ready      (core_ready),
    .clk_en          (rx_clk_en[2]),
    .fab_valid       (fab2_valid),
    .fab_head        (fab2_head),
    .fab_data        (fab2_data),
    .fab_credit      (fab2_credit),
    .hdr_valid       (hdr_valid[2]),
    .hdr_ctx         (hdr_ctx[2*CTX_W +: CTX_W]),
    .hdr_seq         (hdr_seq[2*SEQ_W +: SEQ_W]),
    .hdr_cell        (hdr_cell[2*CELL_W +: CELL_W]),
    .hdr_issue       (hdr_issue[2]),
    .dec_valid       (dec_valid),
    .dec_plane       (dec_plane),
    .dec_keep        (dec_keep),
    .phase           (phase),
    .wr_turn         (wr_turn),
    .wr_valid        (wr_valid[2]),
    .wr_cell         (wr_cell[2*CELL_W +: CELL_W]),
    .wr_data         (wr_data[2*256 +: 256]),
    .attr_valid      (attr_valid[2]),
    .attr_cell       (attr_cell[2*CELL_W +: CELL_W]),
    .attr_data       (attr_data[2*ATTR_W +: ATTR_W]),
    .written_valid   (written_valid[2]),
    .written_cell    (written_cell[2*CELL_W +: CELL_W]),
    .drop_free_valid (drop_free_valid[2]),
    .drop_free_cell  (drop_free_cell[2*CELL_W +: CELL_W]),
    .need_cell       (need_cell[2]),
    .fill_valid      (fill_valid[2]),
    .fill_cell       (fill_cell[2*CELL_W +: CELL_W]),
    .has_credit      (has_credit[2]),
    .hdr_take        (hdr_take[2]),
    .credit          (credit[2]),
    .nocredit_drop   (nocredit_drop[2])
  );

  rseq_plane_rx #(
    .PLANE (3)
  ) u_rx3 (
    .free_clk        (core_root),
    .clk             (rx_clk[3]),
    .rst_n           (core_rst_sync_n),
    .test_enable     (scan_en),
    .core_ready      (core_ready),
    .clk_en          (rx_clk_en[3]),
    .fab_valid       (fab3_valid),
    .fab_head        (fab3_head),
    .fab_data        (fab3_data),
    .fab_credit      (fab3_credit),
    .hdr_valid       (hdr_valid[3]),
    .hdr_ctx         (hdr_ctx[3*CTX_W +: CTX_W]),
    .hdr_seq         (hdr_seq[3*SEQ_W +: SEQ_W]),
    .hdr_cell        (hdr_cell[3*CELL_W +: CELL_W]),
    .hdr_issue       (hdr_issue[3]),
    .dec_valid       (dec_valid),
    .dec_plane       (dec_plane),
    .dec_keep        (dec_keep),
    .phase           (phase),
    .wr_turn         (wr_turn),
    .wr_valid        (wr_valid[3]),
    .wr_cell         (wr_cell[3*CELL_W +: CELL_W]),
    .wr_data         (wr_data[3*256 +: 256]),
    .attr_valid      (attr_valid[3]),
    .attr_cell       (attr_cell[3*CELL_W +: CELL_W]),
    .attr_data       (attr_data[3*ATTR_W +: ATTR_W]),
    .written_valid   (written_valid[3]),
    .written_cell    (written_cell[3*CELL_W +: CELL_W]),
    .drop_free_valid (drop_free_valid[3]),
    .drop_free_cell  (drop_free_cell[3*CELL_W +: CELL_W]),
    .need_cell       (need_cell[3]),
    .fill_valid      (fill_valid[3]),
    .fill_cell       (fill_cell[3*CELL_W +: CELL_W]),
    .has_credit      (has_credit[3]),
    .hdr_take        (hdr_take[3]),
    .credit          (credit[3]),
    .nocredit_drop   (nocredit_drop[3])
  );

  // ---------------------------------------------------------------------------
  // Context engine
  // ---------------------------------------------------------------------------

  logic                rel_valid;
  logic [CELL_W-1:0]   rel_cell;
  logic                rel_pop;
  logic                dup_event;
  logic [11:0]         slide_drop_count;
  logic [11:0]         timeout_count_inc;
  logic [8:0]          timeout;

  rseq_ctx_engine #(
    .WINDOW (WINDOW)
  ) u_ctx (
    .clk               (ctx_clk),
    .rst_n             (core_rst_sync_n),
    .test_enable       (scan_en),
    .clk_en            (ctx_clk_en),
    .hdr_valid         (hdr_valid),
    .hdr_ctx           (hdr_ctx),
    .hdr_seq           (hdr_seq),
    .hdr_cell          (hdr_cell),
    .hdr_issue         (hdr_issue),
    .dec_valid         (dec_valid),
    .dec_plane         (dec_plane),
    .dec_keep          (dec_keep),
    .rel_valid         (rel_valid),
    .rel_cell          (rel_cell),
    .rel_pop           (rel_pop),
    .dup_event         (dup_event),
    .slide_drop_count  (slide_drop_count),
    .timeout_count_inc (timeout_count_inc),
    .timeout           (timeout),
    .egress_stall      (egress_stall),
    .init_done         (init_done)
  );

  // ---------------------------------------------------------------------------
  // Payload buffer and allocator
  // ---------------------------------------------------------------------------

  logic                rd_valid;
  logic [CELL_W-1:0]   rd_cell;
  logic [1023:0]       rd_data;
  logic [CELLS-1:0]    cell_written;
  logic                deq_free_valid;
  logic [CELL_W-1:0]   deq_free_cell;
  logic [1:0]          deq_free_plane;

  rseq_payload_buf u_buf (
    .free_clk (core_root),
    .clk      (buf_clk),
    .rst_n    (core_rst_sync_n),
    .clk_en   (buf_clk_en),
    .wr_valid (wr_valid),
    .wr_cell  (wr_cell),
    .wr_data  (wr_data),
    .rd_valid (rd_valid),
    .rd_cell  (rd_cell),
    .rd_data  (rd_data),
    .phase    (phase),
    .wr_turn  (wr_turn)
  );

  rseq_cell_alloc u_alloc (
    .clk             (alloc_clk),
    .rst_n           (core_rst_sync_n),
    .core_ready      (core_ready),
    .clk_en          (alloc_clk_en),
    .need_cell       (need_cell),
    .fill_valid      (fill_valid),
    .fill_cell       (fill_cell),
    .written_valid   (written_valid),
    .written_cell    (written_cell),
    .drop_free_valid (drop_free_valid),
    .drop_free_cell  (drop_free_cell),
    .deq_free_valid  (deq_free_valid),
    .deq_free_cell   (deq_free_cell),
    .deq_free_plane  (deq_free_plane),
    .cell_written    (cell_written),
    .hdr_take        (hdr_take),
    .has_credit      (has_credit),
    .credit          (credit)
  );

  // ---------------------------------------------------------------------------
  // Queue manager and egress
  // ---------------------------------------------------------------------------

  logic                cell_valid;
  logic [CTX_W-1:0]    cell_ctx;
  logic [6:0]          cell_len;
  logic                cell_sop;
  logic                cell_eop;
  logic [1:0]          cell_rotation;
  logic                room_return;
  logic [3:0]          uc_weight;
  logic [3:0]          mc_weight;

  rseq_queue_mgr #(
    .OUT_CELLS (OUT_CELLS)
  ) u_qm (
    .clk            (qm_clk),
    .rst_n          (core_rst_sync_n),
    .test_enable    (scan_en),
    .phase          (phase),
    .clk_en         (qm_clk_en),
    .attr_valid     (attr_valid),
    .attr_cell      (attr_cell),
    .attr_data      (attr_data),
    .rel_valid      (rel_valid),
    .rel_cell       (rel_cell),
    .rel_pop        (rel_pop),
    .cell_written   (cell_written),
    .uc_weight      (uc_weight),
    .mc_weight      (mc_weight),
    .rd_valid       (rd_valid),
    .rd_cell        (rd_cell),
    .deq_free_valid (deq_free_valid),
    .deq_free_cell  (deq_free_cell),
    .deq_free_plane (deq_free_plane),
    .cell_valid     (cell_valid),
    .cell_ctx       (cell_ctx),
    .cell_len       (cell_len),
    .cell_sop       (cell_sop),
    .cell_eop       (cell_eop),
    .cell_rotation  (cell_rotation),
    .room_return    (room_return)
  );

  rseq_egress #(
    .OUT_CELLS (OUT_CELLS)
  ) u_egress (
    .clk           (egress_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .core_ready    (core_ready),
    .clk_en        (egress_clk_en),
    .rd_data       (rd_data),
    .cell_valid    (cell_valid),
    .cell_ctx      (cell_ctx),
    .cell_len      (cell_len),
    .cell_sop      (cell_sop),
    .cell_eop      (cell_eop),
    .cell_rotation (cell_rotation),
    .room_return   (room_return),
    .eg_valid      (eg_valid),
    .eg_data       (eg_data),
    .eg_sop        (eg_sop),
    .eg_eop        (eg_eop),
    .eg_len        (eg_len),
    .eg_ctx        (eg_ctx),
    .eg_ready      (eg_ready)
  );

  // ---------------------------------------------------------------------------
  // Registers and crossings
  // ---------------------------------------------------------------------------

  logic        cfg_req;
  logic [8:0]  cfg_timeout;
  logic [3:0]  cfg_uc_weight;
  logic [3:0]  cfg_mc_weight;
  logic        cfg_ack;
  logic        cfg_valid;
  logic        count_req;
  logic [1:0]  count_select;
  logic        count_ack;
  logic [31:0] count_value;

  rseq_regfile u_regfile (
    .clk           (regfile_clk),
    .free_clk      (apb_root),
    .rst_n         (apb_rst_sync_n),
    .clk_en        (regfile_clk_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .cfg_req       (cfg_req),
    .cfg_timeout   (cfg_timeout),
    .cfg_uc_weight (cfg_uc_weight),
    .cfg_mc_weight (cfg_mc_weight),
    .cfg_ack       (cfg_ack),
    .cfg_valid     (cfg_valid),
    .core_ready    (core_ready),
    .count_req     (count_req),
    .count_select  (count_select),
    .count_ack     (count_ack),
    .count_value   (count_value)
  );

  rseq_core_csr u_csr (
    .clk               (csr_clk),
    .free_clk          (core_root),
    .rst_n             (core_rst_sync_n),
    .clk_en            (csr_clk_en),
    .cfg_req           (cfg_req),
    .cfg_timeout       (cfg_timeout),
    .cfg_uc_weight     (cfg_uc_weight),
    .cfg_mc_weight     (cfg_mc_weight),
    .cfg_ack           (cfg_ack),
    .cfg_valid         (cfg_valid),
    .count_req         (count_req),
    .count_select      (count_select),
    .count_ack         (count_ack),
    .count_value       (count_value),
    .init_done         (init_done),
    .core_ready        (core_ready),
    .timeout           (timeout),
    .uc_weight         (uc_weight),
    .mc_weight         (mc_weight),
    .dup_event         (dup_event),
    .slide_drop_count  (slide_drop_count),
    .timeout_count_inc (timeout_count_inc),
    .nocredit_drop     (nocredit_drop)
  );

endmodule
