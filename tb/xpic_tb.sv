// Self-checking top-level testbench of xpic; runs are selected with +test=NAME
`timescale 1ns/1ps

`ifndef XPIC_CASES
`define XPIC_CASES "tests/cases/"
`endif

module xpic_tb;

  localparam int STIM_WORDS  = 131072;
  localparam int RING_WORDS  = 8192;
  localparam int DEC_WORDS   = 262144;
  localparam int FRAME_WORDS = 17 * 512;
  localparam int TAP_WORDS   = 16384;
  localparam int MAX_ERRORS  = 20;
  localparam int MAX_LATENCY = 19;

  // clocks
  real period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    $display("clk period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #25 ring_clk = ~ring_clk;

  // pins
  // both resets fall at 1 ns, so that their edge reaches every flip-flop
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [9:0]  smp_h_i = '0, smp_h_q = '0, smp_v_i = '0, smp_v_q = '0;
  logic        cfx_ready = 1'b0;
  logic        ring_frame = 1'b0;
  logic        ring_in = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  wire         dec_valid;
  wire [11:0]  dec_h_soft_i, dec_h_soft_q, dec_v_soft_i, dec_v_soft_q;
  wire [3:0]   dec_h_hard_i, dec_h_hard_q, dec_v_hard_i, dec_v_hard_q;
  wire         cfx_valid, cfx_last;
  wire [31:0]  cfx_data;
  wire         ring_out;
  wire [7:0]   scan_out;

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
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // vectors
  string test_name;
  string folder;
  logic [31:0] run_info [0:7];
  logic [31:0] stim [0:STIM_WORDS-1];
  logic [31:0] ring [0:RING_WORDS-1];
  logic [31:0] dec [0:DEC_WORDS-1];
  logic [31:0] frames [0:FRAME_WORDS-1];
  logic [31:0] taps [0:TAP_WORDS-1];
  int stim_count, ring_count, dec_count, frame_count, watchdog;

  // results
  int errors = 0;
  logic verbose = $test$plusargs("verbose");
  int cycle = -1;
  int ring_rise = -1;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endtask

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_rise <= ring_rise + 1;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    folder = {`XPIC_CASES, test_name, "/"};
    for (int i = 0; i < 8; i++)
      run_info[i] = 32'hFFFFFFFF;
    $readmemh({folder, "run.hex"}, run_info);
    if (run_info[0] === 32'hFFFFFFFF || $isunknown(run_info[0])) begin
      $display("ERROR no vectors in %s", folder);
      $display("BENCH FAIL");
      $finish;
    end
    stim_count = run_info[0];
    ring_count = run_info[1];
    dec_count = run_info[2];
    frame_count = run_info[3];
    watchdog = run_info[6];
    if (stim_count * 8 > STIM_WORDS || ring_count * 8 > RING_WORDS || dec_count * 2 > DEC_WORDS
        || frame_count * 17 > FRAME_WORDS || run_info[4] > TAP_WORDS) begin
      $display("ERROR vectors of %s exceed the testbench's arrays", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "ring.hex"}, ring);
    $readmemh({folder, "dec.hex"}, dec);
    $readmemh({folder, "frames.hex"}, frames);
    $readmemh({folder, "taps.hex"}, taps);
    $display("run %s: %0d decisions, %0d snapshots, %0d ring commands",
             test_name, dec_count, frame_count, ring_count - 1);
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog && watchdog > 0) begin
      fail("watchdog: the run did not end");
      finish_run();
    end
  end

  // twice the run's length, once the vectors are read
  initial begin
    #1;
    #(2.0 * period_ns * (watchdog > 0 ? watchdog : 500000));
    fail("watchdog: simulated time limit");
    finish_run();
  end

  // accepted samples and their edges
  logic sample_accepted = 1'b0;
  int accepted_count = 0;
  int accepted_edge [0:DEC_WORDS-1];

  always @(posedge clk) begin
    if (smp_valid && sample_accepted) begin
      accepted_edge[accepted_count] = cycle + 1;
      accepted_count++;
    end
  end

  // decisions
  int decisions = 0;
  int first_decision = -1;
  int last_decision = -1;
  int latency_max = 0;
  int quiet_until = -1;

  always @(posedge clk) begin
    logic [31:0] seen_h, seen_v;
    // nothing is judged before the first edges have applied the reset
    if (dec_valid === 1'b1 && cycle >= 2) begin
      seen_h = {dec_h_soft_i, dec_h_soft_q, dec_h_hard_i, dec_h_hard_q};
      seen_v = {dec_v_soft_i, dec_v_soft_q, dec_v_hard_i, dec_v_hard_q};
      if (cycle < quiet_until)
        fail("decision in a stretch that must stay quiet");
      if (decisions >= dec_count) begin
        fail($sformatf("decision %0d not expected (H %08h V %08h)", decisions, seen_h, seen_v));
      end else begin
        if (seen_h !== dec[2 * decisions] || seen_v !== dec[2 * decisions + 1])
          fail($sformatf("decision %0d: expected H %08h V %08h, seen H %08h V %08h",
                         decisions, dec[2 * decisions], dec[2 * decisions + 1], seen_h, seen_v));
        if (decisions >= accepted_count)
          fail($sformatf("decision %0d before its sample was accepted", decisions));
        else if (accepted_edge[decisions] >= 0) begin
          if (cycle - accepted_edge[decisions] > latency_max)
            latency_max = cycle - accepted_edge[decisions];
          if (cycle - accepted_edge[decisions] > MAX_LATENCY)
            fail($sformatf("decision %0d came %0d cycles after its sample", decisions,
                           cycle - accepted_edge[decisions]));
        end
      end
      if (first_decision < 0)
        first_decision = cycle;
      last_decision = cycle;
      decisions++;
    end else if (dec_valid !== 1'b0 && rst_n === 1'b1 && cycle > 20) begin
      fail("dec_valid unknown");
    end
  end

  // outputs idle in a reset, judged from the first release on since a
  // random start state need not see an edge of the reset at time zero
  int reset_low = 0;
  logic core_started = 1'b0;
  logic ring_started = 1'b0;
  always @(posedge rst_n) core_started <= 1'b1;
  always @(posedge ring_rst_n) ring_started <= 1'b1;

  always @(posedge clk) begin
    reset_low = rst_n ? 0 : reset_low + 1;
    if (core_started && reset_low > 2 && (dec_valid !== 1'b0 || cfx_valid !== 1'b0))
      fail("outputs not idle in reset");
  end

  always @(negedge ring_clk)
    if (ring_started && ring_rst_n === 1'b0 && ring_out !== 1'b0)
      fail("ring_out not low in a ring reset");

  // coefficient frames
  int frame_word = 0;
  int frame_next = 0;
  int frame_segment = -1;
  int frame_number = 0;
  int frames_seen = 0;
  logic [31:0] frame_buffer [0:16];
  logic stalled = 1'b0;
  logic [32:0] stalled_word;
  int frame_start = 0;
  logic frame_ready_high = 1'b0;

  task automatic check_frame();
    int index;
    int expected_number;
    index = frame_buffer[0][15:0];
    if (verbose)
      $display("frame %0d of symbol %0d at cycle %0d", frame_buffer[0][31:16], index, cycle);
    while (frame_next < frame_count && (frames[17 * frame_next][25]
           || (frames[17 * frame_next][15:0] != index[15:0] && frames[17 * frame_next][24])))
      frame_next++;
    if (frame_next >= frame_count || frames[17 * frame_next][15:0] != index[15:0]) begin
      fail($sformatf("frame with header %08h not expected", frame_buffer[0]));
      return;
    end
    expected_number = (frames[17 * frame_next][23:16] != frame_segment) ? 0 : frame_number + 1;
    if (frame_buffer[0][31:16] != expected_number[15:0])
      fail($sformatf("frame of symbol %0d: frame number %0d, expected %0d", index,
                     frame_buffer[0][31:16], expected_number));
    for (int i = 1; i < 17; i++)
      if (frame_buffer[i] !== frames[17 * frame_next + i])
        fail($sformatf("frame of symbol %0d word %0d: expected %08h, seen %08h", index, i,
                       frames[17 * frame_next + i], frame_buffer[i]));
    frame_segment = frames[17 * frame_next][23:16];
    frame_number = frame_buffer[0][31:16];
    frame_next++;
    frames_seen++;
  endtask

  always @(posedge clk) begin
    if (!rst_n || cycle < 2) begin
      frame_word = 0;
      stalled = 1'b0;
    end else begin
      if (stalled && (cfx_valid !== 1'b1 || {cfx_last, cfx_data} !== stalled_word))
        fail("coefficient word changed or withdrawn before it moved");
      if (cfx_valid === 1'b1 && cycle < quiet_until)
        fail("coefficient word in a stretch that must stay quiet");
      stalled = (cfx_valid === 1'b1) && !cfx_ready;
      stalled_word = {cfx_last, cfx_data};
      if (frame_word > 0 && !cfx_ready)
        frame_ready_high = 1'b0;
      if (cfx_valid === 1'b1 && cfx_ready) begin
        if (frame_word == 0) begin
          frame_start = cycle;
          frame_ready_high = 1'b1;
        end
        if (frame_word == 16 && frame_ready_high && cycle - frame_start != 16)
          fail($sformatf("frame took %0d cycles with cfx_ready high, not 17", cycle - frame_start + 1));
        frame_buffer[frame_word] = cfx_data;
        if (cfx_last !== (frame_word == 16))
          fail($sformatf("cfx_last is %b on word %0d of a frame", cfx_last, frame_word));
        if (frame_word == 16 || cfx_last === 1'b1) begin
          if (frame_word == 16)
            check_frame();
          frame_word = 0;
        end else begin
          frame_word++;
        end
      end
    end
  end

  // cfx_ready, changed at the falling edge after the cycle its operation names
  int ready_mode = 0;
  int ready_op = 0;
  logic [31:0] ready_lfsr = 32'h1;

  always @(negedge clk) begin
    while (ready_op < stim_count && (stim[8 * ready_op] != 5 || int'(stim[8 * ready_op + 1]) < cycle))
      ready_op++;
    while (ready_op < stim_count && stim[8 * ready_op] == 5 && int'(stim[8 * ready_op + 1]) == cycle) begin
      ready_mode = stim[8 * ready_op + 2];
      ready_lfsr = stim[8 * ready_op + 3] | 32'h1;
      ready_op++;
    end
    case (ready_mode)
      0: cfx_ready <= 1'b0;
      1: cfx_ready <= 1'b1;
      default: begin
        ready_lfsr = {ready_lfsr[30:0], ready_lfsr[31] ^ ready_lfsr[21] ^ ready_lfsr[1] ^ ready_lfsr[0]};
        cfx_ready <= ready_lfsr[0];
      end
    endcase
  end

  // sample schedule
  logic ring_done = 1'b0;
  int here = -1;
  int stim_done = 0;

  task automatic at_negedge(input int target);
    while (here < target) begin
      @(negedge clk);
      here = cycle;
    end
    if (here > target)
      fail($sformatf("sample schedule late for cycle %0d", target));
  endtask

  task automatic wait_fine(input logic [31:0] quarter_ns);
    real target;
    target = quarter_ns / 4.0;
    if (target > $realtime)
      #(target - $realtime);
  endtask

  // resets, each in a thread of its own so that samples and frames go on
  initial begin
    logic [31:0] w [0:7];
    #1;
    for (int op = 0; op < stim_count; op++) begin
      for (int i = 0; i < 8; i++)
        w[i] = stim[8 * op + i];
      if (w[0] == 3) begin
        wait_fine(w[1]);
        rst_n = 1'b0;
        wait_fine(w[2]);
        rst_n = 1'b1;
      end
    end
  end

  initial begin
    logic [31:0] w [0:7];
    #1;
    for (int op = 0; op < stim_count; op++) begin
      for (int i = 0; i < 8; i++)
        w[i] = stim[8 * op + i];
      if (w[0] == 4) begin
        wait_fine(w[1]);
        ring_rst_n = 1'b0;
        wait_fine(w[2]);
        ring_rst_n = 1'b1;
      end
    end
  end

  task automatic end_sample();
    if (smp_valid) begin
      at_negedge(here + 1);
      smp_valid = 1'b0;
      sample_accepted = 1'b0;
    end
  endtask

  initial begin
    int op;
    logic [31:0] w [0:7];
    #1;
    for (op = 0; op < stim_count; op++) begin
      for (int i = 0; i < 8; i++)
        w[i] = stim[8 * op + i];
      case (w[0])
        1: begin
          if (smp_valid && here < int'(w[1]) - 1)
            end_sample();
          at_negedge(w[1] - 1);
          {smp_h_i, smp_h_q} = w[2][19:0];
          {smp_v_i, smp_v_q} = w[3][19:0];
          smp_valid = 1'b1;
          sample_accepted = w[4][0];
        end
        2: begin
          end_sample();
          at_negedge(w[1] - 1);
          for (int i = 0; i < w[5]; i++) begin
            accepted_edge[accepted_count] = -1;
            accepted_count++;
          end
          {smp_h_i, smp_h_q} = w[2][19:0];
          {smp_v_i, smp_v_q} = w[3][19:0];
          smp_valid = 1'b1;
          sample_accepted = 1'b0;
          at_negedge(w[1] + w[4] - 1);
          smp_valid = 1'b0;
        end
        3, 4, 5: ;
        6: begin
          end_sample();
          at_negedge(w[1]);
          case (w[2])
            1: $display("FIGURE idle_start_ns %0.1f", $realtime);
            2: $display("FIGURE idle_end_ns %0.1f", $realtime);
            3: $display("FIGURE stream_start_ns %0.1f", $realtime);
            4: $display("FIGURE stream_end_ns %0.1f", $realtime);
            default: fail($sformatf("unknown mark %0d", w[2]));
          endcase
        end
        7: begin
          end_sample();
          at_negedge(w[1]);
          if (decisions != int'(w[2]))
            fail($sformatf("%0d decisions by cycle %0d, expected %0d", decisions, w[1], w[2]));
        end
        8: begin
          end_sample();
          at_negedge(w[1]);
          quiet_until = w[2];
        end
        9: begin
          end_sample();
          at_negedge(w[1]);
          test_mode = w[2][0];
        end
        0: begin
          end_sample();
          at_negedge(w[1]);
          stim_done = 1;
        end
        default: fail($sformatf("unknown sample operation %0d", w[0]));
      endcase
    end
    wait (ring_done);
    finish_run();
  end

  // ring schedule
  logic [39:0] received;
  logic second_word = 1'b0;
  int executed_count = 0;
  int previous = -1;
  int previous_executed = 0;

  function automatic logic tap_seen(input int offset, input logic [31:0] value,
                                    input int low, input int high);
    int count, first;
    count = taps[offset];
    first = taps[offset + 1];
    for (int i = 0; i < count; i++)
      if (first + i >= low && first + i <= high && taps[offset + 2 + i] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_answer(input int op, input logic [39:0] answer, input int low,
                              input int high);
    logic [31:0] rule, expected, data_mask, status_mask;
    logic [7:0] status;
    logic [31:0] data;
    logic masked_ok;
    rule = ring[8 * op + 4];
    expected = ring[8 * op + 5];
    data_mask = ring[8 * op + 6];
    status_mask = ring[8 * op + 7];
    status = answer[39:32];
    data = answer[31:0];
    masked_ok = ((status & status_mask[7:0]) === (rule[7:0] & status_mask[7:0]))
             && ((data & data_mask) === (expected & data_mask));
    case (rule[11:8])
      0: ;
      1: if (!masked_ok)
           fail($sformatf("ring command %0d (%02h %08h): answer %02h %08h, expected %02h %08h",
                          op, ring[8 * op + 2][7:0], ring[8 * op + 3], status, data, rule[7:0],
                          expected));
      2: begin
        if (status !== rule[7:0])
          fail($sformatf("tap read %0d (%02h): status %02h, expected %02h", op,
                         ring[8 * op + 2][7:0], status, rule[7:0]));
        else if (high < taps[expected + 1] || low > taps[expected + 1] + taps[expected] - 1)
          fail($sformatf("tap read %0d: symbols %0d to %0d outside the model's table", op, low,
                         high));
        else if (!tap_seen(expected, data, low, high))
          fail($sformatf("tap read %0d (%02h): %08h is no tap of symbols %0d to %0d", op,
                         ring[8 * op + 2][7:0], data, low, high));
      end
      3: if (!masked_ok && !(status[5] && !status[6] && !status[4] && data === 32'hDEADC0DE))
           fail($sformatf("ring command %0d (%02h %08h): answer %02h %08h, expected %02h %08h or the error value",
                          op, ring[8 * op + 2][7:0], ring[8 * op + 3], status, data, rule[7:0],
                          expected));
      4: begin
        if ((status & status_mask[7:0]) !== (rule[7:0] & status_mask[7:0])
            || (data !== expected && data !== data_mask))
          fail($sformatf("ring command %0d (%02h %08h): answer %02h %08h, expected %02h with %08h or %08h",
                         op, ring[8 * op + 2][7:0], ring[8 * op + 3], status, data, rule[7:0],
                         expected, data_mask));
        second_word = (data === data_mask);
      end
      5: if ((status & status_mask[7:0]) !== (rule[7:0] & status_mask[7:0])
             || data !== (second_word ? data_mask : expected))
           fail($sformatf("ring command %0d (%02h %08h): answer %02h %08h, expected %02h with %08h, as the last either-or answer",
                          op, ring[8 * op + 2][7:0], ring[8 * op + 3], status, data, rule[7:0],
                          second_word ? data_mask : expected));
      default: fail($sformatf("unknown check %0d", rule[11:8]));
    endcase
  endtask

  initial begin
    logic [31:0] w [0:7];
    logic [39:0] command;
    int start_count;
    #1;
    for (int op = 0; op < ring_count; op++) begin
      for (int i = 0; i < 8; i++)
        w[i] = ring[8 * op + i];
      if (w[0] == 0)
        break;
      // at a falling edge, the fall index is one past the last rising edge
      while (ring_rise + 1 < int'(w[1]) || ring_clk !== 1'b0)
        @(negedge ring_clk);
      if (ring_rise + 1 > int'(w[1]))
        fail($sformatf("ring schedule late for fall %0d", w[1]));
      command = {w[2][7:0], w[3]};
      start_count = accepted_count;
      for (int k = 0; k < 40; k++) begin
        received[39 - k] = ring_out;
        ring_frame = 1'b1;
        ring_in = command[39 - k];
        @(negedge ring_clk);
      end
      ring_frame = 1'b0;
      ring_in = 1'b0;
      if (previous >= 0)
        check_answer(previous, received, previous_executed - 1, start_count + 1);
      @(posedge ring_clk);
      previous = op;
      previous_executed = accepted_count;
    end
    ring_done = 1'b1;
  end

  // end of run
  task automatic finish_run();
    if (stim_done) begin
      if (decisions != dec_count)
        fail($sformatf("%0d decisions, expected %0d", decisions, dec_count));
      while (frame_next < frame_count && frames[17 * frame_next][25:24] != 2'b00)
        frame_next++;
      if (frame_next < frame_count)
        fail($sformatf("snapshot of symbol %0d never arrived (%0d frames seen)",
                       frames[17 * frame_next][15:0], frames_seen));
    end else begin
      fail("sample schedule did not complete");
    end
    $display("%0d decisions, %0d frames, %0d errors", decisions, frames_seen, errors);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (run_info[5][0] && decisions > 1)
      $display("FIGURE cycles_per_symbol %0.3f",
               real'(last_decision - first_decision) / real'(decisions - 1));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
