// q_reg[0] takes the xor of a
module xpic (clk, rst_n, a, b, q);
  input clk;
  input rst_n;
  input [1:0] a;
  input [1:0] b;
  output [1:0] q;
  wire _01_;

  sg13g2_xor2_1 _10_ (.A(a[0]), .B(a[1]), .X(_01_));
  sg13g2_dfrbpq_1 \q_reg[0]$_DFF_PP0_  (.Q(q[0]), .CLK(clk), .D(_01_), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[1]$_DFF_PP0_  (.Q(q[1]), .CLK(clk), .D(q[0]), .RESET_B(rst_n));
endmodule
