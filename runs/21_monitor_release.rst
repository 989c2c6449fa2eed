===========================================
Release 1.2: hold kept, and the release run
===========================================

Run 21 is the layout of release 1.2 and its release run. It is run 20's ECO
(runs/20_error_monitor_eco.rst) with one change to the ECO stage, and it adds an
own proof of the routed netlist against the patched RTL.

What changed since run 20
=========================

Hold of slowed start paths (3611e15)
------------------------------------

Run 20's worst hold, +0.056 ns at the fast corner against release 1.1's +0.072
ns, was a release 1.1 scan link in the hub, from
``g_lms_shared.u_lms_h.base_a[29]`` to ``u_lane_hh.b_done_q``. The ECO did not
touch it; its capture clock's net now also drives a new clock gate. The ECO
stage repaired hold only at the new endpoints and the spliced scan links.

It now estimates the hold slack of every register input of the start before
the first edit (4,505 of them under 0.2 ns), and after repair it gives a delay
cell to each start input that lost more than 3 ps and lies under the 0.1 ns
margin, up to its start figure or the margin, whichever is lower. Ten start
inputs got one (40 delay cells in all, 30 in run 20):

::

    eco.tcl: hold round 1, 40 endpoints under their aim
    eco.tcl: 40 delay cells for hold
    eco.tcl: 1627 cells added, 449 removed, 0 start cells moved

Sign-off's slack check on the new layout (``--only slack``) read hold +0.087
ns at the fast corner and setup +0.522 ns at the slow corner.

The routed netlist proved against the patched RTL (a38a1ad)
-----------------------------------------------------------

Sign-off's ``equiv`` compares the ECO'd netlist with the patched synthesis.
It left 28 registers of ``u_fbm.u_lane_v.fetch_product`` undecided in run 20:
release 1.1's lane multiplier, which the ECO keeps, against the one that the
patched synthesis built in another form. Two ways of making the two forms
alike were tried and not adopted; their scripts were not kept:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - synthesis of the patched copy with the operators built as in release
       1.1's synthesis (the synthesis tool's record of its operator choices;
       146 of 154 operators followed it)
     - the lane multiplier's gates still came out otherwise (its cells are
       drawn anew), and sign-off's ``equiv`` of run 20's layout against that
       netlist left the same 28 registers undecided (1,704 s)
   * - the comparison told to copy those registers' cones, with old nets
       standing in only where proven
     - 1,967 cells to copy instead of 1,117: some 850 more, which would take
       cells added to about 2,470 against at most 1,875, and nets rerouted up
       by as many

The project's own equivalence tool proves the routed netlist itself, in its
functional form (scan flops plain, scan outputs tied low), equal to the
patched RTL. On run 20's layout it ended ``EQUIVALENT`` in 1,328 s on 15
threads. ``make final-equivalence`` now runs it (tools/README.rst), and
``make signoff`` runs it and its bad case after sign-off. The bad case inverts
the output ``cfx_data[17]``; the check failed on it in 40 s and named that
output. The ``equiv`` item stays in signoff/pending, with this proof named
beside it.

The release run
===============

``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of 059b9ad
with an empty build folder, beside the project's working checkout so that the
lock was compared. It rebuilt release 1.1, whose routed DEF has run 19's
SHA-256 (3e85252b2788...), applied the ECO, whose DEF and filled GDS are byte
for byte those of the working tree's build at 3611e15 (c66c79d20c75... and
42ce88b179e4...), and ran both configurations and every own check. It took 1
hour 45 minutes on this machine and ended with exit status 2, from the ECO's
configuration:

::

    SIGNOFF PASS xpic: 31 passed; not applicable: frozen, rebuilt, levels
        figures: setup_slack_ns=0.51923 hold_slack_ns=0.071654 power_mw=83.834 synth_cells=40610

    PASS  frozen       7 of 7 items passed
    PASS  slack        39 of 39 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  record       21 of 21 items passed
    ERROR equiv        5 of 6 items passed, 1461 s
            registers: 28 of 6955 registers' next states are undecided: u_fbm.u_lane_v.fetch_product[10], ...
    FAIL  rebuilt      4 of 11 items passed
    FAIL  goals        9 of 10 items passed
            fail nets_rerouted: 3513 (at most 2000)
    SIGNOFF FAIL xpic_monitor (not signed off): 29 passed; failed: equiv, rebuilt, goals; not applicable: levels, faults
        figures: setup_slack_ns=0.5218 hold_slack_ns=0.086532 power_mw=84.146 synth_cells=41208

    own checks: 2 passed, 0 failed      (power-ratios, views; before sign-off)
    own checks: 25 passed, 0 failed     (the rest, after it, final-equivalence among them)

