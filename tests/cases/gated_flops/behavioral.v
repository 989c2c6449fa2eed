// a behavioural register, which the netlist reader must refuse rather than skip
module xpic (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output q;
  wire gated;
  reg q;

  sg13g2_slgcp_1 gate (.GCLK(gated), .GATE(enable), .CLK(clk), .SCE(1'b0));
  sg13g2_dfrbpq_1 flop0 (.Q(q), .CLK(gated), .D(d), .RESET_B(1'b1));
  always @(posedge clk) q <= d;
endmodule
