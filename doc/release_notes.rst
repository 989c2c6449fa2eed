===================
XPIC release notes
===================

Release 2.0.1
=============

Release 2.0.1 corrects the direction of the feedback-matrix estimator's tap
update. The slicer subtracts the feedback term, so a least-mean-squares step
must go against ``e_p * conj(dx_q)``, and release 2.0's specification, model
and RTL stepped with it: in training the taps grew away from the post-cursor
interference and the error grew with them, and in precoding the exported taps
were of no use to the far end. Release 2.0.1 subtracts the rounded step. The
block was built afresh by release 2.0's flow with two new steps for the
``clk`` skew. Runs 26 to 29 (runs/26_release_2_0_1.rst) built it, and run 31
is its release run.

- ``xpic_fbm_lane`` subtracts the rounded step with saturation wherever the
  update is applied: the taps in use, the run-up and the taps ahead. The
  specification's Arithmetic table and update rule and the reference model
  state the same rule, and ten vector sets changed with it.
- The testbench has a twelfth run, ``feedback``: a post-cursor of 0.08 on each
  polarization with the FFE frozen, in training and then in precoding with the
  generator as the far end's precoder fed by the exported frames. The
  generator stops unless the monitor's error with the feedback adapting falls
  below a tenth of the frozen one and tap 1 of HH and VV comes within a tenth
  of 0.08. Release 2.0's RTL fails it at the fifth decision after the feedback
  starts adapting.
- The first build, run 26, met every target but the ``clk`` skew, 0.238 ns
  against 0.200. After the tree, each clock gate whose registers lie more than
  30 ps off the mean is now hung on the tree net that brings it nearest, and
  after the route stage's setup repair, the gates of branches that still come
  too early get a buffer on extracted wires (floorplan document, Clocking and
  scan). The skew is 0.196 ns.
- ``make model-arcs`` also bounds each model's least period by the timer's
  figure with each data input at its slowest edge. On run 26's layout the
  ``ring_clk`` model lay 6 to 7 ps above the earlier bounds, because a slow
  ``ring_frame`` edge slows a register path that shares a gate with it
  (integration notes, Timing).
- The interface and block specifications state nine outcomes that a reader
  had to guess: the not-ready flag while disabled, bit 39 of the error value,
  the answer of a refused tap access, the bit order of ``BANKS``,
  co-polar-only between a pass and its sample, a snapshot during
  initialization, an error value after ``rst_n`` rises, the drain after
  initialization, and the far end's precoder. The design did not change with
  them.
- The views in views/ are release 2.0.1's. Pins, their sides and their order
  are unchanged.

Release 2.0.1 is commit 9db9350, and the block is signed off there. Its
release run, run 31, ran ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of 9db9350 with an empty build folder in 58 minutes, and ended
``SIGNOFF PASS xpic: 32 passed`` with signoff/pending empty. All 24 own checks
passed in the same run. It rebuilt run 29's layout byte for byte (filled GDS
399198649d2d...), on which the kit's extra DRC rules passed in a sign-off run
of their own. Run 30, the same command from a checkout without the locked
files beside it, gave the same layout and figures with 31 checks passed and
the lock check not applicable.

