module cherkasy_reg (clk, rst_n, scan_en, a, b, y0, y1);
  input clk;
  input rst_n;
  input scan_en;
  input [7:0] a;
  input [3:0] b;
  output y0;
  output y1;
  wire low;
  wire high;
  wire decode;
  wire enable;
  wire pass;
  wire q0;
  wire q1;

  sg13g2_and4_1 g1 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .X(low));
  sg13g2_and4_1 g2 (.A(a[4]), .B(a[5]), .C(a[6]), .D(a[7]), .X(high));
  sg13g2_and2_1 g3 (.A(low), .B(high), .X(decode));
  sg13g2_sdfrbpq_1 \ended$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(decode), .SCD(b[0]), .SCE(scan_en), .Q(q0));
  sg13g2_and4_1 g4 (.A(b[0]), .B(b[1]), .C(b[2]), .D(b[3]), .X(enable));
  sg13g2_and2_1 g5 (.A(decode), .B(enable), .X(pass));
  sg13g2_sdfrbpq_1 \sticky$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(pass), .SCD(q0), .SCE(scan_en), .Q(q1));
  sg13g2_buf_1 g6 (.A(q0), .X(y0));
  sg13g2_buf_1 g7 (.A(q1), .X(y1));
endmodule
