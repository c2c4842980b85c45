--- a/tb/occ_tb.sv
+++ b/tb/occ_tb.sv
@@ -123,8 +123,8 @@
   localparam logic [7:0] ROW_REVISION = 8'h06;
   localparam logic [7:0] ROW_SEED = 8'h80;
 
-  // REVISION of release 1.2: base layers 0x12, metal revision 1
-  localparam logic [15:0] REVISION = 16'h1201;
+  // REVISION of release 1.3: base layers 0x13, metal revision 0
+  localparam logic [15:0] REVISION = 16'h1300;
 
   // Run control
   string test = "workload";
--- a/tb/sketch_row_tb.sv
+++ b/tb/sketch_row_tb.sv
@@ -97,8 +97,8 @@
   localparam logic [7:0] REG_REVISION = 8'h06;
   localparam logic [7:0] REG_SEED = 8'h80;
 
-  // REVISION of release 1.2: base layers 0x12, metal revision 1
-  localparam logic [15:0] REVISION = 16'h1201;
+  // REVISION of release 1.3: base layers 0x13, metal revision 0
+  localparam logic [15:0] REVISION = 16'h1300;
 
   // Reply codes
   localparam int CODE_OK = 0;
