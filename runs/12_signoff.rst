============================
Sign-off of the routed block
============================

Run 12 (commit e34961d) is the first ``make signoff`` from a clean build: synthesis to GDS in about
five minutes, then every check of the sign-off in both modes and at the slow, typical and fast
corners, then the project's own checks. The sign-off took 56 minutes on 8 threads, 55 of them in
the DRC deck, and the whole target 69 minutes.

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  crossings    3 of 4 items passed
          fail synchroniser/u_ring.*: logic ahead of g_lms_shared.u_lms_h.error_new[0] joins
          u_ring.cmd_addr[0], u_ring.cmd_addr[1], u_ring.cmd_addr[2] and 6 more and can glitch ...
    FAIL  electrical   15 of 19 items passed
          fail slew/func/slow_1p08V_125C: 4 pins over; worst tap_vv.u_macro/B_CLK 0.8563 ns
          (at most 0.5952), tap_hv.u_macro/B_CLK 0.7115 ns (at most 0.5952)
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for xpic: run once with --record, and commit it
    SIGNOFF FAIL xpic (not signed off): 27 passed; failed: crossings, electrical, record

Every other check passed: lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl,
structure, placement, macros, grid, routing, antenna, power, ir, corners, parasitics, sdc,
constrained, exceptions and goals.

Failures and their causes
=========================

**electrical.** The clock gate in front of each SRAM port (``sg13g2_slgcp_1``) drives the SRAM's
clock pin alone. The gates stand where placement put them, near their enable logic, and
``tap_vv.u_gate_b`` stood 400 um west of its pin. The gate can't drive that wire, and the repair
leaves clock nets alone. Fix (commit 5e0804e): after the tree, each of the twelve gates moves in
line with its SRAM clock pin into the first row beyond the halo, and only then is it hung on a tree
net. The tree net is now chosen by trying the eight most likely candidates on estimated wires,
because a single guess of the gate's own delay and its input wire left some SRAM clocks only 0.15 ns
ahead once the gates had moved.

**crossings.** The first guess of the crossings named everything of ``u_ring`` as one
synchronizer. The held request word then counts as a synchronizer input, and its 15,453 paths into
the core's register file and tap logic are joined with other logic ahead of the registers. The real
crossings are listed one by one now (commit 884ad2c):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
     - crossings
     - reason
   * - ``rst_n``
     - ``u_rst_core.u_sync`` (clk)
     - reset
     - 2
     - asserted asynchronously, released through the synchronizer
   * - ``ring_rst_n``
     - ``u_ring.u_ring_reset.u_sync`` (ring_clk)
     - reset
     - 2
     - the same in the ring domain
   * - ``u_ring.req``
     - ``u_ring.u_sync_req`` (clk)
     - synchroniser
     - 1
     - four-phase request
   * - ``u_ring.ack``, ``u_ring.core_down``
     - ``u_ring.u_sync_ack``, ``u_ring.u_sync_core_down`` (ring_clk)
     - synchroniser
     - 2
     - acknowledge and the core's reset state
   * - ``u_ring.cmd_write``, ``cmd_addr``, ``cmd_wdata``
     - core registers (clk)
     - qualified
     - 15,453
     - held from before the request rises until the acknowledge falls, taken under ``cmd_valid``
   * - ``u_ring.answer_refused``, ``answer_data``
     - ``u_ring.segment`` (ring_clk)
     - qualified
     - 33
     - held from before the acknowledge rises until the request falls

``test_mode`` and ``scan_en`` are static. Both are held low by case analysis in the functional
mode, and the shift mode is not searched for crossings, so they need no entry.

**record.** There was no ``runs/signoff.csv`` yet. It is written by a run with
``make signoff SIGNOFF_ARGS=--record``.

The fixes were checked on a complete route with
``--only slack,electrical,clocks,crossings``: all four passed, with the SRAM clocks 0.34 to
0.47 ns ahead of their read registers.

Own checks
==========

Nine of the ten own checks passed. The power ratios failed:

::

    power_full_mw 84.295
    power_full_cells_mw 52.070
    power_idle_mw 4.212
    power_copolar_mw 58.790
    power_idle_pct 8.1
    power_copolar_pct 69.7
    power_ratios: co-polar-only power is 69.7% of full-load power, over the limit of 65%

In co-polar-only mode the macros take half their full-load power (16.6 of 32.2 mW), and the
stopped lanes ``u_lane_hv`` and ``u_lane_vh`` fall to a tenth. The estimator ``u_fbm`` does not
stop its cross terms and takes 9.8 mW, as at full load, and the cells together take 42.2 of
52.1 mW. No flow setting closes that gap, since smaller cells lower both runs alike. It needs the
RTL to stop the estimator's cross-term lanes in co-polar-only mode. That copolar run measured a
different stream from the workload run, which the testbench has changed since.

Figures of run 12
=================

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +0.493 ns
   * - hold slack, fast corner
     - +0.073 ns
   * - clock latency (slow), skew
     - 2.09 ns, 0.27 ns
   * - router violations, DRC markers, LVS
     - 0, 0, clean
   * - static IR drop at the workload's power
     - 1.3 mV (0.11%)
   * - power, workload from 20 to 178 us
     - 84.3 mW, of it 32.2 mW in the SRAMs
   * - placed cells (no fill), cell area
     - 48,792, 830,710 um2
   * - core utilization, SRAMs included
     - 45.1%
