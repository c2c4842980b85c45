diff -ruN a/tb/occ_tb.sv b/tb/occ_tb.sv
--- a/tb/occ_tb.sv
+++ b/tb/occ_tb.sv
@@ -104,6 +104,7 @@
   localparam logic [7:0] REG_CONTROL = 8'h01;
   localparam logic [7:0] REG_THRESHOLD = 8'h02;
   localparam logic [7:0] REG_STATUS = 8'h03;
+  localparam logic [7:0] REG_REVISION = 8'h04;
   localparam logic [7:0] REG_EVENTS_TAKEN = 8'h10;
   localparam logic [7:0] REG_CNG_DROPPED = 8'h12;
   localparam logic [7:0] REG_PROBES_LOST = 8'h13;
@@ -119,8 +120,12 @@
   localparam logic [7:0] ROW_STATUS = 8'h01;
   localparam logic [7:0] ROW_UPDATES_LOST = 8'h02;
   localparam logic [7:0] ROW_UPDATES = 8'h04;
+  localparam logic [7:0] ROW_REVISION = 8'h06;
   localparam logic [7:0] ROW_SEED = 8'h80;
 
+  // REVISION of the spare base: base layers 0x12, metal revision 0
+  localparam logic [15:0] REVISION = 16'h1200;
+
   // Run control
   string test = "workload";
   int unsigned seed = 1;
@@ -813,13 +818,20 @@
   endtask
 
   task automatic check_identity();
