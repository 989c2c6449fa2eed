// Core registers and tap access. Register commands from the ring are answered
// in the next cycle. Tap commands are refused during initialization, and while
// the equalizer runs unless they read a tap in use. A tap read while it runs
// goes to its lane at once, and any other tap access waits until the pipeline
// has drained after the disable.

module xpic_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // commands from the ring node
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [6:0]  cmd_addr,
  input  logic [15:0] cmd_wdata,
  output logic        rsp_valid,
  output logic        rsp_refused,
  output logic [31:0] rsp_data,

  // settings
  output logic        enable,
  output logic        enable_next,
  output logic        init_start,
  output logic        copolar_next,
  output logic        ffe_freeze_next,
  output logic [3:0]  mu_next,
  output logic        mode,
  output logic        copolar,
  output logic        fb_freeze,
  output logic [3:0]  mu_fb,
  output logic [15:0] export_interval,

  // error monitor
  output logic        monitor_clear,
  output logic        monitor_write,
  output logic [3:0]  monitor_wdata,
  input  logic [3:0]  monitor_k,
  input  logic [7:0]  monitor_count,
  input  logic [26:0] monitor_sum_h,
  input  logic [26:0] monitor_sum_v,

  // state of the core
  input  logic        init_q,
  input  logic        running_q,
  input  logic        accept,
  input  logic        drained,
  input  logic [31:0] symbols,
  input  logic [3:0]  bank_active,
  input  logic        flag_early,
  input  logic        flag_not_ready,
  input  logic        flag_export_skip,

  // FFE taps
  output logic [3:0]  lane_request,
  output logic        lane_write,
  output logic        lane_shadow,
  output logic [3:0]  lane_tap,
  input  logic [3:0]  lane_done,
  input  logic [31:0] lane_rdata [4],

  // feedback taps
  output logic [3:0]  fb_index,
  output logic        fb_write,
  input  logic [31:0] fb_rdata
);

  localparam logic [6:0]  ADDR_CTRL    = 7'h00;
  localparam logic [6:0]  ADDR_STEP    = 7'h01;
  localparam logic [6:0]  ADDR_EXPORT  = 7'h02;
  localparam logic [6:0]  ADDR_STATUS  = 7'h03;
  localparam logic [6:0]  ADDR_SYMBOLS = 7'h04;
  localparam logic [6:0]  ADDR_BANKS   = 7'h05;
  localparam logic [6:0]  ADDR_MONITOR = 7'h06;
  localparam logic [6:0]  ADDR_ERROR_H = 7'h07;
  localparam logic [6:0]  ADDR_ERROR_V = 7'h08;
  localparam logic [6:0]  ADDR_ID      = 7'h0F;
  localparam logic [31:0] ID_VALUE     = 32'h5850_4943;

  // decode
  logic       is_tap;
  logic       is_fb;
  logic       is_shadow;
  logic [5:0] tap_offset;
  logic [1:0] tap_lane;
  logic [3:0] tap_k;
  logic       write_ctrl;
  logic       write_step;
  logic       write_export;
  logic       write_status;

  assign is_tap     = (cmd_addr >= 7'h10);
  assign is_fb      = (cmd_addr >= 7'h70);
  assign is_shadow  = (cmd_addr >= 7'h40) & ~is_fb;
  assign tap_offset = 6'(cmd_addr - (is_shadow ? 7'h40 : 7'h10));
  assign fb_index   = cmd_addr[3:0];

  always_comb begin
    if (tap_offset >= 6'd36) begin
      tap_lane = 2'd3;
      tap_k    = 4'(tap_offset - 6'd36);
    end else if (tap_offset >= 6'd24) begin
      tap_lane = 2'd2;
      tap_k    = 4'(tap_offset - 6'd24);
    end else if (tap_offset >= 6'd12) begin
      tap_lane = 2'd1;
      tap_k    = 4'(tap_offset - 6'd12);
    end else begin
      tap_lane = 2'd0;
      tap_k    = tap_offset[3:0];
    end
  end

  assign lane_write  = cmd_write;
  assign lane_shadow = is_shadow;
  assign lane_tap    = tap_k;

  assign write_ctrl   = cmd_valid & cmd_write & (cmd_addr == ADDR_CTRL);
  assign write_step   = cmd_valid & cmd_write & (cmd_addr == ADDR_STEP);
  assign write_export = cmd_valid & cmd_write & (cmd_addr == ADDR_EXPORT);
  assign write_status = cmd_valid & cmd_write & (cmd_addr == ADDR_STATUS);

  // settings
  logic       enable_q;
  logic       mode_q;
  logic       copolar_q;
  logic       ffe_freeze_q;
  logic       fb_freeze_q;
  logic [3:0] mu_q;
  logic [3:0] mu_fb_q;

  function automatic logic [3:0] at_least_4(input logic [3:0] value);
    at_least_4 = (value < 4'd4) ? 4'd4 : value;
  endfunction

  assign init_start      = write_ctrl & cmd_wdata[8];
  assign enable_next     = write_ctrl ? cmd_wdata[0] : enable_q;
  assign copolar_next    = write_ctrl ? cmd_wdata[2] : copolar_q;
  assign ffe_freeze_next = write_ctrl ? cmd_wdata[3] : ffe_freeze_q;
  assign mu_next         = write_step ? at_least_4(cmd_wdata[3:0]) : mu_q;

  logic settings_clk;

  xpic_clock_gate u_gate_settings (
    .clk       (clk),
    .enable    (write_ctrl | write_export),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q        <= 1'b0;
      mode_q          <= 1'b0;
      copolar_q       <= 1'b0;
      ffe_freeze_q    <= 1'b0;
      fb_freeze_q     <= 1'b0;
      export_interval <= 16'd0;
    end else begin
      if (write_ctrl) begin
        enable_q     <= enable_next;
        mode_q       <= cmd_wdata[1];
        copolar_q    <= cmd_wdata[2];
        ffe_freeze_q <= cmd_wdata[3];
        fb_freeze_q  <= cmd_wdata[4];
      end
      if (write_export)
        export_interval <= cmd_wdata[15:0];
    end
  end

  // The step sizes reset to a value other than zero, so they stay on the
  // free-running clock: a reset held from power-up then sets them at the
  // first edge even where no reset edge is seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_q    <= 4'd10;
      mu_fb_q <= 4'd10;
    end else if (write_step) begin
      mu_q    <= mu_next;
      mu_fb_q <= at_least_4(cmd_wdata[11:8]);
    end
  end

  assign enable    = enable_q;
  assign mode      = mode_q;
  assign copolar   = copolar_q;
  assign fb_freeze = fb_freeze_q;
  assign mu_fb     = mu_fb_q;

  // status
  logic [3:0] sticky_q;
  logic [3:0] sticky_set;
  logic       refuse;

  assign sticky_set = {flag_export_skip, refuse, flag_not_ready, flag_early};

  logic status_clk;

  xpic_clock_gate u_gate_status (
    .clk       (clk),
    .enable    ((|sticky_set) | write_status),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n)
      sticky_q <= 4'd0;
    else if (write_status)
      sticky_q <= (sticky_q & ~cmd_wdata[3:0]) | sticky_set;
    else
      sticky_q <= sticky_q | sticky_set;
  end

  // write stamp: first symbol whose pass and first symbol whose slicer see
  // the write
  logic [15:0] stamp_slicer;
  logic [15:0] stamp_pass;
  logic        disabling;

  assign disabling    = write_ctrl & ~enable_next;
  assign stamp_slicer = init_start ? 16'd0 : symbols[15:0] + {15'd0, accept};
  assign stamp_pass   = init_start ? 16'd0 : stamp_slicer + {15'd0, running_q & ~accept & ~disabling};

  // error monitor
  assign monitor_write = cmd_valid & cmd_write & (cmd_addr == ADDR_MONITOR);
  assign monitor_wdata = cmd_wdata[3:0];
  assign monitor_clear = disabling | init_start | monitor_write;

  // read data
  logic [31:0] register_data;

  always_comb begin
    case (cmd_addr)
      ADDR_CTRL:    register_data = {27'd0, fb_freeze_q, ffe_freeze_q, copolar_q, mode_q, enable_q};
      ADDR_STEP:    register_data = {20'd0, mu_fb_q, 4'd0, mu_q};
      ADDR_EXPORT:  register_data = {16'd0, export_interval};
      ADDR_STATUS:  register_data = {22'd0, running_q, init_q, 4'd0, sticky_q};
      ADDR_SYMBOLS: register_data = symbols;
      ADDR_BANKS:   register_data = {28'd0, bank_active};
      ADDR_MONITOR: register_data = {16'd0, monitor_count, 4'd0, monitor_k};
      ADDR_ERROR_H: register_data = {monitor_count[4:0], monitor_sum_h};
      ADDR_ERROR_V: register_data = {monitor_count[4:0], monitor_sum_v};
      ADDR_ID:      register_data = ID_VALUE;
      default:      register_data = 32'd0;
    endcase
  end

  // tap access
  logic tap_wait_q;
  logic lane_wait_q;
  logic at_once;
  logic tap_go;
  logic fb_now;
  logic answer;
  logic [31:0] answer_data;

  assign refuse  = cmd_valid & is_tap & (init_q | (running_q & (cmd_write | is_shadow)));
  assign at_once = cmd_valid & (~is_tap | refuse | (running_q & is_fb));
  assign tap_go  = tap_wait_q & (running_q | drained);
  assign fb_now  = tap_go & is_fb;
  assign fb_write = fb_now & cmd_write;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      lane_request[lane] = tap_go & ~is_fb & (tap_lane == 2'(lane));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_wait_q  <= 1'b0;
      lane_wait_q <= 1'b0;
    end else begin
      if (cmd_valid && !at_once)
        tap_wait_q <= 1'b1;
      else if (tap_go)
        tap_wait_q <= 1'b0;
      if (tap_go && !is_fb)
        lane_wait_q <= 1'b1;
      else if (|lane_done)
        lane_wait_q <= 1'b0;
    end
  end

  assign answer = at_once | fb_now | (lane_wait_q & (|lane_done));

  always_comb begin
    if (refuse)
      answer_data = 32'd0;
    else if (cmd_write)
      answer_data = {stamp_pass, stamp_slicer};
    else if (!is_tap)
      answer_data = register_data;
    else if (is_fb)
      answer_data = fb_rdata;
    else
      answer_data = lane_rdata[tap_lane];
  end

  logic answer_clk;

  xpic_clock_gate u_gate_answer (
    .clk       (clk),
    .enable    (answer | rsp_valid),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid   <= 1'b0;
      rsp_refused <= 1'b0;
      rsp_data    <= 32'd0;
    end else begin
      rsp_valid <= answer;
      if (answer) begin
        rsp_refused <= refuse;
        rsp_data    <= answer_data;
      end
    end
  end

endmodule
