// =============================================================================
// rseq_tb.sv: self-checking top-level testbench of the resequencer
// =============================================================================

`timescale 1ns / 1ps

module rseq_tb;

  import rseq_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real core_period = 0.889;
  real pclk_period = 10.0;
  real scan_period = 10.0;

  logic core_osc    = 1'b0;
  logic pclk_osc    = 1'b0;
  logic scan_clk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic presetn     = 1'b0;
  logic scan_mode   = 1'b0;
  bit   func_clocks = 1'b1;

  // Bench units follow the clock that each domain runs on in the current mode
  wire core_clk = scan_mode ? scan_clk : core_osc;
  wire pclk     = scan_mode ? scan_clk : pclk_osc;

  string       test_name;
  int          seed;
  logic [31:0] cycle = 0;
  bit          started = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "lane_burst";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core_clk period %0.3f ns", core_period);
    end
    started = 1'b1;
  end

  initial begin
    wait (started);
    forever begin
      #(core_period / 2.0);
      core_osc = func_clocks ? ~core_osc : 1'b0;
    end
  end

  initial begin
    wait (started);
    forever begin
      #(pclk_period / 2.0);
      pclk_osc = func_clocks ? ~pclk_osc : 1'b0;
    end
  end

  initial begin
    wait (started);
    forever begin
      #(scan_period / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Design and bench units
  // ===========================================================================

  logic [3:0]        fab_valid;
  logic [3:0]        fab_head;
  logic [3:0][127:0] fab_data;
  logic [3:0]        fab_credit;
  logic [3:0][1:0]   send_kind;
  int                sender_held[PLANES];
  int                sender_finished[PLANES];
  int                pushed[PLANES] = '{0, 0, 0, 0};

  logic         eg_valid;
  logic [511:0] eg_data;
  logic         eg_sop;
  logic         eg_eop;
  logic [6:0]   eg_len;
  logic [8:0]   eg_ctx;
  logic         eg_ready;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [15:0] scan_out;

  rseq dut (
    .core_clk    (core_osc),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk_osc),
    .presetn     (presetn),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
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
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  rseq_tb_sender #(.PLANE(0)) u_sender0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .cycle      (cycle),
    .fab_valid  (fab_valid[0]),
    .fab_head   (fab_head[0]),
    .fab_data   (fab_data[0]),
    .fab_credit (fab_credit[0]),
    .send_kind  (send_kind[0]),
    .held       (sender_held[0]),
    .finished   (sender_finished[0])
  );

  rseq_tb_sender #(.PLANE(1)) u_sender1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .cycle      (cycle),
    .fab_valid  (fab_valid[1]),
    .fab_head   (fab_head[1]),
    .fab_data   (fab_data[1]),
    .fab_credit (fab_credit[1]),
    .send_kind  (send_kind[1]),
    .held       (sender_held[1]),
    .finished   (sender_finished[1])
  );

  rseq_tb_sender #(.PLANE(2)) u_sender2 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .cycle      (cycle),
    .fab_valid  (fab_valid[2]),
    .fab_head   (fab_head[2]),
    .fab_data   (fab_data[2]),
    .fab_credit (fab_credit[2]),
    .send_kind  (send_kind[2]),
    .held       (sender_held[2]),
    .finished   (sender_finished[2])
  );

  rseq_tb_sender #(.PLANE(3)) u_sender3 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .cycle      (cycle),
    .fab_valid  (fab_valid[3]),
    .fab_head   (fab_head[3]),
    .fab_data   (fab_data[3]),
    .fab_credit (fab_credit[3]),
    .send_kind  (send_kind[3]),
    .held       (sender_held[3]),
    .finished   (sender_finished[3])
  );

  rseq_tb_sink u_sink (
    .clk      (core_clk),
    .eg_ready (eg_ready)
  );

  rseq_tb_apb u_apb (
    .pclk        (pclk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  rseq_tb_scoreboard u_score (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .cycle      (cycle),
    .fab_valid  (fab_valid),
    .fab_head   (fab_head),
    .fab_data   (fab_data),
    .fab_credit (fab_credit),
    .send_kind  (send_kind),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_data    (eg_data),
    .eg_sop     (eg_sop),
    .eg_eop     (eg_eop),
    .eg_len     (eg_len),
    .eg_ctx     (eg_ctx)
  );

  // ===========================================================================
  // Port assertions
  // ===========================================================================

  int errors = 0;
  bit core_checks = 1'b0;
  bit apb_checks  = 1'b0;

  task automatic bench_fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  // Once high, eg_valid and its beat stay until the transfer
  egress_held: assert property (@(posedge core_clk) disable iff (!core_rst_n)
      (eg_valid && !eg_ready) |=> (eg_valid && $stable(eg_data) && $stable(eg_sop) &&
                                   $stable(eg_eop) && $stable(eg_len) && $stable(eg_ctx)))
    else bench_fail("egress beat dropped or changed before its transfer");

  core_outputs_known: assert property (@(posedge core_clk) disable iff (!core_checks)
      !$isunknown({fab_credit, eg_valid, eg_sop, eg_eop, eg_len, eg_ctx, scan_out}))
    else bench_fail("core_clk output unknown after reset");

  egress_data_known: assert property (@(posedge core_clk) disable iff (!core_checks)
      eg_valid |-> !$isunknown(eg_data))
    else bench_fail("eg_data unknown while eg_valid is high");

  apb_outputs_known: assert property (@(posedge pclk) disable iff (!apb_checks)
      !$isunknown({apb_pready, apb_pslverr}) && (!(apb_psel && apb_penable && apb_pready) ||
                                                 !$isunknown(apb_prdata)))
    else bench_fail("APB output unknown after reset");

  credits_bounded: assert property (@(posedge core_clk)
      sender_held[0] <= PLANE_CREDIT && sender_held[1] <= PLANE_CREDIT &&
      sender_held[2] <= PLANE_CREDIT && sender_held[3] <= PLANE_CREDIT)
    else bench_fail("a plane holds more than 64 credits");

  // ===========================================================================
  // Helpers
  // ===========================================================================

  logic [31:0] rng = 32'h2545_F491;

  function automatic logic [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int draw(input int range);
    return (range <= 1) ? 0 : int'(rand32() % range);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Senders
  // ---------------------------------------------------------------------------

  task automatic push(input int plane, input cell_t item);
    pushed[plane] = pushed[plane] + 1;
    case (plane)
      0:       u_sender0.push(item);
      1:       u_sender1.push(item);
      2:       u_sender2.push(item);
      default: u_sender3.push(item);
    endcase
  endtask

  function automatic int held(input int plane);
    return sender_held[plane];
  endfunction

  function automatic int pending(input int plane);
    return pushed[plane] - sender_finished[plane];
  endfunction

  function automatic bit senders_idle();
    return pending(0) == 0 && pending(1) == 0 && pending(2) == 0 && pending(3) == 0;
  endfunction

  function automatic bit credits_home();
    return held(0) == PLANE_CREDIT && held(1) == PLANE_CREDIT &&
           held(2) == PLANE_CREDIT && held(3) == PLANE_CREDIT;
  endfunction

  task automatic send(input int plane, input logic [8:0] ctx, input logic [31:0] number,
                      input longint not_before = 0);
    push(plane, cell_pattern::make(ctx, number, plane, SEND_NORMAL, not_before));
  endtask

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  int timeout_floor = TIMEOUT_DEFAULT;

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output logic slverr,
                          input bit at_once = 1'b0);
    int ticket;
    ticket = u_apb.post(1'b0, addr, 32'h0, at_once, 0);
    wait (u_apb.finished >= ticket);
    data   = u_apb.result_data;
    slverr = u_apb.result_error;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output logic slverr);
    int ticket;
    ticket = u_apb.post(1'b1, addr, data, 1'b0, 0);
    wait (u_apb.finished >= ticket);
    slverr = u_apb.result_error;
  endtask

  // Holds an access phase for some cycles, then abandons it
  task automatic apb_attempt(input logic [11:0] addr, input int cycles, output bit completed);
    int ticket;
    ticket = u_apb.post(1'b0, addr, 32'h0, 1'b0, cycles);
    wait (u_apb.finished >= ticket);
    completed = u_apb.result_ready;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic slverr;
    apb_write(addr, data, slverr);
    if (slverr !== 1'b0) begin
      bench_fail($sformatf("APB write 0x%03h = 0x%08h: PSLVERR", addr, data));
    end
    if (addr == REG_TIMEOUT) begin
      if (int'(data[8:0]) < timeout_floor) begin
        timeout_floor = (int'(data[8:0]) < TIMEOUT_MIN) ? TIMEOUT_MIN : int'(data[8:0]);
      end
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic slverr;
    apb_read(addr, data, slverr);
    if (slverr !== 1'b0) begin
      bench_fail($sformatf("APB read 0x%03h: PSLVERR", addr));
    end
  endtask

  // Accesses that the register file answers alone take exactly one wait state
  task automatic local_wait(input string what);
    if (u_apb.wait_states != 1) begin
      bench_fail($sformatf("%s: %0d wait states, expected 1", what, u_apb.wait_states));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) begin
      bench_fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, value));
    end
    if (addr inside {REG_ID, REG_STATUS, REG_TIMEOUT, REG_WEIGHTS}) begin
      local_wait(what);
    end
  endtask

  task automatic reg_refused(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             input string what);
    logic [31:0] data;
    logic        slverr;
    if (write) begin
      apb_write(addr, wdata, slverr);
      data = 32'h0;
    end else begin
      apb_read(addr, data, slverr);
    end
    if (slverr !== 1'b1 || data !== 32'h0) begin
      bench_fail($sformatf("%s: %s 0x%03h gives PSLVERR %b PRDATA 0x%08h, expected 1 and 0",
                           what, write ? "write" : "read", addr, slverr, data));
    end
    local_wait(what);
  endtask

  // ---------------------------------------------------------------------------
  // Generator settings
  // ---------------------------------------------------------------------------

  bit          gen_on        = 1'b0;
  int          gen_ctx[$];
  int unsigned next_number[CONTEXTS];
  int          gen_loss      = 0;
  int          gen_copy      = 50;
  int          gen_batch     = 4;
  int          gen_depth     = 2;
  int          gen_lost      = 0;
  int          reserved[$];

  initial begin
    foreach (next_number[c]) begin
      next_number[c] = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Start, readiness and end of a run
  // ---------------------------------------------------------------------------

  task automatic start_up(input bit hold_core = 1'b0);
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    u_sink.seed(seed);
    rng = rng ^ (seed * 32'h9E37_79B9);
    if (rng == 0) begin
      rng = 1;
    end
    repeat (3) @(posedge pclk);
    #2;
    presetn = 1'b1;
    if (!hold_core) begin
      release_core();
    end
    fork
      begin
        repeat (2) @(posedge pclk);
        apb_checks = 1'b1;
      end
      begin
        repeat (2) @(posedge core_clk);
        core_checks = 1'b1;
      end
    join
  endtask

  task automatic release_core();
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int          waited;
    waited = 0;
    while (!credits_home()) begin
      @(posedge core_clk);
      waited = waited + 1;
      if (waited > 3000) begin
        bench_fail($sformatf("credits after reset: %0d %0d %0d %0d, expected 64 each",
                             held(0), held(1), held(2), held(3)));
        return;
      end
    end
    wait_cycles(8);
    if (!credits_home()) begin
      bench_fail("more than 64 credits returned after reset");
    end
    reg_read(REG_STATUS, status);
    if (status !== 32'h1) begin
      bench_fail($sformatf("STATUS 0x%08h after the initial credits, expected core_ready", status));
    end
  endtask

  task automatic quiesce(input int limit = 20000);
    int waited;
    gen_on      = 1'b0;
    u_sink.mode = READY_HIGH;
    waited      = 0;
    while (!(credits_home() && senders_idle()) && waited < limit) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (!credits_home()) begin
      bench_fail($sformatf("block not drained after %0d cycles: credits %0d %0d %0d %0d",
                           limit, held(0), held(1), held(2), held(3)));
      u_score.report_waiting(8);
    end
    wait_cycles(16);
  endtask

  // After draining, every credit is home and the counters must match the
  // scoreboard. no_slides and no_timeouts pin down the split of the given-up
  // numbers between DROP_COUNT and TIMEOUT_COUNT where the run makes it exact.
  task automatic drain_and_check(input bit no_slides, input bit no_timeouts, input int limit = 20000);
    logic [31:0] drop_count;
    logic [31:0] dup_count;
    logic [31:0] timeout_count;
    int          expected_dup;
    int          expected_given_up;
    quiesce(limit);
    if (eg_valid !== 1'b0) begin
      bench_fail("eg_valid high with every credit home");
    end
    reg_read(REG_DROP_COUNT, drop_count);
    reg_read(REG_DUP_COUNT, dup_count);
    reg_read(REG_TIMEOUT_COUNT, timeout_count);
    u_score.final_check(timeout_floor, expected_dup, expected_given_up);
    $display("cells: %0d accepted, %0d delivered, %0d without credit, %0d before ready, %0d numbers never sent",
             u_score.accepted, u_score.delivered_cells, u_score.no_credit, u_score.not_ready, gen_lost);
    $display("counters: DROP_COUNT %0d DUP_COUNT %0d TIMEOUT_COUNT %0d; expected duplicates %0d, given up %0d",
             drop_count, dup_count, timeout_count, expected_dup, expected_given_up);
    if (int'(dup_count) != expected_dup) begin
      bench_fail($sformatf("DUP_COUNT %0d, expected %0d", dup_count, expected_dup));
    end
    if (int'(drop_count + timeout_count) != u_score.no_credit + expected_given_up) begin
      bench_fail($sformatf("DROP_COUNT + TIMEOUT_COUNT = %0d, expected %0d",
                           drop_count + timeout_count, u_score.no_credit + expected_given_up));
    end
    if (no_slides && int'(drop_count) != u_score.no_credit) begin
      bench_fail($sformatf("DROP_COUNT %0d, expected %0d", drop_count, u_score.no_credit));
    end
    if (no_timeouts && timeout_count != 0) begin
      bench_fail($sformatf("TIMEOUT_COUNT %0d, expected 0", timeout_count));
    end
    if (int'(drop_count) < u_score.no_credit) begin
      bench_fail($sformatf("DROP_COUNT %0d below the %0d headers sent without credit",
                           drop_count, u_score.no_credit));
    end
  endtask

  task automatic wait_delivered(input logic [8:0] ctx, input logic [31:0] number, input int limit,
                                input string what);
    int waited;
    waited = 0;
    while (!u_score.is_delivered(ctx, number) && waited < limit) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (!u_score.is_delivered(ctx, number)) begin
      bench_fail($sformatf("%s: ctx 0x%03h number %0d not delivered within %0d cycles",
                           what, ctx, number, limit));
    end
  endtask

  task automatic wait_all_sent(input int limit = 5000);
    int waited;
    waited = 0;
    while (!senders_idle() && waited < limit) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (!senders_idle()) begin
      bench_fail($sformatf("senders still hold cells after %0d cycles", limit));
    end
  endtask

  // ===========================================================================
  // Traffic generator
  // ===========================================================================

  // Sequence numbers of each context start anywhere, some just below a 12-bit
  // wrap, since sources do not restart with the block.
  task automatic pick_contexts(input int unicast, input int multicast);
    int ctx;
    gen_ctx.delete();
    while (gen_ctx.size() < unicast + multicast) begin
      ctx = (gen_ctx.size() < unicast) ? draw(256) : 256 + draw(256);
      if (ctx == 9'h0FF || ctx inside {gen_ctx} || ctx inside {reserved}) begin
        continue;
      end
      gen_ctx.push_back(ctx);
      next_number[ctx] = (draw(4) == 0) ? (32'h0001_0000 + 4096 - 3 - draw(8)) : (rand32() & 32'h0FFF_FFFF);
    end
  endtask

  // Cells go only to planes with room in their queue, so a plane without
  // credit holds back no other plane, and reordering stays within a few cells.
  task automatic make_batch();
    int          ctx;
    int          count;
    int          copies;
    int          plane;
    int          first;
    int          placed;
    logic [31:0] number;
    ctx   = gen_ctx[draw(gen_ctx.size())];
    count = 1 + draw(gen_batch);
    for (int i = 0; i < count; i++) begin
      number           = next_number[ctx];
      next_number[ctx] = next_number[ctx] + 1;
      if (gen_loss > 0 && draw(1000) < gen_loss) begin
        gen_lost = gen_lost + 1;
        continue;
      end
      copies = (ctx >= 256 && draw(100) < gen_copy) ? 2 + draw(3) : 1;
      first  = draw(PLANES);
      placed = 0;
      for (int c = 0; c < PLANES && placed < copies; c++) begin
        plane = (first + c) % PLANES;
        if (pending(plane) <= gen_depth) begin
          send(plane, 9'(ctx), number);
          placed = placed + 1;
        end
      end
      if (placed == 0) begin
        send(first, 9'(ctx), number);
      end
    end
  endtask

  task automatic generator();
    forever begin
      @(posedge core_clk);
      if (gen_on && core_rst_n && gen_ctx.size() != 0 &&
          (pending(0) < gen_depth || pending(1) < gen_depth ||
           pending(2) < gen_depth || pending(3) < gen_depth)) begin
        make_batch();
      end
    end
  endtask

  // ===========================================================================
  // Directed checks shared by several runs
  // ===========================================================================

  // Both queues of one priority are filled while eg_ready is low, then the
  // order of delivery is compared with the weights. Cells that were already
  // in the egress path when eg_ready rose are skipped.
  task automatic weights_check(input int unicast_weight, input int multicast_weight, input int prio);
    logic [8:0] uc_ctx;
    logic [8:0] mc_ctx;
    int         seen;
    int         runs[$];
    int         run_class[$];
    int         last_class;
    int         current;
    uc_ctx = {1'b0, 2'(prio), 6'd21};
    mc_ctx = {1'b1, 2'(prio), 6'd22};
    u_sink.mode = READY_LOW;
    for (int i = 0; i < 40; i++) begin
      send(i % 2, uc_ctx, next_number[uc_ctx] + i, (i == 0) ? 0 : cycle + 12);
      send(2 + i % 2, mc_ctx, next_number[mc_ctx] + i, (i == 0) ? 0 : cycle + 12);
    end
    next_number[uc_ctx] = next_number[uc_ctx] + 40;
    next_number[mc_ctx] = next_number[mc_ctx] + 40;
    wait_all_sent();
    wait_cycles(64);
    u_score.delivery_log.delete();
    u_sink.mode = READY_HIGH;
    seen = 0;
    while (u_score.delivery_log.size() < 80 && seen < 2000) begin
      @(posedge core_clk);
      seen = seen + 1;
    end
    if (u_score.delivery_log.size() < 80) begin
      bench_fail("weights check: cells missing");
      return;
    end
    last_class = -1;
    current    = 0;
    for (int i = 20; i < 80; i++) begin
      if (int'(u_score.delivery_log[i][8]) == last_class) begin
        current = current + 1;
      end else begin
        if (last_class >= 0) begin
          runs.push_back(current);
          run_class.push_back(last_class);
        end
        last_class = int'(u_score.delivery_log[i][8]);
        current    = 1;
      end
    end
    if (runs.size() < 6) begin
      bench_fail($sformatf("weights check: only %0d alternations between unicast and multicast",
                           runs.size()));
      return;
    end
    for (int i = 1; i < runs.size() - 2; i++) begin
      if (runs[i] != (run_class[i] ? multicast_weight : unicast_weight)) begin
        bench_fail($sformatf("weights %0d:%0d: a %s run of %0d cells", unicast_weight, multicast_weight,
                             run_class[i] ? "multicast" : "unicast", runs[i]));
        return;
      end
    end
    $display("weights %0d:%0d seen in %0d runs", unicast_weight, multicast_weight, runs.size());
  endtask

  // A context waits with one number missing; its release by the sweep must
  // fall within the configured timeout and one sweep pass.
  task automatic timeout_check(input int ticks, input logic [8:0] ctx);
    logic [31:0] base;
    longint      arrival;
    longint      released;
    longint      elapsed;
    base = next_number[ctx];
    next_number[ctx] = base + 3;
    u_sink.mode = READY_HIGH;
    send(0, ctx, base);
    send(0, ctx, base + 2);
    wait_all_sent();
    wait_delivered(ctx, base, 200, "timeout check");
    wait_delivered(ctx, base + 2, ticks * 16 + 2000, "timeout check");
    arrival  = u_score.arrival_of(ctx, base + 2);
    released = u_score.delivery_of(ctx, base + 2);
    elapsed  = released - arrival;
    $display("timeout %0d ticks: released %0d cycles after the waiting cell arrived", ticks, elapsed);
    if (elapsed < (ticks - 1) * 16 || elapsed > ticks * 16 + 512 + 96) begin
      bench_fail($sformatf("timeout of %0d ticks took %0d cycles", ticks, elapsed));
    end
  endtask

  // Spend every credit of a plane while eg_ready is low, so that nothing is
  // freed, then send one header more. The block must discard it and count it.
  task automatic header_without_credit(input int plane, input logic [8:0] fill_ctx);
    int quiet;
    int waited;
    u_sink.mode = READY_LOW;
    quiet  = 0;
    waited = 0;
    while (quiet < 100 && waited < 4000) begin
      @(posedge core_clk);
      waited = waited + 1;
      quiet  = (held(plane) == 0 && pending(plane) == 0 && fab_credit[plane] !== 1'b1) ? quiet + 1 : 0;
      if (held(plane) > 0 && pending(plane) == 0) begin
        send(plane, fill_ctx, next_number[fill_ctx]);
        next_number[fill_ctx] = next_number[fill_ctx] + 1;
      end
    end
    if (quiet < 100) begin
      bench_fail($sformatf("plane %0d never ran out of credit", plane));
    end
    push(plane, cell_pattern::make(9'h0FF, 32'h0000_0ABC, plane, SEND_NO_CREDIT, 0));
    wait_all_sent();
    wait_cycles(20);
    u_sink.mode = READY_HIGH;
  endtask

  // After the first cell of the highest priority leaves, priorities may only
  // fall until the backlog is gone.
  task automatic priority_check();
    logic [8:0] low_ctx;
    logic [8:0] mid_ctx;
    logic [8:0] high_ctx;
    int         seen;
    int         last_prio;
    bit         high_seen;
    low_ctx  = 9'h02D;
    mid_ctx  = 9'h16E;
    high_ctx = 9'h0EF;
    u_sink.mode = READY_LOW;
    for (int i = 0; i < 20; i++) begin
      send(i % 4, low_ctx, next_number[low_ctx] + i, (i == 0) ? 0 : cycle + 12);
    end
    next_number[low_ctx] = next_number[low_ctx] + 20;
    wait_all_sent();
    wait_cycles(64);
    for (int i = 0; i < 16; i++) begin
      send(i % 4, high_ctx, next_number[high_ctx] + i, (i == 0) ? 0 : cycle + 12);
      send((i + 2) % 4, mid_ctx, next_number[mid_ctx] + i, (i == 0) ? 0 : cycle + 12);
    end
    next_number[high_ctx] = next_number[high_ctx] + 16;
    next_number[mid_ctx]  = next_number[mid_ctx] + 16;
    wait_all_sent();
    wait_cycles(64);
    u_score.delivery_log.delete();
    u_sink.mode = READY_HIGH;
    seen = 0;
    while (u_score.delivery_log.size() < 52 && seen < 2000) begin
      @(posedge core_clk);
      seen = seen + 1;
    end
    if (u_score.delivery_log.size() < 52) begin
      bench_fail("priority check: cells missing");
      return;
    end
    high_seen = 1'b0;
    last_prio = 3;
    for (int i = 0; i < 52; i++) begin
      if (u_score.delivery_log[i] == high_ctx) begin
        high_seen = 1'b1;
      end
      if (high_seen) begin
        if (int'(u_score.delivery_log[i][7:6]) > last_prio) begin
          bench_fail($sformatf("priority %0d cell left after a priority %0d cell with the backlog waiting",
                               u_score.delivery_log[i][7:6], last_prio));
          return;
        end
        last_prio = int'(u_score.delivery_log[i][7:6]);
      end
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic run_workload();
    int     mark;
    longint window_start;
    longint window_end;
    int     idle_cycles;
    int     waited;
    real    per_cell;
    start_up();
    wait_ready();
    reg_write(REG_TIMEOUT, TIMEOUT_MIN);
    pick_contexts(24, 8);
    gen_loss  = 4;
    gen_copy  = 60;
    gen_batch = 4;
    gen_depth = 2;
    fork
      generator();
    join_none

    // Backlog with the egress closed
    u_sink.mode = READY_LOW;
    gen_on      = 1'b1;
    waited      = 0;
    while (waited < 3000 && (held(0) + held(1) + held(2) + held(3)) != 0) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    wait_cycles(200);

    // Throughput over a backlogged window with eg_ready high
    u_sink.mode = READY_HIGH;
    mark = u_score.delivered_cells;
    while (u_score.delivered_cells < mark + 16) begin
      @(posedge core_clk);
    end
    window_start = u_score.last_delivery;
    mark         = u_score.delivered_cells;
    idle_cycles  = 0;
    while (u_score.delivered_cells < mark + 128) begin
      @(posedge core_clk);
      idle_cycles = idle_cycles + ((eg_valid !== 1'b1) ? 1 : 0);
    end
    window_end = u_score.last_delivery;
    per_cell   = real'(window_end - window_start) / 128.0;
    $display("throughput window: 128 cells from cycle %0d to %0d, eg_valid low in %0d cycles",
             window_start, window_end, idle_cycles);
    $display("FIGURE cycles_per_cell %0.2f", per_cell);
    if (per_cell < 2.0) begin
      bench_fail("more than one cell every two cycles");
    end

    // Mixed egress pressure
    u_sink.mode    = READY_RANDOM;
    u_sink.percent = 90;
    wait_cycles(2000);
    u_sink.mode = READY_STALLS;
    wait_cycles(2000);
    drain_and_check(1'b0, 1'b0);
  endtask

  // ---------------------------------------------------------------------------

  task automatic run_lane_burst();
    logic [8:0]  one_ctx;
    logic [8:0]  copy_ctx;
    logic [8:0]  lane_ctx[4];
    logic [31:0] base;
    logic [31:0] lane_base[4];
    logic [31:0] base_single;
    int          single_count;
    longint      at;
    logic [31:0] number;
    longint      latency;
    int          phase;
    longint      phase_latency[2] = '{-1, -1};
    int          phase_plane[2];
    start_up();
    wait_ready();
    u_sink.mode = READY_HIGH;

    // One in-order cell into the idle block, read only once all four pairs
    // are written
    at = cycle;
    send(0, 9'h0A5, 32'h0000_07FE);
    wait_delivered(9'h0A5, 32'h0000_07FE, 400, "single cell");
    $display("single cell delivered %0d cycles after it was queued", u_score.delivery_of(9'h0A5, 32'h0000_07FE) - at);

    // More single cells, each plane in turn. Every plane runs the same
    // pipeline, so a lone cell's latency may depend on the phase of its
    // header but not on its plane, nor on the freed cell it is given.
    for (int round = 0; round < 4; round++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        number = 32'h0000_07FF + 4 * round + plane;
        wait_cycles((round + plane) % 3);
        send(plane, 9'h0A5, number);
        wait_delivered(9'h0A5, number, 400, "single cell");
        latency = u_score.delivery_of(9'h0A5, number) - u_score.arrival_of(9'h0A5, number);
        phase   = int'(u_score.arrival_of(9'h0A5, number) % 2);
        if (phase_latency[phase] < 0) begin
          phase_latency[phase] = latency;
          phase_plane[phase]   = plane;
        end else if (latency != phase_latency[phase]) begin
          bench_fail($sformatf("single cell on plane %0d left %0d cycles after its header, plane %0d took %0d in the same phase",
                               plane, latency, phase_plane[phase], phase_latency[phase]));
        end
      end
    end

    // Contexts start unsynchronized, so the first cell of each goes alone
    one_ctx     = 9'h011;
    copy_ctx    = 9'h146;
    lane_ctx[0] = 9'h002;
    lane_ctx[1] = 9'h006;
    lane_ctx[2] = 9'h08A;
    lane_ctx[3] = 9'h1CE;
    send(0, one_ctx, 32'h0000_0FF5);
    send(1, copy_ctx, 32'h0000_39FF);
    for (int plane = 0; plane < PLANES; plane++) begin
      lane_base[plane] = 32'h0000_0100 * (plane + 1) + 32'hFF0;
      send(plane, lane_ctx[plane], lane_base[plane] - 1);
    end
    wait_all_sent();

    // One context on four planes in lockstep, consecutive numbers
    base = 32'h0000_0FF6;
    at   = cycle + 8;
    for (int round = 0; round < 12; round++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        send(plane, one_ctx, base + 4 * round + ((plane + round) % 4), at + 9 * round);
      end
    end
    base_single  = base + 48;
    single_count = 0;
    wait_all_sent();

    // Four copies of each number of one multicast context in lockstep
    base = 32'h0000_3A00;
    at   = cycle + 8;
    for (int round = 0; round < 12; round++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        send(plane, copy_ctx, base + round, at + 9 * round);
      end
    end
    wait_all_sent();

    // Four contexts of lane 2 in one cycle, then back to back
    at = cycle + 8;
    for (int round = 0; round < 16; round++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        send(plane, lane_ctx[plane], lane_base[plane] + round, at + 9 * round);
      end
    end
    wait_all_sent();

    // The same contexts rotated over the planes, with reordered numbers
    at = cycle + 8;
    for (int round = 0; round < 16; round++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        send(plane, lane_ctx[(plane + round) % 4], lane_base[(plane + round) % 4] + 16 + (round ^ 1),
             at + 9 * round);
      end
    end
    wait_all_sent();

    // Between the bursts, one to four single headers on staggered cycles move
    // the arbiter's round-robin position, so that each plane is sometimes
    // decided last
    at = cycle + 8;
    for (int round = 0; round < 16; round++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        send(plane, lane_ctx[plane], lane_base[plane] + 32 + round, at + 20 * round);
      end
      for (int plane = 0; plane <= round % 4; plane++) begin
        send(plane, one_ctx, base_single + single_count, at + 20 * round + 9 + plane);
        single_count = single_count + 1;
      end
    end
    wait_all_sent();
    drain_and_check(1'b1, 1'b1);
  endtask

  // ---------------------------------------------------------------------------

  task automatic run_loss();
    logic [8:0]  lost_ctx;
    logic [8:0]  run_ctx;
    logic [8:0]  pass_ctx;
    logic [31:0] base;
    longint      resumed;
    lost_ctx = 9'h0F1;
    run_ctx  = 9'h035;
    pass_ctx = 9'h1A2;
    reserved = '{lost_ctx, run_ctx, pass_ctx};
    for (int i = 0; i < 12; i++) begin
      reserved.push_back(9'h140 + 9'(5 * i));
    end
    start_up();
    wait_ready();
    pick_contexts(12, 4);
    gen_loss  = 0;
    gen_copy  = 50;
    gen_depth = 2;
    u_sink.mode = READY_HIGH;
    fork
      generator();
    join_none
    gen_on = 1'b1;
    wait_cycles(300);

    // One lost number under full load: the slide gives it up once the window
    // is full, and the context delivers again within one window.
    base = 32'h0000_2FF8;
    for (int i = 0; i < 40; i++) begin
      if (i != 10) begin
        send(i % 4, lost_ctx, base + i, (i == 0) ? 0 : cycle + 12);
      end
    end
    wait_delivered(lost_ctx, base + 9, 3000, "loss");
    wait_delivered(lost_ctx, base + 11, 3000, "loss");
    resumed = u_score.delivery_of(lost_ctx, base + 11) - u_score.arrival_of(lost_ctx, base + 10 + WINDOW);
    $display("after the lost number the context delivered again %0d cycles after number +%0d arrived",
             resumed, WINDOW);
    if (resumed > 300) begin
      bench_fail("lost number: the context did not deliver again within one window");
    end

    // Slide whose new expected number starts a present run
    base    = 32'h0000_0FFC;
    send(3, run_ctx, base);
    for (int i = 2; i <= 15; i++) begin
      send(3, run_ctx, base + i);
    end
    send(3, run_ctx, base + 17);
    wait_delivered(run_ctx, base + 15, 3000, "slide onto a present run");
    if (u_score.delivery_of(run_ctx, base + 15) - u_score.arrival_of(run_ctx, base + 17) > 300) begin
      bench_fail("the run at the new expected number waited after the slide");
    end
    send(3, run_ctx, base + 16);
    send(3, run_ctx, base + 1);
    wait_delivered(run_ctx, base + 17, 3000, "slide onto a present run");

    // Slide that passes present cells over
    base     = 32'h0000_7700;
    send(2, pass_ctx, base);
    send(2, pass_ctx, base + 2);
    send(2, pass_ctx, base + 3);
    send(2, pass_ctx, base + 19);
    for (int i = 4; i <= 18; i++) begin
      send(2, pass_ctx, base + i);
    end
    wait_delivered(pass_ctx, base + 19, 3000, "slide over present cells");
    slide_patterns();

    wait_cycles(500);
    drain_and_check(1'b0, 1'b1);
    if (u_score.given_up(lost_ctx) != 1 || u_score.given_up(run_ctx) != 1 || u_score.given_up(pass_ctx) != 1) begin
      bench_fail($sformatf("given up per context %0d %0d %0d, expected 1 each", u_score.given_up(lost_ctx),
                           u_score.given_up(run_ctx), u_score.given_up(pass_ctx)));
    end
    foreach (gen_ctx[i]) begin
      if (u_score.given_up(gen_ctx[i]) != 0) begin
        bench_fail($sformatf("ctx 0x%03h gave up %0d numbers without a loss", gen_ctx[i],
                             u_score.given_up(gen_ctx[i])));
      end
    end
  endtask

  // Each context holds a random set of numbers behind a missing E, then a
  // slide by 1 to 24 passes some of them over. The numbers still missing
  // between the new E and the sliding cell are sent last, so that no context
  // is left waiting for the timeout.
  task automatic slide_patterns();
    logic [8:0]  ctx;
    logic [31:0] base;
    logic [31:0] held_mask;
    int          shift;
    int          last;
    int          missing[12];
    int          lasts[12];
    for (int i = 0; i < 12; i++) begin
      ctx       = 9'h140 + 9'(5 * i);
      base      = 32'h0000_0F00 + 32'h40 * i;
      held_mask = rand32() | ((i % 3 == 0) ? 32'hFFFF_FFFC : 32'h0);
      shift     = 1 + draw(24);
      last      = WINDOW + shift;
      send(i % 4, ctx, base);
      for (int n = 2; n <= WINDOW; n++) begin
        if (held_mask[n]) begin
          send(i % 4, ctx, base + n);
        end
      end
      send(i % 4, ctx, base + last);
      for (int n = shift + 1; n < last; n++) begin
        if (n > WINDOW || !held_mask[n]) begin
          send(i % 4, ctx, base + n);
        end
      end
      lasts[i]   = last;
      missing[i] = 0;
      for (int n = 1; n <= shift; n++) begin
        missing[i] = missing[i] + ((n == 1 || n > WINDOW || !held_mask[n]) ? 1 : 0);
      end
    end
    for (int i = 0; i < 12; i++) begin
      ctx = 9'h140 + 9'(5 * i);
      wait_delivered(ctx, 32'h0000_0F00 + 32'h40 * i + lasts[i], 4000, "slide pattern");
      if (u_score.given_up(ctx) != missing[i]) begin
        bench_fail($sformatf("slide pattern ctx 0x%03h: %0d numbers given up, expected %0d",
                             ctx, u_score.given_up(ctx), missing[i]));
      end
    end
  endtask

  // In one cycle both orders of classification are correct, so the check is
  // left to the scoreboard's rules for given-up numbers.
  task automatic slides_next_to_marks();
    logic [8:0]  ctx;
    logic [31:0] base;
    logic [31:0] held_mask;
    int          shift;
    int          gap;
    longint      at;
    for (int i = 0; i < 16; i++) begin
      ctx       = 9'(9'h003 + 9'h020 * (i % 16));
      base      = 32'h0000_0200 + 32'h80 * i;
      shift     = 2 + draw(14);
      gap       = i % 4;
      held_mask = rand32();
      send(0, ctx, base);
      wait_all_sent();
      for (int n = 2; n < shift; n++) begin
        if (held_mask[n]) begin
          send(n % 4, ctx, base + n);
        end
      end
      for (int n = shift + 1; n <= WINDOW; n++) begin
        if (held_mask[n]) begin
          send(n % 4, ctx, base + n);
        end
      end
      wait_all_sent();
      at = cycle + 4;
      send(1, ctx, base + shift, at);
      send(2, ctx, base + shift + WINDOW, at + gap);
      if (i % 2 == 1) begin
        send(3, ctx, base + shift + 1, at + gap);
      end
      wait_all_sent();
      for (int n = shift + 1; n < shift + WINDOW; n++) begin
        if (n > WINDOW || !held_mask[n]) begin
          send(n % 4, ctx, base + n);
        end
      end
      wait_all_sent();
      wait_delivered(ctx, base + shift + WINDOW, 1000, "slide next to a mark");
    end
  endtask

  // ---------------------------------------------------------------------------

  // Contexts of lane 0 wait on a missing number while two planes send headers
  // of the same lane with random gaps. The sweep only gets the free cycles
  // between them, so its visits to the timed-out contexts fall next to headers
  // of the same contexts.
  task automatic run_sweep_race();
    logic [8:0]  ctx[6];
    logic [31:0] base[6];
    int          fresh[6];
    bit          late_sent[6];
    longint      stream_start;
    int          pick;
    int          plane;
    start_up();
    wait_ready();
    reg_write(REG_TIMEOUT, 10);
    reg_expect(REG_TIMEOUT, TIMEOUT_MIN, "TIMEOUT below the minimum");
    u_sink.mode = READY_HIGH;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 6; i++) begin
        ctx[i]       = 9'(4 * (1 + i + 8 * round) + 64 * (i % 2));
        base[i]      = 32'h0000_0100 * (i + 3) + 32'h10 * round;
        fresh[i]     = 3;
        late_sent[i] = (i < 4);
        send(i % 4, ctx[i], base[i]);
        send(i % 4, ctx[i], base[i] + 2);
      end
      wait_all_sent();
      stream_start = cycle;
      while (cycle < stream_start + 1400) begin
        pick  = draw(6);
        plane = draw(2);
        if (pending(plane) == 0) begin
          if (!late_sent[pick] && cycle > stream_start + 500 + 60 * (pick - 4) && draw(4) == 0) begin
            send(plane, ctx[pick], base[pick] + 1, cycle + draw(4));
            late_sent[pick] = 1'b1;
          end else if (fresh[pick] < 14 && draw(3) == 0) begin
            send(plane, ctx[pick], base[pick] + fresh[pick], cycle + draw(4));
            fresh[pick] = fresh[pick] + 1;
          end else begin
            send(plane, ctx[pick], base[pick] + 2, cycle + draw(6));
          end
        end
        @(posedge core_clk);
      end
      wait_all_sent();
      wait_cycles(1300);
    end
    drain_and_check(1'b1, 1'b0);
    for (int i = 0; i < 4; i++) begin
      if (u_score.given_up(ctx[i]) != 1) begin
        bench_fail($sformatf("ctx 0x%03h: %0d numbers given up, expected 1", ctx[i], u_score.given_up(ctx[i])));
      end
    end
  endtask

  // ---------------------------------------------------------------------------

  // Planes 0 to 2 send into lane 2 at full rate, three cycles apart, so that a
  // header of that lane is on the pins, in a receiver, issuing or written back
  // in every cycle. One context of the lane waits on a number that is never
  // sent, and its timeout must still release it within the stated bound.
  logic [3:0] storm_planes = 4'b0000;
  longint     storm_first[PLANES];
  longint     storm_last[PLANES];
  int         storm_gaps = 0;

  always @(posedge core_clk) begin
    for (int plane = 0; plane < PLANES; plane++) begin
      if (storm_planes[plane] && fab_valid[plane] === 1'b1 && fab_head[plane] === 1'b1) begin
        if (storm_first[plane] < 0) begin
          storm_first[plane] = cycle;
        end else if (longint'(cycle) - storm_last[plane] != 9) begin
          storm_gaps = storm_gaps + 1;
        end
        storm_last[plane] = cycle;
      end
    end
  end

  logic [8:0]  storm_ctx[PLANES]    = '{9'h012, 9'h052, 9'h092, 9'h0D2};
  int          storm_offset[PLANES] = '{0, 3, 6, 0};
  logic [31:0] storm_number[PLANES];
  int          storm_cells;

  task automatic storm_begin(input int cells, input logic [3:0] planes = 4'b0111);
    longint at;
    at          = cycle + 10;
    storm_cells = cells;
    for (int plane = 0; plane < PLANES; plane++) begin
      storm_first[plane] = -1;
      storm_last[plane]  = -1;
      if (!planes[plane]) begin
        continue;
      end
      storm_number[plane] = next_number[storm_ctx[plane]];
      for (int n = 0; n < cells; n++) begin
        send(plane, storm_ctx[plane], storm_number[plane] + n, at + storm_offset[plane]);
      end
      next_number[storm_ctx[plane]] = storm_number[plane] + cells;
    end
    storm_gaps   = 0;
    storm_planes = planes;
  endtask

  // The timeout bound ends where the release list enters the release FIFO,
  // which for an in-order header is c3, four cycles after its header was on
  // the pins. The slowest lane cell from there to the egress gives the time
  // that a released cell may add on its way out.
  task automatic storm_end(input longint start_by, input longint end_after, output longint egress_time,
                           input int limit = 20000);
    logic [3:0] planes;
    longint     wait_time;
    bit         spaced;
    wait_all_sent(storm_cells * 9 + 1000);
    planes       = storm_planes;
    storm_planes = 4'b0000;
    spaced       = 1'b1;
    for (int plane = 1; plane < PLANES; plane++) begin
      if (planes[plane] && storm_first[plane] - storm_first[0] != storm_offset[plane] - storm_offset[0]) begin
        spaced = 1'b0;
      end
    end
    if (storm_gaps != 0 || !spaced || storm_first[0] > start_by || storm_last[0] < end_after) begin
      bench_fail($sformatf("lane traffic not at full rate with the planned spacing from %0d to %0d (%0d gaps, %0d to %0d)",
                           start_by, end_after, storm_gaps, storm_first[0], storm_last[0]));
    end
    quiesce(limit);
    egress_time = 0;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (!planes[plane]) begin
        continue;
      end
      for (int n = 0; n < storm_cells; n++) begin
        wait_time   = u_score.delivery_of(storm_ctx[plane], storm_number[plane] + n) -
                      u_score.arrival_of(storm_ctx[plane], storm_number[plane] + n) - 4;
        egress_time = (wait_time > egress_time) ? wait_time : egress_time;
      end
    end
  endtask

  // The stamp is taken in the uncontended decision (c2), three cycles after
  // the header was on the pins, and the age reaches TIMEOUT at most TIMEOUT
  // ticks later. The egress never stalls here, so every cycle counts.
  function automatic longint aged_cycle(input logic [8:0] ctx, input logic [31:0] number);
    return u_score.arrival_of(ctx, number) + 3 + TIMEOUT_MIN * 16;
  endfunction

  task automatic starve_check(input string what, input logic [8:0] ctx, input logic [31:0] number,
                              input int bound, input longint egress_time);
    longint released;
    longint aged;
    wait_delivered(ctx, number, 3000, what);
    aged     = aged_cycle(ctx, number);
    released = u_score.delivery_of(ctx, number);
    $display("%s: ctx 0x%03h left the egress %0d cycles after its age reached TIMEOUT, bound %0d plus %0d to the egress",
             what, ctx, released - aged, bound, egress_time);
    if (released - aged > bound + egress_time) begin
      bench_fail($sformatf("%s: ctx 0x%03h number %0d left the egress %0d cycles after its age reached TIMEOUT, beyond %0d + %0d",
                           what, ctx, number, released - aged, bound, egress_time));
    end
    if (released - u_score.arrival_of(ctx, number) < (TIMEOUT_MIN - 1) * 16) begin
      bench_fail($sformatf("%s: ctx 0x%03h released %0d cycles after arrival, before the timeout",
                           what, ctx, released - u_score.arrival_of(ctx, number)));
    end
    if (u_score.given_up(ctx) != 1) begin
      bench_fail($sformatf("%s: ctx 0x%03h gave up %0d numbers, expected 1", what, ctx, u_score.given_up(ctx)));
    end
  endtask

  // Planes 0 to 3 send into lane 0 with their headers 0, 1, 4 and 5 cycles
  // into every nine, so lane 0 is written 2, 3, 6 and 7 cycles in. The sweep
  // then takes lanes 1, 2 and 3 of a group in those cycles and lane 0 last,
  // in the one cycle left, and a timeout there restarts it in step with the
  // traffic. The header that follows each lane 0 visit is of bank index 1,
  // far below the waiting contexts at index 112 to 127.
  task automatic last_visit_timeouts();
    logic [8:0]  waiting_ctx[16];
    logic [31:0] base[16];
    longint      aged;
    longint      aged_first;
    longint      aged_last;
    longint      egress_time;
    int          bound;

    for (int k = 0; k < 16; k++) begin
      waiting_ctx[k] = 9'(9'h1C0 + 4 * k);
      base[k]        = 32'h0000_0200 + 32'h20 * k;
      send(k % 4, waiting_ctx[k], base[k]);
    end
    wait_all_sent();
    for (int k = 0; k < 16; k++) begin
      send(k % 4, waiting_ctx[k], base[k] + 2);
    end
    wait_all_sent();
    aged_first = aged_cycle(waiting_ctx[0], base[0] + 2);
    aged_last  = aged_first;
    for (int k = 0; k < 16; k++) begin
      wait_delivered(waiting_ctx[k], base[k], 200, "last visits");
      aged       = aged_cycle(waiting_ctx[k], base[k] + 2);
      aged_first = (aged < aged_first) ? aged : aged_first;
      aged_last  = (aged > aged_last) ? aged : aged_last;
    end

    storm_ctx    = '{9'h004, 9'h008, 9'h00C, 9'h010};
    storm_offset = '{0, 1, 4, 5};
    bound        = SWEEP_BOUND_CYCLES + 15 * SWEEP_TIMEOUT_CYCLES;
    storm_begin(int'(aged_last + bound + 300 - longint'(cycle)) / 9 + 1, 4'b1111);
    storm_end(aged_first - 16, aged_last + bound, egress_time, 2000);
    for (int k = 0; k < 16; k++) begin
      if (!u_score.is_delivered(waiting_ctx[k], base[k] + 2)) begin
        bench_fail($sformatf("last visits: ctx 0x%03h number %0d never released", waiting_ctx[k], base[k] + 2));
      end else begin
        starve_check("last visits", waiting_ctx[k], base[k] + 2, bound, egress_time);
      end
    end
  endtask

  task automatic run_sweep_starve();
    logic [8:0]  waiting_ctx;
    logic [8:0]  group_ctx[4];
    logic [31:0] base;
    longint      aged;
    longint      egress_time;
    longint      wait_time;
    int          bound;
    start_up();
    wait_ready();
    reg_write(REG_TIMEOUT, TIMEOUT_MIN);
    u_sink.mode = READY_HIGH;

    // One context of the lane, number base + 1 lost
    waiting_ctx = 9'h1B6;
    base        = 32'h0000_0FFE;
    send(3, waiting_ctx, base);
    send(3, waiting_ctx, base + 2);
    wait_all_sent();
    wait_delivered(waiting_ctx, base, 200, "sweep starve");
    aged = aged_cycle(waiting_ctx, base + 2);
    storm_begin(int'(aged + SWEEP_BOUND_CYCLES + 300 - longint'(cycle)) / 9 + 1);
    storm_end(aged - 16, aged + SWEEP_BOUND_CYCLES, egress_time);
    starve_check("sweep starve", waiting_ctx, base + 2, SWEEP_BOUND_CYCLES, egress_time);
    reg_expect(REG_TIMEOUT_COUNT, 1, "TIMEOUT_COUNT after the starved timeout");

    // One context in each lane at one bank index waits from the same cycle,
    // so their timeouts fall on consecutive visits of one group while the
    // lane traffic delays the parked writes. Each other timeout adds
    // SWEEP_TIMEOUT_CYCLES to the bound.
    for (int lane = 0; lane < 4; lane++) begin
      group_ctx[lane] = 9'(9'h0A4 + lane);
      send(lane, group_ctx[lane], 32'h0000_0500);
      send(lane, group_ctx[lane], 32'h0000_0502);
    end
    wait_all_sent();
    aged  = aged_cycle(group_ctx[0], 32'h0000_0502);
    bound = SWEEP_BOUND_CYCLES + 3 * SWEEP_TIMEOUT_CYCLES;
    storm_begin(int'(aged + bound + 300 - longint'(cycle)) / 9 + 1);
    storm_end(aged - 16, aged + bound, egress_time);
    for (int lane = 0; lane < 4; lane++) begin
      starve_check("timeouts in one group", group_ctx[lane], 32'h0000_0502, bound, egress_time);
    end
    reg_expect(REG_TIMEOUT_COUNT, 5, "TIMEOUT_COUNT after the timeouts in one group");

    // No header traffic once 16 contexts in four groups wait from nearly the
    // same cycle, so timeouts follow each other on consecutive visits
    egress_time = 0;
    for (int g = 0; g < 4; g++) begin
      for (int lane = 0; lane < 4; lane++) begin
        send(lane, 9'(9'h0C0 + 4 * g + lane), 32'h0000_0700);
        send(lane, 9'(9'h0C0 + 4 * g + lane), 32'h0000_0702);
      end
    end
    wait_all_sent();
    for (int g = 0; g < 4; g++) begin
      for (int lane = 0; lane < 4; lane++) begin
        wait_delivered(9'(9'h0C0 + 4 * g + lane), 32'h0000_0700, 400, "timeouts in a row");
        wait_time   = u_score.delivery_of(9'(9'h0C0 + 4 * g + lane), 32'h0000_0700) -
                      u_score.arrival_of(9'(9'h0C0 + 4 * g + lane), 32'h0000_0700) - 4;
        egress_time = (wait_time > egress_time) ? wait_time : egress_time;
      end
    end
    for (int g = 0; g < 4; g++) begin
      for (int lane = 0; lane < 4; lane++) begin
        starve_check("timeouts in a row", 9'(9'h0C0 + 4 * g + lane), 32'h0000_0702,
                     512 + 15 * SWEEP_QUIET_TIMEOUT_CYCLES, egress_time);
      end
    end
    drain_and_check(1'b1, 1'b0);
    reg_expect(REG_TIMEOUT_COUNT, 21, "TIMEOUT_COUNT after the timeouts in a row");

    // Every lane 0 visit last in its group
    last_visit_timeouts();
    drain_and_check(1'b1, 1'b0);
    reg_expect(REG_TIMEOUT_COUNT, 37, "TIMEOUT_COUNT after the last visits");
  endtask

  // ---------------------------------------------------------------------------

  // Core resets asserted 0 to 10 cycles after headers start on all four
  // planes, which covers every beat of a cell with the two-flop release. After
  // each one the block must return all credits with zero counters, and the
  // next cells of the same contexts must be delivered with no extra cell.
  task automatic reset_phase_sweep();
    logic [8:0] ctx;
    longint     at;
    for (int phase = 0; phase <= 10; phase++) begin
      at = cycle + 4;
      for (int plane = 0; plane < PLANES; plane++) begin
        ctx = 9'(9'h041 + 9'h05B * plane);
        send(plane, ctx, 32'd500, at + plane % 2);
        send(plane, ctx, 32'd501, at + plane % 2);
      end
      wait (cycle >= at + phase);
      @(posedge core_clk);
      #(core_period * 0.4);
      core_rst_n = 1'b0;
      wait_cycles(6);
      release_core();
      wait_ready();
      reg_expect(REG_DROP_COUNT, 0, $sformatf("DROP_COUNT after reset at phase %0d", phase));
      reg_expect(REG_DUP_COUNT, 0, $sformatf("DUP_COUNT after reset at phase %0d", phase));
      reg_expect(REG_TIMEOUT_COUNT, 0, $sformatf("TIMEOUT_COUNT after reset at phase %0d", phase));
      if (u_score.delivered_cells != 0) begin
        bench_fail($sformatf("cell delivered after core reset at phase %0d", phase));
      end
      for (int plane = 0; plane < PLANES; plane++) begin
        send(plane, 9'(9'h041 + 9'h05B * plane), 32'd700);
      end
      wait_all_sent();
      for (int plane = 0; plane < PLANES; plane++) begin
        wait_delivered(9'(9'h041 + 9'h05B * plane), 32'd700, 500, "cell after core reset");
      end
      quiesce();
      if (u_score.delivered_cells != PLANES) begin
        bench_fail($sformatf("%0d cells delivered after core reset at phase %0d, expected %0d",
                             u_score.delivered_cells, phase, PLANES));
      end
      reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT after the cells behind a reset");
      reg_expect(REG_DUP_COUNT, 0, "DUP_COUNT after the cells behind a reset");
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic        slverr;
    cell_t       early;
    int          ticket;
    start_up();
    wait_ready();
    reg_write(REG_TIMEOUT, 120);
    reg_write(REG_WEIGHTS, 32'h0000_0302);
    pick_contexts(16, 8);
    gen_copy = 50;
    fork
      generator();
    join_none
    u_sink.mode    = READY_RANDOM;
    u_sink.percent = 70;
    gen_on = 1'b1;
    wait_cycles(700);

    // Core reset alone, asserted between clock edges in mid-traffic, while a
    // counter read waits for the core. The read may end with PSLVERR or with
    // a copy taken after the reset, which is zero.
    gen_on = 1'b0;
    ticket = u_apb.post(1'b0, REG_DUP_COUNT, 32'h0, 1'b0, 0);
    wait (apb_psel === 1'b1 && apb_penable === 1'b1);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    wait (u_apb.finished >= ticket);
    if (u_apb.result_data !== 32'h0 || $isunknown(u_apb.result_error)) begin
      bench_fail($sformatf("counter read across a core reset: PSLVERR %b PRDATA 0x%08h",
                           u_apb.result_error, u_apb.result_data));
    end
    $display("counter read across a core reset: PSLVERR %b", u_apb.result_error);
    wait_cycles(64);
    if (presetn !== 1'b1) begin
      bench_fail("APB reset moved with the core reset");
    end

    // Header, eg_ready and an APB transfer in the first cycle after release
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n  = 1'b1;
    early       = cell_pattern::make(9'h0E5, 32'd77, 1, SEND_NOT_READY, 0);
    push(1, early);
    u_sink.mode = READY_HIGH;
    apb_read(REG_DROP_COUNT, data, slverr);
    if (slverr !== 1'b1 || data !== 32'h0) begin
      bench_fail($sformatf("counter read while the core initializes: PSLVERR %b PRDATA 0x%08h", slverr, data));
    end
    local_wait("counter read while the core initializes");
    apb_read(REG_STATUS, data, slverr);
    if (slverr !== 1'b0 || data !== 32'h0) begin
      bench_fail($sformatf("STATUS while the core initializes: PSLVERR %b PRDATA 0x%08h", slverr, data));
    end
    apb_write(REG_WEIGHTS, 32'h0000_0203, slverr);
    if (slverr !== 1'b0) begin
      bench_fail("WEIGHTS write while the core initializes: PSLVERR");
    end
    local_wait("WEIGHTS write while the core initializes");

    // Buffer emptied, counters zero, TIMEOUT kept, the new WEIGHTS in use
    wait_ready();
    reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT after core reset");
    reg_expect(REG_DUP_COUNT, 0, "DUP_COUNT after core reset");
    reg_expect(REG_TIMEOUT_COUNT, 0, "TIMEOUT_COUNT after core reset");
    reg_expect(REG_TIMEOUT, 120, "TIMEOUT kept over core reset");
    reg_expect(REG_WEIGHTS, 32'h0000_0203, "WEIGHTS written while the core initializes");
    if (u_score.delivered_cells != 0) begin
      bench_fail("cells delivered after core reset without traffic");
    end
    weights_check(3, 2, 1);
    timeout_check(120, 9'h0C7);
    header_without_credit(2, 9'h03E);

    u_sink.mode    = READY_RANDOM;
    u_sink.percent = 70;
    gen_on = 1'b1;
    wait_cycles(800);
    drain_and_check(1'b1, 1'b0);
    if (u_score.no_credit != 1 || u_score.not_ready != 1) begin
      bench_fail("core reset run lost track of its directed headers");
    end

    u_sink.mode = READY_HIGH;
    reset_phase_sweep();
  endtask

  // ---------------------------------------------------------------------------

  // presetn is asserted between pclk edges; a transfer attempted meanwhile must
  // not complete, and the first transfer starts in the cycle of the release.
  task automatic apb_reset_pulse(input bit write_first = 1'b0);
    logic [31:0] data;
    logic        slverr;
    bit          completed;
    int          ticket;
    int          first_waits;
    @(posedge pclk);
    #3;
    presetn = 1'b0;
    apb_attempt(REG_ID, 3, completed);
    if (completed) begin
      bench_fail("APB transfer completed while presetn was low");
    end
    @(posedge pclk);
    #2;
    presetn       = 1'b1;
    timeout_floor = (timeout_floor < TIMEOUT_DEFAULT) ? timeout_floor : TIMEOUT_DEFAULT;
    if (write_first) begin
      ticket = u_apb.post(1'b1, REG_WEIGHTS, 32'h0000_0204, 1'b1, 0);
      wait (u_apb.finished >= ticket);
      first_waits = u_apb.wait_states;
      if (u_apb.result_error !== 1'b0) begin
        bench_fail("WEIGHTS write in the first cycle after APB reset: PSLVERR");
      end
      reg_expect(REG_WEIGHTS, 32'h0000_0204, "WEIGHTS written in the first cycle after APB reset");
    end else begin
      apb_read(REG_WEIGHTS, data, slverr, 1'b1);
      first_waits = u_apb.wait_states;
      if (slverr !== 1'b0 || data !== WEIGHTS_DEFAULT) begin
        bench_fail($sformatf("WEIGHTS after APB reset: PSLVERR %b 0x%08h", slverr, data));
      end
    end

    // The register file leaves reset two or three pclk edges after the pin
    // rises, and PREADY comes from a flop, so the first transfer cannot
    // complete before the fourth edge (two wait states).
    if (first_waits < 2) begin
      bench_fail($sformatf("APB transfer completed %0d edges after presetn rose", first_waits + 2));
    end
    $display("first transfer after APB reset: %0d wait states", first_waits);
    reg_expect(REG_TIMEOUT, TIMEOUT_DEFAULT, "TIMEOUT after APB reset");
  endtask

  task automatic run_apb_reset();
    logic [31:0] dup_before;
    logic [31:0] dup_after;
    start_up();
    wait_ready();
    pick_contexts(12, 6);
    fork
      generator();
    join_none
    u_sink.mode    = READY_RANDOM;
    u_sink.percent = 80;
    gen_on = 1'b1;
    wait_cycles(300);

    // After one configuration write
    reg_write(REG_WEIGHTS, 32'h0000_0302);
    reg_read(REG_DUP_COUNT, dup_before);
    apb_reset_pulse();
    reg_read(REG_DUP_COUNT, dup_after);
    if (dup_after < dup_before) begin
      bench_fail($sformatf("DUP_COUNT fell from %0d to %0d over an APB reset", dup_before, dup_after));
    end
    wait_cycles(200);
    quiesce();
    weights_check(1, 1, 2);

    // After two configuration writes
    u_sink.mode = READY_RANDOM;
    gen_on = 1'b1;
    wait_cycles(200);
    reg_write(REG_TIMEOUT, 511);
    reg_write(REG_WEIGHTS, 32'h0000_0302);
    apb_reset_pulse();
    wait_cycles(200);
    quiesce();
    weights_check(1, 1, 0);
    timeout_check(TIMEOUT_DEFAULT, 9'h0D3);

    // A write in the first cycle after the release wins over the defaults
    u_sink.mode = READY_RANDOM;
    gen_on = 1'b1;
    wait_cycles(200);
    apb_reset_pulse(1'b1);
    wait_cycles(100);
    quiesce();
    weights_check(4, 2, 3);

    u_sink.mode = READY_RANDOM;
    gen_on = 1'b1;
    wait_cycles(400);
    drain_and_check(1'b1, 1'b0);
  endtask

  // ---------------------------------------------------------------------------

  // Eight contexts have numbers 2 to 16 present and 1 missing. The missing
  // numbers arrive four at a time in one cycle, so 128 pointers are released
  // within ten cycles, and a slide over present cells follows while they wait.
  task automatic run_catchup();
    logic [8:0]  ctx[8];
    logic [31:0] base[8];
    logic [8:0]  slide_ctx;
    logic [31:0] slide_base;
    longint      at;
    longint      worst;
    longint      wait_time;
    start_up();
    wait_ready();
    u_sink.mode = READY_HIGH;
    for (int i = 0; i < 8; i++) begin
      ctx[i]  = 9'(8'h10 * i + i + 9'h040 * (i % 2));
      base[i] = 32'h0000_1000 * i + 32'hFF8;
      send(i % 4, ctx[i], base[i]);
    end
    slide_ctx  = 9'h13B;
    slide_base = 32'h0000_0440;
    send(0, slide_ctx, slide_base);
    wait_all_sent();
    for (int n = 2; n <= 15; n++) begin
      send(1 + n % 3, slide_ctx, slide_base + n);
    end
    for (int n = 2; n <= 16; n++) begin
      for (int i = 0; i < 8; i++) begin
        send(1 + (n + i) % 3, ctx[i], base[i] + n);
      end
    end
    wait_all_sent();
    wait_cycles(40);

    // Catch-up burst, then the slide while the release queue is full
    at = cycle + 4;
    for (int i = 0; i < 8; i++) begin
      send(i % 4, ctx[i], base[i] + 1, at + 9 * (i / 4));
    end
    send(0, slide_ctx, slide_base + 20, at + 18);
    wait_all_sent();
    for (int n = 16; n <= 19; n++) begin
      send(n % 4, slide_ctx, slide_base + n);
    end
    for (int i = 0; i < 8; i++) begin
      wait_delivered(ctx[i], base[i] + 16, 2000, "catch-up run");
    end
    wait_delivered(slide_ctx, slide_base + 20, 2000, "slide behind the catch-up");

    // A released run waits for the cells ahead of it, two cycles each
    worst = 0;
    for (int i = 0; i < 8; i++) begin
      wait_time = u_score.delivery_of(ctx[i], base[i] + 16) - u_score.arrival_of(ctx[i], base[i] + 1);
      worst     = (wait_time > worst) ? wait_time : worst;
    end
    $display("catch-up: last released cell left %0d cycles after its run was completed", worst);
    if (worst > 2 * (8 * 16 + 14) + 64) begin
      bench_fail($sformatf("catch-up: a released cell waited %0d cycles", worst));
    end
    drain_and_check(1'b0, 1'b1);
    if (u_score.given_up(slide_ctx) != 1) begin
      bench_fail($sformatf("slide context gave up %0d numbers, expected 1", u_score.given_up(slide_ctx)));
    end
  endtask

  // ---------------------------------------------------------------------------

  task automatic run_backpressure();
    int waited;
    start_up();
    wait_ready();
    reg_write(REG_TIMEOUT, TIMEOUT_MIN);
    pick_contexts(16, 8);
    gen_copy  = 60;
    gen_batch = 3;
    fork
      generator();
    join_none
    u_sink.mode = READY_HIGH;
    gen_on = 1'b1;
    wait_cycles(300);

    // Egress closed until every plane is out of credit, then for longer than
    // the timeout
    u_sink.mode = READY_LOW;
    waited = 0;
    while (waited < 4000 && (held(0) + held(1) + held(2) + held(3)) != 0) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if ((held(0) + held(1) + held(2) + held(3)) != 0) begin
      bench_fail("buffer never filled with the egress closed");
    end
    wait_cycles(TIMEOUT_MIN * 16 * 2);
    u_sink.mode = READY_HIGH;
    wait_cycles(1500);
    quiesce();
    starved_copies();
    drain_and_check(1'b1, 1'b1);
  endtask

  // Every plane is brought down to one credit with the egress closed, then
  // four copies of one number spend the last credits in one cycle. The three
  // duplicates return their credits together and the senders spend them at
  // once, so several receivers wait for a free cell in the same cycles.
  task automatic starved_copies();
    logic [8:0] copy_ctx;
    logic [8:0] fill_ctx[4];
    int         quiet;
    int         waited;
    bit         settled;
    longint     at;
    copy_ctx = 9'h1B9;
    for (int plane = 0; plane < PLANES; plane++) begin
      fill_ctx[plane] = 9'(9'h0B4 + plane);
    end
    for (int trial = 0; trial < 4; trial++) begin
      u_sink.mode = READY_LOW;
      quiet  = 0;
      waited = 0;
      while (quiet < 100 && waited < 6000) begin
        @(posedge core_clk);
        waited  = waited + 1;
        settled = (fab_credit === 4'b0000);
        for (int plane = 0; plane < PLANES; plane++) begin
          settled = settled && held(plane) == 1 && pending(plane) == 0;
          if (held(plane) > 1 && pending(plane) == 0) begin
            send(plane, fill_ctx[plane], next_number[fill_ctx[plane]]);
            next_number[fill_ctx[plane]] = next_number[fill_ctx[plane]] + 1;
          end
        end
        quiet = settled ? quiet + 1 : 0;
      end
      if (quiet < 100) begin
        bench_fail("planes never settled at one credit each");
      end
      at = cycle + 4 + trial;
      for (int number = 0; number < 4; number++) begin
        for (int plane = 0; plane < PLANES; plane++) begin
          send((plane + trial) % PLANES, copy_ctx, next_number[copy_ctx] + number, at);
        end
      end
      next_number[copy_ctx] = next_number[copy_ctx] + 4;
      wait_cycles(200);
      quiesce();
    end
  endtask

  // ---------------------------------------------------------------------------

  // The functional oscillators are stopped, so the block can only come up
  // if both domains take scan_clk and the resets pass the bypassed
  // synchronizers. scan_mode changes while every clock is low.
  task automatic scan_clock_check();
    core_rst_n  = 1'b0;
    presetn     = 1'b0;
    func_clocks = 1'b0;
    repeat (2) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_mode = 1'b1;
    repeat (3) @(posedge scan_clk);
    #2;
    presetn    = 1'b1;
    core_rst_n = 1'b1;
    wait_ready();
    reg_expect(REG_ID, ID_VALUE, "ID in scan mode");
    reg_expect(REG_STATUS, 32'h1, "STATUS in scan mode");
    reg_expect(REG_TIMEOUT, TIMEOUT_DEFAULT, "TIMEOUT in scan mode");

    // Back to functional mode, with both resets held across the switch
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    repeat (2) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_mode   = 1'b0;
    func_clocks = 1'b1;
  endtask

  // Reads of every counter in every order, separated by zero to four idle
  // pclk cycles, so that the copy in the core is sampled at every phase of
  // pclk against core_clk. Copies keep DUP_COUNT moving meanwhile, because
  // the counter unit is clocked only while it has an event or a handshake.
  bit copy_traffic = 1'b0;
  int copies       = 0;

  task automatic counter_read_orders(input logic [31:0] drop_value, input logic [31:0] dup_value,
                                     input logic [31:0] timeout_value);
    logic [11:0] order[6][3];
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] last_dup;
    logic        slverr;
    int          gap;
    order = '{'{REG_DROP_COUNT, REG_DUP_COUNT, REG_TIMEOUT_COUNT},
              '{REG_DROP_COUNT, REG_TIMEOUT_COUNT, REG_DUP_COUNT},
              '{REG_DUP_COUNT, REG_DROP_COUNT, REG_TIMEOUT_COUNT},
              '{REG_DUP_COUNT, REG_TIMEOUT_COUNT, REG_DROP_COUNT},
              '{REG_TIMEOUT_COUNT, REG_DROP_COUNT, REG_DUP_COUNT},
              '{REG_TIMEOUT_COUNT, REG_DUP_COUNT, REG_DROP_COUNT}};
    copies       = 0;
    copy_traffic = 1'b1;
    fork
      begin
        logic [8:0] low;
        logic [8:0] high;
        for (int k = 0; copy_traffic; k++) begin
          while (pending(0) > 1 || pending(2) > 1) begin
            @(posedge core_clk);
          end
          low  = 9'(9'h1A0 + k % 8);
          high = 9'(9'h1A8 + k % 8);
          send(0, low, next_number[low]);
          send(1, low, next_number[low]);
          send(2, high, next_number[high]);
          send(3, high, next_number[high]);
          next_number[low]  = next_number[low] + 1;
          next_number[high] = next_number[high] + 1;
          copies = copies + 2;
        end
      end
    join_none

    gap      = 0;
    last_dup = dup_value;
    for (int round = 0; round < 2; round++) begin
      foreach (order[o]) begin
        for (int i = 0; i < 3; i++) begin
          addr = order[o][i];
          repeat (gap) @(posedge pclk);
          apb_read(addr, data, slverr, gap == 0);
          if (slverr !== 1'b0 ||
              (addr == REG_DROP_COUNT && data !== drop_value) ||
              (addr == REG_TIMEOUT_COUNT && data !== timeout_value) ||
              (addr == REG_DUP_COUNT && (data < last_dup || data > dup_value + copies))) begin
            bench_fail($sformatf("counter 0x%03h read after %0d idle cycles: PSLVERR %b PRDATA 0x%08h",
                                 addr, gap, slverr, data));
          end
          if (addr == REG_DUP_COUNT) begin
            last_dup = data;
          end
          gap = (gap + 1 + round) % 5;
        end
      end
    end
    copy_traffic = 1'b0;
    quiesce();
    dup_value = dup_value + copies;

    // Neighbours of the counter addresses
    reg_expect(REG_WEIGHTS, 32'h0000_0101, "WEIGHTS between counter reads");
    for (int offset = 1; offset < 4; offset++) begin
      reg_refused(1'b0, REG_DROP_COUNT + 12'(offset), 32'h0, "unaligned counter read");
      reg_refused(1'b0, REG_DUP_COUNT + 12'(offset), 32'h0, "unaligned counter read");
      reg_refused(1'b0, REG_TIMEOUT_COUNT + 12'(offset), 32'h0, "unaligned counter read");
    end
    reg_refused(1'b0, 12'h01C, 32'h0, "read after the last counter");
    reg_refused(1'b0, 12'h810, 32'h0, "aliased counter read");
    reg_expect(REG_DUP_COUNT, dup_value, "DUP_COUNT after refused reads");
    reg_expect(REG_TIMEOUT_COUNT, timeout_value, "TIMEOUT_COUNT after refused reads");
    reg_expect(REG_DROP_COUNT, drop_value, "DROP_COUNT after refused reads");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic        slverr;
    logic [8:0]  dup_ctx;
    logic [8:0]  slide_ctx;
    logic [31:0] base;

    scan_clock_check();

    // With the core held in reset
    start_up(1'b1);
    apb_read(REG_DROP_COUNT, data, slverr);
    if (slverr !== 1'b1 || data !== 32'h0) begin
      bench_fail($sformatf("counter read before core_ready: PSLVERR %b PRDATA 0x%08h", slverr, data));
    end
    apb_read(REG_STATUS, data, slverr);
    if (slverr !== 1'b0 || data !== 32'h0) begin
      bench_fail($sformatf("STATUS before core_ready: PSLVERR %b PRDATA 0x%08h", slverr, data));
    end
    apb_write(REG_TIMEOUT, 100, slverr);
    if (slverr !== 1'b0 || u_apb.wait_states != 1) begin
      bench_fail($sformatf("TIMEOUT write before core_ready: PSLVERR %b after %0d wait states",
                           slverr, u_apb.wait_states));
    end
    reg_expect(REG_TIMEOUT, 100, "TIMEOUT written before core_ready");
    release_core();
    wait_ready();

    // Map and reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    reg_expect(REG_TIMEOUT, 100, "TIMEOUT written before core_ready");
    reg_expect(REG_WEIGHTS, WEIGHTS_DEFAULT, "WEIGHTS reset value");
    reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT reset value");
    reg_expect(REG_DUP_COUNT, 0, "DUP_COUNT reset value");
    reg_expect(REG_TIMEOUT_COUNT, 0, "TIMEOUT_COUNT reset value");

    // Clamping and unused bits
    reg_write(REG_TIMEOUT, 39);
    reg_expect(REG_TIMEOUT, 40, "TIMEOUT 39");
    reg_write(REG_TIMEOUT, 0);
    reg_expect(REG_TIMEOUT, 40, "TIMEOUT 0");
    reg_write(REG_TIMEOUT, 32'h0000_0200);
    reg_expect(REG_TIMEOUT, 40, "TIMEOUT 0x200");
    reg_write(REG_TIMEOUT, 41);
    reg_expect(REG_TIMEOUT, 41, "TIMEOUT 41");
    reg_write(REG_TIMEOUT, 32'hFFFF_FFFF);
    reg_expect(REG_TIMEOUT, 511, "TIMEOUT all ones");
    reg_write(REG_WEIGHTS, 32'h0000_0000);
    reg_expect(REG_WEIGHTS, 32'h0000_0101, "WEIGHTS 0");
    reg_write(REG_WEIGHTS, 32'h0000_0F00);
    reg_expect(REG_WEIGHTS, 32'h0000_0F01, "WEIGHTS 0xF00");
    reg_write(REG_WEIGHTS, 32'h0000_00FA);
    reg_expect(REG_WEIGHTS, 32'h0000_010A, "WEIGHTS 0x0FA");
    reg_write(REG_WEIGHTS, 32'hFFFF_FFFF);
    reg_expect(REG_WEIGHTS, 32'h0000_0F0F, "WEIGHTS all ones");

    // Refused transfers change nothing
    reg_refused(1'b1, REG_ID, 32'h0, "write to ID");
    reg_refused(1'b1, REG_STATUS, 32'h0, "write to STATUS");
    reg_refused(1'b1, REG_DROP_COUNT, 32'h5, "write to DROP_COUNT");
    reg_refused(1'b1, REG_DUP_COUNT, 32'h5, "write to DUP_COUNT");
    reg_refused(1'b1, REG_TIMEOUT_COUNT, 32'h5, "write to TIMEOUT_COUNT");
    reg_refused(1'b0, 12'h01C, 32'h0, "unmapped read");
    reg_refused(1'b0, 12'h100, 32'h0, "unmapped read");
    reg_refused(1'b0, 12'hFFC, 32'h0, "unmapped read");
    reg_refused(1'b0, 12'h00A, 32'h0, "unaligned read");
    reg_refused(1'b1, 12'h009, 32'h0000_0033, "unaligned write");
    reg_refused(1'b1, 12'h808, 32'h0000_0033, "aliased write");
    reg_refused(1'b1, 12'h020, 32'h0000_0033, "unmapped write");
    reg_expect(REG_ID, ID_VALUE, "ID after refused write");
    reg_expect(REG_TIMEOUT, 511, "TIMEOUT after refused writes");
    reg_expect(REG_WEIGHTS, 32'h0000_0F0F, "WEIGHTS after refused writes");
    reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT after refused write");
    reg_expect(REG_DUP_COUNT, 0, "DUP_COUNT after refused write");

    // Counters, one event at a time
    reg_write(REG_TIMEOUT, TIMEOUT_MIN);
    reg_write(REG_WEIGHTS, WEIGHTS_DEFAULT);
    u_sink.mode = READY_HIGH;
    dup_ctx = 9'h151;
    base    = 32'h0000_0A00;
    send(0, dup_ctx, base);
    wait_all_sent();
    send(1, dup_ctx, base);
    wait_all_sent();
    wait_cycles(30);
    reg_expect(REG_DUP_COUNT, 1, "DUP_COUNT after a copy");
    send(2, dup_ctx, base - 1);
    wait_all_sent();
    wait_cycles(30);
    reg_expect(REG_DUP_COUNT, 2, "DUP_COUNT after a number behind the expected one");
    reg_expect(REG_DUP_COUNT, 2, "DUP_COUNT read twice");

    slide_ctx = 9'h07A;
    base      = 32'h0000_0FFE;
    send(0, slide_ctx, base);
    send(0, slide_ctx, base + 18);
    wait_all_sent();
    wait_cycles(30);
    reg_expect(REG_DROP_COUNT, 2, "DROP_COUNT after a slide by two");
    for (int n = 3; n <= 17; n++) begin
      send(n % 4, slide_ctx, base + n);
    end
    wait_delivered(slide_ctx, base + 18, 1000, "slide");
    header_without_credit(3, 9'h0B0);
    wait_cycles(30);
    reg_expect(REG_DROP_COUNT, 3, "DROP_COUNT after a header without credit");
    timeout_check(TIMEOUT_MIN, 9'h1F2);
    reg_expect(REG_TIMEOUT_COUNT, 1, "TIMEOUT_COUNT after one timeout");

    // Scheduling
    // Back-to-back configuration writes, so that each send starts as soon as
    // the handshake allows; only the last value may remain in the core
    quiesce();
    reg_write(REG_WEIGHTS, 32'h0000_0F0F);
    reg_write(REG_WEIGHTS, 32'h0000_0103);
    weights_check(3, 1, 3);
    quiesce();
    reg_write(REG_WEIGHTS, 32'h0000_0F0F);
    reg_write(REG_TIMEOUT, 45);
    reg_write(REG_WEIGHTS, 32'h0000_0402);
    weights_check(2, 4, 1);
    quiesce();
    priority_check();
    drain_and_check(1'b0, 1'b0);
    reg_expect(REG_DROP_COUNT, 3, "DROP_COUNT at the end");
    reg_expect(REG_DUP_COUNT, 2, "DUP_COUNT at the end");
    reg_expect(REG_TIMEOUT_COUNT, 1, "TIMEOUT_COUNT at the end");
    reg_write(REG_WEIGHTS, WEIGHTS_DEFAULT);
    counter_read_orders(3, 2, 1);
  endtask

  // ---------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Counterexample cases
  // ---------------------------------------------------------------------------

  logic [31:0] case_counts[3];
  longint      case_start;

  task automatic case_begin();
    wait_all_sent();
    wait_cycles(20);
    reg_read(REG_DROP_COUNT, case_counts[0]);
    reg_read(REG_DUP_COUNT, case_counts[1]);
    reg_read(REG_TIMEOUT_COUNT, case_counts[2]);
    case_start = cycle + 8;
  endtask

  task automatic case_cell(input int at, input int plane, input logic [8:0] ctx,
                           input logic [31:0] number);
    send(plane, ctx, number, case_start + at);
  endtask

  task automatic case_delivered(input string name, input logic [8:0] ctx,
                                input logic [31:0] numbers[$], input logic [31:0] absent[$]);
    foreach (numbers[i]) begin
      wait_delivered(ctx, numbers[i], 3000, name);
      if (i > 0 && u_score.delivery_of(ctx, numbers[i]) <= u_score.delivery_of(ctx, numbers[i - 1])) begin
        bench_fail($sformatf("%s: ctx 0x%03h number %0d left before %0d", name, ctx,
                             numbers[i], numbers[i - 1]));
      end
    end
    foreach (absent[i]) begin
      if (u_score.is_delivered(ctx, absent[i])) begin
        bench_fail($sformatf("%s: ctx 0x%03h number %0d delivered", name, ctx, absent[i]));
      end
    end
  endtask

  task automatic case_deliver_by(input string name, input int by, input logic [8:0] ctx,
                                 input logic [31:0] number);
    wait_delivered(ctx, number, by + 100, name);
    if (u_score.delivery_of(ctx, number) - case_start >= by) begin
      bench_fail($sformatf("%s: ctx 0x%03h number %0d left in cycle %0d, expected before %0d", name,
                           ctx, number, u_score.delivery_of(ctx, number) - case_start, by));
    end
  endtask

  task automatic case_counters(input string name, input int drop, input int dup, input int timeouts);
    logic [31:0] now[3];
    wait_cycles(40);
    reg_read(REG_DROP_COUNT, now[0]);
    reg_read(REG_DUP_COUNT, now[1]);
    reg_read(REG_TIMEOUT_COUNT, now[2]);
    if (now[0] - case_counts[0] != drop || now[1] - case_counts[1] != dup ||
        now[2] - case_counts[2] != timeouts) begin
      bench_fail($sformatf("%s: drop %0d dup %0d timeout %0d, expected %0d %0d %0d", name,
                           now[0] - case_counts[0], now[1] - case_counts[1],
                           now[2] - case_counts[2], drop, dup, timeouts));
    end
  endtask

  // Cases with the cycles of the model-checking counterexamples (window 16).
  // Each context keeps the lane and queue of the case's own context.
  task automatic counterexample_cases();
    case_begin();
    case_cell(0, 0, 9'h005, 101);
    case_cell(1, 2, 9'h005, 100);
    case_cell(2, 3, 9'h005, 102);
    case_delivered("behind copy", 9'h005, '{101, 102}, '{100});
    case_counters("behind copy", 0, 1, 0);

    case_begin();
    case_cell(0, 2, 9'h045, 100);
    case_delivered("unwritten read", 9'h045, '{100}, '{});
    case_counters("unwritten read", 0, 0, 0);

    case_begin();
    case_cell(0, 2, 9'h108, 100);
    case_cell(2, 1, 9'h108, 100);
    case_delivered("write back bypass", 9'h108, '{100}, '{});
    case_counters("write back bypass", 0, 1, 0);

    case_begin();
    case_cell(0, 2, 9'h085, 100);
    case_cell(9, 1, 9'h085, 102);
    case_deliver_by("lost tail", 100, 9'h085, 100);
    case_delivered("lost tail", 9'h085, '{100, 102}, '{101});
    case_counters("lost tail", 0, 0, 1);

    case_begin();
    case_cell(0, 0, 9'h0C5, 101);
    case_cell(1, 2, 9'h0C5, 100);
    case_cell(20, 2, 9'h0C5, 103);
    case_cell(21, 3, 9'h0C5, 118);
    case_deliver_by("slide run", 200, 9'h0C5, 103);
    case_delivered("slide run", 9'h0C5, '{101, 103, 118}, '{100, 102});
    case_counters("slide run", 1, 1, 14);
  endtask

  // Directed forms of the model-checking counterexamples
  task automatic run_model_cases();
    logic [8:0]  ctx;
    logic [8:0]  runs_ctx[4];
    logic [31:0] runs_base[4];
    logic [8:0]  filler;
    logic [31:0] base;
    longint      at;
    start_up();
    wait_ready();
    reg_write(REG_TIMEOUT, TIMEOUT_MIN);
    u_sink.mode = READY_HIGH;
    counterexample_cases();

    // Slide while many runs wait to be released
    ctx  = 9'h0C9;
    base = 32'h0000_0FF0;
    for (int i = 0; i < 4; i++) begin
      runs_ctx[i]  = 9'(9'h021 + 9'h044 * i);
      runs_base[i] = 32'h0000_0800 + 32'h40 * i;
      send(i, runs_ctx[i], runs_base[i]);
    end
    send(0, ctx, base);
    wait_all_sent();
    for (int i = 0; i < 4; i++) begin
      for (int n = 2; n <= 16; n++) begin
        send((i + n) % 4, runs_ctx[i], runs_base[i] + n);
      end
    end
    for (int n = 3; n <= 15; n++) begin
      send(n % 4, ctx, base + n);
    end
    wait_all_sent();
    wait_cycles(20);
    at = cycle + 4;
    for (int i = 0; i < 4; i++) begin
      send(i, runs_ctx[i], runs_base[i] + 1, at);
    end
    send(1, ctx, base + 18, at + 9);
    wait_all_sent();
    send(2, ctx, base + 16);
    send(3, ctx, base + 17);
    wait_delivered(ctx, base + 18, 2000, "slide with runs waiting");

    // Slide whose new expected number begins a present run. The sliding cell
    // is the last of its context, so only the slide itself can release the
    // run before the timeout.
    ctx  = 9'h1E6;
    base = 32'h0000_5FFD;
    send(1, ctx, base);
    for (int n = 2; n <= 16; n++) begin
      send(1, ctx, base + n);
    end
    send(1, ctx, base + 17);
    wait_all_sent();
    wait_delivered(ctx, base + 17, 2000, "slide onto a present run");
    if (u_score.delivery_of(ctx, base + 17) - u_score.arrival_of(ctx, base + 17) > 200) begin
      bench_fail($sformatf("run behind a slide left %0d cycles after the sliding cell arrived",
                           u_score.delivery_of(ctx, base + 17) - u_score.arrival_of(ctx, base + 17)));
    end
    send(0, ctx, base + 1);

    // Egress stall longer than the timeout with a context waiting
    ctx    = 9'h0AE;
    base   = 32'h0000_3000;
    filler = 9'h14D;
    wait_all_sent();
    wait_cycles(100);
    send(0, ctx, base);
    send(0, ctx, base + 2);
    wait_all_sent();
    u_sink.mode = READY_LOW;
    for (int n = 0; n < 16; n++) begin
      send(1 + n % 3, filler, next_number[filler] + n);
    end
    next_number[filler] = next_number[filler] + 16;
    wait_all_sent();
    wait_cycles(TIMEOUT_MIN * 16 * 2);
    u_sink.mode = READY_HIGH;
    wait_cycles(200);
    send(3, ctx, base + 1);
    wait_delivered(ctx, base + 2, 1000, "egress stall longer than the timeout");

    // Slide against a header of the same context in the same cycle or up to
    // three cycles before it. The sliding cell takes the slot of the last
    // number it passes over, and that number arrives in the other header, so
    // its pointer comes through the bypass.
    slides_next_to_marks();

    // Sweep next to headers of the same context
    ctx  = 9'h188;
    base = 32'h0000_0FFA;
    send(0, ctx, base);
    send(0, ctx, base + 2);
    wait_all_sent();
    wait_cycles(TIMEOUT_MIN * 16 - 80);
    for (int n = 0; n < 80; n++) begin
      send(n % 2, ctx, (n % 8 == 7) ? base + 3 + n / 8 : base + 2);
    end
    wait_all_sent();
    drain_and_check(1'b0, 1'b0);
  endtask

  // ---------------------------------------------------------------------------

  task automatic run_random();
    logic [31:0] data;
    logic [31:0] last_dup;
    int          phase_cycles;
    start_up();
    wait_ready();
    pick_contexts(4 + draw(40), 1 + draw(16));
    gen_loss  = draw(12);
    gen_copy  = draw(100);
    gen_batch = 1 + draw(6);
    gen_depth = 1 + draw(3);
    $display("random: %0d contexts, loss %0d per mille, copies %0d%%, batch %0d, depth %0d",
             gen_ctx.size(), gen_loss, gen_copy, gen_batch, gen_depth);
    fork
      generator();
    join_none
    gen_on   = 1'b1;
    last_dup = 0;
    for (int phase = 0; phase < 6; phase++) begin
      case (draw(4))
        0: u_sink.mode = READY_HIGH;
        1: begin
          u_sink.mode    = READY_RANDOM;
          u_sink.percent = 30 + draw(70);
        end
        2: u_sink.mode = READY_STALLS;
        default: u_sink.mode = READY_LOW;
      endcase
      if (draw(2) == 0) begin
        reg_write(REG_TIMEOUT, TIMEOUT_MIN + draw(40));
      end
      if (draw(2) == 0) begin
        reg_write(REG_WEIGHTS, {20'd0, 4'(draw(16)), 4'd0, 4'(draw(16))});
      end
      reg_read(REG_DUP_COUNT, data);
      if (data < last_dup) begin
        bench_fail("DUP_COUNT fell during traffic");
      end
      last_dup     = data;
      phase_cycles = 300 + draw(700);
      wait_cycles(phase_cycles);
    end
    drain_and_check(1'b0, 1'b0);
  endtask

  // ===========================================================================
  // Run selection and watchdog
  // ===========================================================================

  int watchdog_cycles = 60000;

  initial begin
    wait (started);
    case (test_name)
      "workload":     watchdog_cycles = 40000;
      "sweep_race":   watchdog_cycles = 20000;
      default:        watchdog_cycles = 30000;
    endcase
    wait (cycle > watchdog_cycles);
    $display("BENCH FAIL: watchdog after %0d cycles in run %s", watchdog_cycles, test_name);
    $display("  credits %0d %0d %0d %0d, queued %0d %0d %0d %0d, delivered %0d of %0d accepted, last at cycle %0d",
             held(0), held(1), held(2), held(3), pending(0), pending(1), pending(2), pending(3),
             u_score.delivered_cells, u_score.accepted, u_score.last_delivery);
    u_score.report_waiting(8);
    $finish;
  end

  initial begin
    wait (started);
    $display("run %s seed %0d", test_name, seed);
    case (test_name)
      "workload":     run_workload();
      "lane_burst":   run_lane_burst();
      "loss":         run_loss();
      "sweep_race":   run_sweep_race();
      "sweep_starve": run_sweep_starve();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "catchup":      run_catchup();
      "backpressure": run_backpressure();
      "registers":    run_registers();
      "model_cases":  run_model_cases();
      "random":       run_random();
      default:        bench_fail($sformatf("no run named %s", test_name));
    endcase
    errors = errors + u_score.errors + u_apb.errors +
             u_sender0.errors + u_sender1.errors + u_sender2.errors + u_sender3.errors;
    $display("run %s ended at cycle %0d", test_name, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
