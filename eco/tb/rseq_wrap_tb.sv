// =============================================================================
// rseq_wrap_tb.sv: timeout of a context past the age wrap
// =============================================================================

`timescale 1ns / 1ps

module rseq_wrap_tb
  import rseq_tb_pkg::*;
#(
  // Width of the stored age stamp: 10 in release 1.2, 12 in rseq_eco1
  parameter int STAMP_BITS = 10
);

  // ===========================================================================
  // Limits
  // ===========================================================================

  // A timeout release enters the release FIFO within the sweep round
  // (SWEEP_BOUND_CYCLES) of the sweep first being able to see a 12-bit age at
  // TIMEOUT. An overdue visit adds the visit made again, which compares at
  // most 120 cycles after the cycle that follows the overdue write back, so
  // 122 cycles after the overdue compare.
  localparam int REVISIT_CYCLES = 120 + 2;
  localparam int WRAP_BOUND     = SWEEP_BOUND_CYCLES + REVISIT_CYCLES;
  localparam int AGE_RANGE      = 1024;
  localparam int TICK_CYCLES    = 16;
  localparam int WATCHDOG       = 45000;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real core_period = 0.889;
  real pclk_period = 10.0;

  logic core_clk   = 1'b0;
  logic pclk       = 1'b0;
  logic scan_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn    = 1'b0;

  string       test_name;
  logic [31:0] cycle = 0;

  always #(core_period / 2.0) core_clk = ~core_clk;
  always #(pclk_period / 2.0) pclk = ~pclk;
  always #5.0 scan_clk = ~scan_clk;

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
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_sender
    rseq_tb_sender #(.PLANE(plane)) u_sender (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .cycle      (cycle),
      .fab_valid  (fab_valid[plane]),
      .fab_head   (fab_head[plane]),
      .fab_data   (fab_data[plane]),
      .fab_credit (fab_credit[plane]),
      .send_kind  (send_kind[plane]),
      .held       (sender_held[plane]),
      .finished   (sender_finished[plane])
    );
  end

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
  // Helpers
  // ===========================================================================

  int errors = 0;

  task automatic bench_fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Polls and bank writes fall a quarter period after the rising edge, clear
  // of the edge's own updates and of the tick sampled at the falling edge.
  task automatic step();
    @(posedge core_clk);
    #(core_period / 4.0);
  endtask

  function automatic bit credits_home();
    return sender_held[0] == PLANE_CREDIT && sender_held[1] == PLANE_CREDIT &&
           sender_held[2] == PLANE_CREDIT && sender_held[3] == PLANE_CREDIT;
  endfunction

  function automatic bit senders_idle();
    for (int plane = 0; plane < PLANES; plane++) begin
      if (pushed[plane] != sender_finished[plane]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic send(input int plane, input logic [8:0] ctx, input logic [31:0] number);
    pushed[plane] = pushed[plane] + 1;
    case (plane)
      0:       g_sender[0].u_sender.push(cell_pattern::make(ctx, number, plane, SEND_NORMAL, 0));
      1:       g_sender[1].u_sender.push(cell_pattern::make(ctx, number, plane, SEND_NORMAL, 0));
      2:       g_sender[2].u_sender.push(cell_pattern::make(ctx, number, plane, SEND_NORMAL, 0));
      default: g_sender[3].u_sender.push(cell_pattern::make(ctx, number, plane, SEND_NORMAL, 0));
    endcase
  endtask

  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int ticket;
    ticket = u_apb.post(write, addr, wdata, 1'b0, 0);
    wait (u_apb.finished >= ticket);
    rdata = u_apb.result_data;
    if (u_apb.result_error !== 1'b0) begin
      bench_fail($sformatf("APB %s 0x%03h: PSLVERR", write ? "write" : "read", addr));
    end
  endtask

  int timeout_floor = TIMEOUT_DEFAULT;

  task automatic set_timeout(input int ticks);
    logic [31:0] unused;
    reg_access(1'b1, REG_TIMEOUT, 32'(ticks), unused);
    timeout_floor = (ticks < timeout_floor) ? ticks : timeout_floor;
  endtask

  task automatic start_up();
    logic [31:0] status;
    int          waited;
    u_sink.mode = READY_HIGH;
    repeat (3) @(posedge pclk);
    #2;
    presetn = 1'b1;
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    waited = 0;
    while (!credits_home() && waited < 3000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    reg_access(1'b0, REG_STATUS, 32'h0, status);
    if (status !== 32'h1) begin
      bench_fail($sformatf("core not ready after reset, STATUS 0x%08h", status));
    end
  endtask

  task automatic wait_delivered(input logic [8:0] ctx, input logic [31:0] number, input int limit);
    int waited;
    waited = 0;
    while (!u_score.is_delivered(ctx, number) && waited < limit) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
  endtask

  // ===========================================================================
  // Age ticks and context entries
  // ===========================================================================

  // The bench keeps its own tick count from core reset, wider than either
  // stamp, from the increments of the low ten bits of the engine's counter.
  // The phase of the tick is not seen at the ports.
  longint ticks         = 0;
  longint tick_counted  = 0;
  logic [9:0] tick_seen = '0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      ticks     = 0;
      tick_seen = '0;
    end else if (dut.u_ctx.tick[9:0] != tick_seen) begin
      ticks        = ticks + longint'(10'(dut.u_ctx.tick[9:0] - tick_seen));
      tick_seen    = dut.u_ctx.tick[9:0];
      tick_counted = u_score.counted;
    end
  end

  function automatic logic [63:0] entry_of(input logic [8:0] ctx);
    case (ctx[1:0])
      2'd0:    return dut.u_ctx.u_ctx_bank0.u_ram.memory[ctx[8:2]];
      2'd1:    return dut.u_ctx.u_ctx_bank1.u_ram.memory[ctx[8:2]];
      2'd2:    return dut.u_ctx.u_ctx_bank2.u_ram.memory[ctx[8:2]];
      default: return dut.u_ctx.u_ctx_bank3.u_ram.memory[ctx[8:2]];
    endcase
  endfunction

  task automatic entry_write(input logic [8:0] ctx, input logic [63:0] word);
    case (ctx[1:0])
      2'd0:    dut.u_ctx.u_ctx_bank0.u_ram.memory[ctx[8:2]] = word;
      2'd1:    dut.u_ctx.u_ctx_bank1.u_ram.memory[ctx[8:2]] = word;
      2'd2:    dut.u_ctx.u_ctx_bank2.u_ram.memory[ctx[8:2]] = word;
      default: dut.u_ctx.u_ctx_bank3.u_ram.memory[ctx[8:2]] = word;
    endcase
  endtask

  // Stored stamp as a tick count: bits 37:28, and 40:39 above them in rseq_eco1
  function automatic logic [11:0] stored_stamp(input logic [8:0] ctx);
    logic [63:0] word;
    word = entry_of(ctx);
    return (STAMP_BITS == 12) ? {word[40:39], word[37:28]} : {2'b00, word[37:28]};
  endfunction

  // The word is written between clock edges. No header of the context is
  // sent meanwhile, and a visit before the timeout writes nothing back, so
  // the bank holds the only copy of the entry.
  task automatic stamp_write(input logic [8:0] ctx, input longint stamp);
    logic [63:0] word;
    word        = entry_of(ctx);
    word[37:28] = stamp[9:0];
    if (STAMP_BITS == 12) begin
      word[40:39] = stamp[11:10];
    end
    entry_write(ctx, word);
  endtask

  // The stamp of a context whose age is below one age range, as a full count
  function automatic longint full_stamp(input logic [8:0] ctx);
    logic [11:0] stamp;
    logic [9:0]  age;
    stamp = stored_stamp(ctx);
    age   = tick_seen - stamp[9:0];
    return ticks - longint'(age);
  endfunction

  // ===========================================================================
  // Waiting context and its release
  // ===========================================================================

  typedef struct {
    string       name;
    logic [8:0]  ctx;
    logic [31:0] number;
    int          timeout;
    longint      stamp;
    longint      aged;
    longint      visible;
    longint      released;
    longint      egress_time;
  } wait_t;

  int failures_late = 0;

  // Number + 1 is never sent, so the context waits on number + 2 from its
  // decision, three cycles after the header is on the pins.
  task automatic make_waiting(inout wait_t item);
    send(0, item.ctx, item.number);
    send(0, item.ctx, item.number + 2);
    wait_delivered(item.ctx, item.number, 400);
    while (u_score.arrival_of(item.ctx, item.number + 2) < 0) begin
      @(posedge core_clk);
    end
    wait_cycles(8);
    step();
    item.stamp       = full_stamp(item.ctx);
    item.egress_time = u_score.delivery_of(item.ctx, item.number) - u_score.arrival_of(item.ctx, item.number) - 4;
    if (STAMP_BITS == 12 && stored_stamp(item.ctx) != 12'(item.stamp)) begin
      bench_fail($sformatf("%s: ctx 0x%03h stores stamp 0x%03h, the tick count gives 0x%03h",
                           item.name, item.ctx, stored_stamp(item.ctx), 12'(item.stamp)));
    end
  endtask

  function automatic longint age_now(input wait_t item);
    return ticks - item.stamp;
  endfunction

  // The 12-bit age reaches TIMEOUT at the tick stamp + TIMEOUT, which for a
  // written stamp lies before the write.
  function automatic longint aged_cycle(input wait_t item);
    return tick_counted - (age_now(item) - item.timeout) * TICK_CYCLES;
  endfunction

  task automatic await_release(inout wait_t item, input int limit);
    int waited;
    waited = 0;
    while (!u_score.is_delivered(item.ctx, item.number + 2) && waited < limit) begin
      step();
      waited = waited + 1;
    end
    if (!u_score.is_delivered(item.ctx, item.number + 2)) begin
      bench_fail($sformatf("%s: ctx 0x%03h number %0d not released within %0d cycles",
                           item.name, item.ctx, item.number + 2, limit));
      return;
    end
    item.released = u_score.counted;
  endtask

  task automatic release_check(input wait_t item);
    longint late;
    longint after;
    late  = item.released - item.aged;
    after = item.released - item.visible;
    $display("wrap: %s: ctx 0x%03h TIMEOUT %0d: released %0d counted cycles after its 12-bit age reached TIMEOUT, %0d before the sweep could see it and %0d after (bound %0d + %0d to the egress), 12-bit age at release %0d ticks",
             item.name, item.ctx, item.timeout, late, late - after, after, WRAP_BOUND, item.egress_time,
             age_now(item));
    if (after > WRAP_BOUND + item.egress_time) begin
      failures_late = failures_late + 1;
      bench_fail($sformatf("wrap: %s: ctx 0x%03h released late: %0d counted cycles after its 12-bit age reached TIMEOUT, %0d after the sweep could see it, beyond %0d + %0d",
                           item.name, item.ctx, late, after, WRAP_BOUND, item.egress_time));
    end
    if (after < 0) begin
      bench_fail($sformatf("wrap: %s: ctx 0x%03h released before the sweep could see its age", item.name, item.ctx));
    end
    if (u_score.given_up(item.ctx) != 1) begin
      bench_fail($sformatf("wrap: %s: ctx 0x%03h gave up %0d numbers, expected 1",
                           item.name, item.ctx, u_score.given_up(item.ctx)));
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // The sweep is held off from before the age reaches TIMEOUT until the
  // 12-bit age has passed one age range by two ticks, as the pauses of many
  // other timeouts would. The hold forces the pause that a parked timeout
  // raises. The engine's own tick and stamp wrap here.
  task automatic run_hold();
    wait_t item;
    item         = '{"sweep held", 9'h0, 0, 0, 0, 0, 0, 0, 0};
    item.ctx     = 9'h0B5;
    item.number  = 32'h0000_0FFD;
    item.timeout = 511;
    set_timeout(item.timeout);
    force dut.u_ctx.sweep_paused = 1'b1;
    make_waiting(item);

    while (age_now(item) < item.timeout) begin
      step();
    end
    item.aged = tick_counted;
    while (age_now(item) < AGE_RANGE + 2) begin
      step();
    end
    if (u_score.is_delivered(item.ctx, item.number + 2)) begin
      bench_fail("wrap: sweep held: released while the sweep was held");
    end
    release dut.u_ctx.sweep_paused;
    item.visible = u_score.counted;
    $display("wrap: %s: sweep held from the stamp to a 12-bit age of %0d ticks (10-bit age %0d)",
             item.name, age_now(item), age_now(item) % AGE_RANGE);
    await_release(item, (AGE_RANGE + item.timeout) * TICK_CYCLES);
    release_check(item);
  endtask

  // The stamp of a waiting context is written back by whole age ranges and
  // two ticks, so its 12-bit age is past TIMEOUT while the 10-bit age reads
  // two ticks. In release 1.2 only the ten bits are stored.
  task automatic stamp_case(input string name, input logic [8:0] ctx, input int timeout, input int ranges);
    wait_t item;
    item         = '{name, 9'h0, 0, 0, 0, 0, 0, 0, 0};
    item.ctx     = ctx;
    item.number  = 32'h0000_0400 + 32'(ctx);
    item.timeout = timeout;
    set_timeout(timeout);
    make_waiting(item);

    step();
    item.stamp = ticks - longint'(ranges * AGE_RANGE + 2);
    stamp_write(item.ctx, item.stamp);
    item.visible = u_score.counted;
    item.aged    = aged_cycle(item);
    if (STAMP_BITS == 12 && stored_stamp(item.ctx) != 12'(item.stamp)) begin
      bench_fail($sformatf("%s: stamp write of ctx 0x%03h not seen", name, ctx));
    end
    $display("wrap: %s: stamp of ctx 0x%03h written for a 12-bit age of %0d ticks (10-bit age %0d)",
             name, ctx, age_now(item), age_now(item) % AGE_RANGE);
    await_release(item, (AGE_RANGE + timeout) * TICK_CYCLES);
    release_check(item);
    wait_cycles(64);
  endtask

  task automatic run_stamp();
    stamp_case("stamp one range", 9'h06E, 511, 1);
    stamp_case("stamp two ranges", 9'h131, 511, 2);
    stamp_case("stamp three ranges", 9'h1F3, TIMEOUT_MIN, 3);
  endtask

  // ===========================================================================
  // Drain and counters
  // ===========================================================================

  task automatic drain_check();
    logic [31:0] drop_count;
    logic [31:0] dup_count;
    logic [31:0] timeout_count;
    int          expected_dup;
    int          expected_given_up;
    int          waited;
    waited = 0;
    while (!(credits_home() && senders_idle()) && waited < 5000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (!credits_home()) begin
      bench_fail("credits not home after the run");
    end
    wait_cycles(16);
    reg_access(1'b0, REG_DROP_COUNT, 32'h0, drop_count);
    reg_access(1'b0, REG_DUP_COUNT, 32'h0, dup_count);
    reg_access(1'b0, REG_TIMEOUT_COUNT, 32'h0, timeout_count);
    u_score.final_check(timeout_floor, expected_dup, expected_given_up);
    $display("counters: DROP_COUNT %0d DUP_COUNT %0d TIMEOUT_COUNT %0d; expected given up %0d",
             drop_count, dup_count, timeout_count, expected_given_up);
    if (drop_count != 0 || int'(dup_count) != expected_dup || int'(timeout_count) != expected_given_up) begin
      bench_fail("counters differ from the scoreboard");
    end
  endtask

  initial begin
    wait (cycle > WATCHDOG);
    $display("BENCH FAIL: watchdog after %0d cycles in run %s", WATCHDOG, test_name);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "hold";
    end
    $display("run %s, stamp of %0d bits", test_name, STAMP_BITS);
    if ($bits(dut.u_ctx.tick) != STAMP_BITS) begin
      bench_fail($sformatf("bench set for a %0d-bit stamp, the engine counts %0d bits",
                           STAMP_BITS, $bits(dut.u_ctx.tick)));
    end
    start_up();
    case (test_name)
      "hold":  run_hold();
      "stamp": run_stamp();
      default: bench_fail($sformatf("no run named %s", test_name));
    endcase
    drain_check();
    errors = errors + u_score.errors + u_apb.errors + g_sender[0].u_sender.errors +
             g_sender[1].u_sender.errors + g_sender[2].u_sender.errors + g_sender[3].u_sender.errors;
    $display("run %s ended at cycle %0d, %0d late releases", test_name, cycle, failures_late);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
