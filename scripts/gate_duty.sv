// ============================================================================
// gate_duty.sv         Enable duty of every clock gate
// ============================================================================

module rseq_gate_duty (
  input logic clk,
  input logic enable
);

  longint edges;
  longint enabled;

  // The enable is sampled as the gate's latch holds it at the rising edge,
  // and an unknown enable counts as low.
  always @(posedge clk) begin
    edges   += 1;
    enabled += enable === 1'b1;
  end

  // gate path, enabled edges, edges of the gate's own input clock
  final begin
    $display("LOADSHARE gate %m %0d %0d", enabled, edges);
  end

endmodule

bind rseq_clock_gate rseq_gate_duty u_duty (
  .clk    (clk),
  .enable (enable)
);
