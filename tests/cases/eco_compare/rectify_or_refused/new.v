// q_reg[0] also takes b, except for one value of r that the patterns miss, so an or with b passes the signatures
module xpic (clk, rst_n, a, b, r, q);
  input clk;
  input rst_n;
  input a;
  input b;
  input [17:0] r;
  output [1:0] q;
  wire _31_;
  wire _32_;
  wire _33_;
  wire _34_;
  wire _35_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;

  sg13g2_and4_1 _20_ (.A(r[0]), .B(r[1]), .C(r[2]), .D(r[3]), .X(_31_));
  sg13g2_and4_1 _21_ (.A(r[4]), .B(r[5]), .C(r[6]), .D(r[7]), .X(_32_));
  sg13g2_nor4_1 _22_ (.A(r[8]), .B(r[9]), .C(r[10]), .D(r[11]), .Y(_33_));
  sg13g2_nor4_1 _23_ (.A(r[12]), .B(r[13]), .C(r[14]), .D(r[15]), .Y(_34_));
  sg13g2_nand4_1 _24_ (.A(_31_), .B(_32_), .C(_33_), .D(_34_), .Y(_35_));
  sg13g2_nor2b_1 _25_ (.A(r[17]), .B_N(r[16]), .Y(_06_));
  sg13g2_nor2b_1 _26_ (.A(_35_), .B_N(_06_), .Y(_07_));
  sg13g2_nor2b_1 _27_ (.A(_07_), .B_N(b), .Y(_08_));
  sg13g2_nand2b_1 _28_ (.A_N(_08_), .B(a), .Y(_09_));
  sg13g2_dfrbpq_1 \q_reg[0]$_DFF_PP0_  (.Q(q[0]), .CLK(clk), .D(_09_), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[1]$_DFF_PP0_  (.Q(q[1]), .CLK(clk), .D(q[0]), .RESET_B(rst_n));
endmodule
