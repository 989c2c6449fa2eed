// FFE lane of one sub-filter. Port A of the tap RAM reads one tap a cycle for
// the filter, and the word read is rounded into a two-stage complex multiply
// and summed in a third stage. Port B takes the updater's writes, the
// initialization and the register ring's tap accesses. A ring read while the
// filter runs is served from the filter's own port A read of that tap, or
// from port B in a cycle that carries no other access.

module xpic_lane #(
  parameter bit MAIN_TAP = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // initialization
  input  logic        init_q,
  input  logic [7:0]  init_count,

  // filter reads
  input  logic        read,
  input  logic        addr_load,
  input  logic [3:0]  addr_tap_next,
  input  logic        addr_bank_next,
  input  logic        accept_q,
  input  logic [19:0] sample_next,

  // updater writes, for the port B registers at the next edge
  input  logic        update_valid,
  input  logic [7:0]  update_addr,
  input  logic [31:0] update_data,

  // register ring
  input  logic        bank_active,
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic        ring_shadow,
  input  logic [3:0]  ring_tap,
  input  logic [31:0] ring_wdata,
  output logic        ring_done,
  output logic [31:0] ring_rdata,

  // tap RAM
  output logic        ram_a_enable,
  output logic [7:0]  ram_a_addr,
  input  logic [31:0] ram_a_data,
  output logic        ram_b_enable,
  output logic        ram_b_write,
  output logic [7:0]  ram_b_addr,
  output logic [31:0] ram_b_wdata,
  input  logic [31:0] ram_b_rdata,

  output logic [31:0] tap,
  output logic [25:0] sum_i,
  output logic [25:0] sum_q
);

  // Port A

  logic [7:0]  a_addr_q;
  logic        read_q;
  logic [3:0]  read_tap_q;
  logic        tap_zero_q;

  logic addr_clk;

  xpic_clock_gate u_gate_addr (
    .clk       (clk),
    .enable    (addr_load),
    .scan_en   (scan_en),
    .gated_clk (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n)
      a_addr_q <= 8'd0;
    else
      a_addr_q <= {3'b000, addr_bank_next, addr_tap_next};
  end

  // Port B

  logic        pending_q;
  logic        ring_write_q;
  logic        ring_shadow_q;
  logic [3:0]  ring_tap_q;
  logic [7:0]  ring_addr;
  logic        a_hit;
  logic        a_catch_q;
  logic        a_done_q;
  logic        b_issued_q;
  logic        b_catch_q;
  logic        b_done_q;
  logic [31:0] b_rdata_q;

  logic        b_en_q;
  logic        b_write_q;
  logic [7:0]  b_addr_q;
  logic [31:0] b_wdata_q;
  logic        b_conflict;
  logic        b_enable;
  logic        b_load;
  logic        ring_try;
  logic [31:0] init_word;

  assign init_word  = (MAIN_TAP && init_count[3:0] == 4'd5) ? 32'h4000_0000 : 32'h0000_0000;
  assign b_conflict = read & ~b_write_q & (a_addr_q == b_addr_q);
  assign b_enable   = b_en_q & ~b_conflict;
  assign b_load     = init_q | update_valid | ring_try | b_en_q;

  logic b_clk;

  xpic_clock_gate u_gate_b (
    .clk       (clk),
    .enable    (b_load),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_en_q    <= 1'b0;
      b_write_q <= 1'b0;
      b_addr_q  <= 8'd0;
      b_wdata_q <= 32'd0;
    end else if (init_q) begin
      b_en_q    <= 1'b1;
      b_write_q <= 1'b1;
      b_addr_q  <= init_count;
      b_wdata_q <= init_word;
    end else if (update_valid) begin
      b_en_q    <= 1'b1;
      b_write_q <= 1'b1;
      b_addr_q  <= update_addr;
      b_wdata_q <= update_data;
    end else if (ring_try) begin
      b_en_q    <= 1'b1;
      b_write_q <= ring_write_q;
      b_addr_q  <= ring_addr;
      b_wdata_q <= ring_wdata;
    end else begin
      b_en_q <= 1'b0;
    end
  end

  // RAM ports
  assign ram_a_enable = read;
  assign ram_a_addr   = a_addr_q;
  assign ram_b_enable = b_enable;
  assign ram_b_write  = b_write_q;
  assign ram_b_addr   = b_addr_q;
  assign ram_b_wdata  = b_wdata_q;

  // tap capture at the RAM pins
  logic read_clk;

  xpic_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (read | read_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q     <= 1'b0;
      read_tap_q <= 4'd0;
    end else begin
      read_q     <= read;
      read_tap_q <= a_addr_q[3:0];
    end
  end

  logic tap_clk;

  xpic_clock_gate u_gate_tap (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk)
    tap <= ram_a_data;

  // Multiply and accumulate

  logic        accept_qq;
  logic        m1_go;
  logic        m1_valid;
  logic        m1_first;
  logic        m2_valid;
  logic        m2_first;
  logic [3:0]  fresh_tap_q;
  logic        fresh_q;

  logic [19:0]        sample;
  logic signed [11:0] tap_i;
  logic signed [11:0] tap_q;
  logic signed [9:0]  sample_i;
  logic signed [9:0]  sample_q;
  logic signed [21:0] product_ii;
  logic signed [21:0] product_qq;
  logic signed [21:0] product_iq;
  logic signed [21:0] product_qi;
  logic signed [22:0] term_i;
  logic signed [22:0] term_q;

  // the tap word just captured, and the wait of tap 0 for its sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_q     <= 1'b0;
      fresh_tap_q <= 4'd0;
      accept_qq   <= 1'b0;
      tap_zero_q  <= 1'b0;
    end else begin
      fresh_q     <= read_q;
      accept_qq   <= accept_q;
      if (read_q)
        fresh_tap_q <= read_tap_q;
      if (read_q)
        tap_zero_q <= (read_tap_q == 4'd0);
      else if (accept_qq)
        tap_zero_q <= 1'b0;
    end
  end

  assign m1_go = (fresh_q & (fresh_tap_q != 4'd0)) | (accept_qq & tap_zero_q);

  // The sample line feeds both lanes of a column, so each lane keeps its own
  // copy of the operand and loads it only for its own products. A stopped lane
  // then holds both multiplier inputs.
  logic sample_load;
  logic sample_clk;

  assign sample_load = (read_q & (read_tap_q != 4'd0)) | (accept_q & (read_q | tap_zero_q));

  xpic_clock_gate u_gate_sample (
    .clk       (clk),
    .enable    (sample_load),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk)
    sample <= sample_next;

  assign tap_i    = round_tap(tap[31:16]);
  assign tap_q    = round_tap(tap[15:0]);
  assign sample_i = sample[19:10];
  assign sample_q = sample[9:0];

  function automatic logic signed [11:0] round_tap(input logic signed [15:0] word);
    logic signed [12:0] rounded;
    rounded = 13'((17'(word) + 17'sd8) >>> 4);
    if (rounded > 13'sd2047)
      round_tap = 12'sd2047;
    else
      round_tap = rounded[11:0];
  endfunction

  // first multiply stage: rounded tap times sample
  logic m1_clk;

  xpic_clock_gate u_gate_m1 (
    .clk       (clk),
    .enable    (m1_go),
    .scan_en   (scan_en),
    .gated_clk (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    product_ii <= tap_i * sample_i;
    product_qq <= tap_q * sample_q;
    product_iq <= tap_i * sample_q;
    product_qi <= tap_q * sample_i;
  end

  // second multiply stage: complex sum
  logic m2_clk;

  xpic_clock_gate u_gate_m2 (
    .clk       (clk),
    .enable    (m1_valid),
    .scan_en   (scan_en),
    .gated_clk (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    term_i <= 23'(product_ii) - 23'(product_qq);
    term_q <= 23'(product_iq) + 23'(product_qi);
  end

  // accumulate, restarting at tap 11
  logic acc_clk;

  xpic_clock_gate u_gate_acc (
    .clk       (clk),
    .enable    (m2_valid),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (m2_first) begin
      sum_i <= 26'(term_i);
      sum_q <= 26'(term_q);
    end else begin
      sum_i <= sum_i + 26'(term_i);
      sum_q <= sum_q + 26'(term_q);
    end
  end

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_first <= 1'b0;
      m2_valid <= 1'b0;
      m2_first <= 1'b0;
    end else begin
      m1_valid <= m1_go;
      m1_first <= fresh_q & (fresh_tap_q == 4'd11);
      m2_valid <= m1_valid;
      m2_first <= m1_first;
    end
  end

  // Register ring

  assign ring_addr = {3'b000, bank_active ^ ring_shadow_q, ring_tap_q};
  assign a_hit     = pending_q & ~ring_write_q & read & (a_addr_q == ring_addr);
  assign ring_try  = pending_q & ~a_hit & ~b_issued_q & ~b_catch_q & ~init_q & ~update_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q     <= 1'b0;
      ring_write_q  <= 1'b0;
      ring_shadow_q <= 1'b0;
      ring_tap_q    <= 4'd0;
      a_catch_q     <= 1'b0;
      a_done_q      <= 1'b0;
      b_issued_q    <= 1'b0;
      b_catch_q     <= 1'b0;
      b_done_q      <= 1'b0;
    end else begin
      if (ring_request) begin
        pending_q     <= 1'b1;
        ring_write_q  <= ring_write;
        ring_shadow_q <= ring_shadow;
        ring_tap_q    <= ring_tap;
      end else if (a_hit || (b_issued_q && b_enable)) begin
        pending_q <= 1'b0;
      end
      a_catch_q  <= a_hit;
      a_done_q   <= a_catch_q;
      b_issued_q <= ring_try;
      b_catch_q  <= b_issued_q & b_enable;
      b_done_q   <= b_catch_q;
    end
  end

  logic b_rdata_clk;

  xpic_clock_gate u_gate_b_rdata (
    .clk       (clk),
    .enable    (b_catch_q),
    .scan_en   (scan_en),
    .gated_clk (b_rdata_clk)
  );

  always_ff @(posedge b_rdata_clk)
    b_rdata_q <= ram_b_rdata;

  assign ring_done  = a_done_q | b_done_q;
  assign ring_rdata = a_done_q ? tap : b_rdata_q;

endmodule
