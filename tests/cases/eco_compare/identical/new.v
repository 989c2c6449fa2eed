// the same logic after another synthesis: new gate names, swapped inputs, and an and in place of nand and inverter
module xpic (clk, rst_n, enable, a, b, q);
  input clk;
  input rst_n;
  input enable;
  input [1:0] a;
  input b;
  output [1:0] q;
  wire gated;
  wire _21_;
  wire _22_;
  wire _23_;

  sg13g2_slgcp_1 \u_gate.u_cell  (.GCLK(gated), .CLK(clk), .GATE(enable), .SCE(1'b0));
  sg13g2_and2_1 _30_ (.A(b), .B(a[0]), .X(_23_));
  sg13g2_xor2_1 _31_ (.A(q[0]), .B(a[1]), .X(_22_));
  sg13g2_buf_2 _32_ (.A(_22_), .X(_21_));
  sg13g2_dfrbpq_2 \q_reg[0]$_DFF_PP0_  (.Q(q[0]), .CLK(gated), .D(_23_), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \q_reg[1]$_DFF_PP0_  (.Q(q[1]), .CLK(clk), .D(_21_), .RESET_B(rst_n));
endmodule
