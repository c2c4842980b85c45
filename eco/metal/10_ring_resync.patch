diff -ruN a/rtl/occ_pkg.sv b/rtl/occ_pkg.sv
--- a/rtl/occ_pkg.sv
+++ b/rtl/occ_pkg.sv
@@ -55,6 +55,7 @@
   localparam logic [2:0] CODE_WRITE_BUSY = 3'd2;
   localparam logic [2:0] CODE_NO_REGISTER = 3'd3;
   localparam logic [2:0] CODE_SEED_LOCKED = 3'd4;
+  localparam logic [2:0] CODE_RING_RESET = 3'd5;
 
   // Register identities
   localparam logic [15:0] TOP_ID = 16'h05A1;
@@ -62,6 +63,6 @@
 
   // Base layers of release 1.2 in REVISION[15:8], metal revision in [3:0]
   localparam logic [7:0] BASE_RELEASE = 8'h12;
-  localparam logic [3:0] METAL_REVISION = 4'd0;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
 endpackage
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -28,6 +28,8 @@
 );
 
   // Frame position and fields
+  logic        synced;
+  logic        in_valid;
   logic [1:0]  word;
   logic        header;
   logic        data_word;
@@ -59,20 +61,29 @@
   logic [11:0] read_addr;
   logic [15:0] read_data;
 
+  // Take the words at the input only once an idle cycle has been seen there since the reset. A
+  // reset that ends in mid-frame would otherwise count a passing word as a header. Until then the
+  // node forwards nothing, so that the nodes after it do not see the rest of the frame either.
+  always_ff @(posedge ring_clk) begin
+    synced <= ~ring_in_valid | (synced & ring_reset_n);
+  end
+
+  assign in_valid = ring_in_valid & synced;
+
   // Count the words of each frame; an idle cycle restarts the count
   always_ff @(posedge ring_clk) begin
     if (!ring_reset_n) begin
       word <= '0;
-    end else if (ring_in_valid) begin
+    end else if (in_valid) begin
       word <= word + 2'd1;
     end else begin
       word <= '0;
     end
   end
 
-  assign header = ring_in_valid & (word == 2'd0);
-  assign data_word = ring_in_valid & (word == 2'd1);
-  assign reply_word = ring_in_valid & (word == 2'd2) & addressed;
+  assign header = in_valid & (word == 2'd0);
+  assign data_word = in_valid & (word == 2'd1);
+  assign reply_word = in_valid & (word == 2'd2) & addressed;
 
   // Capture the header and the data word. The ring address is 8 bits, and its bit 7 goes to
   // bit 8 of the register bus, so that the seeds keep their bus addresses (0x100 + i) and the
@@ -177,7 +188,7 @@
   // and 2 in a reply always mean that this frame was refused.
   always_ff @(posedge ring_clk) begin
     if (!ring_reset_n) begin
-      last_code <= occ_pkg::CODE_OK;
+      last_code <= occ_pkg::CODE_RING_RESET;
       read_addr <= '0;
       read_data <= '0;
     end else if (local_read || local_write) begin
@@ -202,12 +213,12 @@
       out_valid <= 1'b0;
       ring_out_data <= '0;
     end else begin
-      out_valid <= ring_in_valid;
+      out_valid <= in_valid;
       if (header) begin
         ring_out_data <= {ring_in_data[15], ring_in_data[14:8] - 7'd1, ring_in_data[7:0]};
       end else if (reply_word) begin
         ring_out_data <= {1'b1, reply_code, read_addr[11:9], read_addr[7], read_addr[8], read_addr[6:0]};
-      end else if (replying && ring_in_valid) begin
+      end else if (replying && in_valid) begin
         ring_out_data <= read_data;
       end else begin
         ring_out_data <= ring_in_data;
@@ -215,8 +226,8 @@
     end
   end
 
-  // Clear the valid flag as the reset asserts, ahead of the first ring edge in reset, because
-  // the ring must show no word while a node is in reset
-  assign ring_out_valid = out_valid & ring_reset_n;
+  // Drive the valid flag from its register alone. The reset asserts at any time, and a reset of
+  // one instance while frames pass must not reach the next instance's registers between edges.
+  assign ring_out_valid = out_valid;
 
 endmodule
