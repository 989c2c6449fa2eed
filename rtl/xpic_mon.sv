// Error monitor of both polarizations. Every decision that leaves the slicers
// while the equalizer runs adds eI*eI + eQ*eQ of its error to a sum for
// H and one for V, squared in one cycle and accumulated in the next. At the
// last symbol of a window of 2**k decisions both sums go to the result
// registers and the window count steps. A clear drops the window in progress
// and keeps the results.

module xpic_mon (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        valid,
  input  logic [11:0] error_h,
  input  logic [11:0] error_v,
  input  logic        running,
  input  logic        clear,
  input  logic        k_write,
  input  logic [3:0]  k_wdata,

  output logic [3:0]  k,
  output logic [7:0]  count,
  output logic [26:0] sum_h,
  output logic [26:0] sum_v
);

  // squares
  logic        counted;
  logic        square_valid;
  logic [11:0] square_h;
  logic [11:0] square_v;

  function automatic logic [11:0] energy(input logic [11:0] error);
    logic signed [11:0] error_i;
    logic signed [11:0] error_q;
    error_i = 12'(signed'(error[11:6]));
    error_q = 12'(signed'(error[5:0]));
    energy  = 12'(error_i * error_i + error_q * error_q);
  endfunction

  assign counted = valid & running;

  logic square_clk;

  xpic_clock_gate u_gate_square (
    .clk       (clk),
    .enable    (counted | square_valid),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n)
      square_valid <= 1'b0;
    else
      square_valid <= counted & ~clear;
  end

  always_ff @(posedge square_clk) begin
    square_h <= energy(error_h);
    square_v <= energy(error_v);
  end

  // window
  logic [14:0] position;
  logic [14:0] last_position;
  logic [25:0] accumulator_h;
  logic [25:0] accumulator_v;
  logic [26:0] total_h;
  logic [26:0] total_v;
  logic        window_end;
  logic        restart;

  assign last_position = 15'h7FFF >> (4'd15 - k);
  assign window_end    = square_valid & (position == last_position);
  assign restart       = clear | window_end;
  assign total_h       = 27'(accumulator_h) + 27'(square_h);
  assign total_v       = 27'(accumulator_v) + 27'(square_v);

  // A clear opens the gate only while the window holds symbols, because
  // clearing an empty one changes nothing. The accumulators are zero whenever
  // the position is.
  logic window_clk;

  xpic_clock_gate u_gate_window (
    .clk       (clk),
    .enable    (square_valid | (clear & (|position))),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      position      <= 15'd0;
      accumulator_h <= 26'd0;
      accumulator_v <= 26'd0;
    end else if (restart) begin
      position      <= 15'd0;
      accumulator_h <= 26'd0;
      accumulator_v <= 26'd0;
    end else begin
      position      <= position + 15'd1;
      accumulator_h <= total_h[25:0];
      accumulator_v <= total_v[25:0];
    end
  end

  // results
  logic result_clk;

  xpic_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (window_end & ~clear),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 8'd0;
      sum_h <= 27'd0;
      sum_v <= 27'd0;
    end else begin
      count <= count + 8'd1;
      sum_h <= total_h;
      sum_v <= total_v;
    end
  end

  // Window length. We keep the low three bits of k (8 to 15) with bit 2
  // inverted, so that the reset value of 12 is all zeros like every other
  // register on a gated clock.
  logic [2:0] k_code;

  logic k_clk;

  xpic_clock_gate u_gate_k (
    .clk       (clk),
    .enable    (k_write),
    .scan_en   (scan_en),
    .gated_clk (k_clk)
  );

  always_ff @(posedge k_clk or negedge rst_n) begin
    if (!rst_n)
      k_code <= 3'd0;
    else if (k_wdata[3])
      k_code <= {~k_wdata[2], k_wdata[1:0]};
    else
      k_code <= 3'b100;
  end

  assign k = {1'b1, ~k_code[2], k_code[1:0]};

endmodule
