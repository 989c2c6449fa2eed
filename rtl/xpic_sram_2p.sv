// Two-port 256x32 SRAM macro with its port clocks gated by the port enables

module xpic_sram_2p (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        a_enable,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_data,

  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  logic a_clk;
  logic b_clk;

  xpic_clock_gate u_gate_a (
    .clk       (clk),
    .enable    (a_enable),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  xpic_clock_gate u_gate_b (
    .clk       (clk),
    .enable    (b_enable),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  // Port A only reads and port B writes whole words, so the enables and the
  // bit masks are constants and the port clocks carry the enables. Port B
  // also reads on a write, and the word it then returns is never used.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (1'b1),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (a_addr),
    .A_DIN       (32'h0000_0000),
    .A_DLY       (1'b1),
    .A_DOUT      (a_data),
    .A_BM        (32'h0000_0000),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0000_0000),
    .A_BIST_BM   (32'h0000_0000),
    .B_CLK       (b_clk),
    .B_MEN       (1'b1),
    .B_WEN       (b_write),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        (32'hFFFF_FFFF),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (32'h0000_0000),
    .B_BIST_BM   (32'h0000_0000)
  );

  // never one word on both ports in one cycle
  always_ff @(posedge clk) begin
    if (a_enable && b_enable)
      assert (a_addr != b_addr);
  end

endmodule
