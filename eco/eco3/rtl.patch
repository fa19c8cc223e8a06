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
--- a/rtl/cherkasy_reg.sv
+++ b/rtl/cherkasy_reg.sv
@@ -307,6 +307,13 @@
   logic [15:0] sequence_number;
   logic        warp_busy;
   logic        warp_reads_done;
+  logic [31:0] record_a0;
+  logic [31:0] record_a1;
+  logic [31:0] record_a2;
+  logic [31:0] record_b0;
+  logic [31:0] record_b1;
+  logic [31:0] record_b2;
+  logic [6:0]  record_inliers;
 
   // The record is watched at the port, so warp_done is left open.
   warp_engine u_warp_engine (
@@ -336,6 +343,13 @@
       .rec_tdata      (rec_tdata),
       .rec_tvalid     (rec_tvalid),
       .rec_tlast      (rec_tlast),
+      .record_a0      (record_a0),
+      .record_a1      (record_a1),
+      .record_a2      (record_a2),
+      .record_b0      (record_b0),
+      .record_b1      (record_b1),
+      .record_b2      (record_b2),
+      .record_inliers (record_inliers),
       .warp_done      ()
   );
 
@@ -355,7 +369,8 @@
   logic [15:0] last_fit_cycles;
   logic        record_event;
   logic        drop_event;
-  logic [1:0]  event_flags;
+  logic [1:0]  record_flags;
+  logic [1:0]  drop_flags;
 
   tile_sequencer u_tile_sequencer (
       .clk                    (clk),
@@ -391,6 +406,13 @@
       .rec_tvalid             (rec_tvalid),
       .rec_tlast              (rec_tlast),
       .rec_tready             (rec_tready),
+      .record_a0              (record_a0),
+      .record_a1              (record_a1),
+      .record_a2              (record_a2),
+      .record_b0              (record_b0),
+      .record_b1              (record_b1),
+      .record_b2              (record_b2),
+      .record_inliers         (record_inliers),
       .match_clock_enable     (match_clock_enable),
       .fit_clock_enable       (fit_clock_enable),
       .warp_clock_enable      (warp_clock_enable),
@@ -405,7 +427,8 @@
       .last_fit_cycles        (last_fit_cycles),
       .record_event           (record_event),
       .drop_event             (drop_event),
-      .event_flags            (event_flags)
+      .record_flags           (record_flags),
+      .drop_flags             (drop_flags)
   );
 
   // REGISTERS
@@ -442,7 +465,8 @@
       .last_fit_cycles        (last_fit_cycles),
       .record_event           (record_event),
       .drop_event             (drop_event),
-      .event_flags            (event_flags),
+      .record_flags           (record_flags),
+      .drop_flags             (drop_flags),
       .low_count_event        (low_count_event),
       .enable_setting         (enable_setting),
       .conf_threshold_setting (conf_threshold_setting),
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -34,7 +34,8 @@
     input  logic [15:0] last_fit_cycles,
     input  logic        record_event,
     input  logic        drop_event,
-    input  logic [1:0]  event_flags,
+    input  logic [1:0]  record_flags,
+    input  logic [1:0]  drop_flags,
     input  logic        low_count_event,
 
     output logic        enable_setting,
@@ -42,7 +43,8 @@
     output logic [7:0]  cutoff_multiple_setting
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h43524701;
+  localparam logic [23:0] IDENTIFICATION = 24'h435247;
+  localparam logic [7:0] REVISION = 8'h02;
 
   // Word offsets
   localparam logic [9:0] ID_WORD = 10'h000;
@@ -126,7 +128,7 @@
   logic [31:0] tile_count;
   logic [31:0] drop_count;
 
-  assign flags_set = {low_count_event, record_event & event_flags[1], record_event & event_flags[0], drop_event & event_flags[1], drop_event & event_flags[0]};
+  assign flags_set = {low_count_event, record_event & record_flags[1], record_event & record_flags[0], drop_event & drop_flags[1], drop_event & drop_flags[0]};
   assign flags_clear = (write_accept & (write_word == FLAGS_WORD) & strobe_low) ? s_axi_wdata[4:0] : 5'b00000;
 
   always_ff @(posedge axi_clk or negedge axi_rst_n) begin
@@ -149,12 +151,19 @@
 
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
--- a/rtl/tile_sequencer.sv
+++ b/rtl/tile_sequencer.sv
@@ -38,6 +38,13 @@
     input  logic        rec_tvalid,
     input  logic        rec_tlast,
     input  logic        rec_tready,
+    input  logic [31:0] record_a0,
+    input  logic [31:0] record_a1,
+    input  logic [31:0] record_a2,
+    input  logic [31:0] record_b0,
+    input  logic [31:0] record_b1,
+    input  logic [31:0] record_b2,
+    input  logic [6:0]  record_inliers,
 
     output logic        match_clock_enable,
     output logic        fit_clock_enable,
