// Feedback lane of one output, holding its eight taps in use and the same taps
// three symbols ahead for the export snapshot. A sweep at each sample visits
// the taps in use, j = 4 first, applies the error of two symbols back and sums
// the feedback term of the next symbol from the new taps. A sweep at each
// decision applies its error to the taps ahead, and a run-up sums the term
// from the taps in use as they stand and rebuilds the taps ahead from them.

module xpic_fbm_lane #(
  parameter bit OUTPUT_V = 1'b0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          clear,

  input  logic          use_start,
  input  logic          runup_start,
  input  logic          ahead_start,
  input  logic          resync_start,

  // error of the last decision and the one before, with their settings
  input  logic [11:0]   error_now,
  input  logic [5:0]    settings_now,
  input  logic [11:0]   error_prev,
  input  logic [5:0]    settings_prev,

  // extended decisions, the last one first
  input  logic [17:0]   history_h [6],
  input  logic [17:0]   history_v [6],
  input  logic [9:0]    live_h,
  input  logic [9:0]    live_v,

  input  logic          ring_write,
  input  logic [2:0]    ring_word,
  input  logic [31:0]   ring_wdata,

  output logic [31:0]   taps_use [8],
  output logic [31:0]   taps_ahead [8],
  output logic          ahead_last,
  output logic [24:0]   feedback_direct_i,
  output logic [24:0]   feedback_direct_q,
  output logic [24:0]   feedback_all_i,
  output logic [24:0]   feedback_all_q
);

  // settings: [5] freeze, [4] co-polar-only, [3:0] step

  // slot s visits q = s[0] and j = 4 - s[2:1], the word {q, j-1}
  function automatic logic [2:0] word_of(input logic [2:0] slot);
    word_of = {slot[0], ~slot[2:1]};
  endfunction

  function automatic logic [2:0] j_of(input logic [1:0] pair);
    j_of = 3'd4 - {1'b0, pair};
  endfunction

  function automatic logic [17:0] pick(input logic [17:0] history [6], input logic [2:0] index);
    pick = history[0];
    for (int k = 1; k < 6; k++)
      if (index == 3'(k))
        pick = history[k];
  endfunction

  function automatic logic [9:0] pick_level(input logic [9:0] levels [6], input logic [2:0] index);
    pick_level = levels[0];
    for (int k = 1; k < 6; k++)
      if (index == 3'(k))
        pick_level = levels[k];
  endfunction

  function automatic logic update_on(input logic freeze, input logic copolar, input logic q);
    update_on = ~freeze & ~(copolar & (q != OUTPUT_V));
  endfunction

  // polarization of the decision that the correlation of a slot takes
  function automatic logic source_of(input logic freeze, input logic copolar, input logic q);
    source_of = update_on(freeze, copolar, q) ? q : OUTPUT_V;
  endfunction

  // error times conjugate extended decision
  function automatic logic [35:0] correlate(input logic [11:0] error, input logic [17:0] extended);
    logic signed [5:0]  error_i;
    logic signed [5:0]  error_q;
    logic signed [8:0]  extended_i;
    logic signed [8:0]  extended_q;
    logic signed [17:0] real_part;
    logic signed [17:0] imag_part;
    error_i    = error[11:6];
    error_q    = error[5:0];
    extended_i = extended[17:9];
    extended_q = extended[8:0];
    real_part  = 18'(error_i * extended_i) + 18'(error_q * extended_q);
    imag_part  = 18'(error_q * extended_i) - 18'(error_i * extended_q);
    correlate  = {real_part, imag_part};
  endfunction

  // rounded step of a correlation, each half of the word
  function automatic logic [31:0] round_step(input logic [35:0] product, input logic [3:0] shift);
    round_step[31:16] = 16'((19'(signed'(product[35:18])) + (19'sd1 <<< (shift - 4'd1))) >>> shift);
    round_step[15:0]  = 16'((19'(signed'(product[17:0])) + (19'sd1 <<< (shift - 4'd1))) >>> shift);
  endfunction

  function automatic logic [15:0] subtract_saturate(input logic signed [15:0] word, input logic signed [15:0] delta);
    logic signed [16:0] total;
    total = 17'(word) - 17'(delta);
    if (total > 17'sd32767)
      subtract_saturate = 16'h7FFF;
    else if (total < -17'sd32768)
      subtract_saturate = 16'h8000;
    else
      subtract_saturate = total[15:0];
  endfunction

  function automatic logic [31:0] apply(input logic [31:0] word, input logic [31:0] delta);
    apply = {subtract_saturate(word[31:16], delta[31:16]), subtract_saturate(word[15:0], delta[15:0])};
  endfunction

  function automatic logic signed [11:0] round_tap(input logic signed [15:0] word);
    logic signed [12:0] rounded;
    rounded = 13'((17'(word) + 17'sd8) >>> 4);
    if (rounded > 13'sd2047)
      round_tap = 12'sd2047;
    else
      round_tap = rounded[11:0];
  endfunction

  // rounded tap times decision, the decision being the low five bits of the
  // extended decision
  function automatic logic [35:0] cancel(input logic [31:0] word, input logic [4:0] level_i, input logic [4:0] level_q);
    logic signed [11:0] tap_i;
    logic signed [11:0] tap_q;
    logic signed [4:0]  decision_i;
    logic signed [4:0]  decision_q;
    logic signed [17:0] real_part;
    logic signed [17:0] imag_part;
    tap_i      = round_tap(word[31:16]);
    tap_q      = round_tap(word[15:0]);
    decision_i = level_i;
    decision_q = level_q;
    real_part  = 18'(tap_i * decision_i) - 18'(tap_q * decision_q);
    imag_part  = 18'(tap_i * decision_q) + 18'(tap_q * decision_i);
    cancel     = {real_part, imag_part};
  endfunction

  // Taps in use

  logic        use_active_q;
  logic [2:0]  use_slot_q;
  logic        use_runup_q;
  logic        use_source_q;
  logic        use_go;
  logic [2:0]  use_slot;
  logic        use_runup;

  assign use_go    = use_start | runup_start | use_active_q;
  assign use_slot  = use_active_q ? use_slot_q : 3'd0;
  assign use_runup = use_active_q ? use_runup_q : runup_start;

  // stage controls: read, round, write, cancel, sum
  logic        read_valid;
  logic [2:0]  read_slot;
  logic        read_runup;
  logic        round_valid;
  logic [2:0]  round_slot;
  logic        round_runup;
  logic        write_valid;
  logic [2:0]  write_slot;
  logic        write_runup;
  logic        cancel_valid;
  logic [2:0]  cancel_slot;
  logic        sum_last;

  logic use_control_clk;

  xpic_clock_gate u_gate_use_control (
    .clk       (clk),
    .enable    (use_go | read_valid | round_valid | write_valid | cancel_valid | sum_last),
    .scan_en   (scan_en),
    .gated_clk (use_control_clk)
  );

  always_ff @(posedge use_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      use_active_q <= 1'b0;
      use_slot_q   <= 3'd0;
      use_runup_q  <= 1'b0;
      use_source_q <= 1'b0;
      read_valid   <= 1'b0;
      read_slot    <= 3'd0;
      read_runup   <= 1'b0;
      round_valid  <= 1'b0;
      round_slot   <= 3'd0;
      round_runup  <= 1'b0;
      write_valid  <= 1'b0;
      write_slot   <= 3'd0;
      write_runup  <= 1'b0;
      cancel_valid <= 1'b0;
      cancel_slot  <= 3'd0;
      sum_last     <= 1'b0;
    end else begin
      use_active_q <= use_go & (use_slot != 3'd7);
      use_slot_q   <= use_slot + 3'd1;
      use_runup_q  <= use_runup;
      use_source_q <= source_of(settings_prev[5], settings_prev[4], ~use_slot[0]);
      read_valid   <= use_go;
      read_slot    <= use_slot;
      read_runup   <= use_runup;
      round_valid  <= read_valid;
      round_slot   <= read_slot;
      round_runup  <= read_runup;
      write_valid  <= round_valid;
      write_slot   <= round_slot;
      write_runup  <= round_runup;
      cancel_valid <= write_valid;
      cancel_slot  <= write_slot;
      sum_last     <= cancel_valid & (cancel_slot == 3'd7);
    end
  end

  // read the tap and correlate the error of two symbols back
  logic [31:0] read_word;
  logic [35:0] read_product;
  logic        use_on;
  logic        use_source;
  logic [17:0] use_extended;

  logic read_clk;

  xpic_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (use_go),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk)
    read_word <= taps_use[word_of(use_slot)];

  // A slot that is not updated, such as a cross slot in co-polar-only mode,
  // still reads its word for the feedback term but skips the correlation. It
  // takes the decision of the same j from the lane's own polarization, which
  // the slot beside it takes too, so the multipliers hold still. The source
  // is registered a slot ahead to keep it off their path.
  assign use_on       = update_on(settings_prev[5], settings_prev[4], use_slot[0]);
  assign use_source   = use_active_q ? use_source_q : source_of(settings_prev[5], settings_prev[4], 1'b0);
  assign use_extended = use_source ? pick(history_v, j_of(use_slot[2:1]) + 3'd1)
                              : pick(history_h, j_of(use_slot[2:1]) + 3'd1);

  logic read_product_clk;

  xpic_clock_gate u_gate_read_product (
    .clk       (clk),
    .enable    (use_go & use_on),
    .scan_en   (scan_en),
    .gated_clk (read_product_clk)
  );

  always_ff @(posedge read_product_clk)
    read_product <= correlate(error_prev, use_extended);

  // rounding shift
  logic [31:0] round_word;
  logic [31:0] round_delta;
  logic        round_on;
  logic        read_on;

  assign read_on = update_on(settings_prev[5], settings_prev[4], read_slot[0]);

  logic round_clk;

  xpic_clock_gate u_gate_round (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_word <= read_word;
    round_on   <= read_on;
  end

  logic round_delta_clk;

  xpic_clock_gate u_gate_round_delta (
    .clk       (clk),
    .enable    (read_valid & read_on),
    .scan_en   (scan_en),
    .gated_clk (round_delta_clk)
  );

  always_ff @(posedge round_delta_clk)
    round_delta <= round_step(read_product, settings_prev[3:0]);

  // saturating subtract, written back except at a run-up
  logic [31:0] use_updated;
  logic [31:0] write_cancel_word;
  logic [31:0] write_updated;

  assign use_updated = round_on ? apply(round_word, round_delta) : round_word;

  logic write_clk;

  xpic_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (round_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk)
    write_cancel_word <= round_runup ? round_word : use_updated;

  // the updated word only goes on to the taps ahead, at a run-up
  logic write_updated_clk;

  xpic_clock_gate u_gate_write_updated (
    .clk       (clk),
    .enable    (round_valid & round_runup),
    .scan_en   (scan_en),
    .gated_clk (write_updated_clk)
  );

  always_ff @(posedge write_updated_clk)
    write_updated <= use_updated;

  logic [7:0] use_write;
  logic [7:0] use_clk;

  // a word that is not updated keeps its value, so it is not written
  always_comb begin
    for (int w = 0; w < 8; w++)
      use_write[w] = clear | (ring_write & (ring_word == 3'(w))) |
                     (round_valid & round_on & ~round_runup & (word_of(round_slot) == 3'(w)));
  end

  for (genvar w = 0; w < 8; w++) begin : g_use
    logic [31:0] word_q;

    xpic_clock_gate u_gate_word (
      .clk       (clk),
      .enable    (use_write[w]),
      .scan_en   (scan_en),
      .gated_clk (use_clk[w])
    );

    always_ff @(posedge use_clk[w]) begin
      if (clear)
        word_q <= 32'd0;
      else if (ring_write)
        word_q <= ring_wdata;
      else
        word_q <= use_updated;
    end

    assign taps_use[w] = word_q;
  end

  // Feedback term of one tap: decision n-j for the run-up symbol n, and n+1-j
  // for the next symbol at a sample sweep, where j = 1 is the decision just
  // made and the others are still in the history.
  logic [9:0]  cancel_level;
  logic [9:0]  level_h [6];
  logic [9:0]  level_v [6];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      level_h[k] = {history_h[k][13:9], history_h[k][4:0]};
      level_v[k] = {history_v[k][13:9], history_v[k][4:0]};
    end
  end

  always_comb begin
    if (write_runup)
      cancel_level = write_slot[0] ? pick_level(level_v, j_of(write_slot[2:1]) - 3'd1)
                                   : pick_level(level_h, j_of(write_slot[2:1]) - 3'd1);
    else if (j_of(write_slot[2:1]) == 3'd1)
      cancel_level = write_slot[0] ? live_v : live_h;
    else
      cancel_level = write_slot[0] ? pick_level(level_v, j_of(write_slot[2:1]) - 3'd2)
                                   : pick_level(level_h, j_of(write_slot[2:1]) - 3'd2);
  end

  logic [35:0] cancel_term;

  logic cancel_clk;

  xpic_clock_gate u_gate_cancel (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (cancel_clk)
  );

  always_ff @(posedge cancel_clk)
    cancel_term <= cancel(write_cancel_word, cancel_level[9:5], cancel_level[4:0]);

  // sums over the direct and the cross taps
  logic signed [19:0] sum_direct_i;
  logic signed [19:0] sum_direct_q;
  logic signed [19:0] sum_cross_i;
  logic signed [19:0] sum_cross_q;
  logic signed [19:0] term_i;
  logic signed [19:0] term_q;
  logic               direct;

  assign direct = (cancel_slot[0] == OUTPUT_V);
  assign term_i = 20'(signed'(cancel_term[35:18]));
  assign term_q = 20'(signed'(cancel_term[17:0]));

  logic sum_clk;

  xpic_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (cancel_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (cancel_slot == 3'd0) begin
      sum_direct_i <= direct ? term_i : 20'sd0;
      sum_direct_q <= direct ? term_q : 20'sd0;
      sum_cross_i  <= direct ? 20'sd0 : term_i;
      sum_cross_q  <= direct ? 20'sd0 : term_q;
    end else if (direct) begin
      sum_direct_i <= sum_direct_i + term_i;
      sum_direct_q <= sum_direct_q + term_q;
    end else begin
      sum_cross_i <= sum_cross_i + term_i;
      sum_cross_q <= sum_cross_q + term_q;
    end
  end

  // feedback term, LSB 2^-19
  logic feedback_clk;

  xpic_clock_gate u_gate_feedback (
    .clk       (clk),
    .enable    (sum_last | clear),
    .scan_en   (scan_en),
    .gated_clk (feedback_clk)
  );

  always_ff @(posedge feedback_clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_direct_i <= 25'd0;
      feedback_direct_q <= 25'd0;
      feedback_all_i    <= 25'd0;
      feedback_all_q    <= 25'd0;
    end else if (clear) begin
      feedback_direct_i <= 25'd0;
      feedback_direct_q <= 25'd0;
      feedback_all_i    <= 25'd0;
      feedback_all_q    <= 25'd0;
    end else begin
      feedback_direct_i <= {sum_direct_i, 5'd0};
      feedback_direct_q <= {sum_direct_q, 5'd0};
      feedback_all_i    <= {20'(sum_direct_i + sum_cross_i), 5'd0};
      feedback_all_q    <= {20'(sum_direct_q + sum_cross_q), 5'd0};
    end
  end

  // Taps ahead

  logic        ahead_active_q;
  logic [2:0]  ahead_slot_q;
  logic        ahead_resync_q;
  logic        ahead_source_q;
  logic        ahead_go;
  logic [2:0]  ahead_slot;
  logic        ahead_resync;

  assign ahead_go     = ahead_start | resync_start | ahead_active_q;
  assign ahead_slot   = ahead_active_q ? ahead_slot_q : 3'd0;
  assign ahead_resync = ahead_active_q ? ahead_resync_q : resync_start;

  logic        fetch_valid;
  logic [2:0]  fetch_slot;
  logic        fetch_resync;
  logic        step_valid;
  logic [2:0]  step_slot;
  logic        step_resync;

  logic ahead_control_clk;

  xpic_clock_gate u_gate_ahead_control (
    .clk       (clk),
    .enable    (ahead_go | fetch_valid | step_valid),
    .scan_en   (scan_en),
    .gated_clk (ahead_control_clk)
  );

  always_ff @(posedge ahead_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_active_q <= 1'b0;
      ahead_slot_q   <= 3'd0;
      ahead_resync_q <= 1'b0;
      ahead_source_q <= 1'b0;
      fetch_valid    <= 1'b0;
      fetch_slot     <= 3'd0;
      fetch_resync   <= 1'b0;
      step_valid     <= 1'b0;
      step_slot      <= 3'd0;
      step_resync    <= 1'b0;
    end else begin
      ahead_active_q <= ahead_go & (ahead_slot != 3'd7);
      ahead_slot_q   <= ahead_slot + 3'd1;
      ahead_resync_q <= ahead_resync;
      ahead_source_q <= source_of(settings_now[5], settings_now[4], ~ahead_slot[0]);
      fetch_valid    <= ahead_go;
      fetch_slot     <= ahead_slot;
      fetch_resync   <= ahead_resync;
      step_valid     <= fetch_valid;
      step_slot      <= fetch_slot;
      step_resync    <= fetch_resync;
    end
  end

  // Tap ahead, or the updated tap in use at a run-up, and its correlation. A
  // slot that is not updated and not rebuilt keeps its word and is skipped,
  // with the correlation held as in the sweep of the taps in use.
  logic [31:0] fetch_word;
  logic [35:0] fetch_product;
  logic        ahead_on;
  logic        ahead_source;
  logic [17:0] ahead_extended;

  assign ahead_on       = update_on(settings_now[5], settings_now[4], ahead_slot[0]);
  assign ahead_source   = ahead_active_q ? ahead_source_q : source_of(settings_now[5], settings_now[4], 1'b0);
  assign ahead_extended = ahead_source ? pick(history_v, j_of(ahead_slot[2:1]))
                                  : pick(history_h, j_of(ahead_slot[2:1]));

  logic fetch_clk;

  xpic_clock_gate u_gate_fetch (
    .clk       (clk),
    .enable    (ahead_go & (ahead_on | ahead_resync)),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_word    <= ahead_resync ? write_updated : taps_ahead[word_of(ahead_slot)];
    fetch_product <= correlate(error_now, ahead_extended);
  end

  // rounding shift
  logic [31:0] step_word;
  logic [31:0] step_delta;
  logic        step_on;
  logic        fetch_on;
  logic        step_live;

  assign fetch_on  = update_on(settings_now[5], settings_now[4], fetch_slot[0]);
  assign step_live = step_valid & (step_resync | update_on(settings_now[5], settings_now[4], step_slot[0]));

  logic step_clk;

  xpic_clock_gate u_gate_step (
    .clk       (clk),
    .enable    (fetch_valid & (fetch_on | fetch_resync)),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_word  <= fetch_word;
    step_delta <= round_step(fetch_product, settings_now[3:0]);
    step_on    <= fetch_on;
  end

  // saturating subtract and write back
  logic [31:0] ahead_updated;
  logic [7:0]  ahead_clk;

  assign ahead_updated = step_on ? apply(step_word, step_delta) : step_word;

  // No clear here: every run starts with a run-up, which rebuilds these
  // words before a decision can use them.
  for (genvar w = 0; w < 8; w++) begin : g_ahead
    logic [31:0] word_q;

    xpic_clock_gate u_gate_word (
      .clk       (clk),
      .enable    (step_live & (word_of(step_slot) == 3'(w))),
      .scan_en   (scan_en),
      .gated_clk (ahead_clk[w])
    );

    always_ff @(posedge ahead_clk[w])
      word_q <= ahead_updated;

    assign taps_ahead[w] = word_q;
  end

  assign ahead_last = step_valid & ~step_resync & (step_slot == 3'd7);

endmodule
