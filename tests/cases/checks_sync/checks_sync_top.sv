// ============================================================================
// checks_sync_top.sv   Two synchronizers for the placement check
// ============================================================================

module checks_sync_top (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic d,
  output logic q,
  output logic rst_n_b
);

  rseq_sync u_data_sync (
    .clk   (clk_b),
    .rst_n (rst_n_b),
    .d     (d),
    .q     (q)
  );

  rseq_reset_sync u_reset_sync (
    .clk       (clk_b),
    .rst_n_in  (rst_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n_b)
  );

endmodule
