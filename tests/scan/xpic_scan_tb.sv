// Scan shift through every chain of a stitched netlist: +lengthN and +invertN for chains 0 to 7
`timescale 1ns / 1ps

module xpic_scan_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 200;
  localparam real PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  xpic dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .smp_valid    (1'b0),
    .smp_h_i      (10'd0),
    .smp_h_q      (10'd0),
    .smp_v_i      (10'd0),
    .smp_v_q      (10'd0),
    .dec_valid    (),
    .dec_h_soft_i (),
    .dec_h_soft_q (),
    .dec_v_soft_i (),
    .dec_v_soft_q (),
    .dec_h_hard_i (),
    .dec_h_hard_q (),
    .dec_v_hard_i (),
    .dec_v_hard_q (),
    .cfx_valid    (),
    .cfx_last     (),
    .cfx_data     (),
    .cfx_ready    (1'b0),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .ring_in      (1'b0),
    .ring_frame   (1'b0),
    .ring_out     (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][];
  int mismatches [CHAINS];
  int checked [CHAINS];

  // One phase shifts the chains of one clock while the other clock stands still. Bit t enters at edge
  // t and must be on scan_out just before edge t + length.
  task automatic shift(input bit ring, input int first, input int last);
    int cycles = 0;
    logic [7:0] held;
    for (int chain = first; chain <= last; chain++)
      cycles = length[chain] + EXTRA > cycles ? length[chain] + EXTRA : cycles;
    held = scan_out;
    for (int t = 0; t < cycles; t++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain < first || chain > last) begin
          if (scan_out[chain] !== held[chain]) begin
            if (mismatches[chain] < 5)
              $display("chain %0d moved while its clock stood still, shift %0d", chain, t);
            mismatches[chain]++;
          end
        end else if (t >= length[chain] && t - length[chain] < pattern[chain].size()) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][t - length[chain]] ^ invert[chain])) begin
            if (mismatches[chain] < 5)
              $display("chain %0d: bit %0d came out as %b at shift %0d", chain, t - length[chain],
                       scan_out[chain], t);
            mismatches[chain]++;
          end
        end
      end
      for (int chain = first; chain <= last; chain++)
        scan_in[chain] = t < pattern[chain].size() ? pattern[chain][t] : 1'b0;
      #(PERIOD / 4);
      if (ring) ring_clk = 1'b1;
      else clk = 1'b1;
      #(PERIOD / 2);
      if (ring) ring_clk = 1'b0;
      else clk = 1'b0;
    end
  endtask

  initial begin
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        $fatal(1, "no inversion for chain %0d", chain);
      invert[chain] = value[0];
      pattern[chain] = new[length[chain] + EXTRA];
      for (int bit_index = 0; bit_index < pattern[chain].size(); bit_index++)
        pattern[chain][bit_index] = 1'($urandom);
    end

    shift(1'b0, 0, 6);
    shift(1'b1, 7, 7);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < EXTRA)
        mismatches[chain]++;
      if (mismatches[chain])
        failed++;
      $display("scan_chain%0d_mismatches %0d", chain, mismatches[chain]);
    end
    $display("scan_chains_failed %0d", failed);
    if (failed) begin
      $error("%0d scan chains failed", failed);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
