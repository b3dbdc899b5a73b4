// ============================================================================
// load_shares.sv       Clock enable duty and register load counts
// ============================================================================

module rseq_load_shares (
  input logic                 core_clk,
  input logic                 core_rst_n,
  input logic                 apb_clk,

  input logic [3:0]           rx_clk_en,
  input logic                 ctx_clk_en,
  input logic                 buf_clk_en,
  input logic                 alloc_clk_en,
  input logic                 qm_clk_en,
  input logic                 egress_clk_en,
  input logic                 csr_clk_en,
  input logic                 regfile_clk_en,

  input logic [3:0]           attr_valid,
  input logic                 cell_valid,
  input logic [1:0]           write_slot,
  input logic [15:0]          column_write,
  input logic [63:0]          column_row,
  input logic [3:0]           inq_load,
  input logic [3:0]           even_load,
  input logic [3:0]           pair_load,
  input logic                 eg_load,
  input logic [7:0]           head_load,
  input logic [7:0]           second_load,
  input logic                 compare_load,
  input logic                 write_back_load,
  input logic [255:0]         written_change,
  input logic [255:0]         free_change
);

  localparam int PART = 64;

  localparam string GATES [11] = '{"u_gate_rx0", "u_gate_rx1", "u_gate_rx2", "u_gate_rx3", "u_gate_ctx",
                                   "u_gate_buf", "u_gate_alloc", "u_gate_qm", "u_gate_egress", "u_gate_csr",
                                   "u_gate_regfile"};

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Each group counts its entry loads summed over entries, and the cycles in
  // which any entry loads.
  longint core_cycles;
  longint reset_cycles;
  longint apb_cycles;
  longint gate_on [11];

  longint attr_sum;
  longint attr_any;
  longint slot_sum;
  longint slot_any;
  longint fifo_sum;
  longint fifo_any;
  longint row_sum;
  longint inq_sum;
  longint inq_any;
  longint even_sum;
  longint even_any;
  longint pair_sum;
  longint pair_any;
  longint eg_any;
  longint head_sum;
  longint head_any;
  longint second_sum;
  longint second_any;
  longint compare_any;
  longint write_back_any;
  longint written_sum;
  longint written_any;
  longint free_sum;
  longint free_any;

  // A register with a synchronous reset loads in every reset cycle, and so
  // would a gated one, since its enable must include the reset. Loads are
  // counted with === so that an unknown condition counts as none.
  logic in_reset;

  assign in_reset = core_rst_n !== 1'b1;

  function automatic int ones(input logic [255:0] value);
    return $countones(value);
  endfunction

  // --------------------------------------------------------------------------
  // Core clock
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    logic [2:0]  slots;
    logic [15:0] rows;

    core_cycles  += 1;
    reset_cycles += in_reset;

    // unit gates
    for (int plane = 0; plane < 4; plane++) gate_on[plane] += rx_clk_en[plane] === 1'b1;
    gate_on[4] += ctx_clk_en === 1'b1;
    gate_on[5] += buf_clk_en === 1'b1;
    gate_on[6] += alloc_clk_en === 1'b1;
    gate_on[7] += qm_clk_en === 1'b1;
    gate_on[8] += egress_clk_en === 1'b1;
    gate_on[9] += csr_clk_en === 1'b1;

    if (in_reset) begin
      attr_sum    += 4 * PART;
      slot_sum    += 3;
      fifo_sum    += 256;
      row_sum     += 16;
      inq_sum     += 4;
      even_sum    += 4;
      pair_sum    += 4;
      head_sum    += 8;
      second_sum  += 8;
      written_sum += 256;
      free_sum    += 256;
      attr_any       += 1;
      slot_any       += 1;
      fifo_any       += 1;
      inq_any        += 1;
      even_any       += 1;
      pair_any       += 1;
      eg_any         += 1;
      head_any       += 1;
      second_any     += 1;
      compare_any    += 1;
      write_back_any += 1;
      written_any    += 1;
      free_any       += 1;
    end else begin
      // attribute store: one entry of a plane's quarter per write
      attr_sum += ones(attr_valid);
      attr_any += |attr_valid === 1'b1;

      // egress slots
      slots = '0;
      for (int slot = 0; slot < 3; slot++) slots[slot] = cell_valid === 1'b1 && write_slot === 2'(slot);
      slot_sum += ones(slots);
      slot_any += |slots;

      // release FIFO, by entry and by row
      rows = '0;
      for (int column = 0; column < 16; column++) begin
        if (column_write[column] === 1'b1) rows[column_row[4*column +: 4]] = 1'b1;
      end
      fifo_sum += ones(column_write);
      fifo_any += |column_write === 1'b1;
      row_sum  += ones(rows);

      // receivers
      inq_sum  += ones(inq_load);
      inq_any  += |inq_load === 1'b1;
      even_sum += ones(even_load);
      even_any += |even_load === 1'b1;
      pair_sum += ones(pair_load);
      pair_any += |pair_load === 1'b1;

      // egress output register
      eg_any += eg_load === 1'b1;

      // queue heads and second cells
      head_sum   += ones(head_load);
      head_any   += |head_load === 1'b1;
      second_sum += ones(second_load);
      second_any += |second_load === 1'b1;

      // context engine slot words
      compare_any    += compare_load === 1'b1;
      write_back_any += write_back_load === 1'b1;

      // allocator maps, by changed bit
      written_sum += ones(written_change);
      written_any += |written_change === 1'b1;
      free_sum    += ones(free_change);
      free_any    += |free_change === 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // APB clock
  // --------------------------------------------------------------------------

  always @(posedge apb_clk) begin
    apb_cycles  += 1;
    gate_on[10] += regfile_clk_en === 1'b1;
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  final begin
    $display("LOADSHARE cycles core %0d reset %0d apb %0d", core_cycles, reset_cycles, apb_cycles);
    for (int index = 0; index < 10; index++)
      $display("LOADSHARE duty %s %0d %0d", GATES[index], gate_on[index], core_cycles);
    $display("LOADSHARE duty %s %0d %0d", GATES[10], gate_on[10], apb_cycles);

    // group, entries, entry loads summed, cycles with any load
    $display("LOADSHARE load u_qm.attr_store 256 %0d %0d", attr_sum, attr_any);
    $display("LOADSHARE load u_egress.slot 3 %0d %0d", slot_sum, slot_any);
    $display("LOADSHARE load u_ctx.u_release_fifo.store 256 %0d %0d", fifo_sum, fifo_any);
    $display("LOADSHARE load u_ctx.u_release_fifo.store_row 16 %0d %0d", row_sum, fifo_any);
    $display("LOADSHARE load u_rxN.inq_data 4 %0d %0d", inq_sum, inq_any);
    $display("LOADSHARE load u_rxN.even_beat 4 %0d %0d", even_sum, even_any);
    $display("LOADSHARE load u_rxN.pair_data 4 %0d %0d", pair_sum, pair_any);
    $display("LOADSHARE load u_egress.eg_data 1 %0d %0d", eg_any, eg_any);
    $display("LOADSHARE load u_qm.head 8 %0d %0d", head_sum, head_any);
    $display("LOADSHARE load u_qm.second 8 %0d %0d", second_sum, second_any);
    $display("LOADSHARE load u_ctx.wb_slots 1 %0d %0d", compare_any, compare_any);
    $display("LOADSHARE load u_ctx.hold_slots 1 %0d %0d", write_back_any, write_back_any);
    $display("LOADSHARE load u_ctx.order_cells 1 %0d %0d", write_back_any, write_back_any);
    $display("LOADSHARE load u_alloc.written_map 256 %0d %0d", written_sum, written_any);
    $display("LOADSHARE load u_alloc.free_map 256 %0d %0d", free_sum, free_any);
    $display("LOADSHARE end");
  end

endmodule

bind rseq rseq_load_shares u_load_shares (
  .core_clk        (core_root),
  .core_rst_n      (core_rst_sync_n),
  .apb_clk         (apb_root),
  .rx_clk_en       (rx_clk_en),
  .ctx_clk_en      (ctx_clk_en),
  .buf_clk_en      (buf_clk_en),
  .alloc_clk_en    (alloc_clk_en),
  .qm_clk_en       (qm_clk_en),
  .egress_clk_en   (egress_clk_en),
  .csr_clk_en      (csr_clk_en),
  .regfile_clk_en  (regfile_clk_en),
  .attr_valid      (attr_valid),
  .cell_valid      (cell_valid),
  .write_slot      (u_egress.write_slot),
  .column_write    (u_ctx.u_release_fifo.column_write),
  .column_row      (u_ctx.u_release_fifo.column_row),
  .inq_load        ({u_rx3.fab_valid & u_rx3.core_ready, u_rx2.fab_valid & u_rx2.core_ready,
                     u_rx1.fab_valid & u_rx1.core_ready, u_rx0.fab_valid & u_rx0.core_ready}),
  .even_load       ({u_rx3.store_beat & ~u_rx3.beat[0], u_rx2.store_beat & ~u_rx2.beat[0],
                     u_rx1.store_beat & ~u_rx1.beat[0], u_rx0.store_beat & ~u_rx0.beat[0]}),
  .pair_load       ({u_rx3.load_pair, u_rx2.load_pair, u_rx1.load_pair, u_rx0.load_pair}),
  .eg_load         (u_egress.advance),
  .head_load       (u_qm.deq_hit | (u_qm.enq_hit & ~u_qm.filled)),
  .second_load     (u_qm.load_hit | (u_qm.enq_hit & u_qm.filled & ~u_qm.filled2)),
  .compare_load    (u_ctx.cmp_valid),
  .write_back_load (u_ctx.wb_valid),
  .written_change  (u_alloc.written_next ^ u_alloc.written_map),
  .free_change     (u_alloc.free_next ^ u_alloc.free_map)
);
