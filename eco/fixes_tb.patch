--- a/tb/README.rst
+++ b/tb/README.rst
@@ -13,8 +13,9 @@
 written from the specification and the interface specification, not from the
 RTL. Four senders (``rseq_tb_sender``) keep a credit counter each, reset with
 ``core_rst_n``, and send a queued cell only while they hold a credit. A sink
-(``rseq_tb_sink``) drives ``eg_ready`` high, low, at random or in stall
-bursts. An APB master (``rseq_tb_apb``) serves queued transfers. The
+(``rseq_tb_sink``) drives ``eg_ready`` high, low, at random, in stall bursts
+or in a fixed pattern of high and low cycles. An APB master (``rseq_tb_apb``)
+serves queued transfers, and can abandon an access while ``presetn`` is low. The
 scoreboard (``rseq_tb_scoreboard``) decodes every header and payload beat on
 the fabric pins and every egress beat, and checks each delivered cell against
 what was sent. Every payload bit follows from the cell's context, number,
@@ -22,7 +23,9 @@
 
 The scoreboard also counts the cycles that are not egress stalls (``eg_valid``
 high with ``eg_ready`` low). Ages and timeouts are reckoned in these counted
-cycles, as the interface specification defines them.
+cycles, as the interface specification defines them. In the part
+``buffer_wait`` the cycles in which a plane waits for buffer space are left out
+as well (section 3.6).
 
 A run is chosen with ``+test=NAME`` (and ``+seed=N`` for the random run) and
 ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run after
@@ -36,7 +39,8 @@
 The runs are listed below with what each covers. Cycles are core cycles to
 the end of the run, and the time is the simulation time of the run, both from
 the sign-off bench check at commit cec1b36. The twelve runs took 2.37 s
-together, against a budget of 40 s.
+together, against a budget of 40 s. In ``rseq_eco1`` the runs
+``backpressure`` and ``core_reset`` go on with the parts of section 3.6.
 
 .. list-table::
    :header-rows: 1
@@ -273,6 +277,82 @@
 ``a_count_copy_held``    ``count_copy_reloaded.patch``       ``apb_reset``, ``registers``, ``random``
 =======================  ==================================  ========================================
 
+3.6 Parts of rseq_eco1
+----------------------
+
+In ``rseq_eco1`` three parts follow the runs below, each from a new start of
+both resets, and each can also be run alone under its own name.
+
+=================  ====================  ======  =========
+Part               Follows the run       Cycles  Time (s)
+=================  ====================  ======  =========
+``buffer_wait``    ``backpressure``      6,682   0.50
+``egress_refill``  ``backpressure``      4,395   0.30
+``count_reset``    ``core_reset``        22,645  1.40
+=================  ====================  ======  =========
+
+The cycles and times are those of each part run alone in Verilator, built as
+the sign-off builds the bench. The run ``backpressure`` then ends at cycle
+21,345 and ``core_reset`` at cycle 37,395, for which its watchdog is raised
+to 45,000 cycles. ``core_reset`` accepts for its own counter read across the
+core reset either ``PSLVERR`` = 1, or ``PSLVERR`` = 0 with the copy taken
+before the reset, which is at most the cells accepted by then.
+
+The part ``buffer_wait`` checks that the timeout never gives up a cell that is
+only waiting for buffer space (specification, section 12.5). Ages then also
+hold in every cycle in which a plane's sender has no credit while a cell of
+that plane has been released in order and not yet read. The scoreboard of
+this run leaves such cycles out of the counted cycles, judged at the ports. A
+complete cell at the expected number of its context is taken as released,
+with the run of held cells behind it, and a slide or a timeout is seen only
+when a later number leaves. A read is not seen, only the delivery, so a plane
+counts as waiting only while more than ``EGRESS_CELLS`` (8) of its released
+cells have not left. That is more than the small output FIFO of the egress
+(specification, section 7) holds after their read. The bench thus leaves out
+only cycles that the block must leave out as well, and the rule for given-up
+numbers in section 3.2 is not made stricter than the specification.
+
+In ``egress_refill`` the cells of each backlog are all accepted, in order and
+complete before ``eg_ready`` rises, and the backlog lasts until its last beat
+has left. In ``count_reset`` a counter read cut by a core reset must end with
+``PSLVERR`` = 1 and ``PRDATA`` = 0, or with ``PSLVERR`` = 0 and exactly the
+count from before the reset. While ``presetn`` has been low for a whole pclk
+cycle ``PREADY`` must be low. A counter read in the first cycle after
+``presetn`` rises may end with ``PSLVERR``, because ``STATUS`` restarts from 0,
+and the counter is then read again once ``STATUS`` is 1.
+
+The table below gives the result of the three parts run alone on
+``rseq_eco1`` without its three repairs and with them, at a core_clk period of 0.8 ns. The part of
+``count_reset`` with ``presetn`` passed without the repairs as well, in a run
+with the core reset part left out.
+
+=================  ==============================================  ==============================================
+Run                Without the repairs                             With the repairs
+=================  ==============================================  ==============================================
+``buffer_wait``    BENCH FAIL. Number +1 waited 3,138 cycles in    BENCH PASS. Number +1 waited 3,134 cycles and
+                   its sender, was given up (``TIMEOUT_COUNT`` 1)  left 4 cycles ahead of number +2. The held
+                   and then dropped as a duplicate. The held       planes gave up 6 numbers
+                   planes gave up 1 number
+``egress_refill``  BENCH FAIL. Beat 0 spacing 2 2 3 2 after a      BENCH PASS. Every ``eg_ready``-high cycle
+                   rise in an odd cycle, one or two cycles         with cells backlogged carried a beat
+                   without a beat after each stall, and 38 of 758
+                   at 7 to 16 cycles high
+``count_reset``    BENCH FAIL. ``PSLVERR`` 0 with ``PRDATA`` 0     BENCH PASS. Of 68 points, 32 ended with
+                   for resets 19 to 22 ns and 29 to 44 ns after    ``PSLVERR``, 33 with the count and 3 before
+                   ``PSEL`` rose, where the run stopped at 20      the reset
+                   errors
+=================  ==============================================  ==============================================
+
+The first failing lines without the repairs were these.
+
+::
+
+  BENCH FAIL cycle 4230: buffer wait: number +1 was given up while it waited for buffer space
+  BENCH FAIL cycle 560: refill after a closed egress: 1 of 41 eg_ready-high cycles without a beat
+  while cells were backlogged, first at cycle 525
+  BENCH FAIL cycle 4032: DUP_COUNT read with a core reset 19.300 ns after PSEL: PSLVERR 0 PRDATA
+  0x00000000, expected PSLVERR 1 or 0x00000006
+
 4 Mutants
 =========
 
