`timescale 1ns / 1ps

module reset_tb;

  localparam int PIXELS = 16384;
  localparam int BEATS = 2048;
  localparam int RUNS = 4;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] CONF_THRESHOLD = 12'h008;
  localparam logic [11:0] TILE_COUNT = 12'h018;
  localparam logic [11:0] DROP_COUNT = 12'h01C;

  // CLOCKS

  // axi_clk rises with every other rising edge of clk.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #4;
      clk = 1'b1;
      axi_clk = 1'b1;
      #4;
      clk = 1'b0;
      #4;
      clk = 1'b1;
      axi_clk = 1'b0;
      #4;
      clk = 1'b0;
    end
  end

  // DEVICE

  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [63:0] ref_tdata = '0;
  logic        ref_tvalid = 1'b0;
  logic        ref_tlast = 1'b0;
  logic        ref_tready;
  logic [63:0] tst_tdata = '0;
  logic        tst_tvalid = 1'b0;
  logic        tst_tlast = 1'b0;
  logic        tst_tready;
  logic [7:0]  wrp_tdata;
  logic        wrp_tvalid;
  logic        wrp_tlast;
  logic        wrp_tready = 1'b0;
  logic [31:0] rec_tdata;
  logic        rec_tvalid;
  logic        rec_tlast;
  logic        rec_tready = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [7:0]  scan_out;

  cherkasy_reg dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .axi_clk      (axi_clk),
      .axi_rst_n    (axi_rst_n),
      .ref_tdata    (ref_tdata),
      .ref_tvalid   (ref_tvalid),
      .ref_tlast    (ref_tlast),
      .ref_tready   (ref_tready),
      .tst_tdata    (tst_tdata),
      .tst_tvalid   (tst_tvalid),
      .tst_tlast    (tst_tlast),
      .tst_tready   (tst_tready),
      .wrp_tdata    (wrp_tdata),
      .wrp_tvalid   (wrp_tvalid),
      .wrp_tlast    (wrp_tlast),
      .wrp_tready   (wrp_tready),
      .rec_tdata    (rec_tdata),
      .rec_tvalid   (rec_tvalid),
      .rec_tlast    (rec_tlast),
      .rec_tready   (rec_tready),
      .s_axi_awaddr (s_axi_awaddr),
      .s_axi_awvalid(s_axi_awvalid),
      .s_axi_awready(s_axi_awready),
      .s_axi_wdata  (s_axi_wdata),
      .s_axi_wstrb  (s_axi_wstrb),
      .s_axi_wvalid (s_axi_wvalid),
      .s_axi_wready (s_axi_wready),
      .s_axi_bresp  (s_axi_bresp),
      .s_axi_bvalid (s_axi_bvalid),
      .s_axi_bready (s_axi_bready),
      .s_axi_araddr (s_axi_araddr),
      .s_axi_arvalid(s_axi_arvalid),
      .s_axi_arready(s_axi_arready),
      .s_axi_rdata  (s_axi_rdata),
      .s_axi_rresp  (s_axi_rresp),
      .s_axi_rvalid (s_axi_rvalid),
      .s_axi_rready (s_axi_rready),
      .scan_in      (8'd0),
      .scan_out     (scan_out),
      .scan_en      (1'b0),
      .test_mode    (1'b0)
  );

  // CHECKS

  int errors = 0;
  int checks = 0;

  task automatic expect_equal(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors < 40) begin
        $display("ERROR at %0t: %s: got 0x%0x, expected 0x%0x", $time, what, got, want);
      end
    end
  endtask

  // TILES

  // Both streams carry the same noise tile, pair after pair.
  function automatic logic [7:0] pixel(input int x, input int y);
    logic [31:0] value;
    value = 32'(x + 128 * y) * 32'h9E3779B1 + 32'h7F4A7C15;
    value = value ^ (value >> 15);
    value = value * 32'h85EBCA77;
    value = value ^ (value >> 13);
    return value[7:0];
  endfunction

  function automatic logic [63:0] beat_data(input int beat);
    logic [63:0] data;
    for (int k = 0; k < 8; k++) begin
      data[8*k +: 8] = pixel(8 * (beat % 16) + k, beat / 16);
    end
    return data;
  endfunction

  // SOURCES

  // The control below acts on falling edges. Sources and sinks act 1 ns
  // later, so they always see the control's flags of the same edge. A source
  // presents a beat until the next falling edge, and the beat moves when
  // tvalid and the tready seen with it were both high.
  bit sources_on = 1'b0;
  int ref_beat = 0;
  int tst_beat = 0;
  bit ref_ready_seen = 1'b0;
  bit tst_ready_seen = 1'b0;

  always @(negedge clk) begin
    #1;
    if (ref_tvalid && ref_ready_seen) begin
      ref_beat = (ref_beat + 1) % BEATS;
    end
    if (tst_tvalid && tst_ready_seen) begin
      tst_beat = (tst_beat + 1) % BEATS;
    end
    ref_tvalid = sources_on;
    ref_tdata = beat_data(ref_beat);
    ref_tlast = ref_beat == BEATS - 1;
    ref_ready_seen = ref_tready;
    tst_tvalid = sources_on;
    tst_tdata = beat_data(tst_beat);
    tst_tlast = tst_beat == BEATS - 1;
    tst_ready_seen = tst_tready;
  end

  // SINKS

  // A run is the output of one pair. Record words belong to the run whose
  // last pixel came before them.
  logic [7:0]  pixels [RUNS][PIXELS];
  logic [31:0] records [RUNS][8];
  int          pixel_total [RUNS];
  int          record_total [RUNS];
  int          pixel_run = 0;
  int          pixel_count = 0;
  int          record_count = 0;
  bit          wrp_hold = 1'b0;
  bit          hold_last_word = 1'b0;
  bit          armed = 1'b0;              // outputs are judged from the end of the first reset

  // The ready flags are set first, for the coming edge, and a word offered
  // with them moves at that edge.
  always @(negedge clk) begin
    #1;
    wrp_tready = !wrp_hold && ($urandom_range(7) != 0);
    rec_tready = !(hold_last_word && record_count == 7) && ($urandom_range(3) != 0);
    if (armed && wrp_tvalid && wrp_tready) begin
      if (pixel_run >= RUNS) begin
        expect_equal("pixel after the last expected run", 1, 0);
      end else begin
        pixels[pixel_run][pixel_count] = wrp_tdata;
        expect_equal("wrp_tlast", wrp_tlast, pixel_count == PIXELS - 1);
        pixel_count++;
        if (wrp_tlast) begin
          pixel_total[pixel_run] = pixel_count;
          pixel_run++;
          pixel_count = 0;
        end
      end
    end
    if (armed && rec_tvalid && rec_tready) begin
      if (pixel_run == 0 || record_count >= 8) begin
        expect_equal("record word without its pixels", 1, 0);
      end else begin
        records[pixel_run - 1][record_count] = rec_tdata;
        expect_equal("rec_tlast", rec_tlast, record_count == 7);
        record_count++;
        if (rec_tlast) begin
          record_total[pixel_run - 1] = record_count;
          record_count = 0;
        end
      end
    end
  end

  // A reset ends the run in progress.
  task automatic close_runs();
    if (pixel_count != 0) begin
      pixel_total[pixel_run] = pixel_count;
      pixel_run++;
      pixel_count = 0;
    end
    if (record_count != 0) begin
      record_total[pixel_run - 1] = record_count;
      record_count = 0;
    end
  endtask

  // CORE RESET

  // The reset input changes on a falling edge of clk and stays low for the
  // minimum of four cycles. The core enters reset at the third rising edge
  // after the fall and leaves it at the third rising edge after the rise.
  // phase 0 or 1 waits for that tst_tready value at the fall, 2 takes any.
  logic before_ref_tready;
  logic before_wrp_tvalid;
  logic before_rec_tvalid;
  logic before_tst_tready;
  int   resets = 0;

  task automatic core_reset(input int phase, input string when);
    do begin
      @(negedge clk);
    end while (phase != 2 && tst_tready !== 1'(phase));
    rst_n = 1'b0;
    resets++;

    repeat (2) @(negedge clk);
    expect_equal({when, ": core out of reset two edges after the fall"}, dut.core_rst_n, 1);
    before_ref_tready = ref_tready;
    before_tst_tready = tst_tready;
    before_wrp_tvalid = wrp_tvalid;
    before_rec_tvalid = rec_tvalid;
    sources_on = 1'b0;

    // First cycle of the reset
    @(negedge clk);
    expect_equal({when, ": core in reset after the third edge"}, dut.core_rst_n, 0);
    expect_equal({when, ": ref_tready in the first cycle of reset"}, ref_tready, 0);
    expect_equal({when, ": tst_tready in the first cycle of reset"}, tst_tready, 0);
    expect_equal({when, ": wrp_tvalid in the first cycle of reset"}, wrp_tvalid, 0);
    expect_equal({when, ": rec_tvalid in the first cycle of reset"}, rec_tvalid, 0);
    close_runs();
    ref_beat = 0;
    tst_beat = 0;
    ref_ready_seen = 1'b0;
    tst_ready_seen = 1'b0;

    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    expect_equal({when, ": core in reset two edges after the rise"}, dut.core_rst_n, 0);
    expect_equal({when, ": tst_tready at the end of reset"}, tst_tready, 0);

    // First cycle after the reset: beat 0 of both tiles is offered, and the
    // test store takes its beat at once.
    @(negedge clk);
    sources_on = 1'b1;
    expect_equal({when, ": core out of reset after the third edge"}, dut.core_rst_n, 1);
    expect_equal({when, ": tst_tready in the first cycle after reset"}, tst_tready, 1);
    @(negedge clk);
    expect_equal({when, ": test beat 0 offered"}, tst_tvalid && tst_tdata == beat_data(0), 1);
    expect_equal({when, ": reference beat 0 offered"}, ref_tvalid && ref_tdata == beat_data(0), 1);
    expect_equal({when, ": first test beat captured"}, dut.u_test_store.beat_valid, 1);
    expect_equal({when, ": first test beat data"}, dut.u_test_store.beat_data, beat_data(0));
    expect_equal({when, ": first test beat counted as beat 0"}, dut.u_test_store.beat_count, 0);
    @(negedge clk);
    expect_equal({when, ": first test beat taken once"}, dut.u_test_store.beat_valid, 0);
  endtask

  // AXI MASTER

  // The master drives and samples on falling edges of axi_clk, so a
  // handshake seen there completes at the next rising edge.
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (!s_axi_arready) begin
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid) begin
      @(negedge axi_clk);
    end
    data = s_axi_rdata;
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    axi_read(address, value);
    expect_equal(what, value, want);
  endtask

  // REGISTER RESET

  // Writes to ID go on back to back while axi_rst_n falls, so awready
  // alternates. phase picks its value at the fall. In the first cycle after
  // the reset a write and a read are offered together.
  logic before_awready;
  logic before_arready;

  task automatic axi_reset(input bit phase, input logic [11:0] write_address, input logic [31:0] write_data,
                           input logic [11:0] read_address, input logic [31:0] read_want, input string when);
    bit          response_seen;
    bit          data_seen;
    bit          write_taken;
    bit          read_taken;
    logic [31:0] read_data;

    @(negedge axi_clk);
    s_axi_awaddr = ID;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    repeat (4) @(negedge axi_clk);
    do begin
      @(negedge axi_clk);
    end while (s_axi_awready !== phase);
    axi_rst_n = 1'b0;
    resets++;

    repeat (2) @(negedge axi_clk);
    expect_equal({when, ": registers out of reset two edges after the fall"}, dut.register_rst_n, 1);
    before_awready = s_axi_awready;
    before_arready = s_axi_arready;

    // First cycle of the reset
    @(negedge axi_clk);
    expect_equal({when, ": registers in reset after the third edge"}, dut.register_rst_n, 0);
    expect_equal({when, ": awready in the first cycle of reset"}, s_axi_awready, 0);
    expect_equal({when, ": wready in the first cycle of reset"}, s_axi_wready, 0);
    expect_equal({when, ": arready in the first cycle of reset"}, s_axi_arready, 0);
    expect_equal({when, ": bvalid in the first cycle of reset"}, s_axi_bvalid, 0);
    expect_equal({when, ": rvalid in the first cycle of reset"}, s_axi_rvalid, 0);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;

    @(negedge axi_clk);
    axi_rst_n = 1'b1;
    repeat (2) @(negedge axi_clk);
    expect_equal({when, ": registers in reset two edges after the rise"}, dut.register_rst_n, 0);

    // First cycle after the reset
    @(negedge axi_clk);
    expect_equal({when, ": registers out of reset after the third edge"}, dut.register_rst_n, 1);
    expect_equal({when, ": arready in the first cycle after reset"}, s_axi_arready, 1);
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    response_seen = 1'b0;
    data_seen = 1'b0;
    for (int cycle = 0; cycle < 10 && !(response_seen && data_seen); cycle++) begin
      write_taken = s_axi_awvalid && s_axi_awready;
      read_taken = s_axi_arvalid && s_axi_arready;
      if (s_axi_bvalid) begin
        response_seen = 1'b1;
      end
      if (s_axi_rvalid) begin
        data_seen = 1'b1;
        read_data = s_axi_rdata;
      end
      @(negedge axi_clk);
      if (write_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_taken) begin
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    expect_equal({when, ": response to the first write"}, response_seen, 1);
    expect_equal({when, ": data of the first read"}, data_seen, 1);
    expect_equal({when, ": value of the first read"}, read_data, read_want);
    read_expect(write_address, write_data, {when, ": register after the first write"});
  endtask

  // RUN

  int          mismatches;
  logic [31:0] pending_word;

  initial begin
    for (int r = 0; r < RUNS; r++) begin
      pixel_total[r] = 0;
      record_total[r] = 0;
    end
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(negedge axi_clk);
    expect_equal("wrp_tvalid after the first reset", wrp_tvalid, 0);
    expect_equal("rec_tvalid after the first reset", rec_tvalid, 0);
    armed = 1'b1;

    // Two register resets, at both phases of awready. The second one's first
    // write sets ENABLE.
    axi_reset(1'b0, CONF_THRESHOLD, 32'h0000_0123, ID, 32'h4352_4701, "register reset 1");
    expect_equal("register reset 1: awready before the reset", before_awready, 0);
    expect_equal("register reset 1: arready before the reset", before_arready, 1);
    axi_reset(1'b1, CONTROL, 32'h0000_0001, CONF_THRESHOLD, 32'h0000_0100, "register reset 2");
    expect_equal("register reset 2: awready before the reset", before_awready, 1);

    // Two core resets during the first loads, at both phases of tst_tready
    @(negedge clk);
    sources_on = 1'b1;
    repeat (300) @(negedge clk);
    core_reset(0, "core reset 1");
    expect_equal("core reset 1: ref_tready before the reset", before_ref_tready, 1);
    expect_equal("core reset 1: tst_tready before the reset", before_tst_tready, 0);
    repeat (300) @(negedge clk);
    core_reset(1, "core reset 2");
    expect_equal("core reset 2: ref_tready before the reset", before_ref_tready, 1);
    expect_equal("core reset 2: tst_tready before the reset", before_tst_tready, 1);

    // Run 0 completes. Run 1 is reset while a pixel waits on wrp_tready.
    while (!(pixel_run == 1 && pixel_count >= 5000)) begin
      @(negedge clk);
    end
    wrp_hold = 1'b1;
    repeat (30) @(negedge clk);
    core_reset(2, "core reset 3");
    expect_equal("core reset 3: wrp_tvalid before the reset", before_wrp_tvalid, 1);
    wrp_hold = 1'b0;

    // Run 2 completes. Run 3 is reset while its last record word waits.
    while (!(pixel_run == 3 && record_total[2] == 8)) begin
      @(negedge clk);
    end
    hold_last_word = 1'b1;
    while (!(pixel_run == 4 && record_count == 7 && rec_tvalid)) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    pending_word = rec_tdata;
    expect_equal("last record word of run 3 waits", rec_tvalid && rec_tlast, 1);
    core_reset(2, "core reset 4");
    expect_equal("core reset 4: rec_tvalid before the reset", before_rec_tvalid, 1);
    hold_last_word = 1'b0;

    // The tiles are identical, so the fit finds zero motion with all 64
    // blocks as inliers, and the warp returns the reference tile.
    expect_equal("pixels of run 0", pixel_total[0], PIXELS);
    mismatches = 0;
    for (int i = 0; i < PIXELS; i++) begin
      if (pixels[0][i] !== pixel(i % 128, i / 128)) begin
        mismatches++;
      end
    end
    expect_equal("pixels of run 0 that differ from the reference tile", mismatches, 0);
    for (int w = 0; w < 6; w++) begin
      expect_equal($sformatf("record word %0d of run 0", w), records[0][w], 0);
    end
    expect_equal("inlier count of run 0", records[0][6], 64);

    // The other runs repeat run 0. Runs 0 and 2 follow a reset and have
    // sequence number 0, run 3 has 1.
    expect_equal("pixels of run 1 before its reset", pixel_total[1] >= 5000 && pixel_total[1] < PIXELS, 1);
    expect_equal("pixels of run 2", pixel_total[2], PIXELS);
    expect_equal("pixels of run 3", pixel_total[3], PIXELS);
    for (int r = 1; r < RUNS; r++) begin
      mismatches = 0;
      for (int i = 0; i < pixel_total[r]; i++) begin
        if (pixels[r][i] !== pixels[0][i]) begin
          mismatches++;
        end
      end
      expect_equal($sformatf("pixels of run %0d that differ from run 0", r), mismatches, 0);
    end
    expect_equal("record words of run 0", record_total[0], 8);
    expect_equal("record words of run 1", record_total[1], 0);
    expect_equal("record words of run 2", record_total[2], 8);
    expect_equal("record words of run 3", record_total[3], 7);
    for (int w = 0; w < 8; w++) begin
      expect_equal($sformatf("record word %0d of run 2", w), records[2][w], records[0][w]);
      if (w < 7) begin
        expect_equal($sformatf("record word %0d of run 3", w), records[3][w], records[0][w]);
      end
    end
    expect_equal("record word 7 of run 0", records[0][7], 0);
    expect_equal("sequence number of run 3", pending_word[31:16], 1);
    expect_equal("record word 7 of run 3 apart from the sequence", pending_word[15:0], records[0][7][15:0]);

    // Core resets drop without a count, and only runs 0 and 2 sent records.
    read_expect(TILE_COUNT, 32'd2, "TILE_COUNT");
    read_expect(DROP_COUNT, 32'd0, "DROP_COUNT");

    $display("reset_tb: %0d checks, %0d errors, %0d resets, runs of %0d, %0d, %0d and %0d pixels",
             checks, errors, resets, pixel_total[0], pixel_total[1], pixel_total[2], pixel_total[3]);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("reset_tb: %0d errors, pixel run %0d, pixel %0d, record word %0d", errors, pixel_run, pixel_count, record_count);
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
