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

  // Scan bypass from kit cells. Synthesis once folded a written mux into a
  // form with a consensus term, which kept the raw reset live in functional
  // mode; with these cells scan_mode = 0 blocks it at the AND input.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (scan_mode_n),
    .B2 (settled),
    .Y  (rst_n_out)
  );

endmodule
