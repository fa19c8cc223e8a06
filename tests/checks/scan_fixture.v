module scan_fixture (axi_clk,
    axi_rst_n,
    clk,
    data_in,
    data_out,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input axi_clk;
 input axi_rst_n;
 input clk;
 input data_in;
 output data_out;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire \u_axi.a[0] ;
 wire \u_axi.a[1] ;
 wire lockup_q;
 wire tie_high;
 wire c0_d;
 wire \u_core.c[0] ;
 wire c0_buffered;
 wire \u_core.c[1] ;
 wire c2_d;
 wire \u_core.c[2] ;
 wire c2_inverted;
 wire c2_restored;
 wire \u_core.c[3] ;
 wire c4_d;
 wire \u_core.c[4] ;
 wire c4_delayed;
 wire \u_core.c[5] ;
 wire \u_core.c[6] ;

 sg13g2_sdfrbpq_1 \u_axi.a[0]$_DFF_P_  (.Q(\u_axi.a[0] ),
    .CLK(axi_clk),
    .D(data_in),
    .RESET_B(axi_rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_axi.a[1]$_DFF_P_  (.Q(\u_axi.a[1] ),
    .CLK(axi_clk),
    .D(\u_axi.a[0] ),
    .RESET_B(axi_rst_n),
    .SCD(\u_axi.a[0] ),
    .SCE(scan_en));
 sg13g2_tiehi scan_lockup_tie (.L_HI(tie_high));
 sg13g2_dllrq_1 scan_lockup_0 (.D(\u_axi.a[1] ),
    .GATE_N(axi_clk),
    .RESET_B(tie_high),
    .Q(lockup_q));
 sg13g2_nand2_1 _101_ (.A(\u_axi.a[1] ),
    .B(\u_core.c[1] ),
    .Y(c0_d));
 sg13g2_sdfrbpq_1 \u_core.c[0]$_DFF_P_  (.Q(\u_core.c[0] ),
    .CLK(clk),
    .D(c0_d),
    .RESET_B(rst_n),
    .SCD(lockup_q),
    .SCE(scan_en));
 sg13g2_buf_2 _102_ (.A(\u_core.c[0] ),
    .X(c0_buffered));
 sg13g2_sdfrbpq_1 \u_core.c[1]$_DFF_P_  (.Q(\u_core.c[1] ),
    .CLK(clk),
    .D(\u_core.c[0] ),
    .RESET_B(rst_n),
    .SCD(c0_buffered),
    .SCE(scan_en));
 sg13g2_buf_2 scan_out_buffer_0 (.A(\u_core.c[1] ),
    .X(scan_out[0]));
 sg13g2_xor2_1 _103_ (.A(\u_core.c[6] ),
    .B(data_in),
    .X(c2_d));
 sg13g2_sdfrbpq_1 \u_core.c[2]$_DFF_P_  (.Q(\u_core.c[2] ),
    .CLK(clk),
    .D(c2_d),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_en));
 sg13g2_inv_1 _104_ (.A(\u_core.c[2] ),
    .Y(c2_inverted));
 sg13g2_inv_1 _105_ (.A(c2_inverted),
    .Y(c2_restored));
 sg13g2_sdfrbpq_1 \u_core.c[3]$_DFF_P_  (.Q(\u_core.c[3] ),
    .CLK(clk),
    .D(\u_core.c[2] ),
    .RESET_B(rst_n),
    .SCD(c2_restored),
    .SCE(scan_en));
 sg13g2_inv_1 _106_ (.A(\u_core.c[3] ),
    .Y(c4_d));
 sg13g2_sdfrbpq_1 \u_core.c[4]$_DFF_P_  (.Q(\u_core.c[4] ),
    .CLK(clk),
    .D(c4_d),
    .RESET_B(rst_n),
    .SCD(\u_core.c[3] ),
    .SCE(scan_en));
 sg13g2_dlygate4sd3_1 _107_ (.A(\u_core.c[4] ),
    .X(c4_delayed));
 sg13g2_sdfrbpq_1 \u_core.c[5]$_DFF_P_  (.Q(\u_core.c[5] ),
    .CLK(clk),
    .D(\u_core.c[4] ),
    .RESET_B(rst_n),
    .SCD(c4_delayed),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.c[6]$_DFF_P_  (.Q(\u_core.c[6] ),
    .CLK(clk),
    .D(\u_core.c[5] ),
    .RESET_B(rst_n),
    .SCD(\u_core.c[5] ),
    .SCE(scan_en));
 sg13g2_buf_2 scan_out_buffer_1 (.A(\u_core.c[6] ),
    .X(scan_out[1]));
 sg13g2_buf_2 _108_ (.A(\u_core.c[6] ),
    .X(data_out));
endmodule
