// =============================================================================
// rseq_tb_sink.sv: egress ready patterns
// =============================================================================

`timescale 1ns / 1ps

module rseq_tb_sink
  import rseq_tb_pkg::*;
(
  input  logic clk,
  output logic eg_ready
);

  int          mode;
  int          percent;
  int          stall_left;
  int          run_left;
  logic [31:0] state;

  function automatic int draw(input int range);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return int'(state % range);
  endfunction

  task automatic seed(input int value);
    state = 32'h1234_5678 ^ value;
    if (state == 0) begin
      state = 1;
    end
  endtask

  // Stall pattern: open for 20 to 200 cycles, then closed for 50 to 400
  initial begin
    eg_ready   = 1'b0;
    mode       = READY_HIGH;
    percent    = 100;
    stall_left = 0;
    run_left   = 0;
    state      = 32'h1234_5678;
    forever begin
      @(negedge clk);
      case (mode)
        READY_HIGH:   eg_ready = 1'b1;
        READY_LOW:    eg_ready = 1'b0;
        READY_RANDOM: eg_ready = (draw(100) < percent);
        default: begin
          if (stall_left > 0) begin
            stall_left = stall_left - 1;
            eg_ready   = 1'b0;
          end else if (run_left > 0) begin
            run_left = run_left - 1;
            eg_ready = 1'b1;
          end else begin
            run_left   = 20 + draw(180);
            stall_left = 50 + draw(350);
            eg_ready   = 1'b1;
          end
        end
      endcase
    end
  end

endmodule
