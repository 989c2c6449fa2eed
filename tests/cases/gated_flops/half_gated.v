// two of four flops behind a clock gate, one of them through a buffer
module xpic (clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated;
  wire buffered;

  sg13g2_slgcp_1 gate (.GCLK(gated), .GATE(enable), .CLK(clk), .SCE(1'b0));
  sg13g2_buf_1 tree (.A(gated), .X(buffered));
  sg13g2_dfrbpq_1 flop0 (.Q(q[0]), .CLK(buffered), .D(d[0]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 flop1 (.Q(q[1]), .CLK(gated), .D(d[1]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 flop2 (.Q(q[2]), .CLK(clk), .D(d[2]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 flop3 (.Q(q[3]), .CLK(clk), .D(d[3]), .RESET_B(1'b1));
endmodule
