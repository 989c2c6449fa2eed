// Slicer of one output. It adds the direct and the cross lane sums, subtracts
// the feedback term in training mode, reduces the result modulo 2 in
// precoding mode or clamps it in training mode, and registers the decision,
// the soft output, the error and the extended decision four cycles after the
// lane sums are complete.

module xpic_slc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        accept_q,
  input  logic        mode,
  input  logic        copolar,
  input  logic        cross_on,

  input  logic [25:0] sum_direct_i,
  input  logic [25:0] sum_direct_q,
  input  logic [25:0] sum_cross_i,
  input  logic [25:0] sum_cross_q,
  input  logic [24:0] feedback_direct_i,
  input  logic [24:0] feedback_direct_q,
  input  logic [24:0] feedback_all_i,
  input  logic [24:0] feedback_all_q,

  output logic        valid,
  output logic [11:0] soft_i,
  output logic [11:0] soft_q,
  output logic [3:0]  hard_i,
  output logic [3:0]  hard_q,
  output logic [11:0] error,
  output logic [17:0] extended
);

  localparam bit PRECODING = 1'b1;

  // symbol timing from the accept
  logic [6:0] stage;

  logic stage_clk;

  xpic_clock_gate u_gate_stage (
    .clk       (clk),
    .enable    (accept_q | (|stage)),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n)
      stage <= 7'd0;
    else
      stage <= {stage[5:0], accept_q};
  end

  // lane sums and feedback term
  logic signed [25:0] direct_i;
  logic signed [25:0] direct_q;
  logic signed [25:0] cross_i;
  logic signed [25:0] cross_q;
  logic signed [24:0] feedback_i;
  logic signed [24:0] feedback_q;

  logic sum_clk;

  xpic_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (stage[3]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    direct_i <= sum_direct_i;
    direct_q <= sum_direct_q;
    cross_i  <= cross_on ? sum_cross_i : 26'd0;
    cross_q  <= cross_on ? sum_cross_q : 26'd0;
    if (mode == PRECODING) begin
      feedback_i <= 25'd0;
      feedback_q <= 25'd0;
    end else if (copolar) begin
      feedback_i <= feedback_direct_i;
      feedback_q <= feedback_direct_q;
    end else begin
      feedback_i <= feedback_all_i;
      feedback_q <= feedback_all_q;
    end
  end

  // slicer input
  logic signed [27:0] z_i;
  logic signed [27:0] z_q;

  logic z_clk;

  xpic_clock_gate u_gate_z (
    .clk       (clk),
    .enable    (stage[4]),
    .scan_en   (scan_en),
    .gated_clk (z_clk)
  );

  always_ff @(posedge z_clk) begin
    z_i <= 28'(direct_i) + 28'(cross_i) - 28'(feedback_i);
    z_q <= 28'(direct_q) + 28'(cross_q) - 28'(feedback_q);
  end

  // reduction, decision and error difference
  logic signed [19:0] reduced_i;
  logic signed [19:0] reduced_q;
  logic signed [2:0]  count_i;
  logic signed [2:0]  count_q;
  logic signed [28:0] difference_i;
  logic signed [28:0] difference_q;

  function automatic logic signed [19:0] reduce(input logic signed [27:0] z, input logic precoding);
    if (precoding)
      reduce = z[19:0];
    else if (z > 28'sd524287)
      reduce = 20'sd524287;
    else if (z < -28'sd524288)
      reduce = -20'sd524288;
    else
      reduce = z[19:0];
  endfunction

  function automatic logic signed [2:0] modulo_count(input logic signed [27:0] z, input logic signed [19:0] r);
    logic signed [7:0] wraps;
    wraps = 8'((z - 28'(r)) >>> 20);
    if (wraps > 8'sd3)
      modulo_count = 3'sd3;
    else if (wraps < -8'sd4)
      modulo_count = -3'sd4;
    else
      modulo_count = wraps[2:0];
  endfunction

  // (2m+1) << 15 minus the value that the error is taken from
  function automatic logic signed [28:0] error_difference(
    input logic signed [27:0] z,
    input logic signed [19:0] r,
    input logic               precoding
  );
    logic signed [19:0] level;
    level = {r[19:16], 1'b1, 15'd0};
    if (precoding)
      error_difference = 29'(level) - 29'(r);
    else
      error_difference = 29'(level) - 29'(z);
  endfunction

  logic reduce_clk;

  xpic_clock_gate u_gate_reduce (
    .clk       (clk),
    .enable    (stage[5]),
    .scan_en   (scan_en),
    .gated_clk (reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    reduced_i    <= reduce(z_i, mode);
    reduced_q    <= reduce(z_q, mode);
    count_i      <= (mode == PRECODING) ? modulo_count(z_i, reduce(z_i, mode)) : 3'sd0;
    count_q      <= (mode == PRECODING) ? modulo_count(z_q, reduce(z_q, mode)) : 3'sd0;
    difference_i <= error_difference(z_i, reduce(z_i, mode), mode);
    difference_q <= error_difference(z_q, reduce(z_q, mode), mode);
  end

  // outputs
  function automatic logic [11:0] round_soft(input logic signed [19:0] r);
    logic signed [12:0] rounded;
    rounded = 13'((21'(r) + 21'sd128) >>> 8);
    if (rounded > 13'sd2047)
      round_soft = 12'h7FF;
    else
      round_soft = rounded[11:0];
  endfunction

  function automatic logic [5:0] quantize(input logic signed [28:0] difference);
    logic signed [18:0] rounded;
    rounded = 19'((30'(difference) + 30'sd1024) >>> 11);
    if (rounded > 19'sd31)
      quantize = 6'h1F;
    else if (rounded < -19'sd32)
      quantize = 6'h20;
    else
      quantize = rounded[5:0];
  endfunction

  // decision plus 32 times the modulo count, LSB 2^-4
  function automatic logic [8:0] extend(input logic [3:0] level, input logic [2:0] count);
    extend = {{4{level[3]}}, level, 1'b1} + {count[2], count, 5'd0};
  endfunction

  logic out_clk;

  xpic_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (stage[6] | valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid     <= 1'b0;
      soft_i    <= 12'd0;
      soft_q    <= 12'd0;
      hard_i    <= 4'd0;
      hard_q    <= 4'd0;
    end else begin
      valid     <= stage[6];
      if (stage[6]) begin
        soft_i <= round_soft(reduced_i);
        soft_q <= round_soft(reduced_q);
        hard_i <= reduced_i[19:16];
        hard_q <= reduced_q[19:16];
      end
    end
  end

  logic error_clk;

  xpic_clock_gate u_gate_error (
    .clk       (clk),
    .enable    (stage[6]),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error    <= {quantize(difference_i), quantize(difference_q)};
    extended <= {extend(reduced_i[19:16], count_i), extend(reduced_q[19:16], count_q)};
  end

endmodule