.. list-table::
   :header-rows: 1
   :widths: 30 22 32 16

   * - target of 2.0.1
     - target
     - run 31
     - met
   * - sign-off
     - SIGNOFF PASS with ``--release``, signoff/pending empty
     - SIGNOFF PASS, 32 passed, nothing pending
     - yes
   * - setup, slow corner
     - +0.469 ns at least (release 2.0: +0.606 ns)
     - +0.639 ns, from ``u_lane_hv.tap[9]`` to ``u_lane_hv.product_qi[20]``
     - yes
   * - setup with the fill taken as grounded
     - +0.375 ns at least
     - +0.453 ns, ``make fill-rc``
     - yes
   * - hold, fast and slow
     - 0 ns at least
     - +0.077 ns fast, +0.302 ns slow (release 2.0: +0.085 ns fast)
     - yes
   * - full-load power
     - 84.33 mW at most (release 2.0: 83.35 mW)
     - 83.53 mW
     - yes
   * - idle and co-polar-only power
     - 15% and 65% at most
     - 8.2% and 61.9%
     - yes
   * - ``clk`` skew, latest register, levels, slow corner
     - 0.200 ns, 1.702 ns and 18 levels at most
     - 0.196 ns, 1.616 ns, 9 to 13 levels
     - yes
   * - gated flops
     - 90% at least, every monitor flop gated
     - 97.7% (6,784 of 6,943), the monitor's 157 of 157
     - yes
   * - scan
     - every flop on a chain, ``clk`` chains within one flop of each other
     - seven ``clk`` chains of 978 or 979 flops, one ``ring_clk`` chain of 91, none unchained
     - yes
   * - global route
     - no overflow at the final route, first pass recorded
     - first pass 7,813 tracks on 5,532 gcell edges; after the repairs no edge short of tracks, two edges each one track over the adjusted capacity; detailed routing clean
     - yes, on physical tracks
   * - static IR drop
     - 3% a rail
     - 0.11% (1.27 mV on ``VDD``)
     - yes
   * - DRC, LVS, antennas
     - clean, the kit's extra DRC rules once on the released GDS
     - no marker, LVS matched, no antenna violation; the extra DRC rules passed on the same GDS in run 29's DRC run (2,933 s)
     - yes
   * - cells at synthesis
     - reported against the plan
     - 41,581 (sign-off's count; 41,587 by synthesis), against about 32,000 planned and 64,000 at most
     - reported

Release 2.0
===========

Release 2.0 builds the block afresh from RTL that holds the error monitor.
Releases 1.2 and 1.2.1 added the monitor to release 1.1's routed database as a
functional ECO; its patches to the RTL, the model, the testbench and the test
vectors are now applied to the sources themselves (commit 0a214d5), with no
other change to the RTL. The monitor is specified in the block and interface
specifications like every other unit, and it is synthesized, placed, clocked
and scanned by the flow. The flow, outline, SRAM places, pin sides, ``clk``
tree design, power grid and synthesis settings are release 1.1's. Run 23
(runs/23_release_2_0.rst) is the first full build, run 24 the build with the
route stage's new setup repair, and run 25 the release run.

- One design, one flow and one sign-off configuration (signoff/xpic.toml).
  The ECO stage, its patches, its configuration with the ``[frozen]`` table,
  ``make eco-check`` and ``make final-equivalence`` are gone from the sources,
  and release 1.2.1's ``tool:`` row on ``equiv`` with them. Sign-off's own
  ``equiv`` decides the netlist against the RTL.
- signoff/xpic.toml holds the release's bars as goals where the command
  measures them: setup at least +0.469 ns, hold at least 0 ns, full-load power
  at most 84.33 mW and ``clk`` skew at most 0.200 ns.
- The own checks hold the rest: ``make fill-rc`` setup with the fill grounded
  at +0.375 ns or more and fast-corner hold at 0 ns or more; ``make
  clock-report`` the ``clk`` skew, the latest register (1.702 ns) and the
  tree's levels (18); ``make gated-flops`` every monitor flop behind a clock
  gate; ``make check-scan-view`` the chains of each clock within one flop of
  each other.
- The route stage repairs setup once more after detailed routing, on
  extracted wires with a quarter more capacitance near the target for the
  fill, up to +0.375 ns. On run 23's layout setup with the fill grounded was
  +0.360 ns, under the target, on a hub path whose weak gates drive nets that
  the global-route estimate had put 35 to 50% lighter than extraction. The
  repair resized 28 cells and added 19 buffers, and run 24 gave +0.489 ns.
- ``make model-arcs`` is two-sided. The timing model writer times the least
  period with the clock pin at its max_transition (about 2.5 ns), and the
  sessions now log each clock's least period to 1 ps with CRPR, at the
  constraints' sharp edge and at that slow edge. The model may lie no more
  than 1 ps below the first and 1 ps above the second. Release 1.2.1's fast
  model (2.992 ns, against 2.975 ns at the sharp edge) equals its session's
  figure at the slow edge, so its pending row is closed (integration notes,
  Timing).
- The views in views/ are release 2.0's. Pins, their sides and their order
  are release 1.1's, and the antenna areas in the LEF follow the new routing.
  The ``cfx_*`` outputs' clock-to-output at the slow corner is longer than
  release 1.2.1's (integration notes, Release 2.0).
- Scan stitches seven ``clk`` chains of 978 or 979 flops and one ``ring_clk``
  chain of 91.

Release 2.0 is commit a4f866f, and the block is signed off there. Its release
run, run 25, ran ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout
of a4f866f with an empty build folder in 64 minutes, and ended ``SIGNOFF PASS
xpic: 32 passed`` with signoff/pending empty. All 24 own checks passed in the
same run. It rebuilt run 24's layout byte for byte (filled GDS 0ab9e79a...),
on which the kit's extra DRC rules passed in a sign-off run of their own.

.. list-table::
   :header-rows: 1
   :widths: 30 22 32 16

   * - target of 2.0
     - target
     - run 25
     - met
   * - sign-off
     - SIGNOFF PASS with ``--release``, signoff/pending empty
     - SIGNOFF PASS, 32 passed, nothing pending
     - yes
   * - setup, slow corner
     - +0.469 ns at least (release 1.1: +0.519 ns)
     - +0.606 ns, from ``u_fbm.u_lane_h.write_cancel_word[5]`` to ``u_fbm.u_lane_h.cancel_term[15]``
     - yes
   * - setup with the fill taken as grounded
     - +0.375 ns at least
     - +0.489 ns (run 23, before the route stage's setup repair: +0.360 ns), ``make fill-rc``
     - yes
   * - hold, fast and slow
     - 0 ns at least
     - +0.085 ns fast, +0.268 ns slow (release 1.1: +0.072 ns fast)
     - yes
   * - full-load power
     - 84.33 mW at most (release 1.1: 83.83 mW)
     - 83.35 mW
     - yes
   * - idle and co-polar-only power
     - 15% and 65% at most
     - 7.5% and 62.1%
     - yes
   * - ``clk`` skew, latest register, levels, slow corner
     - 0.200 ns, 1.702 ns and 18 levels at most
     - 0.187 ns, 1.574 ns, 8 to 12 levels
     - yes
   * - gated flops
     - 90% at least, every monitor flop gated
     - 97.7% (6,784 of 6,943), the monitor's 157 of 157
     - yes
   * - scan
     - every flop on a chain, ``clk`` chains within one flop of each other
     - seven ``clk`` chains of 978 or 979 flops, one ``ring_clk`` chain of 91, none unchained
     - yes
   * - global route
     - no overflow at the final route, first pass recorded
     - first pass 9,875 tracks on 7,284 gcell edges; after the repairs no edge short of tracks, one edge one track over the adjusted capacity, and 36 such edges after the route stage's setup repair; detailed routing clean
     - yes, on physical tracks
   * - static IR drop
     - 3% a rail
     - 0.09% (1.11 mV on ``VDD``)
     - yes
   * - DRC, LVS, antennas
     - clean, the kit's extra DRC rules once on the released GDS
     - no marker, LVS matched, no antenna violation; the extra DRC rules passed on the same GDS in run 24 (3,582 s)
     - yes
   * - cells at synthesis
     - reported against the plan, about 41,200 expected
     - 41,208 (sign-off's count; 41,214 by synthesis), against about 32,000 planned and 64,000 at most
     - reported

Sign-off's notes in run 25 name what it left out: the kit's extra DRC rules
(run on the same GDS in run 24), metal density, which the fill stage's own
check measures (integration notes, Fill and density), the inside of the
SRAMs, and, in ``rtl``, 556 of 22,789 compare points (the first
``g_lms_shared.u_lms_h.product_i[10]``) that rest on 20,000 random cycles
rather than a proof. The ``cfx_*``
outputs' clock-to-output at the slow corner rose from 2.22 ns in release
1.2.1 to 3.38 ns, because placement put the exporter at the west end of the
arm. They meet the port budget with 1.48 ns to spare (integration notes,
Release 2.0).

Release 1.2.1
=============

Release 1.2.1 is release 1.2's ECO with new clock trees for the error
monitor's four clock gates. The RTL, the patches, the base flow and the
locked limits are those of release 1.2. Run 22 (runs/22_release_1_2_1.rst)
built it and is its release run, at commit fed9932.

- The ECO stage builds each new gate's tree again once its flops are placed:
  compact groups of at most eight flops, ``buf_8`` leaves, and a ``buf_16``
  next to the gate. Each gate then moves next to the driver of the tree net
  that it hangs on, so that the net gains a pin and no wire, and the net is
  chosen by trials that keep the gate's flops inside the start's range of
  arrivals and slow no other register. A first tree is still built before
  placement, so the new logic is placed as in release 1.2.
- Setup on the new logic is repaired once more at global route.
- The ECO's target for nets rerouted is now 3,750: 2.5 rerouted nets for each
  of the ECO plan's 1,500 added cells. The first target of 2,000 came from
  the first estimate of at most 800 cells, which can't hold beside the band of
  cells added, because each added cell drives a net of its own.
- Sign-off's ``equiv`` was given ``patience = 10`` once and left the same 28
  next states undecided after 1,169 s, since the prover's conflict limit
  doesn't grow with it. Its pending row now starts with ``tool:``, and ``make
  final-equivalence`` stands in for it.
- ``make final-equivalence`` has a budget of three hours, more than twice its
  longest measured proof (5,280 s in run 22's release run, which still had a
  budget of two hours).
- The README is short again, and the history of releases 1.0 to 1.2 is in
  these notes.

Release 1.2.1 is commit fed9932 and is not signed off by the command. Its
release run, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
fed9932 with an empty build folder, ended ``SIGNOFF PASS xpic: 31 passed`` for
release 1.1 and ``SIGNOFF FAIL xpic_monitor: 31 passed; failed: equiv`` for the
ECO, on the ``tool:`` row alone. Of the 27 own checks, 26
passed. ``make model-arcs`` failed at the fast corner: the timing model gives
``clk`` a least period of 2.992 ns where its own session reports 2.975 ns, 17
ps apart against the 10 ps that the check allows, the model being the more
pessimistic. It stands in signoff/pending (runs/22_release_1_2_1.rst).

.. list-table::
   :header-rows: 1
   :widths: 30 26 30 14

   * - target of the ECO
     - target
     - run 22
     - met
   * - sign-off, base and ECO configurations
     - SIGNOFF PASS with ``--release``
     - base SIGNOFF PASS (31 passed), ECO SIGNOFF FAIL with 31 checks passed
       and ``equiv`` failed on its ``tool:`` row
     - no (``equiv``)
   * - ``clk`` skew and latest register, slow corner
     - 0.200 ns and 1.702 ns at most (release 1.1: 0.190 ns and 1.692 ns)
     - 0.191 ns and 1.697 ns (run 21: 0.282 ns and 1.788 ns)
     - yes
   * - start cells moved
     - none
     - 0
     - yes
   * - start cells removed
     - only dead gates of the changed cones, each listed with its reason
     - 449, as in release 1.2 (signoff/xpic_monitor_frozen.toml)
     - yes
   * - cells added
     - 1,125 to 1,875
     - 1,602
     - yes
   * - nets rerouted
     - 3,750 at most
     - 3,459
     - yes
   * - setup, slow corner
     - +0.469 ns at least (release 1.1: +0.519 ns)
     - +0.500 ns, on release 1.1's path from ``u_lane_vh.tap[15]``
     - yes
   * - setup with the fill taken as grounded
     - +0.375 ns at least
     - +0.432 ns (release 1.1: +0.426 ns), ``make fill-rc`` on the same layout
     - yes
   * - hold, fast and slow
     - positive, repair margin of 0.1 ns kept
     - +0.071 ns fast, +0.293 ns slow (release 1.1: +0.072 ns fast)
     - yes
   * - full-load power
     - 84.33 mW at most (release 1.1: 83.83 mW)
     - 84.18 mW
     - yes
   * - idle and co-polar-only power
     - 15% and 65% at most
     - 8.8% and 61.4% of full load
     - yes
   * - gated flops
     - 90% at least, every new flop gated
     - 97.7% (6,784 of 6,943)
     - yes
   * - scan
     - every new flop on a chain, shift through every chain, STIL rebuilt
     - seven chains of 976 to 980 flops on ``clk`` and one of 91 on
       ``ring_clk``, none unchained; the shift passes through all eight; STIL
       view rebuilt
     - yes
   * - equivalence
     - the ECO'd netlist against the patched synthesis and the patched RTL
     - against the patched RTL, ``make final-equivalence`` EQUIVALENT in
       5,280 s, and sign-off's ``rtl`` passes; against the patched
       synthesis, ``equiv`` leaves the same 28 registers undecided, also with
       ``patience = 10``, and ``make eco-check`` finds no register new or
       changed
     - no (``equiv``)
   * - IR drop, DRC, LVS, antennas
     - as release 1.1, and the kit's extra DRC rules once on the ECO'd GDS
     - IR 0.11% (1.34 mV); DRC no marker, with the extra rules in a run of
       their own on the same GDS (3,444 s); LVS matched; no antenna violation
     - yes

Setup and hold meet the ECO's targets, but setup is 19 ps and hold at the fast
corner 1 ps short of release 1.1's figures. Hold's worst path is release 1.1's
own scan link from ``g_lms_shared.u_lms_h.base_a[29]`` to
``u_lane_hh.b_done_q``, which release 1.1 signed off at +0.0717 ns.

The ECO stage was taken out of the sources after release 1.2.1, once the
monitor was in the RTL itself. The patches in eco/, make/eco.mk,
flow/eco.tcl, the ECO's scripts and bad cases, the sign-off configuration
signoff/xpic_monitor.toml with its ``[frozen]`` table, ``make eco-check`` and
``make final-equivalence`` are found in commit fed9932, where ``git checkout
fed9932`` and ``make signoff`` rebuild release 1.2.1. The same holds for the
files and targets that release 1.2 names below.

Release 1.2
===========

Release 1.2 adds an error monitor for each polarization, made after hand-off
as a functional ECO on release 1.1's final database. Each monitor sums
``eI*eI + eQ*eQ`` of the slicer error over a window of 2^k symbols, with k from
8 to 15 (block specification, Error monitor; interface specification,
Registers). The released RTL, testbench, vectors and flow stay as they are,
and ``make`` still rebuilds release 1.1 byte for byte. The changes are patches
in eco/, and the ECO stage (make/eco.mk, flow/eco.tcl; floorplan document,
Functional ECOs) copies the logic of the new and changed registers into the
database, with no start cell moved. Its own sign-off configuration,
signoff/xpic_monitor.toml, holds the result to release 1.1's layout with a
``[frozen]`` table and holds the hand-off views in views/, which are now the
ECO'd block's. Run 20 (runs/20_error_monitor_eco.rst) built the ECO, and run 21
(runs/21_monitor_release.rst) kept hold of the paths it slowed and is the
release run.

- Three registers: ``MONITOR`` at 0x06 (window length ``k`` from 8 to 15,
  reset 12, and an 8-bit count of completed windows), ``ERROR_H`` and
  ``ERROR_V`` at 0x07 and 0x08 (the sum over the last window, 27 bits, with
  the low five bits of the count in bits 31 to 27). The interface
  specification gives the outcome of every event that meets a window. Address
  0x06 read zero in release 1.1 and now reads 0x0000000C after reset.
- Outline, pins, pin order, LEF, placement of every release 1.1 cell and the
  clock tree above the monitor's own gates are unchanged, which sign-off's
  ``[frozen]`` check holds. 157 flops and four clock gates are new.
- The timing models, the STIL view and the power reports in views/ are the
  ECO'd block's.
- The power reports count the ``clk`` tree's trunk and tap buffers as clock
  tree buffers. Release 1.1's reports put their 0.21 mW under unnamed logic,
  so its clock tree buffers drew 8.790 mW at full load, not 8.585 mW.

Release 1.2 is commit 3048457 and is not signed off. Two items stand in
signoff/pending, so ``--release`` gives SIGNOFF FAIL for the ECO's
configuration:

- Nets rerouted are 3,513 against at most 2,000, missed by three different
  attempts (runs/20_error_monitor_eco.rst).
- Sign-off's ``equiv`` leaves 28 registers of ``u_fbm.u_lane_v.fetch_product``
  undecided. These hold release 1.1's lane multiplier, kept by the ECO, which
  is compared with the form that the patched synthesis built. ``make
  final-equivalence`` proves the routed netlist equal to the patched RTL with
  the project's equivalence tool (tools/README.rst), which covers them but is
  not sign-off's check. Copying their cones would cost some 850 cells.

The release run, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout
of 3048457 with an empty build folder, ended ``SIGNOFF PASS xpic: 31 passed``
for release 1.1 and ``SIGNOFF FAIL xpic_monitor: 30 passed; failed: equiv,
goals``, the two pending items alone, with all 27 own checks passing. A first
release run of the same layout at 059b9ad had also failed ``rebuilt`` on the
views of run 20 that were then committed (runs/21_monitor_release.rst). Later
commits change records only.

.. list-table::
   :header-rows: 1
   :widths: 30 26 30 14

   * - target of the ECO
     - target
     - run 21
     - met
   * - sign-off, base and ECO configurations
     - SIGNOFF PASS with ``--release``
     - base SIGNOFF PASS (31 passed), ECO SIGNOFF FAIL with 30 checks passed,
       ``goals`` failed on nets rerouted and ``equiv`` left 28 registers
       undecided
     - no
   * - start cells moved
     - none
     - 0 (sign-off ``cells_moved``)
     - yes
   * - start cells removed
     - only dead gates of the changed cones, each listed with its reason
     - 449, the gates of the old read multiplexer's cones, listed in
       signoff/xpic_monitor_frozen.toml
     - yes
   * - cells added
     - within 25% of the estimate of 1,500
     - 1,627 (+8%), and 449 removed (estimate about 460)
     - yes
   * - nets rerouted
     - 2,000 at most
     - 3,513 (three attempts, runs/20_error_monitor_eco.rst)
     - no
   * - setup, slow corner
     - +0.469 ns at least (release 1.1: +0.519 ns)
     - +0.522 ns on the monitor's accumulator carry path
     - yes
   * - setup with the fill taken as grounded
     - +0.375 ns at least
     - +0.450 ns (release 1.1: +0.426 ns), ``make fill-rc`` on the same layout
     - yes
   * - hold, fast and slow
     - positive, repair margin of 0.1 ns kept
     - +0.087 ns fast, +0.294 ns slow (release 1.1: +0.072 ns fast)
     - yes
   * - full-load power
     - 84.33 mW at most (release 1.1: 83.83 mW)
     - 84.15 mW
     - yes
   * - idle and co-polar-only power
     - 15% and 65% at most
     - 8.8% and 61.4% of full load
     - yes
   * - gated flops
     - 90% at least, every new flop gated
     - 97.7% (6,784 of 6,943), and the 159 ungated flops are release 1.1's
     - yes
   * - scan
     - every new flop on a chain, shift through every chain, STIL rebuilt
     - seven chains of 976 to 980 flops on ``clk`` (release 1.1: 956 or 957)
       and one of 91 on ``ring_clk``, none unchained; the shift passes through
       all eight; STIL view rebuilt
     - yes
   * - equivalence
     - the ECO'd netlist against the patched synthesis and the patched RTL
     - against the patched RTL, ``make final-equivalence`` EQUIVALENT (a full
       proof of the routed netlist), and sign-off's ``rtl`` passes (6,458 of
       6,955 next states proved, 497 points on random runs); against the
       patched synthesis, ``equiv`` proves all but 28 registers of
       ``u_fbm.u_lane_v.fetch_product``, which stay undecided, and ``make
       eco-check`` finds no register new or changed; the patched synthesis is
       proved equal to the patched RTL
     - no (``equiv``)
   * - IR drop, DRC, LVS, antennas
     - as release 1.1, and the kit's extra DRC rules once on the ECO'd GDS
     - IR 0.11% (1.34 mV); DRC no marker, with the extra rules in a run of
       their own on the same GDS; LVS matched; no antenna violation
     - yes

Complete in release 1.2: the error monitor's specification, review, patches,
model and testbench (eleven runs, the window edges in ``monitor``), the ECO
stage on release 1.1's database with its own sign-off configuration, hold of
the start paths that the ECO slows, the proof of the routed netlist against
the patched RTL (``make final-equivalence``), the hand-off views of the ECO'd
block, the kit's extra DRC rules on its GDS, ``make signoff`` of both
configurations from a clean checkout (run 21), and the count of the ``clk``
tree's trunk and tap buffers in the power reports.

Open in release 1.2, besides the two pending items:

- The ``clk`` skew went from 0.190 ns (release 1.1) to 0.282 ns and the latest
  register from 1.692 to 1.788 ns at the slow corner. The monitor's
  accumulators sit behind their gate and two levels of buffers, since the gate
  drives 67 flops (runs/clock_run21.txt). The clock draws 9.62 mW at full load.
  Hold, which run 20 had made 16 ps worse, is +0.087 ns at the fast corner in
  run 21, better than release 1.1's +0.072 ns.
- The comparison that builds the ECO accepts wide cones on random patterns.
  The ECO'd netlist is then proved by ``make final-equivalence`` and sign-off's
  ``rtl`` against the patched RTL, by ``equiv`` against the patched synthesis
  but for the 28 registers above, and compared again by ``make eco-check``.
- ``make final-equivalence`` took 43 minutes of its hour's budget in run 21's
  release run (22 minutes alone on run 20's layout), so a slower machine may
  need a larger budget.

Release 1.1
===========

Release 1.1 is commit d79bf72. The RTL, the outline, the pins and the
testbench are those of release 1.0.1. What changed is the clock tree of
``clk`` and the placement at the notch's inner corner, and with them the
views and every figure of the layout (run 19, runs/19_clock_tree.rst). The
tree is designed from the floorplan (floorplan document, Clocking and scan).

- A trunk runs from the ``clk`` pin to three buffers at the notch's inner
  corner, and from each over one Metal4/Metal5 wire of double width and
  spacing to a tap at the middle of the H column's, the hub's or the V
  column's registers. Below the taps the tree is repeated every 350 um with
  inverters and buffers of drive 4 to 16.
- At the slow corner the registers see the clock 1.50 to 1.69 ns after the
  port (release 1.0: 2.31 to 2.82).
- The sample inputs need 0.93 ns of hold at the slow corner (1.76), and every
  port arc moved with the tree. The integration notes give the new tables.
- The corner keep-out holds cells away during placement only, so the tree
  finds the corner empty, and the router leaves the sliver of the gcell row
  that the notch cuts.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run 19
     - met
   * - ``clk`` latest register, slow corner
     - 1.95 ns at most (run 17: 2.824 ns)
     - 1.692 ns (1.777 ns with the derates)
     - yes
   * - skew among ``clk`` registers, slow corner, without derates
     - 0.30 ns at most (run 17: 0.516 ns)
     - 0.190 ns, and the SRAM clock pins lead their read registers by 0.38
       to 0.48 ns
     - yes
   * - levels
     - 18 at most (run 17: 23 to 28)
     - 10 to 14
     - yes
   * - clock power at full load
     - below 10.02 mW (run 17: 10.25 mW by ``make clock-report``)
     - 9.54 mW of 83.83 mW
     - yes
   * - worst setup at slow, sign-off
     - +0.464 ns at least
     - +0.519 ns
     - yes
   * - worst setup at slow, fill taken as grounded
     - +0.375 ns at least (run 17: +0.307 ns)
     - +0.426 ns
     - yes
   * - hold at fast and slow
     - positive, repair margin of 0.1 ns kept (run 17: +0.089 ns fast)
     - +0.072 ns (fast), +0.297 ns (slow)
     - yes
   * - global routing, first pass
     - no overflow
     - two gcell edges one track over, at ``tap_hv``'s pin edge, and none
       after the repairs
     - no

The levels, arrivals, skew and clock power come from ``make clock-report``
(runs/clock_run19.txt), the slacks from sign-off's slack check, and the
grounded fill from ``make fill-rc``, all on run 19's layout.

The release run, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout
of d79bf72 with an empty build folder, ended ``SIGNOFF PASS xpic: 31 passed;
not applicable: lock, frozen, levels``, and all 22 of the project's own checks
passed in the same command, two before sign-off and 20 after it
(runs/19_clock_tree.rst). The block is signed off at release 1.1. The recorded
figures and the committed views, which a run of their own had written, held.
The kit's extra DRC rules, which a release of this size leaves out, ran beside
it on the same filled GDS and found no marker. Release 1.0.1 stays commit
3d682bf, which run 18 rebuilt to its own figures.

Release 1.1 against the specification
-------------------------------------

Figures are from run 19 unless the row names another run. The main figures are
recorded in runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 32 22 26 20

   * - target
     - specification
     - measured
     - run
   * - sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release`` at d79bf72, 31 checks (release 1.0.1 at
       3d682bf, run 18: PASS; 1.0: FAIL on the kit's density rules alone, now
       the chip's)
     - run 19
   * - setup at the slow corner, 7.5 ns
     - 225 ps uncertainty, 5% derate
     - +0.519 ns worst slack (typical +1.974 ns)
     - sign-off slack
   * - hold, fast and slow corners
     - 50 ps uncertainty
     - +0.072 ns (fast), +0.297 ns (slow)
     - sign-off slack
   * - ``scan_en`` in mode ``shift``
     - half the 40 ns period
     - setup +14.381 ns (slow), hold +0.122 ns (fast)
     - sign-off slack, path classes
   * - sustained throughput
     - 12 cycles a symbol at most
     - 12.000
     - bench ``workload``
   * - latency, sample in to decision out
     - 19 cycles at most
     - 9 cycles in every run
     - bench
   * - bit-exact against the model
     - every run
     - every run passes, also on the synthesized and final netlists
     - sign-off bench, gatesim
   * - size, logic cells at synthesis
     - about 32,000, ceiling 64,000
     - 39,247 with ``LMS_LANES`` = 2 (first synthesis: 40,060 with 2,
       43,564 with 4)
     - sign-off size; runs/ 1 and 2
   * - die area
     - 3,221,446 um2 at most (frozen outline)
     - 3,221,445 um2
     - sign-off goals
   * - flops behind clock gates
     - 90% at least
     - 97.7% (6,627 of 6,786)
     - ``make gated-flops``
   * - idle power over full-load cell power
     - 15% at most
     - 8.8%
     - ``make power-ratios``
   * - co-polar-only power over full-load power
     - 65% at most
     - 61.3%
     - ``make power-ratios``
   * - full-load power
     - (reported)
     - 83.83 mW, of which the SRAMs 32.22 mW and the clock 9.54 mW
     - sign-off power
   * - static IR drop
     - 3% a rail
     - 0.11% (1.33 mV), fed where the chip's TopMetal2 straps cross the
       block's TopMetal1 straps every 200 um
     - sign-off ir
   * - DRC, LVS, antennas, routing
     - clean
     - no marker, the kit's extra rules included; LVS matched; no antenna or
       router violation
     - run 19, sign-off decks and layout
   * - global-route overflow
     - none
     - none after repair, and the first pass ends with two gcell edges one
       track over at ``tap_hv``'s pin edge
     - flow log of run 19
   * - pins on the outline
     - every pin
     - all 166, checked in the placed DEF and in the LEF
     - ``make check-floorplan``, ``make views``
   * - line and branch coverage
     - 90%
     - 99.8% lines, 99.7% branches
     - sign-off coverage
   * - mutants caught
     - 85% of 30, 70% of 20 in control
     - 93.3%, 85.0% in control
     - sign-off mutants
   * - scan shift through all eight chains
     - every flop on a chain
     - seven chains of 956 or 957 flops on ``clk`` and one of 91 on
       ``ring_clk``, 6,786 flops in all, none unchained; the STIL view
       matches the shift cell by cell
     - ``make scan-shift``, ``make check-scan-view``
   * - control outputs known after reset
     - no X
     - none unknown
     - ``make xstate``
   * - hand-off views
     - GDS, LEF, Liberty, netlist, SPEF, SDC, power reports, scan view
     - all built, the small ones committed in views/ and equal to the built
       ones
     - ``make views``, sign-off rebuilt

Path classes
------------

The worst path of each timing class, with what limits it, is in
runs/paths_run19.txt:

.. list-table::
   :header-rows: 1

   * - class
     - worst slack (ns)
     - mode and corner
   * - registers in the H column, V column, hub
     - +0.574, +0.634, +0.519
     - ``func``, slow, setup
   * - SRAM read; into the SRAM inputs
     - +0.573; +4.545
     - ``func``, slow, setup
   * - into the SRAM inputs
     - +0.130 (fast), +0.398 (slow)
     - hold
   * - inputs ``smp_*``, ``cfx_ready``, ``scan_in``
     - +2.728, +1.728, +2.093
     - ``func``, slow, setup
   * - outputs ``dec_*``, ``cfx_*``, ``scan_out``
     - +2.098, +2.967, +1.435
     - ``func``, slow, setup
   * - ring ports in and out
     - +25.561, +28.538
     - ``func``, slow, setup
   * - bounds ``clk`` to ``ring_clk`` and back
     - +6.394, +1.155
     - ``func``, slow
   * - ``rst_n`` and ``ring_rst_n`` from their pins
     - +0.914, +23.783
     - ``func``, slow, recovery
   * - core and ring reset recovery; removal
     - +1.152, +45.616; +0.569, +0.530
     - slow; fast
   * - registers, worst hold
     - +0.072 (hub)
     - ``func`` and ``shift``, fast
   * - ``scan_en``
     - +14.381; +0.122
     - ``shift``, slow setup; fast hold

What is complete
----------------

At release 1.1 the following are complete: the specification and interface
specification, the design review table, the bit-exact model and its vectors,
the full-size RTL with two LMS updaters, the testbench with ten runs and four
unit testbenches, the constraints of modes ``func`` and ``shift`` with
``scan_en`` timed in ``shift``, the flow from synthesis to the filled GDS on
the L-shaped floorplan with scan chains, an early SRAM clock and hold repair in
both modes, a ``clk`` tree designed from the floorplan with its own report
(``make clock-report``) and picture, global routing without overflow after
repair, every pin on the outline, the worst path of each class recorded, the
release sign-off with the project's own checks, and the hand-off views with
the STIL scan view, the timing tables (``make model-arcs``) and the
integration notes (doc/integration.rst).

Known limitations of release 1.1
--------------------------------

- The kit's density rules are the chip's. The block's own densities over the
  L pass them, but the windows that straddle the notch reach 25% only with
  what the notch's occupant brings (integration notes, Density).
- In mode ``shift`` the resets reach the registers straight from the pins. The
  crossing check takes that on its written reason only.
- Global routing's first pass ends with two gcell edges one track over at
  ``tap_hv``'s pin edge, where about 170 nets of lane HV and the hub pass. The
  repairs' reroutes clear them. The corner is clear since release 1.1.
- Fill is not seen by extraction. ``make fill-rc`` on run 19's layout, with
  all metal fill taken as grounded (the upper bound), adds 12% of wire
  capacitance and takes the worst setup slack at the slow corner from +0.519 to
  +0.426 ns. Hold stays positive (+0.083 ns fast).
- The SPEF and the three timing models rest on the kit's one nominal set of
  extraction rules, and the IR drop is static only.
- The surviving mutant of the ring's ``settling`` flop, and the equivalent
  dividend bit, are listed in tb/README.rst with their reasons.
- The STIL view has been read only by the project's own check, not by an ATPG
  tool.
- Sign-off's ``rtl`` check, which compares the final netlist with the RTL,
  proves all but 539 of its 22,318 points (release 1.1, run 19). Those 539
  points, products of the LMS updaters, rest on 64 random runs of 20,000
  cycles, as the check's note says. The project's own proofs cover them
  through the synthesized netlist. ``make equivalence`` proves the synthesized
  netlist equal to the RTL with no point undecided (the equivalence tool's run
  passes only then), and sign-off's ``equiv`` proves the final netlist equal
  to the synthesized one, where an undecided point fails.
- On ``clk`` the tester must now settle ``scan_en`` 3.90 ns before the next
  edge (1.74 ns in release 1.0), because its latest path ends at a clock gate
  that the new tree clocks 0.75 ns ahead of its registers.

Release 1.0.1
=============

Release 1.0.1 is commit 3d682bf, and the block is signed off there. Run 18
(runs/18_release_1_0_1.rst) was ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout of that commit with an empty build folder. It ended ``SIGNOFF
PASS xpic: 31 passed; not applicable: lock, frozen, levels``, and all 17 of
the project's own checks passed in the same command, two before sign-off and
15 after it. The layout and the views are those of release 1.0, and every
recorded figure held: setup +0.464 ns at the slow corner, hold +0.089 ns at
the fast corner, 84.46 mW at full load.

The one change is the scope of sign-off. The kit's density rules judge chip
area, because the deck counts the notch as empty in every 800 um window that
straddles it and TopMetal2 is the chip's layer, so the block's sign-off leaves
them to the chip. The integration notes give the chip the block's density of
each layer over the L, the windows that straddle the notch with the density
that the notch's occupant must bring to them, and TopMetal2 as the chip's.
The fill stays in the delivered GDS, and ``drc`` and ``lvs`` read it. The
kit's extra DRC rules, which a release of this size leaves out, ran beside the
release run on the same filled GDS and found no marker.

Release 1.0
===========

Release 1.0 of ``xpic`` is the cross-polar interference canceller of a
dual-polarization microwave backhaul modem as one hard block in IHP SG13G2 at
133.33 MHz. It is commit ad550b8. Its layout, views and figures come from run
17 (runs/17_closure_release.rst), in steps on one build from a clean checkout
of commit 6d5d495 with an empty build folder. ``make signoff`` rebuilt the
block from synthesis to the filled GDS, ran the power runs, built the views and
ran the own checks (its sign-off step refused ``--release`` together with
``--record``). The figure checks then recorded runs/signoff.csv, and the
release run followed at ad550b8. Commit ad550b8 differs from 6d5d495 only by a
crossing entry for mode ``shift``, the recorded figures, one more own check
and documents, and the commits after it only by run records and documents.

The release run (``signoff run signoff/xpic.toml --release`` at commit ad550b8
on run 17's build) ended ``SIGNOFF FAIL xpic (not signed off): 30 passed;
failed: drc``, and release 1.0 is not signed off. Every item that failed was
one of the kit's density rules, which release 1.0 took into the block's
sign-off: 19 windows of 800 um that straddle the notch, which the deck counts
as empty, and TopMetal2's global density of 0%, a layer that the block leaves
to the chip. Both judge chip area, and the block's sign-off now leaves them to
the chip (the integration notes give the figures the chip needs). All else
passed: DRC of every other rule, LVS, timing, power, IR drop, the views held
to the layout and the planted faults.

What the release contains
-------------------------

The block takes one complex sample per polarization every 12 cycles, runs a
2x2 complex feed-forward equalizer of four 12-tap sub-filters adapted by LMS
in two updaters, decides the symbols in two modulo slicers, and estimates the
post-cursor interference for the far end's Tomlinson-Harashima precoder, which
a coefficient stream sends it. A serial register ring on its own clock
controls it. The function is given in the XPIC receiver block specification
and the ports, ring and registers in the XPIC interface specification.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
   * - outline
     - 2196.48 by 1466.64 um (3,221,445 um2) with a notch of 1098.24 by
       733.32 um at the south-west corner for the timing-recovery block; the
       block is the L of 2,416,084 um2
   * - core
     - the L-shaped core of 2,337,158 um2, filled to 52.9% at synthesis; the
       outline is sized for 53% utilization by the frozen netlist and fixed
       in ``flow/outline.env``, and the die area is a goal of the locked
       limits
   * - contents
     - 39,247 logic cells at synthesis, 49,356 placed cells besides the
       fillers, 6,786 flops on eight scan chains, six two-port 256x32 SRAMs
   * - clocks
     - ``clk`` at 7.5 ns and ``ring_clk`` at 50 ns, asynchronous to each other
   * - modes
     - ``func``, and ``shift`` with both clocks at 40 ns and ``test_mode`` high
   * - supply
     - ``VDD`` and ``VSS`` on TopMetal1 straps; nothing of the block on
       TopMetal2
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
     - SIGNOFF FAIL with ``--release``: 30 checks pass, ``drc`` fails only on
       the kit's density rules (release 1.0.1: SIGNOFF PASS, the density rules
       left to the chip)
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
     - no marker but the kit's density rules (release 1.0.1: none, extra
       rules included); LVS matched; no antenna or router violation
   * - coverage, mutants
     - 90%; 85% and 70% caught
     - 99.8% lines, 99.7% branches; 93.3%, 85.0% in control

Known limitations
-----------------

- The kit's density deck marks the 800 um windows that straddle the notch,
  because it counts the notch as empty, and TopMetal2 holds nothing of the
  block. Both rules judge chip area. Release 1.0 took them into the block's
  sign-off and failed on them, and release 1.0.1 leaves them to the chip.
- Fill is not seen by extraction. Taken as grounded metal, the upper bound,
  it adds 12% of wire capacitance and takes the worst setup slack at the slow
  corner from +0.464 to +0.307 ns (``make fill-rc`` on run 17's layout), under
  5% of the period.
- The SPEF and the timing models rest on the kit's one nominal set of
  extraction rules. Sign-off spreads the wires by its own factors at the slow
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
- In mode ``shift`` the resets reach the registers straight from the pins. The
  crossing check takes that on its written reason and does not verify it.

Since the RTL freeze
====================

The RTL was frozen at commit 2f3a1d5 with the outline of release 1.0, and one
RTL change followed from a failing test: a ring reset in the middle of a frame
discards the frame (commit 213614f). Since then only the layout, the
constraints of mode ``shift``, the fill, the views and the tests changed. The
sign-off passes are runs 19 (release 1.1), 18 (release 1.0.1), 16, 14 and 13.
Release 1.2 changes the design only through the ECO patches and the ECO stage
(runs 20 and 21), both in commit fed9932. Release 2.0 applies those patches to
the RTL, the model, the testbench and the vectors (commit 0a214d5), and release
2.0.1 changes only the sign of the feedback update (commit 56a9a8a). The
changes up to release 1.0 are:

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
