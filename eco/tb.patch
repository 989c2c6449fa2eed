diff --git a/design.json b/design.json
index 0b098f8..253800c 100644
--- a/design.json
+++ b/design.json
@@ -64,7 +64,8 @@
       "+test=resets",
       "+test=ring",
       "+test=export",
-      "+test=extremes"
+      "+test=extremes",
+      "+test=monitor"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/README.rst b/tb/README.rst
index d09d49c..29e53ba 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,7 +8,9 @@ its own. Each run replays a vector set from tests/cases/, written by
 ``python3 model/gen_cases.py``: a schedule of samples at absolute ``clk``
 cycles, a schedule of ring frames at absolute ``ring_clk`` edges, and what the
 model expects back (decisions, snapshot frames and ring answers). The file
-formats are in tests/cases/README.rst.
+formats are in tests/cases/README.rst. The testbench takes the vector sets
+from tests/cases/ unless the define ``XPIC_CASES`` names another folder, which
+is how a patched copy of the sources runs its own.
 
 The clock ``clk`` runs at the period given by ``+period_ns`` (7.5 ns if
 absent) and ``ring_clk`` at 50 ns, so the two are not related by a whole
@@ -18,6 +20,14 @@ of back-to-back traffic executes 4 to 5 cycles after a sample, so the write
 takes effect between the start of the next pass and the next sample, and its
 write stamp must name the symbols at which the model changed.
 
+The error monitor adds a decision two edges after it leaves the slicers, so a
+read or a write of its registers near the end of a window can meet it. The
+generator places every monitor read and every write of ``MONITOR`` in traffic
+so that the core takes it midway between two decisions, and it stops with an
+error if a read, or a write that clears the window, that must have a single
+answer comes within a few edges of a window end. The reads and writes that the
+monitor run places at a window end on purpose accept either outcome.
+
 A few phases need the exact edge at which a write takes effect, which the
 specifications bound but do not give. In the testbench it is the third clk edge
 after the first one that follows the frame's execute edge. Each run that relies
@@ -42,9 +52,14 @@ Every run checks the following, and ends with ``BENCH PASS`` or
   and every other one must;
 - every ring answer that the schedule gives an expectation for, including
   the write stamps;
+- the monitor's ``MONITOR``, ``ERROR_H`` and ``ERROR_V`` as the model has
+  them when the core takes each read; after an event whose outcome is left
+  open, every read that depends on it must show the outcome that the first
+  one showed;
 - idle outputs while ``rst_n`` is low, ``ring_out`` low while ``ring_rst_n``
   is low, and quiet stretches where asked;
