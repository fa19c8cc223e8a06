module cherkasy_reg (clk, rst_n, scan_en, scan_in, a, b, y);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input a;
  input b;
  output y;
  wire n1;
  wire q2;

  sg13g2_and2_1 h1 (.A(a), .B(b), .X(n1));
  sg13g2_dfrbpq_1 \r2$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(n1), .Q(q2));
  sg13g2_buf_1 h2 (.A(q2), .X(y));
endmodule
