// q_reg[0] takes b[1] instead while b[0] is set
module xpic (clk, rst_n, a, b, q);
  input clk;
  input rst_n;
  input [1:0] a;
  input [1:0] b;
  output [1:0] q;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;

  sg13g2_xnor2_1 _10_ (.A(a[0]), .B(a[1]), .Y(_01_));
  sg13g2_nor2_1 _11_ (.A(b[0]), .B(_01_), .Y(_02_));
  sg13g2_and2_1 _12_ (.A(b[0]), .B(b[1]), .X(_03_));
  sg13g2_or2_1 _13_ (.A(_02_), .B(_03_), .X(_04_));
  sg13g2_dfrbpq_1 \q_reg[0]$_DFF_PP0_  (.Q(q[0]), .CLK(clk), .D(_04_), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[1]$_DFF_PP0_  (.Q(q[1]), .CLK(clk), .D(q[0]), .RESET_B(rst_n));
endmodule
