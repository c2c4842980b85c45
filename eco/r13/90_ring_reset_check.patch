--- a/tb/occ_tb.sv
+++ b/tb/occ_tb.sv
@@ -547,10 +547,31 @@
   // Words of a ring_reset_stream case take the place of the master's while it runs
   bit stream_on = 1'b0;
 
+  // The word that each rising ring_clk edge leaves on ring_out, taken once the edge has settled. A ring reset
+  // asserted at or after that edge lets the word leave whole, since ring_out_valid falls only at the first rising
+  // edge in reset, so the next falling edge may still see it. A reset at the edge itself may meet either word.
+  real ring_rise_time = -1.0;
+  real ring_reset_time = -1.0;
+  bit ring_reset_fresh = 1'b0;
+  logic rise_valid = 1'b0;
+  logic [15:0] rise_data = '0;
+
+  always @(posedge ring_clk) begin
+    ring_rise_time = $realtime;
+    #0.001;
+    rise_valid = ring_out_valid;
+    rise_data = ring_out_data;
+  end
+
   always @(negedge ring_clk) begin
     bit valid;
     bit [15:0] data;
     if (ring != null) begin
+      if (ring_reset_fresh) begin
+        ring.leaving = ring_reset_time >= ring_rise_time && rise_valid === 1'b1;
+        ring.leaving_data = rise_data;
+        ring_reset_fresh = 1'b0;
+      end
       ring.clock(ring_out_valid, ring_out_data, valid, data);
       if (stream_on) stream_step(valid, data);
       ring_in_valid = valid;
@@ -784,6 +805,8 @@
 
   task automatic assert_ring_reset();
     ring_rst_n = 1'b0;
+    ring_reset_time = $realtime;
+    ring_reset_fresh = 1'b1;
     ring.in_reset = 1'b1;
     ring.flush();
   endtask
--- a/tb/occ_tb_pkg.svh
+++ b/tb/occ_tb_pkg.svh
@@ -1047,6 +1047,8 @@
     longint cycle;
     bit judged;
     bit in_reset;
+    bit leaving;
+    bit [15:0] leaving_data;
     longint quiet_until;
     bit [15:0] tx_words [$];
     ring_frame outstanding [$];
@@ -1060,6 +1062,7 @@
       cycle = 0;
       judged = 1'b0;
       in_reset = 1'b1;
+      leaving = 1'b0;
       quiet_until = 0;
       frame_tag = 16'h1000;
       foreach (node_last[i]) node_last[i] = -100;
@@ -1070,7 +1073,8 @@
       cycle++;
       if (judged) begin
         if (in_reset || cycle <= quiet_until) begin
-          if (out_valid === 1'b1) fail("ring_out_valid while the ring is in reset");
+          if (out_valid === 1'b1 && !(leaving && out_data === leaving_data))
+            fail("ring_out_valid while the ring is in reset");
         end else if (out_valid === 1'b1) begin
           if ($isunknown(out_data)) fail($sformatf("ring_out_data %h has unknown bits", out_data));
           rx_words.push_back(out_data);
@@ -1084,6 +1088,7 @@
           rx_words.delete();
         end
       end
+      leaving = 1'b0;
       if (tx_words.size() > 0 && !in_reset) begin
         in_valid = 1'b1;
         in_data = tx_words.pop_front();
