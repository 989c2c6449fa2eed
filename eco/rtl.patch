diff --git a/design.json b/design.json
index 0b098f8..01cbd0e 100644
--- a/design.json
+++ b/design.json
@@ -17,6 +17,7 @@
     "rtl/xpic_fbm_lane.sv",
     "rtl/xpic_fbm.sv",
     "rtl/xpic_regs.sv",
+    "rtl/xpic_mon.sv",
     "rtl/xpic.sv"
   ],
   "inc": [],
diff --git a/rtl/files.f b/rtl/files.f
index d6f2de0..35709ff 100644
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -14,4 +14,5 @@ rtl/xpic_fbm_div.sv
 rtl/xpic_fbm_lane.sv
 rtl/xpic_fbm.sv
 rtl/xpic_regs.sv
+rtl/xpic_mon.sv
 rtl/xpic.sv
diff --git a/rtl/xpic.sv b/rtl/xpic.sv
index c1ea250..7c2529f 100644
--- a/rtl/xpic.sv
+++ b/rtl/xpic.sv
@@ -114,6 +114,13 @@ module xpic #(
   logic [3:0]  fb_index;
   logic        fb_write;
   logic [31:0] fb_rdata;
+  logic        monitor_clear;
+  logic        monitor_write;
+  logic [3:0]  monitor_wdata;
+  logic [3:0]  monitor_k;
+  logic [7:0]  monitor_count;
+  logic [26:0] monitor_sum_h;
+  logic [26:0] monitor_sum_v;
 
   xpic_regs u_regs (
     .clk              (clk),
@@ -137,6 +144,13 @@ module xpic #(
     .fb_freeze        (fb_freeze),
     .mu_fb            (mu_fb),
     .export_interval  (export_interval),
+    .monitor_clear    (monitor_clear),
+    .monitor_write    (monitor_write),
+    .monitor_wdata    (monitor_wdata),
+    .monitor_k        (monitor_k),
+    .monitor_count    (monitor_count),
+    .monitor_sum_h    (monitor_sum_h),
+    .monitor_sum_v    (monitor_sum_v),
     .init_q           (init_q),
     .running_q        (running_q),
     .accept           (accept),
@@ -706,6 +720,25 @@ module xpic #(
     .snap_skip   (snap_skip)
   );
 
+  // Error monitor
+
+  xpic_mon u_mon (
+    .clk     (clk),
+    .rst_n   (core_rst_n),
+    .scan_en (scan_en),
+    .valid   (valid_h),
+    .error_h (error_h),
+    .error_v (error_v),
+    .running (running_q),
+    .clear   (monitor_clear),
+    .k_write (monitor_write),
+    .k_wdata (monitor_wdata),
+    .k       (monitor_k),
+    .count   (monitor_count),
+    .sum_h   (monitor_sum_h),
+    .sum_v   (monitor_sum_v)
+  );
+
   // Updaters
 
   if (LMS_LANES == 2) begin : g_lms_shared
