// Unit testbench of the ring's tap accesses on port B of an FFE lane (xpic_lane and its tap RAM)
`timescale 1ns/1ps

// The lane sits on its RAM wrapper as in xpic. The sequencer first runs the
// initialization (init_q for 256 cycles with init_count from 0 to 255) and
// then, with the equalizer disabled, neither reads on port A nor sends
// updates. The registers hand the lane one tap access at a time, as a
// one-cycle ring_request with the command word held until ring_done, and
// the next one only after ring_done. Every access must use port B for
// exactly one cycle and answer with exactly one ring_done, a read with the
// word last written to that tap of that bank. Port B must stay disabled in
// every other cycle, because its clock is gated by its enable and the block
// must be quiet while idle.

module xpic_lane_ring_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  always #3.75 clk = ~clk;

  logic        init_q = 1'b1;
  logic [7:0]  init_count = '0;
  logic        bank_active = 1'b0;
  logic        ring_request = 1'b0;
  logic        ring_write = 1'b0;
  logic        ring_shadow = 1'b0;
  logic [3:0]  ring_tap = '0;
  logic [31:0] ring_wdata = '0;
  wire         ring_done;
  wire  [31:0] ring_rdata;

  wire         ram_a_enable, ram_b_enable, ram_b_write;
  wire  [7:0]  ram_a_addr, ram_b_addr;
  wire  [31:0] ram_a_data, ram_b_wdata, ram_b_rdata;
  wire  [31:0] tap;
  wire  [25:0] sum_i, sum_q;

  xpic_lane #(
    .MAIN_TAP (1'b1)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .init_q         (init_q),
    .init_count     (init_count),
    .read           (1'b0),
    .addr_load      (1'b0),
    .addr_tap_next  (4'd11),
    .addr_bank_next (1'b0),
    .accept_q       (1'b0),
    .sample_next    (20'd0),
    .update_valid   (1'b0),
    .update_addr    (8'd0),
    .update_data    (32'd0),
    .bank_active    (bank_active),
    .ring_request   (ring_request),
    .ring_write     (ring_write),
    .ring_shadow    (ring_shadow),
    .ring_tap       (ring_tap),
    .ring_wdata     (ring_wdata),
    .ring_done      (ring_done),
    .ring_rdata     (ring_rdata),
    .ram_a_enable   (ram_a_enable),
    .ram_a_addr     (ram_a_addr),
    .ram_a_data     (ram_a_data),
    .ram_b_enable   (ram_b_enable),
    .ram_b_write    (ram_b_write),
    .ram_b_addr     (ram_b_addr),
    .ram_b_wdata    (ram_b_wdata),
    .ram_b_rdata    (ram_b_rdata),
    .tap            (tap),
    .sum_i          (sum_i),
    .sum_q          (sum_q)
  );

  xpic_sram_2p u_ram (
    .clk      (clk),
    .scan_en  (1'b0),
    .a_enable (ram_a_enable),
    .a_addr   (ram_a_addr),
    .a_data   (ram_a_data),
    .b_enable (ram_b_enable),
    .b_write  (ram_b_write),
    .b_addr   (ram_b_addr),
    .b_wdata  (ram_b_wdata),
    .b_rdata  (ram_b_rdata)
  );

  // results
  int cycle = 0;
  int errors = 0;
  int accesses = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // port use and answers, counted at each edge
  int port_b_cycles = 0;
  int dones = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (ram_b_enable === 1'b1)
        port_b_cycles++;
      if (ring_done === 1'b1)
        dones++;
      if (ram_a_enable === 1'b1 && ram_b_enable === 1'b1 && ram_a_addr == ram_b_addr)
        fail($sformatf("ports A and B on address %0d in one cycle", ram_a_addr));
    end
  end

  // tap words as written, bank b tap k at 16*b + k
  logic [31:0] words [32];

  // one access; a read is checked against the word last written
  task automatic access(input logic write, input logic shadow, input logic [3:0] k, input logic [31:0] data);
    int b_before;
    int wait_cycles;
    logic [4:0] address;
    logic [31:0] answer;
    b_before = port_b_cycles;
    address  = {bank_active ^ shadow, k};
    @(negedge clk);
    ring_request = 1'b1;
    ring_write   = write;
    ring_shadow  = shadow;
    ring_tap     = k;
    ring_wdata   = data;
    @(negedge clk);
    ring_request = 1'b0;
    wait_cycles  = 0;
    while (ring_done !== 1'b1 && wait_cycles < 20) begin
      @(negedge clk);
      wait_cycles++;
    end
    answer = ring_rdata;
    if (ring_done !== 1'b1)
      fail($sformatf("no ring_done for tap %0d of bank %0d", k, address[4]));
    else if (!write && answer !== words[address])
      fail($sformatf("tap %0d of bank %0d read as %08h, written as %08h", k, address[4], answer, words[address]));
    if (write)
      words[address] = data;

    // quiet until the next access, which may follow at once
    repeat ($urandom_range(0, 6)) @(negedge clk);
    if (port_b_cycles - b_before != 1)
      fail($sformatf("port B enabled in %0d cycles for one access", port_b_cycles - b_before));
    accesses++;
  endtask

  initial begin
    int dones_before;
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < 16; k++)
        words[16*b + k] = (k == 5) ? 32'h4000_0000 : 32'h0000_0000;

    // initialization, one word an edge
    // the reset falls after time 0, so that its edge reaches every flip-flop
    #1 rst_n = 1'b0;
    #20 rst_n = 1'b1;
    for (int count = 0; count < 256; count++) begin
      @(negedge clk);
      init_count = 8'(count);
    end
    @(negedge clk);
    init_q = 1'b0;
    repeat (4) @(negedge clk);
    port_b_cycles = 0;
    dones = 0;

    // idle: port B stays off
    repeat (50) @(negedge clk);
    if (port_b_cycles != 0)
      fail($sformatf("port B enabled in %0d idle cycles after initialization", port_b_cycles));

    // reads of the initial words, then writes and reads in random order
    for (int b = 0; b < 2; b++) begin
      bank_active = b[0];
      for (int k = 0; k < 12; k++)
        access(1'b0, 1'b0, 4'(k), 32'd0);
    end
    for (int n = 0; n < 400; n++) begin
      bank_active = 1'($urandom);
      access(1'($urandom), 1'($urandom), 4'($urandom_range(0, 11)), $urandom);
    end

    // idle again after a write
    access(1'b1, 1'b0, 4'd3, 32'h1357_9BDF);
    dones_before = dones;
    port_b_cycles = 0;
    repeat (50) @(negedge clk);
    if (port_b_cycles != 0)
      fail($sformatf("port B enabled in %0d idle cycles after a write", port_b_cycles));
    if (dones != dones_before)
      fail("ring_done without an access");
    if (dones != accesses)
      fail($sformatf("%0d ring_done for %0d accesses", dones, accesses));

    $display("accesses %0d", accesses);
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
