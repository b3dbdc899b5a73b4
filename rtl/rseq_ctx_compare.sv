// ============================================================================
// rseq_ctx_compare.sv   Arrival classification, mark and release run
// ============================================================================

module rseq_ctx_compare
  import rseq_pkg::*;
#(
  parameter int WINDOW = WINDOW_DEFAULT
) (
  input  logic                  sweep,
  input  logic                  sweep_cancel,
  input  logic [SEQ_W-1:0]      seq,
  input  logic [15:0]           seq_slot,
  input  logic [CELL_W-1:0]     arrival_cell,
  input  logic [9:0]            tick,
  input  logic [8:0]            timeout,

  input  logic [SEQ_W-1:0]      expected,
  input  logic [WINDOW-1:0]     bitmap,
  input  logic [9:0]            stamp,
  input  logic                  synced,
  input  logic [127:0]          slots,

  output logic                  keep,
  output logic                  entry_write,
  output logic [1:0]            slot_write,
  output logic [SEQ_W-1:0]      next_expected,
  output logic [WINDOW-1:0]     next_bitmap,
  output logic [9:0]            next_stamp,
  output logic                  next_synced,
  output logic [127:0]          next_slots,

  output logic                  was_waiting,
  output logic [WINDOW:0]       release_mask,
  output logic [SEQ_W-1:0]      release_base,
  output logic                  displaced,
  output logic [3:0]            displaced_position,
  output logic [CELL_W-1:0]     displaced_cell,
  output logic                  slide,
  output logic                  expire
);

  // --------------------------------------------------------------------------
  // Effective entry
  // --------------------------------------------------------------------------

  // An unsynchronized context takes the arriving number as its expected one.
  logic [SEQ_W-1:0]   base;
  logic [WINDOW-1:0]  present;

  assign base    = synced ? expected : seq;
  assign present = synced ? bitmap : '0;

  assign was_waiting  = |present;
  assign release_base = base;

  // --------------------------------------------------------------------------
  // Classification
  // --------------------------------------------------------------------------

  logic [SEQ_W-1:0]   distance;
  logic [SEQ_W-1:0]   seq_base;
  logic [15:0]        present_wide;
  logic               at_head;
  logic               behind;
  logic               in_window;
  logic               far;
  logic               duplicate;

  assign distance     = seq - base;
  assign seq_base     = seq - SEQ_W'(WINDOW - 1);
  assign present_wide = 16'(present);
  assign at_head      = seq == base;
  assign behind       = distance[SEQ_W-1];
  assign in_window    = distance < SEQ_W'(WINDOW);
  assign far          = distance >= SEQ_W'(2 * WINDOW - 1);
  assign duplicate    = behind || (in_window && present_wide[distance[3:0]]);

  // --------------------------------------------------------------------------
  // Arrival at the expected number, or timeout
  // --------------------------------------------------------------------------

  // Both start from the stored bitmap. A timeout passes over the absent
  // numbers below the first present one.
  logic [WINDOW-1:0]  present_any;
  logic [2*WINDOW:0]  head_marks;
  logic [WINDOW:0]    head_passed;
  logic [SEQ_W-1:0]   head_expected;
  logic [WINDOW-1:0]  head_bitmap;
  logic [WINDOW:0]    head_release;

  always_comb begin
    present_any = present;
    for (int stride = 1; stride < WINDOW; stride = stride * 2) begin
      present_any = present_any | (present_any << stride);
    end
  end

  assign head_marks  = (2*WINDOW+1)'(present) | (2*WINDOW+1)'(!sweep);
  assign head_passed = sweep ? {1'b0, ~present_any} : '0;

  rseq_ctx_run #(
    .WINDOW (WINDOW)
  ) u_head_run (
    .marks         (head_marks),
    .passed        (head_passed),
    .expected      (base),
    .next_expected (head_expected),
    .next_bitmap   (head_bitmap),
    .release_mask  (head_release)
  );

  // --------------------------------------------------------------------------
  // Arrival inside the window
  // --------------------------------------------------------------------------

  logic [WINDOW-1:0]  window_bitmap;
  logic [9:0]         window_stamp;

  assign window_bitmap = present | WINDOW'(16'(1) << distance[3:0]);
  assign window_stamp  = was_waiting ? stamp : tick;

  // --------------------------------------------------------------------------
  // Window slide
  // --------------------------------------------------------------------------

  // A near slide keeps part of the window. The arriving number sits at
  // position WINDOW-1+shift, above the old window.
  logic [3:0]         slide_shift;
  logic [2*WINDOW:0]  slide_marks;
  logic [WINDOW:0]    slide_passed;
  logic [SEQ_W-1:0]   slide_expected;
  logic [WINDOW-1:0]  slide_bitmap;
  logic [WINDOW:0]    slide_release;

  assign slide_shift = seq_base[3:0] - expected[3:0];

  always_comb begin
    slide_marks = (2*WINDOW+1)'(present);
    for (int position = 0; position < WINDOW; position++) begin
      slide_marks[WINDOW+position] = slide_shift == 4'(position + 1);
    end
  end

  assign slide_passed = ~({(WINDOW+1){1'b1}} << slide_shift);

  rseq_ctx_run #(
    .WINDOW (WINDOW)
  ) u_slide_run (
    .marks         (slide_marks),
    .passed        (slide_passed),
    .expected      (expected),
    .next_expected (slide_expected),
    .next_bitmap   (slide_bitmap),
    .release_mask  (slide_release)
  );

  // --------------------------------------------------------------------------
  // Timeout
  // --------------------------------------------------------------------------

  logic [9:0]         age;

  assign age    = tick - stamp;
  assign expire = sweep && was_waiting && (age >= {1'b0, timeout}) && !sweep_cancel;

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  assign keep  = !sweep && !duplicate;
  assign slide = keep && !in_window;

  assign entry_write   = keep || expire;
  assign slot_write[0] = keep && !seq[3];
  assign slot_write[1] = keep && seq[3];

  always_comb begin
    next_expected = expected;
    next_bitmap   = bitmap;
    next_stamp    = stamp;
    next_synced   = synced;
    release_mask  = '0;
    if (expire) begin
      next_expected = head_expected;
      next_bitmap   = head_bitmap;
      next_stamp    = tick;
      release_mask  = head_release;
    end else if (keep) begin
      next_synced = 1'b1;
      if (in_window && at_head) begin
        next_expected = head_expected;
        next_bitmap   = head_bitmap;
        next_stamp    = tick;
        release_mask  = head_release;
      end else if (in_window) begin
        next_expected = base;
        next_bitmap   = window_bitmap;
        next_stamp    = window_stamp;
      end else if (far) begin
        next_expected = seq_base;
        next_bitmap   = WINDOW'(1) << (WINDOW - 1);
        next_stamp    = tick;
        release_mask  = {1'b0, present};
      end else begin
        next_expected = slide_expected;
        next_bitmap   = slide_bitmap;
        next_stamp    = tick;
        release_mask  = slide_release;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot words
  // --------------------------------------------------------------------------

  // A slide of 16 or more reuses the slot of a passed-over number, whose old
  // pointer is kept aside for the release list.
  always_comb begin
    next_slots     = slots;
    displaced_cell = '0;
    for (int slot = 0; slot < 16; slot++) begin
      if (seq_slot[slot]) begin
        displaced_cell = displaced_cell | slots[CELL_W*slot +: CELL_W];
        if (keep) begin
          next_slots[CELL_W*slot +: CELL_W] = arrival_cell;
        end
      end
    end
  end

  assign displaced          = slide && (distance[SEQ_W-1:4] != '0);
  assign displaced_position = distance[3:0];

endmodule
