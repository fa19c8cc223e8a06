module cherkasy_reg (clk, rst_n, scan_en, scan_in, a, b, y);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input a;
  input b;
  output y;
  wire n1;
  wire q1;
  wire q1_buffered;
  wire q2;

  sg13g2_sdfrbpq_1 \r1$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(b), .SCD(scan_in), .SCE(scan_en), .Q(q1));
  sg13g2_buf_2 b1 (.A(q1), .X(q1_buffered));
  sg13g2_xor2_1 g1 (.A(q1_buffered), .B(a), .X(n1));
  sg13g2_sdfrbpq_1 \r2$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(n1), .SCD(q1_buffered), .SCE(scan_en), .Q(q2));
  sg13g2_buf_1 g2 (.A(q2), .X(y));
endmodule
