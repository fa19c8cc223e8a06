// AXI4-Lite slave and the block's register map on axi_clk.
module register_file (
    input  logic        axi_clk,
    input  logic        axi_rst_n,
    input  logic        sync_rst_n,

    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    // core flops, read straight across the synchronous crossing
    input  logic        status_busy,
    input  logic [31:0] last_a0,
    input  logic [31:0] last_a1,
    input  logic [31:0] last_a2,
    input  logic [31:0] last_b0,
    input  logic [31:0] last_b1,
    input  logic [31:0] last_b2,
    input  logic [6:0]  last_inliers,
    input  logic [15:0] last_fit_cycles,
    input  logic        record_event,
    input  logic        drop_event,
    input  logic [1:0]  event_flags,

    output logic        enable_setting,
    output logic [15:0] conf_threshold_setting,
    output logic [7:0]  cutoff_multiple_setting
);

  localparam logic [31:0] IDENTIFICATION = 32'h43524701;

  // Word offsets
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] CONF_THRESHOLD_WORD = 10'h002;
  localparam logic [9:0] CUTOFF_MULTIPLE_WORD = 10'h003;
  localparam logic [9:0] STATUS_WORD = 10'h004;
  localparam logic [9:0] FLAGS_WORD = 10'h005;
  localparam logic [9:0] TILE_COUNT_WORD = 10'h006;
  localparam logic [9:0] DROP_COUNT_WORD = 10'h007;
  localparam logic [9:0] LAST_A0_WORD = 10'h008;
  localparam logic [9:0] LAST_A1_WORD = 10'h009;
  localparam logic [9:0] LAST_A2_WORD = 10'h00A;
  localparam logic [9:0] LAST_B0_WORD = 10'h00B;
  localparam logic [9:0] LAST_B1_WORD = 10'h00C;
  localparam logic [9:0] LAST_B2_WORD = 10'h00D;
  localparam logic [9:0] LAST_INLIERS_WORD = 10'h00E;
  localparam logic [9:0] LAST_FIT_CYCLES_WORD = 10'h00F;

  // Every response is OKAY.
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // WRITE CHANNEL

  // Address and data are taken together, in the cycle after both are
  // valid, and only while no response waits.
  logic       write_ready;
  logic       write_accept;
  logic [9:0] write_word;
  logic       strobe_low;
  logic       strobe_high;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign write_word = s_axi_awaddr[11:2];
  assign strobe_low = s_axi_wstrb[0];
  assign strobe_high = s_axi_wstrb[1];

  always_ff @(posedge axi_clk) begin
    if (!sync_rst_n) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid & s_axi_wvalid & ~write_ready & (~s_axi_bvalid | s_axi_bready);
      s_axi_bvalid <= write_accept | (s_axi_bvalid & ~s_axi_bready);
    end
  end

  // SETTINGS

  // Read by the core, so reset through D.
  always_ff @(posedge axi_clk) begin
    if (!sync_rst_n) begin
      enable_setting <= 1'b0;
      conf_threshold_setting <= 16'h0100;
      cutoff_multiple_setting <= 8'h40;
    end else if (write_accept) begin
      if ((write_word == CONTROL_WORD) & strobe_low) begin
        enable_setting <= s_axi_wdata[0];
      end
      if ((write_word == CONF_THRESHOLD_WORD) & strobe_low) begin
        conf_threshold_setting[7:0] <= s_axi_wdata[7:0];
      end
      if ((write_word == CONF_THRESHOLD_WORD) & strobe_high) begin
        conf_threshold_setting[15:8] <= s_axi_wdata[15:8];
      end
      if ((write_word == CUTOFF_MULTIPLE_WORD) & strobe_low) begin
        cutoff_multiple_setting <= s_axi_wdata[7:0];
      end
    end
  end

  // FLAGS AND COUNTERS

  // A set wins over a clear in the same cycle.
  logic [3:0]  flags;
  logic [3:0]  flags_set;
  logic [3:0]  flags_clear;
  logic [31:0] tile_count;
  logic [31:0] drop_count;

  assign flags_set = {record_event & event_flags[1], record_event & event_flags[0], drop_event & event_flags[1], drop_event & event_flags[0]};
  assign flags_clear = (write_accept & (write_word == FLAGS_WORD) & strobe_low) ? s_axi_wdata[3:0] : 4'b0000;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      flags <= '0;
      tile_count <= '0;
      drop_count <= '0;
    end else begin
      flags <= (flags & ~flags_clear) | flags_set;
      if (record_event) begin
        tile_count <= tile_count + 32'd1;
      end
      if (drop_event) begin
        drop_count <= drop_count + 32'd1;
      end
    end
  end

  // READ CHANNEL

  logic        read_accept;
  logic [31:0] read_value;

  assign read_accept = s_axi_arready & s_axi_arvalid;

  always_comb begin
    case (s_axi_araddr[11:2])
      ID_WORD: read_value = IDENTIFICATION;
      CONTROL_WORD: read_value = {31'd0, enable_setting};
      CONF_THRESHOLD_WORD: read_value = {16'd0, conf_threshold_setting};
      CUTOFF_MULTIPLE_WORD: read_value = {24'd0, cutoff_multiple_setting};
      STATUS_WORD: read_value = {31'd0, status_busy};
      FLAGS_WORD: read_value = {28'd0, flags};
      TILE_COUNT_WORD: read_value = tile_count;
      DROP_COUNT_WORD: read_value = drop_count;
      LAST_A0_WORD: read_value = last_a0;
      LAST_A1_WORD: read_value = last_a1;
      LAST_A2_WORD: read_value = last_a2;
      LAST_B0_WORD: read_value = last_b0;
      LAST_B1_WORD: read_value = last_b1;
      LAST_B2_WORD: read_value = last_b2;
      LAST_INLIERS_WORD: read_value = {25'd0, last_inliers};
      LAST_FIT_CYCLES_WORD: read_value = {16'd0, last_fit_cycles};
      default: read_value = 32'd0;
    endcase
  end

  // A read address is taken whenever no read data waits. The data is the
  // register's value before any write at the same edge.
  always_ff @(posedge axi_clk) begin
    if (!sync_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      s_axi_arready <= ~(read_accept | (s_axi_rvalid & ~s_axi_rready));
      s_axi_rvalid <= read_accept | (s_axi_rvalid & ~s_axi_rready);
      if (read_accept) begin
        s_axi_rdata <= read_value;
      end
    end
  end

endmodule
