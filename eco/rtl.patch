diff -ruN a/rtl/rseq_ctx_compare.sv b/rtl/rseq_ctx_compare.sv
--- a/rtl/rseq_ctx_compare.sv
+++ b/rtl/rseq_ctx_compare.sv
@@ -12,12 +12,12 @@
   input  logic [SEQ_W-1:0]      seq,
   input  logic [15:0]           seq_slot,
   input  logic [CELL_W-1:0]     arrival_cell,
-  input  logic [9:0]            tick,
+  input  logic [11:0]           tick,
   input  logic [8:0]            timeout,
 
   input  logic [SEQ_W-1:0]      expected,
   input  logic [WINDOW-1:0]     bitmap,
-  input  logic [9:0]            stamp,
+  input  logic [11:0]           stamp,
   input  logic                  synced,
   input  logic [127:0]          slots,
 
@@ -26,7 +26,7 @@
   output logic [1:0]            slot_write,
   output logic [SEQ_W-1:0]      next_expected,
   output logic [WINDOW-1:0]     next_bitmap,
-  output logic [9:0]            next_stamp,
+  output logic [11:0]           next_stamp,
   output logic                  next_synced,
   output logic [127:0]          next_slots,
 
@@ -37,7 +37,8 @@
   output logic [3:0]            displaced_position,
   output logic [CELL_W-1:0]     displaced_cell,
   output logic                  slide,
-  output logic                  expire
+  output logic                  expire,
+  output logic                  overdue
 );
 
   // --------------------------------------------------------------------------
@@ -115,7 +116,7 @@
   // --------------------------------------------------------------------------
 
   logic [WINDOW-1:0]  window_bitmap;
-  logic [9:0]         window_stamp;
+  logic [11:0]        window_stamp;
 
   assign window_bitmap = present | WINDOW'(16'(1) << distance[3:0]);
   assign window_stamp  = was_waiting ? stamp : tick;
@@ -161,9 +162,20 @@
 
   logic [9:0]         age;
 
