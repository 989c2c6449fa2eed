// Coefficient exporter. A snapshot of the feedback taps is held with its
// header and sent as 17 words on a valid/ready stream. cfx_ready goes straight
// into the load enables of the output registers, so a word moves at every edge
// with valid and ready high. A snapshot that finds a frame still at work is
// skipped and reported on snap_skip.

module xpic_cfx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         snap_valid,
  input  logic [15:0]  snap_symbol,
  input  logic [511:0] snap_taps,
  output logic         cfx_valid,
  output logic         cfx_last,
  output logic [31:0]  cfx_data,
  input  logic         cfx_ready,
  output logic         snap_skip
);

  logic [31:0] words [17];
  logic [15:0] frame_number;
  logic [4:0]  index;
  logic        loaded;
  logic        busy;
  logic        take;
  logic        drop;
  logic        send;
  logic        advance;
  logic        buffer_clk;
  logic        number_clk;
  logic        data_clk;
  logic [31:0] next_word;

  assign busy    = loaded | cfx_valid;
  assign take    = snap_valid & ~busy & ~clear;
  assign drop    = clear & loaded & (index == 5'd0);
  assign send    = loaded & ~drop;
  assign advance = ~cfx_valid | cfx_ready;

  // Snapshot buffer, no reset
  xpic_clock_gate u_gate_buffer (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    words[0] <= {frame_number, snap_symbol};
    for (int i = 0; i < 16; i++)
      words[i + 1] <= snap_taps[32 * i +: 32];
  end

  // Frame number
  xpic_clock_gate u_gate_number (
    .clk       (clk),
    .enable    (take | clear),
    .scan_en   (scan_en),
    .gated_clk (number_clk)
  );

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n)
      frame_number <= '0;
    else if (clear)
      frame_number <= '0;
    else
      frame_number <= frame_number + 16'd1;
  end

  // Word sequence and skip flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded    <= 1'b0;
      index     <= '0;
      snap_skip <= 1'b0;
    end else begin
      snap_skip <= snap_valid & busy & ~clear;

      if (take) begin
        loaded <= 1'b1;
        index  <= '0;
      end else if (drop) begin
        loaded <= 1'b0;
      end else if (send && advance) begin
        loaded <= (index != 5'd16);
        index  <= index + 5'd1;
      end
    end
  end

  // Word selection
  always_comb begin
    next_word = words[16];
    for (int i = 0; i < 16; i++)
      if (index == 5'(i))
        next_word = words[i];
  end

  // Output registers
  // cfx_ready has a short input budget, so it goes only into these enables
  // and the clock gate of the data word, never through a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfx_valid <= 1'b0;
      cfx_last  <= 1'b0;
    end else if (advance) begin
      cfx_valid <= send;
      cfx_last  <= send & (index == 5'd16);
    end
  end

  xpic_clock_gate u_gate_data (
    .clk       (clk),
    .enable    (advance & send),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n)
      cfx_data <= '0;
    else
      cfx_data <= next_word;
  end

endmodule
