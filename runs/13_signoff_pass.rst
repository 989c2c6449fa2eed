===========================
Sign-off pass at commit 03f8fed
===========================

Run 13 is ``make signoff SIGNOFF_ARGS=--record`` after the two fixes of run 12 (SRAM clock gates
beside their pins, crossings listed one by one) and the RTL change for co-polar-only power (commits
9fc2db6 and 2f3a1d5). It rebuilt the block from synthesis to GDS and ran every check of the
sign-off in both modes at the slow, typical and fast corners, then the project's own checks. Its
main figures are recorded in ``runs/signoff.csv``.

::

    SIGNOFF PASS xpic
    frozen, rebuilt, levels, faults, record: not applicable (record written by this run)

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - setup slack, slow corner
     - +0.493 ns
     - +0.263 ns
   * - hold slack, fast corner
     - +0.073 ns
     - +0.056 ns
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - static IR drop
     - 0.11%
     - 0.12%
   * - full-load power, of it SRAMs
     - 84.30 mW, 32.22 mW
     - 83.36 mW, 32.22 mW
   * - co-polar-only power over full load
     - 69.7% (different stream)
     - 62.2%
   * - idle power over full-load cell power
     - 8.1%
     - 10.2%
   * - placed cells, cell area
     - 48,792, 830,710 um2
     - 48,945, 831,705 um2
   * - crossings, electrical
     - failed
     - passed

The co-polar-only ratio fell from 69.7% to 62.2% because the stopped lanes now hold their
multiplier operands and the estimator skips the update work of the cross taps. Part of the change
from run 12 comes from the testbench: the copolar run now measures the same stream as the workload
with only the co-polar-only bit set, between marks that both runs print. The idle ratio rose with
the lower full-load cell power and a window that the testbench now marks exactly.

Own checks of this build (``make own-checks``): scan shift through all eight chains of the routed
netlist (seven of 956 or 957 flops on ``clk``, 90 on ``ring_clk``, 6,785 in all), no unknown
control output after reset, 97.7% of flops behind clock gates, the floorplan and scan check
(46,945 items) and the power ratios, each with its bad-input case failing as expected.

Not covered by this run: commit 78a2712, which moves the SRAM clock gates' tree taps so that no
SRAM clock is more than 0.51 ns ahead of its registers (one was 0.62 ns ahead here), came after it.
