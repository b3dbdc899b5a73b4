// =============================================================================
// plane_rx_root.sv           Plane receiver on the ungated root
// =============================================================================

module rseq_plane_rx_root
  import rseq_pkg::CELL_W, rseq_pkg::CTX_W, rseq_pkg::SEQ_W, rseq_pkg::ATTR_W;
#(
  parameter int PLANE = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                core_ready,

  input  logic                fab_valid,
  input  logic                fab_head,
  input  logic [127:0]        fab_data,
  output logic                fab_credit,

  output logic                hdr_valid,
  output logic [CTX_W-1:0]    hdr_ctx,
  output logic [SEQ_W-1:0]    hdr_seq,
  output logic [CELL_W-1:0]   hdr_cell,
  input  logic                hdr_issue,

  input  logic                dec_valid,
  input  logic [1:0]          dec_plane,
  input  logic                dec_keep,

  input  logic                phase,
  input  logic [1:0]          wr_turn,
  output logic                wr_valid,
  output logic [CELL_W-1:0]   wr_cell,
  output logic [255:0]        wr_data,

  output logic                attr_valid,
  output logic [CELL_W-1:0]   attr_cell,
  output logic [ATTR_W-1:0]   attr_data,

  output logic                written_valid,
  output logic [CELL_W-1:0]   written_cell,
  output logic                drop_free_valid,
  output logic [CELL_W-1:0]   drop_free_cell,
  output logic                need_cell,
  input  logic                fill_valid,
  input  logic [CELL_W-1:0]   fill_cell,
  input  logic                has_credit,
  output logic                hdr_take,
  input  logic                credit,

  output logic                nocredit_drop
);

  logic clk_en;

  // Both clock pins take the root, so the cycles in which the unit gate
  // would be closed are not compared here. clk_en stays inside, because the
  // gate of release 1.2 no longer opens on fab_valid. FREE_CLK is defined
  // for release 1.2, whose input register has a clock pin of its own.
  rseq_plane_rx #(
    .PLANE (PLANE)
  ) u_unit (
`ifdef FREE_CLK
    .free_clk        (clk),
`endif
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .core_ready      (core_ready),
    .clk_en          (clk_en),
    .fab_valid       (fab_valid),
    .fab_head        (fab_head),
    .fab_data        (fab_data),
    .fab_credit      (fab_credit),
    .hdr_valid       (hdr_valid),
    .hdr_ctx         (hdr_ctx),
    .hdr_seq         (hdr_seq),
    .hdr_cell        (hdr_cell),
    .hdr_issue       (hdr_issue),
    .dec_valid       (dec_valid),
    .dec_plane       (dec_plane),
    .dec_keep        (dec_keep),
    .phase           (phase),
    .wr_turn         (wr_turn),
    .wr_valid        (wr_valid),
    .wr_cell         (wr_cell),
    .wr_data         (wr_data),
    .attr_valid      (attr_valid),
    .attr_cell       (attr_cell),
    .attr_data       (attr_data),
    .written_valid   (written_valid),
    .written_cell    (written_cell),
    .drop_free_valid (drop_free_valid),
    .drop_free_cell  (drop_free_cell),
    .need_cell       (need_cell),
    .fill_valid      (fill_valid),
    .fill_cell       (fill_cell),
    .has_credit      (has_credit),
    .hdr_take        (hdr_take),
    .credit          (credit),
    .nocredit_drop   (nocredit_drop)
  );

endmodule
