// Sequencer. It runs one pass of 12 tap reads a symbol in every lane, taps 11
// to 1 ahead of the sample and tap 0 last, and accepts a sample only while
// every lane waits at tap 0. It keeps the active bank of each tap RAM, swapped
// when a pass that wrote the other bank completes, the symbol count, the
// settings that travel with each pass and symbol, and the 256-cycle
// initialization of the six RAMs.

module xpic_seq #(
  parameter int LMS_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,

  // register settings: lane settings as they stand after this edge,
  // slicer settings as they stand now
  input  logic        enable,
  input  logic        enable_next,
  input  logic        init_start,
  input  logic        copolar_next,
  input  logic        ffe_freeze_next,
  input  logic [3:0]  mu_next,
  input  logic        mode,
  input  logic        copolar,
  input  logic        fb_freeze,
  input  logic [3:0]  mu_fb,
  input  logic [15:0] export_interval,

  // sample line
  output logic        smp_valid_q,
  output logic        accept,
  output logic        accept_q,

  // tap reads on port A, registered: a read of rd_tap at the next edge
  output logic        rd_en_q,
  output logic [3:0]  rd_tap_q,
  output logic [3:0]  lane_read,
  output logic [3:0]  lane_addr_load,
  output logic [3:0]  addr_tap_next,
  output logic [3:0]  addr_bank_next,
  output logic [1:0]  hist_read,
  output logic [1:0]  hist_addr_load,
  output logic [3:0]  hist_addr_next,
  output logic [3:0]  hist_write_addr,

  // active bank of each lane, HH in [0]
  output logic [3:0]  bank_active,

  // settings of the pass in progress
  output logic [3:0]  pass_update,
  output logic [3:0]  pass_mu,
  output logic        pass_runup,
  output logic        runup_start_q,

  // settings of the last accepted symbol
  output logic [31:0] symbol_index,
  output logic        symbol_mode,
  output logic        symbol_copolar,
  output logic        symbol_cross_on,
  output logic        symbol_fb_freeze,
  output logic [3:0]  symbol_mu_fb,
  output logic [15:0] symbol_export,

  // initialization
  output logic        init_q,
  output logic [7:0]  init_count,
  output logic        init_clear,

  // status
  output logic        running_q,
  output logic [31:0] symbols,
  output logic        flag_early,
  output logic        flag_not_ready,
  output logic        drained
);

  localparam int HH = 0;
  localparam int HV = 1;
  localparam int VH = 2;
  localparam int VV = 3;

  logic        init_next;
  logic        running_next;
  logic        ready;
  logic        start_pass;
  logic        runup_go;
  logic        drop;
  logic        park;
  logic        preload;
  logic        running_was_q;
  logic        waiting_q;
  logic [31:0] symbol_q;
  logic [31:0] symbol_next;
  logic [3:0]  lane_on_q;
  logic [3:0]  lane_on_next;
  logic [3:0]  update_next;
  logic [1:0]  hist_need_q;
  logic [3:0]  active_q;
  logic [4:0]  drain_count;

  // sample valid next to the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      smp_valid_q <= 1'b0;
    else
      smp_valid_q <= smp_valid;
  end

  // acceptance
  assign init_next    = init_start | (init_q & (init_count != 8'd255));
  assign running_next = enable_next & ~init_next;
  assign ready        = (rd_en_q & (rd_tap_q == 4'd0)) | waiting_q;
  assign accept       = smp_valid_q & running_q & ready;
  assign drop         = smp_valid_q & ~accept;
  assign runup_go     = running_next & ~running_q;
  assign start_pass   = (accept & running_next) | runup_go;

  assign flag_not_ready = drop & enable & (init_q | (running_q & pass_runup));
  assign flag_early     = drop & running_q & ~pass_runup;

  // symbol count
  always_comb begin
    symbol_next = symbol_q;
    if (init_start)
      symbol_next = 32'd0;
    else if (accept)
      symbol_next = symbol_q + 32'd1;
  end

  logic symbol_clk;

  xpic_clock_gate u_gate_symbol (
    .clk       (clk),
    .enable    (init_start | accept),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n)
      symbol_q <= 32'd0;
    else
      symbol_q <= symbol_next;
  end

  assign symbols         = symbol_q;
  assign hist_write_addr = symbol_q[3:0];

  // pass state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_q        <= 1'b1;
      init_count    <= 8'd0;
      running_q     <= 1'b0;
      running_was_q <= 1'b0;
      rd_en_q       <= 1'b0;
      rd_tap_q      <= 4'd11;
      waiting_q     <= 1'b0;
      accept_q      <= 1'b0;
      runup_start_q <= 1'b0;
    end else begin
      init_q        <= init_next;
      running_q     <= running_next;
      running_was_q <= running_q;
      accept_q      <= accept;
      runup_start_q <= runup_go;

      if (init_start)
        init_count <= 8'd0;
      else if (init_q)
        init_count <= init_count + 8'd1;

      if (!running_next) begin
        rd_en_q   <= 1'b0;
        rd_tap_q  <= 4'd11;
        waiting_q <= 1'b0;
      end else if (start_pass) begin
        rd_en_q   <= 1'b1;
        rd_tap_q  <= 4'd11;
        waiting_q <= 1'b0;
      end else if (rd_en_q) begin
        if (rd_tap_q == 4'd0) begin
          rd_en_q   <= 1'b0;
          rd_tap_q  <= 4'd11;
          waiting_q <= 1'b1;
        end else begin
          rd_tap_q <= rd_tap_q - 4'd1;
        end
      end
    end
  end

  assign init_clear = init_q & (init_count == 8'd255) & ~init_start;

  // pass settings, taken at the pass start from the settings after this edge
  always_comb begin
    lane_on_next     = 4'b1111;
    lane_on_next[HV] = ~copolar_next;
    lane_on_next[VH] = ~copolar_next;
    update_next      = lane_on_next & {4{~ffe_freeze_next}};
    if (LMS_LANES == 2) begin
      update_next[HH] = update_next[HH] & ~symbol_next[0];
      update_next[VV] = update_next[VV] & ~symbol_next[0];
      update_next[HV] = update_next[HV] & symbol_next[0];
      update_next[VH] = update_next[VH] & symbol_next[0];
    end
  end

  logic pass_clk;

  xpic_clock_gate u_gate_pass (
    .clk       (clk),
    .enable    (start_pass),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_on_q   <= 4'b0000;
      pass_update <= 4'b0000;
      pass_mu     <= 4'd0;
      pass_runup  <= 1'b0;
      hist_need_q <= 2'b00;
    end else begin
      lane_on_q      <= lane_on_next;
      pass_update    <= update_next;
      pass_mu        <= mu_next;
      pass_runup     <= runup_go;
      hist_need_q[0] <= update_next[HH] | update_next[VH];
      hist_need_q[1] <= update_next[HV] | update_next[VV];
    end
  end

  assign lane_read = {4{rd_en_q}} & lane_on_q;
  assign hist_read = {2{rd_en_q}} & hist_need_q;

  // banks
  logic bank_clk;

  xpic_clock_gate u_gate_bank (
    .clk       (clk),
    .enable    (init_start | accept),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n)
      active_q <= 4'b0000;
    else if (init_start)
      active_q <= 4'b0000;
    else
      active_q <= active_q ^ pass_update;
  end

  assign bank_active = active_q;

  // Port A addresses. The address registers at the RAM pins are loaded one
  // edge ahead of each read. After tap 0 they are preloaded with tap 11 of
  // the next pass, in the bank that pass will read if the waiting sample
  // comes, so that a pass starts on the registered accept alone. A RAM that
  // has no reads in a pass skips the loads inside it but still takes the
  // preload, because the next pass may read it.
  assign park    = ~running_q & (running_was_q | init_q);
  assign preload = park | (rd_en_q & (rd_tap_q == 4'd0));

  assign lane_addr_load = {4{preload}} | lane_read;
  assign hist_addr_load = {2{preload}} | hist_read;

  always_comb begin
    addr_tap_next  = 4'd11;
    addr_bank_next = active_q;
    hist_addr_next = symbol_q[3:0] - 4'd13;
    if (rd_en_q && rd_tap_q != 4'd0) begin
      addr_tap_next  = rd_tap_q - 4'd1;
      hist_addr_next = symbol_q[3:0] - 4'd1 - rd_tap_q;
    end else if (rd_en_q) begin
      addr_bank_next = active_q ^ pass_update;
      hist_addr_next = symbol_q[3:0] - 4'd12;
    end
  end

  // settings of the accepted symbol
  logic token_clk;

  xpic_clock_gate u_gate_token (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (token_clk)
  );

  always_ff @(posedge token_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_index     <= 32'd0;
      symbol_mode      <= 1'b0;
      symbol_copolar   <= 1'b0;
      symbol_cross_on  <= 1'b0;
      symbol_fb_freeze <= 1'b0;
      symbol_mu_fb     <= 4'd0;
      symbol_export    <= 16'd0;
    end else begin
      symbol_index     <= symbol_q;
      symbol_mode      <= mode;
      symbol_copolar   <= copolar;
      symbol_cross_on  <= lane_on_q[HV];
      symbol_fb_freeze <= fb_freeze;
      symbol_mu_fb     <= mu_fb;
      symbol_export    <= export_interval;
    end
  end

  // drain count while disabled
  logic drain_clk;

  xpic_clock_gate u_gate_drain (
    .clk       (clk),
    .enable    ((running_q | init_q) ? (drain_count != 5'd0) : ~drained),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n)
      drain_count <= 5'd0;
    else if (running_q || init_q)
      drain_count <= 5'd0;
    else
      drain_count <= drain_count + 5'd1;
  end

  // everything a sample starts is done 21 cycles after the sample
  assign drained = (drain_count == 5'd23) & ~running_q & ~init_q;

endmodule
