// ============================================================================
// rseq_ctx_run.sv      Run of present numbers and window advance
// ============================================================================

module rseq_ctx_run
  import rseq_pkg::*;
#(
  parameter int WINDOW = WINDOW_DEFAULT
) (
  input  logic [2*WINDOW:0]     marks,
  input  logic [WINDOW:0]       passed,
  input  logic [SEQ_W-1:0]      expected,
  output logic [SEQ_W-1:0]      next_expected,
  output logic [WINDOW-1:0]     next_bitmap,
  output logic [WINDOW:0]       release_mask
);

  localparam int SPAN = WINDOW + 1;

  // --------------------------------------------------------------------------
  // End of the run
  // --------------------------------------------------------------------------

  // Positions below the end are passed over or present. The end is kept
  // one-hot, so the new bitmap and expected number are plain selects.
  logic [SPAN-1:0]  covered;
  logic [SPAN-1:0]  run;
  logic [SPAN:0]    run_end;

  assign covered = marks[SPAN-1:0] | passed;

  always_comb begin
    run = covered;
    for (int stride = 1; stride < SPAN; stride = stride * 2) begin
      run = run & ((run << stride) | ({SPAN{1'b1}} >> (SPAN - stride)));
    end
  end

  assign run_end = {run, 1'b1} & ~{1'b0, covered};

  assign release_mask = marks[SPAN-1:0] & run;

  // --------------------------------------------------------------------------
  // New bitmap
  // --------------------------------------------------------------------------

  always_comb begin
    next_bitmap = '0;
    for (int position = 0; position <= SPAN; position++) begin
      if (run_end[position]) begin
        next_bitmap = next_bitmap | marks[position +: WINDOW];
      end
    end
  end

  // --------------------------------------------------------------------------
  // New expected number
  // --------------------------------------------------------------------------

  // Every candidate low sum is formed beside the run, and the upper bits take
  // a precomputed increment on the carry.
  logic [5:0]       low_sum;
  logic [6:0]       upper_next;

  always_comb begin
    low_sum = '0;
    for (int position = 0; position <= SPAN; position++) begin
      if (run_end[position]) begin
        low_sum = low_sum | ({1'b0, expected[4:0]} + 6'(position));
      end
    end
  end

  assign upper_next    = expected[SEQ_W-1:5] + 7'd1;
  assign next_expected = {low_sum[5] ? upper_next : expected[SEQ_W-1:5], low_sum[4:0]};

endmodule
