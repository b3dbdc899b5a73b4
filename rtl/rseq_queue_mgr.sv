// =============================================================================
// rseq_queue_mgr.sv          Class queues, cell attributes and scheduler
// =============================================================================

module rseq_queue_mgr
  import rseq_pkg::*;
#(
  parameter int OUT_CELLS = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    phase,
  output logic                    clk_en,

  input  logic [3:0]              attr_valid,
  input  logic [4*CELL_W-1:0]     attr_cell,
  input  logic [4*ATTR_W-1:0]     attr_data,

  input  logic                    rel_valid,
  input  logic [CELL_W-1:0]       rel_cell,
  output logic                    rel_pop,

  input  logic [CELLS-1:0]        cell_written,
  input  logic [3:0]              uc_weight,
  input  logic [3:0]              mc_weight,

  output logic                    rd_valid,
  output logic [CELL_W-1:0]       rd_cell,

  output logic                    deq_free_valid,
  output logic [CELL_W-1:0]       deq_free_cell,
  output logic [1:0]              deq_free_plane,

  output logic                    cell_valid,
  output logic [CTX_W-1:0]        cell_ctx,
  output logic [6:0]              cell_len,
  output logic                    cell_sop,
  output logic                    cell_eop,
  output logic [1:0]              cell_rotation,
  input  logic                    room_return
);

  localparam int QUEUES  = 8;
  localparam int LEVELS  = 4;
  localparam int PART    = CELLS / 4;
  localparam int SLOT_W  = CELL_W - 2;
  localparam int STORE_W = ATTR_W - 2;
  localparam int DESC_W  = STORE_W - 3;
  localparam int COUNT_W = CELL_W + 1;
  localparam int ROOM_W  = 3;

  // stored attributes: source, class, len, sop, eop, rotation
  localparam int S_SOURCE = 14;
  localparam int S_CLASS  = 11;

  // descriptor attributes: source, len, sop, eop, rotation
  localparam int D_SOURCE = 11;
  localparam int D_LEN    = 4;
  localparam int D_SOP    = 3;
  localparam int D_EOP    = 2;
  localparam int D_ROT    = 0;

  // ---------------------------------------------------------------------------
  // Attribute store
  // ---------------------------------------------------------------------------

  // A plane draws its cells from its own quarter of the cells (cell[7:6] is the
  // plane), so each quarter of the store has exactly one writer and the plane
  // itself need not be stored. Each entry has its own clock gate, which passes
  // the clock only in the cycle that loads the entry.
  logic [STORE_W-1:0] attr_store [CELLS];
  logic [CELLS-1:0]   attr_load;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < PART; s++) begin
        attr_load[PART*p + s] = !rst_n || (attr_valid[p] && attr_cell[CELL_W*p +: SLOT_W] == SLOT_W'(s));
      end
    end
  end

  for (genvar entry = 0; entry < CELLS; entry++) begin : g_attr
    logic               entry_clk;
    logic [STORE_W-1:0] entry_attr;

    rseq_clock_gate u_gate (
      .clk         (clk),
      .enable      (attr_load[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n)
        entry_attr <= '0;
      else
        entry_attr <= attr_data[ATTR_W*(entry/PART) + 2 +: STORE_W];
    end

    assign attr_store[entry] = entry_attr;
  end

  // ---------------------------------------------------------------------------
  // Enqueue pipeline
  // ---------------------------------------------------------------------------

  logic               fetch_valid;
  logic [CELL_W-1:0]  fetch_cell;
  logic               enq_valid;
  logic [CELL_W-1:0]  enq_cell;
  logic [STORE_W-1:0] enq_attr;
  logic [2:0]         enq_class;
  logic [DESC_W-1:0]  enq_desc;

  assign rel_pop = phase & rel_valid;

  // pop, attribute read and enqueue, odd to odd
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_cell  <= '0;
      enq_valid   <= 1'b0;
      enq_cell    <= '0;
      enq_attr    <= '0;
    end else begin
      fetch_valid <= rel_pop;
      if (rel_pop)
        fetch_cell <= rel_cell;
      enq_valid <= fetch_valid;
      if (fetch_valid) begin
        enq_cell <= fetch_cell;
        enq_attr <= attr_store[fetch_cell];
      end
    end
  end

  assign enq_class = enq_attr[S_CLASS +: 3];
  assign enq_desc  = {enq_attr[S_SOURCE +: 6], enq_attr[S_CLASS-1:0]};

  // ---------------------------------------------------------------------------
  // Queue state
  // ---------------------------------------------------------------------------

  // Each queue keeps its first two cells in registers. The descriptor read of a
  // dequeue fetches the cell after the second one, so read data only ever loads
  // the second-cell register and the scheduler never waits on the RAM.
  logic [COUNT_W-1:0] count       [QUEUES];
  logic [CELL_W-1:0]  head_cell   [QUEUES];
  logic [DESC_W-1:0]  head_attr   [QUEUES];
  logic [CELL_W-1:0]  second_cell [QUEUES];
  logic [DESC_W-1:0]  second_attr [QUEUES];
  logic [CELL_W-1:0]  tail_cell   [QUEUES];
  logic [QUEUES-1:0]  head_written;

  logic [QUEUES-1:0]  filled;
  logic [QUEUES-1:0]  filled2;
  logic [QUEUES-1:0]  filled3;
  logic [QUEUES-1:0]  enq_hit;
  logic [QUEUES-1:0]  deq_hit;
  logic [QUEUES-1:0]  load_hit;
  logic [QUEUES-1:0]  head_lookup;
  logic [CELL_W-1:0]  second_next [QUEUES];
  logic [DESC_W-1:0]  second_attr_next [QUEUES];

  logic               issue_valid;
  logic [QUEUES-1:0]  issue_queue;
  logic [2:0]         issue_class;
  logic [DESC_W-1:0]  issue_attr;
  logic [CELL_W-1:0]  issue_second;
  logic               issue_lookup;
  logic               load_valid;
  logic [QUEUES-1:0]  load_queue;
  logic [31:0]        desc_rdata;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      filled[q]      = count[q] != '0;
      filled2[q]     = count[q] >= COUNT_W'(2);
      filled3[q]     = count[q] >= COUNT_W'(3);
      enq_hit[q]     = enq_valid && enq_class == 3'(q);
      deq_hit[q]     = issue_valid && issue_queue[q];
      load_hit[q]    = load_valid && load_queue[q];
      head_lookup[q] = cell_written[head_cell[q]];
    end
  end

  // second cell: from the descriptor read, or the enqueue behind a lone head
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      if (load_hit[q]) begin
        second_next[q]      = desc_rdata[CELL_W-1:0];
        second_attr_next[q] = desc_rdata[CELL_W +: DESC_W];
      end else if (enq_hit[q] && filled[q] && !filled2[q]) begin
        second_next[q]      = enq_cell;
        second_attr_next[q] = enq_desc;
      end else begin
        second_next[q]      = second_cell[q];
        second_attr_next[q] = second_attr[q];
      end
    end
  end

  // the dequeued queue's new head was latched at the decision as issue_second
  assign issue_lookup = cell_written[issue_second];

  // dequeues fall in even cycles and enqueues in odd ones, so they never meet
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (!rst_n) begin
        count[q]        <= '0;
        head_cell[q]    <= '0;
        head_attr[q]    <= '0;
        second_cell[q]  <= '0;
        second_attr[q]  <= '0;
        tail_cell[q]    <= '0;
        head_written[q] <= 1'b0;
      end else begin
        if (deq_hit[q]) begin
          count[q]        <= count[q] - COUNT_W'(1);
          head_cell[q]    <= second_cell[q];
          head_attr[q]    <= second_attr[q];
          head_written[q] <= filled2[q] & issue_lookup;
        end else begin
          head_written[q] <= filled[q] & head_lookup[q];
        end

        if (enq_hit[q]) begin
          count[q]     <= count[q] + COUNT_W'(1);
          tail_cell[q] <= enq_cell;
          if (!filled[q]) begin
            head_cell[q] <= enq_cell;
            head_attr[q] <= enq_desc;
          end
        end

        second_cell[q] <= second_next[q];
        second_attr[q] <= second_attr_next[q];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------

  logic [QUEUES-1:0]  eligible;
  logic [ROOM_W-1:0]  room;
  logic               decide;
  logic [1:0]         level;
  logic               pick_mc;
  logic [2:0]         pick;
  logic [LEVELS-1:0]  turn_mc;
  logic [3:0]         served [LEVELS];
  logic [3:0]         served_next;
  logic [3:0]         turn_weight;
  logic [3:0]         pick_weight;

  assign eligible = filled & head_written;

  // decided in an odd cycle, read issued in the even cycle after
  assign decide = phase && room != '0 && (|eligible);

  always_comb begin
    level = 2'd0;
    for (int l = 0; l < LEVELS; l++) begin
      if (eligible[l] || eligible[l+LEVELS])
        level = 2'(l);
    end
  end

  assign pick_mc     = turn_mc[level] ? eligible[{1'b1, level}] : !eligible[{1'b0, level}];
  assign pick        = {pick_mc, level};
  assign served_next = served[level] + 4'd1;
  assign turn_weight = turn_mc[level] ? mc_weight : uc_weight;
  assign pick_weight = pick_mc ? mc_weight : uc_weight;

  // weighted round robin within the chosen level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_mc <= '0;
      for (int l = 0; l < LEVELS; l++)
        served[l] <= '0;
    end else if (decide) begin
      if (pick_mc == turn_mc[level]) begin
        if (served_next >= turn_weight) begin
          turn_mc[level] <= !turn_mc[level];
          served[level]  <= '0;
        end else begin
          served[level] <= served_next;
        end
      end else if (pick_weight > 4'd1) begin
        turn_mc[level] <= pick_mc;
        served[level]  <= 4'd1;
      end else begin
        served[level] <= '0;
      end
    end
  end

  // room for every cell in flight to the egress
  always_ff @(posedge clk) begin
    if (!rst_n)
      room <= ROOM_W'(OUT_CELLS);
    else
      room <= room - ROOM_W'(decide) + ROOM_W'(room_return);
  end

  // ---------------------------------------------------------------------------
  // Payload read issue
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      issue_queue  <= '0;
      issue_class  <= '0;
      issue_attr   <= '0;
      issue_second <= '0;
      rd_cell      <= '0;
    end else begin
      issue_valid <= decide;
      if (decide) begin
        issue_queue  <= QUEUES'(1) << pick;
        issue_class  <= pick;
        issue_attr   <= head_attr[pick];
        issue_second <= second_next[pick];
        rd_cell      <= head_cell[pick];
      end
    end
  end

  assign rd_valid = issue_valid;

  // ---------------------------------------------------------------------------
  // Descriptor RAM
  // ---------------------------------------------------------------------------

  logic              desc_write;
  logic              desc_read;
  logic              desc_ce;
  logic [CELL_W-1:0] desc_addr;
  logic [31:0]       desc_wdata;

  assign desc_write = enq_valid && |(enq_hit & filled2);
  assign desc_read  = issue_valid && |(issue_queue & filled3);
  assign desc_ce    = desc_write | desc_read;
  assign desc_addr  = desc_read ? issue_second : tail_cell[enq_class];
  assign desc_wdata = {{(32-CELL_W-DESC_W){1'b0}}, enq_desc, enq_cell};

  rseq_sram_256x32 u_desc_ram (
    .clk   (clk),
    .ce    (desc_ce),
    .we    (desc_write),
    .addr  (desc_addr),
    .wdata (desc_wdata),
    .rdata (desc_rdata)
  );

  // spare descriptor bits, written as zero
  logic unused_desc_bits;
  assign unused_desc_bits = ^desc_rdata[31:CELL_W+DESC_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_queue <= '0;
    end else begin
      load_valid <= desc_read;
      if (desc_read)
        load_queue <= issue_queue;
    end
  end

  // ---------------------------------------------------------------------------
  // Cell attributes to egress and cell free
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid     <= 1'b0;
      cell_ctx       <= '0;
      cell_len       <= '0;
      cell_sop       <= 1'b0;
      cell_eop       <= 1'b0;
      cell_rotation  <= '0;
      deq_free_valid <= 1'b0;
      deq_free_cell  <= '0;
      deq_free_plane <= '0;
    end else begin
      cell_valid     <= issue_valid;
      deq_free_valid <= issue_valid;
      if (issue_valid) begin
        cell_ctx       <= {issue_class, issue_attr[D_SOURCE +: 6]};
        cell_len       <= issue_attr[D_LEN +: 7];
        cell_sop       <= issue_attr[D_SOP];
        cell_eop       <= issue_attr[D_EOP];
        cell_rotation  <= issue_attr[D_ROT +: 2];
        deq_free_cell  <= rd_cell;
        deq_free_plane <= rd_cell[CELL_W-1 -: 2];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clock enable
  // ---------------------------------------------------------------------------

  assign clk_en = !rst_n
                | (|attr_valid)
                | rel_pop
                | fetch_valid
                | enq_valid
                | (|filled)
                | cell_valid
                | room_return;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_read_written: assert property (@(posedge clk) disable iff (!rst_n)
    rd_valid |-> cell_written[rd_cell]);

  a_desc_one_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(desc_read && desc_write));

  a_desc_read_even: assert property (@(posedge clk) disable iff (!rst_n)
    desc_read |-> !phase);

  a_desc_write_odd: assert property (@(posedge clk) disable iff (!rst_n)
    desc_write |-> phase);

  a_second_single_load: assert property (@(posedge clk) disable iff (!rst_n)
    !(|(load_hit & enq_hit & filled & ~filled2)));

  for (genvar p = 0; p < 4; p++) begin : g_attr_check
    a_attr_plane: assert property (@(posedge clk) disable iff (!rst_n)
      attr_valid[p] |-> attr_cell[CELL_W*p + SLOT_W +: 2] == 2'(p) && attr_data[ATTR_W*p +: 2] == 2'(p));
  end

  a_room_bound: assert property (@(posedge clk) disable iff (!rst_n)
    room_return |-> room < ROOM_W'(OUT_CELLS) || decide);

endmodule