``equiv`` and the goal of nets rerouted are the two items of signoff/pending.
``rebuilt`` failed on a fault in the order of the work: the committed views were
still run 20's, and the timing models, the power reports and the manifest of
run 21's layout differ from them. They were copied from this run's build at
60ca91a (``make release-views``), and ``signoff run signoff/xpic_monitor.toml
--only rebuilt`` on the same build then passed, 11 of 11. No release run was
made at 60ca91a itself.

A second release run
--------------------

``make signoff SIGNOFF_ARGS=--release`` ran again from a clean checkout of
3048457, whose views are run 21's, with an empty build folder beside the
working checkout. Both DEFs and the filled GDS came out byte for byte as in the
first run, and so did every sign-off figure. It took 1 hour 47 minutes and ended:

::

    SIGNOFF PASS xpic: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF FAIL xpic_monitor (not signed off): 30 passed; failed: equiv, goals; not applicable: levels, faults
    own checks: 2 passed, 0 failed
    own checks: 25 passed, 0 failed

Only the two items of signoff/pending failed; ``rebuilt``, ``lock`` and
``record`` passed. ``final-equivalence`` ended ``EQUIVALENT`` again, in 2,508 s.

Figures of both runs
--------------------

``final-equivalence`` ended ``EQUIVALENT`` on the release layout in 2,561 s
(run 20's layout: 1,328 s), 71% of its hour, and its bad case failed as it
must. ``rtl`` proved 6,458 of 6,955 next states against the patched RTL;
497 of its 22,789 compare points (LMS products among them) rest on its 64
random runs of 20,000 cycles, and ``final-equivalence`` proves the whole
routed netlist against the same RTL. ``path-classes`` (runs/paths_run21.txt)
matches sign-off's worst slacks to the picosecond and finds no thin class.
``clock-report`` is runs/clock_run21.txt. ``make fill-rc`` on the same layout,
run in the working tree, read +0.450 ns of setup at the slow corner with all
fill taken as grounded, and +0.091 ns of hold at the fast corner.

The kit's extra DRC rules
=========================

The release run leaves out the kit's extra DRC rules, as a release of over
10,000 cells does. They ran on the same filled GDS (SHA-256 42ce88b1..., built
at 3611e15 in the working tree and byte for byte equal to the release run's),
with ``signoff run signoff/xpic_monitor.toml --only drc -j 4`` into a folder
of their own:

::

    PASS  drc          3 of 3 items passed, 3233 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 19)
     - run 20
     - run 21
   * - setup, slow corner
     - +0.519 ns
     - +0.527 ns
     - +0.522 ns (the monitor's accumulator carry path)
   * - setup with the fill taken as grounded (``make fill-rc``)
     - +0.426 ns
     - +0.443 ns
     - +0.450 ns
   * - hold, fast and slow
     - +0.072 ns, +0.297 ns
     - +0.056 ns, +0.295 ns
     - +0.087 ns, +0.294 ns
   * - full-load power; idle and co-polar-only
     - 83.83 mW; 8.8% and 61.3%
     - 84.14 mW; 8.8% and 61.4%
     - 84.15 mW; 8.8% and 61.4%
   * - clock power at full load
     - 8.79 mW of tree buffers (9.54 mW in all)
     - 9.62 mW
     - 9.62 mW
   * - cells added, removed, moved
     -
     - 1,617, 449, 0
     - 1,627, 449, 0
   * - nets rerouted
     -
     - 3,482
     - 3,513
   * - flops, gated
     - 6,786, 97.7%
     - 6,943, 97.7%
     - 6,943, 97.7% (6,784)
   * - ``clk`` skew and latest register, slow corner
     - 0.190 ns, 1.692 ns
     - 0.274 ns, 1.781 ns
     - 0.282 ns, 1.788 ns
   * - IR drop
     - 0.11% (1.34 mV)
     - 0.11%
     - 0.11% (1.34 mV)
   * - DRC with the kit's extra rules, LVS, antennas
     - clean
     - clean without the extra rules
     - clean, the extra rules included

The ``clk`` skew is still worse than release 1.1's. The latest register is a
monitor accumulator, ``u_mon.accumulator_h[10]``: its clock gate drives 67
flops, more than eight buffers of eight can take, so they sit behind two
levels of buffers. A gate of 64 flops or fewer, or a copy of the gate, would
take a level away; neither was made in this release. Timing is met with it,
and the skew sits in paths that sign-off times.

What was not run
================

The commits after 3048457 change records only. The STIL view was read by the project's scan view
check only, not by an ATPG tool.
