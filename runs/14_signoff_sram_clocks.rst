======================================
Sign-off pass with the SRAM clock taps
======================================

Run 14 is ``make signoff SIGNOFF_ARGS=--record`` at commit 78a2712, which tries sixteen tree nets
for each SRAM clock gate instead of eight. The outline freeze that followed (commit bcbbe98) gives
the same outline for this netlist. The stamps of synthesis, floorplan and placement were unchanged,
so the target rebuilt the block from the clock tree on, ran every check of the sign-off in both
modes at the slow, typical and fast corners, then the project's own checks. It took 70 minutes, 55
of them in the DRC deck. A clean build from synthesis to GDS takes about three minutes more.

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  crossings    7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
          drop/VSS: 0.11892 % (at most 3), 1.43 mV at clkbuf_3_1__f__00498_ (2016.46, 555.99)
    SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks: 10 passed, 0 failed

SRAM clocks
===========

Each SRAM port's clock gate stands in line with its clock pin and is hung on the tree net that brings
the pin closest to 0.4 ns ahead of the registers that capture its read data:

.. list-table::
   :header-rows: 1

   * - SRAM
     - port A ahead (ns)
     - port B ahead (ns)
   * - ``tap_hh``
     - 0.39
     - 0.39
   * - ``tap_hv``
     - 0.44
     - 0.45
   * - ``tap_vh``
     - 0.46
     - 0.41
   * - ``tap_vv``
     - 0.34
     - 0.40
   * - ``hist_h``
     - 0.51
     - 0.50
   * - ``hist_v``
     - 0.43
     - 0.40

Hold was repaired at both corners with a margin of 0.1 ns, after the tree and again on global
routes. The final layout holds 524 hold cells (157 delay cells and 367 buffers, 5,100 um2 or 0.6% of
the cell area). Of these, 145 drive an SRAM input pin directly and stand within 60 um of it
(1,735 um2).

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - setup slack, slow, typical, fast (ns)
     - +0.263, +1.899, +2.515
     - +0.209, +1.795, +2.467
   * - hold slack, fast and slow (ns)
     - +0.056, +0.142
     - +0.065, +0.231
   * - clock latency (slow), skew, port skew (ns)
     - 2.15, 0.61, 0.49
     - 2.15, 0.44, 0.30
   * - clock slew at registers, typical (ps)
     - 62
     - 63
   * - global-route edges over the adjusted capacity
     -
     - 1 (one track, with free tracks)
   * - router violations, antenna faults, DRC markers, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
   * - static IR drop, worst rail
     - 0.12%
     - 0.12% (1.43 mV)
   * - full-load power, of it SRAMs and clock
     - 83.36 mW
     - 83.24 mW, 32.22 mW, 9.86 mW
   * - idle, co-polar-only (own checks)
     - 10.2%, 62.2%
     - 10.2%, 62.2%
   * - placed cells (no fill), cell area
     - 48,945, 831,705 um2
     - 49,024, 830,732 um2

Antenna repair after the first detailed route found 181 nets, mended them with 175 jumpers and
20 diodes, and the last pass found none. ``runs/signoff.csv`` now holds this run's figures.

The outline of this netlist at 53% of the L-shaped core, which the RTL freeze keeps:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die (bounding box)
     - 2196.48 by 1466.64 um, 3,221,445 um2
   * - notch
     - 1098.24 by 733.32 um
   * - L-shaped die, L-shaped core
     - 2,416,084 um2, 2,337,158 um2
   * - utilization of the L-shaped core at synthesis
     - 52.9%

Not checked: the kit's density rules (no metal fill is inserted), IR drop with real bumps or pads
(each rail is fed at all 29 of its TopMetal1 pin shapes), glitch power, and crosstalk.
