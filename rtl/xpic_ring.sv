// Register ring node and its crossing to the core. The 40-bit segment shifts
// while ring_frame is high and executes at the first edge with ring_frame low.
// A command crosses to the core as a four-phase request and acknowledge, and
// the answer is loaded into the segment for the next frame to carry out. A
// frame that starts before the answer is back is early and answered as such.
// After a ring reset the node waits for ring_frame low before it shifts, so
// the rest of an interrupted frame is discarded.

module xpic_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ring_frame,
  input  logic        ring_in,
  output logic        ring_out,

  input  logic        clk,
  input  logic        core_rst_n,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [6:0]  cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        rsp_valid,
  input  logic        rsp_refused,
  input  logic [31:0] rsp_data
);

  localparam logic [39:0] ERROR_ANSWER = {8'b1010_0000, 32'hDEAD_C0DE};
  localparam logic [39:0] EARLY_ANSWER = {8'b1101_0000, 32'h0000_0000};

  // Ring domain

  logic        ring_rst_sync_n;
  logic        ack_ring;
  logic        core_down_ring;
  logic        armed;
  logic        shifting;
  logic        frame_last;
  logic        early;
  logic        req;
  logic        settling;
  logic [39:0] segment;
  logic        segment_clk;
  logic        request_clk;
  logic        execute;
  logic        idle;
  logic        start;
  logic        answer_ready;
  logic        load_answer;

  logic        core_down;
  logic        ack;
  logic        answer_refused;
  logic [31:0] answer_data;

  xpic_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_rst_sync_n)
  );

  // The acknowledge and the core's state read high after a ring reset, so
  // that no request is raised before the core side is seen idle.
  xpic_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (ack),
    .q     (ack_ring)
  );

  xpic_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_core_down (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (core_down),
    .q     (core_down_ring)
  );

  assign shifting     = ring_frame & armed;
  assign execute      = frame_last & ~ring_frame;
  assign idle         = ~req & ~settling;
  assign start        = execute & idle & ~early & ~core_down_ring;
  assign answer_ready = req & (ack_ring | core_down_ring);
  assign load_answer  = answer_ready & ~ring_frame;

  // Frame tracking and handshake
  // An answer that comes back while a frame shifts is dropped together with
  // the request, so a late answer never overwrites an incoming command.
  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      armed      <= 1'b0;
      frame_last <= 1'b0;
      early      <= 1'b0;
      req        <= 1'b0;
      settling   <= 1'b1;
    end else begin
      frame_last <= shifting;

      if (!ring_frame)
        armed <= 1'b1;

      if (execute)
        early <= 1'b0;
      else if (shifting && req)
        early <= 1'b1;

      if (start)
        req <= 1'b1;
      else if (answer_ready)
        req <= 1'b0;

      if (answer_ready)
        settling <= 1'b1;
      else if (!ack_ring)
        settling <= 1'b0;
    end
  end

  // Segment
  xpic_clock_gate u_gate_segment (
    .clk       (ring_clk),
    .enable    (shifting | execute | load_answer),
    .scan_en   (scan_en),
    .gated_clk (segment_clk)
  );

  always_ff @(posedge segment_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      segment <= '0;
    end else if (shifting) begin
      segment <= {segment[38:0], ring_in};
    end else if (execute) begin
      if (early || !idle)
        segment <= EARLY_ANSWER;
      else if (core_down_ring)
        segment <= ERROR_ANSWER;
      else
        segment[39] <= 1'b0;
    end else if (ack_ring) begin
      segment <= {1'b1, answer_refused, 6'b0, answer_data};
    end else begin
      segment <= ERROR_ANSWER;
    end
  end

  assign ring_out = segment[39];

  // Held request word, no reset
  xpic_clock_gate u_gate_request (
    .clk       (ring_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cmd_write <= segment[39];
    cmd_addr  <= segment[38:32];
    cmd_wdata <= segment[31:0];
  end

  // Core domain

  logic req_core;
  logic busy;
  logic accept;
  logic answer_clk;

  // The request reads high after a core reset, so that a request raised
  // before the reset is never taken for a new one.
  xpic_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_req (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (req),
    .q     (req_core)
  );

  assign accept = req_core & ~core_down & ~busy & ~ack;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_down <= 1'b1;
      busy      <= 1'b0;
      ack       <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= accept;

      if (!req_core)
        core_down <= 1'b0;

      if (accept)
        busy <= 1'b1;
      else if (rsp_valid)
        busy <= 1'b0;

      if (busy && rsp_valid)
        ack <= 1'b1;
      else if (!req_core)
        ack <= 1'b0;
    end
  end

  // Held answer word, no reset
  xpic_clock_gate u_gate_answer (
    .clk       (clk),
    .enable    (busy & rsp_valid),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_refused <= rsp_refused;
    answer_data    <= rsp_data;
  end

endmodule
