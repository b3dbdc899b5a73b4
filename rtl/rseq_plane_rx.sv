// ============================================================================
// rseq_plane_rx.sv    Fabric plane receiver and cell writer
// ============================================================================

module rseq_plane_rx
  import rseq_pkg::CELL_W, rseq_pkg::CTX_W, rseq_pkg::SEQ_W, rseq_pkg::ATTR_W;
#(
  parameter int PLANE = 0
) (
  input  logic                free_clk,
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                core_ready,
  output logic                clk_en,

  input  logic                fab_valid,
  input  logic                fab_head,
  input  logic [127:0]        fab_data,
  output logic                fab_credit,

  output logic                hdr_valid,
  output logic [CTX_W-1:0]    hdr_ctx,
  output logic [SEQ_W-1:0]    hdr_seq,
  output logic [CELL_W-1:0]   hdr_cell,
  input  logic                hdr_issue,

  input  logic                dec_valid,
  input  logic [1:0]          dec_plane,
  input  logic                dec_keep,

  input  logic                phase,
  input  logic [1:0]          wr_turn,
  output logic                wr_valid,
  output logic [CELL_W-1:0]   wr_cell,
  output logic [255:0]        wr_data,

  output logic                attr_valid,
  output logic [CELL_W-1:0]   attr_cell,
  output logic [ATTR_W-1:0]   attr_data,

  output logic                written_valid,
  output logic [CELL_W-1:0]   written_cell,
  output logic                drop_free_valid,
  output logic [CELL_W-1:0]   drop_free_cell,
  output logic                need_cell,
  input  logic                fill_valid,
  input  logic [CELL_W-1:0]   fill_cell,
  input  logic                has_credit,
  output logic                hdr_take,
  input  logic                credit,

  output logic                nocredit_drop
);

  localparam logic [1:0] PLANE_ID = PLANE[1:0];
  localparam int         SLOT_W   = CELL_W - 2;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic                inq_valid;
  logic                inq_head;
  logic [127:0]        inq_data;

  // The input register runs on the ungated root and loads in every cycle, so
  // that fab_valid reaches neither a load multiplexer nor the unit gate. The
  // unit gate opens on inq_valid instead, in time for the first edge that
  // uses the registered beat.
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      inq_valid <= 1'b0;
      inq_head  <= 1'b0;
      inq_data  <= '0;
    end else begin
      inq_valid <= fab_valid & core_ready;
      inq_head  <= fab_head;
      inq_data  <= fab_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Header check
  // ---------------------------------------------------------------------------

  logic                in_cell;
  logic                keep_payload;
  logic [2:0]          beat;
  logic                reserved_valid;
  logic [SLOT_W-1:0]   reserved_slot;

  logic                header_in;
  logic                cell_ready;
  logic                accept;
  logic                discard;
  logic [SLOT_W-1:0]   take_slot;

  assign header_in  = inq_valid & inq_head & ~in_cell;
  assign cell_ready = reserved_valid | fill_valid;
  assign accept     = header_in & has_credit & cell_ready;
  assign discard    = header_in & ~accept;

  // A fill that lands in the header's own cycle is taken directly.
  assign take_slot  = reserved_valid ? reserved_slot : fill_cell[SLOT_W-1:0];

  // ---------------------------------------------------------------------------
  // Reserved cell
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_valid <= 1'b0;
      reserved_slot  <= '0;
    end else if (accept) begin
      reserved_valid <= 1'b0;
    end else if (fill_valid) begin
      reserved_valid <= 1'b1;
      reserved_slot  <= fill_cell[SLOT_W-1:0];
    end
  end

  assign need_cell = ~reserved_valid;

  // ---------------------------------------------------------------------------
  // Waiting header and attributes
  // ---------------------------------------------------------------------------

  logic [6:0]          cell_len;
  logic                cell_sop;
  logic                cell_eop;
  logic [1:0]          rotation;
  logic [SLOT_W-1:0]   hdr_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid     <= 1'b0;
      hdr_ctx       <= '0;
      hdr_seq       <= '0;
      hdr_slot      <= '0;
      cell_len      <= '0;
      cell_sop      <= 1'b0;
      cell_eop      <= 1'b0;
      rotation      <= '0;
      attr_valid    <= 1'b0;
      hdr_take      <= 1'b0;
      nocredit_drop <= 1'b0;
    end else begin
      attr_valid    <= accept;
      hdr_take      <= accept;
      nocredit_drop <= discard;
      if (accept) begin
        hdr_valid <= 1'b1;
        hdr_ctx   <= inq_data[8:0];
        hdr_seq   <= inq_data[27:16];
        hdr_slot  <= take_slot;
        cell_len  <= inq_data[38:32];
        cell_sop  <= inq_data[40];
        cell_eop  <= inq_data[41];
        // The first pair goes out in the second write cycle after this one,
        // so its bank pair is known already.
        rotation  <= PLANE_ID + wr_turn + 2'd1 + {1'b0, phase};
      end else if (hdr_issue) begin
        hdr_valid <= 1'b0;
      end
    end
  end

  // Attributes are sent in the cycle after the header, ahead of the first
  // pair, so that a cell released at the earliest decision finds them stored.
  assign hdr_cell  = {PLANE_ID, hdr_slot};
  assign attr_cell = hdr_cell;
  assign attr_data = {hdr_ctx[5:0], hdr_ctx[8:6], cell_len, cell_sop, cell_eop, rotation, PLANE_ID};

  // ---------------------------------------------------------------------------
  // Beat count
  // ---------------------------------------------------------------------------

  logic                payload_in;

  assign payload_in = inq_valid & in_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_cell      <= 1'b0;
      keep_payload <= 1'b0;
      beat         <= '0;
    end else if (header_in) begin
      in_cell      <= 1'b1;
      keep_payload <= accept;
      beat         <= '0;
    end else if (payload_in) begin
      in_cell      <= (beat != 3'd7);
      beat         <= beat + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Two-beat staging
  // ---------------------------------------------------------------------------

  logic [127:0]        even_beat;
  logic [255:0]        pair_data;
  logic                pair_full;
  logic [1:0]          pair_index;
  logic [SLOT_W-1:0]   pair_slot;

  logic                store_beat;
  logic                load_pair;
  logic                write_now;
  logic                pair_full_next;
  logic [1:0]          pair_index_next;
  logic [SLOT_W-1:0]   pair_slot_next;

  assign store_beat      = payload_in & keep_payload;
  assign load_pair       = store_beat & beat[0];
  assign write_now       = pair_full & phase;
  assign pair_full_next  = load_pair | (pair_full & ~write_now);
  assign pair_index_next = load_pair ? beat[2:1] : pair_index;
  assign pair_slot_next  = load_pair ? hdr_slot : pair_slot;

  // The even beat waits for its odd partner in two gated halves, which take
  // the clock only in the cycle that loads them.
  logic even_load;

  assign even_load = !rst_n || (store_beat && !beat[0]);

  for (genvar half = 0; half < 2; half++) begin : g_even
    logic        half_clk;
    logic [63:0] half_beat;

    rseq_clock_gate u_gate (
      .clk         (clk),
      .enable      (even_load),
      .test_enable (test_enable),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      if (!rst_n)
        half_beat <= '0;
      else
        half_beat <= inq_data[64*half +: 64];
    end

    assign even_beat[64*half +: 64] = half_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_data  <= '0;
      pair_full  <= 1'b0;
      pair_index <= '0;
      pair_slot  <= '0;
    end else begin
      pair_full  <= pair_full_next;
      pair_index <= pair_index_next;
      pair_slot  <= pair_slot_next;
      if (load_pair) begin
        pair_data <= {inq_data, even_beat};
      end
    end
  end

  assign wr_valid = write_now;
  assign wr_cell  = {PLANE_ID, pair_slot};
  assign wr_data  = pair_data;

  // ---------------------------------------------------------------------------
  // Decision and fourth pair
  // ---------------------------------------------------------------------------

  logic                decided;
  logic                decided_keep;
  logic                decision_here;
  logic                last_write;
  logic                decided_next;
  logic                decided_keep_next;
  logic                last_write_next;
  logic [SLOT_W-1:0]   done_slot;

  assign decision_here     = dec_valid & (dec_plane == PLANE_ID);
  assign last_write        = write_now & (pair_index == 2'd3);
  assign decided_next      = decision_here | (decided & ~last_write);
  assign decided_keep_next = decision_here ? dec_keep : decided_keep;

  // The fourth pair is written in the next cycle when it is held now and
  // the next cycle is a write cycle. Its free or written event is raised in
  // that same cycle, so the maps change as the last beats reach the banks.
  assign last_write_next   = pair_full_next & (pair_index_next == 2'd3) & ~phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided         <= 1'b0;
      decided_keep    <= 1'b0;
      written_valid   <= 1'b0;
      drop_free_valid <= 1'b0;
      done_slot       <= '0;
    end else begin
      decided         <= decided_next;
      decided_keep    <= decided_keep_next;
      written_valid   <= last_write_next & decided_next & decided_keep_next;
      drop_free_valid <= last_write_next & decided_next & ~decided_keep_next;
      if (last_write_next) begin
        done_slot <= pair_slot_next;
      end
    end
  end

  assign written_cell   = {PLANE_ID, done_slot};
  assign drop_free_cell = {PLANE_ID, done_slot};

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_credit <= 1'b0;
    end else begin
      fab_credit <= credit;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock enable
  // ---------------------------------------------------------------------------

  assign clk_en = ~rst_n
                | inq_valid
                | in_cell
                | pair_full
                | hdr_valid
                | attr_valid
                | hdr_take
                | nocredit_drop
                | written_valid
                | drop_free_valid
                | fill_valid
                | decision_here
                | credit
                | fab_credit;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_header_between_cells: assert property (@(posedge clk) disable iff (!rst_n)
    inq_valid && inq_head |-> !in_cell);

  a_beats_consecutive: assert property (@(posedge clk) disable iff (!rst_n)
    in_cell |-> inq_valid && !inq_head);

  a_credit_has_cell: assert property (@(posedge clk) disable iff (!rst_n)
    header_in && has_credit |-> cell_ready);

  a_header_issued_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    accept |-> !hdr_valid || hdr_issue);

  a_fill_when_needed: assert property (@(posedge clk) disable iff (!rst_n)
    fill_valid |-> !reserved_valid && fill_cell[CELL_W-1:SLOT_W] == PLANE_ID);

  a_pair_not_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    load_pair |-> !pair_full || write_now);

  a_rotation_kept: assert property (@(posedge clk) disable iff (!rst_n)
    write_now && pair_index == 2'd0 |-> rotation == PLANE_ID + wr_turn);

  a_decision_before_fourth_pair: assert property (@(posedge clk) disable iff (!rst_n)
    last_write_next |-> decided_next);

  a_decision_expected: assert property (@(posedge clk) disable iff (!rst_n)
    decision_here |-> !decided);

endmodule
