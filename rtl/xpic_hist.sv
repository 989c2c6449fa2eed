// Sample history of one polarization for the updaters: one write a symbol on
// port B, one read a cycle on port A

module xpic_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        init_q,
  input  logic [7:0]  init_count,

  input  logic        read,
  input  logic        addr_load,
  input  logic [3:0]  addr_next,
  output logic [19:0] sample,

  input  logic        smp_valid_q,
  input  logic        accept_q,
  input  logic [19:0] pin_sample,
  input  logic [3:0]  write_addr,

  // history RAM
  output logic        ram_a_enable,
  output logic [7:0]  ram_a_addr,
  input  logic [31:0] ram_a_data,
  output logic        ram_b_enable,
  output logic        ram_b_write,
  output logic [7:0]  ram_b_addr,
  output logic [31:0] ram_b_wdata,
  input  logic [31:0] ram_b_rdata
);

  // port A
  logic [3:0]  a_addr_q;
  logic        read_q;

  logic addr_clk;

  xpic_clock_gate u_gate_addr (
    .clk       (clk),
    .enable    (addr_load),
    .scan_en   (scan_en),
    .gated_clk (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n)
      a_addr_q <= 4'd0;
    else
      a_addr_q <= addr_next;
  end

  // port B: initialization, then the accepted sample
  logic        b_init_q;
  logic [7:0]  b_addr_q;
  logic [31:0] b_wdata_q;

  logic b_clk;

  xpic_clock_gate u_gate_b (
    .clk       (clk),
    .enable    (init_q | b_init_q | smp_valid_q),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_init_q  <= 1'b0;
      b_addr_q  <= 8'd0;
      b_wdata_q <= 32'd0;
    end else if (init_q) begin
      b_init_q  <= 1'b1;
      b_addr_q  <= init_count;
      b_wdata_q <= 32'd0;
    end else begin
      b_init_q  <= 1'b0;
      b_addr_q  <= {4'd0, write_addr};
      b_wdata_q <= {6'd0, pin_sample[19:10], 6'd0, pin_sample[9:0]};
    end
  end

  // RAM ports
  assign ram_a_enable = read;
  assign ram_a_addr   = {4'd0, a_addr_q};
  assign ram_b_enable = b_init_q | accept_q;
  assign ram_b_write  = 1'b1;
  assign ram_b_addr   = b_addr_q;
  assign ram_b_wdata  = b_wdata_q;

  // sample capture at the RAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_q <= 1'b0;
    else
      read_q <= read;
  end

  logic sample_clk;

  xpic_clock_gate u_gate_sample (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk)
    sample <= {ram_a_data[25:16], ram_a_data[9:0]};

endmodule
