--- a/rtl/min_tree.sv
+++ b/rtl/min_tree.sv
@@ -193,9 +193,18 @@
     end
   end
 
+  // Reset the held id, since the candidate mask and the done flag read it through a shift and a select even
+  // while slow_valid is low. Its waited count and values are read only with slow_valid and stay unreset.
   always_ff @(posedge core_clk) begin
-    if (slow_load) begin
+    if (!core_reset_n) begin
+      slow_id <= '0;
+    end else if (slow_load) begin
       slow_id <= slow_next;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (slow_load) begin
       slow_waited <= pick_waited;
       slow_value <= pick_value;
     end
