// ============================================================================
// egress_pair.sv       Reference and revised egress unit side by side
// ============================================================================

module egress_pair
  import rseq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             core_ready,
  input  logic [1023:0]    rd_data,
  input  logic             cell_valid,
  input  logic [CTX_W-1:0] cell_ctx,
  input  logic [6:0]       cell_len,
  input  logic             cell_sop,
  input  logic             cell_eop,
  input  logic [1:0]       cell_rotation,
  input  logic             eg_ready,
  output logic             differ
);

  typedef struct packed {
    logic             clk_en;
    logic             room_return;
    logic             eg_valid;
    logic [511:0]     eg_data;
    logic             eg_sop;
    logic             eg_eop;
    logic [6:0]       eg_len;
    logic [CTX_W-1:0] eg_ctx;
  } outputs_t;

  outputs_t reference;
  outputs_t revised;

  rseq_egress_ref u_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .core_ready      (core_ready),
    .clk_en          (reference.clk_en),
    .rd_data         (rd_data),
    .cell_valid      (cell_valid),
    .cell_ctx        (cell_ctx),
    .cell_len        (cell_len),
    .cell_sop        (cell_sop),
    .cell_eop        (cell_eop),
    .cell_rotation   (cell_rotation),
    .room_return     (reference.room_return),
    .eg_valid        (reference.eg_valid),
    .eg_data         (reference.eg_data),
    .eg_sop          (reference.eg_sop),
    .eg_eop          (reference.eg_eop),
    .eg_len          (reference.eg_len),
    .eg_ctx          (reference.eg_ctx),
    .eg_ready        (eg_ready)
  );

  rseq_egress u_revised (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .core_ready      (core_ready),
    .clk_en          (revised.clk_en),
    .rd_data         (rd_data),
    .cell_valid      (cell_valid),
    .cell_ctx        (cell_ctx),
    .cell_len        (cell_len),
    .cell_sop        (cell_sop),
    .cell_eop        (cell_eop),
    .cell_rotation   (cell_rotation),
    .room_return     (revised.room_return),
    .eg_valid        (revised.eg_valid),
    .eg_data         (revised.eg_data),
    .eg_sop          (revised.eg_sop),
    .eg_eop          (revised.eg_eop),
    .eg_len          (revised.eg_len),
    .eg_ctx          (revised.eg_ctx),
    .eg_ready        (eg_ready)
  );

  assign differ = reference != revised;

endmodule
