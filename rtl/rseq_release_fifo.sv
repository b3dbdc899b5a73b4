// ============================================================================
// rseq_release_fifo.sv   Release queue of cell pointers, many writes
// ============================================================================

module rseq_release_fifo
  import rseq_pkg::*;
#(
  parameter int WINDOW = WINDOW_DEFAULT
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  input  logic [4:0]                        push_count,
  input  logic [WINDOW-1:0][CELL_W-1:0]     push_cells,

  output logic                              rel_valid,
  output logic [CELL_W-1:0]                 rel_cell,
  input  logic                              rel_pop,

  output logic                              busy
);

  localparam int COLUMNS = 16;
  localparam int ROWS    = CELLS / COLUMNS;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  fill;
  logic        pop;

  assign pop       = rel_pop && rel_valid;
  assign rel_valid = fill != '0;
  assign busy      = rel_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      write_pointer <= write_pointer + 8'(push_count);
      read_pointer  <= read_pointer + 8'(pop);
      fill          <= fill + 9'(push_count) - 9'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // Entry n sits in column n mod 16, so the pointers of one decision land in
  // distinct columns and each column takes at most one write per cycle.
  logic [COLUMNS-1:0][ROWS-1:0][CELL_W-1:0] store;
  logic [COLUMNS-1:0]                       column_write;
  logic [COLUMNS-1:0][3:0]                  column_row;
  logic [COLUMNS-1:0][CELL_W-1:0]           column_cell;

  always_comb begin
    logic [3:0] order;
    for (int column = 0; column < COLUMNS; column++) begin
      order                = 4'(column) - write_pointer[3:0];
      column_write[column] = {1'b0, order} < push_count;
      column_row[column]   = write_pointer[7:4] + 4'(4'(column) < write_pointer[3:0]);
      column_cell[column]  = '0;
      for (int index = 0; index < WINDOW; index++) begin
        if (order == 4'(index)) begin
          column_cell[column] = push_cells[index];
        end
      end
    end
  end

  // Each entry has its own clock gate, which passes the clock only in the
  // cycle that writes the entry.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic              entry_load;
      logic              entry_clk;
      logic [CELL_W-1:0] entry_cell;

      assign entry_load = !rst_n || (column_write[column] && column_row[column] == 4'(row));

      rseq_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n)
          entry_cell <= '0;
        else
          entry_cell <= column_cell[column];
      end

      assign store[column][row] = entry_cell;
    end
  end

  assign rel_cell = store[read_pointer[3:0]][read_pointer[7:4]];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    (10'(fill) + 10'(push_count) - 10'(pop)) <= 10'(CELLS));

  a_push_bound: assert property (@(posedge clk) disable iff (!rst_n)
    push_count <= 5'(WINDOW));

endmodule
