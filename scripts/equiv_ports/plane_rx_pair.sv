// ============================================================================
// plane_rx_pair.sv     Reference and revised plane receiver side by side
// ============================================================================

module plane_rx_pair
  import rseq_pkg::*;
#(
  parameter int PLANE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_ready,
  input  logic              fab_valid,
  input  logic              fab_head,
  input  logic [127:0]      fab_data,
  input  logic              hdr_issue,
  input  logic              dec_valid,
  input  logic [1:0]        dec_plane,
  input  logic              dec_keep,
  input  logic              phase,
  input  logic [1:0]        wr_turn,
  input  logic              fill_valid,
  input  logic [CELL_W-1:0] fill_cell,
  input  logic              has_credit,
  input  logic              credit,
  output logic              differ
);

  typedef struct packed {
    logic              fab_credit;
    logic              hdr_valid;
    logic [CTX_W-1:0]  hdr_ctx;
    logic [SEQ_W-1:0]  hdr_seq;
    logic [CELL_W-1:0] hdr_cell;
    logic              wr_valid;
    logic [CELL_W-1:0] wr_cell;
    logic [255:0]      wr_data;
    logic              attr_valid;
    logic [CELL_W-1:0] attr_cell;
    logic [ATTR_W-1:0] attr_data;
    logic              written_valid;
    logic [CELL_W-1:0] written_cell;
    logic              drop_free_valid;
    logic [CELL_W-1:0] drop_free_cell;
    logic              need_cell;
    logic              hdr_take;
    logic              nocredit_drop;
  } outputs_t;

  outputs_t reference;
  outputs_t revised;
  logic     reference_clk_en;
  logic     revised_clk_en;
  logic     reference_clk;
  logic     revised_clk;
  logic     test_enable;

  // Functional mode only. Scan shift forces the even-half gates open, and
  // they then load an input register that the revised receiver no longer
  // holds between beats.
  assign test_enable = 1'b0;

  // Unit gates as in the top level
  rseq_clock_gate u_reference_gate (
    .clk             (clk),
    .enable          (reference_clk_en),
    .test_enable     (test_enable),
    .gated_clk       (reference_clk)
  );

  rseq_clock_gate u_revised_gate (
    .clk             (clk),
    .enable          (revised_clk_en),
    .test_enable     (test_enable),
    .gated_clk       (revised_clk)
  );

  rseq_plane_rx_ref #(
    .PLANE (PLANE)
  ) u_reference (
    .clk             (reference_clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .core_ready      (core_ready),
    .clk_en          (reference_clk_en),
    .fab_valid       (fab_valid),
    .fab_head        (fab_head),
    .fab_data        (fab_data),
    .fab_credit      (reference.fab_credit),
    .hdr_valid       (reference.hdr_valid),
    .hdr_ctx         (reference.hdr_ctx),
    .hdr_seq         (reference.hdr_seq),
    .hdr_cell        (reference.hdr_cell),
    .hdr_issue       (hdr_issue),
    .dec_valid       (dec_valid),
    .dec_plane       (dec_plane),
    .dec_keep        (dec_keep),
    .phase           (phase),
    .wr_turn         (wr_turn),
    .wr_valid        (reference.wr_valid),
    .wr_cell         (reference.wr_cell),
    .wr_data         (reference.wr_data),
    .attr_valid      (reference.attr_valid),
    .attr_cell       (reference.attr_cell),
    .attr_data       (reference.attr_data),
    .written_valid   (reference.written_valid),
    .written_cell    (reference.written_cell),
    .drop_free_valid (reference.drop_free_valid),
    .drop_free_cell  (reference.drop_free_cell),
    .need_cell       (reference.need_cell),
    .fill_valid      (fill_valid),
    .fill_cell       (fill_cell),
    .has_credit      (has_credit),
    .hdr_take        (reference.hdr_take),
    .credit          (credit),
    .nocredit_drop   (reference.nocredit_drop)
  );

  rseq_plane_rx #(
    .PLANE (PLANE)
  ) u_revised (
    .free_clk        (clk),
    .clk             (revised_clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .core_ready      (core_ready),
    .clk_en          (revised_clk_en),
    .fab_valid       (fab_valid),
    .fab_head        (fab_head),
    .fab_data        (fab_data),
    .fab_credit      (revised.fab_credit),
    .hdr_valid       (revised.hdr_valid),
    .hdr_ctx         (revised.hdr_ctx),
    .hdr_seq         (revised.hdr_seq),
    .hdr_cell        (revised.hdr_cell),
    .hdr_issue       (hdr_issue),
    .dec_valid       (dec_valid),
    .dec_plane       (dec_plane),
    .dec_keep        (dec_keep),
    .phase           (phase),
    .wr_turn         (wr_turn),
    .wr_valid        (revised.wr_valid),
    .wr_cell         (revised.wr_cell),
    .wr_data         (revised.wr_data),
    .attr_valid      (revised.attr_valid),
    .attr_cell       (revised.attr_cell),
    .attr_data       (revised.attr_data),
    .written_valid   (revised.written_valid),
    .written_cell    (revised.written_cell),
    .drop_free_valid (revised.drop_free_valid),
    .drop_free_cell  (revised.drop_free_cell),
    .need_cell       (revised.need_cell),
    .fill_valid      (fill_valid),
    .fill_cell       (fill_cell),
    .has_credit      (has_credit),
    .hdr_take        (revised.hdr_take),
    .credit          (credit),
    .nocredit_drop   (revised.nocredit_drop)
  );

  assign differ = reference != revised;

endmodule
