// ============================================================================
// rseq_reset_sync.sv   Reset synchronizer, asynchronous assert
// ============================================================================

module rseq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic settled;

  // Asserted at once and released on a clock edge. These two are the only
  // flops in the design with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta    <= 1'b0;
      settled <= 1'b0;
    end else begin
      meta    <= 1'b1;
      settled <= meta;
    end
  end

  // Scan bypass
  assign rst_n_out = scan_mode ? rst_n_in : settled;

endmodule
