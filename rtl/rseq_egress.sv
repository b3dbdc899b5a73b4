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
  logic               release_slot;

  always_ff @(posedge clk) begin
    for (int s = 0; s < OUT_CELLS; s++) begin
      if (!rst_n) begin
        slot_data[s]     <= '0;
        slot_ctx[s]      <= '0;
        slot_len[s]      <= '0;
        slot_sop[s]      <= 1'b0;
        slot_eop[s]      <= 1'b0;
        slot_rotation[s] <= '0;
      end else if (cell_valid && write_slot == SLOT_W'(s)) begin
        slot_data[s]     <= rd_data;
        slot_ctx[s]      <= cell_ctx;
        slot_len[s]      <= cell_len;
        slot_sop[s]      <= cell_sop;
        slot_eop[s]      <= cell_eop;
        slot_rotation[s] <= cell_rotation;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      used       <= '0;
    end else begin
      if (cell_valid)
        write_slot <= (write_slot == SLOT_W'(OUT_CELLS - 1)) ? '0 : write_slot + SLOT_W'(1);
      if (release_slot)
        read_slot <= (read_slot == SLOT_W'(OUT_CELLS - 1)) ? '0 : read_slot + SLOT_W'(1);
      used <= used + USED_W'(cell_valid) - USED_W'(release_slot);
    end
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

  logic head_ready;
  logic out_load;
  logic advance;

  assign head_ready   = used != '0 && core_ready;
  assign out_load     = !eg_valid || eg_ready;
  assign advance      = out_load && head_ready;
  assign release_slot = advance && beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid    <= 1'b0;
      eg_data     <= '0;
      eg_sop      <= 1'b0;
      eg_eop      <= 1'b0;
      eg_len      <= '0;
      eg_ctx      <= '0;
      beat        <= 1'b0;
      room_return <= 1'b0;
    end else begin
      if (out_load)
        eg_valid <= head_ready;
      if (advance) begin
        eg_data <= next_beat;
        eg_sop  <= head_sop && !beat;
        eg_eop  <= head_eop && beat;
        eg_len  <= head_len;
        eg_ctx  <= head_ctx;
        beat    <= !beat;
      end
      room_return <= release_slot;
    end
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
