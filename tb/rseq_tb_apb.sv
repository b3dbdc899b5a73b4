// =============================================================================
// rseq_tb_apb.sv: APB3 master serving queued transfer requests
// =============================================================================

`timescale 1ns / 1ps

module rseq_tb_apb (
  input  logic        pclk,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int WAIT_LIMIT = 400;
  localparam int WAIT_BOUND = 16;

  // ---------------------------------------------------------------------------
  // Requests and results
  // ---------------------------------------------------------------------------

  // hold = 0 asks for a complete transfer. hold > 0 keeps the access phase for
  // that many cycles and then abandons it, which is only legal in reset.
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] data;
    logic        at_once;
    logic [7:0]  hold;
  } request_t;

  request_t    requests[$];
  int          posted;
  int          finished;
  logic [31:0] result_data;
  logic        result_error;
  logic        result_ready;
  int          wait_states;
  int          errors;

  function automatic int post(input logic write, input logic [11:0] addr, input logic [31:0] data,
                              input logic at_once, input int hold);
    request_t request;
    request.write   = write;
    request.addr    = addr;
    request.data    = data;
    request.at_once = at_once;
    request.hold    = 8'(hold);
    requests.push_back(request);
    posted = posted + 1;
    return posted;
  endfunction

  // ---------------------------------------------------------------------------
  // Transfers
  // ---------------------------------------------------------------------------

  // Signals change 1 ns after the rising edge of pclk. A request marked
  // at_once starts its setup phase as soon as it is posted.
  initial begin
    request_t request;
    int       waited;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pwdata   = '0;
    posted       = 0;
    finished     = 0;
    result_data  = '0;
    result_error = 1'b0;
    result_ready = 1'b0;
    wait_states  = 0;
    errors       = 0;
    forever begin
      wait (requests.size() != 0);
      request = requests.pop_front();
      if (!request.at_once) begin
        @(posedge pclk);
        #1;
      end
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = request.write;
      apb_paddr   = request.addr;
      apb_pwdata  = request.write ? request.data : 32'h0;
      @(posedge pclk);
      #1;
      apb_penable  = 1'b1;
      waited       = 0;
      result_ready = 1'b0;
      forever begin
        @(posedge pclk);
        if (apb_pready === 1'b1) begin
          result_ready = 1'b1;
          if (request.hold == 0) begin
            break;
          end
        end
        waited = waited + 1;
        if (request.hold != 0 && waited >= int'(request.hold)) begin
          break;
        end
        if (waited > WAIT_LIMIT) begin
          errors = errors + 1;
          $display("BENCH FAIL APB %s 0x%03h: no PREADY after %0d wait states",
                   request.write ? "write" : "read", request.addr, WAIT_LIMIT);
          break;
        end
      end
      result_data  = apb_prdata;
      result_error = apb_pslverr;
      wait_states  = waited;
      if (request.hold == 0 && !request.at_once && waited >= WAIT_BOUND) begin
        errors = errors + 1;
        $display("BENCH FAIL APB %s 0x%03h: %0d wait states, the bound is below %0d",
                 request.write ? "write" : "read", request.addr, waited, WAIT_BOUND);
      end
      #1;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      finished    = finished + 1;
    end
  end

endmodule
