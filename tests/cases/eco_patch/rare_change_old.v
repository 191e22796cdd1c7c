module top (clk, a, x, q);
  input clk;
  input [11:0] a;
  input x;
  output q;
  wire n1;
  sg13g2_and2_1 g_old (.A(x), .B(x), .X(n1));
  sg13g2_dfrbpq_1 \r$_DFF_P_ (.CLK(clk), .D(n1), .RESET_B(1'b1), .Q(q));
endmodule
