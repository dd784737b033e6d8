diff -ruN a/rtl/pea_drain.v b/rtl/pea_drain.v
--- a/rtl/pea_drain.v	2026-12-22 18:15:06.197197636 +0000
+++ b/rtl/pea_drain.v	2026-12-22 18:37:13.043915591 +0000
@@ -133,6 +133,25 @@
     end
   endfunction
 
+  // Rounding to nearest, halves up
+  // The floor steps up by one when the last bit that the shift drops is set, unless it saturated
+  // or stands at the positive limit. The step is added to the masked floor, release 1.2's next
+  // state, in a module of its own, so that an ECO can keep release 1.2's gates and add the step.
+  function automatic round_up;
+    input [23:0] sum;
+    input [4:0]  shift;
+    reg signed [23:0] sum_signed;
+    reg signed [23:0] shifted;
+    reg signed [31:0] extended;
+    begin
+      sum_signed = sum;
+      shifted = sum_signed >>> shift;
+      extended = sum_signed;
+      round_up = (shift != 5'd0) & extended[shift - 5'd1] & (shifted[23:15] == {9{shifted[23]}})
+                 & (shifted[15:0] != 16'h7fff);
+    end
+  endfunction
+
   wire [2:0] column = LAST_BEAT - beat;
   reg        normal_valid;
 
@@ -160,11 +179,18 @@
         .gclk      (normal_clk)
       );
 
+      wire [15:0]        floor_value = row_mask[column] ? normalize(east_drain[24*r +: 24], shift_q) : 16'd0;
+      wire               increment = row_mask[column] & round_up(east_drain[24*r +: 24], shift_q);
+      wire [15:0]        rounded;
+
+      pea_round_up u_round (
+        .value     (floor_value),
+        .increment (increment),
+        .rounded   (rounded)
+      );
+
       always @(posedge normal_clk) begin
-        if (row_mask[column])
-          normal_q <= normalize(east_drain[24*r +: 24], shift_q);
-        else
-          normal_q <= 16'd0;
+        normal_q <= rounded;
       end
 
       // Result register, zero between beats
diff -ruN a/rtl/pea_match_tree.v b/rtl/pea_match_tree.v
--- a/rtl/pea_match_tree.v	2026-12-22 18:15:06.197354249 +0000
+++ b/rtl/pea_match_tree.v	2026-12-22 18:37:13.044299601 +0000
@@ -200,7 +200,33 @@
     end
   endfunction
 
-  wire winner_found = stage3_q[30];
+  // Rounding to nearest, halves up, as in the drain
+  function round_up;
+    input [23:0] sum;
+    input [4:0]  amount;
+    reg signed [23:0] sum_signed;
+    reg signed [23:0] shifted;
+    reg signed [31:0] extended;
+    begin
+      sum_signed = sum;
+      shifted = sum_signed >>> amount;
+      extended = sum_signed;
+      round_up = (amount != 5'd0) & extended[amount - 5'd1] & (shifted[23:15] == {9{shifted[23]}})
+                 & (shifted[15:0] != 16'h7fff);
+    end
+  endfunction
+
+  wire        winner_found = stage3_q[30];
+  wire        winner_sent = ~unit_rst & stage3_valid & winner_found;
+  wire [15:0] floor_sum = winner_sent ? normalize(stage3_q[29:6], shift) : 16'd0;
+  wire [15:0] rounded_sum;
+
+  pea_round_up u_round (
+    .value     (floor_sum),
+    .increment (winner_sent & round_up(stage3_q[29:6], shift)),
+    .rounded   (rounded_sum)
+  );
+
   wire output_clk;
 
   pea_clock_gate u_output_gate (
@@ -211,13 +237,11 @@
   );
 
   always @(posedge output_clk) begin
-    if (unit_rst | ~stage3_valid | ~winner_found) begin
-      match_sum <= 16'd0;
-      match_pos <= 6'd0;
-    end else begin
-      match_sum <= normalize(stage3_q[29:6], shift);
+    match_sum <= rounded_sum;
+    if (winner_sent)
       match_pos <= stage3_q[5:0];
-    end
+    else
+      match_pos <= 6'd0;
   end
 
   always @(posedge clk) begin
diff -ruN a/rtl/pea_round_up.v b/rtl/pea_round_up.v
--- a/rtl/pea_round_up.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/pea_round_up.v	2026-12-22 18:32:53.397535075 +0000
@@ -0,0 +1,10 @@
+// Normalized value plus one rounding step
+module pea_round_up (
+  input  wire [15:0] value,
+  input  wire        increment,
+  output wire [15:0] rounded
+);
+
+  assign rounded = value + {15'd0, increment};
+
+endmodule