-  assign age    = tick - stamp;
+  assign age    = tick[9:0] - stamp[9:0];
   assign expire = sweep && was_waiting && (age >= {1'b0, timeout}) && !sweep_cancel;
 
+  // Ages of 1024 ticks or more
+  // The ten-bit compare above misses a waiting context whose twelve-bit age
+  // has passed 1024. That test needs the borrow of the low bits, so it is
+  // kept off expire and only flags the visit, which parks the entry for a
+  // second visit.
+  logic [11:0]        full_age;
+
+  assign full_age = tick - stamp;
+  assign overdue  = sweep && was_waiting && (full_age[11:10] != 2'd0) && (age < {1'b0, timeout})
+                    && !sweep_cancel;
+
   // --------------------------------------------------------------------------
   // Result
   // --------------------------------------------------------------------------
diff -ruN a/rtl/rseq_ctx_engine.sv b/rtl/rseq_ctx_engine.sv
--- a/rtl/rseq_ctx_engine.sv
+++ b/rtl/rseq_ctx_engine.sv
@@ -60,7 +60,7 @@
   logic [1:0]                   wb_slot_write;
   logic [SEQ_W-1:0]             wb_expected;
   logic [WINDOW-1:0]            wb_bitmap;
-  logic [9:0]                   wb_stamp;
+  logic [11:0]                  wb_stamp;
   logic                         wb_synced;
   logic [127:0]                 wb_slots;
   logic                         wb_was_waiting;
@@ -71,13 +71,14 @@
   logic [CELL_W-1:0]            wb_displaced_cell;
   logic                         wb_slide;
   logic                         wb_expire;
+  logic                         wb_overdue;
 
   // parked timeout
   logic                         parked_valid;
   logic [CTX_W-1:0]             parked_ctx;
   logic [SEQ_W-1:0]             parked_expected;
   logic [WINDOW-1:0]            parked_bitmap;
-  logic [9:0]                   parked_stamp;
+  logic [11:0]                  parked_stamp;
   logic [3:0]                   park_write;
 
   // release stage (c4)
@@ -111,8 +112,8 @@
   // The stall is taken one cycle late to keep the egress ready pin off the
   // counter. The count of frozen cycles is unchanged.
   logic       stall_seen;
-  logic [3:0] tick_prescale;
-  logic [9:0] tick;
+  logic [3:0]  tick_prescale;
+  logic [11:0] tick;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -124,7 +125,7 @@
       if (!stall_seen) begin
         tick_prescale <= tick_prescale + 4'd1;
         if (tick_prescale == 4'hf) begin
-          tick <= tick + 10'd1;
+          tick <= tick + 12'd1;
         end
       end
     end
@@ -220,10 +221,35 @@
   // well. It is cancelled in its compare cycle and made again.
   assign sweep_cancel = cmp_valid && cmp_sweep && wb_valid && wb_expire;
 
+  // An overdue visit is made again once its entry is parked, together with
+  // the visit that its park cancels. The sweep position is set in the first
+  // parked cycle, when no visit can issue, from registers, so that the
+  // header arbitration's path into the sweep registers gains no logic.
+  logic       overdue_reset;
+  logic [3:0] overdue_done;
+  logic [3:0] overdue_reopen;
+
+  assign overdue_reopen = (4'(1) << wb_ctx[1:0])
+                        | ((cmp_valid && cmp_sweep && cmp_ctx[CTX_W-1:2] == wb_ctx[CTX_W-1:2])
+                           ? 4'(1) << cmp_ctx[1:0] : 4'd0);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overdue_reset <= 1'b0;
+      overdue_done  <= '0;
+    end else begin
+      overdue_reset <= wb_valid && wb_overdue;
+      overdue_done  <= (wb_ctx[CTX_W-1:2] == sweep_index ? sweep_done : 4'hf) & ~overdue_reopen;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       sweep_index <= '0;
       sweep_done  <= '0;
+    end else if (overdue_reset) begin
+      sweep_index <= parked_ctx[CTX_W-1:2];
+      sweep_done  <= overdue_done;
     end else if (sweep_cancel) begin
       sweep_index <= cmp_ctx[CTX_W-1:2];
       sweep_done  <= (cmp_ctx[CTX_W-1:2] == sweep_index ? sweep_done : 4'hf) & ~(4'(1) << cmp_ctx[1:0]);
@@ -312,7 +338,7 @@
   // as they are.
   logic [SEQ_W-1:0]   hold_expected;
   logic [WINDOW-1:0]  hold_bitmap;
-  logic [9:0]         hold_stamp;
+  logic [11:0]        hold_stamp;
   logic               hold_synced;
   logic [127:0]       hold_slots;
 
@@ -399,6 +425,12 @@
 
   assign parked_replaced = parked_valid && lane_write != '0 && wb_ctx == parked_ctx;
 
+  // An overdue entry is parked unchanged but for an age of 512 ticks, which
+  // the ten-bit compare of its next visit finds at any TIMEOUT.
+  logic [11:0] overdue_stamp;
+
+  assign overdue_stamp = tick - 12'd512;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       parked_valid    <= 1'b0;
@@ -411,7 +443,7 @@
       parked_ctx      <= wb_ctx;
       parked_expected <= wb_expected;
       parked_bitmap   <= wb_bitmap;
-      parked_stamp    <= wb_stamp;
+      parked_stamp    <= wb_overdue ? overdue_stamp : wb_stamp;
     end else if (park_write != '0 || parked_replaced) begin
       parked_valid    <= 1'b0;
     end
@@ -435,8 +467,8 @@
   // entry is selected whenever no lane is written, so that the header
   // arbitration stays off the write data.
   assign entry_wdata = (parked_valid && lane_write == '0)
-                       ? {25'd0, 1'b1, parked_stamp, 16'(parked_bitmap), parked_expected}
-                       : {25'd0, wb_synced, wb_stamp, 16'(wb_bitmap), wb_expected};
+                       ? {23'd0, parked_stamp[11:10], 1'b1, parked_stamp[9:0], 16'(parked_bitmap), parked_expected}
+                       : {23'd0, wb_stamp[11:10], wb_synced, wb_stamp[9:0], 16'(wb_bitmap), wb_expected};
 
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
@@ -576,7 +608,7 @@
   logic [127:0]         slots_read;
   logic [SEQ_W-1:0]     in_expected;
   logic [WINDOW-1:0]    in_bitmap;
-  logic [9:0]           in_stamp;
+  logic [11:0]          in_stamp;
   logic                 in_synced;
   logic [127:0]         in_slots;
 
@@ -593,9 +625,9 @@
     in_bitmap   = (entry_read[12 +: WINDOW] & {WINDOW{cmp_entry_bank}})
                 | (wb_bitmap & {WINDOW{cmp_use_wb}})
                 | (hold_bitmap & {WINDOW{cmp_entry_hold}});
-    in_stamp    = (entry_read[37:28] & {10{cmp_entry_bank}})
-                | (wb_stamp & {10{cmp_use_wb}})
-                | (hold_stamp & {10{cmp_entry_hold}});
+    in_stamp    = ({entry_read[40:39], entry_read[37:28]} & {12{cmp_entry_bank}})
+                | (wb_stamp & {12{cmp_use_wb}})
+                | (hold_stamp & {12{cmp_entry_hold}});
     in_synced   = (entry_read[38] && cmp_entry_bank)
                 | (wb_synced && cmp_use_wb)
                 | (hold_synced && cmp_entry_hold);
@@ -609,7 +641,7 @@
   logic [1:0]           slot_write;
   logic [SEQ_W-1:0]     next_expected;
   logic [WINDOW-1:0]    next_bitmap;
-  logic [9:0]           next_stamp;
+  logic [11:0]          next_stamp;
   logic                 next_synced;
   logic [127:0]         next_slots;
   logic                 was_waiting;
@@ -620,6 +652,7 @@
   logic [CELL_W-1:0]    displaced_cell;
   logic                 slide;
   logic                 expire;
+  logic                 overdue;
 
   rseq_ctx_compare #(
     .WINDOW (WINDOW)
@@ -651,7 +684,8 @@
     .displaced_position (displaced_position),
     .displaced_cell     (displaced_cell),
     .slide              (slide),
-    .expire             (expire)
+    .expire             (expire),
+    .overdue            (overdue)
   );
 
   // --------------------------------------------------------------------------
@@ -695,6 +729,7 @@
       wb_displaced_cell     <= '0;
       wb_slide              <= 1'b0;
       wb_expire             <= 1'b0;
+      wb_overdue            <= 1'b0;
     end else begin
       wb_valid <= cmp_valid;
       if (cmp_valid) begin
@@ -713,7 +748,8 @@
         wb_displaced_position <= displaced_position;
         wb_displaced_cell     <= displaced_cell;
         wb_slide              <= slide;
-        wb_expire             <= expire;
+        wb_expire             <= expire || overdue;
+        wb_overdue            <= overdue;
       end
     end
   end
@@ -903,4 +939,36 @@
   a_park_wait: assert property (@(posedge clk) disable iff (!rst_n)
     parked_cycles <= 5'd15);
 
+  // Second visit of an overdue context, in cycles from its write back to the
+  // compare of the visit that is made again
+  logic             overdue_open;
+  logic [CTX_W-1:0] overdue_ctx;
+  logic [7:0]       overdue_cycles;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overdue_open   <= 1'b0;
+      overdue_ctx    <= '0;
+      overdue_cycles <= '0;
+    end else if (wb_valid && wb_overdue) begin
+      overdue_open   <= 1'b1;
+      overdue_ctx    <= wb_ctx;
+      overdue_cycles <= '0;
+    end else if (overdue_open) begin
+      overdue_open   <= !(cmp_valid && cmp_sweep && cmp_ctx == overdue_ctx && !sweep_cancel);
+      overdue_cycles <= overdue_cycles + 8'd1;
+    end
+  end
+
+  a_overdue_revisit: assert property (@(posedge clk) disable iff (!rst_n)
+    overdue_open |-> overdue_cycles <= 8'd120);
+
+  a_overdue_parked: assert property (@(posedge clk) disable iff (!rst_n)
+    wb_valid && wb_overdue |=> parked_valid && parked_ctx == $past(wb_ctx));
+
+  // The two compares together are the twelve-bit age test.
+  a_age_rule: assert property (@(posedge clk) disable iff (!rst_n)
+    cmp_valid && cmp_sweep && was_waiting && !sweep_cancel
+    |-> (expire || overdue) == (12'(tick - in_stamp) >= {3'd0, timeout}));
+
 endmodule
