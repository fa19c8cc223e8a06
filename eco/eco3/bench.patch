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
 
--- a/tests/unit/core/Makefile
+++ b/tests/unit/core/Makefile
@@ -5,7 +5,7 @@
 CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
 CELL_MODEL := $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v
 DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
-BENCHES := register_file_tb stores_tb reset_tb
+BENCHES := register_file_tb stores_tb reset_tb record_events_tb
 TIME_LIMIT := 120
 
 ifeq ($(strip $(DESIGN_FILES)),)
@@ -15,6 +15,7 @@
 register_file_tb_RTL := rtl/register_file.sv
 stores_tb_RTL := rtl/reference_store.sv rtl/test_store.sv rtl/tile_sequencer.sv rtl/sram_512x32.sv $(SRAM_MODEL)
 reset_tb_RTL := $(DESIGN_FILES) $(SRAM_MODEL) $(CELL_MODEL)
+record_events_tb_RTL := $(DESIGN_FILES) $(SRAM_MODEL) $(CELL_MODEL)
 
 .PHONY: all $(addprefix run-,$(BENCHES))
 
--- /dev/null
+++ b/tests/unit/core/record_events_tb.sv
@@ -0,0 +1,867 @@
+// Record and drop events that meet at the register file, and the LAST registers across a held record.
+`timescale 1ns / 1ps
+
+module record_events_tb;
+
+  localparam int BEATS = 2048;
+  localparam int PIXELS = 16384;
+  localparam int MAX_PAIRS = 400;
+  localparam int WAIT_LIMIT = 120000;
+  localparam int SETTLE = 64;
+  localparam int SWEEP_REFERENCE_BEATS = 16;
+  localparam int FIT_BOUND = 900;
+
+  localparam logic [11:0] CONTROL = 12'h004;
+  localparam logic [11:0] CONF_THRESHOLD = 12'h008;
+  localparam logic [11:0] FLAGS = 12'h014;
+  localparam logic [11:0] TILE_COUNT = 12'h018;
+  localparam logic [11:0] DROP_COUNT = 12'h01C;
+  localparam logic [11:0] LAST_A0 = 12'h020;
+  localparam logic [11:0] LAST_FIT_CYCLES = 12'h03C;
+
+  // FLAGS bits
+  localparam logic [31:0] REF_FRAMING = 32'h01;
+  localparam logic [31:0] TST_FRAMING = 32'h02;
+  localparam logic [31:0] FIT_DEGENERATE = 32'h04;
+  localparam logic [31:0] FIT_ABORTED = 32'h08;
+  localparam logic [31:0] LOW_WEIGHT_COUNT = 32'h10;
+  localparam logic [31:0] ALL_FLAGS = 32'h1F;
+
+  // Tile patterns
+  localparam int NOISE = 0;
+  localparam int FLAT = 1;
+
+  // Block motions of a test tile against its reference
+  localparam int STILL = 0;
+  localparam int SHIFT = 1;
+  localparam int RISING = 2;
+  localparam int FALLING = 3;
+
+  // Kinds of step
+  localparam int MEET = 1;
+  localparam int SWEEP = 2;
+  localparam int ABORT_SWEEP = 3;
+  localparam int LEAD = 4;
+  localparam int HELD = 5;
+
+  // CLOCKS
+
+  // axi_clk rises with every other rising edge of clk, so the rising edges
+  // of clk with an odd cycle number are also axi_clk edges.
+  logic clk = 1'b0;
+  logic axi_clk = 1'b0;
+  int   cycle = 0;
+
+  initial begin
+    forever begin
+      #4;
+      clk = 1'b1;
+      axi_clk = 1'b1;
+      #4;
+      clk = 1'b0;
+      #4;
+      clk = 1'b1;
+      axi_clk = 1'b0;
+      #4;
+      clk = 1'b0;
+    end
+  end
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+  end
+
+  // DEVICE
+
+  logic        rst_n = 1'b0;
+  logic        axi_rst_n = 1'b0;
+  logic [63:0] ref_tdata = '0;
+  logic        ref_tvalid = 1'b0;
+  logic        ref_tlast = 1'b0;
+  logic        ref_tready;
+  logic [63:0] tst_tdata = '0;
+  logic        tst_tvalid = 1'b0;
+  logic        tst_tlast = 1'b0;
+  logic        tst_tready;
+  logic [7:0]  wrp_tdata;
+  logic        wrp_tvalid;
+  logic        wrp_tlast;
+  logic        wrp_tready = 1'b0;
+  logic [31:0] rec_tdata;
+  logic        rec_tvalid;
+  logic        rec_tlast;
+  logic        rec_tready = 1'b0;
+  logic [11:0] s_axi_awaddr = '0;
+  logic        s_axi_awvalid = 1'b0;
+  logic        s_axi_awready;
+  logic [31:0] s_axi_wdata = '0;
+  logic [3:0]  s_axi_wstrb = '0;
+  logic        s_axi_wvalid = 1'b0;
+  logic        s_axi_wready;
+  logic [1:0]  s_axi_bresp;
+  logic        s_axi_bvalid;
+  logic        s_axi_bready = 1'b0;
+  logic [11:0] s_axi_araddr = '0;
+  logic        s_axi_arvalid = 1'b0;
+  logic        s_axi_arready;
+  logic [31:0] s_axi_rdata;
+  logic [1:0]  s_axi_rresp;
+  logic        s_axi_rvalid;
+  logic        s_axi_rready = 1'b0;
+  logic [7:0]  scan_out;
+
+  cherkasy_reg dut (
+      .clk          (clk),
+      .rst_n        (rst_n),
+      .axi_clk      (axi_clk),
+      .axi_rst_n    (axi_rst_n),
+      .ref_tdata    (ref_tdata),
+      .ref_tvalid   (ref_tvalid),
+      .ref_tlast    (ref_tlast),
+      .ref_tready   (ref_tready),
+      .tst_tdata    (tst_tdata),
+      .tst_tvalid   (tst_tvalid),
+      .tst_tlast    (tst_tlast),
+      .tst_tready   (tst_tready),
+      .wrp_tdata    (wrp_tdata),
+      .wrp_tvalid   (wrp_tvalid),
+      .wrp_tlast    (wrp_tlast),
+      .wrp_tready   (wrp_tready),
+      .rec_tdata    (rec_tdata),
+      .rec_tvalid   (rec_tvalid),
+      .rec_tlast    (rec_tlast),
+      .rec_tready   (rec_tready),
+      .s_axi_awaddr (s_axi_awaddr),
+      .s_axi_awvalid(s_axi_awvalid),
+      .s_axi_awready(s_axi_awready),
+      .s_axi_wdata  (s_axi_wdata),
+      .s_axi_wstrb  (s_axi_wstrb),
+      .s_axi_wvalid (s_axi_wvalid),
+      .s_axi_wready (s_axi_wready),
+      .s_axi_bresp  (s_axi_bresp),
+      .s_axi_bvalid (s_axi_bvalid),
+      .s_axi_bready (s_axi_bready),
+      .s_axi_araddr (s_axi_araddr),
+      .s_axi_arvalid(s_axi_arvalid),
+      .s_axi_arready(s_axi_arready),
+      .s_axi_rdata  (s_axi_rdata),
+      .s_axi_rresp  (s_axi_rresp),
+      .s_axi_rvalid (s_axi_rvalid),
+      .s_axi_rready (s_axi_rready),
+      .scan_in      (8'd0),
+      .scan_out     (scan_out),
+      .scan_en      (1'b0),
+      .test_mode    (1'b0)
+  );
+
+  // CHECKS
+
+  int errors = 0;
+  int checks = 0;
+
+  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
+    checks++;
+    if (got !== want) begin
+      errors++;
+      $display("ERROR at %0t: %s: got 0x%0x, expected 0x%0x", $time, what, got, want);
+    end
+  endtask
+
+  task automatic expect_number(input string what, input int got, input int want);
+    checks++;
+    if (got != want) begin
+      errors++;
+      $display("ERROR at %0t: %s: got %0d, expected %0d", $time, what, got, want);
+    end
+  endtask
+
+  task automatic expect_true(input string what, input bit condition);
+    checks++;
+    if (!condition) begin
+      errors++;
+      $display("ERROR at %0t: %s", $time, what);
+    end
+  endtask
+
+  task automatic finish_run();
+    $display("record_events_tb: %0d checks, %0d errors", checks, errors);
+    if (errors == 0) begin
+      $display("UNIT PASS");
+    end else begin
+      $display("UNIT FAIL");
+    end
+    $finish;
+  endtask
+
+  // TILES
+
+  function automatic logic [7:0] noise(input int x, input int y);
+    logic [31:0] value;
+    value = 32'((x + 256) + 1024 * (y + 256)) * 32'h9E3779B1 + 32'h7F4A7C15;
+    value = value ^ (value >> 15);
+    value = value * 32'h85EBCA77;
+    value = value ^ (value >> 13);
+    return value[7:0];
+  endfunction
+
+  // Each 16 x 16 block moves by whole pixels, so matching finds it exactly.
+  // RISING and FALLING step once across the tile in each direction, which
+  // gives all six parameters nonzero values of opposite sign in the two.
+  function automatic int motion_u(input int motion, input int bx, input int by);
+    case (motion)
+      SHIFT: return 1;
+      RISING: return bx / 4 + by / 4;
+      FALLING: return 1 - bx / 4 - by / 4;
+      default: return 0;
+    endcase
+  endfunction
+
+  function automatic int motion_v(input int motion, input int bx, input int by);
+    case (motion)
+      SHIFT: return 2;
+      RISING: return 1 - bx / 4 + by / 4;
+      FALLING: return 2 + bx / 4 - by / 4;
+      default: return 0;
+    endcase
+  endfunction
+
+  function automatic logic [7:0] pixel(input int pattern, input int motion, input int x, input int y);
+    if (pattern == FLAT) begin
+      return 8'h5A;
+    end
+    return noise(x + motion_u(motion, x / 16, y / 16), y + motion_v(motion, x / 16, y / 16));
+  endfunction
+
+  function automatic logic [63:0] beat_data(input int pattern, input int motion, input int beat);
+    logic [63:0] data;
+    for (int k = 0; k < 8; k++) begin
+      data[8*k +: 8] = pixel(pattern, motion, 8 * (beat % 16) + k, beat / 16);
+    end
+    return data;
+  endfunction
+
+  // SCHEDULE
+
+  // One reference tile and one test tile per pair, in pair order. A pair
+  // whose tiles are both whole sends a record.
+  int ref_pattern [MAX_PAIRS];
+  int ref_length [MAX_PAIRS];
+  bit ref_gated [MAX_PAIRS];              // last beat waits for its release
+  int test_pattern [MAX_PAIRS];
+  int test_motion [MAX_PAIRS];
+  int test_length [MAX_PAIRS];
+  int pair_record [MAX_PAIRS];
+  int pair_total = 0;
+
+  int record_pair [MAX_PAIRS];
+  int record_hold [MAX_PAIRS];            // word held back until released, or -1
+  int record_total = 0;
+
+  int step_kind [MAX_PAIRS];
+  int step_value [MAX_PAIRS];             // k or d
+  int step_phase [MAX_PAIRS];             // parity of the last tlast's cycle
+  int step_first [MAX_PAIRS];
+  int step_second [MAX_PAIRS];
+  int step_total = 0;
+
+  task automatic add_pair(input int reference, input int reference_beats, input bit gated,
+                          input int test, input int motion, input int test_beats,
+                          input int hold, output int pair);
+    pair = pair_total;
+    ref_pattern[pair] = reference;
+    ref_length[pair] = reference_beats;
+    ref_gated[pair] = gated;
+    test_pattern[pair] = test;
+    test_motion[pair] = motion;
+    test_length[pair] = test_beats;
+    pair_record[pair] = -1;
+    if (reference_beats == BEATS && test_beats == BEATS) begin
+      pair_record[pair] = record_total;
+      record_pair[record_total] = pair;
+      record_hold[record_total] = hold;
+      record_total++;
+    end
+    pair_total++;
+  endtask
+
+  task automatic add_step(input int kind, input int value, input int phase, input int first, input int second);
+    step_kind[step_total] = kind;
+    step_value[step_total] = value;
+    step_phase[step_total] = phase;
+    step_first[step_total] = first;
+    step_second[step_total] = second;
+    step_total++;
+  endtask
+
+  task automatic build_schedule();
+    int first;
+    int second;
+    int motion;
+
+    // Case 1, a drop of two bad tiles right behind a good pair
+    for (int k = 10; k <= 20; k++) begin
+      add_pair(NOISE, BEATS, 1'b0, NOISE, SHIFT, BEATS, -1, first);
+      add_pair(NOISE, k + 1, 1'b0, NOISE, STILL, 1, -1, second);
+      add_step(MEET, k, 0, first, second);
+    end
+
+    // Case 2, word 7 released d cycles after the drop's last tlast
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int d = -8; d <= 24; d++) begin
+        add_pair(NOISE, BEATS, 1'b0, NOISE, SHIFT, BEATS, 7, first);
+        add_pair(NOISE, SWEEP_REFERENCE_BEATS, 1'b1, NOISE, STILL, 1, -1, second);
+        add_step(SWEEP, d, phase, first, second);
+      end
+    end
+
+    // Case 3, an aborted fit against a drop of a bad test tile
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int d = -8; d <= 24; d++) begin
+        add_pair(FLAT, BEATS, 1'b0, FLAT, STILL, BEATS, 7, first);
+        add_pair(NOISE, BEATS, 1'b1, NOISE, STILL, 1, -1, second);
+        add_step(ABORT_SWEEP, d, phase, first, second);
+      end
+    end
+
+    // Case 4, a record held after word k. A featureless pair leads every
+    // even k, so that LAST_FIT_CYCLES also changes.
+    motion = RISING;
+    for (int k = 0; k <= 6; k++) begin
+      if (k % 2 == 0) begin
+        add_pair(FLAT, BEATS, 1'b0, FLAT, STILL, BEATS, -1, first);
+        add_step(LEAD, k, 0, first, -1);
+      end
+      add_pair(NOISE, BEATS, 1'b0, NOISE, motion, BEATS, k + 1, first);
+      add_step(HELD, k, 0, first, -1);
+      motion = (motion == RISING) ? FALLING : RISING;
+    end
+  endtask
+
+  // SOURCES AND SINKS
+
+  // The control acts on falling edges of clk. Sources and sinks drive 1 ns
+  // later for the coming rising edge, and 1 ns after that they note the
+  // transfers that this edge will make, once tready and tvalid have settled.
+  bit sources_on = 1'b0;
+  int ref_pair = 0;
+  int ref_beat = 0;
+  int test_pair = 0;
+  int test_beat = 0;
+  int ref_last_cycle [MAX_PAIRS];
+  int test_last_cycle [MAX_PAIRS];
+  int ref_release_pair = -1;
+  int ref_release_cycle = 0;
+  bit ref_gate_waiting = 1'b0;
+
+  int          record_index = 0;
+  int          word_index = 0;
+  logic [31:0] record_words [MAX_PAIRS][8];
+  int          word7_cycle [MAX_PAIRS];
+  int          record_release = -1;
+  int          record_release_cycle = 0;
+  bit          record_waiting = 1'b0;
+  bit          record_held = 1'b0;        // the held word is offered and waits
+  int          pixel_runs = 0;
+  int          pixel_index = 0;
+
+  always @(negedge clk) begin
+    #1;
+
+    // Reference beat
+    ref_gate_waiting = 1'b0;
+    if (sources_on && ref_pair < pair_total) begin
+      ref_tdata = beat_data(ref_pattern[ref_pair], STILL, ref_beat);
+      ref_tlast = ref_beat == ref_length[ref_pair] - 1;
+      ref_gate_waiting = ref_gated[ref_pair] && ref_tlast
+                         && !(ref_release_pair == ref_pair && cycle + 1 >= ref_release_cycle);
+      ref_tvalid = !ref_gate_waiting;
+    end else begin
+      ref_tvalid = 1'b0;
+    end
+
+    // Test beat
+    if (sources_on && test_pair < pair_total) begin
+      tst_tdata = beat_data(test_pattern[test_pair], test_motion[test_pair], test_beat);
+      tst_tlast = test_beat == test_length[test_pair] - 1;
+      tst_tvalid = 1'b1;
+    end else begin
+      tst_tvalid = 1'b0;
+    end
+
+    // Readies
+    wrp_tready = 1'b1;
+    record_waiting = 1'b0;
+    if (record_index < record_total && word_index == record_hold[record_index]) begin
+      record_waiting = !(record_release == record_index && cycle + 1 >= record_release_cycle);
+    end
+    rec_tready = !record_waiting;
+    record_held = record_waiting && rec_tvalid === 1'b1;
+
+    #1;
+
+    // Transfers at the coming edge
+    if (ref_tvalid && ref_tready === 1'b1) begin
+      if (ref_tlast) begin
+        ref_last_cycle[ref_pair] = cycle + 1;
+        ref_pair++;
+        ref_beat = 0;
+      end else begin
+        ref_beat++;
+      end
+    end
+
+    if (tst_tvalid && tst_tready === 1'b1) begin
+      if (tst_tlast) begin
+        test_last_cycle[test_pair] = cycle + 1;
+        test_pair++;
+        test_beat = 0;
+      end else begin
+        test_beat++;
+      end
+    end
+
+    if (wrp_tvalid === 1'b1 && wrp_tready) begin
+      if (wrp_tlast !== (pixel_index == PIXELS - 1)) begin
+        expect_true($sformatf("wrp_tlast on pixel %0d of run %0d", pixel_index, pixel_runs), 1'b0);
+      end
+      pixel_index++;
+      if (wrp_tlast) begin
+        expect_number($sformatf("pixels of run %0d", pixel_runs), pixel_index, PIXELS);
+        pixel_runs++;
+        pixel_index = 0;
+      end
+    end
+
+    if (rec_tvalid === 1'b1 && rec_tready) begin
+      if (record_index >= record_total) begin
+        expect_true("record word after the last scheduled record", 1'b0);
+      end else begin
+        if (word_index == 0) begin
+          expect_number($sformatf("pixel runs complete before record %0d", record_index), pixel_runs, record_index + 1);
+        end
+        record_words[record_index][word_index] = rec_tdata;
+        expect_equal($sformatf("rec_tlast on word %0d of record %0d", word_index, record_index), rec_tlast, word_index == 7);
+        if (word_index == 7) begin
+          word7_cycle[record_index] = cycle + 1;
+          record_index++;
+          word_index = 0;
+        end else begin
+          word_index++;
+        end
+      end
+    end
+  end
+
+  // EVENT MONITOR
+
+  // The register file's event inputs are watched only to report the edges
+  // at which the two events were sampled, and so whether a sweep reached a
+  // meeting. Each event is high at exactly one axi_clk edge.
+  int axi_edge = 0;
+  int record_event_edge = 0;
+  int drop_event_edge = 0;
+
+  always @(posedge axi_clk) begin
+    axi_edge++;
+    if (dut.record_event === 1'b1) begin
+      record_event_edge = axi_edge;
+    end
+    if (dut.drop_event === 1'b1) begin
+      drop_event_edge = axi_edge;
+    end
+  end
+
+  // AXI MASTER
+
+  // The master drives and samples on falling edges of axi_clk, so a
+  // handshake seen there completes at the next rising edge.
+  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
+    @(negedge axi_clk);
+    s_axi_araddr = address;
+    s_axi_arvalid = 1'b1;
+    while (s_axi_arready !== 1'b1) begin
+      @(negedge axi_clk);
+    end
+    @(negedge axi_clk);
+    s_axi_arvalid = 1'b0;
+    s_axi_rready = 1'b1;
+    while (s_axi_rvalid !== 1'b1) begin
+      @(negedge axi_clk);
+    end
+    data = s_axi_rdata;
+    @(negedge axi_clk);
+    s_axi_rready = 1'b0;
+  endtask
+
+  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
+    @(negedge axi_clk);
+    s_axi_awaddr = address;
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    while (s_axi_awready !== 1'b1) begin
+      @(negedge axi_clk);
+    end
+    @(negedge axi_clk);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    while (s_axi_bvalid !== 1'b1) begin
+      @(negedge axi_clk);
+    end
+    @(negedge axi_clk);
+    s_axi_bready = 1'b0;
+  endtask
+
+  // STEPS
+
+  logic [31:0] tiles_seen;
+  logic [31:0] drops_seen;
+  logic [31:0] fit_cycles_seen;
+  string       case1_meetings = "";
+  string       case2_meetings [2] = '{"", ""};
+  string       case3_meetings [2] = '{"", ""};
+  int          case4_ahead = 0;
+
+  task automatic wait_limit(input int start, input string what);
+    if (cycle - start > WAIT_LIMIT) begin
+      expect_true({"timed out waiting for ", what}, 1'b0);
+      finish_run();
+    end
+  endtask
+
+  function automatic string step_name(input int index);
+    case (step_kind[index])
+      MEET: return $sformatf("case 1 k=%0d", step_value[index]);
+      SWEEP: return $sformatf("case 2 d=%0d phase %0d", step_value[index], step_phase[index]);
+      ABORT_SWEEP: return $sformatf("case 3 d=%0d phase %0d", step_value[index], step_phase[index]);
+      LEAD: return $sformatf("case 4 lead before k=%0d", step_value[index]);
+      default: return $sformatf("case 4 k=%0d", step_value[index]);
+    endcase
+  endfunction
+
+  function automatic string event_gap(input int gap);
+    if (gap == 0) begin
+      return "at one edge";
+    end
+    return $sformatf("%0d axi_clk cycles apart", gap);
+  endfunction
+
+  // Record layout, and a fit with no confident block
+  task automatic check_record(input string name, input int record, input bit featureless);
+    logic [31:0] status;
+
+    status = record_words[record][7];
+    expect_number({name, ": sequence number"}, status[31:16], record_pair[record]);
+    expect_equal({name, ": record word 7 bits 15:2"}, status[15:2], 0);
+    if (featureless) begin
+      for (int w = 0; w < 7; w++) begin
+        expect_equal($sformatf("%s: featureless record word %0d", name, w), record_words[record][w], 0);
+      end
+      expect_equal({name, ": featureless record aborted and degenerate"}, status[1:0], 2'b11);
+    end else begin
+      expect_equal({name, ": good pair record flags"}, status[1:0], 2'b00);
+    end
+  endtask
+
+  // Record and drop at a set distance
+  task automatic run_pair_step(input int index);
+    int          kind;
+    int          value;
+    int          first;
+    int          second;
+    int          record;
+    int          start;
+    int          release_cycle;
+    int          tlast_target;
+    int          tlast_cycle;
+    int          offset;
+    int          gap;
+    int          tile_step;
+    int          drop_step;
+    logic [31:0] status;
+    logic [31:0] flags_value;
+    logic [31:0] want_flags;
+    logic [31:0] tiles;
+    logic [31:0] drops;
+    logic [31:0] cleared;
+    string       name;
+
+    kind = step_kind[index];
+    value = step_value[index];
+    first = step_first[index];
+    second = step_second[index];
+    record = pair_record[first];
+    name = step_name(index);
+
+    // Release of word 7 and the last reference beat
+    if (kind != MEET) begin
+      start = cycle;
+      while (!(record_held && record_index == record && ref_gate_waiting && ref_pair == second)) begin
+        @(negedge clk);
+        wait_limit(start, {name, ": word 7 and the last reference beat waiting"});
+      end
+      release_cycle = cycle + 2;
+      tlast_target = (value >= 0) ? release_cycle : release_cycle - value;
+      if (tlast_target % 2 != step_phase[index]) begin
+        release_cycle++;
+      end
+      if (value >= 0) begin
+        ref_release_cycle = release_cycle;
+        record_release_cycle = release_cycle + value;
+      end else begin
+        record_release_cycle = release_cycle;
+        ref_release_cycle = release_cycle - value;
+      end
+      ref_release_pair = second;
+      record_release = record;
+    end
+
+    start = cycle;
+    while (!(record_index > record && ref_pair > second && test_pair > second)) begin
+      @(negedge clk);
+      wait_limit(start, {name, ": record and both tlasts"});
+    end
+    tlast_cycle = (ref_last_cycle[second] > test_last_cycle[second]) ? ref_last_cycle[second] : test_last_cycle[second];
+    offset = word7_cycle[record] - tlast_cycle;
+    if (kind != MEET) begin
+      expect_number({name, ": word 7 transfer after the last tlast"}, offset, value);
+      expect_number({name, ": parity of the last tlast's cycle"}, tlast_cycle % 2, step_phase[index]);
+    end
+    while (cycle < tlast_cycle + SETTLE || cycle < word7_cycle[record] + SETTLE) begin
+      @(negedge clk);
+    end
+    gap = record_event_edge - drop_event_edge;
+
+    // Flags and counters
+    status = record_words[record][7];
+    check_record(name, record, kind == ABORT_SWEEP);
+    axi_read(FLAGS, flags_value);
+    axi_read(TILE_COUNT, tiles);
+    axi_read(DROP_COUNT, drops);
+    if (kind == ABORT_SWEEP) begin
+      want_flags = LOW_WEIGHT_COUNT | TST_FRAMING;
+      if (status[1]) begin
+        want_flags = want_flags | FIT_ABORTED;
+      end
+      if (status[0]) begin
+        want_flags = want_flags | FIT_DEGENERATE;
+      end
+    end else begin
+      want_flags = REF_FRAMING | TST_FRAMING;
+    end
+    expect_equal({name, ": FLAGS after the record and the drop"}, flags_value, want_flags);
+    tile_step = tiles - tiles_seen;
+    drop_step = drops - drops_seen;
+    expect_number({name, ": TILE_COUNT step"}, tile_step, 1);
+    expect_number({name, ": DROP_COUNT step"}, drop_step, 1);
+    tiles_seen = tiles;
+    drops_seen = drops;
+    axi_write(FLAGS, ALL_FLAGS);
+    axi_read(FLAGS, cleared);
+    expect_equal({name, ": FLAGS after the clear"}, cleared, 0);
+
+    $display("%s word7-tlast=%0d events %s flags=0x%02x tiles=+%0d drops=+%0d",
+             name, offset, event_gap(gap), flags_value, tile_step, drop_step);
+    if (gap == 0) begin
+      case (kind)
+        MEET: case1_meetings = $sformatf("%s %0d", case1_meetings, value);
+        SWEEP: case2_meetings[step_phase[index]] = $sformatf("%s %0d", case2_meetings[step_phase[index]], value);
+        default: case3_meetings[step_phase[index]] = $sformatf("%s %0d", case3_meetings[step_phase[index]], value);
+      endcase
+    end
+  endtask
+
+  // Featureless pair ahead of a hold
+  task automatic run_lead_step(input int index);
+    int          record;
+    int          start;
+    logic [31:0] value;
+    string       name;
+
+    record = pair_record[step_first[index]];
+    name = step_name(index);
+    start = cycle;
+    while (!(record_index > record)) begin
+      @(negedge clk);
+      wait_limit(start, {name, ": record"});
+    end
+    while (cycle < word7_cycle[record] + SETTLE) begin
+      @(negedge clk);
+    end
+
+    check_record(name, record, 1'b1);
+    axi_read(TILE_COUNT, value);
+    expect_number({name, ": TILE_COUNT step"}, value - tiles_seen, 1);
+    tiles_seen = value;
+    for (int w = 0; w < 7; w++) begin
+      axi_read(LAST_A0 + 12'(4 * w), value);
+      expect_equal($sformatf("%s: LAST register of word %0d", name, w), value, record_words[record][w]);
+    end
+    axi_read(LAST_FIT_CYCLES, fit_cycles_seen);
+    $display("%s tiles=+1 fit_cycles=%0d", name, fit_cycles_seen);
+  endtask
+
+  // Record held after word k
+  task automatic run_held_step(input int index);
+    int          k;
+    int          record;
+    int          start;
+    int          old_matches;
+    int          new_matches;
+    int          polls;
+    bit          counted;
+    bit          ahead;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    logic [31:0] held_values [7];
+    logic [31:0] held_fit;
+    logic [31:0] poll_fit [64];
+    logic [31:0] poll_count;
+    logic [31:0] value;
+    logic [31:0] first_fit;
+    logic [31:0] new_fit;
+    string       name;
+
+    k = step_value[index];
+    record = pair_record[step_first[index]];
+    name = step_name(index);
+    start = cycle;
+    while (!(record_held && record_index == record)) begin
+      @(negedge clk);
+      wait_limit(start, {name, ": held record word"});
+    end
+    expect_number({name, ": words taken before the hold"}, word_index, k + 1);
+
+    // Reads during the hold
+    axi_read(TILE_COUNT, count_before);
+    for (int w = 0; w < 7; w++) begin
+      axi_read(LAST_A0 + 12'(4 * w), held_values[w]);
+    end
+    axi_read(LAST_FIT_CYCLES, held_fit);
+    axi_read(TILE_COUNT, count_after);
+    expect_true({name, ": record still held after the reads"}, record_held && record_index == record);
+
+    expect_number({name, ": TILE_COUNT reads around the hold"}, count_after, count_before);
+    expect_number({name, ": TILE_COUNT during the hold"}, count_before, tiles_seen);
+    old_matches = 0;
+    for (int w = 0; w < 7; w++) begin
+      expect_equal($sformatf("%s: LAST register of word %0d during the hold", name, w), held_values[w], record_words[record - 1][w]);
+      if (held_values[w] === record_words[record - 1][w]) begin
+        old_matches++;
+      end
+    end
+    expect_equal({name, ": LAST_FIT_CYCLES during the hold"}, held_fit, fit_cycles_seen);
+
+    // Release and poll
+    record_release = record;
+    record_release_cycle = 0;
+    counted = 1'b0;
+    ahead = 1'b0;
+    polls = 0;
+    while (!counted && polls < 64) begin
+      axi_read(LAST_FIT_CYCLES, poll_fit[polls]);
+      axi_read(TILE_COUNT, poll_count);
+      polls++;
+      if (poll_count == count_before + 1) begin
+        counted = 1'b1;
+      end else begin
+        expect_number({name, ": TILE_COUNT while word 7 is on its way"}, poll_count, count_before);
+        if (poll_fit[polls - 1] !== held_fit) begin
+          ahead = 1'b1;
+        end
+      end
+    end
+    expect_true({name, ": TILE_COUNT counts the released record"}, counted);
+    expect_true({name, ": word 7 transferred"}, record_index > record);
+
+    // Values of the released record
+    axi_read(LAST_FIT_CYCLES, first_fit);
+    new_matches = 0;
+    for (int w = 0; w < 7; w++) begin
+      axi_read(LAST_A0 + 12'(4 * w), value);
+      expect_equal($sformatf("%s: LAST register of word %0d after the release", name, w), value, record_words[record][w]);
+      if (value === record_words[record][w]) begin
+        new_matches++;
+      end
+    end
+    while (cycle < word7_cycle[record] + SETTLE) begin
+      @(negedge clk);
+    end
+    axi_read(LAST_FIT_CYCLES, new_fit);
+    expect_equal({name, ": LAST_FIT_CYCLES once TILE_COUNT has counted"}, first_fit, new_fit);
+    expect_true({name, ": LAST_FIT_CYCLES of a complete fit within the bound"}, new_fit >= 1 && new_fit <= FIT_BOUND);
+    if (step_kind[index - 1] == LEAD) begin
+      expect_true({name, ": LAST_FIT_CYCLES changes from the aborted fit's"}, new_fit != held_fit);
+    end
+    for (int p = 0; p < polls; p++) begin
+      expect_true($sformatf("%s: LAST_FIT_CYCLES in poll %0d is the old or the new value", name, p),
+                  poll_fit[p] === held_fit || poll_fit[p] === new_fit);
+    end
+    check_record(name, record, 1'b0);
+
+    // A parameter equal in both records would hide a register that changed
+    // early, so all six must differ.
+    for (int w = 0; w < 6; w++) begin
+      expect_true($sformatf("%s: record word %0d differs from the previous record", name, w),
+                  record_words[record][w] !== record_words[record - 1][w]);
+    end
+
+    $display("%s held at word %0d: tiles=+%0d during the hold, previous record in %0d of 7 LAST registers, held record in %0d of 7 after, fit_cycles %0d to %0d%s",
+             name, k + 1, count_after - tiles_seen, old_matches, new_matches, held_fit, new_fit,
+             ahead ? ", LAST_FIT_CYCLES seen ahead of TILE_COUNT" : "");
+    if (ahead) begin
+      case4_ahead++;
+    end
+    tiles_seen = count_before + 1;
+    fit_cycles_seen = new_fit;
+  endtask
+
+  // RUN
+
+  initial begin
+    build_schedule();
+    repeat (12) @(negedge clk);
+    rst_n = 1'b1;
+    axi_rst_n = 1'b1;
+    repeat (8) @(negedge axi_clk);
+
+    axi_write(CONF_THRESHOLD, 32'h0000_0001);
+    axi_write(CONTROL, 32'h0000_0001);
+    axi_read(FLAGS, tiles_seen);
+    expect_equal("FLAGS after reset", tiles_seen, 0);
+    axi_read(TILE_COUNT, tiles_seen);
+    axi_read(DROP_COUNT, drops_seen);
+    axi_read(LAST_FIT_CYCLES, fit_cycles_seen);
+    @(negedge clk);
+    sources_on = 1'b1;
+
+    for (int i = 0; i < step_total; i++) begin
+      case (step_kind[i])
+        LEAD: run_lead_step(i);
+        HELD: run_held_step(i);
+        default: run_pair_step(i);
+      endcase
+    end
+
+    // Every sweep must bring the two events to one axi_clk edge at least once.
+    $display("case 1: events at one edge for k =%s", case1_meetings);
+    $display("case 2: events at one edge for d =%s (phase 0) and d =%s (phase 1)", case2_meetings[0], case2_meetings[1]);
+    $display("case 3: events at one edge for d =%s (phase 0) and d =%s (phase 1)", case3_meetings[0], case3_meetings[1]);
+    $display("case 4: LAST_FIT_CYCLES seen ahead of TILE_COUNT in %0d of 7 releases", case4_ahead);
+    expect_true("case 1 brought the events to one edge", case1_meetings != "");
+    expect_true("case 2 brought the events to one edge in phase 0", case2_meetings[0] != "");
+    expect_true("case 2 brought the events to one edge in phase 1", case2_meetings[1] != "");
+    expect_true("case 3 brought the events to one edge in phase 0", case3_meetings[0] != "");
+    expect_true("case 3 brought the events to one edge in phase 1", case3_meetings[1] != "");
+    finish_run();
+  end
+
+  initial begin
+    #80000000;
+    expect_true("watchdog", 1'b0);
+    finish_run();
+  end
+
+endmodule
