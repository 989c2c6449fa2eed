===================
XPIC release notes
===================

Release 1.2
===========

Release 1.2 adds an error monitor for each polarization, made after hand-off
as a functional ECO on release 1.1's final database (runs 20 and 21,
runs/20_error_monitor_eco.rst and runs/21_monitor_release.rst). It is not
signed off: the ECO's target of at most 2,000 rerouted nets was missed by three
attempts (3,513 nets), and sign-off's ``equiv`` leaves 28 registers of a lane
multiplier undecided; both stand in signoff/pending. The project's own proof
(``make final-equivalence``) shows the routed netlist equal to the patched RTL.
Setup is +0.522 ns at the slow corner (release 1.1: +0.519 ns), hold +0.087 ns
at the fast corner (+0.072 ns). The ``clk`` skew is 0.282 ns at the slow corner
(0.190 ns), the monitor's accumulators being the latest registers.

- Three registers: ``MONITOR`` at 0x06 (window length ``k`` from 8 to 15,
  reset 12, and an 8-bit count of completed windows), ``ERROR_H`` and
  ``ERROR_V`` at 0x07 and 0x08 (the sum of ``eI*eI + eQ*eQ`` over the last
  window, 27 bits, with the low five bits of the count in bits 31 to 27).
  The interface specification gives the outcome of every event that meets a
  window. Address 0x06 read zero in release 1.1 and now reads 0x0000000C
  after reset.
- Outline, pins, pin order, LEF, placement of every release 1.1 cell and the
  clock tree above the monitor's own gates are unchanged, which sign-off's
  ``[frozen]`` check holds. 157 flops and four clock gates are new, 1,627
  cells in all; 449 gates of the old read multiplexer's cones were removed as
  dead.
- The seven ``clk`` scan chains hold 976 to 980 flops each (release 1.1: 956
  or 957); the STIL view is rebuilt.
- Full-load power is 84.15 mW (83.83 mW); idle 8.8% and co-polar-only 61.4%
  of full load.
- The timing models, the STIL view and the power reports in views/ are the
  ECO'd block's.
- The power reports count the ``clk`` tree's trunk and tap buffers as clock
  tree buffers. Release 1.1's reports put their 0.21 mW under unnamed logic:
  its clock tree buffers drew 8.790 mW at full load, not 8.585 mW.

Release 1.1
===========

Release 1.1 is commit d79bf72. The RTL, the outline, the pins and the
testbench are those of release 1.0.1. What changed is the clock tree of
``clk`` and the placement at the notch's inner corner, and with them the
views and every figure of the layout (run 19, runs/19_clock_tree.rst).

- A trunk runs from the ``clk`` pin to three buffers at the notch's inner
  corner, and from each over one Metal4/Metal5 wire of double width and
  spacing to a tap at the middle of the H column's, the hub's or the V
  column's registers. Below the taps the tree is repeated every 350 um with
  inverters and buffers of drive 4 to 16.
- The tree has 10 to 14 levels (release 1.0: 23 to 28). At the slow corner the
  registers see the clock 1.50 to 1.69 ns after the port (2.31 to 2.82), with
  0.19 ns of skew (0.52). The clock draws 9.54 mW at full load (10.25).
- Worst setup at the slow corner is +0.519 ns (+0.464), and +0.426 ns with the
  fill taken as grounded (+0.307). Worst hold is +0.072 ns at the fast corner
  (+0.089).
- The sample inputs need 0.93 ns of hold at the slow corner (1.76), and every
  port arc moved with the tree: the integration notes give the new tables.
- The corner keep-out holds cells away during placement only, and the router
  leaves the sliver of the gcell row that the notch cuts.
- Known limitation: global routing's first pass still ends with two gcell
  edges one track over at ``tap_hv``'s pin edge, which the repairs' reroutes
  clear.

The release run, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout
of d79bf72 with an empty build folder, ended ``SIGNOFF PASS xpic: 31
passed``, and all 22 of the project's own checks passed in the same command
(runs/19_clock_tree.rst). The recorded figures and the committed views, which
a run of their own had written, held. The kit's extra DRC rules ran beside it
on the same filled GDS and found no marker.

Release 1.0.1
=============

Release 1.0.1 is commit 3d682bf, and the block is signed off there: run 18, a
``make signoff SIGNOFF_ARGS=--release`` from a clean checkout with an empty
build folder, ended ``SIGNOFF PASS xpic: 31 passed``, and all 17 of the
project's own checks passed in the same command (runs/18_release_1_0_1.rst).

The layout, the views and every figure below are those of release 1.0. The
one change is the scope of sign-off. The kit's density rules judge chip area,
because the deck counts the notch as empty in every 800 um window that
straddles it and TopMetal2 is the chip's layer, so the block's sign-off leaves
them to the chip. The integration notes give the chip the block's density of
each layer over the L, the windows that straddle the notch with the density
that the notch's occupant must bring to them, and TopMetal2 as the chip's.
The fill stays in the GDS, and ``drc`` and ``lvs`` read it. The kit's extra
DRC rules, which a release of this size leaves out, ran beside the release run
on the same filled GDS and found no marker.

Release 1.0
===========

Release 1.0 of ``xpic`` is the cross-polar interference canceller of a
dual-polarization microwave backhaul modem as one hard block in IHP SG13G2,
signed off at 133.33 MHz. It is commit ad550b8, and its layout and
figures come from run 17, a ``make signoff`` with the release bars from a
clean checkout (runs/17_closure_release.rst).

What the release contains
-------------------------

