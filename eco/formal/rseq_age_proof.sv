// =============================================================================
// rseq_age_proof.sv: twelve-bit age rule of the compare, as properties
// =============================================================================

module rseq_age_proof
  import rseq_pkg::*;
(
  input  logic [11:0]         tick,
  input  logic [11:0]         stamp,
  input  logic [8:0]          timeout,
  input  logic [8:0]          later,
  input  logic [SEQ_W-1:0]    seq,
  input  logic [15:0]         seq_slot,
  input  logic [CELL_W-1:0]   arrival_cell,
  input  logic [SEQ_W-1:0]    expected,
  input  logic [15:0]         bitmap,
  input  logic [127:0]        slots
);

  // ---------------------------------------------------------------------------
  // Sweep visit of a waiting context
  // ---------------------------------------------------------------------------

  logic        was_waiting;
  logic        expire;
  logic        overdue;
  logic [11:0] age;

  rseq_ctx_compare #(
    .WINDOW (16)
  ) u_visit (
    .sweep              (1'b1),
    .sweep_cancel       (1'b0),
    .seq                (seq),
    .seq_slot           (seq_slot),
    .arrival_cell       (arrival_cell),
    .tick               (tick),
    .timeout            (timeout),
    .expected           (expected),
    .bitmap             (bitmap),
    .stamp              (stamp),
    .synced             (1'b1),
    .slots              (slots),
    .keep               (),
    .entry_write        (),
    .slot_write         (),
    .next_expected      (),
    .next_bitmap        (),
    .next_stamp         (),
    .next_synced        (),
    .next_slots         (),
    .was_waiting        (was_waiting),
    .release_mask       (),
    .release_base       (),
    .displaced          (),
    .displaced_position (),
    .displaced_cell     (),
    .slide              (),
    .expire             (expire),
    .overdue            (overdue)
  );

  assign age = tick - stamp;

  // ---------------------------------------------------------------------------
  // Visit made again on the overdue stamp
  // ---------------------------------------------------------------------------

  // The park stamps the entry with tick - 512 at its write back, and the
  // second visit comes up to 511 ticks after that.
  logic        revisit_expire;
  logic        revisit_overdue;
  logic [11:0] revisit_tick;
  logic [11:0] revisit_stamp;

  assign revisit_stamp = tick - 12'd512;
  assign revisit_tick  = tick + 12'(later);

  rseq_ctx_compare #(
    .WINDOW (16)
  ) u_revisit (
    .sweep              (1'b1),
    .sweep_cancel       (1'b0),
    .seq                (seq),
    .seq_slot           (seq_slot),
    .arrival_cell       (arrival_cell),
    .tick               (revisit_tick),
    .timeout            (timeout),
    .expected           (expected),
    .bitmap             (bitmap),
    .stamp              (revisit_stamp),
    .synced             (1'b1),
    .slots              (slots),
    .keep               (),
    .entry_write        (),
    .slot_write         (),
    .next_expected      (),
    .next_bitmap        (),
    .next_stamp         (),
    .next_synced        (),
    .next_slots         (),
    .was_waiting        (),
    .release_mask       (),
    .release_base       (),
    .displaced          (),
    .displaced_position (),
    .displaced_cell     (),
    .slide              (),
    .expire             (revisit_expire),
    .overdue            (revisit_overdue)
  );

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  always_comb begin
    assume (timeout >= 9'd40);
    assume (bitmap != 16'd0);

    assert (was_waiting);
    assert ((expire || overdue) == (age >= {3'd0, timeout}));
    assert (!(expire && overdue));
    assert (revisit_expire);
    assert (!revisit_overdue);

    cover (overdue && age[11:10] == 2'd3);
    cover (expire && age >= 12'd1024);
    cover (timeout == 9'd511 && later == 9'd511);
  end

endmodule
