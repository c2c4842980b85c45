diff -ruN a/tb/occ_tb.sv b/tb/occ_tb.sv
--- a/tb/occ_tb.sv
+++ b/tb/occ_tb.sv
@@ -123,8 +123,8 @@
   localparam logic [7:0] ROW_REVISION = 8'h06;
   localparam logic [7:0] ROW_SEED = 8'h80;
 
-  // REVISION of the spare base: base layers 0x12, metal revision 0
-  localparam logic [15:0] REVISION = 16'h1200;
+  // REVISION of release 1.2: base layers 0x12, metal revision 1
+  localparam logic [15:0] REVISION = 16'h1201;
 
   // Run control
   string test = "workload";
@@ -729,7 +729,7 @@
     end
     foreach (sent[i]) begin
       ring_wait(sent[i]);
-      if (sent[i].lost || sent[i].code() != 0)
+      if (sent[i].lost || (sent[i].code() != 0 && sent[i].code() != 5))
         fail($sformatf("write to hop %0d address %h: code %0d", sent[i].hop, sent[i].address, sent[i].code()));
     end
 
@@ -2464,7 +2464,8 @@
     if (ring_too) release_ring_reset();
   endtask
 
-  // The first frame that the ring must serve after its reset: its read-data register is cleared
+  // The first frame that the ring must serve after its reset: its read-data register is cleared, and its
+  // last code tells of the reset unless the frame is refused
   task automatic first_ring_frame(bit [7:0] address);
     ring_frame f;
     @(posedge ring_clk);
@@ -2475,6 +2476,8 @@
     if (f.lost || !f.taken()) fail("first frame after the ring reset was not served");
     else if (f.where() != 0 || f.reply[3] != 0)
       fail($sformatf("read-data register after the ring reset holds address %h data %h", f.where(), f.reply[3]));
+    else if (f.code() != 5 && f.code() != 1)
+      fail($sformatf("first frame after the ring reset answered code %0d, expected 5", f.code()));
   endtask
 
   // The first ring cycle after the core reset: a core write is refused
diff -ruN a/tb/occ_tb_pkg.svh b/tb/occ_tb_pkg.svh
--- a/tb/occ_tb_pkg.svh
+++ b/tb/occ_tb_pkg.svh
@@ -1023,6 +1023,7 @@
     ring_frame outstanding [$];
     bit [15:0] rx_words [$];
     longint node_last [8];
+    bit node_fresh [8];
     bit [15:0] frame_tag;
 
     function new(random_source noise_in);
@@ -1082,6 +1083,12 @@
             fail($sformatf("frame to hop %0d address %h left the ring untaken", f.hop, f.address));
           end else if (rx_words[2][11:8] != 0) begin
             fail($sformatf("frame to hop %0d address %h has W2 %h, bits [11:8] not 0", f.hop, f.address, rx_words[2]));
+          end else if (f.code() != 1 && f.code() != 2) begin
+            // The first frame served after a ring reset finds code 5, since no access has completed
+            if (node_fresh[f.hop] && f.code() != 5)
+              fail($sformatf("first frame served at hop %0d after a ring reset answered code %0d, expected 5", f.hop,
+                             f.code()));
+            node_fresh[f.hop] = 1'b0;
           end
           return;
         end
@@ -1105,6 +1112,7 @@
       tx_words.delete();
       rx_words.delete();
       foreach (node_last[i]) node_last[i] = -100;
+      foreach (node_fresh[i]) node_fresh[i] = 1'b1;
     endfunction
 
     // Send a frame; headers to one node stay 8 ring cycles apart unless sent at once
diff -ruN a/tb/sketch_row_tb.sv b/tb/sketch_row_tb.sv
--- a/tb/sketch_row_tb.sv
+++ b/tb/sketch_row_tb.sv
@@ -97,8 +97,8 @@
   localparam logic [7:0] REG_REVISION = 8'h06;
   localparam logic [7:0] REG_SEED = 8'h80;
 
-  // REVISION of the spare base: base layers 0x12, metal revision 0
-  localparam logic [15:0] REVISION = 16'h1200;
+  // REVISION of release 1.2: base layers 0x12, metal revision 1
+  localparam logic [15:0] REVISION = 16'h1201;
 
   // Reply codes
   localparam int CODE_OK = 0;
@@ -106,6 +106,7 @@
   localparam int CODE_CROSSING = 2;
   localparam int CODE_NO_REGISTER = 3;
   localparam int CODE_SEED_LOCKED = 4;
+  localparam int CODE_RING_RESET = 5;
 
   // Run control
   string test = "workload";
@@ -556,7 +557,7 @@
         word_index = 0;
       end else begin
         ring_released = $realtime;
-        node_code = 0;
+        node_code = CODE_RING_RESET;
         node_address = '0;
         node_data = '0;
         node_known = 1'b1;