The block takes one complex sample per polarization every 12 cycles, runs a
2x2 complex feed-forward equalizer of four 12-tap sub-filters adapted by two
shared LMS updaters, decides the symbols in two modulo slicers, and estimates
the post-cursor interference for the far end's Tomlinson-Harashima precoder,
which a coefficient stream sends it. A serial register ring on its own clock
controls it. The function is given in the XPIC receiver block specification
and the ports, ring and registers in the XPIC interface specification.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
   * - outline
     - 2196.48 by 1466.64 um with a notch of 1098.24 by 733.32 um at the
       south-west corner for the timing-recovery block; the block is the L
       of 2,416,084 um2
   * - contents
     - 39,247 logic cells at synthesis, 49,356 placed cells besides the fillers, 6,786 flops
       on eight scan chains, six two-port 256x32 SRAMs
   * - clocks
     - ``clk`` at 7.5 ns and ``ring_clk`` at 50 ns, asynchronous to each other
   * - modes
     - ``func``, and ``shift`` with both clocks at 40 ns and ``test_mode`` high
   * - supply
     - ``VDD`` and ``VSS`` on TopMetal1 straps; nothing of the block on TopMetal2
   * - views
     - filled GDS, LEF, timing models at the slow, typical and fast corners,
       routed netlist, SPEF, the SDC of both modes, power reports at full
       load, idle and co-polar-only, and a STIL scan view; views/ holds the
       small ones and a manifest of all

Figures against the specification
---------------------------------

All figures are from run 17 unless another run is named.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL with ``--release``: 30 checks pass, ``drc`` fails only on the kit's density rules (release 1.0.1: SIGNOFF PASS, the density rules left to the chip)
   * - setup, slow corner
     - not negative, 0.225 ns uncertainty, 5% derates
     - +0.464 ns
   * - hold, fast and slow corners
     - not negative, 0.05 ns uncertainty
     - +0.089 ns, +0.235 ns
   * - throughput, latency
     - 12 cycles a symbol, 19 cycles at most
     - 12.000 cycles a symbol, 9 cycles
   * - logic cells
     - about 32,000, at most 64,000
     - 39,247
   * - die area
     - 3,221,446 um2 at most
     - 3,221,445 um2
   * - flops behind clock gates
     - 90% at least
     - 97.7%
   * - idle and co-polar-only power
     - 15% and 65% at most
     - 10.1% and 61.7%
   * - full-load power
     - reported
     - 84.46 mW, of which the SRAMs 32.23 mW
   * - static IR drop
     - 3% a rail
     - 0.12% (1.44 mV)
   * - DRC, LVS, antennas
     - clean
     - no marker but the kit's density rules (release 1.0.1: none, extra rules included); LVS matched; no antenna or router violation
   * - coverage, mutants
     - 90%; 85% and 70% caught
     - 99.8% lines, 99.7% branches; 93.3%, 85.0% in control

Known limitations
-----------------

- The kit's density deck marks the 800 um windows that straddle the notch,
  because it counts the notch as empty, and TopMetal2 holds nothing of the
  block. Both rules judge chip area. Release 1.0 took them into the block's
  sign-off and failed on them; release 1.0.1 leaves them to the chip.
- Fill is not seen by extraction. Taken as grounded metal, the upper bound,
  it adds 12% of wire capacitance and takes the worst setup slack at the slow
  corner from +0.464 to +0.307 ns (``make fill-rc`` on run 17's layout), under
  5% of the period.
- The SPEF and the timing models rest on the kit's one nominal set of
  extraction rules; sign-off spreads the wires by its own factors at the slow
  and fast corners.
- IR drop is static, at the full-load power of the typical corner.
- The clock tree of ``clk`` is 28 levels deep, about 0.6 ns later than that of
  the layout before the corner blockage, which the chip's tree must match.
- The ring's ``settling`` flop without a reset survives as a mutant that only
  a frame outside the interface rules would show, and one dividend bit is
  proved equivalent.
- The STIL scan view has been read only by the project's scan shift check, not
  by an ATPG tool, and no test patterns come with the release.
- The kit's extra DRC rules are left out of a release run of this size. A
  ``--only drc,lvs`` run with them on run 15's layout and the same fill stage
  found no marker outside the density rules.
- In mode ``shift`` the resets reach the registers straight from the pins; the
  crossing check takes that on its written reason and does not verify it.

Changes since the RTL freeze
----------------------------

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - reason
   * - a ring reset in mid-frame discards the frame
     - 213614f
     - failing resets test (design review finding 13)
   * - every pin's outer edge on the outline; notch obstructions a spacing
       short of its edges
     - acb8c5a
     - the chip's wires had to reach 0.3 um into the block
   * - clock and reset pins below the notch's inner corner and a partial
       placement blockage there
     - acb8c5a
     - global-route overflow at the corner
   * - ``scan_en`` timed in mode ``shift``, the flow's multicycle on it
       removed, and repair in both modes
     - 6fc04c5, 5bb40bd, fafaaea
     - the scan-enable tree was timed in no mode
   * - SRAM inputs repaired to twice the hold margin
     - 9487c03
     - SRAM input hold of +0.057 ns at the fast corner in run 15
   * - fill and the L as prBoundary, density rules on
     - 284c971, af00c7c, deab2a7
     - the block's density windows and a GDS the chip's fill run may treat as
       closed
   * - IR drop fed at the chip's TopMetal2 crossings
     - a468074
     - the figure assumed every TopMetal1 strap fed along its whole length
   * - committed views, STIL scan view, unit testbenches
     - 32f0cc0, 29068d3, 0f4b763
     - hand-off and the reachable mutant survivors