--- a/tb/rseq_tb.sv
+++ b/tb/rseq_tb.sv
@@ -1528,6 +1528,7 @@
     logic        slverr;
     cell_t       early;
     int          ticket;
+    int          accepted_before;
     start_up();
     wait_ready();
     reg_write(REG_TIMEOUT, 120);
@@ -1543,16 +1544,19 @@
     wait_cycles(700);
 
     // Core reset alone, asserted between clock edges in mid-traffic, while a
-    // counter read waits for the core. The read may end with PSLVERR or with
-    // a copy taken after the reset, which is zero.
+    // counter read waits for the core. The read may end with PSLVERR, or with
+    // the copy taken before the reset, at most the cells accepted so far.
     gen_on = 1'b0;
     ticket = u_apb.post(1'b0, REG_DUP_COUNT, 32'h0, 1'b0, 0);
     wait (apb_psel === 1'b1 && apb_penable === 1'b1);
     @(posedge core_clk);
     #(core_period * 0.3);
+    accepted_before = u_score.accepted;
     core_rst_n = 1'b0;
     wait (u_apb.finished >= ticket);
-    if (u_apb.result_data !== 32'h0 || $isunknown(u_apb.result_error)) begin
+    if ($isunknown(u_apb.result_error) || $isunknown(u_apb.result_data) ||
+        (u_apb.result_error === 1'b1 && u_apb.result_data !== 32'h0) ||
+        (u_apb.result_error === 1'b0 && u_apb.result_data > 32'(accepted_before))) begin
       bench_fail($sformatf("counter read across a core reset: PSLVERR %b PRDATA 0x%08h",
                            u_apb.result_error, u_apb.result_data));
     end
@@ -2358,6 +2362,578 @@
     drain_and_check(1'b0, 1'b0);
   endtask
 
+  // ---------------------------------------------------------------------------
+
+  // Plane 0 is filled with released cells of queue 0 behind a closed egress,
+  // and number +1 of a class 3 context waits in its sender behind them. Class
+  // 3 traffic on planes 1 to 3 then keeps queue 3 busy with the egress open
+  // in every second cycle, so queue 0 is not served and plane 0 gets no
+  // credit. Number +2, held meanwhile, waits only for buffer space.
+  localparam int BUFFER_STORM_CELLS = 256;
+
+  task automatic buffer_wait_behind_plane();
+    logic [8:0]  wait_ctx;
+    logic [8:0]  ctx;
+    logic [31:0] base;
+    longint      late;
+    int          quiet;
+    int          waited;
+
+    wait_ctx = 9'h0DE;
+    base     = 32'h0000_0400;
+    u_sink.mode = READY_HIGH;
+    send(1, wait_ctx, base);
+    wait_delivered(wait_ctx, base, 200, "buffer wait");
+
+    // Plane 0 out of credit
+    u_sink.mode = READY_LOW;
+    for (int i = 0; i < 72; i++) begin
+      ctx = 9'(9'h010 + i % 8);
+      send(0, ctx, next_number[ctx]);
+      next_number[ctx] = next_number[ctx] + 1;
+    end
+    send(0, wait_ctx, base + 1);
+    quiet  = 0;
+    waited = 0;
+    while (quiet < 50 && waited < 2000) begin
+      @(posedge core_clk);
+      waited = waited + 1;
+      quiet  = (held(0) == 0 && fab_credit[0] !== 1'b1) ? quiet + 1 : 0;
+    end
+    if (quiet < 50 || pending(0) < 2) begin
+      bench_fail($sformatf("buffer wait: plane 0 holds %0d credits with %0d cells queued", held(0), pending(0)));
+    end
+    $display("buffer wait: plane 0 out of credit, number +1 queued behind %0d cells", pending(0) - 1);
+
+    // Number +2 held
+    send(1, wait_ctx, base + 2);
+    while (pending(1) != 0) begin
+      @(posedge core_clk);
+    end
+    wait_cycles(12);
+
+    // Class 3 traffic with the egress open in every second cycle
+    u_sink.pattern(1, 1);
+    for (int plane = 1; plane < PLANES; plane++) begin
+      for (int n = 0; n < BUFFER_STORM_CELLS; n++) begin
+        ctx = 9'(9'h0C0 + 4 * plane + n % 4);
+        send(plane, ctx, next_number[ctx]);
+        next_number[ctx] = next_number[ctx] + 1;
+      end
+    end
+    wait_delivered(wait_ctx, base + 2, BUFFER_STORM_CELLS * 12 + 4000, "buffer wait");
+    wait_all_sent(8000);
+    quiesce();
+
+    late = u_score.arrival_of(wait_ctx, base + 1) - u_score.arrival_of(wait_ctx, base + 2);
+    $display("buffer wait: number +1 arrived %0d cycles after number +2 and %0s, number +2 left at cycle %0d", late,
+             u_score.is_delivered(wait_ctx, base + 1) ?
+               $sformatf("left at cycle %0d", u_score.delivery_of(wait_ctx, base + 1)) : "was dropped",
+             u_score.delivery_of(wait_ctx, base + 2));
+    if (late < TIMEOUT_DEFAULT * 16 * 2) begin
+      bench_fail($sformatf("buffer wait: number +1 arrived after only %0d cycles, below %0d", late,
+                           TIMEOUT_DEFAULT * 16 * 2));
+    end
+    if (!u_score.is_delivered(wait_ctx, base + 1)) begin
+      bench_fail("buffer wait: number +1 was given up while it waited for buffer space");
+    end else if (u_score.delivery_of(wait_ctx, base + 1) > u_score.delivery_of(wait_ctx, base + 2)) begin
+      bench_fail("buffer wait: number +2 left before number +1");
+    end
+    reg_expect(REG_TIMEOUT_COUNT, 0, "TIMEOUT_COUNT after the buffer wait");
+    reg_expect(REG_DUP_COUNT, 0, "DUP_COUNT after the buffer wait");
+  endtask
+
+  // Contexts of queue 0 hold E + 1 to E + 15 on plane 0 and wait for E on
+  // plane 1, and contexts of queue 1 the other way round. The held cells take
+  // both planes' buffer and each E waits in a sender behind a full plane, so
+  // only the timeout can free them.
+  task automatic buffer_wait_deadlock();
+    logic [8:0]  ctx[2][5];
+    logic [31:0] base[2][5];
+    logic [31:0] timeouts;
+    logic [31:0] timeouts_before;
+    string       given;
+
+    u_sink.mode = READY_HIGH;
+    reg_read(REG_TIMEOUT_COUNT, timeouts_before);
+    for (int side = 0; side < 2; side++) begin
+      for (int k = 0; k < 5; k++) begin
+        ctx[side][k]  = 9'(9'h020 + 9'h040 * side + k);
+        base[side][k] = 32'h0000_0800 + 32'h40 * k;
+        send(side, ctx[side][k], base[side][k]);
+      end
+    end
+    wait_all_sent();
+    wait_cycles(40);
+
+    for (int side = 0; side < 2; side++) begin
+      for (int k = 0; k < 5; k++) begin
+        for (int n = 2; n <= WINDOW; n++) begin
+          send(side, ctx[side][k], base[side][k] + n);
+        end
+      end
+    end
+    for (int side = 0; side < 2; side++) begin
+      for (int k = 0; k < 5; k++) begin
+        send(1 - side, ctx[side][k], base[side][k] + 1);
+      end
+    end
+    wait_all_sent(8000);
+    quiesce();
+    reg_read(REG_TIMEOUT_COUNT, timeouts);
+    given = "";
+    for (int side = 0; side < 2; side++) begin
+      for (int k = 0; k < 5; k++) begin
+        given = $sformatf("%s %0d", given, u_score.given_up(ctx[side][k]));
+      end
+    end
+    $display("held planes: TIMEOUT_COUNT up by %0d, numbers given up per context%s", timeouts - timeouts_before, given);
+    if (timeouts == timeouts_before) begin
+      bench_fail("held planes: no number was given up by the timeout");
+    end
+    for (int side = 0; side < 2; side++) begin
+      for (int k = 0; k < 5; k++) begin
+        if (!u_score.is_delivered(ctx[side][k], base[side][k] + WINDOW)) begin
+          bench_fail($sformatf("held planes: ctx 0x%03h number %0d never left", ctx[side][k],
+                               base[side][k] + WINDOW));
+        end
+      end
+    end
+  endtask
+
+  // Ages also hold while a plane waits for buffer space, so the scoreboard
+  // leaves those cycles out of the counted cycles in this run.
+  task automatic run_buffer_wait();
+    start_up();
+    wait_ready();
+    u_score.wait_rule = 1'b1;
+    buffer_wait_behind_plane();
+    buffer_wait_deadlock();
+    drain_and_check(1'b1, 1'b0);
+  endtask
+
+  // ---------------------------------------------------------------------------
+
+  // The backlog is all in the block before eg_ready rises. Every eg_ready-high
+  // cycle must then carry a beat until the last beat has left.
+  bit     refill_on    = 1'b0;
+  int     refill_beats = 0;
+  int     refill_sent  = 0;
+  int     refill_high  = 0;
+  int     refill_idle  = 0;
+  longint refill_idle_at;
+  longint refill_starts[$];
+
+  always @(posedge core_clk) begin
+    if (refill_on && refill_beats > 0) begin
+      if (eg_ready === 1'b1) begin
+        refill_high = refill_high + 1;
+        if (eg_valid !== 1'b1) begin
+          refill_idle_at = (refill_idle == 0) ? cycle : refill_idle_at;
+          refill_idle    = refill_idle + 1;
+        end
+      end
+      if (eg_valid === 1'b1 && eg_ready === 1'b1) begin
+        if (refill_sent % 2 == 0) begin
+          refill_starts.push_back(cycle);
+        end
+        refill_sent  = refill_sent + 1;
+        refill_beats = refill_beats - 1;
+      end
+    end
+  end
+
+  // A sink setting made here takes effect from the next cycle
+  task automatic mid_cycle();
+    @(posedge core_clk);
+    #(core_period * 0.1);
+  endtask
+
+  task automatic refill_backlog(input logic [8:0] ctx, input int cells, input int parity = -1);
+    logic [31:0] base;
+
+    // Backlog behind a closed egress
+    u_sink.mode = READY_LOW;
+    base = next_number[ctx];
+    send(0, ctx, base);
+    for (int i = 1; i < cells; i++) begin
+      send(i % PLANES, ctx, base + i, cycle + 12);
+    end
+    next_number[ctx] = base + cells;
+    wait_all_sent();
+    wait_cycles(40);
+
+    // Measured part
+    refill_beats = 2 * cells;
+    refill_sent  = 0;
+    refill_high  = 0;
+    refill_idle  = 0;
+    refill_starts.delete();
+    mid_cycle();
+    if (parity >= 0 && cycle % 2 != parity) begin
+      mid_cycle();
+    end
+    refill_on = 1'b1;
+  endtask
+
+  task automatic refill_end(input string what, output int idle);
+    int waited;
+    waited = 0;
+    while (refill_beats > 0 && waited < 2000) begin
+      @(posedge core_clk);
+      waited = waited + 1;
+    end
+    refill_on = 1'b0;
+    idle      = refill_idle;
+    if (refill_beats > 0) begin
+      bench_fail($sformatf("%s: %0d beats never left", what, refill_beats));
+    end
+    if (refill_idle != 0) begin
+      bench_fail($sformatf("%s: %0d of %0d eg_ready-high cycles without a beat while cells were backlogged, first at cycle %0d",
+                           what, refill_idle, refill_high, refill_idle_at));
+    end
+  endtask
+
+  task automatic run_egress_refill();
+    logic [8:0] ctx;
+    string      spacing;
+    string      results;
+    int         idle;
+    int         high_sum;
+    int         idle_sum;
+    start_up();
+    wait_ready();
+
+    // Backlog of queue 0 behind a closed egress, then eg_ready high throughout,
+    // rising in an even and in an odd cycle
+    ctx = 9'h02A;
+    for (int parity = 0; parity < 2; parity++) begin
+      refill_backlog(ctx, 20, parity);
+      u_sink.mode = READY_HIGH;
+      refill_end("refill after a closed egress", idle);
+      spacing = "";
+      for (int i = 1; i < refill_starts.size(); i++) begin
+        spacing = $sformatf("%s %0d", spacing, refill_starts[i] - refill_starts[i - 1]);
+        if (refill_starts[i] - refill_starts[i - 1] != 2) begin
+          bench_fail($sformatf("refill after a closed egress: cell %0d left %0d cycles after the one before", i,
+                               refill_starts[i] - refill_starts[i - 1]));
+        end
+      end
+      $display("refill after a closed egress, first cycle %0s: beat 0 spacing%s", (parity == 1) ? "odd" : "even", spacing);
+    end
+
+    // Stalls of 1 to 6 cycles after the tenth of 30 backlogged cells
+    results = "";
+    for (int stall = 1; stall <= 6; stall++) begin
+      refill_backlog(ctx, 30);
+      u_sink.mode = READY_HIGH;
+      while (refill_sent < 20) begin
+        mid_cycle();
+      end
+      u_sink.mode = READY_LOW;
+      repeat (stall) @(posedge core_clk);
+      #(core_period * 0.1);
+      u_sink.mode = READY_HIGH;
+      refill_end($sformatf("refill after a stall of %0d", stall), idle);
+      results = $sformatf("%s %0d", results, idle);
+    end
+    $display("refill after stalls of 1 to 6 cycles: eg_ready-high cycles without a beat%s", results);
+
+    // eg_ready high for 2 to 16 cycles, then low for one, on every queue
+    results  = "";
+    high_sum = 0;
+    idle_sum = 0;
+    for (int high = 2; high <= 16; high++) begin
+      ctx = {3'(high), 6'h2A};
+      refill_backlog(ctx, 24);
+      u_sink.pattern(high, 1);
+      refill_end($sformatf("refill with eg_ready %0d high, 1 low", high), idle);
+      results  = $sformatf("%s %0d", results, idle);
+      high_sum = high_sum + refill_high;
+      idle_sum = idle_sum + idle;
+    end
+    $display("refill with eg_ready 2 to 16 high, 1 low: eg_ready-high cycles without a beat%s (%0d of %0d)",
+             results, idle_sum, high_sum);
+    drain_and_check(1'b1, 1'b1);
+  endtask
+
+  // ---------------------------------------------------------------------------
+
+  // Four copies of one number in each round, so that DUP_COUNT rises by three
+  logic [8:0] count_ctx = 9'h13C;
+
+  task automatic count_copies(input int rounds);
+    logic [31:0] number;
+    longint      at;
+    number = next_number[count_ctx];
+    at     = cycle + 4;
+    for (int r = 0; r < rounds; r++) begin
+      for (int plane = 0; plane < PLANES; plane++) begin
+        send(plane, count_ctx, number + r, at + 9 * r);
+      end
+    end
+    next_number[count_ctx] = number + rounds;
+    wait_all_sent();
+    wait_cycles(10);
+  endtask
+
+  realtime core_edge_time = 0.0;
+
+  always @(posedge core_osc) begin
+    core_edge_time = $realtime;
+  end
+
+  // Last core_clk rising edge before the pclk edge at a given time
+  function automatic realtime core_edge_before(input realtime pclk_edge);
+    realtime rise;
+    rise = core_edge_time + core_period * $floor((pclk_edge - core_edge_time) / core_period);
+    if (pclk_edge - rise < 0.001) begin
+      rise = rise - core_period;
+    end
+    return rise;
+  endfunction
+
+  int count_reset_error;
+  int count_reset_value;
+  int count_reset_done;
+  int count_before;
+
+  // The core reset is asserted at offset after PSEL rises, or with
+  // pclk_edge > 0 just before the last core_clk edge ahead of that pclk edge
+  // of the access.
+  task automatic count_reset_read(input realtime offset, input int pclk_edge, input int rounds);
+    logic [31:0] expected;
+    realtime     start;
+    realtime     reset_at;
+    int          ticket;
+    expected = 32'(count_before + 3 * rounds);
+    count_copies(rounds);
+    ticket = u_apb.post(1'b0, REG_DUP_COUNT, 32'h0, 1'b0, 0);
+    wait (apb_psel === 1'b1);
+    start = $realtime;
+    if (pclk_edge > 0) begin
+      offset = core_edge_before(start - 1.0 + pclk_edge * pclk_period) - 0.05 - start;
+    end
+    #(offset);
+    reset_at   = $realtime;
+    core_rst_n = 1'b0;
+    wait_cycles(3);
+    release_core();
+    wait (u_apb.finished >= ticket);
+    if (u_apb.result_ready && u_apb.done_time < reset_at) begin
+      count_reset_done = count_reset_done + 1;
+      if (u_apb.result_error !== 1'b0 || u_apb.result_data !== expected) begin
+        bench_fail($sformatf("DUP_COUNT read before a core reset: PSLVERR %b PRDATA 0x%08h, expected 0x%08h",
+                             u_apb.result_error, u_apb.result_data, expected));
+      end
+    end else if (u_apb.result_error === 1'b1 && u_apb.result_data === 32'h0) begin
+      count_reset_error = count_reset_error + 1;
+    end else if (u_apb.result_error === 1'b0 && u_apb.result_data === expected) begin
+      count_reset_value = count_reset_value + 1;
+    end else begin
+      bench_fail($sformatf("DUP_COUNT read with a core reset %0.3f ns after PSEL: PSLVERR %b PRDATA 0x%08h, expected PSLVERR 1 or 0x%08h",
+                           reset_at - start, u_apb.result_error, u_apb.result_data, expected));
+    end
+    count_before = 0;
+  endtask
+
+  // APB reset at stepped points of a transfer. PREADY must be low from the
+  // second pclk edge with presetn low.
+  bit presetn_watch = 1'b0;
+  int presetn_edges = 0;
+
+  always @(posedge pclk_osc) begin
+    presetn_edges = (presetn === 1'b1) ? 0 : presetn_edges + 1;
+    if (presetn_watch && presetn_edges >= 2 && apb_pready !== 1'b0) begin
+      bench_fail("PREADY high with presetn low for a whole pclk cycle");
+    end
+  end
+
+  task automatic status_ready();
+    logic [31:0] status;
+    for (int i = 0; i < 8; i++) begin
+      reg_read(REG_STATUS, status);
+      if (status == 32'h1) begin
+        return;
+      end
+    end
+    bench_fail("STATUS still 0 after an APB reset");
+  endtask
+
+  int presetn_cut;
+
+  task automatic presetn_at(input realtime offset, input int ticket);
+    wait (apb_psel === 1'b1);
+    #(offset);
+    presetn       = 1'b0;
+    u_apb.abandon = 1'b1;
+    wait (u_apb.finished >= ticket);
+    presetn_cut = presetn_cut + (u_apb.result_ready ? 0 : 1);
+  endtask
+
+  task automatic presetn_release();
+    wait (presetn_edges >= 2);
+    #2;
+    presetn       = 1'b1;
+    u_apb.abandon = 1'b0;
+    timeout_floor = (timeout_floor < TIMEOUT_DEFAULT) ? timeout_floor : TIMEOUT_DEFAULT;
+  endtask
+
+  // A configuration write cut by presetn, then either a write in the first
+  // cycle after the release, which the core must end with, or no write, and
+  // the core takes the reset values.
+  task automatic presetn_write(input realtime offset, input int index, input logic [31:0] after);
+    logic [11:0] addr;
+    logic [31:0] value;
+    int          ticket;
+    addr  = (index % 2 == 0) ? REG_TIMEOUT : REG_WEIGHTS;
+    value = (index % 2 == 0) ? 32'(TIMEOUT_MIN + index) : {20'd0, 4'(1 + index % 15), 4'd0, 4'(1 + (7 * index) % 15)};
+    if (addr == REG_TIMEOUT && int'(value) < timeout_floor) begin
+      timeout_floor = int'(value);
+    end
+    ticket = u_apb.post(1'b1, addr, value, 1'b0, 0);
+    presetn_at(offset, ticket);
+    presetn_release();
+    if (after != 0) begin
+      ticket = u_apb.post(1'b1, REG_WEIGHTS, after, 1'b1, 0);
+      wait (u_apb.finished >= ticket);
+      if (u_apb.result_error !== 1'b0) begin
+        bench_fail("WEIGHTS write in the first cycle after an APB reset: PSLVERR");
+      end
+      reg_expect(REG_WEIGHTS, after, "WEIGHTS written after an APB reset in a configuration write");
+    end else begin
+      reg_expect(REG_WEIGHTS, WEIGHTS_DEFAULT, "WEIGHTS after an APB reset in a configuration write");
+    end
+    reg_expect(REG_TIMEOUT, TIMEOUT_DEFAULT, "TIMEOUT after an APB reset in a configuration write");
+  endtask
+
+  // A counter read cut by presetn, then a read of the next counter in the
+  // first cycle after the release. That read may be refused, because STATUS
+  // restarts from 0 with presetn, and the counter is read again once STATUS
+  // is 1.
+  int presetn_refused;
+
+  task automatic presetn_read(input realtime offset, input int index, input logic [31:0] values[3]);
+    logic [11:0] counters[3];
+    logic [31:0] data;
+    logic        slverr;
+    int          ticket;
+    int          next;
+    counters = '{REG_DROP_COUNT, REG_DUP_COUNT, REG_TIMEOUT_COUNT};
+    next     = (index + 1) % 3;
+    ticket   = u_apb.post(1'b0, counters[index % 3], 32'h0, 1'b0, 0);
+    presetn_at(offset, ticket);
+    if (u_apb.result_ready && (u_apb.result_error !== 1'b0 || u_apb.result_data !== values[index % 3])) begin
+      bench_fail($sformatf("counter 0x%03h read with presetn %0.1f ns after PSEL: PSLVERR %b PRDATA 0x%08h, expected 0x%08h",
+                           counters[index % 3], offset, u_apb.result_error, u_apb.result_data, values[index % 3]));
+    end
+    presetn_release();
+    apb_read(counters[next], data, slverr, 1'b1);
+    if (slverr === 1'b1 && data === 32'h0) begin
+      presetn_refused = presetn_refused + 1;
+      status_ready();
+      apb_read(counters[next], data, slverr);
+    end
+    if (slverr !== 1'b0 || data !== values[next]) begin
+      bench_fail($sformatf("counter 0x%03h read after an APB reset %0.1f ns into a read of 0x%03h: PSLVERR %b PRDATA 0x%08h, expected 0x%08h",
+                           counters[next], offset, counters[index % 3], slverr, data, values[next]));
+    end
+  endtask
+
+  // Time from PSEL to the edge that samples PREADY, undisturbed
+  task automatic transfer_length(input bit write, input logic [11:0] addr, input logic [31:0] value,
+                                 input logic [31:0] expected, output realtime length);
+    realtime start;
+    int      ticket;
+    ticket = u_apb.post(write, addr, value, 1'b0, 0);
+    wait (apb_psel === 1'b1);
+    start = $realtime;
+    wait (u_apb.finished >= ticket);
+    length = u_apb.done_time - start;
+    if (u_apb.result_error !== 1'b0 || u_apb.result_data !== expected) begin
+      bench_fail($sformatf("%s 0x%03h: PSLVERR %b PRDATA 0x%08h, expected 0x%08h", write ? "write" : "read",
+                           addr, u_apb.result_error, u_apb.result_data, expected));
+    end
+  endtask
+
+  task automatic run_count_reset();
+    logic [31:0] values[3];
+    logic [8:0]  slide_ctx;
+    logic [8:0]  wait_ctx;
+    logic [31:0] base;
+    realtime     read_length;
+    realtime     write_length;
+    int          points;
+    start_up();
+    wait_ready();
+    u_sink.mode = READY_HIGH;
+    count_copies(5);
+    transfer_length(1'b0, REG_DUP_COUNT, 32'h0, 32'd15, read_length);
+
+    // Core reset at every ns of the read, then just ahead of each pclk edge
+    count_before      = 15;
+    count_reset_error = 0;
+    count_reset_value = 0;
+    count_reset_done  = 0;
+    points            = 0;
+    for (realtime offset = 0.3; offset < read_length + 2.0; offset = offset + 1.0) begin
+      count_reset_read(offset, 0, 1 + points % 3);
+      points = points + 1;
+    end
+    for (int pclk_edge = 1; pclk_edge <= int'(read_length / pclk_period) + 1; pclk_edge++) begin
+      count_reset_read(0.0, pclk_edge, 1 + points % 3);
+      points = points + 1;
+    end
+    $display("count reset: %0d points over a %0.1f ns read, PSLVERR in %0d, the count in %0d, done before the reset in %0d",
+             points, read_length, count_reset_error, count_reset_value, count_reset_done);
+
+    // Counters for the APB reset part, with a timeout maturing meanwhile
+    count_copies(5);
+    slide_ctx = 9'h0B5;
+    base      = next_number[slide_ctx];
+    send(0, slide_ctx, base);
+    wait_all_sent();
+    send(0, slide_ctx, base + WINDOW + 3);
+    for (int n = 4; n < WINDOW + 3; n++) begin
+      send(n % PLANES, slide_ctx, base + n);
+    end
+    next_number[slide_ctx] = base + WINDOW + 4;
+    wait_ctx = 9'h1D7;
+    send(1, wait_ctx, 32'h0000_0300);
+    send(1, wait_ctx, 32'h0000_0302);
+    wait_all_sent();
+    presetn_watch = 1'b1;
+
+    // APB reset in configuration writes
+    transfer_length(1'b1, REG_WEIGHTS, WEIGHTS_DEFAULT, 32'h0, write_length);
+    points      = 0;
+    presetn_cut = 0;
+    for (realtime offset = 0.5; offset < write_length + 2.0; offset = offset + 5.0) begin
+      presetn_write(offset, points, (points % 2 == 1) ? {20'd0, 4'(2 + points % 3), 4'd0, 4'(1 + points % 4)} : 32'h0);
+      points = points + 1;
+    end
+    presetn_write(write_length / 2.0, points, 32'h0000_0302);
+    weights_check(2, 3, 2);
+    presetn_write(write_length / 2.0 + 2.0, points + 1, 32'h0);
+    weights_check(1, 1, 2);
+    $display("APB reset in configuration writes: %0d points over a %0.1f ns write, %0d writes cut", points + 2,
+             write_length, presetn_cut);
+
+    // APB reset in counter reads
+    wait_delivered(wait_ctx, 32'h0000_0302, 3000, "timeout for the counter values");
+    values          = '{32'd3, 32'd15, 32'd1};
+    points          = 0;
+    presetn_cut     = 0;
+    presetn_refused = 0;
+    for (realtime offset = 3.0; offset < read_length + 2.0; offset = offset + 5.0) begin
+      presetn_read(offset, points, values);
+      points = points + 1;
+    end
+    $display("APB reset in counter reads: %0d points, %0d reads cut, PSLVERR in %0d first reads after the release",
+             points, presetn_cut, presetn_refused);
+    drain_and_check(1'b0, 1'b0);
+  endtask
+
   // ===========================================================================
   // Run selection and watchdog
   // ===========================================================================
@@ -2369,6 +2945,7 @@
     case (test_name)
       "workload":     watchdog_cycles = 40000;
       "sweep_race":   watchdog_cycles = 20000;
+      "core_reset":   watchdog_cycles = 45000;
       default:        watchdog_cycles = 30000;
     endcase
     wait (cycle > watchdog_cycles);
@@ -2389,13 +2966,23 @@
       "loss":         run_loss();
       "sweep_race":   run_sweep_race();
       "sweep_starve": run_sweep_starve();
-      "core_reset":   run_core_reset();
+      "core_reset":   begin
+        run_core_reset();
+        run_count_reset();
+      end
       "apb_reset":    run_apb_reset();
       "catchup":      run_catchup();
-      "backpressure": run_backpressure();
+      "backpressure": begin
+        run_backpressure();
+        run_buffer_wait();
+        run_egress_refill();
+      end
       "registers":    run_registers();
       "model_cases":  run_model_cases();
       "random":       run_random();
+      "buffer_wait":   run_buffer_wait();
+      "egress_refill": run_egress_refill();
+      "count_reset":   run_count_reset();
       default:        bench_fail($sformatf("no run named %s", test_name));
     endcase
     errors = errors + u_score.errors + u_apb.errors +
--- a/tb/rseq_tb_apb.sv
+++ b/tb/rseq_tb_apb.sv
@@ -41,6 +41,8 @@
   logic        result_ready;
   int          wait_states;
   int          errors;
+  bit          abandon;
+  realtime     done_time;
 
   function automatic int post(input logic write, input logic [11:0] addr, input logic [31:0] data,
                               input logic at_once, input int hold);
@@ -60,10 +62,13 @@
   // ---------------------------------------------------------------------------
 
   // Signals change 1 ns after the rising edge of pclk. A request marked
-  // at_once starts its setup phase as soon as it is posted.
+  // at_once starts its setup phase as soon as it is posted. While abandon is
+  // set, an access phase ends at the first edge without PREADY, which is only
+  // legal in reset.
   initial begin
     request_t request;
     int       waited;
+    bit       abandoned;
     apb_psel     = 1'b0;
     apb_penable  = 1'b0;
     apb_pwrite   = 1'b0;
@@ -76,6 +81,8 @@
     result_ready = 1'b0;
     wait_states  = 0;
     errors       = 0;
+    abandon      = 1'b0;
+    done_time    = 0.0;
     forever begin
       wait (requests.size() != 0);
       request = requests.pop_front();
@@ -92,16 +99,22 @@
       #1;
       apb_penable  = 1'b1;
       waited       = 0;
+      abandoned    = 1'b0;
       result_ready = 1'b0;
       forever begin
         @(posedge pclk);
         if (apb_pready === 1'b1) begin
           result_ready = 1'b1;
+          done_time    = $realtime;
           if (request.hold == 0) begin
             break;
           end
         end
         waited = waited + 1;
+        if (abandon) begin
+          abandoned = 1'b1;
+          break;
+        end
         if (request.hold != 0 && waited >= int'(request.hold)) begin
           break;
         end
@@ -115,7 +128,7 @@
       result_data  = apb_prdata;
       result_error = apb_pslverr;
       wait_states  = waited;
-      if (request.hold == 0 && !request.at_once && waited >= WAIT_BOUND) begin
+      if (request.hold == 0 && !request.at_once && !abandoned && waited >= WAIT_BOUND) begin
         errors = errors + 1;
         $display("BENCH FAIL APB %s 0x%03h: %0d wait states, the bound is below %0d",
                  request.write ? "write" : "read", request.addr, waited, WAIT_BOUND);
--- a/tb/rseq_tb_pkg.sv
+++ b/tb/rseq_tb_pkg.sv
@@ -48,10 +48,11 @@
   // Egress ready patterns
   // ---------------------------------------------------------------------------
 
-  localparam int READY_HIGH   = 0;
-  localparam int READY_LOW    = 1;
-  localparam int READY_RANDOM = 2;
-  localparam int READY_STALLS = 3;
+  localparam int READY_HIGH    = 0;
+  localparam int READY_LOW     = 1;
+  localparam int READY_RANDOM  = 2;
+  localparam int READY_STALLS  = 3;
+  localparam int READY_PATTERN = 4;
 
   // ---------------------------------------------------------------------------
   // Cell record
--- a/tb/rseq_tb_scoreboard.sv
+++ b/tb/rseq_tb_scoreboard.sv
@@ -24,8 +24,9 @@
   input  logic [8:0]             eg_ctx
 );
 
-  localparam int ERROR_LIMIT = 20;
-  localparam int INIT_CYCLES = 128;
+  localparam int ERROR_LIMIT  = 20;
+  localparam int INIT_CYCLES  = 128;
+  localparam int EGRESS_CELLS = 8;
 
   // ---------------------------------------------------------------------------
   // Cells sent, by {ctx, number}
@@ -73,6 +74,17 @@
   logic [127:0] rx_header[PLANES];
   logic [1:0]  rx_kind[PLANES];
   longint      rx_cycle[PLANES];
+  longint      rx_key[PLANES];
+
+  // Buffer wait
+  bit          wait_rule;
+  int          plane_credits[PLANES];
+  int          released_waiting[PLANES];
+  bit          order_synced[CONTEXTS];
+  int unsigned order_next[CONTEXTS];
+  int          held_plane[longint];
+  int unsigned open_number[CONTEXTS][$];
+  int          open_plane[CONTEXTS][$];
 
   // Egress
   int          eg_beat;
@@ -108,6 +120,16 @@
       delivered_count[c] = 0;
     end
     delivery_log.delete();
+    held_plane.delete();
+    for (int c = 0; c < CONTEXTS; c++) begin
+      order_synced[c] = 1'b0;
+      order_next[c]   = 0;
+      open_number[c].delete();
+      open_plane[c].delete();
+    end
+    for (int p = 0; p < PLANES; p++) begin
+      released_waiting[p] = 0;
+    end
     accepted        = 0;
     no_credit       = 0;
     not_ready       = 0;
@@ -122,6 +144,10 @@
   initial begin
     errors        = 0;
     counted       = 0;
+    wait_rule     = 1'b0;
+    for (int p = 0; p < PLANES; p++) begin
+      plane_credits[p] = 0;
+    end
     released      = 1'b0;
     low_cycles    = 0;
     high_cycles   = 0;
@@ -178,11 +204,13 @@
     number = payload_number(first_beat);
     tag    = payload_tag(first_beat);
     attr   = {header[38:32], header[40], header[41]};
+    rx_key[plane] = -1;
     if (ctx != header[8:0] || number[11:0] != header[27:16] || payload_index(first_beat) != 0) begin
       fail($sformatf("plane %0d: sender's header does not match its payload", plane));
       return;
     end
     key = cell_key(ctx, number);
+    rx_key[plane] = (kind == SEND_NORMAL) ? key : -1;
     if (attributes.exists(key) && attributes[key] != attr) begin
       fail($sformatf("plane %0d: copies of ctx 0x%03h number %0d differ", plane, ctx, number));
     end
@@ -213,8 +241,103 @@
     end
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Cells waiting for buffer space
+  // ---------------------------------------------------------------------------
+
+  // A complete cell at E of its context is taken as released, with the run
+  // of held cells behind it. Slides and timeouts show only when a later number
+  // leaves, and the bench then moves E past it. A cell counts for its plane
+  // while it is released and not delivered, and only if no copy came on
+  // another plane by then.
+  task automatic release_one(input int ctx, input int unsigned number, input int plane);
+    open_number[ctx].push_back(number);
+    open_plane[ctx].push_back(plane);
+    if (plane >= 0) begin
+      released_waiting[plane] = released_waiting[plane] + 1;
+    end
+  endtask
+
+  task automatic release_run(input int ctx);
+    longint key;
+    key = cell_key(9'(ctx), order_next[ctx]);
+    while (held_plane.exists(key)) begin
+      release_one(ctx, order_next[ctx], held_plane[key]);
+      held_plane.delete(key);
+      order_next[ctx] = order_next[ctx] + 1;
+      key = cell_key(9'(ctx), order_next[ctx]);
+    end
+  endtask
+
+  task automatic cell_complete(input int plane);
+    int          ctx;
+    int unsigned number;
+    int          offset;
+    int          owner;
+    longint      key;
+    key = rx_key[plane];
+    if (key < 0) begin
+      return;
+    end
+    ctx    = int'(key[40:32]);
+    number = key[31:0];
+    owner  = (copies[key] == 1) ? plane : -1;
+    if (!order_synced[ctx]) begin
+      order_synced[ctx] = 1'b1;
+      order_next[ctx]   = number;
+    end
+    offset = int'(number - order_next[ctx]);
+    if (offset == 0) begin
+      release_one(ctx, number, owner);
+      order_next[ctx] = number + 1;
+      release_run(ctx);
+    end else if (offset > 0 && offset < WINDOW && !held_plane.exists(key)) begin
+      held_plane[key] = owner;
+    end
+  endtask
+
+  task automatic order_delivered(input int ctx, input int unsigned number);
+    int unsigned first;
+    while (open_number[ctx].size() != 0 && $signed(open_number[ctx][0] - number) <= 0) begin
+      if (open_plane[ctx][0] >= 0) begin
+        released_waiting[open_plane[ctx][0]] = released_waiting[open_plane[ctx][0]] - 1;
+      end
+      void'(open_number[ctx].pop_front());
+      void'(open_plane[ctx].pop_front());
+    end
+    if (order_synced[ctx] && $signed(number - order_next[ctx]) >= 0) begin
+      first = order_next[ctx];
+      for (int unsigned n = first; $signed(n - number) <= 0 && n - first < WINDOW; n++) begin
+        held_plane.delete(cell_key(9'(ctx), n));
+      end
+      order_next[ctx] = number + 1;
+      release_run(ctx);
+    end
+  endtask
+
+  // A read shows at the ports only when the cell leaves, so a plane counts as
+  // waiting only while more of its released cells wait than the egress path
+  // can hold after their read.
+  function automatic bit buffer_wait();
+    for (int p = 0; p < PLANES; p++) begin
+      if (plane_credits[p] == 0 && released_waiting[p] > EGRESS_CELLS) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Counted cycles, and with wait_rule set the buffer waits left out too
   always @(posedge clk) begin
-    if (eg_valid !== 1'b1 || eg_ready !== 1'b0) begin
+    for (int p = 0; p < PLANES; p++) begin
+      if (!rst_n) begin
+        plane_credits[p] = 0;
+      end else begin
+        plane_credits[p] = plane_credits[p] + ((fab_credit[p] === 1'b1) ? 1 : 0)
+                         - ((fab_valid[p] === 1'b1 && fab_head[p] === 1'b1 && send_kind[p] == SEND_NORMAL) ? 1 : 0);
+      end
+    end
+    if ((eg_valid !== 1'b1 || eg_ready !== 1'b0) && !(wait_rule && buffer_wait())) begin
       counted <= counted + 1;
     end
   end
@@ -237,8 +360,11 @@
           end else if (rx_beat[p] == 1) begin
             record_cell(p, rx_header[p], rx_kind[p], rx_cycle[p], fab_data[p]);
             rx_beat[p] = 2;
+          end else if (rx_beat[p] == 8) begin
+            cell_complete(p);
+            rx_beat[p] = 0;
           end else if (rx_beat[p] != 0) begin
-            rx_beat[p] = (rx_beat[p] == 8) ? 0 : rx_beat[p] + 1;
+            rx_beat[p] = rx_beat[p] + 1;
           end
         end
       end
@@ -371,6 +497,7 @@
       delivered_cells      = delivered_cells + 1;
       last_delivery        = cycle;
       delivery_log.push_back(ctx);
+      order_delivered(int'(ctx), number);
     end
   endtask
 
--- a/tb/rseq_tb_sink.sv
+++ b/tb/rseq_tb_sink.sv
@@ -15,6 +15,9 @@
   int          percent;
   int          stall_left;
   int          run_left;
+  int          pattern_high;
+  int          pattern_low;
+  int          pattern_step;
   logic [31:0] state;
 
   function automatic int draw(input int range);
@@ -31,20 +34,36 @@
     end
   endtask
 
+  // Fixed pattern from its first cycle: pattern_high cycles high, then
+  // pattern_low cycles low
+  task automatic pattern(input int high, input int low);
+    pattern_high = high;
+    pattern_low  = low;
+    pattern_step = 0;
+    mode         = READY_PATTERN;
+  endtask
+
   // Stall pattern: open for 20 to 200 cycles, then closed for 50 to 400
   initial begin
-    eg_ready   = 1'b0;
-    mode       = READY_HIGH;
-    percent    = 100;
-    stall_left = 0;
-    run_left   = 0;
-    state      = 32'h1234_5678;
+    eg_ready     = 1'b0;
+    mode         = READY_HIGH;
+    percent      = 100;
+    stall_left   = 0;
+    run_left     = 0;
+    pattern_high = 1;
+    pattern_low  = 1;
+    pattern_step = 0;
+    state        = 32'h1234_5678;
     forever begin
       @(negedge clk);
       case (mode)
         READY_HIGH:   eg_ready = 1'b1;
         READY_LOW:    eg_ready = 1'b0;
         READY_RANDOM: eg_ready = (draw(100) < percent);
+        READY_PATTERN: begin
+          eg_ready     = (pattern_step < pattern_high);
+          pattern_step = (pattern_step + 1) % (pattern_high + pattern_low);
+        end
         default: begin
           if (stall_left > 0) begin
             stall_left = stall_left - 1;
