// ============================================================================
// clock_gate_model.v   Latch and AND model of the ICG cell
// ============================================================================

module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  always @*
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule
