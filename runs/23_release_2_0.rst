=========================================
Release 2.0: the monitor built from RTL
=========================================

Run 23 is the first full build of release 2.0, run 24 the build with a setup
repair after detailed routing, and run 25 the release run.
The RTL is release 1.2.1's patched RTL, now in rtl/ itself, so the error
monitor is synthesized, placed, clocked and scanned by the flow like any other
hub logic. Outline, SRAM places, pin sides, the designed ``clk`` tree, the
power grid, synthesis settings and repair are release 1.1's. Run 23 was built
at commit 6e00063 and built again at b0c2683 after the machine was restarted
(the commits between change only own checks and documents, none of the
layout's inputs). Every figure below comes from the second build, with its
DEF's SHA-256 starting 0917959d1971.

First build
===========

Synthesis gave 41,214 cells, 6,943 of them registers, and sign-off counts
41,208 cells, as it did for release 1.2.1's patched synthesis. Scan stitched
seven ``clk`` chains of 978 or 979 flops and one ``ring_clk`` chain of 91.

The first pass of global routing is heavier than release 1.1's. Its tightest
area is in the hub, north-east of the notch's inner corner, where the
monitor's 157 flops and their adders and squarers were added:

::

    [INFO GRT-9038] Overflow of the first routes: 9875 tracks on 7284 gcell edges, 6603 edges short of tracks.
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (1425.6, 777.6) (1454.4, 806.4) um: 110% of what detailed routing can fill; 0.6% of the die is above 100%.

Release 1.1's first pass was 5,951 tracks on 4,157 edges on the same
settings. The congestion iterations take it to one gcell edge one track over
the adjusted capacity (the share of tracks held back for detailed routing),
with no edge short of physical tracks, and the router's final congestion
report shows no overflow on any layer. The reroutes after each repair end
the same way: after the last, the hold repair of both modes, one edge is one
track over the adjusted capacity, again with free tracks. Release 1.1 ended
with two such edges after its first route and none after the repairs. The
edges over lie at the pin corner of ``tap_hv`` (x 1461.6 to 1497.6 um, y
511.2 to 583.2 um), the spot that the floorplan document (Routing) names as
one track over or clear with small changes of the placement. Detailed routing
finished with no violation, and sign-off's ``routing`` check passed. We count
the target of no overflow as met on physical tracks and note the one track
over the adjusted capacity. In run 24 the route stage's setup repair (below)
reroutes its 62 changed nets globally before detailed routing, which leaves 36
gcell edges 39 tracks over the adjusted capacity, all with free tracks, and
detailed routing again ends clean.

The tree step reported a ``clk`` skew of 121.8 ps on its own estimate, with
latencies of 1.390 to 1.512 ns. On sign-off's parasitics the registers see
``clk`` 1.387 to 1.574 ns after the port at the slow corner, in 8 to 12
levels, against 1.506 to 1.697 ns and 10 to 14 levels in release 1.2.1.
The monitor's four clock gates hang on the hub's tree as placed, and their
branches come from the builder like every other gate's.

Worst paths
===========

``make path-classes`` on the parasitics of a sign-off run of the layout
(``--only parasitics,slack,clocks,power,size,routing,placement``) gives the
worst path of each class (runs/paths_run23.txt):

::

    func slow_1p08V_125C setup (setup, recovery, bounds): worst +0.536 ns here, +0.536 ns at sign-off
      reg_h_column        +0.676  u_lane_hh.tap[22]$_DFF_P_ -> u_lane_hh.product_iq[20]$_DFF_P_
      reg_v_column        +0.614  u_lane_hv.tap[12]$_DFF_P_ -> u_lane_hv.product_qq[20]$_DFF_P_
      reg_hub             +0.536  u_fbm.error_now_v[11]$_DFF_P_ -> u_fbm.u_lane_v.fetch_product[34]$_DFF_P_
      sram_read           +0.738  tap_hh.u_macro -> u_lane_hh.tap[19]$_DFF_P_
    func fast_1p32V_m40C hold (hold, removal): worst +0.085 ns here, +0.085 ns at sign-off
      in_smp              +0.085  smp_v_i[9] -> u_smp_v.pin_sample[19]$_DFF_P_

The lane multipliers, which bound release 1.2.1 at +0.500 ns from
``u_lane_vh.tap[15]``, now have +0.614 ns and more. Their tap flops are
launched at 1.469 to 1.553 ns, against 1.736 ns in run 22, and the largest
stages of the H column's worst path are the tap flop's output (0.833 ns) and
an ``and4_1`` (0.578 ns), with no repair buffer among them. The causes found on
that path in release 1.2.1 (the tap registers' late clock and the tap flops'
fanout) no longer bind, so no fix was made for them. The worst setup path is now in the
hub, from the estimator's error register to a lane's product, 25 stages whose
largest is a ``inv_1`` repair inverter of 0.778 ns. It meets the target by
67 ps. Hold's worst path is a sample input at the fast corner, timed against
the port budget's zero input delay.

Clock report
============

``make clock-report`` (runs/clock_run23.txt):

::

    slow_1p08V_125C
      region     registers  levels earliest   mean latest   skew  derated
      h_column         960    8-12    1.393  1.482  1.574  0.181    1.653
      hub             4932    8-12    1.395  1.487  1.571  0.176    1.650
      v_column         960    8-10    1.387  1.453  1.504  0.117    1.579
      all clk         6852    8-12    1.387  1.482  1.574  0.187    1.653
    clock_report: clk at slow_1p08V_125C within its targets: skew 0.200 ns, latest register 1.702 ns, 18 levels

Each SRAM's clock pin leads its readers by 0.352 to 0.425 ns, against the
0.4 ns that the tree was built for. The clock takes 9.10 mW of the 83.34 mW at
full load.

Setup with the fill grounded
============================

``make fill-rc`` on run 23's layout failed:

::

    none: wire capacitance 493.0 pF (nominal)
    fill: wire capacitance 549.7 pF (nominal)
    fill_rc: setup with the fill at slow_1p08V_125C: worst slack +0.3603 ns, target +0.375 ns
    fill_rc: hold with the fill at fast_1p32V_m40C: worst slack +0.0731 ns, target +0.000 ns
    fill_rc: FAIL setup slack +0.3603 ns with the fill at slow_1p08V_125C is below the target of +0.375 ns

The path is the hub's worst, from ``u_fbm.error_now_v[11]`` to
``u_fbm.u_lane_v.fetch_product[34]``. The fill adds only 4 to 7% to its
nets, but four weak stages at its start carry long wires: an ``inv_2`` on
0.103 pF, an ``inv_1`` on 0.127 pF with a slew of 0.80 ns, then an
``a22oi_1`` and a ``nor2_1`` on 0.04 to 0.05 pF. They take 2.6 ns, and the
data path loses 0.19 ns with the fill. The flow never saw the path as
critical. Its global-route estimate, timed on the routed database, gives
these four nets 35 to 50% less capacitance than sign-off's extraction and
the path +1.176 ns, where sign-off gives +0.536 ns. So no repair before
detailed routing could reach it without a margin that would touch every
path.

The fix is a setup repair after detailed routing, on extracted wires (route
stage, tools/post_route.tcl). It extracts with the kit's rules, adds a quarter
to the wire capacitance near the target for the fill and the slow corner's
spread, repairs setup, slew and capacitance up to +0.375 ns, routes the
changed nets again and keeps the round only if it gains. Run 24 is the block
built with it. In one round of 12 s it resized 28 cells and added 19
buffers; 140 nets were routed again, with no violation left:

::

    [INFO RCX-0910] Routed: setup slack 0.684, total 0.000, hold slack 0.054, pins at or over limits 29.
    [INFO RCX-0918] With 25 % on capacitance for fill: setup slack 0.182, total 0.000, hold slack 0.093, pins at or over limits 7.
    [INFO RCX-0911] Round 1 kept: setup slack 0.380, total 0.000, hold slack 0.093, pins at or over limits 0.

On run 24's layout ``make fill-rc`` gives +0.6059 ns without the fill and
+0.4891 ns with it at the slow corner, and +0.0851 and +0.0731 ns of hold at
the fast corner. The figures below are run 24's where it was built, and the
release run rebuilds its layout.

Against the releases
====================

.. list-table::
   :header-rows: 1

   * - figure
     - target of 2.0
     - release 1.1 (run 19)
     - release 1.2.1 (run 22)
     - run 23
     - run 24

   * - setup, slow corner
     - +0.469 ns at least
     - +0.519 ns
     - +0.500 ns
     - +0.536 ns
     - +0.606 ns

   * - setup, fill grounded
     - +0.375 ns at least
     - +0.426 ns
     - +0.432 ns
     - +0.360 ns
     - +0.489 ns

   * - hold, fast and slow
     - 0 ns at least
     - +0.072, +0.297 ns
     - +0.071, +0.293 ns
     - +0.085, +0.268 ns
     - +0.085, +0.268 ns

   * - full-load power
     - 84.33 mW at most
     - 83.83 mW
     - 84.18 mW
     - 83.34 mW
     - 83.35 mW

   * - idle, co-polar-only power
     - 15%, 65% at most
     - 8.8%, 61.3%
     - 8.8%, 61.4%
     - 7.5%, 62.1%
     - 7.5%, 62.1%

   * - ``clk`` skew, latest register, slow
     - 0.200, 1.702 ns at most
     - 0.190, 1.692 ns
     - 0.191, 1.697 ns
     - 0.187, 1.574 ns
     - 0.187, 1.574 ns

   * - ``clk`` tree levels
     - 18 at most
     -
     - 10 to 14
     - 8 to 12
     - 8 to 12

   * - clock power at full load
     -
     - 9.54 mW
     - 9.62 mW
     - 9.10 mW
     - 9.10 mW

   * - gated flops
     - 90% at least, every monitor flop gated
     -
     - 97.7%
     - 97.7% (6,784 of 6,943), the monitor's 157 of 157
     - as run 23

   * - scan chains on ``clk``, ``ring_clk``
     - every flop on a chain, ``clk`` chains within one flop
     - 956 to 957, 91
     - 976 to 980, 91
     - 978 to 979, 91
     - 978 to 979, 91

   * - global route, first pass
     - recorded
     - 5,951 tracks on 4,157 edges
     -
     - 9,875 tracks on 7,284 edges
     - as run 23

   * - global route, after the repairs
     - no overflow
     - none over the adjusted capacity
     -
     - none short of tracks, one edge one track over the adjusted capacity
     - as run 23, and 36 edges over the adjusted capacity with free tracks
       after the route stage's repair

   * - cells at synthesis (sign-off's count)
     - reported, about 41,200 expected
     - 40,610
     - 41,208
     - 41,208
     - 41,208

Power figures come from the three power runs of ``make power-ratios``, the
setup and hold figures from sign-off runs of each layout, the fill figures
from ``make fill-rc`` and the clock figures from ``make clock-report``
(runs/clock_run23.txt, runs/clock_run24.txt). Run 24's worst path of each class
is in runs/paths_run24.txt. Its worst setup path is now in the H feedback lane,
from ``u_fbm.u_lane_h.write_cancel_word[5]`` to
``u_fbm.u_lane_h.cancel_term[15]``, at +0.606 ns. Release 1.2.1 has no first-pass figure of its own, since its
ECO started from release 1.1's global route.

The release run
===============

Run 25 ran ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
a4f866f with an empty build folder, from 16:11 to 17:15 (64 minutes), beside
run 24's own sign-off without ``--release`` on the same machine. It rebuilt run
24's layout byte for byte (DEF b19cd53e839f..., filled GDS 0ab9e79a027c...),
and every check passed:

::

    PASS  equiv        6 of 6 items passed, 174 s
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed, 1185 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 1435 s
            note: not a full proof: 556 of 22789 compare points rest on 20000 random cycles (g_lms_shared.u_lms_h.product_i[10], ...)
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS xpic: 32 passed; not applicable: frozen, levels
    gated_flops_pct 97.7
    monitor_gated_flops 157
    clk: 7 chains of 978 to 979 cells
    fill_rc: setup with the fill at slow_1p08V_125C: worst slack +0.4891 ns, target +0.375 ns
    fill_rc: hold with the fill at fast_1p32V_m40C: worst slack +0.0731 ns, target +0.000 ns
    clock_report: clk at slow_1p08V_125C within its targets: skew 0.200 ns, latest register 1.702 ns, 18 levels
    own checks: 22 passed, 0 failed

Two own checks (``power-ratios`` and ``views``) ran before sign-off and passed,
and the other 22 after it. ``make model-arcs`` passed on the release's models:
the fast model gives ``clk`` a least period of 2.959 ns, which its session
gives both with CRPR at the constraints' sharp edge and at the model's clock
slew of 2.505 ns. Sign-off's figures are setup +0.606 ns, hold +0.085 ns
(fast) and +0.268 ns (slow), 83.35 mW at full load, an IR drop of 0.09% and a
``clk`` skew of 0.187 ns.

The kit's extra DRC rules, which the release run leaves out at this size, ran
in run 24's ``make signoff`` without ``--release`` on the same filled GDS and
passed in 3,582 s. That run passed 31 checks and failed ``rebuilt`` alone,
because its checkout still held run 23's views. Metal density is not judged by
sign-off. The ``rtl`` check leaves 556 compare points to simulation, as its
note says.

