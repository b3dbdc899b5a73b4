--- a/model/rseq_ref.py
+++ b/model/rseq_ref.py
@@ -123,7 +123,10 @@
     """Predicts delivery, counters and credits for a sequence of arrivals.
 
     Times are core cycles. Stalls are half-open intervals of cycles in which
-    eg_valid is high and eg_ready low; they only stop the age ticks.
+    eg_valid is high and eg_ready low; they only stop the age ticks. The ticks
+    also stop while a sender without credit waits behind cells of its plane
+    that are queued for the egress. Nothing changes between two events, so
+    such a wait lasts from one event to the next.
     """
 
     def __init__(self, window=16, stalls=(), sweep_policy=SWEEP_GROUPS):
@@ -134,6 +137,8 @@
         self.window = window
         self.sweep_policy = sweep_policy
         self.stalls = sorted(tuple(interval) for interval in stalls)
+        self.waits = []
+        self.last_event = 0
         self.timeout = TIMEOUT_RESET
         self.weights = WEIGHTS_RESET
         self.snapshots = {}
@@ -171,10 +176,29 @@
 
     # ---- age ----------------------------------------------------------------
 
+    def buffer_wait(self):
+        queued = {cell.plane for queue in self.queues for cell in queue}
+        return any(self.credits[plane] == 0 for plane in queued)
+
+    def _advance(self, cycle):
+        if cycle is None or cycle <= self.last_event:
+            return
+        if self.buffer_wait():
+            self.waits.append((self.last_event, cycle))
+        self.last_event = cycle
+
     def counted_cycles(self, cycle):
+        frozen = list(self.stalls) + self.waits
+        if self.buffer_wait() and cycle > self.last_event:
+            frozen.append((self.last_event, cycle))
         stalled = 0
-        for start, end in self.stalls:
-            stalled += max(0, min(end, cycle) - start)
+        reached = 0
+        for start, end in sorted(frozen):
+            start = max(start, reached)
+            end = min(end, cycle)
+            if end > start:
+                stalled += end - start
+            reached = max(reached, end)
         return cycle - stalled
 
     def tick(self, cycle):
@@ -205,6 +229,7 @@
             state.stamped = cycle
 
     def arrive(self, cell, cycle=0):
+        self._advance(cycle)
         self.headers.append((cycle, cell.ctx))
         if self.credits[cell.plane] == 0:
             self.drop_count = (self.drop_count + 1) % COUNTER_MOD
@@ -253,6 +278,7 @@
     # ---- timeout sweep ------------------------------------------------------
 
     def sweep(self, ctx, cycle):
+        self._advance(cycle)
         state = self.context(ctx)
         age = self.age(ctx, cycle)
         if not state.held or age < self.timeout:
@@ -279,9 +305,13 @@
         return sum(self.sweep(ctx, cycle) for ctx in sorted(self.contexts))
 
     def aged_cycle(self, ctx):
+        """First cycle at which the context's age reaches TIMEOUT, or None
+        while a buffer wait holds the ages from the last event on."""
         state = self.context(ctx)
         cycle = state.stamped
         while (self.tick(cycle) - state.stamp) % TICK_MOD < self.timeout:
+            if cycle >= self.last_event and self.buffer_wait():
+                return None
             cycle += 1
         return cycle
 
@@ -360,7 +390,8 @@
                 return self._pick_level(level)
         return None
 
-    def egress(self, cells=None):
+    def egress(self, cells=None, cycle=None):
+        self._advance(cycle)
         sent = 0
         while cells is None or sent < cells:
             cell = self.pick()
@@ -431,7 +462,7 @@
             model.run_sweep(event["from"], event["to"])
         elif operation == "egress":
             cells = event.get("cells", "all")
-            model.egress(None if cells == "all" else cells)
+            model.egress(None if cells == "all" else cells, event.get("cycle"))
         elif operation == "write":
             model.write(event["reg"], event["value"])
         elif operation == "snapshot":
