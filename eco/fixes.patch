--- a/rtl/rseq.sv
+++ b/rtl/rseq.sv
@@ -201,6 +201,7 @@
   logic       phase;
   logic [1:0] wr_turn;
   logic       egress_stall;
+  logic       buffer_wait;
 
   assign egress_stall = eg_valid & !eg_ready;
 
@@ -437,6 +438,7 @@
     .timeout_count_inc (timeout_count_inc),
     .timeout           (timeout),
     .egress_stall      (egress_stall),
+    .buffer_wait       (buffer_wait),
     .init_done         (init_done)
   );
 
@@ -485,7 +487,11 @@
     .cell_written    (cell_written),
     .hdr_take        (hdr_take),
     .has_credit      (has_credit),
-    .credit          (credit)
+    .credit          (credit),
+    .rel_valid       (rel_valid),
+    .rel_pop         (rel_pop),
+    .rel_cell        (rel_cell),
+    .buffer_wait     (buffer_wait)
   );
 
   // ---------------------------------------------------------------------------
--- a/rtl/rseq_cell_alloc.sv
+++ b/rtl/rseq_cell_alloc.sv
@@ -27,7 +27,12 @@
 
   input  logic [3:0]            hdr_take,
   output logic [3:0]            has_credit,
-  output logic [3:0]            credit
+  output logic [3:0]            credit,
+
+  input  logic                  rel_valid,
+  input  logic                  rel_pop,
+  input  logic [CELL_W-1:0]     rel_cell,
+  output logic                  buffer_wait
 );
 
   // Each plane draws its cells from its own quarter of the map (cell[7:6] is
