// =============================================================================
// rseq_egress.sv             Cell un-rotation and 512-bit egress stream
// =============================================================================

module rseq_egress
  import rseq_pkg::*;
#(
  parameter int OUT_CELLS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  core_ready,
  output logic                  clk_en,

  input  logic [1023:0]         rd_data,
  input  logic                  cell_valid,
  input  logic [CTX_W-1:0]      cell_ctx,
  input  logic [6:0]            cell_len,
  input  logic                  cell_sop,
  input  logic                  cell_eop,
  input  logic [1:0]            cell_rotation,
  output logic                  room_return,

  output logic                  eg_valid,
  output logic [511:0]          eg_data,
  output logic                  eg_sop,
  output logic                  eg_eop,
  output logic [6:0]            eg_len,
  output logic [CTX_W-1:0]      eg_ctx,
  input  logic                  eg_ready
);

  localparam int SLOT_W = 2;
  localparam int USED_W = 3;
  localparam int WORDS  = 8;
  localparam int WORD_W = 1024 / WORDS;

  // ---------------------------------------------------------------------------
  // Output FIFO
  // ---------------------------------------------------------------------------

  // Slots hold cells exactly as read, so the read data is registered once at
  // the east edge and the un-rotation sits between the slots and the output.
  logic [1023:0]      slot_data     [OUT_CELLS];
  logic [CTX_W-1:0]   slot_ctx      [OUT_CELLS];
  logic [6:0]         slot_len      [OUT_CELLS];
  logic               slot_sop      [OUT_CELLS];
  logic               slot_eop      [OUT_CELLS];
  logic [1:0]         slot_rotation [OUT_CELLS];
  logic [SLOT_W-1:0]  write_slot;
  logic [SLOT_W-1:0]  read_slot;
  logic [USED_W-1:0]  used;
  logic               beat;

  // Each word of a slot and its attributes have a clock gate of their own,
  // which passes the clock only in the cycle that loads the slot.
  for (genvar s = 0; s < OUT_CELLS; s++) begin : g_slot
    logic slot_load;
    logic attr_clk;

    assign slot_load = !rst_n || (cell_valid && write_slot == SLOT_W'(s));

    for (genvar word = 0; word < WORDS; word++) begin : g_word
      logic              word_clk;
      logic [WORD_W-1:0] word_data;

      rseq_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (!rst_n)
          word_data <= '0;
        else
          word_data <= rd_data[WORD_W*word +: WORD_W];
      end

      assign slot_data[s][WORD_W*word +: WORD_W] = word_data;
    end

    rseq_clock_gate u_attr_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (test_enable),
      .gated_clk   (attr_clk)
    );

    logic [CTX_W-1:0] attr_ctx;
    logic [6:0]       attr_len;
    logic             attr_sop;
    logic             attr_eop;
    logic [1:0]       attr_rotation;

    always_ff @(posedge attr_clk) begin
      if (!rst_n) begin
        attr_ctx      <= '0;
        attr_len      <= '0;
        attr_sop      <= 1'b0;
        attr_eop      <= 1'b0;
        attr_rotation <= '0;
      end else begin
        attr_ctx      <= cell_ctx;
        attr_len      <= cell_len;
        attr_sop      <= cell_sop;
        attr_eop      <= cell_eop;
        attr_rotation <= cell_rotation;
      end
    end

    assign slot_ctx[s]      = attr_ctx;
    assign slot_len[s]      = attr_len;
    assign slot_sop[s]      = attr_sop;
    assign slot_eop[s]      = attr_eop;
    assign slot_rotation[s] = attr_rotation;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_slot <= '0;
    else if (cell_valid)
      write_slot <= (write_slot == SLOT_W'(OUT_CELLS - 1)) ? '0 : write_slot + SLOT_W'(1);
  end

  // ---------------------------------------------------------------------------
  // Un-rotation
  // ---------------------------------------------------------------------------

  // pair j of a cell sits in bank pair (rotation + j) mod 4
  logic [1023:0] head_data;
  logic [1:0]    low_pair;
  logic [1:0]    high_pair;
  logic [511:0]  next_beat;

  logic [CTX_W-1:0] head_ctx;
  logic [6:0]       head_len;
  logic             head_sop;
  logic             head_eop;
  logic [1:0]       head_rotation;

  // Head slot select, written out so that no index passes the last slot
  always_comb begin
    head_data     = slot_data[0];
    head_ctx      = slot_ctx[0];
    head_len      = slot_len[0];
    head_sop      = slot_sop[0];
    head_eop      = slot_eop[0];
    head_rotation = slot_rotation[0];
    for (int s = 1; s < OUT_CELLS; s++) begin
      if (read_slot == SLOT_W'(s)) begin
        head_data     = slot_data[s];
        head_ctx      = slot_ctx[s];
        head_len      = slot_len[s];
        head_sop      = slot_sop[s];
        head_eop      = slot_eop[s];
        head_rotation = slot_rotation[s];
      end
    end
  end

  assign low_pair  = head_rotation + {beat, 1'b0};
  assign high_pair = low_pair + 2'd1;
  assign next_beat = {head_data[256*high_pair +: 256], head_data[256*low_pair +: 256]};

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // eg_ready arrives late, so it is the last select in front of every flop
  // that it reaches. Each of these flops has two next values, one for each
  // value of eg_ready, made from flops alone with the reset folded in. The
  // next values are kept nets, because synthesis otherwise turns eg_ready
  // back into a load enable ahead of the fanout to the 512 data flops.
  logic              head_ready;
  logic [1:0]        out_load;
  logic [1:0]        advance;
  logic [1:0]        release_slot;

  (* keep *) logic              valid_next     [2];
  (* keep *) logic [511:0]      data_next      [2];
  (* keep *) logic              sop_next       [2];
  (* keep *) logic              eop_next       [2];
  (* keep *) logic [6:0]        len_next       [2];
  (* keep *) logic [CTX_W-1:0]  ctx_next       [2];
  (* keep *) logic              beat_next      [2];
  (* keep *) logic              room_next      [2];
  (* keep *) logic [SLOT_W-1:0] read_slot_next [2];
  (* keep *) logic [USED_W-1:0] used_next      [2];

  assign head_ready = used != '0 && core_ready;

  for (genvar ready = 0; ready < 2; ready++) begin : g_next
    assign out_load[ready]     = ready == 1 || !eg_valid;
    assign advance[ready]      = out_load[ready] && head_ready;
    assign release_slot[ready] = advance[ready] && beat;

    always_comb begin
      valid_next[ready]     = out_load[ready] ? head_ready : eg_valid;
      data_next[ready]      = eg_data;
      sop_next[ready]       = eg_sop;
      eop_next[ready]       = eg_eop;
      len_next[ready]       = eg_len;
      ctx_next[ready]       = eg_ctx;
      beat_next[ready]      = beat;
      room_next[ready]      = release_slot[ready];
      read_slot_next[ready] = read_slot;
      used_next[ready]      = used + USED_W'(cell_valid) - USED_W'(release_slot[ready]);

      if (advance[ready]) begin
        data_next[ready] = next_beat;
        sop_next[ready]  = head_sop && !beat;
        eop_next[ready]  = head_eop && beat;
        len_next[ready]  = head_len;
        ctx_next[ready]  = head_ctx;
        beat_next[ready] = !beat;
      end

      if (release_slot[ready])
        read_slot_next[ready] = (read_slot == SLOT_W'(OUT_CELLS - 1)) ? '0 : read_slot + SLOT_W'(1);

      if (!rst_n) begin
        valid_next[ready]     = 1'b0;
        data_next[ready]      = '0;
        sop_next[ready]       = 1'b0;
        eop_next[ready]       = 1'b0;
        len_next[ready]       = '0;
        ctx_next[ready]       = '0;
        beat_next[ready]      = 1'b0;
        room_next[ready]      = 1'b0;
        read_slot_next[ready] = '0;
        used_next[ready]      = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    eg_valid    <= valid_next[eg_ready];
    eg_data     <= data_next[eg_ready];
    eg_sop      <= sop_next[eg_ready];
    eg_eop      <= eop_next[eg_ready];
    eg_len      <= len_next[eg_ready];
    eg_ctx      <= ctx_next[eg_ready];
    beat        <= beat_next[eg_ready];
    room_return <= room_next[eg_ready];
    read_slot   <= read_slot_next[eg_ready];
    used        <= used_next[eg_ready];
  end

  // ---------------------------------------------------------------------------
  // Clock enable
  // ---------------------------------------------------------------------------

  assign clk_en = !rst_n
                | cell_valid
                | (used != '0)
                | eg_valid;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_fifo_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    cell_valid |-> used < USED_W'(OUT_CELLS));

  a_valid_held: assert property (@(posedge clk) disable iff (!rst_n)
    eg_valid && !eg_ready |=> eg_valid);

  a_beat_held: assert property (@(posedge clk) disable iff (!rst_n)
    eg_valid && !eg_ready |=> $stable(eg_data) && $stable(eg_sop) && $stable(eg_eop));

endmodule
