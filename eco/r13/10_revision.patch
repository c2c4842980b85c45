--- a/rtl/occ_pkg.sv
+++ b/rtl/occ_pkg.sv
@@ -61,8 +61,8 @@
   localparam logic [15:0] TOP_ID = 16'h05A1;
   localparam logic [15:0] ROW_ID = 16'h05B0;
 
-  // Base layers of release 1.2 in REVISION[15:8], metal revision in [3:0]
-  localparam logic [7:0] BASE_RELEASE = 8'h12;
-  localparam logic [3:0] METAL_REVISION = 4'd1;
+  // Base layers of release 1.3 in REVISION[15:8], metal revision in [3:0]
+  localparam logic [7:0] BASE_RELEASE = 8'h13;
+  localparam logic [3:0] METAL_REVISION = 4'd0;
 
 endpackage
