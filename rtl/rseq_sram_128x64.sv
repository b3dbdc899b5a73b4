// ============================================================================
// rseq_sram_128x64.sv   Single-port 128x64 SRAM wrapper
// ============================================================================

module rseq_sram_128x64 (
  input  logic          clk,
  input  logic          ce,
  input  logic          we,
  input  logic [6:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata
);

  // The macro drives rd_out only in the cycle after a read, and goes unknown
  // after an idle cycle, so read data must be taken in that cycle.
  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // ---------------------------------------------------------------------------
  // Access checks
  // ---------------------------------------------------------------------------

  // ce may be unknown before the first reset, so only a known access is checked.
  access_known: assert property (@(posedge clk) (ce === 1'b1) |-> !$isunknown({we, addr}));

endmodule
