==========================
Clock tree and first route
==========================

Runs 10 and 11 take the placement of the RTL with the memories at the top level (commit 1a7fad9)
through the clock tree, global and detailed routing, antenna repair and fill cells. The whole flow
from synthesis to the routed database takes about two minutes on 8 threads, so every setting below
was tried on a complete route.

Clock tree
==========

Run 5 let the tree builder spend skew on setup, which gave 843 ps. The tree is now built with a skew
limit of 0.3 ns, and the gates in front of the SRAM clock pins are taken off the clock while it is
built. After the tree each of them is hung on the true-edge tree net whose arrival puts its SRAM pin
about 0.4 ns ahead of the registers that capture the read data, on a net with fewer than eight loads
and within 300 um. That helps the read paths and the hold checks at the SRAM inputs.

::

    [INFO CTS-0901]  Latency 1810.2 - 1926.1 ps, skew 115.9 ps, largest slew at a register 100.2 ps
    post_cts.tcl: tap_hh.u_gate_a.u_cell   on clknet_14_6_0_clk    SRAM clock 1.571 ns, read registers 1.966 ns (64)
    post_cts.tcl: tap_vv.u_gate_b.u_cell   on clknet_11_9_0_clk    SRAM clock 1.625 ns, read registers 1.956 ns (64)

The twelve SRAM clocks arrive 0.33 to 0.48 ns ahead of their read registers. Hold is then repaired
at both corners with a margin of 0.1 ns. The delay cells (``sg13g2_dlygate4sd*``) had been barred
with the latches by one pattern, so the repair first strung plain buffers, 1,481 of them. With the
delay cells free it took 383, of which 177 drive an SRAM pin directly.

Routing
=======

Run 10 routed with the global-route adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above.
Global routing left 74 gcell edges over the adjusted capacity by 124 tracks, all with free tracks,
around the notch's inner corner, where the lane sums and the shared updaters' words turn the L, and at
the pin edge of ``tap_hv``. Detailed routing converged in six passes, but 43 shorts stayed:

::

    violation type: Short
        srcs: net:smp_h_i[9] obstruction:
        bbox = (889.3400, 729.5390) - (889.5400, 729.5410) on Layer Metal4
    Violations left: 23 Short on Metal3, 20 Short on Metal4.

These are the 43 pins on the notch's two edges, whose shapes touched the notch's routing
obstructions. The pins now stand 0.3 um clear of the edge, within the floorplan check's 1 um. Run 11
also lowered the adjustments step by step on complete routes:

.. list-table::
   :header-rows: 1

   * - adjustment Metal2, Metal3, above
     - gcell edges over after repair
     - tracks over
     - router violations
   * - 0.65, 0.5, 0.15 (run 10)
     - 74
     - 124
     - 43 (notch pins)
   * - 0.5, 0.5, 0.15
     - 36
     - 44
     - 0
   * - 0.5, 0.35, 0.15
     - 23
     - 24
     - 0
   * - 0.4, 0.35, 0.15
     - 11
     - 12
     - 0
   * - 0.3, 0.3, 0.15 (run 11)
     - 6
     - 6
     - 0

Each of the six edges left is one track over the adjusted capacity and below the real one. Antenna
repair after detailed routing found 165 nets, mended them with 163 jumpers and 5 diodes, and the next
pass found none.

.. list-table::
   :header-rows: 1

   * - run
     - setup after the tree (ns)
     - hold after repair (ns)
     - setup on global routes (ns)
     - hold cells
     - router violations
   * - 10
     - +0.479 before repair
     - +0.100
     - +0.616
     - 383
     - 43
   * - 11
     - +0.433 after repair
     - +0.100
     - +0.70 at the flow's final report
     - 338
     - 0

Not judged here: the sign-off's timing, crossings, decks and power, which run 12 reads.
