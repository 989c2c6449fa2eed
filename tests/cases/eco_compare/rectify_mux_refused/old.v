// q_reg[0] takes the inverse of a
module xpic (clk, rst_n, a, b, c, r, q);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  input [16:0] r;
  output [1:0] q;
  wire _01_;

  sg13g2_inv_1 _10_ (.A(a), .Y(_01_));
  sg13g2_dfrbpq_1 \q_reg[0]$_DFF_PP0_  (.Q(q[0]), .CLK(clk), .D(_01_), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[1]$_DFF_PP0_  (.Q(q[1]), .CLK(clk), .D(q[0]), .RESET_B(rst_n));
endmodule
