// ============================================================================
// rseq_ctx_engine.sv   Context engine: issue, compare, write back, sweep
// ============================================================================

module rseq_ctx_engine
  import rseq_pkg::*;
#(
  parameter int WINDOW = WINDOW_DEFAULT
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  output logic                          clk_en,
  output logic                          init_done,

  input  logic [3:0]                    hdr_valid,
  input  logic [3:0][CTX_W-1:0]         hdr_ctx,
  input  logic [3:0][SEQ_W-1:0]         hdr_seq,
  input  logic [3:0][CELL_W-1:0]        hdr_cell,
  output logic [3:0]                    hdr_issue,

  output logic                          dec_valid,
  output logic [1:0]                    dec_plane,
  output logic                          dec_keep,

  output logic                          rel_valid,
  output logic [CELL_W-1:0]             rel_cell,
  input  logic                          rel_pop,

  output logic                          dup_event,
  output logic [11:0]                   slide_drop_count,
  output logic [11:0]                   timeout_count_inc,

  input  logic [8:0]                    timeout,
  input  logic                          egress_stall
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // compare stage (c2)
  logic                         cmp_valid;
  logic                         cmp_sweep;
  logic [CTX_W-1:0]             cmp_ctx;
  logic [1:0]                   cmp_plane;
  logic [SEQ_W-1:0]             cmp_seq;
  logic [15:0]                  cmp_seq_slot;
  logic [CELL_W-1:0]            cmp_cell;
  logic                         cmp_use_wb;
  logic                         cmp_use_hold;
  logic [3:0]                   cmp_use_bank;
  logic                         cmp_entry_bank;
  logic                         cmp_entry_hold;

  // write-back stage (c3)
  logic                         wb_valid;
  logic [CTX_W-1:0]             wb_ctx;
  logic                         wb_entry_write;
  logic [1:0]                   wb_slot_write;
  logic [SEQ_W-1:0]             wb_expected;
  logic [WINDOW-1:0]            wb_bitmap;
  logic [9:0]                   wb_stamp;
  logic                         wb_synced;
  logic [127:0]                 wb_slots;
  logic                         wb_was_waiting;
  logic [WINDOW:0]              wb_release_mask;
  logic [SEQ_W-1:0]             wb_release_base;
  logic                         wb_displaced;
  logic [3:0]                   wb_displaced_position;
  logic [CELL_W-1:0]            wb_displaced_cell;
  logic                         wb_slide;
  logic                         wb_expire;

  // parked timeout
  logic                         parked_valid;
  logic [CTX_W-1:0]             parked_ctx;
  logic [SEQ_W-1:0]             parked_expected;
  logic [WINDOW-1:0]            parked_bitmap;
  logic [9:0]                   parked_stamp;
  logic [3:0]                   park_write;

  // release stage (c4)
  logic                         order_valid;
  logic [4:0]                   order_count;
  logic [WINDOW-1:0][CELL_W-1:0] order_cells;

  logic [3:0]                   lane_write;
  logic [9:0]                   waiting_count;

  // --------------------------------------------------------------------------
  // Initialization
  // --------------------------------------------------------------------------

  logic [6:0] init_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_index <= '0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      init_index <= init_index + 7'd1;
      init_done  <= init_index == 7'd127;
    end
  end

  // --------------------------------------------------------------------------
  // Age ticks
  // --------------------------------------------------------------------------

  // The stall is taken one cycle late to keep the egress ready pin off the
  // counter. The count of frozen cycles is unchanged.
  logic       stall_seen;
  logic [3:0] tick_prescale;
  logic [9:0] tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_seen    <= 1'b0;
      tick_prescale <= '0;
      tick          <= '0;
    end else begin
      stall_seen <= egress_stall;
      if (!stall_seen) begin
        tick_prescale <= tick_prescale + 4'd1;
        if (tick_prescale == 4'hf) begin
          tick <= tick + 10'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header arbitration (c1)
  // --------------------------------------------------------------------------

  logic [3:0] match_cmp;
  logic [3:0] match_wb;
  logic [3:0] match_park;
  logic [3:0] eligible;
  logic [1:0] rr_next;
  logic [3:0] grant;
  logic [1:0] grant_plane;
  logic       header_issue;

  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      match_cmp[plane]  = cmp_valid && cmp_ctx == hdr_ctx[plane];
      match_wb[plane]   = wb_valid && wb_ctx == hdr_ctx[plane];
      match_park[plane] = parked_valid && parked_ctx == hdr_ctx[plane];
      eligible[plane]   = init_done && hdr_valid[plane]
                          && (match_cmp[plane] || match_wb[plane] || !lane_write[hdr_ctx[plane][1:0]]);
    end
  end

  // Round robin: the plane after the last grant goes first.
  always_comb begin
    logic [1:0] candidate;
    grant       = '0;
    grant_plane = '0;
    for (int step = 3; step >= 0; step--) begin
      candidate = rr_next + 2'(step);
      if (eligible[candidate]) begin
        grant       = 4'(1) << candidate;
        grant_plane = candidate;
      end
    end
  end

  assign header_issue = |grant;
  assign hdr_issue    = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_next <= '0;
    end else if (header_issue) begin
      rr_next <= grant_plane + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Timeout sweep issue (c1)
  // --------------------------------------------------------------------------

  // The sweep visits the contexts in groups of four, one in each lane at one
  // bank index. Within a group it takes any lane that is not written, so a
  // lane kept busy by headers holds back only its own visit.
  logic [6:0]       sweep_index;
  logic [3:0]       sweep_done;
  logic [3:0]       sweep_open;
  logic [1:0]       sweep_lane;
  logic [CTX_W-1:0] sweep_ctx;
  logic [3:0]       sweep_next_done;
  logic             sweep_paused;
  logic             sweep_ready;
  logic             sweep_issue;
  logic             sweep_cancel;

  assign sweep_open = ~sweep_done & ~lane_write;

  always_comb begin
    sweep_lane = '0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (sweep_open[lane]) begin
        sweep_lane = 2'(lane);
      end
    end
  end

  assign sweep_ctx       = {sweep_index, sweep_lane};
  assign sweep_next_done = sweep_done | (4'(1) << sweep_lane);

  // One timeout at a time is parked, so the sweep waits while one is in
  // write-back or parked.
  assign sweep_paused = parked_valid || (wb_valid && wb_expire);
  assign sweep_ready  = init_done && (waiting_count != '0) && !sweep_paused && (sweep_open != '0);
  assign sweep_issue  = sweep_ready && !header_issue;

  // The visit issued right after a timeout would need the parked write as
  // well. It is cancelled in its compare cycle and made again.
  assign sweep_cancel = cmp_valid && cmp_sweep && wb_valid && wb_expire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_index <= '0;
      sweep_done  <= '0;
    end else if (sweep_cancel) begin
      sweep_index <= cmp_ctx[CTX_W-1:2];
      sweep_done  <= (cmp_ctx[CTX_W-1:2] == sweep_index ? sweep_done : 4'hf) & ~(4'(1) << cmp_ctx[1:0]);
    end else if (sweep_issue && sweep_next_done == 4'hf) begin
      sweep_index <= sweep_index + 7'd1;
      sweep_done  <= '0;
    end else if (sweep_issue) begin
      sweep_done  <= sweep_next_done;
    end
  end

  // --------------------------------------------------------------------------
  // Issue (c1)
  // --------------------------------------------------------------------------

  logic               issue_valid;
  logic [CTX_W-1:0]   issue_ctx;
  logic [SEQ_W-1:0]   issue_seq;
  logic               issue_match_cmp;
  logic               issue_match_wb;
  logic               issue_match_park;
  logic               issue_read;
  logic               issue_parked;
  logic [3:0]         issue_bank;

  assign issue_valid     = header_issue || sweep_issue;
  assign issue_ctx       = header_issue ? hdr_ctx[grant_plane] : sweep_ctx;
  assign issue_seq       = hdr_seq[grant_plane];

  // The per-plane compares are reused, so the grant is not followed by a
  // second context compare.
  assign issue_match_cmp = header_issue ? |(grant & match_cmp) : cmp_valid && cmp_ctx == sweep_ctx;
  assign issue_match_wb  = header_issue ? |(grant & match_wb) : wb_valid && wb_ctx == sweep_ctx;
  assign issue_read      = issue_valid && !issue_match_cmp && !issue_match_wb;

  // The sweep waits while a timeout is parked, so only a header can match it.
  assign issue_match_park = |(grant & match_park);
  assign issue_parked     = issue_read && issue_match_park;

  always_comb begin
    issue_bank = '0;
    issue_bank[issue_ctx[1:0]] = issue_read;
  end

  // --------------------------------------------------------------------------
  // Compare stage registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid      <= 1'b0;
      cmp_sweep      <= 1'b0;
      cmp_ctx        <= '0;
      cmp_plane      <= '0;
      cmp_seq        <= '0;
      cmp_seq_slot   <= '0;
      cmp_cell       <= '0;
      cmp_use_wb     <= 1'b0;
      cmp_use_hold   <= 1'b0;
      cmp_use_bank   <= '0;
      cmp_entry_bank <= 1'b0;
      cmp_entry_hold <= 1'b0;
    end else begin
      cmp_valid <= issue_valid;
      if (issue_valid) begin
        cmp_sweep      <= !header_issue;
        cmp_ctx        <= issue_ctx;
        cmp_plane      <= grant_plane;
        cmp_seq        <= issue_seq;
        cmp_seq_slot   <= 16'(1) << issue_seq[3:0];
        cmp_cell       <= hdr_cell[grant_plane];
        cmp_use_wb     <= issue_match_cmp;
        cmp_use_hold   <= issue_match_wb && !issue_match_cmp;
        cmp_use_bank   <= issue_bank;
        cmp_entry_bank <= issue_read && !issue_match_park;
        cmp_entry_hold <= (issue_match_wb && !issue_match_cmp) || issue_parked;
      end
    end
  end

  // The entry two operations ahead is written back in the issue cycle, so a
  // copy is held for the compare instead of reading the bank. The slot words
  // are taken on every write back to keep the grant off the enable of 128
  // flops. A header of a parked context takes the parked entry through the
  // same registers, and its slot words from the bank, which a timeout leaves
  // as they are.
  logic [SEQ_W-1:0]   hold_expected;
  logic [WINDOW-1:0]  hold_bitmap;
  logic [9:0]         hold_stamp;
  logic               hold_synced;
  logic [127:0]       hold_slots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_expected <= '0;
      hold_bitmap   <= '0;
      hold_stamp    <= '0;
      hold_synced   <= 1'b0;
      hold_slots    <= '0;
    end else begin
      if (wb_valid) begin
        hold_slots <= wb_slots;
      end
      if (issue_parked) begin
        hold_expected <= parked_expected;
        hold_bitmap   <= parked_bitmap;
        hold_stamp    <= parked_stamp;
        hold_synced   <= 1'b1;
      end else if (wb_valid) begin
        hold_expected <= wb_expected;
        hold_bitmap   <= wb_bitmap;
        hold_stamp    <= wb_stamp;
        hold_synced   <= wb_synced;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane writes (c3)
  // --------------------------------------------------------------------------

  // A timeout is not written in its fixed slot, which a header of the lane may
  // need. It is parked instead (see below).
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_write[lane] = wb_valid && wb_entry_write && !wb_expire && wb_ctx[1:0] == 2'(lane);
    end
  end

  // --------------------------------------------------------------------------
  // Bank reads (c1)
  // --------------------------------------------------------------------------

  // Each free lane reads for its first waiting header in round-robin order,
  // or for the sweep, whether or not that header wins the grant. A header
  // granted with a read is that first header of its lane, so the banks see
  // no path through the grant or the bypass compare.
  logic [3:0]           lane_read;
  logic [3:0][6:0]      lane_index;

  always_comb begin
    logic [1:0] candidate;
    logic [1:0] lane;
    lane_read  = '0;
    lane_index = {4{sweep_ctx[CTX_W-1:2]}};
    for (int step = 3; step >= 0; step--) begin
      candidate = rr_next + 2'(step);
      lane      = hdr_ctx[candidate][1:0];
      if (hdr_valid[candidate]) begin
        lane_read[lane]  = 1'b1;
        lane_index[lane] = hdr_ctx[candidate][CTX_W-1:2];
      end
    end
    lane_read[sweep_lane] = lane_read[sweep_lane] || sweep_ready;
    lane_read = lane_read & ~lane_write & {4{init_done}};
  end

  // --------------------------------------------------------------------------
  // Parked timeout
  // --------------------------------------------------------------------------

  // The parked entry is written in a cycle in which no bank is written and no
  // header of its lane waits, so it takes no slot from a header. A write back
  // of the same context meanwhile was computed from the parked entry, so it
  // replaces it.
  logic parked_replaced;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      park_write[lane] = parked_valid && parked_ctx[1:0] == 2'(lane) && lane_write == '0 && !lane_read[lane];
    end
  end

  assign parked_replaced = parked_valid && lane_write != '0 && wb_ctx == parked_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_valid    <= 1'b0;
      parked_ctx      <= '0;
      parked_expected <= '0;
      parked_bitmap   <= '0;
      parked_stamp    <= '0;
    end else if (wb_valid && wb_expire) begin
      parked_valid    <= 1'b1;
      parked_ctx      <= wb_ctx;
      parked_expected <= wb_expected;
      parked_bitmap   <= wb_bitmap;
      parked_stamp    <= wb_stamp;
    end else if (park_write != '0 || parked_replaced) begin
      parked_valid    <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Context and slot banks
  // --------------------------------------------------------------------------

  logic [3:0]           ctx_ce;
  logic [3:0]           ctx_we;
  logic [3:0][6:0]      bank_addr;
  logic [3:0][63:0]     ctx_rdata;
  logic [7:0]           slot_ce;
  logic [7:0]           slot_we;
  logic [7:0][63:0]     slot_rdata;
  logic [63:0]          entry_wdata;

  // The write-back registers hold zero from reset until the first compare,
  // so the same data path clears the banks during initialization. The parked
  // entry is selected whenever no lane is written, so that the header
  // arbitration stays off the write data.
  assign entry_wdata = (parked_valid && lane_write == '0)
                       ? {25'd0, 1'b1, parked_stamp, 16'(parked_bitmap), parked_expected}
                       : {25'd0, wb_synced, wb_stamp, 16'(wb_bitmap), wb_expected};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      ctx_we[lane]     = !init_done || lane_write[lane] || park_write[lane];
      ctx_ce[lane]     = ctx_we[lane] || lane_read[lane];
      for (int half = 0; half < 2; half++) begin
        slot_we[2*lane+half] = !init_done || (lane_write[lane] && wb_slot_write[half]);
        slot_ce[2*lane+half] = slot_we[2*lane+half] || lane_read[lane];
      end
      if (!init_done) begin
        bank_addr[lane] = init_index;
      end else if (lane_write[lane]) begin
        bank_addr[lane] = wb_ctx[CTX_W-1:2];
      end else if (park_write[lane]) begin
        bank_addr[lane] = parked_ctx[CTX_W-1:2];
      end else begin
        bank_addr[lane] = lane_index[lane];
      end
    end
  end

  rseq_sram_128x64 u_ctx_bank0 (
    .clk   (clk),
    .ce    (ctx_ce[0]),
    .we    (ctx_we[0]),
    .addr  (bank_addr[0]),
    .wdata (entry_wdata),
    .rdata (ctx_rdata[0])
  );

  rseq_sram_128x64 u_slot_bank0 (
    .clk   (clk),
    .ce    (slot_ce[0]),
    .we    (slot_we[0]),
    .addr  (bank_addr[0]),
    .wdata (wb_slots[63:0]),
    .rdata (slot_rdata[0])
  );

  rseq_sram_128x64 u_slot_bank1 (
    .clk   (clk),
    .ce    (slot_ce[1]),
    .we    (slot_we[1]),
    .addr  (bank_addr[0]),
    .wdata (wb_slots[127:64]),
    .rdata (slot_rdata[1])
  );

  rseq_sram_128x64 u_ctx_bank1 (
    .clk   (clk),
    .ce    (ctx_ce[1]),
    .we    (ctx_we[1]),
    .addr  (bank_addr[1]),
    .wdata (entry_wdata),
    .rdata (ctx_rdata[1])
  );

  rseq_sram_128x64 u_slot_bank2 (
    .clk   (clk),
    .ce    (slot_ce[2]),
    .we    (slot_we[2]),
    .addr  (bank_addr[1]),
    .wdata (wb_slots[63:0]),
    .rdata (slot_rdata[2])
  );

  rseq_sram_128x64 u_slot_bank3 (
    .clk   (clk),
    .ce    (slot_ce[3]),
    .we    (slot_we[3]),
    .addr  (bank_addr[1]),
    .wdata (wb_slots[127:64]),
    .rdata (slot_rdata[3])
  );

  rseq_sram_128x64 u_ctx_bank2 (
    .clk   (clk),
    .ce    (ctx_ce[2]),
    .we    (ctx_we[2]),
    .addr  (bank_addr[2]),
    .wdata (entry_wdata),
    .rdata (ctx_rdata[2])
  );

  rseq_sram_128x64 u_slot_bank4 (
    .clk   (clk),
    .ce    (slot_ce[4]),
    .we    (slot_we[4]),
    .addr  (bank_addr[2]),
    .wdata (wb_slots[63:0]),
    .rdata (slot_rdata[4])
  );

  rseq_sram_128x64 u_slot_bank5 (
    .clk   (clk),
    .ce    (slot_ce[5]),
    .we    (slot_we[5]),
    .addr  (bank_addr[2]),
    .wdata (wb_slots[127:64]),
    .rdata (slot_rdata[5])
  );

  rseq_sram_128x64 u_ctx_bank3 (
    .clk   (clk),
    .ce    (ctx_ce[3]),
    .we    (ctx_we[3]),
    .addr  (bank_addr[3]),
    .wdata (entry_wdata),
    .rdata (ctx_rdata[3])
  );

  rseq_sram_128x64 u_slot_bank6 (
    .clk   (clk),
    .ce    (slot_ce[6]),
    .we    (slot_we[6]),
    .addr  (bank_addr[3]),
    .wdata (wb_slots[63:0]),
    .rdata (slot_rdata[6])
  );

  rseq_sram_128x64 u_slot_bank7 (
    .clk   (clk),
    .ce    (slot_ce[7]),
    .we    (slot_we[7]),
    .addr  (bank_addr[3]),
    .wdata (wb_slots[127:64]),
    .rdata (slot_rdata[7])
  );

  // --------------------------------------------------------------------------
  // Compare (c2)
  // --------------------------------------------------------------------------

  // Bank read data is unknown in a cycle after no read, so every source is
  // masked by its own select rather than muxed.
  logic [63:0]          entry_read;
  logic [127:0]         slots_read;
  logic [SEQ_W-1:0]     in_expected;
  logic [WINDOW-1:0]    in_bitmap;
  logic [9:0]           in_stamp;
  logic                 in_synced;
  logic [127:0]         in_slots;

  always_comb begin
    entry_read = '0;
    slots_read = '0;
    for (int lane = 0; lane < 4; lane++) begin
      entry_read = entry_read | (ctx_rdata[lane] & {64{cmp_use_bank[lane]}});
      slots_read = slots_read | ({slot_rdata[2*lane+1], slot_rdata[2*lane]} & {128{cmp_use_bank[lane]}});
    end
    in_expected = (entry_read[11:0] & {SEQ_W{cmp_entry_bank}})
                | (wb_expected & {SEQ_W{cmp_use_wb}})
                | (hold_expected & {SEQ_W{cmp_entry_hold}});
    in_bitmap   = (entry_read[12 +: WINDOW] & {WINDOW{cmp_entry_bank}})
                | (wb_bitmap & {WINDOW{cmp_use_wb}})
                | (hold_bitmap & {WINDOW{cmp_entry_hold}});
    in_stamp    = (entry_read[37:28] & {10{cmp_entry_bank}})
                | (wb_stamp & {10{cmp_use_wb}})
                | (hold_stamp & {10{cmp_entry_hold}});
    in_synced   = (entry_read[38] && cmp_entry_bank)
                | (wb_synced && cmp_use_wb)
                | (hold_synced && cmp_entry_hold);
    in_slots    = slots_read
                | (wb_slots & {128{cmp_use_wb}})
                | (hold_slots & {128{cmp_use_hold}});
  end

  logic                 keep;
  logic                 entry_write;
  logic [1:0]           slot_write;
  logic [SEQ_W-1:0]     next_expected;
  logic [WINDOW-1:0]    next_bitmap;
  logic [9:0]           next_stamp;
  logic                 next_synced;
  logic [127:0]         next_slots;
  logic                 was_waiting;
  logic [WINDOW:0]      release_mask;
  logic [SEQ_W-1:0]     release_base;
  logic                 displaced;
  logic [3:0]           displaced_position;
  logic [CELL_W-1:0]    displaced_cell;
  logic                 slide;
  logic                 expire;

  rseq_ctx_compare #(
    .WINDOW (WINDOW)
  ) u_compare (
    .sweep              (cmp_sweep),
    .sweep_cancel       (sweep_cancel),
    .seq                (cmp_seq),
    .seq_slot           (cmp_seq_slot),
    .arrival_cell       (cmp_cell),
    .tick               (tick),
    .timeout            (timeout),
    .expected           (in_expected),
    .bitmap             (in_bitmap),
    .stamp              (in_stamp),
    .synced             (in_synced),
    .slots              (in_slots),
    .keep               (keep),
    .entry_write        (entry_write),
    .slot_write         (slot_write),
    .next_expected      (next_expected),
    .next_bitmap        (next_bitmap),
    .next_stamp         (next_stamp),
    .next_synced        (next_synced),
    .next_slots         (next_slots),
    .was_waiting        (was_waiting),
    .release_mask       (release_mask),
    .release_base       (release_base),
    .displaced          (displaced),
    .displaced_position (displaced_position),
    .displaced_cell     (displaced_cell),
    .slide              (slide),
    .expire             (expire)
  );

  // --------------------------------------------------------------------------
  // Decision and write-back registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_plane <= '0;
      dec_keep  <= 1'b0;
      dup_event <= 1'b0;
    end else begin
      dec_valid <= cmp_valid && !cmp_sweep;
      dec_keep  <= cmp_valid && !cmp_sweep && keep;
      dup_event <= cmp_valid && !cmp_sweep && !keep;
      if (cmp_valid) begin
        dec_plane <= cmp_plane;
      end
    end
  end

  // Every compare loads the registers, duplicates too, since they are the
  // newest state of the context for the bypass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid              <= 1'b0;
      wb_ctx                <= '0;
      wb_entry_write        <= 1'b0;
      wb_slot_write         <= '0;
      wb_expected           <= '0;
      wb_bitmap             <= '0;
      wb_stamp              <= '0;
      wb_synced             <= 1'b0;
      wb_slots              <= '0;
      wb_was_waiting        <= 1'b0;
      wb_release_mask       <= '0;
      wb_release_base       <= '0;
      wb_displaced          <= 1'b0;
      wb_displaced_position <= '0;
      wb_displaced_cell     <= '0;
      wb_slide              <= 1'b0;
      wb_expire             <= 1'b0;
    end else begin
      wb_valid <= cmp_valid;
      if (cmp_valid) begin
        wb_ctx                <= cmp_ctx;
        wb_entry_write        <= entry_write;
        wb_slot_write         <= slot_write;
        wb_expected           <= next_expected;
        wb_bitmap             <= next_bitmap;
        wb_stamp              <= next_stamp;
        wb_synced             <= next_synced;
        wb_slots              <= next_slots;
        wb_was_waiting        <= was_waiting;
        wb_release_mask       <= release_mask;
        wb_release_base       <= release_base;
        wb_displaced          <= displaced;
        wb_displaced_position <= displaced_position;
        wb_displaced_cell     <= displaced_cell;
        wb_slide              <= slide;
        wb_expire             <= expire;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Waiting contexts
  // --------------------------------------------------------------------------

  // The sweep runs only while some context holds a marked number.
  logic now_waiting;

  assign now_waiting = |wb_bitmap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_count <= '0;
    end else if (wb_valid && wb_entry_write) begin
      if (now_waiting && !wb_was_waiting) begin
        waiting_count <= waiting_count + 10'd1;
      end else if (!now_waiting && wb_was_waiting) begin
        waiting_count <= waiting_count - 10'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release order (c3)
  // --------------------------------------------------------------------------

  logic [WINDOW-1:0][CELL_W-1:0]  ordered_cells;
  logic [4:0]                     ordered_count;
  logic [SEQ_W-1:0]               advance;
  logic [SEQ_W-1:0]               given_up;

  rseq_ctx_order #(
    .WINDOW (WINDOW)
  ) u_order (
    .release_mask       (wb_release_mask),
    .release_base       (wb_release_base[3:0]),
    .slots              (wb_slots),
    .displaced          (wb_displaced),
    .displaced_position (wb_displaced_position),
    .displaced_cell     (wb_displaced_cell),
    .cells              (ordered_cells),
    .count              (ordered_count)
  );

  assign advance  = wb_expected - wb_release_base;
  assign given_up = advance - SEQ_W'(ordered_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid       <= 1'b0;
      order_count       <= '0;
      order_cells       <= '0;
      slide_drop_count  <= '0;
      timeout_count_inc <= '0;
    end else begin
      order_valid       <= wb_valid;
      order_count       <= wb_valid ? ordered_count : 5'd0;
      slide_drop_count  <= (wb_valid && wb_slide) ? given_up : 12'd0;
      timeout_count_inc <= (wb_valid && wb_expire) ? given_up : 12'd0;
      if (wb_valid) begin
        order_cells <= ordered_cells;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release queue (c4)
  // --------------------------------------------------------------------------

  logic fifo_busy;

  rseq_release_fifo #(
    .WINDOW (WINDOW)
  ) u_release_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push_count  (order_count),
    .push_cells  (order_cells),
    .rel_valid   (rel_valid),
    .rel_cell    (rel_cell),
    .rel_pop     (rel_pop),
    .busy        (fifo_busy)
  );

  // --------------------------------------------------------------------------
  // Clock enable
  // --------------------------------------------------------------------------

  // The age ticks stop with the clock. That is harmless because an age is
  // read only while its context waits, and a waiting context keeps it on.
  assign clk_en = !rst_n
                | !init_done
                | (|hdr_valid)
                | cmp_valid
                | wb_valid
                | order_valid
                | fifo_busy
                | parked_valid
                | (waiting_count != '0);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic [3:0] hdr_waiting;

  assign hdr_waiting = hdr_valid & ~hdr_issue;

  for (genvar plane = 0; plane < 4; plane++) begin : g_plane_checks

    // Issue by the sixth waiting cycle gives a decision by c8.
    a_decision_bound: assert property (@(posedge clk) disable iff (!rst_n)
      !(hdr_waiting[plane] && $past(hdr_waiting[plane], 1) && $past(hdr_waiting[plane], 2)
        && $past(hdr_waiting[plane], 3) && $past(hdr_waiting[plane], 4) && $past(hdr_waiting[plane], 5)));

    a_decision_slot: assert property (@(posedge clk) disable iff (!rst_n)
      $past(hdr_issue[plane], 2) |-> dec_valid && dec_plane == 2'(plane));

    // Without another header, the first waiting cycle issues (decision c3).
    a_decision_uncontended: assert property (@(posedge clk) disable iff (!rst_n)
      hdr_valid[plane] && !$past(hdr_valid[plane]) && (hdr_valid & ~(4'(1) << plane)) == '0
      && !(cmp_valid && !cmp_sweep) && !$past(cmp_valid && !cmp_sweep) |-> hdr_issue[plane]);

  end

  a_bypass_next_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    issue_valid && cmp_valid && issue_ctx == cmp_ctx |=> cmp_valid && cmp_use_wb);

  a_lane_rule: assert property (@(posedge clk) disable iff (!rst_n)
    (lane_read & lane_write) == '0);

  a_read_for_issue: assert property (@(posedge clk) disable iff (!rst_n)
    issue_read |-> lane_read[issue_ctx[1:0]] && lane_index[issue_ctx[1:0]] == issue_ctx[CTX_W-1:2]);

  a_one_issue: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(hdr_issue));

  a_head_clear: assert property (@(posedge clk) disable iff (!rst_n)
    cmp_valid && in_synced |-> !in_bitmap[0]);

  a_waiting_range: assert property (@(posedge clk) disable iff (!rst_n)
    waiting_count <= 10'd512);

  a_release_bound: assert property (@(posedge clk) disable iff (!rst_n)
    wb_valid |-> ordered_count <= 5'(WINDOW));

  a_park_single: assert property (@(posedge clk) disable iff (!rst_n)
    wb_valid && wb_expire |-> !parked_valid);

  a_park_no_sweep: assert property (@(posedge clk) disable iff (!rst_n)
    parked_valid |-> !sweep_issue);

  a_park_port: assert property (@(posedge clk) disable iff (!rst_n)
    (park_write & (lane_read | lane_write)) == '0);

  // Wait bounds of the sweep: a visit held off, a group of four visits and
  // a parked entry, in cycles
  logic       sweep_active;
  logic [4:0] sweep_blocked;
  logic [4:0] group_cycles;
  logic [4:0] parked_cycles;

  assign sweep_active = init_done && waiting_count != '0 && !sweep_paused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_blocked <= '0;
      group_cycles  <= '0;
      parked_cycles <= '0;
    end else begin
      sweep_blocked <= (sweep_active && !sweep_issue) ? sweep_blocked + 5'd1 : '0;
      group_cycles  <= (sweep_active && !(sweep_issue && sweep_next_done == 4'hf)) ? group_cycles + 5'd1 : '0;
      parked_cycles <= parked_valid ? parked_cycles + 5'd1 : '0;
    end
  end

  a_sweep_wait: assert property (@(posedge clk) disable iff (!rst_n)
    sweep_blocked <= 5'd14);

  a_sweep_group: assert property (@(posedge clk) disable iff (!rst_n)
    group_cycles <= 5'd25);

  a_park_wait: assert property (@(posedge clk) disable iff (!rst_n)
    parked_cycles <= 5'd15);

endmodule
