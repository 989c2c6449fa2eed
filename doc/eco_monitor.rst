====================
Error monitor ECO
====================

Release 1.2 adds an error monitor for each polarization to release 1.1 after
hand-off, as a functional ECO on release 1.1's routed database. The function
is specified in the block specification (Error monitor) and its registers in
the interface specification (Registers). This document is the plan of the
change: the logic, where it goes, how the ECO is made and what it must meet.

The frozen design stays as it is. rtl/, the testbench, the test cases and the
flow scripts keep their release 1.1 content, and ``make`` still rebuilds
release 1.1's database from them. Every change to the RTL, the model, the
testbench and the test cases is a patch in eco/, which make applies to a copy
under the build folder.

Logic
=====

The monitor is one new module, ``xpic_mon``, instantiated as ``u_mon`` in
``xpic``. It takes the two slicers' error words and their valid, the enable
setting, and a clear and a write strobe from the register decode. The
register block ``u_regs`` decodes the three new addresses and returns the
monitor's registers in its read multiplexer.

Each symbol takes two cycles. In the cycle after a counted decision, a
squaring stage holds ``eI*eI + eQ*eQ`` of each polarization (12 bits each).
In the next, the sums are added into the accumulators, the window position
steps, and at the window's last symbol the results and the count are loaded
and the accumulators restart. The squaring stage keeps the 6-bit squares off
the accumulators' carry paths, so the new paths need about 3 ns of the
7.5 ns cycle and cannot reduce the block's worst setup slack.

.. list-table::
   :header-rows: 1

   * - register group
     - flops
     - clock gate enable
   * - squares and their valid
     - 25
     - counted decision, or a valid to clear
   * - accumulators (26 bits each)
     - 52
     - valid square, or a clear
   * - window position
     - 15
     - valid square, or a clear
   * - results (27 bits each) and window count
     - 62
     - window end
   * - ``k``
     - 3 or 4
     - write of ``MONITOR``

That is about 158 flops, every one behind a gate, and 500 to 800 cells with
the squares, the adders, the window-end compare and the wider read
multiplexer. The patched synthesis has 157 flops more than release 1.1 and
716 cells more, and ``xpic_mon`` synthesized alone has 718 cells.

The ECO adds more than that difference, because the comparison copies 18 bits
of the read multiplexer as whole cones where no single gate can turn the old
bit into the new one, and the old gates of those cones are removed. The
comparison of the patched synthesis with release 1.1's netlist asks for 1,295
cells (161 registers and clock gates, 1,120 other cells and 14 rectifying
gates) and leaves about 461 old gates dead. Ties, the clock and reset buffers
and repair add about 15%, so the estimate that the ECO is held to is 1,500
cells added and about 460 removed. The gated clocks are idle
whenever no decision is counted, so with ``smp_valid`` low the monitor draws
only its leakage.

Where the cells go
==================

The slicers, the register block and its read multiplexer stand in the hub,
the first rows of the arm above the notch's inner corner. The monitor's inputs
come from the slicers' error registers and its outputs go to the read
multiplexer, so its cells are placed in free sites next to the centre of the
pins that they connect, and spread over the hub's free sites where these are
used up. No cell of release 1.1 moves. The new clock gates hang on leaves of
the hub's clock tree whose arrival is near that of the registers they feed,
and each gated clock gets its own buffers, no more than eight loads each.

ECO flow
========

The ECO is a scripted stage on release 1.1's final database. Each step
starts from the one before and can be rerun alone.

#. **Frozen start.** ``make`` builds release 1.1 from the unchanged sources,
   and the routed DEF is compared with run 19's by its SHA-256.
#. **Patched copy.** The sources are copied under the build folder and the
   patches in eco/ applied to the copy.
#. **Patched synthesis.** The copy is synthesized with the unchanged
   synthesis script and constraints.
#. **Register comparison.** Release 1.1's routed netlist and the patched
   synthesis are compared register by register. A register is new if
   release 1.1 lacks it, and changed if the logic of its D input differs, as
   a function of the registers, ports and memory outputs that feed it.
#. **Logic copy.** In release 1.1's database, fill cells are removed, every
   existing cell is locked, and the fan-in cones of the new and changed
   registers are copied from the patched netlist, with the new registers as
   scan flops. The changed registers' D pins move to their new cones, and the
   gates that are then left driving nothing are removed.
#. **Placement.** The new cells are placed next to their logic and legalized
   with every start cell locked.
#. **Scan.** Each new flop joins one of the ``clk`` chains next to it, so that
   the seven ``clk`` chains stay within a few flops of each other.
#. **Clock.** The new clock gates hang on hub leaves, and their gated clocks
   get buffers.
#. **Repair.** Slew, capacitance and timing are repaired on the new cells'
   nets only.
#. **Routing.** An incremental global route, detailed routing, antenna
   repair and fill cells, then the final database, GDS, metal fill and every
   hand-off view, by the same steps as the base build.

The order follows the dependencies. Logic must exist before it can be placed,
and scan stitching and the clock need the placed flops. Repair needs the
clock, because the new gated clocks set the hold and setup of the new paths.
Routing comes last, and only nets that the ECO touched are rerouted.

Sign-off
========

The ECO has its own configuration, signoff/xpic_monitor.toml. It includes the
same locked limits as the base configuration, takes the patched RTL and
testbench, and holds the ECO'd layout to release 1.1's with a ``[frozen]``
table. It keeps ports, pins, pin order, outline, placement and clock tree, and
lists under ``except`` each cell that the ECO had to add or remove, with its
reason. The hand-off views in views/ are the ECO'd block's, and this
configuration compares them with its build. ``make signoff`` builds release
1.1, applies the ECO and runs both configurations and every own check on the
ECO'd layout. Among those, ``make final-equivalence`` proves the routed netlist, in
its functional form, equal to the patched RTL, beside sign-off's ``equiv``
against the patched synthesis and ``rtl`` against the patched RTL.

Verification
============

The patched testbench reads ``MONITOR``, ``ERROR_H`` and ``ERROR_V`` over the
ring in the workload, training, co-polar and idle runs, and checks every
answer bit for bit against the patched model. A new run of the window edges
writes ``MONITOR`` in mid-window, reads the sums at the edge of a window end,
and resets and initializes the core in mid-window. Mutants of the new code
must reach the locked bars, and a survivor gets a better test.

Targets
=======

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - sign-off, base and ECO configurations
     - SIGNOFF PASS for both, with ``--release``, in one ``make signoff``
       from a clean checkout
   * - start cells moved
     - none
   * - start cells removed
     - only dead gates of the changed cones, each listed with its reason
   * - cells added
     - within 25% of the estimate of 1,500 (1,125 to 1,875)
   * - nets rerouted
     - at most 3,750
   * - ``clk`` skew and latest register, slow corner (``make clock-report``)
     - at most 0.200 ns and 1.702 ns (release 1.1: 0.190 ns and 1.692 ns)
   * - setup, slow corner
     - at least +0.469 ns (release 1.1: +0.519 ns)
   * - setup with the fill grounded
     - at least +0.375 ns
   * - hold, fast and slow
     - positive, with the 0.1 ns repair margin kept
   * - full-load power
     - at most 84.33 mW (release 1.1: 83.83 mW)
   * - idle and co-polar ratios
     - at most 15% and 65%
   * - gated flops
     - at least 90%, and every new flop gated
   * - scan
     - every new flop on a chain, the scan shift simulation through every
       chain, the STIL view rebuilt
   * - equivalence
     - the ECO'd netlist against the patched synthesis and against the
       patched RTL
   * - IR drop, DRC, LVS, antennas
     - as release 1.1, and the kit's extra DRC rules once on the ECO'd GDS

Nothing else may get worse than in release 1.1.

The target for nets rerouted allows 2.5 rerouted nets for each added cell,
applied to the estimate of 1,500 cells added on which the band of cells added
rests. It was first set at 2,000 from the first size estimate of at most 800
cells, which can't hold beside that band, because each added cell drives a net
of its own (runs/20_error_monitor_eco.rst gives the three attempts against
2,000).
