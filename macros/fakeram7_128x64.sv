// ============================================================================
// fakeram7_128x64.sv   Behavioral model of the 128x64 SRAM macro
// ============================================================================

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];

  // A write stores the word as given. Every enabled cycle returns the old word
  // at the address, and an idle cycle leaves the output unknown, as the kit's
  // other fakeram models do.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
