// Unit testbench of the estimator's export decision (xpic_fbm and its two dividers)
`timescale 1ns/1ps

// The sequencer hands the estimator one symbol per accepted sample: accept_q
// high for one cycle, with symbol_index and the symbol's export interval
// loaded at the same edge and held until the next acceptance. Indices rise by
// one from 0 after each initialization, at least 12 cycles apart, and the
// decision of a symbol (error_valid) follows its accept_q by 8 cycles. The top
// level reaches every index in this way, but only after as many symbols, so
// this testbench starts at high indices, which the decision may depend on only
// through the index and the interval. A snapshot of symbol n must be taken
// exactly when the interval N of that symbol is not zero and n + 1 is a
// multiple of N, at the edge 21 cycles after sample n reached the pins, which
// is 20 cycles after accept_q rose.

module xpic_export_tb;

  localparam int SNAP_DELAY = 20;
  localparam int DECISION_DELAY = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  always #3.75 clk = ~clk;

  logic         clear = 1'b0;
  logic         accept_q = 1'b0;
  logic         runup_start_q = 1'b0;
  logic [31:0]  symbol_index = '0;
  logic [15:0]  symbol_export = '0;
  logic         error_valid = 1'b0;
  logic [11:0]  error_h = '0, error_v = '0;
  logic [17:0]  extended_h = '0, extended_v = '0;
  wire  [24:0]  feedback [8];
  wire          snap_valid;
  wire  [15:0]  snap_symbol;
  wire  [511:0] snap_taps;
  wire  [31:0]  tap_rdata;

  xpic_fbm dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .clear               (clear),
    .accept_q            (accept_q),
    .runup_start_q       (runup_start_q),
    .symbol_index        (symbol_index),
    .symbol_copolar      (1'b0),
    .symbol_fb_freeze    (1'b0),
    .symbol_mu_fb        (4'd10),
    .symbol_export       (symbol_export),
    .error_valid         (error_valid),
    .error_h             (error_h),
    .error_v             (error_v),
    .extended_h          (extended_h),
    .extended_v          (extended_v),
    .feedback_direct_h_i (feedback[0]),
    .feedback_direct_h_q (feedback[1]),
    .feedback_all_h_i    (feedback[2]),
    .feedback_all_h_q    (feedback[3]),
    .feedback_direct_v_i (feedback[4]),
    .feedback_direct_v_q (feedback[5]),
    .feedback_all_v_i    (feedback[6]),
    .feedback_all_v_q    (feedback[7]),
    .snap_valid          (snap_valid),
    .snap_symbol         (snap_symbol),
    .snap_taps           (snap_taps),
    .tap_index           (4'd0),
    .tap_write           (1'b0),
    .tap_wdata           (32'd0),
    .tap_rdata           (tap_rdata)
  );

  // Edge count and results. Inputs change between edges, so a signal set
  // while cycle reads c stands for one that a register raised at edge c.
  int cycle = 0;
  int errors = 0;
  int expected = 0;
  int seen = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // expected snapshots, by the edge that takes them
  logic        want [int];
  logic [15:0] want_symbol [int];

  always @(posedge clk) begin
    automatic int edge_now = cycle + 1;
    if (rst_n) begin
      if (want.exists(edge_now)) begin
        if (snap_valid !== 1'b1)
          fail($sformatf("no snapshot of symbol %0d", want_symbol[edge_now]));
        else if (snap_symbol !== want_symbol[edge_now])
          fail($sformatf("snapshot names symbol %0d, expected %0d", snap_symbol, want_symbol[edge_now]));
        else
          seen++;
      end else if (snap_valid !== 1'b0) begin
        fail($sformatf("snapshot of symbol %0d that the interval does not ask for", snap_symbol));
      end
    end
  end

  // one symbol: acceptance, then its decision
  task automatic symbol(input logic [31:0] index, input logic [15:0] interval, input int gap);
    @(negedge clk);
    accept_q      = 1'b1;
    symbol_index  = index;
    symbol_export = interval;
    if (interval != 16'd0 && ((64'(index) + 64'd1) % 64'(interval)) == 64'd0) begin
      want[cycle + SNAP_DELAY]        = 1'b1;
      want_symbol[cycle + SNAP_DELAY] = index[15:0];
      expected++;
    end
    fork
      begin
        repeat (DECISION_DELAY) @(negedge clk);
        error_valid = 1'b1;
        error_h     = 12'($urandom);
        error_v     = 12'($urandom);
        extended_h  = 18'($urandom);
        extended_v  = 18'($urandom);
        @(negedge clk);
        error_valid = 1'b0;
      end
    join_none
    @(negedge clk);
    accept_q = 1'b0;
    repeat (gap - 1) @(negedge clk);
  endtask

  // a run of symbols from index first, with the interval and gap of each
  task automatic stream(input logic [31:0] first, input int count, input int mode);
    logic [15:0] interval;
    int gap;
    for (int k = 0; k < count; k++) begin
      case (mode)
        0: interval = 16'd0;
        1: interval = 16'(1 + (k % 5));
        2: interval = (k % 3 == 0) ? 16'd0 : 16'($urandom_range(1, 40));
        default: interval = (k % 2 == 0) ? 16'hFFFF : 16'h8000;
      endcase
      gap = (k % 7 == 3) ? 12 + $urandom_range(0, 30) : 12;
      symbol(first + 32'(k), interval, gap);
    end
    repeat (40) @(negedge clk);
  endtask

  initial begin
    // the reset falls after time 0, so that its edge reaches every flip-flop
    #1 rst_n = 1'b0;
    #20 rst_n = 1'b1;

    // initialization and the run-up at enable
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    repeat (3) @(negedge clk);
    runup_start_q = 1'b1;
    @(negedge clk);
    runup_start_q = 1'b0;
    repeat (20) @(negedge clk);

    // interval 0 across the wraps of the low 16 bits of n + 1
    stream(32'd0, 40, 0);
    stream(32'd65520, 40, 0);
    stream(32'd131040, 40, 0);
    stream(32'h7FFF_FFF0, 40, 0);

    // intervals of 1 to 5, changing with every symbol
    stream(32'd0, 60, 1);
    stream(32'd65500, 60, 1);

    // random intervals mixed with 0, then the largest ones
    stream(32'd65530, 80, 2);
    stream(32'd65530, 20, 3);
    stream(32'h0001_FFF0, 40, 3);

    if (seen != expected)
      fail($sformatf("%0d snapshots seen, %0d expected", seen, expected));
    $display("snapshots %0d of %0d", seen, expected);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
