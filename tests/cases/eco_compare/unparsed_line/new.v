// a behavioural register, which the reader must refuse rather than skip
module xpic (clk, rst_n, enable, a, b, q);
  input clk;
  input rst_n;
  input enable;
  input [1:0] a;
  input b;
  output [1:0] q;
  wire gated;
  wire _01_;
  wire _02_;
  wire _03_;
  reg hold;

  sg13g2_slgcp_1 \u_gate.u_cell  (.GCLK(gated), .CLK(clk), .GATE(enable), .SCE(1'b0));
  sg13g2_nand2_1 _10_ (.A(a[0]), .B(b), .Y(_01_));
  sg13g2_xor2_1 _11_ (.A(a[1]), .B(q[0]), .X(_02_));
  sg13g2_inv_1 _12_ (.A(_01_), .Y(_03_));
  sg13g2_dfrbpq_1 \q_reg[0]$_DFF_PP0_  (.Q(q[0]), .CLK(gated), .D(_03_), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[1]$_DFF_PP0_  (.Q(q[1]), .CLK(clk), .D(_02_), .RESET_B(rst_n));
endmodule
