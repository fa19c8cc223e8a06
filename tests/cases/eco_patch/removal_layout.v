module cherkasy_reg (clk, rst_n, scan_en, scan_in, a, b, y);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input a;
  input b;
  output y;
  wire n1;
  wire q0;
  wire q1;
  wire q2;

  sg13g2_sdfrbpq_1 \r0$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(a), .SCD(scan_in), .SCE(scan_en), .Q(q0));
  sg13g2_sdfrbpq_1 \r1$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(b), .SCD(q0), .SCE(scan_en), .Q(q1));
  sg13g2_xor2_1 g1 (.A(q0), .B(q1), .X(n1));
  sg13g2_sdfrbpq_1 \r2$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(n1), .SCD(q1), .SCE(scan_en), .Q(q2));
  sg13g2_buf_1 g2 (.A(q2), .X(y));
endmodule
