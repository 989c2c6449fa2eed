=====================================
Error monitor as a functional ECO
=====================================

Run 20 adds the error monitor of release 1.2 to release 1.1's final database
by the ECO stage (make/eco.mk, flow/eco.tcl). The ECO plan is
doc/eco_monitor.rst, and the floorplan document (Functional ECOs) gives the
steps and why they run in that order.

Frozen start
============

``make gds`` from a clean checkout rebuilt release 1.1 from the unchanged
sources. Its routed DEF has the SHA-256 3e85252b27888b4b9bc3de7d6917264e73ce9813f9fb7f230630cc27287df90b,
the same as run 19's, so the ECO starts from release 1.1's layout byte for
byte.

Patched synthesis
=================

The patched copy synthesizes to 41,208 cells (release 1.1: 40,610 by sign-off's count)
with 157 flops and four clock gates more. The project's own equivalence check
(``make equivalence`` with ``BUILD=build/eco/xpic``) proved the patched
synthesis equal to the patched RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

The comparison of release 1.1's routed netlist with it (``make eco-compare``)::

    eco_compare: 161 new, 32 changed, 7 kept, 0 removed registers of 7113, 1120 cells to copy,
    14 pins rectified, 0 candidates refused, 0 errors (20.3 s)

The 32 changed registers are the bits of ``u_regs.rsp_data``. Of their D
pins, 9 are rebuilt from the old net by one OR or AND gate and 5 by a
multiplexer, and 18 get a copy of their whole new cone. Seven registers of
``u_fbm`` and ``u_slc_*`` compare equal on every pattern but their proof was
undecided, and are kept as they are; sign-off's equivalence check covers
them.

Builds that decided it
======================

The builds ran the ECO stage on the same start. The slacks in the third column
are the ECO script's own placement-based estimate, in which release 1.1 reads
+0.437 ns (setup) and +0.087 ns (hold).

.. list-table::
   :header-rows: 1

   * - build
     - what changed
     - result
   * - A
     - new cells placed at the middle of their neighbours and legalized
     - the hub has no free sites: the legalizer moved 276 cells up to 320 um.
       The new reset loads, spread over the leaves of the core reset's tree,
       deepened its slowest branch by 3 ns: setup -3.51 ns, recovery -2.94 ns
   * - B
     - a global placement of the new cells alone, every start cell locked;
       the core reset and ``scan_en`` give their new loads a buffer tree of
       their own
     - largest move 81 um; recovery back to +0.70 ns; but repair_design moved
       two start cells
   * - C
     - start cells locked and kept from the resizer during repair; setup
       repaired with a margin of 0.2 ns
     - no start cell moved, routed clean; sign-off: setup +0.396 ns, but the
       testbench failed on the netlist and ``equiv`` found 20 registers
       different from the patched synthesis
   * - D
     - the comparison reads release 1.1's routed netlist instead of its
       synthesis; the clock gates are ranked by the measured delay through
       gate and buffers
     - ``make eco-check`` found no register new or changed; sign-off:
       gatesim 22 of 22, ``rtl`` 7 of 7, setup +0.435 ns on the accumulators'
       carry paths (target +0.469 ns), hold +0.057 ns
   * - E
     - setup repaired with a margin of 0.43 ns, just under release 1.1's
       estimate, so that only paths the ECO made or slowed are worked on
     - sign-off: setup +0.463 ns on the accumulators' carry path, hold
       +0.056 ns
   * - F
     - a second setup pass on the new logic alone, start nets kept from it,
       with a margin of 0.55 ns
     - the estimate read the carry path at +0.81 ns, but the pass resized
       cells around it; sign-off: setup +0.527 ns, hold +0.056 ns. This is the
       build signed off below

Build C's netlist answered a read of ``MONITOR`` with a monitor sum bit in bit
20, and a read of ``ID`` with wrong low bits. The comparison had reused old
nets under their names in the layout, but the flow had renamed some of them:
in release 1.1's routed netlist ``_12322_`` is an inverter of ``_27916_``,
which inverts ``u_ring.cmd_wdata[3]``, so the net carries ``cmd_wdata[3]``,
where the synthesized netlist's ``_12322_`` carries its complement. Since
build D the comparison reads the routed netlist itself, with the scan flops
made plain (scripts/eco_layout_netlist.py). ``make eco-check`` compares the
ECO'd netlist with the patched synthesis in the same way; on a copy of build
D's netlist with one copied ``nand2`` turned into a ``nor2`` it reported 16
changed registers and failed.

A trial with start nets kept from setup repair as well left a tap register's
output, which the read multiplexer's copy now also reads, at 0.17 pF and
1.1 ns of slew, and the lane's product path at +0.134 ns, so start nets stay
open to repair.

Nets rerouted
=============

Sign-off counts every new, removed and rewired net. The target of 2,000 was
missed by three different attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - cells added, removed
     - nets new, removed, rewired
   * - build C: whole cones except 14 rectified bits, old nets by name
     - 1,556, 449
     - 3,388 by sign-off
   * - build D: the routed netlist compared
     - 1,594, 449
     - 1,594, 449, 1,419 (3,462)
   * - fewest copies: every bit rebuilt by a gate where one serves (25)
     - 1,553, 162
     - 1,553, 162, 1,384 (3,099)

The counts of the last two rows come from the DEF of each build against run
19's, counted the way sign-off counts them (build C: 3,395 against sign-off's
3,388). About 1,550 new cells each bring a net, some 800 start nets gain or
lose a load, and the detailed router rewires about 600 neighbours while it
clears the incremental route's first 1,300 violations. A change of this size
can't stay under 2,000, so the item stands in signoff/pending.

