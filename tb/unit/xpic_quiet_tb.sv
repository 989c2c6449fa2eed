// Clock gating of the whole block while idle, seen at every clock gate (xpic from its pins)
`timescale 1ns/1ps

// With smp_valid low, no ring frame and no coefficient frame on its way,
// only the clock trunk up to the gates may toggle: every xpic_clock_gate,
// the SRAM port clocks among them, must hold its output low. The testbench
// drives xpic from its pins only, and a watcher bound into each gate counts
// its pulses inside the quiet windows. The windows follow traffic with the
// equalizer still enabled, a disable in the middle of back-to-back traffic,
// tap reads and writes while disabled, co-polar-only traffic in precoding
// mode, and a core reset inside traffic. A window opens 150 cycles after the
// last sample or ring frame, when every pass, update, snapshot and answer is
// long done.

module xpic_quiet_watch (
  input logic gated_clk
);

  always @(posedge gated_clk) begin
    xpic_quiet_tb.all_pulses++;
    if (xpic_quiet_tb.quiet) begin
      xpic_quiet_tb.pulses++;
      if (xpic_quiet_tb.pulses <= 10)
        $display("ERROR %0.1f ns: clock gate %m open while idle", $realtime);
    end
  end

endmodule

bind xpic_clock_gate xpic_quiet_watch u_quiet_watch (.gated_clk (gated_clk));

module xpic_quiet_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #3.75 clk = ~clk;
  always #25 ring_clk = ~ring_clk;

  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [9:0]  smp_h_i = '0, smp_h_q = '0, smp_v_i = '0, smp_v_q = '0;
  logic        cfx_ready = 1'b1;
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
    .cfx_ready    (cfx_ready),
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

  // results
  logic quiet = 1'b0;
  int pulses = 0;
  int all_pulses = 0;
  int errors = 0;
  int windows = 0;
  int decisions = 0;
  int frames = 0;

  always @(posedge clk) begin
    if (dec_valid === 1'b1)
      decisions++;
    if (cfx_valid === 1'b1 && cfx_last === 1'b1 && cfx_ready)
      frames++;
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

  // samples every 12 cycles
  task automatic traffic(input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_h_i   = 10'($urandom_range(0, 400) - 200);
      smp_h_q   = 10'($urandom_range(0, 400) - 200);
      smp_v_i   = 10'($urandom_range(0, 400) - 200);
      smp_v_q   = 10'($urandom_range(0, 400) - 200);
      @(negedge clk);
      smp_valid = 1'b0;
      repeat (10) @(negedge clk);
    end
  endtask

  // a quiet window after everything has settled
  task automatic quiet_window(input string name);
    int pulses_before;
    repeat (150) @(negedge clk);
    pulses_before = pulses;
    quiet = 1'b1;
    repeat (400) @(negedge clk);
    quiet = 1'b0;
    windows++;
    if (pulses != pulses_before)
      errors++;
    $display("window %s: %0d gate pulses", name, pulses - pulses_before);
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // initialization, then settings and enable
    #3000;
    quiet_window("after initialization");
    ring_command(1'b1, 7'h01, 32'h0000_0606);
    ring_command(1'b1, 7'h02, 32'h0000_0004);
    ring_command(1'b1, 7'h00, 32'h0000_0001);
    quiet_window("enabled, before traffic");

    // traffic with the equalizer left enabled
    traffic(200);
    quiet_window("enabled, after traffic");

    // a disable in the middle of back-to-back traffic
    fork
      traffic(120);
      begin
        repeat (30) @(negedge ring_clk);
        ring_command(1'b1, 7'h00, 32'h0000_0000);
      end
    join
    quiet_window("disabled inside a pass");

    // tap reads and writes while disabled
    ring_command(1'b0, 7'h15, 32'h0);
    ring_command(1'b1, 7'h1C, 32'h0123_0456);
    ring_command(1'b0, 7'h4A, 32'h0);
    ring_command(1'b1, 7'h6F, 32'h0FED_0CBA);
    ring_command(1'b1, 7'h72, 32'h0011_0022);
    ring_command(1'b0, 7'h7D, 32'h0);
    ring_command(1'b0, 7'h0F, 32'h0);
    quiet_window("tap accesses while disabled");

    // co-polar-only traffic in precoding mode, then a disable
    ring_command(1'b1, 7'h00, 32'h0000_0007);
    traffic(150);
    quiet_window("co-polar-only, enabled");
    ring_command(1'b1, 7'h00, 32'h0000_0006);
    quiet_window("co-polar-only, disabled");

    // a core reset inside traffic
    ring_command(1'b1, 7'h00, 32'h0000_0001);
    fork
      traffic(60);
      begin
        repeat (300) @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    quiet_window("after a core reset");

    $display("decisions %0d, coefficient frames %0d, windows %0d, gate pulses in all %0d",
             decisions, frames, windows, all_pulses);
    if (decisions < 400 || frames < 50) begin
      $display("ERROR too little traffic");
      errors++;
    end
    if (all_pulses == 0) begin
      $display("ERROR no gate seen at all");
      errors++;
    end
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
