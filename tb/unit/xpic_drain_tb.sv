// Unit testbench of the wait of a tap access for the drain after a disable (xpic_seq and xpic_regs)
`timescale 1ns/1ps

// The sequencer and the registers are wired as in xpic, and the testbench
// stands in for the ring node, the lanes and the estimator. The node hands
// the registers one command at a time: cmd_valid high for one cycle, the
// command word held, and the next command only after rsp_valid has answered.
// Any such sequence is legal here. At the top level the ring spaces commands
// by at least 44 ring edges, so a tap access never meets the drain after a
// disable there. This testbench sends one from 1 to 30 cycles after the
// disable instead. A tap access that waits for the disable must be carried
// out 24 cycles after the edge at which the disable takes effect: an FFE tap
// is handed to its lane (lane_request) and a feedback tap is written
// (fb_write) or read into the answer at that edge. One that comes later is
// carried out within 5 cycles.

module xpic_drain_tb;

  localparam int DRAIN = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  always #3.75 clk = ~clk;

  // ring node side
  logic        cmd_valid = 1'b0;
  logic        cmd_write = 1'b0;
  logic [6:0]  cmd_addr = '0;
  logic [15:0] cmd_wdata = '0;
  wire         rsp_valid;
  wire         rsp_refused;
  wire  [31:0] rsp_data;

  // lanes and estimator
  logic        smp_valid = 1'b0;
  logic [3:0]  lane_done = '0;
  logic [31:0] lane_rdata [4];
  logic [31:0] fb_rdata = 32'h0F0F_0F0F;

  wire         enable, enable_next, init_start, copolar_next, ffe_freeze_next, mode, copolar, fb_freeze;
  wire  [3:0]  mu_next, mu_fb;
  wire  [15:0] export_interval;
  wire         init_q, running_q, accept, drained, flag_early, flag_not_ready;
  wire  [31:0] symbols;
  wire  [3:0]  bank_active;
  wire  [3:0]  lane_request;
  wire         lane_write, lane_shadow;
  wire  [3:0]  lane_tap;
  wire  [3:0]  fb_index;
  wire         fb_write;

  xpic_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_wdata        (cmd_wdata),
    .rsp_valid        (rsp_valid),
    .rsp_refused      (rsp_refused),
    .rsp_data         (rsp_data),
    .enable           (enable),
    .enable_next      (enable_next),
    .init_start       (init_start),
    .copolar_next     (copolar_next),
    .ffe_freeze_next  (ffe_freeze_next),
    .mu_next          (mu_next),
    .mode             (mode),
    .copolar          (copolar),
    .fb_freeze        (fb_freeze),
    .mu_fb            (mu_fb),
    .export_interval  (export_interval),
    .init_q           (init_q),
    .running_q        (running_q),
    .accept           (accept),
    .drained          (drained),
    .symbols          (symbols),
    .bank_active      (bank_active),
    .flag_early       (flag_early),
    .flag_not_ready   (flag_not_ready),
    .flag_export_skip (1'b0),
    .lane_request     (lane_request),
    .lane_write       (lane_write),
    .lane_shadow      (lane_shadow),
    .lane_tap         (lane_tap),
    .lane_done        (lane_done),
    .lane_rdata       (lane_rdata),
    .fb_index         (fb_index),
    .fb_write         (fb_write),
    .fb_rdata         (fb_rdata)
  );

  wire        smp_valid_q, accept_q, rd_en_q, pass_runup, runup_start_q, init_clear;
  wire [3:0]  rd_tap_q, lane_read, lane_addr_load, addr_tap_next, addr_bank_next, hist_addr_next;
  wire [3:0]  hist_write_addr, pass_update, pass_mu, symbol_mu_fb;
  wire [1:0]  hist_read, hist_addr_load;
  wire [31:0] symbol_index;
  wire        symbol_mode, symbol_copolar, symbol_cross_on, symbol_fb_freeze;
  wire [15:0] symbol_export;
  wire [7:0]  init_count;

  xpic_seq #(
    .LMS_LANES (2)
  ) u_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .smp_valid        (smp_valid),
    .enable           (enable),
    .enable_next      (enable_next),
    .init_start       (init_start),
    .copolar_next     (copolar_next),
    .ffe_freeze_next  (ffe_freeze_next),
    .mu_next          (mu_next),
    .mode             (mode),
    .copolar          (copolar),
    .fb_freeze        (fb_freeze),
    .mu_fb            (mu_fb),
    .export_interval  (export_interval),
    .smp_valid_q      (smp_valid_q),
    .accept           (accept),
    .accept_q         (accept_q),
    .rd_en_q          (rd_en_q),
    .rd_tap_q         (rd_tap_q),
    .lane_read        (lane_read),
    .lane_addr_load   (lane_addr_load),
    .addr_tap_next    (addr_tap_next),
    .addr_bank_next   (addr_bank_next),
    .hist_read        (hist_read),
    .hist_addr_load   (hist_addr_load),
    .hist_addr_next   (hist_addr_next),
    .hist_write_addr  (hist_write_addr),
    .bank_active      (bank_active),
    .pass_update      (pass_update),
    .pass_mu          (pass_mu),
    .pass_runup       (pass_runup),
    .runup_start_q    (runup_start_q),
    .symbol_index     (symbol_index),
    .symbol_mode      (symbol_mode),
    .symbol_copolar   (symbol_copolar),
    .symbol_cross_on  (symbol_cross_on),
    .symbol_fb_freeze (symbol_fb_freeze),
    .symbol_mu_fb     (symbol_mu_fb),
    .symbol_export    (symbol_export),
    .init_q           (init_q),
    .init_count       (init_count),
    .init_clear       (init_clear),
    .running_q        (running_q),
    .symbols          (symbols),
    .flag_early       (flag_early),
    .flag_not_ready   (flag_not_ready),
    .drained          (drained)
  );

  // Edge count and results. Inputs change between edges, so a signal set
  // while cycle reads c stands for one that a register raised at edge c.
  int cycle = 0;
  int errors = 0;
  int accesses = 0;
  int earliest = 1000;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // lanes answer three cycles after their request
  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_request[lane]) begin
        fork
          automatic int which = lane;
          begin
            repeat (2) @(negedge clk);
            lane_done[which]  = 1'b1;
            lane_rdata[which] = 32'hA000_0000 | 32'(which);
            @(negedge clk);
            lane_done[which] = 1'b0;
          end
        join_none
      end
    end
  end

  // Edge at which the access was carried out: the lane takes its request at
  // that edge, the feedback tap is written, or a read goes into the answer
  // that rsp_valid then shows.
  int carried = -1;

  always @(posedge clk) begin
    automatic int edge_now = cycle + 1;
    if (rst_n && carried < 0) begin
      if ((|lane_request) || fb_write)
        carried = edge_now;
      else if (rsp_valid && cmd_addr >= 7'h70)
        carried = edge_now - 1;
    end
  end

  // one command; returns the edge at which the core takes it
  task automatic command(input logic write, input logic [6:0] addr, input logic [15:0] data, output int taken);
    int wait_cycles;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_write = write;
    cmd_addr  = addr;
    cmd_wdata = data;
    taken     = cycle;
    @(negedge clk);
    cmd_valid = 1'b0;
    wait_cycles = 0;
    while (!rsp_valid && wait_cycles < 200) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!rsp_valid)
      fail($sformatf("no answer to the command at address 0x%02h", addr));
    @(negedge clk);
  endtask

  // samples every 12 cycles while traffic is on
  logic traffic = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (traffic) begin
        smp_valid = 1'b1;
        @(negedge clk);
        smp_valid = 1'b0;
        repeat (10) @(negedge clk);
      end
    end
  end

  // a disable in traffic, then one tap access a number of cycles after it
  task automatic disable_then_access(input int delay, input logic write, input logic [6:0] addr, input int phase);
    int disabled;
    int taken;
    int unused;
    command(1'b1, 7'h00, 16'h0001, unused);
    traffic = 1'b1;
    repeat (60 + phase) @(negedge clk);
    command(1'b1, 7'h00, 16'h0000, disabled);
    traffic = 1'b0;

    // the write takes effect at the edge after the one that takes it
    disabled++;
    while (cycle < disabled + delay)
      @(negedge clk);
    carried = -1;
    command(write, addr, 16'h1234, taken);
    repeat (DRAIN + 10) @(negedge clk);
    accesses++;
    earliest = (taken - disabled < earliest) ? taken - disabled : earliest;

    if (carried < 0)
      fail($sformatf("tap access to 0x%02h %0d cycles after the disable never carried out", addr, delay));
    else if (carried < disabled + DRAIN)
      fail($sformatf("tap access to 0x%02h carried out %0d cycles after the disable, before the drain of %0d",
                     addr, carried - disabled, DRAIN));
    else if (taken + 4 <= disabled + DRAIN && carried != disabled + DRAIN)
      fail($sformatf("tap access to 0x%02h waiting since %0d cycles after the disable carried out at %0d, not %0d",
                     addr, taken - disabled, carried - disabled, DRAIN));
    else if (carried > taken + 5 && carried > disabled + DRAIN)
      fail($sformatf("tap access to 0x%02h carried out %0d cycles after it was taken", addr, carried - taken));
  endtask

  logic [6:0] addresses [5] = '{7'h10, 7'h2B, 7'h45, 7'h70, 7'h7F};

  // Idle: with smp_valid low only the clock trunk may toggle, so no output
  // of the sequencer or the registers may change.
  wire [192:0] outputs = {smp_valid_q, accept, accept_q, rd_en_q, rd_tap_q, lane_read, lane_addr_load,
                          addr_tap_next, addr_bank_next, hist_read, hist_addr_load, hist_addr_next,
                          hist_write_addr, bank_active, pass_update, pass_mu, pass_runup, runup_start_q,
                          symbol_index, symbol_mode, symbol_copolar, symbol_cross_on, symbol_fb_freeze,
                          symbol_mu_fb, symbol_export, init_q, init_count, init_clear, running_q, symbols,
                          flag_early, flag_not_ready, drained, rsp_valid, rsp_refused, rsp_data, lane_request,
                          fb_write, enable, mode};

  task automatic idle_window(input string name);
    logic [192:0] held;
    repeat (40) @(negedge clk);
    held = outputs;
    for (int n = 0; n < 200; n++) begin
      @(negedge clk);
      if (outputs !== held) begin
        fail($sformatf("outputs change while idle, %s: %h to %h", name, held, outputs));
        break;
      end
    end
  endtask

  initial begin
    int unused;
    // the reset falls after time 0, so that its edge reaches every flip-flop
    #1 rst_n = 1'b0;
    #20 rst_n = 1'b1;

    // initialization
    repeat (300) @(negedge clk);
    if (init_q !== 1'b0)
      fail("initialization still running");

    // idle before, during and after traffic
    idle_window("after initialization");
    command(1'b1, 7'h00, 16'h0001, unused);
    idle_window("enabled, before traffic");
    traffic = 1'b1;
    repeat (200) @(negedge clk);
    traffic = 1'b0;
    idle_window("enabled, after traffic");
    command(1'b1, 7'h00, 16'h0000, unused);
    idle_window("disabled");

    // reads and writes of every kind of tap at every delay up to 30 cycles
    for (int delay = 1; delay <= 30; delay++)
      for (int kind = 0; kind < 5; kind++)
        disable_then_access(delay, kind[0], addresses[kind], (delay + kind) % 12);

    $display("accesses %0d, the earliest taken %0d cycles after its disable", accesses, earliest);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
