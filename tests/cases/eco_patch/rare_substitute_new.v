module top (clk, a, x, y, q, p);
  input clk;
  input [11:0] a;
  input x;
  input y;
  output q;
  output p;
  wire d0, d1, d2, dec, n2, n3, n1;
  sg13g2_and2_1 g_old (.A(x), .B(x), .X(n1));
  sg13g2_dfrbpq_1 \s$_DFF_P_ (.CLK(clk), .D(n1), .RESET_B(1'b1), .Q(p));
  sg13g2_and4_1 g0 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .X(d0));
  sg13g2_and4_1 g1 (.A(a[4]), .B(a[5]), .C(a[6]), .D(a[7]), .X(d1));
  sg13g2_and4_1 g2 (.A(a[8]), .B(a[9]), .C(a[10]), .D(a[11]), .X(d2));
  sg13g2_and3_1 g3 (.A(d0), .B(d1), .C(d2), .X(dec));
  sg13g2_or2_1 g4 (.A(x), .B(dec), .X(n2));
  sg13g2_xor2_1 g5 (.A(y), .B(n2), .X(n3));
  sg13g2_dfrbpq_1 \r$_DFF_P_ (.CLK(clk), .D(n3), .RESET_B(1'b1), .Q(q));
endmodule
