--- a/design.json
+++ b/design.json
@@ -20,6 +20,7 @@
     "rtl/match_refine.sv",
     "rtl/reference_store.sv",
     "rtl/register_file.sv",
+    "rtl/revision_code.sv",
     "rtl/test_store.sv",
     "rtl/tile_sequencer.sv",
     "rtl/warp_coefficients.sv",
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -42,7 +42,8 @@
     output logic [7:0]  cutoff_multiple_setting
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h43524701;
+  localparam logic [23:0] IDENTIFICATION = 24'h435247;
+  localparam logic [7:0] REVISION = 8'h02;
 
   // Word offsets
   localparam logic [9:0] ID_WORD = 10'h000;
@@ -149,12 +150,19 @@
 
   logic        read_accept;
   logic [31:0] read_value;
+  logic [7:0]  revision;
+
+  revision_code #(
+      .CODE(REVISION)
+  ) u_revision_code (
+      .code(revision)
+  );
 
   assign read_accept = s_axi_arready & s_axi_arvalid;
 
   always_comb begin
     case (s_axi_araddr[11:2])
-      ID_WORD: read_value = IDENTIFICATION;
+      ID_WORD: read_value = {IDENTIFICATION, revision};
       CONTROL_WORD: read_value = {31'd0, enable_setting};
       CONF_THRESHOLD_WORD: read_value = {16'd0, conf_threshold_setting};
       CUTOFF_MULTIPLE_WORD: read_value = {24'd0, cutoff_multiple_setting};
--- /dev/null
+++ b/rtl/revision_code.sv
@@ -0,0 +1,27 @@
+// Revision code of the ID register, one pair of tie cells a bit.
+module revision_code #(
+    parameter logic [7:0] CODE = 8'h00
+) (
+    output logic [7:0] code
+);
+
+  // Both cells of every pair stay in the netlist, so that a later stepping
+  // can flip a bit by moving its net to the other cell, in metal alone.
+  for (genvar index = 0; index < 8; index++) begin : pair
+    logic high_level;
+    logic low_level;
+
+    (* dont_touch = "true" *)
+    sg13g2_tiehi high (
+        .L_HI(high_level)
+    );
+
+    (* dont_touch = "true" *)
+    sg13g2_tielo low (
+        .L_LO(low_level)
+    );
+
+    assign code[index] = CODE[index] ? high_level : low_level;
+  end
+
+endmodule