-    ring.read_batch('{0, 1, 2, 3, 4, 0, 1, 2, 3, 4}, '{REG_ID, REG_ID, REG_ID, REG_ID, REG_ID, REG_THRESHOLD,
-                                                      ROW_STATUS, ROW_STATUS, ROW_STATUS, ROW_STATUS});
+    ring.read_batch('{0, 1, 2, 3, 4, 0, 1, 2, 3, 4, 0, 1, 2, 3, 4},
+                    '{REG_ID, REG_ID, REG_ID, REG_ID, REG_ID, REG_THRESHOLD, ROW_STATUS, ROW_STATUS, ROW_STATUS,
+                      ROW_STATUS, REG_REVISION, ROW_REVISION, ROW_REVISION, ROW_REVISION, ROW_REVISION});
     if (ring.batch_value[0] != TOP_ID) fail($sformatf("top ID reads %h", ring.batch_value[0]));
     for (int r = 0; r < ROWS; r++) begin
       if (ring.batch_value[r + 1] != ROW_ID) fail($sformatf("row %0d ID reads %h", r, ring.batch_value[r + 1]));
       if (ring.batch_value[r + 6] != 16'h0001) fail($sformatf("row %0d STATUS reads %h once ready", r, ring.batch_value[r + 6]));
     end
+    $display("occ_tb: REVISION reads %h at the top, %h %h %h %h at the rows", ring.batch_value[10], ring.batch_value[11],
+             ring.batch_value[12], ring.batch_value[13], ring.batch_value[14]);
+    for (int hop = 0; hop <= ROWS; hop++) begin
+      if (ring.batch_value[hop + 10] != REVISION)
+        fail($sformatf("REVISION of hop %0d reads %h, expected %h", hop, ring.batch_value[hop + 10], REVISION));
+    end
 
     // Replays after later resets are judged against the value read here
     threshold_default = ring.batch_value[5];
@@ -2559,7 +2571,7 @@
 
   localparam logic [15:0] TOP_IDENTITY = 16'h05A1;
   localparam logic [15:0] ROW_IDENTITY = 16'h05B0;
-  localparam int ROW_REGISTERS = 6;
+  localparam int ROW_REGISTERS = 7;
   localparam int LAST_SEED = SEED_BITS - 1;
 
   // The sensor model reads back its control byte
@@ -2571,6 +2583,7 @@
     case (address)
       REG_ID: return TOP_IDENTITY;
       REG_STATUS: return 16'h0001;
+      REG_REVISION: return REVISION;
       REG_SENSOR: return sensor_readout(8'h00);
       default: return 16'h0000;
     endcase
@@ -2590,19 +2603,20 @@
     case (address)
       REG_ID: return ROW_IDENTITY;
       ROW_STATUS: return 16'h0001;
+      ROW_REVISION: return REVISION;
       default: return 16'h0000;
     endcase
   endfunction
 
   function automatic void top_addresses(output bit [7:0] addresses [$]);
     addresses.delete();
-    for (int a = 8'h00; a <= 8'h03; a++) addresses.push_back(8'(a));
+    for (int a = 8'h00; a <= 8'h04; a++) addresses.push_back(8'(a));
     for (int a = 8'h10; a <= 8'h23; a++) addresses.push_back(8'(a));
   endfunction
 
   // Unlisted addresses: the gaps, the edges of the map and of the seeds, a top address at a row
-  bit [7:0] top_unknown [$] = '{8'h04, 8'h0F, 8'h24, 8'h7F, 8'h80, 8'hC4, 8'hFF};
-  bit [7:0] row_unknown [$] = '{8'h06, 8'h0F, 8'h23, 8'h44, 8'h7F, 8'hC5, 8'hFF};
+  bit [7:0] top_unknown [$] = '{8'h05, 8'h0F, 8'h24, 8'h7F, 8'h80, 8'hC4, 8'hFF};
+  bit [7:0] row_unknown [$] = '{8'h07, 8'h0F, 8'h23, 8'h44, 8'h7F, 8'hC5, 8'hFF};
 
   // Accesses of one pass: write data, or the value that a read must return
   int map_hops [$];
diff -ruN a/tb/sketch_row_tb.sv b/tb/sketch_row_tb.sv
--- a/tb/sketch_row_tb.sv
+++ b/tb/sketch_row_tb.sv
@@ -94,8 +94,12 @@
   localparam logic [7:0] REG_STATUS = 8'h01;
   localparam logic [7:0] REG_UPDATES_LOST = 8'h02;
   localparam logic [7:0] REG_UPDATES = 8'h04;
+  localparam logic [7:0] REG_REVISION = 8'h06;
   localparam logic [7:0] REG_SEED = 8'h80;
 
+  // REVISION of the spare base: base layers 0x12, metal revision 0
+  localparam logic [15:0] REVISION = 16'h1200;
+
   // Reply codes
   localparam int CODE_OK = 0;
   localparam int CODE_CORE_BUSY = 1;
@@ -402,6 +406,7 @@
       REG_UPDATES_LOST + 8'd1: return 16'(model.lost_low >> 16);
       REG_UPDATES: return 16'(model.updates_low);
       REG_UPDATES + 8'd1: return 16'(model.updates_low >> 16);
+      REG_REVISION: return REVISION;
       default: return 16'h0000;
     endcase
   endfunction
@@ -410,7 +415,7 @@
   function automatic void complete_access();
     access_t a = node_access;
     bit is_seed = a.address >= REG_SEED && a.address < REG_SEED + 8'(SEED_BITS);
-    bit listed = is_seed || a.address <= REG_UPDATES + 8'd1;
+    bit listed = is_seed || a.address <= REG_REVISION;
     node_busy_access = 1'b0;
     if (!listed) begin
       node_code = CODE_NO_REGISTER;
@@ -1108,7 +1113,7 @@
   endtask
 
   task automatic run_registers();
-    bit [7:0] listed [6] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05};
+    bit [7:0] listed [7] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06};
     // Every seed written and read back
     enable_level = 1'b0;
     ring_cycles(2);
@@ -1133,9 +1138,9 @@
       ring_read(8'(address));
       ring_write(8'(address), 16'(rng.next()));
     end
-    // The release 1.0 seed range. Its low bytes 0x06 to 0x44 are unlisted, and a 1.0 header for seed i
+    // The release 1.0 seed range. Its low bytes 0x07 to 0x44 are unlisted, and a 1.0 header for seed i
     // (hop 0, address 0x100 + i) now reads as hop 1 and address i, so it passes untaken.
-    for (int address = 8'h06; address <= 8'h44; address++) begin
+    for (int address = 8'h07; address <= 8'h44; address++) begin
       ring_read(8'(address));
       ring_write(8'(address), 16'(rng.next()));
     end
