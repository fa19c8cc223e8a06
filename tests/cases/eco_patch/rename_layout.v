module cherkasy_reg (clk, rst_n, scan_en, a, b, y);
  input clk;
  input rst_n;
  input scan_en;
  input a;
  input b;
  output y;
  wire n1;
  wire q1;

  sg13g2_and2_1 g1 (.A(a), .B(b), .X(n1));
  sg13g2_sdfrbpq_1 \x[0]$_SDFFE_PP0P_  (.CLK(clk), .RESET_B(rst_n), .D(n1), .SCD(a), .SCE(scan_en), .Q(q1));
  sg13g2_buf_1 g2 (.A(q1), .X(y));
endmodule
