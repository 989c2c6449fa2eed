// Feedback-matrix estimator. It keeps the decision and error histories, runs
// one feedback lane for each output and decides from the symbol index and the
// export interval when the taps ahead go out as a snapshot.

module xpic_fbm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,

  input  logic         accept_q,
  input  logic         runup_start_q,

  // settings of the last accepted symbol
  input  logic [31:0]  symbol_index,
  input  logic         symbol_copolar,
  input  logic         symbol_fb_freeze,
  input  logic [3:0]  symbol_mu_fb,
  input  logic [15:0]  symbol_export,

  // decision of that symbol
  input  logic         error_valid,
  input  logic [11:0]  error_h,
  input  logic [11:0]  error_v,
  input  logic [17:0]  extended_h,
  input  logic [17:0]  extended_v,

  output logic [24:0]  feedback_direct_h_i,
  output logic [24:0]  feedback_direct_h_q,
  output logic [24:0]  feedback_all_h_i,
  output logic [24:0]  feedback_all_h_q,
  output logic [24:0]  feedback_direct_v_i,
  output logic [24:0]  feedback_direct_v_q,
  output logic [24:0]  feedback_all_v_i,
  output logic [24:0]  feedback_all_v_q,

  output logic         snap_valid,
  output logic [15:0]  snap_symbol,
  output logic [511:0] snap_taps,

  input  logic [3:0]   tap_index,
  input  logic         tap_write,
  input  logic [31:0]  tap_wdata,
  output logic [31:0]  tap_rdata
);

  // Histories. Errors before the first symbol count as zero, and the step
  // that goes with them must still be a valid one so that zero rounds to zero.
  logic [17:0] history_h [6];
  logic [17:0] history_v [6];
  logic [11:0] error_now_h;
  logic [11:0] error_now_v;
  logic [11:0] error_prev_h;
  logic [11:0] error_prev_v;
  logic [5:0]  settings_now;
  logic [5:0]  settings_prev;

  logic history_clk;

  xpic_clock_gate u_gate_history (
    .clk       (clk),
    .enable    (error_valid | clear),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (clear) begin
      for (int k = 0; k < 6; k++) begin
        history_h[k] <= 18'd0;
        history_v[k] <= 18'd0;
      end
      error_now_h   <= 12'd0;
      error_now_v   <= 12'd0;
      error_prev_h  <= 12'd0;
      error_prev_v  <= 12'd0;
      settings_now  <= {2'b00, 4'd10};
      settings_prev <= {2'b00, 4'd10};
    end else begin
      history_h[0] <= extended_h;
      history_v[0] <= extended_v;
      for (int k = 1; k < 6; k++) begin
        history_h[k] <= history_h[k-1];
        history_v[k] <= history_v[k-1];
      end
      error_now_h   <= error_h;
      error_now_v   <= error_v;
      error_prev_h  <= error_now_h;
      error_prev_v  <= error_now_v;
      settings_now  <= {symbol_fb_freeze, symbol_copolar, symbol_mu_fb};
      settings_prev <= settings_now;
    end
  end

  // sweep starts
  logic       ahead_start;
  logic [2:0] runup_delay;
  logic [15:0] event_symbol;
  logic        event_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_start <= 1'b0;
      runup_delay <= 3'b000;
    end else begin
      ahead_start <= error_valid;
      runup_delay <= {runup_delay[1:0], runup_start_q};
    end
  end

  logic event_clk;

  xpic_clock_gate u_gate_event (
    .clk       (clk),
    .enable    (error_valid),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_symbol <= 16'd0;
      event_parity <= 1'b0;
    end else begin
      event_symbol <= symbol_index[15:0];
      event_parity <= symbol_index[0];
    end
  end

  // lanes
  logic [31:0] use_h [8];
  logic [31:0] use_v [8];
  logic [31:0] ahead_h [8];
  logic [31:0] ahead_v [8];
  logic        ahead_last_h;
  logic        ahead_last_v;

  xpic_fbm_lane #(
    .OUTPUT_V (1'b0)
  ) u_lane_h (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear             (clear),
    .use_start         (accept_q),
    .runup_start       (runup_start_q),
    .ahead_start       (ahead_start),
    .resync_start      (runup_delay[2]),
    .error_now         (error_now_h),
    .settings_now      (settings_now),
    .error_prev        (error_prev_h),
    .settings_prev     (settings_prev),
    .history_h         (history_h),
    .history_v         (history_v),
    .live_h            ({extended_h[13:9], extended_h[4:0]}),
    .live_v            ({extended_v[13:9], extended_v[4:0]}),
    .ring_write        (tap_write & ~tap_index[3]),
    .ring_word         (tap_index[2:0]),
    .ring_wdata        (tap_wdata),
    .taps_use          (use_h),
    .taps_ahead        (ahead_h),
    .ahead_last        (ahead_last_h),
    .feedback_direct_i (feedback_direct_h_i),
    .feedback_direct_q (feedback_direct_h_q),
    .feedback_all_i    (feedback_all_h_i),
    .feedback_all_q    (feedback_all_h_q)
  );

  xpic_fbm_lane #(
    .OUTPUT_V (1'b1)
  ) u_lane_v (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear             (clear),
    .use_start         (accept_q),
    .runup_start       (runup_start_q),
    .ahead_start       (ahead_start),
    .resync_start      (runup_delay[2]),
    .error_now         (error_now_v),
    .settings_now      (settings_now),
    .error_prev        (error_prev_v),
    .settings_prev     (settings_prev),
    .history_h         (history_h),
    .history_v         (history_v),
    .live_h            ({extended_h[13:9], extended_h[4:0]}),
    .live_v            ({extended_v[13:9], extended_v[4:0]}),
    .ring_write        (tap_write & tap_index[3]),
    .ring_word         (tap_index[2:0]),
    .ring_wdata        (tap_wdata),
    .taps_use          (use_v),
    .taps_ahead        (ahead_v),
    .ahead_last        (ahead_last_v),
    .feedback_direct_i (feedback_direct_v_i),
    .feedback_direct_q (feedback_direct_v_q),
    .feedback_all_i    (feedback_all_v_i),
    .feedback_all_q    (feedback_all_v_q)
  );

  assign tap_rdata = tap_index[3] ? use_v[tap_index[2:0]] : use_h[tap_index[2:0]];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      snap_taps[32*w +: 32]       = ahead_h[w];
      snap_taps[256 + 32*w +: 32] = ahead_v[w];
    end
  end

  // export decision, one divider for even and one for odd symbols
  logic [1:0] multiple;
  logic [1:0] divider_busy;

  for (genvar k = 0; k < 2; k++) begin : g_divider
    xpic_fbm_div u_div (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .start    (accept_q & (symbol_index[0] == k[0])),
      .dividend (symbol_index + 32'd1),
      .divisor  (symbol_export),
      .busy     (divider_busy[k]),
      .multiple (multiple[k])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      snap_valid <= 1'b0;
    else
      snap_valid <= ahead_last_h & ahead_last_v & multiple[event_parity] & ~divider_busy[event_parity];
  end

  assign snap_symbol = event_symbol;

endmodule