@@ -54,7 +61,8 @@
     output logic [15:0] last_fit_cycles,
     output logic        record_event,
     output logic        drop_event,
-    output logic [1:0]  event_flags       // record: {aborted, degenerate}, drop: {test, reference}
+    output logic [1:0]  record_flags,     // {aborted, degenerate}
+    output logic [1:0]  drop_flags        // {test, reference}
 );
 
   // PHASES
@@ -216,9 +224,9 @@
   // on that edge is still counted.
   logic        watch_valid;
   logic        watch_last;
-  logic [31:0] watch_data;
-  logic [2:0]  word_index;
+  logic [1:0]  watch_status;
   logic [15:0] pending_fit_cycles;
+  logic        record_trigger;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -228,23 +236,19 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      word_index <= '0;
-    end else if (watch_valid) begin
-      word_index <= watch_last ? 3'd0 : word_index + 3'd1;
-    end
-  end
-
   always_ff @(posedge clk) begin
     watch_last <= rec_tlast;
-    watch_data <= rec_tdata;
+    watch_status <= rec_tdata[1:0];
     if (warp_start) begin
       pending_fit_cycles <= fit_cycles;
     end
   end
 
+  assign record_trigger = watch_valid & watch_last;
+
   // LAST registers, read by the register file
+  // A record's values are taken together after its last word, so that a
+  // record held part-way never shows two tiles mixed.
   always_ff @(posedge clk) begin
     if (!sync_rst_n) begin
       last_a0 <= '0;
@@ -255,17 +259,15 @@
       last_b2 <= '0;
       last_inliers <= '0;
       last_fit_cycles <= '0;
-    end else if (watch_valid) begin
-      case (word_index)
-        3'd0: last_a0 <= watch_data;
-        3'd1: last_a1 <= watch_data;
-        3'd2: last_a2 <= watch_data;
-        3'd3: last_b0 <= watch_data;
-        3'd4: last_b1 <= watch_data;
-        3'd5: last_b2 <= watch_data;
-        3'd6: last_inliers <= watch_data[6:0];
-        3'd7: last_fit_cycles <= pending_fit_cycles;
-      endcase
+    end else if (record_trigger) begin
+      last_a0 <= record_a0;
+      last_a1 <= record_a1;
+      last_a2 <= record_a2;
+      last_b0 <= record_b0;
+      last_b1 <= record_b1;
+      last_b2 <= record_b2;
+      last_inliers <= record_inliers;
+      last_fit_cycles <= pending_fit_cycles;
     end
   end
 
@@ -280,24 +282,24 @@
   // EVENTS
 
   // Each event is held for two clk cycles, so exactly one axi_clk edge
-  // samples it. The event flops have no reset: their triggers are held at
-  // 0 in reset, so they clear within two cycles, and an event raised just
-  // before a core reset still reaches the register file whole.
-  logic record_trigger;
+  // samples it, and brings its own flags, so that a record and a drop
+  // sampled at one edge both count. The event flops have no reset: their
+  // triggers are held at 0 in reset, so they clear within two cycles, and
+  // an event raised just before a core reset still reaches the register
+  // file whole.
   logic record_second;
   logic drop_second;
 
-  assign record_trigger = watch_valid & watch_last;
-
   always_ff @(posedge clk) begin
     record_second <= record_trigger;
     drop_second <= drop_now;
     record_event <= record_trigger | record_second;
     drop_event <= drop_now | drop_second;
     if (record_trigger) begin
-      event_flags <= watch_data[1:0];
-    end else if (drop_now) begin
-      event_flags <= {test_tile_bad, ref_bad};
+      record_flags <= watch_status;
+    end
+    if (drop_now) begin
+      drop_flags <= {test_tile_bad, ref_bad};
     end
   end
 
--- a/rtl/warp_engine.sv
+++ b/rtl/warp_engine.sv
@@ -26,6 +26,13 @@
     output logic [31:0]  rec_tdata,
     output logic         rec_tvalid,
     output logic         rec_tlast,
+    output logic [31:0]  record_a0,
+    output logic [31:0]  record_a1,
+    output logic [31:0]  record_a2,
+    output logic [31:0]  record_b0,
+    output logic [31:0]  record_b1,
+    output logic [31:0]  record_b2,
+    output logic [6:0]   record_inliers,
     output logic         warp_done
 );
 
@@ -62,6 +69,16 @@
     end
   end
 
+  // The tile's values stay until the next start, which waits for the
+  // record's last word, so the register copies take them from here.
+  assign record_a0 = a0;
+  assign record_a1 = a1;
+  assign record_a2 = a2;
+  assign record_b0 = b0;
+  assign record_b1 = b1;
+  assign record_b2 = b2;
+  assign record_inliers = tile_inliers;
+
   // READ CREDITS
 
   // reserved counts the pixels between their bank read and their transfer
