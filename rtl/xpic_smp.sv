// Sample line of one polarization: pin registers, delay line and the sample of
// each tap in turn for the two lanes of the column, which register it themselves

module xpic_smp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        smp_valid,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,

  input  logic        smp_valid_q,
  input  logic        accept_q,
  input  logic        rd_en_q,
  input  logic [3:0]  rd_tap_q,

  output logic [19:0] pin_sample,
  output logic [19:0] sample_next
);

  logic [19:0] newest;
  logic [19:0] line [11];
  logic [3:0]  select_tap;

  // pin registers
  logic pin_clk;

  xpic_clock_gate u_gate_pin (
    .clk       (clk),
    .enable    (smp_valid),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk)
    pin_sample <= {smp_i, smp_q};

  // newest sample in the lane band
  logic newest_clk;

  xpic_clock_gate u_gate_newest (
    .clk       (clk),
    .enable    (smp_valid_q),
    .scan_en   (scan_en),
    .gated_clk (newest_clk)
  );

  always_ff @(posedge newest_clk)
    newest <= pin_sample;

  // delay line, x(n-1) in line[0]
  logic line_clk;

  xpic_clock_gate u_gate_line (
    .clk       (clk),
    .enable    (accept_q | clear),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (clear) begin
      for (int k = 0; k < 11; k++)
        line[k] <= 20'd0;
    end else begin
      line[0] <= newest;
      for (int k = 1; k < 11; k++)
        line[k] <= line[k-1];
    end
  end

  // tap order: the sample of tap k goes to the lanes with the tap word
  logic select_clk;

  xpic_clock_gate u_gate_select (
    .clk       (clk),
    .enable    (rd_en_q),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n)
      select_tap <= 4'd0;
    else
      select_tap <= rd_tap_q;
  end

  // tap k takes x(n-k), which sits in line[k-1] until the sample comes
  logic [19:0] older;

  always_comb begin
    older = line[0];
    for (int k = 1; k < 11; k++)
      if (select_tap == 4'(k + 1))
        older = line[k];
  end

  assign sample_next = accept_q ? newest : older;

endmodule
