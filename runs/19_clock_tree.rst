=====================================
Clock tree of clk, designed for 1.1
=====================================

Run 19 is the layout of release 1.1. The RTL, the outline and the testbench are
those of release 1.0.1; the placement at the notch's inner corner and the
whole ``clk`` tree are new. The figures below come from ``make clock-report``
on each build's own sign-off parasitics and power runs, and from sign-off's
slack check.

Why run 17's tree was deep
==========================

Run 17's tree had 23 to 28 levels, and its latest register saw the clock
2.82 ns after the port at the slow corner. Two things made it so. The tree
builder repeats its wires at least every 151 um (40 rows), whatever
``-distance_between_buffers`` asks below that, so a 2 mm arm took a dozen
repeaters in series. And the 30% blockage at the corner was, for the detailed
placer, a hole with no cells at all, which the tree had to route round from
the pin that stands in it.

What was built
==============

The tree is described in the floorplan document (Clocking and scan). In short:

- The corner keep-out holds cells away only during placement and is lifted
  after detailed placement, so the corner is empty when the tree is built.
- Three trunk buffers beside the pin each drive one Metal4/Metal5 wire of
  double width and spacing to a tap buffer at the middle of the registers of
  the H column, the hub or the V column. The pin's net and the trunk nets are
  kept from the builder.
- The builder grows each region's tree below its tap, with repeaters every
  350 um (the best distance on Metal4 and Metal5 for a ``buf_8``), cells of
  drive 4 to 16, inverters included, and a skew limit of 0.15 ns.

Builds that decided it
======================

Each idea was judged first on the tree step's own report and then on a routed
build. The first three were judged at the tree step only, on one placement
without the corner blockage.

.. list-table::
   :header-rows: 1

   * - build
     - what changed
     - tree step: levels, latency (ns), skew (ps)
     - result
   * - A
     - trunk, and trees built only on the tap nets and the gated nets
     - 7 to 9 a net, 0.55 to 0.85 by region
     - registers 1.78 ns apart: the builder balances the listed nets
       separately, dropped
   * - B
     - trunk, the whole tree balanced from the port
     - 20 to 26, 1.87 to 2.00, 127
     - the builder buffered the trunk wires again
   * - C
     - stock tree, repeaters every 350 um
     - 11 to 12, 1.66 to 1.77, 108
     - the distance is the main lever
   * - D
     - trunk kept from the builder, taps at the registers' middle, 350 um
     - 9 to 11, 1.56 to 1.71, 145
     - routed as build D below

The routed builds, against runs 15 and 17 (slow corner without derates,
register skew with the SRAM clock pins apart, clock power of the full-load
run):

.. list-table::
   :header-rows: 1

   * - build
     - levels
     - latest register (ns)
     - skew (ns)
     - clock power (mW)
     - setup (ns)
     - hold, fast (ns)
     - setup with grounded fill (ns)
   * - run 15
     - 13 to 18
     - 2.007
     - 0.227
     - 10.03
     - +0.655
     - +0.057
     -
   * - run 17 (releases 1.0, 1.0.1)
     - 23 to 28
     - 2.824
     - 0.516
     - 10.25
     - +0.464
     - +0.089
     - +0.307
   * - D routed, every cell size
     - 9 to 11
     - 2.047
     - 0.464
     - not run
     - +0.516
     - +0.073
     - not run
   * - run 19a: cells of drive 4 to 16, buffers only, skew limit 0.15 ns
     - 8 to 11
     - 1.724
     - 0.218
     - not run
     - +0.569
     - +0.055
     - not run
   * - run 19b: the same with the corner keep-out
     - 9 to 11
     - 1.871
     - 0.306
     - 10.46
     - +0.468
     - +0.077
     - +0.287
   * - run 19 with a setup repair margin of 0.2 ns
     - 10 to 14
     - 1.692
     - 0.190
     - not run
     - +0.350
     - +0.082
     - not run
   * - run 19: run 19b with inverters included
     - 10 to 14
     - 1.692
     - 0.190
     - 9.54
     - +0.519
     - +0.072
     - +0.426

Runs 19a, 19b and 19 have their excerpts in runs/clock_run19a.txt,
runs/clock_run19b.txt and runs/clock_run19.txt. Run 19b's tree of buffers
alone drew more clock power than run 17's, although it has 1,389 cells
against 2,412: the buffers of drive 4 and 8 drew 4.3 mW of internal power,
where run 17's inverters drew 1.1 mW. With inverters of drive 4 to 16 in the
list the clock draws 9.54 mW. A setup repair margin of 0.2 ns, meant to leave
room for the fill, cost 0.17 ns of setup instead and was dropped.

Global routing
==============

The corner keep-out and the cut row left out of the global route cleared the
corner. The trunk buffers first stood beside the pin, and the port's net and
two trunks then climbed through the gcell column east of the corner, which
ended one track over; they were moved off it. What remains is the pin corner
of ``tap_hv``: run 19's first global route leaves two gcell edges one track
over each, with real tracks free, there and at the east end of ``tap_hv``'s
pin edge, and the routes after the repairs leave none. Leaving the rows cut by
the SRAMs' pin edges out of the global route moved the spot into the rows
below the halo (two edges), and giving the halos the upper layers' adjustment
made it worse (eleven edges). About 170 nets of lane HV and of the hub cross
x = 1480 um within 50 um of ``tap_hv``'s pin edge, and the spot is one track
over or clear depending on small changes of the placement. The target of no
first-pass overflow is missed.

The release run
===============

Run 19's layout was rebuilt by ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout of commit d79bf72 with an empty build folder, after its views
and figures had been recorded in a run of their own (commit 0f98990). The
routed DEF came out byte for byte as in the build that was recorded (SHA-256
3e85252b2788), and the command took about 55 minutes on 15 cores, beside other
work.

::

    PASS  rebuilt      11 of 11 items passed
    PASS  crossings    10 of 10 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS xpic: 31 passed; not applicable: lock, frozen, levels
    figures: setup_slack_ns=0.51923 hold_slack_ns=0.071654 power_mw=83.834 synth_cells=40610
    power_idle_pct 8.8
    power_copolar_pct 61.3
    Thin classes: none
    own checks: 2 passed, 0 failed      (power-ratios, views; before sign-off)
    own checks: 20 passed, 0 failed     (the rest, after it, clock-report and model-arcs among them)

The kit's extra DRC rules, which a release of this size leaves out, ran beside
the release run on the same filled GDS (``signoff run signoff/xpic.toml --only
drc -j 4`` into a folder of its own):

::

    PASS  drc          3 of 3 items passed, 2953 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

What was not run
================

The trial builds ran only sign-off's slack, clocks and electrical checks, and
``make clock-report``; build 19b also ran ``drc`` with the kit's extra rules
and ``lvs``, which passed. The full checks ran on run 19 in the release run. The
fill is still unseen by extraction and judged by ``make fill-rc``.
