// nine of ten flops gated, but one flop of the error monitor on the bare clock
module xpic (clk, enable, d, q);
  input clk;
  input enable;
  input [9:0] d;
  output [9:0] q;
  wire gated;
  wire monitor_gated;

  sg13g2_slgcp_1 gate (.GCLK(gated), .GATE(enable), .CLK(clk), .SCE(1'b0));
  sg13g2_slgcp_1 \u_mon.gate  (.GCLK(monitor_gated), .GATE(enable), .CLK(clk), .SCE(1'b0));
  sg13g2_dfrbpq_1 flop0 (.Q(q[0]), .CLK(gated), .D(d[0]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 flop1 (.Q(q[1]), .CLK(gated), .D(d[1]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 flop2 (.Q(q[2]), .CLK(gated), .D(d[2]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 flop3 (.Q(q[3]), .CLK(gated), .D(d[3]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 flop4 (.Q(q[4]), .CLK(gated), .D(d[4]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 flop5 (.Q(q[5]), .CLK(gated), .D(d[5]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_mon.count[0]$_DFF_P_  (.Q(q[6]), .CLK(monitor_gated), .D(d[6]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_mon.count[1]$_DFF_P_  (.Q(q[7]), .CLK(monitor_gated), .D(d[7]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_mon.count[2]$_DFF_P_  (.Q(q[8]), .CLK(monitor_gated), .D(d[8]), .RESET_B(1'b1));
  sg13g2_dfrbpq_1 \u_mon.flag$_DFF_P_  (.Q(q[9]), .CLK(clk), .D(d[9]), .RESET_B(1'b1));
endmodule
