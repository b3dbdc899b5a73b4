// ============================================================================
// fourstate_tb.sv      Unknown values on control outputs after reset
// ============================================================================

`timescale 1ps / 1ps

module fourstate_tb;

  localparam int CORE_HALF = 444;
  localparam int APB_HALF  = 5000;
  localparam int RESET_APB_CYCLES = 8;
  localparam int IDLE_CORE_CYCLES = 600;
  localparam int DRAIN_CORE_CYCLES = 400;
  localparam int CREDIT_WAIT_CYCLES = 4000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic pclk       = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn    = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(APB_HALF)  pclk     = ~pclk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [15:0]  scan_out;
  logic [3:0]   fab_valid;
  logic [3:0]   fab_head;
  logic [127:0] fab_data [4];
  logic [3:0]   fab_credit;
  logic         eg_valid;
  logic [511:0] eg_data;
  logic         eg_sop;
  logic         eg_eop;
  logic [6:0]   eg_len;
  logic [8:0]   eg_ctx;
  logic         eg_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  rseq dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .fab0_valid  (fab_valid[0]),
    .fab0_head   (fab_head[0]),
    .fab0_data   (fab_data[0]),
    .fab0_credit (fab_credit[0]),
    .fab1_valid  (fab_valid[1]),
    .fab1_head   (fab_head[1]),
    .fab1_data   (fab_data[1]),
    .fab1_credit (fab_credit[1]),
    .fab2_valid  (fab_valid[2]),
    .fab2_head   (fab_head[2]),
    .fab2_data   (fab_data[2]),
    .fab2_credit (fab_credit[2]),
    .fab3_valid  (fab_valid[3]),
    .fab3_head   (fab_head[3]),
    .fab3_data   (fab_data[3]),
    .fab3_credit (fab_credit[3]),
    .eg_valid    (eg_valid),
    .eg_data     (eg_data),
    .eg_sop      (eg_sop),
    .eg_eop      (eg_eop),
    .eg_len      (eg_len),
    .eg_ctx      (eg_ctx),
    .eg_ready    (eg_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Unknown-value monitors
  // ==========================================================================

  // Checking starts once both reset pins are high again. Each output is
  // sampled at the falling edge of its own clock, half a period after the
  // flop that drives it has switched.
  bit checking = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int failures = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown({fab_credit, eg_valid, eg_sop, eg_eop, scan_out})) begin
        failures++;
        $error("unknown core output at %0t: fab_credit %b eg_valid %b eg_sop %b eg_eop %b scan_out %b",
               $time, fab_credit, eg_valid, eg_sop, eg_eop, scan_out);
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        failures++;
        $error("unknown APB output at %0t: apb_pready %b apb_pslverr %b",
               $time, apb_pready, apb_pslverr);
      end
    end
  end

  // ==========================================================================
  // APB read
  // ==========================================================================

  task automatic apb_read(input logic [11:0] address);
    int waits;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    if (apb_pready !== 1'b1) begin
      failures++;
      $error("APB read of 0x%03h never completed", address);
    end else begin
      $display("APB read 0x%03h: prdata 0x%08h pslverr %b", address, apb_prdata, apb_pslverr);
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // ==========================================================================
  // One cell on plane 0
  // ==========================================================================

  task automatic send_cell(input logic [8:0] context_id, input logic [11:0] sequence_number);
    @(posedge core_clk);
    fab_valid[0] <= 1'b1;
    fab_head[0]  <= 1'b1;
    fab_data[0]  <= '0;
    fab_data[0][8:0]   <= context_id;
    fab_data[0][27:16] <= sequence_number;
    fab_data[0][38:32] <= 7'd127;
    fab_data[0][40]    <= 1'b1;
    fab_data[0][41]    <= 1'b1;
    for (int beat = 0; beat < 8; beat++) begin
      @(posedge core_clk);
      fab_head[0] <= 1'b0;
      fab_data[0] <= {16{8'(beat), 8'(sequence_number)}};
    end
    @(posedge core_clk);
    fab_valid[0] <= 1'b0;
    fab_data[0]  <= '0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int credit_wait;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    fab_valid   = '0;
    fab_head    = '0;
    for (int plane = 0; plane < 4; plane++) begin
      fab_data[plane] = '0;
    end
    eg_ready    = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;

    // Both resets held over several edges of the slower clock
    repeat (RESET_APB_CYCLES) @(posedge pclk);
    presetn = 1'b1;
    repeat (seed % 7 + 1) @(posedge core_clk);
    core_rst_n = 1'b1;
    checking = 1'b1;

    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h008);

    // Core ready shows as the first credit on plane 0.
    credit_wait = 0;
    while (fab_credit[0] !== 1'b1 && credit_wait < CREDIT_WAIT_CYCLES) begin
      @(posedge core_clk);
      credit_wait++;
    end
    if (fab_credit[0] !== 1'b1) begin
      failures++;
      $error("no credit on plane 0 within %0d cycles", CREDIT_WAIT_CYCLES);
    end

    repeat (70) @(posedge core_clk);
    send_cell(9'd4, 12'd100);
    repeat (DRAIN_CORE_CYCLES) @(posedge core_clk);
    apb_read(12'h014);
    repeat (IDLE_CORE_CYCLES / 10) @(posedge core_clk);

    if (core_samples == 0 || apb_samples == 0) begin
      failures++;
      $error("no samples taken");
    end
    if (failures != 0) begin
      $error("FOURSTATE FAIL: %0d unknown or missing values in %0d core and %0d APB cycles",
             failures, core_samples, apb_samples);
    end else begin
      $display("FOURSTATE PASS: %0d core and %0d APB cycles without an unknown control output",
               core_samples, apb_samples);
    end
    $finish;
  end

  // Stuck handshake guard
  initial begin
    #(64'd50_000_000);
    $error("FOURSTATE FAIL: time limit reached");
    $finish;
  end

  // Cell seen at egress
  always @(posedge core_clk) begin
    if (checking && eg_valid === 1'b1 && eg_ready === 1'b1) begin
      $display("egress beat at %0t: ctx %0d sop %b eop %b len %0d", $time, eg_ctx, eg_sop, eg_eop, eg_len);
    end
  end

endmodule
