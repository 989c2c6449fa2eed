// Remainder of a 32-bit count by a 16-bit interval, two bits a cycle

module xpic_fbm_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [31:0] dividend,
  input  logic [15:0] divisor,

  output logic        busy,
  output logic        multiple
);

  logic [31:0] bits_q;
  logic [15:0] divisor_q;
  logic [15:0] remainder_q;
  logic [3:0]  count_q;
  logic [15:0] first;
  logic [15:0] second;

  // one restoring step
  function automatic logic [15:0] reduce(input logic [16:0] partial, input logic [15:0] interval);
    if (partial >= {1'b0, interval})
      reduce = 16'(partial - {1'b0, interval});
    else
      reduce = partial[15:0];
  endfunction

  assign first  = reduce({remainder_q, bits_q[31]}, divisor_q);
  assign second = reduce({first, bits_q[30]}, divisor_q);

  logic div_clk;

  xpic_clock_gate u_gate_div (
    .clk       (clk),
    .enable    (start | busy),
    .scan_en   (scan_en),
    .gated_clk (div_clk)
  );

  always_ff @(posedge div_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      count_q     <= 4'd0;
      bits_q      <= 32'd0;
      divisor_q   <= 16'd0;
      remainder_q <= 16'd0;
    end else if (start) begin
      busy        <= 1'b1;
      count_q     <= 4'd0;
      bits_q      <= dividend;
      divisor_q   <= divisor;
      remainder_q <= 16'd0;
    end else begin
      busy        <= (count_q != 4'd15);
      count_q     <= count_q + 4'd1;
      bits_q      <= {bits_q[29:0], 2'b00};
      remainder_q <= second;
    end
  end

  assign multiple = (divisor_q != 16'd0) & (remainder_q == 16'd0);

endmodule
