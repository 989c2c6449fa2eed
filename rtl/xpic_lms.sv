// LMS updater. For every tap the filter reads, it adds the rounded product of
// the error of two symbols back and the conjugate history sample to the word
// read, saturates it and hands it to the lane for the next bank, six cycles
// after the read. A shared updater (LMS_LANES = 2) serves two lanes and takes
// the base word and the history sample of the lane that updates in the pass.

module xpic_lms #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        error_valid,
  input  logic [11:0] error,

  input  logic        rd_en_q,
  input  logic [3:0]  rd_tap_q,
  input  logic [LANES-1:0]    update,
  input  logic [3:0]          mu,
  input  logic                runup,
  input  logic [LANES-1:0]    bank,

  input  logic [32*LANES-1:0] tap,
  input  logic [20*LANES-1:0] sample,

  output logic [LANES-1:0]    write,
  output logic [7:0]          write_addr,
  output logic [31:0]         write_data
);

  // error transport and the last two errors
  logic        transport_valid;
  logic [11:0] transport;
  logic [11:0] error_new;
  logic [11:0] error_old;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      transport_valid <= 1'b0;
    else
      transport_valid <= error_valid;
  end

  logic transport_clk;

  xpic_clock_gate u_gate_transport (
    .clk       (clk),
    .enable    (error_valid),
    .scan_en   (scan_en),
    .gated_clk (transport_clk)
  );

  always_ff @(posedge transport_clk)
    transport <= error;

  logic history_clk;

  xpic_clock_gate u_gate_history (
    .clk       (clk),
    .enable    (transport_valid | clear),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (clear) begin
      error_new <= 12'd0;
      error_old <= 12'd0;
    end else begin
      error_new <= transport;
      error_old <= error_new;
    end
  end

  // stage controls
  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic       valid4;
  logic       valid5;
  logic [3:0] tap1_q;
  logic [3:0] tap2_q;
  logic [3:0] tap3_q;
  logic [3:0] tap4_q;
  logic [3:0] tap5_q;
  logic       sel1;
  logic       sel2;
  logic       sel3;
  logic       sel4;
  logic       sel5;
  logic       bank1_q;
  logic       bank2_q;
  logic       bank3_q;
  logic       bank4_q;
  logic       bank5_q;
  logic       any_valid;

  assign any_valid = (rd_en_q & (|update)) | valid1 | valid2 | valid3 | valid4 | valid5;

  // the second lane, if any, updates in this pass
  logic sel_next;

  assign sel_next = (LANES == 2) & update[LANES-1];

  logic control_clk;

  xpic_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (any_valid),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1  <= 1'b0;
      valid2  <= 1'b0;
      valid3  <= 1'b0;
      valid4  <= 1'b0;
      valid5  <= 1'b0;
      tap1_q  <= 4'd0;
      tap2_q  <= 4'd0;
      tap3_q  <= 4'd0;
      tap4_q  <= 4'd0;
      tap5_q  <= 4'd0;
      sel1    <= 1'b0;
      sel2    <= 1'b0;
      sel3    <= 1'b0;
      sel4    <= 1'b0;
      sel5    <= 1'b0;
      bank1_q <= 1'b0;
      bank2_q <= 1'b0;
      bank3_q <= 1'b0;
      bank4_q <= 1'b0;
      bank5_q <= 1'b0;
    end else begin
      valid1  <= rd_en_q & (|update);
      tap1_q  <= rd_tap_q;
      sel1    <= sel_next;
      bank1_q <= sel_next ? bank[LANES-1] : bank[0];
      valid2  <= valid1;
      tap2_q  <= tap1_q;
      sel2    <= sel1;
      bank2_q <= bank1_q;
      valid3  <= valid2;
      tap3_q  <= tap2_q;
      sel3    <= sel2;
      bank3_q <= bank2_q;
      valid4  <= valid3;
      tap4_q  <= tap3_q;
      sel4    <= sel3;
      bank4_q <= bank3_q;
      valid5  <= valid4;
      tap5_q  <= tap4_q;
      sel5    <= sel4;
      bank5_q <= bank4_q;
    end
  end

  // pass error and step, held from tap 11 to tap 0
  logic [11:0] error_pass;
  logic [3:0]  mu_pass;

  logic error_pass_clk;

  xpic_clock_gate u_gate_error_pass (
    .clk       (clk),
    .enable    (valid2 & (tap2_q == 4'd11)),
    .scan_en   (scan_en),
    .gated_clk (error_pass_clk)
  );

  always_ff @(posedge error_pass_clk)
    error_pass <= runup ? error_old : error_new;

  logic mu_pass_clk;

  xpic_clock_gate u_gate_mu_pass (
    .clk       (clk),
    .enable    (valid3 & (tap3_q == 4'd11)),
    .scan_en   (scan_en),
    .gated_clk (mu_pass_clk)
  );

  always_ff @(posedge mu_pass_clk or negedge rst_n) begin
    if (!rst_n)
      mu_pass <= 4'd0;
    else
      mu_pass <= mu;
  end

  // base word and history sample
  logic [31:0] base_a;
  logic [31:0] base_b;
  logic [19:0] history;

  logic stage3_clk;

  xpic_clock_gate u_gate_stage3 (
    .clk       (clk),
    .enable    (valid2),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    base_a  <= sel2 ? tap[32*(LANES-1) +: 32] : tap[31:0];
    history <= sel2 ? sample[20*(LANES-1) +: 20] : sample[19:0];
  end

  // error times conjugate sample
  logic signed [5:0]  error_i;
  logic signed [5:0]  error_q;
  logic signed [9:0]  history_i;
  logic signed [9:0]  history_q;
  logic signed [16:0] product_i;
  logic signed [16:0] product_q;

  assign error_i   = error_pass[11:6];
  assign error_q   = error_pass[5:0];
  assign history_i = history[19:10];
  assign history_q = history[9:0];

  logic stage4_clk;

  xpic_clock_gate u_gate_stage4 (
    .clk       (clk),
    .enable    (valid3),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    product_i <= 17'(error_i * history_i) + 17'(error_q * history_q);
    product_q <= 17'(error_q * history_i) - 17'(error_i * history_q);
    base_b    <= base_a;
  end

  // rounding shift and saturating add
  logic [31:0] updated;

  logic stage5_clk;

  xpic_clock_gate u_gate_stage5 (
    .clk       (clk),
    .enable    (valid4),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    updated[31:16] <= step(base_b[31:16], product_i, mu_pass);
    updated[15:0]  <= step(base_b[15:0], product_q, mu_pass);
  end

  function automatic logic [15:0] step(
    input logic signed [15:0] word,
    input logic signed [16:0] product,
    input logic [3:0]         shift
  );
    logic signed [17:0] rounded;
    logic signed [17:0] total;
    rounded = (18'(product) + (18'sd1 <<< (shift - 4'd1))) >>> shift;
    total   = 18'(word) + rounded;
    if (total > 18'sd32767)
      step = 16'h7FFF;
    else if (total < -18'sd32768)
      step = 16'h8000;
    else
      step = total[15:0];
  endfunction

  assign write[0] = valid5 & ~sel5;
  if (LANES == 2) begin : g_second
    assign write[1] = valid5 & sel5;
  end

  assign write_addr = {3'b000, bank5_q, tap5_q};
  assign write_data = updated;

endmodule
