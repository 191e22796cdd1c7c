module top (clk, a, x, q);
  input clk;
  input [11:0] a;
  input x;
  output q;
  wire d0, d1, d2, dec, n1;
  sg13g2_and4_1 g0 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .X(d0));
  sg13g2_and4_1 g1 (.A(a[4]), .B(a[5]), .C(a[6]), .D(a[7]), .X(d1));
  sg13g2_and4_1 g2 (.A(a[8]), .B(a[9]), .C(a[10]), .D(a[11]), .X(d2));
  sg13g2_and3_1 g3 (.A(d0), .B(d1), .C(d2), .X(dec));
  sg13g2_or2_1 g4 (.A(x), .B(dec), .X(n1));
  sg13g2_dfrbpq_1 \r$_DFF_P_ (.CLK(clk), .D(n1), .RESET_B(1'b1), .Q(q));
endmodule
