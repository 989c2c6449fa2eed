// Control outputs of the RTL known in every cycle after reset, from an all-X start
`timescale 1ns / 1ps

module xpic_xstate_tb;

  localparam real CLK_PERIOD = 7.5;
  localparam real RING_PERIOD = 50.0;
  localparam int CYCLES = 2400;
  localparam int RESET_CYCLES = 40;
  localparam int SAMPLE_INTERVAL = 12;
  localparam int MIN_DECISIONS = 40;
  localparam logic [31:0] ID = 32'h5850_4943;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [9:0]  smp_h_i = '0;
  logic [9:0]  smp_h_q = '0;
  logic [9:0]  smp_v_i = '0;
  logic [9:0]  smp_v_q = '0;
  logic        cfx_ready = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_frame = 1'b0;

  wire         dec_valid;
  wire         cfx_valid;
  wire         cfx_last;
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
    .dec_h_soft_i (),
    .dec_h_soft_q (),
    .dec_v_soft_i (),
    .dec_v_soft_q (),
    .dec_h_hard_i (),
    .dec_h_hard_q (),
    .dec_v_hard_i (),
    .dec_v_hard_q (),
    .cfx_valid    (cfx_valid),
    .cfx_last     (cfx_last),
    .cfx_data     (),
    .cfx_ready    (cfx_ready),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_frame   (ring_frame),
    .ring_out     (ring_out),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PERIOD / 3);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // checks from the second cycle of reset on
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int unknown_cycles = 0;
  int unknown_ring_cycles = 0;
  int decisions = 0;
  int frames = 0;

  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown({dec_valid, cfx_valid, cfx_last, scan_out})) begin
        if (unknown_cycles < 5)
          $display("unknown at %0.1f ns: dec_valid %b cfx_valid %b cfx_last %b scan_out %b", $realtime, dec_valid,
                   cfx_valid, cfx_last, scan_out);
        unknown_cycles++;
      end
      decisions += dec_valid === 1'b1;
      frames += (cfx_valid & cfx_ready & cfx_last) === 1'b1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked && $isunknown(ring_out)) begin
      if (unknown_ring_cycles < 5)
        $display("unknown at %0.1f ns: ring_out %b", $realtime, ring_out);
      unknown_ring_cycles++;
    end
  end

  // resets, after a look at the outputs from X
  bit started_unknown;

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    started_unknown = $isunknown({dec_valid, cfx_valid, cfx_last});
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk);
        core_checked = 1'b1;
      end
      begin
        repeat (2) @(posedge ring_clk);
        ring_checked = 1'b1;
      end
    join
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // samples every 12 cycles, ready at random
  initial begin
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    forever begin
      @(negedge clk);
      smp_valid = 1'b1;
      {smp_h_i, smp_h_q, smp_v_i, smp_v_q} = {$urandom, $urandom};
      @(negedge clk);
      smp_valid = 1'b0;
      repeat (SAMPLE_INTERVAL - 2) @(negedge clk);
    end
  end

  always @(negedge clk) cfx_ready = 1'($urandom);

  // ring frames: enable in precoding, export every 4 symbols, read the ID
  logic [39:0] answer;

  task automatic frame(input logic [39:0] command);
    for (int bit_index = 39; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      ring_frame = 1'b1;
      ring_in = command[bit_index];
      answer[bit_index] = ring_out;
    end
    @(negedge ring_clk);
    ring_frame = 1'b0;
    ring_in = 1'b0;
    repeat (16) @(negedge ring_clk);
  endtask

  logic [39:0] id_answer;

  initial begin
    wait (ring_rst_n === 1'b0);
    wait (ring_rst_n === 1'b1);
    repeat (6) @(negedge ring_clk);
    frame({1'b1, 7'h00, 32'h0000_0003});
    frame({1'b1, 7'h02, 32'h0000_0004});
    frame({1'b0, 7'h0F, 32'h0000_0000});
    frame({1'b0, 7'h03, 32'h0000_0000});
    id_answer = answer;
  end

  initial begin
    int failed;
    repeat (CYCLES) @(posedge clk);
    failed = 0;
    $display("xstate_unknown_cycles %0d", unknown_cycles);
    $display("xstate_unknown_ring_cycles %0d", unknown_ring_cycles);
    $display("xstate_decisions %0d", decisions);
    $display("xstate_frames %0d", frames);
    $display("xstate_id_answer %h", id_answer);
    if (unknown_cycles || unknown_ring_cycles)
      failed++;
    if (!started_unknown) begin
      $display("the outputs were known before reset, so the run did not start from X");
      failed++;
    end
    if (decisions < MIN_DECISIONS) begin
      $display("only %0d decisions, %0d expected at least", decisions, MIN_DECISIONS);
      failed++;
    end
    if (frames < 1) begin
      $display("no coefficient frame was sent");
      failed++;
    end
    if (id_answer !== {8'h80, ID}) begin
      $display("the ring answered %h to the ID read", id_answer);
      failed++;
    end
    if (failed) begin
      $error("control outputs unknown or the run incomplete");
      $display("XSTATE FAIL");
    end else begin
      $display("XSTATE PASS");
    end
    $finish;
  end

endmodule