Sign-off of build F
===================

``signoff run signoff/xpic_monitor.toml --release`` on build F, after the
ECO's power runs and views (``make power-ratios`` and ``make views`` with the
ECO's variables), beside a run of ``--only drc`` with the kit's extra rules in
its own folder:

::

    PASS  frozen       7 of 7 items passed
    PASS  slack        39 of 39 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  record       21 of 21 items passed
    ERROR equiv        5 of 6 items passed
            registers: 28 of 6955 registers' next states are undecided: u_fbm.u_lane_v.fetch_product[10], ...
    FAIL  goals        9 of 10 items passed
            fail nets_rerouted: 3482 (at most 2000)
    SIGNOFF FAIL xpic_monitor (not signed off): 30 passed; failed: equiv, goals

The 28 undecided registers are release 1.1's, kept by the ECO: a multiplier
whose logic the patched synthesis built differently from release 1.1's, so the
proof between the two structures did not end. ``rtl`` passes on them, and
``make eco-check`` finds them equal on 8,192 patterns. Copying their cones as
well would make them match the patched synthesis; that was not tried in this
run. The extra DRC rules ran in a folder of their own beside it and had not
ended when these records were written.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 19)
     - run 20
   * - setup, slow corner
     - +0.519 ns
     - +0.527 ns
   * - setup with the fill taken as grounded (``make fill-rc``)
     - +0.426 ns
     - +0.443 ns
   * - hold, fast and slow
     - +0.072 ns, +0.297 ns
     - +0.056 ns, +0.295 ns
   * - full-load power; idle and co-polar-only
     - 83.83 mW; 8.8% and 61.3%
     - 84.14 mW; 8.8% and 61.4%
   * - cells added, removed, moved
     -
     - 1,617, 449, 0
   * - nets rerouted
     -
     - 3,482
   * - flops, gated
     - 6,786, 97.7%
     - 6,943, 97.7%

The worst setup path is the monitor's accumulator carry path; the worst hold
paths are release 1.1's, in the hub, 16 ps worse than in release 1.1 because
their clock nets now also drive the monitor's clock gates. The own checks on
the ECO'd layout: scan shift through all eight chains (976 to 980 flops on ``clk``, 91 on
``ring_clk``, none unchained), the X-state run, gated flops, the floorplan
check, the STIL view cell by cell, the timing tables, ``eco-check``, the power
ratios, the views, the fill with the grounded bound, and every bad-input case
passed. ``test-xstate`` first passed a bad input when it took the patched file
list, which does not list the case's file; it now keeps rtl/'s and fails on the
case as it must. ``clock-report`` (runs/clock_run20.txt) gives 0.274 ns of
``clk`` skew at the slow corner (run 19: 0.190 ns) and the latest register at
1.781 ns (1.692 ns), a monitor accumulator behind its gate and two levels of
buffers; it first refused the run, because a sign-off run with a [frozen] table
names two DEFs, and now takes the one it is given. ``path-classes`` was not
run on run 20.
