// ============================================================================
// rseq_clock_mux.sv    Functional or scan clock select
// ============================================================================

module rseq_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  // select is static in every mode, so a plain mux cannot glitch here.
  assign clk_out = select ? clk_test : clk_func;

endmodule
