// =============================================================================
// rseq_tb_sender.sv: fabric plane sender with credit counter
// =============================================================================

`timescale 1ns / 1ps

module rseq_tb_sender
  import rseq_tb_pkg::*;
#(
  parameter int PLANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  cycle,
  output logic         fab_valid,
  output logic         fab_head,
  output logic [127:0] fab_data,
  input  logic         fab_credit,
  output logic [1:0]   send_kind,
  output int           held,
  output int           finished
);

  cell_t queue[$];
  cell_t current;
  int    beat;
  int    errors;

  // ---------------------------------------------------------------------------
  // Test interface
  // ---------------------------------------------------------------------------

  // The caller counts its pushes; finished counts the cells that left for
  // good, sent in full or dropped by a core reset.
  task automatic push(input cell_t item);
    queue.push_back(item);
  endtask

  // ---------------------------------------------------------------------------
  // Credits at the rising edge, beats at the falling edge
  // ---------------------------------------------------------------------------

  // An integrated sender clears its credit counter with core_rst_n. Queued
  // cells are dropped with it.
  initial begin
    fab_valid = 1'b0;
    fab_head  = 1'b0;
    fab_data  = '0;
    send_kind = SEND_NORMAL;
    current   = '0;
    held      = 0;
    finished  = 0;
    beat      = 0;
    errors    = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        finished = finished + queue.size() + ((beat != 0) ? 1 : 0);
        held     = 0;
        beat     = 0;
        queue.delete();
      end else if (fab_credit === 1'b1) begin
        held = held + 1;
        if (held > PLANE_CREDIT) begin
          errors = errors + 1;
          $display("BENCH FAIL cycle %0d plane %0d: %0d credits outstanding, above %0d",
                   cycle, PLANE, held, PLANE_CREDIT);
        end
      end

      @(negedge clk);
      if (!rst_n) begin
        fab_valid = 1'b0;
        fab_head  = 1'b0;
        fab_data  = '0;
      end else if (beat != 0) begin
        fab_valid = 1'b1;
        fab_head  = 1'b0;
        fab_data  = cell_pattern::payload_beat(current.ctx, current.number, 3'(beat - 1), current.tag);
        beat      = (beat == 8) ? 0 : beat + 1;
        finished  = finished + ((beat == 0) ? 1 : 0);
      end else if (queue.size() != 0 && cycle >= queue[0].not_before &&
                   (queue[0].kind != SEND_NORMAL || held > 0)) begin
        current   = queue.pop_front();
        if (current.kind == SEND_NORMAL) begin
          held = held - 1;
        end
        fab_valid = 1'b1;
        fab_head  = 1'b1;
        fab_data  = cell_pattern::header_beat(current);
        send_kind = current.kind;
        beat      = 1;
      end else begin
        fab_valid = 1'b0;
        fab_head  = 1'b0;
        fab_data  = '0;
      end
    end
  end

endmodule
