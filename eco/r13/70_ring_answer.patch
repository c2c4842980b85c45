--- a/rtl/ring_target.sv
+++ b/rtl/ring_target.sv
@@ -29,6 +29,9 @@
   logic valid_now;
   logic taken;
   logic take;
+  logic [15:0] answer_data;
+  logic [2:0] answer_code;
+  logic answer_refused;
 
   sync_2ff u_request_sync (
     .clk     (core_clk),
@@ -80,16 +83,21 @@
     end
   end
 
-  // Register the answer with the acknowledge; data change only with the toggle
+  // Register the answer with the acknowledge; data change only with the toggle. The reset reaches the
+  // answer through one flop, which decides for every bit of data and code: taken from the reset pin into
+  // each data flop, an assertion at the edge could resolve bit by bit into a mixed answer.
   always_ff @(posedge core_clk) begin
     ack_toggle <= taken;
-    if (valid_now) begin
-      ack_rdata <= reg_rdata;
-      ack_code <= reg_code;
+    if (valid) begin
+      answer_data <= reg_rdata;
+      answer_code <= reg_code;
+      answer_refused <= ~core_reset_n;
     end else if (ack_toggle != taken) begin
-      ack_rdata <= '0;
-      ack_code <= occ_pkg::CODE_CORE_BUSY;
+      answer_refused <= 1'b1;
     end
   end
 
+  assign ack_rdata = answer_refused ? '0 : answer_data;
+  assign ack_code = answer_refused ? occ_pkg::CODE_CORE_BUSY : answer_code;
+
 endmodule