diff --git a/rtl/xpic_mon.sv b/rtl/xpic_mon.sv
new file mode 100644
index 0000000..57e144b
--- /dev/null
+++ b/rtl/xpic_mon.sv
@@ -0,0 +1,155 @@
+// Error monitor of both polarizations. Every decision that leaves the slicers
+// while the equalizer runs adds eI*eI + eQ*eQ of its error to a sum for
+// H and one for V, squared in one cycle and accumulated in the next. At the
+// last symbol of a window of 2**k decisions both sums go to the result
+// registers and the window count steps. A clear drops the window in progress
+// and keeps the results.
+
+module xpic_mon (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+
+  input  logic        valid,
+  input  logic [11:0] error_h,
+  input  logic [11:0] error_v,
+  input  logic        running,
+  input  logic        clear,
+  input  logic        k_write,
+  input  logic [3:0]  k_wdata,
+
+  output logic [3:0]  k,
+  output logic [7:0]  count,
+  output logic [26:0] sum_h,
+  output logic [26:0] sum_v
+);
+
+  // squares
+  logic        counted;
+  logic        square_valid;
+  logic [11:0] square_h;
+  logic [11:0] square_v;
+
+  function automatic logic [11:0] energy(input logic [11:0] error);
+    logic signed [11:0] error_i;
+    logic signed [11:0] error_q;
+    error_i = 12'(signed'(error[11:6]));
+    error_q = 12'(signed'(error[5:0]));
+    energy  = 12'(error_i * error_i + error_q * error_q);
+  endfunction
+
+  assign counted = valid & running;
+
+  logic square_clk;
+
+  xpic_clock_gate u_gate_square (
+    .clk       (clk),
+    .enable    (counted | square_valid),
+    .scan_en   (scan_en),
+    .gated_clk (square_clk)
+  );
+
+  always_ff @(posedge square_clk or negedge rst_n) begin
+    if (!rst_n)
+      square_valid <= 1'b0;
+    else
+      square_valid <= counted & ~clear;
+  end
+
+  always_ff @(posedge square_clk) begin
+    square_h <= energy(error_h);
+    square_v <= energy(error_v);
+  end
+
+  // window
+  logic [14:0] position;
+  logic [14:0] last_position;
+  logic [25:0] accumulator_h;
+  logic [25:0] accumulator_v;
+  logic [26:0] total_h;
+  logic [26:0] total_v;
+  logic        window_end;
+  logic        restart;
+
+  assign last_position = 15'h7FFF >> (4'd15 - k);
+  assign window_end    = square_valid & (position == last_position);
+  assign restart       = clear | window_end;
+  assign total_h       = 27'(accumulator_h) + 27'(square_h);
+  assign total_v       = 27'(accumulator_v) + 27'(square_v);
+
+  // A clear opens the gate only while the window holds symbols, because
+  // clearing an empty one changes nothing. The accumulators are zero whenever
+  // the position is.
+  logic window_clk;
+
+  xpic_clock_gate u_gate_window (
+    .clk       (clk),
+    .enable    (square_valid | (clear & (|position))),
+    .scan_en   (scan_en),
+    .gated_clk (window_clk)
+  );
+
+  always_ff @(posedge window_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      position      <= 15'd0;
+      accumulator_h <= 26'd0;
+      accumulator_v <= 26'd0;
+    end else if (restart) begin
+      position      <= 15'd0;
+      accumulator_h <= 26'd0;
+      accumulator_v <= 26'd0;
+    end else begin
+      position      <= position + 15'd1;
+      accumulator_h <= total_h[25:0];
+      accumulator_v <= total_v[25:0];
+    end
+  end
+
+  // results
+  logic result_clk;
+
+  xpic_clock_gate u_gate_result (
+    .clk       (clk),
+    .enable    (window_end & ~clear),
+    .scan_en   (scan_en),
+    .gated_clk (result_clk)
+  );
+
+  always_ff @(posedge result_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count <= 8'd0;
+      sum_h <= 27'd0;
+      sum_v <= 27'd0;
+    end else begin
+      count <= count + 8'd1;
+      sum_h <= total_h;
+      sum_v <= total_v;
+    end
+  end
+
+  // Window length. We keep the low three bits of k (8 to 15) with bit 2
+  // inverted, so that the reset value of 12 is all zeros like every other
+  // register on a gated clock.
+  logic [2:0] k_code;
+
+  logic k_clk;
+
+  xpic_clock_gate u_gate_k (
+    .clk       (clk),
+    .enable    (k_write),
+    .scan_en   (scan_en),
+    .gated_clk (k_clk)
+  );
+
+  always_ff @(posedge k_clk or negedge rst_n) begin
+    if (!rst_n)
+      k_code <= 3'd0;
+    else if (k_wdata[3])
+      k_code <= {~k_wdata[2], k_wdata[1:0]};
+    else
+      k_code <= 3'b100;
+  end
+
+  assign k = {1'b1, ~k_code[2], k_code[1:0]};
+
+endmodule
diff --git a/rtl/xpic_regs.sv b/rtl/xpic_regs.sv
index 7ae61e0..8f5e2c4 100644
--- a/rtl/xpic_regs.sv
+++ b/rtl/xpic_regs.sv
@@ -31,6 +31,15 @@ module xpic_regs (
   output logic [3:0]  mu_fb,
   output logic [15:0] export_interval,
 
+  // error monitor
+  output logic        monitor_clear,
+  output logic        monitor_write,
+  output logic [3:0]  monitor_wdata,
+  input  logic [3:0]  monitor_k,
+  input  logic [7:0]  monitor_count,
+  input  logic [26:0] monitor_sum_h,
+  input  logic [26:0] monitor_sum_v,
+
   // state of the core
   input  logic        init_q,
   input  logic        running_q,
@@ -62,6 +71,9 @@ module xpic_regs (
   localparam logic [6:0]  ADDR_STATUS  = 7'h03;
   localparam logic [6:0]  ADDR_SYMBOLS = 7'h04;
   localparam logic [6:0]  ADDR_BANKS   = 7'h05;
+  localparam logic [6:0]  ADDR_MONITOR = 7'h06;
+  localparam logic [6:0]  ADDR_ERROR_H = 7'h07;
+  localparam logic [6:0]  ADDR_ERROR_V = 7'h08;
   localparam logic [6:0]  ADDR_ID      = 7'h0F;
   localparam logic [31:0] ID_VALUE     = 32'h5850_4943;
 
@@ -211,6 +223,11 @@ module xpic_regs (
   assign stamp_slicer = init_start ? 16'd0 : symbols[15:0] + {15'd0, accept};
   assign stamp_pass   = init_start ? 16'd0 : stamp_slicer + {15'd0, running_q & ~accept & ~disabling};
 
+  // error monitor
+  assign monitor_write = cmd_valid & cmd_write & (cmd_addr == ADDR_MONITOR);
+  assign monitor_wdata = cmd_wdata[3:0];
+  assign monitor_clear = disabling | init_start | monitor_write;
+
   // read data
   logic [31:0] register_data;
 
@@ -222,6 +239,9 @@ module xpic_regs (
       ADDR_STATUS:  register_data = {22'd0, running_q, init_q, 4'd0, sticky_q};
       ADDR_SYMBOLS: register_data = symbols;
       ADDR_BANKS:   register_data = {28'd0, bank_active};
+      ADDR_MONITOR: register_data = {16'd0, monitor_count, 4'd0, monitor_k};
+      ADDR_ERROR_H: register_data = {monitor_count[4:0], monitor_sum_h};
+      ADDR_ERROR_V: register_data = {monitor_count[4:0], monitor_sum_v};
       ADDR_ID:      register_data = ID_VALUE;
       default:      register_data = 32'd0;
     endcase