-- a watchdog on the cycle count and on simulated time.
+- a watchdog on the cycle count, and one on simulated time at twice the
+  run's length.
 
 Each run prints ``FIGURE latency_cycles`` (worst latency over the run). The
 workload also prints ``FIGURE cycles_per_symbol`` (cycles between its first
@@ -67,25 +82,31 @@ Runs
      - precoding with the exporter on and one symbol every 12 cycles for 1820
        symbols; all 48 FFE taps in use are read over the ring during the
        traffic and each value is checked against the model's taps of the
-       symbols the read can see; gives the activity for full-load power
+       symbols the read can see; the monitor, with windows of 256 symbols,
+       read after its first window and after the drain; gives the activity
+       for full-load power
      - 1, 2
    * - ``idle``
      - 4000 cycles with ``smp_valid`` low and the equalizer enabled between
        two stretches of traffic, which must continue bit-exact; gives the
        window for idle power; then all 48 FFE taps in use read while every
-       lane waits for its sample, which port B serves
+       lane waits for its sample, which port B serves; a monitor window of
+       256 symbols, started in the first stretch of traffic, that ends in the
+       second
      - 2
    * - ``copolar``
      - the workload's stream and tap reads with co-polar-only set and nonzero
        cross taps; the cross banks never swap; four cross taps read in 150
        more symbols of traffic after the measured stream, and all 48 taps in
-       use after the drain, with the cross lanes stopped; gives the activity
-       for co-polar-only power
+       use after the drain, with the cross lanes stopped; the workload's
+       monitor reads, and the monitor once more after the disable; gives the
+       activity for co-polar-only power
      - 2
    * - ``training``
      - training mode (decision feedback, the n+3 rule of both loops) until
        the model's decisions equal the symbols sent, then precoding and
-       back, each switch placed against back-to-back traffic
+       back, each switch placed against back-to-back traffic; monitor windows
+       of 256 symbols across both switches and the disable
      - 6
    * - ``settings``
      - FFE freeze, feedback freeze, both step sizes, co-polar-only and mode
@@ -137,6 +158,22 @@ Runs
        errors, FFE and feedback updates, modulo counts at both ends, slicer
        inputs exactly on the modulo edges, step sizes 4 and 15
      -
+   * - ``monitor``
+     - the error monitor: defaults, and ``k`` as stored (below 8 reads 8, the
+       count read only); ``MONITOR`` written in mid-window; a read as a window
+       ends; ``MONITOR``, a disable and an initialization each at one of the
+       two edges after a window's last decision, with every later read
+       showing one outcome; ``MONITOR`` written at the second of those edges
+       once a stamp has pinned the edge of writes, which must discard the
+       window; a disable and an initialization in traffic, whose decision
+       under way is not counted; FFE freeze, feedback freeze, co-polar-only
+       and training counted as usual; a ring reset and a refused write of tap
+       ``0x56`` in mid-window; three core resets in mid-window, each followed
+       by a read that the core takes at the first ring edge it answers; the
+       first window after a reset at the default 4,096 symbols; a window of
+       2^15 symbols whose sums reach 2^26; the window count wrapping past 255
+       (106,408 symbols, about 16 s in Verilator)
+     -
 
 The runs are given to sign-off as ``+test=NAME``, one plusargs entry each,
 and take their vectors from tests/cases/NAME/. The commands that run them in
@@ -149,9 +186,10 @@ Sign-off measures power over a window of the workload, copolar and idle runs,
 and each window is named by two figures that its run prints, so it follows the
 vectors when they move. The workload and copolar runs measure one stream: the
 same back-to-back symbols from one transmitter seed, precoding, step sizes
-``0x0509``, a snapshot every 64 symbols, and the same 48 tap reads from symbol
-400 on. Only the co-polar-only bit of ``CTRL`` differs, so the ratio of the two
-powers compares like with like. The copolar run also starts from nonzero cross
+``0x0509``, a snapshot every 64 symbols, the same three monitor reads from
+symbol 260 on and the same 48 tap reads from symbol 400 on. Only the
+co-polar-only bit of ``CTRL`` differs, so the ratio of the two powers compares
+like with like. The copolar run also starts from nonzero cross
 taps, which its stopped lanes must keep.
 
 The stream marks enclose whole symbol periods, from the edge at which the
@@ -159,7 +197,9 @@ first sample is driven to the edge at which the one after the last would be.
 Start-up, settling, the drain and the reads that check the result afterwards
 all fall outside the window. The copolar run makes its four cross-tap reads in
 traffic that continues after the end mark, and the generator fails if one of
-them would start inside the window.
+them would start inside the window. The idle run writes ``MONITOR`` in its
+first stretch of traffic and reads the monitor only in the second and after
+it, so its quiet stretch has no ring traffic.
 
 Mutants
 =======
@@ -289,6 +329,49 @@ In an earlier seed 2 draw a release of the core reset through the synchronizer
 in test mode survived as well. The resets run now reads the status at the edge
 that tells the two apart, and the current draw catches it there.
 
+Error monitor
+-------------
+
+The error monitor of release 1.2 was checked on the patched copy that ``make
+eco-src`` writes, with sign-off's draws of seeds 1 to 5 and with 23 mutants of
+``xpic_mon``, of the new decode in ``xpic_regs`` and of the monitor's hookup
+in ``xpic``, written by hand and run through every run of the testbench. The
+draws put 11 mutants into the new code and caught all but one. The hand
+mutants were all caught but two. The monitor run now answers those three.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 70
+
+   * - survivor (draw)
+     - answer
+   * - ``~clear`` stuck at 1 in the enable of ``u_mon.u_gate_result`` (seed
+       4, and by hand)
+     - A write at the second edge after a window's last decision leaves no
+       longer stops the results, so the window completes. The ring may see
+       either outcome, so the edge writes accept both, but the monitor run
+       also writes ``MONITOR`` at that edge after a stamp has pinned the edge
+       at which writes take effect, and then expects the window discarded
+       and the count unchanged.
+   * - ``MONITOR`` decoded from address bits 3:0 alone (by hand)
+     - A write at ``0x16``, ``0x26`` and so on up to ``0x76`` writes ``k``
+       and discards the window as well. The monitor run makes a refused
+       write of shadow tap ``0x56`` with ``0xD`` in the middle of a window,
+       and reads ``k`` at 8 and the window's sums afterwards.
+
+The monitor run passes symbol 65,535 with the export interval at 0, so it
+also catches the zero-interval mutant of the odd-symbol divider at the top
+level (seed 2).
+
+Every other survivor of these draws lies in release 1.1's code. Seeds 1 and 2
+leave the ones listed above. Seed 3 leaves ``~init_start`` stuck at 1 in
+``u_seq.init_clear``, ``round_valid & round_on`` stuck at 1 in
+``u_fbm.u_lane_h.use_write`` and ``tap_go`` stuck at 1 in
+``u_regs.tap_wait_q``. Seed 4 leaves four over all modules and two in the
+control logic. Seed 5 leaves seven over all modules, so it catches only 23 of
+30 there, under the bar of 26, and release 1.1 leaves the same seven with
+that seed. These survivors have no answer yet.
+
 What is not checked
 ===================
 
@@ -304,6 +387,15 @@ not yet on the pins. The scan ports are left alone (``scan_en`` low,
 ``scan_out`` unread), and ``test_mode`` is raised only around the resets in the
 resets run.
 
+The monitor's clock gates are not watched by the testbench. ``xpic_quiet_tb``,
+whose watcher is bound into every clock gate, passes on the patched copy
+(``tools/unit_sim.sh --rtl build/eco/src/rtl xpic_quiet_tb``), but ``make
+unit`` runs it on rtl/ alone. The hand mutants of the monitor are not kept in
+tests/cases/mutants, because ``make test-unit-mutants`` applies those patches
+to rtl/, which has no monitor, and runs unit testbenches only. Which of the
+two outcomes a write at a window end takes is checked only where the run has
+pinned the edge at which writes take effect.
+
 The ring frames are placed for ``clk`` at 7.5 ns, so another period runs the
 same schedule but may put a setting change on the other side of a pass start.
 The generator writes the vectors for the ``LMS_LANES`` that the top level sets
diff --git a/tb/xpic_tb.sv b/tb/xpic_tb.sv
index 43fcb9e..affbd89 100644
--- a/tb/xpic_tb.sv
+++ b/tb/xpic_tb.sv
@@ -1,11 +1,15 @@
 // Self-checking top-level testbench of xpic; runs are selected with +test=NAME
 `timescale 1ns/1ps
 
+`ifndef XPIC_CASES
+`define XPIC_CASES "tests/cases/"
+`endif
+
 module xpic_tb;
 
-  localparam int STIM_WORDS  = 65536;
+  localparam int STIM_WORDS  = 131072;
   localparam int RING_WORDS  = 8192;
-  localparam int DEC_WORDS   = 16384;
+  localparam int DEC_WORDS   = 262144;
   localparam int FRAME_WORDS = 17 * 512;
   localparam int TAP_WORDS   = 16384;
   localparam int MAX_ERRORS  = 20;
@@ -110,7 +114,7 @@ module xpic_tb;
       $display("BENCH FAIL");
       $finish;
     end
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {`XPIC_CASES, test_name, "/"};
     for (int i = 0; i < 8; i++)
       run_info[i] = 32'hFFFFFFFF;
     $readmemh({folder, "run.hex"}, run_info);
@@ -147,8 +151,10 @@ module xpic_tb;
     end
   end
 
+  // twice the run's length, once the vectors are read
   initial begin
-    #5ms;
+    #1;
+    #(2.0 * period_ns * (watchdog > 0 ? watchdog : 500000));
     fail("watchdog: simulated time limit");
     finish_run();
   end
@@ -452,6 +458,7 @@ module xpic_tb;
 
   // ring schedule
   logic [39:0] received;
+  logic second_word = 1'b0;
   int executed_count = 0;
   int previous = -1;
   int previous_executed = 0;
@@ -502,11 +509,19 @@ module xpic_tb;
            fail($sformatf("ring command %0d (%02h %08h): answer %02h %08h, expected %02h %08h or the error value",
                           op, ring[8 * op + 2][7:0], ring[8 * op + 3], status, data, rule[7:0],
                           expected));
-      4: if ((status & status_mask[7:0]) !== (rule[7:0] & status_mask[7:0])
-             || (data !== expected && data !== data_mask))
-           fail($sformatf("ring command %0d (%02h %08h): answer %02h %08h, expected %02h with %08h or %08h",
+      4: begin
+        if ((status & status_mask[7:0]) !== (rule[7:0] & status_mask[7:0])
+            || (data !== expected && data !== data_mask))
+          fail($sformatf("ring command %0d (%02h %08h): answer %02h %08h, expected %02h with %08h or %08h",
+                         op, ring[8 * op + 2][7:0], ring[8 * op + 3], status, data, rule[7:0],
+                         expected, data_mask));
+        second_word = (data === data_mask);
+      end
+      5: if ((status & status_mask[7:0]) !== (rule[7:0] & status_mask[7:0])
+             || data !== (second_word ? data_mask : expected))
+           fail($sformatf("ring command %0d (%02h %08h): answer %02h %08h, expected %02h with %08h, as the last either-or answer",
                           op, ring[8 * op + 2][7:0], ring[8 * op + 3], status, data, rule[7:0],
-                          expected, data_mask));
+                          second_word ? data_mask : expected));
       default: fail($sformatf("unknown check %0d", rule[11:8]));
     endcase
   endtask
