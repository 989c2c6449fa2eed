==============================================
Release 2.0.1: the feedback update's direction
==============================================

Runs 26 to 29 build release 2.0.1, and runs 30 and 31 are its release runs. The only
change to the RTL is in ``xpic_fbm_lane``, whose update of the feedback taps
now subtracts the rounded step instead of adding it (commit 56a9a8a). The
outline, SRAM places, pin sides, power grid, synthesis settings and the route
stage's setup repair are release 2.0's. Run 26, release 2.0's flow on the new
RTL, missed the ``clk`` skew target, and two steps that balance the gated
branches of the tree were added for runs 27 to 29.

Why the update changed
======================

The slicer subtracts the feedback term ``b_p`` in training, so the error
``e_p`` grows with each feedback tap, and the gradient of ``|e_p|^2`` in
``f_pq[j]`` is ``+e_p * conj(dx_q(n-j))``. Release 2.0 stepped along it. A
probe of the model with release 2.0's rule, on a channel with a post-cursor of
0.08 on each polarization and the FFE frozen at its flat response, shows it:
the error of a window of 1,024 symbols (in LSB^2, H) was 70.0 with the
feedback frozen and 214.6 after 3,500 symbols of adaptation, and tap 1 of HH
had gone to -1,422 instead of towards +1,311. With the step subtracted the
same probe falls to 0.8 and the tap reaches +1,307.

The testbench's new ``feedback`` run holds the RTL to that case, in training
and in precoding, where the generator acts as the far end's precoder with the
taps of the last frame that has left the exporter. The generator's own figures
for the vectors (mean squared error in LSB^2 over 1,024 symbols):

=========  ===================  ==================  =====================
mode       feedback frozen      feedback adapting   tap 1 of HH, of VV (I)
=========  ===================  ==================  =====================
training   69.31 H, 69.46 V     0.83 H, 0.83 V      1,292, 1,312
precoding  69.79 H, 70.58 V     0.84 H, 0.92 V      1,298, 1,296
=========  ===================  ==================  =====================

On release 2.0's RTL the run matches all 2,600 decisions with the feedback
frozen and fails at decision 2,605, the fifth after the feedback starts to
adapt::

    ERROR 252603.8 ns cycle 33679: decision 2605: expected H 29c28422 V 08cf640f, seen H 29c28422 V 08df640f

In precoding we first tried all 256 levels from zero taps. The model's
estimator then locked one seed of nine into a wrong state on V, with the VH
taps near 0.06 and an error near 170, at ``mu_fb`` 5. That is a start-up
property of estimating from zero taps with the modulo in play, not of the
update's sign, and a link starts precoding from the taps that training left.
The run therefore precodes the 64 inner levels, as in training (tb/README.rst,
Limits of the runs).

The first build
===============

Synthesis gave 41,587 cells, 6,943 of them registers, against 41,214 in
release 2.0: subtracting with saturation takes a few more cells than adding.
The outline is frozen and unchanged. The first pass of global routing is
lighter than release 2.0's:

::

    [INFO GRT-9038] Overflow of the first routes: 8090 tracks on 5851 gcell edges, 4962 edges short of tracks.
    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1425.6, 763.2) (1454.4, 792.0) um: 107% of what detailed routing can fill; 0.3% of the die is above 100%.

The global-route stage ends with three gcell edges each one track over the
adjusted capacity, all with free tracks, where release 2.0 ended with one.
The route stage's setup repair found setup at +0.593 ns on extracted wires and
at -0.090 ns with a quarter more capacitance for the fill, resized 30 cells,
added 2 buffers and swapped 11 pin pairs, and kept +0.416 ns on that estimate:

::

    [INFO RCX-0910] Routed: setup slack 0.593, total 0.000, hold slack 0.032, pins at or over limits 5.
    [INFO RCX-0918] With 25 % on capacitance for fill: setup slack -0.090, total -0.315, hold slack 0.094, pins at or over limits 1.
    [INFO RCX-0911] Round 2 kept: setup slack 0.416, total 0.000, hold slack 0.093, pins at or over limits 0.

Its reroute leaves 43 gcell edges one track over the adjusted capacity, again
all with free tracks, and detailed routing ends with no violation.

