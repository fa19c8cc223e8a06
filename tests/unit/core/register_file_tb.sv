`timescale 1ns / 1ps

module register_file_tb;

  // CLOCKS

  // axi_clk rises with every other rising edge of clk. common_edge is set
  // just before a rising edge of clk that axi_clk also has.
  logic clk;
  logic axi_clk;
  logic common_edge;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    common_edge = 1'b0;
    forever begin
      #4;
      common_edge = 1'b1;
      clk = 1'b1;
      axi_clk = 1'b1;
      #4;
      clk = 1'b0;
      #4;
      common_edge = 1'b0;
      clk = 1'b1;
      #4;
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // DEVICE

  logic        axi_sync_rst_n;
  logic        axi_rst_n = 1'b0;
  logic [11:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [11:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;

  logic        status_busy;
  logic [31:0] last_a0;
  logic [31:0] last_a1;
  logic [31:0] last_a2;
  logic [31:0] last_b0;
  logic [31:0] last_b1;
  logic [31:0] last_b2;
  logic [6:0]  last_inliers;
  logic [15:0] last_fit_cycles;
  logic        record_event;
  logic        drop_event;
  logic [1:0]  event_flags;
  logic        enable_setting;
  logic [15:0] conf_threshold_setting;
  logic [7:0]  cutoff_multiple_setting;

  register_file dut (
      .axi_clk                (axi_clk),
      .axi_rst_n              (axi_rst_n),
      .sync_rst_n             (axi_sync_rst_n),
      .s_axi_awaddr           (awaddr),
      .s_axi_awvalid          (awvalid),
      .s_axi_awready          (awready),
      .s_axi_wdata            (wdata),
      .s_axi_wstrb            (wstrb),
      .s_axi_wvalid           (wvalid),
      .s_axi_wready           (wready),
      .s_axi_bresp            (bresp),
      .s_axi_bvalid           (bvalid),
      .s_axi_bready           (bready),
      .s_axi_araddr           (araddr),
      .s_axi_arvalid          (arvalid),
      .s_axi_arready          (arready),
      .s_axi_rdata            (rdata),
      .s_axi_rresp            (rresp),
      .s_axi_rvalid           (rvalid),
      .s_axi_rready           (rready),
      .status_busy            (status_busy),
      .last_a0                (last_a0),
      .last_a1                (last_a1),
      .last_a2                (last_a2),
      .last_b0                (last_b0),
      .last_b1                (last_b1),
      .last_b2                (last_b2),
      .last_inliers           (last_inliers),
      .last_fit_cycles        (last_fit_cycles),
      .record_event           (record_event),
      .drop_event             (drop_event),
      .event_flags            (event_flags),
      .enable_setting         (enable_setting),
      .conf_threshold_setting (conf_threshold_setting),
      .cutoff_multiple_setting(cutoff_multiple_setting)
  );

  // axi_rst_n follows axi_sync_rst_n by one cycle, as the synchronizer's
  // last stage does, so both kinds of flop enter and leave reset at the same
  // edge. The bench changes axi_sync_rst_n on a falling edge of axi_clk.
  always @(posedge axi_clk) begin
    axi_rst_n <= axi_sync_rst_n;
  end

  // CHECKS

  int errors = 0;
  int checks = 0;

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("ERROR: %s: got 0x%08x, expected 0x%08x", what, got, want);
    end
  endtask

  // The bench drives and samples the AXI port on the falling edge of
  // axi_clk, so a handshake seen there completes on the next rising edge.
  always @(negedge axi_clk) begin
    if (awready !== wready) begin
      errors++;
      $display("ERROR: awready and wready differ");
    end
    if (awready && !(awvalid && wvalid)) begin
      errors++;
      $display("ERROR: awready without a valid address and data");
    end
    if (bresp !== 2'b00 || rresp !== 2'b00) begin
      errors++;
      $display("ERROR: response is not OKAY");
    end
  end

  // AXI MASTER

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int waited;
    @(negedge axi_clk);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    waited = 0;
    while (!awready && waited < 20) begin
      @(negedge axi_clk);
      waited++;
    end
    expect_equal("ready one cycle after valid", waited, 1);
    @(negedge axi_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    expect_equal("awready for one cycle", awready, 0);
    expect_equal("bvalid in the cycle after acceptance", bvalid, 1);
    bready = 1'b1;
    @(negedge axi_clk);
    bready = 1'b0;
    expect_equal("bvalid ends with bready", bvalid, 0);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(negedge axi_clk);
    araddr = address;
    arvalid = 1'b1;
    waited = 0;
    while (!arready && waited < 20) begin
      @(negedge axi_clk);
      waited++;
    end
    expect_equal("read address taken at once", waited, 0);
    @(negedge axi_clk);
    arvalid = 1'b0;
    expect_equal("rvalid in the cycle after acceptance", rvalid, 1);
    expect_equal("arready low while data waits", arready, 0);
    data = rdata;
    rready = 1'b1;
    @(negedge axi_clk);
    rready = 1'b0;
    expect_equal("rvalid ends with rready", rvalid, 0);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    axi_read(address, value);
    expect_equal(what, value, want);
  endtask

  // CORE EVENTS

  // Raise an event for two clk cycles, starting on a common edge or on the
  // edge between two axi_clk edges.
  task automatic core_event(input bit drop, input logic [1:0] flags, input bit on_common_edge);
    do begin
      @(posedge clk);
    end while (common_edge != on_common_edge);
    if (drop) begin
      drop_event <= 1'b1;
    end else begin
      record_event <= 1'b1;
    end
    event_flags <= flags;
    @(posedge clk);
    @(posedge clk);
    drop_event <= 1'b0;
    record_event <= 1'b0;
    event_flags <= 2'b00;
  endtask

  // REGISTER MAP

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] CONF_THRESHOLD = 12'h008;
  localparam logic [11:0] CUTOFF_MULTIPLE = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] FLAGS = 12'h014;
  localparam logic [11:0] TILE_COUNT = 12'h018;
  localparam logic [11:0] DROP_COUNT = 12'h01C;
  localparam logic [11:0] LAST_A0 = 12'h020;
  localparam logic [11:0] LAST_INLIERS = 12'h038;
  localparam logic [11:0] LAST_FIT_CYCLES = 12'h03C;

  task automatic check_defaults(input string when);
    read_expect(ID, 32'h43524701, {when, ": ID"});
    read_expect(CONTROL, 32'h0, {when, ": CONTROL"});
    read_expect(CONF_THRESHOLD, 32'h100, {when, ": CONF_THRESHOLD"});
    read_expect(CUTOFF_MULTIPLE, 32'h40, {when, ": CUTOFF_MULTIPLE"});
    read_expect(FLAGS, 32'h0, {when, ": FLAGS"});
    read_expect(TILE_COUNT, 32'h0, {when, ": TILE_COUNT"});
    read_expect(DROP_COUNT, 32'h0, {when, ": DROP_COUNT"});
    expect_equal({when, ": enable_setting"}, enable_setting, 0);
    expect_equal({when, ": conf_threshold_setting"}, conf_threshold_setting, 32'h100);
    expect_equal({when, ": cutoff_multiple_setting"}, cutoff_multiple_setting, 32'h40);
  endtask

  // TESTS

  logic [31:0] value;
  logic [31:0] pattern [8];

  initial begin
    axi_sync_rst_n = 1'b0;
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    status_busy = 1'b0;
    last_a0 = '0;
    last_a1 = '0;
    last_a2 = '0;
    last_b0 = '0;
    last_b1 = '0;
    last_b2 = '0;
    last_inliers = '0;
    last_fit_cycles = '0;
    record_event = 1'b0;
    drop_event = 1'b0;
    event_flags = '0;

    // Not ready during reset
    repeat (4) @(negedge axi_clk);
    expect_equal("arready in reset", arready, 0);
    expect_equal("awready in reset", awready, 0);
    axi_sync_rst_n = 1'b1;

    // Reset values and unmapped addresses
    check_defaults("reset");
    read_expect(STATUS, 32'h0, "reset: STATUS");
    for (int a = 12'h020; a <= 12'h03C; a += 4) begin
      read_expect(12'(a), 32'h0, "reset: LAST registers");
    end
    read_expect(12'h040, 32'h0, "unmapped 0x040");
    read_expect(12'hFFC, 32'h0, "unmapped 0xFFC");
    read_expect(12'h403, 32'h0, "unmapped 0x403");
    read_expect(12'h003, 32'h43524701, "address bits 1:0 ignored");

    // Read-write registers and their unused bits
    axi_write(CONTROL, 32'hFFFF_FFFF, 4'hF);
    read_expect(CONTROL, 32'h1, "CONTROL set");
    expect_equal("enable_setting", enable_setting, 1);
    axi_write(CONTROL, 32'hFFFF_FFFE, 4'hF);
    read_expect(CONTROL, 32'h0, "CONTROL cleared");
    axi_write(CONF_THRESHOLD, 32'hDEAD_BEEF, 4'hF);
    read_expect(CONF_THRESHOLD, 32'h0000_BEEF, "CONF_THRESHOLD");
    expect_equal("conf_threshold_setting", conf_threshold_setting, 32'hBEEF);
    axi_write(CUTOFF_MULTIPLE, 32'h1234_5678, 4'hF);
    read_expect(CUTOFF_MULTIPLE, 32'h0000_0078, "CUTOFF_MULTIPLE");
    expect_equal("cutoff_multiple_setting", cutoff_multiple_setting, 32'h78);
    axi_write(12'h00E, 32'h0000_0031, 4'hF);
    read_expect(CUTOFF_MULTIPLE, 32'h0000_0031, "write address bits 1:0 ignored");

    // Byte strobes
    axi_write(CONF_THRESHOLD, 32'h0000_1122, 4'b0001);
    read_expect(CONF_THRESHOLD, 32'h0000_BE22, "CONF_THRESHOLD low byte");
    axi_write(CONF_THRESHOLD, 32'h0000_3344, 4'b0010);
    read_expect(CONF_THRESHOLD, 32'h0000_3322, "CONF_THRESHOLD high byte");
    axi_write(CONF_THRESHOLD, 32'h0000_5566, 4'b1100);
    read_expect(CONF_THRESHOLD, 32'h0000_3322, "CONF_THRESHOLD upper strobes");
    axi_write(CUTOFF_MULTIPLE, 32'h0000_7777, 4'b1110);
    read_expect(CUTOFF_MULTIPLE, 32'h0000_0031, "CUTOFF_MULTIPLE without its strobe");
    axi_write(CONTROL, 32'h1, 4'b0000);
    read_expect(CONTROL, 32'h0, "CONTROL without strobes");
    axi_write(CONTROL, 32'h1, 4'b0001);
    read_expect(CONTROL, 32'h1, "CONTROL with its strobe");

    // Core values come straight from the core's flops
    pattern[0] = 32'h8000_0001;
    pattern[1] = 32'h7FFF_FFFE;
    pattern[2] = 32'h0123_4567;
    pattern[3] = 32'hFEDC_BA98;
    pattern[4] = 32'h5555_AAAA;
    pattern[5] = 32'hAAAA_5555;
    @(posedge clk);
    status_busy <= 1'b1;
    last_a0 <= pattern[0];
    last_a1 <= pattern[1];
    last_a2 <= pattern[2];
    last_b0 <= pattern[3];
    last_b1 <= pattern[4];
    last_b2 <= pattern[5];
    last_inliers <= 7'd64;
    last_fit_cycles <= 16'd835;
    read_expect(STATUS, 32'h1, "STATUS busy");
    for (int k = 0; k < 6; k++) begin
      read_expect(LAST_A0 + 12'(4 * k), pattern[k], "LAST parameter");
    end
    read_expect(LAST_INLIERS, 32'd64, "LAST_INLIERS");
    read_expect(LAST_FIT_CYCLES, 32'd835, "LAST_FIT_CYCLES");

    // Read-only registers ignore writes
    axi_write(ID, 32'h0, 4'hF);
    axi_write(STATUS, 32'h0, 4'hF);
    axi_write(TILE_COUNT, 32'hFFFF_FFFF, 4'hF);
    axi_write(DROP_COUNT, 32'hFFFF_FFFF, 4'hF);
    axi_write(LAST_A0, 32'h0, 4'hF);
    axi_write(LAST_FIT_CYCLES, 32'h0, 4'hF);
    axi_write(12'h800, 32'hFFFF_FFFF, 4'hF);
    read_expect(ID, 32'h43524701, "ID after a write");
    read_expect(TILE_COUNT, 32'h0, "TILE_COUNT after a write");
    read_expect(DROP_COUNT, 32'h0, "DROP_COUNT after a write");
    read_expect(LAST_A0, pattern[0], "LAST_A0 after a write");
    read_expect(LAST_FIT_CYCLES, 32'd835, "LAST_FIT_CYCLES after a write");
    read_expect(CONTROL, 32'h1, "CONTROL after an unmapped write");
    read_expect(CONF_THRESHOLD, 32'h0000_3322, "CONF_THRESHOLD after an unmapped write");

    // Events at both phases of axi_clk count once
    core_event(1'b0, 2'b00, 1'b1);
    core_event(1'b0, 2'b00, 1'b0);
    core_event(1'b1, 2'b00, 1'b1);
    read_expect(TILE_COUNT, 32'd2, "TILE_COUNT after two records");
    read_expect(DROP_COUNT, 32'd1, "DROP_COUNT after one drop");
    read_expect(FLAGS, 32'h0, "FLAGS after events without causes");
    core_event(1'b1, 2'b01, 1'b0);
    read_expect(FLAGS, 32'h1, "REF_FRAMING");
    core_event(1'b1, 2'b10, 1'b1);
    read_expect(FLAGS, 32'h3, "TST_FRAMING");
    core_event(1'b0, 2'b01, 1'b1);
    read_expect(FLAGS, 32'h7, "FIT_DEGENERATE");
    core_event(1'b0, 2'b10, 1'b0);
    read_expect(FLAGS, 32'hF, "FIT_ABORTED");
    read_expect(TILE_COUNT, 32'd4, "TILE_COUNT after four records");
    read_expect(DROP_COUNT, 32'd3, "DROP_COUNT after three drops");

    // Write one to clear, byte strobe applies
    axi_write(FLAGS, 32'h0000_0005, 4'b1110);
    read_expect(FLAGS, 32'hF, "FLAGS clear without its strobe");
    axi_write(FLAGS, 32'hFFFF_FFFF, 4'b0001);
    read_expect(FLAGS, 32'h0, "FLAGS cleared");
    core_event(1'b1, 2'b11, 1'b0);
    core_event(1'b0, 2'b11, 1'b0);
    read_expect(FLAGS, 32'hF, "FLAGS set again");
    axi_write(FLAGS, 32'h0000_0006, 4'hF);
    read_expect(FLAGS, 32'h9, "FLAGS cleared by bit");

    // A set and a clear of one flag in one cycle: the flag is set. The
    // event is raised on the clk edge between the two axi_clk edges, so
    // only the accepting edge sees it.
    axi_write(FLAGS, 32'hF, 4'hF);
    @(negedge axi_clk);
    awaddr = FLAGS;
    wdata = 32'h0000_0004;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    @(negedge axi_clk);
    expect_equal("set-clear: write ready", awready, 1);
    record_event <= 1'b1;
    event_flags <= 2'b01;
    @(negedge axi_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    record_event <= 1'b0;
    event_flags <= 2'b00;
    expect_equal("set-clear: response", bvalid, 1);
    bready = 1'b1;
    @(negedge axi_clk);
    bready = 1'b0;
    read_expect(FLAGS, 32'h4, "set wins over clear");
    read_expect(TILE_COUNT, 32'd6, "TILE_COUNT with the set");

    // A read and a write of one register in one cycle: the read returns
    // the old value.
    @(negedge axi_clk);
    awaddr = CUTOFF_MULTIPLE;
    wdata = 32'h0000_00A5;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    @(negedge axi_clk);
    araddr = CUTOFF_MULTIPLE;
    arvalid = 1'b1;
    expect_equal("read and write in one cycle", awready && arready, 1);
    @(negedge axi_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    expect_equal("same-cycle read returns the old value", rdata, 32'h31);
    expect_equal("same-cycle read rvalid", rvalid, 1);
    expect_equal("same-cycle write bvalid", bvalid, 1);
    bready = 1'b1;
    rready = 1'b1;
    @(negedge axi_clk);
    bready = 1'b0;
    rready = 1'b0;
    read_expect(CUTOFF_MULTIPLE, 32'hA5, "value after the same-cycle write");

    // Response backpressure
    @(negedge axi_clk);
    awaddr = CONTROL;
    wdata = 32'h0;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    @(negedge axi_clk);
    expect_equal("first write ready", awready, 1);
    @(negedge axi_clk);
    awaddr = CUTOFF_MULTIPLE;
    wdata = 32'h0000_005A;
    repeat (5) begin
      expect_equal("bvalid held", bvalid, 1);
      expect_equal("no write while a response waits", awready, 0);
      @(negedge axi_clk);
    end
    bready = 1'b1;
    @(negedge axi_clk);
    bready = 1'b0;
    expect_equal("second write ready after the response", awready, 1);
    @(negedge axi_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    expect_equal("second response", bvalid, 1);
    bready = 1'b1;
    @(negedge axi_clk);
    bready = 1'b0;
    read_expect(CONTROL, 32'h0, "first write of the pair");
    read_expect(CUTOFF_MULTIPLE, 32'h5A, "second write of the pair");

    @(negedge axi_clk);
    araddr = ID;
    arvalid = 1'b1;
    @(negedge axi_clk);
    araddr = TILE_COUNT;
    repeat (4) begin
      expect_equal("rvalid held", rvalid, 1);
      expect_equal("rdata held", rdata, 32'h43524701);
      expect_equal("no read address while data waits", arready, 0);
      @(negedge axi_clk);
    end
    rready = 1'b1;
    @(negedge axi_clk);
    rready = 1'b0;
    expect_equal("next read address after the data", arready, 1);
    @(negedge axi_clk);
    arvalid = 1'b0;
    expect_equal("second read", rdata, 32'd6);
    rready = 1'b1;
    @(negedge axi_clk);
    rready = 1'b0;

    // Register reset: defaults return, events during reset are not counted
    axi_write(CONTROL, 32'h1, 4'hF);
    axi_write(CONF_THRESHOLD, 32'h7777, 4'hF);
    axi_write(CUTOFF_MULTIPLE, 32'h77, 4'hF);
    @(negedge axi_clk);
    axi_sync_rst_n = 1'b0;
    awaddr = CONTROL;
    wdata = 32'h1;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    araddr = ID;
    arvalid = 1'b1;
    @(negedge axi_clk);
    expect_equal("awready in the first cycle of reset", awready, 0);
    expect_equal("arready in the first cycle of reset", arready, 0);
    expect_equal("rvalid in the first cycle of reset", rvalid, 0);
    core_event(1'b0, 2'b11, 1'b1);
    core_event(1'b1, 2'b11, 1'b0);
    repeat (2) begin
      @(negedge axi_clk);
      expect_equal("awready during reset", awready, 0);
      expect_equal("arready during reset", arready, 0);
      expect_equal("bvalid during reset", bvalid, 0);
      expect_equal("rvalid during reset", rvalid, 0);
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    axi_sync_rst_n = 1'b1;
    check_defaults("after register reset");
    read_expect(LAST_A0, pattern[0], "core values through a register reset");

    // First access right after the reset ends
    @(negedge axi_clk);
    axi_sync_rst_n = 1'b0;
    repeat (4) @(negedge axi_clk);
    axi_sync_rst_n = 1'b1;
    awaddr = CONTROL;
    wdata = 32'h1;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    araddr = CONF_THRESHOLD;
    arvalid = 1'b1;
    @(negedge axi_clk);
    expect_equal("read address ready after reset", arready, 1);
    expect_equal("write ready after reset", awready, 1);
    @(negedge axi_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    expect_equal("first read after reset", rdata, 32'h100);
    expect_equal("first read rvalid", rvalid, 1);
    expect_equal("first write response", bvalid, 1);
    bready = 1'b1;
    rready = 1'b1;
    @(negedge axi_clk);
    bready = 1'b0;
    rready = 1'b0;
    read_expect(CONTROL, 32'h1, "first write after reset");

    $display("register_file_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
