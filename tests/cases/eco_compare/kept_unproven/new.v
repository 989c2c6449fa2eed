// q_reg[0] also reads b, on which it does not depend, so the leaves differ and the cone is too wide for a proof
module xpic (clk, rst_n, a, b, q);
  input clk;
  input rst_n;
  input [20:0] a;
  input b;
  output [1:0] q;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;

  sg13g2_and4_1 _10_ (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .X(_00_));
  sg13g2_and4_1 _11_ (.A(a[4]), .B(a[5]), .C(a[6]), .D(a[7]), .X(_01_));
  sg13g2_and4_1 _12_ (.A(a[8]), .B(a[9]), .C(a[10]), .D(a[11]), .X(_02_));
  sg13g2_and4_1 _13_ (.A(a[12]), .B(a[13]), .C(a[14]), .D(a[15]), .X(_03_));
  sg13g2_and4_1 _14_ (.A(a[16]), .B(a[17]), .C(a[18]), .D(a[19]), .X(_04_));
  sg13g2_and4_1 _15_ (.A(_00_), .B(_01_), .C(_02_), .D(_03_), .X(_05_));
  sg13g2_and3_1 _16_ (.A(_05_), .B(_04_), .C(a[20]), .X(_06_));
  sg13g2_or2_1 _17_ (.A(a[20]), .B(b), .X(_07_));
  sg13g2_and2_1 _18_ (.A(_06_), .B(_07_), .X(_08_));
  sg13g2_dfrbpq_1 \q_reg[0]$_DFF_PP0_  (.Q(q[0]), .CLK(clk), .D(_08_), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[1]$_DFF_PP0_  (.Q(q[1]), .CLK(clk), .D(q[0]), .RESET_B(rst_n));
endmodule
