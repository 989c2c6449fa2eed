// every flop gated, but none of them belongs to the error monitor
module xpic (clk, enable, d, q);
  input clk;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire gated;

  sg13g2_slgcp_1 gate (.GCLK(gated), .GATE(enable), .CLK(clk), .SCE(1'b0));
  sg13g2_dfrbpq_1 \u_monitor.flag$_DFF_P_  (.Q(q[0]), .CLK(gated), .D(d[0]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 flop1 (.Q(q[1]), .CLK(gated), .D(d[1]), .RESET_B(1'b1));
endmodule
