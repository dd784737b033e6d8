diff --git a/model/gen_cases.py b/model/gen_cases.py
index 0083f6e..7584e8a 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -52,6 +52,7 @@ ORDER_ADDRESS_FIRST = 1
 ORDER_DATA_FIRST = 2
 
 FILL_HOLD_LAST = 1
+RESET_KEEP_STREAM = 1
 
 ALL = 0xFFFFFFFF
 STATUS_BUSY = 1
@@ -171,6 +172,13 @@ class Scenario:
             self.send_fill(handle)
         return handle
 
+    def cut_fill(self, fill):
+        """Send a fill that a core reset cuts short. The model never holds it."""
+        words = fill.words()
+        start = len(self.fill_words)
+        self.fill_words.extend(words)
+        self.op(OP_FILL, start, len(words), comment="fill cut short by a core reset")
+
     def send_fill(self, handle):
         start, count, hold, index = handle
         self.op(OP_FILL, start, count, FILL_HOLD_LAST if hold else 0,
@@ -810,6 +818,18 @@ def build_core_reset(columns, seed):
     sc.poll(pm.REG_STATUS, status(flags=0b0001, filling=1), STATUS_FLAGS | STATUS_FILLING)
     sc.note("core rst ends")
 
+    # A reset in the middle of a fill with pix_valid high in every cycle. The bench drops the rest
+    # of that fill at the release and offers the next fill's first word at once.
+    sc.cut_fill(sc.random_fill())
+    sc.wait_cycles(200)
+    sc.op(OP_CORE_RESET_ASSERT, len(sc.tiles), RESET_KEEP_STREAM, comment="core reset under a full-rate fill")
+    sc.core_reset()
+    sc.fill(sc.random_fill())
+    sc.op(OP_CORE_RESET_RELEASE, comment="core reset released")
+    sc.op(OP_WAIT_FILLS, comment="first fill after reset accepted")
+    sc.poll(pm.REG_STATUS, status(flags=0b0001, filling=1), STATUS_FLAGS | STATUS_FILLING)
+    sc.note("stream rst ends")
+
     for _ in range(3):
         sc.fill(sc.random_fill())
     sc.submit(Descriptor(5, 5, coef_base=200, shift=4, mode=SAD, mask_en=1, anchor_x=2,
diff --git a/tb/pea_tile_tb.sv b/tb/pea_tile_tb.sv
index 5fdc8f0..cc9e071 100644
--- a/tb/pea_tile_tb.sv
+++ b/tb/pea_tile_tb.sv
@@ -60,9 +60,12 @@ module pea_tile_tb;
   localparam int WATCHDOG_EDGES = 60000;
   localparam int AXI_TIMEOUT_EDGES = 20000;
 
-  // Reset timing at the ports, counted from the last edge before the port
-  // changes (edge 0 of the interface's table is the next one)
-  localparam int CORE_READY_LOW = 4;
+  // Reset timing at the ports, counted from the negedge at which the bench
+  // drives the port, so edge N of the interface's table is offset N + 1.
+  // pix_ready is low in the cycle that ends at edge 2, because the loader's
+  // reset is asserted from edge 1, and it rises again at edge 2 after the
+  // release.
+  localparam int CORE_READY_LOW = 3;
   localparam int CORE_READY_HIGH = 4;
   localparam int CTRL_FIRST_TRANSFER = 8;
 
@@ -259,6 +262,7 @@ module pea_tile_tb;
   int core_release_edge;
   int core_skip_to;
   bit core_cut;
+  bit core_stream_kept;
   int ctrl_reset_edge;
   int ctrl_release_edge;
   bit loader_restart_armed;
@@ -423,6 +427,9 @@ module pea_tile_tb;
   endtask
 
   task automatic check_resets();
+    if (!rst_n && edge_count - core_reset_edge >= CORE_READY_LOW && hs_pix) begin
+      fail($sformatf("west word taken at edge %0d of the core reset", edge_count - core_reset_edge - 1));
+    end
     if (!rst_n && edge_count - core_reset_edge >= CORE_READY_LOW && pix_ready) begin
       fail("pix_ready high during the core reset");
     end
@@ -437,6 +444,17 @@ module pea_tile_tb;
         fail("pix_ready low in the first cycle after the core reset");
       end
     end
+
+    // Stream running into the reset
+    if (core_stream_kept && !rst_n) begin
+      if (edge_count - core_reset_edge == 1 && !hs_pix) begin
+        fail("the west stream was not running when the core reset came");
+      end
+      if (edge_count - core_reset_edge == CORE_READY_LOW && !pix_valid) begin
+        fail("no west word offered at edge 2 of the core reset");
+      end
+    end
+
     if (loader_restart_armed && rst_n && edge_count - core_release_edge == CORE_READY_HIGH) begin
       loader_restart_armed = 0;
       if (!hs_pix) begin
@@ -462,6 +480,7 @@ module pea_tile_tb;
   int fills_queued;
   int probe_edge;
   bit sending_held;
+  bit fill_cut;
 
   initial begin
     bit last_of_held;
@@ -475,6 +494,7 @@ module pea_tile_tb;
     fill_flush = 0;
     held_release = 0;
     sending_held = 0;
+    fill_cut = 0;
     probe_edge = -1;
     forever begin
       @(negedge clk);
@@ -498,6 +518,16 @@ module pea_tile_tb;
         fill_word = 0;
         fills_done = fills_queued;
       end
+
+      // The fill cut short by a core reset is dropped, and the next one is
+      // offered in the same cycle, so pix_valid never falls
+      if (fill_cut) begin
+        fill_cut = 0;
+        pix_valid = 1'b0;
+        void'(fill_queue.pop_front());
+        fill_word = 0;
+        fills_done++;
+      end
       if (!pix_valid && fill_queue.size() > 0) begin
         last_of_held = fill_queue[0].hold && fill_word == fill_queue[0].count - 1;
         if ((!last_of_held || held_release) && $urandom_range(99) >= fill_gap_percent) begin
@@ -709,6 +739,7 @@ module pea_tile_tb;
     core_release_edge = 0;
     core_skip_to = 0;
     core_cut = 0;
+    core_stream_kept = 0;
     ctrl_reset_edge = 0;
     ctrl_release_edge = 0;
     loader_restart_armed = 0;
@@ -937,10 +968,12 @@ module pea_tile_tb;
           end
         end
 
+        // With b[0] set, the west stream runs on through the reset
         OP_CORE_RESET_ASSERT: begin
           @(negedge clk);
           rst_n = 1'b0;
-          fill_flush = 1;
+          core_stream_kept = b[0];
+          fill_flush = !b[0];
           core_reset_edge = edge_count;
           core_skip_to = int'(a);
           core_cut = 1;
@@ -952,7 +985,13 @@ module pea_tile_tb;
           end
           rst_n = 1'b1;
           core_release_edge = edge_count;
-          loader_restart_armed = pix_valid || fill_queue.size() > 0;
+          if (core_stream_kept) begin
+            core_stream_kept = 0;
+            fill_cut = 1;
+            loader_restart_armed = fill_queue.size() > 1;
+          end else begin
+            loader_restart_armed = pix_valid || fill_queue.size() > 0;
+          end
         end
 
         OP_CTRL_RESET_ASSERT: begin
