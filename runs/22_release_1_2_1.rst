=====================================================
Release 1.2.1: the monitor's clock trees, and equiv
=====================================================

Run 22 is release 1.2's ECO with new clock trees for the error monitor's four
clock gates, and its release run. The RTL, the patches, the base flow and the
locked limits are those of release 1.2.

The clk skew that the ECO added
===============================

Run 21's clock report gave a ``clk`` skew of 0.282 ns at the slow corner and a
latest register at 1.788 ns, against release 1.1's 0.190 ns and 1.692 ns. Two
causes were found in its paths:

- The window gate (``u_mon.u_gate_window``, 67 flops) drove its flops through
  two levels of ``sg13g2_buf_4``. Its groups were strips cut from the flops'
  first places, so each leaf buffer drove up to 0.08 pF of wire, and its
  accumulators came out at 1.767 to 1.781 ns.
- The gates were hung where they stood. The result and square gates added
  0.064 pF of wire to ``clknet_4_1__f_clk_tap_hub15931`` and the k gate 12 fF to
  a leaf buffer, which slowed some 300 start registers by up to 56 ps
  (``u_regs.rsp_data[8]`` from 1.617 to 1.673 ns).

Three attempts were run on the ECO layout alone, each judged by sign-off's
``--only parasitics,slack`` in a folder of its own and by ``make clock-report``
without the power part. Two trials were stopped at the ECO stage's own
estimate: gates without a strong driver (the result gate drove 0.135 pF at a
slew of 0.85 ns, its flops at 2.13 ns), and gates hung through a buffer of
their own (the window's flops at up to 1.78 ns, one level deeper).

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - attempt
     - skew
     - latest
     - setup
     - hold
     - cells added
   * - run 21 (release 1.2)
     - 0.282
     - 1.788
     - +0.522
     - +0.087
     - 1,627
   * - 1: trees built again on the flops' places with ``buf_8`` leaves and a
       ``buf_16`` driver, each gate hung where it stood on the net that the
       estimate showed slowing no other register; setup repaired again at
       global route
     - 0.233
     - 1.739
     - +0.474
     - +0.090
     - 1,669
   * - 2: as 1, each gate moved next to the driver of its net
     - 0.186
     - 1.691
     - +0.402
     - +0.071
     - 1,601
   * - 3: as 2, with the first trees still built before placement
     - 0.191
     - 1.697
     - +0.500
     - +0.071
     - 1,602

Skew and latest register are in ns at the slow corner without derates, setup
and hold in ns from sign-off at the slow and fast corner.

Attempt 1 still slowed start registers. The estimate gave the nets of the
result and k gates 21 and 14 ps more delay, and at sign-off the registers below
both came 82 ps later (``u_lane_hh.b_done_q`` at 1.739 ns). A
gate's wire on a shared net costs more at sign-off than the placement estimate
shows, so attempt 2 moves each gate next to the net's driver, where the net
gains one pin of 4.6 fF and no wire, and the gate's ``buf_16`` carries the
clock over the distance. That met both clock targets.

Attempts 1 and 2 built the trees only after placement, so the placement saw
each gate with all its flops on one net and put the monitor's logic
elsewhere. In attempt 1 the worst path was then from ``u_slc_v.error[0]`` to
``u_mon.square_v[11]``, +0.376 ns at sign-off. On attempt 2's layout, which
placed these cells alike, the placement estimate gave the same path +1.5 ns
and the flow's own extraction +0.81 ns. Three weak drivers there run 0.06 to
0.12 pF of wire, and sign-off's extraction gives those nets 9 to 14% more
capacitance than the flow's and about 20% more than the placement estimate.
Setup repair at global route took the path to +0.478 ns in attempt 1, and it
was +0.402 ns in attempt 2. Holding the new nets to a slew of 0.35 or 0.45 ns cost 537 or
350 buffers (1,874 and 1,961 cells added, against at most 1,875), and was
dropped at the ECO stage. Attempt 3 keeps the first trees ahead of placement,
so the placement is release 1.2's, and builds them again afterwards. Its
worst setup path is release 1.1's ``u_lane_vh.tap[15]`` to
``u_lane_vh.product_qi[20]``.

::

    eco.tcl: the first trees' 23 clock buffers replaced by 27
    eco.tcl: u_mon.u_gate_k.u_cell       on clknet_leaf_18_clk_tap_hub15931 its 3 flops at 1.631 ns ...
    eco.tcl: u_mon.u_gate_result.u_cell  on clknet_6_0__f_clk_tap_hub15931  its 62 flops at 1.646 ns ...
    eco.tcl: u_mon.u_gate_square.u_cell  on clknet_6_1__f_clk_tap_hub15931  its 25 flops at 1.645 ns ...
    eco.tcl: u_mon.u_gate_window.u_cell  on clknet_5_4__f_clk_tap_hub15931  its 67 flops at 1.651 ns ...
    eco.tcl: 1602 cells added, 449 removed, 0 start cells moved

The latest register is now release 1.1's own, ``u_lane_hh.sample[7]``, at
1.697 ns (1.692 ns in release 1.1). Hold at the fast corner is +0.071 ns on
release 1.1's scan link from ``g_lms_shared.u_lms_h.base_a[29]`` to
``u_lane_hh.b_done_q``, which release 1.1 signed off at +0.0717 ns.

equiv with more patience
========================

Sign-off's ``equiv`` left 28 next states of ``u_fbm.u_lane_v.fetch_product``
undecided in run 21, with ``patience = 3``. The ECO's configuration was run
once with ``patience = 10`` (``--only equiv``, own folder, on run 21's layout):

::

    OPEN  equiv        5 of 6 items passed, 1169 s
            error registers: 28 of 6955 registers' next states are undecided:
            u_fbm.u_lane_v.fetch_product[10], ... and 23 more

The command's log shows the reason: its SAT step runs with a limit of 50,000
conflicts, which patience doesn't raise, so it gives up on the same 28 after
the same work. ``patience`` went back to 3, and the pending row now starts with
``tool:``. It names the three attempts (operators built as release 1.1's, the
copied cones, patience) and ``make final-equivalence``, which proves the
routed netlist equal to the patched RTL and stands in for it.

Nets rerouted
=============

The target is now 3,750 nets, 2.5 for each of the ECO plan's 1,500 added
cells (ECO plan, Targets). The first target of 2,000, from the first estimate
of at most 800 cells, and the three attempts against it stay in
runs/20_error_monitor_eco.rst.

The release run
===============

``make signoff SIGNOFF_ARGS=--release`` ran from a clean checkout of fed9932
with an empty build folder and took 2 hours 37 minutes. It rebuilt release 1.1
byte for byte (DEF 3e85252b2788...), applied the ECO (DEF 9df4aa8baf63..., the
same as attempt 3's in the working tree) and ran both configurations and the
27 own checks. Two of them ran before the ECO's sign-off and passed; the other
25 ran after it:

::

    SIGNOFF PASS xpic: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF FAIL xpic_monitor (not signed off): 31 passed; failed: equiv; not applicable: levels, faults
    FAIL fast_1p32V_m40C: least period of clk is 2.99185 ns in the model and 2.97 ns in its session log
    own checks: 24 passed, 1 failed

``equiv`` failed alone, on the ``tool:`` row above, and ``make
final-equivalence`` was EQUIVALENT in 5,280 s. Its budget was then 7,200 s and
is now 10,800 s, more than twice that run (tools/README.rst). ``goals`` passed
with 3,459 nets rerouted and 1,602 cells added.

``make model-arcs`` failed at the fast corner. The model gives ``clk`` a least
period of 2.992 ns where the session that wrote it reports 2.975 ns, 17 ps
apart against the 10 ps that the check allows. In run 21 the two were 2.986
and 2.979 ns, in release 1.1 3.016 and 3.012 ns. A session set up as the
model's, on run 22's layout, gives 2.97 ns with CRPR and 3.02 ns without it,
so the model's figure lies between the two. The model is the more pessimistic
by 17 ps against a period of 7.5 ns, and the slow and typical models agree to
the print step. The check stays as it is and the miss stands in
signoff/pending. The check reads each model in full before it compares the
periods, so the fast model passed its other reads, and a run with ``--corners``
slow and typical alone gave the full tables.

The kit's extra DRC rules, which a release run leaves out, ran in a sign-off
run of the ECO's configuration without ``--release`` on the working tree's
layout. Its filled GDS (SHA-256 2aa76b1d...) equals the release run's, and
``drc`` passed with the extra rules in 3,444 s. That run also failed
``rebuilt``, because its views were being rebuilt while it read them.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 19)
     - run 21
     - run 22
   * - ``clk`` skew, slow corner
     - 0.190 ns
     - 0.282 ns
     - 0.191 ns
   * - latest ``clk`` register, slow corner
     - 1.692 ns
     - 1.788 ns
     - 1.697 ns
   * - setup, slow corner
     - +0.519 ns
     - +0.522 ns
     - +0.500 ns
   * - setup, fill grounded
     - +0.426 ns
     - +0.450 ns
     - +0.432 ns
   * - hold, fast corner
     - +0.072 ns
     - +0.087 ns
     - +0.071 ns
   * - full-load power
     - 83.83 mW
     - 84.15 mW
     - 84.18 mW
   * - clock power at full load
     - 9.54 mW
     - 9.62 mW
     - 9.62 mW
   * - cells added
     -
     - 1,627
     - 1,602
   * - nets rerouted
     -
     - 3,513
     - 3,459

runs/clock_run22.txt and runs/paths_run22.txt hold the clock report and the
worst path of each class of run 22's layout.
