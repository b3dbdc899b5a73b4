// ============================================================================
// rseq_sram_256x128.sv   Single-port 256x128 SRAM wrapper
// ============================================================================

module rseq_sram_256x128 (
  input  logic          clk,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [127:0]  wdata,
  output logic [127:0]  rdata
);

  // The macro drives rd_out only in the cycle after a read, and goes unknown
  // after an idle cycle, so read data must be taken in that cycle.
  fakeram_256x128 u_ram (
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
