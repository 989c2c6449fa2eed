===================================
SRAM read registers at the pin edge
===================================

In run 4 the worst paths were SRAM reads into the history RAMs' output registers. Those registers
feed the updaters of both columns, and timing-driven global placement drew them toward their loads,
away from the macro:

::

    u_hist_v.u_hist.u_macro/A_DOUT[16]  5.610
    max_cap14856/X (sg13g2_buf_2)       0.468   (0.174 pF)
    rebuffer7830/X (sg13g2_buf_2)       0.480
                                0.381   slack (MET)

The read path starts 5.6 ns late, while the register's own fan-out has a whole cycle. The wire
belongs after the register. A hook after global placement (``flow/pin_edge.tcl``) now sets every
flop whose D pin takes a DOUT pin straight in line with that pin, in the first row beyond the halo,
and detailed placement legalizes them. It moved 179 registers; the rest of the 192 read bits are
unused.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup slack (ns)
     - worst path
     - cells
   * - 4, registers where global placement put them
     - +0.381
     - ``hist_v`` port A read into ``u_hist_v.sample``
     - 50,028
   * - 6, registers at the pin edge
     - +0.536
     - ``tap_vv`` port B read into ``u_lane_vv.b_rdata_q``
     - 49,966

The next worst paths run from ``scan_en`` to the scan enables at half the period. They exist only
because the flow leaves ``scan_en`` free; in sign-off it is constant in the functional mode and the
shift mode has 40 ns. Run 6 uses the same RTL as run 4.
