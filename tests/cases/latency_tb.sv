// =============================================================================
// latency_tb.sv  port latencies of the interface specification
// =============================================================================

`timescale 1ns / 1ps

module latency_tb;

  // ===========================================================================
  // Figures
  // ===========================================================================

  localparam int PLANES       = 4;
  localparam int PLANE_CREDIT = 64;
  localparam int WINDOW       = 16;
  localparam int ALIGNMENTS   = 8;

  // Every case starts after this many cycles without a beat or pulse at the
  // ports, with every released cell delivered and every freed credit back.
  localparam int QUIET_CYCLES = 32;
  localparam int SETTLE_LIMIT = 400;
  localparam int WATCHDOG     = 40000;

  // Lower value of each two-value set, and the exact gaps
  int own_low     = 16;
  int slide_low   = 14;
  int further_gap = 2;
  int kept_gap    = 1;
  int dup_low     = 5;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real core_period = 0.889;

  logic core_clk   = 1'b0;
  logic pclk       = 1'b0;
  logic scan_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn    = 1'b0;

  always #(core_period / 2.0) core_clk = ~core_clk;
  always #5.0 pclk = ~pclk;
  always #5.0 scan_clk = ~scan_clk;

  // Rising edges since core_rst_n was first sampled high
  int edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      edges <= edges + 1;
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic [3:0]        fab_valid = '0;
  logic [3:0]        fab_head  = '0;
  logic [3:0][127:0] fab_data  = '0;
  logic [3:0]        fab_credit;

  logic         eg_valid;
  logic [511:0] eg_data;
  logic         eg_sop;
  logic         eg_eop;
  logic [6:0]   eg_len;
  logic [8:0]   eg_ctx;
  logic         eg_ready = 1'b1;

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  rseq dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_clk    (scan_clk),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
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
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'h0000_0000),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ===========================================================================
  // Port monitor
  // ===========================================================================

  // Outputs are read at the falling edge and belong to the next rising edge,
  // the first at which they are valid. Inputs change at the falling edge and
  // are sampled by the next rising edge, so both are counted alike.
  int credits[PLANES] = '{0, 0, 0, 0};
  int pulse_edge[PLANES][$];
  int beat0_edge[$];
  int beat0_ctx[$];
  int beat0_number[$];
  int last_activity = 0;
  bit second_beat   = 1'b0;
  bit beat0_seen    = 1'b0;

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        if (fab_credit[plane]) begin
          credits[plane] = credits[plane] + 1;
          pulse_edge[plane].push_back(edges + 1);
          last_activity = edges + 1;
        end
      end
      if (eg_valid) begin
        last_activity = edges + 1;
        if (!second_beat && !beat0_seen) begin
          beat0_edge.push_back(edges + 1);
          beat0_ctx.push_back(int'(eg_ctx));
          beat0_number.push_back(int'(eg_data[27:16]));
          beat0_seen = 1'b1;
        end
        if (eg_ready) begin
          second_beat = !second_beat;
          beat0_seen  = 1'b0;
        end
      end
    end
  end

  task automatic clear_log();
    for (int plane = 0; plane < PLANES; plane++) begin
      pulse_edge[plane].delete();
    end
    beat0_edge.delete();
    beat0_ctx.delete();
    beat0_number.delete();
  endtask

  // ===========================================================================
  // Results
  // ===========================================================================

  localparam int FIGURES = 7;
  localparam int LOWEST  = -16;
  localparam int SPAN    = 96;

  localparam int FIG_OWN          = 0;
  localparam int FIG_SLIDE        = 1;
  localparam int FIG_FURTHER      = 2;
  localparam int FIG_KEPT         = 3;
  localparam int FIG_DUP          = 4;
  localparam int FIG_SYNC         = 5;
  localparam int FIG_KEPT_FURTHER = 6;

  string figure_name[FIGURES] = '{
    "own-header release, header to beat 0",
    "slide release, header to beat 0",
    "further cell of a release, beat 0 to beat 0",
    "kept cell, beat 0 to credit pulse",
    "duplicate, last payload beat to credit pulse",
    "first cell of a context, header to beat 0 (not judged)",
    "further cell of a release, beat 0 to credit pulse (not judged)"
  };

  int histogram[FIGURES][SPAN];
  int errors = 0;

  function automatic void bench_fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL edge %0d: %s", edges, text);
  endfunction

  task automatic record(input int figure, input int cycles);
    if (cycles >= LOWEST && cycles < LOWEST + SPAN) begin
      histogram[figure][cycles - LOWEST]++;
    end else begin
      bench_fail($sformatf("%s: %0d cycles, outside the histogram", figure_name[figure], cycles));
    end
  endtask

  // A figure and the set it must fall in
  task automatic judge(input int figure, input int cycles, input int low, input int high, input string which);
    record(figure, cycles);
    if (cycles < low || cycles > high) begin
      bench_fail($sformatf("%s: %s took %0d cycles, expected %0d to %0d", figure_name[figure], which, cycles,
                           low, high));
    end
  endtask

  // ===========================================================================
  // Cells
  // ===========================================================================

  // Payload beat i carries its context, number and index, so each egress
  // beat 0 names its cell.
  function automatic logic [127:0] payload(input int ctx, input int number, input int beat);
    logic [127:0] word;
    word        = '0;
    word[8:0]   = 9'(ctx);
    word[27:16] = 12'(number);
    word[31:28] = 4'(beat);
    return word;
  endfunction

  function automatic logic [127:0] header(input int ctx, input int number);
    logic [127:0] word;
    word        = '0;
    word[8:0]   = 9'(ctx);
    word[27:16] = 12'(number);
    word[38:32] = 7'd127;
    word[40]    = 1'b1;
    word[41]    = 1'b1;
    return word;
  endfunction

  // One cell on one plane. With an alignment from 0 to 7 the header is
  // sampled by an edge of that count modulo 8, and a negative one sends at
  // the next falling edge.
  task automatic send(input int plane, input int ctx, input int number, input int alignment,
                      output int header_edge, output int last_edge);
    @(negedge core_clk);
    if (alignment >= 0) begin
      while ((edges + 1) % ALIGNMENTS != alignment) begin
        @(negedge core_clk);
      end
    end
    fab_valid[plane] = 1'b1;
    fab_head[plane]  = 1'b1;
    fab_data[plane]  = header(ctx, number);
    header_edge      = edges + 1;
    credits[plane]   = credits[plane] - 1;
    last_activity    = header_edge;

    for (int beat = 0; beat < 8; beat++) begin
      @(negedge core_clk);
      fab_head[plane] = 1'b0;
      fab_data[plane] = payload(ctx, number, beat);
      last_activity   = edges + 1;
    end
    last_edge = edges + 1;

    @(negedge core_clk);
    fab_valid[plane] = 1'b0;
    fab_data[plane]  = '0;
  endtask

  task automatic send_unaligned(input int plane, input int ctx, input int number);
    int header_edge;
    int last_edge;
    send(plane, ctx, number, -1, header_edge, last_edge);
  endtask

  // ===========================================================================
  // Settling and case checks
  // ===========================================================================

  // Waits for the cells and pulses of a case, then for the quiet cycles. The
  // credits of one plane may stay out for the cells held in its windows.
  task automatic settle(input string name, input int plane, input int cells, input int pulses, input int held);
    int waited;
    waited = 0;
    while ((beat0_edge.size() < cells || pulse_edge[plane].size() < pulses ||
            edges + 1 - last_activity < QUIET_CYCLES) && waited < SETTLE_LIMIT) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (waited >= SETTLE_LIMIT) begin
      bench_fail($sformatf("%s: no quiet after %0d cycles, %0d of %0d cells and %0d of %0d pulses", name,
                           SETTLE_LIMIT, beat0_edge.size(), cells, pulse_edge[plane].size(), pulses));
    end
    if (beat0_edge.size() != cells) begin
      bench_fail($sformatf("%s: %0d cells left the egress, expected %0d", name, beat0_edge.size(), cells));
    end
    for (int other = 0; other < PLANES; other++) begin
      int expected;
      expected = (other == plane) ? pulses : 0;
      if (pulse_edge[other].size() != expected) begin
        bench_fail($sformatf("%s: %0d credit pulses on plane %0d, expected %0d", name, pulse_edge[other].size(),
                             other, expected));
      end
      expected = (other == plane) ? PLANE_CREDIT - held : PLANE_CREDIT;
      if (credits[other] != expected) begin
        bench_fail($sformatf("%s: plane %0d holds %0d credits, expected %0d", name, other, credits[other],
                             expected));
      end
    end
  endtask

  // The cells that left must be first to first + count - 1 of the context, in
  // that order.
  function automatic bit cells_match(input string name, input int ctx, input int first, input int count);
    if (beat0_edge.size() != count) begin
      return 1'b0;
    end
    for (int index = 0; index < count; index++) begin
      if (beat0_ctx[index] != ctx || beat0_number[index] != ((first + index) % 4096)) begin
        bench_fail($sformatf("%s: cell %0d left as ctx 0x%03h number %0d, expected ctx 0x%03h number %0d", name,
                             index, beat0_ctx[index], beat0_number[index], ctx, first + index));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A release of count cells from first by the header at header_edge
  task automatic check_release(input string name, input int figure, input int low, input int plane,
                               input int ctx, input int first, input int count, input int header_edge,
                               inout string line);
    int cycles;
    if (!cells_match(name, ctx, first, count) || pulse_edge[plane].size() != count) begin
      return;
    end

    cycles = beat0_edge[0] - header_edge;
    judge(figure, cycles, low, low + 1, name);
    line = {line, $sformatf(" %s %0d", name, cycles)};

    for (int index = 1; index < count; index++) begin
      cycles = beat0_edge[index] - beat0_edge[index - 1];
      judge(FIG_FURTHER, cycles, further_gap, further_gap, $sformatf("%s cell %0d", name, index));
      line = {line, $sformatf("+%0d", cycles)};
    end

    // Pulses are taken in the order of the cells read
    cycles = pulse_edge[plane][0] - beat0_edge[0];
    judge(FIG_KEPT, cycles, kept_gap, kept_gap, name);
    line = {line, $sformatf(" pulse %0d", cycles)};
    for (int index = 1; index < count; index++) begin
      record(FIG_KEPT_FURTHER, pulse_edge[plane][index] - beat0_edge[index]);
    end
  endtask

  // ===========================================================================
  // Cases of one plane and alignment
  // ===========================================================================

  // A new context runs through every case and ends with nothing held, since
  // a number left held would be timed out during a later case. The longest
  // hold here is about 410 cycles, against at least 1,008 before the default
  // TIMEOUT can release it. The window moves as listed below, with E the
  // expected number.
  //   0           sync, E = 1
  //   1           own-header release of 1, E = 2
  //   3, 18       3 held, slide by one releases 3, E = 4, 18 held
  //   18          duplicate of the held 18
  //   5, 6, 4     own-header release of 4, 5 and 6, E = 7
  //   8, 9, 23    slide by one releases 8 and 9, E = 10, 18 and 23 held
  //   10 to 22    fill releases 10 to 23, E = 24
  task automatic run_alignment(input int plane, input int alignment);
    int    ctx;
    int    header_edge;
    int    last_edge;
    string line;

    ctx  = (alignment << 6) | (plane << 3) | alignment;
    line = $sformatf("plane %0d alignment %0d ctx 0x%03h:", plane, alignment, ctx);

    // Sync
    clear_log();
    send(plane, ctx, 0, alignment, header_edge, last_edge);
    settle("sync", plane, 1, 1, 0);
    if (cells_match("sync", ctx, 0, 1)) begin
      record(FIG_SYNC, beat0_edge[0] - header_edge);
    end

    // Own-header release
    clear_log();
    send(plane, ctx, 1, alignment, header_edge, last_edge);
    settle("own", plane, 1, 1, 0);
    check_release("own", FIG_OWN, own_low, plane, ctx, 1, 1, header_edge, line);

    // Slide by one onto a written cell
    clear_log();
    send_unaligned(plane, ctx, 3);
    settle("hold 3", plane, 0, 0, 1);
    send(plane, ctx, 2 + WINDOW, alignment, header_edge, last_edge);
    settle("slide", plane, 1, 1, 1);
    check_release("slide", FIG_SLIDE, slide_low, plane, ctx, 3, 1, header_edge, line);

    // Duplicate of a held number
    clear_log();
    send(plane, ctx, 2 + WINDOW, alignment, header_edge, last_edge);
    settle("duplicate", plane, 0, 1, 1);
    if (pulse_edge[plane].size() == 1) begin
      judge(FIG_DUP, pulse_edge[plane][0] - last_edge, dup_low, dup_low + 1, "duplicate");
      line = {line, $sformatf(" duplicate %0d", pulse_edge[plane][0] - last_edge)};
    end

    // Own-header release of three
    clear_log();
    send_unaligned(plane, ctx, 5);
    send_unaligned(plane, ctx, 6);
    settle("hold 5 and 6", plane, 0, 0, 3);
    send(plane, ctx, 4, alignment, header_edge, last_edge);
    settle("own run", plane, 3, 3, 1);
    check_release("own run", FIG_OWN, own_low, plane, ctx, 4, 3, header_edge, line);

    // Slide by one onto two written cells
    clear_log();
    send_unaligned(plane, ctx, 8);
    send_unaligned(plane, ctx, 9);
    settle("hold 8 and 9", plane, 0, 0, 3);
    send(plane, ctx, 7 + WINDOW, alignment, header_edge, last_edge);
    settle("slide run", plane, 2, 2, 2);
    check_release("slide run", FIG_SLIDE, slide_low, plane, ctx, 8, 2, header_edge, line);

    // Fill the window so that nothing is held
    clear_log();
    for (int number = 10; number <= 22; number++) begin
      if (number != 2 + WINDOW) begin
        send_unaligned(plane, ctx, number);
      end
    end
    settle("fill", plane, 14, 14, 0);
    void'(cells_match("fill", ctx, 10, 14));

    $display("%s", line);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    string figures;

    // Sets moved by one cycle, as the failing input of the check
    if ($value$plusargs("figures=%s", figures) && figures == "shifted") begin
      own_low   = 17;
      slide_low = 15;
      kept_gap  = 0;
    end
    $display("expected: own-header release %0d or %0d, slide release %0d or %0d, further cells %0d apart, kept pulse %0d after beat 0, duplicate pulse %0d or %0d",
             own_low, own_low + 1, slide_low, slide_low + 1, further_gap, kept_gap, dup_low, dup_low + 1);

    // Start up with every plane's 64 credits
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait (credits[0] == PLANE_CREDIT && credits[1] == PLANE_CREDIT &&
          credits[2] == PLANE_CREDIT && credits[3] == PLANE_CREDIT);
    clear_log();
    settle("start", 0, 0, 0, 0);

    for (int plane = 0; plane < PLANES; plane++) begin
      for (int alignment = 0; alignment < ALIGNMENTS; alignment++) begin
        run_alignment(plane, alignment);
      end
    end

    for (int figure = 0; figure < FIGURES; figure++) begin
      for (int index = 0; index < SPAN; index++) begin
        if (histogram[figure][index] != 0) begin
          $display("FIGURE %s: %0d cycles x%0d", figure_name[figure], index + LOWEST, histogram[figure][index]);
        end
      end
    end
    $display("run ended at edge %0d", edges);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    wait (edges > WATCHDOG);
    $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG);
    $finish;
  end

endmodule
