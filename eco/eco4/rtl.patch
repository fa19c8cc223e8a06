--- a/rtl/fit_solver.sv
+++ b/rtl/fit_solver.sv
@@ -142,7 +142,7 @@
   logic low_count_end;
   logic low_count_held;
 
-  assign low_count_end = pass_over && !fit_abort && (weight_count < 7'd16);
+  assign low_count_end = pass_over && !fit_abort && (weight_count < 7'd12);
   assign low_count_event = low_count_end || low_count_held;
 
   always_ff @(posedge clk) begin
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -44,7 +44,7 @@
 );
 
   localparam logic [23:0] IDENTIFICATION = 24'h435247;
-  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [7:0] REVISION = 8'h03;
 
   // Word offsets
   localparam logic [9:0] ID_WORD = 10'h000;
