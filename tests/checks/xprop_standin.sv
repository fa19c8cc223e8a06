// Stand-in with the block's ports, whose outputs all leave reset known.
module cherkasy_reg (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axi_clk,
    input  logic        axi_rst_n,
    input  logic [63:0] ref_tdata,
    input  logic        ref_tvalid,
    input  logic        ref_tlast,
    output logic        ref_tready,
    input  logic [63:0] tst_tdata,
    input  logic        tst_tvalid,
    input  logic        tst_tlast,
    output logic        tst_tready,
    output logic [7:0]  wrp_tdata,
    output logic        wrp_tvalid,
    output logic        wrp_tlast,
    input  logic        wrp_tready,
    output logic [31:0] rec_tdata,
    output logic        rec_tvalid,
    output logic        rec_tlast,
    input  logic        rec_tready,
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
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,
    input  logic        scan_en,
    input  logic        test_mode
);

  // CORE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_tready <= 1'b0;
      tst_tready <= 1'b0;
    end else begin
      ref_tready <= 1'b1;
      tst_tready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) wrp_tvalid <= 1'b0;
  end

  assign wrp_tdata = 8'd0;
  assign wrp_tlast = 1'b0;
  assign rec_tdata = 32'd0;
  assign rec_tvalid = 1'b0;
  assign rec_tlast = 1'b0;
  assign scan_out = 8'd0;

  // REGISTERS
  logic [31:0] value;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= 32'd0;
      value <= 32'd0;
    end else begin
      s_axi_awready <= s_axi_awvalid && s_axi_wvalid && !s_axi_awready && !s_axi_bvalid;
      s_axi_wready <= s_axi_awvalid && s_axi_wvalid && !s_axi_awready && !s_axi_bvalid;
      if (s_axi_awready) begin
        value <= s_axi_wdata;
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      s_axi_arready <= s_axi_arvalid && !s_axi_arready && !s_axi_rvalid;
      if (s_axi_arready) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= value;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
