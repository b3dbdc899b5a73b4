// ============================================================================
// rseq_pkg.sv          Shared sizes of the resequencer
// ============================================================================

package rseq_pkg;

  localparam int CELLS          = 256;
  localparam int CELL_W         = 8;
  localparam int CTX_W          = 9;
  localparam int SEQ_W          = 12;
  localparam int ATTR_W         = 22;
  localparam int WINDOW_DEFAULT = 16;

endpackage
