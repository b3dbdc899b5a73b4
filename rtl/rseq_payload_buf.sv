// ============================================================================
// rseq_payload_buf.sv    Eight-bank payload buffer with rotating writes
// ============================================================================

module rseq_payload_buf
  import rseq_pkg::CELL_W;
(
  input  logic                  free_clk,
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  clk_en,

  output logic                  phase,
  output logic [1:0]            wr_turn,

  input  logic [3:0]            wr_valid,
  input  logic [4*CELL_W-1:0]   wr_cell,
  input  logic [1023:0]         wr_data,

  input  logic                  rd_valid,
  input  logic [CELL_W-1:0]     rd_cell,
  output logic [1023:0]         rd_data
);

  // ---------------------------------------------------------------------------
  // Phase and write turn
  // ---------------------------------------------------------------------------

  // The phase runs on the free clock because it advances in every cycle.
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      phase   <= 1'b0;
      wr_turn <= '0;
    end else begin
      phase   <= ~phase;
      wr_turn <= wr_turn + {1'b0, phase};
    end
  end

  // Banks are clocked only in cycles that access them
  assign clk_en = !rst_n || (wr_valid != 4'd0) || rd_valid;

  // ---------------------------------------------------------------------------
  // Bank access
  // ---------------------------------------------------------------------------

  // In a write cycle bank pair q belongs to plane (q - wr_turn) mod 4. In a
  // read cycle every bank reads the same cell.

  logic [7:0]           bank_ce;
  logic [7:0]           bank_addr  [8];
  logic [127:0]         bank_wdata [8];
  logic [127:0]         bank_rdata [8];

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      logic [1:0] owner;
      owner = 2'(pair) - wr_turn;
      for (int half = 0; half < 2; half++) begin
        bank_ce[2*pair + half]    = phase ? wr_valid[owner] : rd_valid;
        bank_addr[2*pair + half]  = phase ? wr_cell[CELL_W*owner +: CELL_W] : rd_cell;
        bank_wdata[2*pair + half] = wr_data[256*owner + 128*half +: 128];
      end
    end
  end

  rseq_sram_256x128 u_pay_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (phase),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  rseq_sram_256x128 u_pay_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (phase),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  rseq_sram_256x128 u_pay_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (phase),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  rseq_sram_256x128 u_pay_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (phase),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  rseq_sram_256x128 u_pay_bank4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (phase),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  rseq_sram_256x128 u_pay_bank5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (phase),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  rseq_sram_256x128 u_pay_bank6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (phase),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  rseq_sram_256x128 u_pay_bank7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (phase),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      rd_data[128*bank +: 128] = bank_rdata[bank];
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_write_in_write_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    wr_valid != 4'd0 |-> phase);

  a_read_in_read_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    rd_valid |-> !phase);

endmodule
