// ============================================================================
// rseq_ctx_order.sv    Released pointers in sequence order
// ============================================================================

module rseq_ctx_order
  import rseq_pkg::*;
#(
  parameter int WINDOW = WINDOW_DEFAULT
) (
  input  logic [WINDOW:0]                   release_mask,
  input  logic [3:0]                        release_base,
  input  logic [127:0]                      slots,
  input  logic                              displaced,
  input  logic [3:0]                        displaced_position,
  input  logic [CELL_W-1:0]                 displaced_cell,
  output logic [WINDOW-1:0][CELL_W-1:0]     cells,
  output logic [4:0]                        count
);

  localparam int SPAN = WINDOW + 1;

  // --------------------------------------------------------------------------
  // Pointer of each window position
  // --------------------------------------------------------------------------

  logic [SPAN-1:0][CELL_W-1:0] position_cell;

  always_comb begin
    logic [3:0] slot;
    for (int position = 0; position < SPAN; position++) begin
      slot = release_base + 4'(position);
      position_cell[position] = slots[CELL_W*slot +: CELL_W];
      if (displaced && position < WINDOW && 4'(position) == displaced_position) begin
        position_cell[position] = displaced_cell;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gaps below each position
  // --------------------------------------------------------------------------

  logic [SPAN-1:0][4:0] holes;
  logic [SPAN-1:0][4:0] gap;

  // Parallel prefix, so the count settles in log2 steps.
  always_comb begin
    for (int position = 0; position < SPAN; position++) begin
      holes[position] = 5'(!release_mask[position]);
    end
    for (int stride = 1; stride < SPAN; stride = stride * 2) begin
      for (int position = SPAN - 1; position >= stride; position--) begin
        holes[position] = holes[position] + holes[position - stride];
      end
    end
    gap[0] = '0;
    for (int position = 1; position < SPAN; position++) begin
      gap[position] = holes[position - 1];
    end
  end

  assign count = 5'(SPAN) - holes[SPAN-1];

  // --------------------------------------------------------------------------
  // Compaction
  // --------------------------------------------------------------------------

  // Each released pointer moves down by its gap, one gap bit per level. Gaps
  // never decrease with position, so no two pointers meet on one place.
  logic [5:0][SPAN-1:0][CELL_W-1:0] level_cell;
  logic [5:0][SPAN-1:0]             level_live;
  logic [5:0][SPAN-1:0][4:0]        level_gap;

  always_comb begin
    int source;
    level_cell[0] = position_cell;
    level_live[0] = release_mask;
    level_gap[0]  = gap;
    for (int level = 0; level < 5; level++) begin
      for (int position = 0; position < SPAN; position++) begin
        source = position + (1 << level);
        level_cell[level+1][position] = '0;
        level_live[level+1][position] = 1'b0;
        level_gap[level+1][position]  = '0;
        if (level_live[level][position] && !level_gap[level][position][level]) begin
          level_cell[level+1][position] = level_cell[level][position];
          level_live[level+1][position] = 1'b1;
          level_gap[level+1][position]  = level_gap[level][position];
        end else if (source < SPAN) begin
          if (level_live[level][source] && level_gap[level][source][level]) begin
            level_cell[level+1][position] = level_cell[level][source];
            level_live[level+1][position] = 1'b1;
            level_gap[level+1][position]  = level_gap[level][source];
          end
        end
      end
    end
    for (int index = 0; index < WINDOW; index++) begin
      cells[index] = level_cell[5][index];
    end
  end

endmodule
