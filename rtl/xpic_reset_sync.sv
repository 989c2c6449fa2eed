// Reset synchronizer, asserted at once and released on clk

module xpic_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic released;

  xpic_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // the tester holds the resets from the pins
  assign rst_n_sync = test_mode ? rst_n : released;

endmodule
