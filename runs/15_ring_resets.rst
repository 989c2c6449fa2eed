=================================
Sign-off after the ring reset fix
=================================

Run 15 is ``make signoff SIGNOFF_ARGS=--record`` at commit 026f465. It follows the only RTL change
since the freeze: after a ring reset the ring node now waits for ``ring_frame`` low before it
shifts, so a frame that the reset interrupts is discarded (commit 213614f, one flop and two
gates). The change took the block through the whole flow again, from synthesis on the frozen
outline to GDS, in about eight minutes on 8 threads. The sign-off then ran every check in both
modes at the slow, typical and fast corners, followed by the project's own checks and the
hand-off views.

::

    PASS  bench        14 of 14 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    power_idle_pct 10.0
    power_copolar_pct 61.7
    views_lef_check: 166 ports match 166 pins on the outline, VDD and VSS on TopMetal1, obstructions over the L only
    own checks: 12 passed, 0 failed

The fault
=========

Two cases of the ring's resets were worked through the design. A core reset of 20 ns between two
``ring_clk`` edges, inside a register access, was already answered with the error value, because
the core side leaves reset reporting itself in reset until it sees the request low. A ring reset
of three ``ring_clk`` cycles inside a frame was not handled: the node cleared its segment, went
on shifting after the release and executed what was left of the frame. The new tests of the
resets run showed it on the RTL before the fix (commit eba6b35), at four of five places in a
register write frame:

::

    ring command 95 (80 80000101): answer 80 00000002, expected 00 00000000

The node ran the end of the frame as a read of ``CTRL``, and at the 34-bit place it answered as
an early frame. A reset three bits before the end left nothing to execute and passed. With the
fix every run passes. Both faults are now planted by the sign-off command (``[[fault]]`` in
signoff/xpic.toml): with the fix taken out, and with the core side dropping its reset state at
release, the resets run fails. A ``signoff run --only faults`` at commit f6bafed caught both.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - setup slack, slow, typical, fast (ns)
     - +0.209, +1.795, +2.467
     - +0.655, +1.986, +2.575
   * - hold slack, fast and slow (ns)
     - +0.065, +0.231
     - +0.057, +0.228
   * - clock skew, port skew (ns)
     - 0.44, 0.30
     - 0.23, 0.11
   * - logic cells, registers at synthesis
     - 39,114, 6,785
     - 39,247, 6,786
   * - placed cells (no fill), cell area
     - 49,024, 830,732 um2
     - 48,970, 831,650 um2
   * - global-route edges over the adjusted capacity
     - 1 (one track)
     - 9 (10 tracks, all with free tracks)
   * - router violations, antenna faults, DRC markers, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
   * - static IR drop, worst rail
     - 0.12%
     - 0.10% (1.18 mV)
   * - full-load power, of it SRAMs and clock
     - 83.24 mW, 32.22 mW, 9.86 mW
     - 84.33 mW, 32.23 mW, 10.02 mW
   * - idle, co-polar-only (own checks)
     - 10.2%, 62.2%
     - 10.0%, 61.7%
   * - coverage, lines and branches
     - 99.8%, 99.7%
     - 99.8%, 99.7%
   * - mutants caught, all and control
     - 93.3%, 90.0%
     - 93.3%, 85.0%

The new netlist is a little different throughout, so placement and the tree came out differently
too. The setup gain is not the work of the one flop. The global-route overflow sits at the inner
corner of the notch (1123 to 1152 um in x, 720 to 749 um in y), where the sample pins of both
notch edges meet the ``clk`` and ``rst_n`` pins, and the notch's routing obstruction cuts the
gcells, and at the south-west corner of ``tap_hv`` by its pin edge. The detailed router routed
both clean.

Not checked: the kit's density rules (the GDS has no fill, see the integration notes), IR drop
with real bumps or pads, glitch power and crosstalk.

Run 16
======

Run 16 is a plain ``make signoff`` at commit d9a5ef1, after the faults were added to the
configuration and this run's figures were recorded. The stamps left the layout of run 15 as it
was, so only the checks ran again. Every figure came out the same, and the two checks that run 15
could not judge now passed:

::

    PASS  faults       2 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS xpic: 31 passed; not applicable: frozen, rebuilt, levels
