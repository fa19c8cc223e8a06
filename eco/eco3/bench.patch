diff -ruN a/tb/cherkasy_tb_pkg.sv b/tb/cherkasy_tb_pkg.sv
--- a/tb/cherkasy_tb_pkg.sv
+++ b/tb/cherkasy_tb_pkg.sv
@@ -13,7 +13,7 @@
   localparam logic [11:0] ADDR_LAST_INLIERS    = 12'h038;
   localparam logic [11:0] ADDR_LAST_FIT_CYCLES = 12'h03C;
 
-  localparam logic [31:0] ID_VALUE              = 32'h43524701;
+  localparam logic [31:0] ID_VALUE              = 32'h43524702;
   localparam logic [31:0] CONF_THRESHOLD_RESET  = 32'h00000100;
   localparam logic [31:0] CUTOFF_MULTIPLE_RESET = 32'h00000040;
 