@@ -230,6 +235,40 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Buffer wait
+  // ---------------------------------------------------------------------------
+
+  // A sender without credit waits only for buffer space while one of its
+  // plane's cells is released and not yet read, and the ages hold meanwhile.
+  // Pointers in the release queue are not counted by plane, so any of them
+  // counts for every plane without credit. A plane whose cells are all held
+  // in windows gives no wait, so the timeout still frees them.
+  logic [6:0]           queued [4];
+  logic [3:0]           queued_wait;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      for (int p = 0; p < 4; p++) begin
+        queued[p] <= '0;
+      end
+    end else begin
+      for (int p = 0; p < 4; p++) begin
+        queued[p] <= queued[p]
+                   + 7'(rel_pop & (rel_cell[CELL_W-1 -: 2] == 2'(p)))
+                   - 7'(deq_here[p]);
+      end
+    end
+  end
+
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      queued_wait[p] = !has_credit[p] & ((queued[p] != 7'd0) | rel_valid);
+    end
+  end
+
+  assign buffer_wait = |queued_wait;
+
+  // ---------------------------------------------------------------------------
   // Clock enable
   // ---------------------------------------------------------------------------
 
@@ -256,7 +295,8 @@
                 | (|fill_valid)
                 | (|credit_next)
                 | (|credit)
-                | (|hdr_take);
+                | (|hdr_take)
+                | rel_pop;
 
   // ---------------------------------------------------------------------------
   // Assertions
@@ -295,6 +335,12 @@
     a_take_with_credit: assert property (@(posedge clk) disable iff (!rst_n)
       hdr_take[plane] |-> outstanding[plane] != 7'd0);
 
+    a_queued_read: assert property (@(posedge clk) disable iff (!rst_n)
+      deq_here[plane] |-> queued[plane] != 7'd0);
+
+    a_queued_bound: assert property (@(posedge clk) disable iff (!rst_n)
+      queued[plane] <= 7'(CREDITS));
+
     // Buffered cells are 64 less the credits outstanding and pending, so
     // reserved plus buffered stays within 64 while this holds.
     a_plane_cells: assert property (@(posedge clk) disable iff (!rst_n)
--- a/rtl/rseq_core_csr.sv
+++ b/rtl/rseq_core_csr.sv
@@ -53,7 +53,11 @@
     .q     (cfg_req_sync)
   );
 
-  rseq_sync u_count_req_sync (
+  // Reset as a high request, so that only a low request that the
+  // synchronizer has passed since the reset arms the next copy.
+  rseq_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_count_req_sync (
     .clk   (free_clk),
     .rst_n (rst_n),
     .d     (count_req),
@@ -178,14 +182,26 @@
   // Counter read copy
   // ---------------------------------------------------------------------------
 
+  // The copy has no reset and is taken only for a request seen low since the
+  // core reset, because the register file may still sample a copy made before
+  // that reset. A read whose acknowledge was not yet seen ends with PSLVERR.
   logic count_take;
+  logic count_armed;
 
-  assign count_take = count_req_sync & !count_ack;
+  assign count_take = count_req_sync & !count_ack & count_armed;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      count_value <= 32'd0;
+      count_armed <= 1'b0;
+    end else if (!count_req_sync) begin
+      count_armed <= 1'b1;
     end else if (count_take) begin
+      count_armed <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (count_take) begin
       case (count_select)
         SELECT_DUP:     count_value <= dup_count;
         SELECT_TIMEOUT: count_value <= timeout_count;
@@ -198,7 +214,7 @@
     if (!rst_n) begin
       count_ack <= 1'b0;
     end else begin
-      count_ack <= count_req_sync;
+      count_ack <= count_req_sync & (count_ack | count_take);
     end
   end
 
@@ -206,8 +222,9 @@
   // Assertions
   // ---------------------------------------------------------------------------
 
-  // Stands behind the max delay and hold false path from count_value
-  a_count_copy_held: assert property (@(posedge free_clk) disable iff (!rst_n)
-    $past(count_ack && count_req) |-> $stable(count_value));
+  // Stands behind the max delay and hold false path from count_value, through
+  // the core reset as well
+  a_count_copy_held: assert property (@(posedge free_clk)
+    !$stable(count_value) |-> $past(count_take));
 
 endmodule
--- a/rtl/rseq_ctx_engine.sv
+++ b/rtl/rseq_ctx_engine.sv
@@ -32,7 +32,8 @@
   output logic [11:0]                   timeout_count_inc,
 
   input  logic [8:0]                    timeout,
-  input  logic                          egress_stall
+  input  logic                          egress_stall,
+  input  logic                          buffer_wait
 );
 
   // --------------------------------------------------------------------------
@@ -109,20 +110,24 @@
   // Age ticks
   // --------------------------------------------------------------------------
 
-  // The stall is taken one cycle late to keep the egress ready pin off the
-  // counter. The count of frozen cycles is unchanged.
+  // Ages hold while the egress stalls or a sender waits for buffer space.
+  // Both are taken one cycle late, each in a flop of its own, to keep the
+  // egress ready pin off the counter. The count of frozen cycles is unchanged.
   logic       stall_seen;
+  logic       wait_seen;
   logic [3:0]  tick_prescale;
   logic [11:0] tick;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       stall_seen    <= 1'b0;
+      wait_seen     <= 1'b0;
       tick_prescale <= '0;
       tick          <= '0;
     end else begin
       stall_seen <= egress_stall;
-      if (!stall_seen) begin
+      wait_seen  <= buffer_wait;
+      if (!stall_seen && !wait_seen) begin
         tick_prescale <= tick_prescale + 4'd1;
         if (tick_prescale == 4'hf) begin
           tick <= tick + 12'd1;
--- a/rtl/rseq_queue_mgr.sv
+++ b/rtl/rseq_queue_mgr.sv
@@ -258,8 +258,10 @@
 
   assign eligible = filled & head_written;
 
-  // decided in an odd cycle, read issued in the even cycle after
-  assign decide = phase && room != '0 && (|eligible);
+  // Decided in an odd cycle, read issued in the even cycle after. A slot that
+  // the egress returns in this cycle may be used at once, or after a stall of
+  // odd length it comes back one cycle too late for the pick that refills it.
+  assign decide = phase && (room != '0 || room_return) && (|eligible);
 
   always_comb begin
     level = 2'd0;
--- a/rtl/rseq_regfile.sv
+++ b/rtl/rseq_regfile.sv
@@ -188,17 +188,21 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      cfg_req       <= 1'b0;
-      cfg_timeout   <= TIMEOUT_RESET;
-      cfg_uc_weight <= WEIGHT_RESET;
-      cfg_mc_weight <= WEIGHT_RESET;
+      cfg_req <= 1'b0;
     end else if (send_start) begin
-      cfg_req       <= 1'b1;
+      cfg_req <= 1'b1;
+    end else if (cfg_req & cfg_ack_sync) begin
+      cfg_req <= 1'b0;
+    end
+  end
+
+  // The held bus has no reset, because the core may still take it under a
+  // request that it synchronized before the APB reset. A send loads it first.
+  always_ff @(posedge clk) begin
+    if (send_start) begin
       cfg_timeout   <= timeout_reg;
       cfg_uc_weight <= uc_weight_reg;
       cfg_mc_weight <= mc_weight_reg;
-    end else if (cfg_req & cfg_ack_sync) begin
-      cfg_req       <= 1'b0;
     end
   end
 
@@ -238,13 +242,18 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      count_req    <= 1'b0;
-      count_select <= SELECT_DROP;
+      count_req <= 1'b0;
     end else if (count_start) begin
-      count_req    <= 1'b1;
-      count_select <= counter_select;
+      count_req <= 1'b1;
     end else if (count_done | count_abort) begin
-      count_req    <= 1'b0;
+      count_req <= 1'b0;
+    end
+  end
+
+  // No reset, as for the configuration bus
+  always_ff @(posedge clk) begin
+    if (count_start) begin
+      count_select <= counter_select;
     end
   end
 
@@ -325,12 +334,15 @@
   // Assertions
   // ---------------------------------------------------------------------------
 
-  // Stands behind the max delay and hold false path from the configuration bus
-  a_cfg_bus_held: assert property (@(posedge free_clk) disable iff (!rst_n)
+  // Stand behind the max delay and hold false path of each held bus, through
+  // either reset
+  a_cfg_bus_held: assert property (@(posedge free_clk)
     $past(cfg_req) |-> $stable({cfg_timeout, cfg_uc_weight, cfg_mc_weight}));
 
-  // Stands behind the max delay and hold false path from count_select
-  a_count_select_held: assert property (@(posedge free_clk) disable iff (!rst_n)
+  a_count_select_held: assert property (@(posedge free_clk)
     $past(count_req) |-> $stable(count_select));
 
+  a_count_copy_stable: assert property (@(posedge free_clk) disable iff (!rst_n)
+    count_req && count_ack_sync |-> $stable(count_value));
+
 endmodule
--- a/rtl/rseq_sync.sv
+++ b/rtl/rseq_sync.sv
@@ -2,7 +2,9 @@
 // rseq_sync.sv         Two-flop synchronizer
 // ============================================================================
 
-module rseq_sync (
+module rseq_sync #(
+  parameter logic RESET_VALUE = 1'b0
+) (
   input  logic clk,
   input  logic rst_n,
   input  logic d,
@@ -13,8 +15,8 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      meta <= 1'b0;
-      q    <= 1'b0;
+      meta <= RESET_VALUE;
+      q    <= RESET_VALUE;
     end else begin
       meta <= d;
       q    <= meta;
