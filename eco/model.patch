--- a/model/rseq_ref.py
+++ b/model/rseq_ref.py
@@ -10,7 +10,9 @@
 HALF_SPACE = 2048
 CREDITS_PER_PLANE = 64
 TICK_CYCLES = 16
-TICK_MOD = 1024
+TICK_MOD = 4096
+COMPARE_MOD = 1024
+OVERDUE_AGE = 512
 COUNTER_MOD = 1 << 32
 CONTEXTS = 512
 LANES = 4
@@ -150,6 +152,7 @@
         self.delivered = []
         self.headers = []
         self.timeouts = []
+        self.overdue = []
         self.aged = {}
         self.sweep_pointer = 0
         self.sweep_done = 0
@@ -251,7 +254,15 @@
 
     def sweep(self, ctx, cycle):
         state = self.context(ctx)
-        if not state.held or self.age(ctx, cycle) < self.timeout:
+        age = self.age(ctx, cycle)
+        if not state.held or age < self.timeout:
+            return 0
+        # The ten-bit compare reads an age of 1024 ticks or more below
+        # TIMEOUT. Such a visit only restamps the entry 512 ticks back, and the
+        # visit made again times it out.
+        if age % COMPARE_MOD < self.timeout:
+            state.stamp = (self.tick(cycle) - OVERDUE_AGE) % TICK_MOD
+            self.overdue.append((ctx, cycle))
             return 0
         first = min(state.held, key=state.offset)
         given_up = state.offset(first)
@@ -291,8 +302,10 @@
     def _visit_retry(self, slots, cycle):
         ctx = self.sweep_pointer
         if slots.retry_may_issue(lane_of(ctx), cycle):
+            overdue = len(self.overdue)
             self.sweep(ctx, cycle + 1)
-            self.sweep_pointer = (ctx + 1) % CONTEXTS
+            if len(self.overdue) == overdue:
+                self.sweep_pointer = (ctx + 1) % CONTEXTS
         return cycle
 
     def _visit_groups(self, slots, cycle):
@@ -304,7 +317,11 @@
         if not open_lanes:
             return cycle
         lane = open_lanes[0]
+        overdue = len(self.overdue)
         given_up = self.sweep(LANES * group + lane, cycle + 1)
+        if len(self.overdue) > overdue:
+            # The lane stays open, so the parked entry is visited again
+            return slots.parked_write(lane, cycle + 3)
         self.sweep_done |= 1 << lane
         if self.sweep_done == (1 << LANES) - 1:
             self.sweep_pointer = (self.sweep_pointer + LANES) % CONTEXTS
