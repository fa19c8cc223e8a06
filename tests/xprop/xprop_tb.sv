`timescale 1ns/1ps
module xprop_tb;

  // CLOCKS
  // axi_clk rises with every other rising edge of clk.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always #4 clk = ~clk;

  initial begin
    #4;
    forever begin
      axi_clk = 1'b1;
      #8;
      axi_clk = 1'b0;
      #8;
    end
  end

  // DESIGN
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         ref_tready;
  wire         tst_tready;
  wire  [7:0]  wrp_tdata;
  wire         wrp_tvalid;
  wire         wrp_tlast;
  wire  [31:0] rec_tdata;
  wire         rec_tvalid;
  wire         rec_tlast;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire  [7:0]  scan_out;

  cherkasy_reg dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .axi_clk      (axi_clk),
      .axi_rst_n    (axi_rst_n),
      .ref_tdata    (64'd0),
      .ref_tvalid   (1'b0),
      .ref_tlast    (1'b0),
      .ref_tready   (ref_tready),
      .tst_tdata    (64'd0),
      .tst_tvalid   (1'b0),
      .tst_tlast    (1'b0),
      .tst_tready   (tst_tready),
      .wrp_tdata    (wrp_tdata),
      .wrp_tvalid   (wrp_tvalid),
      .wrp_tlast    (wrp_tlast),
      .wrp_tready   (1'b1),
      .rec_tdata    (rec_tdata),
      .rec_tvalid   (rec_tvalid),
      .rec_tlast    (rec_tlast),
      .rec_tready   (1'b1),
      .s_axi_awaddr (s_axi_awaddr),
      .s_axi_awvalid(s_axi_awvalid),
      .s_axi_awready(s_axi_awready),
      .s_axi_wdata  (s_axi_wdata),
      .s_axi_wstrb  (s_axi_wstrb),
      .s_axi_wvalid (s_axi_wvalid),
      .s_axi_wready (s_axi_wready),
      .s_axi_bresp  (s_axi_bresp),
      .s_axi_bvalid (s_axi_bvalid),
      .s_axi_bready (1'b1),
      .s_axi_araddr (s_axi_araddr),
      .s_axi_arvalid(s_axi_arvalid),
      .s_axi_arready(s_axi_arready),
      .s_axi_rdata  (s_axi_rdata),
      .s_axi_rresp  (s_axi_rresp),
      .s_axi_rvalid (s_axi_rvalid),
      .s_axi_rready (1'b1),
      .scan_in      (8'd0),
      .scan_out     (scan_out),
      .scan_en      (1'b0),
      .test_mode    (1'b0)
  );

  // RESET EFFECT
  // A domain enters reset at the third rising edge of its clock after its
  // reset input falls. Its outputs are watched from that edge on. The
  // design's assertions see an unknown reset before then, so they start
  // once both domains are in reset.
  logic core_watched = 1'b0;
  logic axi_watched = 1'b0;

  initial begin
    $assertoff;
    wait (core_watched && axi_watched);
    $asserton;
  end

  initial begin
    @(negedge rst_n);
    repeat (3) @(posedge clk);
    core_watched = 1'b1;
  end

  initial begin
    @(negedge axi_rst_n);
    repeat (3) @(posedge axi_clk);
    axi_watched = 1'b1;
  end

  // CONTROL OUTPUTS
  // scan_out is left out: it shows the last flop of each chain, which is
  // defined only in scan shift.
  localparam int PORTS = 13;
  localparam int CORE = 0;
  localparam int AXI = 1;

  string      port_name [PORTS] = '{"ref_tready", "tst_tready", "wrp_tvalid", "wrp_tlast", "rec_tvalid",
                                    "rec_tlast", "s_axi_awready", "s_axi_wready", "s_axi_bresp",
                                    "s_axi_bvalid", "s_axi_arready", "s_axi_rresp", "s_axi_rvalid"};
  int         port_domain [PORTS] = '{CORE, CORE, CORE, CORE, CORE, CORE, AXI, AXI, AXI, AXI, AXI, AXI, AXI};
  logic [7:0] port_value [PORTS];
  int         checked [PORTS];
  int         unknown [PORTS];
  realtime    first_unknown [PORTS];

  assign port_value[0] = {7'd0, ref_tready};
  assign port_value[1] = {7'd0, tst_tready};
  assign port_value[2] = {7'd0, wrp_tvalid};
  assign port_value[3] = {7'd0, wrp_tlast};
  assign port_value[4] = {7'd0, rec_tvalid};
  assign port_value[5] = {7'd0, rec_tlast};
  assign port_value[6] = {7'd0, s_axi_awready};
  assign port_value[7] = {7'd0, s_axi_wready};
  assign port_value[8] = {6'd0, s_axi_bresp};
  assign port_value[9] = {7'd0, s_axi_bvalid};
  assign port_value[10] = {7'd0, s_axi_arready};
  assign port_value[11] = {6'd0, s_axi_rresp};
  assign port_value[12] = {7'd0, s_axi_rvalid};

  // Data buses count only while their valid is high.
  int      data_checked = 0;
  int      data_unknown = 0;
  realtime data_first = 0;

  // Outputs change after a rising edge, so each is sampled midway.
  always @(negedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      if ((port_domain[i] == CORE && core_watched) || (port_domain[i] == AXI && axi_watched)) begin
        checked[i]++;
        if ($isunknown(port_value[i])) begin
          if (unknown[i] == 0) first_unknown[i] = $realtime;
          unknown[i]++;
        end
      end
    end
    if ((axi_watched && s_axi_rvalid === 1'b1) || (core_watched && (wrp_tvalid === 1'b1 || rec_tvalid === 1'b1))) begin
      data_checked++;
      if ((s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) || (wrp_tvalid === 1'b1 && $isunknown(wrp_tdata))
          || (rec_tvalid === 1'b1 && $isunknown(rec_tdata))) begin
        if (data_unknown == 0) data_first = $realtime;
        data_unknown++;
      end
    end
  end

  // AXI4-LITE MASTER
  // Requests change after a rising edge of axi_clk, and readies are taken
  // midway, before the edge at which the transfer happens.
  localparam int PATIENCE = 32;

  int accesses = 0;
  int answered = 0;

  localparam int WRITE_READY = 0;
  localparam int WRITE_RESPONSE = 1;
  localparam int READ_READY = 2;
  localparam int READ_DATA = 3;

  function automatic logic handshake(input int what);
    case (what)
      WRITE_READY: return s_axi_awready & s_axi_wready;
      WRITE_RESPONSE: return s_axi_bvalid;
      READ_READY: return s_axi_arready;
      default: return s_axi_rvalid;
    endcase
  endfunction

  task automatic wait_for(input int what, input string text, output logic ok);
    int cycles = 0;
    do begin
      @(negedge axi_clk);
      cycles++;
    end while (handshake(what) !== 1'b1 && cycles < PATIENCE);
    ok = handshake(what) === 1'b1;
    if (!ok) begin
      $display("XPROP FAIL axi: no %s within %0d axi_clk cycles at %0.1f ns", text, PATIENCE, $realtime);
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic ok;
    accesses++;
    @(posedge axi_clk);
    #1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    wait_for(WRITE_READY, "write ready", ok);
    @(posedge axi_clk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!ok) return;
    wait_for(WRITE_RESPONSE, "write response", ok);
    if (ok) answered++;
  endtask

  task automatic axi_read(input logic [11:0] address);
    logic ok;
    accesses++;
    @(posedge axi_clk);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    wait_for(READ_READY, "read ready", ok);
    @(posedge axi_clk);
    #1;
    s_axi_arvalid = 1'b0;
    if (!ok) return;
    wait_for(READ_DATA, "read data", ok);
    if (ok) answered++;
  endtask

  // SEQUENCE
  // Both resets are held low for their minimum time, at different phases
  // and overlapping, from the unknown start state.
  initial begin
    repeat (3) @(posedge axi_clk);
    #14;
    axi_rst_n = 1'b0;
    #20;
    rst_n = 1'b0;
    #32;
    rst_n = 1'b1;
    #12;
    axi_rst_n = 1'b1;

    repeat (20) @(posedge axi_clk);
    axi_read(12'h000);
    axi_write(12'h008, 32'h0000_1234);
    axi_read(12'h008);
    axi_write(12'h00c, 32'h0000_0030);
    axi_read(12'h010);
    axi_read(12'h014);
    axi_read(12'h018);
    axi_read(12'h020);
    axi_read(12'h03c);
    axi_read(12'h100);
    axi_write(12'h004, 32'h0000_0001);
    repeat (100) @(posedge axi_clk);
    axi_read(12'h010);
    axi_write(12'h014, 32'h0000_001f);
    axi_write(12'h004, 32'h0000_0000);
    repeat (100) @(posedge axi_clk);

    for (int i = 0; i < PORTS; i++) begin
      if (checked[i] == 0) begin
        $display("XPROP FAIL %s: never watched", port_name[i]);
      end else if (unknown[i] != 0) begin
        $display("XPROP FAIL %s: unknown in %0d of %0d cycles, first at %0.1f ns", port_name[i], unknown[i], checked[i],
                 first_unknown[i]);
      end else begin
        $display("XPROP PASS %s: known in all %0d cycles after its reset took effect", port_name[i], checked[i]);
      end
    end
    if (data_checked == 0) begin
      $display("XPROP FAIL data: no read data or stream word was ever valid");
    end else if (data_unknown != 0) begin
      $display("XPROP FAIL data: unknown while valid in %0d of %0d cycles, first at %0.1f ns", data_unknown,
               data_checked, data_first);
    end else begin
      $display("XPROP PASS data: s_axi_rdata, wrp_tdata and rec_tdata known in all %0d cycles with valid high",
               data_checked);
    end
    if (answered == accesses) begin
      $display("XPROP PASS axi: %0d of %0d register accesses answered", answered, accesses);
    end else begin
      $display("XPROP FAIL axi: %0d of %0d register accesses answered", answered, accesses);
    end
    $display("XPROP end");
    $finish;
  end

  initial begin
    #200us;
    $display("XPROP FAIL watchdog: the sequence did not finish");
    $finish;
  end

endmodule
