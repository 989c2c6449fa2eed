// Dual-polarization cross-polar interference canceller

module xpic #(
  parameter int LMS_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [9:0]  smp_h_i,
  input  logic [9:0]  smp_h_q,
  input  logic [9:0]  smp_v_i,
  input  logic [9:0]  smp_v_q,

  output logic        dec_valid,
  output logic [11:0] dec_h_soft_i,
  output logic [11:0] dec_h_soft_q,
  output logic [11:0] dec_v_soft_i,
  output logic [11:0] dec_v_soft_q,
  output logic [3:0]  dec_h_hard_i,
  output logic [3:0]  dec_h_hard_q,
  output logic [3:0]  dec_v_hard_i,
  output logic [3:0]  dec_v_hard_q,

  output logic        cfx_valid,
  output logic        cfx_last,
  output logic [31:0] cfx_data,
  input  logic        cfx_ready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_frame,
  output logic        ring_out,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int HH = 0;
  localparam int HV = 1;
  localparam int VH = 2;
  localparam int VV = 3;

  // chains are stitched after placement
  assign scan_out = 8'h00;

  logic core_rst_n;

  xpic_reset_sync u_rst_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  // Registers and ring

  logic        cmd_valid;
  logic        cmd_write;
  logic [6:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic        rsp_valid;
  logic        rsp_refused;
  logic [31:0] rsp_data;

  xpic_ring u_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ring_frame  (ring_frame),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .rsp_valid   (rsp_valid),
    .rsp_refused (rsp_refused),
    .rsp_data    (rsp_data)
  );

  logic        enable;
  logic        enable_next;
  logic        init_start;
  logic        copolar_next;
  logic        ffe_freeze_next;
  logic [3:0]  mu_next;
  logic        mode;
  logic        copolar;
  logic        fb_freeze;
  logic [3:0]  mu_fb;
  logic [15:0] export_interval;
  logic        init_q;
  logic        running_q;
  logic        accept;
  logic        drained;
  logic [31:0] symbols;
  logic [3:0]  bank_active;
  logic        flag_early;
  logic        flag_not_ready;
  logic        snap_skip;
  logic [3:0]  lane_request;
  logic        lane_write;
  logic        lane_shadow;
  logic [3:0]  lane_tap;
  logic [3:0]  lane_done;
  logic [31:0] lane_rdata [4];
  logic [3:0]  fb_index;
  logic        fb_write;
  logic [31:0] fb_rdata;
  logic        monitor_clear;
  logic        monitor_write;
  logic [3:0]  monitor_wdata;
  logic [3:0]  monitor_k;
  logic [7:0]  monitor_count;
  logic [26:0] monitor_sum_h;
  logic [26:0] monitor_sum_v;

  xpic_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_wdata        (cmd_wdata[15:0]),
    .rsp_valid        (rsp_valid),
    .rsp_refused      (rsp_refused),
    .rsp_data         (rsp_data),
    .enable           (enable),
    .enable_next      (enable_next),
    .init_start       (init_start),
    .copolar_next     (copolar_next),
    .ffe_freeze_next  (ffe_freeze_next),
    .mu_next          (mu_next),
    .mode             (mode),
    .copolar          (copolar),
    .fb_freeze        (fb_freeze),
    .mu_fb            (mu_fb),
    .export_interval  (export_interval),
    .monitor_clear    (monitor_clear),
    .monitor_write    (monitor_write),
    .monitor_wdata    (monitor_wdata),
    .monitor_k        (monitor_k),
    .monitor_count    (monitor_count),
    .monitor_sum_h    (monitor_sum_h),
    .monitor_sum_v    (monitor_sum_v),
    .init_q           (init_q),
    .running_q        (running_q),
    .accept           (accept),
    .drained          (drained),
    .symbols          (symbols),
    .bank_active      (bank_active),
    .flag_early       (flag_early),
    .flag_not_ready   (flag_not_ready),
    .flag_export_skip (snap_skip),
    .lane_request     (lane_request),
    .lane_write       (lane_write),
    .lane_shadow      (lane_shadow),
    .lane_tap         (lane_tap),
    .lane_done        (lane_done),
    .lane_rdata       (lane_rdata),
    .fb_index         (fb_index),
    .fb_write         (fb_write),
    .fb_rdata         (fb_rdata)
  );

  // Sequencer

  logic        smp_valid_q;
  logic        accept_q;
  logic        rd_en_q;
  logic [3:0]  rd_tap_q;
  logic [3:0]  lane_read;
  logic [3:0]  lane_addr_load;
  logic [3:0]  addr_tap_next;
  logic [3:0]  addr_bank_next;
  logic [1:0]  hist_read;
  logic [1:0]  hist_addr_load;
  logic [3:0]  hist_addr_next;
  logic [3:0]  hist_write_addr;
  logic [3:0]  pass_update;
  logic [3:0]  pass_mu;
  logic        pass_runup;
  logic        runup_start_q;
  logic [31:0] symbol_index;
  logic        symbol_mode;
  logic        symbol_copolar;
  logic        symbol_cross_on;
  logic        symbol_fb_freeze;
  logic [3:0]  symbol_mu_fb;
  logic [15:0] symbol_export;
  logic [7:0]  init_count;
  logic        init_clear;

  xpic_seq #(
    .LMS_LANES (LMS_LANES)
  ) u_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .smp_valid        (smp_valid),
    .enable           (enable),
    .enable_next      (enable_next),
    .init_start       (init_start),
    .copolar_next     (copolar_next),
    .ffe_freeze_next  (ffe_freeze_next),
    .mu_next          (mu_next),
    .mode             (mode),
    .copolar          (copolar),
    .fb_freeze        (fb_freeze),
    .mu_fb            (mu_fb),
    .export_interval  (export_interval),
    .smp_valid_q      (smp_valid_q),
    .accept           (accept),
    .accept_q         (accept_q),
    .rd_en_q          (rd_en_q),
    .rd_tap_q         (rd_tap_q),
    .lane_read        (lane_read),
    .lane_addr_load   (lane_addr_load),
    .addr_tap_next    (addr_tap_next),
    .addr_bank_next   (addr_bank_next),
    .hist_read        (hist_read),
    .hist_addr_load   (hist_addr_load),
    .hist_addr_next   (hist_addr_next),
    .hist_write_addr  (hist_write_addr),
    .bank_active      (bank_active),
    .pass_update      (pass_update),
    .pass_mu          (pass_mu),
    .pass_runup       (pass_runup),
    .runup_start_q    (runup_start_q),
    .symbol_index     (symbol_index),
    .symbol_mode      (symbol_mode),
    .symbol_copolar   (symbol_copolar),
    .symbol_cross_on  (symbol_cross_on),
    .symbol_fb_freeze (symbol_fb_freeze),
    .symbol_mu_fb     (symbol_mu_fb),
    .symbol_export    (symbol_export),
    .init_q           (init_q),
    .init_count       (init_count),
    .init_clear       (init_clear),
    .running_q        (running_q),
    .symbols          (symbols),
    .flag_early       (flag_early),
    .flag_not_ready   (flag_not_ready),
    .drained          (drained)
  );

  // Sample lines and histories

  logic [19:0] pin_h;
  logic [19:0] pin_v;
  logic [19:0] sample_next_h;
  logic [19:0] sample_next_v;
  logic [19:0] history_h;
  logic [19:0] history_v;
  logic [1:0]  hist_a_enable;
  logic [7:0]  hist_a_addr [2];
  logic [31:0] hist_a_data [2];
  logic [1:0]  hist_b_enable;
  logic [1:0]  hist_b_write;
  logic [7:0]  hist_b_addr [2];
  logic [31:0] hist_b_wdata [2];
  logic [31:0] hist_b_rdata [2];

  xpic_smp u_smp_h (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .clear       (init_clear),
    .smp_valid   (smp_valid),
    .smp_i       (smp_h_i),
    .smp_q       (smp_h_q),
    .smp_valid_q (smp_valid_q),
    .accept_q    (accept_q),
    .rd_en_q     (rd_en_q),
    .rd_tap_q    (rd_tap_q),
    .pin_sample  (pin_h),
    .sample_next (sample_next_h)
  );

  xpic_smp u_smp_v (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .clear       (init_clear),
    .smp_valid   (smp_valid),
    .smp_i       (smp_v_i),
    .smp_q       (smp_v_q),
    .smp_valid_q (smp_valid_q),
    .accept_q    (accept_q),
    .rd_en_q     (rd_en_q),
    .rd_tap_q    (rd_tap_q),
    .pin_sample  (pin_v),
    .sample_next (sample_next_v)
  );

  xpic_hist u_hist_h (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .init_q       (init_q),
    .init_count   (init_count),
    .read         (hist_read[0]),
    .addr_load    (hist_addr_load[0]),
    .addr_next    (hist_addr_next),
    .sample       (history_h),
    .smp_valid_q  (smp_valid_q),
    .accept_q     (accept_q),
    .pin_sample   (pin_h),
    .write_addr   (hist_write_addr),
    .ram_a_enable (hist_a_enable[0]),
    .ram_a_addr   (hist_a_addr[0]),
    .ram_a_data   (hist_a_data[0]),
    .ram_b_enable (hist_b_enable[0]),
    .ram_b_write  (hist_b_write[0]),
    .ram_b_addr   (hist_b_addr[0]),
    .ram_b_wdata  (hist_b_wdata[0]),
    .ram_b_rdata  (hist_b_rdata[0])
  );

  xpic_hist u_hist_v (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .init_q       (init_q),
    .init_count   (init_count),
    .read         (hist_read[1]),
    .addr_load    (hist_addr_load[1]),
    .addr_next    (hist_addr_next),
    .sample       (history_v),
    .smp_valid_q  (smp_valid_q),
    .accept_q     (accept_q),
    .pin_sample   (pin_v),
    .write_addr   (hist_write_addr),
    .ram_a_enable (hist_a_enable[1]),
    .ram_a_addr   (hist_a_addr[1]),
    .ram_a_data   (hist_a_data[1]),
    .ram_b_enable (hist_b_enable[1]),
    .ram_b_write  (hist_b_write[1]),
    .ram_b_addr   (hist_b_addr[1]),
    .ram_b_wdata  (hist_b_wdata[1]),
    .ram_b_rdata  (hist_b_rdata[1])
  );

  // Lanes

  logic [31:0] tap [4];
  logic [25:0] sum_i [4];
  logic [25:0] sum_q [4];
  logic [3:0]  update_valid;
  logic [7:0]  update_addr [4];
  logic [31:0] update_data [4];
  logic [3:0]  tap_a_enable;
  logic [7:0]  tap_a_addr [4];
  logic [31:0] tap_a_data [4];
  logic [3:0]  tap_b_enable;
  logic [3:0]  tap_b_write;
  logic [7:0]  tap_b_addr [4];
  logic [31:0] tap_b_wdata [4];
  logic [31:0] tap_b_rdata [4];

  xpic_lane #(
    .MAIN_TAP (1'b1)
  ) u_lane_hh (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_q         (init_q),
    .init_count     (init_count),
    .read           (lane_read[HH]),
    .addr_load      (lane_addr_load[HH]),
    .addr_tap_next  (addr_tap_next),
    .addr_bank_next (addr_bank_next[HH]),
    .accept_q       (accept_q),
    .sample_next    (sample_next_h),
    .update_valid   (update_valid[HH]),
    .update_addr    (update_addr[HH]),
    .update_data    (update_data[HH]),
    .bank_active    (bank_active[HH]),
    .ring_request   (lane_request[HH]),
    .ring_write     (lane_write),
    .ring_shadow    (lane_shadow),
    .ring_tap       (lane_tap),
    .ring_wdata     (cmd_wdata),
    .ring_done      (lane_done[HH]),
    .ring_rdata     (lane_rdata[HH]),
    .ram_a_enable   (tap_a_enable[HH]),
    .ram_a_addr     (tap_a_addr[HH]),
    .ram_a_data     (tap_a_data[HH]),
    .ram_b_enable   (tap_b_enable[HH]),
    .ram_b_write    (tap_b_write[HH]),
    .ram_b_addr     (tap_b_addr[HH]),
    .ram_b_wdata    (tap_b_wdata[HH]),
    .ram_b_rdata    (tap_b_rdata[HH]),
    .tap            (tap[HH]),
    .sum_i          (sum_i[HH]),
    .sum_q          (sum_q[HH])
  );

  xpic_lane #(
    .MAIN_TAP (1'b0)
  ) u_lane_hv (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_q         (init_q),
    .init_count     (init_count),
    .read           (lane_read[HV]),
    .addr_load      (lane_addr_load[HV]),
    .addr_tap_next  (addr_tap_next),
    .addr_bank_next (addr_bank_next[HV]),
    .accept_q       (accept_q),
    .sample_next    (sample_next_v),
    .update_valid   (update_valid[HV]),
    .update_addr    (update_addr[HV]),
    .update_data    (update_data[HV]),
    .bank_active    (bank_active[HV]),
    .ring_request   (lane_request[HV]),
    .ring_write     (lane_write),
    .ring_shadow    (lane_shadow),
    .ring_tap       (lane_tap),
    .ring_wdata     (cmd_wdata),
    .ring_done      (lane_done[HV]),
    .ring_rdata     (lane_rdata[HV]),
    .ram_a_enable   (tap_a_enable[HV]),
    .ram_a_addr     (tap_a_addr[HV]),
    .ram_a_data     (tap_a_data[HV]),
    .ram_b_enable   (tap_b_enable[HV]),
    .ram_b_write    (tap_b_write[HV]),
    .ram_b_addr     (tap_b_addr[HV]),
    .ram_b_wdata    (tap_b_wdata[HV]),
    .ram_b_rdata    (tap_b_rdata[HV]),
    .tap            (tap[HV]),
    .sum_i          (sum_i[HV]),
    .sum_q          (sum_q[HV])
  );

  xpic_lane #(
    .MAIN_TAP (1'b0)
  ) u_lane_vh (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_q         (init_q),
    .init_count     (init_count),
    .read           (lane_read[VH]),
    .addr_load      (lane_addr_load[VH]),
    .addr_tap_next  (addr_tap_next),
    .addr_bank_next (addr_bank_next[VH]),
    .accept_q       (accept_q),
    .sample_next    (sample_next_h),
    .update_valid   (update_valid[VH]),
    .update_addr    (update_addr[VH]),
    .update_data    (update_data[VH]),
    .bank_active    (bank_active[VH]),
    .ring_request   (lane_request[VH]),
    .ring_write     (lane_write),
    .ring_shadow    (lane_shadow),
    .ring_tap       (lane_tap),
    .ring_wdata     (cmd_wdata),
    .ring_done      (lane_done[VH]),
    .ring_rdata     (lane_rdata[VH]),
    .ram_a_enable   (tap_a_enable[VH]),
    .ram_a_addr     (tap_a_addr[VH]),
    .ram_a_data     (tap_a_data[VH]),
    .ram_b_enable   (tap_b_enable[VH]),
    .ram_b_write    (tap_b_write[VH]),
    .ram_b_addr     (tap_b_addr[VH]),
    .ram_b_wdata    (tap_b_wdata[VH]),
    .ram_b_rdata    (tap_b_rdata[VH]),
    .tap            (tap[VH]),
    .sum_i          (sum_i[VH]),
    .sum_q          (sum_q[VH])
  );

  xpic_lane #(
    .MAIN_TAP (1'b1)
  ) u_lane_vv (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_q         (init_q),
    .init_count     (init_count),
    .read           (lane_read[VV]),
    .addr_load      (lane_addr_load[VV]),
    .addr_tap_next  (addr_tap_next),
    .addr_bank_next (addr_bank_next[VV]),
    .accept_q       (accept_q),
    .sample_next    (sample_next_v),
    .update_valid   (update_valid[VV]),
    .update_addr    (update_addr[VV]),
    .update_data    (update_data[VV]),
    .bank_active    (bank_active[VV]),
    .ring_request   (lane_request[VV]),
    .ring_write     (lane_write),
    .ring_shadow    (lane_shadow),
    .ring_tap       (lane_tap),
    .ring_wdata     (cmd_wdata),
    .ring_done      (lane_done[VV]),
    .ring_rdata     (lane_rdata[VV]),
    .ram_a_enable   (tap_a_enable[VV]),
    .ram_a_addr     (tap_a_addr[VV]),
    .ram_a_data     (tap_a_data[VV]),
    .ram_b_enable   (tap_b_enable[VV]),
    .ram_b_write    (tap_b_write[VV]),
    .ram_b_addr     (tap_b_addr[VV]),
    .ram_b_wdata    (tap_b_wdata[VV]),
    .ram_b_rdata    (tap_b_rdata[VV]),
    .tap            (tap[VV]),
    .sum_i          (sum_i[VV]),
    .sum_q          (sum_q[VV])
  );

  // Memories

  xpic_sram_2p tap_hh (
    .clk      (clk),
    .scan_en  (scan_en),
    .a_enable (tap_a_enable[HH]),
    .a_addr   (tap_a_addr[HH]),
    .a_data   (tap_a_data[HH]),
    .b_enable (tap_b_enable[HH]),
    .b_write  (tap_b_write[HH]),
    .b_addr   (tap_b_addr[HH]),
    .b_wdata  (tap_b_wdata[HH]),
    .b_rdata  (tap_b_rdata[HH])
  );

  xpic_sram_2p tap_hv (
    .clk      (clk),
    .scan_en  (scan_en),
    .a_enable (tap_a_enable[HV]),
    .a_addr   (tap_a_addr[HV]),
    .a_data   (tap_a_data[HV]),
    .b_enable (tap_b_enable[HV]),
    .b_write  (tap_b_write[HV]),
    .b_addr   (tap_b_addr[HV]),
    .b_wdata  (tap_b_wdata[HV]),
    .b_rdata  (tap_b_rdata[HV])
  );

  xpic_sram_2p tap_vh (
    .clk      (clk),
    .scan_en  (scan_en),
    .a_enable (tap_a_enable[VH]),
    .a_addr   (tap_a_addr[VH]),
    .a_data   (tap_a_data[VH]),
    .b_enable (tap_b_enable[VH]),
    .b_write  (tap_b_write[VH]),
    .b_addr   (tap_b_addr[VH]),
    .b_wdata  (tap_b_wdata[VH]),
    .b_rdata  (tap_b_rdata[VH])
  );

  xpic_sram_2p tap_vv (
    .clk      (clk),
    .scan_en  (scan_en),
    .a_enable (tap_a_enable[VV]),
    .a_addr   (tap_a_addr[VV]),
    .a_data   (tap_a_data[VV]),
    .b_enable (tap_b_enable[VV]),
    .b_write  (tap_b_write[VV]),
    .b_addr   (tap_b_addr[VV]),
    .b_wdata  (tap_b_wdata[VV]),
    .b_rdata  (tap_b_rdata[VV])
  );

  xpic_sram_2p hist_h (
    .clk      (clk),
    .scan_en  (scan_en),
    .a_enable (hist_a_enable[0]),
    .a_addr   (hist_a_addr[0]),
    .a_data   (hist_a_data[0]),
    .b_enable (hist_b_enable[0]),
    .b_write  (hist_b_write[0]),
    .b_addr   (hist_b_addr[0]),
    .b_wdata  (hist_b_wdata[0]),
    .b_rdata  (hist_b_rdata[0])
  );

  xpic_sram_2p hist_v (
    .clk      (clk),
    .scan_en  (scan_en),
    .a_enable (hist_a_enable[1]),
    .a_addr   (hist_a_addr[1]),
    .a_data   (hist_a_data[1]),
    .b_enable (hist_b_enable[1]),
    .b_write  (hist_b_write[1]),
    .b_addr   (hist_b_addr[1]),
    .b_wdata  (hist_b_wdata[1]),
    .b_rdata  (hist_b_rdata[1])
  );

  // Slicers and estimator

  logic        valid_h;
  logic        valid_v;
  logic [11:0] error_h;
  logic [11:0] error_v;
  logic [17:0] extended_h;
  logic [17:0] extended_v;
  logic [24:0] feedback_direct_h_i;
  logic [24:0] feedback_direct_h_q;
  logic [24:0] feedback_all_h_i;
  logic [24:0] feedback_all_h_q;
  logic [24:0] feedback_direct_v_i;
  logic [24:0] feedback_direct_v_q;
  logic [24:0] feedback_all_v_i;
  logic [24:0] feedback_all_v_q;

  xpic_slc u_slc_h (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .accept_q          (accept_q),
    .mode              (symbol_mode),
    .copolar           (symbol_copolar),
    .cross_on          (symbol_cross_on),
    .sum_direct_i      (sum_i[HH]),
    .sum_direct_q      (sum_q[HH]),
    .sum_cross_i       (sum_i[HV]),
    .sum_cross_q       (sum_q[HV]),
    .feedback_direct_i (feedback_direct_h_i),
    .feedback_direct_q (feedback_direct_h_q),
    .feedback_all_i    (feedback_all_h_i),
    .feedback_all_q    (feedback_all_h_q),
    .valid             (valid_h),
    .soft_i            (dec_h_soft_i),
    .soft_q            (dec_h_soft_q),
    .hard_i            (dec_h_hard_i),
    .hard_q            (dec_h_hard_q),
    .error             (error_h),
    .extended          (extended_h)
  );

  xpic_slc u_slc_v (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .accept_q          (accept_q),
    .mode              (symbol_mode),
    .copolar           (symbol_copolar),
    .cross_on          (symbol_cross_on),
    .sum_direct_i      (sum_i[VV]),
    .sum_direct_q      (sum_q[VV]),
    .sum_cross_i       (sum_i[VH]),
    .sum_cross_q       (sum_q[VH]),
    .feedback_direct_i (feedback_direct_v_i),
    .feedback_direct_q (feedback_direct_v_q),
    .feedback_all_i    (feedback_all_v_i),
    .feedback_all_q    (feedback_all_v_q),
    .valid             (valid_v),
    .soft_i            (dec_v_soft_i),
    .soft_q            (dec_v_soft_q),
    .hard_i            (dec_v_hard_i),
    .hard_q            (dec_v_hard_q),
    .error             (error_v),
    .extended          (extended_v)
  );

  assign dec_valid = valid_h;

  logic        snap_valid;
  logic [15:0] snap_symbol;
  logic [511:0] snap_taps;

  xpic_fbm u_fbm (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .clear               (init_clear),
    .accept_q            (accept_q),
    .runup_start_q       (runup_start_q),
    .symbol_index        (symbol_index),
    .symbol_copolar      (symbol_copolar),
    .symbol_fb_freeze    (symbol_fb_freeze),
    .symbol_mu_fb        (symbol_mu_fb),
    .symbol_export       (symbol_export),
    .error_valid         (valid_h),
    .error_h             (error_h),
    .error_v             (error_v),
    .extended_h          (extended_h),
    .extended_v          (extended_v),
    .feedback_direct_h_i (feedback_direct_h_i),
    .feedback_direct_h_q (feedback_direct_h_q),
    .feedback_all_h_i    (feedback_all_h_i),
    .feedback_all_h_q    (feedback_all_h_q),
    .feedback_direct_v_i (feedback_direct_v_i),
    .feedback_direct_v_q (feedback_direct_v_q),
    .feedback_all_v_i    (feedback_all_v_i),
    .feedback_all_v_q    (feedback_all_v_q),
    .snap_valid          (snap_valid),
    .snap_symbol         (snap_symbol),
    .snap_taps           (snap_taps),
    .tap_index           (fb_index),
    .tap_write           (fb_write),
    .tap_wdata           (cmd_wdata),
    .tap_rdata           (fb_rdata)
  );

  xpic_cfx u_cfx (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .clear       (init_clear),
    .snap_valid  (snap_valid),
    .snap_symbol (snap_symbol),
    .snap_taps   (snap_taps),
    .cfx_valid   (cfx_valid),
    .cfx_last    (cfx_last),
    .cfx_data    (cfx_data),
    .cfx_ready   (cfx_ready),
    .snap_skip   (snap_skip)
  );

  // Error monitor

  xpic_mon u_mon (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .valid   (valid_h),
    .error_h (error_h),
    .error_v (error_v),
    .running (running_q),
    .clear   (monitor_clear),
    .k_write (monitor_write),
    .k_wdata (monitor_wdata),
    .k       (monitor_k),
    .count   (monitor_count),
    .sum_h   (monitor_sum_h),
    .sum_v   (monitor_sum_v)
  );

  // Updaters

  if (LMS_LANES == 2) begin : g_lms_shared
    xpic_lms #(
      .LANES (2)
    ) u_lms_h (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .clear       (init_clear),
      .error_valid (valid_h),
      .error       (error_h),
      .rd_en_q     (rd_en_q),
      .rd_tap_q    (rd_tap_q),
      .update      ({pass_update[HV], pass_update[HH]}),
      .mu          (pass_mu),
      .runup       (pass_runup),
      .bank        ({~bank_active[HV], ~bank_active[HH]}),
      .tap         ({tap[HV], tap[HH]}),
      .sample      ({history_v, history_h}),
      .write       ({update_valid[HV], update_valid[HH]}),
      .write_addr  (update_addr[HH]),
      .write_data  (update_data[HH])
    );

    xpic_lms #(
      .LANES (2)
    ) u_lms_v (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .clear       (init_clear),
      .error_valid (valid_v),
      .error       (error_v),
      .rd_en_q     (rd_en_q),
      .rd_tap_q    (rd_tap_q),
      .update      ({pass_update[VH], pass_update[VV]}),
      .mu          (pass_mu),
      .runup       (pass_runup),
      .bank        ({~bank_active[VH], ~bank_active[VV]}),
      .tap         ({tap[VH], tap[VV]}),
      .sample      ({history_h, history_v}),
      .write       ({update_valid[VH], update_valid[VV]}),
      .write_addr  (update_addr[VV]),
      .write_data  (update_data[VV])
    );

    assign update_addr[HV] = update_addr[HH];
    assign update_data[HV] = update_data[HH];
    assign update_addr[VH] = update_addr[VV];
    assign update_data[VH] = update_data[VV];
  end else begin : g_lms
    xpic_lms u_lms_hh (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .clear       (init_clear),
      .error_valid (valid_h),
      .error       (error_h),
      .rd_en_q     (rd_en_q),
      .rd_tap_q    (rd_tap_q),
      .update      (pass_update[HH]),
      .mu          (pass_mu),
      .runup       (pass_runup),
      .bank        (~bank_active[HH]),
      .tap         (tap[HH]),
      .sample      (history_h),
      .write       (update_valid[HH]),
      .write_addr  (update_addr[HH]),
      .write_data  (update_data[HH])
    );

    xpic_lms u_lms_hv (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .clear       (init_clear),
      .error_valid (valid_h),
      .error       (error_h),
      .rd_en_q     (rd_en_q),
      .rd_tap_q    (rd_tap_q),
      .update      (pass_update[HV]),
      .mu          (pass_mu),
      .runup       (pass_runup),
      .bank        (~bank_active[HV]),
      .tap         (tap[HV]),
      .sample      (history_v),
      .write       (update_valid[HV]),
      .write_addr  (update_addr[HV]),
      .write_data  (update_data[HV])
    );

    xpic_lms u_lms_vh (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .clear       (init_clear),
      .error_valid (valid_v),
      .error       (error_v),
      .rd_en_q     (rd_en_q),
      .rd_tap_q    (rd_tap_q),
      .update      (pass_update[VH]),
      .mu          (pass_mu),
      .runup       (pass_runup),
      .bank        (~bank_active[VH]),
      .tap         (tap[VH]),
      .sample      (history_h),
      .write       (update_valid[VH]),
      .write_addr  (update_addr[VH]),
      .write_data  (update_data[VH])
    );

    xpic_lms u_lms_vv (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .clear       (init_clear),
      .error_valid (valid_v),
      .error       (error_v),
      .rd_en_q     (rd_en_q),
      .rd_tap_q    (rd_tap_q),
      .update      (pass_update[VV]),
      .mu          (pass_mu),
      .runup       (pass_runup),
      .bank        (~bank_active[VV]),
      .tap         (tap[VV]),
      .sample      (history_v),
      .write       (update_valid[VV]),
      .write_addr  (update_addr[VV]),
      .write_data  (update_data[VV])
    );
  end

endmodule
