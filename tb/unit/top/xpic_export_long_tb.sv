// Top-level run past symbol 65,535 with the export interval at 0, in which no coefficient frame may leave
`timescale 1ns/1ps

module xpic_export_long_tb;

  localparam int SYMBOLS = 65544;

  real period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #25 ring_clk = ~ring_clk;

  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [9:0]  smp_h_i = '0, smp_h_q = '0, smp_v_i = '0, smp_v_q = '0;
  logic        ring_frame = 1'b0;
  logic        ring_in = 1'b0;
  wire         dec_valid;
  wire  [11:0] dec_h_soft_i, dec_h_soft_q, dec_v_soft_i, dec_v_soft_q;
  wire  [3:0]  dec_h_hard_i, dec_h_hard_q, dec_v_hard_i, dec_v_hard_q;
  wire         cfx_valid, cfx_last;
  wire  [31:0] cfx_data;
  wire         ring_out;
  wire  [7:0]  scan_out;

  xpic dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_h_i      (smp_h_i),
    .smp_h_q      (smp_h_q),
    .smp_v_i      (smp_v_i),
    .smp_v_q      (smp_v_q),
    .dec_valid    (dec_valid),
    .dec_h_soft_i (dec_h_soft_i),
    .dec_h_soft_q (dec_h_soft_q),
    .dec_v_soft_i (dec_v_soft_i),
    .dec_v_soft_q (dec_v_soft_q),
    .dec_h_hard_i (dec_h_hard_i),
    .dec_h_hard_q (dec_h_hard_q),
    .dec_v_hard_i (dec_v_hard_i),
    .dec_v_hard_q (dec_v_hard_q),
    .cfx_valid    (cfx_valid),
    .cfx_last     (cfx_last),
    .cfx_data     (cfx_data),
    .cfx_ready    (1'b1),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_frame   (ring_frame),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  int errors = 0;
  int decisions = 0;
  int words = 0;
  logic exporting = 1'b0;

  always @(posedge clk) begin
    if (rst_n && dec_valid === 1'b1)
      decisions++;
    if (rst_n && cfx_valid === 1'b1) begin
      words++;
      if (!exporting) begin
        errors++;
        if (errors <= 10)
          $display("ERROR %0.1f ns: coefficient word %08h after %0d decisions with the export interval at 0",
                   $realtime, cfx_data, decisions);
      end
    end
  end

  // ring frame of one command, MSB first, then the gap
  task automatic ring_command(input logic write, input logic [6:0] address, input logic [31:0] data);
    logic [39:0] word;
    word = {write, address, data};
    for (int bit_index = 39; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      ring_frame = 1'b1;
      ring_in    = word[bit_index];
    end
    @(negedge ring_clk);
    ring_frame = 1'b0;
    ring_in    = 1'b0;
    repeat (12) @(negedge ring_clk);
  endtask

  task automatic traffic(input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      @(negedge clk);
      smp_valid = 1'b0;
      repeat (10) @(negedge clk);
    end
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #3000;

    // Training with both freezes and co-polar-only keeps the run cheap; the
    // estimator still sweeps its taps ahead and decides the export of every
    // symbol.
    ring_command(1'b1, 7'h02, 32'h0000_0000);
    ring_command(1'b1, 7'h00, 32'h0000_001D);
    traffic(SYMBOLS);
    repeat (100) @(negedge clk);
    if (decisions != SYMBOLS) begin
      $display("ERROR %0d decisions for %0d samples", decisions, SYMBOLS);
      errors++;
    end

    // the exporter still sends frames once an interval is set
    exporting = 1'b1;
    ring_command(1'b1, 7'h02, 32'h0000_0004);
    traffic(40);
    repeat (100) @(negedge clk);
    if (words < 17 * 5) begin
      $display("ERROR %0d coefficient words after an interval of 4 was set", words);
      errors++;
    end

    $display("decisions %0d, coefficient words %0d", decisions, words);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #8ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
