diff -ruN a/models/TIEHIx1_ASAP7_75t_R.sv b/models/TIEHIx1_ASAP7_75t_R.sv
--- a/models/TIEHIx1_ASAP7_75t_R.sv
+++ b/models/TIEHIx1_ASAP7_75t_R.sv
@@ -0,0 +1,8 @@
+// Tie-high cell model
+module TIEHIx1_ASAP7_75t_R (
+  output logic H
+);
+
+  assign H = 1'b1;
+
+endmodule
diff -ruN a/models/TIELOx1_ASAP7_75t_R.sv b/models/TIELOx1_ASAP7_75t_R.sv
--- a/models/TIELOx1_ASAP7_75t_R.sv
+++ b/models/TIELOx1_ASAP7_75t_R.sv
@@ -0,0 +1,8 @@
+// Tie-low cell model
+module TIELOx1_ASAP7_75t_R (
+  output logic L
+);
+
+  assign L = 1'b0;
+
+endmodule
diff -ruN a/rtl/lib/metal_revision.sv b/rtl/lib/metal_revision.sv
--- a/rtl/lib/metal_revision.sv
+++ b/rtl/lib/metal_revision.sv
@@ -0,0 +1,28 @@
+// Metal revision
+module metal_revision #(
+  parameter int unsigned     WIDTH = 4,
+  parameter logic [WIDTH-1:0] VALUE = '0
+) (
+  output logic [WIDTH-1:0] revision
+);
+
+  // Give every bit a tie-high and a tie-low cell side by side, so that a metal-only change can
+  // move the bit to either one. Synthesis keeps both cells, since the layout relies on them.
+  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
+    (* keep *) logic high;
+    (* keep *) logic low;
+
+    (* dont_touch = "true" *)
+    TIEHIx1_ASAP7_75t_R u_high (
+      .H (high)
+    );
+
+    (* dont_touch = "true" *)
+    TIELOx1_ASAP7_75t_R u_low (
+      .L (low)
+    );
+
+    assign revision[index] = VALUE[index] ? high : low;
+  end
+
+endmodule
diff -ruN a/rtl/occ_pkg.sv b/rtl/occ_pkg.sv
--- a/rtl/occ_pkg.sv
+++ b/rtl/occ_pkg.sv
@@ -60,4 +60,8 @@
   localparam logic [15:0] TOP_ID = 16'h05A1;
   localparam logic [15:0] ROW_ID = 16'h05B0;
 
+  // Base layers of release 1.2 in REVISION[15:8], metal revision in [3:0]
+  localparam logic [7:0] BASE_RELEASE = 8'h12;
+  localparam logic [3:0] METAL_REVISION = 4'd0;
+
 endpackage
diff -ruN a/rtl/row_registers.sv b/rtl/row_registers.sv
--- a/rtl/row_registers.sv
+++ b/rtl/row_registers.sv
@@ -32,6 +32,7 @@
   localparam logic [11:0] ADDRESS_LOST_HIGH = 12'h003;
   localparam logic [11:0] ADDRESS_UPDATES_LOW = 12'h004;
   localparam logic [11:0] ADDRESS_UPDATES_HIGH = 12'h005;
+  localparam logic [11:0] ADDRESS_REVISION = 12'h006;
   localparam logic [11:0] ADDRESS_SEED = 12'h100;
 
   // Ring handshake
@@ -52,6 +53,7 @@
   logic [15:0]   reg_wdata;
   logic [15:0]   reg_rdata;
   logic [2:0]    reg_code;
+  logic [3:0]    metal_revision_value;
 
   logic [SEEDS-1:0]          seed_hit;
   logic                      seed_selected;
@@ -124,6 +126,13 @@
     .reg_code        (reg_code)
   );
 
+  metal_revision #(
+    .WIDTH (4),
+    .VALUE (occ_pkg::METAL_REVISION)
+  ) u_revision (
+    .revision (metal_revision_value)
+  );
+
   // Decode seed addresses
   always_comb begin
     for (int index = 0; index < SEEDS; index++) begin
@@ -150,6 +159,7 @@
       ADDRESS_LOST_HIGH:    reg_rdata = updates_lost[31:16];
       ADDRESS_UPDATES_LOW:  reg_rdata = updates[15:0];
       ADDRESS_UPDATES_HIGH: reg_rdata = updates[31:16];
+      ADDRESS_REVISION:     reg_rdata = {occ_pkg::BASE_RELEASE, 4'd0, metal_revision_value};
       default: begin
         reg_rdata = seed_read;
         if (!seed_selected) begin
diff -ruN a/rtl/top_registers.sv b/rtl/top_registers.sv
--- a/rtl/top_registers.sv
+++ b/rtl/top_registers.sv
@@ -34,6 +34,7 @@
   localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
   localparam logic [11:0] ADDRESS_THRESHOLD = 12'h002;
   localparam logic [11:0] ADDRESS_STATUS = 12'h003;
+  localparam logic [11:0] ADDRESS_REVISION = 12'h004;
   localparam logic [11:0] ADDRESS_EVENTS_LOW = 12'h010;
   localparam logic [11:0] ADDRESS_EVENTS_HIGH = 12'h011;
   localparam logic [11:0] ADDRESS_CNG_DROPPED = 12'h012;
@@ -73,10 +74,18 @@
   logic [31:0]  probes_count;
   logic [31:0]  updates_lost_count;
 
+  logic [3:0]   metal_revision_value;
   logic         writable;
   logic         write_control;
   logic         write_threshold;
 
+  metal_revision #(
+    .WIDTH (4),
+    .VALUE (occ_pkg::METAL_REVISION)
+  ) u_revision (
+    .revision (metal_revision_value)
+  );
+
   // Add to a 16-bit count, saturating
   function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] amount);
     logic [16:0] sum;
@@ -99,6 +108,7 @@
         writable = 1'b1;
       end
       ADDRESS_STATUS:            reg_rdata = {14'd0, clearing, ready};
+      ADDRESS_REVISION:          reg_rdata = {occ_pkg::BASE_RELEASE, 4'd0, metal_revision_value};
       ADDRESS_EVENTS_LOW:        reg_rdata = events_count[15:0];
       ADDRESS_EVENTS_HIGH:       reg_rdata = events_count[31:16];
       ADDRESS_CNG_DROPPED:       reg_rdata = cng_dropped_count;
