module top (clk, a, x, y, q, p);
  input clk;
  input [11:0] a;
  input x;
  input y;
  output q;
  output p;
  wire n1;
  sg13g2_and2_1 g_old (.A(x), .B(x), .X(n1));
  sg13g2_dfrbpq_1 \s$_DFF_P_ (.CLK(clk), .D(n1), .RESET_B(1'b1), .Q(p));
  sg13g2_dfrbpq_1 \r$_DFF_P_ (.CLK(clk), .D(y), .RESET_B(1'b1), .Q(q));
endmodule