Sign-off of run 26 (``signoff run --record``, without ``--release``, so with
the kit's extra DRC rules) passed 30 checks and failed one goal::

    FAIL  goals        6 of 7 items passed, 0 s
            fail clock_skew_ns: 0.23783 (at most 0.2)

Setup was +0.538 ns, hold +0.054 ns, 83.79 mW, and ``make fill-rc`` gave
+0.438 ns with the fill grounded. ``make model-arcs`` failed on ``ring_clk``
(below), and ``make clock-report`` failed on the same skew:

::

    FAIL slow_1p08V_125C: clk skew 0.2379 ns is over the target of 0.200 ns (u_seq.lane_on_q[2]$_DFF_PP0_/CLK to u_lane_vh.b_wdata_q[4]$_DFFE_PP0P_/CLK)

The timing models' least period
===============================

On run 26's layout the model of ``ring_clk`` gave a least period 6 to 7 ps
above both figures that its session logs, at every corner (slow 3.44446 ns
against 3.438 ns). The model times the least period with each input pin in
turn at its slowest edge, data inputs too. A slow ``ring_frame`` raises the
slew at the nand2 that it shares with ``u_ring.armed``, and the path from
``armed`` to ``u_ring.segment[10]`` arrives 6.6 ps later, on the data side,
where CRPR takes nothing back. With ``ring_frame`` at 2.507 ns the timer
gives the model's figure exactly at all three corners. The sessions now also
log the worst least period over the data inputs, each set alone to its
slowest slew, and the check allows the model up to the larger of the two slow
figures (commit dc3d7e0).

The clock skew
==============

The registers of ``clk`` arrived from 1.378 to 1.616 ns at the slow corner.
Inside the branch of one clock gate the registers lay within 15 ps of each
other (median), but the gates' means ran from 1.38 to 1.61 ns: the builder had
balanced the gated branches against each other only coarsely. Release 2.0's
layout had the same tree design and came to 0.187 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 13 13

   * - run
     - change
     - skew (ns)
     - setup (ns)
     - hold (ns)
   * - 26
     - release 2.0's flow
     - 0.238
     - +0.538
     - +0.054
   * -
     - skew limit of the builder 0.10 or 0.08 ns (both built the same tree, 115.7 ps by its estimate)
     - 0.243
     - +0.568
     - +0.070
   * - 27
     - after the tree, each gate more than 30 ps off the mean hung on the tree net that brings it nearest, on placement estimates (21 gates)
     - 0.207
     - +0.616
     - +0.077
   * -
     - the same to within 20 ps, eight candidates (34 gates)
     - 0.232
     - +0.538
     - +0.063
   * -
     - the same to within 12 ps, ten candidates within 400 um (41 gates)
     - 0.279
     - +0.526
     - +0.052
   * - 28
     - run 27, and after the route stage's setup repair a buffer before each gate whose earliest register is over 0.19 ns before the latest, on extracted wires (1 gate)
     - 0.2007
     - +0.639
     - +0.077
   * - 29
     - the bound at 0.165 ns, up to three rounds (3 gates)
     - 0.1956
     - +0.639
     - +0.077

Each figure is sign-off's (``signoff run --only slack,clocks``, and the full
run for run 26). The placement estimates put a single branch up to 0.05 ns off
its routed arrival, in both directions, so balancing them tighter only moved
more gates by the estimates' error. The first try of run 27 also hung the two
clock gates of ``ring_clk``'s registers on ``clk``'s tree, which sign-off
caught as setup misses of -14.9 ns on the ring; the step now takes only gates
on ``clk``'s tree. On extracted wires the route stage reads the spread about
10% under sign-off, which reads the slow corner's wires 12% heavier, so the
bound of the route stage's step leaves that much room. In run 29 the step
delayed ``u_lane_hh.u_gate_m1``, ``u_lane_hh.u_gate_b_rdata`` and
``g_lms_shared.u_lms_v.u_gate_error_pass``, and left two gates whose latest
registers would have become the latest of all. The earliest registers are now
``g_lms_shared.u_lms_v.error_pass`` at 1.415 ns and the latest
``u_hist_v.b_wdata_q`` at 1.616 ns.

Global routing of run 29 starts at 7,813 tracks over on 5,532 gcell edges and
ends two edges two tracks over the adjusted capacity, with free tracks. The
route stage's repair and skew step end the same, and detailed routing ends
clean after each round.

Sign-off of run 29
==================

``signoff run --record --only`` with the checks that give the recorded
figures (lock, design, bench, size, placement, routing, power, slack, clocks,
constrained, exceptions, sdc) passed all 12 on run 29's layout and wrote
runs/signoff.csv, and ``signoff run --only drc`` without ``--release`` ran
the kit's 862 rules, the extra ones included, on its filled GDS (SHA-256
starting 39919864) with no marker in 2,933 s. ``make fill-rc`` gave +0.453 ns
with the fill grounded, ``make model-arcs`` passed, and the clock report reads:

::

    slow_1p08V_125C
      region     registers  levels earliest   mean latest   skew  derated
      all clk         6852    9-13    1.420  1.502  1.616  0.196    1.697
    clock_report: clk at slow_1p08V_125C within its targets: skew 0.200 ns, latest register 1.702 ns, 18 levels

The release runs
================

Run 30 ran ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
commit 9db9350 with an empty build folder, from 02:30 to 03:31 (61 minutes).
It rebuilt run 29's layout byte for byte (DEF SHA-256 9ad8ba94df90, filled
GDS 399198649d2d) and ended ``SIGNOFF PASS xpic: 31 passed; not applicable:
lock, frozen, levels``, and all 24 own checks passed. Its checkout had no
locked files beside it, so sign-off's lock check had nothing to compare. Run
31 repeated the release run from a clean checkout of the same commit that has
them.

Run 31 ran from 03:18 to 04:16 (58 minutes), rebuilt the same layout byte for
byte and ended::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS xpic: 32 passed; not applicable: frozen, levels
    own checks: 2 passed, 0 failed
    own checks: 22 passed, 0 failed

It is release 2.0.1's release run. Its figures against release 2.0's:

=============================  ==============  ==============
figure                         release 2.0     release 2.0.1
                               run 25          run 31
=============================  ==============  ==============
setup, slow                    +0.606 ns       +0.639 ns
setup, fill grounded           +0.489 ns       +0.453 ns
hold, fast / slow              +0.085 /        +0.077 /
                               +0.268 ns       +0.302 ns
full-load power                83.35 mW        83.53 mW
idle / co-polar-only           7.5% / 62.1%    8.2% / 61.9%
``clk`` skew, slow             0.187 ns        0.196 ns
latest register, levels        1.574 ns, 8-12  1.616 ns, 9-13
gated flops                    97.7%           97.7%, monitor
                                               157 of 157
scan chains                    978-979 x 7,    978-979 x 7,
                               91              91
static IR drop                 0.09%           0.11% (1.27 mV)
cells at synthesis (sign-off)  41,208          41,581
=============================  ==============  ==============

What was not run or not judged: metal density (the chip's, integration notes,
Fill and density), the inside of the SRAMs, and in ``rtl`` 555 of 22,789
compare points that rest on 20,000 random cycles rather than a proof. Release
runs leave out the kit's extra DRC rules at this size; they passed on the same
GDS in run 29's DRC run above.
