// Empty box of the kit's clock gate cell, for proofs that cut every register and gate
(* blackbox *)
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);
endmodule
