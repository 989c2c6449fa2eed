======================================
Placement of the whole block at 7.5 ns
======================================

Run 4 (commit 07bbe46, LMS_LANES = 4) is the first placed database of the whole block on the
L-shaped floorplan: ``make place`` from committed files in 23 s after an unchanged floorplan, and
about a minute from synthesis on. Setup is judged at the slow corner with the scan flops swapped in,
the instantiated clock gates, 5% derates early and late, 225 ps of setup uncertainty and ideal
clocks.

::

    worst slack max 0.381
    tns max 0.000
    Endpoint: u_hist_v.sample[10]$_DFF_P_
        u_hist_v.u_hist.u_macro/A_DOUT[16]  5.610
        max_cap14856/X (sg13g2_buf_2)       0.468   (0.174 pF)
        rebuffer7830/X (sg13g2_buf_2)       0.480
                                     0.381   slack (MET)

The worst paths are SRAM reads. The history RAMs' output registers serve updaters in both columns,
and placement draws them away from the pin edge toward their loads, which costs 0.9 ns of wire and
buffers after the macro's 5.6 ns. The tree's early macro clock takes some of it back (run 5); if
the RTL lengthens these paths, the registers should be held at the pin edge by a region.

Floorplan figures from ``make check-floorplan``:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die, notch
     - 2239.68 by 1496.88 um, notch 1119.84 by 748.44 um
   * - L-shaped utilization at synthesis (target 53%)
     - 52.9%
   * - utilization placed, SRAMs included
     - 59.0%
   * - lane bands, height and fill
     - 451.5 um, H 45% and V 52%
   * - global placement overflow
     - 0.099
   * - chains
     - 0 to 6 of 1,018 or 1,019 flops on ``clk``, 7 of 90 on ``ring_clk``
   * - ``scan_en``
     - a tree of about 1,500 buffers in 15 levels, fan-out 8 at most, to 7,393 SCE pins

Cell counts, synthesis and placement side by side
=================================================

.. list-table::
   :header-rows: 1

   * - kind
     - synthesis
     - placed
     - why it changed
   * - logic cells
     - 42,585
     - 43,659
     - scan flops in place of plain ones (same count), gates resized, inverter pairs of repair
   * - buffers
     - 1,363
     - 3,882
     - synthesis buffers removed; port, fan-out, slew and timing buffers of placement
   * - tie cells
     - 2
     - 2,481
     - 198 shared at the SRAM pin edges, 2,283 for 5,809 reset pins of flops without a reset and 89
       constant data pins
   * - flops (in the logic cells)
     - 7,219
     - 7,219
     -
   * - all cells, SRAMs included
     - 43,956
     - 50,028
     -

Sharing the SRAMs' tie cells saved 1,354 cells against one tie for each of their 1,552 constant
pins. The flops without a reset still get their reset pins tied, two or three to a tie cell. Hold buffers are not
in the placed count; the first tree adds 341 of them (run 5).

Not checked at this stage: routing, antennas, the tree's skew and latency, hold at the fast corner.
