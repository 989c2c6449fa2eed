===============================================
Two updaters, scan_en relaxed, placement repair
===============================================

The RTL now builds with ``LMS_LANES`` = 2 by default (commit 27b19eb), and the Makefile follows the
RTL's own setting instead of passing 4. Runs 7 to 9 use that RTL, unchanged from 046117e to 4e5414c.

Run 7: the flow as it stood
===========================

The outline shrank with the synthesized area, to 2193.6 by 1459.08 um with a notch of 1096.8 by
729.54 um. The worst setup path at placement was no functional path:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_lane_hv.term_i[22]$_DFF_P_ (SCE)
                            3.750    3.750 ^ input external delay
    ...   15 levels of the scan_en tree, the last two an inv_1 and a buf_1 at 1.0 ns of slew
                                     0.101   slack (MET)

In the flow ``scan_en`` is free, so that the shift paths get their hold repair, and it takes half the
period like every test port. Its own paths are not real at 7.5 ns: in use it never changes, and a
shift runs at 40 ns. The flow's constraints now give them five core periods, with hold left at the
launch edge (commit 0283189). Sign-off is untouched, since it holds ``scan_en`` by case analysis.

Run 8: the real worst path
==========================

With ``scan_en`` out of the way, timing-driven placement weighed other nets and the worst path became
the ring read of the tap words:

::

    Startpoint: u_ring.cmd_write$_DFF_P_ (clocked by ring_clk)
    Endpoint: u_regs.rsp_data[30]$_DFFE_PP0P_ (clocked by clk)
    Path Group: path delay
         6    0.162    0.837    0.752    3.980 v _34313_/Y (sg13g2_inv_1)
         1    0.116    1.520    1.661    5.641 ^ _56313_/Y (sg13g2_a22oi_1)
                            7.500    7.500   max_delay
                                    -0.441   slack (VIOLATED)

The same cone from ``u_seq.init_q`` missed by 0.340 ns on ``clk``. Both end in weak gates that drive
long wires across the L, which the placement's design repair leaves alone because their slews stay
inside the limits. The crossing bound of one core period is kept; the wires are the fault.

Run 9: setup repair at the end of placement
===========================================

Placement now ends with a setup repair on placement parasitics before the checks and the DEF (commit
4e5414c). It found one failing endpoint, inserted 98 buffers and resized 1,487 gates:

::

    final |  0 | 1487 | 98 | 0 | 75 | +0.1% | 0.804 | 0.0 | 0 | u_lane_hh.b_rdata_q\[6\]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - run
     - worst setup slack (ns)
     - worst path
     - cells
   * - 7
     - +0.101
     - ``scan_en`` to a scan enable, flow only
     - 46,453
   * - 8
     - -0.441
     - ring command word to ``u_regs.rsp_data``
     - 46,572
   * - 9
     - +0.804
     - tap RAM port B read into ``u_lane_hh.b_rdata_q``
     - 46,610

Cell counts of run 9, synthesis and placement side by side:

.. list-table::
   :header-rows: 1

   * - kind
     - synthesis
     - placed
   * - logic cells
     - 39,290
     - 40,122
   * - buffers
     - 1,121
     - 4,056
   * - tie cells
     - 2
     - 2,426
   * - flops (in the logic cells)
     - 6,743
     - 6,743
   * - all cells, SRAMs included
     - 40,419
     - 46,610

Hold before the tree reads -0.638 ns, on the SRAMs' port B data inputs, which need up to 1.03 ns of
hold at the slow corner (block specification, Memories); it is repaired after the tree. Not checked here: routing, antennas, the tree.
