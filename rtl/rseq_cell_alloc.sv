// ============================================================================
// rseq_cell_alloc.sv    Free and written maps, reservations, credits
// ============================================================================

module rseq_cell_alloc
  import rseq_pkg::CELLS, rseq_pkg::CELL_W;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_ready,
  output logic                  clk_en,

  input  logic [3:0]            need_cell,
  output logic [3:0]            fill_valid,
  output logic [4*CELL_W-1:0]   fill_cell,

  input  logic [3:0]            written_valid,
  input  logic [4*CELL_W-1:0]   written_cell,
  input  logic [3:0]            drop_free_valid,
  input  logic [4*CELL_W-1:0]   drop_free_cell,

  input  logic                  deq_free_valid,
  input  logic [CELL_W-1:0]     deq_free_cell,
  input  logic [1:0]            deq_free_plane,

  output logic [CELLS-1:0]      cell_written,

  input  logic [3:0]            hdr_take,
  output logic [3:0]            has_credit,
  output logic [3:0]            credit
);

  // Each plane draws its cells from its own quarter of the map (cell[7:6] is
  // the plane). Its 64 credits then match the cells it can hold, and the four
  // searches run side by side.
  localparam int PART       = CELLS / 4;
  localparam int GROUP      = 16;
  localparam int GROUPS     = PART / GROUP;
  localparam int CREDITS    = 64;

  // ---------------------------------------------------------------------------
  // Free and written maps
  // ---------------------------------------------------------------------------

  logic [CELLS-1:0]     free_map;
  logic [CELLS-1:0]     written_map;
  logic [CELLS-1:0]     free_next;
  logic [CELLS-1:0]     written_next;
  logic [CELLS-1:0]     clear_mask;
  logic [CELLS-1:0]     free_mask;
  logic [CELLS-1:0]     written_mask;

  logic [3:0]           cand_valid;
  logic [5:0]           cand_index [4];
  logic [3:0]           fill;

  always_comb begin
    clear_mask   = '0;
    free_mask    = '0;
    written_mask = '0;
    for (int p = 0; p < 4; p++) begin
      if (fill[p]) begin
        clear_mask[PART*p + int'(cand_index[p])] = 1'b1;
      end
      if (drop_free_valid[p]) begin
        free_mask[PART*p + int'(drop_free_cell[CELL_W*p +: 6])] = 1'b1;
      end
      if (written_valid[p]) begin
        written_mask[PART*p + int'(written_cell[CELL_W*p +: 6])] = 1'b1;
      end
    end
    if (deq_free_valid) begin
      free_mask[deq_free_cell] = 1'b1;
    end
  end

  assign free_next    = (free_map & ~clear_mask) | free_mask;
  assign written_next = (written_map & ~clear_mask) | written_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map    <= '1;
      written_map <= '0;
    end else begin
      free_map    <= free_next;
      written_map <= written_next;
    end
  end

  assign cell_written = written_map;

  // ---------------------------------------------------------------------------
  // Free cell search
  // ---------------------------------------------------------------------------

  // Stage one finds the first free cell of every 16-cell group from the next
  // map, so it never offers a cell given out this cycle. Stage two picks the
  // first group. A fill holds its candidate and marks it used, so the next
  // candidate of that plane comes from the updated map one cycle later.

  function automatic logic [3:0] first_of_16(input logic [GROUP-1:0] bits);
    first_of_16 = 4'd0;
    for (int i = GROUP - 1; i >= 0; i--) begin
      if (bits[i]) begin
        first_of_16 = 4'(i);
      end
    end
  endfunction

  function automatic logic [1:0] first_of_4(input logic [GROUPS-1:0] bits);
    first_of_4 = 2'd0;
    for (int i = GROUPS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        first_of_4 = 2'(i);
      end
    end
  endfunction

  logic [GROUPS-1:0]    group_any   [4];
  logic [3:0]           group_first [4][GROUPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        group_any[p] <= '1;
        for (int g = 0; g < GROUPS; g++) begin
          group_first[p][g] <= '0;
        end
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int g = 0; g < GROUPS; g++) begin
          group_any[p][g]   <= |free_next[PART*p + GROUP*g +: GROUP];
          group_first[p][g] <= first_of_16(free_next[PART*p + GROUP*g +: GROUP]);
        end
      end
    end
  end

  logic [1:0]           best_group [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      best_group[p] = first_of_4(group_any[p]);
      fill[p]       = need_cell[p] & cand_valid[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        cand_valid[p] <= 1'b1;
        cand_index[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (fill[p]) begin
          cand_valid[p] <= 1'b0;
        end else begin
          cand_valid[p] <= |group_any[p];
          cand_index[p] <= {best_group[p], group_first[p][best_group[p]]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fill
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= fill;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fill_cell[CELL_W*p +: CELL_W] = {2'(p), cand_index[p]};
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // A credit goes out only while the plane's receiver holds a reserved cell,
  // because the header it allows may arrive three cycles later, sooner than a
  // refill after the free that produced the credit.

  logic [6:0]           pending [4];
  logic [6:0]           outstanding [4];
  logic [3:0]           credit_next;
  logic [3:0]           deq_here;
  logic [6:0]           pending_next [4];
  logic [6:0]           outstanding_next [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      deq_here[p]         = deq_free_valid & (deq_free_plane == 2'(p));
      credit_next[p]      = core_ready & (pending[p] != 7'd0) & ~need_cell[p];
      pending_next[p]     = pending[p]
                          + 7'(drop_free_valid[p])
                          + 7'(deq_here[p])
                          - 7'(credit_next[p]);
      outstanding_next[p] = outstanding[p]
                          + 7'(credit_next[p])
                          - 7'(hdr_take[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit     <= '0;
      has_credit <= '0;
      for (int p = 0; p < 4; p++) begin
        pending[p]     <= 7'(CREDITS);
        outstanding[p] <= '0;
      end
    end else begin
      credit <= credit_next;
      for (int p = 0; p < 4; p++) begin
        pending[p]     <= pending_next[p];
        outstanding[p] <= outstanding_next[p];
        has_credit[p]  <= (outstanding_next[p] != 7'd0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clock enable
  // ---------------------------------------------------------------------------

  logic                 map_event;
  logic                 search_busy;

  assign map_event = (|fill)
                   | (|drop_free_valid)
                   | (|written_valid)
                   | deq_free_valid;

  // The candidate follows the stage-one result one cycle after a map change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_busy <= 1'b0;
    end else begin
      search_busy <= map_event;
    end
  end

  assign clk_en = ~rst_n
                | map_event
                | search_busy
                | (|fill_valid)
                | (|credit_next)
                | (|credit)
                | (|hdr_take);

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_deq_free_written: assert property (@(posedge clk) disable iff (!rst_n)
    deq_free_valid |-> written_map[deq_free_cell] && !free_map[deq_free_cell]);

  a_deq_free_plane: assert property (@(posedge clk) disable iff (!rst_n)
    deq_free_valid |-> deq_free_cell[7:6] == deq_free_plane);

  genvar plane;
  for (plane = 0; plane < 4; plane++) begin : g_check

    logic [CELL_W-1:0]  drop_cell;
    logic [CELL_W-1:0]  kept_cell;
    logic [7:0]         cells_allowed;
    logic               cell_reserved;

    assign drop_cell     = drop_free_cell[CELL_W*plane +: CELL_W];
    assign kept_cell     = written_cell[CELL_W*plane +: CELL_W];
    assign cells_allowed = 8'(outstanding[plane]) + 8'(pending[plane]);
    assign cell_reserved = ~need_cell[plane] | fill_valid[plane];

    a_drop_free_busy: assert property (@(posedge clk) disable iff (!rst_n)
      drop_free_valid[plane] |-> !free_map[drop_cell] && !written_map[drop_cell]
                                 && drop_cell[7:6] == 2'(plane));

    a_written_once: assert property (@(posedge clk) disable iff (!rst_n)
      written_valid[plane] |-> !free_map[kept_cell] && !written_map[kept_cell]
                               && kept_cell[7:6] == 2'(plane));

    a_fill_free: assert property (@(posedge clk) disable iff (!rst_n)
      fill[plane] |-> free_map[PART*plane + int'(cand_index[plane])]);

    a_take_with_credit: assert property (@(posedge clk) disable iff (!rst_n)
      hdr_take[plane] |-> outstanding[plane] != 7'd0);

    // Buffered cells are 64 less the credits outstanding and pending, so
    // reserved plus buffered stays within 64 while this holds.
    a_plane_cells: assert property (@(posedge clk) disable iff (!rst_n)
      cells_allowed <= 8'(CREDITS) && cells_allowed >= 8'(cell_reserved));

  end

endmodule
