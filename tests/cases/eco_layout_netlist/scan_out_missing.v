module xpic (clk, d, q, scan_out);
  input clk;
  input d;
  output q;
  output [7:0] scan_out;
  sg13g2_sdfrbpq_1 \u_a.q$_DFF_P_  (.Q(q),
    .CLK(clk),
    .RESET_B(1'b1),
    .SCD(d),
    .D(d),
    .SCE(1'b0));
  sg13g2_buf_1 output1 (.A(q),
    .X(scan_out[0]));
endmodule
